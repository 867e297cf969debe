// Set-dirty vector
module l2re_part_set_vector
  import l2re_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mark_valid,
  input  logic [SET_W-1:0] mark_set,
  input  logic             clear_valid,
  input  logic [SET_W-1:0] clear_set,
  output logic [SETS-1:0]  marked
);

  logic [SETS-1:0] marked_q;

  assign marked = marked_q;

  // Mark on update issue, clear on a walk that empties the set
  // A mark and a clear of one set in one cycle leave it marked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked_q <= '0;
    end else begin
      for (int i = 0; i < SETS; i++) begin
        if (mark_valid && (mark_set == SET_W'(i))) begin
          marked_q[i] <= 1'b1;
        end else if (clear_valid && (clear_set == SET_W'(i))) begin
          marked_q[i] <= 1'b0;
        end
      end
    end
  end

endmodule
