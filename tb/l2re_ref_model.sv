// Release engine reference model
package l2re_ref_model;

  import l2re_pkg::*;

  // Key a pair by {segment number, sub-bank}
  function automatic longint unsigned pair_key(logic [WB_SEG_W-1:0] segment, int bank);
    return {27'd0, segment, bank[1:0]};
  endfunction

  function automatic logic [PAGE_W-1:0] key_page(longint unsigned key);
    return key[36:8];
  endfunction

  function automatic string key_text(longint unsigned key);
    return $sformatf("page %h segment %0d bank %0d", key[36:8], key[7:2], key[1:0]);
  endfunction

  function automatic bit in_range(logic [PAGE_W-1:0] page, logic [1:0] op,
                                  logic [PAGE_W-1:0] first, logic [PAGE_W-1:0] last);
    if (op == OP_SCOPE || op == OP_SCOPE_ALT) begin
      return 1'b1;
    end
    return (page >= first) && (page <= last);
  endfunction

  class l2re_release;
    int unsigned number = 0;
    logic [1:0] op = '0;
    logic [PAGE_W-1:0] first = '0;
    logic [PAGE_W-1:0] last = '0;
    logic [REL_TAG_W-1:0] tag = '0;
    logic [EPOCH_W-1:0] epoch = '0;
    longint accept_cycle = 0;
    longint valid_cycle = -1;
    longint first_request_cycle = -1;
    longint last_request_cycle = -1;
    int requests = 0;
    int unsigned issued_before_valid = 0;
    int dirty_pairs = 0;
    int dirty_segments = 0;
    int repeats = 0;
    longint snapshot [longint unsigned];
    bit dirty_at_accept [longint unsigned];
    bit requested [longint unsigned];
  endclass

  class l2re_request;
    int id = 0;
    logic [WB_SEG_W-1:0] segment = '0;
    logic [3:0] banks = '0;
    logic [EPOCH_W-1:0] epoch = '0;
    int unsigned release_number = 0;
    longint issue_cycle = 0;
  endclass

  // Scoreboard of the release ordering rule at the ports
  class l2re_scoreboard;
    longint now = 0;
    int errors = 0;

    // Count events since the last main reset
    int unsigned stores [4] = '{default: 0};
    int unsigned releases_accepted = 0;
    int unsigned releases_completed = 0;
    int unsigned requests_issued = 0;
    int credits = 0;
    bit link_up = '0;

    // Track each pair
    longint last_store [longint unsigned];
    bit dirty [longint unsigned];

    // Track releases and requests in flight
    l2re_release outstanding [$];
    l2re_release last_release;
    l2re_request issued [int];
    int next_request = 0;
    longint last_request_cycle = -1;
    longint last_store_cycle = -1;

    function void fail(string message);
      errors++;
      $display("BENCH FAIL cycle %0d: %s", now, message);
    endfunction

    function void reset();
      for (int bank = 0; bank < 4; bank++) begin
        stores[bank] = 0;
      end
      releases_accepted = 0;
      releases_completed = 0;
      requests_issued = 0;
      credits = 0;
      link_up = 1'b0;
      last_store.delete();
      dirty.delete();
      outstanding.delete();
      issued.delete();
      last_release = null;
    endfunction

    function void store(int bank, logic [ADDR_W-1:0] address);
      longint unsigned key;
      key = pair_key(address[ADDR_W-1:5], bank);
      last_store[key] = now;
      dirty[key] = 1'b1;
      stores[bank]++;
      last_store_cycle = now;
    endfunction

    function logic [EPOCH_W-1:0] open_epoch();
      return releases_accepted[EPOCH_W-1:0];
    endfunction

    function l2re_release release_accepted(logic [1:0] op, logic [PAGE_W-1:0] first,
                                           logic [PAGE_W-1:0] last, logic [REL_TAG_W-1:0] tag);
      l2re_release entry;
      bit segments [longint unsigned];
      if (outstanding.size() >= 3) begin
        fail($sformatf("release accepted with %0d releases outstanding", outstanding.size()));
      end
      entry = new();
      entry.number = releases_accepted;
      entry.op = op;
      entry.first = first;
      entry.last = last;
      entry.tag = tag;
      entry.epoch = open_epoch();
      entry.accept_cycle = now;
      foreach (dirty[key]) begin
        if (in_range(key_page(key), op, first, last)) begin
          entry.snapshot[key] = last_store[key];
          entry.dirty_at_accept[key] = 1'b1;
          segments[key >> 2] = 1'b1;
        end
      end
      entry.dirty_pairs = entry.snapshot.num();
      entry.dirty_segments = segments.num();
      outstanding.push_back(entry);
      last_release = entry;
      releases_accepted++;
      return entry;
    endfunction

    function int request(logic [WB_SEG_W-1:0] segment, logic [3:0] banks, logic [EPOCH_W-1:0] epoch);
      l2re_request entry;
      if (!link_up) begin
        fail($sformatf("wb_valid while wb_link_up is low (segment %h)", segment));
      end
      if (credits <= 0) begin
        fail($sformatf("wb_valid without credit (segment %h)", segment));
      end
      if (banks == 4'd0) begin
        fail($sformatf("request for segment %h names no sub-bank", segment));
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (banks[bank] && !last_store.exists(pair_key(segment, bank))) begin
          fail($sformatf("request for %s, which was never stored since reset",
                         key_text(pair_key(segment, bank))));
        end
      end
      credits--;
      entry = new();
      entry.release_number = releases_accepted;
      if (epoch != open_epoch()) begin
        entry.release_number = 32'hffff_ffff;
        foreach (outstanding[index]) begin
          if (outstanding[index].epoch == epoch) begin
            entry.release_number = outstanding[index].number;
            if (outstanding[index].valid_cycle >= 0) begin
              fail($sformatf("request for segment %h labelled epoch %0d after release %0d completed",
                             segment, epoch, outstanding[index].number));
            end
          end
        end
        if (entry.release_number == 32'hffff_ffff) begin
          fail($sformatf("request for segment %h labelled epoch %0d, neither outstanding nor open (%0d)",
                         segment, epoch, open_epoch()));
        end
      end
      entry.id = next_request;
      entry.segment = segment;
      entry.banks = banks;
      entry.epoch = epoch;
      entry.issue_cycle = now;
      issued[entry.id] = entry;
      next_request++;
      requests_issued++;
      last_request_cycle = now;
      foreach (outstanding[index]) begin
        if (outstanding[index].first_request_cycle < 0) begin
          outstanding[index].first_request_cycle = now;
        end
        outstanding[index].last_request_cycle = now;
        outstanding[index].requests++;
        for (int bank = 0; bank < 4; bank++) begin
          if (banks[bank]) begin
            if (outstanding[index].requested.exists(pair_key(segment, bank))) begin
              outstanding[index].repeats++;
            end
            outstanding[index].requested[pair_key(segment, bank)] = 1'b1;
          end
        end
      end
      return entry.id;
    endfunction

    // Hold a scope release, measured alone, to its bound of D + 40 cycles and requests
    // Every pair dirty at its acceptance must also be requested while it is outstanding.
    function void check_scope_bound(l2re_release entry, string what);
      longint span;
      span = entry.last_request_cycle - entry.accept_cycle;
      if (entry.requests > entry.dirty_pairs + 40) begin
        fail($sformatf("%s: %0d requests for %0d dirty pairs, limit D + 40", what, entry.requests,
                       entry.dirty_pairs));
      end
      if (entry.requests > 0 && span > entry.dirty_pairs + 40) begin
        fail($sformatf("%s: last request %0d cycles after the release for %0d dirty pairs, limit D + 40", what,
                       span, entry.dirty_pairs));
      end
      check_requested(entry, what);
    endfunction

    // Check that every pair dirty at the release was requested while it was outstanding
    function void check_requested(l2re_release entry, string what);
      int missing = 0;
      foreach (entry.dirty_at_accept[key]) begin
        if (!entry.requested.exists(key)) begin
          if (missing < 4) begin
            $display("  not requested: %s", key_text(key));
          end
          missing++;
        end
      end
      if (missing > 0) begin
        fail($sformatf("%s: %0d of %0d pairs dirty at the release never requested", what, missing,
                       entry.dirty_pairs));
      end
    endfunction

    // Hold at most 255 credits, as the counter does
    function void credit();
      if (credits < 255) begin
        credits++;
      end
    endfunction

    // A done covers every pair of its request that was stored before the request left
    function void done(int id);
      l2re_request entry;
      longint unsigned key;
      if (!issued.exists(id)) begin
        fail($sformatf("bench sent a done for unknown request %0d", id));
        return;
      end
      entry = issued[id];
      issued.delete(id);
      for (int bank = 0; bank < 4; bank++) begin
        if (entry.banks[bank]) begin
          key = pair_key(entry.segment, bank);
          if (last_store.exists(key) && last_store[key] < entry.issue_cycle) begin
            dirty.delete(key);
          end
          foreach (outstanding[index]) begin
            if (outstanding[index].number >= entry.release_number &&
                outstanding[index].snapshot.exists(key) &&
                outstanding[index].snapshot[key] < entry.issue_cycle) begin
              outstanding[index].snapshot.delete(key);
            end
          end
        end
      end
    endfunction

    // Check the first cycle of cmp_valid for the oldest release
    function void completion_valid(logic [REL_TAG_W-1:0] tag);
      l2re_release head;
      int shown = 0;
      if (outstanding.size() == 0) begin
        fail($sformatf("cmp_valid (tag %0d) with no release outstanding", tag));
        return;
      end
      head = outstanding[0];
      if (head.valid_cycle >= 0) begin
        return;
      end
      head.valid_cycle = now;
      head.issued_before_valid = requests_issued;
      if (tag != head.tag) begin
        fail($sformatf("completion tag %0d, expected %0d of release %0d (command order)",
                       tag, head.tag, head.number));
      end
      foreach (issued[id]) begin
        if (issued[id].release_number == head.number) begin
          fail($sformatf("release %0d completes while its request for segment %h (cycle %0d) is not done",
                         head.number, issued[id].segment, issued[id].issue_cycle));
          break;
        end
      end
      if (head.snapshot.num() != 0) begin
        fail($sformatf("release %0d (tag %0d, op %0d, accepted at %0d) completes with %0d of %0d pairs not written back",
                       head.number, head.tag, head.op, head.accept_cycle, head.snapshot.num(), head.dirty_pairs));
        foreach (head.snapshot[key]) begin
          if (shown < 4) begin
            $display("  not covered: %s, stored at cycle %0d", key_text(key), head.snapshot[key]);
          end
          shown++;
        end
      end
    endfunction

    function void completion_taken();
      if (outstanding.size() == 0) begin
        return;
      end
      void'(outstanding.pop_front());
      releases_completed++;
    endfunction

    function int dirty_count();
      return dirty.num();
    endfunction

  endclass

  // Model the tag pipeline side of the writeback link
  class l2re_link_model;
    longint now = 0;
    int depth = 32;
    int free_slots = 0;
    int credit_budget = -1;
    int credit_percent = 100;
    bit credit_hold = '0;
    int done_min = 2;
    int done_max = 8;
    bit done_random_order = '0;
    bit done_hold = '0;

    int pending_id [$];
    logic [EPOCH_W-1:0] pending_epoch [$];
    longint pending_due [$];

    function void set_depth(int slots);
      free_slots += slots - depth;
      depth = slots;
    endfunction

    function void reset();
      free_slots = depth;
      pending_id.delete();
      pending_epoch.delete();
      pending_due.delete();
    endfunction

    function void add(int id, logic [EPOCH_W-1:0] epoch);
      pending_id.push_back(id);
      pending_epoch.push_back(epoch);
      pending_due.push_back(now + $urandom_range(done_max, done_min));
    endfunction


    // Choose this cycle's credit and done, with done_id -1 for none
    function void step(bit link_up, output bit credit, output bit done,
                       output logic [EPOCH_W-1:0] epoch, output int done_id);
      int index = 0;
      credit = 1'b0;
      done = 1'b0;
      epoch = '0;
      done_id = -1;
      if (!link_up) begin
        return;
      end
      if (!credit_hold && free_slots > 0 && credit_budget != 0 &&
          $urandom_range(99) < credit_percent) begin
        credit = 1'b1;
        free_slots--;
        if (credit_budget > 0) begin
          credit_budget--;
        end
      end
      if (pending_id.size() > 0 && !done_hold) begin
        index = done_random_order ? $urandom_range(pending_id.size() - 1) : 0;
        if (pending_due[index] <= now) begin
          done = 1'b1;
          epoch = pending_epoch[index];
          done_id = pending_id[index];
          pending_id.delete(index);
          pending_epoch.delete(index);
          pending_due.delete(index);
          free_slots++;
        end
      end
    endfunction
  endclass

endpackage
