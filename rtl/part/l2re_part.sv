// Summary partition
module l2re_part
  import l2re_pkg::*;
#(
  parameter int CB_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [1:0]             node_id,
  input  logic                   st_valid,
  input  logic [ADDR_W-1:0]      st_addr,
  output logic                   st_ready,
  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_op,
  input  logic [PAGE_W-1:0]      cmd_first,
  input  logic [PAGE_W-1:0]      cmd_last,
  output logic                   cmd_ready,
  output logic                   rec_valid,
  output logic                   rec_marker,
  output logic [PAGE_W-1:0]      rec_page,
  output logic [MAP_W-1:0]       rec_map,
  input  logic                   rec_credit,
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,
  input  logic                   ring_out_ready,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic reset_n;
  logic ring_reset_n;

  // Walk control
  logic              walk_active_q;
  logic              walk_start_q;
  logic              cmd_ready_q;
  logic              epoch_q;
  logic [1:0]        walk_op_q;
  logic [PAGE_W-1:0] walk_first_q;
  logic [PAGE_W-1:0] walk_last_q;
  logic              command_capture;
  logic              walk_active_next;
  logic              walk_scope;
  logic              walk_migrate;
  logic              pass_busy;
  logic              hold;
  logic              pass_allow;
  logic              marker_push;

  // Store input
  logic                 store_accepted;
  logic                 head_valid;
  logic [PAGE_W-1:0]    head_page;
  logic [SEGMENT_W-1:0] head_segment;
  logic                 head_pending;
  logic [PAGE_W-1:0]    skid_page;
  logic [SEGMENT_W-1:0] skid_segment;
  logic                 skid_pending;
  logic                 head_consume;
  logic                 head_miss;

  // Coalescing buffer
  logic [CB_DEPTH-1:0]             buffer_pending;
  logic [CB_DEPTH-1:0][PAGE_W-1:0] buffer_page;
  logic [CB_DEPTH-1:0][MAP_W-1:0]  buffer_map;
  logic [CB_DEPTH-1:0]             buffer_emitted;
  logic [CB_DEPTH-1:0][MAP_W-1:0]  buffer_emitted_map;
  logic [CB_DEPTH-1:0]             buffer_valid;
  logic [CB_DEPTH-1:0][SET_W-1:0]  buffer_next_set;
  logic                            allocation;
  logic [4:0]                      entries_valid;

  // Victim buffer
  logic                   victim_push;
  logic [PAGE_W-1:0]      victim_push_page;
  logic [MAP_W-1:0]       victim_push_map;
  logic                   victim_room;
  logic                   victim_head_valid;
  logic [PAGE_W-1:0]      victim_head_page;
  logic [MAP_W-1:0]       victim_head_map;
  logic [1:0]             victim_pending;
  logic [1:0][PAGE_W-1:0] victim_page;
  logic [1:0][MAP_W-1:0]  victim_map;
  logic [1:0]             victim_emitted;
  logic [1:0]             victim_live;
  logic [1:0][SET_W-1:0]  victim_next_set;

  // Fold of a displaced summary way
  logic [CB_DEPTH+1:0] fold_decided;
  logic [CB_DEPTH+1:0] fold;
  logic [MAP_W-1:0]    fold_map;
  logic                fold_pushed;
  logic                victim_fold_pending;
  logic                fold_pending;

  // First pass
  logic                emit_head;
  logic                emit_skid;
  logic [CB_DEPTH-1:0] emit_buffer;
  logic [1:0]          emit_victim;
  logic                pass_record_valid;
  logic [PAGE_W-1:0]   pass_record_page;
  logic [MAP_W-1:0]    pass_record_map;

  // Set-dirty vector and walker
  logic [SETS-1:0]  marked;
  logic             mark_valid;
  logic [SET_W-1:0] mark_set;
  logic             clear_valid;
  logic [SET_W-1:0] clear_set;
  logic             walker_request;
  logic [SET_W-1:0] walker_set;
  logic             walker_grant;
  logic             walker_done;

  // SRAM port and summary pipeline
  logic              update_grant;
  logic              sram_ce;
  logic              sram_we;
  logic [SET_W-1:0]  sram_addr;
  logic [63:0]       tag_wdata;
  logic [127:0]      bitmap_wdata;
  logic [63:0]       tag_rdata;
  logic [127:0]      bitmap_rdata;
  logic              issue_valid;
  logic              issue_walker;
  logic [SET_W-1:0]  issue_set;
  logic [TAG_W-1:0]  issue_tag;
  logic [MAP_W-1:0]  issue_map;
  logic              issue_stamp;
  logic              issue_marked;
  logic [1:0]        reserve;
  logic              write_valid;
  logic [SET_W-1:0]  write_set;
  logic [63:0]       write_tag_row;
  logic [127:0]      write_bitmap_row;
  logic              summary_record0_valid;
  logic [PAGE_W-1:0] summary_record0_page;
  logic [MAP_W-1:0]  summary_record0_map;
  logic              summary_record1_valid;
  logic [PAGE_W-1:0] summary_record1_page;
  logic [MAP_W-1:0]  summary_record1_map;
  logic [1:0]        release_count;
  logic              early_flush;
  logic              merge_busy;
  logic              walker_in_flight;

  // Record output
  logic              in0_valid;
  logic              in0_marker;
  logic [PAGE_W-1:0] in0_page;
  logic [MAP_W-1:0]  in0_map;
  logic [3:0]        slots_free;

  // Register ring
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  // Synchronise both resets
  l2re_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_n)
  );

  l2re_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_reset_n)
  );

  // Capture a command and hold it for the walk
  // The command fields follow the ports between walks and hold during one, so cmd_valid drives no enable.
  // The top sends a command only while cmd_ready is high, so the capture is not gated by the walk state.
  assign command_capture = cmd_valid;
  assign walk_active_next = command_capture | (walk_active_q & ~marker_push);
  assign walk_scope = (walk_op_q == OP_SCOPE) | (walk_op_q == OP_SCOPE_ALT);
  assign walk_migrate = walk_op_q == OP_MIGRATE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active_q <= 1'b0;
      walk_start_q <= 1'b0;
      cmd_ready_q <= 1'b0;
      epoch_q <= 1'b0;
      walk_op_q <= '0;
      walk_first_q <= '0;
      walk_last_q <= '0;
    end else begin
      walk_active_q <= walk_active_next;
      walk_start_q <= command_capture;
      cmd_ready_q <= ~walk_active_next;
      if (!walk_active_q) begin
        walk_op_q <= cmd_op;
        walk_first_q <= cmd_first;
        walk_last_q <= cmd_last;
      end
      if (walk_start_q && walk_scope) begin
        epoch_q <= ~epoch_q;
      end
    end
  end

  assign cmd_ready = cmd_ready_q;

  // Hold allocations and summary updates from the first cycle of a walk to the end of its pass
  assign hold = walk_start_q | pass_busy;

  // Emit first-pass records only while the merge stage makes none and no fold is written
  assign fold_pending = (|fold) | victim_fold_pending;
  assign pass_allow = ~walk_start_q & ~merge_busy & ~fold_pending & (slots_free >= 4'd1);

  // Send the marker after the last walker record
  // Two free slots let an update issue in the same cycle.
  assign marker_push = walk_active_q & ~walk_start_q & ~pass_busy & walker_done & ~walker_in_flight & ~merge_busy & (slots_free >= 4'd2);

  // Store input
  l2re_part_store_input u_store_input (
    .clk            (clk),
    .rst_n          (reset_n),
    .st_valid       (st_valid),
    .st_page        (st_addr[ADDR_W-1:ADDR_W-PAGE_W]),
    .st_segment     (st_addr[ADDR_W-PAGE_W-1:ADDR_W-PAGE_W-SEGMENT_W]),
    .st_ready       (st_ready),
    .store_accepted (store_accepted),
    .head_valid     (head_valid),
    .head_page      (head_page),
    .head_segment   (head_segment),
    .head_pending   (head_pending),
    .skid_page      (skid_page),
    .skid_segment   (skid_segment),
    .skid_pending   (skid_pending),
    .head_consume   (head_consume),
    .head_miss      (head_miss),
    .pass_start     (walk_start_q),
    .pass_scope     (walk_scope),
    .pass_first     (walk_first_q),
    .pass_last      (walk_last_q),
    .emit_head      (emit_head),
    .emit_skid      (emit_skid)
  );

  // Coalescing buffer
  l2re_part_coalescing_buffer #(
    .CB_DEPTH (CB_DEPTH)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_page     (head_page),
    .head_segment  (head_segment),
    .head_pending  (head_pending),
    .head_consume  (head_consume),
    .head_miss     (head_miss),
    .hold          (hold),
    .pass_start    (walk_start_q),
    .pass_scope    (walk_scope),
    .pass_migrate  (walk_migrate),
    .pass_first    (walk_first_q),
    .pass_last     (walk_last_q),
    .emit          (emit_buffer),
    .pending       (buffer_pending),
    .entry_page    (buffer_page),
    .entry_map     (buffer_map),
    .emitted_valid (buffer_emitted),
    .emitted_map   (buffer_emitted_map),
    .entry_valid   (buffer_valid),
    .next_set      (buffer_next_set),
    .fold_decided  (fold_decided[CB_DEPTH-1:0]),
    .fold          (fold[CB_DEPTH-1:0]),
    .fold_map      (fold_map),
    .fold_pushed   (fold_pushed),
    .victim_room   (victim_room),
    .victim_push   (victim_push),
    .victim_page   (victim_push_page),
    .victim_map    (victim_push_map),
    .allocation    (allocation),
    .valid_count   (entries_valid)
  );

  // Victim buffer
  l2re_part_victim_buffer u_victim (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .push          (victim_push),
    .push_page     (victim_push_page),
    .push_map      (victim_push_map),
    .room          (victim_room),
    .pop           (update_grant),
    .head_valid    (victim_head_valid),
    .head_page     (victim_head_page),
    .head_map      (victim_head_map),
    .pass_start    (walk_start_q),
    .pass_scope    (walk_scope),
    .pass_first    (walk_first_q),
    .pass_last     (walk_last_q),
    .emit          (emit_victim),
    .pending       (victim_pending),
    .emitted_valid (victim_emitted),
    .slot_page     (victim_page),
    .slot_map      (victim_map),
    .live          (victim_live),
    .next_set      (victim_next_set),
    .fold          (fold[CB_DEPTH+1:CB_DEPTH]),
    .fold_pushed   (fold_pushed),
    .fold_map      (fold_map),
    .fold_pending  (victim_fold_pending)
  );

  // First pass of a release
  l2re_part_first_pass #(
    .CB_DEPTH (CB_DEPTH)
  ) u_first_pass (
    .allow          (pass_allow),
    .head_pending   (head_pending),
    .head_page      (head_page),
    .head_segment   (head_segment),
    .skid_pending   (skid_pending),
    .skid_page      (skid_page),
    .skid_segment   (skid_segment),
    .buffer_pending (buffer_pending),
    .buffer_page    (buffer_page),
    .buffer_map     (buffer_map),
    .victim_pending (victim_pending),
    .victim_page    (victim_page),
    .victim_map     (victim_map),
    .busy           (pass_busy),
    .emit_head      (emit_head),
    .emit_skid      (emit_skid),
    .emit_buffer    (emit_buffer),
    .emit_victim    (emit_victim),
    .record_valid   (pass_record_valid),
    .record_page    (pass_record_page),
    .record_map     (pass_record_map)
  );

  // Set-dirty vector
  l2re_part_set_vector u_set_vector (
    .clk         (clk),
    .rst_n       (reset_n),
    .mark_valid  (mark_valid),
    .mark_set    (mark_set),
    .clear_valid (clear_valid),
    .clear_set   (clear_set),
    .marked      (marked)
  );

  // Walker search
  l2re_part_walker u_walker (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .walk_start  (walk_start_q),
    .walk_active (walk_active_q),
    .walk_scope  (walk_scope),
    .walk_first  (walk_first_q),
    .walk_last   (walk_last_q),
    .marked      (marked),
    .grant       (walker_grant),
    .request     (walker_request),
    .request_set (walker_set),
    .done        (walker_done)
  );

  // SRAM arbiter
  l2re_part_sram_arbiter u_arbiter (
    .clk              (clk),
    .rst_n            (reset_n),
    .write_valid      (write_valid),
    .write_set        (write_set),
    .write_tag_row    (write_tag_row),
    .write_bitmap_row (write_bitmap_row),
    .update_request   (victim_head_valid & ~hold & ~victim_fold_pending),
    .update_page      (victim_head_page),
    .update_map       (victim_head_map),
    .epoch            (epoch_q),
    .walker_request   (walker_request & ~pass_busy),
    .walker_set       (walker_set),
    .slots_free       (slots_free),
    .marked           (marked),
    .update_grant     (update_grant),
    .walker_grant     (walker_grant),
    .sram_ce          (sram_ce),
    .sram_we          (sram_we),
    .sram_addr        (sram_addr),
    .tag_wdata        (tag_wdata),
    .bitmap_wdata     (bitmap_wdata),
    .issue_valid      (issue_valid),
    .issue_walker     (issue_walker),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_map        (issue_map),
    .issue_stamp      (issue_stamp),
    .issue_marked     (issue_marked),
    .mark_valid       (mark_valid),
    .mark_set         (mark_set),
    .reserve          (reserve)
  );

  // Summary SRAMs
  sram_256x64 u_tag_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  sram_256x128 u_bitmap_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata)
  );

  // Summary update and walker visits
  l2re_part_summary_update #(
    .SENT_SOURCES (CB_DEPTH + 2)
  ) u_summary (
    .clk              (clk),
    .rst_n            (reset_n),
    .issue_valid      (issue_valid),
    .issue_walker     (issue_walker),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .issue_map        (issue_map),
    .issue_stamp      (issue_stamp),
    .issue_marked     (issue_marked),
    .tag_rdata        (tag_rdata),
    .bitmap_rdata     (bitmap_rdata),
    .walk_scope       (walk_scope),
    .walk_first       (walk_first_q),
    .walk_last        (walk_last_q),
    .epoch            (epoch_q),
    .walk_active      (walk_active_q),
    .walk_start       (walk_start_q),
    .source_page      ({victim_page, buffer_page}),
    .source_next_set  ({victim_next_set, buffer_next_set}),
    .source_live      ({victim_live, buffer_valid}),
    .source_pending   ({victim_pending, buffer_pending}),
    .sent_valid       ({victim_emitted, buffer_emitted}),
    .sent_map         ({victim_map, buffer_emitted_map}),
    .fold_decided     (fold_decided),
    .fold             (fold),
    .fold_map         (fold_map),
    .write_valid      (write_valid),
    .write_set        (write_set),
    .write_tag_row    (write_tag_row),
    .write_bitmap_row (write_bitmap_row),
    .clear_valid      (clear_valid),
    .clear_set        (clear_set),
    .record0_valid    (summary_record0_valid),
    .record0_page     (summary_record0_page),
    .record0_map      (summary_record0_map),
    .record1_valid    (summary_record1_valid),
    .record1_page     (summary_record1_page),
    .record1_map      (summary_record1_map),
    .release_count    (release_count),
    .early_flush      (early_flush),
    .merge_busy       (merge_busy),
    .walker_in_flight (walker_in_flight)
  );

  // Join the record sources, which never produce in the same cycle
  assign in0_valid = summary_record0_valid | pass_record_valid | marker_push;
  assign in0_marker = ~summary_record0_valid & ~pass_record_valid;
  assign in0_page = summary_record0_valid ? summary_record0_page : (pass_record_valid ? pass_record_page : '0);
  assign in0_map = summary_record0_valid ? summary_record0_map : (pass_record_valid ? pass_record_map : '0);

  // Record output
  l2re_part_record_fifo u_record_fifo (
    .clk           (clk),
    .rst_n         (reset_n),
    .reserve       (reserve),
    .release_count (release_count),
    .direct_valid  (pass_record_valid | marker_push),
    .in0_valid     (in0_valid),
    .in0_marker    (in0_marker),
    .in0_page      (in0_page),
    .in0_map       (in0_map),
    .in1_valid     (summary_record1_valid),
    .in1_page      (summary_record1_page),
    .in1_map       (summary_record1_map),
    .slots_free    (slots_free),
    .rec_credit    (rec_credit),
    .rec_valid     (rec_valid),
    .rec_marker    (rec_marker),
    .rec_page      (rec_page),
    .rec_map       (rec_map)
  );

  // Register ring node
  l2re_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_reset_n),
    .node       ({1'b0, node_id}),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .in_ready   (ring_in_ready),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data),
    .out_ready  (ring_out_ready),
    .clk        (clk),
    .rst_n      (reset_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Partition registers
  l2re_part_registers #(
    .CB_DEPTH (CB_DEPTH)
  ) u_registers (
    .clk            (clk),
    .rst_n          (reset_n),
    .node_id        (node_id),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .store_accepted (store_accepted),
    .allocation     (allocation),
    .early_flush    (early_flush),
    .record_sent    (rec_valid & ~rec_marker),
    .walk_done      (rec_valid & rec_marker),
    .entries_valid  (entries_valid)
  );

  // Leave scan to the flow, which stitches the chains
  assign scan_out = '0;

endmodule
