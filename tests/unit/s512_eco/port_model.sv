module port_model #(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  longint      core_cycle,
  output logic        rx_clk,
  output logic [5:0]  wr_ptr_gray,
  output logic [3:0]  wr_count_gray,
  input  logic        kbuf_men,
  input  logic        kbuf_ren,
  input  logic [7:0]  kbuf_addr,
  output logic [31:0] kbuf_dout
);
  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime SEPARATION = 8.0;   // no read within one port period of its write

  function automatic logic [3:0] count_gray(input logic [3:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [5:0] pointer_gray(input logic [5:0] pointer);
    return pointer ^ (pointer >> 1);
  endfunction

  function automatic logic [3:0] count_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR port %0d: %s", PORT, message);
    errors++;
  endtask

  // PORT CLOCK

  realtime period = 8.0;
  logic    running = 1'b0;

  initial rx_clk = 1'b0;

  always begin
    wait (running);
    #(period / 2.0) rx_clk = 1'b1;
    #(period / 2.0) rx_clk = 1'b0;
  end

  // The first rising edge comes half a period after the start.
  task automatic start_clock(input realtime new_period);
    period = new_period;
    running = 1'b1;
  endtask

  // The clock stops low, after the edge under way.
  task automatic stop_clock();
    running = 1'b0;
  endtask

  // WRITE SIDE

  logic [31:0]  memory [256];
  realtime      write_time [256];
  logic [5:0]   pointer = '0;
  logic [3:0]   count = '0;
  logic [255:0] record;
  logic [4:0]   key_slot;
  logic [5:0]   key_pointer;
  logic [3:0]   key_start;
  logic [7:0]   key_written;
  realtime      pointer_skew = 0.0;   // extra delay of the pointer's crossing
  realtime      count_skew [4] = '{default: 0.0};   // extra delay of each count bit
  longint       commit_cycle;
  longint       word_cycle [8];

  initial begin
    wr_ptr_gray = '0;
    wr_count_gray = '0;
    foreach (write_time[i]) write_time[i] = -1.0e6;
  end

  // Words first to last of a key, one on each rising edge. The count moves
  // on every word and the pointer with word 7.
  task automatic write_words(input logic [255:0] key, input int first, input int last);
    if (first == 0) begin
      record = key;
      key_slot = pointer[4:0];
      key_pointer = wr_ptr_gray;
      key_start = count;
      key_written = '0;
      commit_cycle = -1;
      clear_timeline();
    end
    for (int w = first; w <= last; w++) begin
      logic [3:0] next_gray;
      @(posedge rx_clk);
      memory[{key_slot, 3'(w)}] = record[32*w +: 32];
      write_time[{key_slot, 3'(w)}] = $realtime;
      key_written[w] = 1'b1;
      word_cycle[w] = core_cycle;
      count <= count + 4'd1;
      next_gray = count_gray(count + 4'd1);
      for (int i = 0; i < 4; i++) wr_count_gray[i] <= #(count_skew[i]) next_gray[i];
      if (w == 7) begin
        pointer <= pointer + 6'd1;
        wr_ptr_gray <= #(pointer_skew) pointer_gray(pointer + 6'd1);
        commit_cycle = core_cycle;
      end
    end
  endtask

  // READ SIDE

  realtime least_separation = 1.0e6;

  always @(posedge core_clk) begin
    if (kbuf_men && kbuf_ren) begin
      if (kbuf_addr[7:3] == key_slot && !key_written[kbuf_addr[2:0]])
        fail($sformatf("word %0d of slot %0d read at %0.3f ns before its write", kbuf_addr[2:0], key_slot, $realtime));
      else if ($realtime - write_time[kbuf_addr] < SEPARATION)
        fail($sformatf("address %0d read %0.3f ns after its write", kbuf_addr, $realtime - write_time[kbuf_addr]));
      if ($realtime - write_time[kbuf_addr] < least_separation)
        least_separation = $realtime - write_time[kbuf_addr];
      kbuf_dout <= memory[kbuf_addr];
    end
  end

  // WHAT THE CORE SEES
  // Two flops per bit in the core clock, as the reader's synchronisers. A
  // word counts as seen in the first cycle whose synchronised count stands
  // more than its index past the key's start.
  logic [3:0] count_stage = '0;
  logic [3:0] count_seen = '0;
  logic [5:0] pointer_stage = '0;
  logic [5:0] pointer_seen = '0;

  always @(posedge core_clk) begin
    count_stage <= wr_count_gray;
    count_seen <= count_stage;
    pointer_stage <= wr_ptr_gray;
    pointer_seen <= pointer_stage;
  end

  longint seen_cycle [8];
  longint commit_seen;
  longint last_move = -1;
  longint read_cycle [$];
  int     read_word [$];
  logic   watching = 1'b0;
  logic [3:0] seen_before = '0;

  function automatic void clear_timeline();
    foreach (seen_cycle[w]) seen_cycle[w] = -1;
    commit_seen = -1;
    read_cycle.delete();
    read_word.delete();
    watching = 1'b1;
  endfunction

  // Sampled in the middle of each core cycle, when every register of the
  // cycle has settled.
  always @(negedge core_clk) begin
    logic [3:0] seen;
    seen = count_binary(count_seen);
    if (seen != seen_before) last_move = core_cycle;
    seen_before = seen;
    if (watching) begin
      for (int w = 0; w < 8; w++)
        if (seen_cycle[w] < 0 && 4'(seen - key_start) > 4'(w)) seen_cycle[w] = core_cycle;
      if (commit_seen < 0 && pointer_seen != key_pointer) commit_seen = core_cycle;
      if (kbuf_men && kbuf_ren && kbuf_addr[7:3] == key_slot) begin
        read_cycle.push_back(core_cycle);
        read_word.push_back(int'(kbuf_addr[2:0]));
      end
    end
  end

endmodule
