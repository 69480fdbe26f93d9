const
  DEPTH: 4;              -- merge-buffer entries
  HIT_AGE: 2;            -- an entry written this many edges ago or less is merged

type
  RowT: 0..1;
  HalfT: 0..1;
  EntryT: 0..DEPTH-1;
  SinceT: 0..4;          -- edges since an entry was written, 4 for free
  WaitT: 0..7;
  SourceT: enum { UNCHANGED, MARKED, OTHER, UNKNOWN };   -- where a halfword came from, seen from the watched read
  MaskT: array [HalfT] of boolean;
  SourcesT: array [HalfT] of SourceT;

  WriteT: record
    valid: boolean;
    row: RowT;
    mask: MaskT;         -- row 0 only
    mark: MaskT;         -- youngest older write of the watched read, per half
    has_entry: boolean;  -- top's allocation
    entry: EntryT;
  end;

  ReadT: record
    valid: boolean;
    row: RowT;
    watched: boolean;
  end;

  SlotT: record
    read: ReadT;
    write: WriteT;
  end;

  MergeEntryT: record
    since: SinceT;
    row: RowT;
    mask: MaskT;
    mark: MaskT;
  end;

  ScoreT: record
    valid: boolean;
    row: RowT;
    no_entry: boolean;
  end;

var
  -- TOP
  reset_q: boolean;
  ready: boolean;
  input_slot: SlotT;
  skid_slot: SlotT;
  spine_write: WriteT;           -- issued one edge ago
  score_old: ScoreT;             -- issued two edges ago
  top_since: array [EntryT] of SinceT;
  top_pointer: EntryT;

  -- SLICE
  port_write: WriteT;            -- edge 2
  transpose_write: WriteT;       -- edge 3
  sram_write: WriteT;            -- edge 4, commits at edge 5
  entries: array [EntryT] of MergeEntryT;
  slice_pointer: EntryT;
  cell: SourcesT;                -- storage of row 0, relative to the watched read

  -- WATCHED READ
  watch_pending: boolean;
  watch_expect: SourcesT;
  watch_wait: WaitT;             -- edges from acceptance to issue
  watch_ahead: 0..1;             -- older reads not yet issued
  watch_stage: 0..6;             -- 0 before issue, else the edge reached
  watch_hit: array [EntryT] of boolean;
  watch_data: SourcesT;
  watch_response: boolean;       -- output valid register at edge 6
  watch_doomed: boolean;         -- in flight at the first edge of a reset

-- HELPERS

procedure ClearWrite(var w: WriteT);
begin
  undefine w;
  w.valid := false;
end;

procedure ClearSlot(var s: SlotT);
begin
  undefine s;
  s.read.valid := false;
  ClearWrite(s.write);
end;

procedure ClearWatch();
begin
  watch_pending := false;
  watch_stage := 0;
  watch_response := false;
  watch_doomed := false;
  undefine watch_expect;
  undefine watch_wait;
  undefine watch_ahead;
  undefine watch_hit;
  undefine watch_data;
  undefine cell;
end;

procedure ClearMarks(var w: WriteT);
begin
  if w.valid then
    if w.row = 0 then
      for h: HalfT do w.mark[h] := false; end;
    end;
  end;
end;

procedure ResetPipeline();
begin
  ClearSlot(input_slot);
  ClearSlot(skid_slot);
  ClearWrite(spine_write);
  undefine score_old;
  score_old.valid := false;
  for e: EntryT do top_since[e] := 4; end;
  top_pointer := 0;
  ClearWrite(port_write);
  ClearWrite(transpose_write);
  ClearWrite(sram_write);
  for e: EntryT do
    undefine entries[e];
    entries[e].since := 4;
  end;
  slice_pointer := 0;
end;

-- Longest read latency, found by this model.
function LatencyLimit(): WaitT;
begin
  if DEPTH >= 4 then return 7; end;
  if DEPTH = 3 then return 10; end;
  return 11;
end;

function SlotEmpty(s: SlotT): boolean;
begin
  return !s.read.valid & !s.write.valid;
end;

function Next(e: EntryT): EntryT;
begin
  if e = DEPTH - 1 then return 0; else return e + 1; end;
end;

function Rotate(e: EntryT; shift: EntryT): EntryT;
begin
  if e >= shift then return e - shift; else return e + DEPTH - shift; end;
end;

procedure RotateWrite(var w: WriteT; shift: EntryT);
begin
  if w.valid then
    if w.has_entry then w.entry := Rotate(w.entry, shift); end;
  end;
end;

-- Entry numbers only matter relative to the pointer.
procedure Canonical();
var
  shift: EntryT;
  old_entries: array [EntryT] of MergeEntryT;
  old_since: array [EntryT] of SinceT;
  old_hit: array [EntryT] of boolean;
begin
  shift := slice_pointer;
  if shift != 0 then
    old_entries := entries;
    old_since := top_since;
    for e: EntryT do
      entries[Rotate(e, shift)] := old_entries[e];
      top_since[Rotate(e, shift)] := old_since[e];
    end;
    if watch_pending & watch_stage = 3 then
      old_hit := watch_hit;
      for e: EntryT do watch_hit[Rotate(e, shift)] := old_hit[e]; end;
    end;
    top_pointer := Rotate(top_pointer, shift);
    slice_pointer := 0;
    RotateWrite(spine_write, shift);
    RotateWrite(port_write, shift);
  end;
end;

-- Mark the youngest in-flight write to row 0 for each half.
procedure MarkWrite(var w: WriteT; var open: MaskT);
begin
  if w.valid then
    if w.row = 0 then
      for h: HalfT do
        if open[h] & w.mask[h] then
          w.mark[h] := true;
          open[h] := false;
          watch_expect[h] := MARKED;
        end;
      end;
    end;
  end;
end;

-- ONE CLOCK EDGE
-- read_kind: 0 none, 1 read of row 0, 2 read of row 1, 3 watched read of row 0
-- write_kind: 0 none, 1 row 0 half 0, 2 row 0 half 1, 3 row 0 both, 4 row 1

procedure Edge(rst_n: boolean; read_kind: 0..3; write_kind: 0..4);
var
  issue_write: boolean;
  got_entry: boolean;
  hold: boolean;
  issue_read: boolean;
  done: boolean;
  accepted: SlotT;
  best: 0..DEPTH;
  best_since: SinceT;
  open: MaskT;
  slice_free: boolean;
  old_reset: boolean;
  next_spine: WriteT;
begin
  old_reset := reset_q;

  -- CONSUMER SAMPLES
  if watch_pending & watch_stage = 6 then
    if watch_response then
      assert !watch_doomed "response for a read in flight at reset";
    else
      assert watch_doomed "read lost without reset";
    end;
    ClearWatch();
  end;

  -- FIRST EDGE OF A RESET
  if !rst_n & !old_reset then
    if watch_pending then
      watch_doomed := true;
      undefine watch_expect;
      undefine watch_hit;
      undefine watch_data;
      undefine cell;
    end;
  end;

  -- WRITE ISSUE AND ALLOCATION
  issue_write := input_slot.write.valid;
  got_entry := false;
  if issue_write then
    got_entry := top_since[top_pointer] >= 4;
    if DEPTH >= 4 then
      assert got_entry "no free entry at depth 4";
    end;
  end;

  -- HOLD
  hold := false;
  if input_slot.read.valid & DEPTH < 4 then
    if score_old.valid then
      if score_old.no_entry & score_old.row = input_slot.read.row then hold := true; end;
    end;
    if spine_write.valid then
      if !spine_write.has_entry & spine_write.row = input_slot.read.row then hold := true; end;
    end;
    if issue_write & !got_entry then
      if input_slot.write.row = input_slot.read.row then hold := true; end;
    end;
  end;
  issue_read := input_slot.read.valid & !hold;
  done := !input_slot.read.valid | issue_read;

  -- READ ORDER
  if issue_read & watch_pending then
    if input_slot.read.watched then
      assert watch_ahead = 0 "read issued before an older read";
      assert watch_wait + 7 <= LatencyLimit() "latency above its bound";
      undefine watch_wait;
    elsif watch_stage = 0 then
      assert watch_ahead > 0 "younger read issued before the watched read";
      watch_ahead := watch_ahead - 1;
    end;
  end;

  -- WATCHED READ PIPELINE
  if watch_pending & watch_stage = 5 then
    watch_stage := 6;
    watch_response := rst_n & !old_reset;
  end;
  if watch_pending & watch_stage = 4 then
    watch_stage := 5;
  end;
  if watch_pending & watch_stage = 3 & watch_doomed then
    watch_stage := 4;
  end;
  if watch_pending & watch_stage = 3 then
    for h: HalfT do
      best := DEPTH;
      best_since := 4;
      for e: EntryT do
        if watch_hit[e] then
          if entries[e].mask[h] & entries[e].since < best_since then
            best := e;
            best_since := entries[e].since;
          end;
        end;
      end;
      if best < DEPTH then
        if entries[best].mark[h] then
          watch_data[h] := MARKED;
        else
          watch_data[h] := OTHER;
        end;
      end;
    end;

    -- The output registers only copy the merged data, so it is checked here.
    for h: HalfT do
      assert watch_data[h] != UNKNOWN "read returned unknown data";
      assert watch_data[h] = watch_expect[h] "read returned other than the write-first data";
    end;
    undefine watch_hit;
    undefine watch_data;
    undefine watch_expect;
    ClearMarks(input_slot.write);
    ClearMarks(skid_slot.write);
    ClearMarks(spine_write);
    ClearMarks(port_write);
    ClearMarks(transpose_write);
    ClearMarks(sram_write);
    watch_stage := 4;
  end;
  if watch_pending & watch_stage = 2 & watch_doomed then
    watch_stage := 3;
  end;
  if watch_pending & watch_stage = 2 then
    for h: HalfT do
      watch_data[h] := cell[h];
      if sram_write.valid then
        if sram_write.row = 0 then
          if sram_write.mask[h] then watch_data[h] := UNKNOWN; end;
        end;
      end;
    end;
    for e: EntryT do
      watch_hit[e] := false;
      if entries[e].since <= HIT_AGE then
        watch_hit[e] := entries[e].row = 0;
      end;
    end;
    undefine cell;
    watch_stage := 3;
  end;
  if watch_pending & watch_stage = 1 then
    watch_stage := 2;
  end;
  if issue_read & input_slot.read.watched then
    watch_stage := 1;
  end;
  if watch_pending & watch_stage = 0 then
    assert watch_wait < 7 "read never issues";
    watch_wait := watch_wait + 1;
  end;

  -- COMMIT
  if sram_write.valid & watch_pending & watch_stage <= 2 then
    if sram_write.row = 0 then
      for h: HalfT do
        if sram_write.mask[h] then
          if sram_write.mark[h] then cell[h] := MARKED; else cell[h] := OTHER; end;
        end;
      end;
    end;
  end;

  -- SLICE WRITE PATH
  sram_write := transpose_write;
  transpose_write := port_write;
  if transpose_write.valid then
    undefine transpose_write.has_entry;
    undefine transpose_write.entry;
  end;
  port_write := spine_write;
  slice_free := false;
  if spine_write.valid then
    slice_free := entries[slice_pointer].since >= 3;
    assert slice_free = spine_write.has_entry "slice and scoreboard allocate differently";
    if slice_free then
      assert spine_write.entry = slice_pointer "slice and scoreboard chose different entries";
    end;
  end;
  for e: EntryT do
    if entries[e].since < 4 then
      entries[e].since := entries[e].since + 1;
    end;
    if entries[e].since = 4 then
      undefine entries[e];
      entries[e].since := 4;
    end;
  end;
  if slice_free then
    entries[slice_pointer].since := 0;
    entries[slice_pointer].row := spine_write.row;
    if spine_write.row = 0 then
      entries[slice_pointer].mask := spine_write.mask;
      entries[slice_pointer].mark := spine_write.mark;
    end;
    slice_pointer := Next(slice_pointer);
  end;

  -- TOP WRITE PATH
  undefine score_old;
  score_old.valid := spine_write.valid & DEPTH < 4;
  if score_old.valid then
    score_old.row := spine_write.row;
    score_old.no_entry := !spine_write.has_entry;
  end;
  ClearWrite(next_spine);
  for e: EntryT do
    if top_since[e] < 4 then top_since[e] := top_since[e] + 1; end;
  end;
  if issue_write then
    next_spine := input_slot.write;
    next_spine.has_entry := got_entry;
    if got_entry then
      next_spine.entry := top_pointer;
      top_since[top_pointer] := 1;
      top_pointer := Next(top_pointer);
    end;
  end;
  spine_write := next_spine;

  -- INPUT STAGE
  ClearSlot(accepted);
  if read_kind != 0 then
    accepted.read.valid := true;
    accepted.read.watched := read_kind = 3;
    if DEPTH < 4 then
      if read_kind = 2 then accepted.read.row := 1; else accepted.read.row := 0; end;
    end;
  end;
  if write_kind != 0 then
    accepted.write.valid := true;
    if write_kind = 4 then
      accepted.write.row := 1;
    else
      accepted.write.row := 0;
      for h: HalfT do
        accepted.write.mask[h] := write_kind = 3 | h = write_kind - 1;
        accepted.write.mark[h] := false;
      end;
    end;
  end;
  if done then
    if !SlotEmpty(skid_slot) then
      assert SlotEmpty(accepted) "transfer accepted with a full skid slot";
      input_slot := skid_slot;
      ClearSlot(skid_slot);
    else
      input_slot := accepted;
    end;
  else
    ClearWrite(input_slot.write);
    if SlotEmpty(skid_slot) then
      skid_slot := accepted;
    else
      assert SlotEmpty(accepted) "transfer accepted with a full skid slot";
    end;
  end;
  if DEPTH >= 4 then
    assert SlotEmpty(skid_slot) "skid slot used at depth 4";
  end;

  -- WATCHED READ ACCEPTED
  if read_kind = 3 then
    watch_pending := true;
    watch_wait := 0;
    watch_stage := 0;
    watch_response := false;
    watch_doomed := false;
    watch_ahead := 0;
    if input_slot.read.valid & !input_slot.read.watched then
      watch_ahead := 1;
    end;
    for h: HalfT do
      cell[h] := UNCHANGED;
      watch_expect[h] := UNCHANGED;
      open[h] := true;
    end;
    MarkWrite(skid_slot.write, open);
    MarkWrite(input_slot.write, open);
    MarkWrite(spine_write, open);
    MarkWrite(port_write, open);
    if port_write.valid then
      if port_write.has_entry & port_write.row = 0 then
        entries[port_write.entry].mark := port_write.mark;
      end;
    end;
    MarkWrite(transpose_write, open);
    MarkWrite(sram_write, open);
  end;

  -- RESET REGISTER
  -- Writes and slots in flight at the first reset edge can no longer reach a port, so they are
  -- dropped one edge early. The watched read stays to the second edge to check the response gating.
  if !rst_n | old_reset then
    ResetPipeline();
  end;
  if old_reset & watch_pending then
    ClearWatch();
  end;
  reset_q := !rst_n;
  ready := rst_n & SlotEmpty(skid_slot);
  if DEPTH >= 4 & rst_n then
    assert ready "ready fell at depth 4";
  end;

  -- DEAD FIELDS
  if !(watch_pending & watch_stage <= 3) then
    for e: EntryT do
      if entries[e].since < 4 then
        undefine entries[e].row;
        undefine entries[e].mask;
        undefine entries[e].mark;
      end;
    end;
  end;
  Canonical();
end;

-- RULES
-- One rule is one clock edge. Rows are symmetric, so the watched read always reads row 0 and only
-- the masks of writes to row 0 are kept. Allocation errors are left to the message model.

ruleset read_kind: 0..3; write_kind: 0..4 do
  rule "edge"
    (read_kind != 3 | !watch_pending)
    & (DEPTH < 4 | read_kind = 0 | read_kind = 3)
    & (ready | (read_kind = 0 & write_kind = 0))
  ==>
    Edge(true, read_kind, write_kind);
  end;
end;

rule "reset edge"
  true
==>
  Edge(false, 0, 0);
end;

startstate
begin
  reset_q := false;
  ready := true;
  ResetPipeline();
  ClearWatch();
end;
