const
  CB_DEPTH: 8;      -- commit-buffer entries in each slice
  CB_HOLD: 3;       -- cycles an entry keeps forwarding after the cycle of its cm_commit
  SCOREBOARD: true; -- distance-1 stall in the sequencer
  NREG: 2;
  AGE_MAX: 20;

type
  Reg: 0..NREG-1;
  Age: 0..AGE_MAX;
  Slot: 0..CB_DEPTH-1;
  Count: 0..CB_DEPTH;
  Born: 0..16;
  Copy: enum { MAIN, SHADOW };
  Cmd: enum { IDLE, COMMIT, FLUSH };
  OpKind: enum { VADD_R0_R1, VADD_R1_R0 };   -- r0 = r1 + r1, r1 = r0 + r0

  -- Values are kept as ages: the number of register writes to the same
  -- register issued after the write that produced the value. A read wants
  -- age 0 when it issues, and every later write to its register raises
  -- both the wanted age and every value in flight, so a stale value never
  -- equals the wanted one however many writes it missed.
  Op: record
    rd: Reg;         -- undefined for no register write
    ra: Reg;         -- undefined for no register read
    age: Age;        -- age of the value this operation writes
    want: Age;       -- age of the value the read must return
    got: Age;        -- bank data, then the operand
    epoch: boolean;  -- undefined for a bubble
  end;

  Rec: record
    rd: Reg;
    age: Age;
    epoch: boolean;
  end;

  Entry: record
    rd: Reg;
    age: Age;
    born: Born;      -- cycles since the operation's main issue cycle
    done: boolean;   -- committed, still forwarding
    left: 0..CB_HOLD;
  end;

  Port: record
    rd: Reg;
    age: Age;
  end;

  Slice: record
    epoch: boolean;
    sin: Op;         -- slice input register
    dec: Op;         -- decode, bank address sampled at its end
    rdr: Op;         -- macro read data
    opr: Op;         -- operand register
    ex1: Op;
    ex2: Op;         -- second execute register
    wr: Rec;         -- write-stream register
    buf: array[Slot] of Entry;
    count: Count;
    port: Port;      -- bank write register
    bank: array[Reg] of Age;
  end;

var
  slice: array[Copy] of Slice;

  seq_epoch: boolean;
  iss: Op;
  held: Op;
  dl1: Op;
  dl2: Op;

  chk_epoch: boolean;
  cin_m: Rec;
  dm1: Rec;
  dm2: Rec;
  cin_s: Rec;
  cm: Cmd;
  cm_rec: Rec;

  pending: array[Reg] of Age;   -- issued register writes not yet committed

-- PREDICATES

function live(op: Op): boolean;
begin
  return !isundefined(op.epoch);
end;

function writes(op: Op; r: Reg): boolean;
begin
  return live(op) & !isundefined(op.rd) & op.rd = r;
end;

function reads(op: Op): boolean;
begin
  return live(op) & !isundefined(op.ra);
end;

function rec_live(rec: Rec): boolean;
begin
  return !isundefined(rec.epoch);
end;

function up(a: Age): Age;
begin
  if a = AGE_MAX then
    return a;
  end;
  return a + 1;
end;

-- RELABEL ON A NEW WRITE

procedure bump_op(var op: Op; r: Reg);
begin
  if writes(op, r) then
    op.age := up(op.age);
  end;
  if reads(op) & op.ra = r then
    if !isundefined(op.want) then
      op.want := up(op.want);
    end;
    if !isundefined(op.got) then
      op.got := up(op.got);
    end;
  end;
end;

procedure bump_rec(var rec: Rec; r: Reg);
begin
  if rec_live(rec) & !isundefined(rec.rd) & rec.rd = r then
    rec.age := up(rec.age);
  end;
end;

procedure bump(r: Reg);
begin
  for c: Copy do
    alias s: slice[c] do
      bump_op(s.sin, r);
      bump_op(s.dec, r);
      bump_op(s.rdr, r);
      bump_op(s.opr, r);
      bump_op(s.ex1, r);
      bump_op(s.ex2, r);
      bump_rec(s.wr, r);
      for i: Slot do
        if i < s.count & !isundefined(s.buf[i].rd) & s.buf[i].rd = r then
          s.buf[i].age := up(s.buf[i].age);
        end;
      end;
      if !isundefined(s.port.rd) & s.port.rd = r then
        s.port.age := up(s.port.age);
      end;
      s.bank[r] := up(s.bank[r]);
    end;
  end;
  bump_op(iss, r);
  bump_op(dl1, r);
  bump_op(dl2, r);
  bump_rec(cin_m, r);
  bump_rec(dm1, r);
  bump_rec(dm2, r);
  bump_rec(cin_s, r);
  bump_rec(cm_rec, r);
end;

function same_write(rd: Reg; age: Age; rec: Rec): boolean;
begin
  if isundefined(rd) | isundefined(rec.rd) then
    return isundefined(rd) & isundefined(rec.rd);
  end;
  return rd = rec.rd & age = rec.age;
end;

-- A freed entry may not be needed by a read that has yet to pass the
-- operand stage and whose bank data does not hold the entry's write.
procedure check_free(s: Slice; e: Entry);
begin
  if isundefined(e.rd) then
    return;
  end;
  if reads(s.sin) & s.sin.ra = e.rd & s.sin.want = e.age & s.bank[e.rd] != e.age then
    error "commit-buffer entry freed while a read still needs it";
  end;
  if reads(s.rdr) & s.rdr.ra = e.rd & s.rdr.want = e.age & s.rdr.got != e.age then
    error "commit-buffer entry freed while a read still needs it";
  end;
  if reads(s.dec) & s.dec.ra = e.rd & s.dec.want = e.age & s.dec.got != e.age then
    error "commit-buffer entry freed while a read still needs it";
  end;
end;

-- RELABEL AFTER A FLUSH

-- Every uncommitted write is dropped, so the youngest committed write of a
-- register becomes age 0. Ages are shifted down by the number of dropped
-- writes, and a value of a dropped write becomes AGE_MAX, which no read
-- wants.
function shift(a: Age; d: Age): Age;
begin
  if a = AGE_MAX | a < d then
    return AGE_MAX;
  end;
  return a - d;
end;

procedure rebase_op(var op: Op; d: array[Reg] of Age);
begin
  if live(op) & !isundefined(op.rd) then
    op.age := shift(op.age, d[op.rd]);
  end;
  if reads(op) & !isundefined(op.want) then
    op.want := shift(op.want, d[op.ra]);
  end;
  if reads(op) & !isundefined(op.got) then
    op.got := shift(op.got, d[op.ra]);
  end;
end;

procedure rebase_rec(var rec: Rec; d: array[Reg] of Age);
begin
  if rec_live(rec) & !isundefined(rec.rd) then
    rec.age := shift(rec.age, d[rec.rd]);
  end;
end;

procedure rebase();
var
  d: array[Reg] of Age;
begin
  for r: Reg do
    d[r] := pending[r];
    pending[r] := 0;
  end;
  for c: Copy do
    alias s: slice[c] do
      rebase_op(s.sin, d);
      rebase_op(s.dec, d);
      rebase_op(s.rdr, d);
      rebase_op(s.opr, d);
      rebase_op(s.ex1, d);
      rebase_op(s.ex2, d);
      rebase_rec(s.wr, d);
      for i: Slot do
        if i < s.count & !isundefined(s.buf[i].rd) then
          s.buf[i].age := shift(s.buf[i].age, d[s.buf[i].rd]);
        end;
      end;
      if !isundefined(s.port.rd) then
        s.port.age := shift(s.port.age, d[s.port.rd]);
      end;
      for r: Reg do
        s.bank[r] := shift(s.bank[r], d[r]);
      end;
    end;
  end;
  rebase_op(iss, d);
  rebase_op(dl1, d);
  rebase_op(dl2, d);
  rebase_rec(cin_m, d);
  rebase_rec(dm1, d);
  rebase_rec(dm2, d);
  rebase_rec(cin_s, d);
  rebase_rec(cm_rec, d);
end;

-- DISTANCE COVERAGE

procedure cover_distance(c: Copy; d: 0..16);
begin
  if c = MAIN then
    switch d
      case 2: cover "main copy reads at distance 2" true;
      case 3: cover "main copy reads at distance 3" true;
      case 4: cover "main copy reads at distance 4" true;
      case 5: cover "main copy reads at distance 5" true;
      case 6: cover "main copy reads at distance 6" true;
      case 7: cover "main copy reads at distance 7" true;
      case 8: cover "main copy reads at distance 8" true;
      case 9: cover "main copy reads at distance 9" true;
      case 10: cover "main copy reads at distance 10" true;
      case 11: cover "main copy reads at distance 11" true;
    else
      error "main copy forwards from an unexpected distance";
    end;
  else
    switch d
      case 2: cover "shadow copy reads at distance 2" true;
      case 3: cover "shadow copy reads at distance 3" true;
      case 4: cover "shadow copy reads at distance 4" true;
      case 5: cover "shadow copy reads at distance 5" true;
      case 6: cover "shadow copy reads at distance 6" true;
      case 7: cover "shadow copy reads at distance 7" true;
      case 8: cover "shadow copy reads at distance 8" true;
      case 9: cover "shadow copy reads at distance 9" true;
    else
      error "shadow copy forwards from an unexpected distance";
    end;
  end;
end;

-- ONE CLOCK EDGE OF A SLICE

procedure step(var s: Slice; c: Copy; inb: Op; cmd: Cmd; crec: Rec);
var
  o: Slice;
  v: Age;
  found: boolean;
  n: Count;
  stage_born: Born;
  write_born: Born;
begin
  o := s;
  if c = MAIN then
    stage_born := 4;
    write_born := 8;
  else
    stage_born := 6;
    write_born := 10;
  end;

  -- the committed write in the bank write register still lands
  if !isundefined(o.port.rd) then
    s.bank[o.port.rd] := o.port.age;
  end;
  undefine s.port;

  if cmd = FLUSH then
    undefine s.sin;
    undefine s.dec;
    undefine s.rdr;
    undefine s.opr;
    undefine s.ex1;
    undefine s.ex2;
    undefine s.wr;
    undefine s.buf;
    s.count := 0;
    s.epoch := !o.epoch;
    return;
  end;

  -- bank read, old word on a read and write at one edge
  s.dec := o.sin;
  if reads(o.sin) then
    s.dec.got := o.bank[o.sin.ra];
  end;

  s.rdr := o.dec;

  -- slice input register takes only its own epoch
  if live(inb) & inb.epoch = o.epoch then
    s.sin := inb;
  else
    undefine s.sin;
  end;

  -- operand stage
  s.opr := o.rdr;
  if reads(o.rdr) then
    found := false;
    if writes(o.ex2, o.rdr.ra) then
      s.opr.got := o.ex2.age;
      found := true;
      if o.ex2.age = o.rdr.want then
        cover_distance(c, 3);
      end;
    end;
    if !found then
      for i := CB_DEPTH-1 to 0 by -1 do
        if !found & i < o.count then
          if !isundefined(o.buf[i].rd) & o.buf[i].rd = o.rdr.ra then
            s.opr.got := o.buf[i].age;
            found := true;
            if o.buf[i].age = o.rdr.want then
              cover_distance(c, o.buf[i].born - stage_born);
            end;
          end;
        end;
      end;
    end;
    if !found & o.rdr.got = o.rdr.want then
      if c = MAIN then
        cover "main copy reads the bank" true;
      else
        cover "shadow copy reads the bank" true;
      end;
    end;
  end;

  -- execute 1, with the second execute register forwarded
  s.ex1 := o.opr;
  if reads(o.opr) then
    v := o.opr.got;
    if writes(o.ex2, o.opr.ra) then
      v := o.ex2.age;
      if v = o.opr.want then
        cover_distance(c, 2);
      end;
    end;
    if c = MAIN then
      assert v = o.opr.want "main copy reads a stale operand";
    else
      assert v = o.opr.want "shadow copy reads a stale operand";
    end;
    assert o.opr.want < AGE_MAX "age range too small";
    undefine s.ex1.ra;
    undefine s.ex1.want;
    undefine s.ex1.got;
  end;

  s.ex2 := o.ex1;

  -- age the entries and free those whose hold has run out
  n := 0;
  for i: Slot do
    if i < o.count then
      if o.buf[i].done & o.buf[i].left = 1 then
        check_free(s, o.buf[i]);
      else
        s.buf[n] := o.buf[i];
        s.buf[n].born := o.buf[i].born + 1;
        if o.buf[i].done then
          s.buf[n].left := o.buf[i].left - 1;
        end;
        n := n + 1;
      end;
    end;
  end;

  -- commit the oldest pending entry
  if cmd = COMMIT then
    found := false;
    for i: Slot do
      if !found & i < n & !s.buf[i].done then
        found := true;
        assert s.buf[i].born = 13 "commit does not arrive in cycle 13";
        assert same_write(s.buf[i].rd, s.buf[i].age, crec)
          "commit retires an entry of another operation";
        if !isundefined(s.buf[i].rd) then
          s.port.rd := s.buf[i].rd;
          s.port.age := s.buf[i].age;
        end;
        s.buf[i].done := true;
        s.buf[i].left := CB_HOLD;
        if CB_HOLD = 0 then
          check_free(s, s.buf[i]);
          for j: Slot do
            if j >= i & j + 1 < n then
              s.buf[j] := s.buf[j + 1];
            end;
          end;
          n := n - 1;
        end;
      end;
    end;
    assert found "commit with no pending entry";
  end;
  for i: Slot do
    if i >= n then
      undefine s.buf[i];
    end;
  end;
  s.count := n;

  -- write stage
  if live(o.ex2) then
    if s.count = CB_DEPTH then
      if c = MAIN then
        error "main copy commit buffer overflows";
      else
        error "shadow copy commit buffer overflows";
      end;
    end;
    undefine s.buf[s.count];
    undefine s.wr;
    if !isundefined(o.ex2.rd) then
      s.buf[s.count].rd := o.ex2.rd;
      s.buf[s.count].age := o.ex2.age;
      s.wr.rd := o.ex2.rd;
      s.wr.age := o.ex2.age;
    end;
    s.buf[s.count].born := write_born;
    s.buf[s.count].done := false;
    s.buf[s.count].left := 0;
    s.count := s.count + 1;
    if c = MAIN & s.count = CB_DEPTH then
      cover "main copy commit buffer full" true;
    end;
    if c = SHADOW then
      assert s.count <= 6 "shadow copy holds more than six entries";
      if s.count = 6 then
        cover "shadow copy holds six entries" true;
      end;
    end;
    s.wr.epoch := o.ex2.epoch;
  else
    undefine s.wr;
  end;
end;

-- ISSUE

-- The issue register's operation is of the old epoch in the cycle of a
-- flush and will be dropped, so the first replayed operation never waits.
function stalls(op: Op): boolean;
begin
  return SCOREBOARD & reads(op) & live(iss) & iss.epoch = seq_epoch
       & !isundefined(iss.rd) & iss.rd = op.ra;
end;

procedure make_op(var op: Op; k: OpKind);
begin
  undefine op;
  switch k
    case VADD_R0_R1:
      op.rd := 0;
      op.ra := 1;
    case VADD_R1_R0:
      op.rd := 1;
      op.ra := 0;
  end;
end;

function compare_ready(): boolean;
begin
  return rec_live(dm2) & dm2.epoch = chk_epoch
       & rec_live(cin_s) & cin_s.epoch = chk_epoch;
end;

startstate
begin
  for c: Copy do
    undefine slice[c];
    slice[c].epoch := false;
    slice[c].count := 0;
    for r: Reg do
      slice[c].bank[r] := 0;
    end;
  end;
  seq_epoch := false;
  undefine iss;
  undefine held;
  undefine dl1;
  undefine dl2;
  chk_epoch := false;
  undefine cin_m;
  undefine dm1;
  undefine dm2;
  undefine cin_s;
  cm := IDLE;
  undefine cm_rec;
  for r: Reg do
    pending[r] := 0;
  end;
end;

ruleset k: OpKind; fault: boolean do
  rule "clock"
    (live(held) -> k = VADD_R0_R1) & (fault -> compare_ready())
  ==>
  var
    old_iss: Op;
    old_dl2: Op;
    old_cm: Cmd;
    old_rec: Rec;
    mv: boolean;
    sv: boolean;
    cand: Op;
  begin
    old_iss := iss;
    old_dl2 := dl2;
    old_cm := cm;
    old_rec := cm_rec;

    -- checker compare
    mv := rec_live(dm2) & dm2.epoch = chk_epoch;
    sv := rec_live(cin_s) & cin_s.epoch = chk_epoch;
    assert mv = sv "main and shadow records do not meet at the compare";
    cm := IDLE;
    undefine cm_rec;
    if mv & sv then
      assert same_write(dm2.rd, dm2.age, cin_s) "main and shadow records differ";
      if fault then
        cm := FLUSH;
        chk_epoch := !chk_epoch;
      else
        cm := COMMIT;
        cm_rec := dm2;
        if !isundefined(dm2.rd) then
          pending[dm2.rd] := pending[dm2.rd] - 1;
        end;
      end;
    end;
    dm2 := dm1;
    dm1 := cin_m;
    if cm = FLUSH then
      undefine dm2;
      undefine dm1;
    end;
    cin_m := slice[MAIN].wr;
    cin_s := slice[SHADOW].wr;

    -- slices
    step(slice[MAIN], MAIN, old_iss, old_cm, old_rec);
    step(slice[SHADOW], SHADOW, old_dl2, old_cm, old_rec);

    -- delay line to the shadow copy
    dl2 := dl1;
    dl1 := old_iss;

    -- sequencer rewind and issue
    if old_cm = FLUSH then
      seq_epoch := !seq_epoch;
      undefine held;
      rebase();
    end;
    if live(held) then
      cand := held;
    else
      make_op(cand, k);
      cand.epoch := seq_epoch;
    end;
    if stalls(cand) then
      held := cand;
      undefine iss;
    else
      undefine held;
      cand.epoch := seq_epoch;
      if reads(cand) then
        cand.want := 0;
      end;
      if !isundefined(cand.rd) then
        bump(cand.rd);
        pending[cand.rd] := up(pending[cand.rd]);
        cand.age := 0;
        if reads(cand) & cand.ra = cand.rd then
          cand.want := 1;
        end;
      end;
      iss := cand;
    end;
  end;
end;

-- INVARIANTS

invariant "a flush leaves nothing behind"
  forall c: Copy do
    (live(slice[c].sin) -> slice[c].sin.epoch = slice[c].epoch)
  & (live(slice[c].dec) -> slice[c].dec.epoch = slice[c].epoch)
  & (live(slice[c].rdr) -> slice[c].rdr.epoch = slice[c].epoch)
  & (live(slice[c].opr) -> slice[c].opr.epoch = slice[c].epoch)
  & (live(slice[c].ex1) -> slice[c].ex1.epoch = slice[c].epoch)
  & (live(slice[c].ex2) -> slice[c].ex2.epoch = slice[c].epoch)
  end;

invariant "unused commit-buffer slots are undefined"
  forall c: Copy do
    forall i: Slot do
      i >= slice[c].count -> isundefined(slice[c].buf[i].born)
    end
  end;
