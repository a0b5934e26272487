// Receive port front end that parses each frame into a key record and writes it to the key buffer.
module rx_front (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        rx_valid,
  input  logic        rx_sof,
  input  logic        rx_eof,
  input  logic        rx_err,
  input  logic [7:0]  rx_data,
  output logic        kbuf_men,
  output logic        kbuf_wen,
  output logic [7:0]  kbuf_addr,
  output logic [31:0] kbuf_din,
  output logic [5:0]  wr_ptr_gray,
  input  logic [5:0]  rd_ptr_gray
);

  typedef enum logic [2:0] {
    F_ADDR,
    F_ETYPE,
    F_VLAN,
    F_RTAG,
    F_IPV4,
    F_L4,
    F_DONE
  } field_t;

  localparam logic [3:0] GUARD_LAST = 4'd11;   // sof refused for eleven bytes after eof
  localparam logic [3:0] COMMIT_STEP = 4'd9;   // words on steps 1 to 8, commit on 9

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [5:0] gray_increment(input logic [5:0] gray);
    logic [5:0] binary;
    binary = gray_to_binary(gray) + 6'd1;
    return binary ^ (binary >> 1);
  endfunction

  // RESETS

  logic core_sync_rst_n;
  logic frame_rst_n;

  // Either pin resets the frame state, so both feed the one synchroniser
  reset_sync u_frame_rst (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (frame_rst_n)
  );

  reset_sync u_core_rst (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_sync_rst_n)
  );

  // INPUT STAGES

  logic       in1_valid;
  logic       in1_sof;
  logic       in1_eof;
  logic       in1_err;
  logic [7:0] in1_data;
  logic       in2_valid;
  logic       in2_sof;
  logic       in2_eof;
  logic       in2_err;
  logic [7:0] in2_data;

  always_ff @(posedge rx_clk) begin
    in1_valid <= rx_valid;
    in1_sof <= rx_sof;
    in1_eof <= rx_eof;
    in1_err <= rx_err;
    in1_data <= rx_data;
    in2_valid <= in1_valid;
    in2_sof <= in1_sof;
    in2_eof <= in1_eof;
    in2_err <= in1_err;
    in2_data <= in1_data;
  end

  // READ POINTER SYNCHRONISER

  logic [5:0] rd_ptr_sync;

  for (genvar i = 0; i < 6; i++) begin : g_rd_sync
    sync_bit u_sync (
      .clk   (rx_clk),
      .rst_n (core_sync_rst_n),
      .d     (rd_ptr_gray[i]),
      .q     (rd_ptr_sync[i])
    );
  end

  // FRAME CONTROL

  logic       in_frame_q;
  logic       admitted_q;
  logic [3:0] guard_q;
  logic [3:0] commit_step_q;
  logic [5:0] frame_count_q;
  logic [4:0] slot_q;

  logic byte_sof;
  logic buffer_full;
  logic admit;
  logic frame_byte;
  logic capture;
  logic frame_end;
  logic commit_start;
  logic commit_now;

  assign byte_sof = in2_valid & in2_sof;

  // Full when the pointers differ by exactly 32, compared in Gray code
  assign buffer_full = (wr_ptr_gray == {~rd_ptr_sync[5:4], rd_ptr_sync[3:0]});
  assign admit = ~buffer_full & (guard_q == 4'd0);

  assign frame_byte = in2_valid & (in2_sof | in_frame_q);
  assign capture = in2_valid & (in2_sof ? admit : (in_frame_q & admitted_q));
  assign frame_end = frame_byte & in2_eof;
  assign commit_start = capture & in2_eof & ~in2_err;
  assign commit_now = (commit_step_q == COMMIT_STEP);

  always_ff @(posedge rx_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      in_frame_q <= 1'b0;
      admitted_q <= 1'b0;
      guard_q <= 4'd0;
      commit_step_q <= 4'd0;
      frame_count_q <= 6'd0;
    end else begin
      if (byte_sof) begin
        frame_count_q <= frame_count_q + 6'd1;
        admitted_q <= admit;
      end

      if (frame_end) begin
        in_frame_q <= 1'b0;
      end else if (byte_sof) begin
        in_frame_q <= 1'b1;
      end

      if (frame_end) begin
        guard_q <= 4'd1;
      end else if (guard_q == GUARD_LAST) begin
        guard_q <= 4'd0;
      end else if (guard_q != 4'd0) begin
        guard_q <= guard_q + 4'd1;
      end

      if (commit_start) begin
        commit_step_q <= 4'd1;
      end else if (commit_now) begin
        commit_step_q <= 4'd0;
      end else if (commit_step_q != 4'd0) begin
        commit_step_q <= commit_step_q + 4'd1;
      end
    end
  end

  logic [4:0] wr_slot;

  assign wr_slot = 5'(gray_to_binary(wr_ptr_gray));

  // Slot of the admitted frame, taken from the write pointer at its sof
  always_ff @(posedge rx_clk) begin
    if (byte_sof && admit) begin
      slot_q <= wr_slot;
    end
  end

  // PARSER STATE

  field_t     field_q;
  logic [5:0] count_q;
  field_t     field;
  logic [5:0] count;
  field_t     field_next;
  logic [5:0] count_next;

  logic       high_8100_q;
  logic       high_88a8_q;
  logic       high_f1c1_q;
  logic       high_0800_q;
  logic [3:0] ihl_last_q;
  logic       l4_protocol_q;
  logic       fragment_q;

  logic vlan_type;
  logic rtag_type;
  logic ipv4_type;
  logic ipv4_header;
  logic header_last;

  // Record fields
  logic [95:0]  addr_q;          // DA in 95:48, SA in 47:0
  logic [11:0]  outer_vid_q;
  logic [11:0]  inner_vid_q;
  logic [1:0]   tags_q;
  logic         ipv4_q;
  logic [31:0]  ip_src_q;
  logic [31:0]  ip_dst_q;
  logic [5:0]   dscp_q;
  logic [7:0]   protocol_q;
  logic [15:0]  l4_src_q;
  logic [15:0]  l4_dst_q;
  logic [15:0]  seq_q;
  logic         rtag_q;
  logic [5:0]   frame_q;

  // The sof byte is offset 0 of the destination address whatever state the last frame left
  assign field = in2_sof ? F_ADDR : field_q;
  assign count = in2_sof ? 6'd0 : count_q;

  assign vlan_type = (high_8100_q & (in2_data == 8'h00)) | (high_88a8_q & (in2_data == 8'hA8));
  assign rtag_type = high_f1c1_q & (in2_data == 8'hC1);
  assign ipv4_type = high_0800_q & (in2_data == 8'h00);
  assign ipv4_header = (in2_data[7:4] == 4'd4) & (in2_data[3:0] >= 4'd5);
  assign header_last = (count[5:2] == ihl_last_q) & (count[1:0] == 2'd3);

  always_comb begin
    field_next = field;
    count_next = count + 6'd1;
    unique case (field)
      F_ADDR: begin
        if (count == 6'd11) begin
          field_next = F_ETYPE;
          count_next = 6'd0;
        end
      end
      F_ETYPE: begin
        if (count[0]) begin
          count_next = 6'd0;
          if (vlan_type && !rtag_q && tags_q != 2'd2) begin
            field_next = F_VLAN;
          end else if (rtag_type && !rtag_q) begin
            field_next = F_RTAG;
          end else if (ipv4_type) begin
            field_next = F_IPV4;
          end else begin
            field_next = F_DONE;
          end
        end
      end
      F_VLAN: begin
        if (count[0]) begin
          field_next = F_ETYPE;
          count_next = 6'd0;
        end
      end
      F_RTAG: begin
        if (count[1:0] == 2'd3) begin
          field_next = F_ETYPE;
          count_next = 6'd0;
        end
      end
      F_IPV4: begin
        if (count == 6'd0 && !ipv4_header) begin
          field_next = F_DONE;
        end else if (header_last) begin
          field_next = (l4_protocol_q && !fragment_q) ? F_L4 : F_DONE;
          count_next = 6'd0;
        end
      end
      F_L4: begin
        if (count[1:0] == 2'd3) begin
          field_next = F_DONE;
        end
      end
      default: begin
        count_next = count;
      end
    endcase
  end

  always_ff @(posedge rx_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      field_q <= F_DONE;
      count_q <= 6'd0;
    end else if (capture) begin
      field_q <= field_next;
      count_q <= count_next;
    end
  end

  // FIELD CAPTURE

  always_ff @(posedge rx_clk) begin
    if (capture) begin
      if (in2_sof) begin
        addr_q <= '0;
        outer_vid_q <= '0;
        inner_vid_q <= '0;
        tags_q <= '0;
        ipv4_q <= 1'b0;
        ip_src_q <= '0;
        ip_dst_q <= '0;
        dscp_q <= '0;
        protocol_q <= '0;
        l4_src_q <= '0;
        l4_dst_q <= '0;
        seq_q <= '0;
        rtag_q <= 1'b0;
        frame_q <= frame_count_q;
        fragment_q <= 1'b0;
      end

      unique case (field)
        F_ADDR: begin
          for (int i = 0; i < 12; i++) begin
            if (count[3:0] == 4'(i)) begin
              addr_q[95-8*i -: 8] <= in2_data;
            end
          end
        end
        F_ETYPE: begin
          if (!count[0]) begin
            high_8100_q <= (in2_data == 8'h81);
            high_88a8_q <= (in2_data == 8'h88);
            high_f1c1_q <= (in2_data == 8'hF1);
            high_0800_q <= (in2_data == 8'h08);
          end else if (vlan_type && !rtag_q && tags_q != 2'd2) begin
            tags_q <= tags_q + 2'd1;
          end else if (rtag_type && !rtag_q) begin
            rtag_q <= 1'b1;
          end
        end
        F_VLAN: begin
          if (tags_q == 2'd1) begin
            if (!count[0]) begin
              outer_vid_q[11:8] <= in2_data[3:0];
            end else begin
              outer_vid_q[7:0] <= in2_data;
            end
          end else begin
            if (!count[0]) begin
              inner_vid_q[11:8] <= in2_data[3:0];
            end else begin
              inner_vid_q[7:0] <= in2_data;
            end
          end
        end
        F_RTAG: begin
          if (count[1:0] == 2'd2) begin
            seq_q[15:8] <= in2_data;
          end
          if (count[1:0] == 2'd3) begin
            seq_q[7:0] <= in2_data;
          end
        end
        F_IPV4: begin
          if (count == 6'd0) begin
            ipv4_q <= ipv4_header;
            ihl_last_q <= in2_data[3:0] - 4'd1;
          end
          if (count == 6'd1) begin
            dscp_q <= in2_data[7:2];
          end
          if (count == 6'd6 && in2_data[4:0] != 5'd0) begin
            fragment_q <= 1'b1;
          end
          if (count == 6'd7 && in2_data != 8'd0) begin
            fragment_q <= 1'b1;
          end
          if (count == 6'd9) begin
            protocol_q <= in2_data;
            l4_protocol_q <= (in2_data == 8'd6) | (in2_data == 8'd17) | (in2_data == 8'd132);
          end
          if (count[5:2] == 4'd3) begin
            for (int i = 0; i < 4; i++) begin
              if (count[1:0] == 2'(i)) begin
                ip_src_q[31-8*i -: 8] <= in2_data;
              end
            end
          end
          if (count[5:2] == 4'd4) begin
            for (int i = 0; i < 4; i++) begin
              if (count[1:0] == 2'(i)) begin
                ip_dst_q[31-8*i -: 8] <= in2_data;
              end
            end
          end
        end
        F_L4: begin
          if (count[1:0] == 2'd0) begin
            l4_src_q[15:8] <= in2_data;
          end
          if (count[1:0] == 2'd1) begin
            l4_src_q[7:0] <= in2_data;
          end
          if (count[1:0] == 2'd2) begin
            l4_dst_q[15:8] <= in2_data;
          end
          if (count[1:0] == 2'd3) begin
            l4_dst_q[7:0] <= in2_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // KEY BUFFER WRITE AND COMMIT

  logic [255:0] record;
  logic [2:0]   word;

  assign record = {frame_q, rtag_q, seq_q,
                   l4_dst_q, l4_src_q, protocol_q, dscp_q, ip_dst_q, ip_src_q, ipv4_q,
                   tags_q, inner_vid_q, outer_vid_q, addr_q[47:0], addr_q[95:48]};
  assign word = 3'(commit_step_q - 4'd1);

  always_ff @(posedge rx_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      kbuf_men <= 1'b0;
      kbuf_wen <= 1'b0;
    end else begin
      kbuf_men <= (commit_step_q != 4'd0) & ~commit_now;
      kbuf_wen <= (commit_step_q != 4'd0) & ~commit_now;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (commit_step_q != 4'd0 && !commit_now) begin
      kbuf_addr <= {slot_q, word};
      kbuf_din <= record[32*word +: 32];
    end
  end

  always_ff @(posedge rx_clk or negedge core_sync_rst_n) begin
    if (!core_sync_rst_n) begin
      wr_ptr_gray <= 6'd0;
    end else if (commit_now) begin
      wr_ptr_gray <= gray_increment(wr_ptr_gray);
    end
  end

endmodule
