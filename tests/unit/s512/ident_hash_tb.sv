// Unit testbench of the 9-bit hashes and candidate addresses of ident on the 512-stream part.
module ident_hash_tb;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam int CANDIDATES = 2 * P;
  localparam real HALF_NS = 3.5715;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DUT

  logic                key_valid = 1'b0;
  logic [255:0]        key_data = '0;
  logic [1:0]          key_port = '0;
  logic                key_take;
  logic                dsc_reserve;
  logic [P-1:0]        mask_we = '0;
  logic [255:0]        mask_data = '0;
  logic                flag_we = 1'b0;
  logic [8:0]          flag_index = '0;
  logic                flag_valid = 1'b0;
  logic                flag_recover = 1'b0;
  logic [HANDLES-1:0]  valid;
  logic [HANDLES-1:0]  recover;
  logic                tab_req = 1'b0;
  logic [8:0]          tab_index = '0;
  logic [255:0]        tab_data = '0;
  logic                tab_gnt;
  logic [3:0]          stab_men;
  logic [3:0]          stab_wen;
  logic [3:0]          stab_ren;
  logic [3:0][8:0]     stab_addr;
  logic [3:0][63:0]    stab_din;
  logic [3:0][63:0]    stab_dout;
  logic                arr_valid;
  logic                arr_hit;
  logic [8:0]          arr_handle;
  logic [1:0]          arr_port;
  logic [5:0]          arr_frame;
  logic                arr_rtag;
  logic [15:0]         arr_seq;
  logic                arr_recover;
  logic                arr_generate;
  logic [1:0]          arr_tag_op;

  ident dut (
    .clk, .rst_n, .scan_en(1'b0),
    .key_valid, .key_data, .key_port, .restart_owed(1'b0), .key_take, .dsc_reserve,
    .mask_we, .mask_data,
    .flag_we, .flag_index, .flag_valid, .flag_recover, .valid, .recover,
    .tab_req, .tab_index, .tab_data, .tab_gnt,
    .stab_men, .stab_wen, .stab_ren, .stab_addr, .stab_din, .stab_dout,
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op
  );

  // STREAM TABLE MACROS

  logic [63:0] table_mem [4][HANDLES];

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

  // REFERENCE HASHES

  logic [255:0] model_mask [P];
  logic [HANDLES-1:0] model_valid = '0;
  logic [255:0] model_table [HANDLES];

  function automatic logic [8:0] rotate_left(logic [8:0] value, int amount);
    logic [8:0] result;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      result[(bit_index + amount) % 9] = value[bit_index];
    end
    return result;
  endfunction

  function automatic logic [255:0] masked_key(logic [255:0] record, int profile);
    logic [255:0] key;
    key = record & model_mask[profile];
    key[255:233] = '0;
    return key;
  endfunction

  // Hash A folds the key in 9-bit parts, hash B with part i rotated left by i mod 9.
  function automatic logic [8:0] ref_hash(logic [255:0] key, bit second);
    logic [260:0] wide;
    logic [8:0]   fold;
    wide = 261'(key);
    fold = '0;
    for (int i = 0; i < 29; i++) begin
      fold ^= second ? rotate_left(wide[9*i +: 9], i % 9) : wide[9*i +: 9];
    end
    return fold;
  endfunction

  function automatic logic [8:0] candidate_index(logic [255:0] record, int cand);
    return ref_hash(masked_key(record, cand / 2), cand % 2 == 1);
  endfunction

  // LOOKUP EXPECTATIONS
  // Masks, flags and the table stay still while lookups are under way, so
  // the whole lookup is predicted when its key is taken.

  typedef struct {
    logic [255:0] record;
    logic [1:0]   port;
    bit           hit;
    logic [8:0]   handle;
  } result_t;

  logic [8:0] address_queue [$];
  int         cand_queue [$];
  result_t    result_queue [$];

  function automatic result_t predict(logic [255:0] record, logic [1:0] port);
    result_t result;
    result = '{record: record, port: port, hit: 1'b0, handle: '0};
    for (int cand = 0; cand < CANDIDATES; cand++) begin
      logic [8:0]   index;
      logic [255:0] key;
      key = masked_key(record, cand / 2);
      index = ref_hash(key, cand % 2 == 1);
      if (model_valid[index] && model_table[index][232:0] == key[232:0]
          && model_table[index][235:233] == 3'(cand / 2)) begin
        result.hit = 1'b1;
        result.handle = index;
        return result;
      end
    end
    return result;
  endfunction

  // KEY SOURCE

  int cycle = 0;
  int errors = 0;
  int takes = 0;
  bit hold_keys = 1'b0;
  logic [255:0] key_queue [$];

  always @(negedge clk) begin
    cycle++;
    if (!hold_keys && key_queue.size() > 0) begin
      key_valid = 1'b1;
      key_data = key_queue[0];
      key_port = 2'($urandom);
    end else begin
      key_valid = 1'b0;
      key_data = {8{$urandom}};
    end
    #0.5;
    if (key_take) begin
      for (int cand = 0; cand < CANDIDATES; cand++) begin
        address_queue.push_back(candidate_index(key_data, cand));
        cand_queue.push_back(cand);
      end
      result_queue.push_back(predict(key_data, key_port));
      void'(key_queue.pop_front());
      takes++;
    end
  end

  // ADDRESS PINS

  int reads = 0;
  int reads_high [2] = '{0, 0};
  int table_writes = 0;
  int writes_this_request = 0;

  always @(posedge clk) begin
    if (rst_n && stab_men[0]) begin
      for (int i = 1; i < 4; i++) begin
        if ({stab_men[i], stab_wen[i], stab_ren[i], stab_addr[i]} !== {stab_men[0], stab_wen[0], stab_ren[0], stab_addr[0]}) begin
          $error("macro %0d pins differ from macro 0 in cycle %0d", i, cycle);
          errors++;
        end
      end
      if (stab_wen[0]) begin
        table_writes++;
        writes_this_request++;
        if (!tab_req || stab_addr[0] !== tab_index || stab_din !== tab_data) begin
          $error("table write at %0d, expected %0d (tab_req %b, data %s)", stab_addr[0], tab_index, tab_req,
                 stab_din === tab_data ? "as sent" : "differs");
          errors++;
        end
      end else if (stab_ren[0]) begin
        if (address_queue.size() == 0) begin
          $error("read of %0d in cycle %0d without a key", stab_addr[0], cycle);
          errors++;
        end else begin
          automatic logic [8:0] want = address_queue.pop_front();
          automatic int cand = cand_queue.pop_front();
          reads++;
          if (want[8]) reads_high[cand % 2]++;
          if (stab_addr[0] !== want) begin
            $error("candidate %0d read at %0d, expected %0d (hash %s of profile %0d)", cand, stab_addr[0], want,
                   cand % 2 ? "B" : "A", cand / 2);
            errors++;
          end
        end
      end
    end
  end

  // RESULTS

  int results = 0;
  int hits = 0;
  int hits_high = 0;

  always @(negedge clk) begin
    if (rst_n && arr_valid) begin
      if (result_queue.size() == 0) begin
        $error("arr_valid without a key in cycle %0d", cycle);
        errors++;
      end else begin
        automatic result_t want = result_queue.pop_front();
        automatic logic [255:0] entry = model_table[want.handle];
        results++;
        if (arr_hit !== want.hit || arr_handle !== want.handle) begin
          $error("lookup: hit %b handle %0d, expected hit %b handle %0d", arr_hit, arr_handle, want.hit, want.handle);
          errors++;
        end else if (want.hit && {arr_tag_op, arr_generate, arr_recover} !== entry[239:236]) begin
          $error("lookup at %0d: settings %b, expected %b", want.handle, {arr_tag_op, arr_generate, arr_recover},
                 entry[239:236]);
          errors++;
        end
        if (arr_port !== want.port || {arr_frame, arr_rtag, arr_seq} !== want.record[255:233]) begin
          $error("lookup: metadata differs");
          errors++;
        end
        hits += want.hit;
        hits_high += want.hit && want.handle[8];
      end
    end
  end

  // STIMULUS TASKS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic drain();
    while (key_queue.size() > 0 || result_queue.size() > 0) next_cycle();
    repeat (4) next_cycle();
  endtask

  task automatic write_mask(int profile, logic [255:0] value);
    mask_we = '0;
    mask_we[profile] = 1'b1;
    mask_data = value;
    next_cycle();
    mask_we = '0;
    mask_data = {8{$urandom}};
    model_mask[profile] = value;
  endtask

  task automatic write_flags(int index, bit valid_bit, bit recover_bit);
    flag_we = 1'b1;
    flag_index = 9'(index);
    flag_valid = valid_bit;
    flag_recover = recover_bit;
    next_cycle();
    flag_we = 1'b0;
    flag_index = 9'($urandom);
    model_valid[index] = valid_bit;
  endtask

  // Holds tab_req until the grant, as the configuration unit does.
  task automatic write_table(int index, logic [255:0] entry);
    tab_req = 1'b1;
    tab_index = 9'(index);
    tab_data = entry;
    writes_this_request = 0;
    do begin
      #1;
      if (tab_gnt) break;
      next_cycle();
    end while (1);
    next_cycle();
    tab_req = 1'b0;
    tab_index = 9'($urandom);
    tab_data = {8{$urandom}};
    if (writes_this_request != 1) begin
      $error("table write to %0d: %0d writes on the pins", index, writes_this_request);
      errors++;
    end
    model_table[index] = entry;
  endtask

  task automatic install(int index, logic [255:0] record, int profile, logic [3:0] settings);
    logic [255:0] entry;
    entry = masked_key(record, profile);
    entry[255:233] = '0;
    entry[235:233] = 3'(profile);
    entry[239:236] = settings;
    write_flags(index, 1'b0, 1'b0);
    write_table(index, entry);
    write_flags(index, 1'b1, settings[0]);
  endtask

  function automatic logic [255:0] random_record();
    logic [255:0] record;
    for (int i = 0; i < 8; i++) record[32*i +: 32] = $urandom;
    return record;
  endfunction

  function automatic bit candidates_at(logic [255:0] record, int index);
    for (int cand = 0; cand < CANDIDATES; cand++) begin
      if (candidate_index(record, cand) == index) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A record whose candidate cand is index and no other candidate is index or its alias.
  function automatic logic [255:0] record_for(int index, int cand);
    logic [255:0] record;
    forever begin
      record = random_record();
      if (candidate_index(record, cand) != index) continue;
      if (candidates_at(record, index ^ 256)) continue;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != cand && candidate_index(record, other) == index) record = '0;
      end
      if (record != '0) return record;
    end
  endfunction

  task automatic lookup(string step, logic [255:0] record, bit want_hit, int want_handle = 0);
    int hits_before;
    hits_before = hits;
    key_queue.push_back(record);
    drain();
    if ((hits != hits_before) != want_hit || (want_hit && arr_handle !== 9'(want_handle))) begin
      $error("%s: hit %b handle %0d, expected hit %b handle %0d", step, hits != hits_before, arr_handle, want_hit,
             want_handle);
      errors++;
    end
  endtask

  // TESTS

  int boundary [4] = '{0, 255, 256, 511};

  initial begin
    logic [255:0] base_mask [P];
    logic [255:0] pool [16];
    if (frer_pkg::STREAMS != HANDLES) begin
      $display("BENCH FAIL: frer_pkg::STREAMS is %0d, not %0d", frer_pkg::STREAMS, HANDLES);
      $fatal(1);
    end
    for (int index = 0; index < HANDLES; index++) begin
      for (int i = 0; i < 4; i++) table_mem[i][index] = {$urandom, $urandom};
      model_table[index] = {table_mem[3][index], table_mem[2][index], table_mem[1][index], table_mem[0][index]};
    end
    for (int profile = 0; profile < P; profile++) model_mask[profile] = '0;

    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // masks: addresses, addresses and VIDs, IPv4 five-tuple with metadata, every bit
    base_mask[0] = {{208{1'b0}}, {48{1'b1}}};
    base_mask[1] = {{136{1'b0}}, {120{1'b1}}};
    base_mask[2] = {{133{1'b1}}, {123{1'b0}}};
    base_mask[3] = '1;
    for (int profile = 0; profile < P; profile++) write_mask(profile, base_mask[profile]);

    // every record bit alone, metadata bits included
    for (int bit_index = 0; bit_index < 256; bit_index++) begin
      key_queue.push_back(256'd1 << bit_index);
    end
    drain();

    // random records, back to back and with gaps
    for (int n = 0; n < 400; n++) key_queue.push_back(random_record());
    drain();
    for (int n = 0; n < 100; n++) begin
      key_queue.push_back(random_record());
      hold_keys = 1'b1;
      repeat ($urandom_range(10)) next_cycle();
      hold_keys = 1'b0;
      next_cycle();
    end
    drain();

    // boundary handles: the entry at the alias 256 away misses, at the handle hits
    foreach (boundary[n]) begin
      for (int cand = n % 2; cand < CANDIDATES; cand += 3) begin
        automatic int handle = boundary[n];
        automatic logic [255:0] record = record_for(handle, cand);
        install(handle ^ 256, record, cand / 2, 4'($urandom));
        lookup($sformatf("handle %0d alias, candidate %0d", handle, cand), record, 1'b0);
        install(handle, record, cand / 2, 4'($urandom));
        lookup($sformatf("handle %0d, candidate %0d", handle, cand), record, 1'b1, handle);
        write_flags(handle, 1'b0, 1'b0);
        lookup($sformatf("handle %0d cleared, candidate %0d", handle, cand), record, 1'b0);
        write_flags(handle ^ 256, 1'b0, 1'b0);
      end
    end

    // installs across the table, then a mix of keys
    for (int i = 0; i < 16; i++) pool[i] = random_record();
    for (int n = 0; n < 32; n++) begin
      automatic int record_number = $urandom_range(15);
      automatic int cand = $urandom_range(CANDIDATES - 1);
      install(candidate_index(pool[record_number], cand), pool[record_number], cand / 2, 4'($urandom));
    end
    for (int n = 0; n < 300; n++) begin
      key_queue.push_back(($urandom_range(3) == 0) ? random_record() : pool[$urandom_range(15)]);
    end
    drain();

    // a random mask on every profile
    for (int profile = 0; profile < P; profile++) write_mask(profile, random_record());
    for (int n = 0; n < 200; n++) begin
      key_queue.push_back(($urandom_range(1) == 0) ? random_record() : pool[$urandom_range(15)]);
    end
    drain();

    if (reads != CANDIDATES * takes || reads_high[0] == 0 || reads_high[1] == 0 || hits_high == 0) begin
      $error("%0d reads for %0d keys, %0d and %0d above handle 255 by hash A and B, %0d hits above it",
             reads, takes, reads_high[0], reads_high[1], hits_high);
      errors++;
    end
    $display("ident_hash_tb: %0d keys, %0d candidate reads (%0d hash A and %0d hash B above handle 255), %0d table writes, %0d hits (%0d above handle 255)",
             takes, reads, reads_high[0], reads_high[1], table_writes, hits, hits_high);
    if (errors == 0 && results == takes && takes > 0) begin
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
