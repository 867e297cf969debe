// Register ring bridge
module l2re_ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic        access_idle,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        main_up,
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        acknowledge_ring;
  logic        main_ready_ring;
  logic        request_main;
  logic        main_ready;
  logic [5:0]  settle_count;
  logic        start_main;
  logic        strobe;
  logic        capture;
  logic        acknowledge;
  logic [31:0] read_hold;

  // Ring side: hold the request until answered or abandoned
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (access_start) begin
      request <= 1'b1;
    end else if (access_done) begin
      request <= 1'b0;
    end
  end

  // A main domain that drops out of ready ends the request with an error
  assign access_done = request & (acknowledge_ring | !main_ready_ring);
  assign access_error = !acknowledge_ring;
  assign access_idle = !request & !acknowledge_ring;
  assign access_rdata = read_hold;
  assign main_up = main_ready_ring;

  l2re_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  l2re_sync #(.WIDTH(1)) u_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (main_ready),
    .q     (main_ready_ring)
  );

  // Main side
  l2re_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_main)
  );

  // Stay unready for 64 cycles after a main reset. The ring side must see the
  // drop and withdraw any request made before the reset, so none is served late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
      main_ready <= 1'b0;
    end else if (!main_ready) begin
      settle_count <= settle_count + 6'd1;
      main_ready <= &settle_count;
    end
  end

  assign start_main = main_ready & request_main & !acknowledge & !strobe & !capture;

  // Capture the held frame fields and strobe the registers once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      capture <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      strobe <= start_main;
      capture <= strobe;
      if (start_main) begin
        reg_write <= access_write;
        reg_addr <= access_address;
        reg_wdata <= access_wdata;
      end
    end
  end

  assign reg_valid = strobe;

  // Hold the acknowledge until the request drops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_main) begin
      acknowledge <= 1'b0;
    end
  end

  // Load the read data only with the acknowledge. A main reset leaves it
  // alone, because an acknowledge already in the ring-side synchroniser
  // still completes the frame with this data.
  always_ff @(posedge clk) begin
    if (capture) begin
      read_hold <= reg_rdata;
    end
  end

endmodule
