// Unit testbench of one key buffer reader with key_fetch, a port reset seen before the pointer of a key committed ahead of it.
module late_pointer_tb;
  import frer_pkg::*;

  logic            clk = 0;
  logic            rst_n = 0;
  logic [3:0]      port_rst_n = 4'hf;
  logic [5:0]      wr_ptr_gray = '0;
  logic [3:0]      port_up, fetch, drop, release_slot, key_avail, untaken, marked, word_valid;
  logic [3:0][2:0] word_index;
  logic [3:0][31:0] word_data;
  logic            key_valid, restart_owed, key_take;
  logic [255:0]    key_data;
  logic [1:0]      key_port;
  logic [5:0]      rd_ptr_gray;
  logic            kbuf_men, kbuf_ren;
  logic [7:0]      kbuf_addr;
  int              restart_fetches;
  int              running_fetches;
  int              errors;

  always #3.5 clk = ~clk;

  kbuf_reader u_reader (
    .clk (clk), .rst_n (rst_n), .wr_ptr_gray (wr_ptr_gray), .rd_ptr_gray (rd_ptr_gray),
    .kbuf_men (kbuf_men), .kbuf_ren (kbuf_ren), .kbuf_addr (kbuf_addr), .kbuf_dout (32'(kbuf_addr)),
    .key_avail (key_avail[0]), .fetch (fetch[0]), .release_slot (release_slot[0]), .drop (drop[0]),
    .port_up (port_up[0]), .untaken (untaken[0]), .marked (marked[0]),
    .word_valid (word_valid[0]), .word_index (word_index[0]), .word_data (word_data[0]));

  assign key_avail[3:1] = '0;
  assign untaken[3:1] = '0;
  assign marked[3:1] = '0;
  assign word_valid[3:1] = '0;
  assign word_index[3:1] = '0;
  assign word_data[3:1] = '0;

  key_fetch u_fetch (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .port_rst_n (port_rst_n), .key_avail (key_avail),
    .untaken (untaken), .marked (marked), .port_up (port_up), .fetch (fetch), .drop (drop),
    .release_slot (release_slot), .word_valid (word_valid), .word_index (word_index), .word_data (word_data),
    .dsc_credit (1'b1), .key_valid (key_valid), .key_data (key_data), .key_port (key_port),
    .restart_owed (restart_owed), .key_take (key_take));

  assign key_take = key_valid;

  function automatic logic [5:0] gray(input int count);
    return 6'(count) ^ (6'(count) >> 1);
  endfunction

  // FETCHES
  // A fetch is a restart fetch when key_fetch marks it as a restart key.
  always @(posedge clk) begin
    if (rst_n && fetch[0]) begin
      if (u_fetch.urgent[0]) restart_fetches++;
      else running_fetches++;
    end
  end

  // CASES
  // After the core reset, key 1 is the port's restart key and key 2 a
  // running key. Key 3 commits as the port resets, and the core sees the
  // reset lag cycles before its pointer, so key 3 is from before the reset
  // and must go as a running key. Key 4 is the restart key of the port
  // reset.
  task automatic run_case(input int lag);
    rst_n = 0;
    port_rst_n = 4'hf;
    wr_ptr_gray = '0;
    restart_fetches = 0;
    running_fetches = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (10) @(negedge clk);
    wr_ptr_gray = gray(1);
    repeat (40) @(negedge clk);
    wr_ptr_gray = gray(2);
    repeat (40) @(negedge clk);
    port_rst_n[0] = 0;
    repeat (lag) @(negedge clk);
    wr_ptr_gray = gray(3);
    repeat (40) @(negedge clk);
    port_rst_n[0] = 1;
    repeat (20) @(negedge clk);
    wr_ptr_gray = gray(4);
    repeat (40) @(negedge clk);
    if (restart_fetches != 2 || running_fetches != 2) begin
      $error("reset %0d cycles before the pointer: %0d restart and %0d running fetches, 2 and 2 expected",
             lag, restart_fetches, running_fetches);
      errors++;
    end else begin
      $display("reset %0d cycles before the pointer: 2 restart and 2 running fetches", lag);
    end
  endtask

  initial begin
    errors = 0;
    run_case(0);
    run_case(1);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d cases", errors);
    $finish;
  end

endmodule
