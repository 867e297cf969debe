// Store input registers
module l2re_part_store_input
  import l2re_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 st_valid,
  input  logic [PAGE_W-1:0]    st_page,
  input  logic [SEGMENT_W-1:0] st_segment,
  output logic                 st_ready,
  output logic                 store_accepted,
  output logic                 head_valid,
  output logic [PAGE_W-1:0]    head_page,
  output logic [SEGMENT_W-1:0] head_segment,
  output logic                 head_pending,
  output logic [PAGE_W-1:0]    skid_page,
  output logic [SEGMENT_W-1:0] skid_segment,
  output logic                 skid_pending,
  input  logic                 head_consume,
  input  logic                 head_miss,
  input  logic                 pass_start,
  input  logic                 pass_scope,
  input  logic [PAGE_W-1:0]    pass_first,
  input  logic [PAGE_W-1:0]    pass_last,
  input  logic                 emit_head,
  input  logic                 emit_skid
);

  logic                 ready_q;
  logic                 head_valid_q;
  logic [PAGE_W-1:0]    head_page_q;
  logic [SEGMENT_W-1:0] head_segment_q;
  logic                 head_pending_q;
  logic                 skid_valid_q;
  logic [PAGE_W-1:0]    skid_page_q;
  logic [SEGMENT_W-1:0] skid_segment_q;
  logic                 skid_pending_q;

  logic                 accept;
  logic                 head_in_range;
  logic                 skid_in_range;
  logic                 head_pending_kept;
  logic                 skid_pending_kept;
  logic                 head_valid_next;
  logic [PAGE_W-1:0]    head_page_next;
  logic [SEGMENT_W-1:0] head_segment_next;
  logic                 head_pending_next;
  logic                 skid_valid_next;
  logic [PAGE_W-1:0]    skid_page_next;
  logic [SEGMENT_W-1:0] skid_segment_next;
  logic                 skid_pending_next;

  assign accept = st_valid & ready_q;
  assign st_ready = ready_q;
  assign store_accepted = accept;

  assign head_valid = head_valid_q;
  assign head_page = head_page_q;
  assign head_segment = head_segment_q;
  assign head_pending = head_pending_q;
  assign skid_page = skid_page_q;
  assign skid_segment = skid_segment_q;
  assign skid_pending = skid_pending_q;

  // Check both waiting stores against the release range
  assign head_in_range = pass_scope | ((head_page_q >= pass_first) & (head_page_q <= pass_last));
  assign skid_in_range = pass_scope | ((skid_page_q >= pass_first) & (skid_page_q <= pass_last));

  // Flag the waiting stores at the start of a pass, drop the flag on emission
  always_comb begin
    if (pass_start) begin
      head_pending_kept = head_valid_q & head_in_range;
      skid_pending_kept = skid_valid_q & skid_in_range;
    end else begin
      head_pending_kept = head_pending_q & ~emit_head;
      skid_pending_kept = skid_pending_q & ~emit_skid;
    end
  end

  // Advance the two-entry queue
  always_comb begin
    head_valid_next = head_valid_q;
    head_page_next = head_page_q;
    head_segment_next = head_segment_q;
    head_pending_next = head_pending_kept;
    skid_valid_next = skid_valid_q;
    skid_page_next = skid_page_q;
    skid_segment_next = skid_segment_q;
    skid_pending_next = skid_pending_kept;
    if (!head_valid_q || head_consume) begin
      if (skid_valid_q) begin
        head_valid_next = 1'b1;
        head_page_next = skid_page_q;
        head_segment_next = skid_segment_q;
        head_pending_next = skid_pending_kept;
        skid_valid_next = accept;
        skid_page_next = st_page;
        skid_segment_next = st_segment;
        skid_pending_next = 1'b0;
      end else begin
        head_valid_next = accept;
        head_page_next = st_page;
        head_segment_next = st_segment;
        head_pending_next = 1'b0;
      end
    end else if (accept) begin
      skid_valid_next = 1'b1;
      skid_page_next = st_page;
      skid_segment_next = st_segment;
      skid_pending_next = 1'b0;
    end
  end

  // Register the queue and the ready
  // Ready drops for one cycle after a miss, which is the bubble of a new page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_page_q <= '0;
      head_segment_q <= '0;
      head_pending_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_page_q <= '0;
      skid_segment_q <= '0;
      skid_pending_q <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next & ~(head_valid_q & head_miss);
      head_valid_q <= head_valid_next;
      head_page_q <= head_page_next;
      head_segment_q <= head_segment_next;
      head_pending_q <= head_pending_next;
      skid_valid_q <= skid_valid_next;
      skid_page_q <= skid_page_next;
      skid_segment_q <= skid_segment_next;
      skid_pending_q <= skid_pending_next;
    end
  end

endmodule
