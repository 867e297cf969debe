// Partition registers
module l2re_part_registers
  import l2re_pkg::*;
#(
  parameter int CB_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  node_id,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        store_accepted,
  input  logic        allocation,
  input  logic        early_flush,
  input  logic        record_sent,
  input  logic        walk_done,
  input  logic [4:0]  entries_valid
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STORES = 8'h01;
  localparam logic [7:0] ADDRESS_ALLOCATIONS = 8'h02;
  localparam logic [7:0] ADDRESS_EARLY_FLUSHES = 8'h03;
  localparam logic [7:0] ADDRESS_RECORDS = 8'h04;
  localparam logic [7:0] ADDRESS_WALKS = 8'h05;
  localparam logic [7:0] ADDRESS_ENTRIES = 8'h06;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h07;

  localparam int EVENTS = 5;

  logic [EVENTS-1:0] events_q;
  logic [31:0] count_q [EVENTS];
  logic [31:0] stores_q;
  logic [31:0] allocations_q;
  logic [31:0] early_flushes_q;
  logic [31:0] records_q;
  logic [31:0] walks_q;
  logic [31:0] scratch_q;
  logic [31:0] rdata_q;
  logic [31:0] identity;
  logic [31:0] read_value;

  assign identity = {16'h4C32, 8'(CB_DEPTH), 6'd0, node_id};

  // Register the events, then count them
  // The store event comes straight from the store port, so it is counted a cycle late. Each counter
  // is split in halves, and the upper half takes its increment from registers only, to keep the
  // carry out of the event path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      for (int e = 0; e < EVENTS; e++) begin
        count_q[e] <= '0;
      end
    end else begin
      events_q <= {walk_done, record_sent, early_flush, allocation, store_accepted};
      for (int e = 0; e < EVENTS; e++) begin
        if (events_q[e]) begin
          count_q[e][15:0] <= count_q[e][15:0] + 16'd1;
          if (count_q[e][15:0] == 16'hFFFF) begin
            count_q[e][31:16] <= count_q[e][31:16] + 16'd1;
          end
        end
      end
    end
  end

  assign stores_q = count_q[0];
  assign allocations_q = count_q[1];
  assign early_flushes_q = count_q[2];
  assign records_q = count_q[3];
  assign walks_q = count_q[4];

  // Write the scratch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
    end else if (reg_valid && reg_write && (reg_addr == ADDRESS_SCRATCH)) begin
      scratch_q <= reg_wdata;
    end
  end

  // Select and register the read data
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = identity;
      ADDRESS_STORES: read_value = stores_q;
      ADDRESS_ALLOCATIONS: read_value = allocations_q;
      ADDRESS_EARLY_FLUSHES: read_value = early_flushes_q;
      ADDRESS_RECORDS: read_value = records_q;
      ADDRESS_WALKS: read_value = walks_q;
      ADDRESS_ENTRIES: read_value = 32'(entries_valid);
      ADDRESS_SCRATCH: read_value = scratch_q;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (reg_valid) begin
      rdata_q <= read_value;
    end
  end

  assign reg_rdata = rdata_q;

endmodule
