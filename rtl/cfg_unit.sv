// Configuration request parser, global registers and the install and remove barrier.
module cfg_unit
  import frer_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cfg_in_valid,
  input  logic           cfg_in_last,
  input  logic [31:0]    cfg_in_data,
  output logic           cfg_in_ready,
  output logic           cfg_out_valid,
  output logic           cfg_out_last,
  output logic [31:0]    cfg_out_data,
  input  logic           cfg_out_ready,
  output logic [P-1:0]   mask_we,
  output logic [255:0]   mask_data,
  output logic           flag_we,
  output logic [7:0]     flag_index,
  output logic           flag_valid,
  output logic           flag_recover,
  output logic           tab_req,
  output logic [7:0]     tab_index,
  output logic [255:0]   tab_data,
  input  logic           tab_gnt,
  output logic           rmw_req,
  output logic [1:0]     rmw_op,
  output logic [7:0]     rmw_handle,
  output logic [63:0]    rmw_state,
  output logic [63:0]    rmw_counters,
  input  logic           rmw_gnt,
  input  logic           rmw_rsp_valid,
  input  logic [63:0]    rmw_rsp_state,
  input  logic [63:0]    rmw_rsp_counters,
  output logic [4:0]     history_length,
  output logic [7:0]     reset_ticks,
  output logic [23:0]    tick_period,
  output logic           take_no_sequence
);

  localparam int WORDS = 12;            // data words of the longest request
  localparam int MAX_COUNT = 17;        // request length saturates above 16 words

  localparam logic [7:0] OP_WRITE_MASK  = 8'h01;
  localparam logic [7:0] OP_INSTALL     = 8'h02;
  localparam logic [7:0] OP_REMOVE      = 8'h03;
  localparam logic [7:0] OP_WRITE_STATE = 8'h04;
  localparam logic [7:0] OP_READ_STREAM = 8'h05;
  localparam logic [7:0] OP_WRITE_REG   = 8'h06;
  localparam logic [7:0] OP_READ_REG    = 8'h07;

  localparam logic [7:0] ST_DONE   = 8'h00;
  localparam logic [7:0] ST_OPCODE = 8'h01;
  localparam logic [7:0] ST_LENGTH = 8'h02;
  localparam logic [7:0] ST_INDEX  = 8'h03;

  localparam logic [1:0] RMW_READ        = 2'd0;
  localparam logic [1:0] RMW_STATE       = 2'd1;
  localparam logic [1:0] RMW_STATE_COUNT = 2'd2;

  typedef enum logic [2:0] {
    RECEIVE,
    DECODE,
    DRAIN,
    SLOT,
    TABLE,
    READ_WAIT,
    RESPOND
  } phase_t;

  phase_t        phase;
  logic [31:0]   header;
  logic [31:0]   words [WORDS];
  logic [4:0]    count;
  logic [5:0]    drain_left;
  logic [2:0]    rsp_left;
  logic [2:0]    rsp_word;
  logic          accept;

  logic [7:0]    opcode;
  logic [7:0]    index;
  logic [3:0]    data_words;
  logic          known;
  logic          in_range;
  logic [7:0]    status;
  logic [31:0]   register_value;

  assign opcode = header[31:24];
  assign index  = header[15:8];

  // REQUEST INTAKE
  logic in_take;

  assign in_take      = cfg_in_valid && cfg_in_ready;
  assign cfg_in_ready = accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (in_take) begin
      count <= (count == 5'(MAX_COUNT)) ? count : count + 1'b1;
    end else if (phase == RESPOND) begin
      count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && count == '0) begin
      header <= cfg_in_data;
    end else if (phase == DECODE) begin
      header[7:0] <= status;
    end
  end

  // WORD BUFFER
  // Read results reuse words 0 to 3, so the response always sends from word 0.
  logic [4:0] word_index;

  assign word_index = count - 1'b1;

  always_ff @(posedge clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (in_take && count != '0 && word_index == 5'(w)) begin
        words[w] <= cfg_in_data;
      end
    end
    if (phase == READ_WAIT && rmw_rsp_valid) begin
      words[0] <= rmw_rsp_counters[31:0];
      words[1] <= rmw_rsp_counters[63:32];
      words[2] <= rmw_rsp_state[31:0];
      words[3] <= rmw_rsp_state[63:32];
    end else if (phase == DECODE && opcode == OP_READ_REG) begin
      words[0] <= register_value;
    end
  end

  // DECODE
  always_comb begin
    known      = 1'b1;
    data_words = 4'd0;
    in_range   = 1'b1;
    case (opcode)
      OP_WRITE_MASK: begin
        data_words = 4'd8;
        in_range   = index < 8'(P);
      end
      OP_INSTALL:     data_words = 4'd12;
      OP_REMOVE:      data_words = 4'd0;
      OP_WRITE_STATE: data_words = 4'd2;
      OP_READ_STREAM: data_words = 4'd0;
      OP_WRITE_REG: begin
        data_words = 4'd1;
        in_range   = index <= 8'd4;
      end
      OP_READ_REG:    in_range = index <= 8'd4;
      default:        known = 1'b0;
    endcase
  end

  always_comb begin
    if (count == 5'(MAX_COUNT)) begin
      status = ST_LENGTH;
    end else if (!known) begin
      status = ST_OPCODE;
    end else if (word_index != {1'b0, data_words}) begin
      status = ST_LENGTH;
    end else if (!in_range) begin
      status = ST_INDEX;
    end else begin
      status = ST_DONE;
    end
  end

  always_comb begin
    register_value = '0;
    case (index[2:0])
      3'd0:    register_value[4:0] = history_length;
      3'd1:    register_value[7:0] = reset_ticks;
      3'd2:    register_value[23:0] = tick_period;
      3'd3:    register_value[0] = take_no_sequence;
      default: register_value[7:0] = 8'(P);
    endcase
  end

  // SEQUENCER
  logic go;
  logic barrier;

  assign go      = phase == DECODE && status == ST_DONE;
  assign barrier = opcode == OP_INSTALL || opcode == OP_REMOVE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= RECEIVE;
      accept     <= 1'b0;
      drain_left <= '0;
      rsp_left   <= '0;
    end else begin
      case (phase)
        RECEIVE: begin
          if (in_take && cfg_in_last) begin
            phase  <= DECODE;
            accept <= 1'b0;
          end else begin
            accept <= 1'b1;
          end
        end
        DECODE: begin
          rsp_left <= '0;
          if (status != ST_DONE) begin
            phase <= RESPOND;
          end else if (barrier) begin
            phase      <= DRAIN;
            drain_left <= 6'(DRAIN_CYCLES);
          end else if (opcode == OP_WRITE_STATE || opcode == OP_READ_STREAM) begin
            phase <= SLOT;
          end else begin
            phase <= RESPOND;
            if (opcode == OP_READ_REG) begin
              rsp_left <= 3'd1;
            end
          end
        end
        DRAIN: begin
          drain_left <= drain_left - 1'b1;
          if (drain_left == '0) begin
            phase <= (opcode == OP_INSTALL) ? SLOT : RESPOND;
          end
        end
        SLOT: begin
          if (rmw_gnt) begin
            if (opcode == OP_INSTALL) begin
              phase <= TABLE;
            end else if (opcode == OP_READ_STREAM) begin
              phase <= READ_WAIT;
            end else begin
              phase <= RESPOND;
            end
          end
        end
        TABLE: begin
          if (tab_gnt) begin
            phase <= RESPOND;
          end
        end
        READ_WAIT: begin
          if (rmw_rsp_valid) begin
            phase    <= RESPOND;
            rsp_left <= 3'd4;
          end
        end
        default: begin  // RESPOND
          if (cfg_out_valid && cfg_out_ready && cfg_out_last) begin
            phase  <= RECEIVE;
            accept <= 1'b1;
          end else if (cfg_out_valid && cfg_out_ready) begin
            rsp_left <= rsp_left - 1'b1;
          end
        end
      endcase
    end
  end

  // SLOT AND TABLE REQUESTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_req <= 1'b0;
      rmw_op  <= RMW_READ;
    end else if (rmw_req) begin
      rmw_req <= !rmw_gnt;
    end else if (go && opcode == OP_WRITE_STATE) begin
      rmw_req <= 1'b1;
      rmw_op  <= RMW_STATE;
    end else if (go && opcode == OP_READ_STREAM) begin
      rmw_req <= 1'b1;
      rmw_op  <= RMW_READ;
    end else if (phase == DRAIN && drain_left == '0 && opcode == OP_INSTALL) begin
      rmw_req <= 1'b1;
      rmw_op  <= RMW_STATE_COUNT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_req <= 1'b0;
    end else if (tab_req) begin
      tab_req <= !tab_gnt;
    end else if (phase == SLOT && rmw_gnt && opcode == OP_INSTALL) begin
      tab_req <= 1'b1;
    end
  end

  assign rmw_handle   = index;
  assign rmw_state    = (opcode == OP_INSTALL) ? {words[9], words[8]} : {words[1], words[0]};
  assign rmw_counters = {words[11], words[10]};
  assign tab_index    = index;
  assign flag_index   = index;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      tab_data[32*w +: 32] = words[w];
    end
  end

  assign mask_data = tab_data;

  // FLAGS AND MASKS
  // Install and remove clear the flags first; install sets them again after
  // the table write, with recover taken from entry bit 236.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_we      <= 1'b0;
      flag_valid   <= 1'b0;
      flag_recover <= 1'b0;
      mask_we      <= '0;
    end else begin
      flag_we <= 1'b0;
      mask_we <= '0;
      if (go && barrier) begin
        flag_we      <= 1'b1;
        flag_valid   <= 1'b0;
        flag_recover <= 1'b0;
      end else if (phase == TABLE && tab_gnt) begin
        flag_we      <= 1'b1;
        flag_valid   <= 1'b1;
        flag_recover <= words[7][236-224];
      end
      if (go && opcode == OP_WRITE_MASK) begin
        mask_we[index[$clog2(P)-1:0]] <= 1'b1;
      end
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_length   <= 5'd16;
      reset_ticks      <= 8'd10;
      tick_period      <= 24'd140_000;
      take_no_sequence <= 1'b0;
    end else if (go && opcode == OP_WRITE_REG) begin
      case (index[2:0])
        3'd0:    history_length <= words[0][4:0];
        3'd1:    reset_ticks <= words[0][7:0];
        3'd2:    tick_period <= words[0][23:0];
        3'd3:    take_no_sequence <= words[0][0];
        default: ;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_last  <= 1'b0;
      rsp_word      <= '0;
    end else if (cfg_out_valid) begin
      if (cfg_out_ready) begin
        cfg_out_valid <= !cfg_out_last;
        cfg_out_last  <= rsp_left == 3'd1;
        rsp_word      <= rsp_word + 1'b1;
      end
    end else if (phase == RESPOND) begin
      cfg_out_valid <= 1'b1;
      cfg_out_last  <= rsp_left == '0;
      rsp_word      <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_out_valid) begin
      if (cfg_out_ready) begin
        cfg_out_data <= words[{1'b0, rsp_word}];
      end
    end else if (phase == RESPOND) begin
      cfg_out_data <= header;
    end
  end

  // ASSERTIONS
  a_slot_requested : assert property (@(posedge clk) disable iff (!rst_n)
    rmw_gnt |-> rmw_req);

  a_table_requested : assert property (@(posedge clk) disable iff (!rst_n)
    tab_gnt |-> tab_req);

  a_read_expected : assert property (@(posedge clk) disable iff (!rst_n)
    rmw_rsp_valid |-> phase == READ_WAIT);

endmodule
