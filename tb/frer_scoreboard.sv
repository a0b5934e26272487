`timescale 1ns / 1ps

package frer_sb_pkg;

  import frer_pkg::*;
  import frer_model_pkg::*;
  import frer_stim_pkg::*;

  localparam int SLOTS = 32;              // key buffer slots per port
  localparam int LATENCY_BOUND = 40;      // core cycles, commit to descriptor
  localparam longint COMMIT_EDGES = 11;       // port edges from the end byte to the commit

  typedef enum int {F_OPEN, F_PENDING, F_COMMITTED, F_DROPPED} frame_state_e;

  class frame_rec;
    int           port = 0;
    int           serial = 0;
    logic [5:0]   number = '0;
    bytes_t       data;
    logic [255:0] record = '0;
    frame_state_e state = F_OPEN;
    string        reason;
    longint       commit_edge = 0;
    realtime      t_commit = 0.0;
    longint       core_commit = 0;  // core edges seen at the commit
    int           commit_index = 0;  // commits of all ports before this one
    bit           may_refuse = 0;  // the port's buffer can be full
    bit           must_refuse = 0;  // start byte within eleven cycles of an end byte
    frame_rec     waiting [$];            // committed frames of the port without a descriptor at the start byte
    bit           after_restart = 0;
    int           same_ahead = 0;
    int           other_ahead = 0;
    longint       shows_at_commit = 0;
    rx_job        job;
  endclass

  // INSTALL or REMOVE between its last request word and its response
  class change_rec;
    int           handle = 0;
    bit           install = 0;
    logic [31:0]  words [$];
    bit           applied = 0;
    logic [31:0]  response [$];
    // the entry before the change, for decisions that left their slot earlier
    // but show after the response
    bit           window = 0;
    int           after_answer = 0;
    logic [255:0] old_entry = '0;
    bit           old_valid = 0;
    logic [63:0]  old_state = '0;
    logic [63:0]  old_counts = '0;
  endclass

  // READ_STREAM: every state the stream passes through until the answer is placed
  class read_rec;
    longint      serial = 0;
    int          handle = 0;
    logic [63:0] counters [$];
    logic [63:0] states [$];
    bit          answered = 0;
    bit          resolved = 0;
    logic [63:0] got_counters = '0;
    logic [63:0] got_state = '0;
    int          decisions_after = 0;
  endclass

  // WRITE_STATE from its last request word until no decision of an earlier slot
  // can still show
  class write_rec;
    longint      serial = 0;
    int          handle = 0;
    logic [63:0] state = '0;
    int          commits_before = 0;  // frames committed by its last word
  endclass

  // One order of the open writes of a handle against its decisions. Only the
  // frames committed before a write's last word may take either side of it.
  typedef struct {
    int          applied;  // open writes of the handle in effect
    logic [63:0] state;
    logic [63:0] counts;
  } branch_t;

  // WRITE_MASK from its last request word until a few decisions after its response
  class mask_rec;
    int           profile = 0;
    logic [255:0] mask = '0;
    logic [255:0] old_mask = '0;
    bit           applied = 0;
    bit           new_seen = 0;
    bit           window = 1;
    bit           answered = 0;
    int           after_answer = 0;
  endclass

  class request_rec;
    longint      serial = 0;
    logic [31:0] words [$];
    logic [31:0] response [$];
    bit          model_check = 1'b1;
    bit          answered = 0;
    change_rec   change;
    read_rec     read;
    write_rec    write;
    mask_rec     mask_change;
    realtime     t_sent = 0.0;
    realtime     t_answered = 0.0;
  endclass

  typedef struct {
    longint  index;
    int      port;
    realtime t_commit;
  } show_t;

  class frer_scoreboard;

    frer_model model;
    int        errors = 0;
    bit        trace = 0;
    int        error_prints = 200;

    // FRAME TRACKING

    frame_rec   frames [4][$];            // in start order, until a later descriptor passes them
    frame_rec   open_frame [4];
    frame_rec   pending [4][$];           // good end byte seen, waiting for the commit edge
    logic [5:0] next_number [4] = '{default: '0};
    longint     last_eof_edge [4] = '{default: 0};
    int         undecided [4] = '{default: 0};  // committed frames without a descriptor
    bit         restart_flag [4] = '{default: 0};
    int         serial = 0;
    realtime    show_times [4][$];
    show_t      recent [$];
    longint     shows = 0;
    longint     last_ready_low = 0;  // last core edge that sampled dsc_ready low

    // RESULTS

    int decisions = 0;
    int lost = 0;
    int spurious = 0;
    int corrupted = 0;
    int refused = 0;
    int refused_port [4] = '{default: 0};
    int hand_checks = 0;
    int hand_mismatches = 0;
    int latency_max = -1;
    int latency_count = 0;
    int latency_max_any = -1;
    int restart_max = -1;
    int restart_last = -1;             // latest first frame after a restart
    longint restart_commit = -1;       // and the core edge of its commit
    int restart_limit = LATENCY_BOUND;
    int restart_count [4] = '{default: 0};
    int committed_count = 0;
    int hits = 0;
    int mask_old = 0;  // decisions in a WRITE_MASK window that used the old mask
    int mask_new = 0;
    int passes = 0;
    int discards = 0;

    // CONFIGURATION

    request_rec requests [$];
    change_rec  changes [$];
    change_rec  windows [$];
    mask_rec    mask_windows [$];
    read_rec    reads [$];
    longint     requests_sent = 0;
    longint     responses = 0;
    bit         timer_mask = 0;
    write_rec   state_writes [$];
    branch_t    branches [HANDLES][$];

    function new();
      model = new();
      foreach (next_number[p]) begin
        next_number[p]   = '0;
        last_eof_edge[p] = -1000;
        undecided[p]     = 0;
        restart_flag[p]  = 1'b0;
        open_frame[p]    = null;
      end
      last_ready_low = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors > error_prints) return;
`ifdef VERILATOR
      // A $error ends a Verilator run at once, so the run goes on with a printed
      // error and is judged by its closing line.
      $display("%%Error: %0.3f ns: %s", $realtime, message);
`else
      $error("%0.3f ns: %s", $realtime, message);
`endif
    endfunction

    function string describe(frame_rec f);
      return $sformatf("port %0d frame %0d serial %0d %s%s", f.port, f.number, f.serial,
                       f.state.name(), f.reason == "" ? "" : {" (", f.reason, ")"});
    endfunction

    function string dsc_text(dsc_t d);
      return $sformatf("port %0d frame %0d hit %0d handle %0d pass %0d tag_op %0d seq %04h",
                       d.port, d.frame, d.hit, d.handle, d.pass, d.tag_op, d.seq);
    endfunction

    function void drop(frame_rec f, string reason);
      if (f.state == F_COMMITTED) undecided[f.port]--;
      f.state  = F_DROPPED;
      f.reason = reason;
      f.waiting.delete();
    endfunction

    function int recent_shows(int port, realtime now);
      while (show_times[port].size() > 0 && now - show_times[port][0] > 30.0)
        void'(show_times[port].pop_front());
      return show_times[port].size();
    endfunction

    // RECEIVE SIDE

    function void commit_due(int port, longint edge_index, realtime now, longint core_edges);
      frame_rec f;
      while (pending[port].size() > 0 && pending[port][0].commit_edge <= edge_index) begin
        f = pending[port].pop_front();
        if (f.state != F_PENDING) continue;
        f.state       = F_COMMITTED;
        f.t_commit    = now;
        f.core_commit = core_edges;
        f.commit_index = committed_count;
        f.same_ahead  = undecided[port];
        f.other_ahead = 0;
        foreach (undecided[q]) if (q != port) f.other_ahead += undecided[q];
        f.shows_at_commit = shows;
        f.after_restart   = restart_flag[port];
        restart_flag[port] = 1'b0;
        undecided[port]++;
        committed_count++;
        if (trace) $display("%0.3f ns: commit port %0d frame %0d at core edge %0d", now, port, f.number, core_edges);
      end
    endfunction

    // One sampled byte; active is 0 while the port's domain is in reset.
    function void rx_edge(int port, longint edge_index, bit active, bit first_edge,
                          bit valid, bit sof, bit eof, bit err, logic [7:0] data,
                          rx_job job, realtime now, longint core_edges);
      frame_rec f;

      commit_due(port, edge_index, now, core_edges);
      if (!valid) return;
      if (first_edge && sof) fail($sformatf("bench: port %0d start byte at the first edge after a reset", port));
      if (!active) return;

      if (sof) begin
        if (open_frame[port] != null) drop(open_frame[port], "cut by a start byte");
        f = new();
        f.port        = port;
        f.serial      = serial++;
        f.number      = next_number[port];
        f.job         = job;
        f.must_refuse = edge_index - last_eof_edge[port] <= COMMIT_EDGES;
        f.may_refuse  = f.must_refuse || undecided[port] + recent_shows(port, now) >= SLOTS;
        for (int i = 0; i < frames[port].size(); i++)
          if (frames[port][i].state == F_COMMITTED) f.waiting.push_back(frames[port][i]);
        next_number[port]++;
        frames[port].push_back(f);
        open_frame[port] = f;
      end

      f = open_frame[port];
      if (f == null) return;
      f.data.push_back(data);
      if (eof) begin
        last_eof_edge[port] = edge_index;
        open_frame[port] = null;
        if (err) begin
          drop(f, "error at its end byte");
        end else if (f.must_refuse) begin
          drop(f, "started within eleven cycles of an end byte");
        end else begin
          f.state       = F_PENDING;
          f.commit_edge = edge_index + COMMIT_EDGES;
          f.record      = frer_model::record(f.data, f.number);
          pending[port].push_back(f);
        end
      end
    endfunction

    function void port_reset(int port);
      if (open_frame[port] != null) drop(open_frame[port], "port reset");
      open_frame[port] = null;
      for (int i = 0; i < pending[port].size(); i++)
        if (pending[port][i].state == F_PENDING) drop(pending[port][i], "reset before its commit");
      pending[port].delete();
      next_number[port]   = '0;
      last_eof_edge[port] = -1000;
    endfunction

    function void core_reset();
      foreach (frames[p]) begin
        port_reset(p);
        for (int i = 0; i < frames[p].size(); i++) if (frames[p][i].state != F_DROPPED) drop(frames[p][i], "core reset");
        frames[p].delete();
        undecided[p] = 0;
        show_times[p].delete();
        restart_flag[p] = 1'b0;
      end
      recent.delete();
      model = new();
      foreach (requests[i]) requests[i].answered = 1'b1;
      requests.delete();
      changes.delete();
      windows.delete();
      mask_windows.delete();
      reads.delete();
      state_writes.delete();
      foreach (branches[h]) branches[h].delete();
    endfunction

    function int outstanding();
      int count = 0;
      foreach (undecided[p]) count += undecided[p];
      foreach (pending[p]) for (int i = 0; i < pending[p].size(); i++) if (pending[p][i].state == F_PENDING) count++;
      return count;
    endfunction

    // STATE WRITES

    function void open_writes(int handle, output write_rec list [$]);
      list = {};
      foreach (state_writes[i]) if (state_writes[i].handle == handle) list.push_back(state_writes[i]);
    endfunction

    function void keep_branch(int handle, branch_t b);
      foreach (branches[handle][i])
        if (branches[handle][i].applied == b.applied && branches[handle][i].state === b.state &&
            branches[handle][i].counts === b.counts) return;
      branches[handle].push_back(b);
    endfunction

    // The model holds the first order, which reads, changes and the bench use.
    function void show_branch(int handle);
      if (branches[handle].size() == 0) return;
      model.states[handle] = branches[handle][0].state;
      model.counts[handle] = branches[handle][0].counts;
    endfunction

    // Writes in effect in every order are closed, and a handle left with one
    // order and no open write needs no branches.
    function void retire(int handle);
      write_rec list [$];
      write_rec keep [$];
      int       done = HANDLES;
      int       seen = 0;

      open_writes(handle, list);
      foreach (branches[handle][i]) if (branches[handle][i].applied < done) done = branches[handle][i].applied;
      foreach (state_writes[i]) begin
        if (state_writes[i].handle == handle && seen < done) begin
          seen++;
          continue;
        end
        keep.push_back(state_writes[i]);
      end
      state_writes = keep;
      for (int i = 0; i < branches[handle].size(); i++) branches[handle][i].applied -= seen;
      if (branches[handle].size() == 1 && seen == list.size()) branches[handle].delete();
    endfunction

    // at least the first count open writes of the handle in effect
    function void advance(int handle, int count);
      write_rec list [$];
      branch_t  old [$];
      branch_t  b;

      open_writes(handle, list);
      if (count > list.size()) count = list.size();
      old = branches[handle];
      branches[handle].delete();
      foreach (old[i]) begin
        b = old[i];
        if (b.applied < count) begin
          b.state   = list[count - 1].state;
          b.applied = count;
        end
        keep_branch(handle, b);
      end
      show_branch(handle);
      retire(handle);
    endfunction

    // An INSTALL or REMOVE of the handle comes after its earlier writes.
    function void close_writes(int handle);
      advance(handle, HANDLES);
      show_branch(handle);
      branches[handle].delete();
    endfunction

    // A frame committed after a write's last word is decided after the write,
    // and its descriptor leaves after every one of an earlier slot.
    function void order_before(frame_rec f);
      write_rec all [$] = state_writes;
      write_rec list [$];
      bit       done [HANDLES];
      int       count;

      foreach (all[i]) begin
        int h = all[i].handle;
        if (done[h]) continue;
        done[h] = 1'b1;
        open_writes(h, list);
        count = 0;
        foreach (list[k]) if (list[k].commits_before <= f.commit_index) count = k + 1;
        advance(h, count);
      end
    endfunction

    function bit free_frames_left(int commits_before);
      foreach (frames[p])
        for (int i = 0; i < frames[p].size(); i++)
          if (frames[p][i].state == F_COMMITTED && frames[p][i].commit_index < commits_before) return 1'b1;
      return 1'b0;
    endfunction

    // A write is in effect once no frame committed before its last word waits.
    function void settle_writes();
      write_rec all [$] = state_writes;
      write_rec list [$];
      foreach (all[i]) begin
        if (free_frames_left(all[i].commits_before)) continue;
        open_writes(all[i].handle, list);
        foreach (list[k]) if (list[k] == all[i]) advance(all[i].handle, k + 1);
      end
    endfunction

    // Each order of the open writes that gives the descriptor seen is kept. With
    // none, the latest place of every write gives the expected descriptor.
    function dsc_t decide_in_order(int port, logic [255:0] rec, dsc_t got);
      int       h = model.lookup(rec);
      write_rec list [$];
      branch_t  old [$];
      branch_t  first;
      dsc_t     d;
      dsc_t     want;

      if (h < 0 || branches[h].size() == 0) return model.decide(2'(port), rec);
      open_writes(h, list);
      old = branches[h];
      branches[h].delete();
      foreach (old[i])
        for (int j = old[i].applied; j <= list.size(); j++) begin
          model.states[h] = j > old[i].applied ? list[j - 1].state : old[i].state;
          model.counts[h] = old[i].counts;
          d = model.decide(2'(port), rec);
          if (i == 0 && j == old[0].applied) begin
            want  = d;
            first = '{j, model.states[h], model.counts[h]};
          end
          if (d === got) keep_branch(h, '{j, model.states[h], model.counts[h]});
        end
      if (branches[h].size() == 0) branches[h].push_back(first);
      else want = got;
      show_branch(h);
      retire(h);
      return want;
    endfunction

    // The sweep ages every order alike.
    function void tick();
      model.tick();
      foreach (branches[h]) begin
        for (int i = 0; i < branches[h].size(); i++) begin
          model.states[h] = branches[h][i].state;
          model.counts[h] = branches[h][i].counts;
          model.tick_handle(h);
          branches[h][i].state  = model.states[h];
          branches[h][i].counts = model.counts[h];
        end
        show_branch(h);
      end
    endfunction

    // DECISIONS

    function dsc_t miss(int port, logic [255:0] rec);
      dsc_t d = '0;
      d.port  = 2'(port);
      d.frame = rec[255:250];
      d.pass  = 1'b1;
      d.seq   = rec[249] ? rec[248:233] : 16'h0;
      return d;
    endfunction

    // At its response a change is applied, but up to a queue of decisions taken
    // before it may still show; they may hit the old entry with the old words.
    function void apply_change(change_rec c, bit at_response);
      int h = c.handle;
      close_writes(h);
      c.old_entry  = model.entries[h];
      c.old_valid  = model.valid[h];
      c.old_state  = model.states[h];
      c.old_counts = model.counts[h];
      model.execute(c.words, c.response);
      c.applied = 1'b1;
      if (at_response) begin
        c.window = 1'b1;
        windows.push_back(c);
      end
      snapshot(h);
    endfunction

    function void swap_old(change_rec c);
      int           h = c.handle;
      logic [255:0] entry = model.entries[h];
      bit           valid = model.valid[h];
      logic [63:0]  state = model.states[h];
      logic [63:0]  counts = model.counts[h];
      model.entries[h] = c.old_entry;
      model.valid[h]   = c.old_valid;
      model.states[h]  = c.old_state;
      model.counts[h]  = c.old_counts;
      c.old_entry  = entry;
      c.old_valid  = valid;
      c.old_state  = state;
      c.old_counts = counts;
    endfunction

    function int old_lookup(change_rec c, logic [255:0] rec);
      int look;
      swap_old(c);
      look = model.lookup(rec);
      swap_old(c);
      return look;
    endfunction

    function dsc_t old_decide(change_rec c, int port, logic [255:0] rec);
      dsc_t d;
      swap_old(c);
      d = model.decide(2'(port), rec);
      swap_old(c);
      return d;
    endfunction

    // A key is masked with all old or all new masks of a profile, and once one key
    // has seen the new mask every later key does.
    function bit old_mask_decision(int port, logic [255:0] rec, dsc_t got, output dsc_t want);
      mask_rec      open [$];
      logic [255:0] keep;
      int           now_look;
      int           alt_look;
      int           got_look = got.hit ? int'(got.handle) : -1;

      foreach (mask_windows[i]) begin
        mask_rec m = mask_windows[i];
        if (!m.window) continue;
        keep = model.masks[m.profile];
        now_look = model.lookup(rec);
        model.masks[m.profile] = m.applied ? m.old_mask : m.mask;
        alt_look = model.lookup(rec);
        model.masks[m.profile] = keep;
        if (now_look == alt_look) continue;
        if (got_look == (m.applied ? now_look : alt_look)) mask_new++;
        else if (got_look == (m.applied ? alt_look : now_look)) mask_old++;
        if (got_look == alt_look && !m.applied) begin
          model.masks[m.profile] = m.mask;
          m.applied  = 1'b1;
          m.new_seen = 1'b1;
        end else if (got_look == alt_look && !m.new_seen) begin
          model.masks[m.profile] = m.old_mask;
          want = model.decide(2'(port), rec);
          model.masks[m.profile] = keep;
          return 1'b1;
        end else if (got_look == now_look && m.applied) begin
          m.new_seen = 1'b1;
        end
      end
      foreach (mask_windows[i]) if (mask_windows[i].window) open.push_back(mask_windows[i]);
      mask_windows = open;
      return 1'b0;
    endfunction

    // While an INSTALL or REMOVE of h is under way, a frame that hit the old entry
    // may also miss, and the new entry counts from its first hit.
    function dsc_t expected(int port, logic [255:0] rec, dsc_t got);
      int        look;
      int        old;
      change_rec open [$];
      dsc_t      want;

      if (old_mask_decision(port, rec, got, want)) return want;

      foreach (windows[i]) begin
        change_rec c = windows[i];
        if (!c.window) continue;
        old  = old_lookup(c, rec);
        look = model.lookup(rec);
        if (got.hit && int'(got.handle) == c.handle) begin
          if (old == c.handle && look != c.handle) return old_decide(c, port, rec);
          if (look == c.handle) c.window = 1'b0;
        end
        if (c.window && !got.hit && (old == c.handle || look == c.handle)) return miss(port, rec);
      end
      foreach (windows[i]) if (windows[i].window) open.push_back(windows[i]);
      windows = open;

      if (changes.size() == 0) return decide_in_order(port, rec, got);
      look = model.lookup(rec);
      if (got.hit)
        foreach (changes[i])
          if (!changes[i].applied && changes[i].install && changes[i].handle == int'(got.handle) &&
              look != int'(got.handle))
            apply_change(changes[i], 1'b0);
      look = model.lookup(rec);
      if (!got.hit && look >= 0)
        foreach (changes[i])
          if (!changes[i].applied && changes[i].handle == look) return miss(port, rec);
      return decide_in_order(port, rec, got);
    endfunction

    function void hand_check(frame_rec f, dsc_t d);
      rx_job j = f.job;
      bit    bad = 1'b0;
      if (j == null) return;
      if (j.expect_hit < 0 && j.expect_handle < 0 && j.expect_pass < 0 && j.expect_tag_op < 0 &&
          j.expect_seq < 0) return;
      hand_checks++;
      if (j.expect_hit >= 0 && int'(d.hit) != j.expect_hit) bad = 1'b1;
      if (j.expect_handle >= 0 && int'(d.handle) != j.expect_handle) bad = 1'b1;
      if (j.expect_pass >= 0 && int'(d.pass) != j.expect_pass) bad = 1'b1;
      if (j.expect_tag_op >= 0 && int'(d.tag_op) != j.expect_tag_op) bad = 1'b1;
      if (j.expect_seq >= 0 && int'(d.seq) != j.expect_seq) bad = 1'b1;
      if (bad) begin
        hand_mismatches++;
        fail($sformatf("%s: descriptor %s, expected hit %0d handle %0d pass %0d tag_op %0d seq %04h",
                       j.label, dsc_text(d), j.expect_hit, j.expect_handle, j.expect_pass,
                       j.expect_tag_op, j.expect_seq));
      end
    endfunction

    function void descriptor(dsc_t d, realtime now, longint show_edge);
      int       port = int'(d.port);
      int       index = -1;
      int       latency;
      int       later = 0;
      int       ahead;
      bit       ready_ok;
      frame_rec f;
      dsc_t     want;
      string    what;
      show_t    entry;

      shows++;
      decisions++;
      if (trace) $display("%0.3f ns: descriptor %s, set at core edge %0d", now, dsc_text(d), show_edge);
      foreach (windows[i])
        if (++windows[i].after_answer > DSC_DEPTH + 2) windows[i].window = 1'b0;
      foreach (mask_windows[i])
        if (mask_windows[i].answered) begin
          mask_windows[i].after_answer++;
          if (mask_windows[i].after_answer > DSC_DEPTH + 2) mask_windows[i].window = 1'b0;
        end
      show_times[port].push_back(now);
      foreach (reads[i]) if (reads[i].answered) reads[i].decisions_after++;

      for (int i = 0; i < frames[port].size(); i++)
        if (frames[port][i].state == F_COMMITTED && frames[port][i].number == d.frame) begin
          index = i;
          break;
        end
      if (index < 0) begin
        spurious++;
        what = "no such frame";
        for (int i = 0; i < frames[port].size(); i++)
          if (frames[port][i].number == d.frame) begin
            what = describe(frames[port][i]);
            break;
          end
        fail($sformatf("spurious descriptor %s: %s", dsc_text(d), what));
        expire_reads();
        return;
      end

      for (int i = 0; i < index; i++) begin
        f = frames[port][i];
        if (f.state != F_COMMITTED) continue;
        undecided[port]--;
        f.state = F_DROPPED;
        f.reason = "refused";
        f.waiting.delete();
        if (f.may_refuse) begin
          refused++;
          refused_port[port]++;
        end else begin
          lost++;
          fail($sformatf("lost decision: %s, committed at %0.3f ns, skipped by frame %0d",
                         describe(f), f.t_commit, d.frame));
        end
      end
      f = frames[port][index];
      frames[port] = frames[port][index + 1 : $];
      undecided[port]--;
      f.state = F_DROPPED;
      f.reason = "decided";

      // Admitted keys ahead of it that were still undecided at its start byte: at most
      // DSC_DEPTH + 1 of them can have left the buffer, so more than SLOTS + that
      // means it was admitted with no free slot.
      ahead = 0;
      foreach (f.waiting[i]) if (f.waiting[i].reason == "decided") ahead++;
      if (ahead >= SLOTS + DSC_DEPTH + 2)
        fail($sformatf("%s admitted with %0d admitted keys of its port undecided", describe(f), ahead));
      f.waiting.delete();

      order_before(f);
      want = expected(port, f.record, d);
      if (want !== d) begin
        corrupted++;
        fail($sformatf("corrupted decision: got %s, expected %s (frame serial %0d)",
                       dsc_text(d), dsc_text(want), f.serial));
      end
      if (want.hit) snapshot(int'(want.handle));
      if (d.hit) hits++;
      if (d.pass) passes++;
      else discards++;
      hand_check(f, d);

      // latency from the commit edge
      latency = int'(show_edge - f.core_commit);
      if (latency > latency_max_any) latency_max_any = latency;
      ready_ok = last_ready_low <= f.core_commit;
      foreach (recent[i])
        if (recent[i].index >= f.shows_at_commit && recent[i].port != port &&
            recent[i].t_commit >= f.t_commit) later++;
      if (ready_ok && f.same_ahead == 0 && f.other_ahead + later <= 1) begin
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("latency %0d cycles without contention: %s, committed at %0.3f ns, %0d keys of other ports undecided then, %0d committed with it or later and decided first",
                         latency, describe(f), f.t_commit, f.other_ahead, later));
      end
      if (f.after_restart && ready_ok && f.same_ahead == 0) begin
        restart_count[port]++;
        restart_last = latency;
        restart_commit = f.core_commit;
        if (latency > restart_max) restart_max = latency;
        if (latency > restart_limit)
          fail($sformatf("first frame after a restart took %0d cycles: %s, committed at %0.3f ns, %0d keys of other ports undecided then, %0d committed with it or later and decided first",
                         latency, describe(f), f.t_commit, f.other_ahead, later));
      end

      entry.index = shows;
      entry.port = port;
      entry.t_commit = f.t_commit;
      recent.push_back(entry);
      if (recent.size() > 256) void'(recent.pop_front());
      settle_writes();
      expire_reads();
    endfunction

    // CONFIGURATION

    function bit well_formed(logic [31:0] words[$]);
      int count;
      case (words[0][31:24])
        8'h01:   count = 8;
        8'h02:   count = 12;
        8'h03:   count = 0;
        8'h04:   count = 2;
        8'h05:   count = 0;
        8'h06:   count = 1;
        8'h07:   count = 0;
        default: return 1'b0;
      endcase
      return words.size() == count + 1;
    endfunction

    function bit read_matches(read_rec r, logic [63:0] counters, logic [63:0] state);
      logic [63:0] mask = timer_mask ? ~(64'hFF << 49) : '1;
      return counters == r.got_counters && (state & mask) == (r.got_state & mask);
    endfunction

    // A read sees every write requested ahead of it and none behind it.
    function void record_read(read_rec r);
      write_rec    list [$];
      logic [63:0] counters;
      logic [63:0] state;
      int          ahead = 0;

      if (branches[r.handle].size() == 0) begin
        model.read_stream(r.handle, counters, state);
        r.counters.push_back(counters);
        r.states.push_back(state);
        if (r.answered && read_matches(r, counters, state)) r.resolved = 1'b1;
        return;
      end
      open_writes(r.handle, list);
      foreach (list[k]) if (list[k].serial < r.serial) ahead = k + 1;
      foreach (branches[r.handle][i]) begin
        if (branches[r.handle][i].applied > ahead) continue;
        counters = branches[r.handle][i].counts;
        state = branches[r.handle][i].applied < ahead ? list[ahead - 1].state : branches[r.handle][i].state;
        r.counters.push_back(counters);
        r.states.push_back(state);
        if (r.answered && read_matches(r, counters, state)) r.resolved = 1'b1;
      end
    endfunction

    function void snapshot(int handle);
      foreach (reads[i])
        if (reads[i].handle == handle && !reads[i].resolved) record_read(reads[i]);
      prune_reads();
    endfunction

    function void prune_reads();
      read_rec keep [$];
      foreach (reads[i]) if (!reads[i].resolved) keep.push_back(reads[i]);
      reads = keep;
    endfunction

    // An answer that no decision order explains stays open until every decision
    // that could have come ahead of it has left the queue.
    function void expire_reads();
      foreach (reads[i]) begin
        if (!reads[i].answered || reads[i].resolved) continue;
        if (reads[i].decisions_after > DSC_DEPTH + 4) begin
          fail($sformatf("READ_STREAM of %0d gave counters %016h state %016h, which no decision order gives (last model value %016h %016h)",
                         reads[i].handle, reads[i].got_counters, reads[i].got_state,
                         reads[i].counters[$], reads[i].states[$]));
          reads[i].resolved = 1'b1;
        end
      end
      prune_reads();
    endfunction

    function request_rec request_sent(logic [31:0] words[$], bit model_check, realtime now);
      request_rec  r = new();
      logic [7:0]  opcode = words[0][31:24];
      int          index = int'(words[0][15:8]);

      r.serial      = requests_sent++;
      r.words       = words;
      r.model_check = model_check;
      r.t_sent      = now;
      if (model_check && well_formed(words)) begin
        if (opcode == OP_INSTALL || opcode == OP_REMOVE) begin
          r.change = new();
          r.change.handle  = index;
          r.change.install = opcode == OP_INSTALL;
          r.change.words   = words;
          changes.push_back(r.change);
        end
        if (opcode == OP_WRITE_MASK && index < P) begin
          r.mask_change = new();
          r.mask_change.profile  = index;
          r.mask_change.old_mask = model.masks[index];
          for (int i = 0; i < 8; i++) r.mask_change.mask[32*i +: 32] = words[1 + i];
          mask_windows.push_back(r.mask_change);
        end
        if (opcode == OP_READ_STREAM) begin
          r.read = new();
          r.read.serial = r.serial;
          r.read.handle = index;
          record_read(r.read);
          reads.push_back(r.read);
        end
        if (opcode == OP_WRITE_STATE) begin
          r.write = new();
          r.write.serial = r.serial;
          r.write.handle = index;
          r.write.state = {words[2], words[1]};
          r.write.commits_before = committed_count;
          if (branches[index].size() == 0)
            branches[index].push_back('{0, model.states[index], model.counts[index]});
          state_writes.push_back(r.write);
          settle_writes();
        end
      end
      requests.push_back(r);
      return r;
    endfunction

    function void compare_words(string what, logic [31:0] got[$], logic [31:0] want[$]);
      string text = "";
      bit    bad = got.size() != want.size();
      foreach (want[i]) if (i < got.size() && got[i] !== want[i]) bad = 1'b1;
      if (!bad) return;
      foreach (got[i]) text = {text, $sformatf(" %08h", got[i])};
      text = {text, " expected"};
      foreach (want[i]) text = {text, $sformatf(" %08h", want[i])};
      fail($sformatf("%s response:%s", what, text));
    endfunction

    function void response(logic [31:0] words[$], realtime now);
      request_rec  r;
      logic [31:0] want [$];
      change_rec   keep [$];

      if (requests.size() == 0) begin
        fail($sformatf("configuration response %08h without a request", words[0]));
        return;
      end
      r = requests.pop_front();
      r.response   = words;
      r.answered   = 1'b1;
      r.t_answered = now;
      responses++;

      if (words[0][31:8] !== r.words[0][31:8])
        fail($sformatf("response header %08h for request %08h", words[0], r.words[0]));

      if (r.change != null) begin
        if (!r.change.applied) apply_change(r.change, 1'b1);
        foreach (changes[i]) if (changes[i] != r.change) keep.push_back(changes[i]);
        changes = keep;
        compare_words("INSTALL or REMOVE", words, r.change.response);
      end else if (r.read != null) begin
        if (words.size() != 5 || words[0][7:0] != 8'h00) begin
          compare_words("READ_STREAM", words, '{{r.words[0][31:8], 8'h00}, 32'h0, 32'h0, 32'h0, 32'h0});
          r.read.resolved = 1'b1;
        end else begin
          r.read.answered     = 1'b1;
          r.read.got_counters = {words[2], words[1]};
          r.read.got_state    = {words[4], words[3]};
          foreach (r.read.counters[i])
            if (read_matches(r.read, r.read.counters[i], r.read.states[i])) r.read.resolved = 1'b1;
        end
        prune_reads();
      end else if (r.write != null) begin
        compare_words("WRITE_STATE", words, '{{r.words[0][31:8], STATUS_DONE}});
        settle_writes();
        snapshot(r.write.handle);
      end else if (r.model_check) begin
        model.execute(r.words, want);
        compare_words($sformatf("request %08h", r.words[0]), words, want);
        if (r.mask_change != null) begin
          r.mask_change.applied  = 1'b1;
          r.mask_change.answered = 1'b1;
        end
      end
    endfunction

    function void finish();
      foreach (frames[p]) begin
        for (int i = 0; i < frames[p].size(); i++) begin
          if (frames[p][i].state != F_COMMITTED) continue;
          if (frames[p][i].may_refuse) begin
            refused++;
            refused_port[p]++;
          end else begin
            lost++;
            fail($sformatf("lost decision: %s, committed at %0.3f ns, never decided",
                           describe(frames[p][i]), frames[p][i].t_commit));
          end
        end
      end
      if (requests.size() > 0)
        fail($sformatf("%0d configuration requests without a response", requests.size()));
      foreach (reads[i])
        if (!reads[i].resolved)
          fail($sformatf("READ_STREAM of %0d gave counters %016h state %016h, never the model's (last %016h %016h)",
                         reads[i].handle, reads[i].got_counters, reads[i].got_state,
                         reads[i].counters[$], reads[i].states[$]));
    endfunction

  endclass

endpackage
