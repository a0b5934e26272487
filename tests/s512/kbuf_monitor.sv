// Bound to every key buffer macro, so that it sees the macro's own pins in
// the RTL and in a netlist alike. The macro's model does not flag a read
// that meets a write of the same address, and with the bench's ideal clocks
// no read may start within KBUF_SEPARATION after the write of its address,
// nor a write follow a read of its address by less than that.
module kbuf_monitor (
  input logic       a_clk,
  input logic       a_men,
  input logic       a_wen,
  input logic [7:0] a_addr,
  input logic       b_clk,
  input logic       b_men,
  input logic       b_ren,
  input logic [7:0] b_addr
);

  import frer_sb_pkg::*;

  realtime written_at [256];
  realtime read_at [256];

  initial begin
    kbuf_monitor_bound = 1'b1;
    foreach (written_at[a]) begin
      written_at[a] = -1.0e9;
      read_at[a] = -1.0e9;
    end
  end

  always @(posedge a_clk) begin
    if (a_men === 1'b1 && a_wen === 1'b1) begin
      kbuf_writes++;
      if ($isunknown(a_addr)) begin
        kbuf_fail($sformatf("%m: write with an unknown address"));
      end else begin
        if ($realtime - read_at[a_addr] < KBUF_SEPARATION)
          kbuf_fail($sformatf("%m: write of slot %0d word %0d %0.3f ns after a read of it, under %0.1f ns",
                              a_addr[7:3], a_addr[2:0], $realtime - read_at[a_addr], KBUF_SEPARATION));
        written_at[a_addr] = $realtime;
      end
    end
  end

  always @(posedge b_clk) begin
    realtime apart;
    if (b_men === 1'b1 && b_ren === 1'b1) begin
      kbuf_reads++;
      if ($isunknown(b_addr)) begin
        kbuf_fail($sformatf("%m: read with an unknown address"));
      end else begin
        apart = $realtime - written_at[b_addr];
        if (apart < kbuf_closest) kbuf_closest = apart;
        if (apart < KBUF_SEPARATION)
          kbuf_fail($sformatf("%m: read of slot %0d word %0d %0.3f ns after its write, under %0.1f ns",
                              b_addr[7:3], b_addr[2:0], apart, KBUF_SEPARATION));
        read_at[b_addr] = $realtime;
      end
    end
  end

endmodule

bind RM_IHPSG13_2P_256x32_c2_bm_bist kbuf_monitor u_kbuf_monitor (
  .a_clk  (A_CLK),
  .a_men  (A_MEN),
  .a_wen  (A_WEN),
  .a_addr (A_ADDR),
  .b_clk  (B_CLK),
  .b_men  (B_MEN),
  .b_ren  (B_REN),
  .b_addr (B_ADDR)
);
