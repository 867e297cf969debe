// Release engine top-level testbench
`timescale 1ns/1ps

module l2re_tb;

  import l2re_pkg::*;
  import l2re_ref_model::*;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Store ports
  logic [3:0] st_valid = '0;
  logic [ADDR_W-1:0] st_addr [4];
  wire [3:0] st_ready;

  // Release commands and completions
  logic rel_valid = 1'b0;
  logic [1:0] rel_op = '0;
  logic [PAGE_W-1:0] rel_first = '0;
  logic [PAGE_W-1:0] rel_last = '0;
  logic [REL_TAG_W-1:0] rel_tag = '0;
  wire rel_ready;
  wire cmp_valid;
  wire [REL_TAG_W-1:0] cmp_tag;
  logic cmp_ready = 1'b1;

  // Writeback link
  wire wb_valid;
  wire [WB_SEG_W-1:0] wb_seg;
  wire [3:0] wb_banks;
  wire [EPOCH_W-1:0] wb_epoch;
  wire wb_link_up;
  logic wb_credit = 1'b0;
  logic wb_done = 1'b0;
  logic [EPOCH_W-1:0] wb_done_epoch = '0;

  // Register ring and scan
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
  wire ring_in_ready;
  wire ring_out_valid;
  wire [RING_W-1:0] ring_out_data;
  logic ring_out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  l2re_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .st0_valid      (st_valid[0]),
    .st0_addr       (st_addr[0]),
    .st0_ready      (st_ready[0]),
    .st1_valid      (st_valid[1]),
    .st1_addr       (st_addr[1]),
    .st1_ready      (st_ready[1]),
    .st2_valid      (st_valid[2]),
    .st2_addr       (st_addr[2]),
    .st2_ready      (st_ready[2]),
    .st3_valid      (st_valid[3]),
    .st3_addr       (st_addr[3]),
    .st3_ready      (st_ready[3]),
    .rel_valid      (rel_valid),
    .rel_op         (rel_op),
    .rel_first      (rel_first),
    .rel_last       (rel_last),
    .rel_tag        (rel_tag),
    .rel_ready      (rel_ready),
    .cmp_valid      (cmp_valid),
    .cmp_tag        (cmp_tag),
    .cmp_ready      (cmp_ready),
    .wb_valid       (wb_valid),
    .wb_seg         (wb_seg),
    .wb_banks       (wb_banks),
    .wb_epoch       (wb_epoch),
    .wb_link_up     (wb_link_up),
    .wb_credit      (wb_credit),
    .wb_done        (wb_done),
    .wb_done_epoch  (wb_done_epoch),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Build the reference model
  l2re_scoreboard sb = new();
  l2re_link_model link = new();

  typedef struct {
    logic [1:0] op;
    logic [PAGE_W-1:0] first;
    logic [PAGE_W-1:0] last;
    logic [REL_TAG_W-1:0] tag;
  } command_t;

  typedef struct {
    int number;
    logic [RING_W-1:0] frame;
    bit main_clean;
    bit main_in_reset;
    int main_resets;
    longint ring_cycle;
    bit alone;
  } ring_expect_t;

  string test_name;
  int seed = 1;
  bit trace = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;
  int error_stop = 1;
  bit main_started = 1'b0;
  bit ring_started = 1'b0;

  // Driver state, main domain
  logic [ADDR_W-1:0] store_queue [4][$];
  bit [3:0] store_taken = '0;
  int store_idle_percent [4] = '{default: 0};
  command_t rel_queue [$];
  bit rel_taken = '0;
  bit rel_pause = '0;
  int cmp_ready_percent = 100;
  int next_tag = 0;
  int main_reset_left = 0;
  int main_resets = 0;
  longint reset_release_cycle = -1;
  int reset_edges = 0;
  int main_up_cycles = 0;
  bit main_up = '0;
  int settle_cycles = 100;
  bit link_seen = '0;
  int link_rise_cycles = -1;
  int done_driven_id = -1;
  bit credit_while_down = '0;
  bit done_while_down = '0;
  int bogus_done_request = -1;
  bit cmp_hold = '0;
  logic [REL_TAG_W-1:0] cmp_hold_tag = '0;
  longint last_accept [4] = '{default: -1};
  bit [3:0] ready_seen = '0;
  bit [3:0] first_ready_taken = '0;
  bit first_release_taken = '0;
  bit first_credit_taken = '0;
  bit first_cmp_ready = '0;

  // Measurement
  bit measure_on = '0;
  longint accept_log [4][$];
  logic [PAGE_W-1:0] watch_page = '0;
  bit watch_on = '0;
  int watch_requests = 0;
  bit above_on = '0;
  logic [PAGE_W-1:0] above_limit = '0;
  int above_requests = 0;
  longint watch_first_cycle = 0;
  int stall_cycles [4] = '{default: 0};

  // Ring state
  logic [RING_W-1:0] ring_send_queue [$];
  int ring_send_number [$];
  ring_expect_t ring_expect [$];
  logic [RING_W-1:0] ring_result [int];
  bit ring_lost [int];
  int ring_next_number = 0;
  bit ring_taken = '0;
  int ring_out_ready_percent = 100;
  int ring_reset_left = 0;
  int ring_reset_edges = 0;
  bit ring_out_hold = '0;
  logic [RING_W-1:0] ring_out_hold_data = '0;
  int ring_accepted = 0;
  longint ring_cycle = 0;

  // Main clock from the plusarg, ring clock at 5 ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0416;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #2.5 ring_clk = ~ring_clk;
    end
  end

  function automatic logic [PAGE_W-1:0] page_at(int tag, int set);
    return {tag[TAG_W-1:0], set[SET_W-1:0]};
  endfunction

  function automatic logic [ADDR_W-1:0] sector(logic [PAGE_W-1:0] page, int segment);
    logic [4:0] offset;
    offset = 5'($urandom);
    return {page, segment[SEGMENT_W-1:0], offset};
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      sb.fail(message);
    end
  endfunction

  // Sample the main-domain ports
  always @(posedge clk) begin
    cycle++;
    sb.now = cycle;
    link.now = cycle;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1) begin
        check(st_ready == 4'd0, $sformatf("st_ready %b during main reset", st_ready));
        check(!rel_ready, "rel_ready during main reset");
        check(!cmp_valid, "cmp_valid during main reset");
        check(!wb_valid, "wb_valid during main reset");
        check(!wb_link_up, "wb_link_up during main reset");
      end
      store_taken = '0;
      rel_taken = 1'b0;
      cmp_hold = 1'b0;
      main_up_cycles = 0;
      main_up = 1'b0;
      ready_seen = '0;
    end else if (main_started) begin
      reset_edges = 0;
      main_up_cycles++;

      // Ring service is normal from 100 cycles after the last level leaves reset
      if (main_up_cycles >= settle_cycles + 3) begin
        main_up = 1'b1;
      end
      sample_main();
    end
    if (sb.errors >= error_stop) begin
      $display("BENCH FAIL test %s stopped after %0d errors", test_name, sb.errors);
      $finish;
    end
  end

  task automatic sample_main();
    int id;

    // Check the link restart
    if (wb_link_up && !link_seen) begin
      link_seen = 1'b1;
      link_rise_cycles = int'(cycle - reset_release_cycle);
      first_release_taken = rel_valid && rel_ready;
      first_credit_taken = wb_credit;
      first_cmp_ready = cmp_ready;
      $display("cycle %0d: wb_link_up rose %0d cycles after rst_n", cycle, link_rise_cycles);
    end
    if (!wb_link_up && link_seen) begin
      sb.fail("wb_link_up fell outside a main reset");
    end
    if (rel_ready && !wb_link_up) begin
      sb.fail("rel_ready high while wb_link_up is low");
    end
    sb.link_up = wb_link_up;

    // Check completions in command order
    if (cmp_hold && (!cmp_valid || cmp_tag != cmp_hold_tag)) begin
      sb.fail("cmp_valid or cmp_tag changed before cmp_ready");
    end
    if (cmp_valid) begin
      sb.completion_valid(cmp_tag);
    end
    if (cmp_valid && cmp_ready) begin
      if (trace) begin
        $display("cycle %0d: completion tag %0d", cycle, cmp_tag);
      end
      sb.completion_taken();
    end
    cmp_hold = cmp_valid && !cmp_ready;
    cmp_hold_tag = cmp_tag;

    // Score the requests
    if (wb_valid) begin
      if (trace) begin
        $display("cycle %0d: request page %h segment %0d banks %b epoch %0d", cycle,
                 wb_seg[WB_SEG_W-1:SEGMENT_W], wb_seg[SEGMENT_W-1:0], wb_banks, wb_epoch);
      end
      id = sb.request(wb_seg, wb_banks, wb_epoch);
      link.add(id, wb_epoch);
      if (watch_on && wb_seg[WB_SEG_W-1:SEGMENT_W] == watch_page) begin
        if (watch_requests == 0) begin
          watch_first_cycle = cycle;
        end
        watch_requests++;
      end
      if (above_on && wb_seg[WB_SEG_W-1:SEGMENT_W] > above_limit) begin
        above_requests++;
      end
    end

    // Take releases before the stores of the same cycle
    if (rel_ready && sb.outstanding.size() >= 3) begin
      sb.fail($sformatf("rel_ready with %0d releases outstanding", sb.outstanding.size()));
    end
    rel_taken = rel_valid && rel_ready;
    if (rel_taken) begin
      if (trace) begin
        $display("cycle %0d: release op %0d pages %h to %h tag %0d", cycle, rel_op, rel_first, rel_last, rel_tag);
      end
      void'(sb.release_accepted(rel_op, rel_first, rel_last, rel_tag));
      void'(rel_queue.pop_front());
    end

    // Record accepted stores
    for (int bank = 0; bank < 4; bank++) begin
      store_taken[bank] = st_valid[bank] && st_ready[bank];
      if (store_taken[bank]) begin
        if (trace) begin
          $display("cycle %0d: store bank %0d page %h segment %0d", cycle, bank, st_addr[bank][ADDR_W-1:11],
                   st_addr[bank][10:5]);
        end
        sb.store(bank, st_addr[bank]);
        void'(store_queue[bank].pop_front());
        last_accept[bank] = cycle;
        if (measure_on) begin
          accept_log[bank].push_back(cycle);
        end
      end
      if (st_ready[bank] && !ready_seen[bank]) begin
        ready_seen[bank] = 1'b1;
        first_ready_taken[bank] = store_taken[bank];
      end
      if (st_valid[bank] && !st_ready[bank]) begin
        stall_cycles[bank]++;
      end else begin
        stall_cycles[bank] = 0;
      end
    end


    // Count the credits and dones sampled at this edge
    if (wb_credit && wb_link_up) begin
      sb.credit();
    end
    if (wb_done && wb_link_up && done_driven_id >= 0) begin
      sb.done(done_driven_id);
    end
  endtask

  // Drive the main-domain inputs between edges
  always @(negedge clk) begin
    bit credit;
    bit done;
    logic [EPOCH_W-1:0] epoch;
    int id;

    // Drive the main reset
    if (main_reset_left > 0) begin
      if (rst_n) begin
        main_started = 1'b1;
        main_resets++;
        sb.reset();
        link.reset();
        link_seen = 1'b0;
        $display("cycle %0d: main reset asserted", cycle);
      end
      rst_n = 1'b0;
      main_reset_left--;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      reset_release_cycle = cycle;
      $display("cycle %0d: main reset released", cycle);
    end

    // Offer stores
    for (int bank = 0; bank < 4; bank++) begin
      if (st_valid[bank] && !store_taken[bank]) begin
        st_valid[bank] = 1'b1;
      end else if (store_queue[bank].size() > 0 &&
                   $urandom_range(99) >= store_idle_percent[bank]) begin
        st_valid[bank] = 1'b1;
        st_addr[bank] = store_queue[bank][0];
      end else begin
        st_valid[bank] = 1'b0;
        st_addr[bank] = {$urandom, $urandom};
      end
    end

    // Offer releases
    if (rel_valid && !rel_taken) begin
      rel_valid = 1'b1;
    end else if (rel_queue.size() > 0 && !rel_pause) begin
      rel_valid = 1'b1;
      rel_op = rel_queue[0].op;
      rel_first = rel_queue[0].first;
      rel_last = rel_queue[0].last;
      rel_tag = rel_queue[0].tag;
    end else begin
      rel_valid = 1'b0;
      rel_op = 2'($urandom);
      rel_first = PAGE_W'($urandom);
      rel_last = PAGE_W'($urandom);
      rel_tag = REL_TAG_W'($urandom);
    end

    cmp_ready = $urandom_range(99) < cmp_ready_percent;

    // Answer as the tag pipeline
    link.step(wb_link_up && rst_n, credit, done, epoch, id);
    wb_credit = credit;
    wb_done = done;
    wb_done_epoch = epoch;
    done_driven_id = id;
    if (!wb_link_up && credit_while_down) begin
      wb_credit = $urandom_range(1);
    end
    if (!wb_link_up && done_while_down) begin
      wb_done = $urandom_range(1);
      wb_done_epoch = 2'($urandom);
    end
    if (bogus_done_request >= 0 && !done && wb_link_up) begin
      wb_done = 1'b1;
      wb_done_epoch = bogus_done_request[1:0];
      bogus_done_request = -1;
    end
  end

  // Sample the ring ports
  always @(posedge ring_clk) begin
    ring_expect_t entry;
    ring_cycle++;
    if (!ring_started) begin
      ring_taken = 1'b0;
    end else if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges > 1) begin
        check(!ring_in_ready, "ring_in_ready during ring reset");
        check(!ring_out_valid, "ring_out_valid during ring reset");
      end
      ring_taken = 1'b0;
      ring_out_hold = 1'b0;
    end else begin
      ring_reset_edges = 0;
      if (ring_out_hold && (!ring_out_valid || ring_out_data != ring_out_hold_data)) begin
        sb.fail("ring_out_valid or ring_out_data changed before ring_out_ready");
      end
      if (ring_out_valid && ring_expect.size() == 0) begin
        sb.fail($sformatf("ring_out_valid with no frame in flight (%h)", ring_out_data));
      end
      if (ring_out_valid && ring_out_ready) begin
        ring_check_output(ring_out_data);
      end
      ring_out_hold = ring_out_valid && !ring_out_ready;
      ring_out_hold_data = ring_out_data;
      ring_taken = ring_in_valid && ring_in_ready;
      if (trace && ring_taken) begin
        $display("cycle %0d: ring frame %h in", cycle, ring_in_data);
      end
      if (ring_taken) begin
        entry.number = ring_send_number.pop_front();
        entry.frame = ring_send_queue.pop_front();
        entry.main_clean = main_up;
        entry.main_in_reset = !rst_n;
        entry.main_resets = main_resets;
        entry.ring_cycle = ring_cycle;
        entry.alone = ring_expect.size() == 0 && ring_out_ready_percent == 100;
        ring_expect.push_back(entry);
        ring_accepted++;
      end
    end
  end

  task automatic ring_check_output(logic [RING_W-1:0] frame);
    ring_expect_t entry;
    logic [RING_W-1:0] sent;
    if (ring_expect.size() == 0) begin
      sb.fail($sformatf("ring frame %h out with none in flight", frame));
      return;
    end
    entry = ring_expect.pop_front();
    sent = entry.frame;
    if (trace) begin
      $display("cycle %0d: ring frame %h out as %h after %0d ring cycles", cycle, sent, frame,
               ring_cycle - entry.ring_cycle);
    end
    if (entry.alone && ring_out_ready_percent == 100) begin
      check(ring_cycle - entry.ring_cycle <= 64,
            $sformatf("ring frame %h alone on the ring took %0d ring cycles", sent, ring_cycle - entry.ring_cycle));
    end
    if (sent[46:44] > 3'd4 || sent[3]) begin
      check(frame == sent, $sformatf("ring frame %h should pass unchanged, came out %h", sent, frame));
    end else begin
      check(frame[47:36] == sent[47:36], $sformatf("ring frame %h came out with header %h", sent, frame));
      check(frame[3], $sformatf("ring frame %h came out unserved (%h)", sent, frame));
      check(frame[1:0] == 2'd0, $sformatf("ring frame %h came out with low bits %b", sent, frame[1:0]));
      if ((sent[47] || frame[2]) && frame[35:4] != sent[35:4]) begin
        sb.fail($sformatf("ring frame %h (write or error) came out with data %h", sent, frame[35:4]));
      end
      if (entry.main_clean && main_up && entry.main_resets == main_resets) begin
        check(!frame[2], $sformatf("ring frame %h served with error while the main domain ran", sent));
      end
      if (entry.main_in_reset && !rst_n && entry.main_resets == main_resets) begin
        check(frame[2], $sformatf("ring frame %h served without error during a main reset", sent));
      end
    end
    ring_result[entry.number] = frame;
  endtask

  // Drive the ring inputs between edges
  always @(negedge ring_clk) begin
    if (ring_reset_left > 0) begin
      if (ring_rst_n) begin
        ring_started = 1'b1;
        foreach (ring_expect[index]) begin
          ring_lost[ring_expect[index].number] = 1'b1;
        end
        ring_expect.delete();
        $display("cycle %0d: ring reset asserted", cycle);
      end
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else if (!ring_rst_n) begin
      ring_rst_n = 1'b1;
      $display("cycle %0d: ring reset released", cycle);
    end
    if (ring_in_valid && !ring_taken) begin
      ring_in_valid = 1'b1;
    end else if (ring_send_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_send_queue[0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = {$urandom, $urandom};
    end
    ring_out_ready = $urandom_range(99) < ring_out_ready_percent;
  end

  // Step a little after the clock edge, once the monitors have run
  task automatic tick(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic put_store(int bank, logic [PAGE_W-1:0] page, int segment);
    store_queue[bank].push_back(sector(page, segment));
  endtask

  task automatic put_release(logic [1:0] op, logic [PAGE_W-1:0] first = '0, logic [PAGE_W-1:0] last = '0);
    command_t command;
    command.op = op;
    command.first = first;
    command.last = last;
    command.tag = next_tag[REL_TAG_W-1:0];
    next_tag++;
    rel_queue.push_back(command);
  endtask

  function automatic bit stores_empty();
    for (int bank = 0; bank < 4; bank++) begin
      if (store_queue[bank].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_stores(int limit = 4000);
    longint start;
    start = cycle;
    while (!stores_empty()) begin
      if (cycle - start > limit) begin
        sb.fail($sformatf("stores not accepted within %0d cycles (queues %0d %0d %0d %0d)", limit,
                          store_queue[0].size(), store_queue[1].size(), store_queue[2].size(),
                          store_queue[3].size()));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_accepted(int limit = 4000);
    longint start;
    start = cycle;
    while (rel_queue.size() > 0) begin
      if (cycle - start > limit) begin
        sb.fail($sformatf("release not accepted within %0d cycles", limit));
        return;
      end
      tick();
    end
  endtask

  task automatic wait_completions(int limit = 4000);
    longint start;
    start = cycle;
    while (rel_queue.size() > 0 || sb.outstanding.size() > 0) begin
      if (cycle - start > limit) begin
        sb.fail($sformatf("%0d releases not completed within %0d cycles", sb.outstanding.size(), limit));
        return;
      end
      tick();
    end
  endtask

  // Wait until nothing is in flight and the design holds every credit
  task automatic wait_quiet(int limit = 6000);
    longint start;
    start = cycle;
    while (!stores_empty() || rel_queue.size() > 0 || sb.outstanding.size() > 0 ||
           link.pending_id.size() > 0 || (!link.credit_hold && link.free_slots > 0 && link.credit_budget != 0)) begin
      if (cycle - start > limit) begin
        sb.fail($sformatf("not quiet after %0d cycles: %0d releases, %0d requests not done, %0d slots",
                          limit, sb.outstanding.size(), link.pending_id.size(), link.free_slots));
        return;
      end
      tick();
    end
    tick(4);
  endtask

  task automatic clean_release(int limit = 6000);
    put_release(OP_SCOPE);
    wait_quiet(limit);
  endtask

  task automatic main_reset(int cycles = 12);
    main_reset_left = cycles;
    tick(cycles + 2);
  endtask

  function automatic logic [31:0] status_value(int credits, int outstanding, int open_epoch);
    return {8'd0, 8'(credits), 2'd0, 2'(outstanding), 2'd0, 2'(open_epoch), 7'd0, 1'b1};
  endfunction

  task automatic wait_link_up(int limit = 100);
    longint start;
    start = cycle;
    while (!wb_link_up) begin
      if (cycle - start > limit) begin
        sb.fail("wb_link_up did not rise after the main reset");
        return;
      end
      tick();
    end
  endtask

  task automatic measure_start();
    for (int bank = 0; bank < 4; bank++) begin
      accept_log[bank].delete();
    end
    measure_on = 1'b1;
  endtask

  // Rate accepted stores per cycle in percent, after skip accepts
  function automatic int store_rate(int bank, int skip);
    int count;
    longint span;
    count = accept_log[bank].size();
    if (count < skip + 2) begin
      return 0;
    end
    span = accept_log[bank][count-1] - accept_log[bank][skip];
    return int'((longint'(count - 1 - skip) * 100) / span);
  endfunction

  // Access registers over the ring
  function automatic logic [RING_W-1:0] ring_frame(bit write, int node, int address, logic [31:0] data);
    return {write, node[2:0], address[7:0], data, 4'd0};
  endfunction

  task automatic ring_send(logic [RING_W-1:0] frame, output int number);
    number = ring_next_number;
    ring_next_number++;
    ring_send_queue.push_back(frame);
    ring_send_number.push_back(number);
  endtask

  task automatic ring_wait(int number, output logic [RING_W-1:0] frame, input int limit = 20000);
    longint start;
    start = cycle;
    while (!ring_result.exists(number)) begin
      if (ring_lost.exists(number)) begin
        sb.fail($sformatf("ring frame %0d lost by a ring reset", number));
        frame = '0;
        return;
      end
      if (cycle - start > limit) begin
        sb.fail($sformatf("ring frame %0d not back within %0d cycles", number, limit));
        frame = '0;
        return;
      end
      tick();
    end
    frame = ring_result[number];
  endtask

  task automatic ring_read(int node, int address, output logic [31:0] data);
    int number;
    logic [RING_W-1:0] frame;
    ring_send(ring_frame(1'b0, node, address, '0), number);
    ring_wait(number, frame);
    data = frame[35:4];
  endtask

  task automatic ring_write(int node, int address, logic [31:0] data);
    int number;
    logic [RING_W-1:0] frame;
    ring_send(ring_frame(1'b1, node, address, data), number);
    ring_wait(number, frame);
  endtask

  task automatic ring_expect_read(int node, int address, logic [31:0] expected,
                                  logic [31:0] mask = '1, input string what = "");
    logic [31:0] data;
    ring_read(node, address, data);
    check((data & mask) == (expected & mask),
          $sformatf("node %0d register %h (%s) reads %h, expected %h under mask %h",
                    node, address, what, data, expected, mask));
  endtask

  // Restart the main domain with the given credit policy
  task automatic restart(bit hold_credit);
    link.credit_hold = hold_credit;
    main_reset(10);
    wait_link_up();
    tick(4);
  endtask


  // Generate background traffic
  bit traffic_on = 1'b0;
  int traffic_store_percent = 70;
  int traffic_release_permille = 8;
  int traffic_new_percent = 25;
  logic [PAGE_W-1:0] recent_pages [4][$];

  function automatic logic [PAGE_W-1:0] traffic_page(int bank);
    logic [PAGE_W-1:0] page;
    int other;
    if (recent_pages[bank].size() > 0 && $urandom_range(99) >= traffic_new_percent) begin
      return recent_pages[bank][$urandom_range(recent_pages[bank].size() - 1)];
    end
    other = $urandom_range(3);
    if ($urandom_range(99) < 20 && recent_pages[other].size() > 0) begin
      page = recent_pages[other][$urandom_range(recent_pages[other].size() - 1)];
    end else begin
      page = page_at($urandom_range(8, 1), $urandom_range(63));
    end
    recent_pages[bank].push_back(page);
    if (recent_pages[bank].size() > 12) begin
      void'(recent_pages[bank].pop_front());
    end
    return page;
  endfunction

  task automatic put_random_release();
    logic [1:0] op;
    logic [PAGE_W-1:0] first;
    logic [PAGE_W-1:0] last;
    op = 2'($urandom_range(3));
    first = page_at($urandom_range(8, 1), $urandom_range(255));
    case ($urandom_range(9))
      0: last = first - 1;
      1: last = first + PAGE_W'($urandom_range(600, 256));
      default: last = first + PAGE_W'($urandom_range(80));
    endcase
    put_release(op, first, last);
  endtask

  task automatic traffic_run();
    while (traffic_on) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (store_queue[bank].size() < 2 && $urandom_range(99) < traffic_store_percent) begin
          put_store(bank, traffic_page(bank), $urandom_range(63));
        end
      end
      if (rel_queue.size() == 0 && $urandom_range(999) < traffic_release_permille) begin
        put_random_release();
      end
      tick();
    end
  endtask

  task automatic traffic_start();
    traffic_on = 1'b1;
    fork
      traffic_run();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    tick(2);
    wait_stores();
  endtask

  // Time one release alone with full credit
  task automatic measure_release(string what, logic [1:0] op, logic [PAGE_W-1:0] first,
                                 logic [PAGE_W-1:0] last, output int first_cycles, output int overhead);
    l2re_release entry;
    put_release(op, first, last);
    wait_accepted();
    entry = sb.last_release;
    wait_completions();
    if (entry.first_request_cycle < 0) begin
      first_cycles = -1;
      overhead = -1;
    end else begin
      first_cycles = int'(entry.first_request_cycle - entry.accept_cycle);
      overhead = int'(entry.last_request_cycle - entry.accept_cycle) - entry.dirty_pairs;
    end
    $display("%s: %0d dirty pairs in %0d segments, %0d requests, first after %0d cycles, overhead %0d cycles",
             what, entry.dirty_pairs, entry.dirty_segments, entry.requests, first_cycles, overhead);
    if (op == OP_SCOPE || op == OP_SCOPE_ALT) begin
      sb.check_scope_bound(entry, what);
    end
    wait_quiet();
  endtask

  // Measure the workload figures
  task automatic test_workload();
    int hit_rate;
    int spread_rate;
    int stride_rate;
    int rate;
    int first_cycles;
    int overhead;
    int first_worst;
    int overhead_worst;

    $display("workload: hits on all four ports, with a scope release in the stream");
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 8; index++) begin
        put_store(bank, page_at(bank + 1, 16 * bank + index), 0);
      end
    end
    wait_stores();
    tick(4);
    measure_start();
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 400; index++) begin
        put_store(bank, page_at(bank + 1, 16 * bank + index % 8), (index * 7) % 64);
      end
    end
    while (store_queue[0].size() > 200) begin
      tick();
    end
    put_release(OP_SCOPE);
    wait_stores();
    measure_on = 1'b0;
    hit_rate = 100;
    for (int bank = 0; bank < 4; bank++) begin
      rate = store_rate(bank, 0);
      $display("  port %0d: %0d hit stores, %0d%% of cycles", bank, accept_log[bank].size(), rate);
      if (rate < hit_rate) begin
        hit_rate = rate;
      end
    end
    wait_quiet();

    // Carry the store counters past 16 bits
    $display("workload: 65,600 cycles of hits on all four ports");
    watchdog_cycles += 70000;
    for (int index = 0; index < 65600; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (store_queue[bank].size() < 2) begin
          put_store(bank, page_at(bank + 1, 16 * bank + index % 8), index % 64);
        end
      end
      tick();
    end
    wait_stores();
    for (int bank = 0; bank < 4; bank++) begin
      check(sb.stores[bank] > 65536, $sformatf("only %0d stores on port %0d", sb.stores[bank], bank));
      ring_expect_read(bank, 1, sb.stores[bank], '1, "stores after 65,600 cycles");
    end
    clean_release();

    $display("workload: new pages on spread sets, all four ports");
    measure_start();
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 120; index++) begin
        put_store(bank, page_at(256 + bank, index), index % 64);
      end
    end
    wait_stores();
    measure_on = 1'b0;
    spread_rate = 100;
    for (int bank = 0; bank < 4; bank++) begin
      rate = store_rate(bank, 20);
      $display("  port %0d: new pages at %0d%% of cycles", bank, rate);
      if (rate < spread_rate) begin
        spread_rate = rate;
      end
    end
    clean_release();

    $display("workload: new pages at a same-set stride on port 0");
    measure_start();
    for (int index = 0; index < 100; index++) begin
      put_store(0, page_at(512 + index, 77), index % 64);
    end
    wait_stores();
    measure_on = 1'b0;
    stride_rate = store_rate(0, 20);
    $display("  port 0: same-set new pages at %0d%% of cycles", stride_rate);
    clean_release();

    $display("workload: dense and sparse scope releases with full credit");
    for (int bank = 0; bank < 4; bank++) begin
      for (int page = 0; page < 2; page++) begin
        for (int segment = 0; segment < 64; segment++) begin
          put_store(bank, page_at(768 + bank, 20 + page), segment);
        end
      end
    end
    wait_stores();
    tick(8);
    measure_release("dense scope release", OP_SCOPE, '0, '0, first_cycles, overhead);
    first_worst = first_cycles;
    overhead_worst = overhead;
    for (int set = 0; set < 256; set++) begin
      put_store(0, page_at(1024, set), set % 64);
    end
    wait_stores();
    tick(8);
    measure_release("sparse scope release", OP_SCOPE, '0, '0, first_cycles, overhead);
    if (first_cycles > first_worst) begin
      first_worst = first_cycles;
    end
    if (overhead > overhead_worst) begin
      overhead_worst = overhead;
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 40; index++) begin
        put_store(bank, page_at(1100 + index % 5, 8 * bank + index), index % 64);
      end
    end
    wait_stores();
    tick(8);
    measure_release("mixed scope release", OP_SCOPE, '0, '0, first_cycles, overhead);
    if (first_cycles > first_worst) begin
      first_worst = first_cycles;
    end
    if (overhead > overhead_worst) begin
      overhead_worst = overhead;
    end

    $display("workload: one-segment records behind a 64-segment record on port 0");
    backed_up_queue(first_cycles, overhead);
    if (first_cycles > first_worst) begin
      first_worst = first_cycles;
    end
    if (overhead > overhead_worst) begin
      overhead_worst = overhead;
    end

    $display("workload: pages in buffer and summary among trimmed ways, all four ports");
    trimmed_ways(first_cycles, overhead);
    if (first_cycles > first_worst) begin
      first_worst = first_cycles;
    end
    if (overhead > overhead_worst) begin
      overhead_worst = overhead;
    end

    $display("FIGURE store_hit_rate_pct %0d", hit_rate);
    $display("FIGURE store_new_page_rate_pct %0d", spread_rate < stride_rate ? spread_rate : stride_rate);
    $display("FIGURE release_first_request_cycles %0d", first_worst);
    $display("FIGURE release_overhead_cycles %0d", overhead_worst);
    check(hit_rate == 100, $sformatf("hit stores at %0d%% of cycles, expected 100", hit_rate));
    check(spread_rate >= 50 && stride_rate >= 50,
          $sformatf("new-page stores at %0d%% (spread) and %0d%% (same set), expected at least 50",
                    spread_rate, stride_rate));
    check(first_worst >= 0 && first_worst <= 16,
          $sformatf("first request %0d cycles after the release, limit 16", first_worst));
    check(overhead_worst >= 0 && overhead_worst <= 40,
          $sformatf("release overhead %0d cycles, limit 40", overhead_worst));
  endtask

  // Store one segment and let it settle alone
  task automatic put_store_alone(int bank, logic [PAGE_W-1:0] page, int segment);
    put_store(bank, page, segment);
    wait_stores();
    tick(12);
  endtask

  // Fill the queue with a 64-segment record, then feed it one-segment records
  // The walker's 150 records reach the queue at one per cycle while the link
  // drains the long record, so the queue's port must serve them at the link's
  // rate once its SRAMs run empty.
  task automatic backed_up_queue(output int first_cycles, output int overhead);
    watchdog_cycles += 4000;
    for (int set = 0; set < 150; set++) begin
      put_store_alone(0, page_at(1200, set), set % 64);
    end
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page_at(1201, 150), segment);
    end
    wait_stores();
    tick(12);
    for (int index = 1; index < 16; index++) begin
      put_store_alone(0, page_at(1201, 150 + index), index);
    end
    tick(40);
    measure_release("backed-up queue scope release", OP_SCOPE, '0, '0, first_cycles, overhead);
  endtask

  // Hold pages in a buffer entry and a summary way between sets whose ways the
  // first pass trims
  // The walker visits the trimmed sets without a record, and the merge must go
  // on with the other partitions' records meanwhile.
  task automatic trimmed_ways(output int first_cycles, output int overhead);
    watchdog_cycles += 4000;
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 64 * bank + 8; set < 64 * bank + 24; set++) begin
        put_store_alone(bank, page_at(1300, set), set % 64);
      end
      for (int set = 64 * bank; set < 64 * bank + 8; set++) begin
        put_store_alone(bank, page_at(1301, set), set % 64);
      end
      for (int set = 64 * bank + 24; set < 64 * bank + 32; set++) begin
        put_store_alone(bank, page_at(1301, set), set % 64);
      end
      for (int set = 64 * bank + 8; set < 64 * bank + 24; set++) begin
        put_store_alone(bank, page_at(1300, set), set % 64);
      end
    end
    tick(40);
    measure_release("trimmed-way scope release", OP_SCOPE, '0, '0, first_cycles, overhead);
  endtask

  // Test range releases and migrations
  task automatic test_range();
    l2re_release entry;
    int first_cycles;
    int overhead;
    logic [PAGE_W-1:0] target;

    $display("range: migration of one page in set 255 with 255 other sets marked");
    target = page_at(16, 255);
    put_store(0, target, 7);
    put_store(0, target, 8);
    for (int set = 0; set < 255; set++) begin
      put_store(0, page_at(17, set), set % 64);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(18, 100 + index), 1);
    end
    wait_stores();
    wait_quiet();
    watch_page = target;
    watch_requests = 0;
    watch_on = 1'b1;
    measure_release("single-page migration", OP_MIGRATE, target, target, first_cycles, overhead);
    check(first_cycles >= 0 && first_cycles <= 16,
          $sformatf("migration's first request after %0d cycles, limit 16", first_cycles));
    check(watch_requests == 2, $sformatf("migration requested the page %0d times, expected 2", watch_requests));

    $display("range: scope release after the migration leaves the freed page alone");
    watch_requests = 0;
    clean_release();
    check(watch_requests == 0, $sformatf("freed page requested %0d times after its migration", watch_requests));
    watch_on = 1'b0;

    $display("range: range release whose window holds 40 sets of out-of-range pages");
    for (int set = 0; set < 40; set++) begin
      put_store(1, page_at(32, set), 3);
    end
    put_store(1, page_at(33, 40), 5);
    for (int index = 0; index < 16; index++) begin
      put_store(1, page_at(34, 120 + index), 1);
    end
    wait_stores();
    wait_quiet();
    measure_release("range release with aliasing sets", OP_RANGE, page_at(33, 0), page_at(33, 40),
                    first_cycles, overhead);
    check(first_cycles >= 0 && first_cycles <= 16 + 40,
          $sformatf("range's first request after %0d cycles, limit 16 + 40 aliasing sets", first_cycles));
    clean_release();

    // Mark sets just outside both window edges, within their groups of sixteen
    $display("range: marked sets just outside the window edges");
    for (int set = 6; set < 16; set++) begin
      put_store(2, page_at(70, set), 4);
    end
    put_store(2, page_at(64, 252), 6);
    for (int set = 8'h20; set < 8'h2e; set++) begin
      put_store(2, page_at(70, set), 4);
    end
    put_store(2, page_at(66, 8'h30), 6);
    for (int index = 0; index < 16; index++) begin
      put_store(2, page_at(71, 8'h80 + index), 1);
    end
    wait_stores();
    wait_quiet();
    measure_release("wrapping range beside marked sets", OP_RANGE, page_at(64, 250), page_at(65, 5),
                    first_cycles, overhead);
    check(first_cycles >= 0 && first_cycles <= 16,
          $sformatf("wrapping range's first request after %0d cycles, limit 16", first_cycles));
    measure_release("range beside marked sets", OP_RANGE, page_at(66, 8'h2e), page_at(66, 8'h40),
                    first_cycles, overhead);
    check(first_cycles >= 0 && first_cycles <= 16,
          $sformatf("range's first request after %0d cycles, limit 16", first_cycles));
    clean_release();

    $display("range: set window that wraps past set 255");
    for (int set = 250; set < 256; set++) begin
      put_store(2, page_at(6, set), set % 64);
      put_store(2, page_at(7, set), 11);
    end
    for (int set = 0; set < 6; set++) begin
      put_store(2, page_at(7, set), 9);
      put_store(2, page_at(6, set), 10);
    end
    wait_stores();
    put_release(OP_RANGE, page_at(6, 250), page_at(7, 5));
    wait_accepted();
    entry = sb.last_release;
    check(entry.dirty_pairs == 12, $sformatf("wrapping range snapshot holds %0d pairs", entry.dirty_pairs));
    wait_completions();
    clean_release();

    $display("range: ranges of 256 pages and more, one page in several sub-banks");
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 30; index++) begin
        put_store(bank, page_at(40 + index % 3, (index * 9) % 256), (index + bank) % 64);
      end
    end
    wait_stores();
    put_release(OP_RANGE, page_at(40, 0), page_at(41, 255));
    put_release(OP_MIGRATE, page_at(42, 0), page_at(42, 255) + 29'd300);
    wait_completions();
    clean_release();

    $display("range: empty ranges and the alternate scope code");
    put_store(3, page_at(50, 10), 1);
    put_store(3, page_at(50, 9), 2);
    wait_stores();
    put_release(OP_RANGE, page_at(50, 10), page_at(50, 9));
    put_release(OP_MIGRATE, page_at(50, 10), page_at(50, 9));
    wait_completions();
    put_release(OP_SCOPE_ALT);
    wait_accepted();
    entry = sb.last_release;
    check(entry.dirty_pairs == 2, $sformatf("alternate scope snapshot holds %0d pairs", entry.dirty_pairs));
    wait_quiet();

    $display("range: migration of buffered pages, then new stores to them");
    for (int set = 0; set < 8; set++) begin
      put_store(3, page_at(60, set), 1);
      put_store(3, page_at(60, set), 2);
    end
    wait_stores();
    put_release(OP_MIGRATE, page_at(60, 0), page_at(60, 7));
    wait_completions();
    for (int set = 0; set < 8; set++) begin
      put_store(3, page_at(60, set), 3);
    end
    wait_stores();
    put_release(OP_RANGE, page_at(60, 4), page_at(60, 7));
    clean_release();
    range_window_edges();
    range_kept_ways();
    range_aliasing_groups();
    range_victim_at_start();
    range_entries_above();
  endtask

  // Reset the main domain in mid-traffic
  task automatic test_reset_main();
    int number [2];
    int early [$];
    logic [RING_W-1:0] frame;
    logic [31:0] written [5];
    bit write_done [5];
    int requests;

    $display("reset_main: traffic before the reset");
    link.done_max = 30;
    traffic_start();
    tick(800);
    traffic_on = 1'b0;
    tick(1);

    $display("reset_main: long reset with every port busy and ring frames in flight");
    credit_while_down = 1'b1;
    done_while_down = 1'b1;
    link.credit_hold = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      put_store(bank, page_at(3, 33), 10 + bank);
    end
    put_release(OP_SCOPE);
    main_reset_left = 160;
    tick(4);
    ring_send(ring_frame(1'b0, 4, 0, '0), number[0]);
    ring_send(ring_frame(1'b1, 1, 7, 32'h1234_5678), number[1]);
    ring_wait(number[0], frame);
    check(frame[3] && frame[2], $sformatf("top node read during main reset came back %h", frame));
    ring_wait(number[1], frame);
    check(frame[3] && frame[2], $sformatf("partition write during main reset came back %h", frame));
    while (main_reset_left > 0 || !rst_n) begin
      tick();
    end
    check(st_valid == 4'hf && rel_valid, "ports not busy when the reset ended");

    // Offer frames to every node from the first cycle after the reset
    $display("reset_main: ring writes and reads offered from the first cycle after the reset");
    for (int node = 0; node < 5; node++) begin
      written[node] = 32'h5e77_0000 | node;
      ring_send(ring_frame(1'b1, node, 7, written[node]), number[0]);
      early.push_back(number[0]);
      ring_send(ring_frame(1'b0, node, 0, '0), number[0]);
      early.push_back(number[0]);
    end

    $display("reset_main: store, release, completion ready and credit in the first cycle out of reset");
    link.credit_budget = 2;
    link.credit_hold = 1'b0;
    wait_link_up();
    credit_while_down = 1'b0;
    done_while_down = 1'b0;
    check(link_rise_cycles == 3 || link_rise_cycles == 4,
          $sformatf("wb_link_up rose %0d cycles after rst_n, expected at the second or third edge", link_rise_cycles));
    tick(2);
    check(ready_seen == 4'hf && first_ready_taken == 4'hf,
          $sformatf("stores offered at the first stN_ready taken on ports %b of %b", first_ready_taken, ready_seen));
    check(first_release_taken, "release offered in the first cycle of rel_ready not taken");
    check(first_credit_taken && first_cmp_ready, "no credit or cmp_ready in the first cycle of wb_link_up");
    wait_stores(100);
    wait_accepted(100);
    tick(300);
    check(sb.requests_issued == 2, $sformatf("%0d requests on two credits", sb.requests_issued));
    ring_expect_read(4, 5, status_value(0, sb.outstanding.size(), sb.open_epoch()), '1, "status with two credits used");

    // Check that each early frame was served whole, either way
    for (int index = 0; index < early.size(); index++) begin
      ring_wait(early[index], frame);
      if (index % 2 == 0) begin
        write_done[index / 2] = !frame[2];
      end else if (!frame[2]) begin
        check(frame[35:20] == (index / 2 == 4 ? 16'h4c54 : 16'h4c32),
              $sformatf("id read just after the main reset came back %h", frame));
      end
      if (frame[2]) begin
        $display("  frame %h came back with the error flag", frame);
      end else begin
        $display("  frame %h came back served", frame);
      end
    end
    link.credit_budget = -1;
    wait_quiet();
    for (int node = 0; node < 5; node++) begin
      ring_expect_read(node, 7, write_done[node] ? written[node] : 32'd0, '1,
                       write_done[node] ? "scratch written just after the reset" : "scratch left by an error frame");
    end
    ring_expect_read(4, 4, 0, '1, "done errors");
    for (int bank = 0; bank < 4; bank++) begin
      ring_expect_read(bank, 1, sb.stores[bank], '1, "stores accepted since reset");
    end
    ring_expect_read(4, 1, sb.releases_accepted, '1, "releases accepted since reset");
    ring_expect_read(4, 3, sb.requests_issued, '1, "requests since reset");

    // Cut short resets into a stream of scratch writes and reads
    $display("reset_main: short resets while scratch writes and reads stream to the top node");
    for (int round = 0; round < 8; round++) begin
      int writes [$];
      int reads [$];
      bit seen [logic [31:0]];
      for (int index = 0; index < 8; index++) begin
        ring_send(ring_frame(1'b1, 4, 7, {8'h5c, 8'(round), 16'(index + 1)}), number[0]);
        writes.push_back(number[0]);
        ring_send(ring_frame(1'b0, 4, 7, '0), number[0]);
        reads.push_back(number[0]);
      end
      tick(60 + 37 * round);
      main_reset(4 + round);
      for (int index = 0; index < 8; index++) begin
        ring_wait(writes[index], frame);
        if (!frame[2]) begin
          seen[frame[35:4]] = 1'b1;
        end
        ring_wait(reads[index], frame);
        if (!frame[2]) begin
          check(frame[35:4] == 0 || seen.exists(frame[35:4]),
                $sformatf("scratch read %h after writes served with the error flag", frame[35:4]));
        end
      end
    end
    wait_link_up();

    reset_id_reads();

    $display("reset_main: short reset with requests outstanding and credit starved");
    link.done_min = 20;
    link.done_max = 60;
    traffic_start();
    tick(500);
    link.credit_percent = 5;
    tick(300);
    requests = link.pending_id.size();
    $display("  %0d requests not done and %0d releases outstanding at the reset", requests,
             sb.outstanding.size());
    main_reset_left = 4;
    tick(6);
    link.credit_percent = 100;
    link.done_min = 2;
    link.done_max = 8;
    wait_link_up();
    check(link_rise_cycles == 3 || link_rise_cycles == 4,
          $sformatf("wb_link_up rose %0d cycles after rst_n, expected at the second or third edge", link_rise_cycles));

    // Offer a frame once the bridges must have settled
    while (!main_up) begin
      tick();
    end
    ring_send(ring_frame(1'b0, 3, 5, '0), number[0]);
    tick(600);
    ring_wait(number[0], frame);
    check(frame[3] && !frame[2], $sformatf("walks read 100 cycles after the main reset came back %h", frame));
    traffic_stop();
    clean_release();
    for (int bank = 0; bank < 4; bank++) begin
      ring_expect_read(bank, 1, sb.stores[bank], '1, "stores accepted since reset");
    end
    ring_expect_read(4, 2, sb.releases_completed, '1, "releases completed since reset");
  endtask

  // Read each node's id with a main reset at every clk offset across the read
  // A read that meets the reset must come back with the id or with the error
  // flag, never served with other data.
  task automatic reset_id_reads();
    int number;
    int accepted;
    int span;
    int served;
    int flagged;
    longint start;
    logic [RING_W-1:0] frame;
    logic [31:0] identity;

    $display("reset_main: id reads of every node with a main reset at every offset");
    for (int node = 0; node < 5; node++) begin
      identity = node == 4 ? 32'h4c54_0000 : {16'h4c32, 8'd16, 6'd0, 2'(node)};
      while (!main_up) begin
        tick();
      end

      // Time the read without a reset
      accepted = ring_accepted;
      ring_send(ring_frame(1'b0, node, 0, '0), number);
      while (ring_accepted == accepted) begin
        tick();
      end
      start = cycle;
      ring_wait(number, frame);
      span = int'(cycle - start);
      watchdog_cycles += 300 * (span + 21);

      // Assert the reset d cycles after the frame entered, for every d up to 20 cycles past its return
      // The ring's phase against clk moves the service by a few cycles from read to read.
      served = 0;
      flagged = 0;
      for (int offset = 0; offset <= span + 20; offset++) begin
        while (!main_up) begin
          tick();
        end
        accepted = ring_accepted;
        ring_send(ring_frame(1'b0, node, 0, '0), number);
        while (ring_accepted == accepted) begin
          tick();
        end
        tick(offset);
        main_reset_left = 4 + offset % 5;
        ring_wait(number, frame);
        if (frame[2]) begin
          flagged++;
        end else begin
          served++;
          check(frame[35:4] == identity,
                $sformatf("node %0d id read with a main reset %0d cycles in came back served with %h",
                          node, offset, frame[35:4]));
        end
      end
      $display("  node %0d: %0d reads served, %0d with the error flag, over %0d offsets", node, served,
               flagged, span + 21);
      check(served > 0 && flagged > 0, $sformatf("node %0d: the resets missed the reads' service", node));
    end
    wait_link_up();
  endtask

  // Reset the ring domain in mid-traffic
  task automatic test_reset_ring();
    int number [20];
    logic [RING_W-1:0] frame;
    int accepted;
    int lost = 0;

    $display("reset_ring: scratch values before the reset");
    for (int node = 0; node < 5; node++) begin
      ring_write(node, 7, 32'ha500_0000 | node);
    end
    traffic_start();
    tick(200);

    $display("reset_ring: ring reset with reads in flight");
    accepted = ring_accepted;
    for (int index = 0; index < 20; index++) begin
      ring_send(ring_frame(1'b0, index % 5, 0, '0), number[index]);
    end
    while (ring_accepted < accepted + 5) begin
      tick();
    end
    @(posedge ring_clk);
    ring_reset_left = 6;
    wait (!ring_rst_n);
    wait (ring_rst_n);
    for (int index = 0; index < 20; index++) begin
      if (ring_lost.exists(number[index])) begin
        lost++;
      end else begin
        ring_wait(number[index], frame);
        if (index % 5 == 4) begin
          check(frame[35:20] == 16'h4c54, $sformatf("top id after ring reset %h", frame[35:4]));
        end else begin
          check(frame[35:4] == {16'h4c32, 8'd16, 6'd0, 2'(index % 5)},
                $sformatf("partition %0d id after ring reset %h", index % 5, frame[35:4]));
        end
      end
    end
    $display("  %0d reads lost in flight, %0d served", lost, 20 - lost);
    check(lost > 0 && lost < 20, "ring reset did not fall among the reads");

    $display("reset_ring: main-domain registers kept their values");
    for (int node = 0; node < 5; node++) begin
      ring_expect_read(node, 7, 32'ha500_0000 | node, '1, "scratch after ring reset");
    end

    $display("reset_ring: top-node read offered during a second ring reset");
    @(posedge ring_clk);
    ring_reset_left = 5;
    wait (!ring_rst_n);
    ring_send(ring_frame(1'b0, 4, 7, '0), number[0]);
    wait (ring_rst_n);
    ring_wait(number[0], frame);
    check(frame[3] && !frame[2] && frame[35:4] == 32'ha500_0004,
          $sformatf("top scratch read in the first cycle after the ring reset came back %h", frame));
    tick(400);
    traffic_stop();
    clean_release();
    for (int bank = 0; bank < 4; bank++) begin
      ring_expect_read(bank, 1, sb.stores[bank], '1, "stores accepted");
    end
    ring_expect_read(4, 1, sb.releases_accepted, '1, "releases accepted");
    ring_expect_read(4, 3, sb.requests_issued, '1, "requests issued");
  endtask

  // Starve the link, then drain skewed traffic
  task automatic starvation(int pages, bit exact, int lonely_bank = 3);
    l2re_release entries [$];
    longint credit_start;
    longint bound;
    int requests_start;
    int pairs;
    logic [PAGE_W-1:0] lonely;

    $display("starvation: %0d pages on each other port, one page in set 250 on port %0d, no credit", pages,
             lonely_bank);
    restart(1'b1);
    lonely = page_at(96, 250);
    put_store(lonely_bank, lonely, 9);
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < pages && bank != lonely_bank; set++) begin
        put_store(bank, page_at(80 + bank, set), set % 64);
      end
    end
    wait_stores();
    pairs = sb.dirty_count();
    put_release(OP_SCOPE);
    put_release(OP_SCOPE);
    put_release(OP_RANGE, page_at(80, 0), page_at(80, 50));
    put_release(OP_SCOPE);
    tick(pages + 600);
    check(sb.requests_issued == 0, "requests without credit");
    check(sb.outstanding.size() == 3, $sformatf("%0d releases accepted while starved, expected 3",
                                                sb.outstanding.size()));
    foreach (sb.outstanding[index]) begin
      entries.push_back(sb.outstanding[index]);
    end

    $display("starvation: credit returns at one per cycle");
    watch_page = lonely;
    watch_requests = 0;
    watch_on = 1'b1;
    requests_start = int'(sb.requests_issued);
    credit_start = cycle;
    link.credit_hold = 1'b0;
    wait_completions(4 * pages + 2000);
    entries.push_back(sb.last_release);
    wait_quiet();
    watch_on = 1'b0;

    // Bound the lonely record by the queue, its output buffer and eight lost selections ahead of it.
    // A one-segment record costs a write and a read of the single-port queue, so two cycles.
    bound = 2 * (256 + 4 + 8) + 16;
    $display("  lonely page requested %0d cycles after credit returned (bound %0d)",
             watch_first_cycle - credit_start, bound);
    check(watch_requests == 1 && watch_first_cycle - credit_start <= bound,
          $sformatf("lonely page requested %0d times, first after %0d cycles, bound %0d", watch_requests,
                    watch_first_cycle - credit_start, bound));

    // Bound each completion by two cycles per request before it, the first 16, 40 more and a done
    foreach (entries[index]) begin
      bound = 2 * (int'(entries[index].issued_before_valid) - requests_start) + 16 + 40 + link.done_max + 4;
      $display("  release %0d completed %0d cycles after credit returned (bound %0d)", entries[index].number,
               entries[index].valid_cycle - credit_start, bound);
      check(entries[index].valid_cycle - credit_start <= bound,
            $sformatf("release %0d completed %0d cycles after credit returned, bound %0d",
                      entries[index].number, entries[index].valid_cycle - credit_start, bound));
    end
    $display("  %0d requests for %0d dirty pairs", int'(sb.requests_issued) - requests_start, pairs);
    if (exact) begin
      check(int'(sb.requests_issued) - requests_start == pairs,
            $sformatf("%0d requests for %0d dirty pairs", int'(sb.requests_issued) - requests_start, pairs));
    end
  endtask

  task automatic test_credit();
    starvation(240, 1'b1);

    $display("credit: trickle of credit under random traffic");
    link.credit_percent = 8;
    link.done_random_order = 1'b1;
    link.done_max = 40;
    traffic_start();
    tick(1500);
    link.credit_percent = 100;
    traffic_stop();
    clean_release(8000);

    $display("credit: dones for epochs with nothing outstanding");
    for (int epoch = 0; epoch < 4; epoch++) begin
      bogus_done_request = epoch;
      tick(3);
    end
    ring_expect_read(4, 4, 4, '1, "done errors");
    for (int bank = 0; bank < 4; bank++) begin
      put_store(bank, page_at(9, 9), bank);
      put_store(bank, page_at(9, 10), bank);
    end
    wait_stores();
    clean_release();
    for (int bank = 0; bank < 4; bank++) begin
      put_store(bank, page_at(9, 11), bank);
    end
    wait_stores();
    clean_release();
    ring_expect_read(4, 4, 4, '1, "done errors");

    $display("credit: 260 credits granted with nothing to send, then 300 requests");
    restart(1'b1);
    link.set_depth(300);
    link.credit_budget = 260;
    link.credit_hold = 1'b0;
    tick(280);
    ring_expect_read(4, 5, status_value(255, 0, 0), '1, "status after 260 credits");
    for (int segment = 0; segment < 60; segment++) begin
      for (int bank = 0; bank < 4; bank++) begin
        put_store(bank, page_at(12, 40 + bank), segment);
      end
      put_store(0, page_at(12, 44), segment);
    end
    wait_stores();
    put_release(OP_SCOPE);
    wait_accepted();
    tick(600);
    check(sb.requests_issued == 255, $sformatf("%0d requests on 255 credits held", sb.requests_issued));
    ring_expect_read(4, 5, status_value(0, 1, 1), '1, "status with every credit used");
    link.set_depth(32);
    link.credit_budget = -1;
    wait_completions();
    merge_fairness();
  endtask

  // Release while stores wait without credit
  task automatic waiting_store_release(int extra_wait);
    $display("waiting stores: no credit, same-set streams on every port, release while stores wait");
    restart(1'b1);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 200; index++) begin
        put_store(bank, page_at(1024 + index, 30 + bank), index % 64);
      end
    end
    while (stall_cycles[0] < 30) begin
      tick();
      if (stores_empty()) begin
        sb.fail("store ports never stalled without credit");
        break;
      end
    end
    tick(extra_wait);
    $display("  port 0 waiting since %0d cycles, %0d stores left", stall_cycles[0], store_queue[0].size());
    put_release(OP_SCOPE);
    wait_accepted(200);
    tick(50);
    link.credit_hold = 1'b0;
    wait_stores(8000);
    wait_completions(8000);
    clean_release(8000);
  endtask

  // Test the first review's findings
  task automatic test_review();
    $display("review 1: early flushes around the last marker of a release, later release outstanding");
    restart(1'b0);
    link.done_min = 20;
    link.done_max = 40;
    for (int index = 0; index < 400; index++) begin
      put_store(0, page_at(1280 + index, 90), index % 64);
      put_store(2, page_at(1280 + index, 91), index % 64);
    end
    for (int offset = 0; offset < 8; offset++) begin
      tick(30);
      put_release(OP_SCOPE);
      tick(offset);
      put_release(OP_SCOPE);
      wait_completions();
    end
    wait_stores();
    clean_release();

    $display("review 2: four releases in flight, slow dones, new pages on every port");
    link.done_min = 30;
    link.done_max = 60;
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 150; index++) begin
        put_store(bank, page_at(1792 + index, 100 + bank), index % 64);
      end
    end
    tick(60);
    for (int index = 0; index < 4; index++) begin
      put_release(OP_SCOPE);
    end
    wait_completions(6000);
    wait_stores();
    link.done_min = 2;
    link.done_max = 8;
    clean_release();

    $display("review 3: release while a store waits in the input register without credit");
    waiting_store_release(0);

    $display("review 6: multi-segment last record, one credit at a time, immediate dones");
    restart(1'b1);
    put_store(0, page_at(5, 12), 3);
    put_store(0, page_at(5, 12), 9);
    put_store(1, page_at(6, 12), 9);
    wait_stores();
    link.done_min = 0;
    link.done_max = 0;
    put_release(OP_SCOPE);
    wait_accepted();
    for (int round = 0; round < 10 && sb.outstanding.size() > 0; round++) begin
      link.credit_budget = 1;
      link.credit_hold = 1'b0;
      tick(30);
    end
    check(sb.outstanding.size() == 0, "release did not complete on single credits");
    link.credit_budget = -1;
    link.done_min = 2;
    link.done_max = 8;
    wait_quiet();

    $display("review 7 and 8: queue laps twice under starvation with skewed traffic");
    starvation(180, 1'b1, 1);

    $display("review 11: hits to entries while the first pass emits them");
    restart(1'b0);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(7, 64 + index), 0);
    end
    wait_stores();
    clean_release();

    // Visit the pages in a stride-7 order so that some store meets the entry being emitted
    for (int offset = 0; offset < 4; offset++) begin
      for (int index = 0; index < 80; index++) begin
        put_store(0, page_at(7, 64 + (index * 7) % 16), 1 + (index + offset) % 63);
      end
      tick(20 + offset);
      put_release(OP_SCOPE);
      wait_stores();
      clean_release();
    end
  endtask

  // Test the second review's cases
  task automatic test_late_review();
    int first_cycles;
    int overhead;
    int worst;
    int requests;
    int flush_distances [] = '{1, 2, 3, 4, 5, 6, 8, 12, 40, 300};

    $display("late review 1: summary fills of unmarked sets in flight when the walk starts");
    restart(1'b0);
    for (int set = 40; set < 61; set++) begin
      put_store(0, page_at(1536, set), 1);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(1537, 200 + index), 1);
    end
    wait_stores();
    for (int offset = 0; offset < 12; offset++) begin
      put_store(0, page_at(1616 + offset, 40), 1);
      put_store(0, page_at(1616 + offset, 41), 1);
      for (int set = 0; set < 16; set++) begin
        put_store(0, page_at(1552 + offset, set), 2);
      end
      wait_stores();
      for (int set = 0; set < 16; set++) begin
        put_store(0, page_at(1584 + offset, 16 + set), 3);
      end
      tick(offset + 2);
      put_release(OP_SCOPE);
      wait_stores();
      wait_completions();
    end
    clean_release();

    $display("late review 2: summary hits racing the walker upward");
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < 200; set++) begin
        put_store(1, page_at(1792, set), 1);
      end
      for (int index = 0; index < 16; index++) begin
        put_store(1, page_at(1793, 220 + index), 1);
      end
      wait_stores();
      for (int set = 0; set < 200; set++) begin
        put_store(1, page_at(1792, set), 5);
      end
      while (store_queue[1].size() > 176 - 24 * round) begin
        tick();
      end
      put_release(OP_SCOPE);
      wait_stores();
      wait_completions();
      clean_release();
    end

    $display("late review 3: two stores waiting at a port when the release arrives");
    waiting_store_release(40);

    $display("late review 4: migration frees entries while stores hit them");
    restart(1'b0);
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index < 16; index++) begin
        put_store(2, page_at(2048 + round, index), 1);
      end
      wait_stores();
      for (int index = 0; index < 80; index++) begin
        put_store(2, page_at(2048 + round, index % 16), 2 + index % 60);
      end
      tick(10 + 3 * round);
      put_release(OP_MIGRATE, page_at(2048 + round, 0), page_at(2048 + round, 15));
      wait_stores();
      wait_completions();
      clean_release();
    end

    $display("late review 5: a page both in the buffer and in the summary");
    held_twice(3, page_at(2304, 5), page_at(2305, 100), -1, 64);
    watch_page = page_at(2304, 5);
    watch_requests = 0;
    watch_on = 1'b1;
    measure_release("page in one buffer and one summary", OP_SCOPE, '0, '0, first_cycles, overhead);
    watch_on = 1'b0;
    $display("FIGURE duplicate_release_overhead_cycles %0d", overhead);
    check(overhead >= 0 && overhead <= 40, $sformatf("release overhead %0d cycles, limit 40", overhead));
    check(sb.last_release.repeats == 0,
          $sformatf("%0d segments requested twice by one release", sb.last_release.repeats));
    check(watch_requests == 64, $sformatf("page held twice requested %0d times, expected 64", watch_requests));

    $display("late review 5: the same page in one sub-bank's buffer and another's summary");
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page_at(2306, 6), segment);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2307, 100 + index), 1);
    end
    for (int segment = 0; segment < 64; segment++) begin
      put_store(1, page_at(2306, 6), segment);
    end
    wait_stores();
    wait_quiet();
    measure_release("page in one sub-bank's buffer and another's summary", OP_SCOPE, '0, '0,
                    first_cycles, overhead);
    check(overhead >= 0 && overhead <= 40, $sformatf("release overhead %0d cycles, limit 40", overhead));

    $display("late review 5: range releases of a page held twice, with a neighbour in either way");
    for (int way = 0; way < 2; way++) begin
      held_twice(2, page_at(2308 + way, 7), page_at(2310, 100 + 16 * way), 1 - way, 48);
      watch_page = page_at(2308 + way, 7);
      watch_requests = 0;
      watch_on = 1'b1;
      measure_release("range of a page held twice", OP_RANGE, page_at(2308, 0), page_at(2373, 7), first_cycles,
                      overhead);
      watch_on = 1'b0;
      check(watch_requests == 64, $sformatf("page held twice requested %0d times by a range, expected 64",
                                            watch_requests));
    end

    $display("late review 5: a migration frees the entry of a page held twice and sends both copies");
    held_twice(2, page_at(2311, 9), page_at(2312, 100), -1, 48);
    watch_page = page_at(2311, 9);
    watch_requests = 0;
    watch_on = 1'b1;
    measure_release("migration of a page held twice", OP_MIGRATE, page_at(2311, 9), page_at(2311, 9), first_cycles,
                    overhead);
    watch_on = 1'b0;
    check(watch_requests == 112, $sformatf("migrated page requested %0d times, expected 48 + 64", watch_requests));

    $display("late review 5: stores to a page that the pass has sent, while the walker is below its set");
    for (int moved = 0; moved < 2; moved++) begin
      scenario_sent_page_stores(1, moved);
    end

    $display("late review 5: a range walk takes a row forwarded from a fill that displaced its sent page");
    scenario_sent_page_forwarded();

    $display("late review 5: a page held twice leaves the buffer again while a walk slows the summary updates");
    scenario_victim_held_twice();

    $display("late review 6: a displaced way of a page held twice, close to the release and long before it");
    worst = 0;
    foreach (flush_distances[index]) begin
      scenario_flush_at_release(flush_distances[index], overhead);
      if (overhead > worst) begin
        worst = overhead;
      end
    end
    $display("FIGURE flush_release_overhead_cycles %0d", worst);
    check(worst <= 40, $sformatf("release overhead %0d cycles after a displaced way, limit 40", worst));

    $display("late review 7: a store waiting at the walk start allocates the entry of a page held twice");
    worst = -1;
    for (int distance = 1; distance < 8; distance++) begin
      scenario_waiting_store_allocates(distance, overhead, requests);
      if (requests > 64 && overhead > worst) begin
        worst = overhead;
      end
    end
    if (worst >= 0) begin
      $display("FIGURE waiting_store_release_overhead_cycles %0d", worst);
    end else begin
      $display("  no waiting store allocated a sent entry");
    end

    $display("late review 8: a victim sent by the pass, stored again and pushed before the walker reads its set");
    for (int delay = 0; delay < 3; delay++) begin
      scenario_victim_sent_stored_again(delay);
    end

    // Review of the fold, which runs past the default watchdog
    watchdog_cycles += 40000;
    $display("fold review 1: fold across a reallocation of the same tag");
    for (int gap = 0; gap < 4; gap++) begin
      scenario_fold_next_set(gap, 1'b0);
    end
    for (int gap = 0; gap < 4; gap++) begin
      scenario_fold_next_set(gap, 1'b1);
    end

    $display("fold review 2: displacement after the pass, then a second release");
    scenario_fold_new_stamp(1'b0);
    scenario_fold_new_stamp(1'b1);

    $display("fold review: ways displaced ahead of their pages' victims, between walks and during walks");
    scenario_fold_victims(0, 4);
    scenario_fold_victims(1, 4);
    scenario_fold_victims(1, 7);
    scenario_fold_victims(2, 0);
    scenario_fold_victims(2, 3);

    $display("fold review: an owed way displaced during the walk leaves without what the pass sent");
    scenario_owed_trim();

    $display("fold review 4: stores racing the fold, between walks and at the walk start");
    for (int offset = -2; offset < 4; offset++) begin
      scenario_fold_with_stores(offset, -1);
    end
    for (int distance = 0; distance < 6; distance++) begin
      scenario_fold_with_stores(0, distance);
    end

    $display("fold review: a displaced way folds into each of the sixteen buffer entries");
    for (int entry = 0; entry < 16; entry++) begin
      scenario_fold_into_entry(entry);
    end
  endtask

  // Fold a displaced summary way of page P into buffer entry ENTRY of partition 0
  // P and N fill both ways of their set, with the replacement bit on P. Q, stored just before P is stored
  // again, is pushed out first, and its update displaces P's way while P is held in the chosen entry.
  task automatic scenario_fold_into_entry(int entry);
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] neighbour;
    logic [PAGE_W-1:0] pusher;
    int pointer;
    l2re_release release_entry;

    page = page_at(2600 + entry, 90);
    neighbour = page_at(2640 + entry, 90);
    pusher = page_at(2680 + entry, 90);
    restart(1'b0);

    // Put P and N into the summary, P first
    for (int segment = 0; segment < 32; segment++) begin
      put_store(0, page, segment);
    end
    put_store(0, neighbour, 1);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2720 + entry, 100 + index), 1);
    end
    pointer = 2;

    // Turn the pointer to the entry before ENTRY, then store Q and P again
    while (pointer != (entry + 15) % 16) begin
      put_store(0, page_at(2760 + entry, 120 + pointer), 1);
      pointer = (pointer + 1) % 16;
    end
    put_store(0, pusher, 2);
    for (int segment = 16; segment < 48; segment++) begin
      put_store(0, page, segment);
    end

    // Push Q out, whose update displaces P's way into P's entry
    for (int index = 0; index < 15; index++) begin
      put_store(0, page_at(2800 + entry, 140 + index), 1);
    end
    wait_stores();
    wait_quiet();

    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    put_release(OP_SCOPE);
    wait_accepted();
    release_entry = sb.last_release;
    wait_completions();
    watch_on = 1'b0;
    check(watch_requests == 48, $sformatf("page folded into entry %0d requested %0d times, expected 48",
                                          entry, watch_requests));
    sb.check_requested(release_entry, $sformatf("fold into entry %0d", entry));
    wait_quiet();
  endtask

  // Hold a page's 64 segments in the summary and its first segments again in the coalescing buffer
  // A neighbour in the same set takes summary way 0 (stored first) or way 1 (stored after the page).
  task automatic held_twice(int bank, logic [PAGE_W-1:0] page, logic [PAGE_W-1:0] filler, int neighbour_way,
                            int again);
    logic [PAGE_W-1:0] neighbour;
    neighbour = page + PAGE_W'(SETS * 64);
    if (neighbour_way == 0) begin
      put_store(bank, neighbour, 33);
    end
    for (int segment = 0; segment < 64; segment++) begin
      put_store(bank, page, segment);
    end
    if (neighbour_way == 1) begin
      put_store(bank, neighbour, 33);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(bank, filler + PAGE_W'(index), 1);
    end
    for (int segment = 0; segment < again; segment++) begin
      put_store(bank, page, segment);
    end
    wait_stores();
    wait_quiet();
  endtask

  // Store to a sent page during the walk, and optionally reallocate every buffer entry to pages whose summary
  // ways the walker has not read yet, which also pushes the sent page into the summary before the walker
  // reads its set. The next release follows at once and must cover the new store.
  task automatic scenario_sent_page_stores(int bank, bit moved);
    logic [PAGE_W-1:0] page;
    longint accepted;
    string how;
    page = page_at(2320 + moved, 250);
    for (int set = 0; set < 200; set++) begin
      put_store(bank, page_at(2322 + moved, set), set % 64);
    end
    held_twice(bank, page, page_at(2324 + moved, 210), 1, 64);
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    send_release(OP_SCOPE, '0, '0, accepted);
    wait_cycle(accepted + 40);
    put_store(bank, page, 5);
    if (moved) begin
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(2322 + moved, 184 + index), 2);
      end
    end
    wait_stores();
    put_release(OP_SCOPE);
    wait_completions();
    watch_on = 1'b0;
    how = moved ? "reallocated" : "kept";
    $display("  entry %s during the walk: page requested %0d times", how, watch_requests);
    check(watch_requests == (moved ? 128 : 65),
          $sformatf("page requested %0d times, expected %0d", watch_requests, moved ? 128 : 65));
    clean_release();
  endtask

  // Fill a page into the summary during a long walk, store it again and displace it again, then release
  // The walker's reads slow the summary updates, so the page's victim can still wait in the victim buffer
  // when the next walk starts.
  task automatic scenario_victim_held_twice();
    logic [PAGE_W-1:0] page;
    for (int round = 6; round < 14; round++) begin
      page = page_at(2400 + round, 250);
      for (int set = 0; set < 200; set++) begin
        put_store(3, page_at(2420 + round, set), 3);
      end
      wait_stores();
      wait_quiet();
      put_release(OP_SCOPE);
      wait_accepted();
      tick(4 * round);
      for (int segment = 0; segment < 64; segment++) begin
        put_store(3, page, segment);
      end
      for (int index = 0; index < 16; index++) begin
        put_store(3, page_at(2440 + round, 210 + index), 2);
      end
      for (int segment = 0; segment < 64; segment++) begin
        put_store(3, page, segment);
      end
      for (int index = 0; index < 16; index++) begin
        put_store(3, page_at(2460 + round, 230 + index), 2);
      end
      wait_stores();
      watch_page = page;
      watch_requests = 0;
      watch_on = 1'b1;
      put_release(OP_SCOPE);
      wait_completions();
      watch_on = 1'b0;
      $display("  stores from %0d cycles into the first walk: page requested %0d times", 4 * round, watch_requests);
      check(watch_requests == 64, $sformatf("page displaced again requested %0d times, expected 64", watch_requests));
      clean_release();
    end
  endtask

  // Let a victim displace a sent page from its set one cycle before a range walker reads that set
  // The walker then takes the row forwarded from the fill, which holds another page of the range.
  task automatic scenario_sent_page_forwarded();
    logic [PAGE_W-1:0] sent;
    logic [PAGE_W-1:0] other;
    logic [PAGE_W-1:0] outside;
    longint accepted;
    sent = page_at(2340, 40);
    other = page_at(2341, 40);
    outside = page_at(2350, 40);
    for (int delay = 0; delay < 24; delay++) begin
      restart(1'b0);
      for (int set = 0; set < 24; set++) begin
        put_store(0, page_at(2351, set), 1);
      end
      push_page(0, sent, 0);
      push_page(0, outside, 0);
      put_store(0, other, 9);
      for (int segment = 0; segment < 64; segment++) begin
        put_store(0, sent, segment);
      end
      for (int index = 0; index < 14; index++) begin
        put_store(0, page_at(2340, 100 + index), 1);
      end
      wait_stores();
      wait_quiet();
      send_release(OP_RANGE, page_at(2340, 0), page_at(2341, 255), accepted);
      wait_cycle(accepted + 28);
      put_store(0, other, 9);
      wait_cycle(accepted + 30 + delay);
      put_store(0, page_at(2352, 60), 1);
      wait_stores();
      wait_completions();
      clean_release();
    end
    stalled_release_ports();
  endtask

  // Displace a page's summary way around the release, while the page is held again in the buffer
  // P fills way 0 of its set and R way 1, so the replacement bit names P. Q waits at the round-robin
  // pointer, and the last store before the release opens a new page of the set, which pushes Q into the
  // summary. Q's update displaces P, whose way must fold into P's buffer entry, or the pass sends P's
  // segments again after an early flush.
  task automatic scenario_flush_at_release(int distance, output int overhead);
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] neighbour;
    logic [PAGE_W-1:0] pusher;
    logic [PAGE_W-1:0] opener;
    longint store_cycle;
    longint release_cycle;
    l2re_release entry;
    page = page_at(2500, 77);
    neighbour = page_at(2501, 77);
    pusher = page_at(2502, 77);
    opener = page_at(2503, 77);
    restart(1'b0);

    // Fill both ways of the set, P first
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    put_store(0, neighbour, 1);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2504, 100 + index), 1);
    end

    // Store Q and P again, then turn the pointer round to Q
    put_store(0, pusher, 2);
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 14; index++) begin
      put_store(0, page_at(2505, 120 + index), 1);
    end
    wait_stores();
    wait_quiet();

    // Open a new page of the set and release
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    store_and_release(0, opener, 3, distance, store_cycle, release_cycle);
    entry = sb.last_release;
    wait_completions();
    watch_on = 1'b0;
    overhead = int'(entry.last_request_cycle - entry.accept_cycle) - entry.dirty_pairs;
    $display("  store %0d cycles before the release: %0d dirty pairs, %0d requests, P requested %0d times, overhead %0d cycles",
             release_cycle - store_cycle, entry.dirty_pairs, entry.requests, watch_requests, overhead);
    sb.check_requested(entry, "early flush around the release");
    wait_quiet();
  endtask

  // Let a store wait in the head at the walk start and allocate, after the pass, the entry of a page
  // that is also in the summary. The stream of new pages before the release keeps the victim buffer full.
  task automatic scenario_waiting_store_allocates(int distance, output int overhead, output int requests);
    logic [PAGE_W-1:0] page;
    longint store_cycle;
    longint release_cycle;
    l2re_release entry;
    page = page_at(2530, 250);
    restart(1'b0);

    // Fill both ways of sets 140 up, so that every later update displaces a way
    for (int index = 0; index < 32; index++) begin
      put_store(0, page_at(2531 + index / 16, 140 + index % 16), 1);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2533, 160 + index), 1);
    end

    // Hold P in the summary and in the buffer, then turn the pointer to P's entry minus the stream
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2534, 180 + index), 1);
    end
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 8; index++) begin
      put_store(0, page_at(2535, 200 + index), 1);
    end
    wait_stores();
    wait_quiet();

    // Stream new pages of the full sets up to the release
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    for (int index = 0; index < 8; index++) begin
      put_store(0, page_at(2536 + index, 140 + index), 1);
    end
    wait_stores();
    store_cycle = last_accept[0];
    tick(distance - 1);
    send_release(OP_SCOPE, '0, '0, release_cycle);
    entry = sb.last_release;
    wait_completions();
    watch_on = 1'b0;
    overhead = int'(entry.last_request_cycle - entry.accept_cycle) - entry.dirty_pairs;
    requests = watch_requests;
    $display("  release %0d cycles after the last store: %0d dirty pairs, %0d requests, P requested %0d times, overhead %0d cycles",
             release_cycle - store_cycle, entry.dirty_pairs, entry.requests, watch_requests, overhead);
    sb.check_requested(entry, "waiting store at the walk start");
    wait_quiet();
  endtask

  // Emit a victim of (P, s) in the pass, then store (P, s) again and push it into the summary before the
  // walker reaches P's set. The pushed victim merges into P's old way, which the walker must still send
  // with s, or the next release misses the store.
  task automatic scenario_victim_sent_stored_again(int delay);
    logic [PAGE_W-1:0] page;
    longint accepted;
    page = page_at(2560, 255);
    restart(1'b0);

    // Mark 200 sets below P's, then P in the summary, then P's segment 9 at the pointer
    for (int set = 0; set < 200; set++) begin
      put_store(0, page_at(2561, set), set % 64);
    end
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2562, 210 + index), 1);
    end
    put_store(0, page, 9);
    for (int index = 0; index < 15; index++) begin
      put_store(0, page_at(2563, 230 + index), 1);
    end
    wait_stores();
    wait_quiet();

    // Push (P, 9) into the victim buffer just before the walk holds the updates
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    send_release(OP_SCOPE, '0, '0, accepted);
    wait_cycle(accepted + delay);
    put_store(0, page_at(2564, 240), 1);

    // Store (P, 9) after the pass, then reallocate every entry so that it leaves again
    wait_cycle(accepted + 12);
    put_store(0, page, 9);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2565, 100 + index), 1);
    end
    wait_stores();
    wait_completions();
    watch_on = 1'b0;
    $display("  pusher %0d cycles after the release: P requested %0d times, first after %0d cycles",
             delay, watch_requests, watch_first_cycle - accepted);

    // The next release must cover the store
    put_release(OP_SCOPE);
    wait_completions();
    clean_release();
  endtask

  // Reallocate the pointer entry of page Q to page X of the next set, which has the same tag, while an
  // update of Q's set is between its register and merge stages, and let that update displace Q's way.
  // Two pushes ahead of X delay the update so that the store to X lands in its register stage at gap 0.
  // With walking set, a range walk over other pages runs meanwhile, and its reads can keep Q's victim in
  // its slot past the merge. Q's buffered segments overlap its way's, so an early flush in place of a
  // fold shows as a segment requested again by the next release.
  task automatic scenario_fold_next_set(int gap, bit walking);
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] neighbour;
    logic [PAGE_W-1:0] other;
    logic [PAGE_W-1:0] displacer;
    longint start;
    longint accepted;
    l2re_release entry;
    page = page_at(2600, 45);
    neighbour = page_at(2600, 46);
    other = page_at(2601, 45);
    displacer = page_at(2602, 45);
    restart(1'b0);

    // Mark sets for the range walk
    if (walking) begin
      for (int set = 0; set < 120; set++) begin
        put_store(0, page_at(2607, 80 + set), 1);
      end
    end

    // Fill set 45 with Q in way 0 and O in way 1, so that the replacement bit names Q
    for (int segment = 0; segment < 32; segment++) begin
      put_store(0, page, segment);
    end
    put_store(0, other, 1);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2603, 100 + index), 1);
    end

    // Hold a pusher, Z and Q again from the pointer on, then turn the pointer back to the pusher
    put_store(0, page_at(2604, 60), 1);
    put_store(0, displacer, 2);
    for (int segment = 16; segment < 48; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 13; index++) begin
      put_store(0, page_at(2605, 150 + index), 1);
    end
    wait_stores();
    wait_quiet();
    if (walking) begin
      send_release(OP_RANGE, page_at(2607, 0), page_at(2607, 255), accepted);
    end

    // Push the pusher and Z with two new pages, then allocate Q's entry for X
    start = cycle + 4;
    wait_cycle(start);
    put_store(0, page_at(2606, 70), 1);
    put_store(0, page_at(2606, 71), 1);
    wait_cycle(start + 4 + gap);
    put_store(0, neighbour, 50);
    wait_stores();
    wait_completions();
    if (walking) begin
      entry = sb.last_release;
      $display("  X accepted %0d cycles after the second new page, range walk: %0d requests for %0d dirty pairs",
               last_accept[0] - start - 1, entry.requests, entry.dirty_pairs);
      sb.check_requested(entry, "range walk while a fold follows a reallocation");
    end else begin
      $display("  X accepted %0d cycles after the second new page", last_accept[0] - start - 1);
    end

    // Release and count Q's requests
    release_page_once("page of the next set reallocated before a fold", page);
  endtask

  // Count the pairs of one page that were dirty when a release was accepted
  function automatic int page_pairs(l2re_release entry, logic [PAGE_W-1:0] page);
    int count = 0;
    foreach (entry.dirty_at_accept[key]) begin
      if (key_page(key) == page) begin
        count++;
      end
    end
    return count;
  endfunction

  // Run a scope release alone and check that it requests each dirty pair of a page once and loses none
  task automatic release_page_once(string what, logic [PAGE_W-1:0] page);
    l2re_release entry;

    // Let the last updates and their early flushes leave first
    tick(40);
    wait_quiet();
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    put_release(OP_SCOPE);
    wait_accepted();
    entry = sb.last_release;
    wait_completions();
    watch_on = 1'b0;
    $display("  next release: %0d requests for %0d dirty pairs, page requested %0d times for %0d pairs", entry.requests,
             entry.dirty_pairs, watch_requests, page_pairs(entry, page));
    sb.check_requested(entry, what);
    check(entry.requested.num() == entry.dirty_pairs && entry.repeats == 0,
          $sformatf("%s: %0d pairs requested, %0d of them again, for %0d dirty pairs", what, entry.requested.num(),
                    entry.repeats, entry.dirty_pairs));
    check(watch_requests == page_pairs(entry, page),
          $sformatf("%s: page requested %0d times for %0d dirty pairs", what, watch_requests, page_pairs(entry, page)));
    wait_quiet();
  endtask

  // Open Q during a long scope walk R1, after its pass, so that Q's way carries the new stamp. Then hold Q
  // again in the buffer with the same 64 segments and displace Q's way during R1 or after it. The way must
  // fold into Q's entry, so that R2 requests each segment once. An early flush would request the buffered
  // copies before R2 and R2 would send them again, far past the bound.
  task automatic scenario_fold_new_stamp(bit after);
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] other;
    logic [PAGE_W-1:0] pusher;
    longint accepted;
    int first_cycles;
    int overhead;
    page = page_at(2620, 120);
    other = page_at(2621, 120);
    pusher = page_at(2622, 120);
    restart(1'b0);

    // Mark sets on every port, so that the merge paces a long walk
    for (int set = 0; set < 250; set++) begin
      if (set != 120) begin
        for (int bank = 0; bank < 4; bank++) begin
          put_store(bank, page_at(2623, set), set % 64);
        end
      end
    end
    wait_stores();
    wait_quiet();
    send_release(OP_SCOPE, '0, '0, accepted);

    // Fill Q into way 0 and O into way 1 of set 120 after the pass, and leave Z at the pointer
    wait_cycle(accepted + 30);
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    put_store(0, other, 1);
    for (int index = 0; index < 14; index++) begin
      put_store(0, page_at(2624, 130 + index), 1);
    end
    put_store(0, pusher, 2);
    for (int segment = 0; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 14; index++) begin
      put_store(0, page_at(2625, 150 + index), 1);
    end
    wait_stores();
    if (after) begin
      wait_completions();
    end

    // Push Z, whose update displaces Q's way
    put_store(0, page_at(2626, 170), 1);
    wait_stores();
    wait_completions();
    wait_quiet();

    // Release with no stores and count Q
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    measure_release(after ? "  way displaced after R1, R2" : "  way displaced during R1, R2", OP_SCOPE, '0, '0,
                    first_cycles, overhead);
    watch_on = 1'b0;
    $display("  Z pushed %0d cycles after R1 was accepted, Q requested %0d times by R2", last_accept[0] + 1 - accepted,
             watch_requests);
    check(overhead >= 0 && overhead <= 40, $sformatf("R2 overhead %0d cycles, limit 40", overhead));
    check(watch_requests == 64, $sformatf("Q requested %0d times by R2, expected 64", watch_requests));
    check(sb.last_release.repeats == 0, $sformatf("%0d segments requested twice by R2", sb.last_release.repeats));
  endtask

  // Displace the way of page P by the update of page Q, which is pushed just ahead of P's own victim
  // Sets 240 to 247 each hold P in way 0 and N in way 1, and Q and P again wait in consecutive entries from
  // the pointer on. New pages then push each Q and its P, accepted 1 to 5 cycles apart. Between walks P's
  // victim is issued in Q's merge cycle, or P's entry takes the fold. During a range walk that leaves these
  // sets alone, the walker's reads keep P in its victim slot past Q's merge. During a scope walk P's way is
  // owed and may fold into none of these, so it leaves as an early flush.
  task automatic scenario_fold_victims(int mode, int delay);
    int apart [4] = '{1, 2, 3, 5};
    longint accepted;
    longint start;
    longint pushed;
    l2re_release entry;
    string walk;
    restart(1'b0);

    // Mark sets below 240 with two pages each, so that the walker reaches the pages late and its reads, which
    // can make two records, run short of record slots now and then
    for (int set = 0; set < 200; set++) begin
      put_store(0, page_at(2643, set), set % 64);
      put_store(0, page_at(2647, set), set % 64);
    end

    // Fill each set with P and N, then hold Q and P again
    for (int index = 0; index < 8; index++) begin
      for (int segment = 0; segment < 12; segment++) begin
        put_store(0, page_at(2640, 240 + index), segment);
      end
      put_store(0, page_at(2641, 240 + index), 1);
    end
    for (int index = 0; index < 8; index++) begin
      put_store(0, page_at(2642, 240 + index), 2);
      for (int segment = 8; segment < 16; segment++) begin
        put_store(0, page_at(2640, 240 + index), segment);
      end
    end
    wait_stores();
    wait_quiet();

    // Start the walk, and store every Q and P again once its pass has emitted them
    if (mode == 1) begin
      send_release(OP_RANGE, page_at(2643, 0), page_at(2643, 255), accepted);
    end else if (mode == 2) begin
      send_release(OP_SCOPE, '0, '0, accepted);
      wait_cycle(accepted + 24);
      for (int index = 0; index < 8; index++) begin
        put_store(0, page_at(2642, 240 + index), 3);
        put_store(0, page_at(2640, 240 + index), 60);
      end
      wait_stores();
      start = last_accept[0] + delay;
    end else begin
      accepted = cycle;
    end
    entry = sb.last_release;
    if (mode != 2) begin
      start = accepted + delay;
    end

    // Push each Q and its P with new pages, accepted 1, 2, 3 or 5 cycles apart
    for (int index = 0; index < 8; index++) begin
      wait_cycle(start);
      put_store(0, page_at(2646, 100 + 2 * index), 1);
      if (apart[index % 4] == 1) begin
        put_store(0, page_at(2646, 101 + 2 * index), 1);
        wait_stores();
      end else begin
        wait_stores();
        pushed = last_accept[0];
        wait_cycle(pushed + apart[index % 4]);
        put_store(0, page_at(2646, 101 + 2 * index), 1);
        wait_stores();
      end
      if (index == 0) begin
        $display("  first pushes accepted %0d cycles after the start or the release", last_accept[0] - accepted);
      end
      start = last_accept[0] + 8;
    end
    wait_completions();
    case (mode)
      1: walk = "range walk";
      2: walk = "scope walk";
      default: walk = "no walk";
    endcase
    if (mode != 0) begin
      $display("  %s: %0d requests for %0d dirty pairs", walk, entry.requests, entry.dirty_pairs);
      sb.check_requested(entry, $sformatf("ways displaced ahead of their pages' victims during a %s", walk));
    end
    release_page_once($sformatf("fold of a way into its page's victim, %s", walk), page_at(2640, 240));
  endtask

  // Displace a way that a scope walk owes after the pass has emitted its page's entry, which stays in place
  // with its sent flag. The way can fold nowhere, and its early flush must leave out what the pass sent, so
  // that the walk requests each of the page's segments once.
  task automatic scenario_owed_trim();
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] pusher;
    l2re_release entry;
    page = page_at(2660, 250);
    pusher = page_at(2662, 250);
    restart(1'b0);

    // Mark sets below P's, fill set 250 with P and N, and hold Q at the pointer and P again behind it
    for (int set = 0; set < 200; set++) begin
      put_store(0, page_at(2663, set), 1);
    end
    for (int segment = 0; segment < 48; segment++) begin
      put_store(0, page, segment);
    end
    put_store(0, page_at(2661, 250), 1);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2664, 200 + index), 1);
    end
    put_store(0, pusher, 2);
    for (int segment = 32; segment < 48; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 14; index++) begin
      put_store(0, page_at(2665, 220 + index), 1);
    end
    wait_stores();
    wait_quiet();

    // Store Q again after the pass and push it
    watch_page = page;
    watch_requests = 0;
    watch_on = 1'b1;
    put_release(OP_SCOPE);
    wait_accepted();
    entry = sb.last_release;
    tick(24);
    put_store(0, pusher, 3);
    put_store(0, page_at(2666, 240), 1);
    wait_stores();
    wait_completions();
    watch_on = 1'b0;
    $display("  scope walk: %0d requests for %0d dirty pairs, P requested %0d times for %0d pairs", entry.requests,
             entry.dirty_pairs, watch_requests, page_pairs(entry, page));
    sb.check_requested(entry, "owed way displaced after its entry was sent");
    check(watch_requests == page_pairs(entry, page),
          $sformatf("owed way displaced after its entry was sent: P requested %0d times for %0d pairs", watch_requests,
                    page_pairs(entry, page)));
    release_page_once("owed way displaced after its entry was sent", page);
  endtask

  // Stream stores to P while Q's update folds P's way into P's buffer entry, so that a store to P waits in
  // the head in the cycle of the fold. A release distance of 0 to 5 moves the fold into the first cycles of
  // a walk.
  task automatic scenario_fold_with_stores(int offset, int distance);
    logic [PAGE_W-1:0] page;
    logic [PAGE_W-1:0] neighbour;
    logic [PAGE_W-1:0] pusher;
    longint start;
    l2re_release entry;
    page = page_at(2650, 250);
    neighbour = page_at(2651, 250);
    pusher = page_at(2652, 250);
    restart(1'b0);

    // Fill set 250 with P in way 0 and N in way 1
    for (int segment = 0; segment < 32; segment++) begin
      put_store(0, page, segment);
    end
    put_store(0, neighbour, 1);
    for (int index = 0; index < 16; index++) begin
      put_store(0, page_at(2653, 100 + index), 1);
    end

    // Hold Q at the pointer and P again behind it
    put_store(0, pusher, 2);
    for (int segment = 24; segment < 40; segment++) begin
      put_store(0, page, segment);
    end
    for (int index = 0; index < 14; index++) begin
      put_store(0, page_at(2654, 120 + index), 1);
    end
    wait_stores();
    wait_quiet();

    // Push Q and stream stores to P through its merge
    start = cycle + 4;
    wait_cycle(start);
    put_store(0, page_at(2655, 140), 1);
    wait_cycle(start + offset);
    for (int segment = 40; segment < 64; segment++) begin
      put_store(0, page, segment);
    end
    if (distance >= 0) begin
      wait_cycle(start + distance);
      put_release(OP_SCOPE);
      wait_accepted();
      entry = sb.last_release;
    end
    wait_stores();
    wait_completions();
    if (distance >= 0) begin
      $display("  stores from %0d cycles after the push, release %0d cycles after it: %0d requests for %0d dirty pairs",
               offset, distance, entry.requests, entry.dirty_pairs);
      sb.check_requested(entry, "release while stores race the fold");
    end else begin
      $display("  stores from %0d cycles after the push", offset);
    end
    release_page_once("stores merging in the cycle of a fold", page);
  endtask

  // Pages of the protocol model scenarios
  localparam logic [PAGE_W-1:0] PAGE_A = 29'h000_0000;
  localparam logic [PAGE_W-1:0] PAGE_B = 29'h000_0100;
  localparam logic [PAGE_W-1:0] PAGE_C = 29'h000_0001;
  localparam logic [PAGE_W-1:0] PAGE_D = 29'h000_0200;
  int filler_round = 0;
  bit stride_on = 1'b0;
  int stride_next = 0;

  // Return one cycle early, so that an offer made now is sampled in the target cycle
  task automatic wait_cycle(longint target);
    while (cycle < target - 1) begin
      tick();
    end
  endtask

  // Queue new pages in sets 0x41 up, so that the page stored before sixteen of them leaves the buffer
  task automatic put_fillers(int bank, int count = 16);
    for (int index = 0; index < count; index++) begin
      put_store(bank, page_at(256 + filler_round, 8'h41 + index), 1);
    end
    filler_round++;
  endtask

  task automatic push_page(int bank, logic [PAGE_W-1:0] page, int segment);
    put_store(bank, page, segment);
    put_fillers(bank);
    wait_stores();
  endtask

  task automatic send_release(logic [1:0] op, logic [PAGE_W-1:0] first, logic [PAGE_W-1:0] last,
                              output longint accepted);
    put_release(op, first, last);
    wait_accepted();
    accepted = sb.last_release.accept_cycle;
  endtask

  task automatic link_defaults();
    link.set_depth(32);
    link.credit_percent = 100;
    link.credit_hold = 1'b0;
    link.credit_budget = -1;
    link.done_min = 2;
    link.done_max = 8;
    link.done_random_order = 1'b0;
    link.done_hold = 1'b0;
  endtask

  // Keep a port busy with new pages of one set
  task automatic stride_run(int bank, int set, bit hits);
    while (stride_on) begin
      if (store_queue[bank].size() < 2) begin
        put_store(bank, page_at(2048 + stride_next, set), stride_next % 64);
        if (hits && stride_next > 0) begin
          put_store(bank, page_at(2047 + stride_next, set), (stride_next + 17) % 64);
        end
        stride_next++;
      end
      tick();
    end
  endtask

  task automatic stride_start(int bank, int set, bit hits = 1'b0);
    stride_on = 1'b1;
    fork
      stride_run(bank, set, hits);
    join_none
  endtask

  task automatic stride_stop();
    stride_on = 1'b0;
    tick(2);
    wait_stores();
  endtask

  // Offer a store and a scope release at a chosen distance, and report where they landed
  task automatic store_and_release(int bank, logic [PAGE_W-1:0] page, int segment, int distance,
                                   output longint store_cycle, output longint release_cycle);
    longint start;
    start = cycle + 4;
    if (distance >= 0) begin
      wait_cycle(start);
      put_store(bank, page, segment);
      wait_cycle(start + distance);
      put_release(OP_SCOPE);
    end else begin
      wait_cycle(start);
      put_release(OP_SCOPE);
      wait_cycle(start - distance);
      put_store(bank, page, segment);
    end
    wait_stores();
    wait_accepted();
    store_cycle = last_accept[bank];
    release_cycle = sb.last_release.accept_cycle;
  endtask

  // Fill a port without credit until it stalls, then release and drain
  task automatic stalled_release(bit hits, int extra_wait, bit range = 1'b0);
    logic [ADDR_W-1:0] offered [$];
    int taken;
    restart(1'b1);
    for (int index = 0; index < 420; index++) begin
      put_store(0, page_at(3072 + index, 0), index % 64);
      offered.push_back(store_queue[0][$]);
      if (hits && index > 0) begin
        put_store(0, page_at(3071 + index, 0), (index + 30) % 64);
        offered.push_back(store_queue[0][$]);
      end
    end
    while (stall_cycles[0] < 40) begin
      tick();
      if (stores_empty()) begin
        sb.fail("port 0 never stalled without credit");
        return;
      end
    end
    tick(extra_wait);
    taken = offered.size() - store_queue[0].size();
    $display("  port 0 stalled after %0d stores, last two pages %h and %h", taken,
             offered[taken - 2][ADDR_W-1:11], offered[taken - 1][ADDR_W-1:11]);
    if (range) begin
      put_release(OP_RANGE, page_at(3072, 0), offered[taken - 2][ADDR_W-1:11]);
    end else begin
      put_release(OP_SCOPE);
    end
    wait_accepted(200);
    tick(30);
    link.credit_hold = 1'b0;
    wait_stores(8000);
    wait_completions(8000);
    clean_release(8000);
  endtask

  task automatic expect_no_done_errors(string what);
    ring_expect_read(4, 4, 0, '1, what);
    ring_expect_read(4, 5, status_value(sb.credits, sb.outstanding.size(), sb.open_epoch()), 32'h0000_3301, what);
  endtask

  // Label early flushes at the merge
  task automatic scenario_label_at_merge();
    longint accepted;
    for (int delay = 0; delay <= 40; delay += 8) begin
      restart(1'b0);
      link.set_depth(8);
      link.done_min = 30;
      link.done_max = 30;
      for (int index = 0; index < 40; index++) begin
        put_store(1, page_at(2, 8'h90 + index), index % 64);
      end
      push_page(0, PAGE_A, 5);
      push_page(0, PAGE_B, 6);
      put_store(0, PAGE_D, 7);
      put_fillers(0, 15);
      wait_stores();
      send_release(OP_SCOPE, '0, '0, accepted);
      wait_cycle(accepted + 2);
      put_store(0, PAGE_A, 0);
      wait_cycle(accepted + 3);
      put_release(OP_SCOPE);
      wait_cycle(accepted + delay);
      put_fillers(0, 16);
      put_store(0, PAGE_D, 8);
      put_fillers(0, 16);
      wait_stores();
      wait_completions();
      $display("  flushes from %0d cycles after R1: release %0d accepted %0d cycles after R1", delay,
               sb.last_release.number, sb.last_release.accept_cycle - accepted);
    end
    expect_no_done_errors("label at the merge");
    link_defaults();
  endtask

  // Keep two epochs free while dones are held
  task automatic scenario_two_free_epochs();
    int taken_before;
    restart(1'b0);
    put_store(0, PAGE_A, 1);
    put_store(2, PAGE_C, 2);
    wait_stores();
    link.done_hold = 1'b1;
    stride_start(0, 0);
    for (int index = 0; index < 4; index++) begin
      put_release(OP_SCOPE);
    end
    tick(300);
    check(sb.outstanding.size() == 3 && rel_queue.size() == 1 && !rel_ready,
          $sformatf("%0d releases outstanding and %0d waiting with dones held, rel_ready %b",
                    sb.outstanding.size(), rel_queue.size(), rel_ready));
    taken_before = sb.stores[0];
    link.done_hold = 1'b0;
    wait_completions(3000);
    $display("  %0d stride stores accepted while the four releases completed", sb.stores[0] - taken_before);
    check(sb.stores[0] - taken_before >= 8, "stride stopped while the held releases completed");
    stride_stop();
    clean_release();
    expect_no_done_errors("two free epochs");
  endtask

  // Count a record until its last request
  task automatic scenario_last_request(bit join_heads, int join_segments);
    restart(1'b1);
    put_store(0, PAGE_A, 3);
    put_store(0, PAGE_A, 9);
    if (join_heads) begin
      put_store(1, PAGE_A, 3);
      if (join_segments > 1) begin
        put_store(1, PAGE_A, 9);
      end
    end
    wait_stores();
    link.done_min = 0;
    link.done_max = 0;
    put_release(OP_SCOPE);
    wait_accepted();
    for (int round = 0; round < 8 && sb.outstanding.size() > 0; round++) begin
      link.credit_budget = 1;
      link.credit_hold = 1'b0;
      tick(21);
    end
    check(sb.outstanding.size() == 0, "release did not complete on single credits");
    expect_no_done_errors("single credits");
    link_defaults();
    wait_quiet();
  endtask

  // Complete in command order when the first release waits for its done
  task automatic scenario_completion_order();
    restart(1'b0);
    put_store(0, PAGE_A, 1);
    wait_stores();
    link.done_min = 50;
    link.done_max = 50;
    next_tag = 1;
    put_release(OP_SCOPE);
    put_release(OP_SCOPE);
    wait_completions();
    check(sb.releases_completed == 2, $sformatf("%0d of 2 releases completed", sb.releases_completed));
    link_defaults();
  endtask

  // Return the credit of every marker
  task automatic scenario_marker_credit();
    restart(1'b0);
    for (int index = 0; index < 8; index++) begin
      put_release(OP_SCOPE);
    end
    wait_completions(3000);
    check(sb.releases_completed == 8, $sformatf("%0d of 8 empty releases completed", sb.releases_completed));
    ring_expect_read(0, 5, 8, '1, "walks of partition 0");
  endtask

  // Sweep the walk start around the issue of a summary fill
  task automatic scenario_mark_at_issue();
    longint store_cycle;
    longint release_cycle;
    for (int distance = -8; distance <= 6; distance++) begin
      restart(1'b0);
      push_page(0, PAGE_C, 1);
      put_store(0, PAGE_A, 0);
      put_fillers(0, 15);
      wait_stores();
      store_and_release(0, page_at(256 + filler_round, 8'h41 + 15), 1, distance, store_cycle, release_cycle);
      filler_round++;
      wait_completions();
      if (distance == -8 || distance == 6) begin
        $display("  last filler accepted %0d cycles before the release", release_cycle - store_cycle);
      end
    end
  endtask

  // Race a summary hit against the walker emptying its set
  task automatic scenario_walker_emptying();
    longint store_cycle;
    longint release_cycle;
    for (int distance = -10; distance <= 20; distance += 3) begin
      restart(1'b0);
      push_page(0, PAGE_A, 0);
      put_store(0, PAGE_A, 1);
      put_fillers(0, 15);
      wait_stores();

      // Empty every buffer entry but the one of A
      put_release(OP_RANGE, 29'h100, '1);
      wait_completions();
      store_and_release(0, page_at(4000 + filler_round, 8'h60), 2, distance, store_cycle, release_cycle);
      filler_round++;
      put_release(OP_SCOPE);
      wait_completions();
    end
  endtask

  // Migrate or release a page while a store merges into it
  task automatic scenario_merge_at_emission(logic [1:0] op);
    longint accepted;
    for (int delay = 0; delay <= 10; delay++) begin
      restart(1'b0);
      put_store(0, PAGE_A, 1);
      wait_stores();
      tick(2);
      send_release(op, PAGE_A, PAGE_A, accepted);
      wait_cycle(accepted + delay);
      put_store(0, PAGE_A, 2);
      wait_stores();
      put_release(OP_SCOPE);
      wait_completions();
    end
  endtask

  // Update a set while the range walker's write-back of it waits
  task automatic scenario_older_writeback();
    longint store_cycle;
    longint release_cycle;
    longint accepted;
    for (int distance = -4; distance <= 14; distance += 2) begin
      restart(1'b0);
      push_page(0, PAGE_A, 0);
      push_page(0, PAGE_B, 1);
      put_store(0, PAGE_A, 1);
      put_fillers(0, 15);
      wait_stores();
      link.credit_hold = 1'b1;
      tick(4);
      rel_pause = 1'b1;
      put_release(OP_RANGE, PAGE_B, PAGE_B);
      wait_cycle(cycle + 4);
      if (distance < 0) begin
        rel_pause = 1'b0;
        wait_accepted();
        accepted = sb.last_release.accept_cycle;
        wait_cycle(accepted - distance);
        put_store(0, page_at(4000 + filler_round, 8'h61), 2);
        wait_stores();
      end else begin
        put_store(0, page_at(4000 + filler_round, 8'h61), 2);
        wait_stores();
        wait_cycle(last_accept[0] + distance);
        rel_pause = 1'b0;
        wait_accepted();
      end
      filler_round++;
      tick(20);
      link.credit_hold = 1'b0;
      wait_completions();
      put_release(OP_SCOPE);
      wait_completions();
    end
  endtask

  // Release while new pages stream and the victim buffer is busy
  task automatic scenario_held_merges();
    int taken_before;
    restart(1'b0);
    for (int round = 0; round < 4; round++) begin
      link.credit_percent = round % 2 == 0 ? 100 : 20;
      stride_start(0, 8'h20, round >= 2);
      tick(60 + 7 * round);
      put_release(OP_SCOPE);
      wait_completions(4000);
      taken_before = sb.stores[0];
      tick(100);
      check(sb.stores[0] - taken_before >= 10, $sformatf("port 0 took %0d stores in 100 cycles after the release",
                                                   sb.stores[0] - taken_before));
      stride_stop();
    end
    link_defaults();
    clean_release();
    expect_no_done_errors("held merges");
  endtask

  // Replay the protocol model counterexamples
  string counterexamples [$] = '{
    "label_at_merge", "two_free_epochs", "count_at_last_request", "count_below_zero", "completion_order",
    "marker_credit", "mark_at_issue", "walker_emptying", "both_input_registers", "waiting_store_merge",
    "migration_merge", "scope_merge", "older_writeback", "held_merges"
  };

  task automatic test_counterexample();
    foreach (counterexamples[index]) begin
      $display("counterexample %0d: %s", index + 1, counterexamples[index]);
      case (counterexamples[index])
        "label_at_merge":        scenario_label_at_merge();
        "two_free_epochs":       scenario_two_free_epochs();
        "count_at_last_request": scenario_last_request(1'b0, 0);
        "count_below_zero": begin
          scenario_last_request(1'b1, 1);
          scenario_last_request(1'b1, 2);
        end
        "completion_order":      scenario_completion_order();
        "marker_credit":         scenario_marker_credit();
        "mark_at_issue":         scenario_mark_at_issue();
        "walker_emptying":       scenario_walker_emptying();
        "both_input_registers": begin
          stalled_release(1'b0, 0);
          stalled_release(1'b0, 1, 1'b1);
        end
        "waiting_store_merge": begin
          stalled_release(1'b1, 0);
          stalled_release(1'b1, 1, 1'b1);
        end
        "migration_merge":       scenario_merge_at_emission(OP_MIGRATE);
        "scope_merge":           scenario_merge_at_emission(OP_SCOPE);
        "older_writeback":       scenario_older_writeback();
        "held_merges":           scenario_held_merges();
        default: begin
          sb.fail($sformatf("no scenario for counterexample %s", counterexamples[index]));
        end
      endcase
      if (sb.errors > 0) begin
        break;
      end
    end
  endtask

  // Test every register and the ring
  task automatic test_registers();
    logic [31:0] expected [5][8];
    int unknown_top = 6;
    logic [31:0] pattern;
    logic [31:0] data;
    int number [$];
    int unknown [3] = '{8, 63, 255};
    logic [RING_W-1:0] frame;
    int accepted;

    $display("registers: known traffic");
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < bank + 2; index++) begin
        put_store(bank, page_at(3, 10 * bank + index), 1);
        put_store(bank, page_at(3, 10 * bank + index), 2);
      end
    end
    wait_stores();
    clean_release();

    $display("registers: read every register of the five nodes");
    for (int node = 0; node < 4; node++) begin
      expected[node][0] = {16'h4c32, 8'd16, 6'd0, 2'(node)};
      expected[node][1] = sb.stores[node];
      expected[node][2] = node + 2;
      expected[node][3] = 0;
      expected[node][4] = 0;
      expected[node][5] = 1;
      expected[node][6] = node + 2;
      expected[node][7] = 0;
      expected[node][4] = node + 2;
      for (int address = 0; address < 8; address++) begin
        ring_expect_read(node, address, expected[node][address], '1, "after reset and one release");
      end
    end
    expected[4][0] = 32'h4c54_0000;
    expected[4][1] = sb.releases_accepted;
    expected[4][2] = sb.releases_completed;
    expected[4][3] = sb.requests_issued;
    expected[4][4] = 0;
    expected[4][5] = status_value(sb.credits, 0, sb.open_epoch());
    expected[4][6] = 0;
    expected[4][7] = 0;
    for (int address = 0; address < 8; address++) begin
      ring_expect_read(4, address, expected[4][address], '1, "after reset and one release");
    end

    $display("registers: write every register, then read back");
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 8; address++) begin
        pattern = {8'hc0 | 8'(node), 8'(address), 16'h5a5a};
        ring_write(node, address, pattern);
        if (address == 7) begin
          expected[node][7] = pattern;
        end
      end
      foreach (unknown[index]) begin
        ring_write(node, unknown[index], 32'hffff_ffff);
      end
    end
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 8; address++) begin
        ring_expect_read(node, address, expected[node][address], '1, "after writes to every register");
      end
      foreach (unknown[index]) begin
        ring_expect_read(node, unknown[index], 0, '1, "unknown address");
      end
    end
    ring_write(4, unknown_top, 32'hffff_ffff);
    ring_expect_read(4, unknown_top, 0, '1, "unknown address");

    $display("registers: frames to missing nodes and frames already served");
    for (int node = 5; node < 8; node++) begin
      ring_send(ring_frame(1'b0, node, 0, 32'h0bad_0000 | node), accepted);
      number.push_back(accepted);
      ring_send(ring_frame(1'b1, node, 7, 32'h0bad_1000 | node), accepted);
      number.push_back(accepted);
    end
    frame = ring_frame(1'b1, 1, 7, 32'hdead_beef);
    frame[3] = 1'b1;
    ring_send(frame, accepted);
    number.push_back(accepted);
    foreach (number[index]) begin
      ring_wait(number[index], frame);
    end
    ring_expect_read(1, 7, expected[1][7], '1, "scratch after a served frame passed");

    $display("registers: back-to-back writes and reads of one node");
    number.delete();
    for (int index = 0; index < 4; index++) begin
      ring_send(ring_frame(1'b1, 2, 7, 32'h7700_0000 + index), accepted);
      ring_send(ring_frame(1'b0, 2, 7, '0), accepted);
      number.push_back(accepted);
    end
    foreach (number[index]) begin
      ring_wait(number[index], frame);
      check(frame[35:4] == 32'h7700_0000 + index, $sformatf("read after write %0d to node 2 came back %h", index, frame));
    end
    expected[2][7] = 32'h7700_0003;

    $display("registers: back-pressure on ring_out_ready");
    number.delete();
    ring_out_ready_percent = 0;
    accepted = ring_accepted;
    for (int index = 0; index < 40; index++) begin
      ring_send(ring_frame(1'b0, index % 5, 7, '0), data);
      number.push_back(data);
    end
    tick(2000);
    $display("  %0d of 40 frames entered while ring_out_ready was low", ring_accepted - accepted);
    check(ring_accepted - accepted < 40, "ring took every frame while its output was blocked");
    check(ring_result.num() > 0, "no ring results at all");
    ring_out_ready_percent = 30;
    foreach (number[index]) begin
      ring_wait(number[index], frame);
      check(frame[35:4] == expected[index % 5][7], $sformatf("scratch of node %0d reads %h after back-pressure",
                                                            index % 5, frame[35:4]));
    end
    ring_out_ready_percent = 100;
    buffer_entries();
  endtask

  // Run constrained-random traffic
  task automatic test_random();
    int percent [4] = '{100, 100, 50, 15};
    logic [31:0] data;

    link.done_random_order = 1'b1;
    link.done_min = 0;
    link.done_max = 30;
    cmp_ready_percent = 60;
    ring_out_ready_percent = 50;
    traffic_start();
    for (int phase = 0; phase < 10; phase++) begin
      link.credit_percent = percent[$urandom_range(3)];
      link.set_depth($urandom_range(48, 4));
      traffic_store_percent = $urandom_range(50, 10);
      traffic_new_percent = $urandom_range(25, 3);
      traffic_release_permille = $urandom_range(30, 5);
      for (int bank = 0; bank < 4; bank++) begin
        store_idle_percent[bank] = $urandom_range(40);
      end
      $display("random: phase %0d, credit %0d%% of cycles, depth %0d, stores %0d%%, new pages %0d%%", phase,
               link.credit_percent, link.depth, traffic_store_percent, traffic_new_percent);

      // Starve the link for a while in some phases
      if ($urandom_range(5) == 0) begin
        link.credit_hold = 1'b1;
        tick($urandom_range(300, 50));
        link.credit_hold = 1'b0;
      end
      tick(500);
      ring_read($urandom_range(4), 0, data);
    end
    link.credit_hold = 1'b0;
    link.credit_percent = 100;
    link.set_depth(32);
    link.done_max = 8;
    traffic_stop();
    clean_release(10000);
    cmp_ready_percent = 100;
    for (int bank = 0; bank < 4; bank++) begin
      ring_expect_read(bank, 1, sb.stores[bank], '1, "stores accepted");
    end
    ring_expect_read(4, 1, sb.releases_accepted, '1, "releases accepted");
    ring_expect_read(4, 2, sb.releases_completed, '1, "releases completed");
    ring_expect_read(4, 3, sb.requests_issued, '1, "requests issued");
    ring_expect_read(4, 4, 0, '1, "done errors");
  endtask

  // Empty one way of each set with a range release, keep the other, then time a scope release
  // Pages differ between ports, so that no heads join and every port's records count in the bound.
  task automatic range_kept_ways();
    int first_cycles;
    int overhead;

    $display("range: range release empties one way of 96 sets on every port and keeps the other");
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 96; set++) begin
        if (set < 48) begin
          put_store(bank, page_at(200 + bank, set), set % 64);
          put_store(bank, page_at(210 + bank, set), 63 - set % 64);
        end else begin
          put_store(bank, page_at(210 + bank, set), 63 - set % 64);
          put_store(bank, page_at(200 + bank, set), set % 64);
        end
      end
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(220 + bank, 100 + index), 2);
      end
    end
    wait_stores();
    wait_quiet();
    put_release(OP_RANGE, page_at(200, 0), page_at(203, 255));
    wait_completions();
    wait_quiet();

    // Check that the emptied ways were invalidated, so they cost nothing in the next scope release
    measure_release("scope release after one way per set was released", OP_SCOPE, '0, '0, first_cycles, overhead);
    check(overhead >= 0 && overhead <= 40,
          $sformatf("scope release after the range release: overhead %0d cycles, limit 40", overhead));
  endtask

  // Time a range release whose window holds out-of-range pages in every group of sixteen sets
  task automatic range_aliasing_groups();
    int first_cycles;
    int overhead;

    $display("range: range release whose window holds 240 sets of out-of-range pages in 15 groups, all ports");
    for (int bank = 0; bank < 4; bank++) begin
      for (int set = 0; set < 240; set++) begin
        put_store(bank, page_at(230, set), set % 64);
      end
      put_store(bank, page_at(231, 250), 7);
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(232, 240 + index), 1);
      end
    end
    wait_stores();
    wait_quiet();
    measure_release("range release with 240 aliasing sets", OP_RANGE, page_at(231, 0), page_at(231, 250),
                    first_cycles, overhead);
    check(first_cycles >= 0 && first_cycles <= 16 + 240,
          $sformatf("range's first request after %0d cycles, limit 16 + 240 aliasing sets", first_cycles));
    clean_release();

    // Repeat on each port alone, so that the first request waits for that partition's walker
    for (int bank = 0; bank < 4; bank++) begin
      $display("range: range release whose window holds 240 sets of out-of-range pages, port %0d alone", bank);
      for (int set = 0; set < 240; set++) begin
        put_store(bank, page_at(233, set), set % 64);
      end
      put_store(bank, page_at(234, 250), 7);
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(235, 240 + index), 1);
      end
      wait_stores();
      wait_quiet();
      measure_release($sformatf("range release with 240 aliasing sets on port %0d", bank), OP_RANGE,
                      page_at(234, 0), page_at(234, 250), first_cycles, overhead);
      check(first_cycles >= 0 && first_cycles <= 16 + 240,
            $sformatf("port %0d range's first request after %0d cycles, limit 16 + 240 aliasing sets", bank,
                      first_cycles));
      clean_release();
    end
  endtask

  // Start and end set windows inside every group of sixteen sets
  task automatic range_window_edges();
    int intersect_sets [5] = '{4, 5, 8, 10, 11};

    $display("range: set windows starting and ending inside each group of sixteen sets, all ports");
    for (int bank = 0; bank < 4; bank++) begin
      for (int group = 0; group < 16; group++) begin
        foreach (intersect_sets[index]) begin
          put_store(bank, page_at(400 + 4 * group, 16 * group + intersect_sets[index]), intersect_sets[index]);
        end
        put_store(bank, page_at(402 + 4 * group, 16 * group + 12), 12);
        put_store(bank, page_at(402 + 4 * group, 16 * group + 13), 13);
        put_store(bank, page_at(402 + 4 * group, 16 * group + 15), 15);
        put_store(bank, page_at(403 + 4 * group, 16 * group + 1), 1);
        put_store(bank, page_at(403 + 4 * group, 16 * group + 2), 2);
      end

      // Push every page into the summary
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(470, 16 * index), 0);
      end
    end
    wait_stores();
    wait_quiet();

    // Release sets 5 to 10 of each group, then the wrapped window from set 13 of the group to set 1 of it
    for (int group = 0; group < 16; group++) begin
      put_release(group % 2 == 0 ? OP_RANGE : OP_MIGRATE, page_at(400 + 4 * group, 16 * group + 5),
                  page_at(400 + 4 * group, 16 * group + 10));
      put_release(OP_RANGE, page_at(402 + 4 * group, 16 * group + 13), page_at(403 + 4 * group, 16 * group + 1));
      wait_completions();
    end
    clean_release();
  endtask

  task automatic put_trigger(logic [PAGE_W-1:0] page);
    for (int bank = 0; bank < 4; bank++) begin
      put_store(bank, page, 2);
    end
  endtask

  // Fill every coalescing-buffer entry of every partition with a page above a range release's last page
  // The release's own pages have left for the summary first, so only its walker sends records.
  task automatic range_entries_above();
    logic [PAGE_W-1:0] last;

    $display("range: every buffer entry of every partition holds a page above the range");
    restart(1'b0);
    last = page_at(700, 255);
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 4; index++) begin
        put_store(bank, page_at(700, 16 * bank + index), 3);
      end
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(701, 64 + 16 * bank + index), 7);
      end
    end
    wait_stores();
    wait_quiet();
    above_limit = last;
    above_requests = 0;
    above_on = 1'b1;
    put_release(OP_RANGE, page_at(700, 0), last);
    wait_completions();
    above_on = 1'b0;
    check(above_requests == 0,
          $sformatf("%0d requests for pages above the range's last page %h", above_requests, last));
    clean_release();
  endtask

  // Sweep a range release around the displacement of a page above its range into the victim buffer
  // The page has every bit set and the range ends one page below it.
  task automatic range_victim_at_start();
    logic [PAGE_W-1:0] outside;
    logic [PAGE_W-1:0] trigger;
    longint start;

    $display("range: range release sweeping the displacement of a page just above the range");
    outside = '1;
    for (int distance = -8; distance <= 8; distance++) begin
      restart(1'b0);
      trigger = page_at(600 + distance + 8, 8'h50);
      for (int bank = 0; bank < 4; bank++) begin
        put_store(bank, outside, 5);
        for (int index = 0; index < 15; index++) begin
          put_store(bank, page_at(600 + distance + 8, 8'h41 + index), 1);
        end
      end
      wait_stores();
      watch_page = outside;
      watch_requests = 0;
      watch_on = 1'b1;

      // Offer the displacing stores and the release at the chosen distance
      start = cycle + 4;
      wait_cycle(start);
      if (distance >= 0) begin
        put_trigger(trigger);
        wait_cycle(start + distance);
        put_release(OP_RANGE, '0, outside - 1'b1);
      end else begin
        put_release(OP_RANGE, '0, outside - 1'b1);
        wait_cycle(start - distance);
        put_trigger(trigger);
      end
      wait_stores();
      wait_completions();
      check(watch_requests == 0,
            $sformatf("page %h above the range requested %0d times by the range release (distance %0d)",
                      outside, watch_requests, distance));
      watch_on = 1'b0;
      clean_release();
    end
  endtask

  // Read the entry and allocation counts around a full coalescing buffer
  task automatic buffer_entries();
    $display("registers: entries and allocations with a full coalescing buffer, round-robin displacement");
    restart(1'b0);
    while (!main_up) begin
      tick();
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(700 + bank, 16 * index + bank), 1);
      end
    end
    wait_stores();
    for (int node = 0; node < 4; node++) begin
      ring_expect_read(node, 6, 16, '1, "entries after 16 new pages");
      ring_expect_read(node, 2, 16, '1, "allocations after 16 new pages");
    end

    // Store to every held page again, which must hit
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 16; index++) begin
        put_store(bank, page_at(700 + bank, 16 * index + bank), 2);
      end
    end
    wait_stores();
    for (int node = 0; node < 4; node++) begin
      ring_expect_read(node, 2, 16, '1, "allocations after hits to the 16 held pages");
    end

    // Displace the oldest page with a new one, then hit the other fifteen
    for (int bank = 0; bank < 4; bank++) begin
      put_store(bank, page_at(710 + bank, 7), 3);
      for (int index = 1; index < 16; index++) begin
        put_store(bank, page_at(700 + bank, 16 * index + bank), 4);
      end
    end
    wait_stores();
    for (int node = 0; node < 4; node++) begin
      ring_expect_read(node, 6, 16, '1, "entries after a displacement");
      ring_expect_read(node, 2, 17, '1, "allocations after one displacement and fifteen hits");
    end

    // Return to the displaced page, which must allocate again
    for (int bank = 0; bank < 4; bank++) begin
      put_store(bank, page_at(700 + bank, bank), 5);
    end
    wait_stores();
    for (int node = 0; node < 4; node++) begin
      ring_expect_read(node, 2, 18, '1, "allocations after a store to the displaced page");
    end
    clean_release();
    for (int node = 0; node < 4; node++) begin
      ring_expect_read(node, 6, 16, '1, "entries left with empty maps by a scope release");
    end
  endtask

  // Count the requests of a release ahead of one watched page
  bit fair_on = 1'b0;
  logic [PAGE_W-1:0] fair_page = '0;
  int fair_count = 0;
  int fair_index = -1;

  always @(posedge clk) begin
    if (fair_on && wb_valid) begin
      if (fair_index < 0 && wb_seg[WB_SEG_W-1:SEGMENT_W] == fair_page) begin
        fair_index = fair_count;
      end
      fair_count++;
    end
  end

  // Hold one large-key record against a stream of smaller keys from the other ports
  // The merge selects nothing during the walk until the lonely port shows its head. The head then loses
  // at most eight selections, and after that only a starving head of each other port can go first, so at
  // most eleven one-segment requests precede its own.
  task automatic merge_fairness();
    for (int lonely = 0; lonely < 4; lonely++) begin
      $display("credit: one page in set 250 on port %0d against 12 smaller keys on each other port", lonely);
      for (int bank = 0; bank < 4; bank++) begin
        for (int index = 0; index < 12 && bank != lonely; index++) begin
          put_store(bank, page_at(800 + bank, index), index);
        end
      end
      put_store(lonely, page_at(810, 250), 9);
      wait_stores();
      wait_quiet();
      fair_page = page_at(810, 250);
      fair_count = 0;
      fair_index = -1;
      fair_on = 1'b1;
      put_release(OP_SCOPE);
      wait_completions();
      fair_on = 1'b0;
      $display("  lonely page requested after %0d of %0d requests", fair_index, fair_count);
      check(fair_index >= 0 && fair_index <= 11,
            $sformatf("port %0d's head requested after %0d other requests, limit 8 losses and 3 starving heads",
                      lonely, fair_index));
      wait_quiet();
    end
  endtask

  // Fill one port without credit until it stalls, then release and drain
  task automatic stalled_release_on(int bank, bit hits);
    int offered;
    restart(1'b1);
    for (int index = 0; index < 420; index++) begin
      put_store(bank, page_at(3072 + index, 0), index % 64);
      if (hits && index > 0) begin
        put_store(bank, page_at(3071 + index, 0), (index + 30) % 64);
      end
    end
    offered = store_queue[bank].size();
    while (stall_cycles[bank] < 40) begin
      tick();
      if (stores_empty()) begin
        sb.fail($sformatf("port %0d never stalled without credit", bank));
        return;
      end
    end
    $display("  port %0d stalled after %0d stores", bank, offered - store_queue[bank].size());
    put_release(OP_SCOPE);
    wait_accepted(200);
    tick(30);
    link.credit_hold = 1'b0;
    wait_stores(8000);
    wait_completions(8000);
    clean_release(8000);
  endtask

  task automatic stalled_release_ports();
    for (int bank = 1; bank < 4; bank++) begin
      $display("late review 3: both input registers waiting on port %0d when a scope release arrives", bank);
      stalled_release_on(bank, 1'b0);
      stalled_release_on(bank, 1'b1);
    end
  endtask

  // Run the selected test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    for (int bank = 0; bank < 4; bank++) begin
      st_addr[bank] = '0;
      store_idle_percent[bank] = 0;
    end
    link.reset();
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    // Apply both resets
    @(negedge clk);
    main_reset_left = 10;
    ring_reset_left = 4;
    tick(12);
    wait_link_up();
    wait(ring_rst_n);
    tick(100);

    case (test_name)
      "workload":       test_workload();
      "range":          test_range();
      "reset_main":     test_reset_main();
      "reset_ring":     test_reset_ring();
      "credit":         test_credit();
      "review":         test_review();
      "late_review":    test_late_review();
      "counterexample": test_counterexample();
      "registers":      test_registers();
      "random":         test_random();
      default: begin
        sb.fail($sformatf("unknown test %s", test_name));
      end
    endcase

    finish_test();
  end

  task automatic finish_test();
    wait_quiet();
    check(sb.outstanding.size() == 0, "releases outstanding at the end");

    // Check that an idle block moves nothing and is ready everywhere
    for (int index = 0; index < 40; index++) begin
      check(!wb_valid && !cmp_valid && !ring_out_valid,
            $sformatf("idle block shows wb_valid %b cmp_valid %b ring_out_valid %b", wb_valid, cmp_valid,
                      ring_out_valid));
      check(st_ready == 4'hf && rel_ready && ring_in_ready && wb_link_up,
            $sformatf("idle block shows st_ready %b rel_ready %b ring_in_ready %b wb_link_up %b", st_ready,
                      rel_ready, ring_in_ready, wb_link_up));
      tick();
    end
    $display("test %s: %0d cycles, %0d releases, %0d requests, %0d errors", test_name, cycle,
             sb.releases_completed, sb.requests_issued, sb.errors);
    if (sb.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s", test_name);
    end
    $finish;
  endtask

endmodule
