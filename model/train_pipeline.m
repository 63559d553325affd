-- Training pipeline, cycle by cycle

const
  BANKS: 2;
  ADDRS: 2;
  LANES: 2;
  VALUES: 2;
  IDENTITY: 0;
  HOST_DATA: 1;
  MAX_WAIT: 3;
  MAX_AGE: 4;
  -- A host table operation completes by the twelfth edge after its request, at worst when made as a sweep starts
  MAX_HOST_WAIT: 11;
  -- The last sweep word is loaded at step ADDRS-1 and reaches the replicas six edges later
  SWEEP_END: ADDRS + 5;

type
  Bank: 0..BANKS-1;
  Addr: 0..ADDRS-1;
  Lane: 0..LANES-1;
  Value: 0..VALUES-1;
  Step: 0..SWEEP_END;

  Kind: enum { Sample, HostRead, HostWrite, SweepWord };

  -- Accept register and the pending host operation
  Request: record
    kind: Kind;
    lane: Lane;
    bank: Bank;
    addr: array [Bank] of Addr;
    data: Value;
    wait: 0..MAX_WAIT;
  end;

  -- Pipeline stages s1 to s3
  Stage: record
    kind: Kind;
    lane: Lane;
    bank: Bank;
    enable: array [Bank] of boolean;
    addr: array [Bank] of Addr;
    data: array [Bank] of Value;
    expect: Value;
    age: 0..MAX_AGE;
  end;

  -- Broadcast word (sweep marks a sweep word for the checks)
  Word: record
    enable: array [Bank] of boolean;
    addr: array [Bank] of Addr;
    data: array [Bank] of Value;
    sweep: boolean;
  end;

  Table: array [Bank] of array [Addr] of Value;

  HostState: enum { Idle, Pending, Active, Resweeping };

var
  -- Training partition
  acc: Request;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  master: Table;
  dout: array [Bank] of Value;
  upd: array [Lane] of Word;
  count: Lane;
  group: Lane;
  sweep_step: Step;
  tables_ready: boolean;

  -- Register bus
  host: HostState;
  host_op: Request;
  host_data: Value;
  host_wait: 0..MAX_HOST_WAIT;

  -- Lanes
  window_ready: array [Lane] of boolean;
  lane_upd: array [Lane] of Word;
  replica: array [Lane] of Table;

  -- Reference: every issued write applied in issue order
  expected: Table;
  swept: 0..ADDRS;

-- Helpers

function idle(r: Request): boolean;
begin
  return isundefined(r.kind);
end;

function vacant(s: Stage): boolean;
begin
  return isundefined(s.kind);
end;

function sweeping(): boolean;
begin
  return !isundefined(sweep_step);
end;

function lms(old: Value; lane: Lane): Value;
begin
  return (old * lane + 1) % VALUES;
end;

function touches(r: Request; b: Bank): boolean;
begin
  switch r.kind
  case HostRead, HostWrite:
    return r.bank = b;
  else
    return true;
  endswitch;
end;

function reads(r: Request; b: Bank): boolean;
begin
  switch r.kind
  case Sample:
    return true;
  case HostRead:
    return r.bank = b;
  else
    return false;
  endswitch;
end;

function loads(s: Stage; b: Bank): boolean;
begin
  switch s.kind
  case Sample:
    return true;
  case HostRead:
    return s.bank = b;
  else
    return false;
  endswitch;
end;

function writes(r: Request; b: Bank): boolean;
begin
  switch r.kind
  case Sample, SweepWord:
    return true;
  case HostWrite:
    return r.bank = b;
  else
    return false;
  endswitch;
end;

function hits(r: Request; s: Stage): boolean;
begin
  if vacant(s) then
    return false;
  end;
  for b: Bank do
    if s.enable[b] & touches(r, b) then
      if r.addr[b] = s.addr[b] then
        return true;
      end;
    end;
  end;
  return false;
end;

function in_flight(r: Request): boolean;
begin
  return hits(r, s1) | hits(r, s2) | hits(r, s3);
end;

function drained(): boolean;
begin
  return idle(acc) & vacant(s1) & vacant(s2) & vacant(s3);
end;

function broadcast_idle(): boolean;
begin
  return forall l: Lane do
    isundefined(upd[l].sweep) & isundefined(lane_upd[l].sweep)
  endforall;
end;

function same_value(a: Value; b: Value): boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

-- Reset has just ended and the sweep begins

startstate "reset"
begin
  undefine acc;
  undefine s1;
  undefine s2;
  undefine s3;
  undefine master;
  undefine dout;
  undefine upd;
  count := 0;
  group := 0;
  sweep_step := 0;
  tables_ready := false;

  host := Idle;
  undefine host_op;
  undefine host_data;
  undefine host_wait;

  undefine lane_upd;
  undefine replica;
  for l: Lane do
    window_ready[l] := false;
  end;

  undefine expected;
  swept := 0;
end;

-- Host operations arrive between edges

ruleset b: Bank; a: Addr do
  rule "host requests read"
    host = Idle
  ==>
  begin
    undefine host_data;
    host_op.kind := HostRead;
    host_op.bank := b;
    host_op.addr[b] := a;
    host := Pending;
    host_wait := 0;
  end;
end;

ruleset b: Bank; a: Addr do
  rule "host requests write"
    host = Idle
  ==>
  begin
    undefine host_data;
    host_op.kind := HostWrite;
    host_op.bank := b;
    host_op.addr[b] := a;
    host_op.data := HOST_DATA;
    host := Pending;
    host_wait := 0;
  end;
end;

rule "host commands resweep"
  host = Idle & tables_ready
==>
begin
  undefine host_data;
  host := Resweeping;
end;

-- One rising edge of clk. Lane rr may offer a sample at addresses a0 and a1, and the
-- discard input of the later revision may drop a sample in acc.

ruleset offer: boolean; a0: Addr; a1: Addr; discard: boolean do
  rule "clock edge"
    (offer -> window_ready[(count + group) % LANES]) &
    (offer | (a0 = 0 & a1 = 0)) &
    (discard -> (!idle(acc) & acc.kind = Sample))
  ==>
  var
    rr: Lane;
    issue: boolean;
    next: Request;
    read: array [Bank] of Value;
    start: boolean;
    word: Word;
  begin
    -- Decide acc from the values before the edge
    rr := (count + group) % LANES;
    issue := !idle(acc) & !discard & !in_flight(acc);
    start := host = Resweeping & drained();

    undefine next;
    if idle(acc) | discard | issue then
      if sweeping() then
        if sweep_step < ADDRS then
          next.kind := SweepWord;
          for b: Bank do
            next.addr[b] := sweep_step;
          end;
        end;
      elsif host = Pending then
        assert swept = ADDRS "host access accepted before the sweep reached every replica";
        next := host_op;
        undefine host_op;
        host := Active;
      elsif offer & host != Resweeping then
        assert swept = ADDRS "sample accepted before the sweep reached every replica";
        if isundefined(replica[rr][0][a0]) | isundefined(replica[rr][1][a1]) then
          error "sample read an unswept replica entry";
        end;
        next.kind := Sample;
        next.lane := rr;
        next.addr[0] := a0;
        next.addr[1] := a1;
      end;
      if !idle(next) then
        next.wait := 0;
      end;
    else
      next := acc;
      assert acc.wait < MAX_WAIT "request waited too long in acc";
      next.wait := acc.wait + 1;
    end;

    -- Read masters at I (a write on the same edge leaves the old entry)
    undefine read;
    if issue then
      for b: Bank do
        if reads(acc, b) then
          if isundefined(master[b][acc.addr[b]]) then
            error "master read of an unswept entry";
          end;
          read[b] := master[b][acc.addr[b]];
        end;
      end;
    end;

    -- Write replicas at W+2
    for l: Lane do
      if !isundefined(lane_upd[l].sweep) then
        for b: Bank do
          if lane_upd[l].enable[b] then
            replica[l][b][lane_upd[l].addr[b]] := lane_upd[l].data[b];
          end;
        end;
      end;
    end;
    if !isundefined(lane_upd[0].sweep) then
      if lane_upd[0].sweep then
        swept := swept + 1;
      end;
    end;

    -- Register the broadcast in the lanes at W+1
    lane_upd := upd;

    -- Write masters and broadcast at W
    undefine upd;
    if !vacant(s3) then
      assert s3.age + 1 <= MAX_AGE "master read to write exceeds four edges";
      undefine word;
      for b: Bank do
        word.enable[b] := s3.enable[b];
        if s3.enable[b] then
          master[b][s3.addr[b]] := s3.data[b];
          word.addr[b] := s3.addr[b];
          word.data[b] := s3.data[b];
        end;
      end;
      word.sweep := s3.kind = SweepWord;
      for l: Lane do
        upd[l] := word;
      end;
    end;

    -- Form new entries at I+2, where a host operation completes
    undefine s3;
    if !vacant(s2) then
      switch s2.kind
      case Sample:
        s3 := s2;
        for b: Bank do
          s3.data[b] := lms(s2.data[b], s2.lane);
        end;
      case SweepWord:
        s3 := s2;
        for b: Bank do
          s3.data[b] := IDENTITY;
        end;
      case HostWrite:
        s3 := s2;
        host := Idle;
      case HostRead:
        assert s2.data[s2.bank] = s2.expect "host read missed an issued write";
        host_data := s2.data[s2.bank];
        host := Idle;
      endswitch;
      if !vacant(s3) then
        s3.age := s2.age + 1;
      end;
    end;

    -- Register old entries at I+1
    s2 := s1;
    if !vacant(s1) then
      for b: Bank do
        if loads(s1, b) then
          s2.data[b] := dout[b];
        end;
      end;
      s2.age := s1.age + 1;
    end;
    dout := read;

    -- Issue at I
    undefine s1;
    if issue then
      s1.kind := acc.kind;
      s1.age := 0;
      for b: Bank do
        s1.enable[b] := writes(acc, b);
        if touches(acc, b) then
          s1.addr[b] := acc.addr[b];
        end;
      end;
      switch acc.kind
      case Sample:
        s1.lane := acc.lane;
        for b: Bank do
          expected[b][acc.addr[b]] := lms(expected[b][acc.addr[b]], acc.lane);
        end;
      case SweepWord:
        for b: Bank do
          expected[b][acc.addr[b]] := IDENTITY;
        end;
      case HostWrite:
        s1.bank := acc.bank;
        s1.data[acc.bank] := acc.data;
        expected[acc.bank][acc.addr[acc.bank]] := acc.data;
      case HostRead:
        s1.bank := acc.bank;
        s1.expect := expected[acc.bank][acc.addr[acc.bank]];
      endswitch;
    end;

    -- Load acc
    acc := next;

    -- Step the sweep and tables ready
    for l: Lane do
      window_ready[l] := tables_ready;
    end;
    if start then
      sweep_step := 0;
      tables_ready := false;
      swept := 0;
      host := Idle;
    elsif sweeping() then
      if sweep_step = SWEEP_END then
        undefine sweep_step;
        tables_ready := true;
      else
        sweep_step := sweep_step + 1;
      end;
    end;

    -- Count the edges a host table operation has taken
    if host = Pending | host = Active then
      assert host_wait < MAX_HOST_WAIT "host operation waited too long";
      host_wait := host_wait + 1;
    else
      undefine host_wait;
    end;

    -- Advance the round-robin counters
    if count = LANES - 1 then
      group := (group + 1) % LANES;
    end;
    count := (count + 1) % LANES;
  end;
end;

-- Checks

invariant "masters hold every issued write in order"
  (vacant(s1) & vacant(s2) & vacant(s3)) ->
    forall b: Bank do forall a: Addr do
      same_value(master[b][a], expected[b][a])
    endforall endforall;

invariant "replicas equal masters when nothing is in flight"
  (vacant(s1) & vacant(s2) & vacant(s3) & broadcast_idle()) ->
    forall l: Lane do forall b: Bank do forall a: Addr do
      same_value(replica[l][b][a], master[b][a])
    endforall endforall endforall;

invariant "tables ready only after every replica is swept"
  tables_ready -> swept = ADDRS;
