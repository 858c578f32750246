-- Tile directory and memory port of Milkfish-TLA, message level
--
-- Every copy of a block carries one bit that says whether it holds the newest
-- write, and a write clears that bit in every other copy.

const
  SLOTS: 2;
  TILES: 3;
  TILE_SPACE: 4;
  BLOCKS: 2;
  CONTEXTS: 2;
  FILLS: 2;
  WB_CONTEXTS: 2;
  BURSTS: 2;
  DESCRIPTORS: 2;
  READ: 0;
  WRITE: 1;
  -- run_directory_model.sh turns these off per configuration
  MAINTENANCE: true;
  QUIESCE: true;
  STALL: true;
  FILL_ERRORS: true;
  READS: true;

type
  Slot: scalarset(SLOTS);
  Tile: 0..TILES-1;
  TileAddress: 0..TILE_SPACE-1;
  Block: 0..BLOCKS-1;
  Count: 0..BLOCKS;
  Context: 0..CONTEXTS-1;
  Fill: scalarset(FILLS);
  WbContext: scalarset(WB_CONTEXTS);
  BurstIndex: 0..BURSTS-1;
  BurstCount: 0..BURSTS;
  Descriptor: 0..DESCRIPTORS-1;

  SlotState: enum { S_INVALID, S_FILLING, S_RESIDENT, S_WRITEBACK };
  FillState: enum { F_IDLE, F_DATA };
  WbKind: enum { K_CLEAN, K_EVICT };
  ContextState: enum { C_IDLE, C_LOOKUP, C_PINNED, C_DIRTY, C_UNPIN };
  MaintOp: enum { M_CLEAN, M_INVALIDATE, M_CLEAN_INVALIDATE };
  MaintState: enum { M_IDLE, M_SCAN, M_DRAIN };

  SlotRecord: record
    state: SlotState;
    tag: Tile;
    dirty: array [Block] of boolean;
    fresh: array [Block] of boolean;
    pin: array [Context] of boolean;
    fill_failed: boolean;
    cleaning: boolean;
    wb_failed: boolean;
    hold: boolean;
  end;

  FillRecord: record
    state: FillState;
    slot: Slot;
    beats: Count;
    written: Count;
    failed: boolean;
  end;

  -- one fill word in flight to a bank, one credit per bank
  BankRecord: record
    busy: boolean;
    fill: Fill;
    fresh: boolean;
  end;

  WbRecord: record
    busy: boolean;
    slot: Slot;
    tile: Tile;
    kind: WbKind;
    next: Count;
    outstanding: BurstCount;
    failed: boolean;
    maint: boolean;
  end;

  -- write bursts in AW order, entry 0 oldest
  BurstRecord: record
    id: WbContext;
    tile: Tile;
    first: Block;
    length: Count;
    fresh: array [Block] of boolean;
    landed: boolean;
  end;

  ContextRecord: record
    state: ContextState;
    tile: Tile;
    block: Block;
    slot: Slot;
  end;

var
  mem_fresh: array [Tile] of array [Block] of boolean;
  slots: array [Slot] of SlotRecord;
  fills: array [Fill] of FillRecord;
  banks: array [Block] of BankRecord;
  wbs: array [WbContext] of WbRecord;
  bursts: array [BurstIndex] of BurstRecord;
  burst_count: BurstCount;
  contexts: array [Context] of ContextRecord;
  read_stalled: boolean;

  maint_state: MaintState;
  maint_op: MaintOp;
  maint_all: boolean;
  maint_descriptor: Descriptor;
  maint_visited: array [Slot] of boolean;
  maint_pending: array [Slot] of boolean;
  maint_failed: boolean;
  written_since: array [Tile] of array [Block] of boolean;

  quiesce: boolean;
  quiesced: boolean;

-- descriptors as base, row pitch, width and height in tiles
function desc_base(d: Descriptor): TileAddress;
begin
  if d = 0 then return 0; else return 1; endif;
end;

function desc_pitch(d: Descriptor): TileAddress;
begin
  if d = 0 then return 2; else return 1; endif;
end;

function desc_width(d: Descriptor): TileAddress;
begin
  return 1;
end;

function desc_height(d: Descriptor): TileAddress;
begin
  return 2;
end;

-- membership by address, as the serial divider computes it
function member_by_address(base: TileAddress; pitch: TileAddress; width: TileAddress; height: TileAddress; t: TileAddress): boolean;
var offset: 0..TILE_SPACE-1;
begin
  offset := (t + TILE_SPACE - base) % TILE_SPACE;
  if pitch = 0 then
    return false;
  endif;
  return offset / pitch < height & offset % pitch < width;
end;

-- membership by walking the surface, as the address generator maps it
function member_by_walk(base: TileAddress; pitch: TileAddress; width: TileAddress; height: TileAddress; t: TileAddress): boolean;
begin
  for ty: 0..TILE_SPACE-1 do
    for tx: 0..TILE_SPACE-1 do
      if tx < width & ty < height & (base + ty * pitch + tx) % TILE_SPACE = t then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function maint_member(t: Tile): boolean;
begin
  if maint_all then
    return true;
  endif;
  return member_by_address(desc_base(maint_descriptor), desc_pitch(maint_descriptor), desc_width(maint_descriptor), desc_height(maint_descriptor), t);
end;

function pinned(s: Slot): boolean;
begin
  return slots[s].pin[READ] | slots[s].pin[WRITE];
end;

function any_dirty(s: Slot): boolean;
begin
  return exists b: Block do slots[s].dirty[b] endexists;
end;

function holds(s: Slot; t: Tile): boolean;
begin
  return slots[s].state != S_INVALID & slots[s].tag = t;
end;

-- a slot whose fill failed no longer answers lookups of its tile
function matches(s: Slot; t: Tile): boolean;
begin
  return holds(s, t) & !slots[s].fill_failed;
end;

function cached(t: Tile): boolean;
begin
  return exists s: Slot do matches(s, t) endexists;
end;

function clean_candidate(s: Slot): boolean;
begin
  return slots[s].state = S_INVALID
       | (slots[s].state = S_RESIDENT & !any_dirty(s) & !pinned(s) & !slots[s].cleaning & !slots[s].hold);
end;

function dirty_candidate(s: Slot): boolean;
begin
  return slots[s].state = S_RESIDENT & any_dirty(s) & !pinned(s) & !slots[s].cleaning & !slots[s].hold;
end;

function fill_busy(): boolean;
begin
  return exists f: Fill do fills[f].state != F_IDLE endexists;
end;

function fill_free(): boolean;
begin
  return exists f: Fill do fills[f].state = F_IDLE endexists;
end;

function wb_free(): boolean;
begin
  return exists w: WbContext do !wbs[w].busy endexists;
end;

function evicting(): boolean;
begin
  return exists w: WbContext do wbs[w].busy & wbs[w].kind = K_EVICT & !wbs[w].maint endexists;
end;

function mem_idle(): boolean;
begin
  return !fill_busy() & !(exists w: WbContext do wbs[w].busy endexists) & burst_count = 0;
end;

function slot_ready(s: Slot): boolean;
begin
  return slots[s].state = S_RESIDENT;
end;

function slot_error(s: Slot): boolean;
begin
  return slots[s].state = S_FILLING & slots[s].fill_failed;
end;

procedure clear_slot(s: Slot);
begin
  slots[s].state := S_INVALID;
  undefine slots[s].tag;
  undefine slots[s].fresh;
  for b: Block do
    slots[s].dirty[b] := false;
  endfor;
  slots[s].fill_failed := false;
  slots[s].cleaning := false;
  slots[s].wb_failed := false;
  slots[s].hold := false;
end;

-- a write makes the slot copy the only newest one
procedure write_block(s: Slot; t: Tile; b: Block);
begin
  mem_fresh[t][b] := false;
  for i: BurstIndex do
    if i < burst_count then
      if bursts[i].tile = t & b >= bursts[i].first & b < bursts[i].first + bursts[i].length then
        bursts[i].fresh[b] := false;
      endif;
    endif;
  endfor;
  slots[s].fresh[b] := true;
end;

procedure transfer_start();
begin
  assert !(quiesce & quiesced) "memory transfer started while quiesced";
end;

procedure start_writeback(w: WbContext; s: Slot; kind: WbKind; by_maint: boolean);
begin
  assert !pinned(s) | (kind = K_CLEAN & !slots[s].pin[WRITE]) "writeback of a pinned slot";
  wbs[w].busy := true;
  wbs[w].slot := s;
  wbs[w].tile := slots[s].tag;
  wbs[w].kind := kind;
  wbs[w].next := 0;
  wbs[w].outstanding := 0;
  wbs[w].failed := false;
  wbs[w].maint := by_maint;
  if kind = K_CLEAN then
    slots[s].cleaning := true;
  else
    slots[s].state := S_WRITEBACK;
  endif;
end;

startstate
begin
  -- the divider agrees with the walk whenever the width fits in the pitch
  for base: TileAddress do
    for pitch: TileAddress do
      for width: TileAddress do
        for height: TileAddress do
          if width >= 1 & pitch >= width & height * pitch <= TILE_SPACE then
            for t: TileAddress do
              assert member_by_address(base, pitch, width, height, t) = member_by_walk(base, pitch, width, height, t) "divider membership differs from the walk";
            endfor;
          endif;
        endfor;
      endfor;
    endfor;
  endfor;

  for t: Tile do
    for b: Block do
      mem_fresh[t][b] := true;
      written_since[t][b] := false;
    endfor;
  endfor;
  for s: Slot do
    clear_slot(s);
    for c: Context do
      slots[s].pin[c] := false;
    endfor;
  endfor;
  for f: Fill do
    fills[f].state := F_IDLE;
    undefine fills[f].slot;
    fills[f].beats := 0;
    fills[f].written := 0;
    fills[f].failed := false;
  endfor;
  for b: Block do
    banks[b].busy := false;
    undefine banks[b].fill;
    undefine banks[b].fresh;
  endfor;
  for w: WbContext do
    wbs[w].busy := false;
    undefine wbs[w].slot;
    undefine wbs[w].tile;
    undefine wbs[w].kind;
    wbs[w].next := 0;
    wbs[w].outstanding := 0;
    wbs[w].failed := false;
    wbs[w].maint := false;
  endfor;
  undefine bursts;
  burst_count := 0;
  for c: Context do
    contexts[c].state := C_IDLE;
    undefine contexts[c].tile;
    undefine contexts[c].block;
    undefine contexts[c].slot;
  endfor;
  read_stalled := false;
  maint_state := M_IDLE;
  undefine maint_op;
  maint_all := false;
  undefine maint_descriptor;
  for s: Slot do
    maint_visited[s] := false;
    maint_pending[s] := false;
  endfor;
  maint_failed := false;
  quiesce := false;
  quiesced := false;
end;

-- front: a context starts an access
ruleset c: Context; t: Tile; b: Block do
  rule "access"
    contexts[c].state = C_IDLE & !quiesce & (READS | c = WRITE)
  ==>
  begin
    contexts[c].state := C_LOOKUP;
    contexts[c].tile := t;
    contexts[c].block := b;
  end;
endruleset;

-- directory: lookup hits a slot and pins it
ruleset c: Context; s: Slot do
  rule "lookup hit"
    contexts[c].state = C_LOOKUP
    & matches(s, contexts[c].tile)
    & !slots[s].hold
    & ((slots[s].state = S_RESIDENT & (!slots[s].cleaning | c = READ))
       | slots[s].state = S_FILLING)
  ==>
  begin
    assert !slots[s].pin[c] "second pin from one context";
    slots[s].pin[c] := true;
    contexts[c].state := C_PINNED;
    contexts[c].slot := s;
  end;
endruleset;

-- directory: lookup misses and takes an invalid or clean slot
ruleset c: Context; s: Slot; f: Fill do
  rule "lookup miss allocate"
    contexts[c].state = C_LOOKUP
    & !cached(contexts[c].tile)
    & clean_candidate(s)
    & fills[f].state = F_IDLE
  ==>
  begin
    transfer_start();
    clear_slot(s);
    slots[s].state := S_FILLING;
    slots[s].tag := contexts[c].tile;
    slots[s].pin[c] := true;
    fills[f].state := F_DATA;
    fills[f].slot := s;
    fills[f].beats := 0;
    fills[f].written := 0;
    fills[f].failed := false;
    contexts[c].state := C_PINNED;
    contexts[c].slot := s;
  end;
endruleset;

-- directory: lookup misses, only dirty victims, so one is written back
ruleset c: Context; s: Slot; w: WbContext do
  rule "lookup miss evict"
    contexts[c].state = C_LOOKUP
    & !evicting()
    & !cached(contexts[c].tile)
    & !(exists v: Slot do clean_candidate(v) endexists)
    & dirty_candidate(s)
    & !wbs[w].busy
  ==>
  begin
    transfer_start();
    start_writeback(w, s, K_EVICT, false);
  end;
endruleset;

-- directory: clean the next victim ahead of need while fills are in flight
ruleset s: Slot; w: WbContext do
  rule "background clean"
    fill_busy()
    & dirty_candidate(s)
    & !slots[s].wb_failed
    & !wbs[w].busy
  ==>
  begin
    transfer_start();
    start_writeback(w, s, K_CLEAN, false);
  end;
endruleset;

-- front: beats of a pinned access
ruleset c: Context do
  rule "read beat"
    c = READ & !read_stalled
    & contexts[c].state = C_PINNED
    & (slot_ready(contexts[c].slot) | slot_error(contexts[c].slot))
  ==>
  var s: Slot;
  begin
    s := contexts[c].slot;
    assert slots[s].pin[c] & holds(s, contexts[c].tile) "read through a slot it does not pin";
    if !slot_error(s) then
      assert slots[s].fresh[contexts[c].block] "read returned stale data";
    endif;
    contexts[c].state := C_UNPIN;
  end;

  rule "write beat"
    c = WRITE
    & contexts[c].state = C_PINNED
    & (slot_ready(contexts[c].slot) | slot_error(contexts[c].slot))
  ==>
  var s: Slot;
  begin
    s := contexts[c].slot;
    assert slots[s].pin[c] & holds(s, contexts[c].tile) "write through a slot it does not pin";
    if slot_error(s) then
      contexts[c].state := C_UNPIN;
    else
      write_block(s, contexts[c].tile, contexts[c].block);
      if maint_state != M_IDLE then
        written_since[contexts[c].tile][contexts[c].block] := true;
      endif;
      contexts[c].state := C_DIRTY;
    endif;
  end;

  rule "dirty mark"
    contexts[c].state = C_DIRTY
  ==>
  var s: Slot;
  begin
    s := contexts[c].slot;
    assert slots[s].state = S_RESIDENT & !slots[s].cleaning & slots[s].pin[WRITE] "dirty mark in a state that does not take it";
    slots[s].dirty[contexts[c].block] := true;
    contexts[c].state := C_UNPIN;
  end;

  rule "unpin"
    contexts[c].state = C_UNPIN & !(c = READ & read_stalled)
  ==>
  var s: Slot;
  begin
    s := contexts[c].slot;
    assert slots[s].pin[c] "unpin of a slot that is not pinned";
    slots[s].pin[c] := false;
    if slot_error(s) & !pinned(s) then
      clear_slot(s);
    endif;
    contexts[c].state := C_IDLE;
    undefine contexts[c].tile;
    undefine contexts[c].block;
    undefine contexts[c].slot;
  end;

  -- the read context stops taking R beats for good and keeps its pin
  rule "rready stall"
    STALL & c = READ & !read_stalled & (contexts[c].state = C_PINNED | contexts[c].state = C_UNPIN)
  ==>
  begin
    read_stalled := true;
  end;
endruleset;

-- memory: next R beat of a fill, in order within its ID
ruleset f: Fill; okay: boolean do
  rule "R beat"
    fills[f].state = F_DATA
    & (okay | FILL_ERRORS)
    & fills[f].beats < BLOCKS
    & !banks[fills[f].beats].busy
  ==>
  var k: Block;
  var s: Slot;
  begin
    k := fills[f].beats;
    s := fills[f].slot;
    assert slots[s].state = S_FILLING "R beat for a slot that is not filling";
    banks[k].busy := true;
    banks[k].fill := f;
    banks[k].fresh := mem_fresh[slots[s].tag][k];
    if !okay then
      fills[f].failed := true;
    endif;
    fills[f].beats := fills[f].beats + 1;
  end;
endruleset;

-- bank: fill word written, credit returned
ruleset b: Block do
  rule "fill credit"
    banks[b].busy
  ==>
  var f: Fill;
  var s: Slot;
  begin
    f := banks[b].fill;
    s := fills[f].slot;
    assert fills[f].state = F_DATA & slots[s].state = S_FILLING "fill credit without a fill";
    slots[s].fresh[b] := banks[b].fresh;
    fills[f].written := fills[f].written + 1;
    banks[b].busy := false;
    undefine banks[b].fill;
    undefine banks[b].fresh;
  end;
endruleset;

-- directory: fill done once every credit is back
ruleset f: Fill do
  rule "fill done"
    fills[f].state = F_DATA & fills[f].written = BLOCKS
  ==>
  var s: Slot;
  begin
    s := fills[f].slot;
    if fills[f].failed then
      slots[s].fill_failed := true;
      undefine slots[s].fresh;
      if !pinned(s) then
        clear_slot(s);
      endif;
    else
      slots[s].state := S_RESIDENT;
    endif;
    fills[f].state := F_IDLE;
    undefine fills[f].slot;
    fills[f].beats := 0;
    fills[f].written := 0;
    fills[f].failed := false;
  end;
endruleset;

-- writeback: one burst per run of dirty blocks
ruleset w: WbContext do
  rule "AW burst"
    wbs[w].busy
    & wbs[w].next < BLOCKS
    & burst_count < BURSTS
  ==>
  var s: Slot;
  var first: Block;
  var length: Count;
  begin
    s := wbs[w].slot;
    first := wbs[w].next;
    if !slots[s].dirty[first] then
      wbs[w].next := wbs[w].next + 1;
    else
      transfer_start();
      length := 1;
      if first + 1 < BLOCKS then
        if slots[s].dirty[first + 1] then
          length := 2;
        endif;
      endif;
      for i: BurstIndex do
        if i < burst_count then
          assert !(bursts[i].tile = wbs[w].tile & bursts[i].id != w) "two writebacks of one tile outstanding";
        endif;
      endfor;
      bursts[burst_count].id := w;
      bursts[burst_count].tile := wbs[w].tile;
      bursts[burst_count].first := first;
      bursts[burst_count].length := length;
      for b: Block do
        if b >= first & b < first + length then
          bursts[burst_count].fresh[b] := slots[s].fresh[b];
        endif;
      endfor;
      bursts[burst_count].landed := false;
      burst_count := burst_count + 1;
      wbs[w].outstanding := wbs[w].outstanding + 1;
      wbs[w].next := first + length;
    endif;
  end;
endruleset;

-- memory: W data of a burst lands
ruleset i: BurstIndex do
  rule "W lands"
    i < burst_count & !bursts[i].landed
  ==>
  begin
    for b: Block do
      if b >= bursts[i].first & b < bursts[i].first + bursts[i].length then
        mem_fresh[bursts[i].tile][b] := bursts[i].fresh[b];
      endif;
    endfor;
    bursts[i].landed := true;
  end;
endruleset;

-- memory: B in order within an ID, any order across IDs
ruleset i: BurstIndex; okay: boolean do
  rule "B response"
    i < burst_count
    & (bursts[i].landed | !okay)
    & !(exists j: BurstIndex do j < i & bursts[j].id = bursts[i].id endexists)
  ==>
  var w: WbContext;
  begin
    w := bursts[i].id;
    assert wbs[w].busy & wbs[w].outstanding > 0 "B for an ID with nothing outstanding";
    wbs[w].outstanding := wbs[w].outstanding - 1;
    if !okay then
      wbs[w].failed := true;
    endif;
    for j: BurstIndex do
      if j >= i & j + 1 < burst_count then
        bursts[j] := bursts[j + 1];
      endif;
    endfor;
    burst_count := burst_count - 1;
    undefine bursts[burst_count];
  end;
endruleset;

-- writeback: done after the last B
ruleset w: WbContext do
  rule "writeback done"
    wbs[w].busy & wbs[w].next = BLOCKS & wbs[w].outstanding = 0
  ==>
  var s: Slot;
  begin
    s := wbs[w].slot;
    assert holds(s, wbs[w].tile) "writeback finished on a slot that changed tile";
    if wbs[w].failed then
      slots[s].state := S_RESIDENT;
      slots[s].cleaning := false;
      slots[s].wb_failed := true;
    else
      for b: Block do
        slots[s].dirty[b] := false;
      endfor;
      slots[s].wb_failed := false;
      if wbs[w].kind = K_EVICT then
        assert !pinned(s) "eviction of a pinned slot";
        clear_slot(s);
      else
        slots[s].cleaning := false;
      endif;
    endif;
    if wbs[w].maint then
      maint_pending[s] := false;
      if wbs[w].failed then
        maint_failed := true;
      endif;
    endif;
    wbs[w].busy := false;
    undefine wbs[w].slot;
    undefine wbs[w].tile;
    undefine wbs[w].kind;
    wbs[w].next := 0;
    wbs[w].failed := false;
    wbs[w].maint := false;
  end;
endruleset;

-- maintenance command from the register block
ruleset op: MaintOp; all: boolean; d: Descriptor do
  rule "maint command"
    MAINTENANCE & maint_state = M_IDLE & !quiesce & (all -> d = 0)
  ==>
  begin
    maint_state := M_SCAN;
    maint_op := op;
    maint_all := all;
    if !all then
      maint_descriptor := d;
    endif;
    for s: Slot do
      maint_visited[s] := false;
    endfor;
    maint_failed := false;
    for t: Tile do
      for b: Block do
        written_since[t][b] := false;
      endfor;
    endfor;
  end;
endruleset;

-- maintenance: one slot at a time in any order, waiting for pins and transfers
ruleset s: Slot; w: WbContext do
  rule "maint slot"
    maint_state = M_SCAN & !maint_visited[s]
    & (forall v: Slot do maint_visited[v] | !slots[v].hold | v = s endforall)
  ==>
  var waits: boolean;
  begin
    if slots[s].state = S_INVALID | !maint_member(slots[s].tag) then
      slots[s].hold := false;
      maint_visited[s] := true;
    else
      slots[s].hold := true;
      waits := slots[s].state != S_RESIDENT | slots[s].cleaning | slots[s].pin[WRITE];
      if maint_op != M_CLEAN & slots[s].pin[READ] then
        waits := true;
      endif;
      if maint_op != M_INVALIDATE & any_dirty(s) & wbs[w].busy then
        waits := true;
      endif;
      if !waits then
        if maint_op = M_INVALIDATE then
          -- invalidate discards dirty data, so readers see memory again
          for b: Block do
            mem_fresh[slots[s].tag][b] := true;
          endfor;
          clear_slot(s);
        elsif any_dirty(s) then
          transfer_start();
          if maint_op = M_CLEAN then
            start_writeback(w, s, K_CLEAN, true);
          else
            start_writeback(w, s, K_EVICT, true);
          endif;
          maint_pending[s] := true;
        elsif maint_op = M_CLEAN_INVALIDATE then
          clear_slot(s);
        endif;
        slots[s].hold := false;
        maint_visited[s] := true;
      endif;
    endif;
  end;
endruleset;

rule "maint done"
  maint_state = M_SCAN
  & (forall s: Slot do maint_visited[s] endforall)
  & !(exists s: Slot do maint_pending[s] endexists)
==>
begin
  if maint_op != M_INVALIDATE & !maint_failed then
    for t: Tile do
      if maint_member(t) then
        for b: Block do
          assert written_since[t][b] | mem_fresh[t][b] "clean reported done with a dirty block left";
        endfor;
      endif;
    endfor;
  endif;
  maint_state := M_IDLE;
  undefine maint_op;
  maint_all := false;
  undefine maint_descriptor;
  for s: Slot do
    maint_visited[s] := false;
  endfor;
  maint_failed := false;
  for t: Tile do
    for b: Block do
      written_since[t][b] := false;
    endfor;
  endfor;
end;

-- quiesce from the register block
rule "quiesce request"
  QUIESCE & !quiesce & maint_state = M_IDLE
==>
begin
  quiesce := true;
end;

rule "quiesced"
  quiesce & !quiesced & mem_idle()
  & (forall c: Context do contexts[c].state = C_IDLE endforall)
==>
begin
  quiesced := true;
end;

rule "quiesce release"
  quiesce
==>
begin
  quiesce := false;
  quiesced := false;
end;

-- ownership
invariant "one slot per tile"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & slots[s1].state != S_INVALID & slots[s2].state != S_INVALID & !slots[s1].fill_failed & !slots[s2].fill_failed)
      -> slots[s1].tag != slots[s2].tag
  endforall endforall;

invariant "a pinned slot stays valid and is not evicted"
  forall s: Slot do
    pinned(s) -> (slots[s].state = S_FILLING | slots[s].state = S_RESIDENT)
  endforall;

invariant "pins match the contexts"
  forall c: Context do
    (contexts[c].state = C_PINNED | contexts[c].state = C_DIRTY | contexts[c].state = C_UNPIN)
      -> (slots[contexts[c].slot].pin[c] & holds(contexts[c].slot, contexts[c].tile))
  endforall;

-- data
invariant "a resident copy is the newest"
  forall s: Slot do
    (slots[s].state = S_RESIDENT | slots[s].state = S_WRITEBACK)
      -> forall b: Block do slots[s].fresh[b] endforall
  endforall;

invariant "memory is the newest wherever no dirty copy or burst exists"
  forall t: Tile do forall b: Block do
    (!(exists s: Slot do holds(s, t) & slots[s].state != S_FILLING & slots[s].dirty[b] endexists)
     & !(contexts[WRITE].state = C_DIRTY & contexts[WRITE].tile = t & contexts[WRITE].block = b)
     & !(exists i: BurstIndex do i < burst_count & bursts[i].tile = t endexists))
      -> mem_fresh[t][b]
  endforall endforall;

invariant "no slot ends resident with failed fill data"
  forall s: Slot do
    slots[s].fill_failed -> slots[s].state = S_FILLING
  endforall;

invariant "a failed writeback keeps its blocks dirty"
  forall s: Slot do
    slots[s].wb_failed -> ((slots[s].state = S_RESIDENT | slots[s].state = S_WRITEBACK) & any_dirty(s))
  endforall;

-- deadlock freedom: from every state the design can reach a quiet state
liveness "every access, maintenance command and transfer finishes"
  (contexts[WRITE].state = C_IDLE | (read_stalled & maint_state != M_IDLE & maint_op != M_CLEAN))
  & (contexts[READ].state = C_IDLE | read_stalled)
  & (maint_state = M_IDLE | (read_stalled & maint_op != M_CLEAN))
  & mem_idle();
