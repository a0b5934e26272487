// Unit testbench of the sweep tick of the 512-stream part: the period floor and no tick lost at it.
module sweep_tick_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam int FLOOR = 4096;
  localparam int GRANT_DELAY = 6;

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
  bit worst = 1'b0;
  int wait_left = -1;

  always @(negedge clk) begin
    swp_gnt <= 1'b0;
    if (rst_n && swp_req) begin
      if (wait_left < 0) wait_left = worst ? GRANT_DELAY : $urandom_range(GRANT_DELAY);
      if (wait_left == 0) begin
        swp_gnt <= 1'b1;
        wait_left = -1;
      end else begin
        wait_left--;
      end
    end
  end

  // PASS STARTS AND ENDS
  // Handle 0 recovers in every scenario, so each pass starts with its request.
  int   pass_start [$];
  int   pass_end [$];
  logic first_before = 1'b0;
  int   grants = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (swp_req && swp_handle == 9'd0 && !first_before) begin
        pass_start.push_back(cycle);
      end
      first_before = swp_req && swp_handle == 9'd0;
      if (swp_gnt) begin
        grants++;
        if (swp_handle == 9'(HANDLES - 1)) pass_end.push_back(cycle);
      end
    end
  end

  // Waits for a start, then checks the given number of intervals after it.
  task automatic check_period(string step, int expected, int intervals);
    int first;
    int limit;
    first = pass_start.size();
    limit = cycle + (intervals + 2) * expected + 200;
    wait (pass_start.size() >= first + 1 || cycle > limit);
    wait (pass_start.size() >= first + 1 + intervals || cycle > limit);
    if (pass_start.size() < first + 1 + intervals) begin
      $error("%s: %0d pass starts in %0d cycles", step, pass_start.size() - first, limit - cycle);
      errors++;
      return;
    end
    for (int n = first + 1; n <= first + intervals; n++) begin
      if (pass_start[n] - pass_start[n-1] != expected) begin
        $error("%s: passes %0d cycles apart, expected %0d", step, pass_start[n] - pass_start[n-1], expected);
        errors++;
      end
    end
  endtask

  int periods [] = '{0, 1, 100, 2048, 4000, 4095, 4096, 4097, 5000};

  initial begin
    int expected;
    int starts;
    int grants_before;
    if (frer_pkg::STREAMS != HANDLES) begin
      $display("BENCH FAIL: frer_pkg::STREAMS is %0d, not %0d", frer_pkg::STREAMS, HANDLES);
      $fatal(1);
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // PERIOD FLOOR
    // The new period acts on the running count, so the interval before the
    // first checked start is not judged.
    valid[0] = 1'b1;
    recover[0] = 1'b1;
    foreach (periods[n]) begin
      tick_period = 24'(periods[n]);
      expected = (periods[n] < FLOOR) ? FLOOR : periods[n];
      check_period($sformatf("TICK_PERIOD %0d", periods[n]), expected, 2);
    end

    // NO TICK LOST AT THE FLOOR
    // Every handle requests and every grant comes at the longest delay, so a
    // pass lasts 512 * 7 cycles. Each tick must start exactly one pass.
    foreach (periods[n]) begin
      if (periods[n] > FLOOR) continue;
      wait (!swp_req);
      @(posedge clk);
      #1;
      valid = '1;
      recover = '1;
      worst = 1'b1;
      tick_period = 24'(periods[n]);
      check_period($sformatf("full load, TICK_PERIOD %0d", periods[n]), FLOOR, 3);
    end
    worst = 1'b0;
    tick_period = 24'(FLOOR);
    check_period("full load, random delays", FLOOR, 4);

    // every start has its full pass, which ends before the next start
    begin
      int ends;
      int limit;
      ends = pass_end.size();
      wait (pass_end.size() > ends);
      @(posedge clk);
      starts = pass_start.size();
      ends = pass_end.size();
      grants_before = grants;
      repeat (6 * FLOOR) @(posedge clk);
      limit = cycle + 2 * FLOOR;
      wait (pass_end.size() - ends == pass_start.size() - starts || cycle > limit);
      @(posedge clk);
      if (pass_start.size() - starts < 6 || pass_end.size() - ends != pass_start.size() - starts
          || grants - grants_before != HANDLES * (pass_start.size() - starts)) begin
        $error("%0d pass starts, %0d pass ends and %0d grants", pass_start.size() - starts,
               pass_end.size() - ends, grants - grants_before);
        errors++;
      end
      for (int n = 0; starts + n < pass_start.size() && ends + n < pass_end.size(); n++) begin
        if (pass_end[ends + n] < pass_start[starts + n]
            || (starts + n + 1 < pass_start.size() && pass_end[ends + n] >= pass_start[starts + n + 1])) begin
          $error("pass from cycle %0d ends at %0d", pass_start[starts + n], pass_end[ends + n]);
          errors++;
        end
      end
    end

    $display("sweep_tick_tb: %0d pass starts, %0d grants", pass_start.size(), grants);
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
