-- Kumasi-TSQ link protocol

const
  -- sizes
  NUM_TAGS: 2;
  NUM_PACKETS: 2;
  ROB_ENTRIES: 2;
  MAX_SENDS: 4;
  GEN_COUNT: 16;
  MSG_SLOTS: 3;
  RESETS: 1;

  -- Times are in ticks. The drain after rst_n is one tick longer than the
  -- largest drain limit, as 256 ticks is to 255.
  TIMEOUT: 1;
  DRAIN_LIMIT: 2;
  RESET_DRAIN: 3;

  -- checker variants, set by model/model.mk
  DUPLICATE_ANSWERS: false;
  QUARANTINE: true;

type
  Tag: scalarset(NUM_TAGS);
  Slot: scalarset(MSG_SLOTS);
  Packet: 0..NUM_PACKETS - 1;
  PacketCount: 0..NUM_PACKETS;
  Gen: 0..GEN_COUNT - 1;
  Sends: 1..MAX_SENDS;
  Age: 0..DRAIN_LIMIT + 1;
  MessageAge: 0..DRAIN_LIMIT;
  Epoch: 0..RESETS;
  Stage: enum { FIRST, SECOND };
  Outcome: enum { HIT, NO_HIT, REQ_CRC_ERROR, BAD_CRC };
  Progress: enum { WAITING_ENTRY, ACTIVE, IN_ROB, DELIVERED };

  TagState: record
    busy: boolean;
    held: boolean;
    packet: Packet;
    stage: Stage;
    sends: Sends;
    queued: boolean;
    waiting: boolean;
    timedOut: boolean;
    age: Age;
  end;

  -- Each answer holds its generation as the number of sends queued for its
  -- tag since it was sent, because only equality with the tag's generation
  -- matters. A lag of 0 is a match, and it wraps at GEN_COUNT like the field.
  Message: record
    valid: boolean;
    tag: Tag;
    lag: Gen;
    age: MessageAge;
    epoch: Epoch;
    packet: Packet;
    stage: Stage;
    send: Sends;
  end;

  PacketState: record
    progress: Progress;
    firstAccepted: boolean;
  end;

var
  tags: array [Tag] of TagState;
  messages: array [Slot] of Message;
  packets: array [Packet] of PacketState;
  nextPacket: PacketCount;
  nextResult: PacketCount;
  linkDown: boolean;
  drain: 0..RESET_DRAIN;
  epoch: Epoch;

-- clear the packet fields of a tag
procedure ClearTag(t: Tag);
begin
  tags[t].busy := false;
  tags[t].held := false;
  undefine tags[t].packet;
  undefine tags[t].stage;
  undefine tags[t].sends;
  undefine tags[t].queued;
  undefine tags[t].waiting;
  undefine tags[t].timedOut;
  undefine tags[t].age;
end;

procedure ClearMessage(s: Slot);
begin
  undefine messages[s];
  messages[s].valid := false;
end;

procedure ClearPacket(p: Packet);
begin
  packets[p].progress := WAITING_ENTRY;
  undefine packets[p].firstAccepted;
end;

-- queue a send, advancing the generation
procedure Queue(t: Tag);
begin
  for s: Slot do
    if messages[s].valid & messages[s].tag = t then
      messages[s].lag := (messages[s].lag + 1) % GEN_COUNT;
    end;
  end;
  tags[t].queued := true;
  tags[t].waiting := false;
end;

-- write the result and free or hold the tag
procedure Complete(t: Tag);
begin
  packets[tags[t].packet].progress := IN_ROB;
  if QUARANTINE & tags[t].timedOut then
    tags[t].busy := false;
    tags[t].held := true;
    undefine tags[t].packet;
    undefine tags[t].stage;
    undefine tags[t].sends;
    undefine tags[t].queued;
    undefine tags[t].waiting;
    undefine tags[t].timedOut;
  else
    ClearTag(t);
  end;
end;

-- Resend the search, or abandon it after the fourth send. A request CRC
-- error on the fourth send abandons the search in the same way as a timeout.
procedure Retry(t: Tag);
begin
  if tags[t].sends < MAX_SENDS then
    tags[t].sends := tags[t].sends + 1;
    Queue(t);
  else
    Complete(t);
  end;
end;

-- Queued sends leave and timeouts are noticed within a tick, so the tick
-- waits for them while the link is up.
function ForcedWork(): boolean;
begin
  if linkDown then
    return false;
  end;
  return exists t: Tag do
    tags[t].busy & (tags[t].queued | (tags[t].waiting & tags[t].age > TIMEOUT))
  end;
end;

startstate
begin
  for t: Tag do
    ClearTag(t);
  end;
  for s: Slot do
    ClearMessage(s);
  end;
  for p: Packet do
    ClearPacket(p);
  end;
  nextPacket := 0;
  nextResult := 0;
  linkDown := false;
  drain := 0;
  epoch := 0;
end;

-- accept a descriptor
ruleset t: Tag do
  rule "allocate"
    drain = 0 & nextPacket < NUM_PACKETS & nextPacket - nextResult < ROB_ENTRIES
    & !tags[t].busy & !tags[t].held
  ==>
  begin
    tags[t].busy := true;
    tags[t].packet := nextPacket;
    tags[t].stage := FIRST;
    tags[t].sends := 1;
    tags[t].timedOut := false;
    undefine tags[t].age;
    Queue(t);
    packets[nextPacket].progress := ACTIVE;
    packets[nextPacket].firstAccepted := false;
    nextPacket := nextPacket + 1;
  end;
end;

-- send a queued request
ruleset t: Tag do
  rule "send"
    !linkDown & tags[t].busy & tags[t].queued
  ==>
  var placed: boolean;
  begin
    if tags[t].stage = SECOND then
      assert packets[tags[t].packet].firstAccepted "second request before the first answer";
    end;
    tags[t].queued := false;
    tags[t].waiting := true;
    tags[t].age := 0;

    -- the PHY loses the answer when every slot is taken
    placed := false;
    for s: Slot do
      if !placed & !messages[s].valid then
        messages[s].valid := true;
        messages[s].tag := t;
        messages[s].lag := 0;
        messages[s].age := 0;
        messages[s].epoch := epoch;
        messages[s].packet := tags[t].packet;
        messages[s].stage := tags[t].stage;
        messages[s].send := tags[t].sends;
        placed := true;
      end;
    end;
  end;
end;

-- deliver an answer, once or with a copy left in flight
ruleset s: Slot; outcome: Outcome; copy: boolean do
  rule "answer"
    messages[s].valid & (DUPLICATE_ANSWERS | !copy)
  ==>
  var m: Message;
  begin
    m := messages[s];
    if !copy then
      ClearMessage(s);
    end;

    if !linkDown & drain = 0 & outcome != BAD_CRC then
      alias tag: tags[m.tag] do
        if tag.busy & m.lag = 0 & tag.waiting then
          assert m.epoch = epoch & m.packet = tag.packet "answer taken by another packet";
          assert m.stage = tag.stage "answer taken for the other search";
          assert m.send = tag.sends "answer taken from an earlier send";
          tag.waiting := false;

          if outcome = REQ_CRC_ERROR then
            Retry(m.tag);
          elsif tag.stage = FIRST & outcome = HIT then
            packets[tag.packet].firstAccepted := true;
            tag.stage := SECOND;
            tag.sends := 1;
            Queue(m.tag);
          else
            Complete(m.tag);
          end;
        end;
      end;
    end;
  end;
end;

-- time out a send
ruleset t: Tag do
  rule "timeout"
    !linkDown & tags[t].busy & tags[t].waiting & tags[t].age >= TIMEOUT
  ==>
  begin
    tags[t].waiting := false;
    tags[t].timedOut := true;
    Retry(t);
  end;
end;

-- advance time by one tick
rule "tick"
  !ForcedWork()
==>
begin
  for s: Slot do
    if messages[s].valid then
      if messages[s].age = DRAIN_LIMIT then
        ClearMessage(s);
      else
        messages[s].age := messages[s].age + 1;
      end;
    end;
  end;

  if !linkDown then
    for t: Tag do
      if (tags[t].busy | tags[t].held) & !isundefined(tags[t].age) then
        if tags[t].age <= DRAIN_LIMIT then
          tags[t].age := tags[t].age + 1;
        end;
        -- an answer can still arrive at an age of exactly DRAIN_LIMIT
        if tags[t].held & tags[t].age > DRAIN_LIMIT then
          ClearTag(t);
        end;
      end;
    end;
  end;

  if drain > 0 then
    drain := drain - 1;
  end;
end;

-- hand the oldest result to the packet sink
rule "result"
  nextResult < nextPacket & packets[nextResult].progress = IN_ROB
==>
begin
  packets[nextResult].progress := DELIVERED;
  nextResult := nextResult + 1;
end;

rule "link reset"
  !linkDown
==>
begin
  linkDown := true;
end;

rule "link release"
  linkDown
==>
begin
  linkDown := false;
end;

-- pulse rst_n and start the drain
rule "block reset"
  epoch < RESETS
==>
begin
  epoch := epoch + 1;
  for t: Tag do
    ClearTag(t);
  end;
  for p: Packet do
    ClearPacket(p);
  end;
  nextPacket := 0;
  nextResult := 0;
  drain := RESET_DRAIN;
end;

invariant "results leave in order"
  forall p: Packet do
    (p < nextResult -> packets[p].progress = DELIVERED)
    & (p >= nextPacket -> packets[p].progress = WAITING_ENTRY)
  end;

invariant "one tag per active packet"
  forall p: Packet do
    packets[p].progress = ACTIVE ->
      exists t: Tag do tags[t].busy & tags[t].packet = p end
  end;

invariant "a send is queued or waiting"
  forall t: Tag do
    tags[t].busy -> (tags[t].queued != tags[t].waiting)
  end;

liveness "every packet completes and every tag is freed"
  forall p: Packet do
    packets[p].progress = WAITING_ENTRY | packets[p].progress = DELIVERED
  end
  & forall t: Tag do !tags[t].busy & !tags[t].held end;
