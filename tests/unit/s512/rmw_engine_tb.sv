// Unit testbench of rmw_engine with 9-bit handles: forwarding between handles that share bits 7:0.
module rmw_engine_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam int ALIAS_SLOTS_MIN = 250;

  typedef logic [8:0] handle_t;
  typedef handle_t handle_list_t [$];

  typedef struct packed {
    logic [6:0]  reserved;
    logic [7:0]  timer;
    logic        take_any;
    logic [15:0] history;
    logic [15:0] gen_seq;
    logic [15:0] recov_seq;
  } state_t;

  typedef struct packed {
    logic [7:0]  resets;
    logic [7:0]  latent;
    logic [23:0] discarded;
    logic [23:0] passed;
  } counters_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         arr_valid = 1'b0;
  logic         arr_hit = 1'b0;
  logic [8:0]   arr_handle = '0;
  logic [1:0]   arr_port = '0;
  logic [5:0]   arr_frame = '0;
  logic         arr_rtag = 1'b0;
  logic [15:0]  arr_seq = '0;
  logic         arr_recover = 1'b0;
  logic         arr_generate = 1'b0;
  logic [1:0]   arr_tag_op = '0;
  logic         swp_req = 1'b0;
  logic [8:0]   swp_handle = '0;
  logic         swp_recover = 1'b0;
  logic         swp_gnt;
  logic         cfg_req = 1'b0;
  logic [1:0]   cfg_op = '0;
  logic [8:0]   cfg_handle = '0;
  logic [63:0]  cfg_state = '0;
  logic [63:0]  cfg_counters = '0;
  logic         cfg_gnt;
  logic         cfg_rsp_valid;
  logic [63:0]  cfg_rsp_state;
  logic [63:0]  cfg_rsp_counters;
  logic [4:0]   history_length = 5'd16;
  logic [7:0]   reset_ticks = 8'd10;
  logic         take_no_sequence = 1'b0;
  logic         state_men;
  logic         state_wen;
  logic         state_ren;
  logic [8:0]   state_addr;
  logic [63:0]  state_din;
  logic [63:0]  state_dout;
  logic         count_men;
  logic         count_wen;
  logic         count_ren;
  logic [8:0]   count_addr;
  logic [63:0]  count_din;
  logic [63:0]  count_dout;
  logic         dsc_push;
  dsc_t         dsc_data;

  rmw_engine dut (.*, .scan_en(1'b0));

  always #5 clk = ~clk;

  int errors = 0;

  // MACRO MODELS
  // DOUT is scrambled on every edge without a read, so a capture taken at the
  // wrong edge shows.
  logic [63:0] state_mem [HANDLES];
  logic [63:0] count_mem [HANDLES];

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

  // REFERENCE MODEL
  logic [63:0] ref_state [HANDLES];
  logic [63:0] ref_count [HANDLES];
  logic [7:0]  pass_reset_ticks;

  function automatic int window();
    if (history_length == 0) return 1;
    if (history_length > 16) return 16;
    return history_length;
  endfunction

  typedef struct {
    logic        hit;
    handle_t     handle;
    logic [1:0]  port;
    logic [5:0]  frame;
    logic        rtag;
    logic [15:0] seq;
    logic        recover;
    logic        generation;
    logic [1:0]  tag_op;
    int          cycle;
  } arrival_t;

  function automatic dsc_t decide(input arrival_t a);
    dsc_t        dsc;
    state_t      state;
    counters_t   counters;
    int          delta;
    logic [15:0] difference;
    logic        pass;

    dsc        = '0;
    dsc.port   = a.port;
    dsc.frame  = a.frame;
    dsc.pass   = 1'b1;
    dsc.seq    = a.seq;
    if (!a.hit) return dsc;

    state    = state_t'(ref_state[a.handle]);
    counters = counters_t'(ref_count[a.handle]);
    dsc.hit    = 1'b1;
    dsc.handle = a.handle;
    pass = 1'b1;
    if (a.recover) begin
      if (!a.rtag) begin
        pass = take_no_sequence;
      end else if (state.take_any) begin
        state.recov_seq = a.seq;
        state.history   = 16'h0001;
        state.take_any  = 1'b0;
        state.timer     = '0;
      end else begin
        difference = a.seq - state.recov_seq;
        delta = int'($signed(difference));
        if (delta >= window() || delta <= -window()) begin
          pass = 1'b0;
        end else if (delta > 0) begin
          state.history   = (state.history << delta) | 16'h0001;
          state.recov_seq = a.seq;
          state.timer     = '0;
        end else if (state.history[-delta]) begin
          pass = 1'b0;
        end else begin
          state.history[-delta] = 1'b1;
          state.timer = '0;
        end
      end
    end
    if (pass) begin
      counters.passed = counters.passed + 1'b1;
    end else begin
      counters.discarded = counters.discarded + 1'b1;
    end
    if (a.recover) begin
      if (pass && counters.latent != 8'h7F) begin
        counters.latent = counters.latent + 1'b1;
      end else if (!pass && counters.latent != 8'h80) begin
        counters.latent = counters.latent - 1'b1;
      end
    end
    if (a.generation && pass) begin
      dsc.seq = state.gen_seq;
      state.gen_seq = state.gen_seq + 1'b1;
    end
    dsc.pass   = pass;
    dsc.tag_op = pass ? a.tag_op : 2'd0;
    ref_state[a.handle] = state;
    ref_count[a.handle] = counters;
    return dsc;
  endfunction

  function automatic void age(input handle_t handle, input logic recover);
    state_t    state;
    counters_t counters;
    state    = state_t'(ref_state[handle]);
    counters = counters_t'(ref_count[handle]);
    if (!recover || state.take_any) return;
    if (state.timer != 8'hFF) state.timer = state.timer + 1'b1;
    if (pass_reset_ticks != 0 && state.timer >= pass_reset_ticks) begin
      state.take_any  = 1'b1;
      state.history   = '0;
      state.timer     = '0;
      counters.latent = '0;
      if (counters.resets != 8'hFF) counters.resets = counters.resets + 1'b1;
    end
    ref_state[handle] = state;
    ref_count[handle] = counters;
  endfunction

  // SLOT ORDER AND CHECKS
  // The cycle in which rst_n rises is even. An arrival takes the slot of its
  // own cycle when that is even, else of the next one.
  int       cycle = 0;
  arrival_t waiting [$];
  dsc_t     expected_dsc [$];
  int       expected_cycle [$];
  logic [127:0] expected_rsp [$];
  int       decisions = 0;
  int       reads = 0;
  int       cfg_since = -1;
  int       swp_since = -1;
  int       cfg_wait_max = 0;
  int       swp_wait_max = 0;
  int       latency_max = 0;
  int       forwards = 0;
  int       alias_slots = 0;     // follow a write to the handle 256 away
  int       last_slot_cycle = -10;
  handle_t  last_slot_handle = '0;
  logic     last_slot_writes = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((cfg_gnt || swp_gnt) && cycle % 2 != 0) begin
        $error("grant in odd cycle %0d", cycle);
        errors++;
      end
      if (cfg_gnt && !cfg_req || swp_gnt && !swp_req || cfg_gnt && swp_gnt) begin
        $error("grant without request, or two grants");
        errors++;
      end
      if (arr_valid) begin
        waiting.push_back('{hit: arr_hit, handle: arr_handle, port: arr_port, frame: arr_frame,
                            rtag: arr_rtag, seq: arr_seq, recover: arr_recover,
                            generation: arr_generate, tag_op: arr_tag_op, cycle: cycle});
      end
      if (!swp_req && swp_handle == 9'd0) begin
        pass_reset_ticks = reset_ticks;
      end

      // the slot of this cycle
      if (cycle % 2 == 0 && (waiting.size() != 0 || cfg_gnt || swp_gnt)) begin
        handle_t    handle;
        logic       writes;
        if (waiting.size() != 0) begin
          handle = waiting[0].handle;
          writes = waiting[0].hit;
        end else begin
          handle = cfg_gnt ? cfg_handle : swp_handle;
          writes = swp_gnt || cfg_op != 2'd0;
        end
        if (last_slot_writes && last_slot_cycle == cycle - 2 && (waiting.size() == 0 || waiting[0].hit)) begin
          if (last_slot_handle == handle) forwards++;
          if ((last_slot_handle ^ handle) == 9'h100) alias_slots++;
        end
        last_slot_cycle  = cycle;
        last_slot_handle = handle;
        last_slot_writes = writes;
      end
      if (cycle % 2 == 0 && waiting.size() != 0) begin
        if (cfg_gnt || swp_gnt) begin
          $error("configuration or sweep granted over an arrival");
          errors++;
        end
        expected_dsc.push_back(decide(waiting[0]));
        expected_cycle.push_back(waiting[0].cycle);
        void'(waiting.pop_front());
      end else if (cfg_gnt) begin
        if (cfg_op == 2'd0) begin
          expected_rsp.push_back({ref_state[cfg_handle], ref_count[cfg_handle]});
        end
        if (cfg_op != 2'd0) begin
          ref_state[cfg_handle] = cfg_state;
        end
        if (cfg_op == 2'd2) begin
          ref_count[cfg_handle] = cfg_counters;
        end
      end else if (swp_gnt) begin
        age(swp_handle, swp_recover);
      end

      // waits, in cycles from request to grant
      if (cfg_req && !cfg_gnt) cfg_since++;
      if (cfg_gnt) begin
        if (cfg_since + 1 > cfg_wait_max) cfg_wait_max = cfg_since + 1;
        cfg_since = -1;
      end
      if (swp_req && !swp_gnt) swp_since++;
      if (swp_gnt) begin
        if (swp_since + 1 > swp_wait_max) swp_wait_max = swp_since + 1;
        swp_since = -1;
      end

      // outputs
      if (dsc_push) begin
        if (expected_dsc.size() == 0) begin
          $error("descriptor %h with no arrival", dsc_data);
          errors++;
        end else begin
          if (dsc_data !== expected_dsc[0]) begin
            $error("descriptor %h, expected %h", dsc_data, expected_dsc[0]);
            errors++;
          end
          if (cycle - expected_cycle[0] > latency_max) latency_max = cycle - expected_cycle[0];
          void'(expected_dsc.pop_front());
          void'(expected_cycle.pop_front());
          decisions++;
        end
      end
      if (cfg_rsp_valid) begin
        if (expected_rsp.size() == 0) begin
          $error("read result with no read");
          errors++;
        end else begin
          if ({cfg_rsp_state, cfg_rsp_counters} !== expected_rsp[0]) begin
            $error("read %h %h, expected %h", cfg_rsp_state, cfg_rsp_counters, expected_rsp[0]);
            errors++;
          end
          void'(expected_rsp.pop_front());
          reads++;
        end
      end
    end
    cycle <= rst_n ? cycle + 1 : 0;
  end

  // STIMULUS
  // The handles in use are handle_set when it holds any, else the range
  // handle_low to handle_high.
  int           handle_low = 0;
  int           handle_high = 3;
  handle_list_t handle_set = {};
  int         arrival_gap_min = 2 * P;
  int         arrival_gap_max = 12;
  int         hit_pct = 90;
  int         rtag_pct = 95;
  int         seq_spread = 20;
  int         arrivals_on = 0;
  int         macro_checks = 0;
  logic [1:0] entry_config [HANDLES];

  function automatic handle_list_t in_use();
    handle_list_t handles;
    if (handle_set.size() != 0) return handle_set;
    for (int h = handle_low; h <= handle_high; h++) handles.push_back(handle_t'(h));
    return handles;
  endfunction

  function automatic handle_t pick_handle();
    if (handle_set.size() != 0) return handle_set[$urandom_range(handle_set.size() - 1)];
    return handle_t'($urandom_range(handle_high, handle_low));
  endfunction

  initial begin
    int gap;
    @(posedge rst_n);
    forever begin
      @(negedge clk);
      if (arrivals_on != 0) begin
        handle_t     h;
        logic [15:0] base;
        h = pick_handle();
        base = ref_state[h][15:0];
        arr_valid    <= 1'b1;
        arr_hit      <= $urandom_range(99) < hit_pct;
        arr_handle   <= h;
        arr_port     <= 2'($urandom);
        arr_frame    <= 6'($urandom);
        arr_rtag     <= $urandom_range(99) < rtag_pct;
        arr_seq      <= base + 16'($urandom_range(2 * seq_spread)) - 16'(seq_spread);
        arr_recover  <= entry_config[h][0];
        arr_generate <= entry_config[h][1];
        arr_tag_op   <= 2'($urandom);
        @(negedge clk);
        arr_valid    <= 1'b0;
        arr_hit      <= 1'bx;
        arr_handle   <= 'x;
        arr_seq      <= 'x;
        gap = $urandom_range(arrival_gap_max, arrival_gap_min);
        repeat (gap - 2) @(negedge clk);
      end
    end
  end

  task automatic cfg_slot(input logic [1:0] op, input handle_t handle,
                          input logic [63:0] state, input logic [63:0] counters);
    @(negedge clk);
    cfg_req      <= 1'b1;
    cfg_op       <= op;
    cfg_handle   <= handle;
    cfg_state    <= state;
    cfg_counters <= counters;
    do @(posedge clk); while (!cfg_gnt);
    @(negedge clk);
    cfg_req      <= 1'b0;
    cfg_op       <= 'x;
    cfg_handle   <= 'x;
    cfg_state    <= 'x;
    cfg_counters <= 'x;
    @(negedge clk);  // cfg_unit never asks again within four cycles of a grant
  endtask

  // One pass of the sweep over a list of handles, as timeout_sweep presents it.
  task automatic sweep_pass(input handle_list_t handles);
    @(negedge clk);
    swp_req    <= 1'b0;
    swp_handle <= 9'd0;
    foreach (handles[i]) begin
      @(negedge clk);
      swp_req     <= 1'b1;
      swp_handle  <= handles[i];
      swp_recover <= entry_config[handles[i]][0];
      do @(posedge clk); while (!swp_gnt);
    end
    @(negedge clk);
    swp_req    <= 1'b0;
    swp_handle <= 9'd0;
  endtask

  task automatic sweep_all(input int passes);
    repeat (passes) sweep_pass(in_use());
  endtask

  task automatic write_all(input logic take_any, input int timer_max = 3);
    state_t       state;
    counters_t    counters;
    handle_list_t handles;
    handles = in_use();
    foreach (handles[i]) begin
      state = state_t'({$urandom, $urandom});
      state.take_any = take_any;
      state.timer = 8'($urandom_range(timer_max));
      counters = counters_t'({$urandom, $urandom});
      if (i % 2 == 0) counters.resets = 8'hfd + 8'($urandom_range(2));
      cfg_slot(2'd2, handles[i], state, counters);
    end
  endtask

  task automatic read_all();
    handle_list_t handles;
    handles = in_use();
    foreach (handles[i]) cfg_slot(2'd0, handles[i], 'x, 'x);
  endtask

  // Every word in the macros against the model, for handles the model knows
  function automatic void check_macros();
    int compared;
    compared = 0;
    for (int h = 0; h < HANDLES; h++) begin
      if (!$isunknown(ref_state[h]) && state_mem[h] !== ref_state[h]) begin
        $error("state of handle %0d is %h in the macro, expected %h", h, state_mem[h], ref_state[h]);
        errors++;
      end
      if (!$isunknown(ref_count[h]) && count_mem[h] !== ref_count[h]) begin
        $error("counters of handle %0d are %h in the macro, expected %h", h, count_mem[h], ref_count[h]);
        errors++;
      end
      compared += !$isunknown(ref_state[h]);
    end
    macro_checks += compared;
  endfunction

  task automatic settle();
    arrivals_on = 0;
    repeat (20) @(posedge clk);
    if (in_use().size() <= 16) begin
      read_all();
      repeat (10) @(posedge clk);
    end
    check_macros();
    if (expected_dsc.size() != 0 || expected_rsp.size() != 0 || waiting.size() != 0) begin
      $error("outputs missing: %0d descriptors, %0d reads", expected_dsc.size(), expected_rsp.size());
      errors++;
    end
  endtask

  task automatic traffic(input int cycles);
    arrivals_on = 1;
    repeat (cycles) @(posedge clk);
    arrivals_on = 0;
  endtask

  function automatic logic [63:0] make_state(input logic [15:0] recov_seq, input logic [15:0] gen_seq,
                                             input logic [15:0] history, input logic take_any,
                                             input logic [7:0] timer);
    state_t state;
    state = '0;
    state.recov_seq = recov_seq;
    state.gen_seq   = gen_seq;
    state.history   = history;
    state.take_any  = take_any;
    state.timer     = timer;
    state.reserved  = 7'h55;
    return state;
  endfunction

  initial begin
    int seed;
    if (frer_pkg::STREAMS != HANDLES) begin
      $display("BENCH FAIL: frer_pkg::STREAMS is %0d, not %0d", frer_pkg::STREAMS, HANDLES);
      $fatal(1);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    foreach (entry_config[h]) entry_config[h] = 2'b01;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // stream words written through the slot, then read back
    handle_low = 0;
    handle_high = 7;
    write_all(1'b1);
    read_all();
    settle();

    // one handle above 255, arrivals every 2P cycles with sweep and read
    // slots of the same handle between them, so that most slots forward
    handle_low = 261;
    handle_high = 261;
    write_all(1'b1);
    arrival_gap_max = 2 * P;
    seq_spread = 3;
    reset_ticks = 8'd0;
    fork
      traffic(800);
      sweep_all(100);
      repeat (100) cfg_slot(2'd0, 9'd261, 'x, 'x);
    join
    seq_spread = 20;
    fork
      traffic(800);
      sweep_all(100);
      repeat (50) cfg_slot(2'd1, 9'd261, make_state(16'($urandom), 16'hfffe, 16'($urandom), 1'b0, 8'd0), 'x);
    join
    reset_ticks = 8'd10;
    settle();

    // two handles, mixed gaps, hits and misses, read after update
    handle_low = 2;
    handle_high = 3;
    arrival_gap_max = 11;
    hit_pct = 70;
    rtag_pct = 80;
    fork
      traffic(2000);
      repeat (30) cfg_slot(2'd0, pick_handle(), 'x, 'x);
    join
    settle();
    hit_pct = 90;
    rtag_pct = 95;

    // history lengths, no R-TAG passing, generation with wrap
    for (int l = 0; l < 20; l += 3) begin
      history_length = 5'(l == 18 ? 31 : l);
      take_no_sequence = l[0];
      handle_low = 0;
      handle_high = 3;
      entry_config[1] = 2'b11;
      entry_config[2] = 2'b10;
      entry_config[3] = 2'b00;
      cfg_slot(2'd1, 9'd1, make_state(16'hfff0, 16'hfffd, 16'h0001, 1'b0, 8'd0), 'x);
      traffic(600);
      settle();
    end
    history_length = 5'd16;
    take_no_sequence = 1'b0;

    // sequence numbers across the 16-bit wrap, rogue frames far out
    cfg_slot(2'd1, 9'd0, make_state(16'hfff8, 16'h0, 16'h0001, 1'b0, 8'd0), 'x);
    seq_spread = 40;
    traffic(1500);
    settle();
    seq_spread = 20;

    // saturation of the latent-error difference and the resets counter
    cfg_slot(2'd2, 9'd0, make_state(16'h0100, 16'h0, 16'h0001, 1'b0, 8'd0), {8'hfe, 8'h7e, 24'hfffffe, 24'hfffffe});
    cfg_slot(2'd2, 9'd1, make_state(16'h0100, 16'h0, 16'h0001, 1'b0, 8'd0), {8'hfe, 8'h81, 24'h0, 24'h0});
    handle_low = 0;
    handle_high = 1;
    entry_config[0] = 2'b01;
    entry_config[1] = 2'b01;
    hit_pct = 100;
    seq_spread = 1;
    traffic(400);
    seq_spread = 40;
    traffic(400);
    settle();
    seq_spread = 20;

    // sweep: timers age, streams reset, with arrivals and reads in the slots
    handle_low = 0;
    handle_high = 7;
    foreach (entry_config[h]) entry_config[h] = 2'($urandom);
    reset_ticks = 8'd3;
    write_all(1'b0);
    sweep_all(4);
    read_all();
    fork
      traffic(3000);
      sweep_all(12);
      repeat (40) cfg_slot(2'd0, pick_handle(), 'x, 'x);
      repeat (300) begin
        repeat ($urandom_range(9)) @(negedge clk);
        reset_ticks = 8'($urandom_range(4, 1));
      end
    join
    read_all();
    settle();

    // RESET_TICKS changed during a pass: the pass keeps the old value
    foreach (entry_config[h]) entry_config[h][0] = 1'b1;
    write_all(1'b0, 0);
    fork
      sweep_all(1);
      begin
        repeat (5) @(negedge clk);
        reset_ticks = 8'd1;
      end
    join
    read_all();
    write_all(1'b0);
    sweep_all(1);
    read_all();
    reset_ticks = 8'd0;
    write_all(1'b0);
    cfg_slot(2'd1, 9'd4, make_state(16'h0100, 16'h0, 16'h0001, 1'b0, 8'hfe), 'x);
    sweep_all(3);
    read_all();
    settle();

    // handles 0, 255, 256 and 511, which share bits 7:0 in pairs
    // Arrivals come every 2P cycles, with the sweep, WRITE_STATE and
    // READ_STREAM on the same four handles in the slots between, so most
    // slots follow a write to their own handle or to the one 256 away.
    handle_set = '{9'd0, 9'd255, 9'd256, 9'd511};
    entry_config[0] = 2'b01;
    entry_config[255] = 2'b11;
    entry_config[256] = 2'b01;
    entry_config[511] = 2'b11;
    reset_ticks = 8'd0;
    write_all(1'b0);
    arrival_gap_min = 2 * P;
    arrival_gap_max = 2 * P;
    seq_spread = 3;
    for (int part = 0; part < 2; part++) begin
      fork
        traffic(3000);
        sweep_all(100);
        repeat (250) begin
          automatic handle_t h = pick_handle();
          automatic logic [15:0] near = ref_state[h][15:0] + 16'($urandom_range(6)) - 16'd3;
          if ($urandom_range(1) == 0) begin
            cfg_slot(2'd0, h, 'x, 'x);
          end else begin
            cfg_slot(2'd1, h, make_state(near, 16'($urandom), 16'($urandom), $urandom_range(7) == 0,
                                         8'($urandom_range(3))), 'x);
          end
        end
        // the second part also moves RESET_TICKS, so that streams reset
        repeat (part * 300) begin
          repeat ($urandom_range(9)) @(negedge clk);
          reset_ticks = 8'($urandom_range(4, 1));
        end
      join
      settle();
      foreach (handle_set[i]) entry_config[handle_set[i]] = 2'($urandom);
      entry_config[256][0] = 1'b1;
      entry_config[511][0] = 1'b1;
    end
    handle_set = {};
    reset_ticks = 8'd10;
    seq_spread = 20;

    // everything at once over the whole table
    handle_low = 0;
    handle_high = HANDLES - 1;
    write_all(1'b1);
    reset_ticks = 8'd2;
    fork
      traffic(8000);
      sweep_all(2);
      repeat (150) cfg_slot(2'($urandom_range(2)), pick_handle(), {$urandom, $urandom}, {$urandom, $urandom});
    join
    read_all();
    settle();

    if (cfg_wait_max > 8 || swp_wait_max > 8) begin
      $error("slot waits of %0d (configuration) and %0d (sweep) cycles", cfg_wait_max, swp_wait_max);
      errors++;
    end
    if (decisions < 1000 || reads < 300 || forwards < 200 || alias_slots < ALIAS_SLOTS_MIN) begin
      $error("only %0d decisions, %0d reads, %0d forwarded slots and %0d slots after a write 256 handles away",
             decisions, reads, forwards, alias_slots);
      errors++;
    end
    $display("rmw_engine_tb: %0d decisions, %0d reads, %0d forwarded slots, %0d slots after a write 256 handles away, %0d macro words compared, latency %0d, waits %0d and %0d cycles",
             decisions, reads, forwards, alias_slots, macro_checks, latency_max, cfg_wait_max, swp_wait_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10_000_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
