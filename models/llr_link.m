-- Retry protocol between two engines

const
  SEQ_COUNT : 8;
  WRAP_START : 6;
  HALF : 4;
  WINDOW : 2;
  LINK_DEPTH : 2;
  FRAMES_A : 3;
  FRAMES_B : 1;
  MAX_FRAMES : 3;
  RESETS : 1;
  TIMED_REQUESTS : 1;
  TAG_LIMIT : 6;
  CALM_TIMERS : 2;

  -- Rule change that the model found necessary. Set it to false to check
  -- the rules as first written.
  RESTART_TAGS : true;

type
  Engine : 0 .. 1;
  Seq : 0 .. SEQ_COUNT - 1;
  Count : 0 .. WINDOW;
  FrameId : 0 .. MAX_FRAMES;
  Tag : 0 .. TAG_LIMIT;
  Depth : 0 .. LINK_DEPTH;
  Kind : enum { DATA, ACK, NAK, RESTART };
  Fault : enum { CLEAN, CORRUPT, LOSE };
  Timer : enum { REPLAY_TIMER, NAK_TIMER, RESTART_TIMER };

  Message : record
    kind : Kind;
    seq : Seq;
    ackValid : boolean;
    ack : Seq;
    request : boolean;
    tag : Tag;
    frame : FrameId;
    cut : boolean;
  end;

  Link : record
    count : Depth;
    slot : array [0 .. LINK_DEPTH - 1] of Message;
  end;

  Port : record
    live : boolean;
    tag : Tag;
    next : Seq;
    outstanding : Count;
    macNext : FrameId;
    cutPending : boolean;
    replaying : boolean;
    replayNext : Seq;
    sendRequest : boolean;
    sendAnswer : boolean;
    answerTag : Tag;
    synced : boolean;
    expected : Seq;
    nakWait : boolean;
    nakPending : boolean;
    nakFirst : Seq;
    ackDue : boolean;
  end;

var
  port : array [Engine] of Port;

  -- link[e] carries frames from engine e to its peer
  link : array [Engine] of Link;

  -- next frame that the MAC behind engine e expects from the peer
  macExpect : array [Engine] of FrameId;

  -- frames of sender e dropped by a reset or a RESTART request
  lost : array [Engine] of array [FrameId] of boolean;

  resetsLeft : 0 .. RESETS;

  -- once set, no frame is lost or corrupted and no engine resets
  calm : boolean;
  calmTimers : array [Engine] of array [Timer] of 0 .. CALM_TIMERS;

-- Helpers

function Peer(e : Engine) : Engine;
begin
  return 1 - e;
end;

function Offset(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function Plus(a : Seq; n : 0 .. SEQ_COUNT) : Seq;
begin
  return (a + n) % SEQ_COUNT;
end;

function Minus(a : Seq; n : 0 .. SEQ_COUNT) : Seq;
begin
  return (a + SEQ_COUNT - n) % SEQ_COUNT;
end;

function FrameCount(e : Engine) : FrameId;
begin
  if e = 0 then
    return FRAMES_A;
  end;
  return FRAMES_B;
end;

function Base(e : Engine) : Seq;
begin
  return Minus(port[e].next, port[e].outstanding);
end;

-- frames whose last beat has been sent
function SentCount(e : Engine) : Count;
begin
  if port[e].cutPending then
    return port[e].outstanding - 1;
  end;
  return port[e].outstanding;
end;

function FrameOf(e : Engine; s : Seq) : FrameId;
begin
  return port[e].macNext - port[e].outstanding + Offset(s, Base(e));
end;

procedure Send(e : Engine; m : Message);
begin
  assert link[e].count < LINK_DEPTH "link overflow";
  link[e].slot[link[e].count] := m;
  link[e].count := link[e].count + 1;
end;

procedure Pop(e : Engine);
begin
  for i : 0 .. LINK_DEPTH - 2 do
    if i + 1 < link[e].count then
      link[e].slot[i] := link[e].slot[i + 1];
    end;
  end;
  link[e].count := link[e].count - 1;
  undefine link[e].slot[link[e].count];
end;

-- Stamp the piggybacked ACK
procedure StampAck(e : Engine; var m : Message);
begin
  if port[e].synced then
    m.ackValid := true;
    m.ack := Minus(port[e].expected, 1);
    port[e].ackDue := false;
  else
    m.ackValid := false;
  end;
end;

-- Drop frames at the sender
procedure Drop(e : Engine; keepCut : boolean);
var
  base : Seq;
  kept : Count;
begin
  base := Base(e);
  kept := 0;
  if keepCut & port[e].cutPending then
    kept := 1;
  end;
  for i : 0 .. WINDOW - 1 do
    if i < port[e].outstanding - kept then
      lost[e][FrameOf(e, Plus(base, i))] := true;
    end;
  end;
  port[e].outstanding := kept;
  port[e].cutPending := kept = 1;
  port[e].replaying := false;
  undefine port[e].replayNext;
end;

-- Sender side of an ACK
procedure TakeAck(e : Engine; n : Seq);
var
  covered : Seq;
  replayEnd : Seq;
begin
  covered := Offset(n, Base(e));
  if covered < port[e].outstanding then
    assert !(port[e].cutPending & covered = port[e].outstanding - 1)
      "ACK of a frame whose last beat was never sent";
    replayEnd := Plus(Base(e), SentCount(e));
    if port[e].replaying then
      if Offset(port[e].replayNext, Base(e)) <= covered then
        port[e].replayNext := Plus(n, 1);
      end;
    end;
    port[e].outstanding := port[e].outstanding - (covered + 1);
    if port[e].replaying then
      if port[e].replayNext = replayEnd then
        port[e].replaying := false;
        undefine port[e].replayNext;
      end;
    end;
  end;
end;

-- Sender side of a NAK
procedure TakeNak(e : Engine; f : Seq);
var
  older : Seq;
begin
  older := Offset(f, Base(e));
  if older < port[e].outstanding then
    cover "NAK during a resend" port[e].replaying;
    port[e].outstanding := port[e].outstanding - older;
    if port[e].cutPending & port[e].outstanding = 1 then
      port[e].replaying := false;
      undefine port[e].replayNext;
    else
      port[e].replaying := true;
      port[e].replayNext := f;
    end;
  end;
end;

procedure RequestNak(e : Engine);
begin
  if !port[e].nakWait then
    port[e].nakWait := true;
    port[e].nakPending := true;
    port[e].nakFirst := port[e].expected;
  end;
end;

-- MAC of engine e takes frame k cleanly
procedure Deliver(e : Engine; k : FrameId);
begin
  assert k >= macExpect[e] "frame delivered twice or out of order";
  for i : 0 .. MAX_FRAMES - 1 do
    if i >= macExpect[e] & i < k then
      assert lost[Peer(e)][i] "frame missing at the MAC";
    end;
  end;
  macExpect[e] := k + 1;
end;

procedure TakeData(e : Engine; m : Message; corrupt : boolean);
var
  ahead : Seq;
begin
  if port[e].live & m.ackValid then
    cover "piggybacked ACK frees frames" Offset(m.ack, Base(e)) < SentCount(e);
    TakeAck(e, m.ack);
  end;
  if port[e].synced then
    ahead := Offset(m.seq, port[e].expected);

    -- Before its own engine is live, a receiver synchronized by the peer's
    -- request can see any number, because every repeat of its own request
    -- makes the peer drop frames and move on.
    assert !port[e].live | ahead < WINDOW | ahead >= SEQ_COUNT - WINDOW
      "data frame outside the window";
    if ahead = 0 then
      if corrupt then
        RequestNak(e);
      elsif m.cut then
        cover "cut copy delivered with an error mark" true;
      else
        cover "numbers wrap at delivery" port[e].expected = SEQ_COUNT - 1;
        Deliver(e, m.frame);
        port[e].expected := Plus(port[e].expected, 1);
        port[e].ackDue := true;
        port[e].nakWait := false;
      end;
    elsif ahead >= HALF then
      cover "duplicate answered with an ACK" true;
      port[e].ackDue := true;
    else
      RequestNak(e);
    end;
  end;
end;

procedure TakeRestart(e : Engine; m : Message);
begin
  if RESTART_TAGS & !m.request & (port[e].live | m.tag != port[e].tag) then
    cover "stale RESTART answer ignored" !port[e].live;
    return;
  end;

  port[e].synced := true;
  port[e].expected := m.seq;
  port[e].nakWait := false;

  if m.request then
    cover "RESTART request drops outstanding frames" SentCount(e) > 0;
    Drop(e, true);
    port[e].sendAnswer := true;
    port[e].answerTag := m.tag;
  elsif !port[e].live then
    port[e].live := true;
    port[e].next := 0;
    port[e].sendRequest := false;
  end;
end;

-- Each RESTART request carries a new tag, which the answer echoes.
procedure NewTag(e : Engine);
begin
  if RESTART_TAGS then
    assert port[e].tag < TAG_LIMIT "tag range too small for the model";
    port[e].tag := port[e].tag + 1;
  end;
end;

procedure Reset(e : Engine);
begin
  Drop(e, false);
  port[e].live := false;
  NewTag(e);
  port[e].next := 0;
  port[e].sendRequest := true;
  port[e].sendAnswer := false;
  undefine port[e].answerTag;
  port[e].synced := false;
  undefine port[e].expected;
  port[e].nakWait := false;
  port[e].nakPending := false;
  undefine port[e].nakFirst;
  port[e].ackDue := false;
end;

-- Rule guards

function Room(e : Engine) : boolean;
begin
  return link[e].count < LINK_DEPTH;
end;

function Quiet(e : Engine) : boolean;
begin
  return !port[e].sendRequest & !port[e].sendAnswer & !port[e].nakPending;
end;

function NakReady(e : Engine) : boolean;
begin
  return !port[e].sendRequest & !port[e].sendAnswer & port[e].nakPending
    & Room(e);
end;

function ResendReady(e : Engine) : boolean;
begin
  return Quiet(e) & port[e].live & port[e].replaying & Room(e);
end;

-- In the calm phase the cut frame waits until it is the only one left,
-- the latest point at which rows must free up.
function CutReady(e : Engine) : boolean;
begin
  return Quiet(e) & port[e].live & !port[e].replaying & port[e].cutPending
    & (!calm | port[e].outstanding = 1) & Room(e);
end;

function NewReady(e : Engine; abort : boolean) : boolean;
begin
  return Quiet(e) & port[e].live & !port[e].replaying & !port[e].cutPending
    & port[e].outstanding < WINDOW & port[e].macNext < FrameCount(e)
    & (!abort | port[e].outstanding > 0) & Room(e);
end;

function DataReady(e : Engine) : boolean;
begin
  return ResendReady(e) | CutReady(e) | NewReady(e, false);
end;

-- Outside the calm phase an ACK frame may also go ahead of data, as after
-- 64 cycles due.
function AckReady(e : Engine) : boolean;
begin
  return Quiet(e) & port[e].synced & port[e].ackDue & Room(e)
    & (!calm | !DataReady(e));
end;

function CanMove(e : Engine) : boolean;
begin
  return (port[e].sendRequest & Room(e)) | (port[e].sendAnswer & Room(e))
    | NakReady(e) | AckReady(e) | DataReady(e) | link[Peer(e)].count > 0;
end;

-- In the calm phase a timer expires only when nothing else can happen, and
-- only a few times, so that every calm run ends.
function TimerMay(e : Engine; t : Timer) : boolean;
begin
  return !calm | (calmTimers[e][t] > 0 & !CanMove(0) & !CanMove(1));
end;

procedure TimerExpires(e : Engine; t : Timer);
begin
  if calm then
    calmTimers[e][t] := calmTimers[e][t] - 1;
  end;
end;

-- Power-on reset of both engines, or a running link whose numbers are
-- about to wrap

ruleset running : boolean do
  startstate
  begin
    undefine port;
    undefine link;
    for e : Engine do
      port[e].live := running;
      port[e].tag := 0;
      port[e].next := running ? WRAP_START : 0;
      port[e].outstanding := 0;
      port[e].macNext := 0;
      port[e].cutPending := false;
      port[e].replaying := false;
      port[e].sendRequest := !running;
      port[e].sendAnswer := false;
      port[e].synced := running;
      if running then
        port[e].expected := WRAP_START;
      end;
      port[e].nakWait := false;
      port[e].nakPending := false;
      port[e].ackDue := false;
      link[e].count := 0;
      macExpect[e] := 0;
      for i : FrameId do
        lost[e][i] := false;
      end;
    end;
    resetsLeft := RESETS;
    calm := false;
    for e : Engine do
      for t : Timer do
        calmTimers[e][t] := CALM_TIMERS;
      end;
    end;
  end;
end;

ruleset e : Engine do

  -- Frame boundary: RESTART, NAK, then ACK or data

  rule "send restart request"
    port[e].sendRequest & Room(e)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := RESTART;
    m.seq := 0;
    m.request := true;
    m.tag := port[e].tag;
    Send(e, m);
    port[e].sendRequest := false;
  end;

  -- The answer names the first data frame not yet sent whole, as it stands
  -- now.
  rule "send restart answer"
    port[e].sendAnswer & Room(e)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := RESTART;
    m.seq := Plus(Base(e), SentCount(e));
    m.request := false;
    m.tag := port[e].answerTag;
    Send(e, m);
    port[e].sendAnswer := false;
    undefine port[e].answerTag;
  end;

  rule "send nak"
    NakReady(e)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := NAK;
    m.seq := port[e].nakFirst;
    Send(e, m);
    port[e].nakPending := false;
    undefine port[e].nakFirst;
  end;

  rule "send ack"
    AckReady(e)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := ACK;
    m.seq := Minus(port[e].expected, 1);
    Send(e, m);
    port[e].ackDue := false;
  end;

  rule "resend"
    ResendReady(e)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := DATA;
    m.seq := port[e].replayNext;
    m.frame := FrameOf(e, port[e].replayNext);
    m.cut := false;
    StampAck(e, m);
    Send(e, m);
    port[e].replayNext := Plus(port[e].replayNext, 1);
    if port[e].replayNext = Plus(Base(e), SentCount(e)) then
      port[e].replaying := false;
      undefine port[e].replayNext;
    end;
  end;

  rule "send cut frame again"
    CutReady(e)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := DATA;
    m.seq := Minus(port[e].next, 1);
    m.frame := port[e].macNext - 1;
    m.cut := false;
    StampAck(e, m);
    Send(e, m);
    port[e].cutPending := false;
  end;

  ruleset abort : boolean do
    rule "send new frame"
      NewReady(e, abort)
    ==>
    var m : Message;
    begin
      undefine m;
      m.kind := DATA;
      m.seq := port[e].next;
      m.frame := port[e].macNext;
      m.cut := abort;
      StampAck(e, m);
      Send(e, m);
      port[e].next := Plus(port[e].next, 1);
      port[e].outstanding := port[e].outstanding + 1;
      port[e].macNext := port[e].macNext + 1;
      port[e].cutPending := abort;
    end;
  end;

  -- Receive, lose or corrupt the frame at the head of the peer's link

  ruleset fault : Fault do
    rule "receive"
      link[Peer(e)].count > 0
      & (fault = CLEAN | !calm)
      & (fault != CORRUPT | link[Peer(e)].slot[0].kind = DATA)
    ==>
    var m : Message;
    begin
      m := link[Peer(e)].slot[0];
      Pop(Peer(e));
      if fault != LOSE then
        switch m.kind
        case DATA:
          TakeData(e, m, fault = CORRUPT);
        case ACK:
          if port[e].live then
            TakeAck(e, m.seq);
          end;
        case NAK:
          if port[e].live then
            TakeNak(e, m.seq);
          end;
        case RESTART:
          TakeRestart(e, m);
        end;
      end;
    end;
  end;

  -- Timers

  rule "replay timeout"
    port[e].live & SentCount(e) > 0 & !port[e].replaying
    & TimerMay(e, REPLAY_TIMER)
  ==>
  begin
    TimerExpires(e, REPLAY_TIMER);
    port[e].replaying := true;
    port[e].replayNext := Base(e);
  end;

  rule "nak timeout"
    port[e].synced & port[e].nakWait & !port[e].nakPending
    & TimerMay(e, NAK_TIMER)
  ==>
  begin
    TimerExpires(e, NAK_TIMER);
    port[e].nakPending := true;
    port[e].nakFirst := port[e].expected;
  end;

  -- Outside the calm phase the timer is limited to keep tags few.
  rule "restart timeout"
    !port[e].live & !port[e].sendRequest & TimerMay(e, RESTART_TIMER)
    & (calm | port[e].tag < TIMED_REQUESTS)
  ==>
  begin
    TimerExpires(e, RESTART_TIMER);
    NewTag(e);
    port[e].sendRequest := true;
  end;

  rule "reset"
    !calm & resetsLeft > 0
  ==>
  begin
    Reset(e);
    resetsLeft := resetsLeft - 1;
  end;

end;

rule "calm"
  !calm
==>
begin
  calm := true;
end;

-- Properties

function Idle(e : Engine) : boolean;
begin
  return port[e].live & port[e].synced
    & port[e].outstanding = 0 & port[e].macNext = FrameCount(e)
    & !port[e].sendRequest & !port[e].sendAnswer
    & !port[e].nakWait & !port[e].nakPending & !port[e].ackDue
    & link[e].count = 0;
end;

-- The verifier flags a state without an enabled rule, so the idle state
-- is given one. Any other calm state in which nothing can happen is a
-- deadlock.
rule "stay idle"
  calm & Idle(0) & Idle(1)
==>
begin
end;

invariant "every frame delivered or lost once idle"
  (Idle(0) & Idle(1)) ->
    forall e : Engine do
      forall i : FrameId do
        i >= FrameCount(Peer(e)) | i < macExpect[e] | lost[Peer(e)][i]
      end
    end;
