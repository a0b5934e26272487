// Unit testbench of table placement on the 512-stream part: structured sets of 512 keys in their candidates.
module ident_place_tb;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam int KEYS = 512;
  localparam int CANDIDATES = 2 * P;
  localparam real HALF_NS = 3.5715;

  typedef logic [8:0] handle_t;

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
  handle_t             flag_index = '0;
  logic                flag_valid = 1'b0;
  logic                flag_recover = 1'b0;
  logic [HANDLES-1:0]  valid;
  logic [HANDLES-1:0]  recover;
  logic                tab_req = 1'b0;
  handle_t             tab_index = '0;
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
  handle_t             arr_handle;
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

  // KEY RECORD FIELDS

  localparam int DA_LSB = 0;
  localparam int SA_LSB = 48;
  localparam int OUTER_VID_LSB = 96;
  localparam int TAG_COUNT_LSB = 120;
  localparam int IPV4_LSB = 122;
  localparam int IP_SRC_LSB = 123;
  localparam int IP_DST_LSB = 155;
  localparam int PROTOCOL_LSB = 193;
  localparam int L4_SRC_LSB = 201;
  localparam int L4_DST_LSB = 217;

  function automatic logic [255:0] with_field(logic [255:0] record, int lsb, int width, logic [63:0] value);
    for (int i = 0; i < width; i++) record[lsb + i] = value[i];
    return record;
  endfunction

  function automatic logic [255:0] field_mask(int lsb, int width);
    return with_field('0, lsb, width, '1);
  endfunction

  // One VLAN-tagged IPv4 UDP frame, metadata random
  function automatic logic [255:0] base_record();
    logic [255:0] record;
    record = '0;
    record[255:233] = 23'($urandom);
    record = with_field(record, DA_LSB, 48, 64'h0200_0000_0010);
    record = with_field(record, SA_LSB, 48, 64'h0200_0000_aa01);
    record = with_field(record, OUTER_VID_LSB, 12, 64'd100);
    record = with_field(record, TAG_COUNT_LSB, 2, 64'd1);
    record = with_field(record, IPV4_LSB, 1, 64'd1);
    record = with_field(record, IP_SRC_LSB, 32, 64'h0a01_0101);
    record = with_field(record, IP_DST_LSB, 32, 64'h0a01_0207);
    record = with_field(record, PROTOCOL_LSB, 8, 64'd17);
    record = with_field(record, L4_SRC_LSB, 16, 64'd4000);
    record = with_field(record, L4_DST_LSB, 16, 64'd6000);
    return record;
  endfunction

  // STRUCTURED SETS
  // Keys of a set differ only in one field, which takes 512 consecutive
  // values from its base. A base that is a multiple of 512 makes the keys
  // differ in nine consecutive bits only.

  typedef struct {
    string        name;
    int           lsb;
    int           width;
    logic [63:0]  base;
    logic [255:0] mask;
  } key_set_t;

  key_set_t sets [4];

  function automatic void make_sets();
    logic [255:0] addresses_vid;
    logic [255:0] five_tuple;
    addresses_vid = field_mask(DA_LSB, 48) | field_mask(SA_LSB, 48)
                                          | field_mask(OUTER_VID_LSB, 12) | field_mask(TAG_COUNT_LSB, 2);
    five_tuple = field_mask(IPV4_LSB, 1) | field_mask(IP_SRC_LSB, 32)
                                       | field_mask(IP_DST_LSB, 32) | field_mask(PROTOCOL_LSB, 8)
                                       | field_mask(L4_SRC_LSB, 16) | field_mask(L4_DST_LSB, 16);
    sets[0] = '{name: "outer VLAN ID 512 + i", lsb: OUTER_VID_LSB, width: 12, base: 64'd512, mask: addresses_vid};
    sets[1] = '{name: "DA 02:00:00:00:02:00 + i", lsb: DA_LSB, width: 48, base: 64'h0200_0000_0200,
                mask: field_mask(DA_LSB, 48) | field_mask(OUTER_VID_LSB, 12)};
    sets[2] = '{name: "IPv4 destination 10.1.2.0 + i", lsb: IP_DST_LSB, width: 32, base: 64'h0a01_0200,
                mask: five_tuple};
    sets[3] = '{name: "L4 destination port 5000 + i", lsb: L4_DST_LSB, width: 16, base: 64'd5000,
                mask: five_tuple};
  endfunction

  // KEY SOURCE

  int cycle = 0;
  int errors = 0;
  int takes = 0;
  int key_number [$];           // per key taken, its place in the set
  logic [255:0] key_queue [$];
  int number_queue [$];

  always @(negedge clk) begin
    cycle++;
    if (key_queue.size() > 0) begin
      key_valid = 1'b1;
      key_data = key_queue[0];
      key_port = 2'($urandom);
    end else begin
      key_valid = 1'b0;
      key_data = {8{$urandom}};
    end
    #0.5;
    if (key_take) begin
      for (int cand = 0; cand < CANDIDATES; cand++) key_number.push_back(number_queue[0]);
      void'(key_queue.pop_front());
      void'(number_queue.pop_front());
      takes++;
    end
  end

  // CANDIDATE ADDRESSES
  // Reads come eight a key in the released order, so the first two of each
  // key are profile 0's hash A and hash B.

  handle_t candidate [KEYS][2];
  int      reads = 0;
  int      read_in_key = 0;

  always @(posedge clk) begin
    if (rst_n && stab_men[0] && stab_ren[0] && !stab_wen[0]) begin
      if (key_number.size() == 0) begin
        $error("read of %0d in cycle %0d without a key", stab_addr[0], cycle);
        errors++;
      end else begin
        automatic int number = key_number.pop_front();
        if (read_in_key < 2) candidate[number][read_in_key] = stab_addr[0];
        read_in_key = (read_in_key + 1) % CANDIDATES;
        reads++;
      end
    end
  end

  // LOOKUP RESULTS

  bit      checking = 1'b0;
  handle_t expected_handle [$];
  int      results = 0;
  int      hits = 0;

  always @(negedge clk) begin
    if (rst_n && arr_valid) begin
      results++;
      if (checking) begin
        if (expected_handle.size() == 0) begin
          $error("lookup result without a placed key in cycle %0d", cycle);
          errors++;
        end else begin
          automatic handle_t want = expected_handle.pop_front();
          if (arr_hit !== 1'b1 || arr_handle !== want) begin
            $error("placed key: hit %b handle %0d, expected a hit at %0d", arr_hit, arr_handle, want);
            errors++;
          end else begin
            hits++;
          end
        end
      end
    end
  end

  // STIMULUS TASKS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic drain();
    while (key_queue.size() > 0 || key_number.size() > 0 || expected_handle.size() > 0) next_cycle();
    repeat (12) next_cycle();
  endtask

  task automatic write_mask(int profile, logic [255:0] value);
    mask_we = '0;
    mask_we[profile] = 1'b1;
    mask_data = value;
    next_cycle();
    mask_we = '0;
    mask_data = {8{$urandom}};
  endtask

  task automatic write_flags(int index, bit valid_bit);
    flag_we = 1'b1;
    flag_index = handle_t'(index);
    flag_valid = valid_bit;
    flag_recover = 1'b0;
    next_cycle();
    flag_we = 1'b0;
    flag_index = handle_t'($urandom);
  endtask

  // Holds tab_req until the grant, as the configuration unit does.
  task automatic write_table(int index, logic [255:0] entry);
    tab_req = 1'b1;
    tab_index = handle_t'(index);
    tab_data = entry;
    do begin
      #1;
      if (tab_gnt) break;
      next_cycle();
    end while (1);
    next_cycle();
    tab_req = 1'b0;
    tab_index = handle_t'($urandom);
    tab_data = {8{$urandom}};
  endtask

  // PLACEMENT
  // A bipartite matching of keys to table entries by augmenting paths, each
  // found breadth first from the key that is placed next.

  int owner [HANDLES];
  int where [KEYS];

  function automatic int place_keys();
    int placed;
    placed = 0;
    foreach (owner[a]) owner[a] = -1;
    foreach (where[k]) where[k] = -1;
    for (int start = 0; start < KEYS; start++) begin
      bit      seen [KEYS];
      int      parent [KEYS];
      int      search [$];
      int      found_key;
      handle_t found_address;
      seen = '{default: 1'b0};
      found_key = -1;
      search.push_back(start);
      seen[start] = 1'b1;
      while (search.size() > 0 && found_key < 0) begin
        automatic int key = search.pop_front();
        for (int cand = 0; cand < 2; cand++) begin
          automatic handle_t address = candidate[key][cand];
          automatic int holder = owner[address];
          if (holder < 0) begin
            found_key = key;
            found_address = address;
            break;
          end
          if (!seen[holder]) begin
            seen[holder] = 1'b1;
            parent[holder] = key;
            search.push_back(holder);
          end
        end
      end
      if (found_key < 0) continue;

      // each key on the path moves over, and its parent takes the entry it left
      forever begin
        automatic int left = where[found_key];
        owner[found_address] = found_key;
        where[found_key] = found_address;
        if (found_key == start) break;
        found_key = parent[found_key];
        found_address = handle_t'(left);
      end
      placed++;
    end
    return placed;
  endfunction

  function automatic int distinct(int cand);
    bit used [HANDLES];
    int count;
    used = '{default: 1'b0};
    count = 0;
    for (int k = 0; k < KEYS; k++) begin
      if (!used[candidate[k][cand]]) count++;
      used[candidate[k][cand]] = 1'b1;
    end
    return count;
  endfunction

  // TESTS

  int sets_placed = 0;

  task automatic run_set(key_set_t key_set);
    logic [255:0] records [KEYS];
    logic [255:0] entry;
    int           placed;
    int           on_hash_a;
    int           on_hash_b;
    int           hits_before;
    int           reads_before;

    for (int k = 0; k < KEYS; k++) begin
      records[k] = with_field(base_record(), key_set.lsb, key_set.width, key_set.base + 64'(k));
      candidate[k][0] = 'x;
      candidate[k][1] = 'x;
    end
    write_mask(0, key_set.mask);

    // candidates from the address pins
    reads_before = reads;
    for (int k = 0; k < KEYS; k++) begin
      key_queue.push_back(records[k]);
      number_queue.push_back(k);
    end
    drain();
    if (reads - reads_before != CANDIDATES * KEYS) begin
      $error("%s: %0d candidate reads for %0d keys", key_set.name, reads - reads_before, KEYS);
      errors++;
    end
    for (int k = 0; k < KEYS; k++) begin
      if ($isunknown({candidate[k][0], candidate[k][1]})) begin
        $error("%s: no candidates seen for key %0d", key_set.name, k);
        errors++;
        return;
      end
    end

    placed = place_keys();
    on_hash_a = distinct(0);
    on_hash_b = distinct(1);
    $display("%s: %0d of %0d keys placed, %0d hash A and %0d hash B values", key_set.name, placed, KEYS, on_hash_a,
             on_hash_b);
    if (placed != KEYS) begin
      $error("%s: only %0d of %0d keys place in their two candidates", key_set.name, placed, KEYS);
      errors++;
    end

    // Keys that differ in nine consecutive bits take 512 hash A values
    // (Bourree-FRER interface, 512-stream derivative, Hashes), so such a set
    // places in full on hash A alone.
    if (key_set.base % KEYS == 0 && on_hash_a != KEYS) begin
      $error("%s: nine consecutive bits give %0d hash A values, not %0d", key_set.name, on_hash_a, KEYS);
      errors++;
    end

    // the placement installed, every entry of it looked up
    for (int a = 0; a < HANDLES; a++) write_flags(a, 1'b0);
    for (int a = 0; a < HANDLES; a++) begin
      if (owner[a] < 0) continue;
      entry = records[owner[a]] & key_set.mask;
      entry[255:233] = '0;
      write_table(a, entry);
      write_flags(a, 1'b1);
    end
    hits_before = hits;
    checking = 1'b1;
    for (int k = 0; k < KEYS; k++) begin
      if (where[k] < 0) continue;
      key_queue.push_back(records[k]);
      number_queue.push_back(k);
      expected_handle.push_back(handle_t'(where[k]));
    end
    drain();
    checking = 1'b0;
    if (hits - hits_before != placed) begin
      $error("%s: %0d of %0d placed keys hit their entry", key_set.name, hits - hits_before, placed);
      errors++;
    end
    sets_placed += placed == KEYS;
  endtask

  initial begin
    if (frer_pkg::STREAMS != HANDLES) begin
      $display("BENCH FAIL: frer_pkg::STREAMS is %0d, not %0d", frer_pkg::STREAMS, HANDLES);
      $fatal(1);
    end
    make_sets();
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (2) next_cycle();

    foreach (sets[n]) run_set(sets[n]);

    $display("ident_place_tb: %0d of %0d sets placed in full, %0d keys, %0d candidate reads, %0d placed keys hit",
             sets_placed, $size(sets), takes, reads, hits);
    if (errors == 0 && sets_placed == $size(sets)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(2 * HALF_NS * 200000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
