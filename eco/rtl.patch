--- a/rtl/frer.sv
+++ b/rtl/frer.sv
@@ -90,6 +90,9 @@
 
   logic [3:0]       key_avail;
   logic [3:0]       fetch;
+  logic [3:0]       drop;
+  logic [3:0]       release_slot;
+  logic [3:0]       untaken;
   logic [3:0]       word_valid;
   logic [3:0][2:0]  word_index;
   logic [3:0][31:0] word_data;
@@ -233,6 +236,9 @@
     .kbuf_dout   (kbuf_b_dout[0]),
     .key_avail   (key_avail[0]),
     .fetch       (fetch[0]),
+    .release_slot (release_slot[0]),
+    .drop        (drop[0]),
+    .untaken     (untaken[0]),
     .word_valid  (word_valid[0]),
     .word_index  (word_index[0]),
     .word_data   (word_data[0])
@@ -249,6 +255,9 @@
     .kbuf_dout   (kbuf_b_dout[1]),
     .key_avail   (key_avail[1]),
     .fetch       (fetch[1]),
+    .release_slot (release_slot[1]),
+    .drop        (drop[1]),
+    .untaken     (untaken[1]),
     .word_valid  (word_valid[1]),
     .word_index  (word_index[1]),
     .word_data   (word_data[1])
@@ -265,6 +274,9 @@
     .kbuf_dout   (kbuf_b_dout[2]),
     .key_avail   (key_avail[2]),
     .fetch       (fetch[2]),
+    .release_slot (release_slot[2]),
+    .drop        (drop[2]),
+    .untaken     (untaken[2]),
     .word_valid  (word_valid[2]),
     .word_index  (word_index[2]),
     .word_data   (word_data[2])
@@ -281,6 +293,9 @@
     .kbuf_dout   (kbuf_b_dout[3]),
     .key_avail   (key_avail[3]),
     .fetch       (fetch[3]),
+    .release_slot (release_slot[3]),
+    .drop        (drop[3]),
+    .untaken     (untaken[3]),
     .word_valid  (word_valid[3]),
     .word_index  (word_index[3]),
     .word_data   (word_data[3])
@@ -292,14 +307,18 @@
   logic         key_valid;
   logic [255:0] key_data;
   logic [1:0]   key_port;
-  logic         key_take;
+  logic         restart_owed;
+  (* keep *) logic key_take;           // kept whole for the layout's ECO
 
   key_fetch u_key_fetch (
     .clk        (core_clk),
     .rst_n      (rst_n),
     .port_rst_n (rx_rst_n),
     .key_avail  (key_avail),
+    .untaken    (untaken),
     .fetch      (fetch),
+    .drop       (drop),
+    .release_slot (release_slot),
     .word_valid (word_valid),
     .word_index (word_index),
     .word_data  (word_data),
@@ -307,6 +326,7 @@
     .key_valid  (key_valid),
     .key_data   (key_data),
     .key_port   (key_port),
+    .restart_owed (restart_owed),
     .key_take   (key_take)
   );
 
@@ -349,6 +369,7 @@
     .key_valid    (key_valid),
     .key_data     (key_data),
     .key_port     (key_port),
+    .restart_owed (restart_owed),
     .key_take     (key_take),
     .dsc_reserve  (dsc_reserve),
     .mask_we      (mask_we),
--- a/rtl/ident.sv
+++ b/rtl/ident.sv
@@ -8,6 +8,7 @@
   input  logic                key_valid,
   input  logic [255:0]        key_data,
   input  logic [1:0]          key_port,
+  input  logic                restart_owed,
   output logic                key_take,
   output logic                dsc_reserve,
   input  logic [P-1:0]        mask_we,
@@ -114,10 +115,13 @@
 
   logic                 busy;        // candidates 1 to 2P-1 of a key remain
   logic [CAND_BITS-1:0] cand;        // candidate issued this cycle
-  logic                 issue_read;
-  logic                 issue_write;
+  (* keep *) logic      issue_read;   // kept whole for the layout's ECO
+  (* keep *) logic      issue_write;
 
-  assign issue_write = !busy && tab_req && !tab_gnt;
+  // A table write waits while a restarted port's first key is owed, so
+  // that the key never waits for it. The condition is a register, which
+  // keeps it off the paths into the key and write registers.
+  assign issue_write = !busy && tab_req && !tab_gnt && !restart_owed;
   assign key_take = !busy && !issue_write && key_valid;
   assign dsc_reserve = key_take;
   assign issue_read = key_take || busy;
--- a/rtl/kbuf_reader.sv
+++ b/rtl/kbuf_reader.sv
@@ -10,6 +10,9 @@
   input  logic [31:0] kbuf_dout,
   output logic        key_avail,
   input  logic        fetch,
+  input  logic        release_slot,
+  input  logic        drop,
+  output logic        untaken,
   output logic        word_valid,
   output logic [2:0]  word_index,
   output logic [31:0] word_data
@@ -38,6 +41,23 @@
     );
   end
 
+  // RELEASE POINTER
+
+  // A slot is released when ident takes its key, not when its last word is
+  // read, so that a dropped fetch can read the slot again. A drop never
+  // comes with a release, so it rewinds to the registered pointer.
+  logic [4:0] release_slot_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rd_ptr_gray <= 6'd0;
+      release_slot_q <= 5'd0;
+    end else if (release_slot) begin
+      rd_ptr_gray <= gray_increment(rd_ptr_gray);
+      release_slot_q <= release_slot_q + 5'd1;
+    end
+  end
+
   // FETCH POINTER
 
   logic [5:0] fetch_gray_q;
@@ -45,12 +65,17 @@
   logic       ready_q;
 
   assign key_avail = ready_q & (wr_ptr_sync != fetch_gray_q);
+  assign untaken = fetch_gray_q != rd_ptr_gray;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fetch_gray_q <= 6'd0;
       fetch_slot_q <= 5'd0;
       ready_q <= 1'b1;
+    end else if (drop) begin
+      fetch_gray_q <= rd_ptr_gray;
+      fetch_slot_q <= release_slot_q;
+      ready_q <= 1'b1;
     end else if (fetch) begin
       fetch_gray_q <= gray_increment(fetch_gray_q);
       fetch_slot_q <= fetch_slot_q + 5'd1;
@@ -72,7 +97,10 @@
       kbuf_men <= 1'b0;
       read_q <= 1'b0;
       word_valid <= 1'b0;
-      rd_ptr_gray <= 6'd0;
+    end else if (drop) begin
+      kbuf_men <= 1'b0;
+      read_q <= 1'b0;
+      word_valid <= 1'b0;
     end else begin
       if (fetch) begin
         kbuf_men <= 1'b1;
@@ -82,10 +110,6 @@
 
       read_q <= kbuf_men;
       word_valid <= read_q;
-
-      if (read_q && read_word_q == 3'd7) begin
-        rd_ptr_gray <= gray_increment(rd_ptr_gray);
-      end
     end
   end
 
@@ -101,4 +125,15 @@
     word_data <= kbuf_dout;
   end
 
+  // ASSERTIONS
+
+  a_drop_fetch : assert property (@(posedge clk) disable iff (!rst_n)
+    !(drop && fetch));
+
+  a_release_untaken : assert property (@(posedge clk) disable iff (!rst_n)
+    release_slot |-> untaken);
+
+  a_drop_release : assert property (@(posedge clk) disable iff (!rst_n)
+    !(drop && release_slot));
+
 endmodule
--- a/rtl/key_fetch.sv
+++ b/rtl/key_fetch.sv
@@ -6,7 +6,10 @@
   input  logic             rst_n,
   input  logic [3:0]       port_rst_n,
   input  logic [3:0]       key_avail,
+  input  logic [3:0]       untaken,
   output logic [3:0]       fetch,
+  output logic [3:0]       drop,
+  output logic [3:0]       release_slot,
   input  logic [3:0]       word_valid,
   input  logic [3:0][2:0]  word_index,
   input  logic [3:0][31:0] word_data,
@@ -14,6 +17,7 @@
   output logic             key_valid,
   output logic [255:0]     key_data,
   output logic [1:0]       key_port,
+  output logic             restart_owed,    // a restart key is fetched and not taken
   input  logic             key_take
 );
 
@@ -45,26 +49,102 @@
     end
   end
 
-  assign urgent = key_avail & restart & port_up;
+  // A restarted port's first key is fetched only once the port has no key
+  // left from before the reset, so that the port's keys stay in order.
+  logic [3:0] restart_key;     // a fetched restart key is not yet taken
+  logic       key_restart;     // the offered key is a restart key
+
+  // The condition on the port's own state is registered. It can show one
+  // cycle late only while key_avail is low after a fetch of that port.
+  logic [3:0] eligible;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      eligible <= '0;
+    end else begin
+      eligible <= restart & port_up & ~untaken;
+    end
+  end
+
+  assign urgent = key_avail & eligible;
+
+  // OLDEST RESTART FIRST
+
+  logic [3:0]      urgent_q;
+  logic [3:0][3:0] older;      // older[a][b]: a was urgent before b
+  logic [3:0]      oldest;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      urgent_q <= '0;
+      older <= '0;
+    end else begin
+      urgent_q <= urgent;
+      for (int b = 0; b < 4; b++) begin
+        if (urgent[b] && !urgent_q[b]) begin
+          for (int a = 0; a < 4; a++) begin
+            older[b][a] <= 1'b0;
+          end
+        end
+      end
+      for (int b = 0; b < 4; b++) begin
+        if (urgent[b] && !urgent_q[b]) begin
+          for (int a = 0; a < 4; a++) begin
+            older[a][b] <= urgent_q[a];
+          end
+        end
+      end
+    end
+  end
+
+  // A port that becomes due in this cycle has no order yet: it is younger
+  // than every port that was already due, and older than none, whatever its
+  // age bits kept from an earlier time that it was due.
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      oldest[b] = urgent[b];
+      for (int a = 0; a < 4; a++) begin
+        if (urgent[a] && urgent_q[a] && (!urgent_q[b] || older[a][b])) begin
+          oldest[b] = 1'b0;
+        end
+      end
+    end
+  end
 
   // ROUND ROBIN
 
+  // Restart keys of the same age go by port number, so that their arbiter
+  // runs beside the round robin of the running keys.
   logic [3:0] request;
+  logic [3:0] running_grant;
+  logic [3:0] restart_grant;
   logic [3:0] grant;
   logic [1:0] last_port;
 
-  assign request = (urgent != '0) ? urgent : key_avail;
+  assign request = key_avail & ~restart_key;
 
   always_comb begin
-    grant = '0;
+    running_grant = '0;
     for (int step = 4; step >= 1; step--) begin
       if (request[last_port + 2'(step)]) begin
-        grant = '0;
-        grant[last_port + 2'(step)] = 1'b1;
+        running_grant = '0;
+        running_grant[last_port + 2'(step)] = 1'b1;
       end
     end
   end
 
+  always_comb begin
+    restart_grant = '0;
+    for (int port = 3; port >= 0; port--) begin
+      if (oldest[port]) begin
+        restart_grant = '0;
+        restart_grant[port] = 1'b1;
+      end
+    end
+  end
+
+  assign grant = (urgent != '0) ? restart_grant : running_grant;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_port <= 2'd3;
@@ -83,24 +163,41 @@
   // still owed to ident, fetch only when ident is sure to take it by then:
   // ident starts a key every 2P cycles, one table write can delay it by a
   // cycle, and the credit can only fall through ident's own reservations.
+  // A restart fetch drops every running key that ident has not taken, so it
+  // is paced only against the restart keys still owed.
   logic [GAP_BITS-1:0] gap_count;
   logic [AGE_BITS-1:0] take_age;
   logic [1:0]          owed;
+  logic [1:0]          owed_restart;
+  logic                last_restart;   // the last fetch was a restart fetch
+  logic                take_due;
   logic                can_fetch;
+  logic                can_restart;
+  logic                restart_fetch;
+  logic                fetch_any;       // a fetch starts, whichever port
+  logic                restart_take;
 
+  assign take_due = dsc_credit && take_age == AGE_BITS'(TAKE_GAP);
   assign can_fetch = gap_count == '0
-                     && (owed == 2'd0
-                         || (owed == 2'd1 && dsc_credit && take_age == AGE_BITS'(TAKE_GAP)));
-  assign fetch = can_fetch ? grant : '0;
+                     && (owed == 2'd0 || (owed == 2'd1 && take_due));
+  assign can_restart = (gap_count == '0 || !last_restart)
+                       && (owed_restart == 2'd0 || (owed_restart == 2'd1 && take_due));
+  assign restart_fetch = oldest != '0 && can_restart;
+  assign fetch_any = (urgent != '0) ? restart_fetch : request != '0 && can_fetch;
+  assign fetch = fetch_any ? grant : '0;
+  assign restart_take = key_take && key_restart;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       gap_count <= '0;
       take_age <= AGE_BITS'(TAKE_GAP);
       owed <= '0;
+      owed_restart <= '0;
+      last_restart <= 1'b0;
     end else begin
-      if (fetch != '0) begin
+      if (fetch_any) begin
         gap_count <= GAP_BITS'(FETCH_GAP - 1);
+        last_restart <= restart_fetch;
       end else if (gap_count != '0) begin
         gap_count <= gap_count - 1'b1;
       end
@@ -111,7 +208,48 @@
         take_age <= take_age + 1'b1;
       end
 
-      owed <= owed + 2'(fetch != '0) - 2'(key_take);
+      owed_restart <= owed_restart + 2'(restart_fetch) - 2'(restart_take);
+      if (restart_fetch) begin
+        owed <= owed_restart + 2'd1 - 2'(restart_take);
+      end else begin
+        owed <= owed + 2'(fetch_any) - 2'(key_take);
+      end
+    end
+  end
+
+  // RESTART KEYS
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      restart_key <= '0;
+    end else begin
+      for (int port = 0; port < 4; port++) begin
+        if (fetch[port] && urgent[port]) begin
+          restart_key[port] <= 1'b1;
+        end else if (key_take && key_port == 2'(port)) begin
+          restart_key[port] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // A restart fetch drops the running keys of the other ports, and their
+  // readers fetch them again from the released slot. The readers act on
+  // the drop one cycle later, so a last word that they deliver in that
+  // cycle completes no key. A port that is due has no key to drop.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop <= '0;
+    end else begin
+      for (int port = 0; port < 4; port++) begin
+        drop[port] <= restart_fetch && !urgent[port] && !restart_key[port];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int port = 0; port < 4; port++) begin
+      release_slot[port] = key_take && key_port == 2'(port);
     end
   end
 
@@ -140,7 +278,7 @@
   end
 
   assign word_live = word_valid != '0;
-  assign last_word = word_live && word_at == 3'd7;
+  assign last_word = word_live && word_at == 3'd7 && (word_valid & drop) == '0;
 
   always_ff @(posedge clk) begin
     if (word_live) begin
@@ -156,6 +294,8 @@
       held <= 1'b0;
     end else if (key_take) begin
       held <= 1'b0;
+    end else if (restart_fetch && !key_restart) begin
+      held <= 1'b0;
     end else if (last_word) begin
       held <= 1'b1;
     end
@@ -165,6 +305,8 @@
   assign key_valid = (last_word || held) && dsc_credit;
   assign key_data = {held ? words[7] : word_in, words[6:0]};
   assign key_port = held ? held_port : word_port;
+  assign key_restart = restart_key[key_port];
+  assign restart_owed = owed_restart != 2'd0;
 
   // ASSERTIONS
 
@@ -174,6 +316,15 @@
   a_fetch_single : assert property (@(posedge clk) disable iff (!rst_n)
     $onehot0(fetch));
 
+  a_fetch_any : assert property (@(posedge clk) disable iff (!rst_n)
+    fetch_any == (fetch != '0));
+
+  a_urgent_idle : assert property (@(posedge clk) disable iff (!rst_n)
+    (urgent & untaken) == '0);
+
+  a_oldest : assert property (@(posedge clk) disable iff (!rst_n)
+    urgent != '0 |-> oldest != '0);
+
   a_words_single : assert property (@(posedge clk) disable iff (!rst_n)
     $onehot0(word_valid));
 
@@ -186,4 +337,10 @@
   a_owed : assert property (@(posedge clk) disable iff (!rst_n)
     owed != 2'd3);
 
+  a_owed_restart : assert property (@(posedge clk) disable iff (!rst_n)
+    owed_restart <= owed);
+
+  a_restart_keys : assert property (@(posedge clk) disable iff (!rst_n)
+    $countones(restart_key) == 32'(owed_restart));
+
 endmodule
