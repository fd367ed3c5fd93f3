-- Kumasi-TSQ matcher pipeline

const
  -- sizes
  NUM_PACKETS: 2;
  MAX_SENDS: 4;
  MSG_SLOTS: 1;
  SLIPS: 1;

  -- checker variants, set by model/model.mk
  FORWARD_CYCLES: 3;
  SNOOP_SWEEP: true;
  REPEAT_READ_IN_HOLD: true;
  DUPLICATE_ANSWERS: true;
  CHECK_LIVENESS: true;

type
  Packet: 0..NUM_PACKETS - 1;
  PacketCount: 0..NUM_PACKETS;
  Slot: 1..MSG_SLOTS;
  SlotChoice: 0..MSG_SLOTS;
  Sends: 1..MAX_SENDS;
  Phase: 0..3;
  BuilderStep: 0..6;
  Stage: enum { FIRST, SECOND };
  Outcome: enum { HIT, NO_HIT, REQ_CRC_ERROR, BAD_CRC };
  Progress: enum { WAITING_ENTRY, ACTIVE, IN_ROB, DELIVERED };
  Event: enum { NONE, SWEEP, ALLOCATE, RELEASE, SLIP, SKIP_SLOT };
  Action: enum { DROP, RESEND, CHAIN, FINISH, ABANDON };

  -- per-tag flops of the one tag
  TagState: record
    busy: boolean;
    held: boolean;
    packet: Packet;
    stage: Stage;
    sends: Sends;
    waiting: boolean;
    newQueued: boolean;
    resendQueued: boolean;
    expired: boolean;
  end;

  -- An answer keeps the request it belongs to. current is false once a
  -- later send of the tag has been queued, because generations do not wrap
  -- within the lifetime of an answer (link_protocol.m checks that).
  Answer: record
    current: boolean;
    packet: Packet;
    stage: Stage;
  end;

  Flight: record
    valid: boolean;
    answer: Answer;
  end;

  Word: record
    valid: boolean;
    answer: Answer;
    outcome: Outcome;
  end;

  -- matcher operation, with the per-tag state as sampled at E2
  Operation: record
    valid: boolean;
    expiry: boolean;
    answer: Answer;
    outcome: Outcome;
    lost: boolean;
    busy: boolean;
    stage: Stage;
    waiting: boolean;
    sends: Sends;
    genMatch: boolean;
    context: Packet;
  end;

  Decision: record
    valid: boolean;
    action: Action;
    entry: Packet;
    stage: Stage;
    answer: Answer;
  end;

  -- request word as far as the model follows it
  Request: record
    valid: boolean;
    packet: Packet;
    stage: Stage;
  end;

var
  phase: Phase;
  held: 0..3;
  slipsLeft: 0..SLIPS;

  tag: TagState;
  flight: array [Slot] of Flight;

  -- link port register and core receive register
  rxPort: Word;
  rx: Word;

  -- matcher stage registers and the history of applied updates
  s2: Operation;
  s3: Operation;
  s4: Decision;
  history: array [1..2] of boolean;

  -- sweep result, compared and then about to be applied
  sweepCompare: boolean;
  sweepApply: boolean;

  -- macros of the tag and their read ports
  context: Packet;
  retained: Packet;
  requestLog: Request;
  contextData: Packet;
  retainedData: Packet;
  contextRepeat: boolean;
  retainedRepeat: boolean;

  builder: BuilderStep;
  builderPacket: Packet;
  chain: Request;
  issue: Request;
  launch: Request;

  packets: array [Packet] of Progress;
  firstAccepted: array [Packet] of boolean;
  nextPacket: PacketCount;
  nextResult: PacketCount;

procedure ClearWord(var word: Word);
begin
  undefine word;
  word.valid := false;
end;

procedure ClearOperation(var operation: Operation);
begin
  undefine operation;
  operation.valid := false;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

-- queue a send: every answer in flight or in the pipe becomes stale
procedure AdvanceGeneration();
begin
  for s: Slot do
    if flight[s].valid then
      flight[s].answer.current := false;
    end;
  end;
  if rxPort.valid then rxPort.answer.current := false; end;
  if rx.valid then rx.answer.current := false; end;
  if s2.valid & !s2.expiry then s2.answer.current := false; end;
  if s3.valid & !s3.expiry then s3.answer.current := false; end;
end;

-- clear busy, and free the tag unless it is held for the drain limit
procedure Complete();
begin
  packets[tag.packet] := IN_ROB;
  tag.busy := false;
  undefine tag.packet;
  undefine tag.stage;
  undefine tag.sends;
  tag.waiting := false;
  tag.newQueued := false;
  tag.resendQueued := false;
  tag.expired := false;
end;

-- write the reorder buffer and check whose result it is
procedure WriteRob(decision: Decision);
begin
  assert !isundefined(decision.entry) "tag context read data lost";
  assert tag.busy & decision.entry = tag.packet "result written into another packet's entry";
  assert packets[decision.entry] = ACTIVE "ROB entry written after its packet completed";
  if decision.action = CHAIN | decision.action = FINISH then
    assert decision.entry = decision.answer.packet "result written into another packet's entry";
    assert decision.answer.stage = decision.stage "hits written into the other half";
  end;
end;

startstate
begin
  phase := 0;
  held := 0;
  slipsLeft := SLIPS;
  undefine tag;
  tag.busy := false;
  tag.held := false;
  tag.waiting := false;
  tag.newQueued := false;
  tag.resendQueued := false;
  tag.expired := false;
  for s: Slot do
    undefine flight[s];
    flight[s].valid := false;
  end;
  ClearWord(rxPort);
  ClearWord(rx);
  ClearOperation(s2);
  ClearOperation(s3);
  undefine s4;
  s4.valid := false;
  history[1] := false;
  history[2] := false;
  sweepCompare := false;
  sweepApply := false;
  undefine context;
  undefine retained;
  ClearRequest(requestLog);
  undefine contextData;
  undefine retainedData;
  contextRepeat := false;
  retainedRepeat := false;
  builder := 0;
  undefine builderPacket;
  ClearRequest(chain);
  ClearRequest(issue);
  ClearRequest(launch);
  for p: Packet do
    packets[p] := WAITING_ENTRY;
    undefine firstAccepted[p];
  end;
  nextPacket := 0;
  nextResult := 0;
end;

-- Held cycle: nothing moves but the macro read ports, which repeat the
-- last read so that its data is still there in the next valid cycle.
rule "held cycle"
  held > 0
==>
begin
  if REPEAT_READ_IN_HOLD & contextRepeat then
    contextData := context;
  else
    undefine contextData;
  end;
  if REPEAT_READ_IN_HOLD & retainedRepeat then
    retainedData := retained;
  else
    undefine retainedData;
  end;
  held := held - 1;
  if held = 0 then
    phase := (phase + 1) % 4;
  end;
end;

-- one valid core cycle, with an answer at the link edge and one other event
ruleset arrive: SlotChoice; outcome: Outcome; copy: boolean; event: Event do
  rule "core cycle"
    held = 0
    & (arrive = 0 | (phase % 2 = 1 & flight[arrive].valid))
    & (arrive != 0 | (outcome = HIT & !copy))
    & (!copy | DUPLICATE_ANSWERS)
    & (event != SWEEP | (tag.waiting & !sweepCompare & !sweepApply))
    & (event != ALLOCATE
       | (phase = 0 & builder = 0 & !tag.busy & !tag.held & nextPacket < NUM_PACKETS))
    & (event != RELEASE | (tag.held & !tag.busy))
    & (event != SLIP | (phase < 3 & slipsLeft > 0))
    & (event != SKIP_SLOT | (phase % 2 = 1 & !chain.valid & (tag.resendQueued | tag.newQueued)))
  ==>
  var was: TagState;
      snoop: boolean;
      forward: boolean;
      updated: boolean;
      start: boolean;
      contextRead: boolean;
      retainedRead: boolean;
      lost: boolean;
      accept: boolean;
      decision: Decision;
      nextS2: Operation;
      nextS3: Operation;
      nextChain: Request;
      placed: boolean;
  begin
    was := tag;
    snoop := SNOOP_SWEEP & sweepApply;
    forward := (FORWARD_CYCLES >= 1 & s4.valid & s4.action != DROP)
             | (FORWARD_CYCLES >= 2 & history[1])
             | (FORWARD_CYCLES >= 3 & history[2]);
    updated := s4.valid & s4.action != DROP;
    contextRead := false;
    retainedRead := false;
    ClearRequest(nextChain);

    -- S4: write the ROB, load the chainer and update the per-tag state
    if s4.valid then
      if s4.action = CHAIN | s4.action = FINISH | s4.action = ABANDON then
        WriteRob(s4);
      end;
      switch s4.action
      case RESEND:
        tag.sends := tag.sends + 1;
        tag.waiting := false;
        tag.resendQueued := true;
        AdvanceGeneration();
      case CHAIN:
        assert !isundefined(retainedData) "retained key read data lost";
        nextChain.valid := true;
        nextChain.packet := retainedData;
        nextChain.stage := SECOND;
        firstAccepted[s4.answer.packet] := true;
        tag.stage := SECOND;
        tag.sends := 1;
        tag.waiting := false;
        AdvanceGeneration();
      case FINISH, ABANDON:
        Complete();
      else
      end;
    end;
    history[2] := history[1];
    history[1] := updated;

    -- S3: decide
    undefine decision;
    decision.valid := false;
    if s3.valid then
      decision.valid := true;
      decision.action := DROP;
      if s3.busy then
        decision.stage := s3.stage;
      end;
      if !isundefined(s3.context) then
        decision.entry := s3.context;
      end;
      if s3.expiry then
        if s3.busy then
          decision.action := ABANDON;
        end;
      else
        lost := s3.lost | snoop | forward;
        accept := s3.outcome != BAD_CRC & s3.busy & s3.waiting & s3.genMatch & !lost;
        if accept then
          assert !isundefined(s3.context) "tag context read data lost";
          assert s3.answer.current "answer taken from an earlier send";
          assert was.busy & s3.answer.packet = was.packet "answer taken by another packet";
          assert s3.answer.stage = was.stage "answer taken for the other search";
          decision.answer := s3.answer;
          if s3.outcome = REQ_CRC_ERROR then
            if s3.sends < MAX_SENDS then
              decision.action := RESEND;
            else
              decision.action := ABANDON;
            end;
          elsif s3.stage = FIRST & s3.outcome = HIT then
            decision.action := CHAIN;
            retainedRead := true;
          else
            decision.action := FINISH;
          end;
        end;
      end;
    end;

    -- S2: register the tag context read in S1
    ClearOperation(nextS3);
    if s2.valid then
      nextS3 := s2;
      nextS3.lost := s2.lost | snoop;
      if isundefined(contextData) then
        undefine nextS3.context;
      else
        nextS3.context := contextData;
      end;
    end;

    -- S1: start a response in phases 1 and 3, a timed-out fourth send in phase 0
    ClearOperation(nextS2);
    start := false;
    if phase % 2 = 1 & rx.valid then
      start := true;
      nextS2.expiry := false;
      nextS2.answer := rx.answer;
      nextS2.outcome := rx.outcome;
      nextS2.genMatch := rx.answer.current;
      ClearWord(rx);
    elsif phase = 0 & was.expired then
      start := true;
      nextS2.expiry := true;
      tag.expired := false;
    end;
    if start then
      nextS2.valid := true;
      nextS2.lost := snoop;
      nextS2.busy := was.busy;
      nextS2.waiting := was.waiting;
      if was.busy then
        nextS2.stage := was.stage;
        nextS2.sends := was.sends;
      end;
      contextRead := true;
    end;

    -- capture the link port in phases 0 and 2, and take an answer at a link edge
    if phase % 2 = 0 & rxPort.valid then
      rx := rxPort;
      ClearWord(rxPort);
    end;
    if arrive != 0 then
      rxPort.valid := true;
      rxPort.answer := flight[arrive].answer;
      rxPort.outcome := outcome;
      if !copy then
        undefine flight[arrive];
        flight[arrive].valid := false;
      end;
    end;

    -- apply the sweep unless the matcher updates the tag in this cycle
    if sweepApply & was.waiting & !updated then
      tag.waiting := false;
      tag.held := true;
      if was.sends < MAX_SENDS then
        tag.sends := was.sends + 1;
        tag.resendQueued := true;
        AdvanceGeneration();
      else
        tag.expired := true;
      end;
    end;
    sweepApply := sweepCompare;
    sweepCompare := event = SWEEP;

    -- launch the issue register at the link edge and record the send
    if launch.valid then
      assert launch.packet = was.packet & launch.stage = was.stage
        "request sent with the wrong key";
      if launch.stage = SECOND then
        assert firstAccepted[launch.packet] "second request before the first answer";
      end;
      tag.waiting := true;
      placed := false;
      for s: Slot do
        if !placed & !flight[s].valid then
          flight[s].valid := true;
          flight[s].answer.current := true;
          flight[s].answer.packet := launch.packet;
          flight[s].answer.stage := launch.stage;
          placed := true;
        end;
      end;
      ClearRequest(launch);
    end;

    -- load the issue register in phases 0 and 2
    if issue.valid then
      launch := issue;
      ClearRequest(issue);
    end;

    -- access the log in phases 1 and 3: second request, resend, new request
    if phase % 2 = 1 then
      if chain.valid then
        requestLog := chain;
        issue := chain;
        ClearRequest(chain);
      elsif event != SKIP_SLOT & was.resendQueued then
        issue := requestLog;
        tag.resendQueued := false;
      elsif event != SKIP_SLOT & was.newQueued then
        issue := requestLog;
        tag.newQueued := false;
      end;
    end;
    if nextChain.valid then
      chain := nextChain;
    end;

    -- build a new request: take in phase 0, allocate in c1, context in c2,
    -- log and retained key in c6
    if event = ALLOCATE then
      builder := 1;
      builderPacket := nextPacket;
      packets[nextPacket] := ACTIVE;
      firstAccepted[nextPacket] := false;
      nextPacket := nextPacket + 1;
    elsif builder > 0 then
      switch builder
      case 1:
        tag.busy := true;
        tag.packet := builderPacket;
        tag.stage := FIRST;
        tag.sends := 1;
        tag.waiting := false;
        AdvanceGeneration();
      case 2:
        context := builderPacket;
      case 6:
        requestLog.valid := true;
        requestLog.packet := builderPacket;
        requestLog.stage := FIRST;
        retained := builderPacket;
        tag.newQueued := true;
      else
      end;
      builder := (builder + 1) % 7;
      if builder = 0 then
        undefine builderPacket;
      end;
    end;

    if event = RELEASE then
      tag.held := false;
    end;

    -- hand the oldest finished result to the sink
    if nextResult < nextPacket then
      if packets[nextResult] = IN_ROB then
        packets[nextResult] := DELIVERED;
        nextResult := nextResult + 1;
      end;
    end;

    -- move the stage registers and the macro read ports
    s2 := nextS2;
    s3 := nextS3;
    s4 := decision;
    if contextRead then
      contextData := context;
    else
      undefine contextData;
    end;
    if retainedRead then
      retainedData := retained;
    else
      undefine retainedData;
    end;
    contextRepeat := contextRead;
    retainedRepeat := retainedRead;

    -- step the phase, or hold it after an out-of-phase div_sync
    if event = SLIP then
      held := phase + 1;
      slipsLeft := slipsLeft - 1;
    else
      phase := (phase + 1) % 4;
    end;
  end;
end;

invariant "results leave in order"
  forall p: Packet do
    (p < nextResult -> packets[p] = DELIVERED)
    & (p >= nextPacket -> packets[p] = WAITING_ENTRY)
  end;

invariant "one send at a time"
  tag.busy -> !(tag.waiting & (tag.resendQueued | tag.newQueued | chain.valid));

liveness "every packet completes and the tag is freed"
  !CHECK_LIVENESS | (nextResult = nextPacket & !tag.busy & !tag.held);
