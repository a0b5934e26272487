// IEEE 802.1CB frame replication and elimination block for four receive ports.
module frer
  import frer_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic        rx0_valid,
  input  logic        rx0_sof,
  input  logic        rx0_eof,
  input  logic        rx0_err,
  input  logic [7:0]  rx0_data,
  input  logic        rx1_valid,
  input  logic        rx1_sof,
  input  logic        rx1_eof,
  input  logic        rx1_err,
  input  logic [7:0]  rx1_data,
  input  logic        rx2_valid,
  input  logic        rx2_sof,
  input  logic        rx2_eof,
  input  logic        rx2_err,
  input  logic [7:0]  rx2_data,
  input  logic        rx3_valid,
  input  logic        rx3_sof,
  input  logic        rx3_eof,
  input  logic        rx3_err,
  input  logic [7:0]  rx3_data,
  output logic        dsc_valid,
  input  logic        dsc_ready,
  output logic [1:0]  dsc_port,
  output logic [5:0]  dsc_frame,
  output logic        dsc_hit,
  output logic [7:0]  dsc_handle,
  output logic        dsc_pass,
  output logic [1:0]  dsc_tag_op,
  output logic [15:0] dsc_seq,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic        cfg_in_last,
  input  logic [31:0] cfg_in_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic        cfg_out_last,
  output logic [31:0] cfg_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched after placement, so the RTL reads no scan input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] scan_out
);

  assign scan_out = '0;

  // CORE RESET

  logic rst_n;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // PORT DOMAINS

  logic [3:0] rx_rst_n;

  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};

  logic [3:0]       kbuf_a_men;
  logic [3:0]       kbuf_a_wen;
  logic [3:0][7:0]  kbuf_a_addr;
  logic [3:0][31:0] kbuf_a_din;
  logic [3:0]       kbuf_b_men;
  logic [3:0]       kbuf_b_ren;
  logic [3:0][7:0]  kbuf_b_addr;
  logic [3:0][31:0] kbuf_b_dout;
  logic [3:0][5:0]  wr_ptr_gray;
  logic [3:0][5:0]  rd_ptr_gray;

  logic [3:0]       key_avail;
  logic [3:0]       fetch;
  logic [3:0]       word_valid;
  logic [3:0][2:0]  word_index;
  logic [3:0][31:0] word_data;

  rx_front u_rx_front0 (
    .rx_clk      (rx_clk0),
    .rx_rst_n    (rx_rst_n0),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .rx_valid    (rx0_valid),
    .rx_sof      (rx0_sof),
    .rx_eof      (rx0_eof),
    .rx_err      (rx0_err),
    .rx_data     (rx0_data),
    .kbuf_men    (kbuf_a_men[0]),
    .kbuf_wen    (kbuf_a_wen[0]),
    .kbuf_addr   (kbuf_a_addr[0]),
    .kbuf_din    (kbuf_a_din[0]),
    .wr_ptr_gray (wr_ptr_gray[0]),
    .rd_ptr_gray (rd_ptr_gray[0])
  );

  rx_front u_rx_front1 (
    .rx_clk      (rx_clk1),
    .rx_rst_n    (rx_rst_n1),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .rx_valid    (rx1_valid),
    .rx_sof      (rx1_sof),
    .rx_eof      (rx1_eof),
    .rx_err      (rx1_err),
    .rx_data     (rx1_data),
    .kbuf_men    (kbuf_a_men[1]),
    .kbuf_wen    (kbuf_a_wen[1]),
    .kbuf_addr   (kbuf_a_addr[1]),
    .kbuf_din    (kbuf_a_din[1]),
    .wr_ptr_gray (wr_ptr_gray[1]),
    .rd_ptr_gray (rd_ptr_gray[1])
  );

  rx_front u_rx_front2 (
    .rx_clk      (rx_clk2),
    .rx_rst_n    (rx_rst_n2),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .rx_valid    (rx2_valid),
    .rx_sof      (rx2_sof),
    .rx_eof      (rx2_eof),
    .rx_err      (rx2_err),
    .rx_data     (rx2_data),
    .kbuf_men    (kbuf_a_men[2]),
    .kbuf_wen    (kbuf_a_wen[2]),
    .kbuf_addr   (kbuf_a_addr[2]),
    .kbuf_din    (kbuf_a_din[2]),
    .wr_ptr_gray (wr_ptr_gray[2]),
    .rd_ptr_gray (rd_ptr_gray[2])
  );

  rx_front u_rx_front3 (
    .rx_clk      (rx_clk3),
    .rx_rst_n    (rx_rst_n3),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .rx_valid    (rx3_valid),
    .rx_sof      (rx3_sof),
    .rx_eof      (rx3_eof),
    .rx_err      (rx3_err),
    .rx_data     (rx3_data),
    .kbuf_men    (kbuf_a_men[3]),
    .kbuf_wen    (kbuf_a_wen[3]),
    .kbuf_addr   (kbuf_a_addr[3]),
    .kbuf_din    (kbuf_a_din[3]),
    .wr_ptr_gray (wr_ptr_gray[3]),
    .rd_ptr_gray (rd_ptr_gray[3])
  );

  // KEY BUFFERS

  sram_2p_256x32 u_kbuf0 (
    .a_clk  (rx_clk0),
    .a_men  (kbuf_a_men[0]),
    .a_wen  (kbuf_a_wen[0]),
    .a_addr (kbuf_a_addr[0]),
    .a_din  (kbuf_a_din[0]),
    .b_clk  (core_clk),
    .b_men  (kbuf_b_men[0]),
    .b_ren  (kbuf_b_ren[0]),
    .b_addr (kbuf_b_addr[0]),
    .b_dout (kbuf_b_dout[0])
  );

  sram_2p_256x32 u_kbuf1 (
    .a_clk  (rx_clk1),
    .a_men  (kbuf_a_men[1]),
    .a_wen  (kbuf_a_wen[1]),
    .a_addr (kbuf_a_addr[1]),
    .a_din  (kbuf_a_din[1]),
    .b_clk  (core_clk),
    .b_men  (kbuf_b_men[1]),
    .b_ren  (kbuf_b_ren[1]),
    .b_addr (kbuf_b_addr[1]),
    .b_dout (kbuf_b_dout[1])
  );

  sram_2p_256x32 u_kbuf2 (
    .a_clk  (rx_clk2),
    .a_men  (kbuf_a_men[2]),
    .a_wen  (kbuf_a_wen[2]),
    .a_addr (kbuf_a_addr[2]),
    .a_din  (kbuf_a_din[2]),
    .b_clk  (core_clk),
    .b_men  (kbuf_b_men[2]),
    .b_ren  (kbuf_b_ren[2]),
    .b_addr (kbuf_b_addr[2]),
    .b_dout (kbuf_b_dout[2])
  );

  sram_2p_256x32 u_kbuf3 (
    .a_clk  (rx_clk3),
    .a_men  (kbuf_a_men[3]),
    .a_wen  (kbuf_a_wen[3]),
    .a_addr (kbuf_a_addr[3]),
    .a_din  (kbuf_a_din[3]),
    .b_clk  (core_clk),
    .b_men  (kbuf_b_men[3]),
    .b_ren  (kbuf_b_ren[3]),
    .b_addr (kbuf_b_addr[3]),
    .b_dout (kbuf_b_dout[3])
  );

  // KEY BUFFER READERS

  kbuf_reader u_kbuf_reader0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .wr_ptr_gray (wr_ptr_gray[0]),
    .rd_ptr_gray (rd_ptr_gray[0]),
    .kbuf_men    (kbuf_b_men[0]),
    .kbuf_ren    (kbuf_b_ren[0]),
    .kbuf_addr   (kbuf_b_addr[0]),
    .kbuf_dout   (kbuf_b_dout[0]),
    .key_avail   (key_avail[0]),
    .fetch       (fetch[0]),
    .word_valid  (word_valid[0]),
    .word_index  (word_index[0]),
    .word_data   (word_data[0])
  );

  kbuf_reader u_kbuf_reader1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .wr_ptr_gray (wr_ptr_gray[1]),
    .rd_ptr_gray (rd_ptr_gray[1]),
    .kbuf_men    (kbuf_b_men[1]),
    .kbuf_ren    (kbuf_b_ren[1]),
    .kbuf_addr   (kbuf_b_addr[1]),
    .kbuf_dout   (kbuf_b_dout[1]),
    .key_avail   (key_avail[1]),
    .fetch       (fetch[1]),
    .word_valid  (word_valid[1]),
    .word_index  (word_index[1]),
    .word_data   (word_data[1])
  );

  kbuf_reader u_kbuf_reader2 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .wr_ptr_gray (wr_ptr_gray[2]),
    .rd_ptr_gray (rd_ptr_gray[2]),
    .kbuf_men    (kbuf_b_men[2]),
    .kbuf_ren    (kbuf_b_ren[2]),
    .kbuf_addr   (kbuf_b_addr[2]),
    .kbuf_dout   (kbuf_b_dout[2]),
    .key_avail   (key_avail[2]),
    .fetch       (fetch[2]),
    .word_valid  (word_valid[2]),
    .word_index  (word_index[2]),
    .word_data   (word_data[2])
  );

  kbuf_reader u_kbuf_reader3 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .wr_ptr_gray (wr_ptr_gray[3]),
    .rd_ptr_gray (rd_ptr_gray[3]),
    .kbuf_men    (kbuf_b_men[3]),
    .kbuf_ren    (kbuf_b_ren[3]),
    .kbuf_addr   (kbuf_b_addr[3]),
    .kbuf_dout   (kbuf_b_dout[3]),
    .key_avail   (key_avail[3]),
    .fetch       (fetch[3]),
    .word_valid  (word_valid[3]),
    .word_index  (word_index[3]),
    .word_data   (word_data[3])
  );

  // KEY FETCH

  logic         dsc_credit;
  logic         key_valid;
  logic [255:0] key_data;
  logic [1:0]   key_port;
  logic         key_take;

  key_fetch u_key_fetch (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (rx_rst_n),
    .key_avail  (key_avail),
    .fetch      (fetch),
    .word_valid (word_valid),
    .word_index (word_index),
    .word_data  (word_data),
    .dsc_credit (dsc_credit),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .key_port   (key_port),
    .key_take   (key_take)
  );

  // STREAM IDENTIFICATION

  logic              dsc_reserve;
  logic [P-1:0]      mask_we;
  logic [255:0]      mask_data;
  logic              flag_we;
  logic [7:0]        flag_index;
  logic              flag_valid;
  logic              flag_recover;
  logic [255:0]      entry_valid;
  logic [255:0]      entry_recover;
  logic              tab_req;
  logic [7:0]        tab_index;
  logic [255:0]      tab_data;
  logic              tab_gnt;
  logic [3:0]        stab_men;
  logic [3:0]        stab_wen;
  logic [3:0]        stab_ren;
  logic [3:0][7:0]   stab_addr;
  logic [3:0][63:0]  stab_din;
  logic [3:0][63:0]  stab_dout;
  logic              arr_valid;
  logic              arr_hit;
  logic [7:0]        arr_handle;
  logic [1:0]        arr_port;
  logic [5:0]        arr_frame;
  logic              arr_rtag;
  logic [15:0]       arr_seq;
  logic              arr_recover;
  logic              arr_generate;
  logic [1:0]        arr_tag_op;

  ident u_ident (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_port     (key_port),
    .key_take     (key_take),
    .dsc_reserve  (dsc_reserve),
    .mask_we      (mask_we),
    .mask_data    (mask_data),
    .flag_we      (flag_we),
    .flag_index   (flag_index),
    .flag_valid   (flag_valid),
    .flag_recover (flag_recover),
    .valid        (entry_valid),
    .recover      (entry_recover),
    .tab_req      (tab_req),
    .tab_index    (tab_index),
    .tab_data     (tab_data),
    .tab_gnt      (tab_gnt),
    .stab_men     (stab_men),
    .stab_wen     (stab_wen),
    .stab_ren     (stab_ren),
    .stab_addr    (stab_addr),
    .stab_din     (stab_din),
    .stab_dout    (stab_dout),
    .arr_valid    (arr_valid),
    .arr_hit      (arr_hit),
    .arr_handle   (arr_handle),
    .arr_port     (arr_port),
    .arr_frame    (arr_frame),
    .arr_rtag     (arr_rtag),
    .arr_seq      (arr_seq),
    .arr_recover  (arr_recover),
    .arr_generate (arr_generate),
    .arr_tag_op   (arr_tag_op)
  );

  // STREAM TABLE, 64 bits of each entry per macro

  sram_1p_256x64 u_stab0 (
    .clk  (core_clk),
    .men  (stab_men[0]),
    .wen  (stab_wen[0]),
    .ren  (stab_ren[0]),
    .addr (stab_addr[0]),
    .din  (stab_din[0]),
    .dout (stab_dout[0])
  );

  sram_1p_256x64 u_stab1 (
    .clk  (core_clk),
    .men  (stab_men[1]),
    .wen  (stab_wen[1]),
    .ren  (stab_ren[1]),
    .addr (stab_addr[1]),
    .din  (stab_din[1]),
    .dout (stab_dout[1])
  );

  sram_1p_256x64 u_stab2 (
    .clk  (core_clk),
    .men  (stab_men[2]),
    .wen  (stab_wen[2]),
    .ren  (stab_ren[2]),
    .addr (stab_addr[2]),
    .din  (stab_din[2]),
    .dout (stab_dout[2])
  );

  sram_1p_256x64 u_stab3 (
    .clk  (core_clk),
    .men  (stab_men[3]),
    .wen  (stab_wen[3]),
    .ren  (stab_ren[3]),
    .addr (stab_addr[3]),
    .din  (stab_din[3]),
    .dout (stab_dout[3])
  );

  // READ-MODIFY-WRITE ENGINE

  logic         swp_req;
  logic [7:0]   swp_handle;
  logic         swp_recover;
  logic         swp_gnt;
  logic         rmw_req;
  logic [1:0]   rmw_op;
  logic [7:0]   rmw_handle;
  logic [63:0]  rmw_state;
  logic [63:0]  rmw_counters;
  logic         rmw_gnt;
  logic         rmw_rsp_valid;
  logic [63:0]  rmw_rsp_state;
  logic [63:0]  rmw_rsp_counters;
  logic [4:0]   history_length;
  logic [7:0]   reset_ticks;
  logic [23:0]  tick_period;
  logic         take_no_sequence;
  logic         state_men;
  logic         state_wen;
  logic         state_ren;
  logic [7:0]   state_addr;
  logic [63:0]  state_din;
  logic [63:0]  state_dout;
  logic         count_men;
  logic         count_wen;
  logic         count_ren;
  logic [7:0]   count_addr;
  logic [63:0]  count_din;
  logic [63:0]  count_dout;
  logic         dsc_push;
  dsc_t         dsc_data;

  rmw_engine u_rmw (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .arr_valid        (arr_valid),
    .arr_hit          (arr_hit),
    .arr_handle       (arr_handle),
    .arr_port         (arr_port),
    .arr_frame        (arr_frame),
    .arr_rtag         (arr_rtag),
    .arr_seq          (arr_seq),
    .arr_recover      (arr_recover),
    .arr_generate     (arr_generate),
    .arr_tag_op       (arr_tag_op),
    .swp_req          (swp_req),
    .swp_handle       (swp_handle),
    .swp_recover      (swp_recover),
    .swp_gnt          (swp_gnt),
    .cfg_req          (rmw_req),
    .cfg_op           (rmw_op),
    .cfg_handle       (rmw_handle),
    .cfg_state        (rmw_state),
    .cfg_counters     (rmw_counters),
    .cfg_gnt          (rmw_gnt),
    .cfg_rsp_valid    (rmw_rsp_valid),
    .cfg_rsp_state    (rmw_rsp_state),
    .cfg_rsp_counters (rmw_rsp_counters),
    .history_length   (history_length),
    .reset_ticks      (reset_ticks),
    .take_no_sequence (take_no_sequence),
    .state_men        (state_men),
    .state_wen        (state_wen),
    .state_ren        (state_ren),
    .state_addr       (state_addr),
    .state_din        (state_din),
    .state_dout       (state_dout),
    .count_men        (count_men),
    .count_wen        (count_wen),
    .count_ren        (count_ren),
    .count_addr       (count_addr),
    .count_din        (count_din),
    .count_dout       (count_dout),
    .dsc_push         (dsc_push),
    .dsc_data         (dsc_data)
  );

  sram_1p_256x64 u_state (
    .clk  (core_clk),
    .men  (state_men),
    .wen  (state_wen),
    .ren  (state_ren),
    .addr (state_addr),
    .din  (state_din),
    .dout (state_dout)
  );

  sram_1p_256x64 u_count (
    .clk  (core_clk),
    .men  (count_men),
    .wen  (count_wen),
    .ren  (count_ren),
    .addr (count_addr),
    .din  (count_din),
    .dout (count_dout)
  );

  // TIMEOUT SWEEP

  timeout_sweep u_sweep (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .tick_period (tick_period),
    .valid       (entry_valid),
    .recover     (entry_recover),
    .swp_req     (swp_req),
    .swp_handle  (swp_handle),
    .swp_recover (swp_recover),
    .swp_gnt     (swp_gnt)
  );

  // DESCRIPTOR QUEUE

  dsc_t dsc_out;

  dsc_queue u_dsc_queue (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .reserve   (dsc_reserve),
    .credit    (dsc_credit),
    .push      (dsc_push),
    .push_data (dsc_data),
    .dsc_valid (dsc_valid),
    .dsc_ready (dsc_ready),
    .dsc_out   (dsc_out)
  );

  assign dsc_port = dsc_out.port;
  assign dsc_frame = dsc_out.frame;
  assign dsc_hit = dsc_out.hit;
  assign dsc_handle = dsc_out.handle;
  assign dsc_pass = dsc_out.pass;
  assign dsc_tag_op = dsc_out.tag_op;
  assign dsc_seq = dsc_out.seq;

  // CONFIGURATION

  cfg_unit u_cfg (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_last      (cfg_in_last),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_last     (cfg_out_last),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_ready    (cfg_out_ready),
    .mask_we          (mask_we),
    .mask_data        (mask_data),
    .flag_we          (flag_we),
    .flag_index       (flag_index),
    .flag_valid       (flag_valid),
    .flag_recover     (flag_recover),
    .tab_req          (tab_req),
    .tab_index        (tab_index),
    .tab_data         (tab_data),
    .tab_gnt          (tab_gnt),
    .rmw_req          (rmw_req),
    .rmw_op           (rmw_op),
    .rmw_handle       (rmw_handle),
    .rmw_state        (rmw_state),
    .rmw_counters     (rmw_counters),
    .rmw_gnt          (rmw_gnt),
    .rmw_rsp_valid    (rmw_rsp_valid),
    .rmw_rsp_state    (rmw_rsp_state),
    .rmw_rsp_counters (rmw_rsp_counters),
    .history_length   (history_length),
    .reset_ticks      (reset_ticks),
    .tick_period      (tick_period),
    .take_no_sequence (take_no_sequence)
  );

endmodule
