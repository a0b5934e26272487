// Unit testbench of dsc_queue: reservations, order and backpressure.
module dsc_queue_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frer_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reserve = 1'b0;
  logic credit;
  logic push = 1'b0;
  dsc_t push_data = '0;
  logic dsc_valid;
  logic dsc_ready = 1'b0;
  dsc_t dsc_out;

  // SCAN_EN_PORT: the clock-gated unit from release 1.3 on, with scan_en tied low
`ifdef SCAN_EN_PORT
  dsc_queue dut (.*, .scan_en(1'b0));
`else
  dsc_queue dut (.*);
`endif

  always #5 clk = ~clk;

  // SCOREBOARD
  dsc_t expected [$];
  int   open_reservations = 0;
  int   outstanding = 0;
  int   popped = 0;
  int   errors = 0;
  int   push_cycle [$];
  int   cycle = 0;
  int   max_wait = 0;
  logic toggling = 1'b0;  // dsc_ready of this cycle set by the toggle
  int   toggle_pops = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (credit !== (outstanding < DSC_DEPTH)) begin
        $error("credit %0b with %0d outstanding", credit, outstanding);
        errors++;
      end
      if (dsc_valid && dsc_ready) begin
        if (expected.size() == 0) begin
          $error("descriptor %h with none expected", dsc_out);
          errors++;
        end else begin
          if (dsc_out !== expected[0]) begin
            $error("descriptor %h, expected %h", dsc_out, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
          void'(push_cycle.pop_front());
        end
        popped++;
        if (toggling) toggle_pops++;
      end
      if (push) begin
        expected.push_back(push_data);
        push_cycle.push_back(cycle);
      end
      if (push_cycle.size() != 0 && !dsc_valid && cycle - push_cycle[0] > max_wait) begin
        max_wait = cycle - push_cycle[0];
      end
      outstanding = outstanding + int'(reserve) - int'(dsc_valid && dsc_ready);
      open_reservations = open_reservations + int'(reserve) - int'(push);
    end
  end

  // STIMULUS
  int reserve_pct;
  int push_pct;
  int ready_pct;
  int push_gap;
  int since_push = 100;
  bit ready_toggles = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      reserve <= credit && ($urandom_range(99) < reserve_pct);
      if (open_reservations > 0 && since_push >= push_gap && $urandom_range(99) < push_pct) begin
        push      <= 1'b1;
        push_data <= dsc_t'({$urandom, $urandom});
        since_push = 0;
      end else begin
        push <= 1'b0;
        since_push++;
      end
      if (!ready_toggles) begin
        dsc_ready <= $urandom_range(99) < ready_pct;
      end else if (!toggling) begin
        dsc_ready <= 1'b1;
      end else begin
        dsc_ready <= !dsc_ready;
      end
      toggling <= ready_toggles;
    end
  end

  task automatic run(input int cycles, input int r, input int p, input int rd, input int gap);
    reserve_pct = r;
    push_pct    = p;
    ready_pct   = rd;
    push_gap    = gap;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    reserve_pct = 0;
    push_pct    = 100;
    ready_pct   = 100;
    push_gap    = 0;
    repeat (40) @(posedge clk);
    if (expected.size() != 0 || outstanding != 0 || dsc_valid) begin
      $error("not drained: %0d expected, %0d outstanding", expected.size(), outstanding);
      errors++;
    end
  endtask

  // dsc_ready is high in the first cycle and toggles after that, while
  // reserves and pushes follow the credit. The task returns a cycle after the
  // last toggled one, because the pop of that cycle is counted at the same edge.
  task automatic toggle_ready(input int cycles);
    reserve_pct   = 100;
    push_pct      = 100;
    push_gap      = 0;
    toggle_pops   = 0;
    ready_toggles = 1'b1;
    repeat (cycles) @(posedge clk);
    ready_toggles = 1'b0;
    @(posedge clk);
  endtask

  localparam int TOGGLE_CYCLES = 240;  // even

  initial begin
    int seed;
    int full_pops;
    int empty_pops;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reserve_pct = 0;
    push_pct    = 0;
    ready_pct   = 100;
    push_gap    = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // ready port, pushes every 2P cycles: one cycle to the head
    run(400, 30, 100, 100, 2 * P);
    drain();
    if (max_wait > 1) begin
      $error("descriptor waited %0d cycles with dsc_ready high", max_wait);
      errors++;
    end

    // random traffic and backpressure
    run(3000, 60, 60, 50, 0);
    drain();
    run(3000, 90, 90, 20, 0);
    drain();

    // port stalled: the queue fills to its depth and stops credit
    run(200, 100, 100, 0, 0);
    if (credit || outstanding != DSC_DEPTH || expected.size() != DSC_DEPTH) begin
      $error("stalled queue: credit %0b, %0d outstanding, %0d held", credit, outstanding, expected.size());
      errors++;
    end
    run(200, 100, 100, 100, 0);
    drain();

    // dsc_ready toggled from a full queue: every high cycle pops
    run(40, 100, 100, 0, 0);
    if (credit || outstanding != DSC_DEPTH || expected.size() != DSC_DEPTH) begin
      $error("queue not full before toggling: credit %0b, %0d outstanding, %0d held", credit, outstanding,
             expected.size());
      errors++;
    end
    toggle_ready(TOGGLE_CYCLES);
    full_pops = toggle_pops;
    drain();

    // dsc_ready toggled from an empty queue
    // The first high cycle finds the queue empty. The first push follows in
    // the low cycle after it and must be at the head for the second.
    toggle_ready(TOGGLE_CYCLES);
    empty_pops = toggle_pops;
    drain();

    $display("dsc_queue_tb: dsc_ready toggled for %0d cycles, %0d pops from full, %0d from empty",
             TOGGLE_CYCLES, full_pops, empty_pops);
    if (full_pops != TOGGLE_CYCLES / 2 || empty_pops != TOGGLE_CYCLES / 2 - 1) begin
      $error("dsc_ready toggled: %0d pops from full and %0d from empty, expected %0d and %0d", full_pops, empty_pops,
             TOGGLE_CYCLES / 2, TOGGLE_CYCLES / 2 - 1);
      errors++;
    end

    if (popped < 1000) begin
      $error("only %0d descriptors left the queue", popped);
      errors++;
    end
    $display("dsc_queue_tb: %0d descriptors checked", popped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
