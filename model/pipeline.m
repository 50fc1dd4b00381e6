const
  CB_DEPTH: 8;         -- commit-buffer entries in each slice
  CB_HOLD: 3;          -- cycles an entry keeps forwarding after the cycle of its cm_commit
  SCOREBOARD: true;    -- one-cycle wait behind a VMUL or VACCR
  CREDITS: 5;          -- operation credits and input FIFO entries
  HOLD_CREDIT: true;   -- one credit held back while operations wait
  FRONT_END: false;    -- credits and input FIFO, else any issue sequence
  DATA: true;          -- both copies with their data, else the main copy's timing alone
  STORES: false;       -- operations are VST and VLD of scratchpad lines, not register operations
  FAULTS: true;        -- any compare may fail
  LATENCY_BOUND: 16;
  NLOC: 2;             -- registers, or scratchpad lines with STORES
  AGE_MAX: 20;
  LAT_MAX: 31;
  RING: 16;

type
  Loc: 0..NLOC-1;
  Age: 0..AGE_MAX;
  Lat: 0..LAT_MAX;
  Dist: 0..7;
  Slot: 0..CB_DEPTH-1;
  Count: 0..CB_DEPTH;
  Born: 0..16;
  Credit: 0..CREDITS;
  Queue: 0..CREDITS-1;
  Ring: 0..RING;
  Copy: enum { MAIN, SHADOW };
  Cmd: enum { IDLE, COMMIT, FLUSH };

  -- Values are kept as ages: the number of writes to the same register (or
  -- line) issued after the write that produced the value. A read wants age 0
  -- when it issues, and every later write to its location raises both the
  -- wanted age and every value in flight, so a stale value never equals the
  -- wanted one however many writes it missed.
  Op: record
    rd: Loc;         -- written register or stored line, undefined for none
    ra: Loc;         -- read register or loaded line, undefined for none
    mul: boolean;    -- VMUL class, result at the end of execute 2
    mem: boolean;    -- VST or VLD
    dist: Dist;      -- store distance of a VLD
    age: Age;        -- age of the value this operation writes
    want: Age;       -- age of the value the read must return
    got: Age;        -- bank or raw line data, then the operand
    lat: Lat;        -- cycles since arrival, up to the issue register
    epoch: boolean;  -- undefined for a bubble
  end;

  Queued: record
    rd: Loc;
    ra: Loc;
    mul: boolean;    -- undefined for an empty register
    mem: boolean;
    lat: Lat;        -- cycles since arrival
  end;

  Entry: record
    rd: Loc;
    mem: boolean;
    age: Age;
    born: Born;      -- cycles since the operation's main issue cycle
    done: boolean;   -- committed, still forwarding
    left: 0..CB_HOLD;
  end;

  Port: record
    rd: Loc;
    age: Age;
  end;

  Slice: record
    epoch: boolean;
    sin: Op;         -- slice input register
    dec: Op;         -- decode, bank address sampled at its end
    rdr: Op;         -- macro read data
    opr: Op;         -- operand register
    ex1: Op;
    ex2: Op;         -- execute 2 register, also the record to the checker
    buf: array[Slot] of Entry;
    count: Count;
    port: Port;      -- bank write register
    bank: array[Loc] of Age;
  end;

var
  -- sender and west link
  sender: Credit;    -- the sender's credit count
  credit: boolean;   -- credit register
  west: Queued;      -- west input register
  fifo: array[Queue] of Queued;
  fifo_count: Credit;
  held: boolean;     -- one operation credit held back
  waited: boolean;   -- the FIFO head waited in the previous cycle
  last_rd: Loc;      -- destination of the last operation sent, unused with STORES
  waiting: Queued;   -- operation held by the scoreboard, without the front end

  -- sequencer
  seq_epoch: boolean;
  iss: Op;
  dl1: Op;
  dl2: Op;
  ring: Ring;        -- issued and uncommitted in this epoch
  stores: array[1..7] of Loc;  -- line of the VST issued that many cycles ago

  -- checker
  chk_epoch: boolean;
  cin_m: Op;
  dm: Op;
  cm: Cmd;
  cm_rec: Entry;
  line: array[Loc] of Age;     -- scratchpad line as a load sees it

  slice: array[Copy] of Slice;

  pending: array[Loc] of Age;  -- issued writes not yet committed

-- PREDICATES

function live(op: Op): boolean;
begin
  return !isundefined(op.epoch);
end;

function writes(op: Op; r: Loc): boolean;
begin
  return live(op) & !isundefined(op.rd) & op.rd = r;
end;

function reads(op: Op): boolean;
begin
  return live(op) & !isundefined(op.ra);
end;

function reg_read(op: Op): boolean;
begin
  return reads(op) & !op.mem;
end;

function load(op: Op): boolean;
begin
  return reads(op) & op.mem;
end;

function queued(q: Queued): boolean;
begin
  return !isundefined(q.mul);
end;

function up(a: Age): Age;
begin
  if a = AGE_MAX then
    return a;
  end;
  return a + 1;
end;

-- RELABEL ON A NEW WRITE

procedure bump_op(var op: Op; r: Loc);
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

procedure bump(r: Loc);
begin
  for c: Copy do
    alias s: slice[c] do
      bump_op(s.sin, r);
      bump_op(s.dec, r);
      bump_op(s.rdr, r);
      bump_op(s.opr, r);
      bump_op(s.ex1, r);
      bump_op(s.ex2, r);
      for i: Slot do
        if i < s.count & !isundefined(s.buf[i].rd) & s.buf[i].rd = r then
          s.buf[i].age := up(s.buf[i].age);
        end;
      end;
      if !isundefined(s.port.rd) & s.port.rd = r then
        s.port.age := up(s.port.age);
      end;
      if DATA & !STORES then
        s.bank[r] := up(s.bank[r]);
      end;
    end;
  end;
  bump_op(iss, r);
  bump_op(dl1, r);
  bump_op(dl2, r);
  bump_op(cin_m, r);
  bump_op(dm, r);
  if !isundefined(cm_rec.rd) & cm_rec.rd = r then
    cm_rec.age := up(cm_rec.age);
  end;
  if STORES then
    line[r] := up(line[r]);
  end;
end;

function same_write(a: Op; b: Op): boolean;
begin
  if isundefined(a.rd) | isundefined(b.rd) then
    return isundefined(a.rd) & isundefined(b.rd);
  end;
  return a.rd = b.rd & a.age = b.age & a.mem = b.mem;
end;

-- A freed entry may not be needed by a read that has yet to pass the
-- operand stage and whose bank data does not hold the entry's write.
procedure check_free(s: Slice; e: Entry);
begin
  if isundefined(e.rd) | e.mem then
    return;
  end;
  if reg_read(s.sin) & s.sin.ra = e.rd & s.sin.want = e.age & s.bank[e.rd] != e.age then
    error "commit-buffer entry freed while a read still needs it";
  end;
  if reg_read(s.rdr) & s.rdr.ra = e.rd & s.rdr.want = e.age & s.rdr.got != e.age then
    error "commit-buffer entry freed while a read still needs it";
  end;
  if reg_read(s.dec) & s.dec.ra = e.rd & s.dec.want = e.age & s.dec.got != e.age then
    error "commit-buffer entry freed while a read still needs it";
  end;
end;

-- RELABEL AFTER A FLUSH

-- Every uncommitted write is dropped, so the youngest committed write of a
-- location becomes age 0. Ages are shifted down by the number of dropped
-- writes, and a value of a dropped write becomes AGE_MAX, which no read
-- wants.
function shift(a: Age; d: Age): Age;
begin
  if a = AGE_MAX | a < d then
    return AGE_MAX;
  end;
  return a - d;
end;

procedure rebase_op(var op: Op; d: array[Loc] of Age);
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

procedure rebase();
var
  d: array[Loc] of Age;
begin
  for r: Loc do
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
      for i: Slot do
        if i < s.count & !isundefined(s.buf[i].rd) then
          s.buf[i].age := shift(s.buf[i].age, d[s.buf[i].rd]);
        end;
      end;
      if !isundefined(s.port.rd) then
        s.port.age := shift(s.port.age, d[s.port.rd]);
      end;
      if DATA & !STORES then
        for r: Loc do
          s.bank[r] := shift(s.bank[r], d[r]);
        end;
      end;
    end;
  end;
  rebase_op(iss, d);
  rebase_op(dl1, d);
  rebase_op(dl2, d);
  rebase_op(cin_m, d);
  rebase_op(dm, d);
  if !isundefined(cm_rec.rd) then
    cm_rec.age := shift(cm_rec.age, d[cm_rec.rd]);
  end;
  if STORES then
    for r: Loc do
      line[r] := shift(line[r], d[r]);
    end;
  end;
end;

-- DISTANCE COVERAGE

procedure cover_distance(c: Copy; d: 0..16);
begin
  if c = MAIN then
    switch d
      case 1: cover "main copy reads at distance 1" true;
      case 2: cover "main copy reads at distance 2" true;
      case 3: cover "main copy reads at distance 3" true;
      case 4: cover "main copy reads at distance 4" true;
      case 5: cover "main copy reads at distance 5" true;
      case 6: cover "main copy reads at distance 6" true;
      case 7: cover "main copy reads at distance 7" true;
      case 8: cover "main copy reads at distance 8" true;
      case 9: cover "main copy reads at distance 9" true;
    else
      error "main copy forwards from an unexpected distance";
    end;
  else
    switch d
      case 1: cover "shadow copy reads at distance 1" true;
      case 2: cover "shadow copy reads at distance 2" true;
      case 3: cover "shadow copy reads at distance 3" true;
      case 4: cover "shadow copy reads at distance 4" true;
      case 5: cover "shadow copy reads at distance 5" true;
      case 6: cover "shadow copy reads at distance 6" true;
      case 7: cover "shadow copy reads at distance 7" true;
    else
      error "shadow copy forwards from an unexpected distance";
    end;
  end;
end;

procedure cover_store(c: Copy; d: Dist);
begin
  if c = MAIN then
    switch d
      case 0: cover "main copy loads the raw line" true;
      case 1: cover "main copy loads at store distance 1" true;
      case 2: cover "main copy loads at store distance 2" true;
      case 3: cover "main copy loads at store distance 3" true;
      case 4: cover "main copy loads at store distance 4" true;
      case 5: cover "main copy loads at store distance 5" true;
      case 6: cover "main copy loads at store distance 6" true;
      case 7: cover "main copy loads at store distance 7" true;
    end;
  else
    switch d
      case 0: cover "shadow copy loads the raw line" true;
      case 1: cover "shadow copy loads at store distance 1" true;
      case 2: cover "shadow copy loads at store distance 2" true;
      case 3: cover "shadow copy loads at store distance 3" true;
      case 4: cover "shadow copy loads at store distance 4" true;
      case 5: cover "shadow copy loads at store distance 5" true;
      case 6: cover "shadow copy loads at store distance 6" true;
      case 7: cover "shadow copy loads at store distance 7" true;
    end;
  end;
end;

-- STORE DATA BY POSITION

-- A slice does not compare lines. Whatever sits at the position that the
-- store distance names is taken, and anything but a store of the load's line
-- gives AGE_MAX, which no load wants.
function store_data(op: Op; l: Loc): Age;
begin
  if live(op) & op.mem & !isundefined(op.rd) & op.rd = l then
    return op.age;
  end;
  return AGE_MAX;
end;

function entry_data(s: Slice; born: Born; l: Loc): Age;
begin
  for i: Slot do
    if i < s.count & s.buf[i].born = born then
      if !isundefined(s.buf[i].rd) & s.buf[i].mem & s.buf[i].rd = l then
        return s.buf[i].age;
      end;
      return AGE_MAX;
    end;
  end;
  return AGE_MAX;
end;

-- ONE CLOCK EDGE OF A SLICE

procedure step(var s: Slice; c: Copy; inb: Op; cmd: Cmd; crec: Entry);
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
    undefine s.buf;
    s.count := 0;
    s.epoch := !o.epoch;
    return;
  end;

  -- bank read, old word on a read and write at one edge
  s.dec := o.sin;
  if reg_read(o.sin) then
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
  if reg_read(o.rdr) then
    found := false;
    if writes(o.ex2, o.rdr.ra) & !o.ex2.mem then
      s.opr.got := o.ex2.age;
      found := true;
      if o.ex2.age = o.rdr.want then
        cover_distance(c, 3);
      end;
    end;
    if !found then
      for i := CB_DEPTH-1 to 0 by -1 do
        if !found & i < o.count then
          if !isundefined(o.buf[i].rd) & !o.buf[i].mem & o.buf[i].rd = o.rdr.ra then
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
  if load(o.rdr) then
    if o.rdr.dist = 3 then
      s.opr.got := store_data(o.ex2, o.rdr.ra);
    elsif o.rdr.dist >= 4 then
      s.opr.got := entry_data(o, stage_born + o.rdr.dist, o.rdr.ra);
    end;
  end;

  -- execute 1, with the execute 1 and execute 2 registers forwarded
  s.ex1 := o.opr;
  if reg_read(o.opr) then
    v := o.opr.got;
    if writes(o.ex2, o.opr.ra) & !o.ex2.mem then
      v := o.ex2.age;
      if v = o.opr.want then
        cover_distance(c, 2);
      end;
    end;
    if writes(o.ex1, o.opr.ra) & !o.ex1.mem & !o.ex1.mul then
      v := o.ex1.age;
      if v = o.opr.want then
        cover_distance(c, 1);
      end;
    end;
    if c = MAIN then
      assert v = o.opr.want "main copy reads a stale operand";
    else
      assert v = o.opr.want "shadow copy reads a stale operand";
    end;
    assert o.opr.want < AGE_MAX "age range too small";
  end;
  if load(o.opr) then
    if o.opr.dist = 1 then
      v := store_data(o.ex1, o.opr.ra);
    elsif o.opr.dist = 2 then
      v := store_data(o.ex2, o.opr.ra);
    else
      v := o.opr.got;
    end;
    if v = o.opr.want then
      cover_store(c, o.opr.dist);
    end;
    if c = MAIN then
      assert v = o.opr.want "main copy loads stale data";
    else
      assert v = o.opr.want "shadow copy loads stale data";
    end;
    assert o.opr.want < AGE_MAX "age range too small";
  end;
  if reads(o.opr) then
    undefine s.ex1.ra;
    undefine s.ex1.want;
    undefine s.ex1.got;
    undefine s.ex1.dist;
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
        assert s.buf[i].born = 11 "commit does not arrive in cycle 11";
        assert (isundefined(s.buf[i].rd) & isundefined(crec.rd))
             | (!isundefined(s.buf[i].rd) & !isundefined(crec.rd)
                & s.buf[i].rd = crec.rd & s.buf[i].age = crec.age & s.buf[i].mem = crec.mem)
          "commit retires an entry of another operation";
        if !isundefined(s.buf[i].rd) & !s.buf[i].mem then
          s.port.rd := s.buf[i].rd;
          s.port.age := s.buf[i].age;
        end;
        s.buf[i].done := true;
        s.buf[i].left := CB_HOLD;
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
    if !isundefined(o.ex2.rd) then
      s.buf[s.count].rd := o.ex2.rd;
      s.buf[s.count].mem := o.ex2.mem;
      s.buf[s.count].age := o.ex2.age;
    end;
    s.buf[s.count].born := write_born;
    s.buf[s.count].done := false;
    s.buf[s.count].left := 0;
    s.count := s.count + 1;
    if c = MAIN then
      assert s.count <= 6 "main copy holds more than six entries";
      if s.count = 6 then
        cover "main copy holds six entries" true;
      end;
    else
      assert s.count <= 4 "shadow copy holds more than four entries";
      if s.count = 4 then
        cover "shadow copy holds four entries" true;
      end;
    end;
  end;
end;

-- ISSUE

-- The issue register's operation is of the old epoch in the cycle of a
-- flush and will be dropped, so the first replayed operation never waits.
function stalls(op: Op): boolean;
begin
  return SCOREBOARD & reg_read(op) & live(iss) & iss.epoch = seq_epoch
       & iss.mul & !isundefined(iss.rd) & iss.rd = op.ra;
end;

-- Register operations read one register and write the other. With STORES
-- the first choice is VST and the second VLD.
procedure make_op(var q: Queued; first: boolean; l: Loc);
begin
  undefine q;
  if STORES then
    q.mul := false;
    q.mem := true;
    if first then
      q.rd := l;
    else
      q.ra := l;
    end;
  else
    q.mul := first;
    q.mem := false;
    q.rd := l;
    q.ra := 1 - l;
  end;
end;

procedure to_op(var op: Op; q: Queued);
begin
  undefine op;
  if !isundefined(q.rd) then
    op.rd := q.rd;
  end;
  if !isundefined(q.ra) then
    op.ra := q.ra;
  end;
  op.mul := q.mul;
  op.mem := q.mem;
  if !isundefined(q.lat) then
    op.lat := q.lat;
  end;
end;

function store_distance(l: Loc): Dist;
begin
  for d := 1 to 7 do
    if !isundefined(stores[d]) & stores[d] = l then
      return d;
    end;
  end;
  return 0;
end;

function compare_ready(): boolean;
begin
  return live(dm) & dm.epoch = chk_epoch
       & (!DATA | (live(slice[SHADOW].ex2) & slice[SHADOW].ex2.epoch = chk_epoch));
end;

-- LATENCY COUNTERS

procedure tick(var op: Op);
begin
  if live(op) & !isundefined(op.lat) & op.lat < LAT_MAX then
    op.lat := op.lat + 1;
  end;
end;

procedure tick_queued(var q: Queued);
begin
  if queued(q) & !isundefined(q.lat) & q.lat < LAT_MAX then
    q.lat := q.lat + 1;
  end;
end;

procedure tick_all();
begin
  tick_queued(west);
  for i: Queue do
    tick_queued(fifo[i]);
  end;
  tick(iss);
end;

startstate
begin
  undefine slice;
  for c: Copy do
    slice[c].epoch := false;
    slice[c].count := 0;
    if DATA & !STORES then
      for r: Loc do
        slice[c].bank[r] := 0;
      end;
    end;
  end;

  sender := CREDITS;
  credit := false;
  undefine west;
  undefine fifo;
  fifo_count := 0;
  held := false;
  waited := false;
  last_rd := 0;
  undefine waiting;

  seq_epoch := false;
  undefine iss;
  undefine dl1;
  undefine dl2;
  ring := 0;
  undefine stores;

  chk_epoch := false;
  undefine cin_m;
  undefine dm;
  cm := IDLE;
  undefine cm_rec;
  undefine line;
  if STORES then
    for r: Loc do
      line[r] := 0;
    end;
  end;

  for r: Loc do
    pending[r] := 0;
  end;
end;

-- Each rule is one clock edge, in which the sender sends or holds and any
-- compare may fail. Without the front end the sequencer issues any operation
-- or none, which covers the replay after a flush. Unused choices are pinned
-- to avoid rules that repeat each other.
ruleset send: boolean; first: boolean; l: Loc; fault: boolean do
  rule "clock"
    (send -> (FRONT_END -> sender > 0) & (!FRONT_END -> !queued(waiting)))
    & (!send -> (!first & l = 0))
    & ((send & !STORES) -> (first = (l != last_rd)))
    & (fault -> FAULTS & !FRONT_END & compare_ready())
  ==>
  var
    old_iss: Op;
    old_dl2: Op;
    old_cm: Cmd;
    old_rec: Entry;
    old_credit: boolean;
    mv: boolean;
    sv: boolean;
    cand: Queued;
    op: Op;
    from_queue: boolean;
    issued: boolean;
    ret: boolean;
    head: boolean;
  begin
    old_iss := iss;
    old_dl2 := dl2;
    old_cm := cm;
    old_rec := cm_rec;
    old_credit := credit;

    -- shared scratchpad read, one value for both copies
    if load(dl1) & dl1.dist = 0 then
      dl1.got := line[dl1.ra];
      if load(slice[MAIN].sin) then
        slice[MAIN].sin.got := line[dl1.ra];
      end;
    end;

    -- checker compare
    mv := live(dm) & dm.epoch = chk_epoch;
    sv := live(slice[SHADOW].ex2) & slice[SHADOW].ex2.epoch = chk_epoch & old_cm != FLUSH;
    if !DATA then
      sv := mv;
    end;
    assert mv = sv "main and shadow records do not meet at the compare";
    cm := IDLE;
    undefine cm_rec;
    if mv & sv then
      assert !DATA | same_write(dm, slice[SHADOW].ex2) "main and shadow records differ";
      if fault then
        cm := FLUSH;
        chk_epoch := !chk_epoch;
      else
        cm := COMMIT;
        if !isundefined(dm.rd) then
          cm_rec.rd := dm.rd;
          cm_rec.mem := dm.mem;
          cm_rec.age := dm.age;
          pending[dm.rd] := pending[dm.rd] - 1;
          if STORES & dm.mem then
            line[dm.rd] := dm.age;
          end;
        end;
        assert ring > 0 "commit with an empty replay ring";
        ring := ring - 1;
      end;
    end;
    dm := cin_m;
    cin_m := slice[MAIN].ex2;
    if cm = FLUSH then
      undefine dm;
    end;
    if live(cin_m) then
      undefine cin_m.ra;
      undefine cin_m.want;
      undefine cin_m.got;
      undefine cin_m.dist;
    end;

    -- slices
    if DATA then
      undefine old_iss.lat;
      step(slice[MAIN], MAIN, old_iss, old_cm, old_rec);
      step(slice[SHADOW], SHADOW, old_dl2, old_cm, old_rec);
      dl2 := dl1;
      dl1 := old_iss;
    end;

    -- sequencer rewind
    if old_cm = FLUSH then
      seq_epoch := !seq_epoch;
      rebase();
      ring := 0;
      undefine stores;
    end;

    -- candidate: the held or a new operation, or the FIFO head, else the bypass
    from_queue := false;
    head := fifo_count > 0 | queued(west);
    undefine cand;
    if !FRONT_END then
      if old_cm = FLUSH then
        undefine waiting;
      end;
      if queued(waiting) then
        cand := waiting;
      elsif send then
        make_op(cand, first, l);
        if !STORES then
          last_rd := l;
        end;
      end;
    elsif fifo_count > 0 then
      cand := fifo[0];
      from_queue := true;
    elsif queued(west) then
      cand := west;
      from_queue := true;
    end;

    -- scoreboard and issue
    issued := false;
    undefine op;
    if queued(cand) then
      to_op(op, cand);
      op.epoch := seq_epoch;
      issued := !stalls(op);
    end;
    undefine iss;
    undefine waiting;
    if !FRONT_END & queued(cand) & !issued then
      waiting := cand;
    end;
    if issued then
      if load(op) then
        op.dist := store_distance(op.ra);
      end;
      if reads(op) then
        op.want := 0;
      end;
      if !isundefined(op.rd) then
        bump(op.rd);
        pending[op.rd] := up(pending[op.rd]);
        op.age := 0;
        if reads(op) & op.ra = op.rd then
          op.want := 1;
        end;
      end;
      iss := op;
      if DATA then
        assert ring < RING "replay ring overflows";
        ring := ring + 1;
      end;
    end;

    -- lines of the VSTs of the last seven cycles
    if STORES then
      for d := 7 to 2 by -1 do
        if isundefined(stores[d - 1]) then
          undefine stores[d];
        else
          stores[d] := stores[d - 1];
        end;
      end;
      undefine stores[1];
      if issued & !isundefined(iss.rd) then
        stores[1] := iss.rd;
      end;
    end;

    -- input FIFO, with the west register written behind the head
    if from_queue & issued then
      if fifo_count > 0 then
        for i: Queue do
          if i + 1 < fifo_count then
            fifo[i] := fifo[i + 1];
          end;
        end;
        fifo_count := fifo_count - 1;
        undefine fifo[fifo_count];
      else
        undefine west;
      end;
    end;
    if queued(west) then
      assert fifo_count < CREDITS "input FIFO overflows";
      fifo[fifo_count] := west;
      fifo_count := fifo_count + 1;
    end;

    -- Operation credits. The operation written from the west register at this
    -- edge counts as one that the FIFO still holds, or a burst of dependent
    -- multiplies gets two credits back before the first is held.
    ret := false;
    if from_queue & issued then
      if HOLD_CREDIT & waited & !held & fifo_count > 0 then
        held := true;
      else
        ret := true;
      end;
    end;
    if !ret & held & fifo_count = 0 then
      ret := true;
      held := false;
    end;
    waited := head & !(from_queue & issued);

    -- sender, which sees its credit a cycle after the credit register
    undefine west;
    if old_credit then
      sender := sender + 1;
    end;
    if send & FRONT_END then
      sender := sender - 1;
      make_op(west, first, l);
      if !STORES then
        last_rd := l;
      end;
      west.lat := 0;
    end;
    credit := ret;

    tick_all();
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

invariant "operation credits are conserved"
  sender + (credit ? 1 : 0) + (queued(west) ? 1 : 0) + fifo_count + (held ? 1 : 0) = CREDITS;

-- Nothing waits after issue, and an operation in the issue register has its
-- result nine cycles later, when the record pair has met at the compare.
invariant "every operation has its result within 16 cycles"
  (live(iss) & !isundefined(iss.lat)) -> iss.lat + 9 <= LATENCY_BOUND;

cover "an operation has its result in cycle 16" live(iss) & !isundefined(iss.lat) & iss.lat + 9 = LATENCY_BOUND;
