// Unit testbench of key_fetch with restart keys, feeding ident, with four marking key buffer readers modelled.
module key_fetch_tb;
  import frer_pkg::*;

  localparam int CANDIDATES = 2 * P;
  // MARKED_PORT_RULE: release 1.4's key_fetch, where a marked port takes no
  // running fetch and scan_en is a port.
`ifdef MARKED_PORT_RULE
  localparam int FETCH_GAP = (2 * P > 8) ? 2 * P : 8;
`endif
  localparam real HALF_NS = 3.5715;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DUT AND IDENT

  logic [3:0]       port_rst_n = '1;
  logic [3:0]       key_avail = '0;
  logic [3:0]       untaken = '0;
  logic [3:0]       marked = '0;
  logic [3:0]       port_up;
  logic [3:0]       fetch;
  logic [3:0]       drop;
  logic [3:0]       release_slot;
  logic [3:0]       word_valid = '0;
  logic [3:0][2:0]  word_index = '0;
  logic [3:0][31:0] word_data = '0;
  logic             dsc_credit;
  logic             key_valid;
  logic [255:0]     key_data;
  logic [1:0]       key_port;
  logic             restart_owed;
  logic             key_take;
  logic             dsc_reserve;
  logic             tab_req = 1'b0;
  logic [7:0]       tab_index = '0;
  logic [255:0]     tab_data = '0;
  logic             tab_gnt;
  logic [3:0]       stab_men;
  logic [3:0]       stab_wen;
  logic [3:0]       stab_ren;
  logic [3:0][7:0]  stab_addr;
  logic [3:0][63:0] stab_din;
  logic [3:0][63:0] stab_dout;
  logic             arr_valid;
  logic             arr_hit;
  logic [7:0]       arr_handle;
  logic [1:0]       arr_port;
  logic [5:0]       arr_frame;
  logic             arr_rtag;
  logic [15:0]      arr_seq;
  logic             arr_recover;
  logic             arr_generate;
  logic [1:0]       arr_tag_op;
  logic [255:0]     valid;
  logic [255:0]     recover;

  key_fetch dut (
`ifdef MARKED_PORT_RULE
    .clk, .rst_n, .scan_en(1'b0), .port_rst_n, .key_avail, .untaken, .marked, .port_up, .fetch, .drop, .release_slot,
`else
    .clk, .rst_n, .port_rst_n, .key_avail, .untaken, .marked, .port_up, .fetch, .drop, .release_slot,
`endif
    .word_valid, .word_index, .word_data,
    .dsc_credit, .key_valid, .key_data, .key_port, .restart_owed, .key_take
  );

  ident u_ident (
    .clk, .rst_n, .scan_en(1'b0),
    .key_valid, .key_data, .key_port, .restart_owed, .key_take, .dsc_reserve,
    .mask_we('0), .mask_data('0),
    .flag_we(1'b0), .flag_index(8'd0), .flag_valid(1'b0), .flag_recover(1'b0),
    .valid, .recover,
    .tab_req, .tab_index, .tab_data, .tab_gnt,
    .stab_men, .stab_wen, .stab_ren, .stab_addr, .stab_din, .stab_dout,
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op
  );

  logic [63:0] table_mem [4][256];

  for (genvar i = 0; i < 4; i++) begin : g_stab
    always @(posedge clk) begin
      if (stab_men[i] && stab_wen[i]) begin
        table_mem[i][stab_addr[i]] <= stab_din[i];
      end
      if (stab_men[i] && stab_ren[i]) begin
        stab_dout[i] <= table_mem[i][stab_addr[i]];
      end
    end
  end

  // DESCRIPTOR QUEUE MODEL

  int reserved = 0;            // registered: changes take effect in the next cycle
  int reserve_change = 0;
  int pop_chance = 100;        // percent of cycles that pop a descriptor
  int done_count = 0;          // decided, not yet popped

  assign dsc_credit = reserved < DSC_DEPTH;

  // KEY BUFFER READER MODELS
  // Key numbers stand for the pointers. A reader marks the key at its
  // write pointer while port_up is low, as the release 1.2 reader does.

  typedef struct {
    int port;
    int fetch_edge;
    int key;
  } read_t;

  logic [255:0] records [4][$];
  read_t        reads [$];
  int           committed [4];
  int           fetch_ptr [4];
  int           read_ptr [4];
  int           ready_cycle [4];
  int           mark [4];
  bit           armed [4];
  int           marked_key [4];
  bit           pending [4];

  // BOOKKEEPING

  int cycle = 0;
`ifdef MARKED_PORT_RULE
  int last_fetch = -100;
`endif
  int errors = 0;
  int fetches = 0;
  int takes = 0;
  int decided = 0;
  int fetch_port_log [$];
  bit restart_log [$];
  int fetch_cycle_log [$];
  int fetch_key_log [$];
  int decision_cycles [4][$];      // by port, in key order
  logic [3:0] rst_history [$];
  logic [3:0] marked_before = '0;
  logic [3:0] untaken_before = '0;
  logic [3:0] due_before = '0;
  int         due_since [4];
  logic [3:0] restart_keys = '0;   // restart fetched, not yet taken
  logic [3:0] drop_due = '0;
  int restart_fetches = 0;
  int restart_ahead = 0;           // restart fetches of keys ahead of a marked key
  int drops_untaken = 0;           // drops of a port with a running key untaken
  int restart_waits [$];
  int solo_waits = 0;
  int age_decisions = 0;           // restart fetches that skipped a lower-numbered due port
  int running_marked = 0;          // running fetches of a marked port
`ifdef MARKED_PORT_RULE
  int running_checked = 0;         // running fetches held to the round robin
  int running_passed = 0;          // running fetches while a marked port had a key
  int running_due = 0;             // cycles in which a running fetch was owed
  int last_port = 3;
`endif
  bit directed = 1'b1;             // no slow descriptor port, so restart waits are bounded

  function automatic logic [255:0] make_record(int port, int number);
    logic [255:0] record;
    for (int i = 0; i < 8; i++) record[32*i +: 32] = $urandom;
    record[255:250] = 6'(number);
    record[248:233] = 16'(port * 4096 + number);
    return record;
  endfunction

  function automatic int oldest_due(logic [3:0] due);
    int best = -1;
    for (int port = 0; port < 4; port++) begin
      if (due[port] && (best < 0 || due_since[port] < due_since[best])) best = port;
    end
    return best;
  endfunction

  always @(negedge clk) begin
    logic [3:0] due;
    cycle++;
    reserved += reserve_change;
    reserve_change = 0;

    // reader outputs for this cycle
    for (int port = 0; port < 4; port++) begin
      key_avail[port] = rst_n && committed[port] > fetch_ptr[port] && cycle >= ready_cycle[port];
      untaken[port] = fetch_ptr[port] != read_ptr[port];
      marked[port] = rst_n && ((armed[port] && fetch_ptr[port] == mark[port]) || pending[port]);
      word_valid[port] = 1'b0;
      word_index[port] = 3'($urandom);
      word_data[port] = $urandom;
    end
    while (reads.size() > 0 && cycle - reads[0].fetch_edge - 2 >= 8) void'(reads.pop_front());
    foreach (reads[n]) begin
      automatic int offset = cycle - reads[n].fetch_edge - 2;
      if (offset >= 0) begin
        word_valid[reads[n].port] = 1'b1;
        word_index[reads[n].port] = 3'(offset);
        word_data[reads[n].port] = records[reads[n].port][reads[n].key][32*offset +: 32];
      end
    end

    // a port is due one cycle after it shows marked with no key untaken
    due = rst_n ? key_avail & marked_before & ~untaken_before : '0;
    for (int port = 0; port < 4; port++) begin
      if (due[port] && !due_before[port]) due_since[port] = cycle;
    end

    #0.5;

    // port_up is port_rst_n through two flops
    if (rst_n) rst_history.push_back(port_rst_n);
    else rst_history.delete();
    if (rst_history.size() > 3) void'(rst_history.pop_front());
    if (!rst_n && port_up !== 4'b0) begin
      $error("port_up %b during the core reset", port_up);
      errors++;
    end
    if (rst_n && rst_history.size() == 3 && port_up !== rst_history[0]) begin
      $error("port_up %b in cycle %0d, port_rst_n two cycles before %b", port_up, cycle, rst_history[0]);
      errors++;
    end

    if (rst_n) begin
      // drops follow a restart fetch by one cycle
      if (drop !== drop_due) begin
        $error("drop %b in cycle %0d, expected %b", drop, cycle, drop_due);
        errors++;
      end
      for (int port = 0; port < 4; port++) begin
        if (drop[port] && untaken[port]) drops_untaken++;
      end
      drop_due = '0;

      // a restart key that can't be taken holds no table write
      if (restart_owed !== (restart_keys != '0 && dsc_credit)) begin
        $error("restart_owed %b in cycle %0d with restart keys %b untaken, credit %b", restart_owed, cycle,
               restart_keys, dsc_credit);
        errors++;
      end
      if (release_slot !== (key_take ? 4'b1 << key_port : 4'b0)) begin
        $error("release_slot %b in cycle %0d, key_take %b port %0d", release_slot, cycle, key_take, key_port);
        errors++;
      end
    end

    // a lone restart key with nothing owed is fetched as soon as it is due
    if ($countones(due) == 1 && due_before == '0 && restart_keys == '0 && fetch == '0 && directed) begin
      $error("lone restart key of port %0d not fetched when due in cycle %0d", oldest_due(due), cycle);
      errors++;
    end
    if ($countones(due) == 1 && due_before == '0 && restart_keys == '0 && fetch != '0) solo_waits++;

`ifdef MARKED_PORT_RULE
    // running requests: a key, no restart key fetched, not marked
    if (rst_n && due == '0) begin
      automatic logic [3:0] request = key_avail & ~restart_keys & ~marked;
      automatic int want = -1;
      automatic int owed = 0;
      for (int step = 1; step <= 4 && want < 0; step++) begin
        if (request[(last_port + step) % 4]) want = (last_port + step) % 4;
      end
      for (int port = 0; port < 4; port++) owed += fetch_ptr[port] - read_ptr[port];
      if (fetch != '0) begin
        if ((fetch & marked) != '0) begin
          $error("running fetch %b of a marked port in cycle %0d, marked %b untaken %b", fetch, cycle, marked, untaken);
          errors++;
          running_marked++;
        end else if (want < 0 || fetch != 4'b1 << want) begin
          $error("running fetch %b in cycle %0d, round robin from port %0d over requests %b gives port %0d", fetch,
                 cycle, last_port, request, want);
          errors++;
        end
        if ((key_avail & marked & ~restart_keys) != '0) running_passed++;
        running_checked++;
      end else if (want >= 0 && owed == 0 && cycle - last_fetch >= FETCH_GAP) begin
        // nothing owed and the fetch gap over, so the request must be served
        $error("port %0d requests a running fetch in cycle %0d with nothing owed and none given (requests %b)", want,
               cycle, request);
        errors++;
      end
      if (want >= 0 && owed == 0 && cycle - last_fetch >= FETCH_GAP) running_due++;
    end

`endif
    // fetches
    if (fetch != '0) begin
      automatic int port = 0;
      automatic bit restart = due != '0;
      for (int p = 0; p < 4; p++) if (fetch[p]) port = p;
      if (!$onehot(fetch) || (fetch & ~key_avail) != '0 || (fetch & drop) != '0) begin
        $error("fetch %b with key_avail %b drop %b in cycle %0d", fetch, key_avail, drop, cycle);
        errors++;
      end
      if (restart_keys[port]) begin
        $error("port %0d fetched in cycle %0d with its restart key untaken", port, cycle);
        errors++;
      end
      if (restart) begin
        automatic int want = oldest_due(due);
        if (port != want) begin
          $error("restart fetch of port %0d in cycle %0d, oldest due port %0d (due %b)", port, cycle, want, due);
          errors++;
        end
        for (int p = 0; p < port; p++) if (due[p]) age_decisions++;
        restart_waits.push_back(cycle - due_since[port]);
        if (directed && restart_waits[$] > 32) begin
          $error("port %0d waited %0d cycles for its restart fetch", port, restart_waits[$]);
          errors++;
        end
        if (pending[port] && fetch_ptr[port] != marked_key[port]) restart_ahead++;
        restart_keys[port] = 1'b1;
        for (int p = 0; p < 4; p++) drop_due[p] = !due[p] && !restart_keys[p];
        restart_fetches++;
`ifndef MARKED_PORT_RULE
      end else if (marked[port] && rst_n) begin
        // only in the stream of its own running keys, while the one before
        // is untaken or was taken in the cycle before
        if (!untaken[port] && !untaken_before[port]) begin
          $error("port %0d fetched as a running key in cycle %0d while marked, with no key of its own untaken",
                 port, cycle);
          errors++;
        end
        running_marked++;
`endif
      end
`ifdef MARKED_PORT_RULE
      last_port = port;
      last_fetch = cycle;
`endif
      begin
        automatic read_t started;
        started.port = port;
        started.fetch_edge = cycle + 1;
        started.key = fetch_ptr[port];
        reads.push_back(started);
        fetch_ptr[port]++;
        ready_cycle[port] = cycle + 8;
      end
      fetch_port_log.push_back(port);
      restart_log.push_back(restart);
      fetch_cycle_log.push_back(cycle);
      fetch_key_log.push_back(fetch_ptr[port] - 1);
      fetches++;
    end

    // takes: the key must be the port's oldest key not yet taken
    if (key_valid && !dsc_credit) begin
      $error("key_valid without dsc_credit in cycle %0d", cycle);
      errors++;
    end
    if (key_take) begin
      automatic int port = key_port;
      if (fetch_ptr[port] <= read_ptr[port]) begin
        $error("key taken from port %0d with none fetched in cycle %0d", port, cycle);
        errors++;
      end else if (key_data !== records[port][read_ptr[port]]) begin
        $error("port %0d key %0d corrupted or out of order in cycle %0d", port, read_ptr[port], cycle);
        errors++;
      end
      if (pending[port] && read_ptr[port] == marked_key[port]) pending[port] = 1'b0;
      read_ptr[port]++;
      restart_keys[port] = 1'b0;
      reserve_change++;
      takes++;
    end

    // drops rewind the reader to its read pointer and stop its reads
    for (int port = 0; port < 4; port++) begin
      if (drop[port]) begin
        for (int n = reads.size() - 1; n >= 0; n--) begin
          if (reads[n].port == port && reads[n].fetch_edge <= cycle) reads.delete(n);
        end
        fetch_ptr[port] = read_ptr[port];
        ready_cycle[port] = cycle + 1;
      end
    end

    // restart marks, from port_up as the readers see it
    for (int port = 0; port < 4; port++) begin
      automatic bit commit_seen = armed[port] && committed[port] != mark[port];
      if (commit_seen) begin
        marked_key[port] = mark[port];
        pending[port] = 1'b1;
      end
      if (rst_n && !port_up[port]) begin
        mark[port] = committed[port];
        armed[port] = 1'b1;
      end else if (commit_seen) begin
        armed[port] = 1'b0;
      end
    end

    marked_before = marked;
    untaken_before = untaken;
    due_before = due;

    // decisions and descriptor pops
    if (arr_valid) begin
      decision_cycles[arr_port].push_back(cycle);
      decided++;
      done_count++;
    end
    if (done_count > 0 && ($urandom % 100) < pop_chance) begin
      done_count--;
      reserve_change--;
    end
  end

  // STIMULUS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  // A port commits only while its reset is high and seen high.
  task automatic commit_key(int port);
    while (!port_rst_n[port] || !port_up[port] || committed[port] - read_ptr[port] >= 32) next_cycle();
    records[port].push_back(make_record(port, committed[port]));
    committed[port]++;
  endtask

  task automatic port_reset(int port, int cycles);
    port_rst_n[port] = 1'b0;
    repeat (cycles) next_cycle();
    port_rst_n[port] = 1'b1;
    repeat (3) next_cycle();
  endtask

  task automatic drain();
    int outstanding;
    do begin
      next_cycle();
      outstanding = 0;
      for (int port = 0; port < 4; port++) outstanding += committed[port] - read_ptr[port];
    end while (outstanding > 0 || decided < takes);
    repeat (30) next_cycle();
  endtask

  task automatic table_writes(int count);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom % 30) next_cycle();
      tab_req = 1'b1;
      tab_index = 8'($urandom);
      tab_data = {8{$urandom}};
      do next_cycle(); while (!tab_gnt);
      next_cycle();
      tab_req = 1'b0;
    end
  endtask

  task automatic expect_order(int first, string what, int want [$]);
    int seen [$];
    for (int n = first; n < fetch_port_log.size(); n++) begin
      if (restart_log[n]) seen.push_back(fetch_port_log[n]);
    end
    for (int n = 0; n < want.size(); n++) begin
      if (n >= seen.size() || seen[n] != want[n]) begin
        $error("%s: restart fetches %p, expected %p first", what, seen, want);
        errors++;
        return;
      end
    end
  endtask

  // Keys from before a port's reset that still wait when the credit comes
  // back go ahead of its restart key, in order. With other ports' keys
  // waiting they go one by one with the restart priority, each after the
  // previous one is taken. A port alone has its keys fetched back to back
  // in the running stream, the restart key with them, unless the marked
  // port rule holds: then they go by restart one by one there too.
  localparam int RESTART_SPACING = 2 * P + 4;

  task automatic backlog_restart(int port, int older, bit loaded);
    int filler = (port + 1) % 4;
    int fill = DSC_DEPTH - reserved;
    string load = loaded ? "other ports loaded" : "port alone";
    int base;
    int restart_number;
    int credit_back;
    int first;
    int seen [$];
    string fetched = "";
    string spacing = "";
    int widest = 0;
    bit in_order = 1'b1;
    int others = 0;                // fetches of other ports while the port restarts

    // credit held off
    pop_chance = 0;
    for (int n = 0; n < fill; n++) commit_key(filler);
    while (dsc_credit) next_cycle();

    // one key held, older keys waiting
    base = committed[port];
    commit_key(port);
    while (fetch_ptr[port] == base) next_cycle();
    for (int n = 0; n < older; n++) commit_key(port);
    if (loaded) begin
      for (int other = 0; other < 4; other++) begin
        if (other != port) repeat (6) commit_key(other);
      end
    end
    repeat (10) next_cycle();

    // restart key behind them
    port_reset(port, 3);
    restart_number = committed[port];
    commit_key(port);
    repeat (20) next_cycle();
    if (fetch_ptr[port] != base + 1 || !marked[port]) begin
      $error("port %0d with older keys %0d: fetched up to key %0d, marked %b, before the credit came back", port,
             older, fetch_ptr[port] - 1, marked[port]);
      errors++;
    end

    // credit back
    first = fetch_port_log.size();
    pop_chance = 100;
    while (!dsc_credit) next_cycle();
    credit_back = cycle;
    for (int wait_cycles = 0; read_ptr[port] <= restart_number; wait_cycles++) begin
      if (wait_cycles == 300) begin
        $error("port %0d with older keys %0d: restart key not taken 300 cycles after the credit", port, older);
        errors++;
        break;
      end
      next_cycle();
    end

    // port order and restart priority
    for (int n = first; n < fetch_port_log.size(); n++) begin
      if (fetch_port_log[n] != port && seen.size() <= older) others++;
      if (fetch_port_log[n] == port) begin
        seen.push_back(n);
        fetched = {fetched, $sformatf(" key %0d %s at %0d,", fetch_key_log[n] - base,
                                      restart_log[n] ? "restart" : "running", fetch_cycle_log[n] - credit_back)};
      end
    end
    for (int n = 0; n <= older && in_order; n++) begin
`ifdef MARKED_PORT_RULE
      if (n >= seen.size() || fetch_key_log[seen[n]] != base + 1 + n || !restart_log[seen[n]]) begin
`else
      if (n >= seen.size() || fetch_key_log[seen[n]] != base + 1 + n || restart_log[seen[n]] != loaded) begin
`endif
        in_order = 1'b0;
      end else if (n > 0) begin
        automatic int apart = fetch_cycle_log[seen[n]] - fetch_cycle_log[seen[n - 1]];
        spacing = {spacing, $sformatf(n > 1 ? " %0d" : "%0d", apart)};
        if (apart > widest) widest = apart;
      end
    end
    if (!in_order || seen.size() != older + 1) begin
      in_order = 1'b0;
`ifdef MARKED_PORT_RULE
      $error("port %0d with older keys %0d, %s: fetched%s expected keys 1 to %0d in order, by restart from the credit on",
             port, older, load, fetched, older + 1);
`else
      $error("port %0d with older keys %0d, %s: fetched%s expected keys 1 to %0d in order, %s from the credit on",
             port, older, load, fetched, older + 1, loaded ? "by restart" : "running");
`endif
      errors++;
    end
    if (loaded && others == 0) begin
      $error("port %0d with older keys %0d: no running key of another port was fetched", port, older);
      errors++;
    end
    if (widest > RESTART_SPACING) begin
      $error("port %0d with older keys %0d, %s: restart fetches %s cycles apart, over %0d", port, older, load,
             spacing, RESTART_SPACING);
      errors++;
    end

    drain();
    if (in_order && decision_cycles[port].size() > restart_number) begin
      $display("key_fetch_tb: restart key with older keys %0d, %s: restart fetches %s cycles apart, credit to first %0d, to restart key fetch %0d, to its decision %0d, %0d fetches of other ports between",
               older, load, spacing, fetch_cycle_log[seen[0]] - credit_back,
               fetch_cycle_log[seen[older]] - credit_back, decision_cycles[port][restart_number] - credit_back, others);
    end
  endtask

  int log_start;
  int restart_start;

  initial begin
    for (int port = 0; port < 4; port++) begin
      committed[port] = 0;
      fetch_ptr[port] = 0;
      read_ptr[port] = 0;
      ready_cycle[port] = 0;
      mark[port] = 0;
      armed[port] = 1'b1;
      marked_key[port] = 0;
      pending[port] = 1'b0;
      due_since[port] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      for (int i = 0; i < 4; i++) table_mem[i][index] = '0;
    end
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (4) next_cycle();

    // after the core reset every port's first key is a restart key, same age, by port number
    log_start = fetch_port_log.size();
    for (int port = 3; port >= 0; port--) commit_key(port);
    drain();
    expect_order(log_start, "core reset", '{0, 1, 2, 3});

    // one port resets while the others run at full rate
    for (int trial = 0; trial < 8; trial++) begin
      for (int n = 0; n < 10; n++) begin
        for (int port = 0; port < 4; port++) if (port != 2) commit_key(port);
      end
      repeat (20 + trial) next_cycle();
      port_reset(2, 3);
      log_start = fetch_port_log.size();
      restart_start = restart_fetches;
      commit_key(2);
      commit_key(2);
      while (restart_fetches == restart_start) next_cycle();
      expect_order(log_start, "port 2 restart", '{2});
      drain();
    end

    // three restarts, oldest first: ports 3, 1, 0 become due in that order
    for (int trial = 0; trial < 4; trial++) begin
      for (int n = 0; n < 12; n++) commit_key(2);
      repeat (10 + trial) next_cycle();
      port_rst_n = 4'b0100;
      repeat (4) next_cycle();
      port_rst_n = 4'b1111;
      repeat (40) next_cycle();
      log_start = fetch_port_log.size();
      commit_key(3);
      repeat (2) next_cycle();
      commit_key(1);
      repeat (2) next_cycle();
      commit_key(0);
      drain();
      expect_order(log_start, "restarts by age", '{3, 1, 0});
    end

    // keys before a reset still waiting: they go ahead of the restart key with its priority
    pop_chance = 0;
    directed = 1'b0;
    for (int n = 0; n < 6; n++) commit_key(1);
    for (int n = 0; n < 4; n++) commit_key(0);
    repeat (20) next_cycle();
    port_reset(1, 3);
    commit_key(1);
    repeat (30) next_cycle();
    pop_chance = 100;
    drain();
    directed = 1'b1;

    // random load with port resets, table writes and a slow descriptor port
    pop_chance = 5;
    directed = 1'b0;
    fork
      for (int n = 0; n < 300; n++) begin
        commit_key($urandom % 4);
        repeat ($urandom % 6) next_cycle();
      end
      for (int n = 0; n < 16; n++) begin
        repeat (20 + $urandom % 80) next_cycle();
        port_reset($urandom % 4, 1 + $urandom % 6);
      end
      table_writes(20);
      begin
        repeat (400) next_cycle();
        pop_chance = 100;
      end
    join
    drain();

`ifdef MARKED_PORT_RULE
    // older keys of a marked port, by restart once the credit returns
`else
    // older keys of a marked port fetched back to back once the credit returns
`endif
    directed = 1'b1;
    for (int older = 1; older <= 3; older++) begin
      backlog_restart(1, older, 1'b0);
      backlog_restart(1, older, 1'b1);
    end

    begin
      automatic int total = 0;
      for (int port = 0; port < 4; port++) total += committed[port];
      $display("key_fetch_tb: %0d keys committed, %0d fetches, %0d taken, %0d decided", total, fetches, takes,
               decided);
      $display("key_fetch_tb: %0d restart fetches (%0d ahead of a marked key, %0d decided by age), %0d drops of untaken keys",
               restart_fetches, restart_ahead, age_decisions, drops_untaken);
      $display("key_fetch_tb: cycles from due to restart fetch %p", restart_waits);
`ifdef MARKED_PORT_RULE
      $display("key_fetch_tb: %0d running fetches checked, %0d of them while a marked port had a key, %0d cycles owing one, %0d running fetches of a marked port",
               running_checked, running_passed, running_due, running_marked);
`else
      $display("key_fetch_tb: %0d running fetches of a marked port", running_marked);
`endif
      if (total != takes || takes != decided) begin
        $error("keys lost or repeated");
        errors++;
      end
`ifdef MARKED_PORT_RULE
      if (restart_ahead == 0 || age_decisions == 0 || drops_untaken == 0 || solo_waits == 0 || running_passed == 0) begin
`else
      if (restart_ahead == 0 || age_decisions == 0 || drops_untaken == 0 || solo_waits == 0) begin
`endif
        $error("a restart case was not reached");
        errors++;
      end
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
    #(2 * HALF_NS * 60000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
