`timescale 1ns / 1ps

package frer_stim_pkg;

  // RANDOM NUMBERS
  // A private xorshift generator keeps a seed's run the same in every simulator.

  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic void seed(int unsigned value);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'd0, value} * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    repeat (8) void'(rnd());
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * real'(rnd()) / 4294967296.0;
  endfunction

  // FRAME HEADERS
  // Wider than the model's builder: a third tag, any IPv4 version and IHL,
  // IPv4 flags, and frames cut short inside their headers.

  import frer_model_pkg::bytes_t;

  typedef struct {
    logic [47:0] da;
    logic [47:0] sa;
    int          tags;                 // VLAN tags written, 0 to 3
    logic [15:0] tpid [3];
    logic [15:0] tci [3];
    bit          rtag;
    bit          rtag_first;           // R-TAG ahead of the VLAN tags
    logic [15:0] seq;
    logic [15:0] ethertype;
    bit          ip;                   // write an IPv4-style header after the EtherType
    logic [3:0]  version;
    logic [3:0]  ihl;
    logic [5:0]  dscp;
    logic [7:0]  protocol;
    logic [2:0]  flags;
    logic [12:0] fragment;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] l4_src;
    logic [15:0] l4_dst;
    int          length;               // bytes from the start byte to the end byte
    bit          fcs;                  // last four bytes are the FCS
  } header_t;

  function automatic logic [47:0] unicast(logic [47:0] value);
    value[40] = 1'b0;
    value[41] = 1'b1;
    return value;
  endfunction

  function automatic header_t default_header();
    header_t h;
    h.da         = unicast({rnd(), 16'(rnd())});
    h.sa         = unicast({rnd(), 16'(rnd())});
    h.tags       = 0;
    h.tpid       = '{16'h8100, 16'h8100, 16'h8100};
    h.tci        = '{16'h0000, 16'h0000, 16'h0000};
    h.rtag       = 1'b0;
    h.rtag_first = 1'b0;
    h.seq        = '0;
    h.ethertype  = 16'h0800;
    h.ip         = 1'b1;
    h.version    = 4'd4;
    h.ihl        = 4'd5;
    h.dscp       = '0;
    h.protocol   = 8'd17;
    h.flags      = 3'b010;
    h.fragment   = '0;
    h.ip_src     = rnd();
    h.ip_dst     = rnd();
    h.l4_src     = 16'(rnd());
    h.l4_dst     = 16'(rnd());
    h.length     = 64;
    h.fcs        = 1'b1;
    return h;
  endfunction

  function automatic void push16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void push32(ref bytes_t data, input logic [31:0] value);
    push16(data, value[31:16]);
    push16(data, value[15:0]);
  endfunction

  function automatic logic [31:0] crc32(const ref bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bytes_t build_frame(header_t h);
    bytes_t      data;
    int          ip_start = 0;
    int          body = 0;
    logic [31:0] fcs = '0;

    for (int i = 5; i >= 0; i--) data.push_back(h.da[8*i +: 8]);
    for (int i = 5; i >= 0; i--) data.push_back(h.sa[8*i +: 8]);

    if (h.rtag && h.rtag_first) begin
      push16(data, 16'hF1C1);
      push16(data, 16'h0000);
      push16(data, h.seq);
    end
    for (int t = 0; t < h.tags; t++) begin
      push16(data, h.tpid[t]);
      push16(data, h.tci[t]);
    end
    if (h.rtag && !h.rtag_first) begin
      push16(data, 16'hF1C1);
      push16(data, 16'h0000);
      push16(data, h.seq);
    end
    push16(data, h.ethertype);

    if (h.ip) begin
      ip_start = data.size();
      body = h.length - ip_start - (h.fcs ? 4 : 0);
      data.push_back({h.version, h.ihl});
      data.push_back({h.dscp, 2'(rnd())});
      push16(data, 16'(body > 20 ? body : 20));
      push16(data, 16'(rnd()));
      push16(data, {h.flags, h.fragment});
      data.push_back(8'd64);
      data.push_back(h.protocol);
      push16(data, 16'(rnd()));
      push32(data, h.ip_src);
      push32(data, h.ip_dst);
      while (data.size() < ip_start + 4 * int'(h.ihl)) data.push_back(8'h01);
      push16(data, h.l4_src);
      push16(data, h.l4_dst);
    end

    // payload, then cut to length
    while (data.size() < h.length - (h.fcs ? 4 : 0)) data.push_back(8'(rnd()));
    while (data.size() > h.length - (h.fcs ? 4 : 0)) void'(data.pop_back());
    if (h.fcs) begin
      fcs = crc32(data);
      for (int i = 0; i < 4; i++) data.push_back(fcs[8*i +: 8]);
    end
    return data;
  endfunction

  // RECEIVE JOBS

  class rx_job;
    bytes_t data;
    bit     eof = 1'b1;          // 0: the frame stops without an end byte
    bit     err = 0;
    int     gap_after = 20;      // idle cycles after the last byte
    int     holes [$];           // byte positions preceded by one cycle with valid low
    bit     stray = 0;           // valid bytes with no start byte, outside any frame
    int     stream = -1;         // index in the bench's stream list, -1 for none
    // hand-derived decision, checked in addition to the model; -1 for none
    int     expect_hit = -1;
    int     expect_handle = -1;
    int     expect_pass = -1;
    int     expect_tag_op = -1;
    int     expect_seq = -1;
    string  label;
  endclass

  // STREAMS

  class stream_def;
    int           index = 0;
    string        name;
    header_t      header;
    int           profile = 0;
    int           handle = -1;
    bit           recover = 0;
    bit           gen = 0;
    logic [1:0]   tag_op = '0;
    bit [3:0]     ports;
    bit           active = 1'b1;
    logic [255:0] entry = '0;
    logic [15:0]  talker = '0;  // newest sequence number of the talker
    logic [15:0]  sent [4] = '{default: '0};  // last sequence number each port carried
  endclass

endpackage
