// Core-side reader of one port's key buffer that fetches a record as eight words.
module kbuf_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  wr_ptr_gray,
  output logic [5:0]  rd_ptr_gray,
  output logic        kbuf_men,
  output logic        kbuf_ren,
  output logic [7:0]  kbuf_addr,
  input  logic [31:0] kbuf_dout,
  output logic        key_avail,
  input  logic        fetch,
  output logic        word_valid,
  output logic [2:0]  word_index,
  output logic [31:0] word_data
);

  function automatic logic [5:0] gray_increment(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    binary = binary + 6'd1;
    return binary ^ (binary >> 1);
  endfunction

  // WRITE POINTER SYNCHRONISER

  logic [5:0] wr_ptr_sync;

  for (genvar i = 0; i < 6; i++) begin : g_wr_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_ptr_gray[i]),
      .q     (wr_ptr_sync[i])
    );
  end

  // FETCH POINTER

  logic [5:0] fetch_gray_q;
  logic [4:0] fetch_slot_q;
  logic       ready_q;

  assign key_avail = ready_q & (wr_ptr_sync != fetch_gray_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_gray_q <= 6'd0;
      fetch_slot_q <= 5'd0;
      ready_q <= 1'b1;
    end else if (fetch) begin
      fetch_gray_q <= gray_increment(fetch_gray_q);
      fetch_slot_q <= fetch_slot_q + 5'd1;
      ready_q <= 1'b0;
    end else if (kbuf_men && kbuf_addr[2:0] == 3'd6) begin
      ready_q <= 1'b1;
    end
  end

  // MACRO READS

  logic       read_q;
  logic [2:0] read_word_q;

  assign kbuf_ren = kbuf_men;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kbuf_men <= 1'b0;
      read_q <= 1'b0;
      word_valid <= 1'b0;
      rd_ptr_gray <= 6'd0;
    end else begin
      if (fetch) begin
        kbuf_men <= 1'b1;
      end else if (kbuf_addr[2:0] == 3'd7) begin
        kbuf_men <= 1'b0;
      end

      read_q <= kbuf_men;
      word_valid <= read_q;

      if (read_q && read_word_q == 3'd7) begin
        rd_ptr_gray <= gray_increment(rd_ptr_gray);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      kbuf_addr <= {fetch_slot_q, 3'd0};
    end else if (kbuf_men) begin
      kbuf_addr[2:0] <= kbuf_addr[2:0] + 3'd1;
    end

    read_word_q <= kbuf_addr[2:0];
    word_index <= read_word_q;
    word_data <= kbuf_dout;
  end

endmodule
