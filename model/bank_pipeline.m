-- Cycle-level model of the milkfish_bank pipeline at its smallest colliding size

const
  WORDS: 2;
  SUBS: 2;
  LANES: 2;
  WMB: 2;
  FILLS: 2;
  HOLD_WAIT: 4;
  HOLD_GAP: 3;
  AGE_LIMIT: 28;
  WRITES: WORDS * 6;
  FILL_CHOICES: WORDS * 2;
  -- data values (both lanes or the low lane only) and the starvation watch
  DATA: true;
  WIDE_DATA: true;
  WATCH: false;
  -- the plan's literal fill rule orders a fill only after partial writes
  FILL_AFTER_PARTIAL_ONLY: false;

type
  Word: 0..WORDS-1;
  Sub: 0..SUBS-1;
  Lane: 0..LANES-1;
  Entry: 0..WMB-1;
  Slot: 0..FILLS-1;
  Bytes: array[Lane] of boolean;
  Rank: 0..WMB+FILLS;
  Age: 0..AGE_LIMIT;
  Kind: enum { DRAIN, FILL };

  WmbEntry: record
    valid: boolean;
    addr: Word;
    data: Bytes;
    mask: Bytes;
    closed: boolean;
    rmw: boolean;
    rank: Rank;
    watched: boolean;
  end;

  FillEntry: record
    valid: boolean;
    addr: Word;
    data: Bytes;
    rank: Rank;
    watched: boolean;
  end;

  Candidate: record
    valid: boolean;
    kind: Kind;
    entry: Entry;
    write: boolean;
  end;

  ReadIn: record
    valid: boolean;
    addr: Word;
    expect: Bytes;
  end;

  ReadOut: record
    valid: boolean;
    sub: Sub;
    fwd_valid: Bytes;
    fwd_data: Bytes;
    expect: Bytes;
  end;

  WriteIn: record
    valid: boolean;
    addr: Word;
    data: Bytes;
    strb: Bytes;
  end;

  FillIn: record
    valid: boolean;
    addr: Word;
    data: Bytes;
  end;

  Bank: record
    rin: ReadIn;
    r2: ReadOut;
    win: WriteIn;
    fin: FillIn;
    wmb: array[Entry] of WmbEntry;
    older: array[Entry] of array[Entry] of boolean;
    fifo: array[Slot] of FillEntry;
    cand: array[Sub] of Candidate;
    prefer_fill: array[Sub] of boolean;
    wait: array[Sub] of 0..HOLD_WAIT;
    mem: array[Word] of Bytes;
    mout: array[Sub] of Bytes;
    credits_owed: 0..WMB;
    wr_credit: boolean;
    fill_credit: boolean;
    bank_hold: boolean;
  end;

var
  b: Bank;
  shadow: array[Word] of Bytes;
  wr_credits: 0..WMB;
  fill_credits: 0..FILLS;
  gap_owed: boolean;
  gap_due: 0..HOLD_GAP;
  watching: boolean;
  watch_age: Age;

function sub_of(w: Word): Sub;
begin
  return w % SUBS;
end;

function bit(v: 0..3; l: Lane): boolean;
begin
  if l = 0 then
    return v % 2 = 1;
  else
    return v / 2 = 1;
  endif;
end;

function full(m: Bytes): boolean;
begin
  return forall l: Lane do m[l] endforall;
end;

function fill_pending(w: Word): boolean;
begin
  return (b.fin.valid & b.fin.addr = w)
       | exists i: Slot do b.fifo[i].valid & b.fifo[i].addr = w endexists;
end;

-- items still to land on word w, counted in the next state
function pending(n: Bank; w: Word): Rank;
var count: Rank;
begin
  count := 0;
  for e: Entry do
    if n.wmb[e].valid & n.wmb[e].addr = w then
      count := count + 1;
    endif;
  endfor;
  for i: Slot do
    if n.fifo[i].valid & n.fifo[i].addr = w then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- landing order check: the item must be the oldest of its word
procedure land(var n: Bank; w: Word; rank: Rank);
begin
  assert rank = 0 "same-word accesses landed out of arrival order";
  for e: Entry do
    if n.wmb[e].valid & n.wmb[e].addr = w then
      n.wmb[e].rank := n.wmb[e].rank - 1;
    endif;
  endfor;
  for i: Slot do
    if n.fifo[i].valid & n.fifo[i].addr = w then
      n.fifo[i].rank := n.fifo[i].rank - 1;
    endif;
  endfor;
end;

procedure clear_entry(var x: WmbEntry);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_slot(var x: FillEntry);
begin
  undefine x;
  x.valid := false;
end;

function blocked(e: Entry): boolean;
begin
  return exists f: Entry do
    f != e & b.wmb[f].valid & b.wmb[f].addr = b.wmb[e].addr & b.older[f][e]
  endexists;
end;

function fill_blocked(w: Word): boolean;
begin
  return exists e: Entry do
    b.wmb[e].valid & b.wmb[e].addr = w
    & (!FILL_AFTER_PARTIAL_ONLY | !full(b.wmb[e].mask) | b.wmb[e].closed)
  endexists;
end;

procedure cycle(rd: 0..WORDS; wa: 0..WORDS; wd: 0..3; ws: 0..3; fa: 0..WORDS; fd: 0..3; watch: 0..2);
var
  n: Bank;
  v: boolean;
  reads: array[Sub] of boolean;
  grant: array[Sub] of boolean;
  granted: array[Entry] of boolean;
  fill_granted: boolean;
  eligible: array[Entry] of boolean;
  write_ok: array[Entry] of boolean;
  pick: 0..WMB;
  fill_ok: boolean;
  freed: 0..WMB;
  merged: boolean;
  target: 0..WMB;
  hit_open: 0..WMB;
  hit_closed: 0..WMB;
  c: Candidate;
  w: Word;
begin
  n := b;

  -- output register: merge forwarded bytes over the macro word
  if b.r2.valid then
    for l: Lane do
      if b.r2.fwd_valid[l] then
        v := b.r2.fwd_data[l];
      else
        v := b.mout[b.r2.sub][l];
      endif;
      assert v = b.r2.expect[l] "read returned a byte that is not the newest";
    endfor;
  endif;

  -- sub-bank grants, reads first
  for s: Sub do
    reads[s] := b.rin.valid & sub_of(b.rin.addr) = s;
    grant[s] := b.cand[s].valid & !reads[s];
  endfor;
  for e: Entry do
    granted[e] := false;
  endfor;
  fill_granted := false;
  freed := 0;
  n.fill_credit := false;

  for s: Sub do
    undefine n.mout[s];
  endfor;
  if b.rin.valid then
    n.mout[sub_of(b.rin.addr)] := b.mem[b.rin.addr];
  endif;

  for s: Sub do
    if grant[s] then
      c := b.cand[s];
      if c.kind = FILL then
        assert b.fifo[0].valid & sub_of(b.fifo[0].addr) = s "fill candidate lost";
        w := b.fifo[0].addr;
        n.mem[w] := b.fifo[0].data;
        for i: Slot do
          if i < FILLS - 1 then
            n.fifo[i] := n.fifo[i + 1];
          else
            clear_slot(n.fifo[i]);
          endif;
        endfor;
        land(n, w, b.fifo[0].rank);
        n.fill_credit := true;
        fill_granted := true;
      else
        assert b.wmb[c.entry].valid & sub_of(b.wmb[c.entry].addr) = s "drain candidate lost";
        granted[c.entry] := true;
        w := b.wmb[c.entry].addr;
        if c.write then
          assert full(b.wmb[c.entry].mask) "drain wrote a partial word";
          n.mem[w] := b.wmb[c.entry].data;
          clear_entry(n.wmb[c.entry]);
          for f: Entry do
            n.older[f][c.entry] := false;
            n.older[c.entry][f] := false;
          endfor;
          land(n, w, b.wmb[c.entry].rank);
          freed := freed + 1;
        else
          n.mout[s] := b.mem[w];
          n.wmb[c.entry].closed := true;
          n.wmb[c.entry].rmw := true;
        endif;
      endif;
      n.prefer_fill[s] := c.kind = DRAIN;
    endif;
  endfor;

  -- waiting time of the watched item
  if watching then
    if exists e: Entry do n.wmb[e].valid & n.wmb[e].watched endexists
       | exists i: Slot do n.fifo[i].valid & n.fifo[i].watched endexists then
      assert watch_age < AGE_LIMIT "a drain or fill starved";
      watch_age := watch_age + 1;
    else
      watching := false;
      undefine watch_age;
    endif;
  endif;

  -- read-modify-write merge
  for e: Entry do
    if b.wmb[e].valid & b.wmb[e].rmw then
      for l: Lane do
        if !b.wmb[e].mask[l] then
          n.wmb[e].data[l] := b.mout[sub_of(b.wmb[e].addr)][l];
        endif;
        n.wmb[e].mask[l] := true;
      endfor;
      n.wmb[e].rmw := false;
    endif;
  endfor;

  -- write input: merge into an open entry of the word, else allocate
  merged := false;
  if b.win.valid then
    target := WMB;
    for e: Entry do
      if b.wmb[e].valid & b.wmb[e].addr = b.win.addr & !b.wmb[e].closed
         & !(granted[e] & b.cand[sub_of(b.win.addr)].write) then
        assert target = WMB "two open entries for one word";
        target := e;
      endif;
    endfor;
    if target != WMB then
      for l: Lane do
        if b.win.strb[l] then
          n.wmb[target].data[l] := b.win.data[l];
          n.wmb[target].mask[l] := true;
        endif;
      endfor;
      merged := true;
    else
      for e: Entry do
        if target = WMB & !b.wmb[e].valid then
          target := e;
        endif;
      endfor;
      assert target != WMB "write arrived with no free entry";
      n.wmb[target].valid := true;
      n.wmb[target].addr := b.win.addr;
      n.wmb[target].mask := b.win.strb;
      for l: Lane do
        n.wmb[target].data[l] := b.win.strb[l] & b.win.data[l];
      endfor;
      n.wmb[target].closed := false;
      n.wmb[target].rmw := false;
      n.wmb[target].watched := watch = 1;
      if watch = 1 then
        watching := true;
        watch_age := 0;
      endif;
      n.wmb[target].rank := pending(n, b.win.addr) - 1;
      for f: Entry do
        n.older[f][target] := f != target & b.wmb[f].valid;
        n.older[target][f] := false;
      endfor;
    endif;
  endif;

  -- fill input
  if b.fin.valid then
    target := WMB;
    for i: Slot do
      if target = WMB & !n.fifo[i].valid then
        target := i;
      endif;
    endfor;
    assert target != WMB "fill arrived with a full fill buffer";
    n.fifo[target].valid := true;
    n.fifo[target].addr := b.fin.addr;
    n.fifo[target].data := b.fin.data;
    n.fifo[target].watched := watch = 2;
    if watch = 2 then
      watching := true;
      watch_age := 0;
    endif;
    n.fifo[target].rank := pending(n, b.fin.addr) - 1;
  endif;

  -- candidates for the next cycle
  for s: Sub do
    for e: Entry do
      write_ok[e] := b.wmb[e].valid & (full(b.wmb[e].mask) | b.wmb[e].rmw);
      eligible[e] := b.wmb[e].valid & sub_of(b.wmb[e].addr) = s & !granted[e] & !blocked(e)
                     & (write_ok[e] | !b.wmb[e].closed);
    endfor;
    pick := WMB;
    for e: Entry do
      if eligible[e] & !exists f: Entry do eligible[f] & b.older[f][e] endexists then
        pick := e;
      endif;
    endfor;
    fill_ok := b.fifo[0].valid & sub_of(b.fifo[0].addr) = s & !fill_granted
               & !fill_blocked(b.fifo[0].addr);
    undefine n.cand[s];
    n.cand[s].valid := false;
    if fill_ok & (pick = WMB | n.prefer_fill[s]) then
      n.cand[s].valid := true;
      n.cand[s].kind := FILL;
    elsif pick != WMB then
      n.cand[s].valid := true;
      n.cand[s].kind := DRAIN;
      n.cand[s].entry := pick;
      n.cand[s].write := write_ok[pick];
    endif;
  endfor;

  -- bank_hold after HOLD_WAIT cycles lost to reads
  n.bank_hold := false;
  for s: Sub do
    if b.cand[s].valid & !grant[s] then
      if b.wait[s] < HOLD_WAIT then
        n.wait[s] := b.wait[s] + 1;
        if b.wait[s] + 1 = HOLD_WAIT then
          n.bank_hold := true;
        endif;
      endif;
    else
      n.wait[s] := 0;
    endif;
  endfor;

  -- write credits, one pulse per cycle, the first freed one at once
  if merged then
    freed := freed + 1;
  endif;
  n.wr_credit := b.credits_owed + freed > 0;
  if b.credits_owed + freed > 0 then
    n.credits_owed := b.credits_owed + freed - 1;
  else
    n.credits_owed := 0;
  endif;

  -- forward select, taken while the macro samples the read address
  undefine n.r2;
  n.r2.valid := false;
  if b.rin.valid then
    hit_open := WMB;
    hit_closed := WMB;
    for e: Entry do
      if b.wmb[e].valid & b.wmb[e].addr = b.rin.addr then
        if b.wmb[e].closed then
          assert hit_closed = WMB "two closed entries for one word";
          hit_closed := e;
        else
          hit_open := e;
        endif;
      endif;
    endfor;
    if hit_open != WMB & hit_closed != WMB then
      assert b.older[hit_closed][hit_open] "open entry older than the closed one";
    endif;
    n.r2.valid := true;
    n.r2.sub := sub_of(b.rin.addr);
    n.r2.expect := b.rin.expect;
    for l: Lane do
      n.r2.fwd_valid[l] := false;
      n.r2.fwd_data[l] := false;
      if hit_open != WMB then
        if b.wmb[hit_open].mask[l] then
          n.r2.fwd_valid[l] := true;
          n.r2.fwd_data[l] := b.wmb[hit_open].data[l];
        endif;
      endif;
      if !n.r2.fwd_valid[l] & hit_closed != WMB then
        if b.wmb[hit_closed].mask[l] then
          n.r2.fwd_valid[l] := true;
          n.r2.fwd_data[l] := b.wmb[hit_closed].data[l];
        endif;
      endif;
    endfor;
  endif;

  -- port input registers
  undefine n.rin;
  n.rin.valid := false;
  if rd < WORDS then
    n.rin.valid := true;
    n.rin.addr := rd;
    n.rin.expect := shadow[rd];
  endif;
  undefine n.win;
  n.win.valid := false;
  if wa < WORDS then
    n.win.valid := true;
    n.win.addr := wa;
    for l: Lane do
      n.win.data[l] := bit(wd, l);
      n.win.strb[l] := bit(ws, l);
      if n.win.strb[l] then
        shadow[wa][l] := n.win.data[l];
      endif;
    endfor;
  endif;
  undefine n.fin;
  n.fin.valid := false;
  if fa < WORDS then
    n.fin.valid := true;
    n.fin.addr := fa;
    for l: Lane do
      n.fin.data[l] := bit(fd, l);
    endfor;
    shadow[fa] := n.fin.data;
  endif;

  b := n;
end;

startstate
begin
  undefine b;
  b.rin.valid := false;
  b.r2.valid := false;
  b.win.valid := false;
  b.fin.valid := false;
  for e: Entry do
    b.wmb[e].valid := false;
    for f: Entry do
      b.older[e][f] := false;
    endfor;
  endfor;
  for i: Slot do
    b.fifo[i].valid := false;
  endfor;
  for s: Sub do
    b.cand[s].valid := false;
    b.prefer_fill[s] := false;
    b.wait[s] := 0;
  endfor;
  for w: Word do
    for l: Lane do
      b.mem[w][l] := false;
      shadow[w][l] := false;
    endfor;
  endfor;
  b.credits_owed := 0;
  b.wr_credit := false;
  b.fill_credit := false;
  b.bank_hold := false;
  wr_credits := WMB;
  fill_credits := FILLS;
  gap_owed := false;
  undefine gap_due;
  watching := false;
  undefine watch_age;
end;

-- write choices: a strobe pattern and one data bit for every strobed lane
function write_addr(x: 0..WRITES): Word;
begin
  return x / 6;
end;

function write_strb(x: 0..WRITES): 0..3;
begin
  return (x % 6) / 2 + 1;
end;

function write_data(x: 0..WRITES): 0..3;
begin
  if x % 2 = 0 then
    return 0;
  else
    return write_strb(x);
  endif;
end;

-- one clock cycle: the environment drives the pins, the bank advances
ruleset rd: 0..WORDS; wr: 0..WRITES; fl: 0..FILL_CHOICES; watch: 0..2 do
  rule "cycle"
    (wr < WRITES -> (wr_credits > 0 & !fill_pending(write_addr(wr))))
    & (fl < FILL_CHOICES -> fill_credits > 0)
    & (!DATA -> ((wr = WRITES | write_data(wr) = 0) & (fl = FILL_CHOICES | fl % 2 = 0)))
    & (!WATCH -> watch = 0)
    & (!WIDE_DATA -> (wr = WRITES | write_data(wr) < 2))
    & (watch = 1 -> (!watching & b.win.valid))
    & (watch = 2 -> (!watching & b.fin.valid))
    & (rd < WORDS -> (!fill_pending(rd) & !(gap_owed & gap_due = 1)))
  ==>
  var wa: 0..WORDS; wd: 0..3; ws: 0..3; fa: 0..WORDS; fd: 0..3;
  begin
    -- pin values of this choice
    if wr < WRITES then
      wa := write_addr(wr);
      ws := write_strb(wr);
      wd := write_data(wr);
    else
      wa := WORDS;
      ws := 0;
      wd := 0;
    endif;
    if fl < FILL_CHOICES then
      fa := fl / 2;
      if WIDE_DATA then
        fd := 3 * (fl % 2);
      else
        fd := fl % 2;
      endif;
    else
      fa := WORDS;
      fd := 0;
    endif;

    -- credits as the top counts them
    if wa < WORDS then
      wr_credits := wr_credits - 1;
    endif;
    if b.wr_credit then
      assert wr_credits < WMB "write credits exceed the buffer";
      wr_credits := wr_credits + 1;
    endif;
    if fa < WORDS then
      fill_credits := fill_credits - 1;
    endif;
    if b.fill_credit then
      assert fill_credits < FILLS "fill credits exceed the buffer";
      fill_credits := fill_credits + 1;
    endif;

    -- the top leaves a read gap within HOLD_GAP cycles of bank_hold
    if gap_owed then
      if rd = WORDS then
        gap_owed := false;
        undefine gap_due;
      else
        gap_due := gap_due - 1;
      endif;
    endif;
    if b.bank_hold & !gap_owed then
      gap_owed := true;
      gap_due := HOLD_GAP;
    endif;

    cycle(rd, wa, wd, ws, fa, fd, watch);
  endrule;
endruleset;

-- a word with nothing in flight holds its newest value
invariant "data at rest"
  forall w: Word do
    (fill_pending(w)
     | (b.win.valid & b.win.addr = w)
     | exists e: Entry do b.wmb[e].valid & b.wmb[e].addr = w endexists)
    | forall l: Lane do b.mem[w][l] = shadow[w][l] endforall
  endforall;
