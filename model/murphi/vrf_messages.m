const
  SLOTS_MAX: 2;          -- slots accepted and not yet decoded
  DOWN_MAX: 2;           -- reads and writes on their way to the slices
  UP_MAX: 2;             -- slice responses on their way to the top
  ORDER_MAX: 2;          -- reads waiting for their response at the top
  OUT_MAX: 2;            -- responses on their way to the sender
  EXPECT_MAX: 3;         -- reads outstanding at the sender
  SLOTS_USED: 1;         -- the queues below hold this many in the run
  UP_USED: 1;
  OUT_USED: 1;

type
  RowT: 0..1;
  RegT: 0..1;
  BaseT: 0..1;
  CountT: 0..2;          -- two registers stand for the 32 of a warp
  ValueT: 0..1;
  TrackT: enum { ZERO, ONE, EITHER };
  RequestT: enum { NO_REQUEST, READ, SET_BASE, SET_COUNT, NO_EFFECT };
  DownT: enum { WRITE_DOWN, READ_DOWN };

  SlotT: record
    request: RequestT;
    register: RegT;      -- read
    value: 0..2;         -- packet
    write: boolean;
    write_register: RegT;
    mask: boolean;
    data: ValueT;
    sender_row: RowT;    -- row the sender expects the write to reach
  end;

  DownMessageT: record
    kind: DownT;
    row: RowT;
    mask: boolean;
    data: ValueT;
  end;

  OrderT: record
    failed: boolean;
    ready: boolean;
    data: ValueT;
  end;

  ResponseT: record
    failed: boolean;
    data: ValueT;
  end;

  ExpectT: record
    failed: boolean;
    data: TrackT;
  end;

var
  -- TOP
  base: BaseT;
  count: CountT;
  slots: array [0..SLOTS_MAX-1] of SlotT;
  slots_count: 0..SLOTS_MAX;
  order: array [0..ORDER_MAX-1] of OrderT;
  order_count: 0..ORDER_MAX;

  -- SLICE
  down: array [0..DOWN_MAX-1] of DownMessageT;
  down_count: 0..DOWN_MAX;
  up: array [0..UP_MAX-1] of ValueT;
  up_count: 0..UP_MAX;
  memory: array [RowT] of ValueT;

  -- PORTS
  out: array [0..OUT_MAX-1] of ResponseT;
  out_count: 0..OUT_MAX;
  error_pulses: 0..2;

  -- SENDER
  sender_base: BaseT;
  sender_count: CountT;
  reference: array [RowT] of TrackT;
  expect: array [0..EXPECT_MAX-1] of ExpectT;
  expect_count: 0..EXPECT_MAX;
  errors_expected: 0..2;

-- ALLOCATION

function Illegal(b: BaseT; c: CountT; r: RegT): boolean;
begin
  return r >= c | b + r > 1;
end;

function Track(v: ValueT): TrackT;
begin
  if v = 0 then return ZERO; else return ONE; end;
end;

function Matches(t: TrackT; v: ValueT): boolean;
begin
  return t = EITHER | t = Track(v);
end;

-- QUEUES

procedure PopSlot();
begin
  for i: 0..SLOTS_MAX-2 do if i + 1 < slots_count then slots[i] := slots[i+1]; end; end;
  slots_count := slots_count - 1;
  undefine slots[slots_count];
end;

procedure PushDown(kind: DownT; row: RowT; mask: boolean; data: ValueT);
begin
  assert down_count < DOWN_MAX "slice queue overflow";
  down[down_count].kind := kind;
  down[down_count].row := row;
  if kind = WRITE_DOWN then
    down[down_count].mask := mask;
    if mask then down[down_count].data := data; end;
  end;
  down_count := down_count + 1;
end;

procedure PopDown();
begin
  for i: 0..DOWN_MAX-2 do if i + 1 < down_count then down[i] := down[i+1]; end; end;
  down_count := down_count - 1;
  undefine down[down_count];
end;

procedure PopOrder();
begin
  for i: 0..ORDER_MAX-2 do if i + 1 < order_count then order[i] := order[i+1]; end; end;
  order_count := order_count - 1;
  undefine order[order_count];
end;

procedure PopExpect();
begin
  for i: 0..EXPECT_MAX-2 do if i + 1 < expect_count then expect[i] := expect[i+1]; end; end;
  expect_count := expect_count - 1;
  undefine expect[expect_count];
end;

procedure ResetTop();
begin
  base := 0;
  count := 2;
  undefine slots;
  slots_count := 0;
  undefine order;
  order_count := 0;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;
  undefine out;
  out_count := 0;
  error_pulses := 0;
end;

procedure ResetSender();
begin
  sender_base := 0;
  sender_count := 2;
  undefine expect;
  expect_count := 0;
  errors_expected := 0;
end;

-- SENDER OFFERS A SLOT
-- Its own view of the table and the memory gives what each read must return.

-- request_choice: 0 none, 1 and 2 read register 0 or 1, 3 and 4 base 0 or 1, 5 to 7 count 0 to 2,
-- 8 packet without effect. write_choice: 0 none, else register (w-1)/3 with mask and data (w-1)%3:
-- 0 empty mask, 1 data 0, 2 data 1.
ruleset request_choice: 0..8; write_choice: 0..6 do
  rule "accept"
    (request_choice != 0 | write_choice != 0)
    & slots_count < SLOTS_USED
    & expect_count < EXPECT_MAX
    & errors_expected < 2
  ==>
  var
    row: 0..2;
    request: RequestT;
    register: RegT;
    value: 0..2;
    write: boolean;
    write_register: RegT;
    mask: boolean;
    data: ValueT;
  begin
    register := 0;
    value := 0;
    if request_choice = 0 then
      request := NO_REQUEST;
    elsif request_choice <= 2 then
      request := READ;
      register := request_choice - 1;
    elsif request_choice <= 4 then
      request := SET_BASE;
      value := request_choice - 3;
    elsif request_choice <= 7 then
      request := SET_COUNT;
      value := request_choice - 5;
    else
      request := NO_EFFECT;
    end;
    write := write_choice != 0;
    write_register := 0;
    mask := false;
    data := 0;
    if write then
      write_register := (write_choice - 1) / 3;
      mask := (write_choice - 1) % 3 != 0;
      if mask then data := (write_choice - 1) % 3 - 1; end;
    end;

    slots[slots_count].request := request;
    if request = READ then slots[slots_count].register := register; end;
    if request = SET_BASE | request = SET_COUNT then slots[slots_count].value := value; end;
    slots[slots_count].write := write;
    if write then
      slots[slots_count].write_register := write_register;
      slots[slots_count].mask := mask;
      if mask then slots[slots_count].data := data; end;
    end;
    slots_count := slots_count + 1;

    -- write first, with the table before any packet of this slot
    if write then
      if Illegal(sender_base, sender_count, write_register) then
        errors_expected := errors_expected + 1;
      elsif mask then
        row := sender_base + write_register;
        reference[row] := Track(data);
        slots[slots_count - 1].sender_row := row;
      end;
    end;
    if request = READ then
      expect[expect_count].failed := Illegal(sender_base, sender_count, register);
      if expect[expect_count].failed then
        expect[expect_count].data := ZERO;
      else
        row := sender_base + register;
        expect[expect_count].data := reference[row];
      end;
      expect_count := expect_count + 1;
    end;
    if request = SET_BASE then sender_base := value; end;
    if request = SET_COUNT then sender_count := value; end;
  end;
end;

-- TOP DECODES THE OLDEST SLOT

rule "decode"
  slots_count > 0
  & down_count + 2 <= DOWN_MAX
  & order_count < ORDER_MAX
  & error_pulses < 2
==>
var
  slot: SlotT;
  row: 0..2;
begin
  slot := slots[0];
  PopSlot();
  if slot.write then
    if Illegal(base, count, slot.write_register) then
      error_pulses := error_pulses + 1;
    else
      row := base + slot.write_register;
      if slot.mask then
        PushDown(WRITE_DOWN, row, true, slot.data);
      else
        PushDown(WRITE_DOWN, row, false, 0);
      end;
    end;
  end;
  if slot.request = READ then
    if Illegal(base, count, slot.register) then
      order[order_count].failed := true;
      order[order_count].ready := true;
      order[order_count].data := 0;
    else
      row := base + slot.register;
      PushDown(READ_DOWN, row, false, 0);
      order[order_count].failed := false;
      order[order_count].ready := false;
    end;
    order_count := order_count + 1;
  end;
  if slot.request = SET_BASE then base := slot.value; end;
  if slot.request = SET_COUNT then count := slot.value; end;
end;

-- SLICE

rule "slice takes a write"
  down_count > 0 & down[0].kind = WRITE_DOWN
==>
begin
  if down[0].mask then memory[down[0].row] := down[0].data; end;
  PopDown();
end;

rule "slice takes a read"
  down_count > 0 & up_count < UP_USED & down[0].kind = READ_DOWN
==>
begin
  up[up_count] := memory[down[0].row];
  up_count := up_count + 1;
  PopDown();
end;

-- TOP RECEIVES A SLICE RESPONSE
-- It belongs to the oldest legal read still waiting. Error reads never went to the slices.

rule "top takes a slice response"
  up_count > 0
==>
var
  found: boolean;
begin
  found := false;
  for i: 0..ORDER_MAX-1 do
    if !found & i < order_count then
      if !order[i].failed & !order[i].ready then
        order[i].ready := true;
        order[i].data := up[0];
        found := true;
      end;
    end;
  end;
  assert found "slice response with no read waiting";
  for i: 0..UP_MAX-2 do if i + 1 < up_count then up[i] := up[i+1]; end; end;
  up_count := up_count - 1;
  undefine up[up_count];
end;

rule "top responds"
  order_count > 0 & out_count < OUT_USED & order[0].ready
==>
begin
  out[out_count].failed := order[0].failed;
  out[out_count].data := order[0].data;
  out_count := out_count + 1;
  PopOrder();
end;

-- SENDER RECEIVES

rule "sender takes a response"
  out_count > 0
==>
begin
  assert expect_count > 0 "response with no read outstanding";
  assert out[0].failed = expect[0].failed "error flag differs";
  assert Matches(expect[0].data, out[0].data) "response data is not the write-first data";
  PopExpect();
  for i: 0..OUT_MAX-2 do if i + 1 < out_count then out[i] := out[i+1]; end; end;
  out_count := out_count - 1;
  undefine out[out_count];
end;

rule "sender takes an error pulse"
  error_pulses > 0
==>
begin
  assert errors_expected > 0 "error pulse without a dropped write";
  errors_expected := errors_expected - 1;
  error_pulses := error_pulses - 1;
end;

-- RESET
-- The oldest writes in flight commit and the rest are lost, so the sender cannot tell which of
-- them reached a row; those rows may then hold either value until they are written again.

ruleset kept: 0..DOWN_MAX do
  rule "reset"
    kept <= down_count
  ==>
  begin
    for i: 0..SLOTS_MAX-1 do
      if i < slots_count then
        if slots[i].write then
          if !isundefined(slots[i].sender_row) then
            reference[slots[i].sender_row] := EITHER;
          end;
        end;
      end;
    end;
    for i: 0..DOWN_MAX-1 do
      if i < down_count then
        if down[i].kind = WRITE_DOWN & down[i].mask then
          reference[down[i].row] := EITHER;
          if i < kept then memory[down[i].row] := down[i].data; end;
        end;
      end;
    end;
    ResetTop();
    ResetSender();
  end;
end;

startstate
begin
  for r: RowT do
    memory[r] := 0;
    reference[r] := ZERO;
  end;
  ResetTop();
  ResetSender();
end;

-- PROPERTIES

invariant "storage agrees with the sender when nothing is in flight"
  (slots_count > 0 | down_count > 0)
  | forall r: RowT do Matches(reference[r], memory[r]) end;

liveness "every read and every dropped write is answered"
  expect_count = 0 & errors_expected = 0;
