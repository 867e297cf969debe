// Victim buffer
module l2re_part_victim_buffer
  import l2re_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [PAGE_W-1:0]        push_page,
  input  logic [MAP_W-1:0]         push_map,
  output logic                     room,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [PAGE_W-1:0]        head_page,
  output logic [MAP_W-1:0]         head_map,
  input  logic                     pass_start,
  input  logic                     pass_scope,
  input  logic [PAGE_W-1:0]        pass_first,
  input  logic [PAGE_W-1:0]        pass_last,
  input  logic [1:0]               emit,
  output logic [1:0]               pending,
  output logic [1:0]               emitted_valid,
  output logic [1:0][PAGE_W-1:0]   slot_page,
  output logic [1:0][MAP_W-1:0]    slot_map,
  output logic [1:0]               live,
  output logic [1:0][SET_W-1:0]    next_set,
  input  logic [1:0]               fold,
  input  logic                     fold_pushed,
  input  logic [MAP_W-1:0]         fold_map,
  output logic                     fold_pending
);

  logic [1:0] slot_valid_q;
  logic [1:0] pending_q;
  logic [1:0] emitted_valid_q;
  logic [1:0] push_select;
  logic [1:0] pop_select;
  logic [1:0] in_range;
  logic [1:0] page_clock;
  logic [1:0] map_clock;
  logic [1:0] pushed_fold_q;
  logic [1:0] fold_write;

  assign room = ~(slot_valid_q[0] & slot_valid_q[1]);
  assign pending = pending_q;
  assign emitted_valid = emitted_valid_q;

  // Push into the lowest free slot, pop the lowest full one
  assign push_select[0] = push & ~slot_valid_q[0];
  assign push_select[1] = push & slot_valid_q[0];
  assign pop_select[0] = pop & slot_valid_q[0];
  assign pop_select[1] = pop & ~slot_valid_q[0];

  // Offer full slots that stay for a fold, with the set each slot holds from the next cycle
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      live[k] = slot_valid_q[k] & ~pop_select[k];
      next_set[k] = push_select[k] ? push_page[SET_W-1:0] : slot_page[k][SET_W-1:0];
    end
  end

  assign head_valid = slot_valid_q[0] | slot_valid_q[1];
  assign head_page = slot_valid_q[0] ? slot_page[0] : slot_page[1];
  assign head_map = slot_valid_q[0] ? slot_map[0] : slot_map[1];

  // Check both slots against the release range
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      in_range[k] = pass_scope | ((slot_page[k] >= pass_first) & (slot_page[k] <= pass_last));
    end
  end

  // Update valid, pending and emitted flags
  // An emitted victim is freed, because its bits now leave as a record. Its page and map stay in the slot
  // until the next push, and any push clears both emitted flags, since a new victim may be of the same page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      pending_q <= '0;
      emitted_valid_q <= '0;
      pushed_fold_q <= '0;
    end else begin
      pushed_fold_q <= push_select & {2{fold_pushed}};
      for (int k = 0; k < 2; k++) begin
        slot_valid_q[k] <= push_select[k] | (slot_valid_q[k] & ~pop_select[k] & ~emit[k]);
        if (pass_start) begin
          pending_q[k] <= slot_valid_q[k] & in_range[k];
        end else if (emit[k]) begin
          pending_q[k] <= 1'b0;
        end
        if (pass_start || push) begin
          emitted_valid_q[k] <= 1'b0;
        end else if (emit[k]) begin
          emitted_valid_q[k] <= 1'b1;
        end
      end
    end
  end

  // Write a fold decided in the cycle before, or one that a buffer entry pushed in with its page
  // No slot is issued or emitted while a fold is written.
  assign fold_write = fold | pushed_fold_q;
  assign fold_pending = |fold_write;

  // Store each slot's page and map behind their own clock gates
  // A fold goes only into a full slot, and a push only into an empty one.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic [PAGE_W-1:0] page_q;
    logic [MAP_W-1:0]  map_q;

    l2re_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push_select[k]),
      .test_enable (scan_en),
      .gated_clk   (page_clock[k])
    );

    l2re_clock_gate u_map_gate (
      .clk         (clk),
      .enable      (push_select[k] | fold_write[k]),
      .test_enable (scan_en),
      .gated_clk   (map_clock[k])
    );

    always_ff @(posedge page_clock[k]) begin
      page_q <= push_page;
    end

    always_ff @(posedge map_clock[k]) begin
      map_q <= push_select[k] ? push_map : (map_q | fold_map);
    end

    assign slot_page[k] = page_q;
    assign slot_map[k] = map_q;
  end

endmodule
