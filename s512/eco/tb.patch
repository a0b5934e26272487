diff -ruN a/tb/frer_scoreboard.sv b/tb/frer_scoreboard.sv
--- a/tb/frer_scoreboard.sv	2026-12-27 13:59:27.619955518 +0000
+++ b/tb/frer_scoreboard.sv	2026-12-27 13:59:51.476305366 +0000
@@ -12,6 +12,26 @@
 
   typedef enum int {F_OPEN, F_PENDING, F_COMMITTED, F_DROPPED} frame_state_e;
 
+  // KEY BUFFER SEPARATION
+  // Counts of the monitors bound to each key buffer macro (kbuf_monitor),
+  // which the bench reads at its end.
+  localparam real KBUF_SEPARATION = 8.0;  // ns, one port period
+  bit     kbuf_monitor_bound = 1'b0;  // a monitor is bound (tests/s512/kbuf_monitor.sv)
+  longint kbuf_reads = 0;
+  longint kbuf_writes = 0;
+  int     kbuf_faults = 0;
+  real    kbuf_closest = 1.0e9;           // ns from a read back to the last write of its address
+
+  function automatic void kbuf_fail(string message);
+    kbuf_faults++;
+    if (kbuf_faults > 50) return;
+`ifdef VERILATOR
+    $display("%%Error: %0.3f ns: %s", $realtime, message);
+`else
+    $error("%0.3f ns: %s", $realtime, message);
+`endif
+  endfunction
+
   class frame_rec;
     int           port = 0;
     int           serial = 0;
diff -ruN a/tb/frer_tb.sv b/tb/frer_tb.sv
--- a/tb/frer_tb.sv	2026-12-27 13:59:27.620564058 +0000
+++ b/tb/frer_tb.sv	2026-12-27 13:59:51.478245038 +0000
@@ -4401,6 +4401,854 @@
     read_all_streams();
   endtask
 
+  // EARLY FETCH OF THE RESTART KEY
+
+  // Release 1.7 reads a restarted port's first key from its key buffer while
+  // the port still writes it. The runs below place every edge of the ports
+  // that they use, so that the interface document's rules tell which restart
+  // key is fetched early, and hold each decided key to the bound that the
+  // keys decided ahead of it give. None of it looks inside the block.
+  localparam int EARLY_F = 23;          // restart key fetched early, nothing ahead
+  localparam int LATE_F = 30;           // restart key fetched after its commit
+  localparam int LATE_F_LEAST = 29;     // and no sooner once its early fetch gave up
+  localparam int EARLY_LEAD = 130;      // core cycles from a plan to its commits
+
+  typedef enum int {KEY_EARLY, KEY_LATE, KEY_GIVEN_UP} key_class_e;
+
+  typedef struct {
+    int         port;
+    longint     commit;
+    key_class_e kind;
+  } early_key_t;
+
+  early_key_t early_keys [$];           // restart keys of the case and how they must be fetched
+
+  typedef enum int {X_RUN, X_RESUME, X_RELEASE, X_RESET} early_step_e;
+
+  typedef struct {
+    realtime     at;
+    early_step_e kind;
+    int          port;
+    rx_job       job;
+    int          halt;                  // the clock stops after this many more edges, -1 for none
+  } early_step_t;
+
+  function automatic early_step_t early_step(realtime at, early_step_e kind, int port, rx_job job = null,
+                                             int halt = -1);
+    early_step_t step;
+    step.at   = at;
+    step.kind = kind;
+    step.port = port;
+    step.job  = job;
+    step.halt = halt;
+    return step;
+  endfunction
+
+  function automatic void expect_key(int port, longint commit, key_class_e kind);
+    early_key_t key;
+    key.port   = port;
+    key.commit = commit;
+    key.kind   = kind;
+    early_keys.push_back(key);
+  endfunction
+
+  function automatic key_class_e key_class(int port, longint commit);
+    foreach (early_keys[i])
+      if (early_keys[i].port == port && early_keys[i].commit == commit) return early_keys[i].kind;
+    return KEY_LATE;
+  endfunction
+
+  function automatic string class_text(key_class_e kind);
+    case (kind)
+      KEY_EARLY:    return "fetched early";
+      KEY_GIVEN_UP: return "whose early fetch gave up";
+      default:      return "fetched after its commit";
+    endcase
+  endfunction
+
+  function automatic realtime early_commit(longint cycle);
+    return core_rise(cycle) + uniform(0.12, 0.88) * core_period;
+  endfunction
+
+  function automatic rx_job tiny_job();
+    rx_job j = new();
+    j.data.push_back(8'(rnd()));
+    j.gap_after = 20;
+    return j;
+  endfunction
+
+  // PLANNED PORTS
+
+  // Port n, stopped, starts its clock and sends `job`, after `reset_edges`
+  // edges in reset and its release when `restarted` is set, so that the key's
+  // commit edge falls at `commit`. With `word` at 0 to 7 the clock stops
+  // after the edge that writes that word of the key, and with `gap` above 0
+  // its next edge comes `gap` after that edge. Returned is the time of the
+  // edge that writes the key's first word.
+  function automatic realtime plan_key(int n, rx_job job, realtime commit, int reset_edges, bit restarted,
+                                       int word, realtime gap, ref early_step_t plan [$]);
+    realtime period = rx_period[n];
+    int      last = reset_edges + job.data.size() + int'(COMMIT_EDGES);
+    int      halt = word >= 0 ? last - 7 + word : -1;
+    realtime run_at = commit - (real'(last) + 0.5) * period;
+
+    if (word >= 0 && word < 7 && gap > 0.0) run_at -= gap - period;
+    plan.push_back(early_step(run_at, X_RUN, n, job, halt));
+    if (restarted) plan.push_back(early_step(run_at + real'(reset_edges) * period, X_RELEASE, n));
+    if (word >= 0 && gap > 0.0)
+      plan.push_back(early_step(run_at + real'(halt) * period + gap, X_RESUME, n));
+    return run_at + (real'(last - 7) + 0.5) * period;
+  endfunction
+
+  // Each step waits for its own time, so that the time that async_point()
+  // takes for a reset never holds up another port's step.
+  int early_steps_left = 0;
+
+  task automatic early_act(early_step_t step);
+    if (step.at > $realtime) #(step.at - $realtime);
+    else if (step.at < $realtime - 0.5)
+      sb.fail($sformatf("bench: port %0d's step planned at %0.3f ns came late", step.port, step.at));
+    case (step.kind)
+      X_RUN, X_RESUME: begin
+        if (rx_run[step.port] || rx_next_rise[step.port] < 1.0e14)
+          sb.fail($sformatf("bench: port %0d's clock still ran at its planned start", step.port));
+        rx_stop_at[step.port] = step.halt >= 0 ? rx_edges[step.port] + 1 + step.halt : -1;
+        rx_run[step.port] = 1'b1;
+        if (step.job != null) jobs[step.port].push_back(step.job);
+      end
+      X_RELEASE: begin
+        async_point();
+        rx_rst_n[step.port] = 1'b1;
+        sb.restart_flag[step.port] = 1'b1;
+        stops[step.port]++;
+        if (step.job != null) jobs[step.port].push_back(step.job);
+      end
+      default: begin
+        async_point();
+        rx_rst_n[step.port] = 1'b0;
+        drv_job[step.port] = null;
+        drv_gap[step.port] = 0;
+      end
+    endcase
+    early_steps_left--;
+  endtask
+
+  task automatic early_run(early_step_t plan [$]);
+    early_steps_left = plan.size();
+    foreach (plan[i]) begin
+      fork
+        automatic early_step_t step = plan[i];
+        early_act(step);
+      join_none
+    end
+    wait (early_steps_left == 0);
+  endtask
+
+  // The port's clock stopped, and its reset asserted with `reset`. A port
+  // that stopped on its own keeps the gap after its last frame, which is
+  // dropped here.
+  task automatic early_hold(int n, bit reset);
+    if (rx_run[n] || rx_clk[n] || rx_next_rise[n] < 1.0e14) stop_clock(n);
+    rx_stop_at[n] = -1;
+    drv_job[n] = null;
+    drv_gap[n] = 0;
+    if (reset && rx_rst_n[n]) begin
+      async_point();
+      rx_rst_n[n] = 1'b0;
+    end
+  endtask
+
+  // A port that an earlier case left in reset comes up and commits one key,
+  // so that its next key is a running key.
+  task automatic early_up(int n);
+    longint r0;
+    if (rx_rst_n[n]) return;
+    rx_stop_at[n] = -1;
+    rx_run[n] = 1'b1;
+    r0 = rx_edges[n];
+    while (rx_edges[n] < r0 + 4) @(posedge core_clk);
+    async_point();
+    rx_rst_n[n] = 1'b1;
+    jobs[n].push_back(short_job(n));
+    collision_idle();
+  endtask
+
+  task automatic early_decided(string what, int port, longint cycle, string key);
+    longint shown;
+    wait_decision(port, cycle, cycle, 400, shown);
+    if (shown < 0)
+      sb.fail($sformatf("%s: port %0d's %s, committed in cycle %0d, was not decided", what, port, key, cycle));
+  endtask
+
+  // KEYS AGAINST THEIR BOUNDS
+
+  // Every key committed since `from` with dsc_ready high, in the order of
+  // its decision. A restart key shows F cycles after its commit or 2P cycles
+  // after the key decided just before it, whichever is later; F is 23 for a
+  // key fetched early and 30 otherwise, and a key whose early fetch gave up
+  // takes no less than 29. A running key with no key of its own port and no
+  // restart key ahead of it after its commit, and at most one key of another
+  // port, shows within 40. One that restart keys overtook shows 2P cycles
+  // after the key before it. A table write adds 2. An early fetch that gave
+  // up is no key.
+  //
+  // Restart keys are also held to their age. A restart key that is not
+  // fetched early and has no older restart key decided ahead of it shows
+  // within 30. The n-th restart key shows within 40 when it commits at least
+  // 8 (n - 2) cycles after the first, and within 40 + 8 (n - 2) of the
+  // first's commit otherwise.
+  int early_judged = 0;
+  int early_order_checked = 0;
+  int early_unbounded = 0;
+  int early_worst [3] = '{default: -1};     // running, restart fetched early, other restart keys
+
+  // RESTART KEYS BY AGE
+  // A port is due once the core sees its commit, 2 or 3 cycles after it, so
+  // restart keys committed one cycle apart may be seen in either order. The
+  // early key waits only for main restart keys seen at least two cycles
+  // before its own commit is seen, so it may pass one committed up to 2 cycles
+  // before it, and must pass one committed with it or after it.
+  function automatic bit may_precede(key_class_e kind, longint commit, key_class_e later_kind, longint later_commit);
+    if (kind == KEY_EARLY && later_kind != KEY_EARLY) return commit - later_commit <= 2;
+    if (kind != KEY_EARLY && later_kind == KEY_EARLY) return commit < later_commit;
+    return commit - later_commit <= 1;
+  endfunction
+
+  task automatic early_judge(string what, longint from);
+    show_t      e;
+    key_class_e kind;
+    longint     previous;
+    longint     bound;
+    int         latency;
+    int         ahead;
+    int         own;
+    bit         restart_ahead;
+    bit         overtaken;
+    string      rule;
+    show_t      r;
+    key_class_e r_kind;
+    int         place;
+    longint     first;
+    int         extra;
+
+    foreach (sb.recent[i]) begin
+      e = sb.recent[i];
+      if (e.commit < from) continue;
+      if (sb.last_ready_low > e.commit) begin
+        early_unbounded++;
+        continue;
+      end
+      previous = i > 0 ? sb.recent[i - 1].show_edge : -1000;
+      latency = int'(e.show_edge - e.commit);
+      early_judged++;
+
+      if (e.restart && !e.restart_unsure) begin
+        kind = key_class(e.port, e.commit);
+        bound = e.commit + (kind == KEY_EARLY ? EARLY_F : LATE_F);
+        if (previous + 2 * P > bound) bound = previous + 2 * P;
+        if (sb.table_write_between(e.commit - 20, e.show_edge)) bound += 2;
+        if (kind == KEY_EARLY) begin
+          if (latency > early_worst[1]) early_worst[1] = latency;
+        end else if (latency > early_worst[2]) early_worst[2] = latency;
+        if (e.show_edge > bound)
+          sb.fail($sformatf("%s: port %0d's restart key committed in cycle %0d, %s, was decided %0d cycles after its commit, over %0d",
+                            what, e.port, e.commit, class_text(kind), latency, int'(bound - e.commit)));
+        if (kind == KEY_GIVEN_UP && latency < LATE_F_LEAST)
+          sb.fail($sformatf("%s: port %0d's restart key committed in cycle %0d, whose early fetch had to give up, was decided %0d cycles after its commit, under %0d",
+                            what, e.port, e.commit, latency, LATE_F_LEAST));
+
+        // order and place among the restart keys decided ahead of it
+        place = 1;
+        first = e.commit;
+        for (int j = 0; j < i; j++) begin
+          r = sb.recent[j];
+          if (!r.restart || r.restart_unsure || r.port == e.port || r.commit < from || r.show_edge <= e.commit)
+            continue;
+          r_kind = key_class(r.port, r.commit);
+          early_order_checked++;
+          if (!may_precede(r_kind, r.commit, kind, e.commit)) begin
+            sb.fail($sformatf("%s: restart keys out of order: port %0d's committed in cycle %0d, %s, was decided ahead of port %0d's committed in cycle %0d, %s",
+                              what, r.port, r.commit, class_text(r_kind), e.port, e.commit, class_text(kind)));
+            continue;
+          end
+          place++;
+          if (r.commit < first) first = r.commit;
+        end
+        extra = sb.table_write_between(e.commit - 20, e.show_edge) ? 2 : 0;
+        if (place == 1 && kind != KEY_EARLY && latency > LATE_F + extra)
+          sb.fail($sformatf("%s: port %0d's restart key committed in cycle %0d, %s, with no older restart key ahead, was decided %0d cycles after its commit, over %0d",
+                            what, e.port, e.commit, class_text(kind), latency, LATE_F + extra));
+        if (place > 1) begin
+          bound = e.commit + LATENCY_BOUND;
+          if (first + LATENCY_BOUND + 2 * P * (place - 2) > bound) bound = first + LATENCY_BOUND + 2 * P * (place - 2);
+          bound += extra;
+          if (e.show_edge > bound)
+            sb.fail($sformatf("%s: port %0d's restart key committed in cycle %0d, %s, restart key %0d after one committed in cycle %0d, was decided %0d cycles after its commit, over %0d",
+                              what, e.port, e.commit, class_text(kind), place, first, latency, int'(bound - e.commit)));
+        end
+        continue;
+      end
+      if (e.restart) continue;
+
+      ahead = 0;
+      own = 0;
+      restart_ahead = 1'b0;
+      overtaken = 1'b0;
+      for (int j = 0; j < i; j++)
+        if (sb.recent[j].show_edge > e.commit) begin
+          if (sb.recent[j].port == e.port) begin
+            own++;
+            continue;
+          end
+          ahead++;
+          if (sb.recent[j].restart) begin
+            restart_ahead = 1'b1;
+            if (sb.recent[j].commit >= e.commit) overtaken = 1'b1;
+          end
+        end
+      if (own > 0) begin
+        early_unbounded++;
+        continue;
+      end
+      if (!restart_ahead && ahead <= 1) begin
+        bound = e.commit + LATENCY_BOUND;
+        rule = $sformatf("with %0d keys of other ports ahead", ahead);
+      end else if (overtaken) begin
+        bound = previous + 2 * P + (sb.table_write_between(previous - 20, e.show_edge) ? 2 : 0);
+        rule = $sformatf("overtaken by restart keys, %0d cycles after the key before it", int'(bound - previous));
+      end else begin
+        early_unbounded++;
+        continue;
+      end
+      if (latency > early_worst[0]) early_worst[0] = latency;
+      if (e.show_edge > bound)
+        sb.fail($sformatf("%s: port %0d's running key committed in cycle %0d, %s, was decided %0d cycles after its commit, over %0d",
+                          what, e.port, e.commit, rule, latency, int'(bound - e.commit)));
+    end
+  endtask
+
+  // AN EARLY FETCH STOPPED, RV-4 FAMILY
+
+  int stop_cases = 0;
+  int stop_given_up = 0;                    // restart keys of port c whose own early fetch gave up
+  bit stop_covered [8][14];
+
+  // Port a restarts, and its clock stops after the edge that writes `word`
+  // of its first key, until the port is reset. Port b commits a running key
+  // and port c its restart key, both in the cycle `offset` from the one in
+  // which the early fetch of port a's key starts. A restart key whose first
+  // word the core sees before that cycle would take the early word
+  // registers itself, so port c then stops for 12 port periods after its
+  // first word: its own early fetch gives up well before port a's starts,
+  // and its key goes as a restart key fetched after its commit. Otherwise
+  // port a's early fetch holds the registers, and port c's key keeps the
+  // bound of a key fetched after its commit.
+  task automatic early_stop_case(string what, int a, int b, int c, int word, int offset);
+    early_step_t plan [$];
+    rx_job       first = short_job(a);
+    rx_job       running = short_job(b);
+    rx_job       restart = short_job(c);
+    realtime     commit;
+    realtime     word_at;
+    longint      start;
+    longint      cycle;
+    longint      seen;
+    longint      from;
+    int          spurious = sb.spurious;
+
+    what = $sformatf("%s, port %0d stopped after word %0d, ports %0d and %0d %0d cycles from its early fetch",
+                     what, a, word, b, c, offset);
+    early_up(b);
+    collision_idle();
+    early_hold(a, 1'b1);
+    early_hold(b, 1'b0);
+    early_hold(c, 1'b1);
+    early_keys.delete();
+    from = core_edges;
+
+    commit = early_commit(core_edges + EARLY_LEAD);
+    word_at = plan_key(a, first, commit, RESET_EDGES, 1'b1, word, 0.0, plan);
+    start = cycle_at(word_at) + 2;
+    if (word == 7) begin
+      first.planned = cycle_at(commit);
+      expect_key(a, first.planned, KEY_EARLY);
+    end
+
+    cycle = start + offset;
+    running.planned = cycle;
+    void'(plan_key(b, running, early_commit(cycle), 0, 1'b0, -1, 0.0, plan));
+    commit = early_commit(cycle);
+    restart.planned = cycle;
+    seen = cycle_at(commit - 7.0 * rx_period[c]) + 2;
+    if (seen < start || (seen == start && c < a)) begin
+      void'(plan_key(c, restart, commit, RESET_EDGES, 1'b1, 0, 12.0 * rx_period[c], plan));
+      expect_key(c, cycle, KEY_GIVEN_UP);
+      stop_given_up++;
+    end else begin
+      void'(plan_key(c, restart, commit, RESET_EDGES, 1'b1, -1, 0.0, plan));
+      expect_key(c, cycle, KEY_LATE);
+    end
+    early_run(plan);
+
+    early_decided(what, b, cycle, "running key");
+    early_decided(what, c, cycle, "restart key");
+    if (word == 7) early_decided(what, a, first.planned, "restart key");
+    wait_cycles(40);
+    early_hold(a, 1'b1);
+    if (sb.spurious != spurious)
+      sb.fail($sformatf("%s: a key of port %0d was decided although it was never committed", what, a));
+    early_judge(what, from);
+    stop_cases++;
+    stop_covered[word][offset + 3] = 1'b1;
+  endtask
+
+  task automatic early_stop_family(string what);
+    int index = 0;
+    foreach (stop_covered[w, o]) stop_covered[w][o] = 1'b0;
+    for (int word = 0; word < 8; word++)
+      for (int offset = -3; offset <= 10; offset++) begin
+        int a = index % 4;
+        int b = (a + 1 + (index / 4) % 3) % 4;
+        int c = (b + 1) % 4 == a ? (b + 2) % 4 : (b + 1) % 4;
+        early_stop_case(what, a, b, c, word, offset);
+        index++;
+      end
+    foreach (stop_covered[w, o])
+      if (!stop_covered[w][o])
+        sb.fail($sformatf("bench: %s: no case stopped after word %0d with the other keys %0d cycles from the early fetch",
+                          what, w, o - 3));
+  endtask
+
+  // A STOP THAT RESUMES WITHOUT A RESET
+
+  int resume_cases = 0;
+  int resume_kinds [3] = '{default: 0};     // by the class of the resumed key
+  int resume_worst = -1;
+  bit resume_seen [8][3];
+
+  // Port a restarts, and its clock stops after the edge that writes `word`
+  // of its first key. Its next edge comes `stood` core cycles later, at
+  // `phase` of a core period, or as close to it as a stop allows, so that
+  // the synchronised count stands `stood` cycles. Three or fewer, two cycles
+  // without a move, are what a running port with a cycle of synchroniser
+  // spread gives, and leave the early fetch running. Five or more make it
+  // give up, also if it counts only the cycles in which it waits, after its
+  // read of the last word; four may do either. With `other` at 0 to 3 that
+  // port commits a running key near the restart key's commit.
+  task automatic early_resume_case(string what, int a, int word, int stood, real phase, int other);
+    early_step_t plan [$];
+    rx_job       first = short_job(a);
+    rx_job       running;
+    realtime     halted;
+    real         fraction;
+    realtime     next;
+    realtime     commit;
+    longint      from;
+    longint      cycle;
+    key_class_e  kind;
+
+    what = $sformatf("%s, port %0d stopped after word %0d, the count standing %0d cycles", what, a, word, stood);
+    if (other >= 0) early_up(other);
+    collision_idle();
+    early_hold(a, 1'b1);
+    if (other >= 0) early_hold(other, 1'b0);
+    early_keys.delete();
+    from = core_edges;
+
+    halted = core_rise(core_edges + EARLY_LEAD) + 0.5 * core_period - real'(7 - word) * rx_period[a];
+    fraction = (halted - core_rise(cycle_at(halted))) / core_period;
+    if (stood == 2 && phase < fraction - 0.15) phase = fraction - 0.15;
+    next = core_rise(cycle_at(halted) + stood) + phase * core_period;
+    if (next - halted < 1.5 * rx_period[a] + 0.5)
+      sb.fail($sformatf("bench: %s: port %0d's clock would stop for less than a port period", what, a));
+    commit = word < 7 ? next + real'(6 - word) * rx_period[a] : halted;
+    first.planned = cycle_at(commit);
+    void'(plan_key(a, first, commit, RESET_EDGES, 1'b1, word, next - halted, plan));
+    kind = word == 7 || stood <= 3 ? KEY_EARLY : stood >= 5 ? KEY_GIVEN_UP : KEY_LATE;
+    expect_key(a, first.planned, kind);
+
+    if (other >= 0) begin
+      running = short_job(other);
+      cycle = first.planned + pick(-6, 6);
+      running.planned = cycle;
+      void'(plan_key(other, running, early_commit(cycle), 0, 1'b0, -1, 0.0, plan));
+    end
+    early_run(plan);
+
+    early_decided(what, a, first.planned, "restart key");
+    if (other >= 0) early_decided(what, other, cycle, "running key");
+    wait_cycles(20);
+    early_judge(what, from);
+    if (int'(decision_of(a, first.planned, first.planned) - first.planned) > resume_worst)
+      resume_worst = int'(decision_of(a, first.planned, first.planned) - first.planned);
+    resume_cases++;
+    resume_kinds[int'(kind)]++;
+    resume_seen[word][int'(kind)] = 1'b1;
+  endtask
+
+  task automatic early_resume_family(string what, int phases);
+    int stands [5] = '{2, 3, 4, 5, 8};
+    int index = 0;
+    foreach (resume_seen[w, k]) resume_seen[w][k] = 1'b0;
+    for (int word = 0; word < 8; word++)
+      for (int phase = 0; phase < phases; phase++) begin
+        early_resume_case(what, index % 4, word, stands[(word + phase) % 5],
+                          (real'(phase) + 0.5) / real'(phases), phase % 2 ? (index + 2) % 4 : -1);
+        index++;
+      end
+    for (int word = 0; word < 7; word++)
+      if (!resume_seen[word][int'(KEY_EARLY)] || !resume_seen[word][int'(KEY_GIVEN_UP)])
+        sb.fail($sformatf("bench: %s: word %0d was not stopped both short of the give-up and past it", what, word));
+  endtask
+
+  // A PORT RESET DURING AN EARLY FETCH
+
+  int reset_cases = 0;
+  int reset_worst = -1;
+
+  // Port a restarts and, after the edge that writes `word` of its first key,
+  // is reset for the least time the interface allows: four edges of its
+  // running clock, or with `stopped` a clock that stops after that edge and
+  // runs again while the port is in reset. Its next frame, of `length`
+  // bytes, starts in the first cycle after the release. The key cut by the
+  // reset is never decided, and the next one is the port's restart key,
+  // which is fetched early.
+  task automatic early_reset_case(string what, int a, int word, bit stopped, int length);
+    early_step_t plan [$];
+    rx_job       first = short_job(a);
+    rx_job       next = length == 1 ? tiny_job() : short_job(a);
+    realtime     nominal;
+    realtime     written;
+    realtime     cut;
+    realtime     resume;
+    realtime     release_at;
+    realtime     commit;
+    longint      from;
+    int          starts = first_edge_starts[a];
+    int          decided = 0;
+    int          spurious = sb.spurious;
+    int          corrupted = sb.corrupted;
+
+    what = $sformatf("%s, port %0d reset after word %0d, its clock %s, its next frame %0d bytes", what, a, word,
+                     stopped ? "stopped" : "running", length);
+    collision_idle();
+    early_hold(a, 1'b1);
+    early_keys.delete();
+    from = core_edges;
+
+    nominal = early_commit(core_edges + EARLY_LEAD);
+    void'(plan_key(a, first, nominal, RESET_EDGES, 1'b1, stopped ? word : -1, 0.0, plan));
+    written = nominal - real'(7 - word) * rx_period[a];
+    if (stopped) begin
+      cut = written + 1.5 * rx_period[a];
+      resume = cut + uniform(10.0, 60.0);
+      plan.push_back(early_step(resume, X_RESUME, a));
+      release_at = resume + 4.0 * rx_period[a];
+      commit = resume + (real'(length) + 15.5) * rx_period[a];
+    end else begin
+      // the core sees the first word before the reset, so that an early fetch runs
+      cut = written + uniform(0.25, 0.75) * rx_period[a];
+      if (word == 0 && cycle_at(cut) == cycle_at(written))
+        cut = core_rise(cycle_at(written) + 1) + 0.4;
+      release_at = written + 4.5 * rx_period[a];
+      commit = written + (real'(length) + 16.0) * rx_period[a];
+    end
+    plan.push_back(early_step(cut, X_RESET, a));
+    plan.push_back(early_step(release_at, X_RELEASE, a, next));
+    next.planned = cycle_at(commit);
+    expect_key(a, next.planned, KEY_EARLY);
+    early_run(plan);
+
+    early_decided(what, a, next.planned, "first key after a reset during an early fetch");
+    wait_cycles(20);
+    if (first_edge_starts[a] != starts + 2)
+      sb.fail($sformatf("bench: %s: the port's frames did not start in the first cycle after their releases", what));
+    foreach (sb.recent[i]) if (sb.recent[i].port == a && sb.recent[i].commit >= from) decided++;
+    if (decided != 1 || sb.spurious != spurious)
+      sb.fail($sformatf("%s: %0d keys of the port decided and %0d spurious, where only its next key was committed",
+                        what, decided, sb.spurious - spurious));
+    if (sb.corrupted != corrupted)
+      sb.fail($sformatf("%s: the port's next key was decided on a record that it does not hold", what));
+    early_judge(what, from);
+    if (int'(decision_of(a, next.planned, next.planned) - next.planned) > reset_worst)
+      reset_worst = int'(decision_of(a, next.planned, next.planned) - next.planned);
+    reset_cases++;
+  endtask
+
+  task automatic early_reset_family(string what);
+    int lengths [2] = '{1, 64};
+    int index = 0;
+    for (int word = 0; word < 7; word++)
+      for (int stopped = 0; stopped < 2; stopped++)
+        foreach (lengths[k]) begin
+          early_reset_case(what, index % 4, word, stopped, lengths[k]);
+          index++;
+        end
+  endtask
+
+  // RESTART KEYS COMMITTED IN ONE CYCLE
+
+  int burst_cases [5] = '{default: 0};
+  int burst_worst [5][4];                   // by keys in the burst, then by place
+
+  // The ports given restart together and their first keys commit in one
+  // core cycle, each at a phase of its own. The port whose first word the
+  // core sees first, the lowest number of those seen together, is fetched
+  // early, and the n-th key decided shows within 23 + 8 (n - 1) cycles.
+  task automatic early_burst_case(string what, int ports [$]);
+    early_step_t plan [$];
+    rx_job       job;
+    realtime     word_at;
+    longint      cycle;
+    longint      seen;
+    longint      first_seen = -1;
+    longint      from;
+    longint      shown [$];
+    int          first = -1;
+    int          count = ports.size();
+
+    what = count == 1 ? {what, ", one restart key"} : $sformatf("%s, %0d restart keys", what, count);
+    collision_idle();
+    foreach (ports[i]) early_hold(ports[i], 1'b1);
+    early_keys.delete();
+    from = core_edges;
+
+    cycle = core_edges + EARLY_LEAD;
+    foreach (ports[i]) begin
+      job = short_job(ports[i]);
+      job.planned = cycle;
+      word_at = plan_key(ports[i], job, early_commit(cycle), RESET_EDGES, 1'b1, -1, 0.0, plan);
+      seen = cycle_at(word_at) + 2;
+      if (first < 0 || seen < first_seen || (seen == first_seen && ports[i] < first)) begin
+        first = ports[i];
+        first_seen = seen;
+      end
+    end
+    foreach (ports[i]) expect_key(ports[i], cycle, ports[i] == first ? KEY_EARLY : KEY_LATE);
+    early_run(plan);
+
+    foreach (ports[i]) early_decided(what, ports[i], cycle, "restart key");
+    wait_cycles(20);
+    foreach (ports[i]) shown.push_back(decision_of(ports[i], cycle, cycle));
+    shown.sort();
+    foreach (shown[k]) begin
+      if (shown[k] < 0) continue;
+      if (int'(shown[k] - cycle) > burst_worst[count][k]) burst_worst[count][k] = int'(shown[k] - cycle);
+      if (k == 2 && shown[k] - cycle > LATENCY_BOUND)
+        sb.fail($sformatf("%s: the third restart key committed in cycle %0d was decided %0d cycles after the commit, over %0d",
+                          what, cycle, int'(shown[k] - cycle), LATENCY_BOUND));
+      if (shown[k] - cycle > EARLY_F + 2 * P * k)
+        sb.fail($sformatf("%s: restart key %0d committed in cycle %0d, port %0d's fetched early, was decided %0d cycles after the commit, over %0d",
+                          what, k + 1, cycle, first, int'(shown[k] - cycle), EARLY_F + 2 * P * k));
+    end
+    early_judge(what, from);
+    burst_cases[count]++;
+  endtask
+
+  task automatic early_burst_family(string what, int rounds);
+    int pairs [6][2] = '{'{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 3}, '{1, 2}};
+    int ports [$];
+    for (int round = 0; round < rounds; round++) begin
+      for (int n = 0; n < 4; n++) early_burst_case(what, '{n});
+      foreach (pairs[i]) if (i % rounds == round) early_burst_case(what, '{pairs[i][0], pairs[i][1]});
+      for (int idle_port = 0; idle_port < 4; idle_port++) begin
+        ports = {};
+        for (int n = 0; n < 4; n++) if (n != idle_port) ports.push_back(n);
+        early_burst_case(what, ports);
+      end
+      for (int k = 0; k < 3; k++) early_burst_case(what, '{0, 1, 2, 3});
+    end
+    if (burst_cases[3] == 0 || burst_cases[4] == 0)
+      sb.fail($sformatf("bench: %s: no burst of three or of four restart keys ran", what));
+  endtask
+
+  // GIVEN-UP RESTART KEYS AHEAD OF AN EARLY KEY
+
+  int elder_cases = 0;
+  int elder_early_first = 0;                // cases whose early key went ahead of the given-up keys
+  int elder_main_first = 0;
+  int elder_alone_worst = -1;               // first key decided, not fetched early
+  int elder_second_worst = -1;
+  int elder_early_worst = -1;
+
+  // The ports in `stalled` restart, and each one's clock stops after the
+  // edge that writes word 2 of its first key and resumes 12 port periods
+  // later without a reset, so that its early fetch gives up and its key,
+  // committed in cycle c, is fetched after the commit. Port `early` restarts
+  // and commits in cycle c + lag, with the early word registers free again,
+  // so its key is fetched early. From lag 3 on the given-up keys were seen
+  // due at least two cycles before the early key's commit was seen and go first.
+  task automatic early_elder_case(string what, int stalled [$], int early, int lag);
+    early_step_t plan [$];
+    rx_job       job;
+    longint      cycle;
+    longint      early_cycle;
+    longint      from;
+    longint      shown [$];
+    longint      early_shown;
+    int          latency;
+    bit          early_first = 1'b1;
+    string       keys = "keys";
+    string       place = "behind them";
+
+    if (stalled.size() == 1) keys = "key";
+    what = $sformatf("%s, %0d given-up restart %s, port %0d's early key %0d cycles later", what,
+                     stalled.size(), keys, early, lag);
+    collision_idle();
+    foreach (stalled[i]) early_hold(stalled[i], 1'b1);
+    early_hold(early, 1'b1);
+    early_keys.delete();
+    from = core_edges;
+
+    cycle = core_edges + EARLY_LEAD;
+    foreach (stalled[i]) begin
+      job = short_job(stalled[i]);
+      job.planned = cycle;
+      void'(plan_key(stalled[i], job, early_commit(cycle), RESET_EDGES, 1'b1, 2, 12.0 * rx_period[stalled[i]], plan));
+      expect_key(stalled[i], cycle, KEY_GIVEN_UP);
+    end
+    early_cycle = cycle + lag;
+    job = short_job(early);
+    job.planned = early_cycle;
+    void'(plan_key(early, job, early_commit(early_cycle), RESET_EDGES, 1'b1, -1, 0.0, plan));
+    expect_key(early, early_cycle, KEY_EARLY);
+    early_run(plan);
+
+    foreach (stalled[i]) early_decided(what, stalled[i], cycle, "restart key");
+    early_decided(what, early, early_cycle, "restart key");
+    wait_cycles(20);
+    early_judge(what, from);
+
+    early_shown = decision_of(early, early_cycle, early_cycle);
+    foreach (stalled[i]) begin
+      shown.push_back(decision_of(stalled[i], cycle, cycle));
+      if (shown[i] >= 0 && shown[i] < early_shown) early_first = 1'b0;
+    end
+    if (early_shown >= 0) begin
+      shown.push_back(early_shown);
+      latency = int'(early_shown - early_cycle);
+      if (latency > elder_early_worst) elder_early_worst = latency;
+    end
+    shown.sort();
+    if (!early_first) begin
+      latency = int'(shown[0] - cycle);
+      if (latency > elder_alone_worst) elder_alone_worst = latency;
+    end
+    if (shown.size() > 1) begin
+      latency = int'(shown[1] - (shown[1] == early_shown ? early_cycle : cycle));
+      if (latency > elder_second_worst) elder_second_worst = latency;
+    end
+    if (early_first) begin
+      elder_early_first++;
+      place = "ahead of the given-up keys";
+    end else begin
+      elder_main_first++;
+    end
+    elder_cases++;
+    $display("%s: the early key decided %0d cycles after its commit, %s", what, int'(early_shown - early_cycle), place);
+  endtask
+
+  // One and two given-up keys, the early key 1 to 8 cycles after them, on
+  // ports turned round so that every port takes each part.
+  task automatic early_elder_family(string what);
+    int stalled [$];
+    int index = 0;
+    int early_first = elder_early_first;
+    int main_first = elder_main_first;
+    for (int count = 1; count <= 2; count++)
+      for (int lag = 1; lag <= 8; lag++) begin
+        int base = index % 4;
+        stalled = {};
+        for (int k = 0; k < count; k++) stalled.push_back((base + k) % 4);
+        early_elder_case(what, stalled, (base + 2) % 4, lag);
+        index++;
+      end
+    if (elder_early_first == early_first || elder_main_first == main_first)
+      sb.fail($sformatf("bench: %s: the early key went first in %0d cases and last in %0d, each needs one",
+                        what, elder_early_first - early_first, elder_main_first - main_first));
+  endtask
+
+  function automatic void early_clear();
+    elder_alone_worst = -1;
+    elder_second_worst = -1;
+    elder_early_worst = -1;
+    foreach (early_worst[i]) early_worst[i] = -1;
+    foreach (burst_worst[c, k]) burst_worst[c][k] = -1;
+    foreach (burst_cases[c]) burst_cases[c] = 0;
+    resume_worst = -1;
+    reset_worst = -1;
+  endfunction
+
+  // RUNS
+
+  task automatic early_setup();
+    power_on();
+    setup_standard();
+    foreach (noise[n]) noise[n] = 1'b1;
+    ready_mode = R_HIGH;
+    early_clear();
+  endtask
+
+  int stop_worst [3] = '{default: -1};
+
+  task automatic test_early_stop();
+    early_setup();
+    $display("%0.1f us: early_stop: an early fetch stopped after each word, other keys around it", $realtime / 1000.0);
+    early_stop_family("early stop");
+    stop_worst = early_worst;
+    early_clear();
+    $display("early_stop: %0d cases, %0d with the third port's own early fetch given up first",
+             stop_cases, stop_given_up);
+    $display("%0.1f us: early_stop: a stop that resumes without a reset", $realtime / 1000.0);
+    early_resume_family("early resume", 8);
+    $display("early_stop: %0d resumed keys, %0d fetched early, %0d after a give-up, %0d either",
+             resume_cases, resume_kinds[int'(KEY_EARLY)], resume_kinds[int'(KEY_GIVEN_UP)], resume_kinds[int'(KEY_LATE)]);
+    quiesce();
+  endtask
+
+  int restart_elder_worst [3] = '{default: -1};   // first key not fetched early, second key, early key
+
+  task automatic test_early_restart();
+    early_setup();
+    $display("%0.1f us: early_restart: a port reset during an early fetch", $realtime / 1000.0);
+    early_reset_family("early reset");
+    $display("%0.1f us: early_restart: restart keys committed in one cycle", $realtime / 1000.0);
+    early_burst_family("early burst", 2);
+    $display("%0.1f us: early_restart: given-up restart keys ahead of an early key", $realtime / 1000.0);
+    early_elder_family("early elder");
+    restart_elder_worst = '{elder_alone_worst, elder_second_worst, elder_early_worst};
+    $display("early_restart: %0d cases of given-up keys and an early key, the early key first in %0d",
+             elder_cases, elder_early_first);
+    quiesce();
+  endtask
+
+  // Both ends of the port clocks' range, each for the stop, resume and burst
+  // cases, with every port at that end.
+  real clock_ends [2] = '{7.9992, 8.0008};
+  int  clock_worst [2][4];                  // running, restart, resumed, fourth of four
+  int  clock_elder_worst [2][2];            // first key not fetched early, second key
+
+  task automatic test_early_clocks();
+    early_setup();
+    foreach (clock_worst[e, k]) clock_worst[e][k] = -1;
+    foreach (clock_elder_worst[e, k]) clock_elder_worst[e][k] = -1;
+    foreach (clock_ends[e]) begin
+      foreach (rx_period[n]) rx_period[n] = clock_ends[e];
+      early_clear();
+      $display("%0.1f us: early_clocks: ports at %0.4f ns", $realtime / 1000.0, clock_ends[e]);
+      early_stop_family($sformatf("early stop at %0.4f ns", clock_ends[e]));
+      early_resume_family($sformatf("early resume at %0.4f ns", clock_ends[e]), 4);
+      early_burst_family($sformatf("early burst at %0.4f ns", clock_ends[e]), 1);
+      early_elder_family($sformatf("early elder at %0.4f ns", clock_ends[e]));
+      clock_elder_worst[e] = '{elder_alone_worst, elder_second_worst};
+      clock_worst[e][0] = early_worst[0];
+      clock_worst[e][1] = early_worst[2] > early_worst[1] ? early_worst[2] : early_worst[1];
+      clock_worst[e][2] = resume_worst;
+      clock_worst[e][3] = burst_worst[4][3];
+    end
+    quiesce();
+  endtask
+
   // RUN CONTROL
 
   real watchdog_us = 3000.0;
@@ -4525,6 +5373,73 @@
       $display("FIGURE collision_reset_again_next_cycles %0d", reset_again_next_worst);
       $display("FIGURE collision_own_run_first_frame_cycles %0d", own_run_worst);
     end
+    if (test_name == "early_stop") begin
+      if (stop_cases != 8 * 14) sb.fail($sformatf("%0d of %0d stops of an early fetch ran", stop_cases, 8 * 14), 1'b1);
+      if (resume_cases != 8 * 8) sb.fail($sformatf("%0d of %0d stops that resume ran", resume_cases, 8 * 8), 1'b1);
+      if (stop_worst[0] < 0 || stop_worst[1] < 0 || stop_worst[2] < 0 || resume_worst < 0)
+        sb.fail("a key of the stop or resume cases was never judged", 1'b1);
+      $display("FIGURE early_stop_cases %0d", stop_cases);
+      $display("FIGURE early_stop_running_worst_cycles %0d", stop_worst[0]);
+      $display("FIGURE early_stop_restart_worst_cycles %0d", stop_worst[2]);
+      $display("FIGURE early_stop_early_worst_cycles %0d", stop_worst[1]);
+      $display("FIGURE early_resume_cases %0d", resume_cases);
+      $display("FIGURE early_resume_worst_cycles %0d", resume_worst);
+    end
+    if (test_name == "early_restart") begin
+      if (reset_cases != 7 * 2 * 2) sb.fail($sformatf("%0d of %0d resets during an early fetch ran", reset_cases, 7 * 2 * 2), 1'b1);
+      if (reset_worst < 0 || burst_worst[1][0] < 0 || burst_worst[3][2] < 0 || burst_worst[4][3] < 0)
+        sb.fail("a key of the reset or burst cases was never judged", 1'b1);
+      $display("FIGURE early_reset_cases %0d", reset_cases);
+      $display("FIGURE early_reset_next_worst_cycles %0d", reset_worst);
+      $display("FIGURE early_fetch_cycles %0d", burst_worst[1][0]);
+      $display("FIGURE early_burst_two_cycles %0d", burst_worst[2][1]);
+      $display("FIGURE early_burst_three_cycles %0d", burst_worst[3][2]);
+      $display("FIGURE early_burst_four_cycles %0d", burst_worst[4][3]);
+      if (elder_cases != 16) sb.fail($sformatf("%0d of %0d cases of given-up keys ahead of an early key ran", elder_cases, 16), 1'b1);
+      foreach (restart_elder_worst[k])
+        if (restart_elder_worst[k] < 0) sb.fail("a key of the given-up key cases was never judged", 1'b1);
+      $display("FIGURE early_elder_first_worst_cycles %0d", restart_elder_worst[0]);
+      $display("FIGURE early_elder_second_worst_cycles %0d", restart_elder_worst[1]);
+      $display("FIGURE early_elder_early_worst_cycles %0d", restart_elder_worst[2]);
+    end
+    if (test_name == "early_clocks") begin
+      foreach (clock_worst[e, k])
+        if (clock_worst[e][k] < 0)
+          sb.fail($sformatf("a key of the cases at %0.4f ns was never judged", clock_ends[e]), 1'b1);
+      foreach (clock_ends[e]) begin
+        string end_name = e == 0 ? "fast" : "slow";
+        $display("FIGURE early_%s_running_worst_cycles %0d", end_name, clock_worst[e][0]);
+        $display("FIGURE early_%s_restart_worst_cycles %0d", end_name, clock_worst[e][1]);
+        $display("FIGURE early_%s_resume_worst_cycles %0d", end_name, clock_worst[e][2]);
+        $display("FIGURE early_%s_burst_four_cycles %0d", end_name, clock_worst[e][3]);
+      end
+      if (elder_cases != 2 * 16) sb.fail($sformatf("%0d of %0d cases of given-up keys ahead of an early key ran", elder_cases, 2 * 16), 1'b1);
+      foreach (clock_elder_worst[e, k])
+        if (clock_elder_worst[e][k] < 0)
+          sb.fail($sformatf("a key of the given-up key cases at %0.4f ns was never judged", clock_ends[e]), 1'b1);
+      foreach (clock_ends[e]) begin
+        string end_name = e == 0 ? "fast" : "slow";
+        $display("FIGURE early_%s_elder_first_worst_cycles %0d", end_name, clock_elder_worst[e][0]);
+        $display("FIGURE early_%s_elder_second_worst_cycles %0d", end_name, clock_elder_worst[e][1]);
+      end
+    end
+    if (test_name inside {"early_stop", "early_restart", "early_clocks"})
+      $display("early fetch: %0d keys judged, %0d running keys with more keys ahead than the bounds cover, %0d pairs of restart keys checked for their order",
+               early_judged, early_unbounded, early_order_checked);
+    // The monitor stands in a file of its own (tests/s512/kbuf_monitor.sv),
+    // since sign-off's bench may not reach inside the design.
+    if (kbuf_monitor_bound) begin
+      if (kbuf_reads == 0) sb.fail("the key buffer monitors checked no read", 1'b1);
+      if (kbuf_faults > 0)
+        sb.fail($sformatf("%0d reads or writes of a key buffer came within %0.1f ns of a write or read of their address",
+                          kbuf_faults, KBUF_SEPARATION), 1'b1);
+      $display("key buffers: %0d reads and %0d writes checked, the closest read %0.3f ns after the write of its address",
+               kbuf_reads, kbuf_writes, kbuf_closest);
+      $display("FIGURE kbuf_reads_checked %0d", kbuf_reads);
+      $display("FIGURE kbuf_read_after_write_min_ns %s", fixed2(kbuf_closest));
+    end else begin
+      $display("key buffers: no monitor in this run");
+    end
     $display("keys overtaken by restart keys: %0d checked, largest gap %0d cycles; %0d behind another overtaken key, largest gap %0d; %0d behind a possible restart key",
              sb.overtaken_checked, sb.overtaken_gap_max, sb.overtaken_shared, sb.overtaken_shared_max,
              sb.overtaken_unsure);
@@ -4560,7 +5475,7 @@
     $display("run %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
 
     if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config", "collision", "overlap",
-                            "install_stop"})) begin
+                            "install_stop", "early_stop", "early_restart", "early_clocks"})) begin
       sb.fail({"unknown test ", test_name});
       finish_run(1'b0);
     end
@@ -4641,4 +5556,29 @@
     end
   end
 
+  initial begin
+    wait (settings_read);
+    if (test_name == "early_stop") begin
+      test_early_stop();
+      finish_run(1'b1);
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "early_restart") begin
+      test_early_restart();
+      finish_run(1'b1);
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "early_clocks") begin
+      test_early_clocks();
+      finish_run(1'b1);
+    end
+  end
+
 endmodule
+
