// Unit testbench of kbuf_reader with release, drop and restart mark, against a cycle model.
`timescale 1ns / 1ps

module kbuf_reader_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_clk = 1'b0;
  logic [5:0]  wr_ptr_gray = 6'd0;
  logic [5:0]  rd_ptr_gray;
  logic        kbuf_men;
  logic        kbuf_ren;
  logic [7:0]  kbuf_addr;
  logic [31:0] kbuf_dout;
  logic        key_avail;
  logic        fetch = 1'b0;
  logic        release_slot = 1'b0;
  logic        drop = 1'b0;
  logic        port_up = 1'b0;
  logic        untaken;
  logic        marked;
  logic        word_valid;
  logic [2:0]  word_index;
  logic [31:0] word_data;

  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic [7:0]  a_addr = 8'd0;
  logic [31:0] a_din = 32'd0;

  always #3.5715 clk = ~clk;
  always #4 rx_clk = ~rx_clk;

  kbuf_reader dut (
    .clk, .rst_n, .wr_ptr_gray, .rd_ptr_gray, .kbuf_men, .kbuf_ren, .kbuf_addr, .kbuf_dout,
    .key_avail, .fetch, .release_slot, .drop, .port_up, .untaken, .marked,
    .word_valid, .word_index, .word_data
  );

  sram_2p_256x32 u_kbuf (
    .a_clk  (rx_clk),
    .a_men  (a_men),
    .a_wen  (a_wen),
    .a_addr (a_addr),
    .a_din  (a_din),
    .b_clk  (clk),
    .b_men  (kbuf_men),
    .b_ren  (kbuf_ren),
    .b_addr (kbuf_addr),
    .b_dout (kbuf_dout)
  );

  function automatic logic [5:0] to_gray(input int unsigned value);
    logic [5:0] binary;
    binary = 6'(value);
    return binary ^ (binary >> 1);
  endfunction

  // MODEL STATE
  // Pointers are kept as whole key numbers and compared modulo 64.

  typedef struct {
    int edge_number;               // edge that sampled the fetch
    int key;
  } read_t;

  logic [255:0] records [$];       // by key number
  int  committed = 0;              // keys whose pointer the DUT is given
  int  written = 0;                // keys written into the macro
  int  sync1 = 0;                  // two-flop view of the write pointer
  int  sync2 = 0;
  int  fetch_ptr = 0;
  int  delivered = 0;              // keys whose last word was delivered
  int  read_ptr = 0;
  bit  ready = 1'b1;
  int  ready_edge = 0;
  read_t reads [$];
  int  mark = 0;                   // slot seen while port_up is low
  bit  armed = 1'b1;
  bit  armed_up = 1'b0;            // armed while the port was last up
  int  marked_key = 0;
  bit  pending = 1'b0;
  int  edge_number = 0;
  int  errors = 0;

  // coverage of the restart cases
  int words_checked = 0;
  int drops = 0;
  int drops_in_flight = 0;
  int releases = 0;
  int marked_at_mark = 0;          // armed, fetch pointer at the mark
  int unmarked_ahead = 0;          // armed, older keys still to fetch
  int marked_committed = 0;        // committed mark held away from the fetch pointer
  int marked_in_reset = 0;         // committed mark held through a further reset
  int mark_released = 0;

  // DRIVE CONTROL

  bit  fetch_enable = 1'b0;
  int  fetch_percent = 100;
  int  release_percent = 0;
  int  drop_percent = 0;
  bit  port_down = 1'b0;           // port reset requested
  int  port_quiet = 0;             // cycles since the last commit
  int  release_limit = 1 << 30;    // release only below this key number
  bit  late_reset = 1'b0;          // port reset in the cycle of a commit
  bit  commit_waiting = 1'b0;

  // WRITER ON THE PORT CLOCK

  function automatic logic [255:0] random_record();
    logic [255:0] r;
    for (int i = 0; i < 8; i++) r[32*i +: 32] = $urandom;
    return r;
  endfunction

  // The pointer is handed over on the core clock, so the model's
  // synchroniser sees exactly what the DUT's does.
  task automatic commit_record();
    logic [255:0] record = random_record();
    while (written - read_ptr >= 32 || commit_waiting) @(negedge rx_clk);
    for (int w = 0; w < 8; w++) begin
      @(negedge rx_clk);
      a_men = 1'b1;
      a_wen = 1'b1;
      a_addr = {5'(written), 3'(w)};
      a_din = record[32*w +: 32];
    end
    @(negedge rx_clk);
    a_men = 1'b0;
    a_wen = 1'b0;
    records.push_back(record);
    written++;
    commit_waiting = 1'b1;
    wait (!commit_waiting);
  endtask

  // CHECKS, DRIVE AND MODEL STEP, after each edge

  always @(negedge clk) begin
    bit          read_due;
    bit          word_due;
    logic [7:0]  addr_due;
    logic [2:0]  index_due;
    logic [31:0] data_due;
    bit          marked_due;
    bit          avail_due;

    // expected outputs of this cycle
    read_due = 1'b0;
    word_due = 1'b0;
    addr_due = '0;
    index_due = '0;
    data_due = '0;
    foreach (reads[n]) begin
      automatic int k = edge_number - reads[n].edge_number;
      if (k >= 0 && k <= 7) begin
        read_due = 1'b1;
        addr_due = {5'(reads[n].key), 3'(k)};
      end
      if (k >= 2 && k <= 9) begin
        word_due = 1'b1;
        index_due = 3'(k - 2);
        data_due = records[reads[n].key][32*(k-2) +: 32];
      end
    end
    marked_due = (armed && 6'(fetch_ptr) == 6'(mark)) || pending;
    avail_due = ready && 6'(sync2) != 6'(fetch_ptr);

    if (rst_n) begin
      if (kbuf_men !== read_due || kbuf_ren !== read_due || (read_due && kbuf_addr !== addr_due)) begin
        $error("edge %0d: macro read %b %b at %h, expected %b at %h", edge_number, kbuf_men, kbuf_ren,
               kbuf_addr, read_due, addr_due);
        errors++;
      end
      if (word_valid !== word_due || (word_due && (word_index !== index_due || word_data !== data_due))) begin
        $error("edge %0d: word %b %0d %h, expected %b %0d %h", edge_number, word_valid, word_index,
               word_data, word_due, index_due, data_due);
        errors++;
      end
      words_checked += word_due;
      if (rd_ptr_gray !== to_gray(read_ptr)) begin
        $error("edge %0d: read pointer %b, expected %b after %0d releases", edge_number, rd_ptr_gray,
               to_gray(read_ptr), read_ptr);
        errors++;
      end
      if (untaken !== (fetch_ptr != read_ptr)) begin
        $error("edge %0d: untaken %b with fetch pointer %0d and read pointer %0d", edge_number, untaken,
               fetch_ptr, read_ptr);
        errors++;
      end
      if (key_avail !== avail_due) begin
        $error("edge %0d: key_avail %b, expected %b", edge_number, key_avail, avail_due);
        errors++;
      end
      if (marked !== marked_due) begin
        $error("edge %0d: marked %b, expected %b (mark %0d armed %b, committed mark %0d pending %b, fetch %0d)",
               edge_number, marked, marked_due, mark, armed, marked_key, pending, fetch_ptr);
        errors++;
      end
      marked_at_mark += armed && !pending && fetch_ptr == mark;
      unmarked_ahead += armed && !pending && fetch_ptr != mark && port_up;
      marked_committed += pending && !(armed && fetch_ptr == mark) && fetch_ptr != marked_key;
      marked_in_reset += pending && !port_up && !(armed && fetch_ptr == mark);
    end

    // inputs for the next edge
    fetch <= 1'b0;
    release_slot <= 1'b0;
    drop <= 1'b0;
    if (rst_n) begin
      bit do_fetch;
      bit do_release;
      bit do_drop;
      do_drop = fetch_ptr != read_ptr && $urandom_range(99) < drop_percent;
      do_release = !do_drop && delivered > read_ptr && read_ptr < release_limit
                   && $urandom_range(99) < release_percent;
      do_fetch = !do_drop && fetch_enable && avail_due && $urandom_range(99) < fetch_percent;
      fetch <= do_fetch;
      release_slot <= do_release;
      drop <= do_drop;

      // port reset only away from a commit, as the write pointer stands still then
      if (port_up && port_down && (late_reset ? commit_waiting : port_quiet >= 4)) port_up <= 1'b0;
      if (!port_up && !port_down) port_up <= 1'b1;
      if (commit_waiting && port_up && (!port_down || late_reset)) begin
        committed++;
        wr_ptr_gray <= to_gray(committed);
        commit_waiting = 1'b0;
        port_quiet = 0;
      end else begin
        port_quiet++;
      end
      #0.01;
    end

    // model step at the next edge, from the inputs just given
    if (rst_n) begin
      bit mark_commit;
      bit mark_taken;
      bit armed_before;
      int mark_old;
      edge_number++;
      mark_commit = armed && 6'(sync2) != 6'(mark);
      mark_old = mark;
      armed_before = armed;
      mark_taken = mark_commit && (port_up || armed_up);
      if (!port_up) begin
        mark = sync2;
        armed = 1'b1;
      end else if (mark_commit) begin
        armed = 1'b0;
      end
      if (port_up) armed_up = armed_before && !mark_commit;
      else if (mark_commit) armed_up = 1'b0;
      if (mark_taken) begin
        marked_key = mark_old;
        pending = 1'b1;
      end else if (release_slot && pending && 6'(read_ptr) == 6'(marked_key)) begin
        pending = 1'b0;
        mark_released++;
      end
      sync2 = sync1;
      sync1 = committed;

      if (drop) begin
        foreach (reads[n]) if (edge_number - reads[n].edge_number <= 9) drops_in_flight++;
        reads.delete();
        fetch_ptr = read_ptr;
        delivered = read_ptr;
        ready = 1'b1;
        drops++;
      end else if (fetch) begin
        automatic read_t started;
        started.edge_number = edge_number;
        started.key = fetch_ptr;
        reads.push_back(started);
        fetch_ptr++;
        ready = 1'b0;
        ready_edge = edge_number + 7;
      end else if (!ready && edge_number == ready_edge) begin
        ready = 1'b1;
      end
      if (release_slot) begin
        read_ptr++;
        releases++;
      end
      foreach (reads[n]) if (edge_number - reads[n].edge_number == 9) delivered = reads[n].key + 1;
      while (reads.size() > 0 && edge_number - reads[0].edge_number > 9) void'(reads.pop_front());
    end
  end

  // TESTS

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic port_reset(int cycles);
    port_down = 1'b1;
    wait (!port_up);
    settle(cycles);
    port_down = 1'b0;
    wait (port_up);
    settle(2);
  endtask

  task automatic expect_marked(bit value, string where);
    @(posedge clk);
    #1;
    if (marked !== value) begin
      $error("%s: marked %b, expected %b", where, marked, value);
      errors++;
    end
  endtask

  int unsigned seed = 1;
  int restart_number;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    settle(3);
    #1;
    rst_n = 1'b1;
    port_up = 1'b1;
    settle(4);

    // after the core reset the first key is a restart key
    expect_marked(1'b1, "after the core reset");
    commit_record();
    settle(6);
    fetch_enable = 1'b1;
    release_percent = 100;
    settle(16);
    expect_marked(1'b0, "restart key released");

    // port reset with older keys waiting: the mark waits for them
    fetch_enable = 1'b0;
    release_percent = 0;
    repeat (3) commit_record();
    settle(6);
    fetch_enable = 1'b1;
    wait (fetch_ptr == 2);
    fetch_enable = 1'b0;
    port_reset(5);
    expect_marked(1'b0, "older keys still to fetch");
    fetch_enable = 1'b1;
    wait (fetch_ptr == committed);
    settle(10);
    fetch_enable = 1'b0;
    expect_marked(1'b1, "fetch pointer at the mark");

    // restart key and the next fetched, one later key left, then a further reset
    restart_number = committed;
    repeat (3) commit_record();
    settle(6);
    fetch_enable = 1'b1;
    wait (fetch_ptr == restart_number + 2);
    fetch_enable = 1'b0;
    settle(10);
    expect_marked(1'b1, "restart key fetched, not taken");
    port_reset(6);
    expect_marked(1'b1, "restart key held through a further reset");

    // releases up to the restart key keep the mark, its own release ends it
    release_limit = restart_number;
    release_percent = 100;
    wait (read_ptr == release_limit);
    settle(3);
    expect_marked(1'b1, "keys ahead of the restart key released");
    release_limit = restart_number + 1;
    wait (read_ptr == release_limit);
    settle(2);
    expect_marked(1'b0, "restart key released, a key before the new reset unfetched");
    release_limit = 1 << 30;
    fetch_enable = 1'b1;
    wait (fetch_ptr == committed);
    settle(10);
    expect_marked(1'b1, "fetch pointer at the new mark");

    // A reset in the cycle of a commit, so that the pointer is seen to move
    // after the reset has reached the core. With the mark armed by this reset
    // that key is from before it and stays unmarked.
    fetch_enable = 1'b1;
    release_percent = 100;
    commit_record();
    wait (read_ptr == committed);
    settle(4);
    expect_marked(1'b0, "every key released, mark taken");
    fetch_enable = 1'b0;
    release_percent = 0;
    restart_number = committed;
    late_reset = 1'b1;
    port_down = 1'b1;
    commit_record();
    wait (!port_up);
    late_reset = 1'b0;
    settle(6);
    port_down = 1'b0;
    wait (port_up);
    settle(2);
    expect_marked(1'b0, "key committed in the cycle of a reset, mark armed by it");
    fetch_enable = 1'b1;
    wait (fetch_ptr == committed);
    settle(10);
    expect_marked(1'b1, "fetch pointer at the mark after a key from before the reset");

    // The same with the mark armed by the earlier reset: that key is the
    // restart key, seen after the further reset, and keeps the priority.
    fetch_enable = 1'b0;
    late_reset = 1'b1;
    port_down = 1'b1;
    commit_record();
    wait (!port_up);
    late_reset = 1'b0;
    settle(6);
    port_down = 1'b0;
    wait (port_up);
    settle(2);
    expect_marked(1'b1, "restart key committed in the cycle of a further reset");
    release_percent = 100;
    fetch_enable = 1'b1;
    wait (read_ptr == committed);
    settle(4);
    expect_marked(1'b1, "restart key released, fetch pointer at the new mark");
    release_percent = 0;

    // drops: rewind to the read pointer, with and without a fetch under way
    release_percent = 0;
    repeat (4) commit_record();
    settle(6);
    fetch_enable = 1'b1;
    settle(30);
    drop_percent = 100;
    settle(1);
    drop_percent = 0;
    settle(40);
    release_percent = 30;
    drop_percent = 3;
    settle(100);

    // random commits, fetches, releases, drops and port resets
    fetch_percent = 40;
    fork
      for (int n = 0; n < 400; n++) begin
        commit_record();
        if ($urandom_range(3) == 0) repeat ($urandom_range(40)) @(negedge rx_clk);
      end
      for (int n = 0; n < 25; n++) begin
        settle($urandom_range(60, 200));
        port_reset($urandom_range(1, 8));
      end
    join
    drop_percent = 0;
    release_percent = 100;
    fetch_percent = 100;
    wait (read_ptr == committed);
    settle(12);

    $display("kbuf_reader_tb: %0d keys, %0d words checked, %0d releases, %0d drops (%0d reads cut)",
             committed, words_checked, releases, drops, drops_in_flight);
    $display("kbuf_reader_tb: marked cycles at the mark %0d, committed %0d, in a further reset %0d; %0d unmarked with older keys; %0d restart keys released",
             marked_at_mark, marked_committed, marked_in_reset, unmarked_ahead, mark_released);
    if (drops_in_flight == 0 || marked_at_mark == 0 || marked_committed == 0 || marked_in_reset == 0
        || unmarked_ahead == 0 || mark_released < 5) begin
      $error("a restart case was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
