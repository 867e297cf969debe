// Writeback queue
module l2re_writeback_queue
  import l2re_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic [PAGE_W-1:0]  in_page,
  input  logic [MAP_W-1:0]   in_map,
  input  logic [3:0]         in_banks,
  input  logic [EPOCH_W-1:0] in_epoch,
  output logic               in_space,
  output logic               in_accept,
  output logic               out_valid,
  output logic [PAGE_W-1:0]  out_page,
  output logic [MAP_W-1:0]   out_map,
  output logic [3:0]         out_banks,
  output logic [EPOCH_W-1:0] out_epoch,
  input  logic               out_pop
);

  localparam int RECORD_W = EPOCH_W + 4 + PAGE_W + MAP_W;
  localparam int HIGH_W = RECORD_W - MAP_W;
  localparam int BUFFER_DEPTH = 4;

  logic [RECORD_W-1:0] in_record;
  logic [RECORD_W-1:0] out_record;
  logic [8:0]          stored_count;
  logic [7:0]          write_address;
  logic [7:0]          read_address;
  logic                read_pending;
  logic                stored_empty;
  logic                stored_full;
  logic [2:0]          buffer_count;
  logic [1:0]          buffer_write;
  logic [1:0]          buffer_read;
  logic [1:0]          input_slot;
  logic [2:0]          buffer_loads;
  logic [BUFFER_DEPTH-1:0][RECORD_W-1:0] buffer_entry;
  logic [BUFFER_DEPTH-1:0] buffer_clock;
  logic [BUFFER_DEPTH-1:0] buffer_enable;
  logic                buffer_slot_free;
  logic                read_now;
  logic                direct_ok;
  logic                store_ok;
  logic                bypass;
  logic                buffer_from_input;
  logic                buffer_pop;
  logic                sram_ce;
  logic                sram_we;
  logic [7:0]          sram_address;
  logic [63:0]         low_wdata;
  logic [63:0]         high_wdata;
  logic [63:0]         low_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         high_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign in_record = {in_epoch, in_banks, in_page, in_map};

  // Arbitrate the SRAM port
  // A read wins whenever the buffer has a slot that no read already holds,
  // so the queue drains at the link's rate while the merge waits. Once the
  // SRAMs are empty the merge's record goes to the buffer, also beside the
  // last read's data in that read's second cycle, so a backed-up queue never
  // falls to one record per write and read.
  assign stored_empty = (stored_count == 9'd0);
  assign stored_full = stored_count[8];
  assign buffer_slot_free = ({1'b0, buffer_count} + {3'd0, read_pending}) < 4'd4;
  assign read_now = !stored_empty & buffer_slot_free;
  assign direct_ok = stored_empty & buffer_slot_free;
  assign store_ok = !read_now & !stored_full & !direct_ok;
  assign in_space = !in_valid | direct_ok | store_ok;
  assign in_accept = in_valid & (direct_ok | store_ok);

  // Pass a record straight to the issue stage when everything ahead is empty
  assign bypass = in_valid & direct_ok & (buffer_count == 3'd0) & !read_pending & out_pop;
  assign buffer_from_input = in_valid & direct_ok & !bypass;
  assign buffer_loads = {2'd0, read_pending} + {2'd0, buffer_from_input};
  assign buffer_pop = out_pop & (buffer_count != 3'd0);
  assign input_slot = buffer_write + {1'b0, read_pending};

  assign sram_we = in_valid & store_ok;
  assign sram_ce = read_now | sram_we;
  assign sram_address = sram_we ? write_address : read_address;
  assign low_wdata = in_record[MAP_W-1:0];
  assign high_wdata = {{(64 - HIGH_W){1'b0}}, in_record[RECORD_W-1:MAP_W]};

  sram_256x64 u_queue_low (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (low_wdata),
    .rdata (low_rdata)
  );

  sram_256x64 u_queue_high (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (high_wdata),
    .rdata (high_rdata)
  );

  // Track the stored records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_count <= '0;
      write_address <= '0;
      read_address <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
      if (sram_we) begin
        write_address <= write_address + 8'd1;
        stored_count <= stored_count + 9'd1;
      end else if (read_now) begin
        read_address <= read_address + 8'd1;
        stored_count <= stored_count - 9'd1;
      end
    end
  end

  // Track the output buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
    end else begin
      buffer_write <= buffer_write + buffer_loads[1:0];
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + buffer_loads - {2'd0, buffer_pop};
    end
  end

  // Register the SRAM read data straight into its buffer slot, and the
  // merge's record into the slot behind it
  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : g_buffer
    logic read_load;
    logic input_load;

    assign read_load = read_pending & (buffer_write == 2'(k));
    assign input_load = buffer_from_input & (input_slot == 2'(k));
    assign buffer_enable[k] = read_load | input_load | !rst_n;

    l2re_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock[k])
    );

    logic [RECORD_W-1:0] entry;

    always_ff @(posedge buffer_clock[k]) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (read_load) begin
        entry <= {high_rdata[HIGH_W-1:0], low_rdata};
      end else begin
        entry <= in_record;
      end
    end

    assign buffer_entry[k] = entry;
  end

  // Offer the oldest record
  assign out_valid = (buffer_count != 3'd0) | (in_valid & direct_ok & !read_pending);
  assign out_record = (buffer_count != 3'd0) ? buffer_entry[buffer_read] : in_record;
  assign out_map = out_record[MAP_W-1:0];
  assign out_page = out_record[MAP_W +: PAGE_W];
  assign out_banks = out_record[MAP_W + PAGE_W +: 4];
  assign out_epoch = out_record[RECORD_W-1 -: EPOCH_W];

endmodule
