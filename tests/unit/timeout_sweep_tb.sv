// Unit testbench of timeout_sweep: tick period, pass order, pass length and kept ticks.
module timeout_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [23:0]  tick_period = 24'd140_000;
  logic [255:0] valid = '0;
  logic [255:0] recover = '0;
  logic         swp_req;
  logic [7:0]   swp_handle;
  logic         swp_recover;
  logic         swp_gnt = 1'b0;

  timeout_sweep dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // SLOT MODEL
  // Grants come on even cycles only, after up to max_lost slots taken by others.
  int   max_lost = 3;
  logic worst = 1'b0;
  int   lost = 0;

  always @(negedge clk) begin
    swp_gnt <= 1'b0;
    if (rst_n && swp_req && cycle % 2 == 1) begin
      if (lost == 0) begin
        swp_gnt <= 1'b1;
        lost = worst ? max_lost : $urandom_range(max_lost);
      end else begin
        lost--;
      end
    end
  end

  // PASS CHECK
  int           passes = 0;
  int           pass_start [$];
  int           pass_cycles_max = 0;
  int           last_granted = -1;
  logic [255:0] visited = '0;
  logic [255:0] pass_set = '0;
  int           first_cycle = -1;
  int           last_close = 0;
  logic         idle_seen = 1'b1;

  task automatic close_pass();
    if (visited != pass_set) begin
      $error("pass %0d visited %h, expected %h", passes, visited, pass_set);
      errors++;
    end
    if (max_lost <= 3 && cycle - first_cycle > pass_cycles_max) begin
      pass_cycles_max = cycle - first_cycle;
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
        $error("request for handle %0d, which is not a recovering stream", swp_handle);
        errors++;
      end
      if (swp_req && !swp_recover) begin
        $error("swp_recover low with a request");
        errors++;
      end
      if (!swp_req && swp_handle == 8'd0) begin
        idle_seen = 1'b1;
      end
      if (swp_req && first_cycle < 0) begin
        if (!idle_seen) begin
          $error("pass started without an idle cycle at handle 0");
          errors++;
        end
        idle_seen = 1'b0;
        first_cycle = cycle;
        pass_start.push_back(cycle);
        pass_set = valid & recover;
      end
      if (swp_gnt) begin
        if (int'(swp_handle) <= last_granted) begin
          close_pass();
          first_cycle = cycle;
          pass_start.push_back(cycle);
          pass_set = valid & recover;
          $error("handle %0d granted after %0d in one pass", swp_handle, last_granted);
          errors++;
        end
        visited[swp_handle] = 1'b1;
        last_granted = swp_handle;
        if (visited == pass_set && (pass_set >> swp_handle) == 256'd1) begin
          close_pass();
        end
      end
    end
  end

  task automatic wait_idle();
    while (first_cycle >= 0 || swp_req) @(posedge clk);
  endtask

  task automatic check_interval(input int expected);
    int n = pass_start.size();
    if (n < 3) begin
      $error("only %0d passes", n);
      errors++;
    end else if (pass_start[n-1] - pass_start[n-2] != expected) begin
      $error("passes %0d cycles apart, expected %0d", pass_start[n-1] - pass_start[n-2], expected);
      errors++;
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // every handle recovering, random slot waits, tick at the floor of 2048
    valid = '1;
    recover = '1;
    tick_period = 24'd100;
    repeat (3 * 2048 + 10) @(posedge clk);
    check_interval(2048);

    // sparse handles, some valid but not recovering
    wait_idle();
    for (int h = 0; h < 256; h++) begin
      valid[h] = $urandom_range(3) != 0;
      recover[h] = ($urandom_range(1) == 0) || h == 0;
    end
    valid[0] = 1'b1;
    tick_period = 24'd3000;
    pass_start.delete();
    repeat (4 * 3000) @(posedge clk);
    check_interval(3000);

    // every request waits four slots, the bound: a pass still ends in time
    wait_idle();
    valid = '1;
    recover = '1;
    worst = 1'b1;
    tick_period = 24'd2048;
    repeat (3 * 2048) @(posedge clk);
    check_interval(2048);

    // every request waits five slots, beyond the bound, so a pass outlasts
    // the tick period: the tick during it is kept and starts the next at once
    wait_idle();
    valid = '1;
    recover = '1;
    worst = 1'b1;
    max_lost = 4;
    tick_period = 24'd2048;
    begin
      int earlier;
      earlier = pass_start.size();
      wait (pass_start.size() == earlier + 1);
      wait (pass_start.size() == earlier + 2);
      worst = 1'b0;
      max_lost = 3;
      if (pass_start[earlier + 1] - last_close > 3) begin
        $error("kept tick started its pass %0d cycles after the last one ended", pass_start[earlier + 1] - last_close);
        errors++;
      end
      if (pass_start[earlier + 1] - pass_start[earlier] < 2048 + 256) begin
        $error("the long pass took only %0d cycles", pass_start[earlier + 1] - pass_start[earlier]);
        errors++;
      end
    end

    // no recovering stream: no request at all
    wait_idle();
    recover = '0;
    begin
      int earlier;
      earlier = passes;
      repeat (3 * 2048) @(posedge clk);
      if (first_cycle >= 0 || passes != earlier) begin
        $error("requests without recovering streams");
        errors++;
      end
    end

    if (pass_cycles_max > 2048) begin
      $error("a pass took %0d cycles", pass_cycles_max);
      errors++;
    end
    $display("timeout_sweep_tb: %0d passes, longest %0d cycles", passes, pass_cycles_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
