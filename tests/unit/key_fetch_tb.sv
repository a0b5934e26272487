// Unit testbench of key_fetch feeding ident, with four key buffer readers and a descriptor queue modelled.
module key_fetch_tb;
  import frer_pkg::*;

  localparam int CANDIDATES = 2 * P;
  localparam real HALF_NS = 3.5715;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF_NS) clk = ~clk;

  // DUT AND IDENT

  logic [3:0]       port_rst_n = '1;
  logic [3:0]       key_avail = '0;
  logic [3:0]       fetch;
  logic [3:0]       word_valid = '0;
  logic [3:0][2:0]  word_index = '0;
  logic [3:0][31:0] word_data = '0;
  logic             dsc_credit;
  logic             key_valid;
  logic [255:0]     key_data;
  logic [1:0]       key_port;
  logic             key_take;
  logic             dsc_reserve;
  logic             tab_req = 1'b0;
  logic [7:0]       tab_index = '0;
  logic [255:0]     tab_data = '0;
  logic             tab_gnt;
  logic [3:0]       stab_men;
  logic [3:0]       stab_wen;
  logic [3:0]       stab_ren;
  logic [3:0][7:0]  stab_addr;
  logic [3:0][63:0] stab_din;
  logic [3:0][63:0] stab_dout;
  logic             arr_valid;
  logic             arr_hit;
  logic [7:0]       arr_handle;
  logic [1:0]       arr_port;
  logic [5:0]       arr_frame;
  logic             arr_rtag;
  logic [15:0]      arr_seq;
  logic             arr_recover;
  logic             arr_generate;
  logic [1:0]       arr_tag_op;
  logic [255:0]     valid;
  logic [255:0]     recover;

  key_fetch dut (
    .clk, .rst_n, .port_rst_n, .key_avail, .fetch,
    .word_valid, .word_index, .word_data,
    .dsc_credit, .key_valid, .key_data, .key_port, .key_take
  );

  ident u_ident (
    .clk, .rst_n, .scan_en(1'b0),
    .key_valid, .key_data, .key_port, .key_take, .dsc_reserve,
    .mask_we('0), .mask_data('0),
    .flag_we(1'b0), .flag_index(8'd0), .flag_valid(1'b0), .flag_recover(1'b0),
    .valid, .recover,
    .tab_req, .tab_index, .tab_data, .tab_gnt,
    .stab_men, .stab_wen, .stab_ren, .stab_addr, .stab_din, .stab_dout,
    .arr_valid, .arr_hit, .arr_handle, .arr_port, .arr_frame, .arr_rtag, .arr_seq,
    .arr_recover, .arr_generate, .arr_tag_op
  );

  logic [63:0] table_mem [4][256];

  for (genvar i = 0; i < 4; i++) begin : g_stab
    always @(posedge clk) begin
      if (stab_men[i] && stab_wen[i]) begin
        table_mem[i][stab_addr[i]] <= stab_din[i];
      end
      if (stab_men[i] && stab_ren[i]) begin
        stab_dout[i] <= table_mem[i][stab_addr[i]];
      end
    end
  end

  // DESCRIPTOR QUEUE MODEL

  int reserved = 0;            // registered: changes take effect in the next cycle
  int reserve_change = 0;
  int pop_chance = 100;        // percent of cycles that pop a descriptor
  int done_count = 0;          // decided, not yet popped
  int credit_stalls = 0;
  int slipped_takes = 0;

  assign dsc_credit = reserved < DSC_DEPTH;

  // KEY BUFFER READER MODELS

  typedef struct {
    int           port;
    int           fetch_edge;
    logic [255:0] record;
  } read_t;

  logic [255:0] buffer [4][$];
  read_t        reads [$];
  int           ready_cycle [4];
  int           sent [4];

  // BOOKKEEPING

  int cycle = 0;
  int errors = 0;
  int fetches = 0;
  int takes = 0;
  int decided = 0;
  int last_fetch = -100;
  int last_take = -100;
  int fetch_spacing [$];
  int take_spacing [$];
  logic [255:0] taken [4][$];
  int fetch_port_log [$];
  int avail_rise [4];
  int restart_port = -1;
  int restart_fetch = -1;
  int restart_avail = -1;
  int restart_index = -1;
  int idle_avail = -1;
  int idle_fetch = -1;
  int idle_take = -1;
  int idle_arr = -1;
  bit idle_probe = 1'b0;
  logic [3:0] avail_before = '0;

  function automatic logic [255:0] make_record(int port, int number);
    logic [255:0] record;
    for (int i = 0; i < 8; i++) record[32*i +: 32] = $urandom;
    record[255:250] = 6'(number);
    record[248:233] = 16'(port * 4096 + number);
    return record;
  endfunction

  always @(negedge clk) begin
    cycle++;
    reserved += reserve_change;
    reserve_change = 0;

    // reader outputs for this cycle
    for (int port = 0; port < 4; port++) begin
      key_avail[port] = rst_n && buffer[port].size() > 0 && cycle >= ready_cycle[port];
      word_valid[port] = 1'b0;
      word_index[port] = 3'($urandom);
      word_data[port] = $urandom;
    end
    while (reads.size() > 0 && cycle - reads[0].fetch_edge - 2 >= 8) void'(reads.pop_front());
    foreach (reads[n]) begin
      automatic int offset = cycle - reads[n].fetch_edge - 2;
      if (offset >= 0) begin
        word_valid[reads[n].port] = 1'b1;
        word_index[reads[n].port] = 3'(offset);
        word_data[reads[n].port] = reads[n].record[32*offset +: 32];
      end
    end

    #0.5;

    // fetches
    if (fetch != '0) begin
      if (!$onehot(fetch) || (fetch & ~key_avail) != '0) begin
        $error("fetch %b with key_avail %b in cycle %0d", fetch, key_avail, cycle);
        errors++;
      end
      for (int port = 0; port < 4; port++) begin
        if (fetch[port]) begin
          automatic read_t started;
          started.port = port;
          started.fetch_edge = cycle + 1;
          started.record = buffer[port].pop_front();
          reads.push_back(started);
          taken[port].push_back(started.record);
          ready_cycle[port] = cycle + 8;
          fetch_port_log.push_back(port);
          if (port == restart_port && restart_fetch < 0) begin
            restart_fetch = cycle;
            restart_index = fetch_port_log.size() - 1;
          end
        end
      end
      if (idle_probe && idle_fetch < 0) idle_fetch = cycle;
      fetch_spacing.push_back(cycle - last_fetch);
      last_fetch = cycle;
      fetches++;
    end
    for (int port = 0; port < 4; port++) begin
      if (key_avail[port] && !avail_before[port]) avail_rise[port] = cycle;
      if (key_avail[port] && port == restart_port && restart_avail < 0) restart_avail = cycle;
    end
    if (idle_probe && idle_avail < 0 && key_avail != '0) idle_avail = cycle;
    avail_before = key_avail;

    // takes: the key must be the port's next record, whole
    if (!dsc_credit && avail_before != '0) credit_stalls++;
    if (key_take && cycle - last_take == CANDIDATES + 1) slipped_takes++;
    if (key_valid && !dsc_credit) begin
      $error("key_valid without dsc_credit in cycle %0d", cycle);
      errors++;
    end
    if (key_take) begin
      if (taken[key_port].size() == 0) begin
        $error("key taken from port %0d with none outstanding in cycle %0d", key_port, cycle);
        errors++;
      end else begin
        automatic logic [255:0] want = taken[key_port].pop_front();
        if (key_data !== want) begin
          $error("port %0d key corrupted in cycle %0d", key_port, cycle);
          errors++;
        end
      end
      reserve_change++;
      take_spacing.push_back(cycle - last_take);
      last_take = cycle;
      takes++;
      if (idle_probe && idle_take < 0) idle_take = cycle;
    end

    // decisions and descriptor pops
    if (arr_valid) begin
      decided++;
      done_count++;
      if (idle_probe && idle_arr < 0) idle_arr = cycle;
    end
    if (done_count > 0 && ($urandom % 100) < pop_chance) begin
      done_count--;
      reserve_change--;
    end
  end

  // STIMULUS

  task automatic next_cycle();
    @(negedge clk);
    #0.1;
  endtask

  task automatic commit_key(int port);
    buffer[port].push_back(make_record(port, sent[port]));
    sent[port]++;
  endtask

  task automatic drain();
    int outstanding;
    do begin
      next_cycle();
      outstanding = 0;
      for (int port = 0; port < 4; port++) outstanding += buffer[port].size() + taken[port].size();
    end while (outstanding > 0 || decided < takes);
    repeat (30) next_cycle();
  endtask

  task automatic table_writes(int count);
    for (int n = 0; n < count; n++) begin
      repeat ($urandom % 30) next_cycle();
      tab_req = 1'b1;
      tab_index = 8'($urandom);
      tab_data = {8{$urandom}};
      do next_cycle(); while (!tab_gnt);
      next_cycle();
      tab_req = 1'b0;
    end
  endtask

  int spacing_errors;
  int restart_waits [$];
  int window_start;
  int window_takes;

  initial begin
    for (int port = 0; port < 4; port++) begin
      ready_cycle[port] = 0;
      sent[port] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      for (int i = 0; i < 4; i++) table_mem[i][index] = '0;
    end
    repeat (3) next_cycle();
    rst_n = 1'b1;
    repeat (3) next_cycle();

    // idle latency: key_avail to fetch, fetch to take, take to decision
    idle_probe = 1'b1;
    commit_key(1);
    drain();
    idle_probe = 1'b0;
    $display("key_fetch_tb: idle key, key_avail in cycle %0d, fetch %0d, take %0d, arr_valid %0d",
             idle_avail, idle_fetch, idle_take, idle_arr);
    if (idle_fetch != idle_avail || idle_take != idle_fetch + 10 || idle_arr != idle_take + CANDIDATES + 4) begin
      $error("idle latency differs from 0 + 10 + %0d cycles", CANDIDATES + 4);
      errors++;
    end

    // saturation: every port full, round robin, one key every 2P cycles
    fetch_port_log.delete();
    fetch_spacing.delete();
    take_spacing.delete();
    for (int n = 0; n < 12; n++) begin
      for (int port = 0; port < 4; port++) commit_key(port);
    end
    window_start = cycle;
    window_takes = takes;
    drain();
    for (int n = 1; n < fetch_port_log.size(); n++) begin
      if (fetch_port_log[n] != (fetch_port_log[n - 1] + 1) % 4) begin
        $error("round robin: port %0d fetched after port %0d", fetch_port_log[n], fetch_port_log[n - 1]);
        errors++;
      end
    end
    spacing_errors = 0;
    for (int n = 1; n < take_spacing.size(); n++) begin
      if (take_spacing[n] != CANDIDATES) spacing_errors++;
    end
    for (int n = 1; n < fetch_spacing.size(); n++) begin
      if (fetch_spacing[n] != 8) spacing_errors++;
    end
    $display("key_fetch_tb: saturated, %0d keys, %0d fetches, spacing errors %0d", take_spacing.size(),
             fetch_spacing.size(), spacing_errors);
    if (spacing_errors != 0 || take_spacing.size() != 48) begin
      $error("saturated keys were not taken every %0d cycles", CANDIDATES);
      errors++;
    end

    // restart priority: port 2 resets while the others are saturated
    for (int trial = 0; trial < 8; trial++) begin
      for (int n = 0; n < 10; n++) begin
        for (int port = 0; port < 4; port++) if (port != 2) commit_key(port);
      end
      repeat (20 + trial) next_cycle();
      port_rst_n[2] = 1'b0;
      repeat (3) next_cycle();
      port_rst_n[2] = 1'b1;
      repeat (10) next_cycle();
      restart_port = 2;
      restart_fetch = -1;
      restart_avail = -1;
      commit_key(2);
      commit_key(2);
      do next_cycle(); while (restart_fetch < 0);
      repeat (9) next_cycle();
      restart_port = -1;
      if (restart_fetch - restart_avail > 7) begin
        $error("restarted port waited %0d cycles for its fetch", restart_fetch - restart_avail);
        errors++;
      end
      if (fetch_port_log.size() < restart_index + 2 || fetch_port_log[restart_index + 1] == 2) begin
        $error("restart priority given twice");
        errors++;
      end
      restart_waits.push_back(restart_fetch - restart_avail);
      drain();
    end
    $display("key_fetch_tb: restart, cycles from key_avail to fetch %p", restart_waits);

    // random load with table writes and a slow descriptor port
    pop_chance = 5;
    fork
      for (int n = 0; n < 200; n++) begin
        commit_key($urandom % 4);
        repeat ($urandom % 6) next_cycle();
      end
      table_writes(20);
      begin
        repeat (400) next_cycle();
        pop_chance = 100;
      end
    join
    drain();

    // saturation with table writes: keys may slip one cycle per write
    fork
      for (int n = 0; n < 30; n++) begin
        for (int port = 0; port < 4; port++) commit_key(port);
      end
      table_writes(10);
    join
    drain();

    begin
      automatic int committed = 0;
      for (int port = 0; port < 4; port++) committed += sent[port];
      $display("key_fetch_tb: %0d keys committed, %0d fetched, %0d taken, %0d decided", committed, fetches, takes,
               decided);
      $display("key_fetch_tb: %0d cycles without credit, %0d keys one cycle late behind a table write",
               credit_stalls, slipped_takes);
      if (committed != fetches || fetches != takes || takes != decided) begin
        $error("keys lost or repeated");
        errors++;
      end
      if (credit_stalls == 0 || slipped_takes == 0) begin
        $error("the credit never ran out with a key waiting, or no take slipped behind a table write");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(2 * HALF_NS * 60000);
    $display("BENCH FAIL: watchdog");
    $fatal(1);
  end

endmodule
