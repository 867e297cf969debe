// Summary walker search
module l2re_part_walker
  import l2re_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              walk_start,
  input  logic              walk_active,
  input  logic              walk_scope,
  input  logic [PAGE_W-1:0] walk_first,
  input  logic [PAGE_W-1:0] walk_last,
  input  logic [SETS-1:0]   marked,
  input  logic              grant,
  output logic              request,
  output logic [SET_W-1:0]  request_set,
  output logic              done
);

  localparam int GROUPS = 16;
  localparam int GROUP_W = 16;

  logic                 walker_clock;
  logic                 walker_enable;

  logic                 all_q;
  logic                 union_q;
  logic                 intersect_q;
  logic [GROUPS-1:0]    group_any_q;
  logic [GROUP_W-1:0]   group_bits_q;
  logic [3:0]           group_q;
  logic [GROUPS-1:0]    above_q;
  logic                 done_q;

  logic [TAG_W-1:0]     tag_first;
  logic [TAG_W-1:0]     tag_last;
  logic [SET_W-1:0]     set_first;
  logic [SET_W-1:0]     set_last;
  logic                 tag_equal;
  logic                 tag_adjacent;
  logic                 tag_after;
  logic                 all_now;
  logic                 union_now;
  logic                 intersect_now;
  logic                 all_sets;
  logic                 union_sets;
  logic                 intersect_sets;
  logic [GROUPS-1:0]    first_high_above;
  logic [GROUPS-1:0]    first_high_equal;
  logic [GROUPS-1:0]    last_high_below;
  logic [GROUPS-1:0]    last_high_equal;
  logic [GROUP_W-1:0]   first_low_from;
  logic [GROUP_W-1:0]   last_low_to;
  logic [SETS-1:0]      window;
  logic [SETS-1:0]      masked;
  logic [GROUPS-1:0]    group_any_now;
  logic [GROUPS-1:0]    candidates;
  logic [GROUPS-1:0]    above_next;
  logic [GROUPS-1:0]    next_select;
  logic [3:0]           next_group;
  logic                 next_exists;
  logic [GROUP_W-1:0]   next_bits;
  logic [GROUP_W-1:0]   next_marked;
  logic [GROUP_W-1:0]   next_window;
  logic                 next_above_first;
  logic                 next_equal_first;
  logic                 next_below_last;
  logic                 next_equal_last;
  logic [3:0]           pick;
  logic [GROUP_W-1:0]   pick_bit;
  logic [GROUP_W-1:0]   remaining;
  logic                 group_empty;
  logic                 group_last;
  logic                 found_group;
  logic                 found_pick;

  assign tag_first = walk_first[PAGE_W-1:SET_W];
  assign tag_last = walk_last[PAGE_W-1:SET_W];
  assign set_first = walk_first[SET_W-1:0];
  assign set_last = walk_last[SET_W-1:0];

  // Classify the set window
  // Tags one apart give a wrapped window, which also covers a range of 256 pages or more.
  assign tag_equal = tag_first == tag_last;
  assign tag_adjacent = ({1'b0, tag_first} + 1'b1) == {1'b0, tag_last};
  assign tag_after = tag_last > tag_first;
  assign all_now = walk_scope | (tag_after & ~tag_adjacent);
  assign union_now = ~walk_scope & tag_adjacent;
  assign intersect_now = ~walk_scope & tag_equal;

  // Use the window of the command in its first cycle, then the registered class
  assign all_sets = walk_start ? all_now : all_q;
  assign union_sets = walk_start ? union_now : union_q;
  assign intersect_sets = walk_start ? intersect_now : intersect_q;

  // Decode both window edges by nibble
  always_comb begin
    for (int h = 0; h < GROUPS; h++) begin
      first_high_above[h] = 4'(h) > set_first[7:4];
      first_high_equal[h] = 4'(h) == set_first[7:4];
      last_high_below[h] = 4'(h) < set_last[7:4];
      last_high_equal[h] = 4'(h) == set_last[7:4];
    end
    for (int l = 0; l < GROUP_W; l++) begin
      first_low_from[l] = 4'(l) >= set_first[3:0];
      last_low_to[l] = 4'(l) <= set_last[3:0];
    end
  end

  // Mask the marked sets to the window
  always_comb begin
    for (int i = 0; i < SETS; i++) begin
      logic from_first;
      logic to_last;
      from_first = first_high_above[i / GROUP_W] | (first_high_equal[i / GROUP_W] & first_low_from[i % GROUP_W]);
      to_last = last_high_below[i / GROUP_W] | (last_high_equal[i / GROUP_W] & last_low_to[i % GROUP_W]);
      window[i] = all_sets | (union_sets & (from_first | to_last)) | (intersect_sets & from_first & to_last);
    end
  end

  assign masked = marked & window;

  // Search stage one: summarise each group of sixteen sets
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any_now[g] = |masked[g*GROUP_W +: GROUP_W];
    end
  end

  // Search stage two: find the next group above the current one
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      candidates[g] = group_any_q[g] & above_q[g];
    end
  end

  always_comb begin
    next_group = '0;
    next_select = '0;
    found_group = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      if (candidates[g] && !found_group) begin
        next_group = 4'(g);
        next_select[g] = 1'b1;
        found_group = 1'b1;
      end
    end
  end

  assign next_exists = |candidates;

  // Keep the groups above the loaded one as a mask
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      above_next[g] = |(next_select & ((GROUPS'(1) << g) - GROUPS'(1)));
    end
  end

  // Load the next group masked by the registered window
  // The class of the first cycle is late, and no group loads in that cycle, so the load never sees it.
  // A one-hot select keeps the encoder of the group number off this path.
  always_comb begin
    next_marked = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_marked = next_marked | (marked[g*GROUP_W +: GROUP_W] & {GROUP_W{next_select[g]}});
    end
    next_above_first = |(next_select & first_high_above);
    next_equal_first = |(next_select & first_high_equal);
    next_below_last = |(next_select & last_high_below);
    next_equal_last = |(next_select & last_high_equal);
    for (int l = 0; l < GROUP_W; l++) begin
      logic from_first;
      logic to_last;
      from_first = next_above_first | (next_equal_first & first_low_from[l]);
      to_last = next_below_last | (next_equal_last & last_low_to[l]);
      next_window[l] = all_q | (union_q & (from_first | to_last)) | (intersect_q & from_first & to_last);
    end
  end

  assign next_bits = next_marked & next_window;

  // Pick the lowest set of the current group
  always_comb begin
    pick = '0;
    found_pick = 1'b0;
    for (int l = 0; l < GROUP_W; l++) begin
      if (group_bits_q[l] && !found_pick) begin
        pick = 4'(l);
        found_pick = 1'b1;
      end
    end
  end

  assign pick_bit = GROUP_W'(1) << pick;
  assign request = walk_active & ~walk_start & (|group_bits_q);
  assign request_set = {group_q, pick};
  assign remaining = group_bits_q & ~pick_bit;
  assign group_empty = group_bits_q == '0;
  assign group_last = remaining == '0;
  assign done = done_q & ~walk_start;

  // Run the walker registers only during a walk
  assign walker_enable = walk_active | ~rst_n;

  l2re_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (walker_enable),
    .test_enable (scan_en),
    .gated_clk   (walker_clock)
  );

  // Load the next group when the current one runs out
  // The grant only selects between values formed from registers, since it arrives late from the arbiter.
  always_ff @(posedge walker_clock) begin
    if (!rst_n) begin
      all_q <= 1'b0;
      union_q <= 1'b0;
      intersect_q <= 1'b0;
      group_any_q <= '0;
      group_bits_q <= '0;
      group_q <= '0;
      above_q <= '0;
      done_q <= 1'b0;
    end else if (walk_start) begin
      all_q <= all_now;
      union_q <= union_now;
      intersect_q <= intersect_now;
      group_any_q <= group_any_now;
      group_bits_q <= '0;
      group_q <= '0;
      above_q <= '1;
      done_q <= 1'b0;
    end else begin
      group_any_q <= group_any_now;
      if (!done_q) begin
        if (!group_empty && !(grant && group_last)) begin
          if (grant) begin
            group_bits_q <= remaining;
          end
        end else if (next_exists) begin
          group_bits_q <= next_bits;
          group_q <= next_group;
          above_q <= above_next;
        end else begin
          group_bits_q <= '0;
          done_q <= 1'b1;
        end
      end
    end
  end

endmodule
