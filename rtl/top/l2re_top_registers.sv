// Top register block
module l2re_top_registers
  import l2re_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               reg_valid,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,
  input  logic               release_accepted,
  input  logic               completion_taken,
  input  logic               request_issued,
  input  logic               done_error,
  input  logic               wb_link_up,
  input  logic [EPOCH_W-1:0] open_epoch,
  input  logic [1:0]         outstanding,
  input  logic [7:0]         credit_count
);

  // Register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_ACCEPTED = 8'h01;
  localparam logic [7:0] ADDRESS_COMPLETED = 8'h02;
  localparam logic [7:0] ADDRESS_REQUESTS = 8'h03;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h07;
  localparam logic [15:0] TOP_ID = 16'h4C54;

  logic [31:0] accepted_count;
  logic [31:0] completed_count;
  logic [31:0] request_count;
  logic [31:0] error_count;
  logic [31:0] scratch;
  logic [31:0] status;
  logic [31:0] read_value;

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      completed_count <= '0;
      request_count <= '0;
      error_count <= '0;
    end else begin
      if (release_accepted) begin
        accepted_count <= accepted_count + 32'd1;
      end
      if (completion_taken) begin
        completed_count <= completed_count + 32'd1;
      end
      if (request_issued) begin
        request_count <= request_count + 32'd1;
      end
      if (done_error) begin
        error_count <= error_count + 32'd1;
      end
    end
  end

  // Write the scratch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (reg_valid & reg_write & (reg_addr == ADDRESS_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  assign status = {8'd0, credit_count, 2'd0, outstanding, 2'd0, open_epoch, 7'd0, wb_link_up};

  // Register the read data
  always_comb begin
    case (reg_addr)
      ADDRESS_ID: read_value = {TOP_ID, 16'd0};
      ADDRESS_ACCEPTED: read_value = accepted_count;
      ADDRESS_COMPLETED: read_value = completed_count;
      ADDRESS_REQUESTS: read_value = request_count;
      ADDRESS_ERRORS: read_value = error_count;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_SCRATCH: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_valid & !reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
