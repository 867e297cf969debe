// Four-way record merge
module l2re_merge
  import l2re_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   head_valid,
  input  logic [3:0]                   head_marker,
  input  logic [3:0][PAGE_W-1:0]       head_page,
  input  logic [3:0][MAP_W-1:0]        head_map,
  input  logic [3:0][PAGE_W-1:0]       next_page,
  input  logic [3:0][EPOCH_W-1:0]      label,
  output logic [3:0]                   take,
  output logic [3:0]                   marker_take,
  output logic                         select,
  output logic [EPOCH_W-1:0]           select_epoch,
  input  logic                         out_space,
  input  logic                         out_accept,
  output logic                         out_valid,
  output logic [PAGE_W-1:0]            out_page,
  output logic [MAP_W-1:0]             out_map,
  output logic [3:0]                   out_banks,
  output logic [EPOCH_W-1:0]           out_epoch
);

  localparam int PAIRS = 6;
  localparam int STARVE_LIMIT = 8;

  // Pair index of heads i < j
  function automatic int pair_index(input int i, input int j);
    return (i * (7 - i)) / 2 + j - i - 1;
  endfunction

  // Merge order: set first, then tag
  function automatic logic [PAGE_W-1:0] merge_key(input logic [PAGE_W-1:0] page);
    return {page[SET_W-1:0], page[PAGE_W-1:SET_W]};
  endfunction

  logic [PAIRS-1:0] before_q;
  logic [PAIRS-1:0] same_page_q;
  logic [PAIRS-1:0] before_d;
  logic [PAIRS-1:0] same_page_d;
  logic [3:0][3:0]  beats;
  logic [3:0][3:0]  combine;
  logic [3:0][3:0]  lose_count;
  logic [3:0]       candidate;
  logic [3:0]       starving;
  logic [3:0]       contender;
  logic [3:0]       win;
  logic [3:0]       chosen;
  logic [3:0]       take_record;
  logic [3:0]       advance;
  logic [PAGE_W-1:0]  win_page;
  logic [MAP_W-1:0]   merged_map;
  logic [EPOCH_W-1:0] win_label;

  // Expand the registered pair compares
  // Heads join only with equal maps, so that every request names only
  // sub-banks that hold its segment.
  always_comb begin
    beats = '0;
    combine = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = before_q[pair_index(i, j)];
        beats[j][i] = !before_q[pair_index(i, j)];
        combine[i][j] = same_page_q[pair_index(i, j)] & (label[i] == label[j]) & (head_map[i] == head_map[j]);
        combine[j][i] = combine[i][j];
      end
    end
  end

  // Pick the smallest key, starving heads first
  assign candidate = head_valid & ~head_marker;
  assign starving = candidate & {lose_count[3][3], lose_count[2][3], lose_count[1][3], lose_count[0][3]};
  assign contender = (starving != '0) ? starving : candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win[i] = contender[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i) begin
          win[i] = win[i] & (!contender[j] | beats[i][j]);
        end
      end
    end
  end

  // Join heads of the winner's page, label and map
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chosen[i] = win[i];
      for (int w = 0; w < 4; w++) begin
        if (w != i) begin
          chosen[i] = chosen[i] | (win[w] & combine[w][i]);
        end
      end
    end
  end

  assign select = out_space & (candidate != '0);
  assign take_record = select ? (chosen & candidate) : '0;
  assign marker_take = head_valid & head_marker;
  assign take = take_record | marker_take;
  assign advance = take | ~head_valid;

  // Build the merged record
  always_comb begin
    win_page = '0;
    merged_map = '0;
    win_label = '0;
    for (int i = 0; i < 4; i++) begin
      if (win[i]) begin
        win_page = win_page | head_page[i];
        win_label = win_label | label[i];
      end
      if (take_record[i]) begin
        merged_map = merged_map | head_map[i];
      end
    end
  end

  assign select_epoch = win_label;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_page <= '0;
      out_map <= '0;
      out_banks <= '0;
      out_epoch <= '0;
    end else if (select) begin
      out_valid <= 1'b1;
      out_page <= win_page;
      out_map <= merged_map;
      out_banks <= take_record;
      out_epoch <= win_label;
    end else if (out_accept) begin
      out_valid <= 1'b0;
    end
  end

  // Precompute the compares of the next heads
  // Every pair is compared for the heads that stay and the records behind
  // them, and the advance of each head picks the result, which keeps the
  // 29-bit compares out of the select loop.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        case ({advance[i], advance[j]})
          2'b11: begin
            before_d[pair_index(i, j)] = merge_key(next_page[i]) <= merge_key(next_page[j]);
            same_page_d[pair_index(i, j)] = next_page[i] == next_page[j];
          end
          2'b10: begin
            before_d[pair_index(i, j)] = merge_key(next_page[i]) <= merge_key(head_page[j]);
            same_page_d[pair_index(i, j)] = next_page[i] == head_page[j];
          end
          2'b01: begin
            before_d[pair_index(i, j)] = merge_key(head_page[i]) <= merge_key(next_page[j]);
            same_page_d[pair_index(i, j)] = head_page[i] == next_page[j];
          end
          default: begin
            before_d[pair_index(i, j)] = before_q[pair_index(i, j)];
            same_page_d[pair_index(i, j)] = same_page_q[pair_index(i, j)];
          end
        endcase
      end
    end
  end

  // Count lost selections
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      before_q <= '0;
      same_page_q <= '0;
      lose_count <= '0;
    end else begin
      before_q <= before_d;
      same_page_q <= same_page_d;
      for (int i = 0; i < 4; i++) begin
        if (advance[i]) begin
          lose_count[i] <= '0;
        end else if (select & candidate[i] & (lose_count[i] != 4'(STARVE_LIMIT))) begin
          lose_count[i] <= lose_count[i] + 4'd1;
        end
      end
    end
  end

endmodule
