module early_read_tb;
  timeunit 1ns;
  timeprecision 1fs;
  import frer_pkg::*;

  localparam realtime CORE_PERIOD = 7.143;
  localparam realtime EDGE_OFFSET = 0.000037;   // keeps port edges off core edges
  localparam int      PHASES = 8;
  localparam int      READ_AFTER_SEEN = 1;
  localparam int      GIVE_UP = 3;
  localparam int      ISSUE_TO_OFFER = 3;
  localparam int      FETCH_TO_OFFER = 10;
  localparam int      TAKE_LIMIT = 200;

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   rx_rst_n = 1'b1;
  longint cycle = 0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) cycle++;

  // PORT 0 AND ITS KEY BUFFER

  logic        rx_clk;
  logic [5:0]  wr_ptr_gray, rd_ptr_gray;
  logic [3:0]  wr_count_gray;
  logic        kbuf_men, kbuf_ren;
  logic [7:0]  kbuf_addr;
  logic [31:0] kbuf_dout;

  port_model #(.PORT(0)) u_port (
    .core_clk      (clk),
    .core_cycle    (cycle),
    .rx_clk        (rx_clk),
    .wr_ptr_gray   (wr_ptr_gray),
    .wr_count_gray (wr_count_gray),
    .kbuf_men      (kbuf_men),
    .kbuf_ren      (kbuf_ren),
    .kbuf_addr     (kbuf_addr),
    .kbuf_dout     (kbuf_dout)
  );

  // CORE SIDE

  logic             key_avail, key_early, early_lost, early_commit, early_last_next, last_next;
  logic             untaken, marked, word_valid, word_early;
  logic [2:0]       word_index;
  logic [31:0]      word_data;
  logic [3:0]       port_up, fetch, fetch_early, drop, release_slot;
  logic             key_valid, key_take, restart_owed;
  logic [255:0]     key_data;
  logic [1:0]       key_port;

  kbuf_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .wr_ptr_gray     (wr_ptr_gray),
    .wr_count_gray   (wr_count_gray),
    .rd_ptr_gray     (rd_ptr_gray),
    .kbuf_men        (kbuf_men),
    .kbuf_ren        (kbuf_ren),
    .kbuf_addr       (kbuf_addr),
    .kbuf_dout       (kbuf_dout),
    .key_avail       (key_avail),
    .key_early       (key_early),
    .fetch           (fetch[0]),
    .fetch_early     (fetch_early[0]),
    .early_lost      (early_lost),
    .early_commit    (early_commit),
    .early_last_next (early_last_next),
    .last_next       (last_next),
    .release_slot    (release_slot[0]),
    .drop            (drop[0]),
    .port_up         (port_up[0]),
    .untaken         (untaken),
    .marked          (marked),
    .word_valid      (word_valid),
    .word_early      (word_early),
    .word_index      (word_index),
    .word_data       (word_data)
  );

  key_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .port_rst_n      ({3'b111, rx_rst_n}),
    .key_avail       ({3'b000, key_avail}),
    .key_early       ({3'b000, key_early}),
    .untaken         ({3'b000, untaken}),
    .marked          ({3'b000, marked}),
    .port_up         (port_up),
    .fetch           (fetch),
    .fetch_early     (fetch_early),
    .early_lost      ({3'b000, early_lost}),
    .early_commit    ({3'b000, early_commit}),
    .early_last_next ({3'b000, early_last_next}),
    .last_next       ({3'b000, last_next}),
    .drop            (drop),
    .release_slot    (release_slot),
    .word_valid      ({3'b000, word_valid}),
    .word_early      ({3'b000, word_early}),
    .word_index      ({9'd0, word_index}),
    .word_data       ({96'd0, word_data}),
    .dsc_credit      (1'b1),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_port        (key_port),
    .restart_owed    (restart_owed),
    .key_take        (key_take)
  );

  // IDENT
  // One take, then busy for 2P - 1 cycles.
  int busy = 0;

  assign key_take = key_valid && busy == 0;

  always @(posedge clk) begin
    if (key_take) busy <= 2 * P - 1;
    else if (busy > 0) busy <= busy - 1;
  end

  // RESULTS

  int errors = 0;
  int measure_low [string];
  int measure_high [string];

  task automatic fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  function automatic void measure(input string name, input int value);
    if (!measure_low.exists(name) || value < measure_low[name]) measure_low[name] = value;
    if (!measure_high.exists(name) || value > measure_high[name]) measure_high[name] = value;
  endfunction

  // EVENTS OF ONE CASE

  longint early_start, give_up, main_fetch, offer, take, port_down;
  int     early_starts, give_ups, takes;
  logic [255:0] taken_key;
  logic [1:0]   taken_port;

  function automatic void clear_case();
    early_start = -1;
    give_up = -1;
    main_fetch = -1;
    offer = -1;
    take = -1;
    port_down = -1;
    early_starts = 0;
    give_ups = 0;
    takes = 0;
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      if (fetch_early[0]) begin
        early_starts++;
        if (early_start < 0) early_start = cycle;
      end
      if (early_lost) begin
        give_ups++;
        if (give_up < 0) give_up = cycle;
      end
      if (fetch[0] && main_fetch < 0) main_fetch = cycle;
      if (key_valid && offer < 0) offer = cycle;
      if (key_take) begin
        takes++;
        take = cycle;
        taken_key = key_data;
        taken_port = key_port;
      end
      if (!port_up[0] && port_down < 0) port_down = cycle;
    end
  end

  // STIMULUS

  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int w = 0; w < 8; w++) key[32*w +: 32] = $urandom;
    return key;
  endfunction

  // The core sees the reset and the release, and the reader takes the
  // synchronised count as the start of the next key.
  task automatic restart_port();
    @(negedge clk);
    rx_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    if (port_up[0]) fail("port_up still high 6 cycles into a port reset");
    rx_rst_n = 1'b1;
    repeat (6) @(negedge clk);
  endtask

  // The port clock starts phase ns after a core edge.
  task automatic start_port(input realtime period, input realtime phase);
    @(posedge clk);
    #(phase + EDGE_OFFSET);
    u_port.start_clock(period);
  endtask

  task automatic wait_take(input string name);
    int waited = 0;
    while (takes == 0 && waited < TAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (takes == 0) fail($sformatf("%s: no key taken within %0d cycles", name, TAKE_LIMIT));
    repeat (2 * P) @(negedge clk);
  endtask

  task automatic check_key(input string name);
    if (takes != 1) fail($sformatf("%s: %0d keys taken, 1 expected", name, takes));
    else if (taken_port != 2'd0 || taken_key !== u_port.record)
      fail($sformatf("%s: key taken on port %0d differs from the record written", name, taken_port));
  endtask

  // READS OF THE KEY
  // A read shows at the key buffer's pins in the cycle after its issue, and
  // the macro takes it at the edge that ends that cycle. Reads up to the
  // cycle of a main fetch belong to the early fetch. Each is checked against
  // the cycle in which the core saw its word written, and word 7 also
  // against the commit. Every read, early or not, comes after its word is
  // seen.
  task automatic check_reads(input string name, input int early_words);
    int early = 0;
    for (int i = 0; i < u_port.read_cycle.size(); i++) begin
      longint read = u_port.read_cycle[i];
      int     word = u_port.read_word[i];
      longint seen = u_port.seen_cycle[word];
      if (seen < 0 || read <= seen)
        fail($sformatf("%s: word %0d read in cycle %0d, not after the cycle it was seen written (%0d)",
                       name, word, read, seen));
      if (word == 7 && (u_port.commit_seen < 0 || read <= u_port.commit_seen))
        fail($sformatf("%s: word 7 read in cycle %0d, not after the commit was seen (%0d)",
                       name, read, u_port.commit_seen));
      if (main_fetch >= 0 && read > main_fetch) continue;
      if (word != early) begin
        fail($sformatf("%s: early read %0d is of word %0d", name, early, word));
      end else if (word < 7) begin
        measure("read_after_seen", int'(read - seen));
        if (read - seen != READ_AFTER_SEEN)
          fail($sformatf("%s: word %0d read %0d cycles after it was seen written, %0d expected",
                         name, word, read - seen, READ_AFTER_SEEN));
      end else begin
        measure("word7_issue_after_commit_seen", int'(read - 1 - u_port.commit_seen));
        measure("word7_issue_after_seen", int'(read - 1 - seen));
        if (read - 1 != u_port.commit_seen)
          fail($sformatf("%s: word 7 read issued %0d cycles after the commit was seen, 0 expected",
                         name, read - 1 - u_port.commit_seen));
      end
      early++;
    end
    if (early != early_words) fail($sformatf("%s: %0d early reads, %0d expected", name, early, early_words));
  endtask

  task automatic check_start(input string name);
    if (early_starts != 1) begin
      fail($sformatf("%s: %0d early fetches started, 1 expected", name, early_starts));
      return;
    end
    measure("early_start_after_first_seen", int'(early_start - u_port.seen_cycle[0]));
    if (early_start != u_port.seen_cycle[0])
      fail($sformatf("%s: early fetch started %0d cycles after word 0 was seen written, 0 expected",
                     name, early_start - u_port.seen_cycle[0]));
  endtask

  task automatic check_commit(input string name);
    int seen_after = int'(u_port.commit_seen - u_port.commit_cycle);
    measure("commit_seen_after_commit", seen_after);
    if (seen_after < 2 || seen_after > 3)
      fail($sformatf("%s: commit seen %0d cycles after it, 2 or 3 expected", name, seen_after));
  endtask

  // CASES

  // A restart key written at full rate, then a running key behind it. The
  // pointer's crossing can take up to one core period longer than the
  // count's, so the commit may be seen a cycle after word 7.
  task automatic running_case(input realtime period, input int phase, input realtime skew);
    string name = $sformatf("port period %0.4f ns, phase %0d, pointer skew %0.1f ns", period, phase, skew);
    u_port.pointer_skew = skew;
    clear_case();
    restart_port();
    start_port(period, CORE_PERIOD * phase / PHASES);
    u_port.write_words(random_key(), 0, 7);
    wait_take(name);
    check_key(name);
    check_start(name);
    check_commit(name);
    check_reads(name, 8);
    if (give_ups != 0) fail($sformatf("%s: early fetch gave up in cycle %0d with the port clock running", name, give_up));
    for (int w = 1; w < 8; w++) measure("seen_move_gap", int'(u_port.seen_cycle[w] - u_port.seen_cycle[w-1]));
    measure("offer_after_word7_issue", int'(offer - u_port.commit_seen));
    if (offer != u_port.commit_seen + ISSUE_TO_OFFER || take != offer)
      fail($sformatf("%s: early key offered %0d and taken %0d cycles after the commit was seen, %0d expected",
                     name, offer - u_port.commit_seen, take - u_port.commit_seen, ISSUE_TO_OFFER));

    name = {name, ", running key"};
    clear_case();
    u_port.write_words(random_key(), 0, 7);
    wait_take(name);
    check_key(name);
    if (early_starts != 0) fail($sformatf("%s: fetched before its commit", name));
    check_reads(name, 0);
    u_port.stop_clock();
  endtask

  // COUNT BITS SKEWED
  // Each bit of the word count crosses with its own delay, up to skew ns
  // apart, so that two moves can show in one core cycle or three cycles
  // apart. Three cycles without a move still fall short of the give-up, and
  // the reader must neither read a word before its write nor within a port
  // period after it. Reads stay in word order, one a cycle, each after its
  // word is seen written, and word 7 after the commit.
  int skew_far_moves = 0;          // cases with two seen moves three cycles apart
  int skew_joined_moves = 0;       // and with two moves seen in one cycle

  task automatic skew_case(input realtime period, input int phase, input logic [3:0] late, input realtime skew);
    string  name = $sformatf("count bits %b %0.1f ns late, port period %0.4f ns, phase %0d", late, skew, period, phase);
    int     gap;
    bit     far = 1'b0;
    bit     joined = 1'b0;
    longint previous = -1;
    for (int i = 0; i < 4; i++) u_port.count_skew[i] = late[i] ? skew : 0.0;
    clear_case();
    restart_port();
    start_port(period, CORE_PERIOD * phase / PHASES);
    u_port.write_words(random_key(), 0, 7);
    wait_take(name);
    check_key(name);
    check_start(name);
    if (give_ups != 0) fail($sformatf("%s: early fetch gave up in cycle %0d with the port clock running", name, give_up));
    if (main_fetch >= 0) fail($sformatf("%s: key fetched again after its commit", name));
    for (int w = 1; w < 8; w++) begin
      gap = int'(u_port.seen_cycle[w] - u_port.seen_cycle[w-1]);
      measure("skew_seen_move_gap", gap);
      if (gap == 0) joined = 1'b1;
      if (gap == 3) far = 1'b1;
    end
    skew_far_moves += far;
    skew_joined_moves += joined;
    if (u_port.read_cycle.size() != 8) fail($sformatf("%s: %0d reads of the key, 8 expected", name, u_port.read_cycle.size()));
    for (int i = 0; i < u_port.read_cycle.size(); i++) begin
      longint read = u_port.read_cycle[i];
      int     word = u_port.read_word[i];
      if (word != i) fail($sformatf("%s: read %0d is of word %0d", name, i, word));
      if (read <= previous) fail($sformatf("%s: two reads of the key in cycle %0d", name, read));
      if (u_port.seen_cycle[word] < 0 || read <= u_port.seen_cycle[word])
        fail($sformatf("%s: word %0d read in cycle %0d, not after the cycle it was seen written (%0d)",
                       name, word, read, u_port.seen_cycle[word]));
      else measure("skew_read_after_seen", int'(read - u_port.seen_cycle[word]));
      if (word == 7 && (u_port.commit_seen < 0 || read <= u_port.commit_seen))
        fail($sformatf("%s: word 7 read in cycle %0d, not after the commit was seen (%0d)", name, read, u_port.commit_seen));
      previous = read;
    end
    u_port.stop_clock();
    foreach (u_port.count_skew[i]) u_port.count_skew[i] = 0.0;
  endtask

  // The port clock stops after word last. Up to word 6 the early fetch must
  // give up, and the key is fetched again after its commit once the clock
  // runs again. Word 7 brings the commit, so that key is fetched early.
  task automatic stop_case(input int last, input int phase);
    string  name = $sformatf("clock stopped after word %0d, phase %0d", last, phase);
    longint moved;
    clear_case();
    restart_port();
    start_port(8.0, CORE_PERIOD * phase / PHASES);
    u_port.write_words(random_key(), 0, last);
    u_port.stop_clock();
    repeat (24) @(negedge clk);
    check_start(name);
    if (last == 7) begin
      wait_take(name);
      check_key(name);
      check_reads(name, 8);
      if (give_ups != 0) fail($sformatf("%s: early fetch gave up with all words written", name));
      return;
    end

    moved = u_port.last_move;
    if (give_ups != 1) begin
      fail($sformatf("%s: %0d give-ups, 1 expected", name, give_ups));
    end else begin
      measure($sformatf("give_up_after_last_move_word%0d", last), int'(give_up - moved));
      if (give_up - moved != GIVE_UP)
        fail($sformatf("%s: early fetch gave up %0d cycles after the last move of the seen count, %0d expected",
                       name, give_up - moved, GIVE_UP));
    end

    u_port.start_clock(8.0);
    u_port.write_words(u_port.record, last + 1, 7);
    wait_take(name);
    check_key(name);
    check_reads(name, last + 1);
    if (early_starts != 1) fail($sformatf("%s: key fetched early again after it gave up", name));
    if (main_fetch < 0) begin
      fail($sformatf("%s: key not fetched again after its commit", name));
    end else begin
      measure("refetch_offer_after_commit_seen", int'(offer - u_port.commit_seen));
      if (offer - u_port.commit_seen != FETCH_TO_OFFER)
        fail($sformatf("%s: key offered %0d cycles after its commit was seen, %0d expected",
                       name, offer - u_port.commit_seen, FETCH_TO_OFFER));
    end
    u_port.stop_clock();
  endtask

  // A port reset cuts the key after word last with the clock running, delay
  // ns after that word's edge. The early fetch gives up once the core sees
  // the reset, and the port's next key goes into the same slot and is
  // fetched early.
  task automatic reset_case(input int last, input int phase, input realtime delay);
    string  name = $sformatf("port reset %0.1f ns after word %0d, phase %0d", delay, last, phase);
    longint moved;
    longint down;
    clear_case();
    restart_port();
    start_port(8.0, CORE_PERIOD * phase / PHASES);
    u_port.write_words(random_key(), 0, last);
    u_port.stop_clock();
    #(delay);
    port_down = -1;
    rx_rst_n = 1'b0;
    u_port.start_clock(8.0);
    repeat (24) @(negedge clk);
    check_start(name);
    check_reads(name, last + 1);
    moved = u_port.last_move;
    down = port_down;
    if (give_ups != 1) begin
      fail($sformatf("%s: %0d give-ups, 1 expected", name, give_ups));
    end else begin
      measure("give_up_after_reset_seen", int'(give_up - down));
      // A read that falls due in the cycle that first sees the reset is of
      // a written word and is still issued, so the give-up may follow it.
      if (give_up < down || give_up > down + 1 || give_up > moved + GIVE_UP)
        fail($sformatf("%s: early fetch gave up %0d cycles after the reset was seen and %0d after the last move",
                       name, give_up - down, give_up - moved));
    end
    rx_rst_n = 1'b1;
    repeat (6) @(negedge clk);

    name = {name, ", next key"};
    clear_case();
    u_port.write_words(random_key(), 0, 7);
    wait_take(name);
    check_key(name);
    check_start(name);
    check_reads(name, 8);
    u_port.stop_clock();
  endtask

  logic [3:0] skew_bits [6] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010};

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int phase = 0; phase < PHASES; phase++) running_case(8.0, phase, 0.0);
    for (int phase = 0; phase < PHASES; phase++) running_case(7.9992, phase, 0.0);
    for (int phase = 0; phase < PHASES; phase++) running_case(8.0008, phase, 0.0);
    for (int phase = 0; phase < PHASES; phase++) running_case(8.0, phase, 5.0);
    u_port.pointer_skew = 0.0;
    foreach (skew_bits[k])
      for (int phase = 0; phase < PHASES; phase++) skew_case(8.0008, phase, skew_bits[k], 7.0);
    if (skew_far_moves == 0 || skew_joined_moves == 0)
      fail($sformatf("count skew: moves seen three cycles apart in %0d cases, two in one cycle in %0d: each needs one",
                     skew_far_moves, skew_joined_moves));
    for (int last = 0; last < 8; last++)
      for (int phase = 0; phase < PHASES; phase += 3) stop_case(last, phase);
    reset_case(1, 2, 0.0);
    reset_case(4, 5, 0.0);
    reset_case(2, 1, 7.5);
    reset_case(6, 6, 7.5);

    foreach (measure_low[name]) begin
      if (measure_low[name] == measure_high[name]) $display("MEASURE %s %0d", name, measure_low[name]);
      else $display("MEASURE %s %0d..%0d", name, measure_low[name], measure_high[name]);
    end
    $display("MEASURE least_read_after_write_ns %0.3f", u_port.least_separation);
    $display("MEASURE skew_cases_moves_three_cycles_apart %0d", skew_far_moves);
    $display("MEASURE skew_cases_two_moves_in_one_cycle %0d", skew_joined_moves);
    errors += u_port.errors;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
