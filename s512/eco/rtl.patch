diff -ruN a/rtl/frer.sv b/rtl/frer.sv
--- a/rtl/frer.sv	2026-12-27 22:41:37.481912132 +0000
+++ b/rtl/frer.sv	2026-12-27 22:41:37.485068375 +0000
@@ -86,16 +86,26 @@
   logic [3:0][7:0]  kbuf_b_addr;
   logic [3:0][31:0] kbuf_b_dout;
   logic [3:0][5:0]  wr_ptr_gray;
+  logic [3:0][3:0]  wr_count_gray;
   logic [3:0][5:0]  rd_ptr_gray;
+  logic [3:0][5:0]  rd_ptr_gray_free;
+  logic [3:0]       dsc_shown_q;
 
   logic [3:0]       key_avail;
+  logic [3:0]       key_early;
   logic [3:0]       fetch;
+  logic [3:0]       fetch_early;
+  logic [3:0]       early_lost;
+  logic [3:0]       early_commit;
+  logic [3:0]       early_last_next;
+  logic [3:0]       last_next;
   logic [3:0]       drop;
   logic [3:0]       release_slot;
   logic [3:0]       untaken;
   logic [3:0]       marked;
   logic [3:0]       port_up;
   logic [3:0]       word_valid;
+  logic [3:0]       word_early;
   logic [3:0][2:0]  word_index;
   logic [3:0][31:0] word_data;
 
@@ -115,7 +125,8 @@
     .kbuf_addr   (kbuf_a_addr[0]),
     .kbuf_din    (kbuf_a_din[0]),
     .wr_ptr_gray (wr_ptr_gray[0]),
-    .rd_ptr_gray (rd_ptr_gray[0])
+    .wr_count_gray (wr_count_gray[0]),
+    .rd_ptr_gray (rd_ptr_gray_free[0])
   );
 
   rx_front u_rx_front1 (
@@ -134,7 +145,8 @@
     .kbuf_addr   (kbuf_a_addr[1]),
     .kbuf_din    (kbuf_a_din[1]),
     .wr_ptr_gray (wr_ptr_gray[1]),
-    .rd_ptr_gray (rd_ptr_gray[1])
+    .wr_count_gray (wr_count_gray[1]),
+    .rd_ptr_gray (rd_ptr_gray_free[1])
   );
 
   rx_front u_rx_front2 (
@@ -153,7 +165,8 @@
     .kbuf_addr   (kbuf_a_addr[2]),
     .kbuf_din    (kbuf_a_din[2]),
     .wr_ptr_gray (wr_ptr_gray[2]),
-    .rd_ptr_gray (rd_ptr_gray[2])
+    .wr_count_gray (wr_count_gray[2]),
+    .rd_ptr_gray (rd_ptr_gray_free[2])
   );
 
   rx_front u_rx_front3 (
@@ -172,7 +185,8 @@
     .kbuf_addr   (kbuf_a_addr[3]),
     .kbuf_din    (kbuf_a_din[3]),
     .wr_ptr_gray (wr_ptr_gray[3]),
-    .rd_ptr_gray (rd_ptr_gray[3])
+    .wr_count_gray (wr_count_gray[3]),
+    .rd_ptr_gray (rd_ptr_gray_free[3])
   );
 
   // KEY BUFFERS
@@ -235,19 +249,29 @@
     .clk         (core_clk),
     .rst_n       (rst_n),
     .wr_ptr_gray (wr_ptr_gray[0]),
+    .wr_count_gray (wr_count_gray[0]),
     .rd_ptr_gray (rd_ptr_gray[0]),
+    .dsc_shown   (dsc_shown_q[0]),
+    .rd_ptr_gray_free (rd_ptr_gray_free[0]),
     .kbuf_men    (kbuf_b_men[0]),
     .kbuf_ren    (kbuf_b_ren[0]),
     .kbuf_addr   (kbuf_b_addr[0]),
     .kbuf_dout   (kbuf_b_dout[0]),
     .key_avail   (key_avail[0]),
+    .key_early   (key_early[0]),
     .fetch       (fetch[0]),
+    .fetch_early (fetch_early[0]),
+    .early_lost  (early_lost[0]),
+    .early_commit (early_commit[0]),
+    .early_last_next (early_last_next[0]),
+    .last_next   (last_next[0]),
     .release_slot (release_slot[0]),
     .drop        (drop[0]),
     .port_up     (port_up[0]),
     .untaken     (untaken[0]),
     .marked      (marked[0]),
     .word_valid  (word_valid[0]),
+    .word_early  (word_early[0]),
     .word_index  (word_index[0]),
     .word_data   (word_data[0])
   );
@@ -256,19 +280,29 @@
     .clk         (core_clk),
     .rst_n       (rst_n),
     .wr_ptr_gray (wr_ptr_gray[1]),
+    .wr_count_gray (wr_count_gray[1]),
     .rd_ptr_gray (rd_ptr_gray[1]),
+    .dsc_shown   (dsc_shown_q[1]),
+    .rd_ptr_gray_free (rd_ptr_gray_free[1]),
     .kbuf_men    (kbuf_b_men[1]),
     .kbuf_ren    (kbuf_b_ren[1]),
     .kbuf_addr   (kbuf_b_addr[1]),
     .kbuf_dout   (kbuf_b_dout[1]),
     .key_avail   (key_avail[1]),
+    .key_early   (key_early[1]),
     .fetch       (fetch[1]),
+    .fetch_early (fetch_early[1]),
+    .early_lost  (early_lost[1]),
+    .early_commit (early_commit[1]),
+    .early_last_next (early_last_next[1]),
+    .last_next   (last_next[1]),
     .release_slot (release_slot[1]),
     .drop        (drop[1]),
     .port_up     (port_up[1]),
     .untaken     (untaken[1]),
     .marked      (marked[1]),
     .word_valid  (word_valid[1]),
+    .word_early  (word_early[1]),
     .word_index  (word_index[1]),
     .word_data   (word_data[1])
   );
@@ -277,19 +311,29 @@
     .clk         (core_clk),
     .rst_n       (rst_n),
     .wr_ptr_gray (wr_ptr_gray[2]),
+    .wr_count_gray (wr_count_gray[2]),
     .rd_ptr_gray (rd_ptr_gray[2]),
+    .dsc_shown   (dsc_shown_q[2]),
+    .rd_ptr_gray_free (rd_ptr_gray_free[2]),
     .kbuf_men    (kbuf_b_men[2]),
     .kbuf_ren    (kbuf_b_ren[2]),
     .kbuf_addr   (kbuf_b_addr[2]),
     .kbuf_dout   (kbuf_b_dout[2]),
     .key_avail   (key_avail[2]),
+    .key_early   (key_early[2]),
     .fetch       (fetch[2]),
+    .fetch_early (fetch_early[2]),
+    .early_lost  (early_lost[2]),
+    .early_commit (early_commit[2]),
+    .early_last_next (early_last_next[2]),
+    .last_next   (last_next[2]),
     .release_slot (release_slot[2]),
     .drop        (drop[2]),
     .port_up     (port_up[2]),
     .untaken     (untaken[2]),
     .marked      (marked[2]),
     .word_valid  (word_valid[2]),
+    .word_early  (word_early[2]),
     .word_index  (word_index[2]),
     .word_data   (word_data[2])
   );
@@ -298,19 +342,29 @@
     .clk         (core_clk),
     .rst_n       (rst_n),
     .wr_ptr_gray (wr_ptr_gray[3]),
+    .wr_count_gray (wr_count_gray[3]),
     .rd_ptr_gray (rd_ptr_gray[3]),
+    .dsc_shown   (dsc_shown_q[3]),
+    .rd_ptr_gray_free (rd_ptr_gray_free[3]),
     .kbuf_men    (kbuf_b_men[3]),
     .kbuf_ren    (kbuf_b_ren[3]),
     .kbuf_addr   (kbuf_b_addr[3]),
     .kbuf_dout   (kbuf_b_dout[3]),
     .key_avail   (key_avail[3]),
+    .key_early   (key_early[3]),
     .fetch       (fetch[3]),
+    .fetch_early (fetch_early[3]),
+    .early_lost  (early_lost[3]),
+    .early_commit (early_commit[3]),
+    .early_last_next (early_last_next[3]),
+    .last_next   (last_next[3]),
     .release_slot (release_slot[3]),
     .drop        (drop[3]),
     .port_up     (port_up[3]),
     .untaken     (untaken[3]),
     .marked      (marked[3]),
     .word_valid  (word_valid[3]),
+    .word_early  (word_early[3]),
     .word_index  (word_index[3]),
     .word_data   (word_data[3])
   );
@@ -330,13 +384,20 @@
     .scan_en    (scan_en),
     .port_rst_n (rx_rst_n),
     .key_avail  (key_avail),
+    .key_early  (key_early),
     .untaken    (untaken),
     .marked     (marked),
     .port_up    (port_up),
     .fetch      (fetch),
+    .fetch_early (fetch_early),
+    .early_lost (early_lost),
+    .early_commit (early_commit),
+    .early_last_next (early_last_next),
+    .last_next  (last_next),
     .drop       (drop),
     .release_slot (release_slot),
     .word_valid (word_valid),
+    .word_early (word_early),
     .word_index (word_index),
     .word_data  (word_data),
     .dsc_credit (dsc_credit),
@@ -657,6 +718,25 @@
   );
 
   assign dsc_port = dsc_out.port;
+
+  // A port counts a key buffer slot as free once the descriptor of its key
+  // has been offered: the first cycle in which dsc_valid shows it. That
+  // cycle's port is registered here, at the east edge, and each reader
+  // advances its port's free pointer from it.
+  logic dsc_held_q;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dsc_held_q <= 1'b0;
+      dsc_shown_q <= 4'd0;
+    end else begin
+      dsc_held_q <= dsc_valid & ~dsc_ready;
+      for (int n = 0; n < 4; n++) begin
+        dsc_shown_q[n] <= dsc_valid & ~dsc_held_q & (dsc_out.port == 2'(n));
+      end
+    end
+  end
+
   assign dsc_frame = dsc_out.frame;
   assign dsc_hit = dsc_out.hit;
   assign dsc_handle = dsc_out.handle;
diff -ruN a/rtl/kbuf_reader.sv b/rtl/kbuf_reader.sv
--- a/rtl/kbuf_reader.sv	2026-12-27 22:41:37.482056603 +0000
+++ b/rtl/kbuf_reader.sv	2026-12-27 22:41:37.485468194 +0000
@@ -3,19 +3,29 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic [5:0]  wr_ptr_gray,
+  input  logic [3:0]  wr_count_gray,
   output logic [5:0]  rd_ptr_gray,
+  input  logic        dsc_shown,
+  output logic [5:0]  rd_ptr_gray_free,
   output logic        kbuf_men,
   output logic        kbuf_ren,
   output logic [7:0]  kbuf_addr,
   input  logic [31:0] kbuf_dout,
   output logic        key_avail,
+  output logic        key_early,      // the restart key can be fetched while it is written
   input  logic        fetch,
+  input  logic        fetch_early,
+  output logic        early_lost,     // the early fetch gives up
+  output logic        early_commit,   // the early fetch sees its key's commit
+  output logic        early_last_next, // the early key's last word shows next cycle
+  output logic        last_next,      // a fetched key's last word shows next cycle
   input  logic        release_slot,
   input  logic        drop,
   input  logic        port_up,
   output logic        untaken,
   output logic        marked,
   output logic        word_valid,
+  output logic        word_early,
   output logic [2:0]  word_index,
   output logic [31:0] word_data
 );
@@ -43,6 +53,19 @@
     );
   end
 
+  // WORD COUNT SYNCHRONISER
+
+  logic [3:0] count_sync;
+
+  for (genvar i = 0; i < 4; i++) begin : g_count_sync
+    sync_bit u_sync (
+      .clk   (clk),
+      .rst_n (rst_n),
+      .d     (wr_count_gray[i]),
+      .q     (count_sync[i])
+    );
+  end
+
   // RELEASE POINTER
 
   // A slot is released when ident takes its key, not when its last word is
@@ -60,12 +83,30 @@
     end
   end
 
+  // FREE POINTER
+
+  // The port admits a frame only while fewer than 32 of its keys wait for
+  // their descriptors to be offered, so a slot counts as free for the port
+  // once the descriptor of its key shows on the descriptor port (dsc_shown,
+  // one cycle after). This pointer crosses to the port as the release
+  // pointer did, and it never passes the release pointer.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rd_ptr_gray_free <= 6'd0;
+    end else if (dsc_shown) begin
+      rd_ptr_gray_free <= gray_increment(rd_ptr_gray_free);
+    end
+  end
+
   // FETCH POINTER
 
   logic [5:0] fetch_gray_q;
   logic [4:0] fetch_slot_q;
   logic       ready_q;
 
+  logic lost;                  // the early fetch gives up
+  logic early_q;               // an early fetch is reading
+
   assign key_avail = ready_q & (wr_ptr_sync != fetch_gray_q);
   assign untaken = fetch_gray_q != rd_ptr_gray;
 
@@ -74,15 +115,15 @@
       fetch_gray_q <= 6'd0;
       fetch_slot_q <= 5'd0;
       ready_q <= 1'b1;
-    end else if (drop) begin
+    end else if (drop || lost) begin
       fetch_gray_q <= rd_ptr_gray;
       fetch_slot_q <= release_slot_q;
       ready_q <= 1'b1;
-    end else if (fetch) begin
+    end else if (fetch || fetch_early) begin
       fetch_gray_q <= gray_increment(fetch_gray_q);
       fetch_slot_q <= fetch_slot_q + 5'd1;
       ready_q <= 1'b0;
-    end else if (kbuf_men && kbuf_addr[2:0] == 3'd6) begin
+    end else if (early_last || (kbuf_men && kbuf_addr[2:0] == 3'd6 && !early_q)) begin
       ready_q <= 1'b1;
     end
   end
@@ -139,37 +180,152 @@
 
   assign marked = (armed && fetch_gray_q == mark_gray) || pending;
 
+  // EARLY FETCH
+
+  // The port's restart key may be read while the port writes it, word by
+  // word once the synchronised count shows the word written. The count seen
+  // while the port is in reset is where the key starts. The last word is
+  // read only once the commit shows too. An early fetch that has seen its
+  // commit keeps its start through a port reset, since all its words are
+  // written; the count seen during that reset becomes the start once the
+  // fetch ends.
+  logic [3:0] count_now;       // synchronised count, binary
+  logic [3:0] count_start;     // count at the restart key's first word
+  logic [3:0] count_reset;     // count seen while the port was last in reset
+  logic       start_owed;      // a reset came while the start was kept
+  logic       start_kept;      // an early fetch that has seen its commit runs
+  logic [3:0] count_last;      // count_now one cycle ago
+  logic [3:0] written;         // words of the restart key seen written
+  logic [2:0] next_word;       // its next word to read
+  logic [1:0] stall;           // cycles since the count last moved
+  logic       given_up;        // this restart key is fetched only after its commit
+  logic       moved;
+  logic       committed;
+  logic       early_issue;
+  logic       early_last;      // the early fetch issues its last read
+  logic       commit_seen;     // the early fetch has seen its commit
+
+  assign count_now = {count_sync[3], count_sync[3] ^ count_sync[2], ^count_sync[3:1], ^count_sync};
+  assign written = count_now - count_start;
+  assign moved = count_now != count_last;
+  assign committed = wr_ptr_sync != rd_ptr_gray;
+  assign start_kept = early_q && committed;
+
+  assign key_early = port_up && armed && fetch_gray_q == mark_gray && !untaken && ready_q
+                     && wr_ptr_sync == mark_gray && written != 4'd0 && !given_up;
+  assign early_issue = early_q && written > {1'b0, next_word} && (next_word != 3'd7 || committed);
+  assign early_last = early_issue && next_word == 3'd7;
+  assign early_commit = early_q && committed && !commit_seen;
+
+  // A running port moves the seen count every one or two cycles, so three
+  // without a move mean a stopped clock or a reset. The fetch then gives up
+  // and the key is fetched after its commit.
+  assign lost = early_q && !early_issue && ((stall == 2'd2 && !moved) || stall == 2'd3 || (!port_up && !committed));
+  assign early_lost = lost;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count_start <= 4'd0;
+      count_reset <= 4'd0;
+      start_owed <= 1'b0;
+      count_last <= 4'd0;
+      commit_seen <= 1'b0;
+      stall <= 2'd0;
+      early_q <= 1'b0;
+      next_word <= 3'd0;
+      given_up <= 1'b0;
+    end else begin
+      count_last <= count_now;
+      commit_seen <= early_q && committed;
+      if (!port_up) begin
+        count_reset <= count_now;
+      end
+      if (start_kept) begin
+        start_owed <= start_owed || !port_up;
+      end else if (!port_up) begin
+        count_start <= count_now;
+        start_owed <= 1'b0;
+      end else if (start_owed) begin
+        count_start <= count_reset;
+        start_owed <= 1'b0;
+      end
+
+      if (moved) begin
+        stall <= 2'd0;
+      end else if (stall != 2'd3) begin
+        stall <= stall + 2'd1;
+      end
+
+      if (lost || early_last) begin
+        early_q <= 1'b0;
+      end else if (fetch_early) begin
+        early_q <= 1'b1;
+      end
+
+      if (fetch_early) begin
+        next_word <= 3'd1;
+      end else if (early_issue) begin
+        next_word <= next_word + 3'd1;
+      end
+
+      if (!port_up) begin
+        given_up <= 1'b0;
+      end else if (lost) begin
+        given_up <= 1'b1;
+      end
+    end
+  end
+
   // MACRO READS
 
   logic       read_q;
   logic [2:0] read_word_q;
+  logic       men_early;       // the read at the pins is an early one
+  logic       read_early;
 
   assign kbuf_ren = kbuf_men;
+  assign last_next = read_q && !read_early && read_word_q == 3'd7 && !drop;
+  assign early_last_next = read_q && read_early && read_word_q == 3'd7;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       kbuf_men <= 1'b0;
       read_q <= 1'b0;
       word_valid <= 1'b0;
-    end else if (drop) begin
+      men_early <= 1'b0;
+      read_early <= 1'b0;
+      word_early <= 1'b0;
+    end else if (drop || lost) begin
       kbuf_men <= 1'b0;
       read_q <= 1'b0;
       word_valid <= 1'b0;
+      men_early <= 1'b0;
+      read_early <= 1'b0;
+      word_early <= 1'b0;
     end else begin
-      if (fetch) begin
+      if (fetch || fetch_early) begin
         kbuf_men <= 1'b1;
+      end else if (early_q) begin
+        kbuf_men <= early_issue;
       end else if (kbuf_addr[2:0] == 3'd7) begin
         kbuf_men <= 1'b0;
       end
+      men_early <= fetch_early || early_q;
 
       read_q <= kbuf_men;
+      read_early <= men_early;
       word_valid <= read_q;
+      word_early <= read_early;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (fetch) begin
+    if (fetch || fetch_early) begin
       kbuf_addr <= {fetch_slot_q, 3'd0};
+    end else if (early_q) begin
+      if (early_issue) begin
+        kbuf_addr[2:0] <= next_word;
+      end
     end else if (kbuf_men) begin
       kbuf_addr[2:0] <= kbuf_addr[2:0] + 3'd1;
     end
@@ -190,6 +346,21 @@
   a_drop_release : assert property (@(posedge clk) disable iff (!rst_n)
     !(drop && release_slot));
 
+  a_early_fetch : assert property (@(posedge clk) disable iff (!rst_n)
+    fetch_early |-> key_early && !fetch && !early_q);
+
+  a_early_drop : assert property (@(posedge clk) disable iff (!rst_n)
+    !(drop && (early_q || fetch_early)));
+
+  a_start_fresh : assert property (@(posedge clk) disable iff (!rst_n)
+    fetch_early |-> !start_owed && !start_kept);
+
+  a_early_written : assert property (@(posedge clk) disable iff (!rst_n)
+    early_issue |-> written <= 4'd8);
+
+  a_free_behind : assert property (@(posedge clk) disable iff (!rst_n)
+    dsc_shown |-> rd_ptr_gray_free != rd_ptr_gray);
+
   a_mark_single : assert property (@(posedge clk) disable iff (!rst_n)
     mark_commit |-> wr_ptr_sync == gray_increment(mark_gray));
 
diff -ruN a/rtl/key_fetch.sv b/rtl/key_fetch.sv
--- a/rtl/key_fetch.sv	2026-12-27 22:41:37.481773412 +0000
+++ b/rtl/key_fetch.sv	2026-12-27 22:41:37.485372125 +0000
@@ -7,13 +7,20 @@
   input  logic             scan_en,
   input  logic [3:0]       port_rst_n,
   input  logic [3:0]       key_avail,
+  input  logic [3:0]       key_early,
   input  logic [3:0]       untaken,
   input  logic [3:0]       marked,
   output logic [3:0]       port_up,
   output logic [3:0]       fetch,
+  output logic [3:0]       fetch_early,
+  input  logic [3:0]       early_lost,
+  input  logic [3:0]       early_commit,
+  input  logic [3:0]       early_last_next,
+  input  logic [3:0]       last_next,
   output logic [3:0]       drop,
   output logic [3:0]       release_slot,
   input  logic [3:0]       word_valid,
+  input  logic [3:0]       word_early,
   input  logic [3:0][2:0]  word_index,
   input  logic [3:0][31:0] word_data,
   input  logic             dsc_credit,
@@ -46,20 +53,22 @@
   // key of the port still ahead of it, goes with the restart priority, so a
   // key from before the reset no longer takes it.
   logic [3:0] restart_key;     // a fetched restart key is not yet taken
-  logic       key_restart;     // the offered key is a restart key
+  logic       key_restart;     // the main registers' key is a restart key
 
   // The condition on the port's own state is registered. It can show one
   // cycle late only while key_avail is low after a fetch of that port, or
   // after a cycle in which the reader marked a slot that its late pointer
   // then showed to hold a key from before the reset. urgent therefore also
-  // takes the mark as it is now (design review ME-1).
+  // takes the mark as it is now (design review ME-1). A port whose early
+  // fetch gives up is marked and has nothing untaken from the next cycle.
   logic [3:0] eligible;
+  logic [3:0] early_mine;      // the port of the early key, while busy
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       eligible <= '0;
     end else begin
-      eligible <= marked & ~untaken;
+      eligible <= (marked & ~untaken) | (early_lost & early_mine);
     end
   end
 
@@ -108,6 +117,39 @@
     end
   end
 
+  // EARLY KEY
+
+  // One restart key at a time is read into a second set of word registers
+  // while its port writes it. Once its commit is seen it goes ahead of a
+  // running key of the main registers, unless a fetch already runs behind
+  // that key, and behind a restart key of the main registers. While it is
+  // owed no running fetch starts behind a held key, so it gets the next
+  // slot. An early fetch that gives up leaves no trace.
+  logic       early_busy;      // an early fetch reads, or its key waits
+  logic [1:0] early_port;
+  logic       early_owed;      // its commit is seen and ident has not taken it
+  logic       early_held;      // all eight words are in
+  logic       early_event;     // its commit is seen this cycle
+  logic       early_gone;      // it gives up this cycle
+  logic [3:0] early_start;
+  logic       early_take;
+  logic       sel_early;       // the early key is offered this cycle
+
+  always_comb begin
+    early_start = '0;
+    for (int port = 3; port >= 0; port--) begin
+      if (key_early[port]) begin
+        early_start = '0;
+        early_start[port] = 1'b1;
+      end
+    end
+  end
+
+  assign fetch_early = early_busy ? '0 : early_start;
+  assign early_mine = early_busy ? (4'b0001 << early_port) : '0;
+  assign early_event = (early_commit & early_mine) != '0;
+  assign early_gone = (early_lost & early_mine) != '0;
+
   // ROUND ROBIN
 
   // Restart keys of the same age go by port number, so that their arbiter
@@ -121,7 +163,7 @@
   logic [3:0] grant;
   logic [1:0] last_port;
 
-  assign request = key_avail & ~restart_key & ~marked;
+  assign request = key_avail & ~restart_key & ~marked & ~early_mine;
 
   always_comb begin
     running_grant = '0;
@@ -168,6 +210,7 @@
   logic [GAP_BITS-1:0] gap_count;
   logic [AGE_BITS-1:0] take_age;
   logic [1:0]          owed;
+  logic [1:0]          owed_next;
   logic [1:0]          owed_restart;
   logic                last_restart;   // the last fetch was a restart fetch
   logic                take_due;
@@ -179,13 +222,13 @@
 
   assign take_due = dsc_credit && take_age == AGE_BITS'(TAKE_GAP);
   assign can_fetch = gap_count == '0
-                     && (owed == 2'd0 || (owed == 2'd1 && take_due));
+                     && (owed == 2'd0 || (owed == 2'd1 && take_due && !early_owed));
   assign can_restart = (gap_count == '0 || !last_restart)
-                       && (owed_restart == 2'd0 || (owed_restart == 2'd1 && take_due));
+                       && (owed_restart == 2'd0 || (owed_restart == 2'd1 && take_due && !sel_early));
   assign restart_fetch = oldest != '0 && can_restart;
   assign fetch_any = (urgent != '0) ? restart_fetch : request != '0 && can_fetch;
   assign fetch = fetch_any ? grant : '0;
-  assign restart_take = key_take && key_restart;
+  assign restart_take = key_take && !sel_early && key_restart;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -209,11 +252,15 @@
       end
 
       owed_restart <= owed_restart + 2'(restart_fetch) - 2'(restart_take);
-      if (restart_fetch) begin
-        owed <= owed_restart + 2'd1 - 2'(restart_take);
-      end else begin
-        owed <= owed + 2'(fetch_any) - 2'(key_take);
-      end
+      owed <= owed_next;
+    end
+  end
+
+  always_comb begin
+    if (restart_fetch) begin
+      owed_next = owed_restart + 2'd1 - 2'(restart_take);
+    end else begin
+      owed_next = owed + 2'(fetch_any) - 2'(key_take && !sel_early);
     end
   end
 
@@ -226,7 +273,7 @@
       for (int port = 0; port < 4; port++) begin
         if (fetch[port] && urgent[port]) begin
           restart_key[port] <= 1'b1;
-        end else if (key_take && key_port == 2'(port)) begin
+        end else if (key_take && !sel_early && key_port == 2'(port)) begin
           restart_key[port] <= 1'b0;
         end
       end
@@ -236,14 +283,22 @@
   // A restart fetch drops the running keys of the other ports, and their
   // readers fetch them again from the released slot. The readers act on
   // the drop one cycle later, so a last word that they deliver in that
-  // cycle completes no key. A port that is due has no key to drop.
+  // cycle completes no key. A port that is due has no key to drop, nor has
+  // the port of the early key, and a port with nothing fetched is left be,
+  // so that its early fetch can start.
+  logic [3:0] drop_next;
+
+  always_comb begin
+    for (int port = 0; port < 4; port++) begin
+      drop_next[port] = restart_fetch && untaken[port] && !urgent[port] && !restart_key[port] && !early_mine[port];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drop <= '0;
     end else begin
-      for (int port = 0; port < 4; port++) begin
-        drop[port] <= restart_fetch && !urgent[port] && !restart_key[port];
-      end
+      drop <= drop_next;
     end
   end
 
@@ -255,6 +310,7 @@
 
   // KEY ASSEMBLY
 
+  logic [3:0]  main_valid;     // words of fetches of committed keys
   logic        word_live;
   logic [2:0]  word_at;
   logic [31:0] word_in;
@@ -262,14 +318,18 @@
   logic        last_word;
   logic [7:0][31:0] words;
   logic        held;
+  logic        held_next;
   logic [1:0]  held_port;
+  logic [1:0]  main_port;
+
+  assign main_valid = word_valid & ~word_early;
 
   always_comb begin
     word_at = '0;
     word_in = '0;
     word_port = '0;
     for (int port = 0; port < 4; port++) begin
-      if (word_valid[port]) begin
+      if (main_valid[port]) begin
         word_at = word_at | word_index[port];
         word_in = word_in | word_data[port];
         word_port = word_port | 2'(port);
@@ -277,8 +337,8 @@
     end
   end
 
-  assign word_live = word_valid != '0;
-  assign last_word = word_live && word_at == 3'd7 && (word_valid & drop) == '0;
+  assign word_live = main_valid != '0;
+  assign last_word = word_live && word_at == 3'd7 && (main_valid & drop) == '0;
 
   // Each word has its own gate, so a fetch clocks one word register a cycle.
   for (genvar w = 0; w < 8; w++) begin : g_word
@@ -308,26 +368,185 @@
     end
   end
 
+  assign main_port = held ? held_port : word_port;
+  assign key_restart = restart_key[main_port];
+
+  always_comb begin
+    if (key_take && !sel_early) begin
+      held_next = 1'b0;
+    end else if (restart_fetch && !key_restart) begin
+      held_next = 1'b0;
+    end else if (last_word) begin
+      held_next = 1'b1;
+    end else begin
+      held_next = held;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       held <= 1'b0;
-    end else if (key_take) begin
-      held <= 1'b0;
-    end else if (restart_fetch && !key_restart) begin
-      held <= 1'b0;
-    end else if (last_word) begin
-      held <= 1'b1;
+    end else begin
+      held <= held_next;
+    end
+  end
+
+  // EARLY WORD REGISTERS
+
+  logic [3:0]  early_valid;
+  logic        early_live;
+  logic [2:0]  early_at;
+  logic [31:0] early_in;
+  logic        early_word7;    // the early key's last word is here
+  logic [7:0][31:0] early_words;
+
+  assign early_valid = word_valid & word_early & early_mine;
+
+  always_comb begin
+    early_at = '0;
+    early_in = '0;
+    for (int port = 0; port < 4; port++) begin
+      if (early_valid[port]) begin
+        early_at = early_at | word_index[port];
+        early_in = early_in | word_data[port];
+      end
+    end
+  end
+
+  assign early_live = early_valid != '0;
+  assign early_word7 = early_live && early_at == 3'd7;
+
+  for (genvar w = 0; w < 8; w++) begin : g_early_word
+    logic        word_clk;
+    logic        word_load;
+    logic [31:0] word_q;
+
+    assign word_load = early_live && early_at == 3'(w);
+
+    clock_gate u_word_gate (
+      .clk         (clk),
+      .enable      (word_load),
+      .test_enable (scan_en),
+      .gclk        (word_clk)
+    );
+
+    always_ff @(posedge word_clk) begin
+      word_q <= early_in;
+    end
+
+    assign early_words[w] = word_q;
+  end
+
+  assign early_take = key_take && sel_early;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      early_busy <= 1'b0;
+      early_port <= 2'd0;
+      early_owed <= 1'b0;
+      early_held <= 1'b0;
+    end else begin
+      if (early_take || early_gone) begin
+        early_busy <= 1'b0;
+      end else if (fetch_early != '0) begin
+        early_busy <= 1'b1;
+      end
+
+      for (int port = 0; port < 4; port++) begin
+        if (fetch_early[port]) begin
+          early_port <= 2'(port);
+        end
+      end
+
+      if (early_take || early_gone) begin
+        early_owed <= 1'b0;
+      end else if (early_event) begin
+        early_owed <= 1'b1;
+      end
+
+      if (early_take || early_gone) begin
+        early_held <= 1'b0;
+      end else if (early_word7) begin
+        early_held <= 1'b1;
+      end
+    end
+  end
+
+  // OFFER
+
+  // The choice between the two sets of word registers is a register, so
+  // that key_data sees a settled select. It is made from the next state of
+  // the main registers: a restart key there goes first, and so do two keys
+  // owed, since the second fetch counts on ident taking the first. No fetch
+  // starts behind an owed key in a cycle that offers the early key.
+  logic       main_next;
+  logic       main_restart_next;
+  logic [1:0] held_port_next;
+  logic       early_next;
+  logic       early_owed_next;
+  logic       hold_off;        // the main registers' running key waits for the early key
+
+  assign main_next = held_next || (last_next & ~drop_next) != '0;
+  assign held_port_next = held ? held_port : word_port;
+  assign main_restart_next = (held_next && restart_key[held_port_next])
+                             || (last_next & ~drop_next & restart_key) != '0;
+  assign early_next = ((early_held || early_word7) && !early_take) || (early_last_next & early_mine) != '0;
+  assign early_owed_next = (early_owed || early_event) && !early_take && !early_gone;
+
+  // RESTART KEYS AHEAD OF THE EARLY KEY
+  // The early key is due from the cycle in which its commit is seen.
+  // Restart keys of the main registers that were due at least two cycles
+  // before, fetched or not, go first. Keys that became due within the two
+  // cycles before count as the same age, since the synchronisers can show
+  // commits of one cycle a cycle apart, and the early key goes first.
+  logic [3:0] urgent_qq;
+  logic [3:0] elder_now;
+  logic [3:0] early_elder;     // main restart keys that the early key waits for
+  logic [3:0] early_elder_next;
+
+  assign elder_now = (urgent | restart_key) & ~((urgent & ~urgent_q) | (urgent_q & ~urgent_qq));
+
+  always_comb begin
+    if (early_take || early_gone) begin
+      early_elder_next = '0;
+    end else if (early_event) begin
+      early_elder_next = elder_now;
+    end else begin
+      early_elder_next = early_elder & (urgent | restart_key) & ~release_slot;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      urgent_qq <= '0;
+      early_elder <= '0;
+    end else begin
+      urgent_qq <= urgent_q;
+      early_elder <= early_elder_next;
+    end
+  end
+
+  // From the early key's commit until ident takes it, a running key of the
+  // main registers is not offered, as a restart fetch would have dropped it,
+  // unless a second fetch counts on ident taking it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sel_early <= 1'b0;
+      hold_off <= 1'b0;
+    end else begin
+      sel_early <= early_next && !main_restart_next && owed_next != 2'd2 && early_elder_next == '0;
+      hold_off <= early_owed_next && !main_restart_next && owed_next != 2'd2;
     end
   end
 
   // The last word is offered straight from the reader's capture register.
-  assign key_valid = (last_word || held) && dsc_credit;
-  assign key_data = {held ? words[7] : word_in, words[6:0]};
-  assign key_port = held ? held_port : word_port;
-  assign key_restart = restart_key[key_port];
+  assign key_valid = (sel_early || ((last_word || held) && !hold_off)) && dsc_credit;
+  assign key_data = sel_early ? {early_held ? early_words[7] : early_in, early_words[6:0]}
+                              : {held ? words[7] : word_in, words[6:0]};
+  assign key_port = sel_early ? early_port : main_port;
   // Without the credit a restart key can't be taken, and a table write
   // must not wait for the descriptor port.
-  assign restart_owed = owed_restart != 2'd0 && dsc_credit;
+  assign restart_owed = (owed_restart != 2'd0 || early_owed) && dsc_credit;
 
   // ASSERTIONS
 
@@ -347,13 +566,25 @@
     urgent != '0 |-> oldest != '0);
 
   a_words_single : assert property (@(posedge clk) disable iff (!rst_n)
-    $onehot0(word_valid));
+    $onehot0(main_valid) && $onehot0(word_valid & word_early));
+
+  a_early_words : assert property (@(posedge clk) disable iff (!rst_n)
+    (word_valid & word_early & ~early_mine) == '0);
+
+  a_early_offer : assert property (@(posedge clk) disable iff (!rst_n)
+    sel_early |-> (early_held || early_word7) && !((last_word || held) && key_restart) && owed != 2'd2);
+
+  a_early_single : assert property (@(posedge clk) disable iff (!rst_n)
+    $onehot0(fetch_early) && (fetch & fetch_early) == '0);
 
   a_take_valid : assert property (@(posedge clk) disable iff (!rst_n)
     key_take |-> key_valid);
 
   a_no_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
-    word_live && word_at == 3'd0 && held |-> key_take);
+    word_live && word_at == 3'd0 && held |-> key_take && !sel_early);
+
+  a_no_early_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
+    early_live && early_at == 3'd0 |-> !early_held);
 
   a_owed : assert property (@(posedge clk) disable iff (!rst_n)
     owed != 2'd3);
diff -ruN a/rtl/rx_front.sv b/rtl/rx_front.sv
--- a/rtl/rx_front.sv	2026-12-27 22:41:37.481729390 +0000
+++ b/rtl/rx_front.sv	2026-12-27 22:41:37.485522656 +0000
@@ -15,6 +15,7 @@
   output logic [7:0]  kbuf_addr,
   output logic [31:0] kbuf_din,
   output logic [5:0]  wr_ptr_gray,
+  output logic [3:0]  wr_count_gray,
   input  logic [5:0]  rd_ptr_gray
 );
 
@@ -113,9 +114,13 @@
   logic [3:0] commit_step_q;
   logic [5:0] frame_count_q;
   logic [4:0] slot_q;
+  logic       refused_now_q;
+  logic       refused_hold_q;
+  logic [5:0] refused_num_q;
 
   logic byte_sof;
   logic buffer_full;
+  logic shadowed;
   logic admit;
   logic frame_byte;
   logic capture;
@@ -127,7 +132,12 @@
 
   // Full when the pointers differ by exactly 32, compared in Gray code
   assign buffer_full = (wr_ptr_gray == {~rd_ptr_sync[5:4], rd_ptr_sync[3:0]});
-  assign admit = ~buffer_full & (guard_q == 4'd0);
+  // A frame that takes the number of the port's latest frame refused for a
+  // full buffer is refused too, until an admitted frame commits. The engine
+  // can then never hold two frames with one number of which it can't tell
+  // whether the older one was admitted.
+  assign shadowed = refused_hold_q & (frame_count_q == refused_num_q);
+  assign admit = ~buffer_full & ~shadowed & (guard_q == 4'd0);
 
   assign frame_byte = in2_valid & (in2_sof | in_frame_q);
   assign capture = in2_valid & (in2_sof ? admit : (in_frame_q & admitted_q));
@@ -142,11 +152,13 @@
       guard_q <= 4'd0;
       commit_step_q <= 4'd0;
       frame_count_q <= 6'd0;
+      refused_now_q <= 1'b0;
     end else begin
       if (byte_sof) begin
         frame_count_q <= frame_count_q + 6'd1;
         admitted_q <= admit;
       end
+      refused_now_q <= byte_sof & (guard_q == 4'd0) & ~admit;
 
       if (frame_end) begin
         in_frame_q <= 1'b0;
@@ -172,6 +184,21 @@
     end
   end
 
+  // Only a core reset clears the refused number, since keys of the port
+  // from before a port reset still wait. It is taken in the cycle after the
+  // refused start byte from the frame state, which the port reset holds.
+  always_ff @(posedge rx_clk or negedge core_sync_rst_n) begin
+    if (!core_sync_rst_n) begin
+      refused_hold_q <= 1'b0;
+      refused_num_q <= 6'd0;
+    end else if (refused_now_q) begin
+      refused_hold_q <= 1'b1;
+      refused_num_q <= frame_count_q - 6'd1;
+    end else if (commit_now) begin
+      refused_hold_q <= 1'b0;
+    end
+  end
+
   logic [4:0] wr_slot;
 
   assign wr_slot = 5'(gray_to_binary(wr_ptr_gray));
@@ -498,4 +525,22 @@
     end
   end
 
+  // WORD COUNT
+
+  // The count moves on the edge at which the key buffer takes a word, and
+  // only the core reset clears it, so a frame cut by a port reset leaves its
+  // words counted and the count never steps back.
+  logic [3:0] words_next;
+
+  assign words_next = {wr_count_gray[3], wr_count_gray[3] ^ wr_count_gray[2],
+                      ^wr_count_gray[3:1], ^wr_count_gray} + 4'd1;
+
+  always_ff @(posedge rx_clk or negedge core_sync_rst_n) begin
+    if (!core_sync_rst_n) begin
+      wr_count_gray <= 4'd0;
+    end else if (kbuf_wen) begin
+      wr_count_gray <= words_next ^ (words_next >> 1);
+    end
+  end
+
 endmodule
