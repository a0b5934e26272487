// Unit testbench of the 512-entry valid and recover flags in ident.
module ident_flag_tb;
  import frer_pkg::*;

  localparam int HANDLES = 512;
  localparam real HALF_NS = 3.5715;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DUT

  logic                key_take;
  logic                dsc_reserve;
  logic                flag_we = 1'b0;
  logic [8:0]          flag_index = '0;
  logic                flag_valid = 1'b0;
  logic                flag_recover = 1'b0;
  logic [HANDLES-1:0]  valid;
  logic [HANDLES-1:0]  recover;
  logic                tab_gnt;
  logic [3:0]          stab_men;
  logic [3:0]          stab_wen;
  logic [3:0]          stab_ren;
  logic [3:0][8:0]     stab_addr;
  logic [3:0][63:0]    stab_din;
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
    .key_valid(1'b0), .key_data('0), .key_port(2'd0), .restart_owed(1'b0), .key_take, .dsc_reserve,
    .mask_we('0), .mask_data('0),
    .flag_we, .flag_index, .flag_valid, .flag_recover, .valid, .recover,
    .tab_req(1'b0), .tab_index(9'd0), .tab_data('0), .tab_gnt,
    .stab_men, .stab_wen, .stab_ren, .stab_addr, .stab_din, .stab_dout('0),
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op
  );

  // REFERENCE MODEL

  logic [HANDLES-1:0] model_valid = '0;
  logic [HANDLES-1:0] model_recover = '0;
  bit                 edge_seen = 1'b0;
  int                 errors = 0;
  int                 writes = 0;
  int                 compares = 0;
  int                 high_writes = 0;

  always @(negedge rst_n) begin
    model_valid = '0;
    model_recover = '0;
  end

  // The flags must clear at the first edge of a reset that starts at time 0.
  always @(posedge clk) begin
    edge_seen = 1'b1;
    if (!rst_n) begin
      model_valid = '0;
      model_recover = '0;
    end else if (flag_we) begin
      model_valid[flag_index] = flag_valid;
      model_recover[flag_index] = flag_recover;
      writes++;
      high_writes += flag_index[8];
    end
  end

  function automatic void report_difference(string step);
    int count;
    int first;
    count = 0;
    first = -1;
    for (int index = 0; index < HANDLES; index++) begin
      if (valid[index] !== model_valid[index] || recover[index] !== model_recover[index]) begin
        count++;
        if (first < 0) first = index;
      end
    end
    $error("%s: flags of %0d handles differ from the model, the first %0d with valid %b recover %b, expected %b %b",
           step, count, first, valid[first], recover[first], model_valid[first], model_recover[first]);
    errors++;
  endfunction

  always @(negedge clk) begin
    if (edge_seen) begin
      compares++;
      if (valid !== model_valid || recover !== model_recover) begin
        report_difference($sformatf("cycle %0d", compares));
      end
    end
  end

  // STIMULUS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic write_flags(int index, bit valid_bit, bit recover_bit);
    flag_we = 1'b1;
    flag_index = 9'(index);
    flag_valid = valid_bit;
    flag_recover = recover_bit;
    next_cycle();
    flag_we = 1'b0;
    flag_index = 9'($urandom);
    flag_valid = 1'($urandom);
    flag_recover = 1'($urandom);
  endtask

  task automatic expect_flags(string step, logic [HANDLES-1:0] want_valid, logic [HANDLES-1:0] want_recover);
    if (valid !== want_valid || recover !== want_recover) begin
      $error("%s: %0d valid and %0d recover bits differ", step, $countones(valid ^ want_valid),
             $countones(recover ^ want_recover));
      errors++;
    end
  endtask

  int boundary [4] = '{255, 256, 511, 0};

  initial begin
    repeat (2) next_cycle();
    expect_flags("in reset", '0, '0);
    rst_n = 1'b1;
    repeat (2) next_cycle();

    // each index alone, set then cleared
    for (int index = 0; index < HANDLES; index++) begin
      write_flags(index, 1'b1, 1'b1);
      if (valid !== (512'd1 << index) || recover !== (512'd1 << index)) begin
        $error("index %0d alone: %0d valid and %0d recover bits set", index, $countones(valid), $countones(recover));
        errors++;
      end
      write_flags(index, 1'b0, 1'b0);
    end

    // valid and recover written apart
    for (int index = 0; index < HANDLES; index++) begin
      write_flags(index, index % 3 != 0, index % 2 == 0);
    end
    for (int n = 0; n < 4; n++) begin
      write_flags(boundary[n], 1'b1, 1'b0);
      write_flags(boundary[n], 1'b0, 1'b1);
    end

    // boundary handles in back-to-back cycles
    flag_we = 1'b1;
    for (int n = 0; n < 16; n++) begin
      flag_index = 9'(boundary[n % 4]);
      flag_valid = n[0];
      flag_recover = n[1];
      next_cycle();
    end
    flag_we = 1'b0;
    next_cycle();

    // every flag set, then each index cleared in turn
    for (int index = 0; index < HANDLES; index++) write_flags(index, 1'b1, 1'b1);
    expect_flags("all set", '1, '1);
    for (int n = 0; n < 4; n++) begin
      write_flags(boundary[n], 1'b0, 1'b0);
      expect_flags("one cleared", ~(512'd1 << boundary[n]), ~(512'd1 << boundary[n]));
      write_flags(boundary[n], 1'b1, 1'b1);
    end

    // reset in the middle of a cycle, with a write held
    #1.3;
    flag_we = 1'b1;
    flag_index = 9'd300;
    flag_valid = 1'b1;
    flag_recover = 1'b1;
    rst_n = 1'b0;
    #0.1;
    expect_flags("at the reset edge", '0, '0);
    repeat (3) next_cycle();
    expect_flags("reset held with a write", '0, '0);
    flag_we = 1'b0;
    rst_n = 1'b1;
    next_cycle();
    expect_flags("after reset", '0, '0);

    // random writes, some every cycle
    for (int n = 0; n < 6000; n++) begin
      flag_we = $urandom_range(3) != 0;
      flag_index = ($urandom_range(7) == 0) ? 9'(boundary[$urandom_range(3)]) : 9'($urandom);
      flag_valid = $urandom_range(3) != 0;
      flag_recover = 1'($urandom);
      next_cycle();
    end
    flag_we = 1'b0;
    next_cycle();

    $display("ident_flag_tb: %0d flag writes (%0d above handle 255), %0d cycles compared", writes, high_writes,
             compares);
    if (errors == 0 && writes > 0 && high_writes > 0) begin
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
