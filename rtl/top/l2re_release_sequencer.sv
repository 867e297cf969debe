// Release and migration sequencer
module l2re_release_sequencer
  import l2re_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rel_valid,
  input  logic [1:0]                 rel_op,
  input  logic [PAGE_W-1:0]          rel_first,
  input  logic [PAGE_W-1:0]          rel_last,
  input  logic [REL_TAG_W-1:0]       rel_tag,
  output logic                       rel_ready,
  output logic                       cmd_valid,
  output logic [1:0]                 cmd_op,
  output logic [PAGE_W-1:0]          cmd_first,
  output logic [PAGE_W-1:0]          cmd_last,
  input  logic [3:0]                 cmd_ready,
  input  logic [3:0]                 marker_take,
  input  logic [EPOCHS-1:0]          epoch_idle,
  output logic [3:0][EPOCH_W-1:0]    label,
  output logic                       cmp_valid,
  output logic [REL_TAG_W-1:0]       cmp_tag,
  input  logic                       cmp_ready,
  output logic [EPOCH_W-1:0]         open_epoch,
  output logic [1:0]                 outstanding,
  output logic                       release_accepted,
  output logic                       completion_taken
);

  logic [1:0]           release_op [EPOCHS];
  logic [PAGE_W-1:0]    release_first [EPOCHS];
  logic [PAGE_W-1:0]    release_last [EPOCHS];
  logic [REL_TAG_W-1:0] release_tag [EPOCHS];
  logic [EPOCH_W-1:0]   oldest_epoch;
  logic [EPOCH_W-1:0]   walk_epoch;
  logic [3:0]           cmd_ready_seen;
  logic [3:0]           marker_pending;
  logic                 accept;
  logic                 complete;
  logic                 send;
  logic                 walk_pending;
  logic                 walk_idle;
  logic                 markers_arrived;
  logic [1:0]           outstanding_next;

  assign open_epoch = oldest_epoch + EPOCH_W'(outstanding);
  assign accept = rel_valid & rel_ready;
  assign release_accepted = accept;
  assign completion_taken = cmp_valid & cmp_ready;

  // Store each accepted release under its epoch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < EPOCHS; e++) begin
        release_op[e] <= '0;
        release_first[e] <= '0;
        release_last[e] <= '0;
        release_tag[e] <= '0;
      end
    end else if (accept) begin
      if (rel_op == OP_SCOPE_ALT) begin
        release_op[open_epoch] <= OP_SCOPE;
      end else begin
        release_op[open_epoch] <= rel_op;
      end
      release_first[open_epoch] <= rel_first;
      release_last[open_epoch] <= rel_last;
      release_tag[open_epoch] <= rel_tag;
    end
  end

  // Count outstanding releases until their completion is taken
  assign outstanding_next = outstanding + 2'(accept) - 2'(completion_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      oldest_epoch <= '0;
      rel_ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      if (completion_taken) begin
        oldest_epoch <= oldest_epoch + 1'b1;
      end
      rel_ready <= (outstanding_next != 2'd3);
    end
  end

  // Advance each partition's label past its marker
  // A partition's marker always belongs to the walk in progress, and a
  // marker outside a walk is dropped so that no label passes the open epoch.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      marker_pending[p] = (label[p] != walk_epoch);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (marker_take[p] & marker_pending[p]) begin
          label[p] <= label[p] + 1'b1;
        end
      end
    end
  end

  // Send the next walk once the last one has all its markers
  assign walk_pending = (walk_epoch != open_epoch);
  assign walk_idle = (marker_pending == '0);
  assign send = walk_pending & walk_idle & (cmd_ready_seen == 4'hF) & !cmd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready_seen <= '0;
      walk_epoch <= '0;
      cmd_valid <= 1'b0;
      cmd_op <= '0;
      cmd_first <= '0;
      cmd_last <= '0;
    end else begin
      cmd_ready_seen <= cmd_ready;
      cmd_valid <= send;
      if (send) begin
        walk_epoch <= walk_epoch + 1'b1;
        cmd_op <= release_op[walk_epoch];
        cmd_first <= release_first[walk_epoch];
        cmd_last <= release_last[walk_epoch];
      end
    end
  end

  // Complete the oldest release once its markers are in and its epoch is idle
  always_comb begin
    markers_arrived = 1'b1;
    for (int p = 0; p < 4; p++) begin
      markers_arrived = markers_arrived & (label[p] != oldest_epoch);
    end
  end

  assign complete = (outstanding != 2'd0) & !cmp_valid & markers_arrived & epoch_idle[oldest_epoch];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
      cmp_tag <= '0;
    end else if (complete) begin
      cmp_valid <= 1'b1;
      cmp_tag <= release_tag[oldest_epoch];
    end else if (cmp_ready) begin
      cmp_valid <= 1'b0;
    end
  end

endmodule
