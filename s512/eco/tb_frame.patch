diff -ruN a/tb/frer_scoreboard.sv b/tb/frer_scoreboard.sv
--- a/tb/frer_scoreboard.sv	2026-12-27 22:56:21.887201796 +0000
+++ b/tb/frer_scoreboard.sv	2026-12-27 23:19:48.411751800 +0000
@@ -5,6 +5,7 @@
   import frer_pkg::*;
   import frer_model_pkg::*;
   import frer_stim_pkg::*;
+  import frame_engine_pkg::*;
 
   localparam int SLOTS = 32;              // key buffer slots per port
   localparam int LATENCY_BOUND = 40;      // core cycles, commit to descriptor
@@ -153,6 +154,8 @@
   class frer_scoreboard;
 
     frer_model model;
+    frame_engine engine = new();
+    realtime   offer_start = 0.0;  // start of the core cycle whose descriptor the bench passes on
     int        errors = 0;
     bit        trace = 0;
     int        error_prints = 200;
@@ -280,6 +283,14 @@
       while (pending[port].size() > 0 && pending[port][0].commit_edge <= edge_index) begin
         f = pending[port].pop_front();
         if (f.state != F_PENDING) continue;
+        engine.commit(port, f.serial, now);
+        if (engine.status_of(port, f.serial) == R_REFUSED) begin
+          f.state  = F_DROPPED;
+          f.reason = "refused at its start byte";
+          refused++;
+          refused_port[port]++;
+          continue;
+        end
         f.state       = F_COMMITTED;
         f.t_commit    = now;
         f.core_commit = core_edges;
@@ -329,7 +340,10 @@
       if (!active) return;
 
       if (sof) begin
-        if (open_frame[port] != null) drop(open_frame[port], "cut by a start byte");
+        if (open_frame[port] != null) begin
+          engine.finish(port, open_frame[port].serial, 1'b0);
+          drop(open_frame[port], "cut by a start byte");
+        end
         f = new();
         f.port        = port;
         f.serial      = serial++;
@@ -342,6 +356,7 @@
         next_number[port]++;
         frames[port].push_back(f);
         open_frame[port] = f;
+        engine.start(port, f.serial, f.number, now, f.must_refuse);
       end
 
       f = open_frame[port];
@@ -350,6 +365,7 @@
       if (eof) begin
         last_eof_edge[port] = edge_index;
         open_frame[port] = null;
+        engine.finish(port, f.serial, !err);
         if (err) begin
           drop(f, "error at its end byte");
         end else if (f.must_refuse) begin
@@ -364,6 +380,7 @@
     endfunction
 
     function void port_reset(int port);
+      engine.port_reset(port);
       if (open_frame[port] != null) drop(open_frame[port], "port reset");
       open_frame[port] = null;
       for (int i = 0; i < pending[port].size(); i++)
@@ -390,6 +407,7 @@
     endfunction
 
     function void core_reset();
+      engine.core_reset();
       foreach (frames[p]) begin
         port_reset(p);
         for (int i = 0; i < frames[p].size(); i++) if (frames[p][i].state != F_DROPPED) drop(frames[p][i], "core reset");
@@ -413,7 +431,10 @@
 
     function int outstanding();
       int count = 0;
-      foreach (undecided[p]) count += undecided[p];
+      foreach (frames[p])
+        for (int i = 0; i < frames[p].size(); i++)
+          if (frames[p][i].state == F_COMMITTED && engine.status_of(p, frames[p][i].serial) inside {R_ADMITTED, R_DOUBT})
+            count++;
       foreach (pending[p]) for (int i = 0; i < pending[p].size(); i++) if (pending[p][i].state == F_PENDING) count++;
       return count;
     endfunction
@@ -751,8 +772,11 @@
       bit       ready_ok;
       frame_rec f;
       dsc_t     want;
-      string    what;
       show_t    entry;
+      int       serial_found;
+      string    problem;
+      int       passed [$];
+      int       missed [$];
 
       shows++;
       decisions++;
@@ -767,20 +791,20 @@
       show_times[port].push_back(now);
       foreach (reads[i]) if (reads[i].answered) reads[i].decisions_after++;
 
-      for (int i = 0; i < frames[port].size(); i++)
-        if (frames[port][i].state == F_COMMITTED && frames[port][i].number == d.frame) begin
-          index = i;
-          break;
-        end
-      if (index < 0) begin
-        spurious++;
-        what = "no such frame";
+      // the forwarding engine's matching (Frame matching)
+      engine.offer(port, offer_start);
+      serial_found = engine.match(port, d.frame, problem, passed, missed);
+      if (problem != "" && serial_found >= 0) fail($sformatf("frame matching: %s", problem));
+      if (serial_found >= 0)
         for (int i = 0; i < frames[port].size(); i++)
-          if (frames[port][i].number == d.frame) begin
-            what = describe(frames[port][i]);
+          if (frames[port][i].serial == serial_found) begin
+            index = i;
             break;
           end
-        fail($sformatf("spurious descriptor %s: %s", dsc_text(d), what));
+      if (index < 0) begin
+        spurious++;
+        fail($sformatf("spurious descriptor %s: %s", dsc_text(d),
+                       problem != "" ? problem : "its frame is not in the bench's list"));
         expire_reads();
         return;
       end
@@ -792,13 +816,13 @@
         f.state = F_DROPPED;
         f.reason = "refused";
         f.waiting.delete();
-        if (f.may_refuse) begin
-          refused++;
-          refused_port[port]++;
-        end else begin
+        if (f.serial inside {missed}) begin
           lost++;
-          fail($sformatf("lost decision: %s, committed at %0.3f ns, skipped by frame %0d",
+          fail($sformatf("lost decision: %s, admitted at its start byte and committed at %0.3f ns, passed by frame %0d",
                          describe(f), f.t_commit, d.frame));
+        end else begin
+          refused++;
+          refused_port[port]++;
         end
       end
       f = frames[port][index];
@@ -1110,15 +1134,17 @@
     endfunction
 
     function void finish();
+      int missed [$];
+      engine.settle_end(missed);
       foreach (frames[p]) begin
         for (int i = 0; i < frames[p].size(); i++) begin
           if (frames[p][i].state != F_COMMITTED) continue;
-          if (frames[p][i].may_refuse) begin
+          if (!(frames[p][i].serial inside {missed})) begin
             refused++;
             refused_port[p]++;
           end else begin
             lost++;
-            fail($sformatf("lost decision: %s, committed at %0.3f ns, never decided",
+            fail($sformatf("lost decision: %s, admitted at its start byte and committed at %0.3f ns, never decided",
                            describe(frames[p][i]), frames[p][i].t_commit));
           end
         end
diff -ruN a/tb/frer_tb.sv b/tb/frer_tb.sv
--- a/tb/frer_tb.sv	2026-12-27 22:56:21.887677497 +0000
+++ b/tb/frer_tb.sv	2026-12-27 23:40:40.108644760 +0000
@@ -475,8 +475,20 @@
     sat_prev_edge = show_edge;
   endfunction
 
+  realtime core_cycle_start = 0.0;  // start of the cycle that the next core edge closes
+  longint  last_offer_edge = 0;
+
+  // A frame in doubt whose descriptor has not come once dsc_ready has been
+  // high for QUIET_CYCLES with no descriptor offered was refused, which the
+  // engine then settles. The interface gives no such time, so it is well
+  // over the bounds of any key's latency.
+  localparam int QUIET_CYCLES = 200;
+
   always @(posedge core_clk) begin
-    dsc_t d;
+    dsc_t    d;
+    realtime cycle_start;
+    cycle_start = core_cycle_start;
+    core_cycle_start = $realtime;
     if (!core_rst_n) core_since_release = 0;
     else if (core_since_release < 1_000_000) core_since_release++;
     if (dsc_ready !== 1'b1) sb.last_ready_low = core_edges;
@@ -497,7 +509,10 @@
         sb.fail($sformatf("descriptor changed before its transfer: %s, was %s",
                           sb.dsc_text(d), sb.dsc_text(dsc_last)));
       if (dsc_valid === 1'b1 && !dsc_held) begin
+        sb.offer_start = cycle_start;
         sb.descriptor(d, $realtime, core_edges - 1);
+        log_seq(d);
+        last_offer_edge = core_edges;
         if (d.hit && d.pass) last_pass_time[d.handle] = $realtime;
         if (d.hit) handle_hit[d.handle] = 1'b1;
         boundary_decision(d, core_edges - 1);
@@ -541,6 +556,9 @@
       rsp_held = cfg_out_valid === 1'b1 && !cfg_out_ready;
       rsp_last = {cfg_out_last, cfg_out_data};
     end
+    sb.engine.advance($realtime);
+    if (core_edges - last_offer_edge >= QUIET_CYCLES && core_edges - sb.last_ready_low >= QUIET_CYCLES)
+      sb.engine.settle_quiet($realtime - real'(QUIET_CYCLES) * core_period);
   end
 
   always @(negedge core_clk) begin
@@ -1474,13 +1492,14 @@
       admitted[p] = 0;
       for (int i = 0; i < held[p].size(); i++) if (held[p][i].reason == "decided") admitted[p]++;
       total += admitted[p];
-      if (admitted[p] < SLOTS || admitted[p] > SLOTS + DSC_DEPTH - 1)
-        sb.fail($sformatf("port %0d held %0d admitted keys with the queue full", p, admitted[p]));
+      if (admitted[p] != SLOTS)
+        sb.fail($sformatf("port %0d held %0d admitted keys with the queue full, expected %0d", p, admitted[p], SLOTS));
     end
-    // A key assembled in key_fetch keeps its buffer slot until ident takes it, so it adds nothing.
-    if (total != 4 * SLOTS + DSC_DEPTH - 1)
-      sb.fail($sformatf("%0d keys admitted with every buffer and the queue full, expected %0d",
-                        total, 4 * SLOTS + DSC_DEPTH - 1));
+    // A port admits a frame only while fewer than SLOTS of its frames wait
+    // for their descriptors to be offered. With dsc_ready low no descriptor
+    // is offered after the one on the port, whose frame no longer waits.
+    if (total != 4 * SLOTS)
+      sb.fail($sformatf("%0d keys admitted with every buffer and the queue full, expected %0d", total, 4 * SLOTS));
     $display("full: admitted keys with the queue full %0d %0d %0d %0d", admitted[0], admitted[1],
              admitted[2], admitted[3]);
     $display("full: refused frames per port %0d %0d %0d %0d",
@@ -5219,6 +5238,8 @@
     restart_elder_worst = '{elder_alone_worst, elder_second_worst, elder_early_worst};
     $display("early_restart: %0d cases of given-up keys and an early key, the early key first in %0d",
              elder_cases, elder_early_first);
+    $display("%0.1f us: early_restart: a port reset after a commit that its early fetch has seen", $realtime / 1000.0);
+    commit_reset_family("early reset commit");
     quiesce();
   endtask
 
@@ -5249,6 +5270,485 @@
     quiesce();
   endtask
 
+  // FRAME MATCHING
+
+  // Frames on ports without streams, each with an R-TAG of its own
+  // sequence number, so that dsc_seq names the frame of every descriptor.
+  logic [15:0] own_seq = 16'h0100;
+  bit          feed [4] = '{default: 0};   // keep the port at line rate with such frames
+  bit          feed_faults = 0;            // some of them end in error or are cut
+  bit          seq_logging = 0;
+  logic [15:0] seq_log [$];                // dsc_seq of every descriptor, in order
+
+  function automatic rx_job own_job(int n);
+    header_t h = default_header();
+    rx_job   j = new();
+    h.rtag = 1'b1;
+    h.seq = own_seq;
+    h.length = 64;
+    j.data = build_frame(h);
+    j.gap_after = 20;
+    j.expect_hit = 0;
+    j.expect_handle = 0;
+    j.expect_pass = 1;
+    j.expect_tag_op = 0;
+    j.expect_seq = int'(own_seq);
+    j.label = $sformatf("port %0d frame of sequence number %04h", n, own_seq);
+    own_seq++;
+    return j;
+  endfunction
+
+  function automatic rx_job feed_job(int n);
+    rx_job j = own_job(n);
+    if (feed_faults && chance(4)) begin
+      j.err = 1'b1;
+    end else if (feed_faults && chance(3)) begin
+      j.eof = 1'b0;                          // cut by the next start byte
+      j.gap_after = 0;
+      repeat (pick(1, j.data.size() - 2)) void'(j.data.pop_back());
+    end
+    return j;
+  endfunction
+
+  for (genvar n = 0; n < 4; n++) begin : g_feed
+    initial forever begin
+      @(posedge core_clk);
+      if (feed[n] && jobs[n].size() < 2) jobs[n].push_back(feed_job(n));
+    end
+  end
+
+  function automatic void log_seq(dsc_t d);
+    if (seq_logging) seq_log.push_back(d.seq);
+  endfunction
+
+  function automatic int seqs_between(logic [15:0] first, logic [15:0] last);
+    int count = 0;
+    foreach (seq_log[i]) if (seq_log[i] >= first && seq_log[i] < last) count++;
+    return count;
+  endfunction
+
+  function automatic bit seq_seen(logic [15:0] seq);
+    foreach (seq_log[i]) if (seq_log[i] == seq) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Stops port n's clock between two edges, resets the port while it
+  // stands, runs it for RESET_EDGES edges in reset and releases it. The
+  // frame on the pins and the jobs still queued are dropped.
+  task automatic frame_port_reset(int n);
+    longint r0;
+    stop_clock(n);
+    jobs[n].delete();
+    #(uniform(20.0, 80.0));
+    async_point();
+    rx_rst_n[n] = 1'b0;
+    #(uniform(20.0, 80.0));
+    rx_run[n] = 1'b1;
+    r0 = rx_edges[n];
+    while (rx_edges[n] < r0 + RESET_EDGES) @(posedge core_clk);
+    async_point();
+    rx_rst_n[n] = 1'b1;
+    sb.restart_flag[n] = 1'b1;
+    stops[n]++;
+  endtask
+
+  task automatic wait_frames(int n, int count);
+    realtime seen;
+    int      waited = 0;
+    for (int k = 0; k < count; k++) begin
+      seen = last_sof_time[n];
+      while (last_sof_time[n] == seen && waited < 400_000) begin
+        @(posedge core_clk);
+        waited++;
+      end
+    end
+  endtask
+
+  // STALLS OF ONE PORT
+  int          stall_frames [2] = '{110, 40};
+  int          stall_admitted [2] = '{default: -1};
+  int          stall_sent [2] = '{default: 0};
+
+  task automatic frame_stall_case(int n, int index);
+    logic [15:0] first;
+    logic [15:0] last;
+    realtime     frame_time = 84.0 * rx_period[n];
+
+    ready_mode = R_LOW;
+    wait_cycles(20);
+    first = own_seq;
+    feed[n] = 1'b1;
+    wait_frames(n, 1);
+    #(real'(stall_frames[index]) * frame_time - 0.5 * frame_time);
+    last = own_seq - 16'(jobs[n].size());
+    ready_mode = R_HIGH;
+    $display("%0.1f us: frame_stall: dsc_ready rises after %0d frames on port %0d", $realtime / 1000.0,
+             int'(last - first), n);
+    #(60.0 * frame_time);
+    feed[n] = 1'b0;
+    wait_port_idle(n);
+    drain();
+    stall_sent[index] = int'(last - first);
+    stall_admitted[index] = seqs_between(first, last);
+  endtask
+
+  // LINE RATE ON EVERY PORT
+  // Long stalls fill every buffer. Then dsc_ready opens for one cycle at a
+  // time, about once a frame time, so that each port's buffer stays full:
+  // at random, or aimed at the start bytes of ports that send in step, so
+  // that descriptors are offered while 32 frames wait and close to a start
+  // byte. Only frames in error break the step there, cut frames do not.
+  int random_spans = 0;
+  int aimed_pulses = 0;
+
+  task automatic ready_pulse();
+    ready_mode = R_HIGH;
+    wait_cycles(1);
+    ready_mode = R_LOW;
+  endtask
+
+  task automatic aimed_span(real length_us);
+    realtime span_end;
+    realtime frame_time = 84.0 * rx_period[0];
+    realtime next;
+    realtime target;
+
+    ready_mode = R_LOW;
+    foreach (feed[n]) feed[n] = 1'b0;
+    foreach (traffic[n]) wait_port_idle(n);
+    feed_faults = 1'b0;
+    @(posedge core_clk);
+    foreach (feed[n]) feed[n] = 1'b1;
+    wait_frames(0, 36);
+    span_end = $realtime + length_us * 1000.0;
+    while ($realtime < span_end) begin
+      next = last_sof_time[0] + frame_time;
+      while (next < $realtime + 3.0 * core_period + 50.0) next += frame_time;
+      target = next - uniform(0.0, 60.0) - 2.0 * core_period;
+      #(target - $realtime);
+      @(posedge core_clk);
+      ready_pulse();
+      aimed_pulses++;
+      if (chance(20)) begin
+        ready_mode = R_RANDOM;
+        ready_percent = 40;
+        wait_cycles(pick(1, 6));
+        ready_mode = R_LOW;
+      end
+    end
+    feed_faults = 1'b1;
+  endtask
+
+  task automatic frame_random_phase(real length_us);
+    realtime stop = $realtime + length_us * 1000.0;
+    feed_faults = 1'b1;
+    foreach (feed[n]) feed[n] = 1'b1;
+    while ($realtime < stop) begin
+      case (pick(0, 4))
+        0: begin
+          ready_mode = R_LOW;
+          wait_us(uniform(4.0, 20.0));
+        end
+        1: begin
+          realtime span_end = $realtime + uniform(5.0, 20.0) * 1000.0;
+          while ($realtime < span_end) begin
+            ready_pulse();
+            wait_cycles(pick(40, 120));
+          end
+        end
+        2: begin
+          ready_mode = R_RANDOM;
+          ready_percent = pick(5, 60);
+          wait_us(uniform(1.0, 6.0));
+        end
+        3: aimed_span(uniform(10.0, 30.0));
+        default: begin
+          ready_mode = R_HIGH;
+          wait_us(uniform(0.2, 3.0));
+        end
+      endcase
+      random_spans++;
+    end
+    foreach (feed[n]) feed[n] = 1'b0;
+    feed_faults = 1'b0;
+    ready_mode = R_HIGH;
+    foreach (traffic[n]) wait_port_idle(n);
+    drain();
+  endtask
+
+  task automatic test_frame_stall();
+    power_on();
+    foreach (noise[n]) noise[n] = 1'b1;
+    seq_logging = 1'b1;
+    $display("%0.1f us: frame_stall: port 0 at line rate, dsc_ready low for 110 frames", $realtime / 1000.0);
+    frame_stall_case(0, 0);
+    $display("%0.1f us: frame_stall: port 0 at line rate, dsc_ready low for 40 frames", $realtime / 1000.0);
+    frame_stall_case(0, 1);
+    $display("%0.1f us: frame_stall: every port at line rate, dsc_ready low for random spans", $realtime / 1000.0);
+    frame_random_phase(200.0);
+  endtask
+
+  // PORT RESETS WITH THE BUFFER FULL
+  int          reset_old [2] = '{default: -1};      // frames decided from before each reset
+  int          reset_new [2] = '{default: -1};      // and from after it
+  int          reset_number_cases = 0;
+  int          reset_offers = 0;
+
+  // Port n fills with dsc_ready low and refuses frames, is reset, and
+  // refuses frames again, which take the numbers of its waiting ones. Then
+  // dsc_ready rises with frames still arriving. The old frames' descriptors
+  // must come first, each on its own frame.
+  task automatic frame_reset_case(int n, int old_frames, int new_frames, int index);
+    logic [15:0] first = own_seq;
+    logic [15:0] middle;
+    logic [15:0] last;
+    int          start = seq_log.size();
+    int          last_old = -1;
+    int          first_new = -1;
+
+    ready_mode = R_LOW;
+    wait_cycles(20);
+    repeat (old_frames) jobs[n].push_back(own_job(n));
+    wait_frames(n, old_frames - 4);
+    frame_port_reset(n);
+    middle = own_seq;
+    repeat (new_frames) jobs[n].push_back(own_job(n));
+    wait_frames(n, new_frames / 2);
+    ready_mode = R_HIGH;
+    wait_port_idle(n);
+    last = own_seq;
+    drain();
+
+    for (int i = start; i < seq_log.size(); i++) begin
+      if (seq_log[i] >= first && seq_log[i] < middle) last_old = i;
+      if (seq_log[i] >= middle && seq_log[i] < last && first_new < 0) first_new = i;
+    end
+    if (first_new >= 0 && last_old > first_new)
+      sb.fail($sformatf("frame_reset: port %0d's frames after its reset were decided ahead of frames from before it", n));
+    reset_old[index] = seqs_between(first, middle);
+    reset_new[index] = seqs_between(middle, last);
+    $display("frame_reset: port %0d, %0d frames before the reset and %0d after, %0d and %0d decided",
+             n, int'(middle - first), int'(last - middle), reset_old[index], reset_new[index]);
+  endtask
+
+  // The port's last refused frame before its reset is numbered 0, and a
+  // few descriptors are offered before the reset, so that its frames no
+  // longer fill the buffer. Its first frame after the reset, numbered 0
+  // again, is refused by the number rule, and the next ones are admitted.
+  task automatic frame_number_case(int n);
+    logic [15:0] first;
+    int          shown;
+
+    frame_port_reset(n);
+    wait_cycles(20);
+    ready_mode = R_LOW;
+    wait_cycles(20);
+    repeat (65) jobs[n].push_back(own_job(n));
+    wait_port_idle(n);
+    wait_cycles(40);
+    shown = seq_log.size();
+    ready_mode = R_HIGH;
+    wait_cycles(3);
+    ready_mode = R_LOW;
+    wait_cycles(40);
+    reset_offers += seq_log.size() - shown;
+    if (seq_log.size() == shown) sb.fail("frame_reset: no descriptor was offered before the reset");
+    frame_port_reset(n);
+    first = own_seq;
+    repeat (3) jobs[n].push_back(own_job(n));
+    wait_port_idle(n);
+    wait_cycles(40);
+    ready_mode = R_HIGH;
+    drain();
+    if (seq_seen(first))
+      sb.fail($sformatf("frame_reset: port %0d's frame %04h, numbered 0 after the reset like its last refused frame, was decided",
+                        n, first));
+    if (!seq_seen(first + 16'd1) || !seq_seen(first + 16'd2))
+      sb.fail($sformatf("frame_reset: port %0d's frames after the one refused by the number rule were not decided", n));
+    reset_number_cases++;
+  endtask
+
+  task automatic test_frame_reset();
+    power_on();
+    foreach (noise[n]) noise[n] = 1'b1;
+    seq_logging = 1'b1;
+    $display("%0.1f us: frame_reset: port 1 reset with its buffer full", $realtime / 1000.0);
+    frame_reset_case(1, 50, 30, 0);
+    $display("%0.1f us: frame_reset: port 3 reset with its buffer full, fewer frames after", $realtime / 1000.0);
+    frame_reset_case(3, 40, 12, 1);
+    $display("%0.1f us: frame_reset: the refused number kept through a reset", $realtime / 1000.0);
+    for (int n = 0; n < 4; n++) frame_number_case(n);
+  endtask
+
+  // A PORT RESET AFTER THE COMMIT THAT AN EARLY FETCH HAS SEEN
+
+  // Ports a and b are reset and released together. Port a's first frame
+  // starts at once, and its clock stops `stop` edges after the edge that
+  // samples its end byte, inside the writes of its key, and the port is
+  // reset while the clock stands: its early fetch gives up and frees the
+  // early word registers. Port b's first frame starts `behind` port cycles
+  // after a's, its clock stops right after its commit edge, and the port is
+  // reset 8.4 ns later, after the core has seen the commit. An early fetch
+  // of b's key that runs when the core sees the commit does not give up on
+  // the reset. The class of b's key comes from the interface's cycle rules:
+  // the core sees a port edge's move in the second cycle after it (the
+  // commit in the second or third), a give-up follows a reset seen two or
+  // three cycles after it or a count standing three to five cycles, and
+  // the registers are free one or two cycles later. An early fetch reads
+  // one word a cycle and word 7 in the cycle after the commit is seen, so
+  // one that starts six cycles or more before then shows within 23, and
+  // one that starts later within 23 plus the cycles it starts late. A key
+  // that may not be fetched early shows within 30, as a restart key
+  // fetched after its commit.
+  localparam real COMMIT_RESET_NS = 8.4;
+
+  typedef enum int {B_FULL, B_LATE_START, B_AFTER, B_EITHER} commit_class_e;
+
+  int commit_cases = 0;
+  int commit_kinds [4] = '{default: 0};
+  int commit_worst [4] = '{default: -1};
+  int commit_worst_all = -1;
+
+  function automatic string commit_text(commit_class_e kind);
+    case (kind)
+      B_FULL:       return "fetched early from its first word";
+      B_LATE_START: return "whose early fetch started late and saw its commit";
+      B_AFTER:      return "fetched after its commit";
+      default:      return "fetched early or after its commit";
+    endcase
+  endfunction
+
+  task automatic commit_reset_case(int a, int b, int stop, int behind);
+    early_step_t   plan [$];
+    rx_job         first_a = short_job(a);
+    rx_job         first_b = short_job(b);
+    int            length = first_b.data.size();
+    realtime       commit_b;
+    realtime       run_b;
+    realtime       release_at;
+    realtime       run_a;
+    realtime       last_a;
+    realtime       word_a;
+    realtime       word_b;
+    realtime       sof_b;
+    longint        seen_a;
+    longint        seen_b;
+    longint        give_up_low;
+    longint        give_up_high;
+    longint        start_low;
+    longint        start_high;
+    longint        commit_seen;
+    longint        from;
+    longint        shown;
+    commit_class_e kind;
+    int            latency = -1;
+    int            bound;
+    int            spurious = sb.spurious;
+    string         what;
+
+    what = $sformatf("commit reset, port %0d stopped %0d edges after its end byte, port %0d %0d cycles behind",
+                     a, stop, b, behind);
+    collision_idle();
+    early_hold(a, 1'b1);
+    early_hold(b, 1'b1);
+    early_keys.delete();
+    from = core_edges;
+
+    // b's commit in the middle part of a cycle; the release between the
+    // RESET_EDGES-th and the next edge of each clock
+    commit_b = early_commit(core_edges + EARLY_LEAD);
+    run_b = commit_b - (real'(RESET_EDGES + length + 11 + behind) + 0.5) * rx_period[b];
+    release_at = run_b + real'(RESET_EDGES) * rx_period[b];
+    run_a = release_at - real'(RESET_EDGES) * rx_period[a];
+    sof_b = run_b + (real'(RESET_EDGES + behind) + 1.5) * rx_period[b];
+    last_a = run_a + (real'(RESET_EDGES + length + stop) + 0.5) * rx_period[a];
+    word_a = run_a + (real'(RESET_EDGES + length + 4) + 0.5) * rx_period[a];
+    word_b = commit_b - 7.0 * rx_period[b];
+    first_b.planned = cycle_at(commit_b);
+
+    plan.push_back(early_step(run_a, X_RUN, a, first_a, RESET_EDGES + length + stop));
+    plan.push_back(early_step(run_b, X_RUN, b, null, RESET_EDGES + length + 11 + behind));
+    plan.push_back(early_step(release_at, X_RELEASE, a));
+    plan.push_back(early_step(release_at, X_RELEASE, b));
+    plan.push_back(early_step(last_a + 1.5 * rx_period[a], X_RESET, a));
+    plan.push_back(early_step(commit_b + COMMIT_RESET_NS, X_RESET, b));
+
+    // the class of b's key
+    seen_a = cycle_at(word_a) + 2;
+    seen_b = cycle_at(word_b) + 2;
+    commit_seen = cycle_at(commit_b) + 2;
+    if (seen_b < seen_a) begin
+      start_low = seen_b;
+      start_high = seen_b;
+    end else begin
+      give_up_low = cycle_at(last_a + 1.5 * rx_period[a]) + 2;
+      if (cycle_at(last_a) + 5 < give_up_low) give_up_low = cycle_at(last_a) + 5;
+      give_up_high = cycle_at(last_a + 1.5 * rx_period[a] + 0.5) + 3;
+      if (cycle_at(last_a) + 7 < give_up_high) give_up_high = cycle_at(last_a) + 7;
+      start_low = give_up_low + 1 > seen_b ? give_up_low + 1 : seen_b;
+      start_high = give_up_high + 2 > seen_b ? give_up_high + 2 : seen_b;
+    end
+    if (start_high <= commit_seen - 6) kind = B_FULL;
+    else if (start_high < commit_seen) kind = B_LATE_START;
+    else if (start_low >= commit_seen + 1) kind = B_AFTER;
+    else kind = B_EITHER;
+    bound = LATE_F;
+    if (kind == B_FULL || kind == B_LATE_START) bound = EARLY_F + int'(start_high - (commit_seen - 6));
+    if (bound < EARLY_F) bound = EARLY_F;
+    if (bound > LATE_F) bound = LATE_F;
+    expect_key(b, first_b.planned, kind == B_FULL ? KEY_EARLY : KEY_LATE);
+
+    fork
+      begin
+        #(sof_b - 0.75 * rx_period[b] - $realtime);
+        jobs[b].push_back(first_b);
+      end
+    join_none
+    early_run(plan);
+
+    early_decided(what, b, first_b.planned, "restart key");
+    wait_cycles(40);
+    early_hold(a, 1'b1);
+    early_hold(b, 1'b1);
+    if (sb.spurious != spurious)
+      sb.fail($sformatf("%s: port %0d's key was decided although it was never committed", what, a));
+    shown = decision_of(b, first_b.planned, first_b.planned);
+    if (shown >= 0) begin
+      latency = int'(shown - first_b.planned);
+      if (latency > bound)
+        sb.fail($sformatf("%s: port %0d's restart key committed in cycle %0d, %s, was decided %0d cycles after its commit, over %0d",
+                          what, b, first_b.planned, commit_text(kind), latency, bound));
+      if (latency > commit_worst[int'(kind)]) commit_worst[int'(kind)] = latency;
+      if (latency > commit_worst_all) commit_worst_all = latency;
+    end
+    early_judge(what, from);
+    $display("%s: port %0d's key %s, decided %0d cycles after its commit, bound %0d (words seen from cycle %0d, early fetch from cycle %0d to %0d, commit seen in %0d)",
+             what, b, commit_text(kind), latency, bound, seen_b - from, start_low - from, start_high - from, commit_seen - from);
+    commit_kinds[int'(kind)]++;
+    commit_cases++;
+  endtask
+
+  task automatic commit_reset_family(string what);
+    int pairs [4][2] = '{'{0, 1}, '{2, 3}, '{1, 3}, '{0, 2}};
+    int index = 0;
+    for (int stop = 4; stop <= 10; stop++)
+      for (int behind = 0; behind <= 7; behind++) begin
+        commit_reset_case(pairs[index % 4][0], pairs[index % 4][1], stop, behind);
+        index++;
+      end
+    $display("%s: %0d cases; port b's key %s in %0d (worst %0d), %s in %0d (worst %0d), %s in %0d (worst %0d), %s in %0d (worst %0d)",
+             what, commit_cases, commit_text(B_FULL), commit_kinds[0], commit_worst[0],
+             commit_text(B_LATE_START), commit_kinds[1], commit_worst[1], commit_text(B_AFTER), commit_kinds[2],
+             commit_worst[2], commit_text(B_EITHER), commit_kinds[3], commit_worst[3]);
+  endtask
+
+  task automatic test_early_reset_commit();
+    early_setup();
+    $display("%0.1f us: early_reset_commit: a port reset after a commit that its early fetch has seen", $realtime / 1000.0);
+    commit_reset_family("early reset commit");
+    quiesce();
+  endtask
+
   // RUN CONTROL
 
   real watchdog_us = 3000.0;
@@ -5272,6 +5772,7 @@
     int  streams_hit = 0;
 
     foreach (traffic[n]) traffic[n] = T_OFF;
+    foreach (feed[n]) feed[n] = 1'b0;
     ready_bursts = 1'b0;
     ready_mode = R_HIGH;
     rsp_hold_low = 1'b0;
@@ -5401,6 +5902,13 @@
       $display("FIGURE early_elder_first_worst_cycles %0d", restart_elder_worst[0]);
       $display("FIGURE early_elder_second_worst_cycles %0d", restart_elder_worst[1]);
       $display("FIGURE early_elder_early_worst_cycles %0d", restart_elder_worst[2]);
+      if (commit_cases != 7 * 8 || commit_kinds[int'(B_FULL)] == 0 || commit_kinds[int'(B_LATE_START)] == 0)
+        sb.fail($sformatf("%0d of %0d cases of a reset after a seen commit ran, %0d with an early fetch from the first word and %0d with one that started late",
+                          commit_cases, 7 * 8, commit_kinds[int'(B_FULL)], commit_kinds[int'(B_LATE_START)]), 1'b1);
+      $display("FIGURE early_reset_commit_cases %0d", commit_cases);
+      $display("FIGURE early_reset_commit_worst_cycles %0d", commit_worst_all);
+      $display("FIGURE early_reset_commit_early_worst_cycles %0d", commit_worst[int'(B_FULL)]);
+      $display("FIGURE early_reset_commit_late_start_worst_cycles %0d", commit_worst[int'(B_LATE_START)]);
     end
     if (test_name == "early_clocks") begin
       foreach (clock_worst[e, k])
@@ -5440,6 +5948,39 @@
     end else begin
       $display("key buffers: no monitor in this run");
     end
+    $display("frame matching: %s", sb.engine.summary());
+    if (test_name == "frame_stall") begin
+      foreach (stall_admitted[k])
+        if (stall_admitted[k] != SLOTS + 1)
+          sb.fail($sformatf("frame_stall: %0d of the %0d frames that started in the stall of %0d frames were decided, expected %0d",
+                            stall_admitted[k], stall_sent[k], stall_frames[k], SLOTS + 1));
+      if (sb.engine.doubted_count == 0) sb.fail("frame_stall: no frame was in doubt");
+      if (sb.hand_checks == 0) sb.fail("frame_stall: no descriptor was checked against its frame's sequence number");
+      $display("frame_stall: %0d spans of dsc_ready in the random part, %0d pulses aimed at start bytes, %0d descriptors checked against their frames",
+               random_spans, aimed_pulses, sb.hand_checks);
+      $display("FIGURE frame_stall_admitted %0d", stall_admitted[0]);
+      $display("FIGURE frame_stall_short_admitted %0d", stall_admitted[1]);
+    end
+    if (test_name == "frame_reset") begin
+      foreach (reset_old[k])
+        if (reset_old[k] != SLOTS + 1 || reset_new[k] <= 0)
+          sb.fail($sformatf("frame_reset: case %0d decided %0d frames from before the reset, expected %0d, and %0d after it",
+                            k, reset_old[k], SLOTS + 1, reset_new[k]));
+      if (reset_number_cases != 4 || sb.engine.refused_number < 4)
+        sb.fail($sformatf("frame_reset: %0d cases of the number rule ran and %0d frames were refused by it, expected 4",
+                          reset_number_cases, sb.engine.refused_number));
+      $display("frame_reset: %0d descriptors offered before the resets of the number rule cases", reset_offers);
+      $display("FIGURE frame_reset_refused_by_number %0d", sb.engine.refused_number);
+    end
+    if (test_name inside {"frame_stall", "frame_reset"}) begin
+      $display("FIGURE frame_listed %0d", sb.engine.listed_count);
+      $display("FIGURE frame_refused %0d", sb.engine.refused_count);
+      $display("FIGURE frame_doubt %0d", sb.engine.doubted_count);
+      $display("FIGURE frame_doubt_admitted %0d", sb.engine.settled_admitted);
+      $display("FIGURE frame_doubt_refused %0d", sb.engine.settled_refused + sb.engine.settled_by_rules + sb.engine.settled_quiet);
+      $display("FIGURE frame_same_number_checks %0d", sb.engine.pairs_checked);
+      $display("FIGURE frame_ambiguous %0d", sb.engine.ambiguous);
+    end
     $display("keys overtaken by restart keys: %0d checked, largest gap %0d cycles; %0d behind another overtaken key, largest gap %0d; %0d behind a possible restart key",
              sb.overtaken_checked, sb.overtaken_gap_max, sb.overtaken_shared, sb.overtaken_shared_max,
              sb.overtaken_unsure);
@@ -5475,7 +6016,8 @@
     $display("run %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);
 
     if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config", "collision", "overlap",
-                            "install_stop", "early_stop", "early_restart", "early_clocks"})) begin
+                            "install_stop", "early_stop", "early_restart", "early_clocks", "frame_stall",
+                            "frame_reset"})) begin
       sb.fail({"unknown test ", test_name});
       finish_run(1'b0);
     end
@@ -5579,6 +6121,22 @@
       finish_run(1'b1);
     end
   end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "frame_stall") begin
+      test_frame_stall();
+      finish_run(1'b1);
+    end
+  end
+
+  initial begin
+    wait (settings_read);
+    if (test_name == "frame_reset") begin
+      test_frame_reset();
+      finish_run(1'b1);
+    end
+  end
 
 endmodule
 
