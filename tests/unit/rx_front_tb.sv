// Unit testbench of rx_front: parsing, admission, commit timing and resets.
`timescale 1ns / 1ps

module rx_front_tb;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        rx_valid = 1'b0;
  logic        rx_sof = 1'b0;
  logic        rx_eof = 1'b0;
  logic        rx_err = 1'b0;
  logic [7:0]  rx_data = 8'd0;
  logic        kbuf_men;
  logic        kbuf_wen;
  logic [7:0]  kbuf_addr;
  logic [31:0] kbuf_din;
  logic [5:0]  wr_ptr_gray;
  logic [5:0]  rd_ptr_gray = 6'd0;

  always #4 rx_clk = ~rx_clk;

  rx_front dut (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .rx_valid    (rx_valid),
    .rx_sof      (rx_sof),
    .rx_eof      (rx_eof),
    .rx_err      (rx_err),
    .rx_data     (rx_data),
    .kbuf_men    (kbuf_men),
    .kbuf_wen    (kbuf_wen),
    .kbuf_addr   (kbuf_addr),
    .kbuf_din    (kbuf_din),
    .wr_ptr_gray (wr_ptr_gray),
    .rd_ptr_gray (rd_ptr_gray)
  );

  // HELPERS

  typedef logic [7:0] frame_t[$];

  function automatic logic [5:0] to_gray(input int unsigned value);
    logic [5:0] binary;
    binary = 6'(value);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] at(input frame_t bytes, input int index);
    return (index < bytes.size()) ? bytes[index] : 8'd0;
  endfunction

  function automatic logic [11:0] vid_at(input frame_t bytes, input int index);
    logic [7:0] high;
    high = at(bytes, index);
    return {high[3:0], at(bytes, index + 1)};
  endfunction

  // An EtherType counts only when both of its bytes are in the frame
  function automatic logic [15:0] ether_at(input frame_t bytes, input int index);
    return (index + 1 < bytes.size()) ? {bytes[index], bytes[index + 1]} : 16'h0000;
  endfunction

  // Reference parse of a whole frame, by byte offsets
  function automatic logic [255:0] model_record(input frame_t b, input logic [5:0] frame);
    logic [255:0] r;
    logic [15:0]  ether;
    logic [7:0]   first;
    logic [7:0]   protocol;
    logic [7:0]   tos;
    logic [7:0]   flags;
    logic [12:0]  fragment;
    int           offset;
    int           ip;
    int           l4;
    int           tags;
    r = '0;
    for (int i = 0; i < 6; i++) begin
      r[47-8*i -: 8] = at(b, i);
      r[95-8*i -: 8] = at(b, 6 + i);
    end
    offset = 12;
    tags = 0;
    ether = ether_at(b, offset);
    while (tags < 2 && (ether == 16'h8100 || ether == 16'h88A8)) begin
      if (tags == 0) begin
        r[107:96] = vid_at(b, offset + 2);
      end else begin
        r[119:108] = vid_at(b, offset + 2);
      end
      tags++;
      offset += 4;
      ether = ether_at(b, offset);
    end
    r[121:120] = 2'(tags);
    if (ether == 16'hF1C1) begin
      r[249] = 1'b1;
      r[248:233] = {at(b, offset + 4), at(b, offset + 5)};
      offset += 6;
      ether = ether_at(b, offset);
    end
    if (ether == 16'h0800) begin
      ip = offset + 2;
      first = at(b, ip);
      if (first[7:4] == 4'd4 && first[3:0] >= 4'd5) begin
        r[122] = 1'b1;
        r[154:123] = {at(b, ip + 12), at(b, ip + 13), at(b, ip + 14), at(b, ip + 15)};
        r[186:155] = {at(b, ip + 16), at(b, ip + 17), at(b, ip + 18), at(b, ip + 19)};
        tos = at(b, ip + 1);
        r[192:187] = tos[7:2];
        protocol = at(b, ip + 9);
        r[200:193] = protocol;
        flags = at(b, ip + 6);
        fragment = {flags[4:0], at(b, ip + 7)};
        if ((protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132) && fragment == 13'd0) begin
          l4 = ip + 4 * int'(first[3:0]);
          r[216:201] = {at(b, l4), at(b, l4 + 1)};
          r[232:217] = {at(b, l4 + 2), at(b, l4 + 3)};
        end
      end
    end
    r[255:250] = frame;
    return r;
  endfunction

  // FRAME BUILDER

  typedef struct {
    int  tags;          // VLAN tags written, up to 3
    bit  rtag;
    bit  rtag_first;    // R-TAG before the VLAN tags
    bit  ipv4;
    int  version;
    int  ihl;
    int  protocol;
    int  fragment;      // flags and offset, 16 bits
    int  length;        // total, FCS included; shorter cuts the frame
  } shape_t;

  function automatic logic [7:0] rnd8();
    return 8'($urandom);
  endfunction

  function automatic frame_t build_frame(input shape_t s);
    frame_t b;
    b = {};
    for (int i = 0; i < 12; i++) begin
      b.push_back(rnd8());
    end
    if (s.rtag && s.rtag_first) begin
      b.push_back(8'hF1);
      b.push_back(8'hC1);
      for (int i = 0; i < 4; i++) begin
        b.push_back(rnd8());
      end
    end
    for (int t = 0; t < s.tags; t++) begin
      if ($urandom_range(1)) begin
        b.push_back(8'h81);
        b.push_back(8'h00);
      end else begin
        b.push_back(8'h88);
        b.push_back(8'hA8);
      end
      b.push_back(rnd8());
      b.push_back(rnd8());
    end
    if (s.rtag && !s.rtag_first) begin
      b.push_back(8'hF1);
      b.push_back(8'hC1);
      for (int i = 0; i < 4; i++) begin
        b.push_back(rnd8());
      end
    end
    if (s.ipv4) begin
      b.push_back(8'h08);
      b.push_back(8'h00);
      b.push_back({4'(s.version), 4'(s.ihl)});
      b.push_back(rnd8());
      for (int i = 2; i < 6; i++) begin
        b.push_back(rnd8());
      end
      b.push_back(8'(s.fragment >> 8));
      b.push_back(8'(s.fragment));
      b.push_back(rnd8());
      b.push_back(8'(s.protocol));
      for (int i = 10; i < 4 * s.ihl; i++) begin
        b.push_back(rnd8());
      end
    end else begin
      b.push_back(rnd8());
      b.push_back(rnd8());
    end
    while (b.size() < s.length) begin
      b.push_back(rnd8());
    end
    while (b.size() > s.length) begin
      void'(b.pop_back());
    end
    return b;
  endfunction

  function automatic shape_t random_shape();
    shape_t s;
    int pick;
    s.tags = $urandom_range(3);
    s.rtag = $urandom_range(1);
    s.rtag_first = ($urandom_range(7) == 0);
    s.ipv4 = ($urandom_range(7) != 0);
    s.version = ($urandom_range(15) == 0) ? 6 : 4;
    s.ihl = ($urandom_range(7) == 0) ? $urandom_range(4) : $urandom_range(15, 5);
    pick = $urandom_range(4);
    s.protocol = (pick == 0) ? 6 : (pick == 1) ? 17 : (pick == 2) ? 132 : (pick == 3) ? 1 : $urandom_range(255);
    pick = $urandom_range(5);
    s.fragment = (pick == 0) ? $urandom_range(16'h1FFF, 1) : (pick == 1) ? 16'h2000 : (pick == 2) ? 16'h4000 : 0;
    s.length = ($urandom_range(9) == 0) ? $urandom_range(60, 1) : $urandom_range(200, 64);
    return s;
  endfunction

  // MODEL STATE

  typedef struct {
    int unsigned  edge_due;
    logic [255:0] record;
  } commit_t;

  commit_t      expected[$];
  int unsigned  edge_count = 0;
  int unsigned  sample_edge;
  int           last_end_edge = -100;
  int unsigned  model_frame = 0;
  int unsigned  committed = 0;      // commits expected so far
  int unsigned  released = 0;       // slots handed back through rd_ptr_gray
  bit           in_frame = 1'b0;
  bit           admitted = 1'b0;
  logic [5:0]   frame_number;
  frame_t       current;
  bit           core_in_reset = 1'b1;
  int unsigned  checks = 0;
  int unsigned  commits_seen = 0;
  int unsigned  refused_seen = 0;
  int unsigned  errors = 0;

  logic [31:0]  kbuf[256];
  logic [7:0]   written[32];
  logic [5:0]   last_wr = 6'd0;

  always @(posedge rx_clk) begin
    edge_count = edge_count + 1;
  end

  // Key buffer port A
  always @(posedge rx_clk) begin
    if (kbuf_men !== 1'b0 && !core_in_reset) begin
      if (kbuf_wen !== 1'b1) begin
        $error("enable without write at edge %0d", edge_count);
        errors++;
      end
      if (kbuf_addr[7:3] != 5'(commits_seen)) begin
        $error("write to slot %0d while slot %0d is next", kbuf_addr[7:3], commits_seen % 32);
        errors++;
      end
      if (commits_seen - released >= 32) begin
        $error("write while the buffer is full");
        errors++;
      end
      kbuf[kbuf_addr] = kbuf_din;
      written[kbuf_addr[7:3]][kbuf_addr[2:0]] = 1'b1;
    end
  end

  // Commits
  always @(negedge rx_clk) begin
    if (!core_in_reset && wr_ptr_gray != last_wr) begin
      logic [255:0] got;
      logic [4:0]   slot;
      commit_t      want;
      slot = 5'(commits_seen);
      if (wr_ptr_gray != to_gray(commits_seen + 1)) begin
        $error("write pointer %b after %0d commits", wr_ptr_gray, commits_seen);
        errors++;
      end
      if (expected.size() == 0) begin
        $error("spurious commit at edge %0d", edge_count);
        errors++;
      end else begin
        want = expected.pop_front();
        for (int w = 0; w < 8; w++) begin
          got[32*w +: 32] = kbuf[{slot, 3'(w)}];
        end
        if (written[slot] != 8'hFF) begin
          $error("slot %0d committed with words %b written", slot, written[slot]);
          errors++;
        end
        if (edge_count != want.edge_due) begin
          $error("commit at edge %0d, expected %0d", edge_count, want.edge_due);
          errors++;
        end
        if (got !== want.record) begin
          $error("record mismatch at commit %0d\n  got  %h\n  want %h", commits_seen, got, want.record);
          errors++;
        end
        checks++;
      end
      written[slot] = 8'h00;
      commits_seen++;
      last_wr = wr_ptr_gray;
    end
  end

  // DRIVERS

  task automatic idle_cycle();
    @(negedge rx_clk);
    rx_valid = 1'b0;
    rx_sof = 1'($urandom_range(1));
    rx_eof = 1'($urandom_range(1));
    rx_err = 1'($urandom_range(1));
    rx_data = rnd8();
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      idle_cycle();
    end
  endtask

  // One byte at the pins, with the model's view of it
  task automatic drive_byte(input logic [7:0] data, input bit sof, input bit eof, input bit err);
    @(negedge rx_clk);
    rx_valid = 1'b1;
    rx_sof = sof;
    rx_eof = eof;
    rx_err = err;
    rx_data = data;
    sample_edge = edge_count + 1;
    if (sof) begin
      frame_number = 6'(model_frame);
      model_frame++;
      in_frame = 1'b1;
      admitted = (committed - released < 32) && (int'(sample_edge) - last_end_edge > 11);
      current = {};
      if (!admitted) begin
        refused_seen++;
      end
    end
    if (in_frame) begin
      current.push_back(data);
      if (eof) begin
        in_frame = 1'b0;
        last_end_edge = int'(sample_edge);
        if (admitted && !err) begin
          expected.push_back('{edge_due: sample_edge + 11, record: model_record(current, frame_number)});
          committed++;
        end
      end
    end
  endtask

  // A frame with idle cycles inside when gaps is set; cut leaves off the eof
  task automatic send(input frame_t b, input bit err, input bit gaps, input bit cut);
    for (int i = 0; i < b.size(); i++) begin
      if (gaps && $urandom_range(3) == 0) begin
        idle($urandom_range(2, 1));
      end
      drive_byte(b[i], i == 0, !cut && i == b.size() - 1, err && i == b.size() - 1);
    end
  endtask

  task automatic send_shape(input shape_t s, input int gap);
    send(build_frame(s), 1'b0, 1'b0, 1'b0);
    idle(gap);
  endtask

  task automatic release_slots(input int count);
    for (int i = 0; i < count && released < commits_seen; i++) begin
      released++;
    end
    // An idle cycle, so that a one-byte frame is not sent twice
    idle_cycle();
    rd_ptr_gray = to_gray(released);
    idle(4);
  endtask

  task automatic drain();
    idle(14);
    release_slots(32);
  endtask

  task automatic port_reset(input int cycles);
    @(posedge rx_clk);
    #1;
    rx_rst_n = 1'b0;
    in_frame = 1'b0;
    model_frame = 0;
    last_end_edge = -100;
    // Commits after this edge are lost
    while (expected.size() > 0 && expected[$].edge_due > edge_count) begin
      void'(expected.pop_back());
      committed--;
    end
    repeat (cycles) @(posedge rx_clk);
    #1;
    rx_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge rx_clk);
    #1;
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    in_frame = 1'b0;
    model_frame = 0;
    last_end_edge = -100;
    expected = {};
    committed = 0;
    released = 0;
    commits_seen = 0;
    rd_ptr_gray = 6'd0;
    last_wr = 6'd0;
    for (int i = 0; i < 32; i++) begin
      written[i] = 8'h00;
    end
    repeat (cycles) @(posedge rx_clk);
    #1;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  function automatic shape_t plain(input int length);
    shape_t s;
    s.tags = 0;
    s.rtag = 1'b0;
    s.rtag_first = 1'b0;
    s.ipv4 = 1'b0;
    s.version = 4;
    s.ihl = 5;
    s.protocol = 6;
    s.fragment = 0;
    s.length = length;
    return s;
  endfunction

  function automatic shape_t ipv4(input int tags, input bit rtag, input int ihl, input int protocol,
                                  input int fragment);
    shape_t s;
    s = plain(96);
    s.tags = tags;
    s.rtag = rtag;
    s.ipv4 = 1'b1;
    s.ihl = ihl;
    s.protocol = protocol;
    s.fragment = fragment;
    return s;
  endfunction

  // TESTS

  int unsigned seed = 1;
  int unsigned frames = 600;

  initial begin
    frame_t b;
    shape_t s;
    int     gap;
    int     kind;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("frames=%d", frames));
    void'($urandom(seed));
    for (int i = 0; i < 32; i++) begin
      written[i] = 8'h00;
    end

    idle(3);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    core_in_reset = 1'b0;
    idle(4);

    // Parsing
    send_shape(plain(64), 20);
    send_shape(ipv4(0, 1'b0, 5, 6, 0), 20);
    send_shape(ipv4(1, 1'b0, 5, 17, 0), 20);
    send_shape(ipv4(2, 1'b0, 5, 132, 0), 20);
    send_shape(ipv4(3, 1'b0, 5, 6, 0), 20);
    send_shape(ipv4(0, 1'b1, 5, 17, 0), 20);
    send_shape(ipv4(2, 1'b1, 7, 17, 0), 20);
    send_shape(ipv4(1, 1'b1, 15, 6, 0), 20);
    send_shape(ipv4(0, 1'b0, 6, 6, 16'h0001), 20);
    send_shape(ipv4(0, 1'b0, 5, 6, 16'h2000), 20);
    send_shape(ipv4(0, 1'b0, 5, 6, 16'h4000), 20);
    send_shape(ipv4(0, 1'b0, 5, 6, 16'h1F00), 20);
    send_shape(ipv4(0, 1'b0, 5, 1, 0), 20);
    send_shape(ipv4(1, 1'b0, 4, 6, 0), 20);
    s = ipv4(0, 1'b1, 5, 6, 0);
    s.rtag_first = 1'b1;
    s.tags = 1;
    send_shape(s, 20);
    s = ipv4(0, 1'b0, 5, 6, 0);
    s.version = 6;
    send_shape(s, 20);
    drain();

    // Runts, one ending on the first byte of a VLAN EtherType
    b = {8'h01, 8'h02, 8'h03};
    send(b, 1'b0, 1'b0, 1'b0);
    idle(12);
    b = {8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h21, 8'h22, 8'h23, 8'h24, 8'h25, 8'h26, 8'h81};
    send(b, 1'b0, 1'b0, 1'b0);
    idle(12);
    b = {8'hAA};
    send(b, 1'b0, 1'b0, 1'b0);
    idle(12);
    drain();

    // Error and cut-off frames
    send(build_frame(ipv4(1, 1'b0, 5, 6, 0)), 1'b1, 1'b0, 1'b0);
    idle(12);
    send(build_frame(ipv4(1, 1'b0, 5, 6, 0)), 1'b0, 1'b0, 1'b1);
    send_shape(ipv4(1, 1'b0, 5, 6, 0), 20);
    drain();

    // Guard after eof: sampled 11 cycles after is refused, 12 is taken
    send_shape(plain(64), 10);
    send_shape(plain(64), 11);
    send_shape(plain(64), 0);
    send_shape(plain(70), 3);
    send_shape(plain(70), 11);
    drain();
    if (expected.size() != 0) begin
      $error("guard test left %0d commits", expected.size());
      errors++;
    end

    // Full buffer
    for (int i = 0; i < 34; i++) begin
      send_shape(ipv4(0, 1'b0, 5, 17, 0), 12);
    end
    idle(20);
    release_slots(1);
    send_shape(ipv4(0, 1'b0, 5, 17, 0), 12);
    send_shape(ipv4(0, 1'b0, 5, 17, 0), 12);
    drain();

    // Port reset inside a frame and inside the commit window
    b = build_frame(plain(80));
    fork
      send(b, 1'b0, 1'b0, 1'b0);
      begin
        repeat (30) @(negedge rx_clk);
        port_reset(4);
      end
    join
    idle(20);
    send_shape(plain(64), 0);
    port_reset(5);
    send_shape(plain(64), 12);
    send_shape(plain(64), 12);
    drain();

    // First sof right after the reset pin rises
    port_reset(4);
    send_shape(ipv4(1, 1'b1, 5, 6, 0), 12);
    drain();

    // Core reset clears the pointers
    send_shape(plain(64), 5);
    core_reset(6);
    send_shape(plain(64), 12);
    send_shape(ipv4(2, 1'b1, 6, 17, 0), 12);
    drain();

    // Random traffic
    for (int n = 0; n < int'(frames); n++) begin
      b = build_frame(random_shape());
      gap = ($urandom_range(3) == 0) ? $urandom_range(12, 8) : $urandom_range(40, 0);
      kind = $urandom_range(19);
      case (kind)
        0: begin
          send(b, 1'b1, 1'b1, 1'b0);
        end
        1: begin
          send(b, 1'b0, 1'b1, 1'b1);
        end
        2: begin
          if (n % 5 == 0) begin
            port_reset($urandom_range(8, 4));
          end
          send(b, 1'b0, 1'b1, 1'b0);
        end
        default: begin
          send(b, 1'b0, ($urandom_range(3) == 0), 1'b0);
        end
      endcase
      idle(gap);
      if ($urandom_range(2) == 0) begin
        release_slots($urandom_range(8));
      end
    end
    drain();
    idle(20);

    if (expected.size() != 0) begin
      $error("%0d commits never came", expected.size());
      errors++;
    end
    $display("rx_front_tb: %0d commits checked, %0d frames refused", checks, refused_seen);
    if (checks < 100 || refused_seen < 10) begin
      $error("too little was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
