// Unit testbench of a restart key's path from one port's commit to ident's take, with its key read while the port writes it.
module early_fetch_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  localparam realtime CORE_HALF = 3.5715;
  localparam realtime RX_HALF = 3.9995;
  localparam int FIGURE = 5;            // core cycles from the commit to the take, worst phase
  localparam int PHASES = 48;
  localparam int FRAME_BYTES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_clk = 1'b0;
  logic rx_run = 1'b1;
  logic rx_rst_n = 1'b0;

  always #(CORE_HALF) clk = ~clk;

  // The port clock's phase moves by rx_shift once, at its next low phase.
  realtime rx_shift = 0.0;

  always begin
    #(RX_HALF);
    if (!rx_clk && rx_shift > 0.0) begin
      #(rx_shift);
      rx_shift = 0.0;
    end
    if (rx_run) rx_clk = ~rx_clk;
  end

  // PORT 0 AND ITS KEY BUFFER

  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic        rx_eof = 1'b0;
  logic [7:0]  rx_data = '0;
  logic        a_men, a_wen;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [5:0]  wr_ptr_gray, wr_early_gray, rd_ptr_gray;
  logic        b_men, b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_dout;

  rx_front u_rx (
    .rx_clk (rx_clk), .rx_rst_n (rx_rst_n), .core_rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0),
    .rx_valid (rx_valid), .rx_sof (rx_sof), .rx_eof (rx_eof), .rx_err (1'b0), .rx_data (rx_data),
    .kbuf_men (a_men), .kbuf_wen (a_wen), .kbuf_addr (a_addr), .kbuf_din (a_din),
    .wr_ptr_gray (wr_ptr_gray), .wr_early_gray (wr_early_gray), .rd_ptr_gray (rd_ptr_gray));

  sram_2p_256x32 u_kbuf (
    .a_clk (rx_clk), .a_men (a_men), .a_wen (a_wen), .a_addr (a_addr), .a_din (a_din),
    .b_clk (clk), .b_men (b_men), .b_ren (b_ren), .b_addr (b_addr), .b_dout (b_dout));

  // CORE SIDE

  logic [3:0]       key_avail, key_early, untaken, marked, restart_wait, word_valid, word_late;
  logic [3:0]       port_up, fetch, drop, release_slot;
  logic [3:0][2:0]  word_index;
  logic [3:0][31:0] word_data;
  logic             key_valid, restart_owed;
  logic [255:0]     key_data;
  logic [1:0]       key_port;

  kbuf_reader u_reader (
    .clk (clk), .rst_n (rst_n), .wr_ptr_gray (wr_ptr_gray), .wr_early_gray (wr_early_gray),
    .rd_ptr_gray (rd_ptr_gray), .kbuf_men (b_men), .kbuf_ren (b_ren), .kbuf_addr (b_addr), .kbuf_dout (b_dout),
    .key_avail (key_avail[0]), .key_early (key_early[0]), .fetch (fetch[0]), .release_slot (release_slot[0]),
    .drop (drop[0]), .port_up (port_up[0]), .untaken (untaken[0]), .marked (marked[0]),
    .restart_wait (restart_wait[0]), .word_valid (word_valid[0]), .word_late (word_late[0]),
    .word_index (word_index[0]), .word_data (word_data[0]));

  assign key_avail[3:1] = '0;
  assign key_early[3:1] = '0;
  assign untaken[3:1] = '0;
  assign marked[3:1] = '0;
  assign restart_wait[3:1] = '0;
  assign word_valid[3:1] = '0;
  assign word_late[3:1] = '0;
  assign word_index[3:1] = '0;
  assign word_data[3:1] = '0;

  key_fetch u_fetch (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .port_rst_n ({3'b111, rx_rst_n}), .key_avail (key_avail),
    .key_early (key_early), .untaken (untaken), .marked (marked), .restart_wait (restart_wait),
    .port_up (port_up), .fetch (fetch), .drop (drop), .release_slot (release_slot), .word_valid (word_valid),
    .word_late (word_late), .word_index (word_index), .word_data (word_data), .dsc_credit (1'b1),
    .key_valid (key_valid), .key_data (key_data), .key_port (key_port), .restart_owed (restart_owed),
    .key_take (key_valid));

  // CYCLES AND EVENTS

  longint  core_cycle = 0;
  longint  commit_cycle = -1;
  int      commits = 0;
  logic [255:0] committed_record;
  int      takes = 0;
  longint  take_cycle = -1;
  logic [255:0] taken_key;
  int      early_fetches = 0;
  int      late_keys = 0;
  int      errors = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;

  // COLLISION BY TIME
  // Every write and read of a word with its time. A read and a write of the
  // same word closer than one core period collide, in either order. The
  // least time from a word's write to its read in the same key is kept.
  realtime write_time [256];
  realtime read_time [256];
  realtime closest = 1.0e9;
  int      collisions = 0;

  initial begin
    foreach (write_time[i]) write_time[i] = -1.0e9;
    foreach (read_time[i]) read_time[i] = -1.0e9;
  end

  always @(posedge rx_clk) begin
    if (a_men && a_wen) begin
      if ($realtime - read_time[a_addr] < 2.0 * CORE_HALF) begin
        $error("word %0d written %0.3f ns after its read", a_addr, $realtime - read_time[a_addr]);
        collisions++;
      end
      write_time[a_addr] = $realtime;
    end
  end

  always @(posedge clk) begin
    if (b_men && b_ren) begin
      if ($realtime - write_time[b_addr] < 2.0 * CORE_HALF) begin
        $error("word %0d read %0.3f ns after its write", b_addr, $realtime - write_time[b_addr]);
        collisions++;
      end
      if ($realtime - write_time[b_addr] < closest) closest = $realtime - write_time[b_addr];
      read_time[b_addr] = $realtime;
    end
  end

  // The commit is the port edge at which the write pointer moves, counted in
  // the core cycle under way at that edge, as the top-level bench counts it.
  logic [5:0] last_wr_ptr = '0;
  always @(posedge rx_clk) begin
    #0.001;
    if (wr_ptr_gray != last_wr_ptr) begin
      commits++;
      commit_cycle = core_cycle;
      committed_record = u_rx.record;
    end
    last_wr_ptr = wr_ptr_gray;
  end

  always @(negedge clk) begin
    if (rst_n && key_valid) begin
      takes++;
      take_cycle = core_cycle;
      taken_key = key_data;
      if (takes > commits || take_cycle <= commit_cycle) begin
        $error("key taken in cycle %0d ahead of its commit", take_cycle);
        errors++;
      end
    end
    if (rst_n && fetch[0] && u_reader.wr_ptr_sync == u_reader.fetch_gray_q) early_fetches++;
    if (rst_n && word_valid[0] && word_late[0]) late_keys++;
  end

  // STIMULUS

  task automatic send_frame();
    for (int i = 0; i < FRAME_BYTES; i++) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_sof = i == 0;
      rx_eof = i == FRAME_BYTES - 1;
      rx_data = (i == 12) ? 8'h08 : (i == 13) ? 8'h00 : 8'($urandom);
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    rx_eof = 1'b0;
  endtask

  task automatic port_reset();
    @(negedge rx_clk);
    rx_rst_n = 1'b0;
    repeat (8) @(negedge rx_clk);
    rx_rst_n = 1'b1;
    repeat (20) @(negedge rx_clk);
  endtask

  task automatic wait_take(input int taken_start, input int limit);
    int waited = 0;
    while (takes == taken_start && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic check_key(input string name);
    if (taken_key != committed_record) begin
      $error("%s: key taken differs from the record committed", name);
      errors++;
    end
  endtask

  // CASES

  int worst = -1;
  int best = 1 << 30;

  // A restart key after a port reset, the frame started a fraction of a
  // core period later at each phase
  task automatic phase_case(input int phase);
    int taken_start;
    int latency;
    rx_shift = 2.0 * CORE_HALF * ((phase * 7) % PHASES) / PHASES;
    port_reset();
    taken_start = takes;
    send_frame();
    wait_take(taken_start, 200);
    if (takes != taken_start + 1) begin
      $error("phase %0d: %0d keys taken, 1 expected", phase, takes - taken_start);
      errors++;
      return;
    end
    check_key($sformatf("phase %0d", phase));
    latency = int'(take_cycle - commit_cycle);
    if (latency > worst) worst = latency;
    if (latency < best) best = latency;
  endtask

  // The port clock stops in the middle of the write and runs on after the
  // reads, so the key is seen late, given up and fetched again.
  task automatic stopped_case();
    int taken_start = takes;
    int late_start = late_keys;
    port_reset();
    fork
      send_frame();
      begin
        wait (a_wen && a_addr[2:0] == 3'd3);
        @(negedge rx_clk);
        rx_run = 1'b0;
        #300.0;
        rx_run = 1'b1;
      end
    join
    wait_take(taken_start, 400);
    if (takes > taken_start) check_key("clock stop");
    if (takes != taken_start + 1 || late_keys != late_start + 1) begin
      $error("clock stop: %0d keys taken and %0d late, 1 and 1 expected", takes - taken_start, late_keys - late_start);
      errors++;
    end
  endtask

  // A port reset cuts the write, and the next frame into the same slot is
  // the restart key.
  task automatic cut_case();
    int taken_start = takes;
    port_reset();
    fork
      send_frame();
      begin
        wait (a_wen && a_addr[2:0] == 3'd2);
        @(negedge rx_clk);
        rx_rst_n = 1'b0;
      end
    join
    repeat (40) @(negedge clk);
    if (takes != taken_start) begin
      $error("cut write: a key was taken");
      errors++;
    end
    port_reset();
    send_frame();
    wait_take(taken_start, 200);
    if (takes != taken_start + 1) begin
      $error("cut write: %0d keys taken after it, 1 expected", takes - taken_start);
      errors++;
      return;
    end
    check_key("cut write");
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    for (int phase = 0; phase < PHASES; phase++) phase_case(phase);
    if (early_fetches != PHASES) begin
      $error("%0d of %0d restart keys fetched ahead of their commit", early_fetches, PHASES);
      errors++;
    end
    $display("commit to take: %0d to %0d core cycles over %0d phases, %0d allowed", best, worst, PHASES, FIGURE);
    $display("least time from a word's write to its read: %0.3f ns", closest);
    if (worst > FIGURE) begin
      $error("commit to take took %0d core cycles, over %0d", worst, FIGURE);
      errors++;
    end
    stopped_case();
    cut_case();
    $display("late keys given up: %0d", late_keys);
    errors += collisions;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
