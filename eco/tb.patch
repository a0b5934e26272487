--- a/tb/frer_scoreboard.sv
+++ b/tb/frer_scoreboard.sv
@@ -28,6 +28,10 @@
     bit           must_refuse = 0;  // start byte within eleven cycles of an end byte
     frame_rec     waiting [$];            // committed frames of the port without a descriptor at the start byte
     bit           after_restart = 0;
+    bit           restart = 0;            // a restart key, or possibly one
+    bit           restart_unsure = 0;     // keys from before its port's reset still waited
+    bit           age_lost = 0;           // its port was reset again before the decision
+    int           restart_ahead = 0;      // restart keys of other ports undecided at the commit
     int           same_ahead = 0;
     int           other_ahead = 0;
     longint       shows_at_commit = 0;
@@ -111,8 +115,22 @@
     longint  index;
     int      port;
     realtime t_commit;
+    longint  commit;
+    longint  show_edge;
+    bit      restart;
+    bit      restart_unsure;
   } show_t;
 
+  // first frame after a restart
+  typedef struct {
+    int     port;
+    longint commit;
+    int     latency;
+    int     position;  // older restart keys decided ahead of it, plus one
+    int     limit;     // -1 for a key that lost its age
+    bit     burst;     // held to the decision interval, not to the bound
+  } restart_t;
+
   class frer_scoreboard;
 
     frer_model model;
@@ -129,6 +147,10 @@
     longint     last_eof_edge [4] = '{default: 0};
     int         undecided [4] = '{default: 0};  // committed frames without a descriptor
     bit         restart_flag [4] = '{default: 0};
+    bit         restart_due [4] = '{default: 0};   // the port's next commit is a restart key
+    bit         restart_sure [4] = '{default: 0};
+    bit         key_waits [4] = '{default: 0};    // set by the bench before a release
+    longint     table_writes [$];
     int         serial = 0;
     realtime    show_times [4][$];
     show_t      recent [$];
@@ -153,6 +175,18 @@
     longint restart_commit = -1;       // and the core edge of its commit
     int restart_limit = LATENCY_BOUND;
     int restart_count [4] = '{default: 0};
+    int restart_held_max = -1;         // first frames held to restart_limit
+    int restart_burst_max = -1;        // n-th of n >= 3 restart keys committed too close
+    int restart_burst_count = 0;
+    int age_lost_count = 0;            // first frames whose port was reset again before the decision
+    restart_t restart_log [$];
+    int latency_limit = LATENCY_BOUND;
+    int overtake_limit = 8;            // cycles from the last overtaking restart key
+    int overtaken_checked = 0;
+    int overtaken_unsure = 0;
+    int overtaken_shared = 0;          // another key overtaken with it was decided first
+    int overtaken_shared_max = -1;
+    int overtaken_gap_max = -1;
     int committed_count = 0;
     int hits = 0;
     int mask_old = 0;  // decisions in a WRITE_MASK window that used the old mask
@@ -180,6 +214,8 @@
         last_eof_edge[p] = -1000;
         undecided[p]     = 0;
         restart_flag[p]  = 1'b0;
+        restart_due[p]   = 1'b0;
+        restart_sure[p]  = 1'b0;
         open_frame[p]    = null;
       end
       last_ready_low = 0;
@@ -237,6 +273,16 @@
         f.shows_at_commit = shows;
         f.after_restart   = restart_flag[port];
         restart_flag[port] = 1'b0;
+        if (restart_due[port]) begin
+          f.restart        = 1'b1;
+          f.restart_unsure = !restart_sure[port];
+          restart_due[port] = 1'b0;
+        end
+        f.restart_ahead = 0;
+        foreach (frames[q])
+          if (q != port)
+            for (int i = 0; i < frames[q].size(); i++)
+              if (frames[q][i].state == F_COMMITTED && frames[q][i].restart) f.restart_ahead++;
         undecided[port]++;
         committed_count++;
         if (trace) $display("%0.3f ns: commit port %0d frame %0d at core edge %0d", now, port, f.number, core_edges);
@@ -295,10 +341,54 @@
       for (int i = 0; i < pending[port].size(); i++)
         if (pending[port][i].state == F_PENDING) drop(pending[port][i], "reset before its commit");
       pending[port].delete();
+
+      // The bench cannot see the fetch, so a restart key still undecided at
+      // the reset is taken to have lost its age, and it is held to no bound.
+      for (int i = 0; i < frames[port].size(); i++)
+        if (frames[port][i].state == F_COMMITTED && frames[port][i].restart) frames[port][i].age_lost = 1'b1;
+
       next_number[port]   = '0;
       last_eof_edge[port] = -1000;
     endfunction
 
+    // The port's next key is a restart key. Where keys from before the reset
+    // still wait, the first of them fetched after the release takes the
+    // priority instead, and the bench cannot tell which, so all of them may be.
+    // A bench that knows the oldest of them is still in the buffer sets
+    // key_waits, and then that key alone is the restart key.
+    function void port_release(int port);
+      bit first = 1'b1;
+      if (key_waits[port]) begin
+        key_waits[port] = 1'b0;
+        for (int i = 0; i < frames[port].size(); i++)
+          if (frames[port][i].state == F_COMMITTED) begin
+            frames[port][i].restart        = first;
+            frames[port][i].restart_unsure = 1'b0;
+            first = 1'b0;
+          end
+        restart_due[port]  = first;
+        restart_sure[port] = 1'b1;
+        return;
+      end
+      restart_due[port]  = 1'b1;
+      restart_sure[port] = undecided[port] == 0;
+      for (int i = 0; i < frames[port].size(); i++)
+        if (frames[port][i].state == F_COMMITTED) begin
+          frames[port][i].restart        = 1'b1;
+          frames[port][i].restart_unsure = 1'b1;
+        end
+    endfunction
+
+    function void table_write(longint edge_index);
+      table_writes.push_back(edge_index);
+      while (table_writes.size() > 16) void'(table_writes.pop_front());
+    endfunction
+
+    function bit table_write_between(longint first, longint last);
+      foreach (table_writes[i]) if (table_writes[i] >= first && table_writes[i] <= last) return 1'b1;
+      return 1'b0;
+    endfunction
+
     function void core_reset();
       foreach (frames[p]) begin
         port_reset(p);
@@ -307,6 +397,8 @@
         undecided[p] = 0;
         show_times[p].delete();
         restart_flag[p] = 1'b0;
+        restart_due[p]  = 1'b1;
+        restart_sure[p] = 1'b1;
       end
       recent.delete();
       model = new();
@@ -645,6 +737,17 @@
       int       index = -1;
       int       latency;
       int       later = 0;
+      int       later_plain = 0;
+      int       restarts_ahead = 0;
+      int       overtaking = 0;
+      int       unsure = 0;
+      int       shared = 0;
+      int       position = 1;
+      longint   first_restart;
+      longint   last_restart = 0;
+      int       gap;
+      int       limit;
+      bit       burst;
       int       ahead;
       bit       ready_ok;
       frame_rec f;
@@ -731,29 +834,101 @@
       latency = int'(show_edge - f.core_commit);
       if (latency > latency_max_any) latency_max_any = latency;
       ready_ok = last_ready_low <= f.core_commit;
+      first_restart = f.core_commit;
       foreach (recent[i])
         if (recent[i].index >= f.shows_at_commit && recent[i].port != port &&
             recent[i].t_commit >= f.t_commit) later++;
-      if (ready_ok && f.same_ahead == 0 && f.other_ahead + later <= 1) begin
+
+      // restart keys of other ports decided ahead of it after its commit
+      foreach (recent[i])
+        if (recent[i].index > f.shows_at_commit && recent[i].port != port) begin
+          if (recent[i].restart) begin
+            restarts_ahead++;
+            last_restart = recent[i].show_edge;
+            shared = 0;
+            if (recent[i].restart_unsure) unsure++;
+            if (recent[i].commit >= f.core_commit) overtaking++;
+            if (recent[i].commit <= f.core_commit) begin
+              position++;
+              if (recent[i].commit < first_restart) first_restart = recent[i].commit;
+            end
+          end else begin
+            shared++;
+            if (recent[i].t_commit >= f.t_commit) later_plain++;
+          end
+        end
+
+      if (ready_ok && !f.age_lost && f.same_ahead == 0 && f.other_ahead + later <= 1 && restarts_ahead == 0) begin
         latency_count++;
         if (latency > latency_max) latency_max = latency;
-        if (latency > LATENCY_BOUND)
+        if (latency > latency_limit)
           fail($sformatf("latency %0d cycles without contention: %s, committed at %0.3f ns, %0d keys of other ports undecided then, %0d committed with it or later and decided first",
                          latency, describe(f), f.t_commit, f.other_ahead, later));
       end
-      if (f.after_restart && ready_ok && f.same_ahead == 0) begin
+
+      // A key that restart keys overtake, with no other contention, is the next
+      // decision after the last of them. One key of another port may be ahead
+      // of it, as for the bound. When that key was overtaken too, only one of
+      // the two can be next, and when a restart key may be a key from before
+      // its port's reset, the key is not checked. Both are counted apart.
+      if (overtaking > 0 && !f.restart && ready_ok && f.same_ahead == 0 &&
+          f.other_ahead - f.restart_ahead + later_plain <= 1) begin
+        gap = int'(show_edge - last_restart);
+        if (unsure > 0) begin
+          overtaken_unsure++;
+        end else if (shared > 0) begin
+          overtaken_shared++;
+          if (gap > overtaken_shared_max) overtaken_shared_max = gap;
+        end else begin
+          limit = overtake_limit + 2 * int'(table_write_between(last_restart - 20, show_edge - 14));
+          overtaken_checked++;
+          if (gap > overtaken_gap_max) overtaken_gap_max = gap;
+          if (gap > limit)
+            fail($sformatf("%s overtaken by %0d restart keys was decided %0d cycles after the last of them, over %0d: latency %0d cycles, committed at %0.3f ns, %0d keys of other ports undecided then",
+                           describe(f), overtaking, gap, limit, latency, f.t_commit, f.other_ahead));
+        end
+      end
+
+      // first frame whose port was reset again, measured only
+      if (f.after_restart && f.age_lost && ready_ok && f.same_ahead == 0) begin
+        age_lost_count++;
+        restart_log.push_back('{port, f.core_commit, latency, position, -1, 1'b0});
+        if (restart_log.size() > 64) void'(restart_log.pop_front());
+      end
+
+      // The n-th restart key is held to the bound when it commits at least
+      // 8 (n - 2) cycles after the first, and to the decision interval otherwise.
+      // A key of another port decided ahead of it counts among the n at its
+      // commit, even when that port was reset again before the decision,
+      // because it can have been fetched before the reset reached the core.
+      if (f.after_restart && !f.age_lost && ready_ok && f.same_ahead == 0) begin
+        burst = position >= 3 && f.core_commit - first_restart < 8 * (position - 2);
+        limit = burst ? restart_limit + 8 * (position - 2) : restart_limit;
         restart_count[port]++;
         restart_last = latency;
         restart_commit = f.core_commit;
         if (latency > restart_max) restart_max = latency;
-        if (latency > restart_limit)
-          fail($sformatf("first frame after a restart took %0d cycles: %s, committed at %0.3f ns, %0d keys of other ports undecided then, %0d committed with it or later and decided first",
-                         latency, describe(f), f.t_commit, f.other_ahead, later));
+        if (burst) begin
+          restart_burst_count++;
+          if (latency > restart_burst_max) restart_burst_max = latency;
+        end else if (latency > restart_held_max) begin
+          restart_held_max = latency;
+        end
+        restart_log.push_back('{port, f.core_commit, latency, position, limit, burst});
+        if (restart_log.size() > 64) void'(restart_log.pop_front());
+        if (latency > limit)
+          fail($sformatf("first frame after a restart took %0d cycles, over %0d as restart key %0d committed %0d cycles after the first: %s, committed at %0.3f ns, %0d keys of other ports undecided then, %0d committed with it or later and decided first",
+                         latency, limit, position, f.core_commit - first_restart, describe(f), f.t_commit,
+                         f.other_ahead, later));
       end
 
       entry.index = shows;
       entry.port = port;
       entry.t_commit = f.t_commit;
+      entry.commit = f.core_commit;
+      entry.show_edge = show_edge;
+      entry.restart = f.restart;
+      entry.restart_unsure = f.restart_unsure;
       recent.push_back(entry);
       if (recent.size() > 256) void'(recent.pop_front());
       settle_writes();
--- a/tb/frer_tb.sv
+++ b/tb/frer_tb.sv
@@ -282,6 +282,8 @@
     always @(negedge rx_clk[n]) drive_port(n);
 
     always @(negedge rx_rst_n[n]) sb.port_reset(n);
+
+    always @(posedge rx_rst_n[n]) sb.port_release(n);
   end
 
   // STREAMS AND TRAFFIC
@@ -508,6 +510,9 @@
 
       // response port
       if (cfg_out_valid === 1'b1 && !rsp_offered) rsp_rise = core_edges - 1;
+      if (cfg_out_valid === 1'b1 && !rsp_offered && cfg_out_data[31:24] == OP_INSTALL &&
+          cfg_out_data[7:0] == STATUS_DONE)
+        sb.table_write(core_edges - 3);
       rsp_offered = cfg_out_valid === 1'b1;
       if (rsp_held && (cfg_out_valid !== 1'b1 || {cfg_out_last, cfg_out_data} !== rsp_last))
         sb.fail("response word changed before its transfer");
@@ -1355,7 +1360,7 @@
     if (dsc_ready !== 1'b0) sb.fail("bench: dsc_ready rose during the full-queue requests");
 
     // With the port stalled and no frame in progress, every buffer holds SLOTS
-    // keys and the queue DSC_DEPTH, with at most one key assembled ahead of it.
+    // keys and the queue DSC_DEPTH, of which the one on the port has shown.
     foreach (traffic[n]) traffic[n] = T_OFF;
     foreach (traffic[n]) wait_port_idle(n);
     wait_cycles(40);
@@ -1382,11 +1387,13 @@
       admitted[p] = 0;
       for (int i = 0; i < held[p].size(); i++) if (held[p][i].reason == "decided") admitted[p]++;
       total += admitted[p];
-      if (admitted[p] < SLOTS || admitted[p] > SLOTS + DSC_DEPTH + 1)
+      if (admitted[p] < SLOTS || admitted[p] > SLOTS + DSC_DEPTH - 1)
         sb.fail($sformatf("port %0d held %0d admitted keys with the queue full", p, admitted[p]));
     end
-    if (total < 4 * SLOTS + DSC_DEPTH || total > 4 * SLOTS + DSC_DEPTH + 1)
-      sb.fail($sformatf("%0d keys admitted with every buffer and the queue full", total));
+    // A key assembled in key_fetch keeps its buffer slot until ident takes it, so it adds nothing.
+    if (total != 4 * SLOTS + DSC_DEPTH - 1)
+      sb.fail($sformatf("%0d keys admitted with every buffer and the queue full, expected %0d",
+                        total, 4 * SLOTS + DSC_DEPTH - 1));
     $display("full: admitted keys with the queue full %0d %0d %0d %0d", admitted[0], admitted[1],
              admitted[2], admitted[3]);
     $display("full: refused frames per port %0d %0d %0d %0d",
@@ -2457,10 +2464,545 @@
                         install_restart_worst, sb.restart_limit));
   endtask
 
+  // RESTART COLLISIONS
+
+  // A restarted port spends RESET_EDGES port cycles in reset once its clock
+  // runs again, and its first frame starts at the second edge after the
+  // release. The commit then comes RESET_EDGES + length + 11.5 port periods
+  // after the clock starts, which places it in the middle of a chosen core
+  // cycle.
+  localparam int RESET_EDGES = 6;
+  localparam int COLLISION_LEAD = 220;     // core cycles from the plan to the first commit
+
+  // E_RELEASE makes the port's next commit its restart key. E_REOPEN leaves
+  // that to the scoreboard, for a port whose older keys may still wait.
+  typedef enum int {E_RUN, E_RELEASE, E_REOPEN, E_SEND, E_STOP, E_RESET, E_READY} step_e;
+
+  typedef struct {
+    realtime at;
+    step_e   kind;
+    int      port;
+    rx_job   job;
+    rx_job   lead;
+  } step_t;
+
+  int     collision_cases = 0;
+  int     collision_together [4] = '{default: 0};  // cases whose restart keys all committed in one cycle
+  int     collision_worst [4][13];                 // by restarted ports and commit spread
+
+  function automatic realtime core_rise(longint edge_index);
+    return core_next_rise + real'(edge_index - core_edges - 1) * core_period;
+  endfunction
+
+  function automatic realtime port_edge_near(int n, realtime t);
+    return rx_next_rise[n] + real'($rtoi((t - rx_next_rise[n]) / rx_period[n] + 0.5)) * rx_period[n];
+  endfunction
+
+  function automatic rx_job short_job(int n);
+    traffic_e keep = traffic[n];
+    rx_job    j;
+    traffic[n] = T_MIN;
+    j = traffic_job(n);
+    traffic[n] = keep;
+    return j;
+  endfunction
+
+  function automatic step_t plan_step(realtime at, step_e kind, int port, rx_job job = null);
+    step_t step;
+    step.at   = at;
+    step.kind = kind;
+    step.port = port;
+    step.job  = job;
+    step.lead = null;
+    return step;
+  endfunction
+
+  // Port m, whose clock runs, sends a minimum frame that commits at its edge
+  // nearest the middle of core cycle `cycle`, behind a lead frame at line rate
+  // when `lead` is set. `commit` returns the core cycle of that edge, and
+  // `edge_time` its time.
+  function automatic step_t timed_send(int m, longint cycle, bit lead, output longint commit,
+                                       output realtime edge_time);
+    step_t step;
+    int    length;
+    edge_time = port_edge_near(m, core_rise(cycle) + core_period / 2.0);
+    step = plan_step(0.0, E_SEND, m, short_job(m));
+    length = step.job.data.size() + 10;
+    if (lead) begin
+      step.lead = short_job(m);
+      length += step.lead.data.size() + step.lead.gap_after;
+    end
+    step.at = edge_time - (length + 0.75) * rx_period[m];
+    commit = cycle_at(edge_time);
+    return step;
+  endfunction
+
+  // The clock of port n stops one edge after its commit edge at `edge_time`,
+  // and its reset asserts once the clock is low. Returned is the time of the
+  // reset.
+  function automatic realtime stop_steps(int n, realtime edge_time, ref step_t plan [$]);
+    realtime reset_at = edge_time + 1.5 * rx_period[n] + 0.5;
+    plan.push_back(plan_step(edge_time - 2.0, E_STOP, n));
+    plan.push_back(plan_step(reset_at, E_RESET, n));
+    return reset_at;
+  endfunction
+
+  task automatic stop_clock(int n);
+    rx_stop_at[n] = rx_edges[n] + 1;
+    while (rx_next_rise[n] < 1.0e14 || rx_clk[n]) @(posedge core_clk);
+    rx_stop_at[n] = -1;
+    drv_job[n] = null;
+    drv_gap[n] = 0;
+  endtask
+
+  task automatic run_plan(step_t plan [$]);
+    step_t step;
+    plan.sort(x) with (x.at);
+    foreach (plan[i]) begin
+      step = plan[i];
+      if (step.at > $realtime) #(step.at - $realtime);
+      case (step.kind)
+        E_RUN: begin
+          rx_run[step.port] = 1'b1;
+          if (step.job != null) jobs[step.port].push_back(step.job);
+        end
+        E_RELEASE, E_REOPEN: begin
+          async_point();
+          rx_rst_n[step.port] = 1'b1;
+          if (step.kind == E_RELEASE) sb.restart_flag[step.port] = 1'b1;
+          stops[step.port]++;
+        end
+        E_STOP: rx_stop_at[step.port] = rx_edges[step.port] + 2;
+        E_RESET: begin
+          if (rx_run[step.port] || rx_clk[step.port])
+            sb.fail($sformatf("bench: port %0d's clock still ran at its planned reset", step.port));
+          async_point();
+          rx_rst_n[step.port] = 1'b0;
+          rx_stop_at[step.port] = -1;
+          drv_job[step.port] = null;
+          drv_gap[step.port] = 0;
+        end
+        E_READY: ready_mode = R_HIGH;
+        default: begin
+          if (step.lead != null) jobs[step.port].push_back(step.lead);
+          jobs[step.port].push_back(step.job);
+        end
+      endcase
+    end
+  endtask
+
+  task automatic collision_idle();
+    int waited = 0;
+    foreach (traffic[n]) wait_port_idle(n);
+    while (sb.outstanding() > 0 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+  endtask
+
+  // The ports in `restarted` are stopped, reset while stopped and started
+  // again so that their first frames commit `offsets` cycles after the
+  // planned cycle. Each running port sends two frames at line rate, the
+  // second committing `aligns` cycles from it. With `after_running` the
+  // offsets count from the cycle in which the first running port's frame
+  // actually commits. Port `again` is stopped and reset once more right
+  // after its first frame's commit. `commits` returns the commit cycle of
+  // each port's planned frame.
+  task automatic collision_plan(int restarted [$], int offsets [$], int running [$], int aligns [$],
+                                bit after_running, int again, bit stalled, output longint commits [4]);
+    step_t   plan [$];
+    longint  start;
+    longint  base;
+    realtime commit;
+    realtime edge_time;
+    realtime run_at;
+    int      length;
+
+    foreach (restarted[i]) stop_clock(restarted[i]);
+    foreach (restarted[i]) begin
+      async_point();
+      rx_rst_n[restarted[i]] = 1'b0;
+    end
+    sb.restart_log.delete();
+
+    start = core_edges + COLLISION_LEAD;
+    foreach (running[i]) plan.push_back(timed_send(running[i], start + aligns[i], 1'b1, commits[running[i]], edge_time));
+    base = after_running ? commits[running[0]] : start;
+    foreach (restarted[i]) begin
+      int    n = restarted[i];
+      rx_job first = short_job(n);
+      length = first.data.size();
+      commits[n] = base + offsets[i];
+      commit = core_rise(commits[n]) + core_period / 2.0;
+      plan.push_back(plan_step(commit - (RESET_EDGES + length + 11.5) * rx_period[n], E_RUN, n, first));
+      plan.push_back(plan_step(commit - (length + 11.5) * rx_period[n], E_RELEASE, n));
+      if (n == again) begin
+        // four port periods stopped in reset, then the minimum of four edges running
+        run_at = stop_steps(n, commit, plan) + 4.0 * rx_period[n];
+        plan.push_back(plan_step(run_at, E_RUN, n));
+        plan.push_back(plan_step(run_at + 4.0 * rx_period[n], E_REOPEN, n));
+        if (stalled) plan.push_back(plan_step(commit + 40.0 * core_period, E_READY, n));
+      end
+    end
+    run_plan(plan);
+  endtask
+
+  // Every first frame measured, in its planned cycle
+  task automatic collision_measure(int restarted [$], longint commits [4], output int worst);
+    int waited = 0;
+    int found;
+    worst = -1;
+    while (sb.restart_log.size() < restarted.size() && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    foreach (restarted[i]) begin
+      found = 0;
+      foreach (sb.restart_log[k])
+        if (sb.restart_log[k].port == restarted[i]) begin
+          found++;
+          if (sb.restart_log[k].commit != commits[restarted[i]])
+            sb.fail($sformatf("bench: port %0d's first frame committed in cycle %0d, planned %0d",
+                              restarted[i], sb.restart_log[k].commit, commits[restarted[i]]));
+          if (sb.restart_log[k].latency > worst) worst = sb.restart_log[k].latency;
+        end
+      if (found != 1)
+        sb.fail($sformatf("bench: port %0d's first frame after its restart measured %0d times", restarted[i], found));
+    end
+  endtask
+
+  task automatic collision_case(int restarted [$], int offsets [$], int running [$], int aligns [$]);
+    longint commits [4];
+    int     spread = 0;
+    int     worst;
+    bit     together = 1'b1;
+
+    collision_idle();
+    collision_plan(restarted, offsets, running, aligns, 1'b0, -1, 1'b0, commits);
+    collision_measure(restarted, commits, worst);
+    foreach (offsets[i]) begin
+      if (offsets[i] > spread) spread = offsets[i];
+      if (offsets[i] != offsets[0]) together = 1'b0;
+    end
+    collision_cases++;
+    if (together) collision_together[restarted.size()]++;
+    if (worst > collision_worst[restarted.size()][spread]) collision_worst[restarted.size()][spread] = worst;
+  endtask
+
+  // DECISIONS OF PLANNED FRAMES
+
+  // The core edge that showed the latest decision of a frame of the port
+  // committed in the cycles given, or -1.
+  function automatic longint decision_of(int port, longint first, longint last);
+    longint shown = -1;
+    foreach (sb.recent[i])
+      if (sb.recent[i].port == port && sb.recent[i].commit >= first && sb.recent[i].commit <= last)
+        shown = sb.recent[i].show_edge;
+    return shown;
+  endfunction
+
+  task automatic wait_decision(int port, longint first, longint last, int limit, output longint shown);
+    int waited = 0;
+    shown = decision_of(port, first, last);
+    while (shown < 0 && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+      shown = decision_of(port, first, last);
+    end
+  endtask
+
+  // Three minimum frames on every port, all of which must be decided. A key
+  // fetch that has stopped shows here as frames left without a decision.
+  task automatic traffic_decided(string what);
+    int waited = 0;
+    foreach (jobs[n]) repeat (3) jobs[n].push_back(short_job(n));
+    foreach (traffic[n]) wait_port_idle(n);
+    while (sb.outstanding() > 0 && waited < 1000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (sb.outstanding() > 0)
+      sb.fail($sformatf("%s: %0d committed frames still undecided %0d cycles after the traffic that followed",
+                        what, sb.outstanding(), waited));
+  endtask
+
+  // RESTART KEY AGAINST ONE RUNNING KEY
+
+  int alone_cases = 0;
+  int alone_ahead = 0;       // restart key decided first
+  int alone_worst = -1;
+  int alone_overtaken = 0;   // running keys held to the overtaken-key rule
+
+  // Port n's first frame commits `delay` cycles after a frame of port m, while
+  // m's key is fetched, held or identified. Up to 9 cycles the restart fetch
+  // comes before ident takes m's key, and it must drop it. One cycle of that
+  // is left for the sampling of the write pointers.
+  task automatic alone_case(int n, int m, int delay);
+    longint commits [4];
+    int     worst;
+    int     checked = sb.overtaken_checked;
+    longint restart_shown;
+    longint running_shown;
+
+    collision_idle();
+    collision_plan('{n}, '{delay}, '{m}, '{0}, 1'b1, -1, 1'b0, commits);
+    collision_measure('{n}, commits, worst);
+    wait_decision(m, commits[m], commits[m], 200, running_shown);
+    restart_shown = decision_of(n, commits[n], commits[n]);
+    alone_cases++;
+    if (worst > alone_worst) alone_worst = worst;
+    if (running_shown < 0 || restart_shown < 0) begin
+      sb.fail($sformatf("alone: port %0d's key committed in cycle %0d or port %0d's first frame in cycle %0d not decided",
+                        m, commits[m], n, commits[n]));
+      return;
+    end
+    if (restart_shown < running_shown) begin
+      alone_ahead++;
+      if (sb.overtaken_checked == checked)
+        sb.fail($sformatf("alone: port %0d's key overtaken by port %0d's restart key was not checked", m, n));
+      else alone_overtaken++;
+    end else if (delay <= 8) begin
+      sb.fail($sformatf("alone: port %0d's restart key, committed %0d cycles after port %0d's key, was decided %0d cycles after it",
+                        n, delay, m, restart_shown - running_shown));
+    end
+  endtask
+
+  // A STOP BEFORE THE FIRST DECISION
+
+  int again_cases = 0;
+  int again_stalled = 0;
+  int again_worst = -1;
+
+  // All four ports restart with first frames 0, 0, 1 and 2 cycles apart, and
+  // the port at `position` stops again one edge after its first commit, while
+  // the other restart keys wait. With `stalled` the descriptor queue is full
+  // until 40 cycles after that commit, well after the second release, so
+  // that every restart key waits on the credit. The stopped port's first
+  // frame, when it is still undecided at the second reset, is only measured.
+  task automatic again_case(int first_port, int position, bit stalled);
+    int     restarted [$];
+    int     offsets [$] = '{0, 0, 1, 2};
+    int     none [$];
+    longint commits [4];
+    int     worst;
+    int     waited = 0;
+    string  what;
+
+    for (int i = 0; i < 4; i++) restarted.push_back((first_port + i) % 4);
+    collision_idle();
+    if (stalled) begin
+      ready_mode = R_LOW;
+      foreach (jobs[n]) repeat (DSC_DEPTH / 4) jobs[n].push_back(short_job(n));
+      foreach (traffic[n]) wait_port_idle(n);
+      wait_cycles(100);
+      if (sb.outstanding() != DSC_DEPTH - 1)
+        sb.fail($sformatf("bench: %0d frames undecided with the queue full, expected %0d",
+                          sb.outstanding(), DSC_DEPTH - 1));
+    end
+    collision_plan(restarted, offsets, none, none, 1'b0, restarted[position], stalled, commits);
+    if (stalled) begin
+      while (sb.outstanding() > 0 && waited < 600) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (sb.outstanding() > 0)
+        sb.fail($sformatf("again: %0d committed frames undecided %0d cycles after a credit stall, port %0d stopped again",
+                          sb.outstanding(), waited, restarted[position]));
+      again_stalled++;
+    end else begin
+      collision_measure(restarted, commits, worst);
+      foreach (sb.restart_log[k])
+        if (sb.restart_log[k].port == restarted[position] && sb.restart_log[k].limit < 0 &&
+            sb.restart_log[k].latency > again_worst)
+          again_worst = sb.restart_log[k].latency;
+    end
+    again_cases++;
+    what = $sformatf("again: port %0d stopped again", restarted[position]);
+    if (stalled) what = {what, " after a credit stall"};
+    traffic_decided(what);
+  endtask
+
+  // A KEY FROM BEFORE THE RESET
+
+  int old_key_cases = 0;
+  int old_key_ahead = 0;      // keys from before a reset decided ahead of a key of another port
+  int old_key_worst = -1;
+
+  // Port n commits a frame, its clock stops at the next edge and it is reset
+  // while stopped. That key still waits when the port is released, because
+  // a key of each other port committed just before it, so it takes the
+  // restart priority. The port's first full frame after the restart is then
+  // a running key, committed just after a frame of each other port, and its
+  // latency is only reported.
+  task automatic old_key_case(int n);
+    step_t   plan [$];
+    int      others [$];
+    longint  commits [4];
+    longint  first;
+    longint  second;
+    longint  cycle;
+    realtime edge_time;
+    realtime other_edge;
+    realtime earliest;
+    rx_job   job = short_job(n);
+    int      length = job.data.size();
+    longint  old_shown;
+    longint  new_shown;
+    longint  shown;
+    int      latency;
+    int      passed = 0;
+    int      behind = 0;
+
+    for (int i = 1; i < 4; i++) others.push_back((n + i) % 4);
+    collision_idle();
+
+    // the key from before the reset, with a key of each other port just ahead
+    plan.push_back(timed_send(n, core_edges + COLLISION_LEAD, 1'b1, first, edge_time));
+    foreach (others[i]) plan.push_back(timed_send(others[i], first - 4 + i, 1'b1, commits[others[i]], other_edge));
+
+    // the restart, four port periods after the reset at the earliest
+    earliest = stop_steps(n, edge_time, plan) + (4.0 + RESET_EDGES + length + 11.5) * rx_period[n];
+    second = cycle_at(earliest - core_period / 2.0) + 1;
+    edge_time = core_rise(second) + core_period / 2.0;
+    plan.push_back(plan_step(edge_time - (RESET_EDGES + length + 11.5) * rx_period[n], E_RUN, n, job));
+    plan.push_back(plan_step(edge_time - (length + 11.5) * rx_period[n], E_REOPEN, n));
+    foreach (others[i]) plan.push_back(timed_send(others[i], second - 4 + i, 1'b0, cycle, other_edge));
+    sb.key_waits[n] = 1'b1;
+    run_plan(plan);
+
+    wait_decision(n, second, second, 400, new_shown);
+    old_shown = decision_of(n, first, first);
+    old_key_cases++;
+    if (old_shown < 0 || new_shown < 0) begin
+      sb.fail($sformatf("old key: port %0d's key committed in cycle %0d before its reset or its first frame after it, committed in cycle %0d, was not decided",
+                        n, first, second));
+      return;
+    end
+    latency = int'(new_shown - second);
+    if (latency > old_key_worst) old_key_worst = latency;
+    $display("collision: port %0d's first full frame after a restart behind a key from before it, %0d cycles",
+             n, latency);
+
+    // The key from before the reset is fetched ahead of the other ports' keys
+    // that ident has not taken when the port comes up, and the first full
+    // frame, a running key, cannot pass the key fetched before its own pointer
+    // was seen.
+    foreach (others[i]) begin
+      shown = decision_of(others[i], first - 5, first - 1);
+      if (shown < 0) sb.fail($sformatf("bench: port %0d's frame just before port %0d's key from before its reset is missing or off its cycle",
+                                       others[i], n));
+      else if (shown > old_shown) passed++;
+      wait_decision(others[i], second - 5, second - 1, 200, shown);
+      if (shown < 0) sb.fail($sformatf("bench: port %0d's frame just before port %0d's first frame after its restart is missing or off its cycle",
+                                       others[i], n));
+      else if (shown < new_shown) behind++;
+    end
+    if (passed == 0)
+      sb.fail($sformatf("old key: port %0d's key from before its reset was decided after every key committed just before it, without the restart priority",
+                        n));
+    else old_key_ahead++;
+    if (behind == 0)
+      sb.fail($sformatf("old key: port %0d's first frame after its restart was decided ahead of every key committed just before it, as only a restart key can be",
+                        n));
+  endtask
+
+  // One, two and then three ports restart together or a few cycles apart,
+  // while a running port's key is committed from 22 cycles ahead of the
+  // first restart key to 2 cycles behind it. Further running ports commit a
+  // key at a random point from 40 cycles ahead to 4 behind. Then the cases
+  // above, each on every port.
+  task automatic test_collision();
+    int align [8] = '{-22, -18, -14, -10, -7, -4, -1, 2};
+    int pairs [6][2] = '{'{0, 1}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 3}, '{1, 2}};
+    int restarted [$];
+    int offsets [$];
+    int running [$];
+    int aligns [$];
+    int index = 0;
+    int second;
+    int third;
+
+    power_on();
+    setup_standard();
+    foreach (noise[n]) noise[n] = 1'b1;
+    foreach (collision_worst[c, d]) collision_worst[c][d] = -1;
+    ready_mode = R_HIGH;
+
+    $display("%0.1f us: collision: one port", $realtime / 1000.0);
+    for (int n = 0; n < 4; n++)
+      for (int k = 0; k < 8; k += 2) begin
+        restarted = {n};
+        offsets = {0};
+        running = {(n + 1) % 4, (n + 2) % 4, (n + 3) % 4};
+        second = pick(-40, 4);
+        third = pick(-40, 4);
+        aligns = {align[k], second, third};
+        collision_case(restarted, offsets, running, aligns);
+      end
+
+    $display("%0.1f us: collision: two ports", $realtime / 1000.0);
+    for (int spread = 0; spread <= 12; spread++)
+      foreach (align[k]) begin
+        int pair = index % 6;
+        restarted = {pairs[pair][0], pairs[pair][1]};
+        offsets = (index / 6) % 2 ? '{spread, 0} : '{0, spread};
+        running = {};
+        for (int n = 0; n < 4; n++) if (!(n inside {restarted})) running.push_back(n);
+        if (index % 2) running.reverse();
+        second = pick(-40, 4);
+        aligns = {align[k], second};
+        collision_case(restarted, offsets, running, aligns);
+        index++;
+      end
+
+    $display("%0.1f us: collision: three ports", $realtime / 1000.0);
+    for (int spread = 0; spread <= 12; spread++)
+      foreach (align[k]) begin
+        int idle_port = index % 4;
+        int middle = pick(0, spread);
+        int turn = (index / 4) % 3;
+        restarted = {};
+        for (int n = 0; n < 4; n++) if (n != idle_port) restarted.push_back(n);
+        offsets = turn == 0 ? '{0, middle, spread} : turn == 1 ? '{spread, 0, middle} : '{middle, spread, 0};
+        running = {idle_port};
+        aligns = {align[k]};
+        collision_case(restarted, offsets, running, aligns);
+        index++;
+      end
+
+    for (int count = 1; count <= 3; count++)
+      for (int spread = 0; spread <= 12; spread++)
+        if (collision_worst[count][spread] >= 0)
+          $display("collision: %0d ports, commits %0d cycles apart, worst first frame %0d cycles",
+                   count, spread, collision_worst[count][spread]);
+
+    $display("%0.1f us: collision: one restart key against one running key", $realtime / 1000.0);
+    for (int n = 0; n < 4; n++)
+      for (int delay = 1; delay <= 10; delay++) alone_case(n, (n + 1 + delay % 3) % 4, delay);
+    $display("collision: %0d restart keys 1 to 10 cycles behind a running key, %0d decided ahead of it, worst %0d cycles, %0d overtaken keys checked",
+             alone_cases, alone_ahead, alone_worst, alone_overtaken);
+
+    $display("%0.1f us: collision: key from before a reset", $realtime / 1000.0);
+    for (int n = 0; n < 4; n++) old_key_case(n);
+    $display("collision: %0d of %0d keys from before a reset took the restart priority",
+             old_key_ahead, old_key_cases);
+
+    $display("%0.1f us: collision: port stopped again before its first decision", $realtime / 1000.0);
+    for (int stalled = 0; stalled < 2; stalled++)
+      for (int position = 0; position < 4; position++) again_case(stalled, position, stalled);
+    $display("collision: %0d ports stopped again, %0d of them after a credit stall, %0d first frames decided after the second reset, worst %0d cycles",
+             again_cases, again_stalled, sb.age_lost_count, again_worst);
+
+    quiesce();
+    read_all_streams();
+  endtask
+
   // RUN CONTROL
 
   real watchdog_us = 3000.0;
   bit  settings_read = 0;
+  int  latency_limit = LATENCY_BOUND;
+  int  overtake_limit = 8;
 
   function automatic string fixed2(real value);
     return $sformatf("%0.2f", value);
@@ -2522,6 +3064,26 @@
       if (install_restart_worst < 0) sb.fail("no restart was measured at an install");
       $display("FIGURE restart_latency_at_install_cycles %0d", install_restart_worst);
     end
+    if (test_name == "collision") begin
+      if (collision_together[2] == 0 || collision_together[3] == 0)
+        sb.fail("no two or three restart keys committed in one cycle");
+      if (sb.restart_burst_count == 0) sb.fail("no restart key was measured against the decision interval");
+      if (sb.overtaken_checked == 0) sb.fail("no key overtaken by restart keys was measured");
+      if (alone_overtaken == 0) sb.fail("no restart key alone overtook a running key");
+      if (old_key_cases < 4 || old_key_worst < 0) sb.fail("not every port restarted behind a key from before its reset");
+      if (again_cases < 8 || again_stalled < 4 || again_worst < 0)
+        sb.fail("not every port was stopped again before its first decision, with and without a credit stall");
+      $display("collision: %0d cases, %0d with two and %0d with three restart keys committed in one cycle",
+               collision_cases, collision_together[2], collision_together[3]);
+      $display("FIGURE collision_worst_cycles %0d", sb.restart_held_max);
+      $display("FIGURE collision_three_worst_cycles %0d", sb.restart_burst_max);
+      $display("FIGURE collision_alone_worst_cycles %0d", alone_worst);
+      $display("FIGURE collision_stopped_again_worst_cycles %0d", again_worst);
+      $display("FIGURE collision_old_key_first_frame_cycles %0d", old_key_worst);
+    end
+    $display("keys overtaken by restart keys: %0d checked, largest gap %0d cycles; %0d behind another overtaken key, largest gap %0d; %0d behind a possible restart key",
+             sb.overtaken_checked, sb.overtaken_gap_max, sb.overtaken_shared, sb.overtaken_shared_max,
+             sb.overtaken_unsure);
     $display("FIGURE lost_decisions %0d", sb.lost);
     $display("FIGURE spurious_decisions %0d", sb.spurious);
     $display("FIGURE corrupted_decisions %0d", sb.corrupted);
@@ -2540,7 +3102,11 @@
     if ($value$plusargs("test=%s", test_name)) ;
     if ($value$plusargs("seed=%d", seed_value)) ;
     if ($value$plusargs("restart_limit=%d", restart_limit)) ;
+    if ($value$plusargs("latency_limit=%d", latency_limit)) ;
+    if ($value$plusargs("overtake_limit=%d", overtake_limit)) ;
     sb.restart_limit = restart_limit;
+    sb.latency_limit = latency_limit;
+    sb.overtake_limit = overtake_limit;
     seed(seed_value);
     sb.trace = $test$plusargs("trace");
     foreach (rx_period[n]) begin
@@ -2549,7 +3115,7 @@
     end
     $display("run %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
 
-    if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config"})) begin
+    if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config", "collision"})) begin
       sb.fail({"unknown test ", test_name});
       finish_run(1'b0);
     end
@@ -2605,5 +3171,13 @@
       finish_run(1'b1);
     end
   end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "collision") begin
+      test_collision();
+      finish_run(1'b1);
+    end
+  end
 
 endmodule
