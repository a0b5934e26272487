// Runs the reference model through the directed cases and checks every expected value.
module model_selftest;

  import frer_pkg::*;
  import frer_model_pkg::*;

  localparam int SCRIPT_WORDS = 16384;

  localparam logic [7:0] CMD_CASE        = 8'h01;
  localparam logic [7:0] CMD_WRITE_REG   = 8'h02;
  localparam logic [7:0] CMD_READ_REG    = 8'h03;
  localparam logic [7:0] CMD_WRITE_MASK  = 8'h04;
  localparam logic [7:0] CMD_INSTALL     = 8'h05;
  localparam logic [7:0] CMD_REMOVE      = 8'h06;
  localparam logic [7:0] CMD_WRITE_STATE = 8'h07;
  localparam logic [7:0] CMD_READ_STREAM = 8'h08;
  localparam logic [7:0] CMD_TICK        = 8'h09;
  localparam logic [7:0] CMD_FRAME       = 8'h10;
  localparam logic [7:0] CMD_RECORD      = 8'h20;
  localparam logic [7:0] CMD_HASH        = 8'h30;
  localparam logic [7:0] CMD_PACKET      = 8'h40;
  localparam logic [7:0] CMD_END         = 8'hFF;

  logic [255:0] script [SCRIPT_WORDS];
  logic [255:0] shadow [SCRIPT_WORDS];
  int           position;
  string        file_name;
  int           case_number;
  int           cases;
  int           checks;
  int           errors;
  frer_model    model;
  logic [5:0]   frame_number [4];

  function automatic logic [255:0] next();
    if (position >= SCRIPT_WORDS || script[position] !== shadow[position])
      $fatal(1, "%s: script ends at word %0d without ff", file_name, position);
    position++;
    return script[position - 1];
  endfunction

  function automatic void check(string what, logic [255:0] got, logic [255:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("MISMATCH %s case %0d: %s is %0h, expected %0h",
               file_name, case_number, what, got, expected);
    end
  endfunction

  // SCRIPT COMMANDS

  function automatic void start_case();
    case_number = int'(next());
    cases++;
    model = new();
    foreach (frame_number[p]) frame_number[p] = '0;
  endfunction

  function automatic void run_frame();
    frame_fields_t  fields;
    bytes_t         frame;
    logic [1:0]     port;
    logic [255:0]   rec;
    frer_pkg::dsc_t dsc;

    fields = frer_model::default_fields();
    port            = 2'(next());
    fields.da       = 48'(next());
    fields.tags     = int'(next());
    fields.outer_vid = 12'(next());
    fields.ipv4     = 1'(next());
    fields.dscp     = 6'(next());
    fields.rtag     = 1'(next());
    fields.seq      = 16'(next());

    frame = frer_model::build_frame(fields);
    rec = frer_model::record(frame, frame_number[port]);

    // built frame against its fields
    check("frame length", 256'(frame.size()), 256'(fields.length));
    check("FCS residue", 256'(frer_model::crc32(frame)), 256'(32'h2144_DF1C));
    check("record DA", 256'(rec[47:0]), 256'(fields.da));
    check("record tags", 256'(rec[121:120]), 256'(fields.tags));
    check("record outer VID", 256'(rec[107:96]), fields.tags > 0 ? 256'(fields.outer_vid) : '0);
    check("record IPv4", 256'(rec[122]), 256'(fields.ipv4));
    check("record DSCP", 256'(rec[192:187]), fields.ipv4 ? 256'(fields.dscp) : '0);
    check("record R-TAG", 256'(rec[249]), 256'(fields.rtag));
    check("record seq", 256'(rec[248:233]), fields.rtag ? 256'(fields.seq) : '0);
    dsc = model.decide(port, rec);

    check("dsc port", 256'(dsc.port), 256'(port));
    check("dsc frame", 256'(dsc.frame), 256'(frame_number[port]));
    check("dsc hit", 256'(dsc.hit), next());
    check("dsc handle", 256'(dsc.handle), next());
    check("dsc pass", 256'(dsc.pass), next());
    check("dsc tag_op", 256'(dsc.tag_op), next());
    check("dsc seq", 256'(dsc.seq), next());
    frame_number[port]++;
  endfunction

  function automatic void run_record();
    int       length;
    int       given;
    bytes_t   frame;
    logic [5:0] number;

    length = int'(next());
    given  = int'(next());
    number = 6'(next());
    for (int i = 0; i < given; i++) frame.push_back(8'(next()));
    while (frame.size() < length) frame.push_back(8'h00);
    check("record", frer_model::record(frame, number), next());
  endfunction

  function automatic void run_hash();
    logic [255:0] rec;
    logic [255:0] mask;
    logic [255:0] key;

    rec  = next();
    mask = next();
    key  = frer_model::masked_key(rec, mask);
    check("hash A", 256'(frer_model::hash_a(key)), next());
    check("hash B", 256'(frer_model::hash_b(key)), next());
  endfunction

  function automatic void run_packet();
    logic [31:0] request [$];
    logic [31:0] response [$];
    logic [255:0] value;
    int          words;

    words = int'(next());
    repeat (words) request.push_back(32'(next()));
    model.execute(request, response);
    words = int'(next());
    check("response words", 256'(response.size()), 256'(words));
    for (int i = 0; i < words; i++) begin
      value = 'x;
      if (i < response.size()) value = 256'(response[i]);
      check($sformatf("response word %0d", i), value, next());
    end
  endfunction

  function automatic void run_command(logic [7:0] command);
    int          index;
    logic [63:0] counters;
    logic [63:0] state;
    logic [255:0] value;

    case (command)
      CMD_CASE:
        start_case();
      CMD_WRITE_REG: begin
        index = int'(next());
        value = next();
        check("write_reg status", 256'(model.write_reg(index, 32'(value))), next());
      end
      CMD_READ_REG: begin
        index = int'(next());
        check("read_reg", 256'(model.read_reg(index)), next());
      end
      CMD_WRITE_MASK: begin
        index = int'(next());
        value = next();
        check("write_mask status", 256'(model.write_mask(index, value)), next());
      end
      CMD_INSTALL: begin
        index = int'(next());
        value = next();
        state = 64'(next());
        counters = 64'(next());
        check("install status", 256'(model.install(index, value, state, counters)), '0);
      end
      CMD_REMOVE:
        check("remove status", 256'(model.remove(int'(next()))), '0);
      CMD_WRITE_STATE: begin
        index = int'(next());
        check("write_state status", 256'(model.write_state(index, 64'(next()))), '0);
      end
      CMD_READ_STREAM: begin
        index = int'(next());
        model.read_stream(index, counters, state);
        check("counters", 256'(counters), next());
        check("state", 256'(state), next());
      end
      CMD_TICK:
        repeat (int'(next())) model.tick();
      CMD_FRAME:
        run_frame();
      CMD_RECORD:
        run_record();
      CMD_HASH:
        run_hash();
      CMD_PACKET:
        run_packet();
      default:
        $fatal(1, "%s: unknown command %0h at word %0d", file_name, command, position - 1);
    endcase
  endfunction

  // MAIN

  string directory;
  string files [] = '{"records.hex", "hashes.hex", "recovery.hex", "generation.hex",
                      "overlap.hex", "config.hex"};

  initial begin
    int           handle;
    int           file_cases;
    logic [255:0] command;

    if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
    checks = 0;
    errors = 0;
    cases  = 0;

    foreach (files[f]) begin
      file_name = {directory, "/", files[f]};
      handle = $fopen(file_name, "r");
      if (handle == 0) $fatal(1, "cannot open %s", file_name);
      $fclose(handle);

      // Words past the end of the file keep their fill, so a second load over
      // a different fill tells them apart from data.
      foreach (script[i]) script[i] = '0;
      foreach (shadow[i]) shadow[i] = '1;
      $readmemh(file_name, script);
      $readmemh(file_name, shadow);
      position = 0;
      case_number = 0;
      file_cases = cases;
      model = new();

      forever begin
        command = next();
        if (command == 256'(CMD_END)) break;
        if (command > 256'hFF) $fatal(1, "%s: bad command word %0h", file_name, command);
        if (case_number == 0 && command != 256'(CMD_CASE))
          $fatal(1, "%s: command %0h ahead of the first case", file_name, command);
        run_command(8'(command));
      end
      $display("%s: %0d cases", file_name, cases - file_cases);
      if (cases == file_cases) $fatal(1, "%s holds no case", file_name);
    end

    $display("model self-test: %0d cases, %0d checks, %0d mismatches", cases, checks, errors);
    if (errors != 0 || checks == 0) $fatal(1, "model self-test FAILED");
    $display("model self-test PASSED");
    $finish;
  end

endmodule
