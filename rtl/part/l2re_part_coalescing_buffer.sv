// Coalescing buffer
module l2re_part_coalescing_buffer
  import l2re_pkg::*;
#(
  parameter int CB_DEPTH = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            head_valid,
  input  logic [PAGE_W-1:0]               head_page,
  input  logic [SEGMENT_W-1:0]            head_segment,
  input  logic                            head_pending,
  output logic                            head_consume,
  output logic                            head_miss,
  input  logic                            hold,
  input  logic                            pass_start,
  input  logic                            pass_scope,
  input  logic                            pass_migrate,
  input  logic [PAGE_W-1:0]               pass_first,
  input  logic [PAGE_W-1:0]               pass_last,
  input  logic [CB_DEPTH-1:0]             emit,
  output logic [CB_DEPTH-1:0]             pending,
  output logic [CB_DEPTH-1:0][PAGE_W-1:0] entry_page,
  output logic [CB_DEPTH-1:0][MAP_W-1:0]  entry_map,
  output logic [CB_DEPTH-1:0]             emitted_valid,
  output logic [CB_DEPTH-1:0][MAP_W-1:0]  emitted_map,
  output logic [CB_DEPTH-1:0]             entry_valid,
  output logic [CB_DEPTH-1:0][SET_W-1:0]  next_set,
  input  logic [CB_DEPTH-1:0]             fold_decided,
  input  logic [CB_DEPTH-1:0]             fold,
  input  logic [MAP_W-1:0]                fold_map,
  output logic                            fold_pushed,
  input  logic                            victim_room,
  output logic                            victim_push,
  output logic [PAGE_W-1:0]               victim_page,
  output logic [MAP_W-1:0]                victim_map,
  output logic                            allocation,
  output logic [4:0]                      valid_count
);

  localparam int POINTER_W = 5;

  logic [CB_DEPTH-1:0]             entry_valid_q;
  logic [CB_DEPTH-1:0]             pending_q;
  logic [CB_DEPTH-1:0]             emitted_valid_q;
  logic [POINTER_W-1:0]            pointer_q;

  logic [CB_DEPTH-1:0]             hit;
  logic [CB_DEPTH-1:0]             merge_select;
  logic [CB_DEPTH-1:0]             allocate_select;
  logic [CB_DEPTH-1:0]             in_range;
  logic [CB_DEPTH-1:0]             free_select;
  logic [CB_DEPTH-1:0]             entry_enable;
  logic [CB_DEPTH-1:0]             entry_clock;
  logic [CB_DEPTH-1:0]             emitted_clock;
  logic [CB_DEPTH-1:0][PAGE_W-1:0] page_next;
  logic [CB_DEPTH-1:0][MAP_W-1:0]  map_next;
  logic [MAP_W-1:0]                segment_bit;
  logic                            any_hit;
  logic                            may_consume;
  logic                            merge;
  logic                            allocate;
  logic                            candidate_dirty;
  logic                            folding;
  logic [CB_DEPTH-1:0]             allocated_q;
  logic [CB_DEPTH-1:0]             fold_write;
  logic [CB_DEPTH-1:0]             write_select;
  logic [MAP_W-1:0]                write_bits;

  assign segment_bit = MAP_W'(1) << head_segment;
  assign pending = pending_q;
  assign emitted_valid = emitted_valid_q;
  assign entry_valid = entry_valid_q;

  // Compare the head store with every entry
  always_comb begin
    for (int i = 0; i < CB_DEPTH; i++) begin
      hit[i] = entry_valid_q[i] & (entry_page[i] == head_page);
    end
  end

  assign any_hit = |hit;
  assign head_miss = head_valid & ~any_hit;

  // Read out the round-robin candidate
  always_comb begin
    victim_page = '0;
    victim_map = '0;
    candidate_dirty = 1'b0;
    for (int i = 0; i < CB_DEPTH; i++) begin
      if (pointer_q == POINTER_W'(i)) begin
        victim_page = entry_page[i];
        victim_map = entry_map[i];
        candidate_dirty = entry_valid_q[i] & (|entry_map[i]);
      end
    end
  end

  // Write a fold decided in the cycle before
  // An entry reallocated in that cycle has pushed its page, with the fold, into the victim buffer.
  assign fold_write = fold & ~allocated_q;
  assign folding = |fold_write;

  // Merge or allocate the head store
  // A clean candidate is overwritten without a victim, since it holds no bit. The head waits in a cycle in
  // which a fold is written, because the fold's map takes the merge path.
  assign may_consume = head_valid & ~head_pending & ~folding;
  assign merge = may_consume & any_hit;
  assign allocate = may_consume & ~any_hit & ~hold & (~candidate_dirty | victim_room);
  assign head_consume = merge | allocate;
  assign victim_push = allocate & candidate_dirty;
  assign fold_pushed = |(fold_decided & allocate_select);
  assign allocation = allocate;

  always_comb begin
    for (int i = 0; i < CB_DEPTH; i++) begin
      merge_select[i] = merge & hit[i];
      allocate_select[i] = allocate & (pointer_q == POINTER_W'(i));
      free_select[i] = emit[i] & pass_migrate & ~merge_select[i];
    end
  end

  // Check every entry against the release range
  always_comb begin
    for (int i = 0; i < CB_DEPTH; i++) begin
      in_range[i] = pass_scope | ((entry_page[i] >= pass_first) & (entry_page[i] <= pass_last));
    end
  end

  // Form the next page and map of every entry
  // An emitted entry keeps only the bit of a store that merges in the same cycle.
  assign write_bits = folding ? fold_map : segment_bit;

  always_comb begin
    for (int i = 0; i < CB_DEPTH; i++) begin
      write_select[i] = merge_select[i] | fold_write[i];
      entry_enable[i] = write_select[i] | allocate_select[i] | emit[i];
      if (allocate_select[i]) begin
        page_next[i] = head_page;
        map_next[i] = segment_bit;
      end else begin
        page_next[i] = entry_page[i];
        map_next[i] = (emit[i] ? '0 : entry_map[i]) | (write_select[i] ? write_bits : '0);
      end
      next_set[i] = page_next[i][SET_W-1:0];
    end
  end

  // Update valid, pending and emitted flags and the victim pointer
  // A migration frees an emitted entry only when no store merges into it. A store or a fold that merges
  // in the first cycle of a walk is covered by the pass, so it flags its entry even when the map was empty.
  // The emitted flag holds from the emission until the next walk starts or the entry is freed or
  // reallocated, so it always names bits that the current walk has sent for the entry's own page.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      pending_q <= '0;
      emitted_valid_q <= '0;
      pointer_q <= '0;
      allocated_q <= '0;
    end else begin
      allocated_q <= allocate_select;
      for (int i = 0; i < CB_DEPTH; i++) begin
        if (allocate_select[i]) begin
          entry_valid_q[i] <= 1'b1;
        end else if (free_select[i]) begin
          entry_valid_q[i] <= 1'b0;
        end
        if (pass_start) begin
          pending_q[i] <= entry_valid_q[i] & ((|entry_map[i]) | write_select[i] | fold_decided[i]) & in_range[i];
        end else if (emit[i]) begin
          pending_q[i] <= 1'b0;
        end
        if (pass_start || allocate_select[i]) begin
          emitted_valid_q[i] <= 1'b0;
        end else if (emit[i]) begin
          emitted_valid_q[i] <= ~free_select[i];
        end
      end
      if (allocate) begin
        if (pointer_q == POINTER_W'(CB_DEPTH - 1)) begin
          pointer_q <= '0;
        end else begin
          pointer_q <= pointer_q + 1'b1;
        end
      end
    end
  end

  // Store page and map behind one clock gate per entry, and the emitted map behind another
  for (genvar i = 0; i < CB_DEPTH; i++) begin : g_entry
    logic [PAGE_W-1:0] page_q;
    logic [MAP_W-1:0]  map_q;
    logic [MAP_W-1:0]  emitted_map_q;

    l2re_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      page_q <= page_next[i];
      map_q <= map_next[i];
    end

    l2re_clock_gate u_emitted_gate (
      .clk         (clk),
      .enable      (emit[i]),
      .test_enable (scan_en),
      .gated_clk   (emitted_clock[i])
    );

    always_ff @(posedge emitted_clock[i]) begin
      emitted_map_q <= entry_map[i];
    end

    assign entry_page[i] = page_q;
    assign entry_map[i] = map_q;
    assign emitted_map[i] = emitted_map_q;
  end

  // Count valid entries
  always_comb begin
    valid_count = '0;
    for (int i = 0; i < CB_DEPTH; i++) begin
      valid_count = valid_count + 5'(entry_valid_q[i]);
    end
  end

endmodule
