-- Credit engine pipeline

-- One rule firing is one cycle: the inputs at the pins in cycle c and the
-- clock edge at its end. Sizes are the smallest at which requests collide:
-- two banks and three windows, of which 0 and 2 share bank 0. Port 0 pastes
-- to windows 0 and 1 and carries the configuration of window 0, port 1
-- pastes to windows 0 and 2. Window 0 holds 2 or 1 lines, the others 1.
-- Returns bring 1 or 2 credits and entries saturate at 3.
--
-- Left out to keep each run under five minutes: reset and the first
-- configuration (the windows start configured and open), configuration of
-- windows 1 and 2, read context and the status counters, returns to two
-- different windows in one cycle, a return of port 1 alone to window 0
-- (the same as one of port 0), and the late change to returns to disabled
-- windows. Each run of make model sets the switches below and bounds the
-- headers inside the engine at once (queues and bank stages) by
-- MAX_REQUESTS.

const
  -- Clamp at the FIFO size after subtracting the pastes (the fault of an earlier draft)
  CLAMP_AFTER_SUBTRACT : false;

  -- Let software reconfigure window 0
  RECONFIGURE : true;

  -- Let the accelerator return more credits than window 0 has outstanding
  SURPLUS_RETURNS : false;

  -- Let windows 1 and 2 get their credits back
  SIDE_RETURNS : false;

  -- Headers inside the engine at once
  MAX_REQUESTS : 2;

  WINDOWS : 3;
  BANKS : 2;
  QUEUE_DEPTH : 2;
  MAX_LINES : 2;
  MAX_RETURN : 2;
  MAX_AMOUNT : 3;
  CHANGED_WINDOW : 0;

  -- Bounds seen on every run; a larger wait or age is an error
  MAX_WAIT : 1;
  MAX_AGE : 6;

type
  Window : 0 .. WINDOWS - 1;
  Bank : 0 .. BANKS - 1;
  Port : 0 .. 1;
  Position : 0 .. QUEUE_DEPTH - 1;
  SizeCode : 0 .. 1;
  Lines : 0 .. MAX_LINES;
  Index : 0 .. MAX_LINES - 1;
  Amount : 0 .. MAX_AMOUNT;
  Credits : 1 .. MAX_RETURN;
  Surplus : 0 .. 2 * MAX_RETURN;
  Age : 0 .. MAX_AGE;
  Waits : 0 .. MAX_WAIT;
  Select : 0 .. 3;
  HeaderChoice0 : 0 .. 3;
  HeaderChoice1 : 0 .. 2;
  ReturnChoice : 0 .. 6;
  Mode : enum { Disabled, Closed, Open };
  Operation : enum { Paste, WriteContext, WriteCredit, ReadCredit };

  Phase : enum {
    Idle,       -- no change under way
    Close,      -- close to be sent
    Read,       -- read credit to be sent
    Poll,       -- read credit in flight
    Context,    -- new context to be sent (disables the window)
    Credit,     -- count and tail to be sent
    Reopen      -- open to be sent
  };

  Word : record
    count : Lines;
    tail : Index;
    code : SizeCode;
  end;

  Request : record
    valid : boolean;
    operation : Operation;
    window : Window;
    code : SizeCode;
    mode : Mode;
    count : Lines;
    age : Age;
    waits : Waits;
  end;

  Outcome : record
    word : Word;
    accept0 : boolean;
    accept1 : boolean;
    reply : Lines;
    lost : 0 .. MAX_LINES + MAX_AMOUNT;
    clamp : boolean;
  end;

  Stage : record
    valid : boolean;
    window : Window;
    first : Request;
    second : Request;
    amount : Amount;
    word : Word;
    mode : Mode;
    select : Select;
    expected : Outcome;
  end;

  Result : record
    valid : boolean;
    window : Window;
    word : Word;
  end;

  Returned : record
    valid : boolean;
    window : Window;
    count : Credits;
    base : Amount;
  end;

var
  -- credit banks, mode vectors and return accumulator
  bank : array [Window] of Word;
  mode : array [Window] of Mode;
  entry : array [Window] of Amount;
  pending : array [Window] of boolean;

  -- return pipeline: pin flops, then entry read and registered
  returnPin : array [Port] of Returned;
  returnRead : array [Port] of Returned;

  -- header queues, head at position 0
  queue : array [Port] of array [Position] of Request;

  -- bank pipelines and the three newest results of each bank
  arbitrated : array [Bank] of Stage;
  readStage : array [Bank] of Stage;
  dataStage : array [Bank] of Stage;
  result : array [Bank] of Result;
  written : array [Bank] of Result;
  older : array [Bank] of Result;
  priority : array [Bank] of Port;

  -- derived from the above once a cycle to keep the input checks cheap
  load : 0 .. 2 * QUEUE_DEPTH + 3 * BANKS;
  secondBeat : array [Port] of boolean;
  configBlocked : boolean;

  -- software
  phase : Phase;
  target : Window;
  newCode : SizeCode;
  knownCode : array [Window] of SizeCode;

  -- reference
  reference : array [Window] of Word;
  accounted : array [Window] of boolean;
  outstanding : array [Window] of Lines;
  oldest : array [Window] of Index;
  surplus : array [Window] of Surplus;

-- Helpers

function Size(c : SizeCode) : Lines;
begin
  if c = 0 then
    return 1;
  end;
  return 2;
end;

function BankOf(w : Window) : Bank;
begin
  return w % BANKS;
end;

function Wrap(value : 0 .. 2 * MAX_LINES; c : SizeCode) : Index;
begin
  return value % Size(c);
end;

function Saturate(value : 0 .. 3 * MAX_AMOUNT) : Amount;
begin
  if value > MAX_AMOUNT then
    return MAX_AMOUNT;
  end;
  return value;
end;

-- Input choices: 0 is idle, 3 on port 0 is the next configuration packet
function PasteWindow(p : Port; choice : 1 .. 2) : Window;
begin
  if choice = 1 then
    return 0;
  elsif p = 0 then
    return 1;
  end;
  return 2;
end;

-- Returns: 1 and 2 credits to window 0 on port 0, the same on both ports,
-- 1 credit to window 1 on port 0 or to window 2 on port 1
function Returning(p : Port; choice : ReturnChoice) : boolean;
begin
  switch choice
  case 1, 2, 5: return p = 0;
  case 3, 4: return true;
  case 6: return p = 1;
  end;
  return false;
end;

function ReturnWindow(choice : ReturnChoice) : Window;
begin
  switch choice
  case 5: return 1;
  case 6: return 2;
  end;
  return 0;
end;

function ReturnCount(choice : ReturnChoice) : Credits;
begin
  if choice = 2 | choice = 4 then
    return 2;
  end;
  return 1;
end;

-- Merge of one read-modify-write, shared by the pipeline and the reference

function Merge(old : Word; amount : Amount; m : Mode; first : Request; second : Request) : Outcome;
var
  w : Word;
  size : Lines;
  sum : 0 .. MAX_LINES + MAX_AMOUNT;
  held : Lines;
  accepted : 0 .. 2;
  outcome : Outcome;
begin
  w := old;

  -- Apply the configuration write ahead of the fold
  if first.valid & first.operation = WriteContext then
    w.code := first.code;
  end;
  if first.valid & first.operation = WriteCredit then
    w.count := first.count;
    w.tail := 0;
  end;
  size := Size(w.code);
  w.tail := w.tail % size;

  -- Fold the returned amount and decide
  sum := w.count + amount;
  if sum > size then
    held := size;
  else
    held := sum;
  end;
  accepted := 0;
  outcome.accept0 := false;
  outcome.accept1 := false;
  if m = Open & first.valid & first.operation = Paste then
    if (CLAMP_AFTER_SUBTRACT & sum >= 1) | (!CLAMP_AFTER_SUBTRACT & held >= 1) then
      outcome.accept0 := true;
      accepted := 1;
    end;
  end;
  if m = Open & second.valid then
    if (CLAMP_AFTER_SUBTRACT & sum >= accepted + 1) | (!CLAMP_AFTER_SUBTRACT & held >= accepted + 1) then
      outcome.accept1 := true;
      accepted := accepted + 1;
    end;
  end;

  -- Subtract and clamp, in the order of the variant
  outcome.lost := 0;
  if CLAMP_AFTER_SUBTRACT then
    if sum - accepted > size then
      w.count := size;
      outcome.lost := sum - accepted - size;
    else
      w.count := sum - accepted;
    end;
  else
    w.count := held - accepted;
    outcome.lost := sum - held;
  end;

  -- Only the returned amount counts as clamped, not a count above a reduced size
  if outcome.lost > amount then
    outcome.lost := amount;
  end;
  outcome.clamp := outcome.lost > 0;

  w.tail := Wrap(w.tail + accepted, w.code);
  outcome.word := w;
  outcome.reply := held;
  return outcome;
end;

-- Reference accounting

function InFlight(w : Window) : boolean;
begin
  for p : Port do
    for i : Position do
      if queue[p][i].valid & queue[p][i].window = w then
        return true;
      end;
    end;
  end;
  for b : Bank do
    if arbitrated[b].valid & arbitrated[b].window = w then
      return true;
    end;
    if readStage[b].valid & readStage[b].window = w then
      return true;
    end;
    if dataStage[b].valid & dataStage[b].window = w then
      return true;
    end;
  end;
  return false;
end;

function Newest(w : Window) : Word;
begin
  if result[BankOf(w)].valid & result[BankOf(w)].window = w then
    return result[BankOf(w)].word;
  end;
  return bank[w];
end;

function Held(w : Window) : 0 .. 8 * MAX_AMOUNT + MAX_LINES;
var
  total : 0 .. 8 * MAX_AMOUNT + MAX_LINES;
  word : Word;
begin
  word := Newest(w);
  total := word.count + entry[w];
  for p : Port do
    if returnPin[p].valid & returnPin[p].window = w then
      total := total + returnPin[p].count;
    end;
    if returnRead[p].valid & returnRead[p].window = w then
      total := total + returnRead[p].count;
    end;
  end;
  if readStage[BankOf(w)].valid & readStage[BankOf(w)].window = w then
    total := total + readStage[BankOf(w)].amount;
  end;
  if dataStage[BankOf(w)].valid & dataStage[BankOf(w)].window = w then
    total := total + dataStage[BankOf(w)].amount;
  end;
  return total;
end;

-- Take a surplus loss out of the reference
procedure Lose(w : Window; credits : 0 .. 3 * MAX_AMOUNT);
begin
  if credits > 0 then
    assert accounted[w] "credits lost before the window was configured";
    assert credits <= surplus[w] "owed credits lost";
    surplus[w] := surplus[w] - credits;
  end;
end;

-- Check one accepted line against the outstanding lines of its window
procedure Admit(w : Window; index : Index; c : SizeCode);
begin
  assert accounted[w] "paste accepted before count and tail were written";
  assert outstanding[w] < Size(c) "FIFO index given to a second line while the first is outstanding";
  assert index = Wrap(oldest[w] + outstanding[w], c) "FIFO index out of order";
  outstanding[w] := outstanding[w] + 1;
end;

-- Check a response, taken before this edge ages it, against its port
procedure Respond(p : Port; r : Request);
begin
  assert r.age + 1 = 5 + r.waits "response later than five cycles plus contention";
  for i : Position do
    if queue[p][i].valid then
      assert !queue[p][i].age > r.age "response overtakes an older header";
    end;
  end;
  for b : Bank do
    if p = 0 then
      assert !(arbitrated[b].valid & arbitrated[b].first.valid & arbitrated[b].first.age > r.age) "response overtakes an older header";
      assert !(readStage[b].valid & readStage[b].first.valid & readStage[b].first.age > r.age) "response overtakes an older header";
      assert !(dataStage[b].valid & dataStage[b].first.valid & dataStage[b].first.age > r.age) "response overtakes an older header";
    else
      assert !(arbitrated[b].valid & arbitrated[b].second.valid & arbitrated[b].second.age > r.age) "response overtakes an older header";
      assert !(readStage[b].valid & readStage[b].second.valid & readStage[b].second.age > r.age) "response overtakes an older header";
      assert !(dataStage[b].valid & dataStage[b].second.valid & dataStage[b].second.age > r.age) "response overtakes an older header";
    end;
  end;
end;

-- Age every request by one edge
procedure Tick(var r : Request);
begin
  if r.valid then
    assert r.age < MAX_AGE "request older than the bound";
    r.age := r.age + 1;
  end;
end;

-- Count the requests in the queues and bank stages
function Requests() : 0 .. 2 * QUEUE_DEPTH + 3 * BANKS;
var total : 0 .. 2 * QUEUE_DEPTH + 3 * BANKS;
begin
  total := 0;
  for p : Port do
    for i : Position do
      if queue[p][i].valid then
        total := total + 1;
      end;
    end;
  end;
  for b : Bank do
    if arbitrated[b].valid & (arbitrated[b].first.valid | arbitrated[b].second.valid) then
      total := total + 1;
    end;
    if readStage[b].valid & (readStage[b].first.valid | readStage[b].second.valid) then
      total := total + 1;
    end;
    if dataStage[b].valid & (dataStage[b].first.valid | dataStage[b].second.valid) then
      total := total + 1;
    end;
  end;
  return total;
end;

-- A paste line takes two beats, so its port has no header in the next cycle
function LineBusy(p : Port) : boolean;
begin
  for i : Position do
    if queue[p][i].valid & queue[p][i].age = 1 & queue[p][i].operation = Paste then
      return true;
    end;
  end;
  return false;
end;

-- A CONFIG acts in the cycle after its own two beats, so it comes at
-- least four cycles after a paste header of port 0 and two after a CONFIG
function Recent(r : Request) : boolean;
begin
  return r.valid & ((r.operation = Paste & r.age <= 3) | (r.operation != Paste & r.age = 1));
end;

function ConfigBusy() : boolean;
begin
  for i : Position do
    if Recent(queue[0][i]) then
      return true;
    end;
  end;
  for b : Bank do
    if (arbitrated[b].valid & Recent(arbitrated[b].first)) | (readStage[b].valid & Recent(readStage[b].first)) then
      return true;
    end;
  end;
  return false;
end;

-- One cycle: inputs at the pins and the edge at its end

procedure Clock(header0 : HeaderChoice0; header1 : HeaderChoice1; returns : ReturnChoice);
var
  merged : array [Bank] of Result;
  outcome : Outcome;
  base : Word;
  granted : array [Bank] of Stage;
  winner0 : boolean;
  winner1 : boolean;
  taken : array [Window] of boolean;
  added : array [Window] of 0 .. 2 * MAX_RETURN;
  next : array [Window] of Amount;
  raw : 0 .. 3 * MAX_AMOUNT;
  incoming : array [Port] of Returned;
  fresh : Request;
  w : Window;
begin
  -- Decode the return pins and update the reference
  for q : Port do
    incoming[q].valid := false;
    undefine incoming[q].window;
    undefine incoming[q].count;
    undefine incoming[q].base;
  end;
  for q : Port do
    if Returning(q, returns) then
      incoming[q].valid := true;
      incoming[q].window := ReturnWindow(returns);
      incoming[q].count := ReturnCount(returns);
    end;
  end;
  for v : Window do
    added[v] := 0;
    for q : Port do
      if incoming[q].valid & incoming[q].window = v then
        added[v] := added[v] + incoming[q].count;
      end;
    end;
    if added[v] > 0 then
      if added[v] <= outstanding[v] then
        oldest[v] := Wrap(oldest[v] + added[v], reference[v].code);
        outstanding[v] := outstanding[v] - added[v];
      else
        surplus[v] := added[v];
      end;
    end;
  end;

  -- Merge (M) with the three-deep bypass
  for b : Bank do
    merged[b].valid := false;
    undefine merged[b].window;
    undefine merged[b].word;
    if dataStage[b].valid then
      w := dataStage[b].window;
      switch dataStage[b].select
      case 0: base := dataStage[b].word;
      case 1: base := result[b].word;
      case 2: base := written[b].word;
      case 3: base := older[b].word;
      end;

      -- Check the select precomputed a cycle earlier
      if result[b].valid & result[b].window = w then
        assert dataStage[b].select = 1 "bypass misses the newest result";
      elsif written[b].valid & written[b].window = w then
        assert dataStage[b].select = 2 "bypass misses the second result";
      elsif older[b].valid & older[b].window = w then
        assert dataStage[b].select = 3 "bypass misses the third result";
      else
        assert dataStage[b].select = 0 "bypass taken without a match";
      end;

      outcome := Merge(base, dataStage[b].amount, dataStage[b].mode, dataStage[b].first, dataStage[b].second);
      assert outcome = dataStage[b].expected "merge differs from the sequential reference";
      merged[b].valid := true;
      merged[b].window := w;
      merged[b].word := outcome.word;
      Lose(w, outcome.lost);

      -- Responses, with the FIFO index of each accepted line
      if dataStage[b].first.valid then
        Respond(0, dataStage[b].first);
        if outcome.accept0 then
          Admit(w, Wrap(outcome.word.tail + 2 * MAX_LINES - 1 - (outcome.accept1 ? 1 : 0), outcome.word.code), outcome.word.code);
        end;
        switch dataStage[b].first.operation
        case WriteContext:
          if dataStage[b].first.code != base.code then
            accounted[w] := false;
          end;
        case WriteCredit:
          assert outstanding[w] = 0 & surplus[w] = 0 "count written while credits are away";
          accounted[w] := true;
          oldest[w] := 0;
        case ReadCredit:
          assert phase = Poll & target = w "read reply without a read";
          if outcome.reply = Size(knownCode[w]) then
            phase := Context;
          else
            phase := Read;
          end;
        end;
      end;
      if dataStage[b].second.valid then
        Respond(1, dataStage[b].second);
        if outcome.accept1 then
          Admit(w, Wrap(outcome.word.tail + 2 * MAX_LINES - 1, outcome.word.code), outcome.word.code);
        end;
      end;
    end;
  end;

  -- Data (D): register bank data, amount and mode, precompute the bypass select
  for b : Bank do
    if readStage[b].valid then
      w := readStage[b].window;
      readStage[b].mode := mode[w];
      if dataStage[b].valid & dataStage[b].window = w then
        readStage[b].select := 1;
      elsif result[b].valid & result[b].window = w then
        readStage[b].select := 2;
      elsif written[b].valid & written[b].window = w then
        readStage[b].select := 3;
      else
        readStage[b].select := 0;
      end;
      Tick(readStage[b].first);
      Tick(readStage[b].second);
    end;
  end;

  -- Read (R): bank read before this edge's write, accumulator entry taken
  for v : Window do
    taken[v] := false;
  end;
  for b : Bank do
    if arbitrated[b].valid then
      w := arbitrated[b].window;
      taken[w] := true;
      arbitrated[b].word := bank[w];
      arbitrated[b].amount := entry[w];
      if arbitrated[b].first.valid & arbitrated[b].first.operation = WriteContext then
        mode[w] := arbitrated[b].first.mode;
      end;
      arbitrated[b].expected := Merge(reference[w], entry[w], mode[w], arbitrated[b].first, arbitrated[b].second);
      reference[w] := arbitrated[b].expected.word;
      Tick(arbitrated[b].first);
      Tick(arbitrated[b].second);
    end;
  end;

  -- Write (W) from the result flop, and shift the bypass history
  for b : Bank do
    if result[b].valid then
      bank[result[b].window] := result[b].word;
    end;
    older[b] := written[b];
    written[b] := result[b];
    result[b] := merged[b];
    dataStage[b] := readStage[b];
    readStage[b] := arbitrated[b];
  end;

  -- Arbitrate (A) per bank among the queue heads and a drain
  winner0 := false;
  winner1 := false;
  for b : Bank do
    undefine granted[b];
    granted[b].valid := false;
    granted[b].first.valid := false;
    granted[b].second.valid := false;
    if queue[0][0].valid & BankOf(queue[0][0].window) = b then
      if queue[1][0].valid & BankOf(queue[1][0].window) = b then
        if queue[0][0].window = queue[1][0].window then
          winner0 := true;
          winner1 := true;
        elsif priority[b] = 0 then
          winner0 := true;
          priority[b] := 1;
        else
          winner1 := true;
          priority[b] := 0;
        end;
      else
        winner0 := true;
      end;
    elsif queue[1][0].valid & BankOf(queue[1][0].window) = b then
      winner1 := true;
    end;
    if winner0 & BankOf(queue[0][0].window) = b then
      granted[b].valid := true;
      granted[b].window := queue[0][0].window;
      granted[b].first := queue[0][0];
    end;
    if winner1 & BankOf(queue[1][0].window) = b then
      granted[b].valid := true;
      granted[b].window := queue[1][0].window;
      granted[b].second := queue[1][0];
    end;
    if !granted[b].valid then
      for v : Window do
        if !granted[b].valid & BankOf(v) = b & pending[v] then
          granted[b].valid := true;
          granted[b].window := v;
        end;
      end;
    end;
    for v : Window do
      assert !(BankOf(v) = b & pending[v] & !granted[b].valid) "idle bank leaves a pending entry";
    end;
    if granted[b].valid then
      Tick(granted[b].first);
      Tick(granted[b].second);
    end;
    arbitrated[b] := granted[b];
  end;

  -- Advance the queues; every request left behind waits a cycle
  for q : Port do
    if (q = 0 & winner0) | (q = 1 & winner1) then
      for i : Position do
        if i < QUEUE_DEPTH - 1 then
          queue[q][i] := queue[q][i + 1];
        else
          undefine queue[q][i];
          queue[q][i].valid := false;
        end;
      end;
    end;
    for i : Position do
      if queue[q][i].valid then
        assert queue[q][i].waits < MAX_WAIT "request waits beyond the bound";
        queue[q][i].waits := queue[q][i].waits + 1;
        Tick(queue[q][i]);
      end;
    end;
  end;

  -- Capture headers (I)
  for q : Port do
    undefine fresh;
    fresh.valid := false;
    if q = 0 & header0 > 0 then
      fresh.valid := true;
      fresh.age := 1;
      fresh.waits := 0;
      if header0 <= 2 then
        fresh.operation := Paste;
        fresh.window := PasteWindow(0, header0);
      else
        fresh.window := target;
        switch phase
        case Close:
          fresh.operation := WriteContext;
          fresh.code := knownCode[target];
          fresh.mode := Closed;
          phase := Read;
        case Read:
          fresh.operation := ReadCredit;
          phase := Poll;
        case Context:
          fresh.operation := WriteContext;
          fresh.code := newCode;
          fresh.mode := Disabled;
          phase := Credit;
        case Credit:
          fresh.operation := WriteCredit;
          fresh.count := Size(newCode);
          phase := Reopen;
        case Reopen:
          fresh.operation := WriteContext;
          fresh.code := newCode;
          fresh.mode := Open;
          knownCode[target] := newCode;
          phase := Idle;
        else
          error "configuration sent without a step to take";
        end;
      end;
    end;
    if q = 1 & header1 > 0 then
      fresh.valid := true;
      fresh.age := 1;
      fresh.waits := 0;
      fresh.operation := Paste;
      fresh.window := PasteWindow(1, header1);
    end;
    if fresh.valid then
      if !queue[q][0].valid then
        queue[q][0] := fresh;
      else
        assert !queue[q][QUEUE_DEPTH - 1].valid "header queue overflow";
        queue[q][QUEUE_DEPTH - 1] := fresh;
      end;
    end;
  end;

  -- Accumulator: add the registered entry and write (Y); a taken entry keeps only the new returns
  for v : Window do
    added[v] := 0;
    raw := entry[v];
    for q : Port do
      if returnRead[q].valid & returnRead[q].window = v then
        added[v] := added[v] + returnRead[q].count;
        raw := returnRead[q].base;
      end;
    end;
    if taken[v] then
      raw := added[v];
    else
      raw := raw + added[v];
    end;
    next[v] := Saturate(raw);
    Lose(v, raw - next[v]);
  end;

  -- Accumulator: read and register (X), forwarding this edge's write and clear
  for q : Port do
    returnRead[q] := returnPin[q];
    if returnPin[q].valid then
      returnRead[q].base := next[returnPin[q].window];
    end;
    returnPin[q] := incoming[q];
  end;
  for v : Window do
    entry[v] := next[v];
    pending[v] := next[v] > 0;
  end;

  load := Requests();
  for q : Port do
    secondBeat[q] := LineBusy(q);
  end;
  configBlocked := ConfigBusy();
end;

-- Input legality

function Quiet(w : Window; header0 : HeaderChoice0; header1 : HeaderChoice1) : boolean;
begin
  if header0 > 0 & (header0 = 3 | PasteWindow(0, header0) = w) then
    return false;
  end;
  if header1 > 0 & PasteWindow(1, header1) = w then
    return false;
  end;
  return accounted[w] & outstanding[w] = 0 & surplus[w] = 0 & !InFlight(w)
    & (phase = Idle | target != w);
end;

function Legal(header0 : HeaderChoice0; header1 : HeaderChoice1; returns : ReturnChoice) : boolean;
var
  total : 0 .. 2 * MAX_RETURN;
  w : Window;
begin
  -- Configuration needs a step to send
  if header0 = 3 & (configBlocked | !(phase = Close | phase = Read | phase = Context | phase = Credit | phase = Reopen)) then
    return false;
  end;

  -- Headers need room in their queue and the line before them complete
  if header0 > 0 & (queue[0][QUEUE_DEPTH - 1].valid | secondBeat[0]) then
    return false;
  end;
  if header1 > 0 & (queue[1][QUEUE_DEPTH - 1].valid | secondBeat[1]) then
    return false;
  end;
  if (header0 > 0 | header1 > 0) & load + (header0 > 0 ? 1 : 0) + (header1 > 0 ? 1 : 0) > MAX_REQUESTS then
    return false;
  end;

  -- Returns free outstanding lines, or bring a surplus to a quiet window 0
  if returns >= 5 & !SIDE_RETURNS then
    return false;
  end;
  if returns > 0 then
    w := ReturnWindow(returns);
    total := ReturnCount(returns);
    if returns = 3 | returns = 4 then
      total := 2 * total;
    end;
    if total > outstanding[w] then
      return w = 0 & SURPLUS_RETURNS & Quiet(w, header0, header1);
    end;
  end;
  return true;
end;

-- Start with the windows configured and open

startstate "configured"
begin
  for v : Window do
    if v = 0 then
      bank[v].code := 1;
    else
      bank[v].code := 0;
    end;
    bank[v].count := Size(bank[v].code);
    bank[v].tail := 0;
    mode[v] := Open;
    entry[v] := 0;
    pending[v] := false;
    reference[v] := bank[v];
    accounted[v] := true;
    outstanding[v] := 0;
    oldest[v] := 0;
    surplus[v] := 0;
    knownCode[v] := bank[v].code;
  end;
  for q : Port do
    undefine returnPin[q];
    returnPin[q].valid := false;
    undefine returnRead[q];
    returnRead[q].valid := false;
    for i : Position do
      undefine queue[q][i];
      queue[q][i].valid := false;
    end;
  end;
  for b : Bank do
    undefine arbitrated[b];
    arbitrated[b].valid := false;
    undefine readStage[b];
    readStage[b].valid := false;
    undefine dataStage[b];
    dataStage[b].valid := false;
    undefine result[b];
    result[b].valid := false;
    undefine written[b];
    written[b].valid := false;
    undefine older[b];
    older[b].valid := false;
    priority[b] := 0;
  end;
  load := 0;
  for q : Port do
    secondBeat[q] := false;
  end;
  configBlocked := false;
  phase := Idle;
  undefine target;
  undefine newCode;
end;

-- Software picks the new size of window 0

ruleset c : SizeCode do
  rule "software starts a change"
    RECONFIGURE & phase = Idle
  ==>
  begin
    target := CHANGED_WINDOW;
    newCode := c;
    phase := Close;
  end;
end;

ruleset header0 : HeaderChoice0; header1 : HeaderChoice1; returns : ReturnChoice do
  rule "cycle"
    Legal(header0, header1, returns)
  ==>
  begin
    Clock(header0, header1, returns);
  end;
end;

-- Checks

function NewestSize(w : Window) : Lines;
var word : Word;
begin
  word := Newest(w);
  return Size(word.code);
end;

invariant "credits conserved"
  forall v : Window do
    accounted[v] -> Held(v) + outstanding[v] = NewestSize(v) + surplus[v]
  end;

invariant "count within the FIFO size"
  forall v : Window do
    accounted[v] -> bank[v].count <= Size(bank[v].code)
  end;

invariant "pending bit matches the entry"
  forall v : Window do
    pending[v] = (entry[v] > 0)
  end;
