// Tick timer and the pass over the stream handles that ages recovery timers.
module timeout_sweep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [23:0]  tick_period,
  input  logic [255:0] valid,
  input  logic [255:0] recover,
  output logic         swp_req,
  output logic [7:0]   swp_handle,
  output logic         swp_recover,
  input  logic         swp_gnt
);

  localparam logic [23:0] MIN_PERIOD = 24'd2048;

  // TICK TIMER
  logic [23:0] period;
  logic [23:0] tick_count;
  logic        tick;

  assign period = (tick_period < MIN_PERIOD) ? MIN_PERIOD : tick_period;
  assign tick   = tick_count >= period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 24'd1;
    end else if (tick) begin
      tick_count <= 24'd1;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // PASS
  // A pass always starts from an idle cycle with swp_req low and swp_handle 0.
  // The engine takes RESET_TICKS for the next pass in such a cycle.
  logic active;
  logic pending;
  logic candidate;
  logic advance;

  assign candidate   = valid[swp_handle] && recover[swp_handle];
  assign swp_req     = active && candidate;
  assign swp_recover = recover[swp_handle];
  assign advance     = active && (!candidate || swp_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      swp_handle <= 8'd0;
    end else if (advance) begin
      active     <= swp_handle != 8'd255;
      swp_handle <= swp_handle + 1'b1;
    end else if (!active && (tick || pending)) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (tick && active) begin
      pending <= 1'b1;
    end else if (!active) begin
      pending <= 1'b0;
    end
  end

  // ASSERTIONS
  a_tick_kept : assert property (@(posedge clk) disable iff (!rst_n)
    !(tick && pending));

  a_grant_requested : assert property (@(posedge clk) disable iff (!rst_n)
    swp_gnt |-> swp_req);

endmodule
