`timescale 1ns / 1ps

module frer_tb;

  import frer_pkg::*;
  import frer_model_pkg::*;
  import frer_stim_pkg::*;
  import frer_sb_pkg::*;

  typedef logic [31:0] words_t[$];
  typedef enum int {T_OFF, T_MIN, T_MIXED, T_SPARSE} traffic_e;
  typedef enum int {R_HIGH, R_LOW, R_RANDOM} ready_e;

  localparam real RX_PERIOD = 8.0;

  // SETTINGS

  string test_name = "workload";
  int    seed_value = 1;
  real   core_period = 7.143;
  real   rx_period [4] = '{default: 0.0};
  real   rx_phase [4] = '{default: 0.0};
  bit    started = 0;

  frer_scoreboard sb = new();

  // PINS

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rx_clk [4] = '{default: 1'b0};
  logic        rx_rst_n [4] = '{default: 1'b1};
  logic        rx_valid [4] = '{default: 1'b0};
  logic        rx_sof [4] = '{default: 1'b0};
  logic        rx_eof [4] = '{default: 1'b0};
  logic        rx_err [4] = '{default: 1'b0};
  logic [7:0]  rx_data [4] = '{default: 8'h00};
  logic        dsc_valid;
  logic        dsc_ready = 1'b0;
  logic [1:0]  dsc_port;
  logic [5:0]  dsc_frame;
  logic        dsc_hit;
  logic [7:0]  dsc_handle;
  logic        dsc_pass;
  logic [1:0]  dsc_tag_op;
  logic [15:0] dsc_seq;
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic        cfg_in_last = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b1;
  logic        cfg_out_last;
  logic [31:0] cfg_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // Edges are placed from an absolute schedule, so a ppm offset below the time
  // precision still accumulates.

  longint  core_edges = 0;
  realtime core_next_rise = 0.0;
  realtime core_last_rise = -100.0;

  initial begin
    realtime t;
    wait (started);
    t = $realtime + core_period / 2.0;
    forever begin
      core_next_rise = t;
      #(t - $realtime);
      core_clk = 1'b1;
      core_edges++;
      core_last_rise = $realtime;
      core_next_rise = t + core_period;
      t += core_period / 2.0;
      #(t - $realtime);
      core_clk = 1'b0;
      t += core_period / 2.0;
    end
  end

  bit      rx_run [4] = '{default: 0};
  longint  rx_edges [4] = '{default: 0};
  longint  rx_stop_at [4] = '{default: -1};  // the clock stops after this edge
  realtime rx_next_rise [4] = '{default: 0.0};
  realtime rx_last_rise [4] = '{default: -100.0};

  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      realtime t;
      wait (started);
      t = $realtime + rx_phase[n];
      forever begin
        rx_next_rise[n] = t;
        #(t - $realtime);
        if (!rx_run[n]) begin
          rx_next_rise[n] = 1.0e15;
          wait (rx_run[n]);
          t = $realtime + rx_period[n] / 2.0;
        end else begin
          rx_clk[n] = 1'b1;
          rx_edges[n]++;
          rx_last_rise[n] = $realtime;
          rx_next_rise[n] = t + rx_period[n];
          if (rx_edges[n] == rx_stop_at[n]) rx_run[n] = 1'b0;
          t += rx_period[n] / 2.0;
          #(t - $realtime);
          rx_clk[n] = 1'b0;
          t += rx_period[n] / 2.0;
        end
      end
    end
  end

  // Asynchronous events are kept clear of every rising edge, so that no edge
  // samples a pin in the same time step as it changes.
  function automatic bit clear_of_edges(real margin);
    realtime now = $realtime;
    if (core_next_rise - now < margin || now - core_last_rise < margin) return 1'b0;
    foreach (rx_run[n]) begin
      if (rx_run[n] && rx_next_rise[n] - now < margin) return 1'b0;
      if (now - rx_last_rise[n] < margin) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic async_point();
    while (!clear_of_edges(0.35)) #0.11;
  endtask

  // RECEIVE DRIVERS AND MONITORS

  traffic_e traffic [4] = '{default: T_OFF};
  bit       noise [4] = '{default: 0};
  rx_job    jobs [4][$];
  rx_job    sof_jobs [4][$];         // jobs whose start byte is on the pins
  rx_job    drv_job [4];
  int       drv_pos [4] = '{default: 0};
  int       drv_gap [4] = '{default: 0};
  bit       drv_hole [4] = '{default: 0};
  int       since_release [4] = '{default: 0};  // port edges since both reset inputs rose
  longint   last_eof_seen [4] = '{default: -1};
  realtime  last_eof_time [4] = '{default: 0.0};
  realtime  last_sof_time [4] = '{default: 0.0};
  int       first_edge_starts [4] = '{default: 0};  // frames started at the first edge that takes them
  int       stops [4] = '{default: 0};
  int       port_streams [4][$];     // streams a port may carry, empty for all
  int       miss_percent = 15;
  int       rogue_percent = 0;
  int       untagged_percent = 0;
  int       old_percent = 0;
  int       fixed_seq = -1;          // every R-TAG of stream traffic carries it, -1 for none
  int       holes_percent = 0;

  function automatic bit may_start(int n);
    return rx_rst_n[n] && core_rst_n && since_release[n] >= 1;
  endfunction

  function automatic void idle(int n);
    rx_valid[n] = 1'b0;
    rx_data[n]  = 8'(rnd());
    rx_sof[n]   = noise[n] ? 1'(rnd()) : 1'b0;
    rx_eof[n]   = noise[n] ? 1'(rnd()) : 1'b0;
    rx_err[n]   = noise[n] ? 1'(rnd()) : 1'b0;
  endfunction

  task automatic drive_port(int n);
    rx_job j;
    if (drv_job[n] == null && drv_gap[n] > 0) begin
      idle(n);
      drv_gap[n]--;
      return;
    end
    if (drv_job[n] == null && may_start(n)) begin
      if (jobs[n].size() == 0 && traffic[n] != T_OFF) jobs[n].push_back(traffic_job(n));
      if (jobs[n].size() > 0) begin
        drv_job[n]  = jobs[n].pop_front();
        drv_pos[n]  = 0;
        drv_hole[n] = 1'b0;
      end
    end
    j = drv_job[n];
    if (j == null) begin
      idle(n);
      return;
    end
    if (!drv_hole[n] && j.holes.size() > 0 && j.holes[0] == drv_pos[n]) begin
      void'(j.holes.pop_front());
      drv_hole[n] = 1'b1;
      idle(n);
      return;
    end
    drv_hole[n] = 1'b0;
    rx_valid[n] = 1'b1;
    rx_sof[n]   = !j.stray && drv_pos[n] == 0;
    rx_eof[n]   = j.eof && drv_pos[n] == j.data.size() - 1;
    rx_err[n]   = rx_eof[n] && j.err;
    rx_data[n]  = j.data[drv_pos[n]];
    if (drv_pos[n] == 0 && !j.stray) sof_jobs[n].push_back(j);
    drv_pos[n]++;
    if (drv_pos[n] == j.data.size()) begin
      drv_gap[n] = j.gap_after;
      drv_job[n] = null;
    end
  endtask

  for (genvar n = 0; n < 4; n++) begin : g_port
    always @(posedge rx_clk[n]) begin
      rx_job job;
      job = null;
      if (!(rx_rst_n[n] && core_rst_n)) since_release[n] = 0;
      else if (since_release[n] < 1_000_000) since_release[n]++;
      if (rx_valid[n] && rx_sof[n] && sof_jobs[n].size() > 0) job = sof_jobs[n].pop_front();
      if (rx_valid[n] && rx_sof[n] && since_release[n] == 2) first_edge_starts[n]++;
      sb.rx_edge(n, rx_edges[n], since_release[n] >= 2, since_release[n] == 1,
                 rx_valid[n], rx_sof[n], rx_eof[n], rx_err[n], rx_data[n], job,
                 $realtime, core_edges);
      if (rx_valid[n] && rx_sof[n] && since_release[n] >= 2) last_sof_time[n] = $realtime;
      if (rx_valid[n] && rx_eof[n] && since_release[n] >= 2) begin
        last_eof_seen[n] = rx_edges[n];
        last_eof_time[n] = $realtime;
      end
    end

    always @(negedge rx_clk[n]) drive_port(n);

    always @(negedge rx_rst_n[n]) sb.port_reset(n);
  end

  // STREAMS AND TRAFFIC

  logic [255:0] masks [P];
  bit           used [256] = '{default: 0};
  stream_def    streams [$];

  function automatic logic [255:0] header_record(header_t h);
    return frer_model::record(build_frame(h), 6'd0);
  endfunction

  function automatic logic [15:0] next_seq(stream_def s, int n);
    logic [15:0] lag = s.talker - s.sent[n];
    if (old_percent > 0 && chance(old_percent)) return s.talker - 16'(pick(1, 20));
    if (lag == 0) begin
      s.talker = s.talker + 16'd1;
      if (chance(3)) s.talker = s.talker + 16'd1;
      s.sent[n] = s.talker;
    end else if (lag > 16'd8 && lag < 16'h8000) begin
      s.sent[n] = s.talker - 16'(pick(0, 2));
    end else begin
      s.sent[n] = s.sent[n] + 16'd1;
      if (chance(3) && s.sent[n] != s.talker) s.sent[n] = s.sent[n] + 16'd1;
    end
    return s.sent[n];
  endfunction

  int longest = 1518;

  function automatic int frame_length(traffic_e mode);
    int roll;
    int length;
    if (mode == T_MIN) return 64;
    roll = pick(0, 99);
    if (roll < 50) length = 64;
    else if (roll < 80) length = pick(65, 256);
    else if (roll < 95) length = pick(257, 600);
    else if (roll < 99) length = pick(601, 1000);
    else length = 1518;
    return length < longest ? length : longest;
  endfunction

  function automatic header_t miss_header();
    header_t h = default_header();
    h.tags = pick(0, 2);
    foreach (h.tci[t]) h.tci[t] = 16'(rnd());
    h.tpid[0] = chance(50) ? 16'h8100 : 16'h88A8;
    h.rtag = chance(30);
    h.seq = 16'(rnd());
    h.ip = chance(70);
    if (!h.ip) h.ethertype = 16'h88B5;
    h.protocol = chance(50) ? 8'd17 : 8'd6;
    return h;
  endfunction

  function automatic rx_job traffic_job(int n);
    rx_job     j = new();
    header_t   h;
    stream_def s = null;
    int        candidates [$];

    if (port_streams[n].size() > 0) begin
      for (int i = 0; i < port_streams[n].size(); i++)
        if (streams[port_streams[n][i]].active) candidates.push_back(port_streams[n][i]);
    end else begin
      foreach (streams[i]) if (streams[i].ports[n] && streams[i].active) candidates.push_back(i);
    end
    if (candidates.size() > 0 && !chance(miss_percent))
      s = streams[candidates[pick(0, candidates.size() - 1)]];

    if (s == null) begin
      h = miss_header();
    end else begin
      h = s.header;
      j.stream = s.index;
      if (h.rtag) h.seq = fixed_seq >= 0 ? 16'(fixed_seq) : next_seq(s, n);
      if (s.recover && untagged_percent > 0 && chance(untagged_percent)) h.rtag = 1'b0;
      if (s.recover && rogue_percent > 0 && chance(rogue_percent)) h.seq = h.seq + 16'(pick(16, 40000));
    end
    h.length = frame_length(traffic[n]);
    j.data = build_frame(h);

    case (traffic[n])
      T_MIN:    j.gap_after = 20;
      T_MIXED:  j.gap_after = chance(70) ? 20 : pick(21, 60);
      default:  j.gap_after = pick(20, 400);
    endcase
    if (traffic[n] == T_MIXED) begin
      if (chance(2)) begin
        j.err = 1'b1;
      end else if (chance(1)) begin
        j.eof = 1'b0;                      // cut by the next start byte
        j.gap_after = 0;
        repeat (pick(1, j.data.size() - 2)) void'(j.data.pop_back());
      end else if (chance(1)) begin
        j.eof = 1'b0;                      // ends without an end byte
        j.gap_after = 30;
      end
    end
    if (holes_percent > 0 && chance(holes_percent)) begin
      for (int p = 1; p < j.data.size(); p += pick(5, 40)) j.holes.push_back(p);
    end
    return j;
  endfunction

  // CORE SIDE

  class cfg_job;
    words_t     words;
    bit         model_check = 1'b1;
    int         stop_after = 1 << 30;     // words sent before valid stays low
    bit         aborted;
    longint     taken = -1;               // core edge that took the last word
    request_rec rec;
  endclass

  cfg_job  cfg_queue [$];
  int      cfg_pos = 0;
  int      cfg_tag = 0;
  bit      cfg_took = 0;
  bit      cfg_gaps = 0;
  bit      rsp_stalls = 0;
  bit      rsp_hold_low = 0;
  ready_e  ready_mode = R_HIGH;
  int      ready_percent = 90;

  int      core_since_release = 0;
  bit      check_outputs = 0;
  bit      dsc_held = 0;
  dsc_t    dsc_last = '0;
  bit      rsp_held = 0;
  bit      rsp_offered = 0;
  longint  rsp_rise = -1;        // first cycle of the latest response with cfg_out_valid 1
  logic [32:0] rsp_last = '0;
  words_t  rsp_words;
  longint  transfers = 0;
  realtime last_pass_time [256] = '{default: 0.0};

  // saturated decision rate
  bit      sat_active = 0;
  int      sat_seen = 0;
  int      sat_count = 0;
  longint  sat_prev_edge = 0;
  longint  sat_min_spacing = 1 << 30;
  realtime sat_first = 0.0;
  realtime sat_last = 0.0;

  function automatic dsc_t dsc_pins();
    dsc_t d;
    d.port   = dsc_port;
    d.frame  = dsc_frame;
    d.hit    = dsc_hit;
    d.handle = dsc_handle;
    d.pass   = dsc_pass;
    d.tag_op = dsc_tag_op;
    d.seq    = dsc_seq;
    return d;
  endfunction

  int      sat_port_count [4] = '{default: 0};

  function automatic void saturation(longint show_edge, int port);
    int least = 1 << 30;
    if (!sat_active) return;
    sat_seen++;
    if (sat_seen <= 16) return;       // the queue's backlog leaves first
    foreach (sb.undecided[p]) if (sb.undecided[p] < least) least = sb.undecided[p];
    if (least < DSC_DEPTH + 3) begin
      sat_active = 1'b0;
      return;
    end
    if (sat_count > 0 && show_edge - sat_prev_edge < sat_min_spacing)
      sat_min_spacing = show_edge - sat_prev_edge;
    if (sat_count == 0) sat_first = $realtime;
    sat_last = $realtime;
    sat_count++;
    sat_port_count[port]++;
    sat_prev_edge = show_edge;
  endfunction

  always @(posedge core_clk) begin
    dsc_t d;
    if (!core_rst_n) core_since_release = 0;
    else if (core_since_release < 1_000_000) core_since_release++;
    if (dsc_ready !== 1'b1) sb.last_ready_low = core_edges;

    if (core_since_release <= 2) begin
      if (check_outputs && (dsc_valid !== 1'b0 || cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0))
        sb.fail("dsc_valid, cfg_in_ready or cfg_out_valid is not 0 while the core is in reset");
      dsc_held = 1'b0;
      rsp_held = 1'b0;
      rsp_offered = 1'b0;
    end else begin
      if (core_since_release == 4 && cfg_in_ready !== 1'b1)
        sb.fail("cfg_in_ready is not 1 in the first cycle after the core leaves reset");

      // descriptor port
      d = dsc_pins();
      if (dsc_held && (dsc_valid !== 1'b1 || d !== dsc_last))
        sb.fail($sformatf("descriptor changed before its transfer: %s, was %s",
                          sb.dsc_text(d), sb.dsc_text(dsc_last)));
      if (dsc_valid === 1'b1 && !dsc_held) begin
        sb.descriptor(d, $realtime, core_edges - 1);
        if (d.hit && d.pass) last_pass_time[d.handle] = $realtime;
        saturation(core_edges - 1, int'(d.port));
      end
      if (dsc_valid === 1'b1 && dsc_ready === 1'b1) transfers++;
      dsc_held = dsc_valid === 1'b1 && dsc_ready !== 1'b1;
      dsc_last = d;

      // request port
      if (cfg_in_valid && cfg_in_ready === 1'b1) begin
        cfg_took = 1'b1;
        if (cfg_in_last && cfg_queue.size() > 0) begin
          cfg_queue[0].taken = core_edges;
          cfg_queue[0].rec = sb.request_sent(cfg_queue[0].words, cfg_queue[0].model_check, $realtime);
          void'(cfg_queue.pop_front());
          cfg_pos = 0;
        end else begin
          cfg_pos++;
        end
      end

      // response port
      if (cfg_out_valid === 1'b1 && !rsp_offered) rsp_rise = core_edges - 1;
      rsp_offered = cfg_out_valid === 1'b1;
      if (rsp_held && (cfg_out_valid !== 1'b1 || {cfg_out_last, cfg_out_data} !== rsp_last))
        sb.fail("response word changed before its transfer");
      if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
        rsp_words.push_back(cfg_out_data);
        if (cfg_out_last) begin
          sb.response(rsp_words, $realtime);
          rsp_words = {};
        end else if (rsp_words.size() > 5) begin
          sb.fail($sformatf("response packet %08h runs past five words", rsp_words[0]));
          rsp_words = {};
        end
      end
      rsp_held = cfg_out_valid === 1'b1 && !cfg_out_ready;
      rsp_last = {cfg_out_last, cfg_out_data};
    end
  end

  always @(negedge core_clk) begin
    case (ready_mode)
      R_HIGH:  dsc_ready = 1'b1;
      R_LOW:   dsc_ready = 1'b0;
      default: dsc_ready = chance(ready_percent);
    endcase
    cfg_out_ready = rsp_hold_low ? 1'b0 : rsp_stalls ? chance(75) : 1'b1;

    // a word stays on the pins until it is taken
    if (!(cfg_in_valid && !cfg_took)) begin
      cfg_took = 1'b0;
      if (core_rst_n && core_since_release >= 1 && cfg_queue.size() > 0 &&
          cfg_pos < cfg_queue[0].stop_after && !(cfg_gaps && chance(25))) begin
        cfg_in_valid = 1'b1;
        cfg_in_data  = cfg_queue[0].words[cfg_pos];
        cfg_in_last  = cfg_pos == cfg_queue[0].words.size() - 1;
      end else begin
        cfg_in_valid = 1'b0;
        cfg_in_last  = 1'(rnd());
        cfg_in_data  = rnd();
      end
    end
  end

  always @(negedge core_rst_n) begin
    sb.core_reset();
    foreach (cfg_queue[i]) cfg_queue[i].aborted = 1'b1;
    cfg_queue.delete();
    cfg_pos      = 0;
    cfg_in_valid = 1'b0;
    cfg_in_last  = 1'b0;
    cfg_took     = 1'b0;
    rsp_words    = {};
    dsc_held     = 1'b0;
    rsp_held     = 1'b0;
  end

  // CONFIGURATION REQUESTS

  function automatic cfg_job post(words_t words, bit model_check = 1'b1);
    cfg_job j = new();
    j.words = words;
    j.model_check = model_check;
    cfg_queue.push_back(j);
    return j;
  endfunction

  task automatic complete(cfg_job j, int limit = 20000);
    int waited = 0;
    while (!j.aborted && (j.rec == null || !j.rec.answered)) begin
      @(posedge core_clk);
      if (++waited == limit) begin
        sb.fail($sformatf("request %08h got no response in %0d cycles", j.words[0], limit));
        j.aborted = 1'b1;
      end
    end
  endtask

  task automatic cfg(words_t words, bit model_check = 1'b1, int limit = 20000);
    cfg_job j = post(words, model_check);
    complete(j, limit);
  endtask

  task automatic cfg_answer(input words_t words, output words_t answer,
                            input bit model_check = 1'b1, input int limit = 20000);
    cfg_job j = post(words, model_check);
    complete(j, limit);
    answer = {};
    if (j.rec != null) answer = j.rec.response;
  endtask

  function automatic words_t packet(logic [7:0] opcode, int index, words_t data = {});
    words_t w;
    frer_model::request_words(opcode, 8'(cfg_tag), 8'(index), data, w);
    cfg_tag++;
    return w;
  endfunction

  function automatic words_t wide(logic [255:0] value);
    words_t w;
    for (int i = 0; i < 8; i++) w.push_back(value[32*i +: 32]);
    return w;
  endfunction

  function automatic words_t pkt_install(int handle, logic [255:0] entry, logic [63:0] state,
                                         logic [63:0] counters);
    words_t data = wide(entry);
    data.push_back(state[31:0]);
    data.push_back(state[63:32]);
    data.push_back(counters[31:0]);
    data.push_back(counters[63:32]);
    return packet(OP_INSTALL, handle, data);
  endfunction

  function automatic words_t pkt_write_state(int handle, logic [63:0] state);
    words_t data;
    data.push_back(state[31:0]);
    data.push_back(state[63:32]);
    return packet(OP_WRITE_STATE, handle, data);
  endfunction

  function automatic words_t pkt_write_reg(int index, logic [31:0] value);
    words_t data;
    data.push_back(value);
    return packet(OP_WRITE_REG, index, data);
  endfunction

  task automatic set_reg(int index, logic [31:0] value);
    cfg(pkt_write_reg(index, value));
  endtask

  task automatic write_mask(int profile, logic [255:0] mask);
    masks[profile] = mask;
    cfg(packet(OP_WRITE_MASK, profile, wide(mask)));
  endtask

  task automatic read_all_streams();
    foreach (streams[i]) if (streams[i].handle >= 0) cfg(packet(OP_READ_STREAM, streams[i].handle));
  endtask

  function automatic logic [63:0] make_state(logic [15:0] recov, logic [15:0] gen, logic [15:0] history,
                                             bit take_any, logic [7:0] timer = 8'd0);
    return {7'd0, timer, take_any, history, gen, recov};
  endfunction

  function automatic logic [63:0] make_counters(logic [23:0] passed, logic [23:0] discarded,
                                                logic [7:0] latent, logic [7:0] resets);
    return {resets, latent, discarded, passed};
  endfunction

  function automatic logic [63:0] random_counters();
    case (pick(0, 3))
      0:       return make_counters(24'hFF_FFF0 + 24'(pick(0, 15)), 24'hFF_FFF8, 8'h7D, 8'hFE);
      1:       return make_counters(24'(rnd()), 24'(rnd()), 8'h82, 8'hFF);
      default: return '0;
    endcase
  endfunction

  // The handle comes from the key's hashes; a stream whose two candidates are
  // taken gets new addresses and tries again. The recovery run keeps handle 0
  // for its timeout case.
  bit keep_handle_zero = 1'b0;

  function automatic bit handle_free(logic [7:0] handle);
    return !used[handle] && !(keep_handle_zero && handle == 8'd0);
  endfunction

  function automatic bit place_stream(stream_def s);
    logic [255:0] key;
    int           handle = -1;
    for (int tries = 0; tries < 64 && handle < 0; tries++) begin
      key = frer_model::masked_key(header_record(s.header), masks[s.profile]);
      if (handle_free(frer_model::hash_a(key))) handle = int'(frer_model::hash_a(key));
      else if (handle_free(frer_model::hash_b(key))) handle = int'(frer_model::hash_b(key));
      if (handle < 0) begin
        s.header.da     = unicast({rnd(), 16'(rnd())});
        s.header.sa     = unicast({rnd(), 16'(rnd())});
        s.header.ip_src = rnd();
        s.header.l4_dst = 16'(rnd());
      end
    end
    if (handle < 0) begin
      sb.fail($sformatf("bench: no free handle for stream %s", s.name));
      return 1'b0;
    end
    used[handle] = 1'b1;
    s.handle = handle;
    s.entry  = frer_model::make_entry(key, s.profile, s.recover, s.gen, s.tag_op);
    return 1'b1;
  endfunction

  task automatic install_stream(stream_def s, logic [63:0] state, logic [63:0] counters);
    if (!place_stream(s)) return;
    cfg(pkt_install(s.handle, s.entry, state, counters));
    if (sb.model.lookup(header_record(s.header)) != s.handle)
      sb.fail($sformatf("bench: stream %s does not hit its own handle %0d", s.name, s.handle));
  endtask

  function automatic stream_def new_stream(string name, int profile, bit [3:0] ports, bit recover,
                                           bit gen, logic [1:0] tag_op);
    stream_def s = new();
    s.index   = streams.size();
    s.name    = name;
    s.header  = default_header();
    s.profile = profile;
    s.ports   = ports;
    s.recover = recover;
    s.gen     = gen;
    s.tag_op  = tag_op;
    s.talker  = 16'(rnd());
    foreach (s.sent[n]) s.sent[n] = s.talker;
    streams.push_back(s);
    return s;
  endfunction

  task automatic standard_masks();
    write_mask(0, MASK_DA | MASK_OUTER_VID);
    write_mask(1, MASK_DA | MASK_OUTER_VID | MASK_DSCP);
    write_mask(2, MASK_IPV4 | MASK_IP_SRC | MASK_IP_DST | MASK_PROTOCOL | MASK_L4_SRC | MASK_L4_DST);
    write_mask(3, MASK_SA | MASK_INNER_VID | MASK_TAG_COUNT);
  endtask

  // Recovery pairs on the trunks, generation on the host and edge ports, plain
  // hits anywhere, with words near their wrap and saturation points.
  task automatic setup_standard(int recovery = 4, int generation = 3, int plain = 4);
    stream_def s;
    logic [63:0] start;

    foreach (used[h]) used[h] = 1'b0;
    streams.delete();
    standard_masks();
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);

    for (int i = 0; i < recovery; i++) begin
      s = new_stream($sformatf("recovery%0d", i), 0, 4'b0011, 1'b1, i == recovery - 1, i == recovery - 1 ? 2'd1 : 2'd2);
      s.header.tags = 1;
      s.header.tci[0] = 16'(rnd());
      s.header.rtag = 1'b1;
      if (i == 0) s.talker = 16'hFFF0;
      foreach (s.sent[n]) s.sent[n] = s.talker;
      if (chance(50)) start = frer_model::start_state(16'(rnd()));
      else start = make_state(s.talker, 16'(rnd()), 16'h0001, 1'b0);
      install_stream(s, start, random_counters());
    end
    for (int i = 0; i < generation; i++) begin
      s = new_stream($sformatf("generation%0d", i), i % 2 ? 3 : 2, 4'b1100, 1'b0, 1'b1, 2'd1);
      if (s.profile == 3) begin
        s.header.tags = 2;
        s.header.tpid[0] = 16'h88A8;
        s.header.tci[1] = 16'(rnd());
      end
      s.header.rtag = i == 2;
      install_stream(s, make_state(16'(rnd()), 16'hFFF8 + 16'(pick(0, 7)), '0, 1'b0), random_counters());
    end
    for (int i = 0; i < plain; i++) begin
      s = new_stream($sformatf("plain%0d", i), i % 2 ? 1 : 3, 4'b1111, 1'b0, 1'b0, 2'(pick(0, 3)));
      s.header.tags = s.profile == 3 ? 2 : 1;
      s.header.tci[0] = 16'(rnd());
      s.header.tci[1] = 16'(rnd());
      s.header.dscp = 6'(rnd());
      s.header.rtag = chance(50);
      install_stream(s, make_state(16'(rnd()), 16'(rnd()), 16'(rnd()), 1'(rnd())), random_counters());
    end
  endtask

  // RESETS

  function automatic bit rx_moved(longint start [4], int count);
    foreach (rx_run[n]) if (rx_run[n] && rx_edges[n] < start[n] + count) return 1'b0;
    return 1'b1;
  endfunction

  // At least core_cycles core edges and rx_cycles edges of every running port clock.
  task automatic core_reset_pulse(int core_cycles = 4, int rx_cycles = 4);
    longint c0;
    longint r0 [4];
    async_point();
    core_rst_n = 1'b0;
    c0 = core_edges;
    r0 = rx_edges;
    while (core_edges < c0 + core_cycles || !rx_moved(r0, rx_cycles)) @(posedge core_clk);
    async_point();
    core_rst_n = 1'b1;
  endtask

  task automatic port_reset_pulse(int n, int cycles = 4);
    longint r0;
    async_point();
    rx_rst_n[n] = 1'b0;
    r0 = rx_edges[n];
    while (rx_edges[n] < r0 + cycles) @(posedge core_clk);
    async_point();
    rx_rst_n[n] = 1'b1;
  endtask

  // The resets fall before the first clock edge, so that every asynchronous reset
  // sees an edge whatever the start state, and each is released at its minimum length.
  task automatic power_on();
    longint r0 [4];
    #0.2;
    core_rst_n = 1'b0;
    foreach (rx_rst_n[n]) rx_rst_n[n] = 1'b0;
    #0.2;
    foreach (rx_run[n]) rx_run[n] = 1'b1;
    started = 1'b1;
    repeat (2) @(posedge core_clk);
    check_outputs = 1'b1;
    r0 = rx_edges;
    while (core_edges < 4 || !rx_moved(r0, 4)) begin
      @(posedge core_clk);
      foreach (rx_rst_n[n])
        if (!rx_rst_n[n] && rx_edges[n] >= r0[n] + 4) begin
          async_point();
          rx_rst_n[n] = 1'b1;
        end
    end
    async_point();
    foreach (rx_rst_n[n]) rx_rst_n[n] = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // WAITING

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit port_idle(int n);
    return drv_job[n] == null && jobs[n].size() == 0 && drv_gap[n] == 0;
  endfunction

  task automatic wait_port_idle(int n);
    int waited = 0;
    while (!port_idle(n)) begin
      @(posedge core_clk);
      if (++waited == 400_000) begin
        sb.fail($sformatf("bench: port %0d never went idle", n));
        return;
      end
    end
  endtask

  // Every committed frame decided and every request answered, then a margin in
  // which a late or stray descriptor would still show.
  task automatic drain(int limit = 100_000);
    int waited = 0;
    bit busy;
    do begin
      @(posedge core_clk);
      busy = sb.outstanding() > 0 || cfg_queue.size() > 0 || sb.requests.size() > 0;
      foreach (jobs[n]) if (!port_idle(n)) busy = 1'b1;
      if (++waited == limit) begin
        sb.fail($sformatf("drain: %0d frames undecided, %0d requests open after %0d cycles",
                          sb.outstanding(), sb.requests.size() + cfg_queue.size(), limit));
        break;
      end
    end while (busy);
    wait_cycles(80);
  endtask

  task automatic quiesce();
    foreach (traffic[n]) traffic[n] = T_OFF;
    ready_mode = R_HIGH;
    drain();
  endtask

  // STOPS

  task automatic stop_and_restart(int n, int kind);
    longint  r0;
    longint  e0;
    int      waited;

    case (kind)
      1: begin
        // in the middle of a frame
        waited = 0;
        while (!(drv_job[n] != null && drv_pos[n] > 4 && drv_pos[n] < drv_job[n].data.size() - 4) &&
               waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        rx_stop_at[n] = rx_edges[n] + 1;
      end
      2: begin
        // around the commit edge, while the write pointer changes
        e0 = last_eof_seen[n];
        waited = 0;
        while (last_eof_seen[n] == e0 && waited < 4000) begin
          @(posedge core_clk);
          waited++;
        end
        rx_stop_at[n] = last_eof_seen[n] + pick(COMMIT_EDGES - 1, COMMIT_EDGES + 1);
        if (rx_stop_at[n] <= rx_edges[n]) rx_stop_at[n] = rx_edges[n] + 1;
      end
      3: begin
        // reset first, with the clock still running
        async_point();
        rx_rst_n[n] = 1'b0;
        #(uniform(1.0, 30.0));
        rx_stop_at[n] = rx_edges[n] + 1;
      end
      default: rx_stop_at[n] = rx_edges[n] + 1;
    endcase

    while (rx_run[n] || rx_clk[n]) @(posedge core_clk);
    rx_stop_at[n] = -1;
    if (chance(50)) begin
      // the MAC drops its partial frame, otherwise the rest arrives without a start byte
      drv_job[n] = null;
      drv_gap[n] = 0;
    end
    #(uniform(20.0, 300.0));
    if (rx_rst_n[n]) begin
      async_point();
      rx_rst_n[n] = 1'b0;
    end
    #(uniform(10.0, 200.0));
    rx_run[n] = 1'b1;
    r0 = rx_edges[n];
    while (rx_edges[n] < r0 + pick(4, 8)) @(posedge core_clk);
    async_point();
    rx_rst_n[n] = 1'b1;
    sb.restart_flag[n] = 1'b1;
    stops[n]++;
  endtask

  // The next stop waits for the first decision after the restart, so that every
  // restart is measured.
  task automatic stop_loop(int n, int count);
    int waited;
    for (int i = 0; i < count; i++) begin
      #(uniform(300.0, 1500.0));
      stop_and_restart(n, i % 4);
      waited = 0;
      while (sb.restart_flag[n] && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(60);
    end
  endtask

  // READY PATTERNS

  bit ready_bursts = 0;

  initial begin
    forever begin
      wait (ready_bursts);
      ready_mode = R_HIGH;
      #(uniform(1000.0, 4000.0));
      if (!ready_bursts) continue;
      ready_mode = R_RANDOM;
      ready_percent = 60;
      #(uniform(200.0, 600.0));
      if (!ready_bursts) continue;
      ready_mode = R_LOW;
      #(uniform(100.0, 400.0));
      if (ready_bursts) ready_mode = R_HIGH;
    end
  end

  // Long stalls that let every key buffer fill, then drain at the full rate.
  bit ready_slow = 0;

  initial begin
    forever begin
      wait (ready_slow);
      ready_mode = R_LOW;
      #6000.0;
      ready_mode = R_HIGH;
      #4000.0;
    end
  end

  // WORKLOAD

  int profiles = -1;

  task automatic read_profiles();
    words_t answer;
    cfg_answer(packet(OP_READ_REG, REG_PROFILES), answer);
    if (answer.size() == 2) profiles = int'(answer[1]);
  endtask

  bit dumping = 0;

  task automatic dump_loop();
    while (dumping) begin
      #(uniform(300.0, 2000.0));
      if (streams.size() > 0) cfg(packet(OP_READ_STREAM, streams[pick(0, streams.size() - 1)].handle));
      if (chance(30)) cfg(packet(OP_READ_REG, pick(0, 4)));
    end
  endtask

  task automatic test_workload();
    int waited;
    int least;

    power_on();
    setup_standard();
    foreach (noise[n]) noise[n] = 1'b1;
    rsp_stalls = 1'b1;
    cfg_gaps = 1'b1;
    miss_percent = 15;

    // mixed traffic at line rate
    $display("%0.1f us: workload: mixed traffic", $realtime / 1000.0);
    foreach (traffic[n]) traffic[n] = T_MIXED;
    ready_bursts = 1'b1;
    dumping = 1'b1;
    fork
      dump_loop();
    join_none
    wait_us(40.0);

    // saturation: the queue and every key buffer fill, then the port opens
    $display("%0.1f us: workload: saturated phase", $realtime / 1000.0);
    dumping = 1'b0;
    ready_bursts = 1'b0;
    ready_mode = R_LOW;
    foreach (traffic[n]) traffic[n] = T_MIN;
    waited = 0;
    do begin
      wait_cycles(20);
      waited += 20;
      least = 1 << 30;
      foreach (sb.undecided[p]) if (sb.undecided[p] < least) least = sb.undecided[p];
    end while (least < SLOTS && waited < 8000);
    wait_us(2.0);
    sat_active = 1'b1;
    ready_mode = R_HIGH;
    waited = 0;
    while (sat_active && waited < 8000) begin
      wait_cycles(10);
      waited += 10;
    end
    sat_active = 1'b0;
    wait_us(3.0);

    // port clock stops, each restarted under reset while the others run
    $display("%0.1f us: workload: port stops", $realtime / 1000.0);
    longest = 300;
    foreach (traffic[n]) traffic[n] = T_MIXED;
    ready_mode = R_HIGH;
    fork
      stop_loop(0, 22);
      stop_loop(1, 22);
      stop_loop(2, 22);
      stop_loop(3, 22);
    join
    wait_us(2.0);

    // restarts whose first key comes with a key of each other port
    for (int n = 0; n < 4; n++)
      for (int k = -1; k <= 2; k++) aligned_restart(n, 4.0 * k);

    quiesce();
    read_all_streams();
  endtask

  // RESETS

  stream_def reset_stream;

  task automatic setup_small();
    foreach (used[h]) used[h] = 1'b0;
    streams.delete();
    standard_masks();
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);
    reset_stream = new_stream("trunk", 0, 4'b1111, 1'b1, 1'b0, 2'd2);
    reset_stream.header.tags = 1;
    reset_stream.header.rtag = 1'b1;
    install_stream(reset_stream, frer_model::start_state(), '0);
    begin
      stream_def s = new_stream("plain", 1, 4'b1111, 1'b0, 1'b0, 2'd0);
      s.header.tags = 1;
      install_stream(s, '0, '0);
    end
  endtask

  function automatic rx_job single_frame(int n);
    rx_job j = new();
    header_t h = reset_stream != null ? reset_stream.header : default_header();
    if (h.rtag && reset_stream != null) h.seq = next_seq(reset_stream, n);
    j.data = build_frame(h);
    j.gap_after = 20;
    return j;
  endfunction

  task automatic frame_then_reset(int n, real offset, bit core);
    longint  e0 = last_eof_seen[n];
    realtime commit_time;
    int      waited = 0;
    jobs[n].push_back(single_frame(n));
    while (last_eof_seen[n] == e0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    commit_time = last_eof_time[n] + COMMIT_EDGES * rx_period[n];
    if (commit_time + offset > $realtime) #(commit_time + offset - $realtime);
    if (core) core_reset_pulse(4, 4);
    else begin
      port_reset_pulse(n, 4);
      sb.restart_flag[n] = 1'b1;
    end
  endtask

  // The other three ports send minimum frames in step, and the restarted port's
  // first frame starts offset ns after theirs. Three keys then become ready with
  // it, and only the restart priority keeps it within the bound.
  task automatic aligned_restart(int n, real offset);
    int      other = (n + 1) % 4;
    realtime seen;
    realtime target;
    int      waited = 0;

    foreach (traffic[m]) traffic[m] = T_OFF;
    foreach (traffic[m]) wait_port_idle(m);
    rx_stop_at[n] = rx_edges[n] + 1;
    while (rx_run[n] || rx_clk[n]) @(posedge core_clk);
    rx_stop_at[n] = -1;
    async_point();
    rx_rst_n[n] = 1'b0;
    wait_cycles(20);

    seen = last_sof_time[other];
    foreach (traffic[m]) if (m != n) traffic[m] = T_MIN;
    while (last_sof_time[other] == seen && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    target = last_sof_time[other] + 84.0 * RX_PERIOD + offset;

    // the clock runs 6 cycles in reset, and the start byte comes at the second edge after release
    #(target - 8.5 * rx_period[n] - $realtime);
    rx_run[n] = 1'b1;
    jobs[n].push_back(single_frame(n));
    #(target - 1.5 * rx_period[n] - $realtime);
    async_point();
    rx_rst_n[n] = 1'b1;
    sb.restart_flag[n] = 1'b1;
    stops[n]++;
    wait_port_idle(n);
    wait_cycles(80);
  endtask

  task automatic test_resets();
    cfg_job j;
    int     starts [4];

    power_on();
    setup_small();
    foreach (noise[n]) noise[n] = 1'b1;
    rsp_stalls = 1'b1;

    // each reset alone in mid-traffic
    $display("%0.1f us: resets: alone in traffic", $realtime / 1000.0);
    foreach (traffic[n]) traffic[n] = T_MIXED;
    ready_bursts = 1'b1;
    wait_us(4.0);
    for (int n = 0; n < 4; n++) begin
      port_reset_pulse(n, pick(4, 12));
      sb.restart_flag[n] = 1'b1;
      wait_us(1.5);
    end
    core_reset_pulse(pick(4, 10), 4);
    setup_small();
    wait_us(3.0);

    // together, each at its minimum, in traffic
    $display("%0.1f us: resets: together at minimum length", $realtime / 1000.0);
    async_point();
    core_rst_n = 1'b0;
    foreach (rx_rst_n[n]) rx_rst_n[n] = 1'b0;
    begin
      longint r0 [4] = rx_edges;
      longint c0 = core_edges;
      while (core_edges < c0 + 4 || !rx_moved(r0, 4)) begin
        @(posedge core_clk);
        foreach (rx_rst_n[n])
          if (!rx_rst_n[n] && rx_edges[n] >= r0[n] + 4) begin
            async_point();
            rx_rst_n[n] = 1'b1;
          end
      end
    end
    async_point();
    foreach (rx_rst_n[n]) rx_rst_n[n] = 1'b1;
    core_rst_n = 1'b1;
    setup_small();
    wait_us(3.0);

    // accesses in the first cycle after each reset ends
    $display("%0.1f us: resets: first cycle after release", $realtime / 1000.0);
    ready_bursts = 1'b0;
    quiesce();
    starts = first_edge_starts;
    async_point();
    core_rst_n = 1'b0;
    j = post(packet(OP_READ_REG, REG_HISTORY_LENGTH));
    foreach (jobs[n]) jobs[n].push_back(single_frame(n));
    wait_cycles(6);
    async_point();
    core_rst_n = 1'b1;
    complete(j);
    drain();
    foreach (starts[n])
      if (first_edge_starts[n] != starts[n] + 1)
        sb.fail($sformatf("bench: port %0d frame did not start at the first edge after the core reset", n));
    setup_small();
    for (int n = 0; n < 4; n++) begin
      starts = first_edge_starts;
      async_point();
      rx_rst_n[n] = 1'b0;
      jobs[n].push_back(single_frame(n));
      begin
        longint r0 = rx_edges[n];
        while (rx_edges[n] < r0 + 4) @(posedge core_clk);
      end
      async_point();
      rx_rst_n[n] = 1'b1;
      drain();
      if (first_edge_starts[n] != starts[n] + 1)
        sb.fail($sformatf("bench: port %0d frame did not start at the first edge after its reset", n));
    end

    // a port reset at each step of the pointer transfer and the key fetch
    $display("%0.1f us: resets: port reset swept over commit and fetch", $realtime / 1000.0);
    for (int n = 0; n < 4; n++)
      for (int k = -3; k <= 18; k++) begin
        frame_then_reset(n, (k + uniform(0.0, 1.0)) * core_period, 1'b0);
        drain();
      end

    // the core reset swept the same way
    $display("%0.1f us: resets: core reset swept over commit and fetch", $realtime / 1000.0);
    for (int k = -3; k <= 18; k++) begin
      frame_then_reset(pick(0, 3), (k + uniform(0.0, 1.0)) * core_period, 1'b1);
      setup_small();
      begin
        int n = pick(0, 3);
        jobs[n].push_back(single_frame(n));
      end
      drain();
    end

    // a port restarted while the others run at line rate
    $display("%0.1f us: resets: restarts under line-rate traffic", $realtime / 1000.0);
    ready_mode = R_HIGH;
    for (int n = 0; n < 4; n++) begin
      foreach (traffic[m]) traffic[m] = T_MIN;
      for (int i = 0; i < 3; i++) begin
        wait_us(1.0);
        stop_and_restart(n, i);
      end
      for (int k = -4; k <= 4; k++) aligned_restart(n, 4.0 * k);
    end
    quiesce();
    test_mode_phase();
  endtask

  // In test mode the reset pins act without their synchronisers. No mask or entry
  // is written, so every decision is a miss whatever the clock gates do.
  task automatic test_mode_phase();
    $display("%0.1f us: resets: test mode", $realtime / 1000.0);
    reset_stream = null;
    check_outputs = 1'b0;
    async_point();
    core_rst_n = 1'b0;
    foreach (rx_rst_n[n]) rx_rst_n[n] = 1'b0;
    test_mode = 1'b1;
    wait_cycles(6);
    async_point();
    foreach (rx_rst_n[n]) rx_rst_n[n] = 1'b1;
    core_rst_n = 1'b1;

    // The monitors skip the two cycles in which a functional core is still in
    // reset, and in test mode the core already runs then, so requests wait.
    wait_cycles(4);
    for (int n = 0; n < 4; n++) repeat (3) jobs[n].push_back(traffic_job(n));
    set_reg(REG_HISTORY_LENGTH, 7);
    cfg(packet(OP_READ_REG, REG_HISTORY_LENGTH));
    cfg(packet(OP_READ_REG, REG_PROFILES));
    drain();
    for (int n = 0; n < 4; n++) begin
      port_reset_pulse(n, 4);
      repeat (2) jobs[n].push_back(traffic_job(n));
    end
    drain();

    async_point();
    core_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b0;
    check_outputs = 1'b1;
    wait_cycles(4);
    async_point();
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // FULL BUFFERS

  task automatic test_full();
    int        least;
    int        waited;
    int        total;
    int        admitted [4];
    stream_def s;
    frame_rec  held [4][$];

    power_on();
    setup_standard();
    foreach (noise[n]) noise[n] = 1'b1;

    $display("%0.1f us: full: filling the buffers with dsc_ready low", $realtime / 1000.0);
    ready_mode = R_LOW;
    foreach (traffic[n]) traffic[n] = T_MIN;
    waited = 0;
    do begin
      wait_cycles(20);
      waited += 20;
      least = 1 << 30;
      foreach (sb.undecided[p]) if (sb.undecided[p] < least) least = sb.undecided[p];
    end while (least < SLOTS && waited < 8000);
    wait_us(3.0);

    // configuration never waits for the descriptor port
    $display("%0.1f us: full: configuration with the queue full", $realtime / 1000.0);
    s = new_stream("late", 0, 4'b0000, 1'b1, 1'b0, 2'd2);
    s.header.tags = 1;
    s.header.rtag = 1'b1;
    install_stream(s, frer_model::start_state(), '0);
    cfg(packet(OP_READ_STREAM, s.handle), 1'b1, 3000);
    cfg(pkt_write_state(s.handle, make_state(16'h1234, 16'h0, 16'h1, 1'b0)), 1'b1, 3000);
    cfg(packet(OP_READ_STREAM, s.handle), 1'b1, 3000);
    cfg(packet(OP_READ_REG, REG_RESET_TICKS), 1'b1, 3000);
    cfg(packet(OP_REMOVE, s.handle), 1'b1, 3000);
    cfg(pkt_install(s.handle, s.entry, frer_model::start_state(), '0), 1'b1, 3000);
    if (dsc_ready !== 1'b0) sb.fail("bench: dsc_ready rose during the full-queue requests");

    // With the port stalled and no frame in progress, every buffer holds SLOTS
    // keys and the queue DSC_DEPTH, with at most one key assembled ahead of it.
    foreach (traffic[n]) traffic[n] = T_OFF;
    foreach (traffic[n]) wait_port_idle(n);
    wait_cycles(40);
    foreach (held[p])
      for (int i = 0; i < sb.frames[p].size(); i++)
        if (sb.frames[p][i].state == F_COMMITTED) held[p].push_back(sb.frames[p][i]);
    foreach (traffic[n]) traffic[n] = T_MIN;

    // the late stream joins the traffic while the buffers drain
    s.ports = 4'b0011;
    ready_mode = R_RANDOM;
    ready_percent = 50;
    wait_us(10.0);
    ready_mode = R_LOW;
    wait_us(25.0);
    ready_mode = R_RANDOM;
    ready_percent = 20;
    wait_us(6.0);
    quiesce();
    foreach (sb.refused_port[n])
      if (sb.refused_port[n] == 0) sb.fail($sformatf("port %0d refused no frame with its buffer full", n));
    total = 0;
    foreach (held[p]) begin
      admitted[p] = 0;
      for (int i = 0; i < held[p].size(); i++) if (held[p][i].reason == "decided") admitted[p]++;
      total += admitted[p];
      if (admitted[p] < SLOTS || admitted[p] > SLOTS + DSC_DEPTH + 1)
        sb.fail($sformatf("port %0d held %0d admitted keys with the queue full", p, admitted[p]));
    end
    if (total < 4 * SLOTS + DSC_DEPTH || total > 4 * SLOTS + DSC_DEPTH + 1)
      sb.fail($sformatf("%0d keys admitted with every buffer and the queue full", total));
    $display("full: admitted keys with the queue full %0d %0d %0d %0d", admitted[0], admitted[1],
             admitted[2], admitted[3]);
    $display("full: refused frames per port %0d %0d %0d %0d",
             sb.refused_port[0], sb.refused_port[1], sb.refused_port[2], sb.refused_port[3]);
  endtask

  // HEADERS AND DIRECTED CASES

  function automatic header_t combination(int tags, int tpid, int rtag, int ip, int l4);
    header_t h = default_header();
    int      protocols [5] = '{6, 17, 132, 1, 47};
    h.tags = tags;
    foreach (h.tci[t]) h.tci[t] = 16'(rnd());
    foreach (h.tpid[t]) h.tpid[t] = (tpid + t) % 2 ? 16'h88A8 : 16'h8100;
    h.rtag = rtag != 0;
    h.rtag_first = rtag == 2;
    h.seq = 16'(rnd());
    h.dscp = 6'(rnd());
    h.protocol = 8'(protocols[l4 % 5]);
    case (l4 % 3)
      0: begin h.flags = 3'b010; h.fragment = '0; end
      1: begin h.flags = 3'b001; h.fragment = '0; end
      2: begin h.flags = 3'b000; h.fragment = 13'(pick(1, 8191)); end
    endcase
    case (ip)
      0: begin h.ip = 1'b0; h.ethertype = chance(50) ? 16'h88B5 : 16'h86DD; end
      1: h.ihl = 4'd5;
      2: h.ihl = 4'(pick(6, 15));
      3: h.version = 4'd6;
      4: h.ihl = 4'(pick(0, 4));
      default: h.ihl = 4'(pick(5, 8));
    endcase
    h.length = 64;
    if (ip == 2) h.length = 14 + 4 * tags + 6 * rtag + 4 * int'(h.ihl) + 8 + pick(4, 30);
    if (ip == 5) begin
      h.fcs = 1'b0;
      h.length = pick(10, 14 + 4 * tags + 6 * (rtag != 0) + 4 * int'(h.ihl) + 3);
    end
    return h;
  endfunction

  task automatic header_batch(header_t batch [$], bit every_hole = 1'b0);
    rx_job        job;
    logic [255:0] rec;
    logic [255:0] key;
    int           handle;
    int           port = 0;
    logic [1:0]   tag_op;

    foreach (used[h]) used[h] = 1'b0;
    foreach (batch[i]) begin
      job = new();
      job.data = build_frame(batch[i]);
      job.gap_after = pick(20, 40);
      if (every_hole) for (int p = 1; p < job.data.size(); p++) job.holes.push_back(p);
      else if (chance(20)) for (int p = 1; p < job.data.size(); p += pick(3, 20)) job.holes.push_back(p);
      rec = frer_model::record(job.data, 6'd0);
      key = frer_model::masked_key(rec, MASK_KEY);
      handle = -1;
      if (!used[frer_model::hash_a(key)]) handle = int'(frer_model::hash_a(key));
      else if (!used[frer_model::hash_b(key)]) handle = int'(frer_model::hash_b(key));
      job.label = $sformatf("header combination %0d", i);
      if (handle >= 0) begin
        used[handle] = 1'b1;
        tag_op = 2'(pick(0, 2));
        cfg(pkt_install(handle, frer_model::make_entry(key, 3, 1'b0, 1'b0, tag_op), '0, '0));
        job.expect_hit    = 1;
        job.expect_handle = handle;
        job.expect_pass   = 1;
        job.expect_tag_op = tag_op;
        job.expect_seq    = rec[249] ? int'(rec[248:233]) : 0;
      end
      jobs[port].push_back(job);
      port = (port + 1) % 4;
    end
    drain();
  endtask

  // Directed cases: one 256-bit word per token, as the reference model's self-test reads them.
  logic [255:0] script [16384];
  logic [255:0] shadow [16384];
  int           script_position = 0;
  string        script_name;
  int           case_number = 0;
  int           cases_run = 0;
  int           cases_cut = 0;
  int           case_checks = 0;

  function automatic logic [255:0] next_word();
    if (script_position >= 16384 || script[script_position] !== shadow[script_position]) begin
      sb.fail($sformatf("%s: script ends at word %0d without ff", script_name, script_position));
      return 256'hFF;
    end
    script_position++;
    return script[script_position - 1];
  endfunction

  task automatic case_packet(words_t request, words_t want);
    words_t answer;
    cfg_answer(request, answer);
    case_checks++;
    if (answer.size() != want.size()) begin
      sb.fail($sformatf("%s case %0d: request %08h gave %0d words, expected %0d",
                        script_name, case_number, request[0], answer.size(), want.size()));
      return;
    end
    foreach (want[i])
      if (answer[i] !== want[i])
        sb.fail($sformatf("%s case %0d: request %08h word %0d is %08h, expected %08h",
                          script_name, case_number, request[0], i, answer[i], want[i]));
  endtask

  task automatic case_frame(int port, bytes_t data, int hit, int handle, int pass, int tag_op, int seq);
    rx_job job = new();
    job.data = data;
    job.gap_after = 24;
    job.expect_hit = hit;
    job.expect_handle = handle;
    job.expect_pass = pass;
    job.expect_tag_op = tag_op;
    job.expect_seq = seq;
    job.label = $sformatf("%s case %0d", script_name, case_number);
    jobs[port].push_back(job);
    case_checks++;
    drain(20000);
  endtask

  task automatic run_script(string file);
    logic [255:0]  command;
    logic [255:0]  value;
    logic [255:0]  rec;
    logic [255:0]  key;
    logic [31:0]   word;
    bit            skip;
    int            index;
    int            count;
    int            port;
    int            hit;
    int            handle;
    int            pass;
    int            tag_op;
    int            seq;
    int            length;
    int            given;
    words_t        request;
    words_t        want;
    bytes_t        data;
    frame_fields_t fields;

    script_name = file;
    foreach (script[i]) script[i] = '0;
    foreach (shadow[i]) shadow[i] = '1;
    $readmemh({"tests/cases/", file}, script);
    $readmemh({"tests/cases/", file}, shadow);
    script_position = 0;
    skip = 1'b0;

    forever begin
      command = next_word();
      if (command == 256'hFF) break;
      case (command)
        256'h01: begin
          case_number = int'(next_word());
          cases_run++;
          skip = 1'b0;
          core_reset_pulse(4, 4);
          foreach (used[h]) used[h] = 1'b0;
          foreach (masks[p]) masks[p] = '0;
        end
        256'h02: begin
          index = int'(next_word());
          value = next_word();
          word = 32'(next_word());
          request = pkt_write_reg(index, 32'(value));
          if (!skip) case_packet(request, {{request[0][31:8], word[7:0]}});
        end
        256'h03: begin
          index = int'(next_word());
          value = next_word();
          request = packet(OP_READ_REG, index);
          if (!skip) case_packet(request, {request[0], 32'(value)});
        end
        256'h04: begin
          index = int'(next_word());
          value = next_word();
          word = 32'(next_word());
          request = packet(OP_WRITE_MASK, index, wide(value));
          if (!skip) case_packet(request, {{request[0][31:8], word[7:0]}});
        end
        256'h05: begin
          index = int'(next_word());
          value = next_word();
          rec = next_word();
          key = next_word();
          request = pkt_install(index, value, 64'(rec), 64'(key));
          if (!skip) case_packet(request, {request[0]});
        end
        256'h06: begin
          index = int'(next_word());
          request = packet(OP_REMOVE, index);
          if (!skip) case_packet(request, {request[0]});
        end
        256'h07: begin
          index = int'(next_word());
          value = next_word();
          request = pkt_write_state(index, 64'(value));
          if (!skip) case_packet(request, {request[0]});
        end
        256'h08: begin
          index = int'(next_word());
          value = next_word();
          rec = next_word();
          request = packet(OP_READ_STREAM, index);
          if (!skip) case_packet(request, {request[0], value[31:0], value[63:32], rec[31:0], rec[63:32]});
        end
        256'h09: begin
          // Tick phases are not visible at the pins, so the rest of the case is left out.
          void'(next_word());
          if (!skip) cases_cut++;
          skip = 1'b1;
        end
        256'h10: begin
          fields = frer_model::default_fields();
          port             = int'(next_word());
          fields.da        = 48'(next_word());
          fields.tags      = int'(next_word());
          fields.outer_vid = 12'(next_word());
          fields.ipv4      = 1'(next_word());
          fields.dscp      = 6'(next_word());
          fields.rtag      = 1'(next_word());
          fields.seq       = 16'(next_word());
          hit    = int'(next_word());
          handle = int'(next_word());
          pass   = int'(next_word());
          tag_op = int'(next_word());
          seq    = int'(next_word());
          if (!skip) case_frame(port, frer_model::build_frame(fields), hit, handle, pass, tag_op, seq);
        end
        256'h20: begin
          // The hand-derived record, installed under a full mask, must be hit.
          length = int'(next_word());
          given  = int'(next_word());
          void'(next_word());
          data = {};
          for (int i = 0; i < given; i++) data.push_back(8'(next_word()));
          while (data.size() < length) data.push_back(8'h00);
          rec = next_word();
          if (!skip) begin
            key = frer_model::masked_key(rec, MASK_KEY);
            handle = int'(frer_model::hash_a(key));
            request = packet(OP_WRITE_MASK, 3, wide(MASK_KEY));
            case_packet(request, {request[0]});
            request = pkt_install(handle, frer_model::make_entry(key, 3, 1'b0, 1'b0, 2'd0), '0, '0);
            case_packet(request, {request[0]});
            case_frame(pick(0, 3), data, 1, handle, 1, 0, rec[249] ? int'(rec[248:233]) : 0);
            request = packet(OP_REMOVE, handle);
            case_packet(request, {request[0]});
          end
        end
        256'h30: begin
          // hashes are seen through the overlap and recovery cases
          repeat (4) void'(next_word());
        end
        256'h40: begin
          count = int'(next_word());
          request = {};
          repeat (count) request.push_back(32'(next_word()));
          count = int'(next_word());
          want = {};
          repeat (count) want.push_back(32'(next_word()));
          if (!skip) case_packet(request, want);
        end
        default: begin
          sb.fail($sformatf("%s: unknown command %0h at word %0d", file, command, script_position - 1));
          break;
        end
      endcase
    end
  endtask

  task automatic test_headers();
    header_t     batch [$];
    logic [15:0] known_types [4] = '{16'h8100, 16'h88A8, 16'hF1C1, 16'h0800};
    string   files [6] = '{"records.hex", "hashes.hex", "recovery.hex", "generation.hex",
                           "overlap.hex", "config.hex"};

    power_on();
    write_mask(0, MASK_DA | MASK_OUTER_VID);
    write_mask(1, MASK_DA | MASK_OUTER_VID | MASK_DSCP);
    write_mask(2, MASK_IPV4 | MASK_IP_SRC | MASK_IP_DST | MASK_PROTOCOL | MASK_L4_SRC | MASK_L4_DST);
    write_mask(3, MASK_KEY);
    foreach (noise[n]) noise[n] = 1'b1;
    rsp_stalls = 1'b1;
    cfg_gaps = 1'b1;

    $display("%0.1f us: headers: combinations", $realtime / 1000.0);
    for (int tags = 0; tags <= 3; tags++)
      for (int tpid = 0; tpid <= 1; tpid++)
        for (int rtag = 0; rtag <= 2; rtag++)
          for (int ip = 0; ip <= 5; ip++) begin
            batch.push_back(combination(tags, tpid, rtag, ip, tags * 7 + tpid * 3 + rtag * 5 + ip));
            if (batch.size() == 48) begin
              header_batch(batch);
              batch.delete();
            end
          end
    if (batch.size() > 0) header_batch(batch);

    // EtherTypes one bit away from each one the parser knows, each on every port,
    // with valid low before every byte
    $display("%0.1f us: headers: EtherTypes one bit off", $realtime / 1000.0);
    foreach (known_types[k])
      for (int b = 0; b < 16; b++)
        for (int n = 0; n < 4; n++) begin
          header_t h = default_header();
          h.ethertype = known_types[k] ^ (16'd1 << b);
          batch.push_back(h);
          if (batch.size() == 48) begin
            header_batch(batch, 1'b1);
            batch.delete();
          end
        end
    if (batch.size() > 0) header_batch(batch, 1'b1);
    batch.delete();

    // A start byte in the eleven cycles after an end byte starts a refused frame,
    // which still takes a frame number.
    $display("%0.1f us: headers: start bytes close behind an end byte", $realtime / 1000.0);
    for (int gap = 0; gap <= 14; gap++) begin
      for (int n = 0; n < 4; n++) begin
        rx_job first = new();
        rx_job second = new();
        rx_job third = new();
        first.data = build_frame(default_header());
        first.gap_after = gap;
        second.data = build_frame(default_header());
        second.gap_after = 24;
        third.data = build_frame(default_header());
        jobs[n].push_back(first);
        jobs[n].push_back(second);
        jobs[n].push_back(third);
      end
      drain();
    end

    // Valid bytes between frames, the last with an end byte, are ignored: the
    // next start byte follows them closely and is still admitted.
    $display("%0.1f us: headers: stray bytes between frames", $realtime / 1000.0);
    for (int gap = 0; gap <= 11; gap++) begin
      for (int n = 0; n < 4; n++) begin
        rx_job first = new();
        rx_job stray = new();
        rx_job second = new();
        first.data = build_frame(default_header());
        first.gap_after = 14;
        stray.stray = 1'b1;
        stray.err = gap % 3 == 2;
        repeat (1 + gap % 3) stray.data.push_back(8'(rnd()));
        stray.gap_after = gap;
        second.data = build_frame(default_header());
        second.gap_after = 24;
        jobs[n].push_back(first);
        jobs[n].push_back(stray);
        jobs[n].push_back(second);
      end
      drain();
    end

    $display("%0.1f us: headers: directed cases", $realtime / 1000.0);
    foreach (noise[n]) noise[n] = 1'b0;
    rsp_stalls = 1'b0;
    cfg_gaps = 1'b0;
    foreach (files[i]) run_script(files[i]);
    $display("headers: %0d directed cases, %0d checks, %0d cut at a tick", cases_run, case_checks, cases_cut);
    if (cases_run == 0) sb.fail("no directed case ran");
    core_reset_pulse(4, 4);
  endtask

  // RECOVERY, GENERATION AND TIMEOUTS

  // An untagged frame of a recovering stream passes only under TAKE_NO_SEQUENCE 1,
  // and leaves the state as it is, take_any included.
  task automatic untagged_frames(stream_def s, bit take_no_sequence);
    logic [63:0] start = take_no_sequence ? make_state(16'h4321, 16'h0, 16'h0001, 1'b0)
                                          : make_state(16'h0000, 16'h0, 16'h0000, 1'b1);
    set_reg(REG_TAKE_NO_SEQUENCE, take_no_sequence);
    cfg(pkt_write_state(s.handle, start));
    for (int n = 0; n < 4; n++) begin
      rx_job   job = new();
      header_t h = s.header;
      h.rtag = 1'b0;
      job.data = build_frame(h);
      job.expect_hit = 1;
      job.expect_handle = s.handle;
      job.expect_pass = take_no_sequence;
      job.expect_tag_op = take_no_sequence ? int'(s.tag_op) : 0;
      job.expect_seq = 0;
      job.label = $sformatf("frame without an R-TAG on port %0d, TAKE_NO_SEQUENCE %0d", n, take_no_sequence);
      jobs[n].push_back(job);
    end
    drain();
    cfg(packet(OP_READ_STREAM, s.handle));
  endtask

  // Every port repeats one sequence number at the full decision rate while the
  // state is rewritten again and again, each time so that the number is a
  // duplicate at history bit 0 to 15 or rogue on either side. Every frame is then
  // discarded whichever write it follows, including one decided in the slot right
  // after a write.
  task automatic discards_after_writes(stream_def s);
    logic [15:0] number = 16'h7000;
    int          kind;
    int          keep_old = old_percent;

    $display("%0.1f us: recovery: duplicates and rogue frames behind state writes", $realtime / 1000.0);
    set_reg(REG_HISTORY_LENGTH, 16);
    cfg(pkt_write_state(s.handle, make_state(number, 16'h0, 16'h0001, 1'b0)));
    foreach (port_streams[n]) port_streams[n] = {s.index};
    miss_percent = 0;
    rogue_percent = 0;
    untagged_percent = 0;
    old_percent = 0;
    fixed_seq = number;
    foreach (traffic[n]) traffic[n] = T_MIN;
    ready_slow = 1'b1;
    for (int i = 0; i < 480; i++) begin
      kind = i % 20;
      if (kind < 16)
        cfg(pkt_write_state(s.handle, make_state(number + 16'(kind), 16'h0, 16'd1 << kind, 1'b0)));
      else if (kind % 2)
        cfg(pkt_write_state(s.handle, make_state(number + 16'(16 + pick(0, 300)), 16'h0, 16'(rnd()), 1'b0)));
      else
        cfg(pkt_write_state(s.handle, make_state(number - 16'(16 + pick(0, 300)), 16'h0, 16'(rnd()), 1'b0)));
    end
    ready_slow = 1'b0;
    quiesce();
    fixed_seq = -1;
    old_percent = keep_old;
    foreach (port_streams[n]) port_streams[n].delete();
    cfg(packet(OP_READ_STREAM, s.handle));
    cfg(pkt_write_state(s.handle, make_state(s.talker, 16'h0, 16'h0001, 1'b0)));
    foreach (s.sent[n]) s.sent[n] = s.talker;
  endtask

  // A stream at handle 0, the first that a pass reaches, times out in the first
  // pass after RESET_TICKS was raised from 0 with no pass running. It never shows
  // its timer at RESET_TICKS with take_any still clear.
  task automatic handle_zero_timeout();
    stream_def    z;
    logic [255:0] key;
    words_t       answer;
    logic [63:0]  counters;
    logic [63:0]  state;
    bit           reset_seen = 1'b0;
    longint       start;

    $display("%0.1f us: recovery: timeout at handle 0", $realtime / 1000.0);
    if (used[0]) begin
      sb.fail("bench: handle 0 is taken before its timeout case");
      return;
    end
    keep_handle_zero = 1'b0;
    z = new_stream("handle0", 0, 4'b0000, 1'b1, 1'b0, 2'd2);
    z.header.tags = 1;
    z.header.rtag = 1'b1;
    for (int tries = 0; tries < 10000; tries++) begin
      key = frer_model::masked_key(header_record(z.header), masks[0]);
      if (frer_model::hash_a(key) == 8'd0) break;
      z.header.da = unicast({rnd(), 16'(rnd())});
    end
    if (frer_model::hash_a(key) != 8'd0) begin
      sb.fail("bench: no key found for handle 0");
      return;
    end
    install_stream(z, make_state(16'h2000, 16'h0, 16'h0001, 1'b0, 8'd2), '0);

    set_reg(REG_RESET_TICKS, 3);
    set_reg(REG_TICK_PERIOD, 2048);
    start = core_edges;
    while (core_edges < start + 3 * 2048) begin
      cfg_answer(packet(OP_READ_STREAM, z.handle), answer, 1'b0);
      if (answer.size() != 5) begin
        sb.fail("READ_STREAM of handle 0 gave no data");
        break;
      end
      counters = {answer[2], answer[1]};
      state = {answer[4], answer[3]};
      if (state[48]) begin
        reset_seen = 1'b1;
        if (state[47:32] != 0 || state[56:49] != 0 || counters[63:48] != 16'h0100)
          sb.fail($sformatf("handle 0 reset by timeout reads counters %016h state %016h", counters, state));
      end else if (reset_seen || state[56:49] < 8'd2 || state[56:49] >= 8'd3) begin
        sb.fail($sformatf("handle 0 with RESET_TICKS 3 reads counters %016h state %016h", counters, state));
      end
    end
    if (!reset_seen) sb.fail("the timeout never reset the stream at handle 0");
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);
    wait_cycles(4200);

    // every recovering stream has timed out, however many passes ran
    repeat (4) sb.tick();
    read_all_streams();
  endtask

  task automatic test_recovery();
    int          lengths [5] = '{16, 4, 0, 1, 20};
    stream_def   timed;
    stream_def   s;
    words_t      answer;
    realtime     t0;
    realtime     reset_seen_at;
    logic [63:0] counters;
    logic [63:0] state;
    logic [7:0]  resets_before;
    real         tick;
    rx_job       job;

    power_on();
    setup_standard(4, 3, 2);
    foreach (noise[n]) noise[n] = 1'b1;
    miss_percent = 5;
    rogue_percent = 2;
    untagged_percent = 3;
    old_percent = 4;
    rsp_stalls = 1'b1;

    foreach (lengths[i]) begin
      $display("%0.1f us: recovery: HISTORY_LENGTH %0d, TAKE_NO_SEQUENCE %0d", $realtime / 1000.0, lengths[i], i % 2);
      quiesce();
      set_reg(REG_HISTORY_LENGTH, lengths[i]);
      set_reg(REG_TAKE_NO_SEQUENCE, i % 2);
      if (i == 3) begin
        // take-any through WRITE_STATE on a quiet stream
        cfg(pkt_write_state(streams[1].handle, make_state(16'(rnd()), 16'(rnd()), '0, 1'b1)));
        cfg(pkt_write_state(streams[2].handle, make_state(16'hFFFE, 16'hFFFF, 16'h8001, 1'b0)));
      end
      foreach (traffic[n]) traffic[n] = T_MIXED;
      ready_bursts = 1'b1;
      wait_us(8.0);
      ready_bursts = 1'b0;
      quiesce();
      read_all_streams();
    end

    // frames without an R-TAG on every port
    $display("%0.1f us: recovery: frames without an R-TAG", $realtime / 1000.0);
    untagged_frames(streams[0], 1'b1);
    untagged_frames(streams[0], 1'b0);
    discards_after_writes(streams[1]);

    // The sweep ages the recovering streams while their frames are decided at the
    // full rate. With RESET_TICKS 0 a tick changes only the timer, which is left out
    // of the comparison, and every state is written back from the model afterwards.
    $display("%0.1f us: recovery: sweep under saturated traffic", $realtime / 1000.0);
    set_reg(REG_RESET_TICKS, 0);
    set_reg(REG_TICK_PERIOD, 2048);
    sb.timer_mask = 1'b1;
    foreach (port_streams[n]) port_streams[n] = {0, 1};
    miss_percent = 0;
    rogue_percent = 0;
    untagged_percent = 0;
    foreach (traffic[n]) traffic[n] = T_MIN;
    ready_slow = 1'b1;
    for (int i = 0; i < 12; i++) begin
      wait_us(20.0);
      cfg(packet(OP_READ_STREAM, streams[i % 2].handle));
    end
    ready_slow = 1'b0;
    quiesce();
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);
    wait_cycles(4200);
    read_all_streams();
    foreach (port_streams[n]) port_streams[n].delete();
    foreach (streams[i])
      if (streams[i].recover) begin
        logic [63:0] counters_now;
        logic [63:0] state_now;
        sb.model.read_stream(streams[i].handle, counters_now, state_now);
        cfg(pkt_write_state(streams[i].handle, state_now));
      end
    sb.timer_mask = 1'b0;
    read_all_streams();

    // timeouts while counters are dumped under saturated traffic
    $display("%0.1f us: recovery: timeout under saturated traffic", $realtime / 1000.0);
    timed = streams[0];
    set_reg(REG_HISTORY_LENGTH, 16);
    set_reg(REG_TAKE_NO_SEQUENCE, 0);

    // a stream whose resets counter is already at its limit
    s = new_stream("saturated", 0, 4'b0000, 1'b1, 1'b0, 2'd2);
    s.header.tags = 1;
    s.header.rtag = 1'b1;
    install_stream(s, make_state(16'h0100, 16'h0, 16'h0001, 1'b0), make_counters(24'd5, 24'd1, 8'h05, 8'hFF));

    set_reg(REG_RESET_TICKS, 3);
    set_reg(REG_TICK_PERIOD, 2048);
    sb.timer_mask = 1'b1;
    // The stream restarts from the talker's number, whatever the earlier rogue
    // and old frames left, and every frame below then passes.
    sb.model.read_stream(timed.handle, counters, state);
    state[15:0]  = timed.talker;
    state[56:32] = {8'd0, 1'b0, 16'h0001};
    cfg(pkt_write_state(timed.handle, state));
    for (int i = 0; i < 4; i++) begin
      job = new();
      begin
        header_t h = timed.header;
        timed.talker = timed.talker + 16'd1;
        timed.sent[i % 2] = timed.talker;
        h.seq = timed.talker;
        job.data = build_frame(h);
      end
      job.expect_pass = 1;
      job.label = "fresh frame before a timeout";
      jobs[i % 2].push_back(job);
    end
    drain();
    t0 = last_pass_time[timed.handle];
    sb.model.read_stream(timed.handle, counters, state);
    resets_before = counters[63:56];

    foreach (streams[i]) if (streams[i].recover) streams[i].active = 1'b0;
    foreach (traffic[n]) traffic[n] = T_MIN;
    tick = 2048.0 * core_period;
    reset_seen_at = -1.0;
    ready_slow = 1'b1;
    while ($realtime < t0 + 4.0 * tick + 2048.0 * core_period) begin
      realtime sent = $realtime;
      cfg_answer(packet(OP_READ_STREAM, timed.handle), answer, 1'b0);
      if (answer.size() != 5) begin
        sb.fail("READ_STREAM during the timeout gave no data");
        break;
      end
      counters = {answer[2], answer[1]};
      state = {answer[4], answer[3]};
      if (state[48]) begin
        if (reset_seen_at < 0) reset_seen_at = $realtime;
        if (state[47:32] != 0 || state[56:49] != 0 || counters[55:48] != 0 ||
            counters[63:56] != (resets_before == 8'hFF ? 8'hFF : resets_before + 8'd1))
          sb.fail($sformatf("stream reset by timeout reads counters %016h state %016h", counters, state));
        if ($realtime < t0 + 2.0 * tick - 2048.0 * core_period - 100.0)
          sb.fail($sformatf("stream reset by timeout %0.1f ns after its last pass, before its bound",
                            $realtime - t0));
      end else begin
        if (reset_seen_at >= 0) sb.fail("stream left take-any with no frame");
        if (counters[63:56] != resets_before || state[56:49] > 8'd3)
          sb.fail($sformatf("stream waiting for its timeout reads counters %016h state %016h", counters, state));
        if (sent > t0 + 3.0 * tick + 2048.0 * core_period + 200.0)
          sb.fail($sformatf("stream not reset %0.1f ns after its last pass", sent - t0));
      end
    end
    if (reset_seen_at < 0) sb.fail("the timeout never reset the stream");
    else $display("recovery: timeout seen %0.1f ns after the last pass", reset_seen_at - t0);
    ready_slow = 1'b0;
    quiesce();

    // Every recovering stream has now been idle past RESET_TICKS, so the model's
    // ticks can be applied at once.
    repeat (4) sb.tick();
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);
    wait_cycles(4200);
    sb.timer_mask = 1'b0;
    read_all_streams();

    // With RESET_TICKS 0 the timer counts on and holds at 255.
    $display("%0.1f us: recovery: timer at its limit", $realtime / 1000.0);
    set_reg(REG_RESET_TICKS, 0);
    cfg(pkt_write_state(s.handle, make_state(16'h0100, 16'h0, 16'h0001, 1'b0, 8'hFE)));
    set_reg(REG_TICK_PERIOD, 2048);
    wait_cycles(4 * 2048);
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);
    wait_cycles(4200);
    cfg_answer(packet(OP_READ_STREAM, s.handle), answer, 1'b0);
    if (answer.size() != 5 || answer[4][24:17] != 8'hFF || answer[4][16])
      sb.fail($sformatf("timer of an idle stream with RESET_TICKS 0 is not held at 255: state %08h%08h",
                        answer.size() == 5 ? answer[4] : 32'hx, answer.size() == 5 ? answer[3] : 32'hx));
    // every other recovering stream is in take-any, so only this one ages
    repeat (4) sb.tick();
    read_all_streams();

    handle_zero_timeout();

    // take-any after the timeout: a far sequence number passes
    job = new();
    begin
      header_t h = timed.header;
      h.seq = timed.talker + 16'd5000;
      job.data = build_frame(h);
    end
    job.expect_hit = 1;
    job.expect_handle = timed.handle;
    job.expect_pass = 1;
    job.label = "take-any after a timeout";
    jobs[1].push_back(job);
    drain();
    read_all_streams();
  endtask

  // CONFIGURATION

  function automatic words_t zeros_of(int count);
    words_t w;
    repeat (count) w.push_back(32'h0);
    return w;
  endfunction

  task automatic bad_request(words_t request, logic [7:0] status);
    words_t answer;
    cfg_answer(request, answer);
    if (answer.size() != 1 || answer[0] !== {request[0][31:8], status})
      sb.fail($sformatf("request %08h of %0d words: response %08h, expected status %02h",
                        request[0], request.size(), answer.size() > 0 ? answer[0] : 32'hx, status));
  endtask

  task automatic check_registers();
    for (int i = 0; i <= 4; i++) cfg(packet(OP_READ_REG, i));
  endtask

  task automatic test_config();
    words_t    request;
    cfg_job    j;
    stream_def a;
    stream_def b;
    logic [255:0] key;
    int        handle;
    int        waited;
    logic [7:0] unknown [4] = '{8'h00, 8'h08, 8'h7F, 8'hFF};
    int        cut [3] = '{1, 6, 12};

    power_on();
    setup_standard(2, 1, 2);
    foreach (noise[n]) noise[n] = 1'b1;
    rsp_stalls = 1'b1;
    cfg_gaps = 1'b1;

    // malformed and truncated requests change nothing
    $display("%0.1f us: config: malformed requests", $realtime / 1000.0);
    set_reg(REG_HISTORY_LENGTH, 9);
    set_reg(REG_RESET_TICKS, 44);
    set_reg(REG_TAKE_NO_SEQUENCE, 1);
    foreach (traffic[n]) traffic[n] = T_SPARSE;
    ready_bursts = 1'b1;
    foreach (unknown[i]) bad_request(packet(unknown[i], pick(0, 255), zeros_of(pick(0, 10))), 8'h01);
    bad_request(packet(OP_WRITE_MASK, 0, zeros_of(7)), 8'h02);
    bad_request(packet(OP_WRITE_MASK, 1, zeros_of(9)), 8'h02);
    bad_request(packet(OP_INSTALL, streams[0].handle, zeros_of(11)), 8'h02);
    bad_request(packet(OP_INSTALL, streams[0].handle, zeros_of(13)), 8'h02);
    bad_request(packet(OP_INSTALL, streams[0].handle), 8'h02);
    bad_request(packet(OP_REMOVE, streams[1].handle, zeros_of(1)), 8'h02);
    bad_request(packet(OP_WRITE_STATE, streams[1].handle, zeros_of(1)), 8'h02);
    bad_request(packet(OP_WRITE_STATE, streams[1].handle, zeros_of(3)), 8'h02);
    bad_request(packet(OP_READ_STREAM, streams[1].handle, zeros_of(2)), 8'h02);
    bad_request(packet(OP_WRITE_REG, REG_HISTORY_LENGTH), 8'h02);
    bad_request(packet(OP_WRITE_REG, REG_RESET_TICKS, zeros_of(2)), 8'h02);
    bad_request(packet(OP_READ_REG, REG_HISTORY_LENGTH, zeros_of(1)), 8'h02);
    bad_request(packet(OP_WRITE_MASK, 0, zeros_of(16)), 8'h02);
    bad_request(packet(OP_INSTALL, streams[0].handle, zeros_of(34)), 8'h02);
    bad_request(packet(OP_WRITE_MASK, 4, wide('1)), 8'h03);
    bad_request(packet(OP_WRITE_MASK, 200, wide('1)), 8'h03);
    bad_request(pkt_write_reg(5, 32'h1), 8'h03);
    bad_request(pkt_write_reg(255, 32'h1), 8'h03);
    bad_request(packet(OP_READ_REG, 5), 8'h03);
    bad_request(packet(OP_READ_REG, 128), 8'h03);
    check_registers();
    foreach (streams[i]) cfg(packet(OP_READ_STREAM, streams[i].handle));

    // requests queued behind a response that waits for cfg_out_ready
    begin
      cfg_job queued [$];
      rsp_hold_low = 1'b1;
      queued.push_back(post(packet(OP_READ_REG, REG_HISTORY_LENGTH)));
      queued.push_back(post(pkt_write_reg(REG_RESET_TICKS, 33)));
      queued.push_back(post(packet(OP_READ_STREAM, streams[0].handle)));
      queued.push_back(post(packet(OP_READ_REG, REG_RESET_TICKS)));
      queued.push_back(post(pkt_write_state(streams[1].handle, make_state(16'h0100, 16'h0, 16'h0001, 1'b0))));
      queued.push_back(post(packet(OP_READ_STREAM, streams[1].handle)));
      wait_cycles(60);
      rsp_hold_low = 1'b0;
      foreach (queued[i]) complete(queued[i]);
    end

    // register widths and the read-only count, with no frame in flight
    ready_bursts = 1'b0;
    quiesce();
    set_reg(REG_HISTORY_LENGTH, 32'hFFFF_FFE3);
    set_reg(REG_RESET_TICKS, 32'hFFFF_FF00);
    set_reg(REG_TICK_PERIOD, 32'hAB00_0800);
    set_reg(REG_TAKE_NO_SEQUENCE, 32'hFFFF_FFFE);
    set_reg(REG_PROFILES, 32'h0000_0007);
    check_registers();
    set_reg(REG_HISTORY_LENGTH, 16);
    set_reg(REG_RESET_TICKS, 10);
    set_reg(REG_TICK_PERIOD, 32'h00FF_FFFF);
    set_reg(REG_TAKE_NO_SEQUENCE, 0);
    foreach (traffic[n]) traffic[n] = T_SPARSE;
    ready_bursts = 1'b1;

    // a core reset cuts a packet, and a response that waits
    $display("%0.1f us: config: core reset in mid-packet", $realtime / 1000.0);
    foreach (cut[i]) begin
      j = post(pkt_install(streams[0].handle, streams[0].entry, '0, '0));
      j.stop_after = cut[i];
      waited = 0;
      while (cfg_pos < cut[i] && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      wait_cycles(pick(0, 3));
      core_reset_pulse(4, 4);
      check_registers();
    end
    rsp_hold_low = 1'b1;
    j = post(packet(OP_READ_STREAM, 7));
    waited = 0;
    while (cfg_out_valid !== 1'b1 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (cfg_out_valid !== 1'b1) sb.fail("no response offered with cfg_out_ready low");
    core_reset_pulse(4, 4);
    rsp_hold_low = 1'b0;
    wait_cycles(40);
    check_registers();
    setup_standard(2, 1, 2);

    // a handle reinstalled under traffic
    $display("%0.1f us: config: reinstall under traffic", $realtime / 1000.0);
    quiesce();
    a = streams[0];
    b = new_stream("replacement", 0, 4'b1100, 1'b1, 1'b0, 2'd2);
    b.header = a.header;
    b.header.tci[0] = 16'(rnd());
    do begin
      b.header.da = unicast({rnd(), 16'(rnd())});
      key = frer_model::masked_key(header_record(b.header), masks[0]);
    end while (frer_model::hash_a(key) != 8'(a.handle));
    b.handle = a.handle;
    b.entry  = frer_model::make_entry(key, 0, 1'b1, 1'b0, 2'd2);
    foreach (streams[i]) streams[i].active = 1'b0;
    a.active = 1'b1;
    b.active = 1'b1;
    port_streams[0] = {a.index};
    port_streams[1] = {a.index};
    port_streams[2] = {b.index};
    port_streams[3] = {b.index};
    miss_percent = 0;
    rsp_stalls = 1'b0;
    ready_bursts = 1'b0;
    ready_mode = R_HIGH;
    foreach (traffic[n]) traffic[n] = T_MIN;
    for (int i = 0; i < 32; i++) begin
      stream_def now = i % 2 ? a : b;
      wait_us(uniform(0.5, 2.0));
      if (i % 3 == 2) begin
        cfg(packet(OP_REMOVE, a.handle));
        wait_us(uniform(0.2, 1.0));
      end
      cfg(pkt_install(now.handle, now.entry, frer_model::start_state(), random_counters()));
      wait_cycles(pick(0, 30));
      cfg(packet(OP_READ_STREAM, a.handle));
      cfg(packet(OP_READ_STREAM, a.handle));
    end
    quiesce();
    cfg(packet(OP_READ_STREAM, a.handle));
    foreach (port_streams[n]) port_streams[n].delete();

    // profile 1 loses and regains DSCP while its stream arrives at the full rate
    $display("%0.1f us: config: masks rewritten under traffic", $realtime / 1000.0);
    foreach (streams[i]) streams[i].active = streams[i].profile == 1;
    foreach (streams[i]) if (streams[i].profile == 1) foreach (port_streams[n]) port_streams[n].push_back(i);
    foreach (traffic[n]) traffic[n] = T_MIN;
    for (int i = 0; i < 16; i++) begin
      wait_cycles(pick(150, 260));
      write_mask(1, i % 2 ? MASK_DA | MASK_OUTER_VID | MASK_DSCP : MASK_DA | MASK_OUTER_VID);
    end
    quiesce();
    foreach (port_streams[n]) port_streams[n].delete();
    foreach (streams[i]) cfg(packet(OP_READ_STREAM, streams[i].handle));
    $display("config: %0d keys in a mask change took the old mask, %0d the new", sb.mask_old, sb.mask_new);
    if (sb.mask_old == 0 || sb.mask_new == 0) sb.fail("no key met a mask change");

    restarts_at_install();
  endtask

  // RESTARTS AT A TABLE WRITE

  // An install writes its entry two cycles before its response shows. With no
  // arrival or lookup in its way, the write comes 36 cycles after the edge that
  // took its last word, or 37 when the slot waits for a cycle of its parity.
  int restart_limit = LATENCY_BOUND;
  int slot_parity = 0;
  int install_restart_worst = -1;

  function automatic longint write_due(longint taken);
    longint due = taken + 36;
    if (due % 2 != slot_parity) due++;
    return due;
  endfunction

  function automatic longint cycle_at(realtime t);
    if (t < core_next_rise) return core_edges;
    return core_edges + 1 + longint'($floor((t - core_next_rise) / core_period));
  endfunction

  function automatic stream_def install_target(string name);
    stream_def s = new_stream(name, 0, 4'b0000, 1'b0, 1'b0, 2'(pick(0, 3)));
    s.header.tags = 1;
    s.header.tci[0] = 16'(rnd());
    void'(place_stream(s));
    return s;
  endfunction

  // Port n is reset in its traffic and released in the cycle `offset` from the
  // table write of install A. Install B is timed to write `position` cycles
  // after the commit of the port's first frame, a frame of A, so that its write
  // can meet that frame's lookup. Returned are the release cycle and B's write
  // as seen from the response pins, and the frame's restart latency.
  task automatic restart_at_write(int n, int offset, int position, output int release_at,
                                  output int write_at, output int latency);
    stream_def a = install_target($sformatf("restart%0d_a", n));
    stream_def b = install_target($sformatf("restart%0d_b", n));
    rx_job     first = new();
    rx_job     second = new();
    cfg_job    job_a;
    cfg_job    job_b;
    longint    released;
    longint    write_a;
    longint    write_b;
    longint    commit;
    longint    last_word;
    longint    r0;
    realtime   t0;
    int        waited;

    release_at = 99;
    write_at = 99;
    latency = -1;
    if (a.handle < 0 || b.handle < 0) return;

    // reset in mid-traffic, the partial frame dropped
    wait_us(uniform(0.5, 1.0));
    traffic[n] = T_OFF;
    async_point();
    rx_rst_n[n] = 1'b0;
    drv_job[n] = null;
    drv_gap[n] = 0;
    r0 = rx_edges[n];
    while (rx_edges[n] < r0 + 4) @(posedge core_clk);

    first.data = build_frame(a.header);
    first.expect_hit = 1;
    first.expect_handle = a.handle;
    first.label = "first frame after a restart at an install";
    jobs[n].push_back(first);
    job_a = post(pkt_install(a.handle, a.entry, '0, '0));
    job_b = post(pkt_install(b.handle, b.entry, '0, '0));
    job_b.stop_after = job_b.words.size() - 1;

    // release in the cycle offset from the write of A
    waited = 0;
    while (job_a.taken < 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    released = write_due(job_a.taken) + offset;
    do @(negedge core_clk); while (core_edges < released);
    async_point();
    released = core_edges;
    t0 = $realtime;
    rx_rst_n[n] = 1'b1;
    sb.restart_flag[n] = 1'b1;
    sb.restart_last = -1;
    complete(job_a);
    write_a = rsp_rise - 2;
    release_at = int'(released - write_a);
    if (write_a - job_a.taken <= 37) slot_parity = int'(write_a % 2);

    // B's last word, from the commit that the first start byte gives
    waited = 0;
    while (last_sof_time[n] < t0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    commit = cycle_at(last_sof_time[n] + (first.data.size() - 1 + COMMIT_EDGES) * rx_period[n]);
    last_word = commit + position - 36;
    while (core_edges < last_word - 1) @(posedge core_clk);
    job_b.stop_after = 1 << 30;
    complete(job_b);
    write_b = rsp_rise - 2;
    if (write_b - job_b.taken <= 37) slot_parity = int'(write_b % 2);

    // a frame of B, then traffic again
    a.ports[n] = 1'b1;
    b.ports[n] = 1'b1;
    second.data = build_frame(b.header);
    second.expect_hit = 1;
    second.expect_handle = b.handle;
    second.label = "first frame of an install that met a restarted port's first lookup";
    jobs[n].push_back(second);
    traffic[n] = T_MIXED;
    waited = 0;
    while (sb.restart_last < 0 && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    latency = sb.restart_last;
    if (latency < 0) sb.fail($sformatf("bench: port %0d's first frame after its restart was not measured", n));
    else write_at = int'(write_b - sb.restart_commit);
  endtask

  // Offsets -1, 0 and +1 on ports 0, 1 and 2, with the other ports at line rate.
  // For each offset B's write is stepped over the cycles in which the first
  // frame's key is fetched and offered. A try whose release missed its cycle,
  // through a lookup or an arrival that moved A's write, is repeated.
  task automatic restarts_at_install();
    int  offsets [3] = '{-1, 0, 1};
    int  release_at;
    int  write_at;
    int  latency;
    int  tries;
    int  worst;
    int  restarts = 0;
    int  low = 1 << 30;
    int  high = -(1 << 30);
    bit  gaps = cfg_gaps;
    int  keep_longest = longest;

    $display("%0.1f us: config: port restarts at an install's table write", $realtime / 1000.0);
    cfg_gaps = 1'b0;
    rsp_stalls = 1'b0;
    ready_bursts = 1'b0;
    ready_mode = R_HIGH;
    miss_percent = 15;
    longest = 300;
    foreach (streams[i]) streams[i].active = 1'b1;
    foreach (traffic[n]) traffic[n] = T_MIXED;
    foreach (offsets[i]) begin
      worst = -1;
      for (int position = 8; position <= 16; position++) begin
        tries = 0;
        do begin
          restart_at_write(i, offsets[i], position, release_at, write_at, latency);
          tries++;
        end while (release_at != offsets[i] && tries < 8);
        if (release_at != offsets[i]) begin
          sb.fail($sformatf("bench: port %0d not released at offset %0d from a table write in 8 tries (last %0d)",
                            i, offsets[i], release_at));
          continue;
        end
        restarts++;
        if (latency > worst) worst = latency;
        if (write_at < low) low = write_at;
        if (write_at > high) high = write_at;
      end
      $display("config: port %0d released at offset %0d from a table write, worst restart latency %0d cycles",
               i, offsets[i], worst);
      if (worst > install_restart_worst) install_restart_worst = worst;
    end
    $display("config: %0d restarts, the second table write %0d to %0d cycles after the first frame's commit",
             restarts, low, high);
    quiesce();
    read_all_streams();
    cfg_gaps = gaps;
    longest = keep_longest;
    if (install_restart_worst > sb.restart_limit)
      sb.fail($sformatf("restart latency at an install %0d cycles, over the limit of %0d",
                        install_restart_worst, sb.restart_limit));
  endtask

  // RUN CONTROL

  real watchdog_us = 3000.0;
  bit  settings_read = 0;

  function automatic string fixed2(real value);
    return $sformatf("%0.2f", value);
  endfunction

  initial begin
    #(watchdog_us * 1000.0);
    sb.fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish_run(1'b0);
  end

  task automatic finish_run(bit settle);
    real rate = 0.0;
    int  least = 1 << 30;

    foreach (traffic[n]) traffic[n] = T_OFF;
    ready_bursts = 1'b0;
    ready_mode = R_HIGH;
    rsp_hold_low = 1'b0;
    if (settle && core_rst_n) begin
      drain();
      read_profiles();
    end
    sb.finish();

    foreach (stops[n]) if (stops[n] < least) least = stops[n];
    if (sat_count > 1) rate = (sat_count - 1) * 1000.0 / (sat_last - sat_first);
    $display("decisions %0d, hits %0d, passed %0d, discarded %0d, refused %0d, hand checks %0d",
             sb.decisions, sb.hits, sb.passes, sb.discards, sb.refused, sb.hand_checks);
    $display("latency over all frames %0d cycles, %0d frames without contention",
             sb.latency_max_any, sb.latency_count);
    $display("restart measurements per port %0d %0d %0d %0d",
             sb.restart_count[0], sb.restart_count[1], sb.restart_count[2], sb.restart_count[3]);
    $display("stops per port %0d %0d %0d %0d", stops[0], stops[1], stops[2], stops[3]);

    if (test_name == "workload") begin
      if (profiles < 0) sb.fail("PROFILES could not be read");
      if (sat_count < 20) sb.fail($sformatf("saturated phase measured only %0d decisions", sat_count));
      // keys wait in every buffer, so the round robin gives each port a quarter
      foreach (sat_port_count[n])
        if (sat_port_count[n] < sat_count / 4 - 2)
          sb.fail($sformatf("port %0d got %0d of %0d decisions while every buffer held keys",
                            n, sat_port_count[n], sat_count));
      $display("saturated decisions per port %0d %0d %0d %0d", sat_port_count[0], sat_port_count[1],
               sat_port_count[2], sat_port_count[3]);
      if (sb.latency_count == 0) sb.fail("no frame without contention was measured");
      foreach (sb.restart_count[n])
        if (sb.restart_count[n] < 20)
          sb.fail($sformatf("only %0d restarts of port %0d were measured", sb.restart_count[n], n));
      if (least < 20) sb.fail($sformatf("a port clock stopped only %0d times", least));
      $display("FIGURE profiles %0d", profiles);
      $display("FIGURE decision_interval_cycles %0d", sat_min_spacing);
      $display("FIGURE mframes_per_s %s", fixed2(rate));
      $display("FIGURE latency_max_cycles %0d", sb.latency_max);
      $display("FIGURE restart_latency_max_cycles %0d", sb.restart_max);
      $display("FIGURE port_stops_min %0d", least);
    end
    if (test_name == "config") begin
      if (install_restart_worst < 0) sb.fail("no restart was measured at an install");
      $display("FIGURE restart_latency_at_install_cycles %0d", install_restart_worst);
    end
    $display("FIGURE lost_decisions %0d", sb.lost);
    $display("FIGURE spurious_decisions %0d", sb.spurious);
    $display("FIGURE corrupted_decisions %0d", sb.corrupted);

    if (sb.errors == 0 && sb.decisions > 0) $display("BENCH PASS");
    else begin
      if (sb.decisions == 0) $display("no decision was seen");
      $display("%0d errors", sb.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed_value)) ;
    if ($value$plusargs("restart_limit=%d", restart_limit)) ;
    sb.restart_limit = restart_limit;
    seed(seed_value);
    sb.trace = $test$plusargs("trace");
    foreach (rx_period[n]) begin
      rx_period[n] = RX_PERIOD * (1.0 + uniform(-100.0, 100.0) * 1.0e-6);
      rx_phase[n]  = uniform(0.5, RX_PERIOD);
    end
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed_value, core_period);

    if (!(test_name inside {"workload", "resets", "full", "headers", "recovery", "config"})) begin
      sb.fail({"unknown test ", test_name});
      finish_run(1'b0);
    end
    settings_read = 1'b1;
  end

  // One process for each run keeps the generated code of each in a unit of its own.
  initial begin
    wait (settings_read);
    if (test_name == "workload") begin
      test_workload();
      finish_run(1'b1);
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "resets") begin
      test_resets();
      finish_run(1'b1);
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "full") begin
      test_full();
      finish_run(1'b1);
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "headers") begin
      test_headers();
      finish_run(1'b1);
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "recovery") begin
      keep_handle_zero = 1'b1;
      test_recovery();
      finish_run(1'b1);
    end
  end

  initial begin
    wait (settings_read);
    if (test_name == "config") begin
      test_config();
      finish_run(1'b1);
    end
  end

endmodule
