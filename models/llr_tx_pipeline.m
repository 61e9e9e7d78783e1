-- TX pipeline and replay buffer, cycle by cycle

const
  ROWS : 5;
  SEQ_COUNT : 8;
  WINDOW : 3;
  FRAMES : 4;
  -- frame-table words of two frames each
  TABLE_WORDS : 4;
  MAX_BEATS : 3;
  -- free rows that a frame needs at its start
  START_ROWS : 2;
  START_SEQ : 6;
  PATH_DEPTH : 4;
  FETCH_DEPTH : 3;
  WATCHDOG : 12;

  -- Design changes that the model found necessary. Set one to false to see
  -- its counterexample.
  RESUME_AFTER_CUT_SENT : true;
  RESEND_AFTER_PREFIX : true;

type
  Row : 0 .. ROWS - 1;
  RowCount : 0 .. ROWS;
  Seq : 0 .. SEQ_COUNT - 1;
  Count : 0 .. WINDOW;
  FrameId : 0 .. FRAMES;
  BeatIndex : 0 .. MAX_BEATS - 1;
  BeatCount : 0 .. MAX_BEATS;
  Word : 0 .. TABLE_WORDS - 1;
  Half : 0 .. 1;
  Event : enum { NONE, ACK, NAK, TIMEOUT };

  -- A row holds one beat. Only a start row carries the number, in its
  -- start block.
  Content : record
    frame : FrameId;
    index : BeatIndex;
    seq : Seq;
  end;

  PathBeat : record
    frame : FrameId;
    index : BeatIndex;
    seq : Seq;
    sop : boolean;
    last : boolean;
    abort : boolean;
  end;

  ReplayBeat : record
    frame : FrameId;
    index : BeatIndex;
    seq : Seq;
    sop : boolean;
    eop : boolean;
    resume : boolean;
  end;

  Fetched : record
    seq : Seq;
    endRow : Row;
  end;

var
  -- MAC: frame, beat and length of the beat offered
  macFrame : FrameId;
  macIndex : BeatIndex;
  macLength : BeatCount;

  -- sequencer (T1)
  nextSeq : Seq;
  inFrame : boolean;
  frameSeq : Seq;
  writeRow : Row;
  frameRows : BeatCount;
  frameStartRow : Row;
  abortWaiting : boolean;
  abortRows : BeatCount;
  abortSent : boolean;
  resumed : boolean;
  continued : boolean;
  holdingValid : boolean;
  holdingSeq : Seq;
  holdingEnd : Row;
  tableWrite : boolean;
  tableWriteWord : Word;
  tableWriteEnd : array [Half] of Row;
  tableWriteSeq : Seq;
  prefixRequest : boolean;
  prefixRequestRow : Row;
  prefixRequestRows : BeatCount;

  -- relay stations from T1 to T3
  path : array [0 .. PATH_DEPTH - 1] of PathBeat;
  pathCount : 0 .. PATH_DEPTH;

  -- single-port memories
  rows : array [Row] of Content;
  table : array [Word] of array [Half] of Row;

  -- replay scheduler
  oldestSeq : Seq;
  oldestRow : Row;
  outstanding : Count;
  rowsInUse : RowCount;
  pendingFree : boolean;
  pendingSeq : Seq;
  landValid : boolean;
  landSeq : Seq;
  landEnd : Row;
  resendRequested : boolean;
  resendFrom : Seq;
  fetchActive : boolean;
  fetchSeq : Seq;
  fetchInflight : boolean;
  fetchInflightEntry : Fetched;
  fetched : array [0 .. FETCH_DEPTH - 1] of Fetched;
  fetchCount : 0 .. FETCH_DEPTH;
  readRow : Row;
  readMid : boolean;
  prefixPending : boolean;
  prefixRow : Row;
  prefixCount : BeatCount;
  prefixBusy : boolean;
  prefixFirst : boolean;
  prefixLeft : BeatCount;
  prefixOpen : boolean;
  readInflight : boolean;
  readBeat : ReplayBeat;
  skid : array [0 .. 1] of ReplayBeat;
  skidCount : 0 .. 2;
  readReserved : boolean;
  resendActive : boolean;

  -- merge (T3)
  sending : boolean;
  fromReplay : boolean;
  sentNextSeq : Seq;
  generatedDue : boolean;

  -- checker state
  seqFrame : array [Seq] of FrameId;
  tableFor : array [Word] of array [Half] of Seq;
  rowOwner : array [Row] of Seq;
  started : array [Seq] of boolean;
  cleanSent : array [Seq] of boolean;
  linkOpen : boolean;
  linkSeq : Seq;
  linkIndex : BeatCount;
  linkNext : Seq;

  -- once set, the PCS is always ready and the peer acknowledges every frame
  calm : boolean;
  watchdog : 0 .. WATCHDOG;

-- Helpers

function Offset(a : Seq; b : Seq) : Seq;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function Plus(a : Seq; n : 0 .. SEQ_COUNT) : Seq;
begin
  return (a + n) % SEQ_COUNT;
end;

function NextRow(r : Row; n : RowCount) : Row;
begin
  return (r + n) % ROWS;
end;

function RowOffset(a : Row; b : Row) : Row;
begin
  return (a + ROWS - b) % ROWS;
end;

function IsOutstanding(s : Seq) : boolean;
begin
  return Offset(s, oldestSeq) < outstanding;
end;

-- largest offset from the oldest frame that the peer can acknowledge
function AckableCount() : Count;
var
  n : Count;
  stop : boolean;
begin
  n := 0;
  stop := false;
  for i : 0 .. WINDOW - 1 do
    if !stop & i < outstanding then
      if cleanSent[Plus(oldestSeq, i)] then
        n := i + 1;
      else
        stop := true;
      end;
    end;
  end;
  return n;
end;

function EventLegal(event : Event; offset : 0 .. WINDOW - 1) : boolean;
begin
  switch event
  case NONE:
    return offset = 0;
  case ACK:
    return offset < AckableCount();
  case NAK:
    return offset < outstanding & started[Plus(oldestSeq, offset)];
  case TIMEOUT:
    return offset = 0 & outstanding > 0 & !resendActive & !resendRequested;
  end;
end;

function CalmEvent(event : Event; offset : 0 .. WINDOW - 1) : boolean;
begin
  if AckableCount() > 0 then
    return event = ACK & offset = AckableCount() - 1;
  end;
  return event = NONE;
end;

function SchedulerWork() : boolean;
begin
  return resendRequested | fetchActive | fetchInflight | fetchCount > 0
    | readMid | prefixBusy | prefixPending;
end;

function Idle() : boolean;
begin
  return macFrame = FRAMES & outstanding = 0 & pathCount = 0 & !sending
    & !SchedulerWork() & !readInflight & skidCount = 0 & !generatedDue
    & !pendingFree & !landValid;
end;

-- One cycle

ruleset ready : boolean; event : Event; offset : 0 .. WINDOW - 1;
        generate : boolean do
  rule "cycle"
    (macLength > 0 | macFrame = FRAMES)
    & !(calm & Idle())
    & EventLegal(event, offset)
    & (!calm | (ready & !generate & CalmEvent(event, offset)))
  ==>
  var
    -- sequencer
    headValid : boolean;
    headSop : boolean;
    headEop : boolean;
    act : boolean;
    rowsFull : boolean;
    admitOk : boolean;
    emitFormed : boolean;
    emitAbort : boolean;
    frameAdmit : boolean;
    frameEnd : boolean;
    currentSeq : Seq;
    freeRows : RowCount;
    neededRows : BeatCount;
    resumeOk : boolean;
    prefixTrigger : boolean;
    writeContent : Content;
    pathIn : PathBeat;
    pathOut : boolean;

    -- scheduler
    ackOk : boolean;
    nakOk : boolean;
    candidateValid : boolean;
    candidateSeq : Seq;
    candidateNewer : boolean;
    fetchAtEnd : boolean;
    fetchIssue : boolean;
    freeIssue : boolean;
    readSeq : Seq;
    readEntry : Row;
    freedFrames : Count;
    freedRows : RowCount;
    fromReached : boolean;
    readIdle : boolean;
    jump : boolean;
    canRead : boolean;
    readIssue : boolean;
    skip : boolean;
    framePop : boolean;
    prefixStart : boolean;
    issue : ReplayBeat;
    held : 0 .. 3;
    headOutstanding : boolean;

    -- merge
    boundary : boolean;
    newStartReady : boolean;
    pickGenerated : boolean;
    pickReplay : boolean;
    pickNew : boolean;
    take : boolean;
    sendingNext : boolean;
    fromReplayNext : boolean;
    beatFrame : FrameId;
    beatIndex : BeatIndex;
    beatSeq : Seq;
    beatSop : boolean;
    beatEnd : boolean;
    beatAbort : boolean;
    progress : boolean;
    startRow : Row;
    skipEnd : Row;
    applyValid : boolean;
    applySeq : Seq;
    applyEnd : Row;
    midNewFrame : boolean;
    work : boolean;
    lastAbortRows : BeatCount;
    lastPrefixCount : BeatCount;
  begin
    -- register values that the updates below overwrite
    startRow := writeRow;
    midNewFrame := sending & !fromReplay;
    work := SchedulerWork();
    lastAbortRows := abortRows;
    if prefixPending then
      lastPrefixCount := prefixCount;
    end;
    applyValid := landValid;
    if landValid then
      applySeq := landSeq;
      applyEnd := landEnd;
    end;
    undefine writeContent;
    undefine pathIn;
    undefine issue;

    -- MAC beat at the sequencer
    headValid := macFrame < FRAMES;
    headSop := headValid & macIndex = 0;
    headEop := headValid & macIndex = macLength - 1;

    -- Sequencer: admission, rows and abort
    act := pathCount < PATH_DEPTH & !readReserved;
    rowsFull := rowsInUse = ROWS;
    admitOk := outstanding < WINDOW & rowsInUse + START_ROWS <= ROWS;
    emitFormed := false;
    emitAbort := false;
    if act & !abortWaiting & headValid then
      if !inFrame then
        emitFormed := headSop & admitOk;
      else
        emitAbort := rowsFull;
        emitFormed := !rowsFull;
      end;
    end;
    frameAdmit := emitFormed & !inFrame;
    frameEnd := emitFormed & headEop;
    if inFrame then
      currentSeq := frameSeq;
    else
      currentSeq := nextSeq;
    end;
    freeRows := ROWS - rowsInUse;
    if MAX_BEATS - abortRows > 1 then
      neededRows := MAX_BEATS - abortRows;
    else
      neededRows := 1;
    end;
    -- The sequencer resumes an aborted frame only once its cut copy has
    -- left the merge, so that the first rows cannot overtake it.
    resumeOk := abortWaiting & freeRows >= neededRows
      & (abortSent | !RESUME_AFTER_CUT_SENT);
    prefixTrigger := resumed & ((emitFormed & (continued | frameEnd)) | emitAbort);

    -- Scheduler: ACK and NAK of outstanding frames only
    ackOk := event = ACK;
    nakOk := event = NAK;
    candidateValid := ackOk | (nakOk & offset != 0);
    if ackOk then
      candidateSeq := Plus(oldestSeq, offset);
    else
      candidateSeq := Plus(oldestSeq, (offset + SEQ_COUNT - 1) % SEQ_COUNT);
    end;
    candidateNewer := candidateValid
      & (!pendingFree | Offset(candidateSeq, oldestSeq) > Offset(pendingSeq, oldestSeq))
      & (!landValid | Offset(candidateSeq, oldestSeq) > Offset(landSeq, oldestSeq));

    -- Scheduler: frame-table port after the sequencer's write
    fromReached := false;
    if resendRequested then
      fromReached := Offset(oldestSeq, resendFrom) < SEQ_COUNT / 2;
    end;
    readIdle := !readMid & !prefixBusy;

    -- A resend waits while an aborted frame is being sent again, because
    -- the merge hands the port back to the sequencer for its last beats.
    jump := resendRequested & readIdle & !landValid & fromReached
      & !(RESEND_AFTER_PREFIX & prefixOpen);
    fetchAtEnd := Offset(sentNextSeq, fetchSeq) = 0
      | Offset(sentNextSeq, fetchSeq) >= SEQ_COUNT / 2;
    fetchIssue := fetchActive & !fetchAtEnd
      & fetchCount + (fetchInflight ? 1 : 0) < FETCH_DEPTH & !tableWrite & !jump;

    -- Scheduler: one row read per cycle while the sequencer leaves the port
    held := skidCount + (readInflight ? 1 : 0);
    boundary := !sending;
    pickGenerated := boundary & generatedDue;
    pickReplay := (boundary & !pickGenerated & skidCount > 0)
      | (!boundary & fromReplay & skidCount > 0);
    newStartReady := false;
    if pathCount > 0 then
      newStartReady := path[0].sop & !resendActive;
    end;
    pickNew := (boundary & !pickGenerated & skidCount = 0 & newStartReady)
      | (!boundary & !fromReplay & pathCount > 0);
    take := ready & (pickGenerated | pickReplay | pickNew);
    canRead := readReserved & (held < 2 | (take & pickReplay));

    readIssue := false;
    skip := false;
    framePop := false;
    prefixStart := false;
    headOutstanding := false;
    if prefixBusy then
      readIssue := canRead;
      issue.sop := prefixFirst;
      issue.eop := false;
      issue.resume := prefixLeft = 1;
    elsif fetchCount > 0 & !jump then
      headOutstanding := IsOutstanding(fetched[0].seq);
      if !readMid & !headOutstanding then
        skip := true;
        skipEnd := fetched[0].endRow;
        framePop := true;
      else
        readIssue := canRead;
        issue.sop := !readMid;
        issue.eop := readRow = fetched[0].endRow;
        issue.resume := false;
        framePop := readIssue & issue.eop;
      end;
    elsif readIdle & prefixPending & !fetchActive & !fetchInflight
          & !resendRequested then
      prefixStart := true;
    end;
    if readIssue then
      assert !isundefined(rows[readRow].frame) "replay read of a row never written";
      issue.frame := rows[readRow].frame;
      issue.index := rows[readRow].index;
      if issue.sop then
        assert !isundefined(rows[readRow].seq) "replay of a frame from a row that is not its first";
        issue.seq := rows[readRow].seq;
      end;
    end;
    assert !(readIssue & emitFormed) "replay port read and written in one cycle";

    freeIssue := pendingFree & !landValid & !tableWrite & !fetchIssue;
    if fetchIssue then
      readSeq := fetchSeq;
    elsif freeIssue then
      readSeq := pendingSeq;
    end;
    if fetchIssue | freeIssue then
      if holdingValid & holdingSeq = readSeq then
        readEntry := holdingEnd;
      else
        assert !isundefined(tableFor[readSeq / 2 % TABLE_WORDS][readSeq % 2])
          "frame-table entry read before it was written";
        assert tableFor[readSeq / 2 % TABLE_WORDS][readSeq % 2] = readSeq
          "frame-table entry holds another frame";
        readEntry := table[readSeq / 2 % TABLE_WORDS][readSeq % 2];
      end;
    end;

    -- Merge: checks at the link
    if take then
      if pickGenerated then
        beatSop := false;
      else
        if pickReplay then
          beatFrame := skid[0].frame;
          beatIndex := skid[0].index;
          beatSop := skid[0].sop;
          beatEnd := skid[0].eop;
          beatAbort := false;
          if beatSop then
            beatSeq := skid[0].seq;
          end;
        else
          beatFrame := path[0].frame;
          beatIndex := path[0].index;
          beatSop := path[0].sop;
          beatEnd := path[0].last;
          beatAbort := path[0].abort;
          if beatSop then
            beatSeq := path[0].seq;
          end;
        end;

        if beatSop then
          assert !linkOpen "frames interleaved on the link";
          assert beatFrame = seqFrame[beatSeq] & beatIndex = 0
            "wrong frame in a start beat";
          assert IsOutstanding(beatSeq)
            | Offset(beatSeq, oldestSeq) >= SEQ_COUNT / 2
            "frame started that was never admitted";
          -- A frame freed while its resend was under way may still go out,
          -- and the peer drops it as a duplicate.
          assert Offset(beatSeq, oldestSeq) <= Offset(linkNext, oldestSeq)
            | Offset(beatSeq, oldestSeq) >= SEQ_COUNT / 2
            | Offset(linkNext, oldestSeq) >= SEQ_COUNT / 2
            "frame skipped on the link";
          linkOpen := true;
          linkSeq := beatSeq;
          linkIndex := 0;
          started[beatSeq] := true;
        else
          assert linkOpen "beat outside a frame";
        end;

        if beatAbort then
          linkOpen := false;
          linkNext := linkSeq;
        else
          assert beatFrame = seqFrame[linkSeq] & beatIndex = linkIndex
            "wrong beat on the link";
          linkIndex := linkIndex + 1;
          if beatEnd then
            linkOpen := false;
            linkNext := Plus(linkSeq, 1);
            cleanSent[linkSeq] := true;
          end;
        end;
      end;
    end;
    assert !(ready & sending & !pickReplay & !pickNew) "gap inside a frame on the link";

    -- Cases the run must reach
    cover "frame aborted for lack of rows" emitAbort;
    cover "resend after a NAK" nakOk & outstanding > 1;
    cover "resend after a timeout" event = TIMEOUT;
    cover "frame-table read while the sequencer writes a row" (fetchIssue | freeIssue) & emitFormed;
    if fetchIssue | freeIssue then
      cover "frame-table entry read from the holding register"
        holdingValid & holdingSeq = readSeq;
    end;
    if take & pickReplay then
      cover "first rows of an aborted frame sent again" skid[0].resume;
      if skid[0].sop then
        cover "frame freed during its own resend" !IsOutstanding(skid[0].seq);
      end;
    end;

    -- Merge: frame state after this pick
    sendingNext := sending;
    fromReplayNext := fromReplay;
    if take & pickReplay then
      sendingNext := !skid[0].eop;
      fromReplayNext := !skid[0].resume;
    elsif take & pickNew then
      sendingNext := !path[0].last;
      fromReplayNext := false;
    end;
    pathOut := take & pickNew;
    progress := take | emitFormed;

    -- Update: merge
    if take & pickNew & path[0].last & !path[0].abort then
      sentNextSeq := Plus(sentNextSeq, 1);
      prefixOpen := false;
    end;
    if take & pickNew & path[0].abort then
      abortSent := true;
    end;
    if take & pickGenerated then
      generatedDue := false;
    end;
    if generate then
      generatedDue := true;
    end;
    sending := sendingNext;
    fromReplay := fromReplayNext;

    -- Update: skid register and the read in flight
    if take & pickReplay then
      skid[0] := skid[1];
      undefine skid[1];
      skidCount := skidCount - 1;
    end;
    if readInflight then
      skid[skidCount] := readBeat;
      skidCount := skidCount + 1;
    end;
    readInflight := readIssue;
    if readIssue then
      readBeat := issue;
    else
      undefine readBeat;
    end;

    -- Update: relay stations
    if pathOut then
      for i : 0 .. PATH_DEPTH - 2 do
        path[i] := path[i + 1];
      end;
      undefine path[PATH_DEPTH - 1];
      pathCount := pathCount - 1;
    end;
    if emitFormed | emitAbort then
      pathIn.frame := macFrame;
      pathIn.index := macIndex;
      if frameAdmit then
        pathIn.seq := currentSeq;
      end;
      pathIn.sop := frameAdmit;
      pathIn.last := frameEnd | emitAbort;
      pathIn.abort := emitAbort;
      path[pathCount] := pathIn;
      pathCount := pathCount + 1;
    end;

    landValid := freeIssue;
    if freeIssue then
      landSeq := pendingSeq;
      landEnd := readEntry;
    else
      undefine landSeq;
      undefine landEnd;
    end;
    if candidateNewer then
      pendingFree := true;
      pendingSeq := candidateSeq;
    elsif freeIssue then
      pendingFree := false;
      undefine pendingSeq;
    end;

    -- Update: resend requests
    if nakOk | event = TIMEOUT then
      resendRequested := true;
      if nakOk then
        resendFrom := Plus(oldestSeq, offset);
      else
        resendFrom := oldestSeq;
      end;
    elsif jump then
      resendRequested := false;
      undefine resendFrom;
    end;

    -- Update: frame fetch
    if framePop then
      for i : 0 .. FETCH_DEPTH - 2 do
        fetched[i] := fetched[i + 1];
      end;
      undefine fetched[FETCH_DEPTH - 1];
    end;
    if fetchInflight & !jump then
      fetched[fetchCount - (framePop ? 1 : 0)] := fetchInflightEntry;
    end;
    if jump then
      undefine fetched;
      fetchCount := 0;
    else
      fetchCount := fetchCount + (fetchInflight ? 1 : 0) - (framePop ? 1 : 0);
    end;
    fetchInflight := fetchIssue;
    if fetchIssue then
      fetchInflightEntry.seq := fetchSeq;
      fetchInflightEntry.endRow := readEntry;
    else
      undefine fetchInflightEntry;
    end;
    if jump then
      fetchActive := true;
      fetchSeq := oldestSeq;
    elsif fetchIssue then
      fetchSeq := Plus(fetchSeq, 1);
    elsif fetchActive & fetchAtEnd & !midNewFrame then
      fetchActive := false;
    end;

    -- Update: row reads
    if jump then
      readRow := oldestRow;
    elsif skip then
      readRow := NextRow(skipEnd, 1);
    elsif prefixStart then
      readRow := prefixRow;
    elsif readIssue then
      readRow := NextRow(readRow, 1);
    end;
    if readIssue & !prefixBusy then
      readMid := !issue.eop;
    end;
    if prefixRequest then
      prefixPending := true;
      prefixRow := prefixRequestRow;
      prefixCount := prefixRequestRows;
    elsif prefixStart then
      prefixPending := false;
    end;
    if prefixStart then
      prefixOpen := true;
      prefixBusy := true;
      prefixFirst := true;
      prefixLeft := lastPrefixCount;
    elsif prefixBusy & readIssue then
      prefixFirst := false;
      prefixLeft := prefixLeft - 1;
      prefixBusy := prefixLeft != 0;
    end;
    readReserved := work & !(sendingNext & !fromReplayNext);
    resendActive := work | held != 0 | readIssue;

    -- Update: sequencer writes the row and the table
    if tableWrite then
      table[tableWriteWord] := tableWriteEnd;
      tableFor[tableWriteWord][0] := Plus(tableWriteSeq, SEQ_COUNT - 1);
      tableFor[tableWriteWord][1] := tableWriteSeq;
      tableWrite := false;
    end;
    prefixRequest := false;
    if emitFormed then
      assert isundefined(rowOwner[writeRow]) "row overwritten while its frame is outstanding";
      rowOwner[writeRow] := currentSeq;
      writeContent.frame := macFrame;
      writeContent.index := macIndex;
      if frameAdmit then
        writeContent.seq := currentSeq;
      end;
      rows[writeRow] := writeContent;
      if frameEnd then
        if currentSeq % 2 = 0 then
          holdingValid := true;
          holdingSeq := currentSeq;
          holdingEnd := writeRow;
        else
          assert holdingValid & Plus(holdingSeq, 1) = currentSeq
            "frame-table pair written without its first half";
          tableWrite := true;
          tableWriteWord := currentSeq / 2 % TABLE_WORDS;
          tableWriteEnd[0] := holdingEnd;
          tableWriteEnd[1] := writeRow;
          tableWriteSeq := currentSeq;
        end;
      end;
      writeRow := NextRow(writeRow, 1);
      rowsInUse := rowsInUse + 1;
      if frameAdmit then
        frameRows := 1;
      else
        frameRows := frameRows + 1;
      end;
    end;
    if frameAdmit then
      seqFrame[currentSeq] := macFrame;
      cleanSent[currentSeq] := false;
      started[currentSeq] := false;
      nextSeq := Plus(nextSeq, 1);
      frameSeq := currentSeq;
      frameStartRow := startRow;
      outstanding := outstanding + 1;
    end;
    if emitFormed then
      inFrame := !headEop;
    end;
    if emitAbort then
      abortWaiting := true;
      abortRows := frameRows;
    elsif abortWaiting & resumeOk then
      abortWaiting := false;
      abortSent := false;
      resumed := true;
      continued := false;
    end;
    if resumed & emitFormed then
      continued := true;
    end;
    if prefixTrigger then
      resumed := false;
      prefixRequest := true;
      prefixRequestRow := frameStartRow;
      prefixRequestRows := lastAbortRows;
    end;

    -- Update: MAC
    if emitFormed then
      if headEop then
        macFrame := macFrame + 1;
        macIndex := 0;
        macLength := 0;
      else
        macIndex := macIndex + 1;
      end;
    end;

    -- Update: frees, last because the steps above use the old window
    if applyValid then
      freedFrames := Offset(applySeq, oldestSeq) + 1;
      freedRows := RowOffset(applyEnd, oldestRow) + 1;
      assert freedFrames <= outstanding "ACK frees a frame not outstanding";
      assert freedRows <= rowsInUse "ACK frees more rows than are in use";
      for i : 0 .. ROWS - 1 do
        if i < freedRows then
          assert !isundefined(rowOwner[NextRow(oldestRow, i)])
            & Offset(rowOwner[NextRow(oldestRow, i)], oldestSeq) < freedFrames
            "ACK frees a row of a frame still outstanding";
          undefine rowOwner[NextRow(oldestRow, i)];
        end;
      end;
      outstanding := outstanding - freedFrames;
      rowsInUse := rowsInUse - freedRows;
      oldestSeq := Plus(applySeq, 1);
      oldestRow := NextRow(applyEnd, 1);
      progress := true;
    end;

    -- Progress while calm
    if calm then
      if progress then
        watchdog := 0;
      else
        assert watchdog < WATCHDOG - 1 "no progress while the PCS is ready and the peer acknowledges";
        watchdog := watchdog + 1;
      end;
    end;
  end;
end;

-- The MAC picks the length of its next frame

ruleset length : 1 .. MAX_BEATS do
  rule "offer frame"
    macLength = 0 & macFrame < FRAMES
  ==>
  begin
    macLength := length;
  end;
end;

rule "calm"
  !calm
==>
begin
  calm := true;
  watchdog := 0;
end;

-- The verifier flags a state whose rules all lead back to it, so the idle
-- state alternates with a copy of itself.
rule "stay idle"
  calm & Idle()
==>
begin
  watchdog := watchdog = 0 ? 1 : 0;
end;

startstate
begin
  undefine macFrame;
  macFrame := 0;
  macIndex := 0;
  macLength := 0;

  nextSeq := START_SEQ;
  inFrame := false;
  undefine frameSeq;
  writeRow := 0;
  frameRows := 0;
  undefine frameStartRow;
  abortWaiting := false;
  abortRows := 0;
  abortSent := false;
  resumed := false;
  continued := false;
  holdingValid := false;
  undefine holdingSeq;
  undefine holdingEnd;
  tableWrite := false;
  undefine tableWriteWord;
  undefine tableWriteEnd;
  undefine tableWriteSeq;
  prefixRequest := false;
  undefine prefixRequestRow;
  undefine prefixRequestRows;

  undefine path;
  pathCount := 0;
  undefine rows;
  undefine table;

  oldestSeq := START_SEQ;
  oldestRow := 0;
  outstanding := 0;
  rowsInUse := 0;
  pendingFree := false;
  undefine pendingSeq;
  landValid := false;
  undefine landSeq;
  undefine landEnd;
  resendRequested := false;
  undefine resendFrom;
  fetchActive := false;
  fetchSeq := START_SEQ;
  fetchInflight := false;
  undefine fetchInflightEntry;
  undefine fetched;
  fetchCount := 0;
  readRow := 0;
  readMid := false;
  prefixPending := false;
  undefine prefixRow;
  undefine prefixCount;
  prefixBusy := false;
  prefixFirst := false;
  prefixLeft := 0;
  prefixOpen := false;
  readInflight := false;
  undefine readBeat;
  undefine skid;
  skidCount := 0;
  readReserved := false;
  resendActive := false;

  sending := false;
  fromReplay := false;
  sentNextSeq := START_SEQ;
  generatedDue := false;

  undefine seqFrame;
  undefine tableFor;
  undefine rowOwner;
  for s : Seq do
    started[s] := false;
    cleanSent[s] := false;
  end;
  linkOpen := false;
  undefine linkSeq;
  linkIndex := 0;
  linkNext := START_SEQ;

  calm := false;
  watchdog := 0;
end;
