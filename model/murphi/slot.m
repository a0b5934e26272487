-- SIZES
const
  VARIANT : 0;         -- 0 as planned, 1 no forwarding, 2 short drain, 3 no reservation,
                       -- 4 table write ahead of a restart key, 5 mark held off in reset
  FETCH : false;       -- keys come from two ports through the fetch stage
  HANDLES : 2;
  GENS : 2;            -- installs of one handle told apart
  VALUES : 2;          -- state and counter data, modulo
  CANDIDATES : 2;      -- 2P with P = 1
  POSITIONS : 1;       -- candidate positions that the handle may take
  KEY_GAP : 4;         -- cycles between two keys taken by ident
  ARR_LATENCY : 6;     -- take to arr_valid
  DRAIN : 5;           -- DRAIN_CYCLES
  SHORT_DRAIN : 4;
  DSC_DEPTH : 2;

  -- Variant 3 takes one restart key per request. Its keys hold no reservation,
  -- so longer chains of restart keys also break the table write's bound, and
  -- the run could stop there before the overflow that the variant is for.
  RESTART_KEYS : (VARIANT = 3) ? 1 : 4;   -- per configuration request
  SLOT_WAIT_MAX : 3;   -- slots a configuration or sweep request may wait
  RESTART_WAIT_MAX : CANDIDATES;   -- cycles a restart key is offered
  TABLE_WAIT_MAX : DSC_DEPTH * (CANDIDATES + 1);   -- tab_req to tab_gnt
  INSTALL_CYCLES : 1 + DRAIN + (2 * SLOT_WAIT_MAX + 2) + (TABLE_WAIT_MAX + 1) + 1;
  IN_FLIGHT : 4;       -- decisions from take to push, also without reservations

  -- fetch stage, FETCH only, one port per handle
  PORT_KEYS : 3;       -- key buffer slots per port
  FETCH_CYCLES : 2;    -- fetch to key_valid
  RESETS : 2;          -- port resets in a run
  KEYS : 4;            -- keys committed in a run

type
  handle_t : scalarset(HANDLES);
  gen_t : 0..GENS-1;
  value_t : 0..VALUES-1;
  serial_t : 0..IN_FLIGHT;   -- place in key order, 0 the oldest decision in flight
  cand_t : 0..POSITIONS-1;
  kind_t : enum { ARRIVAL, CONFIG, SWEEP };
  op_t : enum { READ_STREAM, WRITE_STATE, INSTALL, REMOVE };
  step_t : enum { IDLE, FLAG_CLEAR, DRAINING, SLOT, RESPONSE, TABLE_WRITE, FLAG_SET };

  state_r : record
    gen : gen_t;         -- the install that the data belongs to
    value : value_t;
  end;

  lookup_r : record
    busy : boolean;
    age : 0..ARR_LATENCY;
    handle : handle_t;
    cand : cand_t;       -- candidate position of the handle, undefined once read
    hit : boolean;
    gen : gen_t;
    serial : serial_t;
  end;

  arrival_r : record
    busy : boolean;
    hit : boolean;
    handle : handle_t;
    gen : gen_t;
    serial : serial_t;
  end;

  capture_r : record
    busy : boolean;
    kind : kind_t;
    op : op_t;
    handle : handle_t;
    hit : boolean;
    gen : gen_t;         -- gen of the entry hit or being installed
    serial : serial_t;
    state : state_r;
    count : value_t;
  end;

  result_r : record
    busy : boolean;      -- a write is pending
    handle : handle_t;
    state : state_r;
    count : value_t;
  end;

  config_r : record
    step : step_t;
    op : op_t;
    handle : handle_t;
    gen : gen_t;         -- gen of the entry being installed
    drain : 0..DRAIN;
    wait : 0..TABLE_WAIT_MAX;
    cycles : 0..INSTALL_CYCLES;   -- since the request, INSTALL only
  end;

  sweep_r : record
    busy : boolean;
    handle : handle_t;
  end;

  restart_r : record
    busy : boolean;      -- offered and not yet taken
    handle : handle_t;
    cand : cand_t;
    wait : 0..RESTART_WAIT_MAX;
  end;

  -- Places count from the port's oldest key that ident has not taken.
  port_r : record
    up : boolean;
    waiting : 0..PORT_KEYS;      -- committed and not taken
    fetch_at : 0..PORT_KEYS;     -- fetch pointer
    armed : boolean;             -- the marked slot is not committed yet
    mark : 0..PORT_KEYS;
    pending : boolean;           -- a committed marked key is not taken
    marked_at : 0..PORT_KEYS-1;
    eligible : boolean;
    urgent_q : boolean;
    later : 0..PORT_KEYS;        -- first key committed after the other port's mark
  end;

  fetch_r : record
    busy : boolean;      -- fetched or held, not taken
    port : handle_t;
    restart : boolean;
    count : 0..FETCH_CYCLES;
    place : 0..PORT_KEYS;
  end;

var
  even : boolean;

  -- tables
  valid : array [handle_t] of boolean;
  entry : array [handle_t] of gen_t;
  state_mem : array [handle_t] of state_r;
  count_mem : array [handle_t] of value_t;

  -- ident and the slot pipeline
  lookup : array [0..1] of lookup_r;   -- lookup[0] is the older
  arrival : arrival_r;
  capture : capture_r;
  result : result_r;
  last_config : boolean;       -- configuration had the last shared slot
  config_slots : 0..SLOT_WAIT_MAX;
  sweep_slots : 0..SLOT_WAIT_MAX;

  -- descriptor queue
  reserved : 0..DSC_DEPTH;
  queued : 0..DSC_DEPTH;

  -- requesters
  config : config_r;
  sweep : sweep_r;
  restart : restart_r;
  restart_budget : 0..RESTART_KEYS;

  -- fetch stage
  port : array [handle_t] of port_r;
  fetch : fetch_r;
  older : handle_t;          -- due first of two due ports, undefined for a tie
  last_port : handle_t;
  resets : 0..RESETS;
  keys : 0..KEYS;
  installed : boolean;       -- the one INSTALL of a run has been requested

  -- abstract stream state after every slot so far
  stream : array [handle_t] of state_r;
  stream_count : array [handle_t] of value_t;
  key_serial : serial_t;     -- place of the next key taken

-- HELPERS
function drain_cycles() : 0..DRAIN;
begin
  return (VARIANT = 2) ? SHORT_DRAIN : DRAIN;
end;

function credit() : boolean;
begin
  return VARIANT = 3 | reserved < DSC_DEPTH;
end;

procedure config_done();
begin
  undefine config;
  config.step := IDLE;
  restart_budget := RESTART_KEYS;
end;

-- Serials are kept relative to the oldest decision in flight, so a push moves
-- every later decision one place up. Absolute serials would double the states.
procedure serials_advance();
begin
  for i : 0..1 do
    if lookup[i].busy then lookup[i].serial := lookup[i].serial - 1; end;
  end;
  if arrival.busy then arrival.serial := arrival.serial - 1; end;
  key_serial := key_serial - 1;
end;

-- SLOT UPDATE (odd cycles)
procedure slot_update();
var in_state : state_r;
var in_count : value_t;
var h : handle_t;
var write : boolean;
begin
  -- the previous result reaches the macros
  if result.busy then
    state_mem[result.handle] := result.state;
    count_mem[result.handle] := result.count;
  end;

  if !capture.busy then
    undefine result;
    result.busy := false;
    return;
  end;

  h := capture.handle;
  if VARIANT != 1 & result.busy & result.handle = h then
    in_state := result.state;
    in_count := result.count;
  else
    in_state := capture.state;
    in_count := capture.count;
  end;

  write := true;
  switch capture.kind
  case ARRIVAL:
    assert capture.serial = 0 "decision out of key order";
    serials_advance();
    assert queued < DSC_DEPTH "descriptor queue overflow";
    queued := queued + 1;
    if capture.hit then
      assert in_state.gen = capture.gen "frame updates a stream that it did not hit";
      assert in_state = stream[h] "arrival reads a stale state";
      assert in_count = stream_count[h] "arrival reads stale counters";
      in_state.value := (in_state.value + 1) % VALUES;
      in_count := (in_count + 1) % VALUES;
    else
      write := false;
    end;

  case SWEEP:
    assert in_state = stream[h] "sweep reads a stale state";
    assert in_count = stream_count[h] "sweep reads stale counters";
    in_state.value := (in_state.value + 1) % VALUES;

  case CONFIG:
    switch capture.op
    case READ_STREAM:
      assert in_state = stream[h] "READ_STREAM returns a stale state";
      assert in_count = stream_count[h] "READ_STREAM returns stale counters";
      write := false;
      config_done();
    case WRITE_STATE:
      assert in_count = stream_count[h] "WRITE_STATE writes back stale counters";
      in_state.gen := stream[h].gen;
      in_state.value := 0;
    case INSTALL:
      in_state.gen := capture.gen;
      in_state.value := 0;
      in_count := 0;
    end;
  end;

  if write then
    stream[h] := in_state;
    stream_count[h] := in_count;
    result.busy := true;
    result.handle := h;
    result.state := in_state;
    result.count := in_count;
  else
    undefine result;
    result.busy := false;
  end;
  undefine capture;
  capture.busy := false;
end;

-- SLOT START (even cycles)
procedure slot_start();
var config_req : boolean;
var sweep_req : boolean;
var pick : kind_t;
var h : handle_t;
var granted : boolean;
begin
  -- a sweep skips a handle that is not valid when its slot would start
  if sweep.busy & !valid[sweep.handle] then
    undefine sweep;
    sweep.busy := false;
    sweep_slots := 0;
  end;

  config_req := config.step = SLOT;
  sweep_req := sweep.busy;
  granted := true;
  if arrival.busy then
    pick := ARRIVAL;
  elsif config_req & (!sweep_req | !last_config) then
    pick := CONFIG;
  elsif sweep_req then
    pick := SWEEP;
  else
    granted := false;
  end;

  if config_req & !(granted & pick = CONFIG) then
    assert config_slots < SLOT_WAIT_MAX "configuration waits too long for a slot";
    config_slots := config_slots + 1;
  end;
  if sweep_req & !(granted & pick = SWEEP) then
    assert sweep_slots < SLOT_WAIT_MAX "sweep waits too long for a slot";
    sweep_slots := sweep_slots + 1;
  end;
  if !granted then return; end;

  capture.busy := true;
  capture.kind := pick;
  switch pick
  case ARRIVAL:
    h := arrival.handle;
    capture.hit := arrival.hit;
    if arrival.hit then capture.gen := arrival.gen; end;
    capture.serial := arrival.serial;
    undefine arrival;
    arrival.busy := false;
  case CONFIG:
    h := config.handle;
    capture.op := config.op;
    if config.op = INSTALL then capture.gen := config.gen; end;
    last_config := true;
    config_slots := 0;
    if config.op = INSTALL then
      config.step := TABLE_WRITE;
      config.wait := 0;
    elsif config.op = READ_STREAM then
      config.step := RESPONSE;
    else
      config_done();
    end;
  case SWEEP:
    h := sweep.handle;
    last_config := false;
    sweep_slots := 0;
    undefine sweep;
    sweep.busy := false;
  end;
  capture.handle := h;
  capture.state := state_mem[h];
  capture.count := count_mem[h];
end;

-- CLOCK
procedure cycle_begin(var step : step_t; var read_now : boolean);
begin
  -- registered requests as they stand at the start of the cycle
  step := config.step;

  -- slot pipeline
  if even then slot_start(); else slot_update(); end;

  -- ident: candidate reads, results
  read_now := false;
  for i : 0..1 do
    if lookup[i].busy then
      lookup[i].age := lookup[i].age + 1;
      if !isundefined(lookup[i].cand) & lookup[i].age = 1 + lookup[i].cand then
        lookup[i].hit := valid[lookup[i].handle];
        if lookup[i].hit then lookup[i].gen := entry[lookup[i].handle]; end;
        undefine lookup[i].cand;
      end;
      if lookup[i].age <= CANDIDATES then read_now := true; end;
    end;
  end;
  if lookup[0].busy & lookup[0].age = ARR_LATENCY then
    assert !arrival.busy "arrival overrun";
    arrival.busy := true;
    arrival.hit := lookup[0].hit;
    arrival.handle := lookup[0].handle;
    if lookup[0].hit then arrival.gen := lookup[0].gen; end;
    arrival.serial := lookup[0].serial;
    lookup[0] := lookup[1];
    undefine lookup[1];
    lookup[1].busy := false;
  end;
  assert !(lookup[1].busy & lookup[1].age = ARR_LATENCY) "lookups out of order";
end;

-- ident: take a key with a reserved queue entry
procedure take(h : handle_t; c : cand_t);
var free : 0..1;
begin
  assert !lookup[1].busy "ident overrun";
  free := lookup[0].busy ? 1 : 0;
  lookup[free].busy := true;
  lookup[free].age := 0;
  lookup[free].handle := h;
  lookup[free].cand := c;
  undefine lookup[free].hit;
  undefine lookup[free].gen;
  lookup[free].serial := key_serial;
  key_serial := key_serial + 1;
  if VARIANT != 3 then reserved := reserved + 1; end;
end;

-- A normal key waits KEY_GAP cycles after the last take and yields to a due
-- table write. The table write goes in a cycle without a candidate read.
procedure key_issue(h : handle_t; c : cand_t; step : step_t; read_now : boolean;
                    var table_write : boolean; var taken : boolean);
begin
  table_write := step = TABLE_WRITE & !read_now;
  taken := (forall i : 0..1 do !lookup[i].busy | lookup[i].age >= KEY_GAP end)
           & step != TABLE_WRITE & credit();
  if taken then take(h, c); end;
end;

-- A restart key goes as soon as ident has read the last candidate of the key
-- before, without the KEY_GAP pause, and ahead of a due table write. The write
-- yields only to a key that can be taken, with its reservation.
procedure restart_issue(step : step_t; read_now : boolean;
                        var table_write : boolean; var go : boolean);
begin
  go := restart.busy & !read_now & credit();
  if VARIANT = 4 then
    table_write := step = TABLE_WRITE & !read_now;
    go := go & !table_write;
  else
    table_write := step = TABLE_WRITE & !read_now & !go;
  end;

  if go then
    take(restart.handle, restart.cand);
    undefine restart;
    restart.busy := false;
  elsif restart.busy & credit() then
    assert restart.wait < RESTART_WAIT_MAX "restart key waits too long";
    restart.wait := restart.wait + 1;
  end;
end;

procedure cycle_end(step : step_t; table_write : boolean; ready : boolean);
begin
  if config.step != IDLE & config.op = INSTALL & !FETCH then
    assert config.cycles < INSTALL_CYCLES "INSTALL takes too long";
    config.cycles := config.cycles + 1;
  end;

  -- configuration steps
  switch step
  case FLAG_CLEAR:
    valid[config.handle] := false;
    config.step := DRAINING;
    config.drain := 0;
  case DRAINING:
    config.drain := config.drain + 1;
    if config.drain = drain_cycles() then
      if config.op = INSTALL then
        config.step := SLOT;
        undefine config.drain;
      else
        config_done();
      end;
    end;
  case TABLE_WRITE:
    if table_write then
      entry[config.handle] := config.gen;
      config.step := FLAG_SET;
      undefine config.wait;
    elsif FETCH then
      -- The write waits while a restart key that can be taken is owed. Its
      -- bound rests on the number of keys with the priority, which this
      -- run does not fix.
    else
      assert config.wait < TABLE_WAIT_MAX "table write waits too long";
      config.wait := config.wait + 1;
    end;
  case FLAG_SET:
    valid[config.handle] := true;
    config_done();
  else
  end;

  -- descriptor port
  if queued > 0 & ready then
    queued := queued - 1;
    if VARIANT != 3 then reserved := reserved - 1; end;
  end;

  even := !even;
end;

ruleset h : handle_t; c : cand_t; ready : boolean do
  rule "cycle with a key offered"
    !FETCH & !restart.busy
  ==>
  var step : step_t;
  var read_now : boolean;
  var table_write : boolean;
  var taken : boolean;
  begin
    cycle_begin(step, read_now);
    key_issue(h, c, step, read_now, table_write, taken);
    cycle_end(step, table_write, ready);
  end;

  -- A restart key comes only while a configuration request is in progress, and
  -- only with a free reservation because key_valid needs dsc_credit. It stays
  -- offered until ident takes it, and no other key is offered meanwhile.
  rule "cycle with a restart key"
    !FETCH & !restart.busy & restart_budget > 0 & credit() & config.step != IDLE
  ==>
  var step : step_t;
  var read_now : boolean;
  var table_write : boolean;
  var taken : boolean;
  begin
    restart.busy := true;
    restart.handle := h;
    restart.cand := c;
    restart.wait := 0;
    restart_budget := restart_budget - 1;
    cycle_begin(step, read_now);
    restart_issue(step, read_now, table_write, taken);
    cycle_end(step, table_write, ready);
  end;
end;

ruleset ready : boolean do
  rule "cycle" !FETCH
  ==>
  var step : step_t;
  var read_now : boolean;
  var table_write : boolean;
  var taken : boolean;
  begin
    cycle_begin(step, read_now);
    restart_issue(step, read_now, table_write, taken);
    cycle_end(step, table_write, ready);
  end;
end;

-- FETCH STAGE
function untaken(p : handle_t) : boolean;
begin
  return fetch.busy & fetch.port = p;
end;

function key_avail(p : handle_t) : boolean;
begin
  return !untaken(p) & port[p].waiting > port[p].fetch_at;
end;

function marked(p : handle_t) : boolean;
begin
  return (port[p].armed & port[p].fetch_at = port[p].mark) | port[p].pending;
end;

-- ident takes the port's oldest key and releases its slot
procedure release(p : handle_t);
begin
  port[p].waiting := port[p].waiting - 1;
  port[p].fetch_at := port[p].fetch_at - 1;
  if port[p].armed then
    assert port[p].mark > 0 "marked slot taken before its commit";
    port[p].mark := port[p].mark - 1;
  end;
  if port[p].pending then
    if port[p].marked_at = 0 then
      port[p].pending := false;
      undefine port[p].marked_at;
      for q : handle_t do
        if q != p then undefine port[q].later; end;
      end;
    else
      port[p].marked_at := port[p].marked_at - 1;
    end;
  end;
  if !isundefined(port[p].later) then
    if port[p].later > 0 then port[p].later := port[p].later - 1; end;
  end;
  undefine fetch;
  fetch.busy := false;
end;

-- The held key goes to ident. A restart key goes ahead of a table write from
-- its fetch on while the descriptor queue has credit, as restart_owed does.
procedure fetch_offer(step : step_t; read_now : boolean; var table_write : boolean);
var taken : boolean;
var p : handle_t;
begin
  taken := false;
  if fetch.busy & fetch.restart then
    restart_issue(step, read_now, table_write, taken);
    if credit() then table_write := false; end;
  elsif fetch.busy & fetch.count = 0 then
    key_issue(fetch.port, 0, step, read_now, table_write, taken);
  else
    table_write := step = TABLE_WRITE & !read_now;
  end;

  if taken then
    p := fetch.port;
    assert fetch.place = 0 "key taken out of its port's order";
    assert fetch.restart | isundefined(port[p].later) | port[p].later > 0
      "running key goes ahead of a due marked key";
    release(p);
  end;
end;

procedure fetch_start(p : handle_t; due : boolean);
begin
  if fetch.busy then
    port[fetch.port].fetch_at := 0;   -- drop, the reader rewinds
  end;
  fetch.busy := true;
  fetch.port := p;
  fetch.restart := due;
  fetch.count := FETCH_CYCLES;
  fetch.place := port[p].fetch_at;
  port[p].fetch_at := port[p].fetch_at + 1;
  last_port := p;
end;

-- Due ports go oldest first. A restart fetch drops a running key that ident
-- has not taken, and waits while a restart key is owed.
procedure fetch_stage(pick : handle_t);
var urgent : array [handle_t] of boolean;
var oldest : array [handle_t] of boolean;
var chosen : handle_t;
var started : boolean;
begin
  for p : handle_t do
    urgent[p] := key_avail(p) & port[p].eligible;
  end;
  for b : handle_t do
    oldest[b] := urgent[b];
    for a : handle_t do
      if a != b & urgent[a] & port[a].urgent_q
         & (!port[b].urgent_q | (!isundefined(older) & older = a)) then
        oldest[b] := false;
      end;
    end;
  end;

  started := false;
  if exists p : handle_t do urgent[p] end then
    if !(fetch.busy & fetch.restart) then
      chosen := pick;
      for p : handle_t do
        if !oldest[pick] & oldest[p] then chosen := p; end;
      end;
      fetch_start(chosen, true);
      started := true;
    end;
  elsif !fetch.busy & (exists p : handle_t do key_avail(p) end) then
    chosen := pick;
    for p : handle_t do
      if key_avail(p) & (!key_avail(chosen) | chosen = last_port) then chosen := p; end;
    end;
    fetch_start(chosen, false);
    started := true;
  end;

  -- key words arrive
  if fetch.busy & !started & fetch.count > 0 then
    fetch.count := fetch.count - 1;
    if fetch.count = 0 & fetch.restart then
      restart.busy := true;
      restart.handle := fetch.port;
      restart.cand := 0;
      restart.wait := 0;
    end;
  end;

  -- registered priority and age
  for b : handle_t do
    for a : handle_t do
      if a != b then
        if !(urgent[a] & urgent[b]) then
          undefine older;
        elsif urgent[b] & !port[b].urgent_q & port[a].urgent_q then
          older := a;
        elsif !port[a].urgent_q & !port[b].urgent_q then
          undefine older;
        end;
      end;
    end;
  end;
  for p : handle_t do
    port[p].urgent_q := urgent[p];
    port[p].eligible := marked(p) & !untaken(p) & (VARIANT != 5 | port[p].up);
  end;
end;

ruleset pick : handle_t; ready : boolean do
  rule "cycle with ports"
    FETCH
  ==>
  var step : step_t;
  var read_now : boolean;
  var table_write : boolean;
  begin
    cycle_begin(step, read_now);
    fetch_offer(step, read_now, table_write);
    cycle_end(step, table_write, ready);
    fetch_stage(pick);
  end;
end;

-- PORTS
ruleset p : handle_t do
  rule "key committed"
    FETCH & port[p].up & port[p].waiting < PORT_KEYS & keys < KEYS
  ==>
  begin
    keys := keys + 1;
    if port[p].armed & port[p].mark = port[p].waiting then
      port[p].armed := false;
      port[p].pending := true;
      port[p].marked_at := port[p].mark;
      undefine port[p].mark;
      for q : handle_t do
        if q != p & isundefined(port[q].later) then port[q].later := port[q].waiting; end;
      end;
    end;
    port[p].waiting := port[p].waiting + 1;
  end;

  rule "port reset"
    FETCH & port[p].up & resets < RESETS
  ==>
  begin
    port[p].up := false;
    port[p].armed := true;
    port[p].mark := port[p].waiting;
    resets := resets + 1;
  end;

  rule "port reset released"
    FETCH & !port[p].up
  ==>
  begin
    port[p].up := true;
  end;
end;

-- REQUESTERS
ruleset op : op_t; h : handle_t do
  rule "configuration request"
    config.step = IDLE & (!FETCH | (op = INSTALL & !installed))
  ==>
  begin
    if FETCH then installed := true; end;
    config.op := op;
    config.handle := h;
    if op = INSTALL then config.cycles := 0; end;

    -- a restart key still offered from the last request counts here
    if !FETCH then restart_budget := RESTART_KEYS - (restart.busy ? 1 : 0); end;

    if op = INSTALL | op = REMOVE then
      config.step := FLAG_CLEAR;
      if op = INSTALL then config.gen := (entry[h] + 1) % GENS; end;
    else
      config.step := SLOT;
    end;
    config_slots := 0;
  end;
end;

ruleset h : handle_t do
  rule "sweep request"
    !FETCH & !sweep.busy & valid[h]
  ==>
  begin
    sweep.busy := true;
    sweep.handle := h;
    sweep_slots := 0;
  end;
end;

startstate
begin
  even := true;
  for h : handle_t do
    valid[h] := true;
    entry[h] := 0;
    state_mem[h].gen := 0;
    state_mem[h].value := 0;
    count_mem[h] := 0;
    stream[h] := state_mem[h];
    stream_count[h] := 0;
  end;
  for i : 0..1 do
    undefine lookup[i];
    lookup[i].busy := false;
  end;
  undefine arrival;
  arrival.busy := false;
  undefine capture;
  capture.busy := false;
  undefine result;
  result.busy := false;
  last_config := false;
  config_slots := 0;
  sweep_slots := 0;
  reserved := 0;
  queued := 0;
  undefine config;
  config.step := IDLE;
  undefine sweep;
  sweep.busy := false;
  undefine restart;
  restart.busy := false;
  restart_budget := RESTART_KEYS;
  key_serial := 0;

  -- The ports start running. The restart keys of a core reset are those of a
  -- port reset with an empty buffer.
  undefine port;
  undefine fetch;
  fetch.busy := false;
  undefine older;
  undefine last_port;
  resets := 0;
  keys := 0;
  installed := false;
  if FETCH then
    for p : handle_t do
      port[p].up := true;
      port[p].waiting := 0;
      port[p].fetch_at := 0;
      port[p].armed := false;
      port[p].pending := false;
      port[p].eligible := false;
      port[p].urgent_q := false;
      last_port := p;
    end;
  end;
end;

-- PROPERTIES
invariant "every queued or pending decision holds a reservation"
  VARIANT = 3 |
  queued + (arrival.busy ? 1 : 0) + (capture.busy & capture.kind = ARRIVAL ? 1 : 0)
    + (lookup[0].busy ? 1 : 0) + (lookup[1].busy ? 1 : 0) = reserved;

invariant "a valid entry hits the state of its own install"
  forall h : handle_t do
    valid[h] -> (stream[h].gen = entry[h])
  end;

invariant "a marked key is in its port's buffer"
  FETCH ->
  forall p : handle_t do
    (port[p].pending -> port[p].marked_at < port[p].waiting)
    & (port[p].armed -> port[p].mark <= port[p].waiting)
    & port[p].fetch_at <= port[p].waiting
  end;

invariant "a restart key comes from a restart fetch"
  FETCH & restart.busy -> fetch.busy & fetch.restart & fetch.port = restart.handle;
