// Key fetch: picks the next port round robin, with restart priority, and assembles its key for identification.
module key_fetch
  import frer_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       port_rst_n,
  input  logic [3:0]       key_avail,
  output logic [3:0]       fetch,
  input  logic [3:0]       word_valid,
  input  logic [3:0][2:0]  word_index,
  input  logic [3:0][31:0] word_data,
  input  logic             dsc_credit,
  output logic             key_valid,
  output logic [255:0]     key_data,
  output logic [1:0]       key_port,
  input  logic             key_take
);

  localparam int FETCH_GAP = (2 * P > 8) ? 2 * P : 8;
  localparam int TAKE_GAP = 2 * P - 2;
  localparam int GAP_BITS = $clog2(FETCH_GAP);
  localparam int AGE_BITS = $clog2(TAKE_GAP + 1);

  // RESTART PRIORITY

  logic [3:0] port_up;
  logic [3:0] restart;
  logic [3:0] urgent;

  for (genvar port = 0; port < 4; port++) begin : g_port
    sync_bit u_rst_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (port_rst_n[port]),
      .q     (port_up[port])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '1;
    end else begin
      restart <= ~port_up | (restart & ~fetch);
    end
  end

  assign urgent = key_avail & restart & port_up;

  // ROUND ROBIN

  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] last_port;

  assign request = (urgent != '0) ? urgent : key_avail;

  always_comb begin
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      if (request[last_port + 2'(step)]) begin
        grant = '0;
        grant[last_port + 2'(step)] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 2'd3;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (fetch[port]) begin
          last_port <= 2'(port);
        end
      end
    end
  end

  // FETCH PACING

  // A fetch overwrites the held key from its fourth cycle on. With a key
  // still owed to ident, fetch only when ident is sure to take it by then:
  // ident starts a key every 2P cycles, one table write can delay it by a
  // cycle, and the credit can only fall through ident's own reservations.
  logic [GAP_BITS-1:0] gap_count;
  logic [AGE_BITS-1:0] take_age;
  logic [1:0]          owed;
  logic                can_fetch;

  assign can_fetch = gap_count == '0
                     && (owed == 2'd0
                         || (owed == 2'd1 && dsc_credit && take_age == AGE_BITS'(TAKE_GAP)));
  assign fetch = can_fetch ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
      take_age <= AGE_BITS'(TAKE_GAP);
      owed <= '0;
    end else begin
      if (fetch != '0) begin
        gap_count <= GAP_BITS'(FETCH_GAP - 1);
      end else if (gap_count != '0) begin
        gap_count <= gap_count - 1'b1;
      end

      if (key_take) begin
        take_age <= AGE_BITS'(1);
      end else if (take_age != AGE_BITS'(TAKE_GAP)) begin
        take_age <= take_age + 1'b1;
      end

      owed <= owed + 2'(fetch != '0) - 2'(key_take);
    end
  end

  // KEY ASSEMBLY

  logic        word_live;
  logic [2:0]  word_at;
  logic [31:0] word_in;
  logic [1:0]  word_port;
  logic        last_word;
  logic [7:0][31:0] words;
  logic        held;
  logic [1:0]  held_port;

  always_comb begin
    word_at = '0;
    word_in = '0;
    word_port = '0;
    for (int port = 0; port < 4; port++) begin
      if (word_valid[port]) begin
        word_at = word_at | word_index[port];
        word_in = word_in | word_data[port];
        word_port = word_port | 2'(port);
      end
    end
  end

  assign word_live = word_valid != '0;
  assign last_word = word_live && word_at == 3'd7;

  always_ff @(posedge clk) begin
    if (word_live) begin
      words[word_at] <= word_in;
    end
    if (last_word) begin
      held_port <= word_port;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (key_take) begin
      held <= 1'b0;
    end else if (last_word) begin
      held <= 1'b1;
    end
  end

  // The last word is offered straight from the reader's capture register.
  assign key_valid = (last_word || held) && dsc_credit;
  assign key_data = {held ? words[7] : word_in, words[6:0]};
  assign key_port = held ? held_port : word_port;

  // ASSERTIONS

  a_fetch_avail : assert property (@(posedge clk) disable iff (!rst_n)
    (fetch & ~key_avail) == '0);

  a_fetch_single : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(fetch));

  a_words_single : assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(word_valid));

  a_take_valid : assert property (@(posedge clk) disable iff (!rst_n)
    key_take |-> key_valid);

  a_no_overwrite : assert property (@(posedge clk) disable iff (!rst_n)
    word_live && word_at == 3'd0 && held |-> key_take);

  a_owed : assert property (@(posedge clk) disable iff (!rst_n)
    owed != 2'd3);

endmodule
