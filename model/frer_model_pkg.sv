// Reference model of the FRER parser, stream table, decisions and configuration.
package frer_model_pkg;

  import frer_pkg::*;

  // RECORD FIELDS

  localparam logic [255:0] MASK_DA        = 256'hFFFF_FFFF_FFFF;
  localparam logic [255:0] MASK_SA        = 256'hFFFF_FFFF_FFFF << 48;
  localparam logic [255:0] MASK_OUTER_VID = 256'hFFF << 96;
  localparam logic [255:0] MASK_INNER_VID = 256'hFFF << 108;
  localparam logic [255:0] MASK_TAG_COUNT = 256'h3 << 120;
  localparam logic [255:0] MASK_IPV4      = 256'h1 << 122;
  localparam logic [255:0] MASK_IP_SRC    = 256'hFFFF_FFFF << 123;
  localparam logic [255:0] MASK_IP_DST    = 256'hFFFF_FFFF << 155;
  localparam logic [255:0] MASK_DSCP      = 256'h3F << 187;
  localparam logic [255:0] MASK_PROTOCOL  = 256'hFF << 193;
  localparam logic [255:0] MASK_L4_SRC    = 256'hFFFF << 201;
  localparam logic [255:0] MASK_L4_DST    = 256'hFFFF << 217;
  localparam logic [255:0] MASK_KEY       = (256'h1 << META_LSB) - 256'h1;

  // CONFIGURATION CODES

  localparam byte OP_WRITE_MASK  = 8'h01;
  localparam byte OP_INSTALL     = 8'h02;
  localparam byte OP_REMOVE      = 8'h03;
  localparam byte OP_WRITE_STATE = 8'h04;
  localparam byte OP_READ_STREAM = 8'h05;
  localparam byte OP_WRITE_REG   = 8'h06;
  localparam byte OP_READ_REG    = 8'h07;

  localparam byte STATUS_DONE   = 8'h00;
  localparam byte STATUS_OPCODE = 8'h01;
  localparam byte STATUS_LENGTH = 8'h02;
  localparam byte STATUS_INDEX  = 8'h03;

  localparam int REG_HISTORY_LENGTH   = 0;
  localparam int REG_RESET_TICKS      = 1;
  localparam int REG_TICK_PERIOD      = 2;
  localparam int REG_TAKE_NO_SEQUENCE = 3;
  localparam int REG_PROFILES         = 4;

  localparam int HANDLES          = 256;
  localparam int MAX_REQUEST      = 16;   // words, header included
  localparam int MIN_TICK_PERIOD  = 2048;

  // TABLE WORDS

  typedef struct packed {
    logic [15:0]  reserved;
    logic [1:0]   tag_op;
    logic         generation;
    logic         recover;
    logic [2:0]   profile;
    logic [232:0] key;
  } entry_t;

  typedef struct packed {
    logic [6:0]  reserved;
    logic [7:0]  timer;
    logic        take_any;
    logic [15:0] history;
    logic [15:0] gen_seq;
    logic [15:0] recov_seq;
  } state_t;

  typedef struct packed {
    logic [7:0]  resets;
    logic [7:0]  latent;
    logic [23:0] discarded;
    logic [23:0] passed;
  } counters_t;

  // FRAME FIELDS

  typedef byte unsigned bytes_t[$];
  typedef logic [7:0] window_t [128];

  typedef struct {
    logic [47:0] da;
    logic [47:0] sa;
    int          tags;            // VLAN tags, 0 to 2
    logic [15:0] outer_tpid;
    logic [11:0] outer_vid;
    logic [15:0] inner_tpid;
    logic [11:0] inner_vid;
    bit          rtag;
    logic [15:0] seq;
    bit          ipv4;
    logic [15:0] ethertype;       // payload type when ipv4 is 0
    logic [3:0]  ihl;
    logic [5:0]  dscp;
    logic [7:0]  protocol;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [12:0] fragment;
    logic [15:0] l4_src;
    logic [15:0] l4_dst;
    int          length;          // FCS included, at least 64
  } frame_fields_t;

  class frer_model;

    logic [255:0] masks [P];
    logic [255:0] entries [HANDLES];
    bit           valid [HANDLES];
    logic [63:0]  states [HANDLES];
    logic [63:0]  counts [HANDLES];

    logic [4:0]   history_length;
    logic [7:0]   reset_ticks;
    logic [23:0]  tick_period;
    logic         take_no_sequence;

    // Masks, entries and words start at 0 here. In the unit the macros keep
    // their contents over a core reset, so a handle that was never written
    // since has no defined state or counters.
    function new();
      foreach (masks[p]) masks[p] = '0;
      for (int h = 0; h < HANDLES; h++) begin
        entries[h] = '0;
        valid[h]   = 1'b0;
        states[h]  = '0;
        counts[h]  = '0;
      end
      history_length   = 5'd16;
      reset_ticks      = 8'd10;
      tick_period      = 24'd140_000;
      take_no_sequence = 1'b0;
    endfunction

    // CONFIGURATION

    function byte write_mask(int profile, logic [255:0] mask);
      if (profile < 0 || profile >= P) return STATUS_INDEX;
      masks[profile] = mask;
      return STATUS_DONE;
    endfunction

    function byte install(int handle, logic [255:0] entry, logic [63:0] state,
                          logic [63:0] counters);
      if (handle < 0 || handle >= HANDLES) return STATUS_INDEX;
      states[handle]  = state;
      counts[handle]  = counters;
      entries[handle] = entry;
      valid[handle]   = 1'b1;
      return STATUS_DONE;
    endfunction

    function byte remove(int handle);
      if (handle < 0 || handle >= HANDLES) return STATUS_INDEX;
      valid[handle] = 1'b0;
      return STATUS_DONE;
    endfunction

    function byte write_state(int handle, logic [63:0] state);
      if (handle < 0 || handle >= HANDLES) return STATUS_INDEX;
      states[handle] = state;
      return STATUS_DONE;
    endfunction

    function void read_stream(int handle, output logic [63:0] counters,
                              output logic [63:0] state);
      counters = counts[handle[7:0]];
      state    = states[handle[7:0]];
    endfunction

    function byte write_reg(int index, logic [31:0] value);
      case (index)
        REG_HISTORY_LENGTH:   history_length   = value[4:0];
        REG_RESET_TICKS:      reset_ticks      = value[7:0];
        REG_TICK_PERIOD:      tick_period      = value[23:0];
        REG_TAKE_NO_SEQUENCE: take_no_sequence = value[0];
        REG_PROFILES:         ;
        default:              return STATUS_INDEX;
      endcase
      return STATUS_DONE;
    endfunction

    // An index that is not listed reads as 0 here; its request gets status 3.
    function logic [31:0] read_reg(int index);
      case (index)
        REG_HISTORY_LENGTH:   return {27'd0, history_length};
        REG_RESET_TICKS:      return {24'd0, reset_ticks};
        REG_TICK_PERIOD:      return {8'd0, tick_period};
        REG_TAKE_NO_SEQUENCE: return {31'd0, take_no_sequence};
        REG_PROFILES:         return P;
        default:              return '0;
      endcase
    endfunction

    function int history_window();
      if (history_length == 0) return 1;
      if (history_length > 16) return 16;
      return int'(history_length);
    endfunction

    function int tick_cycles();
      if (int'(tick_period) < MIN_TICK_PERIOD) return MIN_TICK_PERIOD;
      return int'(tick_period);
    endfunction

    // Whole request packet in, whole response packet out.
    function void execute(logic [31:0] request[$], output logic [31:0] response[$]);
      logic [31:0] header;
      logic [7:0]  opcode;
      int          index;
      int          words;
      int          expected;
      byte         status;
      logic [31:0] data [$];
      logic [63:0] counters;
      logic [63:0] state;

      response = {};
      if (request.size() == 0) return;
      header = request[0];
      opcode = header[31:24];
      index  = int'(header[15:8]);
      words  = request.size() - 1;

      case (opcode)
        OP_WRITE_MASK:  expected = 8;
        OP_INSTALL:     expected = 12;
        OP_WRITE_STATE: expected = 2;
        OP_WRITE_REG:   expected = 1;
        default:        expected = 0;
      endcase

      // status checks
      if (request.size() > MAX_REQUEST)
        status = STATUS_LENGTH;
      else if (opcode < OP_WRITE_MASK || opcode > OP_READ_REG)
        status = STATUS_OPCODE;
      else if (words != expected)
        status = STATUS_LENGTH;
      else if (opcode == OP_WRITE_MASK && index >= P)
        status = STATUS_INDEX;
      else if ((opcode == OP_WRITE_REG || opcode == OP_READ_REG) && index > REG_PROFILES)
        status = STATUS_INDEX;
      else
        status = STATUS_DONE;

      // action
      if (status == STATUS_DONE) begin
        case (opcode)
          OP_WRITE_MASK:
            status = write_mask(index, {request[8], request[7], request[6], request[5],
                                        request[4], request[3], request[2], request[1]});
          OP_INSTALL:
            status = install(index,
                             {request[8], request[7], request[6], request[5],
                              request[4], request[3], request[2], request[1]},
                             {request[10], request[9]}, {request[12], request[11]});
          OP_REMOVE:
            status = remove(index);
          OP_WRITE_STATE:
            status = write_state(index, {request[2], request[1]});
          OP_READ_STREAM: begin
            read_stream(index, counters, state);
            data = {counters[31:0], counters[63:32], state[31:0], state[63:32]};
          end
          OP_WRITE_REG:
            status = write_reg(index, request[1]);
          OP_READ_REG:
            data = {read_reg(index)};
          default: ;
        endcase
      end

      response.push_back({header[31:8], status});
      if (status == STATUS_DONE)
        foreach (data[i]) response.push_back(data[i]);
    endfunction

    // header and data words of one request
    static function void request_words(byte opcode, byte tag, byte index,
                                       logic [31:0] data[$],
                                       output logic [31:0] words[$]);
      words = {};
      words.push_back({opcode, tag, index, 8'h00});
      foreach (data[i]) words.push_back(data[i]);
    endfunction

    // FRAME PARSER

    // Every parsed field lies within the first 92 bytes.
    static function logic [7:0] byte_at(window_t window, int offset);
      return window[offset];
    endfunction

    static function logic [15:0] word_at(window_t window, int offset);
      return {window[offset], window[offset + 1]};
    endfunction

    // An EtherType counts only when both of its bytes are in the frame.
    static function logic [15:0] type_at(window_t window, int offset, int length);
      return offset + 1 < length ? word_at(window, offset) : 16'h0000;
    endfunction

    static function logic [255:0] record(byte unsigned frame[$], logic [5:0] frame_number);
      window_t      window;
      logic [255:0] rec;
      logic [15:0]  ethertype;
      logic [15:0]  tci;
      logic [7:0]   version_ihl;
      logic [7:0]   service;
      logic [7:0]   protocol;
      int           offset;
      int           tags;
      int           ip;
      int           length;

      foreach (window[i]) window[i] = i < frame.size() ? frame[i] : 8'h00;
      length = frame.size();

      rec = '0;
      rec[47:0]  = {byte_at(window, 0), byte_at(window, 1), byte_at(window, 2),
                    byte_at(window, 3), byte_at(window, 4), byte_at(window, 5)};
      rec[95:48] = {byte_at(window, 6), byte_at(window, 7), byte_at(window, 8),
                    byte_at(window, 9), byte_at(window, 10), byte_at(window, 11)};
      rec[255:250] = frame_number;

      // VLAN tags
      ethertype = type_at(window, 12, length);
      offset = 14;
      tags = 0;
      while (tags < 2 && (ethertype == 16'h8100 || ethertype == 16'h88A8)) begin
        tci = word_at(window, offset);
        if (tags == 0) rec[107:96]  = tci[11:0];
        else           rec[119:108] = tci[11:0];
        ethertype = type_at(window, offset + 2, length);
        offset += 4;
        tags++;
      end
      rec[121:120] = 2'(tags);

      // R-TAG
      if (ethertype == 16'hF1C1) begin
        rec[249]     = 1'b1;
        rec[248:233] = word_at(window, offset + 2);
        ethertype    = type_at(window, offset + 4, length);
        offset += 6;
      end

      // IPv4 and L4 ports
      if (ethertype != 16'h0800) return rec;
      ip = offset;
      version_ihl = byte_at(window, ip);
      if (version_ihl[7:4] != 4'd4 || version_ihl[3:0] < 4'd5) return rec;
      service  = byte_at(window, ip + 1);
      protocol = byte_at(window, ip + 9);
      rec[122]     = 1'b1;
      rec[154:123] = {word_at(window, ip + 12), word_at(window, ip + 14)};
      rec[186:155] = {word_at(window, ip + 16), word_at(window, ip + 18)};
      rec[192:187] = service[7:2];
      rec[200:193] = protocol;
      if ((protocol == 8'd6 || protocol == 8'd17 || protocol == 8'd132) &&
          (word_at(window, ip + 6) & 16'h1FFF) == 16'h0) begin
        offset = ip + 4 * int'(version_ihl[3:0]);
        rec[216:201] = word_at(window, offset);
        rec[232:217] = word_at(window, offset + 2);
      end
      return rec;
    endfunction

    // STREAM IDENTIFICATION

    // metadata cleared
    static function logic [255:0] masked_key(logic [255:0] record, logic [255:0] mask);
      return record & mask & MASK_KEY;
    endfunction

    static function logic [7:0] hash_a(logic [255:0] key);
      logic [7:0] hash = '0;
      for (int i = 0; i < 32; i++) hash ^= key[8*i +: 8];
      return hash;
    endfunction

    static function logic [7:0] hash_b(logic [255:0] key);
      logic [7:0] hash = '0;
      logic [7:0] value;
      for (int i = 0; i < 32; i++) begin
        value = key[8*i +: 8];
        hash ^= (value << (i % 8)) | (value >> ((8 - i % 8) % 8));
      end
      return hash;
    endfunction

    function int lookup(logic [255:0] record);
      logic [255:0] key;
      logic [7:0]   candidate [2];
      entry_t       entry;

      for (int p = 0; p < P; p++) begin
        key = masked_key(record, masks[p]);
        candidate[0] = hash_a(key);
        candidate[1] = hash_b(key);
        foreach (candidate[c]) begin
          entry = entry_t'(entries[candidate[c]]);
          if (valid[candidate[c]] && entry.key == key[232:0] && int'(entry.profile) == p)
            return int'(candidate[c]);
        end
      end
      return -1;
    endfunction

    // DECISIONS

    function frer_pkg::dsc_t decide(logic [1:0] port, logic [255:0] record);
      frer_pkg::dsc_t dsc;
      entry_t         entry;
      state_t         state;
      counters_t      counters;
      logic [15:0]    seq;
      logic [15:0]    difference;
      bit             has_rtag;
      bit             pass;
      int             handle;
      int             delta;
      int             window;

      seq      = record[248:233];
      has_rtag = record[249];

      dsc = '0;
      dsc.port  = port;
      dsc.frame = record[255:250];
      dsc.pass  = 1'b1;
      dsc.seq   = seq;

      handle = lookup(record);
      if (handle < 0) return dsc;

      entry    = entry_t'(entries[handle]);
      state    = state_t'(states[handle]);
      counters = counters_t'(counts[handle]);
      dsc.hit    = 1'b1;
      dsc.handle = 8'(handle);

      // sequence recovery
      pass = 1'b1;
      if (entry.recover) begin
        window = history_window();
        if (!has_rtag) begin
          pass = take_no_sequence;
        end else if (state.take_any) begin
          state.recov_seq = seq;
          state.history   = 16'h0001;
          state.take_any  = 1'b0;
          state.timer     = '0;
        end else begin
          difference = seq - state.recov_seq;
          delta = int'($signed(difference));
          if (delta >= window || delta <= -window) begin
            pass = 1'b0;
          end else if (delta > 0) begin
            state.history   = (state.history << delta) | 16'h0001;
            state.recov_seq = seq;
            state.timer     = '0;
          end else if (state.history[-delta]) begin
            pass = 1'b0;
          end else begin
            state.history[-delta] = 1'b1;
            state.timer = '0;
          end
        end
      end

      // counters
      if (pass) counters.passed = counters.passed + 1'b1;
      else      counters.discarded = counters.discarded + 1'b1;
      if (entry.recover) begin
        if (pass && counters.latent != 8'h7F)       counters.latent = counters.latent + 1'b1;
        else if (!pass && counters.latent != 8'h80) counters.latent = counters.latent - 1'b1;
      end

      // sequence generation
      if (entry.generation && pass) begin
        dsc.seq = state.gen_seq;
        state.gen_seq = state.gen_seq + 1'b1;
      end

      dsc.pass   = pass;
      dsc.tag_op = pass ? entry.tag_op : 2'd0;
      states[handle] = state;
      counts[handle] = counters;
      return dsc;
    endfunction

    // TIMEOUT SWEEP

    // The timer holds at 255 rather than wrap, and a timer at or above
    // RESET_TICKS resets the stream, so lowering RESET_TICKS takes effect on
    // the next tick.
    function void tick();
      for (int h = 0; h < HANDLES; h++) tick_handle(h);
    endfunction

    function void tick_handle(int h);
      entry_t    entry;
      state_t    state;
      counters_t counters;

      entry    = entry_t'(entries[h]);
      state    = state_t'(states[h]);
      counters = counters_t'(counts[h]);
      if (!valid[h] || !entry.recover || state.take_any) return;
      if (state.timer != 8'hFF) state.timer = state.timer + 1'b1;
      if (reset_ticks != 0 && state.timer >= reset_ticks) begin
        state.take_any  = 1'b1;
        state.history   = '0;
        state.timer     = '0;
        counters.latent = '0;
        if (counters.resets != 8'hFF) counters.resets = counters.resets + 1'b1;
      end
      states[h] = state;
      counts[h] = counters;
    endfunction

    // BUILDERS

    // entry from a masked key
    static function logic [255:0] make_entry(logic [255:0] key, int profile, bit recover,
                                             bit generation, logic [1:0] tag_op);
      entry_t entry = '0;
      entry.key        = key[232:0];
      entry.profile    = 3'(profile);
      entry.recover    = recover;
      entry.generation = generation;
      entry.tag_op     = tag_op;
      return entry;
    endfunction

    // state that takes any sequence number
    static function logic [63:0] start_state(logic [15:0] gen_seq = '0);
      state_t state = '0;
      state.take_any = 1'b1;
      state.gen_seq  = gen_seq;
      return state;
    endfunction

    // untagged non-IP 64-byte frame
    static function frame_fields_t default_fields();
      frame_fields_t fields;
      fields.da         = 48'h02_00_00_00_00_01;
      fields.sa         = 48'h02_00_00_00_00_AA;
      fields.tags       = 0;
      fields.outer_tpid = 16'h8100;
      fields.outer_vid  = '0;
      fields.inner_tpid = 16'h8100;
      fields.inner_vid  = '0;
      fields.rtag       = 1'b0;
      fields.seq        = '0;
      fields.ipv4       = 1'b0;
      fields.ethertype  = 16'h88B5;
      fields.ihl        = 4'd5;
      fields.dscp       = '0;
      fields.protocol   = 8'd17;
      fields.ip_src     = 32'h0A00_0001;
      fields.ip_dst     = 32'h0A00_0002;
      fields.fragment   = '0;
      fields.l4_src     = 16'd1234;
      fields.l4_dst     = 16'd5678;
      fields.length     = 64;
      return fields;
    endfunction

    // network order
    static function void push_word(ref bytes_t frame, input logic [15:0] value);
      frame.push_back(value[15:8]);
      frame.push_back(value[7:0]);
    endfunction

    // Ethernet FCS
    static function logic [31:0] crc32(bytes_t frame);
      logic [31:0] crc = 32'hFFFF_FFFF;
      foreach (frame[i]) begin
        crc ^= {24'd0, frame[i]};
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
      end
      return ~crc;
    endfunction

    // IPv4 gets a valid total length and checksum, options are NOP bytes,
    // zero payload pads the frame, and the FCS goes out least significant
    // byte first.
    static function bytes_t build_frame(frame_fields_t fields);
      bytes_t      frame;
      bytes_t      header;
      logic [31:0] fcs;
      logic [31:0] sum;
      int          header_bytes;
      int          payload;

      for (int i = 5; i >= 0; i--) frame.push_back(fields.da[8*i +: 8]);
      for (int i = 5; i >= 0; i--) frame.push_back(fields.sa[8*i +: 8]);

      // VLAN tags and R-TAG
      if (fields.tags > 0) begin
        push_word(frame, fields.outer_tpid);
        push_word(frame, {4'h0, fields.outer_vid});
      end
      if (fields.tags > 1) begin
        push_word(frame, fields.inner_tpid);
        push_word(frame, {4'h0, fields.inner_vid});
      end
      if (fields.rtag) begin
        push_word(frame, 16'hF1C1);
        push_word(frame, 16'h0000);
        push_word(frame, fields.seq);
      end

      // payload type
      if (!fields.ipv4) begin
        push_word(frame, fields.ethertype);
      end else begin
        push_word(frame, 16'h0800);
        header_bytes = 4 * int'(fields.ihl);
        payload = fields.length - 4 - frame.size() - header_bytes;
        if (payload < 4) payload = 4;
        header.push_back({4'd4, fields.ihl});
        header.push_back({fields.dscp, 2'b00});
        push_word(header, 16'(header_bytes + payload));
        push_word(header, 16'h0000);
        push_word(header, {3'b000, fields.fragment});
        header.push_back(8'd64);
        header.push_back(fields.protocol);
        push_word(header, 16'h0000);
        push_word(header, fields.ip_src[31:16]);
        push_word(header, fields.ip_src[15:0]);
        push_word(header, fields.ip_dst[31:16]);
        push_word(header, fields.ip_dst[15:0]);
        while (header.size() < header_bytes) header.push_back(8'h01);

        // header checksum
        sum = '0;
        for (int i = 0; i < header.size(); i += 2) sum += {16'h0, header[i], header[i + 1]};
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
        sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
        header[10] = ~sum[15:8];
        header[11] = ~sum[7:0];

        foreach (header[i]) frame.push_back(header[i]);
        push_word(frame, fields.l4_src);
        push_word(frame, fields.l4_dst);
      end

      while (frame.size() < fields.length - 4) frame.push_back(8'h00);
      fcs = crc32(frame);
      for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
      return frame;
    endfunction

  endclass

endpackage
