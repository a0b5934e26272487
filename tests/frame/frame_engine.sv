`timescale 1ns / 1ps

package frame_engine_pkg;

  localparam int  WAIT_LIMIT = 32;       // waiting frames that refuse a start byte
  localparam real OFFER_WINDOW = 40.0;   // ns before a start byte in which an offer may count or not
  localparam real TIME_GRAIN = 0.001;    // ns; an offer this close to a window's end is taken as inside it

  typedef enum int {R_UNSEEN, R_ADMITTED, R_REFUSED, R_DOUBT, R_GUARD} rule_e;
  typedef enum int {END_OPEN, END_GOOD, END_BAD} end_e;
  typedef enum int {HOW_NONE, HOW_DESCRIPTOR, HOW_RULES, HOW_QUIET} settle_e;

  class engine_frame;
    int         serial = 0;
    int         port = 0;
    logic [5:0] number = '0;
    realtime    start = 0.0;
    bit         guard = 0;              // started in the eleven cycles after an end byte
    end_e       ended = END_OPEN;
    bit         lost = 0;               // a port reset came before its commit edge
    bit         committed = 0;
    realtime    commit_time = 0.0;
    rule_e      rule = R_UNSEEN;        // the full and number rules at its start byte
    rule_e      settled = R_UNSEEN;     // R_ADMITTED or R_REFUSED once a descriptor settles it
    bit         by_number = 0;          // refused for certain by the number rule alone
    bit         doubted = 0;
    settle_e    how = HOW_NONE;
    bit         gone = 0;               // off the list: decided, or passed by a later descriptor
    bit         decided = 0;

    function bit listed();
      return ended == END_GOOD && !guard && !lost;
    endfunction

    function rule_e status();
      return settled != R_UNSEEN ? settled : rule;
    endfunction
  endclass

  // The possible states of the number rule: the latest refused numbers
  // that may be held, and whether none may be, which an admitted frame's
  // commit leaves.
  typedef struct {
    logic [63:0] held;
    bit          free;
  } refusal_t;

  localparam refusal_t NO_REFUSAL = '{64'd0, 1'b1};

  class frame_engine;

    // PER PORT
    // Frames in start order from the oldest that may still be decided. The
    // rules are applied again from `anchor` on; every frame ahead of it is
    // certain and folded into the base counts.
    engine_frame frames [4][$];
    int          anchor [4] = '{default: 0};
    int          base_admitted [4] = '{default: 0};  // admitted frames that ended good
    int          base_offers [4] = '{default: 0};    // offers at least a window before every open start byte
    refusal_t    base_refusal [4];
    realtime     offers [4][$];                      // offer times not yet folded
    realtime     horizon = -1.0e9;                   // offers of every cycle that starts before it are known
    engine_frame departed [4][64];                   // the latest listed frame of each number that left

    // FIGURES
    int listed_count = 0;
    int admitted_count = 0;
    int refused_count = 0;
    int refused_number = 0;
    int doubted_count = 0;
    int settled_admitted = 0;     // listed, in doubt, then decided
    int settled_refused = 0;      // listed, in doubt, then passed by a later descriptor
    int settled_by_rules = 0;     // listed, in doubt, then certain once an earlier doubt was settled
    int settled_quiet = 0;        // listed, in doubt, then refused once the descriptor port stayed quiet
    int doubted_unlisted = 0;     // in doubt, then ended bad or lost
    int cleared_count = 0;        // listed and not yet decided at a core reset
    int matched = 0;
    int ambiguous = 0;
    int pairs_checked = 0;        // a frame in doubt matched with a later listed frame of its number
    int lost_count = 0;
    int spurious_count = 0;

    bit          dirty [4] = '{default: 1};    // the rules must be applied again

    function new();
      foreach (base_refusal[p]) base_refusal[p] = NO_REFUSAL;
    endfunction

    function void core_reset();
      foreach (frames[p]) begin
        foreach (frames[p][i])
          if (frames[p][i].listed() && !frames[p][i].gone) cleared_count++;
          else tally(frames[p][i]);
        frames[p].delete();
        offers[p].delete();
        foreach (departed[p][k]) departed[p][k] = null;
        anchor[p] = 0;
        base_admitted[p] = 0;
        base_offers[p] = 0;
        base_refusal[p] = NO_REFUSAL;
        dirty[p] = 1'b1;
      end
    endfunction

    function engine_frame find(int port, int serial);
      foreach (frames[port][i]) if (frames[port][i].serial == serial) return frames[port][i];
      return null;
    endfunction

    // RECEIVE SIDE

    function void start(int port, int serial, logic [5:0] number, realtime at, bit guard);
      engine_frame f = new();
      f.serial = serial;
      f.port   = port;
      f.number = number;
      f.start  = at;
      f.guard  = guard;
      frames[port].push_back(f);
      dirty[port] = 1'b1;
    endfunction

    function void finish(int port, int serial, bit good);
      engine_frame f = find(port, serial);
      if (f == null || f.ended != END_OPEN) return;
      f.ended = good ? END_GOOD : END_BAD;
      if (f.listed()) listed_count++;
      dirty[port] = 1'b1;
    endfunction

    function void commit(int port, int serial, realtime now);
      engine_frame f = find(port, serial);
      if (f != null) begin
        f.committed = 1'b1;
        f.commit_time = now;
      end
      dirty[port] = 1'b1;
    endfunction

    // The frame in progress and every frame before its commit edge are lost.
    function void port_reset(int port);
      dirty[port] = 1'b1;
      foreach (frames[port][i]) begin
        engine_frame f = frames[port][i];
        if (f.ended == END_OPEN) f.ended = END_BAD;
        else if (f.listed() && !f.committed) begin
          f.lost = 1'b1;
          listed_count--;
        end
      end
    endfunction

    // CORE SIDE

    function void offer(int port, realtime cycle_start);
      offers[port].push_back(cycle_start);
      dirty[port] = 1'b1;
    endfunction

    // Applies the rules again where something changed or a start byte
    // came before the new horizon.
    function void advance(realtime now);
      horizon = now;
      foreach (frames[p]) begin
        if (!dirty[p] && frames[p].size() > 0 && frames[p][$].rule == R_UNSEEN && frames[p][$].start <= now + TIME_GRAIN)
          dirty[p] = 1'b1;
        if (dirty[p]) apply(p);
      end
    endfunction

    // THE RULES
    // The statuses of frames[port][anchor..] with their start byte before
    // the horizon, under the settled frames, and with the listed frames
    // from index `force_low` to `force_high` - 1 taken as refused.
    function void rules(int port, int force_low, int force_high, ref rule_e result [$], ref bit number_rule [$]);
      int       admitted = base_admitted[port];
      int       doubtful = 0;
      refusal_t state = base_refusal[port];

      result = {};
      number_rule = {};
      for (int i = anchor[port]; i < frames[port].size(); i++) begin
        engine_frame f = frames[port][i];
        rule_e       r;
        rule_e       status;
        bit          holds_all;
        bit          holds_any;
        int          sure = base_offers[port];
        int          window = 0;
        int          low;
        int          high;

        if (f.start > horizon + TIME_GRAIN) break;

        if (f.guard) begin
          r = R_GUARD;
          number_rule.push_back(1'b0);
        end else begin
          foreach (offers[port][k]) begin
            if (offers[port][k] <= f.start - OFFER_WINDOW - TIME_GRAIN) sure++;
            else if (offers[port][k] < f.start + TIME_GRAIN) window++;
          end
          low = admitted - sure - window;
          high = admitted + doubtful - sure;
          holds_any = state.held[f.number];
          holds_all = !state.free && state.held == 64'd1 << f.number;
          if (low >= WAIT_LIMIT || holds_all) r = R_REFUSED;
          else if (high < WAIT_LIMIT && !holds_any) r = R_ADMITTED;
          else r = R_DOUBT;
          number_rule.push_back(holds_all && low < WAIT_LIMIT);
        end
        result.push_back(r);

        status = f.settled != R_UNSEEN ? f.settled : r;
        if (i >= force_low && i < force_high && f.listed() && !f.decided) status = R_REFUSED;

        // waiting frames and the number rule after this frame
        if (f.listed() && status == R_ADMITTED) admitted++;
        if (f.listed() && status == R_DOUBT) doubtful++;
        case (status)
          R_REFUSED: state = '{64'd1 << f.number, 1'b0};
          R_ADMITTED: if (f.listed()) state = NO_REFUSAL;
          R_DOUBT: begin
            if (f.listed()) state = '{64'd1 << f.number, 1'b1};
            else state.held[f.number] = 1'b1;
          end
          default: ;
        endcase
      end
    endfunction

    // Applies the rules from the anchor on, then folds every certain frame
    // ahead of the first open question into the base counts.
    function void apply(int port);
      rule_e  result [$];
      bit     number_rule [$];
      realtime limit;

      dirty[port] = 1'b0;
      rules(port, -1, -1, result, number_rule);
      foreach (result[k]) begin
        engine_frame f = frames[port][anchor[port] + k];
        if (f.doubted && f.how == HOW_NONE && f.settled == R_UNSEEN && result[k] != R_DOUBT) f.how = HOW_RULES;
        if (result[k] == R_DOUBT && f.settled == R_UNSEEN) f.doubted = 1'b1;
        f.rule = result[k];
        f.by_number = number_rule[k];
      end

      while (anchor[port] < frames[port].size()) begin
        engine_frame f = frames[port][anchor[port]];
        rule_e       status = f.status();
        if (status == R_UNSEEN || status == R_DOUBT || f.ended == END_OPEN) break;
        if (f.listed() && !f.committed) break;
        if (f.listed() && status == R_ADMITTED) begin
          base_admitted[port]++;
          base_refusal[port] = NO_REFUSAL;
        end else if (status == R_REFUSED) begin
          base_refusal[port] = '{64'd1 << f.number, 1'b0};
        end
        anchor[port]++;
      end

      limit = anchor[port] < frames[port].size() ? frames[port][anchor[port]].start : horizon;
      while (offers[port].size() > 0 && offers[port][0] <= limit - OFFER_WINDOW - TIME_GRAIN) begin
        void'(offers[port].pop_front());
        base_offers[port]++;
      end
      prune(port);
    endfunction

    // Frames ahead of the anchor leave once nothing can decide them.
    function void prune(int port);
      while (anchor[port] > 0) begin
        engine_frame f = frames[port][0];
        if (f.listed() && f.status() == R_ADMITTED && !f.gone) break;
        tally(f);
        void'(frames[port].pop_front());
        anchor[port]--;
      end
    endfunction

    function void tally(engine_frame f);
      if (f.listed()) departed[f.port][f.number] = f;
      if (!f.listed()) begin
        if (f.doubted) doubted_unlisted++;
        return;
      end
      if (f.status() == R_ADMITTED) admitted_count++;
      if (f.status() == R_REFUSED && f.settled == R_UNSEEN) begin
        refused_count++;
        if (f.by_number) refused_number++;
      end
      if (!f.doubted) return;
      doubted_count++;
      case (f.how)
        HOW_DESCRIPTOR: if (f.settled == R_ADMITTED) settled_admitted++;
                        else settled_refused++;
        HOW_RULES:      settled_by_rules++;
        HOW_QUIET:      settled_quiet++;
        default:        ;
      endcase
    endfunction

    // STATUS OF A FRAME
    // A frame no longer kept was refused, ended bad or was decided.
    function rule_e status_of(int port, int serial);
      engine_frame f = find(port, serial);
      if (f == null) return R_REFUSED;
      return f.status();
    endfunction

    function string describe(engine_frame f);
      string what;
      case (f.status())
        R_ADMITTED: what = "admitted";
        R_REFUSED:  what = f.by_number && f.settled == R_UNSEEN ? "refused for certain (number rule)" :
                           f.settled == R_REFUSED ? "settled as refused" : "refused for certain (full)";
        R_DOUBT:    what = "in doubt";
        R_GUARD:    what = "refused (guard)";
        default:    what = "not yet judged";
      endcase
      return $sformatf("%s, started at %0.3f ns (serial %0d)", what, f.start, f.serial);
    endfunction

    // MATCHING

    function bit candidate(engine_frame f);
      return f.listed() && f.committed && !f.gone && f.status() != R_REFUSED && f.status() != R_GUARD;
    endfunction

    // A descriptor numbered n belongs to the oldest frame numbered n on its
    // port's list, and the listed frames ahead of it got no decision.
    // Returns the frame's serial, or -1 with `problem` set. `passed` gets
    // the frames in doubt that it passes, `missed` the admitted ones.
    function int match(int port, logic [5:0] number, output string problem, ref int passed [$], ref int missed [$]);
      int          index = -1;
      int          other = -1;
      engine_frame f;
      rule_e       result [$];
      bit          number_rule [$];
      int          first = -1;

      problem = "";
      passed = {};
      missed = {};
      apply(port);
      foreach (frames[port][i]) begin
        if (!candidate(frames[port][i])) continue;
        if (first < 0) first = i;
        if (frames[port][i].number == number) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        spurious_count++;
        problem = $sformatf("no frame numbered %0d is listed as admitted or in doubt", number);
        foreach (frames[port][i])
          if (frames[port][i].number == number && frames[port][i].listed() && !frames[port][i].gone)
            problem = {problem, "; listed: ", describe(frames[port][i])};
        if (departed[port][number] != null)
          problem = {problem, "; the latest to leave the list: ", describe(departed[port][number])};
        return -1;
      end

      // A later frame with the number could stand for this descriptor only
      // if every listed frame up to it was refused. Where the rules admit
      // one of those for certain under that assumption, it can't; else the
      // later frame must be refused for certain.
      f = frames[port][index];
      if (f.status() == R_DOUBT) begin
        for (int i = index + 1; i < frames[port].size(); i++) begin
          if (!candidate(frames[port][i])) continue;
          if (frames[port][i].status() == R_ADMITTED) break;
          if (frames[port][i].number == number) begin
            other = i;
            break;
          end
        end
        if (other >= anchor[port]) begin
          int  low = first > anchor[port] ? first : anchor[port];
          bit  possible = 1'b1;
          pairs_checked++;
          rules(port, low, other, result, number_rule);
          for (int i = low; i < other && i - anchor[port] < result.size(); i++)
            if (frames[port][i].listed() && !frames[port][i].decided && result[i - anchor[port]] == R_ADMITTED)
              possible = 1'b0;
          if (possible && other - anchor[port] < result.size() && result[other - anchor[port]] != R_REFUSED) begin
            ambiguous++;
            problem = $sformatf("descriptor numbered %0d of port %0d fits two listed frames: %s and %s", number, port,
                                describe(f), describe(frames[port][other]));
          end
        end
      end

      for (int i = 0; i < index; i++) begin
        engine_frame g = frames[port][i];
        if (!candidate(g)) continue;
        g.gone = 1'b1;
        if (g.status() == R_DOUBT) begin
          g.settled = R_REFUSED;
          g.how = HOW_DESCRIPTOR;
          passed.push_back(g.serial);
        end else begin
          lost_count++;
          missed.push_back(g.serial);
        end
      end
      if (f.status() == R_DOUBT) begin
        f.settled = R_ADMITTED;
        f.how = HOW_DESCRIPTOR;
      end
      f.gone = 1'b1;
      f.decided = 1'b1;
      matched++;
      dirty[port] = 1'b1;
      apply(port);
      return f.serial;
    endfunction

    // With dsc_ready high and no descriptor offered since `quiet_since`, every
    // admitted frame committed by then has had its descriptor, so the
    // first frame of each port still in doubt, if committed by then, was
    // refused. It is settled so, and the rules are applied again.
    function void settle_quiet(realtime quiet_since);
      foreach (frames[p])
        foreach (frames[p][i]) begin
          engine_frame f = frames[p][i];
          if (!f.listed() || f.gone || f.status() != R_DOUBT) continue;
          if (f.committed && f.commit_time <= quiet_since) begin
            f.settled = R_REFUSED;
            f.how = HOW_QUIET;
            apply(p);
          end
          break;
        end
    endfunction

    // At the end of a drained run a frame still in doubt was refused, and
    // an admitted frame still listed was lost. `missed` gets the latter.
    function void settle_end(ref int missed [$]);
      missed = {};
      foreach (frames[p]) begin
        apply(p);
        foreach (frames[p][i]) begin
          engine_frame f = frames[p][i];
          if (!f.listed() || f.gone) continue;
          if (f.status() == R_DOUBT) begin
            f.settled = R_REFUSED;
            f.how = HOW_QUIET;
          end else if (f.status() == R_ADMITTED) begin
            lost_count++;
            missed.push_back(f.serial);
          end
        end
        foreach (frames[p][i]) tally(frames[p][i]);
        frames[p].delete();
        anchor[p] = 0;
      end
    endfunction

    function string summary();
      return $sformatf("%0d frames listed, %0d admitted, %0d refused for certain (%0d by the number rule), %0d in doubt: %0d settled as admitted and %0d as refused by descriptors, %0d by the rules once an earlier frame was settled, %0d as refused once the descriptor port stayed quiet; %0d in doubt that ended bad; %0d cleared by a core reset; %0d descriptors matched, %0d of them on a frame in doubt with a later listed frame of its number, %0d ambiguous",
                       listed_count, admitted_count, refused_count, refused_number, doubted_count, settled_admitted,
                       settled_refused, settled_by_rules, settled_quiet, doubted_unlisted, cleared_count, matched, pairs_checked, ambiguous);
    endfunction

  endclass

endpackage
