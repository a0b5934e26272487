// Descriptor queue with reserved entries and a registered head on the east edge.
module dsc_queue
  import frer_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reserve,
  output logic credit,
  input  logic push,
  input  dsc_t push_data,
  output logic dsc_valid,
  input  logic dsc_ready,
  output dsc_t dsc_out
);

  // The head register holds one entry, so the store behind it needs one less.
  localparam int STORE_DEPTH = DSC_DEPTH - 1;
  localparam int PTR_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(DSC_DEPTH + 1);

  dsc_t                  store [STORE_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] reserved;

  logic store_empty;
  logic head_free;
  logic direct;
  logic store_write;
  logic store_read;
  logic pop;

  assign store_empty = stored == '0;

  // PUSH SIDE
  // A push goes straight to the head only when the head is empty and nothing
  // waits; otherwise it enters the store. Keeping dsc_ready out of this choice
  // leaves one cycle of bubble when the head pops in the cycle of a push.
  assign direct      = push && !dsc_valid && store_empty;
  assign store_write = push && !direct;

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_ptr] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (store_write) begin
      write_ptr <= (write_ptr == PTR_BITS'(STORE_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
    end
  end

  // POP SIDE
  assign pop        = dsc_valid && dsc_ready;
  assign head_free  = !dsc_valid || dsc_ready;
  assign store_read = head_free && !store_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (store_read) begin
      read_ptr <= (read_ptr == PTR_BITS'(STORE_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + COUNT_BITS'(store_write) - COUNT_BITS'(store_read);
    end
  end

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
    end else if (head_free) begin
      dsc_valid <= !store_empty || direct;
    end
  end

  dsc_t store_head;

  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE_DEPTH; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        store_head = store[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      dsc_out <= store_empty ? push_data : store_head;
    end
  end

  // RESERVATIONS
  logic [COUNT_BITS-1:0] reserved_next;

  assign reserved_next = reserved + COUNT_BITS'(reserve);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= pop ? reserved_next - 1'b1 : reserved_next;
    end
  end

  assign credit = reserved < COUNT_BITS'(DSC_DEPTH);

  // ASSERTIONS
  logic [COUNT_BITS-1:0] held;

  assign held = stored + COUNT_BITS'(dsc_valid);

  a_reserve_credit : assert property (@(posedge clk) disable iff (!rst_n)
    reserve |-> credit);

  a_push_reserved : assert property (@(posedge clk) disable iff (!rst_n)
    push |-> held < reserved);

  a_store_room : assert property (@(posedge clk) disable iff (!rst_n)
    store_write |-> stored < COUNT_BITS'(STORE_DEPTH));

  a_head_first : assert property (@(posedge clk) disable iff (!rst_n)
    !dsc_valid |-> stored <= 1);

endmodule
