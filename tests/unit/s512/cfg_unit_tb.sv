// Unit testbench of cfg_unit on the 512-stream part: index bit 8 from request bit 0, range statuses and response headers.
module cfg_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  localparam int HANDLES = 512;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           scan_en = 1'b0;
  logic           cfg_in_valid = 1'b0;
  logic           cfg_in_last = 1'b0;
  logic [31:0]    cfg_in_data = '0;
  logic           cfg_in_ready;
  logic           cfg_out_valid;
  logic           cfg_out_last;
  logic [31:0]    cfg_out_data;
  logic           cfg_out_ready = 1'b0;
  logic [P-1:0]   mask_we;
  logic [255:0]   mask_data;
  logic           flag_we;
  logic [8:0]     flag_index;
  logic           flag_valid;
  logic           flag_recover;
  logic           tab_req;
  logic [8:0]     tab_index;
  logic [255:0]   tab_data;
  logic           tab_gnt = 1'b0;
  logic           rmw_req;
  logic [1:0]     rmw_op;
  logic [8:0]     rmw_handle;
  logic [63:0]    rmw_state;
  logic [63:0]    rmw_counters;
  logic           rmw_gnt = 1'b0;
  logic           rmw_rsp_valid = 1'b0;
  logic [63:0]    rmw_rsp_state = '0;
  logic [63:0]    rmw_rsp_counters = '0;
  logic [4:0]     history_length;
  logic [7:0]     reset_ticks;
  logic [23:0]    tick_period;
  logic           take_no_sequence;

  cfg_unit dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // EVENTS SEEN AT THE UNIT'S SIDE PORTS
  typedef enum int { EV_MASK, EV_FLAG, EV_RMW, EV_TAB } kind_t;

  typedef struct {
    kind_t        kind;
    int           index;
    int           op;
    logic [255:0] data;
    logic [63:0]  state;
    logic [63:0]  counters;
    int           cycle;
  } event_t;

  event_t seen [$];

  // stream state and counters kept by the slot model
  logic [63:0] mem_state [HANDLES];
  logic [63:0] mem_count [HANDLES];

  initial begin
    for (int h = 0; h < HANDLES; h++) begin
      mem_state[h] = {32'h5100_0000 | h, 32'h7e57_0000 | h};
      mem_count[h] = {32'hc000_0000 | h, 32'hc0de_0000 | h};
    end
  end

  // SLOT, TABLE AND FLAG MODELS
  int rmw_wait = 0;
  int tab_wait = 0;
  int rsp_delay [$];
  int rsp_handle [$];

  always @(posedge clk) begin
    event_t e;
    if (rst_n) begin
      if (mask_we != '0) begin
        e = '{kind: EV_MASK, index: 0, op: 0, data: mask_data, state: '0, counters: '0, cycle: cycle};
        for (int p = 0; p < P; p++) begin
          if (mask_we[p]) begin
            e.index = p;
          end
        end
        if ($countones(mask_we) != 1) begin
          $error("mask_we %b is not one-hot", mask_we);
          errors++;
        end
        seen.push_back(e);
      end
      if (flag_we) begin
        e = '{kind: EV_FLAG, index: flag_index, op: {flag_valid, flag_recover}, data: '0,
              state: '0, counters: '0, cycle: cycle};
        seen.push_back(e);
      end
      if (rmw_req && rmw_gnt) begin
        e = '{kind: EV_RMW, index: rmw_handle, op: rmw_op, data: '0, state: rmw_state,
              counters: rmw_counters, cycle: cycle};
        seen.push_back(e);
        if (rmw_op != 0) begin
          mem_state[rmw_handle] = rmw_state;
        end
        if (rmw_op == 2) begin
          mem_count[rmw_handle] = rmw_counters;
        end
        if (rmw_op == 0) begin
          rsp_delay.push_back(4);
          rsp_handle.push_back(rmw_handle);
        end
      end
      if (tab_req && tab_gnt) begin
        e = '{kind: EV_TAB, index: tab_index, op: 0, data: tab_data, state: '0, counters: '0,
              cycle: cycle};
        seen.push_back(e);
      end
    end
  end

  always @(negedge clk) begin
    rmw_gnt <= 1'b0;
    tab_gnt <= 1'b0;
    rmw_rsp_valid <= 1'b0;
    if (rmw_req && !rmw_gnt) begin
      if (rmw_wait == 0) begin
        rmw_gnt  <= 1'b1;
        rmw_wait = $urandom_range(8);
      end else begin
        rmw_wait--;
      end
    end
    if (tab_req && !tab_gnt) begin
      if (tab_wait == 0) begin
        tab_gnt  <= 1'b1;
        tab_wait = $urandom_range(2 * P);
      end else begin
        tab_wait--;
      end
    end
    if (rsp_delay.size() != 0) begin
      if (rsp_delay[0] == 1) begin
        rmw_rsp_valid    <= 1'b1;
        rmw_rsp_state    <= mem_state[rsp_handle[0]];
        rmw_rsp_counters <= mem_count[rsp_handle[0]];
        void'(rsp_delay.pop_front());
        void'(rsp_handle.pop_front());
      end else begin
        rsp_delay[0]--;
      end
    end
  end

  // REFERENCE MODEL
  typedef logic [31:0] word_q [$];

  logic [4:0]  ref_history_length = 5'd16;
  logic [7:0]  ref_reset_ticks = 8'd10;
  logic [23:0] ref_tick_period = 24'd140_000;
  logic        ref_take_no_sequence = 1'b0;

  function automatic int data_words(input logic [7:0] opcode);
    case (opcode)
      8'h01:   return 8;
      8'h02:   return 12;
      8'h04:   return 2;
      8'h06:   return 1;
      default: return 0;
    endcase
  endfunction

  function automatic logic [31:0] register_word(input int index);
    case (index)
      0:       return {27'd0, ref_history_length};
      1:       return {24'd0, ref_reset_ticks};
      2:       return {8'd0, ref_tick_period};
      3:       return {31'd0, ref_take_no_sequence};
      default: return P;
    endcase
  endfunction

  // The index is header bits 15:8 with bit 0 above them as index bit 8.
  function automatic int request_index(input logic [31:0] header);
    return {header[0], header[15:8]};
  endfunction

  // Checks the side effects of one request and returns its response.
  function automatic word_q expect_request(input word_q request, input event_t events [$],
                                           input int response_cycle);
    word_q        response;
    logic [31:0]  header = request[0];
    logic [7:0]   opcode = header[31:24];
    int           index = request_index(header);
    int           count = request.size() - 1;
    logic [7:0]   status;
    logic [255:0] entry;
    int           expected_kinds [$];

    if (request.size() > 16) begin
      status = 8'h02;
    end else if (opcode == 8'h00 || opcode > 8'h07) begin
      status = 8'h01;
    end else if (count != data_words(opcode)) begin
      status = 8'h02;
    end else if ((opcode == 8'h01 && index >= P) || ((opcode == 8'h06 || opcode == 8'h07) && index > 4)) begin
      status = 8'h03;
    end else begin
      status = 8'h00;
    end
    response.push_back({header[31:8], status});

    for (int w = 0; w < 8 && w < count; w++) begin
      entry[32*w +: 32] = request[1 + w];
    end

    if (status == 8'h00) begin
      case (opcode)
        8'h01: expected_kinds = '{EV_MASK};
        8'h02: expected_kinds = '{EV_FLAG, EV_RMW, EV_TAB, EV_FLAG};
        8'h03: expected_kinds = '{EV_FLAG};
        8'h04: expected_kinds = '{EV_RMW};
        8'h05: expected_kinds = '{EV_RMW};
        default: ;
      endcase
    end
    if (events.size() != expected_kinds.size()) begin
      $error("request %h: %0d side events, expected %0d", header, events.size(), expected_kinds.size());
      errors++;
      return response;
    end
    foreach (events[i]) begin
      if (events[i].kind != expected_kinds[i]) begin
        $error("request %h: event %0d is %s", header, i, events[i].kind.name());
        errors++;
        return response;
      end
      if (events[i].kind != EV_MASK && events[i].index != index) begin
        $error("request %h: event %0d at index %0d", header, i, events[i].index);
        errors++;
      end
    end
    if (status != 8'h00) begin
      return response;
    end

    case (opcode)
      8'h01: begin
        if (events[0].index != index || events[0].data != entry) begin
          $error("WRITE_MASK: profile %0d data %h", events[0].index, events[0].data);
          errors++;
        end
      end
      8'h02: begin
        if (events[0].op != 0 || events[3].op != {1'b1, request[8][12]}) begin
          $error("INSTALL: flags %0d then %0d", events[0].op, events[3].op);
          errors++;
        end
        if (events[1].cycle - events[0].cycle < DRAIN_CYCLES + 1) begin
          $error("INSTALL: slot %0d cycles after the flags cleared", events[1].cycle - events[0].cycle);
          errors++;
        end
        if (events[1].op != 2 || events[1].state != {request[10], request[9]}
            || events[1].counters != {request[12], request[11]}) begin
          $error("INSTALL: slot op %0d state %h counters %h", events[1].op, events[1].state, events[1].counters);
          errors++;
        end
        if (events[2].data != entry || events[2].cycle <= events[1].cycle || events[3].cycle <= events[2].cycle) begin
          $error("INSTALL: table write %h out of order", events[2].data);
          errors++;
        end
      end
      8'h03: begin
        if (events[0].op != 0 || response_cycle - events[0].cycle < DRAIN_CYCLES) begin
          $error("REMOVE: flags %0d, answered after %0d cycles", events[0].op, response_cycle - events[0].cycle);
          errors++;
        end
      end
      8'h04: begin
        if (events[0].op != 1 || events[0].state != {request[2], request[1]}) begin
          $error("WRITE_STATE: op %0d state %h", events[0].op, events[0].state);
          errors++;
        end
      end
      8'h05: begin
        if (events[0].op != 0) begin
          $error("READ_STREAM: op %0d", events[0].op);
          errors++;
        end
        response.push_back(mem_count[index][31:0]);
        response.push_back(mem_count[index][63:32]);
        response.push_back(mem_state[index][31:0]);
        response.push_back(mem_state[index][63:32]);
      end
      8'h06: begin
        case (index)
          0: ref_history_length = request[1][4:0];
          1: ref_reset_ticks = request[1][7:0];
          2: ref_tick_period = request[1][23:0];
          3: ref_take_no_sequence = request[1][0];
          default: ;
        endcase
      end
      8'h07: response.push_back(register_word(index));
      default: ;
    endcase
    return response;
  endfunction

  // REQUEST SOURCE
  word_q requests [$];
  word_q sent [$];
  int    send_gap_pct = 20;

  initial begin
    @(posedge rst_n);
    forever begin
      word_q request;
      wait (requests.size() != 0);
      request = requests.pop_front();
      sent.push_back(request);
      foreach (request[i]) begin
        while ($urandom_range(99) < send_gap_pct) @(negedge clk);
        @(negedge clk);
        cfg_in_valid <= 1'b1;
        cfg_in_data  <= request[i];
        cfg_in_last  <= i == request.size() - 1;
        do @(posedge clk); while (!cfg_in_ready);
        @(negedge clk);
        cfg_in_valid <= 1'b0;
        cfg_in_data  <= 'x;
        cfg_in_last  <= 1'b0;
      end
    end
  end

  // RESPONSE CHECK
  word_q response;
  int    responses = 0;
  int    answered [8][2];
  int    done_count [8][2];
  int    ready_pct = 70;

  always @(negedge clk) cfg_out_ready <= $urandom_range(99) < ready_pct;

  always @(posedge clk) begin
    if (rst_n && cfg_out_valid && cfg_out_ready) begin
      response.push_back(cfg_out_data);
      if (cfg_out_last) begin
        word_q  expected;
        event_t events [$];
        events = seen;
        seen.delete();
        if (sent.size() == 0) begin
          $error("response %h with no request", response[0]);
          errors++;
        end else begin
          word_q request;
          request = sent.pop_front();
          expected = expect_request(request, events, cycle);
          if (request[0][31:24] inside {[8'h01:8'h07]}) begin
            answered[request[0][26:24]][request[0][0]]++;
            if (expected[0][7:0] == 8'h00) done_count[request[0][26:24]][request[0][0]]++;
          end
          if (response != expected) begin
            $error("response %p, expected %p", response, expected);
            errors++;
          end
        end
        response.delete();
        responses++;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && responses > 0 && !cfg_out_valid && sent.size() == 0) begin
      if (history_length !== ref_history_length || reset_ticks !== ref_reset_ticks
          || tick_period !== ref_tick_period || take_no_sequence !== ref_take_no_sequence) begin
        $error("registers %0d %0d %0d %0d", history_length, reset_ticks, tick_period, take_no_sequence);
        errors++;
      end
    end
  end

  // REQUEST BUILDERS
  function automatic word_q build(input logic [7:0] opcode, input logic [8:0] index, input int words);
    word_q request;
    request.push_back({opcode, 8'($urandom), index[7:0], 7'd0, index[8]});
    for (int i = 0; i < words; i++) begin
      request.push_back($urandom);
    end
    return request;
  endfunction

  task automatic queue_request(input word_q request);
    requests.push_back(request);
  endtask

  int boundary [] = '{0, 1, 255, 256, 257, 510, 511};

  task automatic wait_idle();
    wait (requests.size() == 0 && sent.size() == 0);
    repeat (5) @(posedge clk);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    #1;
    if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
      $error("before the first edge: cfg_in_ready %b, cfg_out_valid %b", cfg_in_ready, cfg_out_valid);
      errors++;
    end

    // cfg_in_ready is a register, so it rises at the first edge after reset
    @(posedge clk);
    #1;
    if (cfg_in_ready !== 1'b1 || cfg_out_valid !== 1'b0) begin
      $error("after the first edge: cfg_in_ready %b, cfg_out_valid %b", cfg_in_ready, cfg_out_valid);
      errors++;
    end

    // reset values, every register
    for (int r = 0; r <= 5; r++) begin
      queue_request(build(8'h07, 9'(r), 0));
    end
    wait_idle();

    // every handle opcode on both sides of handle 256
    foreach (boundary[n]) begin
      queue_request(build(8'h02, 9'(boundary[n]), 12));
      queue_request(build(8'h05, 9'(boundary[n]), 0));
      queue_request(build(8'h04, 9'(boundary[n]), 2));
    end
    foreach (boundary[n]) begin
      queue_request(build(8'h05, 9'(boundary[n]), 0));
      queue_request(build(8'h05, 9'(boundary[n] ^ 256), 0));
    end
    foreach (boundary[n]) begin
      queue_request(build(8'h03, 9'(boundary[n]), 0));
    end
    wait_idle();

    // profiles and registers: index bit 8 puts every index out of range
    for (int r = 0; r <= 4; r++) begin
      queue_request(build(8'h01, 9'(r), 8));
      queue_request(build(8'h01, 9'(256 + r), 8));
      queue_request(build(8'h06, 9'(r), 1));
      queue_request(build(8'h06, 9'(256 + r), 1));
      queue_request(build(8'h07, 9'(r), 0));
      queue_request(build(8'h07, 9'(256 + r), 0));
    end
    wait_idle();

    // malformed: bad opcodes, short, long and over-length packets, bad index
    queue_request(build(8'h00, 9'd256, 0));
    queue_request(build(8'h08, 9'd0, 3));
    queue_request(build(8'hff, 9'd256, 20));
    queue_request(build(8'h01, 9'd256, 7));
    queue_request(build(8'h02, 9'd259, 13));
    queue_request(build(8'h03, 9'd3, 1));
    queue_request(build(8'h04, 9'd511, 3));
    queue_request(build(8'h05, 9'd256, 1));
    queue_request(build(8'h06, 9'd256, 0));
    queue_request(build(8'h07, 9'd0, 1));
    queue_request(build(8'h02, 9'd3, 16));
    queue_request(build(8'h02, 9'd259, 40));
    queue_request(build(8'h01, 9'(P), 8));
    queue_request(build(8'h06, 9'd5, 1));
    queue_request(build(8'h07, 9'd200, 0));
    queue_request(build(8'h07, 9'd511, 0));
    wait_idle();

    // random mix with backpressure on both sides
    for (int n = 0; n < 400; n++) begin
      logic [7:0] opcode;
      logic [8:0] index;
      int         words;
      opcode = 8'($urandom_range(8));
      case ($urandom_range(3))
        0:       index = 9'($urandom);
        1:       index = 9'(boundary[$urandom_range(boundary.size() - 1)]);
        default: index = {1'($urandom), 8'($urandom_range(5))};
      endcase
      words  = data_words(opcode);
      case ($urandom_range(9))
        0:       words = $urandom_range(20);
        1:       words = words + 1;
        default: ;
      endcase
      queue_request(build(opcode, index, words));
      if (n == 200) begin
        ready_pct = 20;
        send_gap_pct = 0;
      end
    end
    wait_idle();

    for (int opcode = 1; opcode <= 7; opcode++) begin
      if (done_count[opcode][0] == 0 || answered[opcode][1] == 0) begin
        $error("opcode %0d: %0d done with index bit 8 clear, %0d answered with it set", opcode,
               done_count[opcode][0], answered[opcode][1]);
        errors++;
      end
    end
    for (int opcode = 2; opcode <= 5; opcode++) begin
      if (done_count[opcode][1] == 0) begin
        $error("opcode %0d never done above handle 255", opcode);
        errors++;
      end
    end
    if (responses < 400) begin
      $error("only %0d responses", responses);
      errors++;
    end
    $display("cfg_unit_tb: %0d requests answered, %0d with index bit 8 set, %0d of them done", responses,
             answered.sum() with (item[1]), done_count.sum() with (item[1]));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #4_000_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
