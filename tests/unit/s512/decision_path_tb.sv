// Unit testbench of the decision path on the 512-stream part: cycles from a key's take to its arrival and its descriptor.
module decision_path_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam int CANDIDATES = 2 * P;
  localparam real HALF_NS = 3.5715;

  // The path's figures: a key taken by ident arrives at rmw_engine TAKE_TO_ARRIVAL
  // cycles later, and shows on dsc_valid TAKE_TO_SHOWN cycles after its take when
  // it arrives in a slot cycle, one cycle more when it arrives in the cycle after.
  localparam int TAKE_TO_ARRIVAL = 10;
  localparam int TAKE_TO_SHOWN = 15;
  localparam int SLOT_WAIT = 1;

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
  logic                swp_req = 1'b0;
  handle_t             swp_handle = 9'd500;
  logic                swp_gnt;
  logic                cfg_gnt;
  logic                cfg_rsp_valid;
  logic [63:0]         cfg_rsp_state;
  logic [63:0]         cfg_rsp_counters;
  logic                state_men;
  logic                state_wen;
  logic                state_ren;
  handle_t             state_addr;
  logic [63:0]         state_din;
  logic [63:0]         state_dout;
  logic                count_men;
  logic                count_wen;
  logic                count_ren;
  handle_t             count_addr;
  logic [63:0]         count_din;
  logic [63:0]         count_dout;
  logic                dsc_push;
  dsc_t                dsc_data;
  logic                credit;
  logic                dsc_valid;
  dsc_t                dsc_out;

  ident u_ident (
    .clk, .rst_n, .scan_en(1'b0),
    .key_valid, .key_data, .key_port, .restart_owed(1'b0), .key_take, .dsc_reserve,
    .mask_we, .mask_data,
    .flag_we, .flag_index, .flag_valid, .flag_recover, .valid, .recover,
    .tab_req, .tab_index, .tab_data, .tab_gnt,
    .stab_men, .stab_wen, .stab_ren, .stab_addr, .stab_din, .stab_dout,
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op
  );

  rmw_engine u_rmw (
    .clk, .rst_n, .scan_en(1'b0),
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op,
    .swp_req, .swp_handle, .swp_recover(1'b0), .swp_gnt,
    .cfg_req(1'b0), .cfg_op(2'd0), .cfg_handle('0), .cfg_state('0), .cfg_counters('0), .cfg_gnt,
    .cfg_rsp_valid, .cfg_rsp_state, .cfg_rsp_counters,
    .history_length(5'd16), .reset_ticks(8'd0), .take_no_sequence(1'b0),
    .state_men, .state_wen, .state_ren, .state_addr, .state_din, .state_dout,
    .count_men, .count_wen, .count_ren, .count_addr, .count_din, .count_dout,
    .dsc_push, .dsc_data
  );

  dsc_queue u_queue (
    .clk, .rst_n, .scan_en(1'b0),
    .reserve(dsc_reserve), .credit, .push(dsc_push), .push_data(dsc_data),
    .dsc_valid, .dsc_ready(1'b1), .dsc_out
  );

  // MACRO MODELS
  // DOUT is scrambled on every edge without a read, so a capture taken at the
  // wrong edge shows.

  logic [63:0] table_mem [4][HANDLES];
  logic [63:0] state_mem [HANDLES];
  logic [63:0] count_mem [HANDLES];

  int errors = 0;

  for (genvar i = 0; i < 4; i++) begin : g_stab
    always @(posedge clk) begin
      if (stab_men[i] && stab_wen[i]) begin
        table_mem[i][stab_addr[i]] <= stab_din[i];
      end
      stab_dout[i] <= (stab_men[i] && stab_ren[i]) ? table_mem[i][stab_addr[i]] : {$urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    if (state_men && state_wen && state_ren) begin
      $error("state macro read and written at once");
      errors++;
    end
    if (state_men && state_wen) begin
      state_mem[state_addr] <= state_din;
    end
    state_dout <= (state_men && state_ren) ? state_mem[state_addr] : {$urandom, $urandom};
    if (count_men && count_wen) begin
      count_mem[count_addr] <= count_din;
    end
    count_dout <= (count_men && count_ren) ? count_mem[count_addr] : {$urandom, $urandom};
  end

  // REFERENCE

  logic [255:0] model_mask [P];
  logic [HANDLES-1:0] model_valid = '0;
  logic [239:0] model_table [HANDLES];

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

  function automatic handle_t candidate_index(logic [255:0] record, int cand);
    logic [260:0] wide;
    handle_t      fold;
    wide = 261'(masked_key(record, cand / 2));
    fold = '0;
    for (int i = 0; i < 29; i++) begin
      fold ^= (cand % 2 == 1) ? rotate_left(wide[9*i +: 9], i % 9) : wide[9*i +: 9];
    end
    return fold;
  endfunction

  typedef struct {
    logic [255:0] record;
    logic [1:0]   port;
    bit           hit;
    handle_t      handle;
    logic [3:0]   settings;      // tag_op, generate, recover
    bit           pass;
    int           take;
  } lookup_t;

  function automatic lookup_t predict(logic [255:0] record, logic [1:0] port);
    lookup_t result;
    result = '{record: record, port: port, hit: 1'b0, handle: '0, settings: '0, pass: 1'b1, take: 0};
    for (int cand = 0; cand < CANDIDATES; cand++) begin
      handle_t      index;
      logic [255:0] key;
      key = masked_key(record, cand / 2);
      index = candidate_index(record, cand);
      if (model_valid[index] && model_table[index][232:0] == key[232:0]
          && model_table[index][235:233] == 3'(cand / 2)) begin
        result.hit = 1'b1;
        result.handle = index;
        result.settings = model_table[index][239:236];
        return result;
      end
    end
    return result;
  endfunction

  // CYCLES

  int cycle = 0;

  always @(posedge clk) cycle++;

  lookup_t taken [$];
  lookup_t arrived [$];
  bit   pass_plan [$];           // expected pass of each key in take order

  int take_to_arrival_min = 1000;
  int take_to_arrival_max = -1;
  int take_to_shown_min = 1000;
  int take_to_shown_max = -1;
  int shown = 0;
  int seen_shown [2] = '{0, 0};

  // Everything is sampled at the falling edge, where the registers and the
  // unregistered arrival fields have settled.
  always @(negedge clk) begin
    #0.5;
    if (rst_n && key_take) begin
      automatic lookup_t key = predict(key_data, key_port);
      key.take = cycle;
      key.pass = pass_plan.size() > 0 ? pass_plan.pop_front() : 1'b1;
      taken.push_back(key);
    end
    if (rst_n && arr_valid) begin
      if (taken.size() == 0) begin
        $error("arr_valid in cycle %0d without a key", cycle);
        errors++;
      end else begin
        automatic lookup_t key = taken.pop_front();
        automatic int cycles = cycle - key.take;
        if (cycles < take_to_arrival_min) take_to_arrival_min = cycles;
        if (cycles > take_to_arrival_max) take_to_arrival_max = cycles;
        if (cycles != TAKE_TO_ARRIVAL) begin
          $error("take to arrival %0d cycles, expected %0d (key taken in cycle %0d)", cycles, TAKE_TO_ARRIVAL, key.take);
          errors++;
        end
        if (arr_hit !== key.hit || arr_handle !== key.handle) begin
          $error("arrival: hit %b handle %0d, expected hit %b handle %0d", arr_hit, arr_handle, key.hit, key.handle);
          errors++;
        end
        arrived.push_back(key);
      end
    end
    if (rst_n && dsc_valid) begin
      if (arrived.size() == 0) begin
        $error("dsc_valid in cycle %0d without an arrival", cycle);
        errors++;
      end else begin
        automatic lookup_t key = arrived.pop_front();
        automatic int cycles = cycle - key.take;
        automatic dsc_t want;
        shown++;
        if (cycles < take_to_shown_min) take_to_shown_min = cycles;
        if (cycles > take_to_shown_max) take_to_shown_max = cycles;
        if (cycles == TAKE_TO_SHOWN) seen_shown[0]++;
        else if (cycles == TAKE_TO_SHOWN + SLOT_WAIT) seen_shown[1]++;
        else begin
          $error("take to dsc_valid %0d cycles, expected %0d or %0d (key taken in cycle %0d)", cycles, TAKE_TO_SHOWN,
                 TAKE_TO_SHOWN + SLOT_WAIT, key.take);
          errors++;
        end
        want.port   = key.port;
        want.frame  = key.record[255:250];
        want.hit    = key.hit;
        want.handle = key.hit ? key.handle : '0;
        want.pass   = !key.hit || key.pass;
        want.tag_op = (key.hit && key.pass) ? key.settings[3:2] : 2'd0;
        want.seq    = key.record[248:233];
        if (dsc_out !== want) begin
          $error("descriptor %p, expected %p", dsc_out, want);
          errors++;
        end
      end
    end
  end

  // SWEEP BEHIND AN ARRIVAL
  // With sweep_behind set, each arrival raises swp_req, which is granted
  // the slot after the arrival's and dropped at that grant.

  bit sweep_behind = 1'b0;
  int sweeps_behind = 0;

  always @(negedge clk) begin
    if (sweep_behind && rst_n && arr_valid) swp_req = 1'b1;
  end

  always @(posedge clk) begin
    if (sweep_behind && swp_req && swp_gnt) begin
      sweeps_behind++;
      swp_req <= 1'b0;
    end
  end

  // STIMULUS TASKS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic drain();
    while (taken.size() > 0 || arrived.size() > 0) next_cycle();
    idle(4);
  endtask

  task automatic write_mask(int profile, logic [255:0] value);
    mask_we = '0;
    mask_we[profile] = 1'b1;
    mask_data = value;
    next_cycle();
    mask_we = '0;
    model_mask[profile] = value;
  endtask

  task automatic install(handle_t index, logic [255:0] record, int profile, logic [3:0] settings);
    logic [255:0] entry;
    entry = masked_key(record, profile);
    entry[235:233] = 3'(profile);
    entry[239:236] = settings;
    tab_req = 1'b1;
    tab_index = index;
    tab_data = entry;
    do begin
      #1;
      if (tab_gnt) break;
      next_cycle();
    end while (1);
    next_cycle();
    tab_req = 1'b0;
    flag_we = 1'b1;
    flag_index = index;
    flag_valid = 1'b1;
    flag_recover = settings[0];
    next_cycle();
    flag_we = 1'b0;
    model_valid[index] = 1'b1;
    model_table[index] = entry[239:0];
  endtask

  // Presents one key until ident takes it.
  task automatic send(logic [255:0] record);
    key_valid = 1'b1;
    key_data = record;
    key_port = 2'($urandom);
    do begin
      #0.6;
      if (key_take) break;
      next_cycle();
    end while (1);
    next_cycle();
    key_valid = 1'b0;
    key_data = {8{$urandom}};
  endtask

  function automatic logic [255:0] random_record();
    return {8{$urandom}};
  endfunction

  function automatic logic [255:0] with_sequence(logic [255:0] record, logic [15:0] sequence_number);
    record[249] = 1'b1;
    record[248:233] = sequence_number;
    return record;
  endfunction

  // SCENARIO

  logic [255:0] pool [16];

  initial begin
    foreach (state_mem[i]) state_mem[i] = 64'd1 << 48;    // TakeAny, as after an install
    foreach (count_mem[i]) count_mem[i] = '0;
    if (frer_pkg::STREAMS != HANDLES) begin
      $display("BENCH FAIL: frer_pkg::STREAMS is %0d, not %0d", frer_pkg::STREAMS, HANDLES);
      $fatal(1);
    end
    idle(3);
    rst_n = 1'b1;
    idle(2);

    write_mask(0, '1);
    write_mask(1, {{128{1'b0}}, {128{1'b1}}});
    write_mask(2, {{200{1'b0}}, {56{1'b1}}});
    write_mask(3, random_record());

    // one entry per pool record at a random candidate, none recovering or generating
    for (int n = 0; n < 16; n++) begin
      automatic int cand = $urandom_range(CANDIDATES - 1);
      pool[n] = random_record();
      install(candidate_index(pool[n], cand), pool[n], cand / 2, {2'($urandom), 2'b00});
    end

    // lone keys, 12 to 31 idle cycles after the last descriptor, so that
    // both slot phases occur
    for (int n = 0; n < 48; n++) begin
      send((n % 3 == 2) ? random_record() : pool[$urandom_range(15)]);
      drain();
      idle($urandom_range(8, 27));
    end

    // the sweep requests every shared slot: arrivals keep their cycles
    swp_req = 1'b1;
    for (int n = 0; n < 16; n++) begin
      send(pool[$urandom_range(15)]);
      drain();
      idle($urandom_range(8, 27));
    end
    swp_req = 1'b0;

    // a burst of three keys, taken 2P cycles apart
    for (int n = 0; n < 3; n++) send(pool[n]);
    drain();

    // the same recovering stream in consecutive decisions: the second copy
    // of a sequence number must see the update of the first, the second
    // time through a sweep slot on the same handle right behind each
    // arrival, which reads before the arrival's write and writes back what
    // the arrival's slot forwards to it
    begin
      automatic logic [255:0] record = random_record();
      automatic int cand = $urandom_range(CANDIDATES - 1);
      automatic handle_t handle = candidate_index(record, cand);
      install(handle, record, cand / 2, 4'b0001);
      swp_handle = handle;
      for (int phase = 0; phase < 2; phase++) begin
        automatic logic [15:0] base = 16'(100 + 9 * phase);
        sweep_behind = phase == 1;
        pass_plan.push_back(1'b1);
        pass_plan.push_back(1'b0);
        pass_plan.push_back(1'b1);
        pass_plan.push_back(1'b0);
        send(with_sequence(record, base));
        send(with_sequence(record, base));
        send(with_sequence(record, base + 16'd1));
        send(with_sequence(record, base + 16'd1));
        drain();
        idle(phase + 1);
      end
      sweep_behind = 1'b0;
      if (sweeps_behind != 4) begin
        $error("%0d sweep slots behind an arrival, expected 4", sweeps_behind);
        errors++;
      end
    end

    $display("decision_path_tb: %0d keys shown, take to arrival %0d to %0d cycles, take to dsc_valid %0d to %0d cycles (%0d in a slot cycle, %0d one later)",
             shown, take_to_arrival_min, take_to_arrival_max, take_to_shown_min, take_to_shown_max, seen_shown[0],
             seen_shown[1]);
    if (seen_shown[0] == 0 || seen_shown[1] == 0) begin
      $error("arrivals in only one slot phase");
      errors++;
    end
    if (errors == 0 && shown > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(2 * HALF_NS * 20000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
