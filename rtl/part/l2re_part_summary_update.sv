// Summary read, merge and write pipeline
module l2re_part_summary_update
  import l2re_pkg::*;
#(
  parameter int SENT_SOURCES = 18
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                issue_valid,
  input  logic                                issue_walker,
  input  logic [SET_W-1:0]                    issue_set,
  input  logic [TAG_W-1:0]                    issue_tag,
  input  logic [MAP_W-1:0]                    issue_map,
  input  logic                                issue_stamp,
  input  logic                                issue_marked,
  input  logic [63:0]                         tag_rdata,
  input  logic [127:0]                        bitmap_rdata,
  input  logic                                walk_scope,
  input  logic [PAGE_W-1:0]                   walk_first,
  input  logic [PAGE_W-1:0]                   walk_last,
  input  logic                                epoch,
  input  logic                                walk_active,
  input  logic                                walk_start,
  input  logic [SENT_SOURCES-1:0][PAGE_W-1:0] source_page,
  input  logic [SENT_SOURCES-1:0][SET_W-1:0]  source_next_set,
  input  logic [SENT_SOURCES-1:0]             source_live,
  input  logic [SENT_SOURCES-1:0]             source_pending,
  input  logic [SENT_SOURCES-1:0]             sent_valid,
  input  logic [SENT_SOURCES-1:0][MAP_W-1:0]  sent_map,
  output logic [SENT_SOURCES-1:0]             fold_decided,
  output logic [SENT_SOURCES-1:0]             fold,
  output logic [MAP_W-1:0]                    fold_map,
  output logic                                write_valid,
  output logic [SET_W-1:0]                    write_set,
  output logic [63:0]                         write_tag_row,
  output logic [127:0]                        write_bitmap_row,
  output logic                                clear_valid,
  output logic [SET_W-1:0]                    clear_set,
  output logic                                record0_valid,
  output logic [PAGE_W-1:0]                   record0_page,
  output logic [MAP_W-1:0]                    record0_map,
  output logic                                record1_valid,
  output logic [PAGE_W-1:0]                   record1_page,
  output logic [MAP_W-1:0]                    record1_map,
  output logic [1:0]                          release_count,
  output logic                                early_flush,
  output logic                                merge_busy,
  output logic                                walker_in_flight
);

  // Tag row: per way a tag, a valid bit and the epoch stamp, then the replacement bit
  localparam int WAY_W = TAG_W + 2;
  localparam int REPLACEMENT_BIT = 2 * WAY_W;

  // Read stage registers
  logic              d_valid_q;
  logic              d_walker_q;
  logic [SET_W-1:0]  d_set_q;
  logic [TAG_W-1:0]  d_tag_q;
  logic [MAP_W-1:0]  d_map_q;
  logic              d_stamp_q;
  logic              d_marked_q;

  // Merge stage registers
  logic              m_valid_q;
  logic              m_walker_q;
  logic [SET_W-1:0]  m_set_q;
  logic [TAG_W-1:0]  m_tag_q;
  logic [MAP_W-1:0]  m_map_q;
  logic              m_stamp_q;
  logic [63:0]       m_tag_row_q;
  logic [127:0]      m_bitmap_row_q;
  logic [SENT_SOURCES-1:0] m_set_match_q;

  // Write stage registers
  logic              w_valid_q;
  logic              w_write_q;
  logic              w_changed_q;
  logic [SET_W-1:0]  w_set_q;
  logic [63:0]       w_tag_row_q;
  logic [127:0]      w_bitmap_row_q;

  logic [63:0]       valid_mask;
  logic              forward_to_read;
  logic [63:0]       read_tag_row;
  logic [127:0]      read_bitmap_row;
  logic              forward_to_merge;
  logic [63:0]       row_tag;
  logic [127:0]      row_bitmap;

  logic [SENT_SOURCES-1:0] set_match;

  logic [TAG_W-1:0]  way_tag [2];
  logic [1:0]        way_valid;
  logic [1:0]        way_stamp;
  logic [MAP_W-1:0]  way_map [2];
  logic              replacement;
  logic [PAGE_W-1:0] way_page [2];

  logic [1:0]        hit;
  logic              target;
  logic              displace;
  logic [1:0]        emit;
  logic              keep_any;
  logic [TAG_W-1:0]  read_tag [2];
  logic [SENT_SOURCES-1:0] page_match [2];
  logic [SENT_SOURCES-1:0] sent_match [2];
  logic [MAP_W-1:0]  way_sent [2];
  logic [1:0]        owed;
  logic [1:0]        read_valid;
  logic [1:0]        read_stamp;
  logic [MAP_W-1:0]  read_map [2];
  logic [PAGE_W-1:0] read_page [2];
  logic [1:0]        read_hit;
  logic              read_replacement;
  logic              read_displace;
  logic [SENT_SOURCES-1:0] fold_ok [2];
  logic [1:0]        issue_match;
  logic              displace_update;
  logic [SENT_SOURCES-1:0] fold_candidates;
  logic              fold_source;
  logic              fold_issue;
  logic              trim;
  logic [MAP_W-1:0]  way_fold_map;
  logic [MAP_W-1:0]  flush_map;
  logic [1:0]        covered;
  logic [1:0]        covered_read;
  logic [1:0]        send;
  logic [MAP_W-1:0]  send_map [2];

  logic [TAG_W-1:0]  new_tag [2];
  logic [1:0]        new_valid;
  logic [1:0]        new_stamp;
  logic [MAP_W-1:0]  new_map [2];
  logic              new_replacement;
  logic [63:0]       new_tag_row;
  logic [127:0]      new_bitmap_row;
  logic              new_write;
  logic              new_changed;
  logic              clear_blocked;

  // Capture the issued operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
      d_walker_q <= 1'b0;
      d_set_q <= '0;
      d_tag_q <= '0;
      d_map_q <= '0;
      d_stamp_q <= 1'b0;
      d_marked_q <= 1'b0;
    end else begin
      d_valid_q <= issue_valid;
      if (issue_valid) begin
        d_walker_q <= issue_walker;
        d_set_q <= issue_set;
        d_tag_q <= issue_tag;
        d_map_q <= issue_map | (fold_issue ? way_fold_map : '0);
        d_stamp_q <= issue_stamp;
        d_marked_q <= issue_marked;
      end
    end
  end

  // Register the SRAM row, or the row of a write two ahead
  // An unmarked set reads as empty, so the SRAMs need no initialisation.
  always_comb begin
    valid_mask = '1;
    valid_mask[TAG_W] = 1'b0;
    valid_mask[WAY_W + TAG_W] = 1'b0;
    valid_mask[REPLACEMENT_BIT] = 1'b0;
  end

  assign forward_to_read = w_valid_q & w_changed_q & (w_set_q == d_set_q);
  assign read_tag_row = forward_to_read ? w_tag_row_q : (d_marked_q ? tag_rdata : (tag_rdata & valid_mask));
  assign read_bitmap_row = forward_to_read ? w_bitmap_row_q : bitmap_rdata;

  // Find the buffered pages in the set of the operation, beside the SRAM read
  // Each source is compared with the set that it holds from the next cycle, when the merge reads its tag.
  always_comb begin
    for (int i = 0; i < SENT_SOURCES; i++) begin
      set_match[i] = source_next_set[i] == d_set_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
      m_walker_q <= 1'b0;
      m_set_q <= '0;
      m_tag_q <= '0;
      m_map_q <= '0;
      m_stamp_q <= 1'b0;
      m_tag_row_q <= '0;
      m_bitmap_row_q <= '0;
      m_set_match_q <= '0;
    end else begin
      m_valid_q <= d_valid_q;
      if (d_valid_q) begin
        m_walker_q <= d_walker_q;
        m_set_q <= d_set_q;
        m_tag_q <= d_tag_q;
        m_map_q <= d_map_q;
        m_stamp_q <= d_stamp_q;
        m_tag_row_q <= read_tag_row;
        m_bitmap_row_q <= read_bitmap_row;
        m_set_match_q <= set_match;
      end
    end
  end

  // Take the row of a write one ahead
  assign forward_to_merge = w_valid_q & w_changed_q & (w_set_q == m_set_q);
  assign row_tag = forward_to_merge ? w_tag_row_q : m_tag_row_q;
  assign row_bitmap = forward_to_merge ? w_bitmap_row_q : m_bitmap_row_q;

  // Unpack both ways
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      way_tag[k] = row_tag[k*WAY_W +: TAG_W];
      way_valid[k] = row_tag[k*WAY_W + TAG_W];
      way_stamp[k] = row_tag[k*WAY_W + TAG_W + 1];
      way_map[k] = row_bitmap[k*MAP_W +: MAP_W];
      way_page[k] = {way_tag[k], m_set_q};
    end
    replacement = row_tag[REPLACEMENT_BIT];
  end

  // Choose the way of an update: hit, free way, or the replacement way
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      hit[k] = way_valid[k] & (way_tag[k] == m_tag_q);
    end
    if (hit[0]) begin
      target = 1'b0;
    end else if (hit[1]) begin
      target = 1'b1;
    end else if (!way_valid[0]) begin
      target = 1'b0;
    end else if (!way_valid[1]) begin
      target = 1'b1;
    end else begin
      target = replacement;
    end
    displace = ~hit[0] & ~hit[1] & way_valid[0] & way_valid[1];
  end

  // Choose the ways that a walker visit emits
  // A scope walk emits the ways stamped before its epoch toggled; range walks ignore stamps.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (walk_scope) begin
        emit[k] = way_valid[k] & (way_stamp[k] != epoch);
      end else begin
        emit[k] = way_valid[k] & (way_page[k] >= walk_first) & (way_page[k] <= walk_last);
      end
    end
    keep_any = |(way_valid & ~emit);
  end

  // Form the new row
  // A hit keeps the stamp of the way, so older bits merged into it stay due for the walk.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      new_tag[k] = way_tag[k];
      new_valid[k] = way_valid[k];
      new_stamp[k] = way_stamp[k];
      new_map[k] = way_map[k];
    end
    new_replacement = replacement;
    if (m_walker_q) begin
      new_valid = way_valid & ~emit;
      new_write = (|emit) & keep_any;
      new_changed = |emit;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (target == 1'(k)) begin
          new_valid[k] = 1'b1;
          if (hit[k]) begin
            new_map[k] = way_map[k] | m_map_q;
          end else begin
            new_tag[k] = m_tag_q;
            new_stamp[k] = m_stamp_q;
            new_map[k] = m_map_q;
          end
        end
      end
      new_replacement = ~target;
      new_write = 1'b1;
      new_changed = 1'b1;
    end
  end

  always_comb begin
    new_tag_row = '0;
    for (int k = 0; k < 2; k++) begin
      new_tag_row[k*WAY_W +: TAG_W] = new_tag[k];
      new_tag_row[k*WAY_W + TAG_W] = new_valid[k];
      new_tag_row[k*WAY_W + TAG_W + 1] = new_stamp[k];
    end
    new_tag_row[REPLACEMENT_BIT] = new_replacement;
    new_bitmap_row = {new_map[1], new_map[0]};
  end

  // Register the row for the write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_write_q <= 1'b0;
      w_changed_q <= 1'b0;
      w_set_q <= '0;
      w_tag_row_q <= '0;
      w_bitmap_row_q <= '0;
    end else begin
      w_valid_q <= m_valid_q;
      if (m_valid_q) begin
        w_write_q <= new_write;
        w_changed_q <= new_changed;
        w_set_q <= m_set_q;
        w_tag_row_q <= new_tag_row;
        w_bitmap_row_q <= new_bitmap_row;
      end
    end
  end

  assign write_valid = w_valid_q & w_write_q;
  assign write_set = w_set_q;
  assign write_tag_row = w_tag_row_q;
  assign write_bitmap_row = w_bitmap_row_q;

  // Clear the mark of a set that the walk empties
  // An update that has already read the set gets the emptied row forwarded, and its mark stands.
  assign clear_blocked = d_valid_q & ~d_walker_q & (d_set_q == m_set_q);
  assign clear_valid = m_valid_q & m_walker_q & ~keep_any & ~clear_blocked;
  assign clear_set = m_set_q;

  // Find the sources that hold the page of each way as read, and the map that the pass sent for it
  // A source whose sent flag is still set has kept its page and map since the pass sent them.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_tag[k] = m_tag_row_q[k*WAY_W +: TAG_W];
      way_sent[k] = '0;
      for (int i = 0; i < SENT_SOURCES; i++) begin
        page_match[k][i] = m_set_match_q[i] & (source_page[i][PAGE_W-1:SET_W] == read_tag[k]);
        sent_match[k][i] = page_match[k][i] & sent_valid[i];
        way_sent[k] = way_sent[k] | (sent_map[i] & {MAP_W{sent_match[k][i]}});
      end
    end
  end

  // Find an update's displacement on the row as read
  // A row forwarded from the write one ahead never has a way displaced, because only a walker visit can be
  // one ahead of an update, and a visit that changes a row empties a way of it. So the displaced way is
  // taken from the registered row, which keeps the forwarding mux off the paths into the record FIFO.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_valid[k] = m_tag_row_q[k*WAY_W + TAG_W];
      read_stamp[k] = m_tag_row_q[k*WAY_W + TAG_W + 1];
      read_map[k] = m_bitmap_row_q[k*MAP_W +: MAP_W];
      read_page[k] = {read_tag[k], m_set_q};
      read_hit[k] = read_valid[k] & (read_tag[k] == m_tag_q);
    end
    read_replacement = m_tag_row_q[REPLACEMENT_BIT];
    read_displace = ~read_hit[0] & ~read_hit[1] & read_valid[0] & read_valid[1];
  end

  // Choose where a displaced way goes
  // A way that the running walk owes folds only into a source that the pass has flagged and not yet
  // emitted, since any other source leaves after the walk. The update issued in this cycle takes the
  // fold only when the way is not owed, because its fill carries the current stamp.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (walk_scope) begin
        owed[k] = walk_active & ~walk_start & (read_stamp[k] != epoch);
      end else begin
        owed[k] = walk_active & ~walk_start & (read_page[k] >= walk_first) & (read_page[k] <= walk_last);
      end
      fold_ok[k] = page_match[k] & source_live & (source_pending | {SENT_SOURCES{~owed[k]}});
      issue_match[k] = issue_valid & ~issue_walker & (issue_set == m_set_q) & (issue_tag == read_tag[k]) & ~owed[k];
    end
    displace_update = m_valid_q & ~m_walker_q & read_displace & ~forward_to_merge;
    fold_candidates = read_replacement ? fold_ok[1] : fold_ok[0];
    fold_decided = '0;
    for (int i = SENT_SOURCES - 1; i >= 0; i--) begin
      if (fold_candidates[i]) begin
        fold_decided = '0;
        fold_decided[i] = displace_update;
      end
    end
    fold_source = |fold_candidates;
    fold_issue = displace_update & ~fold_source & (read_replacement ? issue_match[1] : issue_match[0]);
    way_fold_map = read_replacement ? read_map[1] : read_map[0];
    trim = walk_active & ~walk_start;
    flush_map = way_fold_map & ~(trim ? (read_replacement ? way_sent[1] : way_sent[0]) : '0);
  end

  // Hand the fold to its source in the next cycle
  // The source writes it from registers, which keeps the merge stage's compares off its clock gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fold <= '0;
    end else begin
      fold <= fold_decided;
    end
  end

  always_ff @(posedge clk) begin
    if (displace_update) begin
      fold_map <= way_fold_map;
    end
  end

  // Leave out of a walker record the segments that the pass sent for the same page
  // A row forwarded from the write one ahead may hold another page in the way, so the whole way is sent
  // then. A way with nothing left makes no record.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      covered_read[k] = (m_bitmap_row_q[k*MAP_W +: MAP_W] & ~way_sent[k]) == '0;
      covered[k] = ~forward_to_merge & covered_read[k];
      send[k] = emit[k] & ~covered[k];
      send_map[k] = forward_to_merge ? way_map[k] : (way_map[k] & ~way_sent[k]);
    end
  end

  // Form the records of the merge stage
  always_comb begin
    if (m_walker_q) begin
      record0_valid = m_valid_q & (|send);
      record0_page = send[0] ? way_page[0] : way_page[1];
      record0_map = send[0] ? send_map[0] : send_map[1];
      record1_valid = m_valid_q & send[0] & send[1];
    end else begin
      record0_valid = displace_update & ~fold_source & ~fold_issue
                      & ~(trim & (read_replacement ? covered_read[1] : covered_read[0]));
      record0_page = read_replacement ? read_page[1] : read_page[0];
      record0_map = flush_map;
      record1_valid = 1'b0;
    end
    record1_page = way_page[1];
    record1_map = send_map[1];
  end

  assign release_count = m_valid_q ? (m_walker_q ? 2'd2 : 2'd1) : 2'd0;
  assign early_flush = ~m_walker_q & record0_valid;
  assign merge_busy = m_valid_q;
  assign walker_in_flight = (d_valid_q & d_walker_q) | (m_valid_q & m_walker_q);

endmodule
