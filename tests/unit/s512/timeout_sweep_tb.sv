// Unit testbench of the 512-handle sweep pass: order, skipped handles, pass length and kept ticks.
module timeout_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam int FLOOR = 4096;         // shortest tick period, and the longest pass
  localparam int GRANT_DELAY = 6;      // longest wait of a request for its grant

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [23:0]        tick_period = 24'd140_000;
  logic [HANDLES-1:0] valid = '0;
  logic [HANDLES-1:0] recover = '0;
  logic               swp_req;
  logic [8:0]         swp_handle;
  logic               swp_recover;
  logic               swp_gnt = 1'b0;

  timeout_sweep dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // GRANT MODEL
  // A request is granted 0 to max_delay cycles after it rises, or always
  // after max_delay cycles when worst is set.
  int max_delay = GRANT_DELAY;
  bit worst = 1'b0;
  int wait_left = -1;
  int delay_now = 0;
  int delay_longest = 0;
  bit pass_over_bound = 1'b0;

  always @(negedge clk) begin
    swp_gnt <= 1'b0;
    if (rst_n && swp_req) begin
      if (wait_left < 0) begin
        wait_left = worst ? max_delay : $urandom_range(max_delay);
        delay_now = wait_left;
      end
      if (wait_left == 0) begin
        swp_gnt <= 1'b1;
        wait_left = -1;
        if (delay_now > GRANT_DELAY) pass_over_bound = 1'b1;
        else if (delay_now > delay_longest) delay_longest = delay_now;
      end else begin
        wait_left--;
      end
    end
  end

  // PASS CHECK
  int                 passes = 0;
  int                 pass_start [$];
  int                 full_passes = 0;
  int                 full_cycles_max = 0;
  int                 last_granted = -1;
  logic [HANDLES-1:0] visited = '0;
  logic [HANDLES-1:0] pass_set = '0;
  int                 first_cycle = -1;
  int                 last_close = 0;
  logic               idle_seen = 1'b1;
  logic               settling = 1'b0;   // handles changed, pass in progress not judged
  logic               waiting = 1'b0;
  logic [8:0]         waiting_handle = '0;

  task automatic open_pass();
    first_cycle = cycle;
    pass_start.push_back(cycle);
    pass_set = valid & recover;
    pass_over_bound = 1'b0;
  endtask

  task automatic close_pass();
    if (visited != pass_set) begin
      automatic logic [HANDLES-1:0] missed = visited ^ pass_set;
      automatic int first = 0;
      while (!missed[first]) first++;
      $error("pass %0d: %0d handles granted, %0d expected, the first difference at handle %0d", passes,
             $countones(visited), $countones(pass_set), first);
      errors++;
    end
    if (pass_set == '1 && !pass_over_bound) begin
      full_passes++;
      if (cycle - first_cycle + 1 > full_cycles_max) full_cycles_max = cycle - first_cycle + 1;
    end
    passes++;
    last_close = cycle;
    visited = '0;
    last_granted = -1;
    first_cycle = -1;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (swp_req && !(valid[swp_handle] && recover[swp_handle])) begin
        $error("request for handle %0d, which is not both valid and recovering", swp_handle);
        errors++;
      end
      if (swp_req && swp_recover !== 1'b1) begin
        $error("swp_recover %b with a request for handle %0d", swp_recover, swp_handle);
        errors++;
      end
      if (waiting && !(swp_req && swp_handle == waiting_handle)) begin
        $error("request for handle %0d dropped before its grant", waiting_handle);
        errors++;
      end
      waiting = swp_req && !swp_gnt;
      waiting_handle = swp_handle;

      // The engine takes RESET_TICKS in the idle cycle at handle 0 before a pass.
      if (!swp_req && swp_handle == 9'd0) begin
        idle_seen = 1'b1;
        settling = 1'b0;
      end
      if (swp_req && first_cycle < 0 && !settling) begin
        if (!idle_seen) begin
          $error("pass started at handle %0d without an idle cycle at handle 0", swp_handle);
          errors++;
        end
        idle_seen = 1'b0;
        open_pass();
      end
      if (swp_gnt && !settling) begin
        if (int'(swp_handle) <= last_granted) begin
          $error("handle %0d granted after %0d in one pass", swp_handle, last_granted);
          errors++;
          close_pass();
          open_pass();
        end
        visited[swp_handle] = 1'b1;
        last_granted = swp_handle;
        if (visited == pass_set && (pass_set >> swp_handle) == 512'd1) begin
          close_pass();
        end
      end
    end
  end

  // SCENARIO HELPERS

  task automatic wait_idle();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while ((first_cycle >= 0 || swp_req) && waited < 4 * 8192);
    if (first_cycle >= 0 || swp_req) begin
      $error("pass still open after %0d cycles", waited);
      errors++;
      first_cycle = -1;
    end
  endtask

  // The sweep may still be walking the handles after its last grant, so the
  // pass checks resume at the next idle cycle at handle 0.
  task automatic set_handles(logic [HANDLES-1:0] valid_bits, logic [HANDLES-1:0] recover_bits);
    wait_idle();
    valid = valid_bits;
    recover = recover_bits;
    settling = 1'b1;
  endtask

  // Runs the given number of tick periods and counts the passes closed in them.
  task automatic run_periods(string step, int count, int period);
    int passes_before;
    passes_before = passes;
    repeat (count * period) @(posedge clk);
    if (valid & recover) begin
      if (passes - passes_before < count - 1 || passes - passes_before > count + 1) begin
        $error("%s: %0d passes in %0d tick periods", step, passes - passes_before, count);
        errors++;
      end
    end else if (passes != passes_before || first_cycle >= 0) begin
      $error("%s: requests without a recovering stream", step);
      errors++;
    end
  endtask

  task automatic check_interval(string step, int expected);
    int n;
    n = pass_start.size();
    if (n < 3) begin
      $error("%s: only %0d passes", step, n);
      errors++;
    end else if (pass_start[n-1] - pass_start[n-2] != expected) begin
      $error("%s: passes %0d cycles apart, expected %0d", step, pass_start[n-1] - pass_start[n-2], expected);
      errors++;
    end
  endtask

  function automatic logic [HANDLES-1:0] only(int a, int b = -1, int c = -1);
    logic [HANDLES-1:0] bits;
    bits = '0;
    bits[a] = 1'b1;
    if (b >= 0) bits[b] = 1'b1;
    if (c >= 0) bits[c] = 1'b1;
    return bits;
  endfunction

  initial begin
    logic [HANDLES-1:0] valid_bits;
    logic [HANDLES-1:0] recover_bits;
    if (frer_pkg::STREAMS != HANDLES) begin
      $display("BENCH FAIL: frer_pkg::STREAMS is %0d, not %0d", frer_pkg::STREAMS, HANDLES);
      $fatal(1);
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // every handle, random grant delays, tick at the floor
    tick_period = 24'(FLOOR);
    set_handles('1, '1);
    run_periods("every handle", 4, FLOOR);
    check_interval("every handle", FLOOR);

    // every grant at the longest delay
    worst = 1'b1;
    run_periods("longest delays", 3, FLOOR);
    check_interval("longest delays", FLOOR);
    worst = 1'b0;

    // valid without recover and recover without valid are skipped
    for (int h = 0; h < HANDLES; h++) begin
      valid_bits[h] = $urandom_range(3) != 0;
      recover_bits[h] = $urandom_range(1) == 0;
    end
    valid_bits[0] = 1'b1;
    recover_bits[0] = 1'b1;
    {valid_bits[255], recover_bits[255]} = 2'b10;
    {valid_bits[256], recover_bits[256]} = 2'b01;
    {valid_bits[511], recover_bits[511]} = 2'b11;
    tick_period = 24'd5000;
    set_handles(valid_bits, recover_bits);
    run_periods("sparse handles", 4, 5000);
    check_interval("sparse handles", 5000);

    // boundary handles alone
    set_handles(only(255, 256, 511), only(255, 256, 511));
    run_periods("handles 255, 256 and 511", 4, 5000);
    set_handles(only(511), only(511));
    run_periods("handle 511", 3, 5000);
    set_handles(only(256), only(256));
    run_periods("handle 256", 3, 5000);
    set_handles(only(255, 511), '1);
    run_periods("handles 255 and 511", 3, 5000);

    // every handle, the upper half recovering
    set_handles('1, {{256{1'b1}}, {256{1'b0}}});
    run_periods("upper half", 3, 5000);

    // grants beyond the bound make a pass outlast the period, so the tick
    // that comes during it must start the next pass at once
    tick_period = 24'(FLOOR);
    set_handles('1, '1);
    worst = 1'b1;
    max_delay = GRANT_DELAY + 2;
    begin
      int earlier;
      earlier = pass_start.size();
      wait (pass_start.size() == earlier + 1);
      wait (pass_start.size() == earlier + 2);
      worst = 1'b0;
      max_delay = GRANT_DELAY;
      if (pass_start[earlier + 1] - last_close > 3) begin
        $error("kept tick started its pass %0d cycles after the last one ended",
               pass_start[earlier + 1] - last_close);
        errors++;
      end
      if (pass_start[earlier + 1] - pass_start[earlier] <= FLOOR) begin
        $error("the long pass took only %0d cycles", pass_start[earlier + 1] - pass_start[earlier]);
        errors++;
      end
    end
    run_periods("after the long pass", 2, FLOOR);

    // no recovering stream
    set_handles('1, '0);
    run_periods("nothing recovering", 2, FLOOR);

    if (full_passes == 0 || full_cycles_max > FLOOR) begin
      $error("%0d full passes, the longest %0d cycles", full_passes, full_cycles_max);
      errors++;
    end
    $display("timeout_sweep_tb: %0d passes, %0d of every handle, the longest %0d cycles with grants up to %0d cycles late",
             passes, full_passes, full_cycles_max, delay_longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
