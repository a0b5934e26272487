// Read-modify-write slot on the stream state and counter macros.
module rmw_engine
  import frer_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arr_valid,
  input  logic         arr_hit,
  input  logic [7:0]   arr_handle,
  input  logic [1:0]   arr_port,
  input  logic [5:0]   arr_frame,
  input  logic         arr_rtag,
  input  logic [15:0]  arr_seq,
  input  logic         arr_recover,
  input  logic         arr_generate,
  input  logic [1:0]   arr_tag_op,
  input  logic         swp_req,
  input  logic [7:0]   swp_handle,
  input  logic         swp_recover,
  output logic         swp_gnt,
  input  logic         cfg_req,
  input  logic [1:0]   cfg_op,
  input  logic [7:0]   cfg_handle,
  input  logic [63:0]  cfg_state,
  input  logic [63:0]  cfg_counters,
  output logic         cfg_gnt,
  output logic         cfg_rsp_valid,
  output logic [63:0]  cfg_rsp_state,
  output logic [63:0]  cfg_rsp_counters,
  input  logic [4:0]   history_length,
  input  logic [7:0]   reset_ticks,
  input  logic         take_no_sequence,
  output logic         state_men,
  output logic         state_wen,
  output logic         state_ren,
  output logic [7:0]   state_addr,
  output logic [63:0]  state_din,
  input  logic [63:0]  state_dout,
  output logic         count_men,
  output logic         count_wen,
  output logic         count_ren,
  output logic [7:0]   count_addr,
  output logic [63:0]  count_din,
  input  logic [63:0]  count_dout,
  output logic         dsc_push,
  output dsc_t         dsc_data
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_BOTH = 2'd2;

  // SLOT PHASE
  // Slots are granted in even cycles. The macros read at even edges and
  // write at odd edges, so a slot reads at t, captures at t+1, registers its
  // result at t+2 and writes at t+3.
  logic odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else begin
      odd <= !odd;
    end
  end

  // ARRIVAL
  // Arrivals are at least 2P cycles apart, so the held fields stay put until
  // the slot that uses them has registered its result.
  logic        arrival_waiting;  // came in an odd cycle
  logic        held_hit;
  logic [7:0]  held_handle;
  logic [1:0]  held_port;
  logic [5:0]  held_frame;
  logic        held_rtag;
  logic [15:0] held_seq;
  logic        held_recover;
  logic        held_generate;
  logic [1:0]  held_tag_op;

  always_ff @(posedge clk) begin
    if (arr_valid) begin
      held_hit      <= arr_hit;
      held_handle   <= arr_handle;
      held_port     <= arr_port;
      held_frame    <= arr_frame;
      held_rtag     <= arr_rtag;
      held_seq      <= arr_seq;
      held_recover  <= arr_recover;
      held_generate <= arr_generate;
      held_tag_op   <= arr_tag_op;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_waiting <= 1'b0;
    end else begin
      arrival_waiting <= arr_valid && odd;
    end
  end

  // ARBITRATION
  logic       arrival_now;
  logic       arrival_hit;
  logic [7:0] arrival_handle;
  logic       shared_free;
  logic       last_config;  // configuration had the last shared slot

  assign arrival_now    = !odd && (arr_valid || arrival_waiting);
  assign arrival_hit    = arrival_waiting ? held_hit : arr_hit;
  assign arrival_handle = arrival_waiting ? held_handle : arr_handle;
  assign shared_free    = !odd && !arrival_now;
  assign cfg_gnt        = shared_free && cfg_req && (!swp_req || !last_config);
  assign swp_gnt        = shared_free && swp_req && (!cfg_req || last_config);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_config <= 1'b0;
    end else if (cfg_gnt) begin
      last_config <= 1'b1;
    end else if (swp_gnt) begin
      last_config <= 1'b0;
    end
  end

  // SLOT STAGES
  // Stage 1 holds the slot from its grant to its capture, stage 2 through its
  // update. Both advance at the end of every even cycle.
  logic       slot_access;
  logic       slot_write;
  logic [7:0] slot_handle;

  assign slot_access = (arrival_now && arrival_hit) || cfg_gnt || swp_gnt;
  assign slot_write  = (arrival_now && arrival_hit) || swp_gnt || (cfg_gnt && cfg_op != OP_READ);
  assign slot_handle = arrival_now ? arrival_handle : cfg_gnt ? cfg_handle : swp_handle;

  logic       first_arrival;
  logic       first_sweep;
  logic       first_config;
  logic       first_access;
  logic       first_write;
  logic [1:0] first_op;
  logic [7:0] first_handle;
  logic       first_recover;
  logic [7:0] first_ticks;

  logic       second_arrival;
  logic       second_sweep;
  logic       second_config;
  logic       second_write;
  logic [1:0] second_op;
  logic [7:0] second_handle;
  logic       second_recover;
  logic [7:0] second_ticks;

  logic       forward;
  logic [7:0] pass_ticks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_arrival  <= 1'b0;
      first_sweep    <= 1'b0;
      first_config   <= 1'b0;
      first_access   <= 1'b0;
      first_write    <= 1'b0;
      second_arrival <= 1'b0;
      second_sweep   <= 1'b0;
      second_config  <= 1'b0;
      second_write   <= 1'b0;
      forward        <= 1'b0;
    end else if (!odd) begin
      first_arrival  <= arrival_now;
      first_sweep    <= swp_gnt;
      first_config   <= cfg_gnt;
      first_access   <= slot_access;
      first_write    <= slot_write;
      second_arrival <= first_arrival;
      second_sweep   <= first_sweep;
      second_config  <= first_config;
      second_write   <= first_write;
      forward        <= first_access && second_write && first_handle == second_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd) begin
      first_op       <= cfg_op;
      first_handle   <= slot_handle;
      first_recover  <= swp_recover;
      first_ticks    <= pass_ticks;
      second_op      <= first_op;
      second_handle  <= first_handle;
      second_recover <= first_recover;
      second_ticks   <= first_ticks;
    end
  end

  // A pass of the sweep starts after a cycle with no request at handle 0.
  // RESET_TICKS is taken there and travels with each sweep slot, so a pass
  // in progress keeps the old value.
  always_ff @(posedge clk) begin
    if (!swp_req && swp_handle == 8'd0) begin
      pass_ticks <= reset_ticks;
    end
  end

  logic [63:0] config_state;
  logic [63:0] config_counters;

  always_ff @(posedge clk) begin
    if (cfg_gnt) begin
      config_state    <= cfg_state;
      config_counters <= cfg_counters;
    end
  end

  // MACRO PINS
  // Reads are set up in even cycles and writes in odd cycles, from the same
  // registers for both macros.
  logic       mem_enable;
  logic       mem_write;
  logic       mem_read;
  logic [7:0] mem_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_read   <= 1'b0;
    end else if (!odd) begin
      mem_enable <= slot_access;
      mem_write  <= 1'b0;
      mem_read   <= slot_access;
    end else begin
      mem_enable <= second_write;
      mem_write  <= second_write;
      mem_read   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr <= odd ? second_handle : slot_handle;
  end

  assign state_men  = mem_enable;
  assign state_wen  = mem_write;
  assign state_ren  = mem_read;
  assign state_addr = mem_addr;
  assign count_men  = mem_enable;
  assign count_wen  = mem_write;
  assign count_ren  = mem_read;
  assign count_addr = mem_addr;

  // CAPTURE
  logic [63:0] captured_state;
  logic [63:0] captured_count;

  always_ff @(posedge clk) begin
    captured_state <= state_dout;
    captured_count <= count_dout;
  end

  // GLOBAL SETTINGS
  logic [4:0] window;       // L, 1 to 16
  logic [4:0] window_less;  // L - 1

  always_ff @(posedge clk) begin
    if (history_length == 5'd0) begin
      window      <= 5'd1;
      window_less <= 5'd0;
    end else if (history_length > 5'd16) begin
      window      <= 5'd16;
      window_less <= 5'd15;
    end else begin
      window      <= history_length;
      window_less <= history_length - 1'b1;
    end
  end

  // UPDATE
  // This odd cycle is the block's critical path. The recovery step is worked
  // out on both the captured and the forwarded word, so the forward bit only
  // selects finished results and the subtractor does not wait for it.
  typedef struct packed {
    logic        pass;
    logic [15:0] recov_seq;
    logic [15:0] history;
    logic        take_any;
    logic [7:0]  timer;
  } step_t;

  function automatic step_t recovery_step(input logic [15:0] recov_seq, input logic [15:0] history,
                                          input logic take_any, input logic [7:0] timer);
    step_t       step;
    logic [15:0] difference;
    logic        behind;
    logic [15:0] distance;
    logic [4:0]  limit;
    logic        rogue;
    logic        ahead;
    logic [15:0] back_bit;
    logic        duplicate;

    // d = s - RecovSeqNum; a negative d is rogue when -d >= L, so ~d >= L - 1
    difference = held_seq - recov_seq;
    behind     = difference[15];
    distance   = behind ? ~difference : difference;
    limit      = behind ? window_less : window;
    rogue      = (distance[15:5] != '0) || (distance[4:0] >= limit);
    ahead      = !behind && difference != '0;
    back_bit   = 16'd1 << (4'd0 - difference[3:0]);
    duplicate  = (history & back_bit) != '0;

    step.recov_seq = recov_seq;
    step.history   = history;
    step.take_any  = take_any;
    step.timer     = timer;
    if (!held_recover) begin
      step.pass = 1'b1;
    end else if (!held_rtag) begin
      step.pass = take_no_sequence;
    end else if (take_any) begin
      step.pass      = 1'b1;
      step.recov_seq = held_seq;
      step.history   = 16'd1;
      step.take_any  = 1'b0;
      step.timer     = 8'd0;
    end else if (rogue) begin
      step.pass = 1'b0;
    end else if (ahead) begin
      step.pass      = 1'b1;
      step.recov_seq = held_seq;
      step.history   = (history << difference[3:0]) | 16'd1;
      step.timer     = 8'd0;
    end else if (duplicate) begin
      step.pass = 1'b0;
    end else begin
      step.pass    = 1'b1;
      step.history = history | back_bit;
      step.timer   = 8'd0;
    end
    return step;
  endfunction

  logic [63:0] result_state;
  logic [63:0] result_count;
  logic [63:0] old_state;
  logic [63:0] old_count;
  step_t       captured_step;
  step_t       result_step;
  step_t       step;
  logic        pass;

  assign old_state     = forward ? result_state : captured_state;
  assign old_count     = forward ? result_count : captured_count;
  assign captured_step = recovery_step(captured_state[15:0], captured_state[47:32], captured_state[48],
                                       captured_state[56:49]);
  assign result_step   = recovery_step(result_state[15:0], result_state[47:32], result_state[48],
                                       result_state[56:49]);
  assign step          = forward ? result_step : captured_step;
  assign pass          = step.pass;

  logic [15:0] old_gen_seq;
  logic        old_take_any;
  logic [7:0]  old_timer;
  logic [7:0]  old_latent;
  logic [7:0]  old_resets;

  assign old_gen_seq  = old_state[31:16];
  assign old_take_any = old_state[48];
  assign old_timer    = old_state[56:49];
  assign old_latent   = old_count[55:48];
  assign old_resets   = old_count[63:56];

  // arrival update
  // Increments are also taken from both sources, so that the late pass
  // decision only picks between finished values.
  logic [63:0] arrival_state;
  logic [63:0] arrival_count;
  logic [15:0] gen_seq_next;
  logic [23:0] passed_next;
  logic [23:0] discarded_next;
  logic [7:0]  latent_up;
  logic [7:0]  latent_down;

  assign gen_seq_next   = forward ? result_state[31:16] + 1'b1 : captured_state[31:16] + 1'b1;
  assign passed_next    = forward ? result_count[23:0] + 1'b1 : captured_count[23:0] + 1'b1;
  assign discarded_next = forward ? result_count[47:24] + 1'b1 : captured_count[47:24] + 1'b1;
  assign latent_up      = (old_latent == 8'h7f) ? old_latent : old_latent + 1'b1;
  assign latent_down    = (old_latent == 8'h80) ? old_latent : old_latent - 1'b1;

  always_comb begin
    arrival_state        = old_state;
    arrival_state[15:0]  = step.recov_seq;
    arrival_state[47:32] = step.history;
    arrival_state[48]    = step.take_any;
    arrival_state[56:49] = step.timer;
    if (held_generate && pass) begin
      arrival_state[31:16] = gen_seq_next;
    end
  end

  always_comb begin
    arrival_count = old_count;
    if (pass) begin
      arrival_count[23:0] = passed_next;
    end else begin
      arrival_count[47:24] = discarded_next;
    end
    if (held_recover) begin
      arrival_count[55:48] = pass ? latent_up : latent_down;
    end
  end

  // sweep update
  logic [63:0] sweep_state;
  logic [63:0] sweep_count;
  logic [7:0]  timer_next;
  logic        expire;

  assign timer_next = (old_timer == 8'hff) ? old_timer : old_timer + 1'b1;
  assign expire     = second_ticks != 8'd0 && timer_next >= second_ticks;

  always_comb begin
    sweep_state = old_state;
    sweep_count = old_count;
    if (second_recover && !old_take_any) begin
      if (expire) begin
        sweep_state[47:32] = 16'd0;
        sweep_state[48]    = 1'b1;
        sweep_state[56:49] = 8'd0;
        sweep_count[55:48] = 8'd0;
        sweep_count[63:56] = (old_resets == 8'hff) ? old_resets : old_resets + 1'b1;
      end else begin
        sweep_state[56:49] = timer_next;
      end
    end
  end

  // RESULT
  logic [63:0] next_state;
  logic [63:0] next_count;

  always_comb begin
    if (second_sweep) begin
      next_state = sweep_state;
      next_count = sweep_count;
    end else if (second_config) begin
      next_state = (second_op == OP_READ) ? old_state : config_state;
      next_count = (second_op == OP_BOTH) ? config_counters : old_count;
    end else begin
      next_state = arrival_state;
      next_count = arrival_count;
    end
  end

  always_ff @(posedge clk) begin
    if (odd) begin
      result_state <= next_state;
      result_count <= next_count;
    end
  end

  assign state_din        = result_state;
  assign count_din        = result_count;
  assign cfg_rsp_state    = result_state;
  assign cfg_rsp_counters = result_count;

  // DECISION OUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_push      <= 1'b0;
      cfg_rsp_valid <= 1'b0;
    end else begin
      dsc_push      <= odd && second_arrival;
      cfg_rsp_valid <= odd && second_config && second_op == OP_READ;
    end
  end

  // dsc_data is loaded every cycle: the queue takes it only with dsc_push.
  always_ff @(posedge clk) begin
    dsc_data.port   <= held_port;
    dsc_data.frame  <= held_frame;
    dsc_data.hit    <= held_hit;
    dsc_data.handle <= held_hit ? held_handle : 8'd0;
    dsc_data.pass   <= !held_hit || pass;
    dsc_data.tag_op <= (held_hit && pass) ? held_tag_op : 2'd0;
    dsc_data.seq    <= (held_hit && held_generate && pass) ? old_gen_seq : held_seq;
  end

  // ASSERTIONS
  for (genvar distance_back = 1; distance_back < 2 * P; distance_back++) begin : g_arrival_spacing
    a_arrival_spacing : assert property (@(posedge clk) disable iff (!rst_n)
      arr_valid |-> !$past(arr_valid, distance_back));
  end

  a_config_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    cfg_gnt |-> !$past(cfg_gnt, 2));

  a_read_even : assert property (@(posedge clk) disable iff (!rst_n)
    mem_read |-> odd);

  a_write_odd : assert property (@(posedge clk) disable iff (!rst_n)
    mem_write |-> !odd);

  a_one_grant : assert property (@(posedge clk) disable iff (!rst_n)
    !(cfg_gnt && swp_gnt));

endmodule
