-- Table update messages

const
  BANKS: 2;
  ADDRS: 2;
  LANES: 2;
  VALUES: 2;
  DEPTH: 2;
  IDENTITY: 0;
  HOST_DATA: 1;

type
  Bank: scalarset(BANKS);
  Addr: 0..ADDRS-1;
  Lane: 0..LANES-1;
  Value: 0..VALUES-1;
  Count: 0..ADDRS;

  Kind: enum { Sample, HostRead, HostWrite, SweepWord, Broadcast, ReadData, WriteDone };

  -- Fields that a kind does not use stay undefined
  Message: record
    kind: Kind;
    origin: Kind;
    lane: Lane;
    bank: Bank;
    addr: array [Bank] of Addr;
    enable: array [Bank] of boolean;
    data: array [Bank] of Value;
  end;

  Table: array [Bank] of array [Addr] of Value;

  Pipe: record
    count: 0..DEPTH;
    op: array [0..DEPTH-1] of Message;
  end;

  HostState: enum { Idle, Reading, Writing };

var
  -- Training partition
  master: Table;
  acc: Message;
  flight: Pipe;
  sweep_next: Count;
  tables_ready: boolean;
  resweep: boolean;

  -- Register bus
  host: HostState;
  host_request: Message;
  host_reply: Message;

  -- Broadcast and lanes
  upd: Message;
  replica: array [Lane] of Table;

  -- Reference: every issued write applied in issue order
  expected: Table;
  swept: Count;

-- Helpers

function empty(m: Message): boolean;
begin
  return isundefined(m.kind);
end;

function lms(old: Value; lane: Lane): Value;
begin
  return (old * lane + 1) % VALUES;
end;

function touches(m: Message; b: Bank): boolean;
begin
  switch m.kind
  case HostRead, HostWrite:
    return m.bank = b;
  else
    return true;
  endswitch;
end;

function same_entry(m: Message; op: Message): boolean;
begin
  for b: Bank do
    if op.enable[b] & touches(m, b) then
      if m.addr[b] = op.addr[b] then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_flight(m: Message): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < flight.count then
      if same_entry(m, flight.op[i]) then
        return true;
      end;
    end;
  end;
  return false;
end;

function same_value(a: Value; b: Value): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

procedure push(m: Message);
begin
  flight.op[flight.count] := m;
  flight.count := flight.count + 1;
end;

procedure pop();
begin
  for i: 0..DEPTH-2 do
    flight.op[i] := flight.op[i + 1];
  end;
  undefine flight.op[DEPTH - 1];
  flight.count := flight.count - 1;
end;

procedure reply(m: Message);
begin
  if !empty(host_reply) then
    error "second reply to the host";
  end;
  host_reply := m;
end;

-- Reset has just ended and the sweep begins

startstate "reset"
begin
  undefine master;
  undefine acc;
  undefine flight;
  flight.count := 0;
  sweep_next := 0;
  tables_ready := false;
  resweep := false;

  host := Idle;
  undefine host_request;
  undefine host_reply;

  undefine upd;
  undefine replica;

  undefine expected;
  swept := 0;
end;

-- Host

ruleset b: Bank; a: Addr do
  rule "host sends read"
    host = Idle
  ==>
  begin
    host_request.kind := HostRead;
    host_request.bank := b;
    host_request.addr[b] := a;
    host := Reading;
  end;
end;

ruleset b: Bank; a: Addr do
  rule "host sends write"
    host = Idle
  ==>
  begin
    host_request.kind := HostWrite;
    host_request.bank := b;
    host_request.addr[b] := a;
    host_request.data[b] := HOST_DATA;
    host := Writing;
  end;
end;

rule "host takes reply"
  !empty(host_reply)
==>
begin
  switch host_reply.kind
  case ReadData:
    if host != Reading then
      error "read data without a read";
    end;
  case WriteDone:
    if host != Writing then
      error "write response without a write";
    end;
  else
    error "unexpected message at the host";
  endswitch;
  host := Idle;
  undefine host_reply;
end;

rule "host commands resweep"
  tables_ready & !resweep
==>
begin
  resweep := true;
end;

-- Accept register

rule "train takes sweep word"
  !tables_ready & sweep_next < ADDRS & empty(acc)
==>
begin
  acc.kind := SweepWord;
  for b: Bank do
    acc.addr[b] := sweep_next;
  end;
  sweep_next := sweep_next + 1;
end;

rule "train takes host request"
  tables_ready & !resweep & empty(acc) & !empty(host_request)
==>
begin
  if host_request.kind != HostRead & host_request.kind != HostWrite then
    error "unexpected message on the register bus";
  end;
  assert swept = ADDRS "host access accepted before the sweep reached every replica";
  acc := host_request;
  undefine host_request;
end;

-- Lanes never stall, so a sample that is not taken at once is dropped.
-- The sample reads address a in bank b and address other in the other bank.
ruleset l: Lane; b: Bank; a: Addr; other: Addr do
  rule "train takes sample"
    tables_ready & !resweep & empty(acc) & empty(host_request)
  ==>
  begin
    assert swept = ADDRS "sample accepted before the sweep reached every replica";
    acc.kind := Sample;
    acc.lane := l;
    for x: Bank do
      acc.addr[x] := (x = b) ? a : other;
      if isundefined(replica[l][x][acc.addr[x]]) then
        error "sample read an unswept replica entry";
      end;
    end;
  end;
end;

-- The discard term of the later revision applies to samples only
rule "train discards sample"
  !empty(acc) & acc.kind = Sample
==>
begin
  undefine acc;
end;

rule "train issues"
  !empty(acc) & !in_flight(acc) & flight.count < DEPTH
==>
var op: Message;
var answer: Message;
var old: Value;
begin
  undefine op;
  op.kind := Broadcast;
  op.origin := acc.kind;
  undefine answer;

  switch acc.kind
  case Sample:
    for b: Bank do
      old := master[b][acc.addr[b]];
      if isundefined(old) then
        error "sample read an unswept master entry";
      end;
      op.addr[b] := acc.addr[b];
      op.enable[b] := true;
      op.data[b] := lms(old, acc.lane);
      expected[b][acc.addr[b]] := lms(expected[b][acc.addr[b]], acc.lane);
    end;
    push(op);

  case HostRead:
    old := master[acc.bank][acc.addr[acc.bank]];
    assert same_value(old, expected[acc.bank][acc.addr[acc.bank]]) "host read missed an issued write";
    answer.kind := ReadData;
    answer.bank := acc.bank;
    answer.data[acc.bank] := old;
    reply(answer);

  case HostWrite:
    for b: Bank do
      op.enable[b] := b = acc.bank;
    end;
    op.addr[acc.bank] := acc.addr[acc.bank];
    op.data[acc.bank] := acc.data[acc.bank];
    expected[acc.bank][acc.addr[acc.bank]] := acc.data[acc.bank];
    push(op);
    answer.kind := WriteDone;
    reply(answer);

  case SweepWord:
    for b: Bank do
      op.addr[b] := acc.addr[b];
      op.enable[b] := true;
      op.data[b] := IDENTITY;
      expected[b][acc.addr[b]] := IDENTITY;
    end;
    push(op);

  else
    error "unexpected message in the accept register";
  endswitch;

  undefine acc;
end;

-- Master write and broadcast

rule "train writes master"
  flight.count > 0 & empty(upd)
==>
begin
  for b: Bank do
    if flight.op[0].enable[b] then
      master[b][flight.op[0].addr[b]] := flight.op[0].data[b];
    end;
  end;
  upd := flight.op[0];
  pop();
end;

-- All replicas write one word on the same edge
rule "replicas write broadcast word"
  !empty(upd)
==>
begin
  if upd.kind != Broadcast then
    error "unexpected message at the replicas";
  end;
  for l: Lane do
    for b: Bank do
      if upd.enable[b] then
        replica[l][b][upd.addr[b]] := upd.data[b];
      end;
    end;
  end;
  if upd.origin = SweepWord then
    swept := swept + 1;
  end;
  undefine upd;
end;

-- Sweep end and resweep

-- The design counts the broadcast latency. The model waits for the last word to reach the replicas instead.
rule "train raises tables ready"
  !tables_ready & sweep_next = ADDRS & empty(acc) & flight.count = 0 & empty(upd)
==>
begin
  tables_ready := true;
end;

rule "train starts resweep"
  resweep & empty(acc) & flight.count = 0
==>
begin
  resweep := false;
  tables_ready := false;
  sweep_next := 0;
  swept := 0;
end;

-- Checks

invariant "masters hold every issued write in order"
  flight.count = 0 ->
    forall b: Bank do forall a: Addr do
      same_value(master[b][a], expected[b][a])
    endforall endforall;

invariant "replicas equal masters when nothing is in flight"
  (flight.count = 0 & empty(upd)) ->
    forall l: Lane do forall b: Bank do forall a: Addr do
      same_value(replica[l][b][a], master[b][a])
    endforall endforall endforall;

invariant "tables ready only after every replica is swept"
  tables_ready -> swept = ADDRS;

liveness "every request completes"
  host = Idle & empty(acc) & flight.count = 0 & empty(upd);
