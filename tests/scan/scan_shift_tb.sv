// Shift test of the twelve scan chains of a stitched frer netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int CORE_CHAINS = 8;
  localparam int MARGIN = 32;             // shifts past the second pass of the chain

  // CLOCKS
  // Every clock runs at the shift period of 40 ns. The port clocks are offset
  // from core_clk and from each other, as they are asynchronous in test too.
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #20 core_clk = ~core_clk;

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(3 + 4 * port);
      forever #20 rx_clk[port] = ~rx_clk[port];
    end
  end

  // DEVICE
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  wire        dsc_valid, dsc_hit, dsc_pass;
  wire [1:0]  dsc_port, dsc_tag_op;
  wire [5:0]  dsc_frame;
  wire [7:0]  dsc_handle;
  wire [15:0] dsc_seq;
  wire        cfg_in_ready, cfg_out_valid, cfg_out_last;
  wire [31:0] cfg_out_data;

  frer dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (1'b1),
    .rx_rst_n1     (1'b1),
    .rx_rst_n2     (1'b1),
    .rx_rst_n3     (1'b1),
    .rx0_valid     (1'b0),
    .rx0_sof       (1'b0),
    .rx0_eof       (1'b0),
    .rx0_err       (1'b0),
    .rx0_data      (8'h00),
    .rx1_valid     (1'b0),
    .rx1_sof       (1'b0),
    .rx1_eof       (1'b0),
    .rx1_err       (1'b0),
    .rx1_data      (8'h00),
    .rx2_valid     (1'b0),
    .rx2_sof       (1'b0),
    .rx2_eof       (1'b0),
    .rx2_err       (1'b0),
    .rx2_data      (8'h00),
    .rx3_valid     (1'b0),
    .rx3_sof       (1'b0),
    .rx3_eof       (1'b0),
    .rx3_err       (1'b0),
    .rx3_data      (8'h00),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (1'b0),
    .dsc_port      (dsc_port),
    .dsc_frame     (dsc_frame),
    .dsc_hit       (dsc_hit),
    .dsc_handle    (dsc_handle),
    .dsc_pass      (dsc_pass),
    .dsc_tag_op    (dsc_tag_op),
    .dsc_seq       (dsc_seq),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_last   (1'b0),
    .cfg_in_data   (32'h0),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b0),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHAIN LIST
  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  bit          listed [CHAINS];
  bit          list_read = 1'b0;
  int          errors = 0;

  initial begin
    string path;
    string line;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_invert;
    int    line_number;

    line_number = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no chain list given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain list %s", path);
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line == "\n" || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_invert) != 3
          || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_invert > 1) begin
        $fatal(1, "%s line %0d cannot be read: %s", path, line_number, line);
      end
      if (listed[chain]) $fatal(1, "%s lists chain %0d twice", path, chain);
      listed[chain] = 1'b1;
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) $fatal(1, "%s does not list chain %0d", path, chain);
    end
    list_read = 1'b1;
  end

  // SHIFT
  // Each chain gets its own pseudo-random sequence, so a length error, a
  // crossed link or a stuck flop all show as a mismatch at scan_out. The
  // sequence is shifted through twice the chain's length: the first pass
  // flushes the unknown start state, the second is compared bit by bit.
  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  logic [CHAINS-1:0] chain_clock;
  bit   [CHAINS-1:0] chain_done = '0;

  assign chain_clock = {rx_clk, {CORE_CHAINS{core_clk}}};

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    bit   pattern [$];
    logic observed [$];

    initial begin
      bit [15:0] state;
      int        shifts;
      int        x_count;
      int        mismatches;
      int        first_bad;
      int        measured;

      wait (list_read);
      x_count = 0;
      mismatches = 0;
      first_bad = -1;
      measured = -1;
      shifts = 2 * length[chain] + MARGIN;
      state = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern.push_back(state[0]);
        state = lfsr_step(state);
      end

      // Bit k enters at rising edge k + 1; scan_out is read at the falling
      // edge after it, once the chain has settled.
      scan_in[chain] = pattern[0];
      observed.push_back(scan_out[chain]);
      for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
        @(negedge chain_clock[chain]);
        observed.push_back(scan_out[chain]);
        if (edge_count < shifts) scan_in[chain] = pattern[edge_count];
      end

      // CHECK
      for (int edge_count = length[chain]; edge_count <= shifts; edge_count++) begin
        if ($isunknown(observed[edge_count])) begin
          x_count++;
          if (first_bad < 0) first_bad = edge_count;
        end else if (observed[edge_count] !== (pattern[edge_count - length[chain]] ^ invert[chain])) begin
          mismatches++;
          if (first_bad < 0) first_bad = edge_count;
        end
      end

      if (x_count != 0 || mismatches != 0) begin
        for (int delay = 0; delay + 16 <= shifts && measured < 0; delay++) begin
          bit found;
          found = 1'b1;
          for (int edge_count = delay; edge_count <= shifts && found; edge_count++) begin
            found = observed[edge_count] === (pattern[edge_count - delay] ^ invert[chain]);
          end
          if (found) measured = delay;
        end
        $error("chain %0d: %0d unknown and %0d wrong bits at scan_out after %0d of %0d shifts, first after shift %0d; %s",
               chain, x_count, mismatches, length[chain], shifts, first_bad,
               measured >= 0 ? $sformatf("its data arrives after %0d shifts", measured)
                             : "its own pattern never arrives");
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared after the flush, all correct",
                 chain, length[chain], shifts - length[chain] + 1);
      end
      chain_done[chain] = 1'b1;
    end
  end

  // RESULT
  initial begin
    wait (list_read);
    fork
      wait (&chain_done);
      begin
        int longest;
        longest = 0;
        foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
        #((2 * longest + MARGIN + 8) * 40);
        $fatal(1, "shift did not finish, done chains %b", chain_done);
      end
    join_any
    if (errors != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains wrong", errors, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
