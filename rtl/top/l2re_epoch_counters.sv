// Per-epoch completion counters
module l2re_epoch_counters
  import l2re_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               record_add,
  input  logic [EPOCH_W-1:0] record_add_epoch,
  input  logic               record_finished,
  input  logic               request_issued,
  input  logic [EPOCH_W-1:0] issue_epoch,
  input  logic               wb_link_up,
  input  logic               wb_done,
  input  logic [EPOCH_W-1:0] wb_done_epoch,
  output logic [EPOCHS-1:0]  epoch_idle,
  output logic               done_error
);

  // Records per epoch fit the queue, the buffers and the issue stage
  localparam int RECORD_COUNT_W = 9;
  localparam int REQUEST_COUNT_W = 16;

  logic [RECORD_COUNT_W-1:0]  records [EPOCHS];
  logic [REQUEST_COUNT_W-1:0] requests [EPOCHS];
  logic                       add_valid;
  logic [EPOCH_W-1:0]         add_epoch;
  logic                       finish_valid;
  logic                       issue_valid;
  logic [EPOCH_W-1:0]         event_epoch;
  logic                       done_valid;
  logic [EPOCH_W-1:0]         done_epoch;
  logic [EPOCHS-1:0]          requests_zero;
  logic                       done_counted;
  logic [EPOCHS-1:0]          record_up;
  logic [EPOCHS-1:0]          record_down;
  logic [EPOCHS-1:0]          request_up;
  logic [EPOCHS-1:0]          request_down;

  // Register every event before it reaches the counters
  // The one-cycle delay is safe for completion because a record's marker
  // reaches the labels at least one cycle after the merge takes the record,
  // and a record's last request and its count change in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_epoch <= '0;
      finish_valid <= 1'b0;
      issue_valid <= 1'b0;
      event_epoch <= '0;
      done_valid <= 1'b0;
      done_epoch <= '0;
    end else begin
      add_valid <= record_add;
      add_epoch <= record_add_epoch;
      finish_valid <= record_finished;
      issue_valid <= request_issued;
      event_epoch <= issue_epoch;
      done_valid <= wb_done & wb_link_up;
      done_epoch <= wb_done_epoch;
    end
  end

  always_comb begin
    for (int e = 0; e < EPOCHS; e++) begin
      requests_zero[e] = (requests[e] == '0);
      epoch_idle[e] = requests_zero[e] & (records[e] == '0);
    end
  end

  // Refuse a done that would take its count below zero
  assign done_counted = done_valid & !requests_zero[done_epoch];
  assign done_error = done_valid & requests_zero[done_epoch];

  // Decode the events of each epoch
  always_comb begin
    for (int e = 0; e < EPOCHS; e++) begin
      record_up[e] = add_valid & (add_epoch == EPOCH_W'(e));
      record_down[e] = finish_valid & (event_epoch == EPOCH_W'(e));
      request_up[e] = issue_valid & (event_epoch == EPOCH_W'(e));
      request_down[e] = done_counted & (done_epoch == EPOCH_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < EPOCHS; e++) begin
        records[e] <= '0;
        requests[e] <= '0;
      end
    end else begin
      for (int e = 0; e < EPOCHS; e++) begin
        if (record_up[e] & !record_down[e]) begin
          records[e] <= records[e] + 1'b1;
        end else if (!record_up[e] & record_down[e]) begin
          records[e] <= records[e] - 1'b1;
        end
        if (request_up[e] & !request_down[e]) begin
          requests[e] <= requests[e] + 1'b1;
        end else if (!request_up[e] & request_down[e]) begin
          requests[e] <= requests[e] - 1'b1;
        end
      end
    end
  end

endmodule
