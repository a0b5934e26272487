module early_offer_tb;
  timeunit 1ns;
  timeprecision 1fs;
  import frer_pkg::*;

  localparam realtime CORE_PERIOD = 7.143;
  localparam realtime PORT_PERIOD = 8.0;
  localparam realtime EDGE_OFFSET = 0.000037;   // keeps port edges off core edges
  localparam int      ISSUE_TO_OFFER = 3;
  localparam int      TAKE_INTERVAL = 2 * P;
  localparam int      TAKE_LIMIT = 300;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] rx_rst_n = 4'hf;
  longint     cycle = 0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) cycle++;

  // PORTS, KEY BUFFERS AND READERS

  logic [3:0]       rx_clk;
  logic [3:0][5:0]  wr_ptr_gray, rd_ptr_gray;
  logic [3:0][3:0]  wr_count_gray;
  logic [3:0]       kbuf_men, kbuf_ren;
  logic [3:0][7:0]  kbuf_addr;
  logic [3:0][31:0] kbuf_dout;
  logic [3:0]       key_avail, key_early, early_lost, early_commit, early_last_next, last_next;
  logic [3:0]       untaken, marked, word_valid, word_early;
  logic [3:0][2:0]  word_index;
  logic [3:0][31:0] word_data;
  logic [3:0]       port_up, fetch, fetch_early, drop, release_slot;
  logic             key_valid, key_take, restart_owed;
  logic [255:0]     key_data;
  logic [1:0]       key_port;

  for (genvar port = 0; port < 4; port++) begin : g_port
    port_model #(.PORT(port)) u_port (
      .core_clk      (clk),
      .core_cycle    (cycle),
      .rx_clk        (rx_clk[port]),
      .wr_ptr_gray   (wr_ptr_gray[port]),
      .wr_count_gray (wr_count_gray[port]),
      .kbuf_men      (kbuf_men[port]),
      .kbuf_ren      (kbuf_ren[port]),
      .kbuf_addr     (kbuf_addr[port]),
      .kbuf_dout     (kbuf_dout[port])
    );

    kbuf_reader u_reader (
      .clk             (clk),
      .rst_n           (rst_n),
      .wr_ptr_gray     (wr_ptr_gray[port]),
      .wr_count_gray   (wr_count_gray[port]),
      .rd_ptr_gray     (rd_ptr_gray[port]),
      .kbuf_men        (kbuf_men[port]),
      .kbuf_ren        (kbuf_ren[port]),
      .kbuf_addr       (kbuf_addr[port]),
      .kbuf_dout       (kbuf_dout[port]),
      .key_avail       (key_avail[port]),
      .key_early       (key_early[port]),
      .fetch           (fetch[port]),
      .fetch_early     (fetch_early[port]),
      .early_lost      (early_lost[port]),
      .early_commit    (early_commit[port]),
      .early_last_next (early_last_next[port]),
      .last_next       (last_next[port]),
      .release_slot    (release_slot[port]),
      .drop            (drop[port]),
      .port_up         (port_up[port]),
      .untaken         (untaken[port]),
      .marked          (marked[port]),
      .word_valid      (word_valid[port]),
      .word_early      (word_early[port]),
      .word_index      (word_index[port]),
      .word_data       (word_data[port])
    );
  end

  key_fetch u_fetch (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .port_rst_n      (rx_rst_n),
    .key_avail       (key_avail),
    .key_early       (key_early),
    .untaken         (untaken),
    .marked          (marked),
    .port_up         (port_up),
    .fetch           (fetch),
    .fetch_early     (fetch_early),
    .early_lost      (early_lost),
    .early_commit    (early_commit),
    .early_last_next (early_last_next),
    .last_next       (last_next),
    .drop            (drop),
    .release_slot    (release_slot),
    .word_valid      (word_valid),
    .word_early      (word_early),
    .word_index      (word_index),
    .word_data       (word_data),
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
    if (key_take) busy <= TAKE_INTERVAL - 1;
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

  // PORT ACCESS

  task automatic start_clock(input int port);
    case (port)
      0: g_port[0].u_port.start_clock(PORT_PERIOD);
      1: g_port[1].u_port.start_clock(PORT_PERIOD);
      2: g_port[2].u_port.start_clock(PORT_PERIOD);
      3: g_port[3].u_port.start_clock(PORT_PERIOD);
    endcase
  endtask

  task automatic stop_clock(input int port);
    case (port)
      0: g_port[0].u_port.stop_clock();
      1: g_port[1].u_port.stop_clock();
      2: g_port[2].u_port.stop_clock();
      3: g_port[3].u_port.stop_clock();
    endcase
  endtask

  task automatic write_words(input int port, input logic [255:0] key, input int first, input int last);
    case (port)
      0: g_port[0].u_port.write_words(key, first, last);
      1: g_port[1].u_port.write_words(key, first, last);
      2: g_port[2].u_port.write_words(key, first, last);
      3: g_port[3].u_port.write_words(key, first, last);
    endcase
  endtask

  function automatic longint commit_cycle(input int port);
    case (port)
      0: return g_port[0].u_port.commit_cycle;
      1: return g_port[1].u_port.commit_cycle;
      2: return g_port[2].u_port.commit_cycle;
      default: return g_port[3].u_port.commit_cycle;
    endcase
  endfunction

  // The cycle in which the core sees the port's last commit, from which a
  // restart key is due.
  function automatic longint commit_seen(input int port);
    case (port)
      0: return g_port[0].u_port.commit_seen;
      1: return g_port[1].u_port.commit_seen;
      2: return g_port[2].u_port.commit_seen;
      default: return g_port[3].u_port.commit_seen;
    endcase
  endfunction

  // EVENTS OF ONE CASE
  // Per port: the last cycle whose read at the key buffer's pins was of
  // word 7, the first cycle with a key available, the first fetch, early
  // fetch and give-up, and every drop. The fetches of the main registers,
  // the offers and the takes are kept in order. A read issued in cycle c
  // shows at the pins in cycle c + 1, so an early key's last read is issued
  // in the cycle before its word 7 shows there.
  longint word7_read [4];
  longint first_avail [4];
  longint first_fetch [4];
  longint first_early [4];
  longint first_lost [4];
  longint drop_cycle [4][$];
  int     early_starts [4];
  int     fetch_count [4];
  longint fetch_cycle [$];
  int     fetch_port [$];
  longint offer_cycle [$];
  int     offer_port [$];
  longint take_cycle [$];
  int     take_port [$];
  logic [255:0] take_key [$];
  logic [255:0] written [4];

  function automatic void clear_case();
    for (int port = 0; port < 4; port++) begin
      word7_read[port] = -1;
      first_avail[port] = -1;
      first_fetch[port] = -1;
      first_early[port] = -1;
      first_lost[port] = -1;
      drop_cycle[port].delete();
      early_starts[port] = 0;
      fetch_count[port] = 0;
    end
    fetch_cycle.delete();
    fetch_port.delete();
    offer_cycle.delete();
    offer_port.delete();
    take_cycle.delete();
    take_port.delete();
    take_key.delete();
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (kbuf_men[port] && kbuf_ren[port] && kbuf_addr[port][2:0] == 3'd7) word7_read[port] = cycle;
        if (key_avail[port] && first_avail[port] < 0) first_avail[port] = cycle;
        if (fetch[port]) begin
          fetch_count[port]++;
          fetch_cycle.push_back(cycle);
          fetch_port.push_back(port);
          if (first_fetch[port] < 0) first_fetch[port] = cycle;
        end
        if (fetch_early[port]) begin
          early_starts[port]++;
          if (first_early[port] < 0) first_early[port] = cycle;
        end
        if (early_lost[port] && first_lost[port] < 0) first_lost[port] = cycle;
        if (drop[port]) drop_cycle[port].push_back(cycle);
      end
      if (key_valid) begin
        offer_cycle.push_back(cycle);
        offer_port.push_back(int'(key_port));
      end
      if (key_take) begin
        take_cycle.push_back(cycle);
        take_port.push_back(int'(key_port));
        take_key.push_back(key_data);
      end
    end
  end

  // STIMULUS

  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int w = 0; w < 8; w++) key[32*w +: 32] = $urandom;
    return key;
  endfunction

  task automatic restart_ports(input logic [3:0] ports);
    @(negedge clk);
    rx_rst_n = ~ports;
    repeat (6) @(negedge clk);
    if ((port_up & ports) != '0) fail($sformatf("port_up %b still high 6 cycles into a port reset", port_up & ports));
    rx_rst_n = 4'hf;
    repeat (6) @(negedge clk);
  endtask

  // A whole key on one port, its clock started delay ns from now.
  task automatic send_key(input int port, input realtime delay);
    written[port] = random_key();
    #(delay);
    start_clock(port);
    write_words(port, written[port], 0, 7);
    stop_clock(port);
  endtask

  task automatic wait_takes(input string name, input int count);
    int waited = 0;
    while (take_cycle.size() < count && waited < TAKE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (take_cycle.size() < count)
      fail($sformatf("%s: %0d keys taken within %0d cycles, %0d expected", name, take_cycle.size(), TAKE_LIMIT, count));
    repeat (3 * TAKE_INTERVAL) @(negedge clk);
    if (take_cycle.size() > count)
      fail($sformatf("%s: %0d keys taken, %0d expected", name, take_cycle.size(), count));
  endtask

  function automatic bit dropped(input int port, input longint from, input longint to);
    for (int i = 0; i < drop_cycle[port].size(); i++)
      if (drop_cycle[port][i] >= from && drop_cycle[port][i] <= to) return 1'b1;
    return 1'b0;
  endfunction

  // Keys that the main registers owe ident in cycle now: their fetches
  // before it less their takes before it. A restart fetch that drops keys
  // resets the count, so cases with running keys run no restart fetch.
  function automatic int main_owed(input int early_port, input longint now);
    int owed = 0;
    foreach (fetch_cycle[i]) if (fetch_cycle[i] < now && fetch_port[i] != early_port) owed++;
    foreach (take_cycle[i]) if (take_cycle[i] < now && take_port[i] != early_port) owed--;
    return owed;
  endfunction

  function automatic int complete_cycle(input int port);
    return word7_read[port] < 0 ? -1 : int'(word7_read[port] + 2);
  endfunction

  // The early key is complete three cycles after its last read, when its
  // word 7 is captured. From then until its take it is offered in every
  // cycle, unless the main registers offer a restart key (a port of
  // restart_ports) or owe two keys, or an older restart key is not taken
  // before cycle elder_take (-1 for none).
  task automatic check_offered(input string name, input int early_port, input logic [3:0] restart_ports,
                               input longint issue, input longint take, input longint elder_take = -1);
    int i = 0;
    for (longint now = issue + ISSUE_TO_OFFER; now <= take; now++) begin
      if (main_owed(early_port, now) == 2 || now < elder_take) continue;
      while (i < offer_cycle.size() && offer_cycle[i] < now) i++;
      if (i == offer_cycle.size() || offer_cycle[i] != now) begin
        fail($sformatf("%s: no key offered in cycle %0d, %0d cycles after the early key's last read, before its take in %0d",
                       name, now, now - issue, take - issue));
        return;
      end
      if (offer_port[i] != early_port && !restart_ports[offer_port[i]]) begin
        fail($sformatf("%s: port %0d's running key offered in cycle %0d instead of the early key, %0d cycles after its last read",
                       name, offer_port[i], now, now - issue));
        return;
      end
    end
  endtask

  // The early key is owed from the cycle after the core sees its commit
  // until its take. Over those cycles a running key of the main registers
  // is offered only while they owe two keys, since the second fetch counts
  // on ident taking the first.
  task automatic check_held_off(input string name, input int early_port, input logic [3:0] restart_ports,
                                input longint seen, input longint take);
    foreach (offer_cycle[i])
      if (offer_cycle[i] > seen && offer_cycle[i] <= take && offer_port[i] != early_port
          && !restart_ports[offer_port[i]] && main_owed(early_port, offer_cycle[i]) != 2) begin
        fail($sformatf("%s: running key of port %0d offered in cycle %0d, %0d cycles after the early key's commit was seen and before its take",
                       name, offer_port[i], offer_cycle[i], offer_cycle[i] - seen));
        return;
      end
  endtask

  // Over the same cycles no running fetch starts behind a key that the main
  // registers owe. With nothing owed it starts as before.
  task automatic check_running_fetches(input string name, input int early_port, input logic [3:0] restart_ports,
                                       input longint seen, input longint take);
    foreach (fetch_cycle[i])
      if (fetch_cycle[i] > seen && fetch_cycle[i] <= take && fetch_port[i] != early_port
          && !restart_ports[fetch_port[i]] && main_owed(early_port, fetch_cycle[i]) != 0) begin
        fail($sformatf("%s: running fetch of port %0d started in cycle %0d, %0d cycles after the early key's commit was seen, behind %0d owed key(s)",
                       name, fetch_port[i], fetch_cycle[i], fetch_cycle[i] - seen, main_owed(early_port, fetch_cycle[i])));
        return;
      end
  endtask

  // A held-off running key stays in its registers: one fetch, no drop.
  task automatic check_kept(input string name, input logic [3:0] ports);
    for (int port = 0; port < 4; port++)
      if (ports[port] && (fetch_count[port] != 1 || drop_cycle[port].size() != 0))
        fail($sformatf("%s: running key of port %0d fetched %0d times and dropped %0d times, once and never expected",
                       name, port, fetch_count[port], drop_cycle[port].size()));
  endtask

  // The first key taken after the early key, if a running key, is taken 8
  // cycles after it when the main registers had fetched it by the cycle
  // that sees the early key's commit or completed it by its take. A key
  // completed later is taken once complete.
  task automatic check_next_take(input string name, input int early, input longint seen, input string label);
    int     next = early + 1;
    int     port;
    longint expected;
    if (early < 0 || next >= take_cycle.size()) return;
    port = take_port[next];
    if ((first_fetch[port] >= 0 && first_fetch[port] <= seen) || complete_cycle(port) <= take_cycle[early]) begin
      expected = take_cycle[early] + TAKE_INTERVAL;
      measure({label, "held_running_take_after_early_take"}, int'(take_cycle[next] - take_cycle[early]));
    end else begin
      expected = complete_cycle(port) > take_cycle[early] + TAKE_INTERVAL ? complete_cycle(port) : take_cycle[early] + TAKE_INTERVAL;
      measure({label, "late_running_take_after_early_take"}, int'(take_cycle[next] - take_cycle[early]));
    end
    if (take_cycle[next] != expected)
      fail($sformatf("%s: running key of port %0d taken %0d cycles after the early key, %0d expected",
                     name, port, take_cycle[next] - take_cycle[early], expected - take_cycle[early]));
  endtask

  // Index of the port's take, or -1.
  function automatic int take_of(input int port);
    foreach (take_port[i]) if (take_port[i] == port) return i;
    return -1;
  endfunction

  task automatic check_takes(input string name, input logic [3:0] ports);
    for (int port = 0; port < 4; port++) begin
      int i = take_of(port);
      if (!ports[port]) continue;
      if (i < 0) fail($sformatf("%s: port %0d's key not taken", name, port));
      else if (take_key[i] !== written[port])
        fail($sformatf("%s: key taken on port %0d differs from the record written", name, port));
    end
  endtask

  // CASES

  // One early key, ident idle
  task automatic single_case(input int phase);
    string  name = $sformatf("single early key, phase %0d", phase);
    longint issue, take;
    clear_case();
    restart_ports(4'b0001);
    @(posedge clk);
    send_key(0, CORE_PERIOD * phase / 4 + EDGE_OFFSET);
    wait_takes(name, 1);
    check_takes(name, 4'b0001);
    if (early_starts[0] != 1 || take_cycle.size() != 1) begin
      fail($sformatf("%s: %0d early fetches, 1 expected", name, early_starts[0]));
      return;
    end
    issue = word7_read[0] - 1;
    take = take_cycle[0];
    measure("early_offer_after_last_read", int'(offer_cycle[0] - issue));
    measure("early_commit_to_take", int'(take - commit_cycle(0)));
    if (offer_cycle[0] != issue + ISSUE_TO_OFFER)
      fail($sformatf("%s: early key offered %0d cycles after its last read, %0d expected",
                     name, offer_cycle[0] - issue, ISSUE_TO_OFFER));
    check_offered(name, 0, 4'b0000, issue, take);
    if (take != offer_cycle[0]) fail($sformatf("%s: early key taken %0d cycles after its offer", name, take - offer_cycle[0]));
    if (take - commit_cycle(0) < 5 || take - commit_cycle(0) > 6)
      fail($sformatf("%s: early key taken %0d cycles after its commit, 5 or 6 expected", name, take - commit_cycle(0)));
  endtask

  // Three restart keys committed in one cycle. Port 0's is fetched early,
  // ports 1 and 2 are fetched by the main registers after their commit.
  task automatic burst_case(input int phase);
    string  name = $sformatf("burst of three, phase %0d", phase);
    longint issue;
    clear_case();
    restart_ports(4'b0111);
    @(posedge clk);
    fork
      send_key(0, CORE_PERIOD * phase / 4 + EDGE_OFFSET);
      send_key(1, CORE_PERIOD * phase / 4 + EDGE_OFFSET);
      send_key(2, CORE_PERIOD * phase / 4 + EDGE_OFFSET);
    join
    wait_takes(name, 3);
    check_takes(name, 4'b0111);
    if (early_starts[0] != 1 || early_starts[1] != 0 || early_starts[2] != 0)
      fail($sformatf("%s: early fetches %0d %0d %0d on ports 0 to 2, 1 0 0 expected",
                     name, early_starts[0], early_starts[1], early_starts[2]));
    if (commit_cycle(1) != commit_cycle(0) || commit_cycle(2) != commit_cycle(0))
      fail($sformatf("%s: commits not in one cycle", name));
    if (take_cycle.size() != 3) return;
    for (int port = 0; port < 3; port++)
      if (take_of(port) >= 0 && dropped(port, port == 0 ? first_early[0] : first_fetch[port], take_cycle[take_of(port)]))
        fail($sformatf("%s: port %0d's restart key dropped before its take", name, port));
    issue = word7_read[0] - 1;
    check_offered(name, 0, 4'b0110, issue, take_cycle[0]);
    for (int n = 0; n < 3; n++) begin
      int expected = ISSUE_TO_OFFER + TAKE_INTERVAL * n;
      measure($sformatf("burst_take%0d_after_last_read", n + 1), int'(take_cycle[n] - issue));
      measure($sformatf("burst_take%0d_after_commit", n + 1), int'(take_cycle[n] - commit_cycle(0)));
      if (take_port[n] != n)
        fail($sformatf("%s: take %0d is port %0d's key, port %0d's expected", name, n + 1, take_port[n], n));
      if (take_cycle[n] - issue != expected)
        fail($sformatf("%s: take %0d came %0d cycles after the early key's last read, %0d expected",
                       name, n + 1, take_cycle[n] - issue, expected));
    end
  endtask

  // A running key of port 1 and an early key of port 0, port 1's key
  // written ahead port periods before port 0's. A running key that ident
  // has not taken by the cycle that sees the early key's commit is held
  // off, not dropped, and taken after the early key. Its fetch, with nothing owed, is not
  // held back by the early key.
  int running_held = 0;
  int running_late = 0;

  task automatic running_case(input int ahead, input int phase);
    string  name = $sformatf("running key %0d port periods ahead, phase %0d", ahead, phase);
    longint issue, seen, early_take, running_take;
    int     early, running;
    clear_case();
    restart_ports(4'b0001);
    @(posedge clk);
    #(CORE_PERIOD * phase / 2 + EDGE_OFFSET);
    fork
      send_key(0, ahead > 0 ? PORT_PERIOD * ahead : 0.0);
      send_key(1, ahead < 0 ? -PORT_PERIOD * ahead : 0.0);
    join
    wait_takes(name, 2);
    check_takes(name, 4'b0011);
    early = take_of(0);
    running = take_of(1);
    if (early_starts[0] != 1 || early_starts[1] != 0)
      fail($sformatf("%s: early fetches %0d %0d on ports 0 and 1, 1 0 expected", name, early_starts[0], early_starts[1]));
    if (early < 0 || running < 0) return;
    issue = word7_read[0] - 1;
    seen = commit_seen(0);
    early_take = take_cycle[early];
    running_take = take_cycle[running];
    check_offered(name, 0, 4'b0000, issue, early_take);
    check_held_off(name, 0, 4'b0000, seen, early_take);
    check_running_fetches(name, 0, 4'b0000, seen, early_take);
    check_kept(name, 4'b0010);
    if (first_fetch[1] != first_avail[1])
      fail($sformatf("%s: running key of port 1 fetched %0d cycles after it was available, with nothing owed",
                     name, first_fetch[1] - first_avail[1]));

    // ident can take the running key up to the cycle that sees the early
    // key's commit
    if (running_take <= seen) begin
      if (early_take != (issue + ISSUE_TO_OFFER > running_take + TAKE_INTERVAL ?
                         issue + ISSUE_TO_OFFER : running_take + TAKE_INTERVAL))
        fail($sformatf("%s: early key taken %0d cycles after its last read, behind a running key taken %0d cycles before its commit was seen",
                       name, early_take - issue, seen - running_take));
      return;
    end

    if (first_fetch[1] <= seen) running_held++;
    else if (first_fetch[1] <= early_take) running_late++;
    if (early_take != issue + ISSUE_TO_OFFER)
      fail($sformatf("%s: early key taken %0d cycles after its last read, %0d expected",
                     name, early_take - issue, ISSUE_TO_OFFER));
    if (running_take < early_take)
      fail($sformatf("%s: running key taken %0d cycles before the early key", name, early_take - running_take));
    check_next_take(name, early, seen, "");
  endtask

  // Running keys of ports 1 and 2, written together, and an early key of
  // port 0 written ahead port periods after them. The second running fetch
  // can start behind the first key up to the cycle that sees the early
  // key's commit, and the first key then goes ahead of the early key, since
  // that fetch counts on its take.
  int waited_behind_owed = 0;
  int owed_two_early = 0;

  task automatic two_running_case(input int ahead, input int phase);
    string  name = $sformatf("two running keys, early key %0d port periods later, phase %0d", ahead, phase);
    longint issue, seen, early_take, first_avail_any, first_fetch_any;
    int     early;
    bit     waited = 1'b0;
    bit     owed_two = 1'b0;
    clear_case();
    restart_ports(4'b0001);
    @(posedge clk);
    #(CORE_PERIOD * phase / 2 + EDGE_OFFSET);
    fork
      send_key(0, ahead > 0 ? PORT_PERIOD * ahead : 0.0);
      send_key(1, ahead < 0 ? -PORT_PERIOD * ahead : 0.0);
      send_key(2, ahead < 0 ? -PORT_PERIOD * ahead : 0.0);
    join
    wait_takes(name, 3);
    check_takes(name, 4'b0111);
    early = take_of(0);
    if (early_starts[0] != 1 || early_starts[1] != 0 || early_starts[2] != 0)
      fail($sformatf("%s: early fetches %0d %0d %0d on ports 0 to 2, 1 0 0 expected",
                     name, early_starts[0], early_starts[1], early_starts[2]));
    if (early < 0 || take_cycle.size() != 3) return;
    issue = word7_read[0] - 1;
    seen = commit_seen(0);
    early_take = take_cycle[early];
    check_offered(name, 0, 4'b0000, issue, early_take);
    check_held_off(name, 0, 4'b0000, seen, early_take);
    check_running_fetches(name, 0, 4'b0000, seen, early_take);
    check_kept(name, 4'b0110);
    check_next_take(name, early, seen, "two_");
    measure("two_early_take_after_last_read", int'(early_take - issue));

    first_avail_any = first_avail[1] < first_avail[2] ? first_avail[1] : first_avail[2];
    first_fetch_any = first_fetch[1] < first_fetch[2] ? first_fetch[1] : first_fetch[2];
    if (first_fetch_any != first_avail_any)
      fail($sformatf("%s: first running fetch %0d cycles after a running key was available, with nothing owed",
                     name, first_fetch_any - first_avail_any));

    for (longint now = seen + 1; now <= early_take; now++) begin
      if (main_owed(0, now) == 2) owed_two = 1'b1;
      for (int port = 1; port <= 2; port++)
        if (now >= first_avail[port] && now < first_fetch[port] && main_owed(0, now) == 1) waited = 1'b1;
    end
    waited_behind_owed += waited;
    owed_two_early += owed_two;
  endtask

  // A restart key of port 1 whose early fetch gave up, fetched by the main
  // registers after its commit, and an early key of port 0. Port 1's clock
  // runs again lag port periods before port 0's starts, or -lag after it.
  // Each key is due from the cycle in which the core sees its commit. A main
  // key due at least two cycles before the early key goes first, complete or
  // not, and the early key waits for its take. A main key due later, or
  // within those two cycles, counts as no older, and the early key goes
  // first.
  int elder_two_before = 0;                 // main key due 2 cycles before the early key
  int elder_complete_later = 0;             // older main key complete after the early key
  int same_age_one_before = 0;              // main key due 1 cycle before the early key
  int same_age_same_cycle = 0;
  int main_younger = 0;

  task automatic restart_case(input int lag, input int phase);
    string  name = $sformatf("main restart key, early key %0d port periods later, phase %0d", lag, phase);
    longint early_due, main_due, early_done, main_done, early_take, main_take, first, second;
    int     early, main;
    clear_case();
    restart_ports(4'b0011);
    @(posedge clk);
    #(CORE_PERIOD * phase / 2 + EDGE_OFFSET);
    written[1] = random_key();
    start_clock(1);
    write_words(1, written[1], 0, 2);
    stop_clock(1);
    repeat (12) @(negedge clk);
    if (first_lost[1] < 0) begin
      fail($sformatf("%s: port 1's early fetch did not give up", name));
      return;
    end
    fork
      begin
        #(lag < 0 ? -PORT_PERIOD * lag : 0.0);
        start_clock(1);
        write_words(1, written[1], 3, 7);
        stop_clock(1);
      end
      send_key(0, lag > 0 ? PORT_PERIOD * lag : 0.0);
    join
    wait_takes(name, 2);
    check_takes(name, 4'b0011);
    early = take_of(0);
    main = take_of(1);
    if (early_starts[0] != 1 || early_starts[1] != 1)
      fail($sformatf("%s: early fetches %0d %0d on ports 0 and 1, 1 1 expected", name, early_starts[0], early_starts[1]));
    if (early < 0 || main < 0) return;
    if (dropped(0, first_early[0], take_cycle[early]) || dropped(1, first_fetch[1], take_cycle[main]))
      fail($sformatf("%s: a restart key dropped before its take", name));

    // A key is complete when its word 7 is captured, two cycles after its
    // read at the pins.
    early_due = commit_seen(0);
    main_due = commit_seen(1);
    early_done = word7_read[0] + 2;
    main_done = word7_read[1] + 2;
    early_take = take_cycle[early];
    main_take = take_cycle[main];
    measure("restart_main_due_before_early_due", int'(early_due - main_due));
    measure("restart_early_last_read_after_commit_seen", int'(word7_read[0] - 1 - early_due));
    if (main_due <= early_due - 2) begin
      first = main_done;
      second = early_done > first + TAKE_INTERVAL ? early_done : first + TAKE_INTERVAL;
      if (main_due == early_due - 2) elder_two_before++;
      if (main_done > early_done) begin
        elder_complete_later++;
        measure("restart_early_take_after_elder_complete_later", int'(early_take - early_done));
      end
      check_offered(name, 0, 4'b0010, word7_read[0] - 1, early_take, main_take);
      if (main_take != first || early_take != second)
        fail($sformatf("%s: main key due in cycle %0d, early key in %0d, main key older: main and early keys complete in %0d and %0d, taken in %0d and %0d, %0d and %0d expected",
                       name, main_due, early_due, main_done, early_done, main_take, early_take, first, second));
    end else begin
      first = early_done;
      second = main_done > first + TAKE_INTERVAL ? main_done : first + TAKE_INTERVAL;
      if (main_due == early_due - 1) same_age_one_before++;
      else if (main_due == early_due) same_age_same_cycle++;
      else main_younger++;
      check_offered(name, 0, 4'b0010, word7_read[0] - 1, early_take);
      if (early_take != first || main_take != second)
        fail($sformatf("%s: main key due in cycle %0d, early key in %0d, main key no older: main and early keys complete in %0d and %0d, taken in %0d and %0d, %0d and %0d expected",
                       name, main_due, early_due, main_done, early_done, main_take, early_take, second, first));
      measure("restart_main_take_after_early_take", int'(main_take - early_take));
    end
  endtask

  // A restart fetch of port 1, whose early fetch gave up, and port 0's
  // restart key written so that the core first sees its word 0 about a
  // cycle after that fetch. Port 0 has nothing fetched, so the restart fetch
  // has nothing of it to drop, and its early fetch starts in the cycle that
  // sees its word 0.
  int drop_next_cycle = 0;                  // cases with word 0 seen in the cycle after the fetch

  function automatic longint word0_seen(input int port);
    case (port)
      0: return g_port[0].u_port.seen_cycle[0];
      1: return g_port[1].u_port.seen_cycle[0];
      2: return g_port[2].u_port.seen_cycle[0];
      default: return g_port[3].u_port.seen_cycle[0];
    endcase
  endfunction

  task automatic idle_drop_case(input int step, input int phase);
    string  name = $sformatf("restart fetch ahead of word 0, step %0d, phase %0d", step, phase);
    longint seen;
    clear_case();
    restart_ports(4'b0011);
    @(posedge clk);
    #(CORE_PERIOD * phase / 2 + EDGE_OFFSET);
    written[1] = random_key();
    start_clock(1);
    write_words(1, written[1], 0, 2);
    stop_clock(1);
    repeat (12) @(negedge clk);
    if (first_lost[1] < 0) begin
      fail($sformatf("%s: port 1's early fetch did not give up", name));
      return;
    end
    fork
      begin
        start_clock(1);
        write_words(1, written[1], 3, 7);
        stop_clock(1);
      end
      send_key(0, PORT_PERIOD * 4 + CORE_PERIOD * step / 4);
    join
    wait_takes(name, 2);
    check_takes(name, 4'b0011);
    seen = word0_seen(0);
    if (early_starts[0] != 1 || first_fetch[1] < 0) begin
      fail($sformatf("%s: %0d early fetches of port 0 and port 1 fetched in cycle %0d, 1 and a fetch expected",
                     name, early_starts[0], first_fetch[1]));
      return;
    end
    if (seen == first_fetch[1] + 1) drop_next_cycle++;
    measure("idle_early_start_after_word0_seen", int'(first_early[0] - seen));
    if (first_early[0] != seen)
      fail($sformatf("%s: port 0's early fetch started %0d cycles after its word 0 was seen written, 0 expected, port 1's restart fetch %0d cycles before that",
                     name, first_early[0] - seen, seen - first_fetch[1]));
    if (dropped(0, first_fetch[1], first_early[0]))
      fail($sformatf("%s: port 0 dropped with nothing fetched", name));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // first keys after the core reset, so that every port's later keys run
    clear_case();
    for (int port = 0; port < 4; port++) begin
      send_key(port, 0.0);
      wait_takes("first keys", port + 1);
    end

    for (int phase = 0; phase < 4; phase++) single_case(phase);
    for (int phase = 0; phase < 4; phase++) burst_case(phase);
    for (int ahead = -3; ahead <= 14; ahead++)
      for (int phase = 0; phase < 2; phase++) running_case(ahead, phase);
    for (int ahead = -3; ahead <= 20; ahead++)
      for (int phase = 0; phase < 2; phase++) two_running_case(ahead, phase);
    // latest word 0 first, since a word 0 seen in the fetch's own cycle can
    // leave a faulty reader stuck for the cases after it
    for (int step = 11; step >= 0; step--)
      for (int phase = 0; phase < 2; phase++) idle_drop_case(step, phase);
    for (int lag = -5; lag <= 10; lag++)
      for (int phase = 0; phase < 4; phase++) restart_case(lag, phase);

    if (running_held == 0 || running_late == 0)
      fail($sformatf("running keys held off behind an early key %0d times, fetched while it was owed %0d times: each needs one",
                     running_held, running_late));
    if (waited_behind_owed == 0 || owed_two_early == 0)
      fail($sformatf("running fetches waiting behind an owed key %0d times, two keys owed ahead of an early key %0d times: each needs one",
                     waited_behind_owed, owed_two_early));
    if (drop_next_cycle == 0)
      fail("no case saw port 0's word 0 in the cycle after port 1's restart fetch");
    if (elder_two_before == 0 || elder_complete_later == 0 || same_age_one_before == 0 || same_age_same_cycle == 0
        || main_younger == 0)
      fail($sformatf("main restart keys due 2 cycles before the early key %0d times, older and complete after it %0d, due 1 cycle before %0d, in its cycle %0d, after it %0d: each needs one",
                     elder_two_before, elder_complete_later, same_age_one_before, same_age_same_cycle, main_younger));

    foreach (measure_low[name]) begin
      if (measure_low[name] == measure_high[name]) $display("MEASURE %s %0d", name, measure_low[name]);
      else $display("MEASURE %s %0d..%0d", name, measure_low[name], measure_high[name]);
    end
    $display("MEASURE running_keys_held_off %0d", running_held);
    $display("MEASURE running_fetches_while_early_owed %0d", running_late);
    $display("MEASURE running_fetches_waiting_behind_owed_key %0d", waited_behind_owed);
    $display("MEASURE two_owed_ahead_of_early_key %0d", owed_two_early);
    $display("MEASURE main_due_two_before_early %0d", elder_two_before);
    $display("MEASURE older_main_complete_after_early %0d", elder_complete_later);
    $display("MEASURE main_due_one_before_early %0d", same_age_one_before);
    $display("MEASURE main_due_with_early %0d", same_age_same_cycle);
    $display("MEASURE main_due_after_early %0d", main_younger);
    $display("MEASURE word0_seen_after_restart_fetch %0d", drop_next_cycle);
    for (int port = 0; port < 4; port++) errors += port_errors(port);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  function automatic int port_errors(input int port);
    case (port)
      0: return g_port[0].u_port.errors;
      1: return g_port[1].u_port.errors;
      2: return g_port[2].u_port.errors;
      default: return g_port[3].u_port.errors;
    endcase
  endfunction

endmodule
