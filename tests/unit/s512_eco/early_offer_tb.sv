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
  logic [3:0]       key_avail, key_early, early_lost, early_last, early_last_next, last_next;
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
      .early_last      (early_last[port]),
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
    .early_last      (early_last),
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
  // restart_ports) or owe two keys.
  task automatic check_offered(input string name, input int early_port, input logic [3:0] restart_ports,
                               input longint issue, input longint take);
    int i = 0;
    for (longint now = issue + ISSUE_TO_OFFER; now <= take; now++) begin
      if (main_owed(early_port, now) == 2) continue;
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

  // From the cycle after the early key's last read until its take, a
  // running key of the main registers is offered only while they owe two
  // keys, since the second fetch counts on ident taking the first.
  task automatic check_held_off(input string name, input int early_port, input logic [3:0] restart_ports,
                                input longint issue, input longint take);
    foreach (offer_cycle[i])
      if (offer_cycle[i] > issue && offer_cycle[i] <= take && offer_port[i] != early_port
          && !restart_ports[offer_port[i]] && main_owed(early_port, offer_cycle[i]) != 2) begin
        fail($sformatf("%s: running key of port %0d offered in cycle %0d, %0d cycles after the early key's last read and before its take",
                       name, offer_port[i], offer_cycle[i], offer_cycle[i] - issue));
        return;
      end
  endtask

  // Over the same cycles no running fetch starts behind a key that the main
  // registers owe. With nothing owed it starts as before.
  task automatic check_running_fetches(input string name, input int early_port, input logic [3:0] restart_ports,
                                       input longint issue, input longint take);
    foreach (fetch_cycle[i])
      if (fetch_cycle[i] > issue && fetch_cycle[i] <= take && fetch_port[i] != early_port
          && !restart_ports[fetch_port[i]] && main_owed(early_port, fetch_cycle[i]) != 0) begin
        fail($sformatf("%s: running fetch of port %0d started in cycle %0d, %0d cycles after the early key's last read, behind %0d owed key(s)",
                       name, fetch_port[i], fetch_cycle[i], fetch_cycle[i] - issue, main_owed(early_port, fetch_cycle[i])));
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
  // cycles after it when the main registers had fetched it by the early
  // key's last read or completed it by its take. A key completed later is
  // taken once complete.
  task automatic check_next_take(input string name, input int early, input longint issue, input string label);
    int     next = early + 1;
    int     port;
    longint expected;
    if (early < 0 || next >= take_cycle.size()) return;
    port = take_port[next];
    if ((first_fetch[port] >= 0 && first_fetch[port] <= issue) || complete_cycle(port) <= take_cycle[early]) begin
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
  // has not taken by the early key's last read is held off, not dropped,
  // and taken after the early key. Its fetch, with nothing owed, is not
  // held back by the early key.
  int running_held = 0;
  int running_late = 0;

  task automatic running_case(input int ahead, input int phase);
    string  name = $sformatf("running key %0d port periods ahead, phase %0d", ahead, phase);
    longint issue, early_take, running_take;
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
    early_take = take_cycle[early];
    running_take = take_cycle[running];
    check_offered(name, 0, 4'b0000, issue, early_take);
    check_held_off(name, 0, 4'b0000, issue, early_take);
    check_running_fetches(name, 0, 4'b0000, issue, early_take);
    check_kept(name, 4'b0010);
    if (first_fetch[1] != first_avail[1])
      fail($sformatf("%s: running key of port 1 fetched %0d cycles after it was available, with nothing owed",
                     name, first_fetch[1] - first_avail[1]));

    // ident can take the running key up to the early key's last read
    if (running_take <= issue) begin
      if (early_take != (issue + ISSUE_TO_OFFER > running_take + TAKE_INTERVAL ?
                         issue + ISSUE_TO_OFFER : running_take + TAKE_INTERVAL))
        fail($sformatf("%s: early key taken %0d cycles after its last read, behind a running key taken %0d before it",
                       name, early_take - issue, issue - running_take));
      return;
    end

    if (first_fetch[1] <= issue) running_held++;
    else if (first_fetch[1] <= early_take) running_late++;
    if (early_take != issue + ISSUE_TO_OFFER)
      fail($sformatf("%s: early key taken %0d cycles after its last read, %0d expected",
                     name, early_take - issue, ISSUE_TO_OFFER));
    if (running_take < early_take)
      fail($sformatf("%s: running key taken %0d cycles before the early key", name, early_take - running_take));
    check_next_take(name, early, issue, "");
  endtask

  // Running keys of ports 1 and 2, written together, and an early key of
  // port 0 written ahead port periods after them. The second running fetch
  // can start behind the first key up to the early key's last read, and the
  // first key then goes ahead of the early key, since that fetch counts on
  // its take.
  int waited_behind_owed = 0;
  int owed_two_early = 0;

  task automatic two_running_case(input int ahead, input int phase);
    string  name = $sformatf("two running keys, early key %0d port periods later, phase %0d", ahead, phase);
    longint issue, early_take, first_avail_any, first_fetch_any;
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
    early_take = take_cycle[early];
    check_offered(name, 0, 4'b0000, issue, early_take);
    check_held_off(name, 0, 4'b0000, issue, early_take);
    check_running_fetches(name, 0, 4'b0000, issue, early_take);
    check_kept(name, 4'b0110);
    check_next_take(name, early, issue, "two_");
    measure("two_early_take_after_last_read", int'(early_take - issue));

    first_avail_any = first_avail[1] < first_avail[2] ? first_avail[1] : first_avail[2];
    first_fetch_any = first_fetch[1] < first_fetch[2] ? first_fetch[1] : first_fetch[2];
    if (first_fetch_any != first_avail_any)
      fail($sformatf("%s: first running fetch %0d cycles after a running key was available, with nothing owed",
                     name, first_fetch_any - first_avail_any));

    for (longint now = issue + 1; now <= early_take; now++) begin
      if (main_owed(0, now) == 2) owed_two = 1'b1;
      for (int port = 1; port <= 2; port++)
        if (now >= first_avail[port] && now < first_fetch[port] && main_owed(0, now) == 1) waited = 1'b1;
    end
    waited_behind_owed += waited;
    owed_two_early += owed_two;
  endtask

  // A restart key of port 1 whose early fetch gave up, fetched by the main
  // registers after its commit, and an early key of port 0 started lag port
  // periods after port 1's clock runs again. A key that the main registers
  // complete in a cycle goes to ident first, and the early key goes only in
  // a cycle in which they have none.
  int same_cycle = 0;
  int main_first = 0;
  int early_first = 0;

  task automatic restart_case(input int lag, input int phase);
    string  name = $sformatf("main restart key, early key %0d port periods later, phase %0d", lag, phase);
    longint early_done, main_done, early_take, main_take, first, second;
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
        start_clock(1);
        write_words(1, written[1], 3, 7);
        stop_clock(1);
      end
      send_key(0, PORT_PERIOD * lag);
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
    check_offered(name, 0, 4'b0010, word7_read[0] - 1, take_cycle[early]);

    // A key is complete when its word 7 is captured, two cycles after its
    // read at the pins.
    early_done = word7_read[0] + 2;
    main_done = word7_read[1] + 2;
    early_take = take_cycle[early];
    main_take = take_cycle[main];
    if (main_done <= early_done) begin
      first = main_done;
      second = early_done > first + TAKE_INTERVAL ? early_done : first + TAKE_INTERVAL;
      if (main_done == early_done) same_cycle++;
      else main_first++;
      if (main_take != first || early_take != second)
        fail($sformatf("%s: main key complete %0d cycles before the early key, taken in %0d and %0d, %0d and %0d expected",
                       name, early_done - main_done, main_take, early_take, first, second));
      if (main_done == early_done) measure("early_take_after_main_take_same_cycle", int'(early_take - main_take));
    end else begin
      first = early_done;
      second = main_done > first + TAKE_INTERVAL ? main_done : first + TAKE_INTERVAL;
      early_first++;
      if (early_take != first || main_take != second)
        fail($sformatf("%s: early key complete %0d cycles before the main key, taken in %0d and %0d, %0d and %0d expected",
                       name, main_done - early_done, early_take, main_take, first, second));
    end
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
    for (int lag = 0; lag <= 10; lag++)
      for (int phase = 0; phase < 2; phase++) restart_case(lag, phase);

    if (running_held == 0 || running_late == 0)
      fail($sformatf("running keys held off behind an early key %0d times, fetched while it was owed %0d times: each needs one",
                     running_held, running_late));
    if (waited_behind_owed == 0 || owed_two_early == 0)
      fail($sformatf("running fetches waiting behind an owed key %0d times, two keys owed ahead of an early key %0d times: each needs one",
                     waited_behind_owed, owed_two_early));
    if (same_cycle == 0 || main_first == 0 || early_first == 0)
      fail($sformatf("main and early keys complete in one cycle %0d times, main first %0d, early first %0d: each needs one",
                     same_cycle, main_first, early_first));

    foreach (measure_low[name]) begin
      if (measure_low[name] == measure_high[name]) $display("MEASURE %s %0d", name, measure_low[name]);
      else $display("MEASURE %s %0d..%0d", name, measure_low[name], measure_high[name]);
    end
    $display("MEASURE running_keys_held_off %0d", running_held);
    $display("MEASURE running_fetches_while_early_owed %0d", running_late);
    $display("MEASURE running_fetches_waiting_behind_owed_key %0d", waited_behind_owed);
    $display("MEASURE two_owed_ahead_of_early_key %0d", owed_two_early);
    $display("MEASURE main_and_early_complete_same_cycle %0d", same_cycle);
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
