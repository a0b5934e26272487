--- a/tb/frer_scoreboard.sv
+++ b/tb/frer_scoreboard.sv
@@ -28,6 +28,9 @@
     bit           must_refuse = 0;  // start byte within eleven cycles of an end byte
     frame_rec     waiting [$];            // committed frames of the port without a descriptor at the start byte
     bit           after_restart = 0;
+    bit           restart = 0;            // a restart key, or possibly one
+    bit           restart_unsure = 0;     // keys from before its port's reset still waited
+    int           restart_ahead = 0;      // restart keys of other ports undecided at the commit
     int           same_ahead = 0;
     int           other_ahead = 0;
     longint       shows_at_commit = 0;
@@ -111,8 +114,22 @@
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
+    int     limit;
+    bit     burst;     // held to the decision interval, not to the bound
+  } restart_t;
+
   class frer_scoreboard;
 
     frer_model model;
@@ -129,6 +146,9 @@
     longint     last_eof_edge [4] = '{default: 0};
     int         undecided [4] = '{default: 0};  // committed frames without a descriptor
     bit         restart_flag [4] = '{default: 0};
+    bit         restart_due [4] = '{default: 0};   // the port's next commit is a restart key
+    bit         restart_sure [4] = '{default: 0};
+    longint     table_writes [$];
     int         serial = 0;
     realtime    show_times [4][$];
     show_t      recent [$];
@@ -153,6 +173,17 @@
     longint restart_commit = -1;       // and the core edge of its commit
     int restart_limit = LATENCY_BOUND;
     int restart_count [4] = '{default: 0};
+    int restart_held_max = -1;         // first frames held to restart_limit
+    int restart_burst_max = -1;        // n-th of n >= 3 restart keys committed too close
+    int restart_burst_count = 0;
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
@@ -180,6 +211,8 @@
         last_eof_edge[p] = -1000;
         undecided[p]     = 0;
         restart_flag[p]  = 1'b0;
+        restart_due[p]   = 1'b0;
+        restart_sure[p]  = 1'b0;
         open_frame[p]    = null;
       end
       last_ready_low = 0;
@@ -237,6 +270,16 @@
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
@@ -299,6 +342,29 @@
       last_eof_edge[port] = -1000;
     endfunction
 
+    // The port's next key is a restart key. Where keys from before the reset
+    // still wait, the first of them fetched after the release takes the
+    // priority instead, and the bench cannot tell which, so all of them may be.
+    function void port_release(int port);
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
@@ -307,6 +373,8 @@
         undecided[p] = 0;
         show_times[p].delete();
         restart_flag[p] = 1'b0;
+        restart_due[p]  = 1'b1;
+        restart_sure[p] = 1'b1;
       end
       recent.delete();
       model = new();
@@ -645,6 +713,17 @@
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
@@ -731,29 +810,91 @@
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
+      if (ready_ok && f.same_ahead == 0 && f.other_ahead + later <= 1 && restarts_ahead == 0) begin
         latency_count++;
         if (latency > latency_max) latency_max = latency;
-        if (latency > LATENCY_BOUND)
+        if (latency > latency_limit)
           fail($sformatf("latency %0d cycles without contention: %s, committed at %0.3f ns, %0d keys of other ports undecided then, %0d committed with it or later and decided first",
                          latency, describe(f), f.t_commit, f.other_ahead, later));
       end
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
+      // The n-th restart key is held to the bound when it commits at least
+      // 8 (n - 2) cycles after the first, and to the decision interval otherwise.
       if (f.after_restart && ready_ok && f.same_ahead == 0) begin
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
@@ -2457,10 +2464,230 @@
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
+  typedef enum int {E_RUN, E_RELEASE, E_SEND} step_e;
+
+  typedef struct {
+    realtime at;
+    step_e   kind;
+    int      port;
+  } step_t;
+
+  rx_job  first_job [4];
+  rx_job  lead_job [4];
+  rx_job  timed_job [4];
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
+  task automatic stop_clock(int n);
+    rx_stop_at[n] = rx_edges[n] + 1;
+    while (rx_next_rise[n] < 1.0e14 || rx_clk[n]) @(posedge core_clk);
+    rx_stop_at[n] = -1;
+    drv_job[n] = null;
+    drv_gap[n] = 0;
+  endtask
+
+  // The ports in `restarted` are stopped, reset while stopped and started
+  // again so that their first frames commit `offsets` cycles after the
+  // planned cycle. Each running port sends two frames at line rate, the
+  // second committing `aligns` cycles from it.
+  task automatic collision_case(int restarted [$], int offsets [$], int running [$], int aligns [$]);
+    step_t    plan [$];
+    step_t    step;
+    longint   start;
+    realtime  commit;
+    realtime  edge_time;
+    int       length;
+    int       waited = 0;
+    int       spread = 0;
+    int       worst = -1;
+    int       found;
+    bit       together = 1'b1;
+
+    foreach (traffic[n]) wait_port_idle(n);
+    while (sb.outstanding() > 0 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    foreach (restarted[i]) stop_clock(restarted[i]);
+    foreach (restarted[i]) begin
+      async_point();
+      rx_rst_n[restarted[i]] = 1'b0;
+    end
+    sb.restart_log.delete();
+
+    // plan
+    start = core_edges + COLLISION_LEAD;
+    foreach (restarted[i]) begin
+      int n = restarted[i];
+      first_job[n] = short_job(n);
+      length = first_job[n].data.size();
+      commit = core_rise(start + offsets[i]) + core_period / 2.0;
+      plan.push_back('{commit - (RESET_EDGES + length + 11.5) * rx_period[n], E_RUN, n});
+      plan.push_back('{commit - (length + 11.5) * rx_period[n], E_RELEASE, n});
+      if (offsets[i] > spread) spread = offsets[i];
+      if (offsets[i] != offsets[0]) together = 1'b0;
+    end
+    foreach (running[i]) begin
+      int m = running[i];
+      lead_job[m] = short_job(m);
+      timed_job[m] = short_job(m);
+      edge_time = port_edge_near(m, core_rise(start + aligns[i]) + core_period / 2.0);
+      length = timed_job[m].data.size() + 10 + lead_job[m].data.size() + lead_job[m].gap_after;
+      plan.push_back('{edge_time - (length + 0.75) * rx_period[m], E_SEND, m});
+    end
+    plan.sort(x) with (x.at);
+
+    foreach (plan[i]) begin
+      step = plan[i];
+      if (step.at > $realtime) #(step.at - $realtime);
+      case (step.kind)
+        E_RUN: begin
+          rx_run[step.port] = 1'b1;
+          jobs[step.port].push_back(first_job[step.port]);
+        end
+        E_RELEASE: begin
+          async_point();
+          rx_rst_n[step.port] = 1'b1;
+          sb.restart_flag[step.port] = 1'b1;
+          stops[step.port]++;
+        end
+        default: begin
+          jobs[step.port].push_back(lead_job[step.port]);
+          jobs[step.port].push_back(timed_job[step.port]);
+        end
+      endcase
+    end
+
+    // every first frame measured, in its planned cycle
+    waited = 0;
+    while (sb.restart_log.size() < restarted.size() && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    foreach (restarted[i]) begin
+      found = 0;
+      foreach (sb.restart_log[k])
+        if (sb.restart_log[k].port == restarted[i]) begin
+          found++;
+          if (sb.restart_log[k].commit != start + offsets[i])
+            sb.fail($sformatf("bench: port %0d's first frame committed in cycle %0d, planned %0d",
+                              restarted[i], sb.restart_log[k].commit, start + offsets[i]));
+          if (sb.restart_log[k].latency > worst) worst = sb.restart_log[k].latency;
+        end
+      if (found != 1)
+        sb.fail($sformatf("bench: port %0d's first frame after its restart measured %0d times", restarted[i], found));
+    end
+    collision_cases++;
+    if (together) collision_together[restarted.size()]++;
+    if (worst > collision_worst[restarted.size()][spread]) collision_worst[restarted.size()][spread] = worst;
+  endtask
+
+  // One, two and then three ports restart together or a few cycles apart,
+  // while a running port's key is committed from 22 cycles ahead of the
+  // first restart key to 2 cycles behind it. Further running ports commit a
+  // key at a random point from 40 cycles ahead to 4 behind.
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
@@ -2522,6 +2749,19 @@
       if (install_restart_worst < 0) sb.fail("no restart was measured at an install");
       $display("FIGURE restart_latency_at_install_cycles %0d", install_restart_worst);
     end
+    if (test_name == "collision") begin
+      if (collision_together[2] == 0 || collision_together[3] == 0)
+        sb.fail("no two or three restart keys committed in one cycle");
+      if (sb.restart_burst_count == 0) sb.fail("no restart key was measured against the decision interval");
+      if (sb.overtaken_checked == 0) sb.fail("no key overtaken by restart keys was measured");
+      $display("collision: %0d cases, %0d with two and %0d with three restart keys committed in one cycle",
+               collision_cases, collision_together[2], collision_together[3]);
+      $display("FIGURE collision_worst_cycles %0d", sb.restart_held_max);
+      $display("FIGURE collision_three_worst_cycles %0d", sb.restart_burst_max);
+    end
+    $display("keys overtaken by restart keys: %0d checked, largest gap %0d cycles; %0d behind another overtaken key, largest gap %0d; %0d behind a possible restart key",
+             sb.overtaken_checked, sb.overtaken_gap_max, sb.overtaken_shared, sb.overtaken_shared_max,
+             sb.overtaken_unsure);
     $display("FIGURE lost_decisions %0d", sb.lost);
     $display("FIGURE spurious_decisions %0d", sb.spurious);
     $display("FIGURE corrupted_decisions %0d", sb.corrupted);
@@ -2540,7 +2780,11 @@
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
@@ -2549,7 +2793,7 @@
     end
     $display("run %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
 
-    if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config"})) begin
+    if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config", "collision"})) begin
       sb.fail({"unknown test ", test_name});
       finish_run(1'b0);
     end
@@ -2605,5 +2849,13 @@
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
