-- Credit protocol of one window

-- The model holds one window, two cores pasting to it, the accelerator
-- that drains its FIFO and the software that reconfigures it. FIFO sizes
-- are 1 and 2 lines instead of 64 << s. Each core has one paste in flight,
-- each return port one return, and software one configuration packet.
-- The switchboard decides each message at once, so the pipeline timing,
-- the clamp and the return accumulator are left to the engine model, and
-- other windows, reset in operation and the status counters are left out.

const
  -- Drop returns to a disabled window (the late change) instead of applying them
  DROP_DISABLED_RETURNS : false;

  -- Close and wait for the credits before disabling, instead of disabling first
  CLOSE_BEFORE_DRAIN : true;

  CORES : 2;
  RETURN_PORTS : 2;
  MAX_LINES : 2;

type
  Core : 0 .. CORES - 1;
  ReturnPort : 0 .. RETURN_PORTS - 1;
  SizeCode : 0 .. 1;
  Lines : 0 .. MAX_LINES;
  Credits : 1 .. MAX_LINES;
  Index : 0 .. MAX_LINES - 1;
  Sequence : 0 .. 3;
  Mode : enum { Disabled, Closed, Open };

  Phase : enum {
    Running,    -- window open, no change under way
    Stopped,    -- closed (or disabled), read not sent yet
    Polling,    -- read credit in flight
    Drained,    -- count seen equal to the size
    Idle,       -- disabled, new context not written yet
    Written,    -- new context written
    Credited    -- count and tail written
  };

  Operation : enum { WriteContext, WriteCredit, ReadCredit };

  Packet : record
    operation : Operation;
    code : SizeCode;
    mode : Mode;
    count : Lines;
  end;

  Push : record
    index : Index;
    sequence : Sequence;
  end;

  Slot : record
    full : boolean;
    sequence : Sequence;
  end;

var
  -- switchboard
  mode : Mode;
  code : SizeCode;
  count : Lines;
  tail : Index;
  dropped : 0 .. 1;

  -- cores and their channels
  waiting : array [Core] of boolean;
  paste : array [Core] of boolean;
  response : array [Core] of boolean;

  -- lines on their way to memory and in the FIFO
  pushes : array [Index] of Push;
  slots : array [Index] of Slot;

  -- accelerator
  head : Index;
  consumerCode : SizeCode;
  unreturned : Lines;
  returns : array [ReturnPort] of Credits;

  -- software
  phase : Phase;
  newCode : SizeCode;
  packet : Packet;
  reply : Lines;

  -- reference
  accounted : boolean;
  nextSequence : Sequence;
  expectSequence : Sequence;
  droppedCredits : Lines;

function Size(c : SizeCode) : Lines;
begin
  if c = 0 then
    return 1;
  end;
  return 2;
end;

function Outstanding() : Lines;
var total : 0 .. 4 * MAX_LINES;
begin
  total := unreturned;
  for i : Index do
    if !isundefined(pushes[i].index) then
      total := total + 1;
    end;
    if slots[i].full then
      total := total + 1;
    end;
  end;
  for p : ReturnPort do
    if !isundefined(returns[p]) then
      total := total + returns[p];
    end;
  end;
  assert total <= MAX_LINES "more lines outstanding than FIFO slots";
  return total;
end;

function Increment(s : Sequence) : Sequence;
begin
  if s = 3 then
    return 0;
  end;
  return s + 1;
end;

procedure Send(operation : Operation; c : SizeCode; m : Mode; n : Lines);
begin
  packet.operation := operation;
  packet.code := c;
  packet.mode := m;
  packet.count := n;
end;

-- Start from reset with software about to configure the window
startstate "reset"
begin
  mode := Disabled;
  code := 0;
  count := 0;
  tail := 0;
  dropped := 0;

  for c : Core do
    waiting[c] := false;
    paste[c] := false;
    undefine response[c];
  end;

  for i : Index do
    undefine pushes[i];
    slots[i].full := false;
    undefine slots[i].sequence;
  end;

  head := 0;
  consumerCode := 0;
  unreturned := 0;
  undefine returns;

  phase := Idle;
  undefine newCode;
  undefine packet;
  undefine reply;

  accounted := false;
  nextSequence := 0;
  expectSequence := 0;
  droppedCredits := 0;
end;

-- Cores

ruleset c : Core do
  rule "core pastes a line"
    !waiting[c]
  ==>
  begin
    waiting[c] := true;
    paste[c] := true;
  end;

  rule "core takes its response"
    !isundefined(response[c])
  ==>
  begin
    assert waiting[c] & !paste[c] "response without a paste";
    waiting[c] := false;
    undefine response[c];
  end;
end;

-- Switchboard

ruleset c : Core do
  rule "switchboard decides a paste"
    paste[c] & isundefined(response[c])
  ==>
  var free : 0 .. MAX_LINES;
  begin
    paste[c] := false;
    if mode = Open & count >= 1 then
      assert !slots[tail].full "FIFO index given while its line is unconsumed";
      free := MAX_LINES;
      for i : Index do
        if !isundefined(pushes[i].index) then
          assert pushes[i].index != tail "FIFO index given while its line is in flight";
        elsif free = MAX_LINES then
          free := i;
        end;
      end;
      assert free < MAX_LINES "more lines in flight than FIFO slots";
      pushes[free].index := tail;
      pushes[free].sequence := nextSequence;
      nextSequence := Increment(nextSequence);
      count := count - 1;
      if tail + 1 = Size(code) then
        tail := 0;
      else
        tail := tail + 1;
      end;
      response[c] := true;
    else
      response[c] := false;
    end;
  end;
end;

ruleset p : ReturnPort do
  rule "switchboard takes a credit return"
    !isundefined(returns[p])
  ==>
  begin
    if CLOSE_BEFORE_DRAIN then
      assert mode != Disabled "credit return meets a disabled window";
    end;
    if mode = Disabled & DROP_DISABLED_RETURNS then
      droppedCredits := droppedCredits + returns[p];
      dropped := 1;
    else
      assert count + returns[p] <= Size(code) "credit count above the FIFO size";
      count := count + returns[p];
    end;
    undefine returns[p];
  end;
end;

rule "switchboard takes a configuration packet"
  !isundefined(packet.operation)
==>
begin
  switch packet.operation
  case WriteContext:
    if packet.code != code then
      accounted := false;
    end;
    code := packet.code;
    mode := packet.mode;
  case WriteCredit:
    assert Outstanding() = 0 "credit write with lines outstanding";
    count := packet.count;
    tail := 0;
    accounted := true;
    nextSequence := 0;
    droppedCredits := 0;
  case ReadCredit:
    assert isundefined(reply) "second read reply in flight";
    reply := count;
  end;
  undefine packet;
end;

-- Memory and accelerator

ruleset i : Index do
  rule "push lands in the FIFO"
    !isundefined(pushes[i].index)
  ==>
  begin
    assert !slots[pushes[i].index].full "FIFO slot overwritten";
    slots[pushes[i].index].full := true;
    slots[pushes[i].index].sequence := pushes[i].sequence;
    undefine pushes[i];
  end;
end;

rule "accelerator consumes the head line"
  slots[head].full
==>
begin
  assert slots[head].sequence = expectSequence "line consumed out of FIFO order";
  slots[head].full := false;
  undefine slots[head].sequence;
  expectSequence := Increment(expectSequence);
  unreturned := unreturned + 1;
  if head + 1 = Size(consumerCode) then
    head := 0;
  else
    head := head + 1;
  end;
end;

ruleset p : ReturnPort; n : Credits do
  rule "accelerator returns credits"
    isundefined(returns[p]) & n <= unreturned
  ==>
  begin
    returns[p] := n;
    unreturned := unreturned - n;
  end;
end;

-- Software

rule "software stops the window"
  phase = Running & isundefined(packet.operation)
==>
begin
  if CLOSE_BEFORE_DRAIN then
    Send(WriteContext, code, Closed, 0);
  else
    Send(WriteContext, code, Disabled, 0);
  end;
  phase := Stopped;
end;

rule "software reads the count"
  phase = Stopped & isundefined(packet.operation)
==>
begin
  Send(ReadCredit, code, Disabled, 0);
  phase := Polling;
end;

rule "software takes the read reply"
  !isundefined(reply)
==>
begin
  assert phase = Polling "read reply without a read";
  if reply = Size(code) then
    if CLOSE_BEFORE_DRAIN then
      phase := Drained;
    else
      phase := Idle;
    end;
  else
    phase := Stopped;
  end;
  undefine reply;
end;

rule "software disables the window"
  phase = Drained & isundefined(packet.operation)
==>
begin
  Send(WriteContext, code, Disabled, 0);
  phase := Idle;
end;

-- Reconfigure the accelerator here because its FIFO is empty
ruleset c : SizeCode do
  rule "software writes the new context"
    phase = Idle & isundefined(packet.operation)
  ==>
  begin
    assert Outstanding() = 0 "context written with lines outstanding";
    newCode := c;
    consumerCode := c;
    head := 0;
    expectSequence := 0;
    Send(WriteContext, c, Disabled, 0);
    phase := Written;
  end;
end;

rule "software writes count and tail"
  phase = Written & isundefined(packet.operation)
==>
begin
  Send(WriteCredit, newCode, Disabled, Size(newCode));
  phase := Credited;
end;

rule "software opens the window"
  phase = Credited & isundefined(packet.operation)
==>
begin
  Send(WriteContext, newCode, Open, 0);
  undefine newCode;
  phase := Running;
end;

-- Checks

invariant "credits conserved"
  accounted -> count + Outstanding() + droppedCredits = Size(code);

invariant "count within the FIFO size"
  accounted -> count <= Size(code);

invariant "no drop without the late change"
  !DROP_DISABLED_RETURNS -> droppedCredits = 0;

liveness "reconfiguration completes"
  phase = Running;

liveness "every paste is answered"
  forall c : Core do !waiting[c] end;
