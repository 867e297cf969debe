// Writeback request issue
module l2re_writeback_issue
  import l2re_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                record_valid,
  input  logic [PAGE_W-1:0]   record_page,
  input  logic [MAP_W-1:0]    record_map,
  input  logic [3:0]          record_banks,
  input  logic [EPOCH_W-1:0]  record_epoch,
  output logic                record_pop,
  input  logic                wb_credit,
  output logic                wb_link_up,
  output logic                wb_valid,
  output logic [WB_SEG_W-1:0] wb_seg,
  output logic [3:0]          wb_banks,
  output logic [EPOCH_W-1:0]  wb_epoch,
  output logic                request_issued,
  output logic                record_finished,
  output logic [EPOCH_W-1:0]  issue_epoch,
  output logic [7:0]          credit_count
);

  logic                 issue_valid;
  logic [PAGE_W-1:0]    issue_page;
  logic [MAP_W-1:0]     issue_map;
  logic [3:0]           issue_banks;
  logic [MAP_W-1:0]     below;
  logic [MAP_W-1:0]     lowest;
  logic [MAP_W-1:0]     remaining;
  logic [SEGMENT_W-1:0] segment;
  logic                 fire;
  logic                 last;
  logic                 issue_free;
  logic                 credit_add;

  // Bring the link up in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_link_up <= 1'b0;
    end else begin
      wb_link_up <= 1'b1;
    end
  end

  // Find the lowest marked segment
  // A prefix OR over the map gives the bits below each position in six levels.
  always_comb begin
    below = {issue_map[MAP_W-2:0], 1'b0};
    for (int s = 1; s < MAP_W; s = s * 2) begin
      below = below | (below << s);
    end
  end

  assign lowest = issue_map & ~below;
  assign remaining = issue_map & below;
  assign last = (remaining == '0);

  always_comb begin
    segment = '0;
    for (int k = 0; k < MAP_W; k++) begin
      for (int b = 0; b < SEGMENT_W; b++) begin
        if (k[b]) begin
          segment[b] = segment[b] | lowest[k];
        end
      end
    end
  end

  // Issue one request per cycle while a credit is held
  assign fire = issue_valid & (credit_count != 8'd0);
  assign issue_free = !issue_valid | (fire & last);
  assign record_pop = issue_free & record_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_page <= '0;
      issue_map <= '0;
      issue_banks <= '0;
      issue_epoch <= '0;
    end else if (record_pop) begin
      issue_valid <= 1'b1;
      issue_page <= record_page;
      issue_map <= record_map;
      issue_banks <= record_banks;
      issue_epoch <= record_epoch;
    end else if (fire) begin
      issue_valid <= !last;
      issue_map <= remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_seg <= '0;
      wb_banks <= '0;
      wb_epoch <= '0;
    end else begin
      wb_valid <= fire;
      if (fire) begin
        wb_seg <= {issue_page, segment};
        wb_banks <= issue_banks;
        wb_epoch <= issue_epoch;
      end
    end
  end

  assign request_issued = fire;
  assign record_finished = fire & last;

  // Count credits, held up to 255
  assign credit_add = wb_credit & wb_link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else if (credit_add & !fire & (credit_count != 8'hFF)) begin
      credit_count <= credit_count + 8'd1;
    end else if (!credit_add & fire) begin
      credit_count <= credit_count - 8'd1;
    end
  end

endmodule
