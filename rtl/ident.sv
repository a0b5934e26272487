// Stream identification: masks and hashes each key, reads its candidates and reports the first hit.
module ident
  import frer_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                key_valid,
  input  logic [255:0]        key_data,
  input  logic [1:0]          key_port,
  output logic                key_take,
  output logic                dsc_reserve,
  input  logic [P-1:0]        mask_we,
  input  logic [255:0]        mask_data,
  input  logic                flag_we,
  input  logic [7:0]          flag_index,
  input  logic                flag_valid,
  input  logic                flag_recover,
  output logic [255:0]        valid,
  output logic [255:0]        recover,
  input  logic                tab_req,
  input  logic [7:0]          tab_index,
  input  logic [255:0]        tab_data,
  output logic                tab_gnt,
  output logic [3:0]          stab_men,
  output logic [3:0]          stab_wen,
  output logic [3:0]          stab_ren,
  output logic [3:0][7:0]     stab_addr,
  output logic [3:0][63:0]    stab_din,
  input  logic [3:0][63:0]    stab_dout,
  output logic                arr_valid,
  output logic                arr_hit,
  output logic [7:0]          arr_handle,
  output logic [1:0]          arr_port,
  output logic [5:0]          arr_frame,
  output logic                arr_rtag,
  output logic [15:0]         arr_seq,
  output logic                arr_recover,
  output logic                arr_generate,
  output logic [1:0]          arr_tag_op
);

  localparam int CANDIDATES = 2 * P;
  localparam int CAND_BITS = $clog2(CANDIDATES);
  localparam logic [CAND_BITS-1:0] LAST_CAND = CAND_BITS'(CANDIDATES - 1);
  localparam int KEY_BITS = META_LSB;

  typedef logic [KEY_BITS-1:0] key_t;

  function automatic logic [7:0] hash_a(input key_t key);
    logic [255:0] wide;
    logic [7:0] sum;
    wide = 256'(key);
    sum = '0;
    for (int i = 0; i < 32; i++) begin
      sum = sum ^ wide[8*i +: 8];
    end
    return sum;
  endfunction

  function automatic logic [7:0] hash_b(input key_t key);
    logic [255:0] wide;
    logic [7:0] part;
    logic [7:0] sum;
    wide = 256'(key);
    sum = '0;
    for (int i = 0; i < 32; i++) begin
      part = wide[8*i +: 8];
      sum = sum ^ (part << (i % 8)) ^ (part >> (8 - i % 8));
    end
    return sum;
  endfunction

  // MASK PROFILES

  // Mask bits 255:233 are not stored: every masked key has them at 0.
  key_t mask [P];

  for (genvar profile = 0; profile < P; profile++) begin : g_mask
    logic mask_clk;
    key_t bank;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_we[profile]),
      .test_enable (scan_en),
      .gclk        (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= mask_data[KEY_BITS-1:0];
      end
    end

    assign mask[profile] = bank;
  end

  // ENTRY FLAGS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      recover <= '0;
    end else if (flag_we) begin
      valid[flag_index] <= flag_valid;
      recover[flag_index] <= flag_recover;
    end
  end

  // ISSUE SEQUENCE

  logic                 busy;        // candidates 1 to 2P-1 of a key remain
  logic [CAND_BITS-1:0] cand;        // candidate issued this cycle
  logic                 issue_read;
  logic                 issue_write;

  assign issue_write = !busy && tab_req && !tab_gnt;
  assign key_take = !busy && !issue_write && key_valid;
  assign dsc_reserve = key_take;
  assign issue_read = key_take || busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cand <= '0;
    end else if (issue_read) begin
      busy <= cand != LAST_CAND;
      cand <= (cand == LAST_CAND) ? '0 : cand + 1'b1;
    end
  end

  // MASK AND HASH

  // Profile p is masked and hashed in the cycle that issues its hash A
  // candidate, profile 0 straight from key_data in the take cycle.
  logic [KEY_BITS-1:0] key_q;
  logic [1:0]          port_q;
  logic [22:0]         meta_q;       // record bits 255:233
  key_t                source;
  key_t                masked;
  logic [7:0]          hash_b_q;

  assign source = busy ? key_q : key_data[KEY_BITS-1:0];
  assign masked = source & mask[cand[CAND_BITS-1:1]];

  always_ff @(posedge clk) begin
    if (key_take) begin
      key_q <= key_data[KEY_BITS-1:0];
      meta_q <= key_data[255:KEY_BITS];
      port_q <= key_port;
    end
  end

  // STREAM TABLE PINS

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic [255:0] din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      tab_gnt <= 1'b0;
    end else begin
      men_q <= issue_read || issue_write;
      wen_q <= issue_write;
      ren_q <= issue_read;
      tab_gnt <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_write) begin
      addr_q <= tab_index;
      din_q <= tab_data;
    end else if (issue_read) begin
      addr_q <= cand[0] ? hash_b_q : hash_a(masked);
    end
    if (issue_read && !cand[0]) begin
      hash_b_q <= hash_b(masked);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_stab
    assign stab_men[i] = men_q;
    assign stab_wen[i] = wen_q;
    assign stab_ren[i] = ren_q;
    assign stab_addr[i] = addr_q;
    assign stab_din[i] = din_q[64*i +: 64];
  end

  // CANDIDATE PIPELINE

  // Stage 1 holds the read on the macro pins, stage 2 the read data on DOUT,
  // stage 3 the captured entry, stage 4 the compare halves.
  logic                 read1;
  logic                 read2;
  logic                 read3;
  logic                 read4;
  logic [CAND_BITS-1:0] cand1;
  logic [CAND_BITS-1:0] cand2;
  logic [CAND_BITS-1:0] cand3;
  logic [CAND_BITS-1:0] cand4;
  logic [7:0]           index2;
  logic [7:0]           index3;
  logic [7:0]           index4;
  logic                 entry_valid2;
  logic                 entry_valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read2 <= 1'b0;
      read3 <= 1'b0;
      read4 <= 1'b0;
    end else begin
      read2 <= read1;
      read3 <= read2;
      read4 <= read3;
    end
  end

  assign read1 = ren_q;

  always_ff @(posedge clk) begin
    if (issue_read) begin
      cand1 <= cand;
    end
    cand2 <= cand1;
    cand3 <= cand2;
    cand4 <= cand3;
    index2 <= addr_q;
    index3 <= index2;
    index4 <= index3;
    entry_valid2 <= valid[addr_q];
    entry_valid3 <= entry_valid2;
  end

  // CAPTURE AND COMPARE

  // The masked key is kept twice: compare_pre from the hash cycle, and
  // compare_key while both candidates of that profile are compared, because
  // the next profile is masked before the current one is done.
  logic [239:0] entry3;
  key_t         compare_pre;
  key_t         compare_key;
  logic         equal_low4;
  logic         equal_high4;
  logic [3:0]   settings4;       // tag_op, generate, recover

  always_ff @(posedge clk) begin
    entry3 <= {stab_dout[3][47:0], stab_dout[2], stab_dout[1], stab_dout[0]};
  end

  always_ff @(posedge clk) begin
    if (issue_read && !cand[0]) begin
      compare_pre <= masked;
    end
    if (read2 && !cand2[0]) begin
      compare_key <= compare_pre;
    end
  end

  always_ff @(posedge clk) begin
    equal_low4 <= entry3[127:0] == compare_key[127:0];
    equal_high4 <= entry3[KEY_BITS-1:128] == compare_key[KEY_BITS-1:128]
                   && entry3[235:233] == 3'(cand3[CAND_BITS-1:1])
                   && entry_valid3;
    settings4 <= entry3[239:236];
  end

  // HIT SELECT

  logic       hit4;
  logic       first4;
  logic       last4;
  logic       select4;
  logic       found;
  logic [7:0] found_handle;
  logic [3:0] found_settings;
  logic [24:0] arr_meta_q;

  assign hit4 = read4 && equal_low4 && equal_high4;
  assign first4 = cand4 == '0;
  assign last4 = cand4 == LAST_CAND;
  assign select4 = hit4 && (first4 || !found);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      arr_valid <= 1'b0;
    end else begin
      if (read4) begin
        found <= hit4 || (found && !first4);
      end
      arr_valid <= read4 && last4;
    end
  end

  always_ff @(posedge clk) begin
    if (select4) begin
      found_handle <= index4;
      found_settings <= settings4;
    end
  end

  // Metadata moves on when the last candidate issues, before the next take
  // can overwrite key_q.
  always_ff @(posedge clk) begin
    if (busy && cand == LAST_CAND) begin
      arr_meta_q <= {port_q, meta_q};
    end
  end

  always_ff @(posedge clk) begin
    if (read4 && last4) begin
      arr_hit <= hit4 || found;
      if (found) begin
        arr_handle <= found_handle;
        {arr_tag_op, arr_generate, arr_recover} <= found_settings;
      end else if (hit4) begin
        arr_handle <= index4;
        {arr_tag_op, arr_generate, arr_recover} <= settings4;
      end else begin
        arr_handle <= '0;
        {arr_tag_op, arr_generate, arr_recover} <= '0;
      end
      {arr_port, arr_frame, arr_rtag, arr_seq} <= arr_meta_q;
    end
  end

  // ASSERTIONS

  a_take_valid : assert property (@(posedge clk) disable iff (!rst_n)
    key_take |-> key_valid);

  a_no_read_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(ren_q && wen_q));

  for (genvar distance = 1; distance < CANDIDATES; distance++) begin : g_arr_spacing
    a_arr_spacing : assert property (@(posedge clk) disable iff (!rst_n)
      arr_valid |-> !$past(arr_valid, distance));
  end

  a_key_order : assert property (@(posedge clk) disable iff (!rst_n)
    read4 && !last4 |=> read4);

endmodule
