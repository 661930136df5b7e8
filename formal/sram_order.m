-- one SRAM controller, its client ports and queues, and its device, one rule per sys cycle
-- time is pin time: the forwarded SRAM clock is inverted, so the device samples in mid-cycle

const
  NWORD: 1;
  NLANE: 2;
  RING: 2;
  NIDX: 8;
  MAXWAIT: 2;
  CREDITS: 1;
  WRITE_CREDITS: 1;
  RESETS: true;

  -- stalls and checks of the design; a false value gives a known counterexample
  TURNAROUND: true;
  RAW_STALL: true;
  LOST_AT_RETURN: true;
  CREDIT_GNT: true;
  OWN_ISSUE: true;
  PACER: true;
  TRACK_IN_QUEUE: true;
  RING_HEAD: true;

type
  word_t: 0..NWORD-1;
  lane_t: 0..NLANE-1;
  bit_t: 0..1;
  client_t: 0..2;
  choice_t: 0..3;
  idx_t: 0..NIDX-1;
  dist_t: 0..RING;
  wait_t: 0..MAXWAIT+1;
  slot_t: 0..CREDITS-1;
  count_t: 0..CREDITS;
  level_t: 0..16;
  data_t: array [lane_t] of bit_t;
  mask_t: array [lane_t] of boolean;

  -- a request from its acceptance to its return
  op_t: record
    valid: boolean;
    client: client_t;
    sample: idx_t;
    track: boolean;
    old: boolean;
    dist: dist_t;
    expect: data_t;
    hazard: boolean;
    data: data_t;
  end;

  port_t: record
    gnt: boolean;
    credits: count_t;
    refund: boolean;
    sent: op_t;
  end;

  queue_t: record
    arrived: op_t;
    entry: array [slot_t] of op_t;
    count: count_t;
    popped: boolean;
    arrived_track: boolean;
  end;

  sram_op_t: record
    valid: boolean;
    we: boolean;
    addr: word_t;
    be: mask_t;
    data: data_t;
    hazard: boolean;
  end;

  stage_t: record
    valid: boolean;
    data: data_t;
  end;

var
  -- device
  mem: array [word_t] of data_t;
  sram_a: sram_op_t;
  sram_b: sram_op_t;

  -- ports next to the clients, queues next to the pads
  port: array [client_t] of port_t;
  queue: array [client_t] of queue_t;

  -- issue decision and pacer
  issue: choice_t;
  wrote_before: boolean;
  pace_level: level_t;

  -- command, data and return stages
  p1: op_t;
  io: op_t;
  d1: stage_t;
  dq: stage_t;
  track_a: op_t;
  track_b: op_t;
  rin: op_t;

  -- loader and cutout reader requests
  load_req: boolean;
  fetch_req: op_t;

  -- ring writer
  write_waiting: boolean;
  write_sample: idx_t;
  closing: boolean;
  close_sample: idx_t;
  next_sample: idx_t;
  ring_head: idx_t;
  ring_written: idx_t;
  ring_any: boolean;
  valid_span: dist_t;

  -- checks
  stalled: wait_t;
  reference: array [word_t] of data_t;

function lap(i: idx_t): bit_t;
begin
  return (i / RING) % 2;
end;

function op_addr(op: op_t): word_t;
begin
  if op.client = 1 then return 0; end;
  return (op.sample / NLANE) % NWORD;
end;

function sat_add(d: dist_t; step: idx_t): dist_t;
begin
  if d + step >= RING then return RING; else return d + step; end;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_sram(var op: sram_op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- a fetch flagged lost or invalid keeps only its word
procedure settle(var op: op_t);
begin
  if op.dist = RING then
    op.sample := (op.sample / NLANE) % NWORD * NLANE;
  end;
end;

procedure age_op(var op: op_t; step: idx_t);
begin
  if op.valid & op.client = 2 then
    op.dist := sat_add(op.dist, step);
    settle(op);
  end;
end;

procedure mark_old(var op: op_t);
begin
  if op.valid & op.client != 0 then
    op.old := true;
  end;
end;

procedure untrack(var op: op_t);
begin
  if op.valid & op.client != 0 then
    op.track := false;
  end;
end;

-- the pointer of the lost check has moved: every open cutout fetch is that much older
-- with the check made at the request, the distance is frozen there
procedure lost_pointer_moves(step: idx_t);
begin
  if LOST_AT_RETURN then
    age_op(fetch_req, step);
    for c: client_t do
      age_op(port[c].sent, step);
      age_op(queue[c].arrived, step);
      for s: slot_t do age_op(queue[c].entry[s], step); end;
    end;
    age_op(p1, step);
    age_op(io, step);
    age_op(track_a, step);
    age_op(track_b, step);
    age_op(rin, step);
  end;
end;

procedure deliver(op: op_t);
begin
  assert !op.old "read returned across a reset";
  assert !op.hazard "read sampled at the data edge of a write to the same word";
  if op.client = 1 then
    assert op.data = op.expect "read data differs from the issue order";
  end;
  if op.client = 2 then
    if op.dist < RING then
      assert op.data[0] = lap(op.sample) & op.data[1] = lap((op.sample + 1) % NIDX)
        "unmarked cutout sample from an earlier or later lap";
    end;
  end;
end;

procedure commit();
var step: idx_t;
begin
  if ring_any then
    step := (close_sample + NIDX - ring_written) % NIDX;
    if !RING_HEAD then lost_pointer_moves(step); end;
    valid_span := sat_add(valid_span, step);
  else
    valid_span := 0;
  end;
  ring_written := close_sample;
  ring_any := true;
  closing := false;
  undefine close_sample;
end;

procedure cycle(rst: boolean; offer: 0..1; want1: 0..1; want2: 0..1; close: 0..1);
var
  sram_next: sram_op_t;
  head_next: array [client_t] of boolean;
  take: array [client_t] of boolean;
  chosen: op_t;
  issue_next: choice_t;
  wrote_now: boolean;
  read_now: boolean;
  read_open: boolean;
  credits_next: 0..CREDITS+1;
  count_next: 0..CREDITS+1;
  a: idx_t;
  step: idx_t;
begin
  -- bus ownership in both halves of the cycle
  assert !(dq.valid & sram_b.valid & !sram_b.we) "bus contention, first half";
  assert !(dq.valid & ((sram_a.valid & !sram_a.we) | (sram_b.valid & !sram_b.we)))
    "bus contention, second half";

  -- device edge in mid-cycle: command sampled, write data of the command two edges back
  clear_sram(sram_next);
  if io.valid then
    sram_next.valid := true;
    sram_next.we := io.client = 0;
    sram_next.addr := op_addr(io);
    sram_next.hazard := false;
    if io.client = 0 then
      for l: lane_t do
        sram_next.be[l] := l = io.sample % NLANE;
        sram_next.data[l] := lap(io.sample);
      end;
    else
      for l: lane_t do sram_next.be[l] := true; end;
      sram_next.data := mem[sram_next.addr];
      if sram_b.valid & sram_b.we & sram_b.addr = sram_next.addr then
        sram_next.hazard := true;
      end;
    end;
  end;
  if sram_b.valid & sram_b.we then
    assert dq.valid "write data edge with the bus not driven";
    for l: lane_t do
      if sram_b.be[l] then mem[sram_b.addr][l] := dq.data[l]; end;
    end;
  else
    assert !dq.valid "write data driven with no write at the device";
  end;

  -- read return: the capture edge sees the word of the command two device edges back
  if rin.valid then
    deliver(rin);
  end;
  clear_op(rin);
  if track_b.valid then
    assert sram_b.valid & !sram_b.we "read tracking out of step with the device";
    rin := track_b;
    rin.data := sram_b.data;
    rin.hazard := sram_b.hazard;
  end;
  track_b := track_a;
  clear_op(track_a);
  if io.valid & io.client != 0 & io.track & !rst then
    track_a := io;
  end;
  sram_b := sram_a;
  sram_a := sram_next;

  -- write data stages
  dq := d1;
  clear_stage(d1);
  if io.valid & io.client = 0 then
    d1.valid := true;
    d1.data := sram_next.data;
  end;

  -- command register in the pads, and the reference contents in issue order
  io := p1;
  if io.valid then
    if io.client = 0 then
      for l: lane_t do
        if l = io.sample % NLANE then reference[op_addr(io)][l] := lap(io.sample); end;
      end;
    elsif io.client = 1 then
      io.expect := reference[0];
    end;
    if rst then untrack(io); end;
  end;

  -- the queue chosen in the cycle before issues its head
  clear_op(chosen);
  if issue < 3 then
    assert queue[issue].count > 0 "issue from an empty queue";
    chosen := queue[issue].entry[0];
    if chosen.client != 0 then
      if !TRACK_IN_QUEUE then chosen.track := true; end;
      if rst then chosen.track := false; end;
    end;
  end;
  p1 := chosen;

  -- decision for the next cycle from registers and the present issue
  wrote_now := issue = 0;
  read_now := issue = 1 | issue = 2;
  for c: client_t do
    head_next[c] := queue[c].arrived.valid | queue[c].count >= 2
                    | (queue[c].count >= 1 & (!OWN_ISSUE | issue != c));
  end;
  read_open := (!TURNAROUND | !wrote_now) & (!RAW_STALL | !wrote_before)
               & (!PACER | !read_now | pace_level >= 13);
  if head_next[0] then
    issue_next := 0;
  elsif head_next[1] then
    if read_open then issue_next := 1; else issue_next := 3; end;
  elsif head_next[2] & read_open then
    issue_next := 2;
  else
    issue_next := 3;
  end;

  -- pacer
  if read_now then
    assert pace_level >= 10 "read issued below the pacer's reserve";
  end;
  if read_now then
    if pace_level >= 3 then pace_level := pace_level - 3; else pace_level := 0; end;
  elsif pace_level > 9 then
    pace_level := 16;
  else
    pace_level := pace_level + 7;
  end;
  wrote_before := wrote_now;

  -- a queued head with nothing issued
  if issue = 3 & (queue[0].count > 0 | queue[1].count > 0 | queue[2].count > 0) then
    stalled := stalled + 1;
    assert stalled <= MAXWAIT "a request waits too long";
  else
    stalled := 0;
  end;

  -- client requests against the registered grants
  take[0] := write_waiting & port[0].gnt;
  take[1] := load_req & port[1].gnt;
  take[2] := fetch_req.valid & port[2].gnt;
  for c: client_t do
    assert !(take[c] & rst) "request accepted in reset";
  end;

  -- queues: pop, receive register into the entries, port request register into the receive
  -- register
  for c: client_t do
    count_next := queue[c].count;
    if issue = c then
      for s: slot_t do
        if s < CREDITS - 1 then queue[c].entry[s] := queue[c].entry[s + 1]; end;
      end;
      clear_op(queue[c].entry[CREDITS - 1]);
      count_next := count_next - 1;
    end;
    if queue[c].arrived.valid then
      assert count_next < CREDITS & (c != 0 | count_next < WRITE_CREDITS) "queue overflow";
      queue[c].entry[count_next] := queue[c].arrived;
      if c != 0 then
        queue[c].entry[count_next].track := queue[c].arrived_track;
      end;
      count_next := count_next + 1;
    end;
    queue[c].count := count_next;
    if rst then
      for s: slot_t do untrack(queue[c].entry[s]); end;
    end;
    queue[c].arrived := port[c].sent;
    undefine queue[c].arrived.track;
    queue[c].arrived_track := !rst;
  end;

  -- ports: refund two cycles after the pop, gnt from the credits of the next cycle
  for c: client_t do
    credits_next := port[c].credits;
    if port[c].refund then credits_next := credits_next + 1; end;
    if take[c] then
      if credits_next > 0 then
        credits_next := credits_next - 1;
      else
        assert !CREDIT_GNT "request accepted with no credit";
      end;
    end;
    assert credits_next <= CREDITS & (c != 0 | credits_next <= WRITE_CREDITS)
      "more credits than queue entries";
    port[c].credits := credits_next;
    port[c].refund := queue[c].popped;
    port[c].gnt := !rst & (!CREDIT_GNT | credits_next != 0);
    clear_op(port[c].sent);
  end;
  for c: client_t do
    queue[c].popped := issue = c;
  end;
  issue := issue_next;

  -- accepted requests into the request registers
  if take[0] then
    port[0].sent.valid := true;
    port[0].sent.client := 0;
    port[0].sent.sample := write_sample;
    if closing then commit(); end;
    closing := true;
    close_sample := write_sample;
    if close = 1 then commit(); end;
    write_waiting := false;
    undefine write_sample;
  end;
  if take[1] then
    port[1].sent.valid := true;
    port[1].sent.client := 1;
    port[1].sent.old := false;
    load_req := false;
  end;
  if take[2] then
    port[2].sent := fetch_req;
    port[2].sent.old := false;
    clear_op(fetch_req);
  end;

  -- the ring writer takes the next sample when its holding register is free or granted;
  -- the write pointer moves at once
  if !rst & offer = 1 & !write_waiting then
    if isundefined(ring_head) then
      ring_head := next_sample;
    else
      step := (next_sample + NIDX - ring_head) % NIDX;
      if RING_HEAD then lost_pointer_moves(step); end;
      ring_head := next_sample;
    end;
    write_waiting := true;
    write_sample := next_sample;
    next_sample := (next_sample + 1) % NIDX;
  end;

  -- new reads for the next cycle
  if !rst & !load_req & want1 = 1 then
    load_req := true;
  end;
  if !rst & !fetch_req.valid & want2 = 1 & ring_any then
    a := (ring_written + NIDX - 1) / NLANE * NLANE % NIDX;
    fetch_req.valid := true;
    fetch_req.client := 2;
    fetch_req.sample := a;
    if (ring_written + NIDX - a) % NIDX > valid_span then
      fetch_req.dist := RING;
    elsif RING_HEAD then
      fetch_req.dist := sat_add(0, (ring_head + NIDX - a) % NIDX);
    else
      fetch_req.dist := sat_add(0, (ring_written + NIDX - a) % NIDX);
    end;
    settle(fetch_req);
  end;
end;

ruleset offer: 0..1; want1: 0..1; want2: 0..1; close: 0..1 do
  rule "cycle" true
  ==>
  begin
    cycle(false, offer, want1, want2, close);
  end;
end;

-- A cycle with the local reset copies asserted. Ports, clients, the writer and every
-- tracking register clear at once. Accepted requests stay in the ports and queues, and
-- the queues keep issuing.
ruleset missed: 0..1 do
  rule "reset" RESETS
  ==>
  begin
    for c: client_t do
      port[c].gnt := false;
      mark_old(port[c].sent);
      mark_old(queue[c].arrived);
      queue[c].arrived_track := false;
      for s: slot_t do
        mark_old(queue[c].entry[s]);
        untrack(queue[c].entry[s]);
      end;
    end;
    mark_old(p1);
    untrack(p1);
    mark_old(io);
    untrack(io);
    clear_op(track_a);
    clear_op(track_b);
    clear_op(rin);
    load_req := false;
    clear_op(fetch_req);
    write_waiting := false;
    undefine write_sample;
    closing := false;
    undefine close_sample;
    undefine ring_head;
    undefine ring_written;
    ring_any := false;
    valid_span := 0;
    next_sample := (next_sample + missed) % NIDX;
    cycle(true, 0, 0, 0, 0);
  end;
end;

startstate "power-up"
begin
  for w: word_t do
    for l: lane_t do mem[w][l] := 0; end;
  end;
  reference := mem;
  clear_sram(sram_a);
  clear_sram(sram_b);
  for c: client_t do
    port[c].gnt := true;
    if c = 0 then port[c].credits := WRITE_CREDITS; else port[c].credits := CREDITS; end;
    port[c].refund := false;
    clear_op(port[c].sent);
    clear_op(queue[c].arrived);
    for s: slot_t do clear_op(queue[c].entry[s]); end;
    queue[c].count := 0;
    queue[c].popped := false;
    queue[c].arrived_track := true;
  end;
  issue := 3;
  wrote_before := false;
  pace_level := 16;
  clear_op(p1);
  clear_op(io);
  clear_stage(d1);
  clear_stage(dq);
  clear_op(track_a);
  clear_op(track_b);
  clear_op(rin);
  load_req := false;
  clear_op(fetch_req);
  write_waiting := false;
  undefine write_sample;
  closing := false;
  undefine close_sample;
  next_sample := 0;
  undefine ring_head;
  undefine ring_written;
  ring_any := false;
  valid_span := 0;
  stalled := 0;
end;

-- the device holds what was issued once every write in flight has its data
invariant "device contents follow the issue order"
  (!p1.valid | p1.client != 0) & (!io.valid | io.client != 0) & !d1.valid & !dq.valid
  & (!sram_a.valid | !sram_a.we) & (!sram_b.valid | !sram_b.we)
  -> mem = reference;
