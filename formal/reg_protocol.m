const
  SLOTS: 3;
  SLOT_SETS: 8;
  MAX_LOSS: 1;
  MAX_DUP: 1;
  MAX_ISSUE: 10;
  MAX_OPEN: 2;

  -- design choices, each turned off in turn by make model to show its counterexample
  OLD_SESSION_DEAD: true;
  STORED_REPLY: true;
  HOST_CHECKS_EPOCH: true;

type
  slot_t: 1..SLOTS;
  slot_set_t: 0..SLOT_SETS-1;
  host_t: 1..2;
  life_t: 0..1;
  op_t: 1..2;
  seq_t: 1..2;
  epoch_t: 0..1;
  issue_t: 1..MAX_ISSUE;
  attempt_t: 1..MAX_OPEN;

  session_t: record
    epoch: epoch_t;
    number: issue_t;
  end;

  kind_t: enum { OPEN, OPENED, REQUEST, REPLY };
  status_t: enum { OK, STALE, BAD_SESSION };

  msg_t: record
    kind: kind_t;
    host: host_t;
    life: life_t;
    attempt: attempt_t;
    session: session_t;
    seq: seq_t;
    op: op_t;
    status: status_t;
    epoch: epoch_t;
  end;

  phase_t: enum { OPENING, RUNNING, DONE, GAVE_UP };

  host_state_t: record
    phase: phase_t;
    life: life_t;
    attempt: attempt_t;
    session: session_t;
    epoch: epoch_t;
    seq: seq_t;
    op: op_t;
  end;

var
  net: array [slot_t] of msg_t;
  losses: 0..MAX_LOSS;
  dups: 0..MAX_DUP;

  host: array [host_t] of host_state_t;

  -- device
  epoch: epoch_t;
  issued_count: 0..MAX_ISSUE;
  issued: session_t;
  current: session_t;
  last_seq: seq_t;
  stored: msg_t;
  last_open: msg_t;
  reset_pending: boolean;

  -- ghost state for the checks
  executed_in: array [host_t] of array [life_t] of array [op_t] of session_t;
  reset_reply_sent: boolean;

-- host 1 runs ops 1 and 2 in its first life, op 2 being a self-reset, and op 1 after a restart.
-- host 2 runs op 1 once.
function last_op(h: host_t; l: life_t): op_t;
begin
  if h = 1 & l = 0 then return 2; else return 1; endif;
end;

function is_reset(h: host_t; l: life_t; o: op_t): boolean;
begin
  return h = 1 & l = 0 & o = 2;
end;

function slot_in(set: slot_set_t; i: slot_t): boolean;
var rest: slot_set_t;
begin
  rest := set;
  for j: slot_t do
    if j < i then rest := rest / 2; endif;
  endfor;
  return rest % 2 = 1;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: slot_t do
    if isundefined(net[i].kind) then n := n + 1; endif;
  endfor;
  return n;
end;

-- the host times out only when neither its message nor the answer is still in the network
function in_flight(h: host_t): boolean;
begin
  for i: slot_t do
    if !isundefined(net[i].kind) & net[i].host = h & net[i].life = host[h].life then
      if host[h].phase = OPENING & (net[i].kind = OPEN | net[i].kind = OPENED)
         & net[i].attempt = host[h].attempt then
        return true;
      endif;
      if host[h].phase = RUNNING & (net[i].kind = REQUEST | net[i].kind = REPLY)
         & net[i].session = host[h].session & net[i].seq = host[h].seq then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- a send into a full network is a loss that the host recovers from by retrying
procedure send(m: msg_t);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & isundefined(net[i].kind) then
      net[i] := m;
      placed := true;
    endif;
  endfor;
end;

procedure send_open(h: host_t);
var m: msg_t;
begin
  undefine m;
  m.kind := OPEN;
  m.host := h;
  m.life := host[h].life;
  m.attempt := host[h].attempt;
  send(m);
end;

procedure send_request(h: host_t);
var m: msg_t;
begin
  undefine m;
  m.kind := REQUEST;
  m.host := h;
  m.life := host[h].life;
  m.session := host[h].session;
  m.seq := host[h].seq;
  m.op := host[h].op;
  send(m);
end;

procedure reply(r: msg_t; s: status_t);
var m: msg_t;
begin
  m := r;
  m.kind := REPLY;
  m.status := s;
  m.epoch := epoch;
  undefine m.attempt;
  send(m);
end;

procedure reopen(h: host_t);
begin
  undefine host[h].session;
  undefine host[h].epoch;
  undefine host[h].seq;
  if host[h].attempt = MAX_OPEN then
    host[h].phase := GAVE_UP;
    undefine host[h].attempt;
    undefine host[h].op;
  else
    host[h].phase := OPENING;
    host[h].attempt := host[h].attempt + 1;
    send_open(h);
  endif;
end;

procedure finish(h: host_t);
begin
  host[h].phase := DONE;
  undefine host[h].attempt;
  undefine host[h].session;
  undefine host[h].epoch;
  undefine host[h].seq;
  undefine host[h].op;
end;

procedure begin_life(h: host_t; l: life_t);
begin
  undefine host[h];
  host[h].phase := OPENING;
  host[h].life := l;
  host[h].attempt := 1;
  host[h].op := 1;
  send_open(h);
end;

procedure execute(r: msg_t);
var m: msg_t;
begin
  assert r.session = issued "request of an old session executed";
  if !isundefined(executed_in[r.host][r.life][r.op].epoch) then
    if executed_in[r.host][r.life][r.op] = r.session then
      error "request executed twice";
    endif;
    if is_reset(r.host, r.life, r.op) then
      error "self-reset executed twice";
    endif;
  endif;
  executed_in[r.host][r.life][r.op] := r.session;

  current := r.session;
  last_seq := r.seq;
  m := r;
  m.kind := REPLY;
  m.status := OK;
  m.epoch := epoch;
  stored := m;
  send(m);

  if is_reset(r.host, r.life, r.op) then
    reset_pending := true;
    reset_reply_sent := true;
  endif;
end;

procedure device_receive(r: msg_t);
var m: msg_t;
begin
  m := r;
  switch m.kind
  case OPEN:
    -- a repeated open gets the number already issued to it
    if !isundefined(last_open.kind) & m.host = last_open.host & m.life = last_open.life
       & m.attempt = last_open.attempt then
      m.kind := OPENED;
      m.session := issued;
      m.epoch := epoch;
      send(m);
      return;
    endif;
    if issued_count = MAX_ISSUE then
      error "session numbers exhausted (model bound)";
    endif;
    issued_count := issued_count + 1;
    issued.epoch := epoch;
    issued.number := issued_count;
    last_open := m;
    m.kind := OPENED;
    m.session := issued;
    m.epoch := epoch;
    send(m);

  case REQUEST:
    if !isundefined(issued.epoch) & m.session = issued then
      if isundefined(current.epoch) then
        execute(m);
      elsif current != issued then
        execute(m);
      elsif m.seq = last_seq then
        if STORED_REPLY then
          send(stored);
        else
          execute(m);
        endif;
      elsif m.seq > last_seq then
        execute(m);
      else
        reply(m, STALE);
      endif;
    elsif !isundefined(current.epoch) & m.session = current & m.seq = last_seq then
      send(stored);
    elsif !OLD_SESSION_DEAD & !isundefined(current.epoch) & m.session = current & m.seq > last_seq then
      execute(m);
    else
      reply(m, BAD_SESSION);
    endif;

  else
    error "device received a reply";
  endswitch;
end;

procedure host_receive(m: msg_t);
var h: host_t;
begin
  h := m.host;
  switch m.kind
  case OPENED:
    if host[h].phase = OPENING & m.life = host[h].life & m.attempt = host[h].attempt then
      host[h].phase := RUNNING;
      host[h].session := m.session;
      host[h].epoch := m.epoch;
      host[h].seq := 1;
      send_request(h);
    elsif m.life != host[h].life | host[h].phase != OPENING | m.attempt < host[h].attempt then
      -- late answer to an open of an earlier life or an earlier attempt
    else
      error "host received an open answer it never asked for";
    endif;

  case REPLY:
    if host[h].phase = RUNNING & m.life = host[h].life & m.session = host[h].session
       & m.seq = host[h].seq & m.op = host[h].op then
      switch m.status
      case OK:
        if host[h].op = last_op(h, host[h].life) then
          finish(h);
        else
          host[h].op := host[h].op + 1;
          host[h].seq := host[h].seq + 1;
          send_request(h);
        endif;
      case STALE:
        error "outstanding request answered as stale";
      case BAD_SESSION:
        if HOST_CHECKS_EPOCH & is_reset(h, host[h].life, host[h].op) & m.epoch != host[h].epoch then
          finish(h);
        else
          reopen(h);
        endif;
      endswitch;
    elsif m.life != host[h].life | host[h].phase != RUNNING then
    elsif m.session != host[h].session | m.seq != host[h].seq then
      -- duplicate or delayed answer to an earlier request
    else
      error "host received a reply it cannot place";
    endif;

  else
    error "host received a request";
  endswitch;
end;

startstate
  undefine net;
  losses := 0;
  dups := 0;
  undefine host;
  epoch := 0;
  issued_count := 0;
  undefine issued;
  undefine current;
  undefine last_seq;
  undefine stored;
  undefine last_open;
  reset_pending := false;
  undefine executed_in;
  reset_reply_sent := false;
  begin_life(1, 0);
  begin_life(2, 0);
endstartstate;

-- network
ruleset i: slot_t do
  rule "deliver to device"
    !isundefined(net[i].kind) & (net[i].kind = OPEN | net[i].kind = REQUEST) & !reset_pending
  ==>
  var m: msg_t;
  begin
    m := net[i];
    undefine net[i];
    device_receive(m);
  endrule;

  rule "deliver to host"
    !isundefined(net[i].kind) & (net[i].kind = OPENED | net[i].kind = REPLY)
  ==>
  var m: msg_t;
  begin
    m := net[i];
    undefine net[i];
    host_receive(m);
  endrule;

  rule "lose"
    !isundefined(net[i].kind) & losses < MAX_LOSS
  ==>
  begin
    undefine net[i];
    losses := losses + 1;
  endrule;

  rule "duplicate"
    !isundefined(net[i].kind) & dups < MAX_DUP & free_slots() > 0
  ==>
  begin
    send(net[i]);
    dups := dups + 1;
  endrule;
endruleset;

-- device. The frame held behind the request and any frame that arrives during the reset
-- are lost with the reset, apart from the network's own loss.
ruleset lost: slot_set_t do
rule "self-reset after its reply"
  reset_pending
==>
begin
  for i: slot_t do
    if slot_in(lost, i) & !isundefined(net[i].kind)
       & (net[i].kind = OPEN | net[i].kind = REQUEST) then
      undefine net[i];
    endif;
  endfor;
  assert reset_reply_sent "self-reset without its reply";
  assert epoch < 1 "epoch bound";
  epoch := epoch + 1;
  issued_count := 0;
  undefine issued;
  undefine current;
  undefine last_seq;
  undefine stored;
  undefine last_open;
  reset_pending := false;
endrule;
endruleset;

-- hosts
ruleset h: host_t do
  rule "retry open"
    host[h].phase = OPENING & !in_flight(h) & free_slots() > 0
  ==>
  begin
    send_open(h);
  endrule;

  rule "retry request"
    host[h].phase = RUNNING & !in_flight(h) & free_slots() > 0
  ==>
  begin
    send_request(h);
  endrule;
endruleset;

rule "host 1 restarts"
  host[1].life = 0 & host[1].phase != DONE & host[1].phase != GAVE_UP
==>
begin
  begin_life(1, 1);
endrule;

rule "all finished"
  forall h: host_t do host[h].phase = DONE | host[h].phase = GAVE_UP endforall
==>
begin
  undefine net;
endrule;

invariant "one current session per device"
  isundefined(current.epoch) | current.epoch = epoch;

liveness "every host finishes"
  forall h: host_t do host[h].phase = DONE | host[h].phase = GAVE_UP endforall;
