// Release engine top level
module l2re_top
  import l2re_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  st0_valid,
  input  logic [ADDR_W-1:0]     st0_addr,
  output logic                  st0_ready,
  input  logic                  st1_valid,
  input  logic [ADDR_W-1:0]     st1_addr,
  output logic                  st1_ready,
  input  logic                  st2_valid,
  input  logic [ADDR_W-1:0]     st2_addr,
  output logic                  st2_ready,
  input  logic                  st3_valid,
  input  logic [ADDR_W-1:0]     st3_addr,
  output logic                  st3_ready,
  input  logic                  rel_valid,
  input  logic [1:0]            rel_op,
  input  logic [PAGE_W-1:0]     rel_first,
  input  logic [PAGE_W-1:0]     rel_last,
  input  logic [REL_TAG_W-1:0]  rel_tag,
  output logic                  rel_ready,
  output logic                  cmp_valid,
  output logic [REL_TAG_W-1:0]  cmp_tag,
  input  logic                  cmp_ready,
  output logic                  wb_valid,
  output logic [WB_SEG_W-1:0]   wb_seg,
  output logic [3:0]            wb_banks,
  output logic [EPOCH_W-1:0]    wb_epoch,
  output logic                  wb_link_up,
  input  logic                  wb_credit,
  input  logic                  wb_done,
  input  logic [EPOCH_W-1:0]    wb_done_epoch,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_in_ready,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic                  ring_out_ready,
  input  logic                  scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic rst_sync_n;
  logic ring_rst_sync_n;

  // Partition links
  logic                  cmd_valid;
  logic [1:0]            cmd_op;
  logic [PAGE_W-1:0]     cmd_first;
  logic [PAGE_W-1:0]     cmd_last;
  logic [3:0]            cmd_ready;
  logic [3:0]            rec_valid;
  logic [3:0]            rec_marker;
  logic [3:0][PAGE_W-1:0] rec_page;
  logic [3:0][MAP_W-1:0] rec_map;
  logic [3:0]            rec_credit;
  logic [4:0]            ring_valid;
  logic [4:0][RING_W-1:0] ring_data;
  logic [4:0]            ring_ready;
  logic [4:0][SCAN_CHAINS-1:0] scan_link;

  // Record heads
  logic [3:0]            head_valid;
  logic [3:0]            head_marker;
  logic [3:0][PAGE_W-1:0] head_page;
  logic [3:0][MAP_W-1:0] head_map;
  logic [3:0][PAGE_W-1:0] next_page;
  logic [3:0]            take;
  logic [3:0]            marker_take;
  logic [3:0][EPOCH_W-1:0] label;

  // Merge, queue and issue
  logic                  select;
  logic [EPOCH_W-1:0]    select_epoch;
  logic                  merge_valid;
  logic [PAGE_W-1:0]     merge_page;
  logic [MAP_W-1:0]      merge_map;
  logic [3:0]            merge_banks;
  logic [EPOCH_W-1:0]    merge_epoch;
  logic                  queue_space;
  logic                  queue_accept;
  logic                  queue_valid;
  logic [PAGE_W-1:0]     queue_page;
  logic [MAP_W-1:0]      queue_map;
  logic [3:0]            queue_banks;
  logic [EPOCH_W-1:0]    queue_epoch;
  logic                  queue_pop;
  logic                  request_issued;
  logic                  record_finished;
  logic [EPOCH_W-1:0]    issue_epoch;
  logic [7:0]            credit_count;

  // Completion and registers
  logic [EPOCHS-1:0]     epoch_idle;
  logic                  done_error;
  logic [EPOCH_W-1:0]    open_epoch;
  logic [1:0]            outstanding;
  logic                  release_accepted;
  logic                  completion_taken;
  logic                  reg_valid;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;

  // Synchronise both resets
  l2re_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rst_sync_n)
  );

  l2re_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n)
  );

  // Chain the scan segments through the partitions
  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[4];

  // Run the ring through the top's node and then the partitions
  assign ring_out_valid = ring_valid[4];
  assign ring_out_data = ring_data[4];
  assign ring_ready[4] = ring_out_ready;

  l2re_ring_node u_ring_node (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .node       (TOP_NODE),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .in_ready   (ring_in_ready),
    .out_valid  (ring_valid[0]),
    .out_data   (ring_data[0]),
    .out_ready  (ring_ready[0]),
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  // Partitions
  l2re_part u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (2'd0),
    .st_valid       (st0_valid),
    .st_addr        (st0_addr),
    .st_ready       (st0_ready),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready[0]),
    .rec_valid      (rec_valid[0]),
    .rec_marker     (rec_marker[0]),
    .rec_page       (rec_page[0]),
    .rec_map        (rec_map[0]),
    .rec_credit     (rec_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_in_ready  (ring_ready[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .ring_out_ready (ring_ready[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1])
  );

  l2re_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (2'd1),
    .st_valid       (st1_valid),
    .st_addr        (st1_addr),
    .st_ready       (st1_ready),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready[1]),
    .rec_valid      (rec_valid[1]),
    .rec_marker     (rec_marker[1]),
    .rec_page       (rec_page[1]),
    .rec_map        (rec_map[1]),
    .rec_credit     (rec_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_in_ready  (ring_ready[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .ring_out_ready (ring_ready[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[1]),
    .scan_out       (scan_link[2])
  );

  l2re_part u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (2'd2),
    .st_valid       (st2_valid),
    .st_addr        (st2_addr),
    .st_ready       (st2_ready),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready[2]),
    .rec_valid      (rec_valid[2]),
    .rec_marker     (rec_marker[2]),
    .rec_page       (rec_page[2]),
    .rec_map        (rec_map[2]),
    .rec_credit     (rec_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_in_ready  (ring_ready[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .ring_out_ready (ring_ready[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[2]),
    .scan_out       (scan_link[3])
  );

  l2re_part u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .node_id        (2'd3),
    .st_valid       (st3_valid),
    .st_addr        (st3_addr),
    .st_ready       (st3_ready),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_first      (cmd_first),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready[3]),
    .rec_valid      (rec_valid[3]),
    .rec_marker     (rec_marker[3]),
    .rec_page       (rec_page[3]),
    .rec_map        (rec_map[3]),
    .rec_credit     (rec_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_in_ready  (ring_ready[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .ring_out_ready (ring_ready[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_link[3]),
    .scan_out       (scan_link[4])
  );

  // Record inputs, one beside each partition
  l2re_record_input u_record_input0 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[0]),
    .rec_marker  (rec_marker[0]),
    .rec_page    (rec_page[0]),
    .rec_map     (rec_map[0]),
    .rec_credit  (rec_credit[0]),
    .take        (take[0]),
    .head_valid  (head_valid[0]),
    .head_marker (head_marker[0]),
    .head_page   (head_page[0]),
    .head_map    (head_map[0]),
    .next_page   (next_page[0])
  );

  l2re_record_input u_record_input1 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[1]),
    .rec_marker  (rec_marker[1]),
    .rec_page    (rec_page[1]),
    .rec_map     (rec_map[1]),
    .rec_credit  (rec_credit[1]),
    .take        (take[1]),
    .head_valid  (head_valid[1]),
    .head_marker (head_marker[1]),
    .head_page   (head_page[1]),
    .head_map    (head_map[1]),
    .next_page   (next_page[1])
  );

  l2re_record_input u_record_input2 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[2]),
    .rec_marker  (rec_marker[2]),
    .rec_page    (rec_page[2]),
    .rec_map     (rec_map[2]),
    .rec_credit  (rec_credit[2]),
    .take        (take[2]),
    .head_valid  (head_valid[2]),
    .head_marker (head_marker[2]),
    .head_page   (head_page[2]),
    .head_map    (head_map[2]),
    .next_page   (next_page[2])
  );

  l2re_record_input u_record_input3 (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .rec_valid   (rec_valid[3]),
    .rec_marker  (rec_marker[3]),
    .rec_page    (rec_page[3]),
    .rec_map     (rec_map[3]),
    .rec_credit  (rec_credit[3]),
    .take        (take[3]),
    .head_valid  (head_valid[3]),
    .head_marker (head_marker[3]),
    .head_page   (head_page[3]),
    .head_map    (head_map[3]),
    .next_page   (next_page[3])
  );

  // Release sequencer
  l2re_release_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .rel_valid        (rel_valid),
    .rel_op           (rel_op),
    .rel_first        (rel_first),
    .rel_last         (rel_last),
    .rel_tag          (rel_tag),
    .rel_ready        (rel_ready),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_first        (cmd_first),
    .cmd_last         (cmd_last),
    .cmd_ready        (cmd_ready),
    .marker_take      (marker_take),
    .epoch_idle       (epoch_idle),
    .label            (label),
    .cmp_valid        (cmp_valid),
    .cmp_tag          (cmp_tag),
    .cmp_ready        (cmp_ready),
    .open_epoch       (open_epoch),
    .outstanding      (outstanding),
    .release_accepted (release_accepted),
    .completion_taken (completion_taken)
  );

  // Four-way merge
  l2re_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .head_valid     (head_valid),
    .head_marker    (head_marker),
    .head_page      (head_page),
    .head_map       (head_map),
    .next_page      (next_page),
    .label          (label),
    .take           (take),
    .marker_take    (marker_take),
    .select         (select),
    .select_epoch   (select_epoch),
    .out_space      (queue_space),
    .out_accept     (queue_accept),
    .out_valid      (merge_valid),
    .out_page       (merge_page),
    .out_map        (merge_map),
    .out_banks      (merge_banks),
    .out_epoch      (merge_epoch)
  );

  // Writeback queue
  l2re_writeback_queue u_queue (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_page   (merge_page),
    .in_map    (merge_map),
    .in_banks  (merge_banks),
    .in_epoch  (merge_epoch),
    .in_space  (queue_space),
    .in_accept (queue_accept),
    .out_valid (queue_valid),
    .out_page  (queue_page),
    .out_map   (queue_map),
    .out_banks (queue_banks),
    .out_epoch (queue_epoch),
    .out_pop   (queue_pop)
  );

  // Writeback issue and credits
  l2re_writeback_issue u_issue (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .record_valid    (queue_valid),
    .record_page     (queue_page),
    .record_map      (queue_map),
    .record_banks    (queue_banks),
    .record_epoch    (queue_epoch),
    .record_pop      (queue_pop),
    .wb_credit       (wb_credit),
    .wb_link_up      (wb_link_up),
    .wb_valid        (wb_valid),
    .wb_seg          (wb_seg),
    .wb_banks        (wb_banks),
    .wb_epoch        (wb_epoch),
    .request_issued  (request_issued),
    .record_finished (record_finished),
    .issue_epoch     (issue_epoch),
    .credit_count    (credit_count)
  );

  // Epoch counters
  l2re_epoch_counters u_epoch_counters (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .record_add       (select),
    .record_add_epoch (select_epoch),
    .record_finished  (record_finished),
    .request_issued   (request_issued),
    .issue_epoch      (issue_epoch),
    .wb_link_up       (wb_link_up),
    .wb_done          (wb_done),
    .wb_done_epoch    (wb_done_epoch),
    .epoch_idle       (epoch_idle),
    .done_error       (done_error)
  );

  // Top registers
  l2re_top_registers u_registers (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .release_accepted (release_accepted),
    .completion_taken (completion_taken),
    .request_issued   (request_issued),
    .done_error       (done_error),
    .wb_link_up       (wb_link_up),
    .open_epoch       (open_epoch),
    .outstanding      (outstanding),
    .credit_count     (credit_count)
  );

endmodule
