// Core-cycle trace of key fetch, identification and the descriptor port, bound into the bench.
module restart_trace (
  input logic        core_clk,
  input longint      core_edges,
  input logic [3:0]  key_avail,
  input logic [3:0]  marked,
  input logic [3:0]  urgent,
  input logic [3:0]  fetch,
  input logic [3:0]  drop,
  input logic [3:0]  restart_key,
  input logic [3:0]  port_up,
  input logic        key_take,
  input logic [1:0]  key_port,
  input logic        arr_valid,
  input logic [1:0]  arr_port,
  input logic        table_write,
  input logic        dsc_valid,
  input logic        dsc_ready
);

  // Signals are read just after each core edge, so a line shows what the
  // cycle that starts at that edge holds. Every change of port_up is shown.
  logic [3:0] port_up_last = '1;

  always @(posedge core_clk) begin
    #0.001;
    if (fetch != '0 || urgent != '0 || key_take || drop != '0 || key_avail != '0 || arr_valid || dsc_valid
        || port_up != 4'hf || port_up != port_up_last || table_write)
      $display("CYCLE %0d key_avail %b marked %b urgent %b fetch %b drop %b restart_key %b port_up %b take %0d take_port %0d arr_valid %0d arr_port %0d table_write %0d dsc_valid %0d dsc_ready %0d",
               core_edges, key_avail, marked, urgent, fetch, drop, restart_key, port_up, key_take, key_port,
               arr_valid, arr_port, table_write, dsc_valid, dsc_ready);
    port_up_last = port_up;
  end

endmodule

bind frer_tb restart_trace u_restart_trace (
  .core_clk    (core_clk),
  .core_edges  (core_edges),
  .key_avail   (dut.u_key_fetch.key_avail),
  .marked      (dut.u_key_fetch.marked),
  .urgent      (dut.u_key_fetch.urgent),
  .fetch       (dut.u_key_fetch.fetch),
  .drop        (dut.u_key_fetch.drop),
  .restart_key (dut.u_key_fetch.restart_key),
  .port_up     (dut.u_key_fetch.port_up),
  .key_take    (dut.u_ident.key_take),
  .key_port    (dut.u_key_fetch.key_port),
  .arr_valid   (dut.u_ident.arr_valid),
  .arr_port    (dut.u_ident.arr_port),
  .table_write (dut.u_ident.issue_write),
  .dsc_valid   (dut.dsc_valid),
  .dsc_ready   (dut.dsc_ready)
);
