// Unit testbench of ident against a cycle-exact lookup model, with restart_owed where RESTART_OWED is defined.
module ident_tb;
  import frer_pkg::*;

  localparam int CANDIDATES = 2 * P;
  localparam int LATENCY = CANDIDATES + 4;     // key_take to arr_valid
  localparam real HALF_NS = 3.5715;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DUT

  logic                key_valid = 1'b0;
  logic [255:0]        key_data = '0;
  logic [1:0]          key_port = '0;
`ifdef RESTART_OWED
  logic                restart_owed = 1'b0;
`endif
  logic                key_take;
  logic                dsc_reserve;
  logic [P-1:0]        mask_we = '0;
  logic [255:0]        mask_data = '0;
  logic                flag_we = 1'b0;
  logic [7:0]          flag_index = '0;
  logic                flag_valid = 1'b0;
  logic                flag_recover = 1'b0;
  logic [255:0]        valid;
  logic [255:0]        recover;
  logic                tab_req = 1'b0;
  logic [7:0]          tab_index = '0;
  logic [255:0]        tab_data = '0;
  logic                tab_gnt;
  logic [3:0]          stab_men;
  logic [3:0]          stab_wen;
  logic [3:0]          stab_ren;
  logic [3:0][7:0]     stab_addr;
  logic [3:0][63:0]    stab_din;
  logic [3:0][63:0]    stab_dout;
  logic                arr_valid;
  logic                arr_hit;
  logic [7:0]          arr_handle;
  logic [1:0]          arr_port;
  logic [5:0]          arr_frame;
  logic                arr_rtag;
  logic [15:0]         arr_seq;
  logic                arr_recover;
  logic                arr_generate;
  logic [1:0]          arr_tag_op;

  ident dut (
    .clk, .rst_n, .scan_en(1'b0),
`ifdef RESTART_OWED
    .key_valid, .key_data, .key_port, .restart_owed, .key_take, .dsc_reserve,
`else
    .key_valid, .key_data, .key_port, .key_take, .dsc_reserve,
`endif
    .mask_we, .mask_data,
    .flag_we, .flag_index, .flag_valid, .flag_recover, .valid, .recover,
    .tab_req, .tab_index, .tab_data, .tab_gnt,
    .stab_men, .stab_wen, .stab_ren, .stab_addr, .stab_din, .stab_dout,
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op
  );

  // STREAM TABLE MACROS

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

  // REFERENCE MODEL

  logic [255:0] model_mask [P];
  logic [255:0] model_valid;
  logic [255:0] model_recover;
  logic [255:0] model_table [256];

  function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[(bit_index + amount) % 8] = value[bit_index];
    end
    return result;
  endfunction

  function automatic logic [255:0] masked_key(logic [255:0] record, int profile);
    logic [255:0] key;
    key = record & model_mask[profile];
    key[255:233] = '0;
    return key;
  endfunction

  function automatic logic [7:0] ref_hash(logic [255:0] key, bit second);
    logic [7:0] sum = '0;
    for (int i = 0; i < 32; i++) begin
      sum ^= second ? rotate_left(key[8*i +: 8], i % 8) : key[8*i +: 8];
    end
    return sum;
  endfunction

  typedef struct {
    logic [255:0] record;
    logic [1:0]   port;
    int           take_cycle;
    logic [255:0] keys [P];
    logic [7:0]   index [CANDIDATES];
    bit           hit;
    logic [7:0]   handle;
    int           hit_cand;
  } lookup_t;

  typedef struct {
    logic [255:0] record;
    logic [1:0]   port;
    int           take_cycle;
    bit           hit;
    logic [7:0]   handle;
    int           hit_cand;
  } expect_t;

  lookup_t flight [$];
  expect_t expected [$];

  // KEY SOURCE AND MONITOR

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int hits = 0;
  int takes = 0;
  int last_take = -100;
  int last_gnt = -100;
  int tab_req_cycle = 0;
  int tab_waits = 0;
  int tab_wait_max = 0;
  int spacing_checked = 0;
  bit waiting = 1'b0;
`ifdef RESTART_OWED
  bit gnt_due = 1'b0;           // a write issues in this cycle, so tab_gnt follows
  int owed_waits = 0;           // table requests held back by restart_owed
  int owed_takes = 0;           // keys taken past a held table request
  int owed_cycles = 0;          // cycles with restart_owed and a request waiting
`endif
  logic [255:0] key_queue [$];
  logic [1:0]   port_queue [$];
  bit           hold_keys = 1'b0;

  always @(negedge clk) begin
    cycle++;

    if (!hold_keys && key_queue.size() > 0) begin
      key_valid = 1'b1;
      key_data = key_queue[0];
      key_port = port_queue[0];
    end else begin
      key_valid = 1'b0;
      key_data = {8{$urandom}};
    end

    #0.5;
`ifdef RESTART_OWED

    // issue order: a table write needs an idle slot and no restart key owed
    begin
      bit busy_now;
      bit write_now;
      busy_now = cycle - last_take >= 1 && cycle - last_take < CANDIDATES;
      write_now = tab_req && !tab_gnt && !busy_now && !restart_owed;
      if (tab_gnt !== gnt_due) begin
        $error("tab_gnt %b in cycle %0d, expected %b", tab_gnt, cycle, gnt_due);
        errors++;
      end
      if (key_take !== (key_valid && !busy_now && !write_now)) begin
        $error("key_take %b in cycle %0d, expected %b (restart_owed %b, tab_req %b)", key_take, cycle,
               key_valid && !busy_now && !write_now, restart_owed, tab_req);
        errors++;
      end
      if (restart_owed && tab_req && !tab_gnt) begin
        owed_cycles++;
        if (!busy_now) owed_waits++;
        if (key_take) owed_takes++;
      end
      gnt_due = write_now;
    end
`endif

    if (key_take !== dsc_reserve) begin
      $error("dsc_reserve differs from key_take in cycle %0d", cycle);
      errors++;
    end
    if (key_take) begin
      lookup_t start;
      if (!key_valid) begin
        $error("key taken without key_valid in cycle %0d", cycle);
        errors++;
      end
      if (waiting && !(cycle - last_take == CANDIDATES || (cycle - last_take == CANDIDATES + 1 && tab_gnt))) begin
        $error("keys taken %0d cycles apart while waiting", cycle - last_take);
        errors++;
      end
      if (waiting) begin
        spacing_checked++;
      end
      start.record = key_data;
      start.port = key_port;
      start.take_cycle = cycle;
      start.hit = 1'b0;
      start.handle = '0;
      start.hit_cand = -1;
      flight.push_back(start);
      void'(key_queue.pop_front());
      void'(port_queue.pop_front());
      last_take = cycle;
      takes++;
    end
    waiting = key_valid && !key_take;

    // reference steps of this cycle, ahead of its writes
    foreach (flight[n]) begin
      automatic int offset = cycle - flight[n].take_cycle;
      if (offset >= 0 && offset < CANDIDATES && offset % 2 == 0) begin
        automatic int profile = offset / 2;
        flight[n].keys[profile] = masked_key(flight[n].record, profile);
        flight[n].index[offset] = ref_hash(flight[n].keys[profile], 1'b0);
        flight[n].index[offset + 1] = ref_hash(flight[n].keys[profile], 1'b1);
      end
      if (offset >= 1 && offset <= CANDIDATES) begin
        automatic int cand = offset - 1;
        automatic int profile = cand / 2;
        automatic logic [7:0] index = flight[n].index[cand];
        if (!flight[n].hit && model_valid[index]
            && model_table[index][232:0] == flight[n].keys[profile][232:0]
            && model_table[index][235:233] == 3'(profile)) begin
          flight[n].hit = 1'b1;
          flight[n].handle = index;
          flight[n].hit_cand = cand;
        end
      end
    end
    while (flight.size() > 0 && cycle - flight[0].take_cycle >= CANDIDATES) begin
      expect_t done;
      done.record = flight[0].record;
      done.port = flight[0].port;
      done.take_cycle = flight[0].take_cycle;
      done.hit = flight[0].hit;
      done.handle = flight[0].handle;
      done.hit_cand = flight[0].hit_cand;
      expected.push_back(done);
      void'(flight.pop_front());
    end


    if (arr_valid) begin
      if (expected.size() == 0) begin
        $error("arr_valid without a key in cycle %0d", cycle);
        errors++;
      end else begin
        automatic expect_t want = expected.pop_front();
        automatic logic [239:0] entry = model_table[want.handle][239:0];
        checked++;
        if (cycle - want.take_cycle != LATENCY) begin
          $error("arr_valid %0d cycles after key_take, expected %0d", cycle - want.take_cycle, LATENCY);
          errors++;
        end
        if (arr_hit !== want.hit || (want.hit && arr_handle !== want.handle)
            || (!want.hit && arr_handle !== 8'd0)) begin
          $error("key of cycle %0d: hit %0b handle %0d, expected hit %0b handle %0d (candidate %0d)",
                 want.take_cycle, arr_hit, arr_handle, want.hit, want.handle, want.hit_cand);
          errors++;
        end
        if (want.hit && {arr_tag_op, arr_generate, arr_recover} !== entry[239:236]) begin
          $error("key of cycle %0d: entry settings %b, expected %b", want.take_cycle,
                 {arr_tag_op, arr_generate, arr_recover}, entry[239:236]);
          errors++;
        end
        if (!want.hit && {arr_tag_op, arr_generate, arr_recover} !== 4'd0) begin
          $error("key of cycle %0d: settings not 0 on a miss", want.take_cycle);
          errors++;
        end
        if (arr_port !== want.port || arr_frame !== want.record[255:250]
            || arr_rtag !== want.record[249] || arr_seq !== want.record[248:233]) begin
          $error("key of cycle %0d: metadata %0d %0d %0b %h, expected %0d %0d %0b %h", want.take_cycle,
                 arr_port, arr_frame, arr_rtag, arr_seq,
                 want.port, want.record[255:250], want.record[249], want.record[248:233]);
          errors++;
        end
        hits += want.hit;
      end
    end

    if (valid !== model_valid || recover !== model_recover) begin
      $error("valid or recover flags differ from the model in cycle %0d: %h %h", cycle, valid ^ model_valid, recover ^ model_recover);
      errors++;
    end

    // this cycle's writes reach the model for the next cycle
    for (int profile = 0; profile < P; profile++) begin
      if (mask_we[profile]) begin
        model_mask[profile] = mask_data;
      end
    end
    if (flag_we) begin
      model_valid[flag_index] = flag_valid;
      model_recover[flag_index] = flag_recover;
    end
    if (tab_gnt) begin
      model_table[tab_index] = tab_data;
      last_gnt = cycle;
    end
  end

  bit last_hit_was_hit = 1'b0;
  always @(negedge clk) begin
    #0.6;
    if (arr_valid) last_hit_was_hit = arr_hit;
  end

  // STIMULUS TASKS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic write_mask(int profile, logic [255:0] value);
    next_cycle();
    mask_we = '0;
    mask_we[profile] = 1'b1;
    mask_data = value;
    next_cycle();
    mask_we = '0;
    mask_data = {8{$urandom}};
  endtask

  task automatic write_flags(logic [7:0] index, bit valid_bit, bit recover_bit);
    next_cycle();
    flag_we = 1'b1;
    flag_index = index;
    flag_valid = valid_bit;
    flag_recover = recover_bit;
    next_cycle();
    flag_we = 1'b0;
    flag_index = 8'($urandom);
  endtask

  // Holds tab_req until the grant, as the configuration unit does.
`ifdef RESTART_OWED
  // The wait is counted from the last cycle with restart_owed high.
`endif
  task automatic write_table(logic [7:0] index, logic [255:0] entry);
    int wait_cycles;
    next_cycle();
    tab_req = 1'b1;
    tab_index = index;
    tab_data = entry;
    tab_req_cycle = cycle;
`ifdef RESTART_OWED
    wait_cycles = 0;
`endif
    do begin
      #1;
`ifndef RESTART_OWED
      wait_cycles = cycle - tab_req_cycle;
`endif
      if (tab_gnt) break;
`ifdef RESTART_OWED
      wait_cycles = restart_owed ? 0 : wait_cycles + 1;
`endif
      next_cycle();
    end while (1);
    tab_waits++;
    if (wait_cycles > tab_wait_max) tab_wait_max = wait_cycles;
    if (wait_cycles > CANDIDATES) begin
      $error("table write waited %0d cycles", wait_cycles);
      errors++;
    end
    next_cycle();
    tab_req = 1'b0;
    tab_data = {8{$urandom}};
  endtask

  // The steps of an install: flags clear, drain, table write, flags set.
  task automatic install(logic [7:0] index, logic [255:0] key, int profile, logic [3:0] settings);
    logic [255:0] entry;
    entry = key;
    entry[255:233] = '0;
    entry[235:233] = 3'(profile);
    entry[239:236] = settings;
    write_flags(index, 1'b0, 1'b0);
    repeat (DRAIN_CYCLES) next_cycle();
    write_table(index, entry);
    write_flags(index, 1'b1, settings[0]);
  endtask

  // One draw per word, because a replicated draw gives keys whose hashes collide
  function automatic logic [255:0] random_record();
    logic [255:0] record;
    for (int i = 0; i < 8; i++) record[32*i +: 32] = $urandom;
    return record;
  endfunction

  task automatic send(logic [255:0] record);
    key_queue.push_back(record);
    port_queue.push_back(2'($urandom));
  endtask

  task automatic drain();
    while (key_queue.size() > 0 || flight.size() > 0 || expected.size() > 0) next_cycle();
    repeat (4) next_cycle();
  endtask

  // Index of candidate cand of a record under the current masks.
  function automatic logic [7:0] candidate_index(logic [255:0] record, int cand);
    return ref_hash(masked_key(record, cand / 2), cand % 2 == 1);
  endfunction

  // Sends one key and moves its candidate's valid bit relative to the read.
  task automatic valid_edge(logic [255:0] record, int cand, bit set_bit, int lead, bit want_hit);
    int start;
    logic [7:0] index = candidate_index(record, cand);
    int count_before = checked;
    hold_keys = 1'b0;
    send(record);
    while (key_queue.size() > 0) next_cycle();
    start = last_take;
    // flag_we in cycle start + cand + 1 - lead reaches the register in the issue cycle when lead = 1
    while (cycle < start + cand + 1 - lead) next_cycle();
    flag_we = 1'b1;
    flag_index = index;
    flag_valid = set_bit;
    flag_recover = 1'b0;
    next_cycle();
    flag_we = 1'b0;
    drain();
    if (checked != count_before + 1) begin
      $error("valid-edge key not reported");
      errors++;
    end
    if (want_hit != last_hit_was_hit) begin
      $error("valid-edge case cand %0d set %0b lead %0d: hit %0b, expected %0b", cand, set_bit, lead,
             last_hit_was_hit, want_hit);
      errors++;
    end
  endtask

  // TESTS

  logic [255:0] pool [16];
  logic [255:0] base_mask [P];

  // The directed cases expect each of their candidates at its own index.
  function automatic bit index_shared(int record_number);
    for (int cand = 0; cand < CANDIDATES; cand++) begin
      for (int other = 0; other <= record_number; other++) begin
        for (int other_cand = 0; other_cand < CANDIDATES; other_cand++) begin
          if ((other != record_number || other_cand != cand)
              && candidate_index(pool[record_number], cand) == candidate_index(pool[other], other_cand)) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  initial begin
    model_valid = '0;
    model_recover = '0;
    for (int profile = 0; profile < P; profile++) model_mask[profile] = '0;
    for (int index = 0; index < 256; index++) begin
      for (int i = 0; i < 4; i++) table_mem[i][index] = 64'($urandom) << 32 | 64'($urandom);
    end
    for (int index = 0; index < 256; index++) model_table[index] = {table_mem[3][index], table_mem[2][index], table_mem[1][index], table_mem[0][index]};

    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // masks: addresses, addresses and VIDs, IPv4 five-tuple, every key bit
    base_mask[0] = {{208{1'b0}}, {48{1'b1}}};
    base_mask[1] = {{136{1'b0}}, {24{1'b1}}, {96{1'b1}}};
    base_mask[2] = {{23{1'b1}}, {110{1'b1}}, {123{1'b0}}};
    base_mask[3] = '1;
    for (int profile = 0; profile < P; profile++) write_mask(profile, base_mask[profile % 4]);

    for (int i = 0; i < 16; i++) begin
      do pool[i] = random_record(); while (i < 7 && index_shared(i));
    end

    // directed: hash A hit, hash B hit, a later profile, a miss
    install(candidate_index(pool[0], 0), masked_key(pool[0], 0), 0, 4'b0101);
    install(candidate_index(pool[1], 1), masked_key(pool[1], 0), 0, 4'b1110);
    install(candidate_index(pool[2], 4), masked_key(pool[2], 2), 2, 4'b0011);
    send(pool[0]);
    send(pool[1]);
    send(pool[2]);
    send(pool[3]);
    drain();
    if (hits != 3) begin
      $error("directed lookups: %0d hits, expected 3", hits);
      errors++;
    end

    // profile mismatch: profile 1 key bits stored under profile field 3
    install(candidate_index(pool[4], 2), masked_key(pool[4], 1), 3, 4'b0001);
    begin
      automatic int count_before = hits;
      send(pool[4]);
      drain();
      if (hits != count_before) begin
        $error("an entry of another profile hit");
        errors++;
      end
    end

    // first hit wins: profile 3 hash A and profile 1 hash B both match
    install(candidate_index(pool[5], 6), masked_key(pool[5], 3), 3, 4'b0010);
    install(candidate_index(pool[5], 3), masked_key(pool[5], 1), 1, 4'b0100);
    send(pool[5]);
    drain();
    if (!last_hit_was_hit || arr_handle != candidate_index(pool[5], 3)) begin
      $error("first-hit case: handle %0d, expected %0d", arr_handle, candidate_index(pool[5], 3));
      errors++;
    end

    // the valid bit is sampled in the cycle that issues the read
    install(candidate_index(pool[6], 2), masked_key(pool[6], 1), 1, 4'b0001);
    valid_edge(pool[6], 2, 1'b0, 1, 1'b0);
    install(candidate_index(pool[6], 2), masked_key(pool[6], 1), 1, 4'b0001);
    valid_edge(pool[6], 2, 1'b0, 0, 1'b1);
    valid_edge(pool[6], 2, 1'b1, 1, 1'b1);
    write_flags(candidate_index(pool[6], 2), 1'b0, 1'b0);
    valid_edge(pool[6], 2, 1'b1, 0, 1'b0);

`ifdef RESTART_OWED
    // a table write waits while a restart key is owed
    begin
      automatic int gnt_cycle = -1;
      automatic int fall_cycle;
      automatic int takes_before = takes;
      restart_owed = 1'b1;
      for (int n = 0; n < 4; n++) send(pool[8 + n]);
      next_cycle();
      tab_req = 1'b1;
      tab_index = 8'd200;
      tab_data = {8{$urandom}};
      repeat (4 * CANDIDATES) begin
        next_cycle();
        #1;
        if (tab_gnt) begin
          $error("table write granted in cycle %0d with restart_owed high", cycle);
          errors++;
        end
      end
      if (takes - takes_before != 4) begin
        $error("%0d keys taken past a held table write, expected 4", takes - takes_before);
        errors++;
      end
      next_cycle();
      restart_owed = 1'b0;
      fall_cycle = cycle;
      do begin
        next_cycle();
        #1;
        if (tab_gnt) gnt_cycle = cycle;
      end while (gnt_cycle < 0 && cycle < fall_cycle + 3 * CANDIDATES);
      if (gnt_cycle < 0 || gnt_cycle - fall_cycle > CANDIDATES + 1) begin
        $error("table write not granted within %0d cycles of restart_owed falling", CANDIDATES + 1);
        errors++;
      end
      $display("ident_tb: restart_owed held a table write, granted %0d cycles after it fell",
               gnt_cycle - fall_cycle);
      next_cycle();
      tab_req = 1'b0;
      drain();
    end
`endif

    // back-to-back keys with table writes and flag changes under way
    fork
`ifdef RESTART_OWED
      begin
        for (int n = 0; n < 40; n++) begin
          repeat ($urandom % 40) next_cycle();
          restart_owed = 1'b1;
          repeat (1 + $urandom % (3 * CANDIDATES)) next_cycle();
          restart_owed = 1'b0;
        end
      end
`endif
      begin
        for (int n = 0; n < 300; n++) begin
          send(($urandom % 3 == 0) ? random_record() : pool[$urandom % 16]);
        end
      end
      begin
        for (int n = 0; n < 24; n++) begin
          automatic int record_number = $urandom % 16;
          automatic int profile = $urandom % P;
          automatic int cand = 2 * profile + $urandom % 2;
          install(candidate_index(pool[record_number], cand), masked_key(pool[record_number], profile),
                  profile, 4'($urandom));
          repeat ($urandom % 20) next_cycle();
          if ($urandom % 4 == 0) write_flags(8'($urandom), 1'b0, 1'b0);
        end
      end
    join
    drain();

    // gaps between keys
    for (int n = 0; n < 60; n++) begin
      send(pool[$urandom % 16]);
      hold_keys = 1'b1;
      repeat ($urandom % 12) next_cycle();
      hold_keys = 1'b0;
      next_cycle();
    end
    drain();

`ifdef RESTART_OWED
    if (owed_waits == 0 || owed_takes == 0) begin
      $error("no table write was held by restart_owed past a key");
      errors++;
    end
    $display("ident_tb: %0d cycles of a table write held by restart_owed, %0d keys taken past it",
             owed_cycles, owed_takes);
`endif
    if (spacing_checked == 0) begin
      $error("no back-to-back keys were seen");
      errors++;
    end
    $display("ident_tb: %0d keys, %0d results checked, %0d hits, %0d table writes (longest wait %0d cycles)",
             takes, checked, hits, tab_waits, tab_wait_max);
    if (errors == 0 && checked == takes && checked > 0) begin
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
