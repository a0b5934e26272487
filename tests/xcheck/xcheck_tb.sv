// Four-state check of frer: no unknown control output from reset on, through traffic and resets.
`timescale 1ns / 1ps

module xcheck_tb;

  // Handle width of the design: 8 for the 256-stream part, 9 for the
  // 512-stream derivative, given as XCHECK_HANDLE_BITS.
`ifdef XCHECK_HANDLE_BITS
  localparam int HANDLE_BITS = `XCHECK_HANDLE_BITS;
`else
  localparam int HANDLE_BITS = 8;
`endif

  // CLOCKS
  // The port clocks sit apart within the 100 ppm allowed around 125 MHz, so
  // the five domains drift against each other as they do in the system.
  logic       core_clk = 1'b0;
  logic [3:0] rx_clk = '0;

  always #3.5715 core_clk = ~core_clk;

  localparam realtime RX_HALF [4] = '{4.0, 3.9996, 4.0004, 4.0002};

  for (genvar port = 0; port < 4; port++) begin : g_rx_clock
    initial begin
      #(1.3 * (port + 1));
      forever #(RX_HALF[port]) rx_clk[port] = ~rx_clk[port];
    end
  end

  // DEVICE
  logic       core_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] rx_valid = '0;
  logic [3:0] rx_sof = '0;
  logic [3:0] rx_eof = '0;
  logic [3:0] rx_err = '0;
  logic [7:0] rx_data [4] = '{default: 8'h00};
  logic        dsc_ready = 1'b1;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_last = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_out_ready = 1'b1;

  wire        dsc_valid, dsc_hit, dsc_pass;
  wire [1:0]  dsc_port, dsc_tag_op;
  wire [5:0]  dsc_frame;
  wire [HANDLE_BITS-1:0] dsc_handle;
  wire [15:0] dsc_seq;
  wire        cfg_in_ready, cfg_out_valid, cfg_out_last;
  wire [31:0] cfg_out_data;
  wire [11:0] scan_out;

  frer dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .rx0_valid     (rx_valid[0]),
    .rx0_sof       (rx_sof[0]),
    .rx0_eof       (rx_eof[0]),
    .rx0_err       (rx_err[0]),
    .rx0_data      (rx_data[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_sof       (rx_sof[1]),
    .rx1_eof       (rx_eof[1]),
    .rx1_err       (rx_err[1]),
    .rx1_data      (rx_data[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_sof       (rx_sof[2]),
    .rx2_eof       (rx_eof[2]),
    .rx2_err       (rx_err[2]),
    .rx2_data      (rx_data[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_sof       (rx_sof[3]),
    .rx3_eof       (rx_eof[3]),
    .rx3_err       (rx_err[3]),
    .rx3_data      (rx_data[3]),
    .dsc_valid     (dsc_valid),
    .dsc_ready     (dsc_ready),
    .dsc_port      (dsc_port),
    .dsc_frame     (dsc_frame),
    .dsc_hit       (dsc_hit),
    .dsc_handle    (dsc_handle),
    .dsc_pass      (dsc_pass),
    .dsc_tag_op    (dsc_tag_op),
    .dsc_seq       (dsc_seq),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_last   (cfg_in_last),
    .cfg_in_data   (cfg_in_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_last  (cfg_out_last),
    .cfg_out_data  (cfg_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out)
  );

  // CHECKER
  // Outputs change only after rising edges, so every core cycle is sampled at
  // its falling edge. Descriptor and response fields are checked only while
  // their valid is 1, since they are data otherwise.
  bit armed = 1'b0;
  int x_errors = 0;
  int cycles = 0;
  int descriptors = 0;
  int responses = 0;
  int hits = 0;

  task automatic report_x(string what);
    x_errors++;
    if (x_errors <= 20) $error("%s unknown at %0t (cycle %0d)", what, $realtime, cycles);
  endtask

  always @(negedge core_clk) begin
    if (armed) begin
      cycles++;
      if ($isunknown(dsc_valid)) report_x("dsc_valid");
      if ($isunknown(cfg_in_ready)) report_x("cfg_in_ready");
      if ($isunknown(cfg_out_valid)) report_x("cfg_out_valid");
      if ($isunknown(cfg_out_last)) report_x("cfg_out_last");
      if (dsc_valid === 1'b1 && $isunknown({dsc_port, dsc_frame, dsc_hit, dsc_handle, dsc_pass, dsc_tag_op, dsc_seq})) begin
        report_x($sformatf("descriptor field (port %b frame %b hit %b handle %b pass %b tag_op %b seq %b)",
                           dsc_port, dsc_frame, dsc_hit, dsc_handle, dsc_pass, dsc_tag_op, dsc_seq));
      end
      if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) report_x($sformatf("cfg_out_data %h", cfg_out_data));
      if (!core_rst_n && {dsc_valid, cfg_in_ready, cfg_out_valid} !== 3'b000) begin
        $error("dsc_valid %b, cfg_in_ready %b, cfg_out_valid %b in core reset at %0t",
               dsc_valid, cfg_in_ready, cfg_out_valid, $realtime);
        x_errors++;
      end
    end

    // Descriptor backpressure: ready drops for 12 of every 64 cycles.
    dsc_ready = (cycles % 64) >= 12;
    if (dsc_valid === 1'b1 && dsc_ready) begin
      descriptors++;
      hits += dsc_hit === 1'b1;
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready && cfg_out_last === 1'b1) responses++;
  end

  // RESETS
  // A reset lasts the minimum the interface allows: four rising edges of every
  // clock it resets. The first one starts at time 0, from unknown pins, as a
  // power-on reset does.
  task automatic wait_edges(input bit core, input logic [3:0] ports);
    fork
      if (core) repeat (4) @(posedge core_clk);
      if (ports[0]) repeat (4) @(posedge rx_clk[0]);
      if (ports[1]) repeat (4) @(posedge rx_clk[1]);
      if (ports[2]) repeat (4) @(posedge rx_clk[2]);
      if (ports[3]) repeat (4) @(posedge rx_clk[3]);
    join
  endtask

  task automatic core_reset(input realtime offset);
    #(offset);
    core_rst_n = 1'b0;
    rx_rst_n = '0;
    armed = 1'b1;
    wait_edges(1'b1, 4'hf);
    #0.7;
    core_rst_n = 1'b1;
    rx_rst_n = '1;
  endtask

  task automatic port_reset(input int port);
    #0.9;
    rx_rst_n[port] = 1'b0;
    wait_edges(1'b0, 4'(1 << port));
    #0.5;
    rx_rst_n[port] = 1'b1;
  endtask

  // CONFIGURATION
  typedef logic [31:0] words_t [$];

  int requests = 0;

  task automatic cfg_send(input words_t words);
    foreach (words[index]) begin
      @(negedge core_clk);
      cfg_in_valid = 1'b1;
      cfg_in_data = words[index];
      cfg_in_last = index == words.size() - 1;
      while (cfg_in_ready !== 1'b1) @(negedge core_clk);
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    cfg_in_data = '0;
    requests++;
  endtask

  // A 9-bit index takes bit 8 from header bit 0.

  function automatic logic [31:0] header(logic [7:0] opcode, logic [8:0] index);
    return {opcode, 8'(requests), index[7:0], 7'h00, index[8]};
  endfunction

  // One stream keyed on the destination address alone, in profile 0.
  localparam logic [47:0] STREAM_DA = 48'h02_00_5E_10_20_31;
  localparam logic [47:0] OTHER_DA  = 48'h02_00_5E_77_66_55;

  // Hash A folds the key in parts as wide as a handle.
  function automatic logic [8:0] hash_a(logic [255:0] key);
    logic [260:0] wide = 261'(key);
    logic [8:0]   hash = '0;
    for (int index = 0; index < 261 / HANDLE_BITS; index++) hash ^= 9'(wide[HANDLE_BITS * index +: HANDLE_BITS]);
    return hash;
  endfunction

  task automatic install_stream();
    logic [255:0] mask = 256'h0;
    logic [255:0] entry = 256'h0;
    words_t words;

    mask[47:0] = '1;
    words = '{header(8'h01, 8'd0)};
    for (int index = 0; index < 8; index++) words.push_back(mask[32 * index +: 32]);
    cfg_send(words);

    // Recovery on, R-TAG stripped, take_any set in the state
    entry[47:0] = STREAM_DA;
    entry[236] = 1'b1;
    entry[239:238] = 2'd2;
    words = '{header(8'h02, hash_a(entry[232:0]))};
    for (int index = 0; index < 8; index++) words.push_back(entry[32 * index +: 32]);
    words.push_back(32'h0000_0000);
    words.push_back(32'h0001_0000);
    words.push_back(32'h0000_0000);
    words.push_back(32'h0000_0000);
    cfg_send(words);
  endtask

  task automatic read_stream();
    logic [255:0] key = 256'h0;
    key[47:0] = STREAM_DA;
    cfg_send('{header(8'h05, hash_a(key))});
  endtask

  // FRAMES
  typedef logic [7:0] bytes_t [$];

  function automatic bytes_t frame_bytes(logic [47:0] da, logic [15:0] seq, int port);
    bytes_t frame;
    for (int index = 5; index >= 0; index--) frame.push_back(da[8 * index +: 8]);
    frame = {frame, 8'h02, 8'h11, 8'h22, 8'h33, 8'h44, 8'(port)};
    frame = {frame, 8'hF1, 8'hC1, 8'h00, 8'h00, seq[15:8], seq[7:0], 8'h08, 8'h00};
    frame = {frame, 8'h45, 8'h00, 8'h00, 8'h2E, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00};
    frame = {frame, 8'hC0, 8'hA8, 8'h00, 8'(port), 8'hC0, 8'hA8, 8'h01, 8'h01};
    frame = {frame, 8'h13, 8'h88, 8'h13, 8'h89};
    while (frame.size() < 64) frame.push_back(8'(frame.size()));
    return frame;
  endfunction

  task automatic send_frame(input int port, input bytes_t frame, input bit error = 1'b0);
    foreach (frame[index]) begin
      @(negedge rx_clk[port]);
      rx_valid[port] = 1'b1;
      rx_sof[port] = index == 0;
      rx_eof[port] = index == frame.size() - 1;
      rx_err[port] = error && index == frame.size() - 1;
      rx_data[port] = frame[index];
    end
    @(negedge rx_clk[port]);
    rx_valid[port] = 1'b0;
    rx_sof[port] = 1'b0;
    rx_eof[port] = 1'b0;
    rx_err[port] = 1'b0;
    rx_data[port] = 8'h00;
    repeat (20) @(negedge rx_clk[port]);
  endtask

  // Ports 0 and 1 carry the stream's two copies, port 2 other traffic and a
  // bad frame, port 3 other traffic.
  task automatic traffic(input int frames, input logic [15:0] first_seq);
    fork
      for (int index = 0; index < frames; index++) send_frame(0, frame_bytes(STREAM_DA, first_seq + 16'(index), 0));
      for (int index = 0; index < frames; index++) send_frame(1, frame_bytes(STREAM_DA, first_seq + 16'(index), 1));
      for (int index = 0; index < frames; index++) send_frame(2, frame_bytes(OTHER_DA, first_seq, 2), index == 1);
      for (int index = 0; index < frames; index++) send_frame(3, frame_bytes(OTHER_DA, 16'hFFFF, 3));
    join
  endtask

  // SEQUENCE
  initial begin
    int reset_descriptors;

    core_reset(0ns);
    repeat (4) @(posedge core_clk);

    // Traffic alongside configuration
    fork
      begin
        install_stream();
        cfg_send('{header(8'h06, 8'd2), 32'd2048});
        cfg_send('{header(8'h06, 8'd1), 32'd1});
        cfg_send('{header(8'h07, 8'd0)});
        cfg_send('{header(8'h09, 8'd0)});
      end
      begin
        repeat (40) @(posedge core_clk);
        traffic(4, 16'd100);
      end
    join
    read_stream();
    repeat (200) @(posedge core_clk);
    if (descriptors == 0 || hits == 0) begin
      $error("traffic gave %0d descriptors and %0d hits, so the outputs were not exercised", descriptors, hits);
      x_errors++;
    end

    // Port reset in the middle of a frame on port 2
    fork
      traffic(2, 16'd200);
      begin
        repeat (30) @(posedge rx_clk[2]);
        port_reset(2);
      end
    join
    repeat (200) @(posedge core_clk);

    // Core reset while frames are in flight
    reset_descriptors = descriptors;
    fork
      traffic(2, 16'd300);
      begin
        repeat (60) @(posedge core_clk);
        core_reset(1.1ns);
      end
    join
    cfg_send('{header(8'h07, 8'd2)});
    traffic(2, 16'd400);
    repeat (300) @(posedge core_clk);
    if (descriptors == reset_descriptors) begin
      $error("no descriptor after the last core reset");
      x_errors++;
    end
    if (responses != requests) begin
      $error("%0d responses to %0d requests", responses, requests);
      x_errors++;
    end

    $display("%0d core cycles checked, %0d descriptors (%0d hits), %0d requests, %0d responses",
             cycles, descriptors, hits, requests, responses);
    if (x_errors != 0) $fatal(1, "XCHECK FAIL: %0d errors", x_errors);
    $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "XCHECK FAIL: time-out");
  end

endmodule
