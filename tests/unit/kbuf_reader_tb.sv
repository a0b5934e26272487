// Unit testbench of kbuf_reader with the key buffer macro: fetch timing, words and pointers.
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
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_ptr_gray (wr_ptr_gray),
    .rd_ptr_gray (rd_ptr_gray),
    .kbuf_men    (kbuf_men),
    .kbuf_ren    (kbuf_ren),
    .kbuf_addr   (kbuf_addr),
    .kbuf_dout   (kbuf_dout),
    .key_avail   (key_avail),
    .fetch       (fetch),
    .word_valid  (word_valid),
    .word_index  (word_index),
    .word_data   (word_data)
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

  logic [255:0] records[$];         // every committed record, by commit order
  int unsigned  committed = 0;
  int unsigned  fetched = 0;
  int unsigned  fetch_edges[$];     // edge at which each fetch was sampled
  int unsigned  edge_count = 0;
  int unsigned  words_checked = 0;
  int unsigned  back_to_back = 0;
  int unsigned  waiting = 0;
  int unsigned  errors = 0;
  bit           eager = 1'b0;
  bit           fetch_enable = 1'b0;

  always @(posedge clk) begin
    edge_count = edge_count + 1;
  end

  // WRITER ON THE PORT CLOCK

  task automatic commit_record(input logic [255:0] record);
    while (committed - fetched_done() >= 32) begin
      @(negedge rx_clk);
    end
    for (int w = 0; w < 8; w++) begin
      @(negedge rx_clk);
      a_men = 1'b1;
      a_wen = 1'b1;
      a_addr = {5'(committed), 3'(w)};
      a_din = record[32*w +: 32];
    end
    @(negedge rx_clk);
    a_men = 1'b0;
    a_wen = 1'b0;
    a_addr = 8'($urandom);
    a_din = $urandom;
    records.push_back(record);
    committed++;
    wr_ptr_gray = to_gray(committed);
  endtask

  function automatic int unsigned fetched_done();
    int unsigned count;
    count = 0;
    foreach (fetch_edges[i]) begin
      if (edge_count >= fetch_edges[i] + 9) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [255:0] random_record();
    logic [255:0] r;
    for (int i = 0; i < 8; i++) begin
      r[32*i +: 32] = $urandom;
    end
    return r;
  endfunction

  // CHECKS AND FETCH SOURCE, after each edge

  always @(negedge clk) begin
    if (rst_n) begin
      bit          read_due;
      bit          word_due;
      logic [7:0]  addr_due;
      logic [2:0]  index_due;
      logic [31:0] data_due;
      int unsigned done;
      read_due = 1'b0;
      word_due = 1'b0;
      addr_due = 8'd0;
      index_due = 3'd0;
      data_due = 32'd0;
      done = 0;
      foreach (fetch_edges[i]) begin
        int k;
        k = int'(edge_count) - int'(fetch_edges[i]);
        if (k >= 0 && k <= 7) begin
          read_due = 1'b1;
          addr_due = {5'(i), 3'(k)};
        end
        if (k >= 2 && k <= 9) begin
          word_due = 1'b1;
          index_due = 3'(k - 2);
          data_due = records[i][32*(k-2) +: 32];
        end
        if (k >= 9) begin
          done++;
        end
      end

      if (kbuf_men !== read_due || kbuf_ren !== read_due) begin
        $error("edge %0d: macro enables %b %b, expected %b", edge_count, kbuf_men, kbuf_ren, read_due);
        errors++;
      end
      if (read_due && kbuf_addr !== addr_due) begin
        $error("edge %0d: read address %h, expected %h", edge_count, kbuf_addr, addr_due);
        errors++;
      end
      if (word_valid !== word_due) begin
        $error("edge %0d: word_valid %b, expected %b", edge_count, word_valid, word_due);
        errors++;
      end
      if (word_due) begin
        if (word_index !== index_due || word_data !== data_due) begin
          $error("edge %0d: word %0d %h, expected %0d %h", edge_count, word_index, word_data, index_due, data_due);
          errors++;
        end
        words_checked++;
      end
      if (rd_ptr_gray !== to_gray(done)) begin
        $error("edge %0d: read pointer %b after %0d finished fetches", edge_count, rd_ptr_gray, done);
        errors++;
      end

      // key_avail never runs ahead of the commits, and follows them within a few cycles
      if (key_avail && fetched >= committed) begin
        $error("edge %0d: key_avail with every committed key fetched", edge_count);
        errors++;
      end
      if (!key_avail && fetched < committed && !read_due) begin
        waiting++;
        if (waiting > 4) begin
          $error("edge %0d: a committed key waits without key_avail", edge_count);
          errors++;
        end
      end else begin
        waiting = 0;
      end
    end

    // Fetch source, given only with key_avail
    fetch <= 1'b0;
    if (rst_n && fetch_enable && key_avail && (eager || $urandom_range(3) == 0)) begin
      fetch <= 1'b1;
      if (fetch_edges.size() > 0 && edge_count + 1 == fetch_edges[$] + 8) begin
        back_to_back++;
      end
      fetch_edges.push_back(edge_count + 1);
      fetched++;
    end
  end

  // TESTS

  int unsigned seed = 1;
  int unsigned keys = 300;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("keys=%d", keys));
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Keys waiting: fetches every eight cycles
    for (int i = 0; i < 20; i++) begin
      commit_record(random_record());
    end
    repeat (10) @(posedge clk);
    eager = 1'b1;
    fetch_enable = 1'b1;
    wait (fetched == 20);
    repeat (12) @(posedge clk);
    if (back_to_back != 19) begin
      $error("%0d back-to-back fetches of 19", back_to_back);
      errors++;
    end

    // Random fetch and commit times, wrapping the pointers
    eager = 1'b0;
    for (int i = 0; i < int'(keys); i++) begin
      commit_record(random_record());
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(40)) @(negedge rx_clk);
      end
    end
    wait (fetched == committed);
    repeat (12) @(posedge clk);

    $display("kbuf_reader_tb: %0d keys, %0d words checked, %0d back-to-back fetches", fetched, words_checked,
             back_to_back);
    if (words_checked != 8 * committed) begin
      $error("%0d words checked for %0d keys", words_checked, committed);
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
