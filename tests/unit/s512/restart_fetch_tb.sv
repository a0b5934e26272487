// Unit testbench of the key fetch path (four readers, their key buffers and key_fetch): fetch to offer in cycles, and the drop of a restart fetch.
module restart_fetch_tb;
  import frer_pkg::*;

  localparam int FETCH_TO_OFFER = 8;
  localparam real HALF_NS = 3.5715;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DUT

  logic [3:0]       port_rst_n = 4'hf;
  logic [3:0][5:0]  wr_ptr_gray = '0;
  logic [3:0][5:0]  rd_ptr_gray;
  logic [3:0]       kbuf_a_men = '0;
  logic [3:0][7:0]  kbuf_a_addr = '0;
  logic [3:0][31:0] kbuf_a_din = '0;
  logic [3:0]       kbuf_b_men;
  logic [3:0]       kbuf_b_ren;
  logic [3:0][7:0]  kbuf_b_addr;
  logic [3:0][31:0] kbuf_b_dout;
  logic [3:0]       key_avail, untaken, marked, port_up, fetch, drop, release_slot, word_valid;
  logic [3:0][2:0]  word_index;
  logic [3:0][31:0] word_data;
  logic             key_valid;
  logic [255:0]     key_data;
  logic [1:0]       key_port;
  logic             restart_owed;
  logic             key_take;

  for (genvar port = 0; port < 4; port++) begin : g_port
    sram_2p_256x32 u_kbuf (
      .a_clk  (clk),
      .a_men  (kbuf_a_men[port]),
      .a_wen  (kbuf_a_men[port]),
      .a_addr (kbuf_a_addr[port]),
      .a_din  (kbuf_a_din[port]),
      .b_clk  (clk),
      .b_men  (kbuf_b_men[port]),
      .b_ren  (kbuf_b_ren[port]),
      .b_addr (kbuf_b_addr[port]),
      .b_dout (kbuf_b_dout[port])
    );

    kbuf_reader u_reader (
      .clk          (clk),
      .rst_n        (rst_n),
      .wr_ptr_gray  (wr_ptr_gray[port]),
      .rd_ptr_gray  (rd_ptr_gray[port]),
      .kbuf_men     (kbuf_b_men[port]),
      .kbuf_ren     (kbuf_b_ren[port]),
      .kbuf_addr    (kbuf_b_addr[port]),
      .kbuf_dout    (kbuf_b_dout[port]),
      .key_avail    (key_avail[port]),
      .fetch        (fetch[port]),
      .release_slot (release_slot[port]),
      .drop         (drop[port]),
      .port_up      (port_up[port]),
      .untaken      (untaken[port]),
      .marked       (marked[port]),
      .word_valid   (word_valid[port]),
      .word_index   (word_index[port]),
      .word_data    (word_data[port])
    );
  end

  key_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .port_rst_n   (port_rst_n),
    .key_avail    (key_avail),
    .untaken      (untaken),
    .marked       (marked),
    .port_up      (port_up),
    .fetch        (fetch),
    .drop         (drop),
    .release_slot (release_slot),
    .word_valid   (word_valid),
    .word_index   (word_index),
    .word_data    (word_data),
    .dsc_credit   (1'b1),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_port     (key_port),
    .restart_owed (restart_owed),
    .key_take     (key_take)
  );

  // IDENT
  // A key is taken as soon as it is offered and ident has been free for a
  // cycle, one every 2P cycles as ident starts them.
  int since_take = 2 * P;

  assign key_take = key_valid && since_take >= 2 * P;

  always @(posedge clk) begin
    if (key_take) since_take <= 1;
    else if (since_take < 2 * P) since_take <= since_take + 1;
  end

  // RECORDS
  // The bench writes each record into its port's next slot and then moves
  // the port's write pointer, in the core clock.
  logic [255:0] written [4][$];
  int           commits [4] = '{0, 0, 0, 0};

  function automatic logic [5:0] gray(input int count);
    return 6'(count) ^ (6'(count) >> 1);
  endfunction

  task automatic commit(input int port);
    logic [255:0] record;
    for (int w = 0; w < 8; w++) record[32*w +: 32] = $urandom;
    for (int w = 0; w < 8; w++) begin
      @(negedge clk);
      kbuf_a_men[port] = 1'b1;
      kbuf_a_addr[port] = {5'(commits[port]), 3'(w)};
      kbuf_a_din[port] = record[32*w +: 32];
    end
    @(negedge clk);
    kbuf_a_men[port] = 1'b0;
    commits[port]++;
    written[port].push_back(record);
    wr_ptr_gray[port] = gray(commits[port]);
  endtask

  // MEASUREMENT
  // Every fetch that is not dropped must offer its key exactly
  // FETCH_TO_OFFER cycles later. A dropped port's key is fetched again.
  int cycle = 0;
  int fetched_at [4];
  bit pending [4] = '{0, 0, 0, 0};
  int offers = 0;
  int restart_offers = 0;
  int restart_fetches = 0;
  int drops_in_flight = 0;
  int takes = 0;
  int errors = 0;
  bit restart_fetch [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;

      if (key_valid && pending[key_port]) begin
        offers++;
        if (restart_fetch[key_port]) restart_offers++;
        if (cycle - fetched_at[key_port] != FETCH_TO_OFFER) begin
          $display("ERROR: port %0d's key offered %0d cycles after its fetch, %0d expected",
                   key_port, cycle - fetched_at[key_port], FETCH_TO_OFFER);
          errors++;
        end
        pending[key_port] = 1'b0;
      end

      for (int port = 0; port < 4; port++) begin
        if (drop[port]) begin
          if (pending[port] && word_valid[port]) drops_in_flight++;
          pending[port] = 1'b0;
        end
        if (fetch[port]) begin
          fetched_at[port] = cycle;
          pending[port] = 1'b1;
          restart_fetch[port] = u_fetch.urgent[port];
          if (u_fetch.urgent[port]) restart_fetches++;
        end
      end

      if (key_take) begin
        takes++;
        if (written[key_port].size() == 0) begin
          $display("ERROR: port %0d's key taken with no record committed", key_port);
          errors++;
        end else if (key_data !== written[key_port][0]) begin
          $display("ERROR: port %0d's key taken as %h, %h written", key_port, key_data, written[key_port][0]);
          errors++;
          void'(written[key_port].pop_front());
        end else begin
          void'(written[key_port].pop_front());
        end
      end
    end
  end

  // CASES

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (waited < limit && (written[0].size() + written[1].size() + written[2].size() + written[3].size()) != 0) begin
      @(posedge clk);
      waited++;
    end
    for (int port = 0; port < 4; port++) begin
      if (written[port].size() != 0) begin
        $display("ERROR: %0d keys of port %0d not taken after %0d cycles", written[port].size(), port, limit);
        errors++;
      end
    end
  endtask

  task automatic port_reset(input int port);
    @(negedge clk);
    port_rst_n[port] = 1'b0;
    repeat (6) @(negedge clk);
    port_rst_n[port] = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // one key alone, on each port
    for (int port = 0; port < 4; port++) begin
      commit(port);
      wait_drained(100);
    end

    // keys on every port back to back
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < 4; port++) commit(port);
    end
    wait_drained(400);

    // a restart key behind a running key of another port, at every offset
    // from the running key's commit through its fetch and take
    for (int offset = 0; offset <= 14; offset++) begin
      for (int port = 0; port < 4; port++) begin
        automatic int other = (port + 1 + offset % 3) % 4;
        port_reset(port);
        fork
          commit(other);
          begin
            repeat (offset) @(negedge clk);
            commit(port);
          end
        join
        wait_drained(200);
      end
    end

    // restart keys of three ports together, behind running keys of the fourth
    for (int idle = 0; idle < 4; idle++) begin
      for (int port = 0; port < 4; port++) if (port != idle) port_reset(port);
      commit(idle);
      commit(idle);
      fork
        commit((idle + 1) % 4);
        commit((idle + 2) % 4);
        commit((idle + 3) % 4);
      join
      wait_drained(300);
    end

    $display("%0d keys taken, %0d offers measured at %0d cycles after the fetch, %0d of them restart keys",
             takes, offers, FETCH_TO_OFFER, restart_offers);
    $display("%0d restart fetches, %0d drops of a key with a word on its way", restart_fetches, drops_in_flight);
    if (restart_fetches == 0 || restart_offers == 0) begin
      $display("ERROR: no restart key was fetched and offered");
      errors++;
    end
    if (drops_in_flight == 0) begin
      $display("ERROR: no restart fetch dropped a key with a word on its way");
      errors++;
    end
    if (offers == 0) begin
      $display("ERROR: no offer was measured");
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
