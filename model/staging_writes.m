-- Staging write queue

-- One rule firing is one cycle of one staging. A paired line starts in the
-- second cycle of its frame and reads the check macro in cycle c, a row 0
-- macro in c + 1 and a row 1 macro in c + 2, one half of each row. Reads
-- take the macros first. The ingress delivers at most one beat a cycle to
-- the write register, with the close of a line (a check macro write) on a
-- second beat or on a first beat that breaks the open line. A breaking beat
-- that finds no free slot is parked: its close comes alone, and the beat
-- follows in a later cycle. The write register and the queue entries write
-- the oldest beat whose macro no read uses, one a cycle, and the close of
-- the oldest unfinished entry once its own beat is in. Slots and data are
-- left out: only which macro each write needs matters here.

const
  -- Entries of the write queue behind the write register
  ENTRIES : 2;

  -- The ingress leaves the second cycle after a breaking beat empty
  BREAK_GAP : true;

type
  Row : 0 .. 1;
  Half : 0 .. 1;
  Entry : 0 .. ENTRIES - 1;
  Slot : 0 .. ENTRIES;
  Kind : enum { Nothing, FirstBeat, SecondBeat, BreakingBeat, CloseOnly, Unparked };
  Mode : enum { Idle, Open, Parked };
  Write : record
    beat : boolean;
    row : Row;
    half : Half;
    close : boolean;
  end;

var
  queue : array [Entry] of Write;
  mode : Mode;
  even : boolean;
  started : boolean;
  started_half : Half;
  empty_next : boolean;
  empty_later : boolean;

-- Give one cycle: reads first, then the oldest free beat, then the close
procedure Cycle(start : boolean; start_half : Half; arrival : Write);
var
  source : array [Slot] of Write;
  read_row : array [Row] of boolean;
  read_half : array [Row] of Half;
  read_check : boolean;
  beat_done : boolean;
  close_done : boolean;
  blocked : boolean;
  kept : 0 .. ENTRIES + 1;
begin
  for e : Entry do
    source[e] := queue[e];
  end;
  source[ENTRIES] := arrival;

  read_row[0] := !even & started;
  read_half[0] := started_half;
  read_row[1] := even & started;
  read_half[1] := started_half;
  read_check := even & start;

  beat_done := false;
  for k : Slot do
    if !beat_done & source[k].beat
       & !(read_row[source[k].row] & read_half[source[k].row] = source[k].half) then
      source[k].beat := false;
      beat_done := true;
    end;
  end;

  close_done := false;
  blocked := false;
  for k : Slot do
    if !blocked then
      if source[k].close & !source[k].beat & !read_check & !close_done then
        source[k].close := false;
        close_done := true;
      end;
      if source[k].beat | source[k].close then
        blocked := true;
      end;
    end;
  end;

  kept := 0;
  for e : Entry do
    queue[e].beat := false;
    queue[e].close := false;
  end;
  for k : Slot do
    if source[k].beat | source[k].close then
      assert kept < ENTRIES "write queue overflow";
      queue[kept] := source[k];
      kept := kept + 1;
    end;
  end;

  if even then
    started := start;
    started_half := start_half;
  end;
  even := !even;
end;

function Allowed(kind : Kind) : boolean;
begin
  if kind = Nothing then
    return true;
  end;
  if empty_next then
    return false;
  end;
  switch kind
  case FirstBeat:
    return mode = Idle;
  case SecondBeat, BreakingBeat, CloseOnly:
    return mode = Open;
  case Unparked:
    return mode = Parked;
  else
    return false;
  end;
end;

startstate
begin
  for e : Entry do
    queue[e].beat := false;
    queue[e].row := 0;
    queue[e].half := 0;
    queue[e].close := false;
  end;
  mode := Idle;
  even := true;
  started := false;
  started_half := 0;
  empty_next := false;
  empty_later := false;
end;

ruleset kind : Kind; half : Half; start : boolean; start_half : Half do
  rule "cycle"
    Allowed(kind) & (even | !start) & (start | start_half = 0)
      & ((kind != Nothing & kind != CloseOnly) | half = 0)
  ==>
  var
    arrival : Write;
  begin
    arrival.beat := kind = FirstBeat | kind = SecondBeat | kind = BreakingBeat | kind = Unparked;
    arrival.row := kind = SecondBeat ? 1 : 0;
    arrival.half := half;
    arrival.close := kind = SecondBeat | kind = BreakingBeat | kind = CloseOnly;
    Cycle(start, start_half, arrival);
    switch kind
    case FirstBeat:
      mode := Open;
    case SecondBeat:
      mode := Idle;
    case CloseOnly:
      mode := Parked;
    case Unparked:
      mode := Open;
    else
    end;
    -- A parked beat leaves the next cycle empty, as ready rises after it
    empty_next := empty_later | kind = Unparked;
    empty_later := kind = BreakingBeat & BREAK_GAP;
  end;
end;
