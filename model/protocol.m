const
  OPS: 3;              -- operations the sender has to deliver
  CREDITS: 2;          -- input FIFO entries and credits on the operation link
  RING: 2;             -- replay ring entries
  RETRY_LIMIT: 2;      -- mismatches on one operation that raise fault_fatal
  FAULTS: 2;           -- transient faults injected in one run
  RESETS: 1;           -- core resets in one run
  CHAN: 6;             -- messages in flight on one path
  SYNC_RELEASE: true;  -- the sequencer leaves reset after the sender
  FLUSH_FIRST: true;   -- a slice takes cm_flush before the replay's first bundle

type
  OpId: 0..OPS-1;
  OpCount: 0..OPS;
  Gen: 0..FAULTS;      -- flushes since the last reset, for checking only
  Data: 0..2;          -- 0 is the golden value
  Credit: 0..CREDITS;
  Copy: enum { MAIN, SHADOW };
  Fault: enum { CLEAN, CORRUPT, FLAGGED };
  Kind: enum { COMMIT, FLUSH };

  Bundle: record
    op: OpId;
    epoch: boolean;
    gen: Gen;
    load_error: boolean;  -- double error in the shared scratchpad read
  end;

  WriteRecord: record
    op: OpId;
    epoch: boolean;
    gen: Gen;
    data: Data;
    flagged: boolean;     -- parity or double-error flag
  end;

  Notice: record
    kind: Kind;
    op: OpId;             -- operation committed, for checking only
    fatal: boolean;
  end;

  BundleQueue: record
    n: 0..CHAN;
    q: array[0..CHAN-1] of Bundle;
  end;

  RecordQueue: record
    n: 0..CHAN;
    q: array[0..CHAN-1] of WriteRecord;
  end;

  NoticeQueue: record
    n: 0..CHAN;
    q: array[0..CHAN-1] of Notice;
  end;

  Slice: record
    epoch: boolean;
    gen: Gen;
    issue: BundleQueue;   -- issue bundles on their way in
    control: NoticeQueue; -- cm_commit and cm_flush on their way in
    write: RecordQueue;   -- write records on their way to the checker
    n: 0..CHAN;
    buf: array[0..CHAN-1] of OpId;  -- commit buffer
  end;

var
  -- sender at the west port
  snd_reset: boolean;
  snd_credits: Credit;
  snd_next: OpCount;
  link_n: 0..CREDITS;
  link: array[0..CREDITS-1] of OpId;
  credits_back: Credit;   -- credit pulses on their way to the sender

  -- sequencer
  seq_reset: boolean;
  seq_grant: Credit;      -- credits still to grant after reset
  seq_epoch: boolean;
  seq_gen: Gen;
  seq_fatal: boolean;
  fifo_n: 0..CREDITS;
  fifo: array[0..CREDITS-1] of OpId;
  ring_n: 0..RING;
  ring: array[0..RING-1] of OpId;
  ring_sent: 0..RING;     -- ring entries issued in this epoch
  delay1: Bundle;
  delay2: Bundle;
  sq: NoticeQueue;

  slice: array[Copy] of Slice;

  -- checker
  chk_epoch: boolean;
  chk_gen: Gen;
  chk_mismatches: 0..RETRY_LIMIT;
  chk_fatal: boolean;

  -- run bookkeeping
  committed: OpCount;     -- operations committed, in issue order
  faults: 0..FAULTS;
  resets: 0..RESETS;

-- QUEUES

procedure push_bundle(var b: BundleQueue; x: Bundle);
begin
  assert b.n < CHAN "issue path too short for the model";
  b.q[b.n] := x;
  b.n := b.n + 1;
end;

procedure pop_bundle(var b: BundleQueue);
begin
  for i := 0 to CHAN-2 do
    if i + 1 < b.n then
      b.q[i] := b.q[i + 1];
    end;
  end;
  b.n := b.n - 1;
  undefine b.q[b.n];
end;

procedure push_record(var b: RecordQueue; x: WriteRecord);
begin
  assert b.n < CHAN "write path too short for the model";
  b.q[b.n] := x;
  b.n := b.n + 1;
end;

procedure pop_record(var b: RecordQueue);
begin
  for i := 0 to CHAN-2 do
    if i + 1 < b.n then
      b.q[i] := b.q[i + 1];
    end;
  end;
  b.n := b.n - 1;
  undefine b.q[b.n];
end;

procedure push_notice(var b: NoticeQueue; x: Notice);
begin
  assert b.n < CHAN "commit path too short for the model";
  b.q[b.n] := x;
  b.n := b.n + 1;
end;

procedure pop_notice(var b: NoticeQueue);
begin
  for i := 0 to CHAN-2 do
    if i + 1 < b.n then
      b.q[i] := b.q[i + 1];
    end;
  end;
  b.n := b.n - 1;
  undefine b.q[b.n];
end;

function flush_pending(b: NoticeQueue): boolean;
begin
  for i := 0 to CHAN-1 do
    if i < b.n & b.q[i].kind = FLUSH then
      return true;
    end;
  end;
  return false;
end;

-- RESET

procedure clear_core();
begin
  undefine link;
  link_n := 0;
  credits_back := 0;
  seq_grant := 0;
  seq_epoch := false;
  seq_gen := 0;
  seq_fatal := false;
  undefine fifo;
  fifo_n := 0;
  undefine ring;
  ring_n := 0;
  ring_sent := 0;
  undefine delay1;
  undefine delay2;
  undefine sq;
  sq.n := 0;
  for c: Copy do
    undefine slice[c];
    slice[c].epoch := false;
    slice[c].gen := 0;
    slice[c].issue.n := 0;
    slice[c].control.n := 0;
    slice[c].write.n := 0;
    slice[c].n := 0;
  end;
  chk_epoch := false;
  chk_gen := 0;
  chk_mismatches := 0;
  chk_fatal := false;
end;

startstate
begin
  snd_reset := false;
  snd_credits := 0;
  snd_next := 0;
  clear_core();
  seq_reset := false;
  seq_grant := CREDITS;
  committed := 0;
  faults := 0;
  resets := 0;
end;

rule "core reset asserted"
  resets < RESETS
==>
begin
  clear_core();
  snd_reset := true;
  snd_credits := 0;
  seq_reset := true;
  resets := resets + 1;
end;

rule "sender leaves reset"
  snd_reset
==>
begin
  snd_reset := false;
  -- results without a commit are lost, so the sender starts again there
  snd_next := committed;
end;

rule "sequencer leaves reset"
  seq_reset & (SYNC_RELEASE -> !snd_reset)
==>
begin
  seq_reset := false;
  seq_grant := CREDITS - fifo_n;
end;

-- SENDER

rule "sender drives an operation"
  !snd_reset & snd_credits > 0 & snd_next < OPS
==>
begin
  link[link_n] := snd_next;
  link_n := link_n + 1;
  snd_next := snd_next + 1;
  snd_credits := snd_credits - 1;
end;

rule "sender takes a credit"
  credits_back > 0
==>
begin
  credits_back := credits_back - 1;
  -- the count is held at zero in reset, so this credit is gone
  if !snd_reset then
    assert snd_credits < CREDITS "credit beyond the link's depth";
    snd_credits := snd_credits + 1;
  end;
end;

-- SEQUENCER

rule "sequencer takes an operation"
  link_n > 0
==>
begin
  if !seq_reset then
    assert fifo_n < CREDITS "operation arrives without a credit";
    fifo[fifo_n] := link[0];
    fifo_n := fifo_n + 1;
  end;
  for i := 0 to CREDITS-2 do
    if i + 1 < link_n then
      link[i] := link[i + 1];
    end;
  end;
  link_n := link_n - 1;
  undefine link[link_n];
end;

rule "sequencer grants a credit after reset"
  !seq_reset & seq_grant > 0 & !seq_fatal
==>
begin
  seq_grant := seq_grant - 1;
  assert credits_back < CREDITS "credit count overflows";
  credits_back := credits_back + 1;
end;

function can_issue(): boolean;
begin
  return !seq_fatal
       & (ring_sent < ring_n | (fifo_n > 0 & ring_n < RING));
end;

ruleset shared: boolean do
  rule "sequencer cycle"
    !seq_reset
    & (can_issue() | !isundefined(delay1.op) | !isundefined(delay2.op))
    & (shared -> (can_issue() & faults < FAULTS))
  ==>
  var
    b: Bundle;
  begin
    -- delay line to the shadow copy
    if !isundefined(delay2.op) then
      push_bundle(slice[SHADOW].issue, delay2);
    end;
    delay2 := delay1;
    undefine delay1;

    if can_issue() then
      if ring_sent < ring_n then
        b.op := ring[ring_sent];
      else
        b.op := fifo[0];
        for i := 0 to CREDITS-2 do
          if i + 1 < fifo_n then
            fifo[i] := fifo[i + 1];
          end;
        end;
        fifo_n := fifo_n - 1;
        undefine fifo[fifo_n];
        ring[ring_n] := b.op;
        ring_n := ring_n + 1;
        assert credits_back < CREDITS "credit count overflows";
        credits_back := credits_back + 1;
      end;
      ring_sent := ring_sent + 1;
      b.epoch := seq_epoch;
      b.gen := seq_gen;
      b.load_error := shared;
      if shared then
        faults := faults + 1;
      end;
      push_bundle(slice[MAIN].issue, b);
      delay1 := b;
    end;
  end;
end;

rule "sequencer takes sq_commit or sq_flush"
  sq.n > 0
==>
var
  n: Notice;
begin
  n := sq.q[0];
  pop_notice(sq);
  if n.kind = COMMIT then
    assert ring_n > 0 & ring_sent > 0 "sq_commit with nothing issued";
    assert ring[0] = n.op "sq_commit for an operation that is not the oldest";
    for i := 0 to RING-2 do
      if i + 1 < ring_n then
        ring[i] := ring[i + 1];
      end;
    end;
    ring_n := ring_n - 1;
    undefine ring[ring_n];
    ring_sent := ring_sent - 1;
  else
    assert ring_n > 0 "sq_flush with nothing to replay";
    ring_sent := 0;
    seq_epoch := !seq_epoch;
    seq_gen := seq_gen + 1;
    if n.fatal then
      seq_fatal := true;
    end;
  end;
end;

-- SLICES

ruleset c: Copy; f: Fault do
  rule "slice takes an issue bundle"
    slice[c].issue.n > 0
    & (FLUSH_FIRST -> !flush_pending(slice[c].control))
    & (f != CLEAN -> faults < FAULTS)
  ==>
  var
    b: Bundle;
    w: WriteRecord;
  begin
    alias s: slice[c] do
      b := s.issue.q[0];
      pop_bundle(s.issue);
      if b.epoch != s.epoch then
        assert b.gen < s.gen "slice drops an operation of a newer epoch";
        -- a fault on a dropped operation is not counted
        assume f = CLEAN;
      else
        assert b.gen = s.gen "slice accepts an operation from before a flush";
        assert s.n < CHAN "commit buffer too short for the model";
        s.buf[s.n] := b.op;
        s.n := s.n + 1;
        w.op := b.op;
        w.epoch := b.epoch;
        w.gen := b.gen;
        w.data := 0;
        w.flagged := b.load_error;
        if b.load_error then
          w.data := 1;
        end;
        if f = CORRUPT then
          if c = MAIN then
            w.data := 1;
          else
            w.data := 2;
          end;
          faults := faults + 1;
        end;
        if f = FLAGGED then
          w.flagged := true;
          faults := faults + 1;
        end;
        push_record(s.write, w);
      end;
    end;
  end;
end;

ruleset c: Copy do
  rule "slice takes cm_commit or cm_flush"
    slice[c].control.n > 0
  ==>
  var
    n: Notice;
  begin
    alias s: slice[c] do
      n := s.control.q[0];
      pop_notice(s.control);
      if n.kind = COMMIT then
        assert s.n > 0 "cm_commit with an empty commit buffer";
        assert s.buf[0] = n.op "cm_commit retires another operation's entry";
        for i := 0 to CHAN-2 do
          if i + 1 < s.n then
            s.buf[i] := s.buf[i + 1];
          end;
        end;
        s.n := s.n - 1;
        undefine s.buf[s.n];
      else
        undefine s.buf;
        s.n := 0;
        s.epoch := !s.epoch;
        assert s.gen < FAULTS "more flushes than faults";
        s.gen := s.gen + 1;
      end;
    end;
  end;
end;

-- CHECKER

ruleset c: Copy do
  rule "checker drops a record of another epoch"
    slice[c].write.n > 0 & slice[c].write.q[0].epoch != chk_epoch
  ==>
  begin
    assert slice[c].write.q[0].gen < chk_gen "checker drops a record of a newer epoch";
    pop_record(slice[c].write);
  end;
end;

procedure notify(kind: Kind; op: OpId; fatal: boolean);
var
  n: Notice;
begin
  n.kind := kind;
  n.op := op;
  n.fatal := fatal;
  push_notice(slice[MAIN].control, n);
  push_notice(slice[SHADOW].control, n);
  push_notice(sq, n);
end;

rule "checker compares"
  !chk_fatal
  & slice[MAIN].write.n > 0 & slice[MAIN].write.q[0].epoch = chk_epoch
  & slice[SHADOW].write.n > 0 & slice[SHADOW].write.q[0].epoch = chk_epoch
==>
var
  m: WriteRecord;
  s: WriteRecord;
begin
  m := slice[MAIN].write.q[0];
  s := slice[SHADOW].write.q[0];
  pop_record(slice[MAIN].write);
  pop_record(slice[SHADOW].write);
  assert m.op = s.op "records of different operations meet at the compare";
  assert m.gen = chk_gen & s.gen = chk_gen "an operation from before a flush reaches the compare";
  assert m.op = committed "compare out of issue order";
  if m.data = s.data & !m.flagged & !s.flagged then
    assert m.data = 0 "a committed value differs from the golden value";
    committed := committed + 1;
    chk_mismatches := 0;
    notify(COMMIT, m.op, false);
    if chk_gen > 0 then
      cover "a replayed operation commits" true;
    end;
  else
    chk_mismatches := chk_mismatches + 1;
    if chk_mismatches = RETRY_LIMIT then
      chk_fatal := true;
      cover "fault_fatal rises" true;
    end;
    notify(FLUSH, m.op, chk_fatal);
    chk_epoch := !chk_epoch;
    assert chk_gen < FAULTS "more flushes than faults";
    chk_gen := chk_gen + 1;
  end;
end;

-- END OF A RUN

rule "finished"
  committed = OPS | chk_fatal
==>
begin
end;

-- PROPERTIES

invariant "credits are conserved on the operation link"
  (!snd_reset & !seq_reset)
  -> snd_credits + credits_back + link_n + fifo_n + seq_grant = CREDITS;

invariant "no credit while the sender or the sequencer is in reset"
  (seq_reset -> (link_n = 0 & fifo_n = 0 & credits_back = 0 & seq_grant = 0))
  & (snd_reset -> snd_credits = 0);

liveness "every operation commits or fault_fatal rises"
  committed = OPS | chk_fatal;

cover "every operation committed after a core reset"
  resets = RESETS & committed = OPS;
