-- Exchange message model

const
  Spread: 1;
  RunAhead: 2;

  Scenario: Spread;
  NodeCount: 2;
  SlotCount: 4;
  OutputCount: 4;
  FragmentCount: 4;
  LastPass: 2;
  GridInFlight: false;
  RunByConfig: false;
  FifoDepth: 1;
  CreditsAfterReset: FifoDepth;
  DataChannels: 3;
  ConfigChannel: 3;
  WaitWindow: 2;
  RotatingPairs: true;
  FreedAfterStage: 4;
  HomeBySlot: true;

  NodeA: 0;
  NodeB: 1;
  NodeC: 2;

  StreamX: 0;
  StreamY: 1;

  -- The fixed pair is read by stage 0 only, a home pair up to stage 4
  LastHomeStage: RotatingPairs ? 4 : 0;
  Free: LastPass + 1;
  GridCount: SlotCount * OutputCount;

type
  Node: 0..NodeCount - 1;
  Slot: 0..SlotCount - 1;
  Fragment: 0..FragmentCount - 1;
  Output: 0..OutputCount - 1;
  GridIndex: 0..GridCount;
  Tag: 0..LastPass;
  Pass: 0..LastPass + 1;
  Channel: 0..3;
  Count: 0..FifoDepth;
  CreditCount: 0..FifoDepth + 1;
  Position: 0..FifoDepth - 1;
  Pair: 0..1;
  Phase: 0..5;
  Stream: 0..1;
  Distance: 0..3;

  Kind: enum { Data, Config };
  Decision: enum { Land, Wait, Drop };

  Message: record
    kind: Kind;
    tag: Tag;
    slot: Slot;
    fragment: Fragment;
  end;

  Pencil: record
    active: boolean;
    slot: Slot;
    pass: Tag;
    home: Pair;
  end;

  -- Landing record of one slot. Mask 0 is for the base pass, mask 1 for
  -- the pass after it.
  Landing: record
    base: Pass;
    pair: Pair;
    masks: array [Pair] of array [Fragment] of boolean;
  end;

  -- What the rows of one slot in one pair hold, kept apart from the
  -- records so that the checks do not trust them
  Rows: record
    pass: Pass;
    written: array [Fragment] of boolean;
  end;

  Staging: record
    busy: boolean;
    pass: Tag;
    slot: Slot;
    next: Output;
  end;

  Fifo: record
    count: Count;
    entries: array [Position] of Message;
  end;

  NodeState: record
    run: boolean;
    phase: Phase;
    pencils: array [Stream] of Pencil;
    orderPass: Pass;
    orderSlot: Slot;
    records: array [Slot] of Landing;
    rows: array [Pair] of array [Slot] of Rows;
    staging: Staging;
    gridNext: GridIndex;
    fifos: array [Channel] of Fifo;
    credits: array [Channel] of CreditCount;
  end;

var
  nodes: array [Node] of NodeState;
  configSent: boolean;

-- Maps

function ChannelOf(tag: Tag): Channel;
begin
  return tag % DataChannels;
end;

function Home(pass: Pass; s: Slot): Pair;
begin
  if !RotatingPairs then
    return 0;
  elsif HomeBySlot then
    return (pass + s) % 2;
  end;
  return pass % 2;
end;

-- Run ahead: tags 0 (grid input) and 1 are exchanged within {A} and
-- {B, C}, tag 2 within {A, B} and {C}, so A needs nothing from C before
-- it sends tag 2 to B
function SelfExchange(source: Node; tag: Tag): boolean;
begin
  return (tag <= 1 & source = NodeA) | (tag = 2 & source = NodeC);
end;

-- Spread: every pencil sends one fragment to each slot of one node, so
-- every source slot feeds every landing slot
function TargetOf(source: Node; tag: Tag; s: Slot; output: Output): Node;
begin
  if Scenario = Spread then
    return (source + s) % NodeCount;
  elsif SelfExchange(source, tag) then
    return source;
  elsif tag <= 1 then
    return (output = 0) ? NodeB : NodeC;
  end;
  return (output = 0) ? NodeA : NodeB;
end;

function SlotOf(source: Node; tag: Tag; s: Slot; output: Output): Slot;
begin
  if Scenario = Spread | SelfExchange(source, tag) then
    return output;
  end;
  return s;
end;

function FragmentOf(source: Node; tag: Tag; s: Slot): Fragment;
begin
  if Scenario = Spread | SelfExchange(source, tag) then
    return s;
  elsif tag <= 1 then
    return (source = NodeB) ? 0 : 1;
  end;
  return (source = NodeA) ? 0 : 1;
end;

-- Landing rule

function DistanceOf(tag: Tag; base: Pass): Distance;
begin
  if tag < base | tag - base > 3 then
    return 3;
  end;
  return tag - base;
end;

function Decide(n: Node; message: Message): Decision;
var distance: Distance;
begin
  distance := DistanceOf(message.tag, nodes[n].records[message.slot].base);
  if distance = 0 | (distance = 1 & RotatingPairs) then
    return Land;
  elsif distance <= WaitWindow then
    return Wait;
  end;
  return Drop;
end;

function HeadWaits(n: Node; c: Channel): boolean;
begin
  return nodes[n].fifos[c].entries[0].kind = Data
       & Decide(n, nodes[n].fifos[c].entries[0]) = Wait;
end;

function Landed(n: Node; s: Slot; pass: Pass): boolean;
begin
  if nodes[n].records[s].base != pass then
    return false;
  end;
  for f: Fragment do
    if !nodes[n].records[s].masks[0][f] then
      return false;
    end;
  end;
  return true;
end;

-- Pass control

function StageOf(phase: Phase; z: Stream): Phase;
begin
  return (phase + 6 - z) % 6;
end;

-- Only boundaries at which a pencil starts, ends a stage that frees its
-- rows or begins stage 5 can be held or change anything but the phase
function EventPhase(phase: Phase): boolean;
var stage: Phase;
begin
  for z: Stream do
    stage := StageOf(phase, z);
    if stage = 0 | stage = 5 | stage = FreedAfterStage + 1 | stage = LastHomeStage + 1 then
      return true;
    end;
  end;
  return false;
end;

function NextPhase(phase: Phase): Phase;
var next: Phase;
begin
  next := (phase + 1) % 6;
  while !EventPhase(next) do
    next := (next + 1) % 6;
  end;
  return next;
end;

function NextIsFor(n: Node; z: Stream): boolean;
begin
  return nodes[n].orderPass <= LastPass & nodes[n].orderSlot % 2 = z;
end;

function CanStart(n: Node): boolean;
begin
  return nodes[n].run & Landed(n, nodes[n].orderSlot, nodes[n].orderPass);
end;

-- A slot start is held while the coming stage 5 finds staging in use, and
-- for a pencil that is next in order and not landed, but only while no
-- other pencil is in flight. Otherwise the stream runs the slot empty.
function SlotStartHeld(n: Node): boolean;
var next: Phase;
begin
  next := NextPhase(nodes[n].phase);
  for z: Stream do
    if nodes[n].pencils[z].active & StageOf(next, z) = 5 & nodes[n].staging.busy then
      return true;
    end;
    if StageOf(next, z) = 0 & NextIsFor(n, z) & !CanStart(n) & !nodes[n].pencils[1 - z].active then
      return true;
    end;
  end;
  return false;
end;

function Idle(n: Node): boolean;
begin
  return !nodes[n].pencils[StreamX].active & !nodes[n].pencils[StreamY].active;
end;

procedure FreeSlot(n: Node; s: Slot);
begin
  nodes[n].records[s].base := nodes[n].records[s].base + 1;
  if RotatingPairs then
    nodes[n].records[s].pair := 1 - nodes[n].records[s].pair;
    nodes[n].records[s].masks[0] := nodes[n].records[s].masks[1];
  else
    for f: Fragment do
      nodes[n].records[s].masks[0][f] := false;
    end;
  end;
  for f: Fragment do
    nodes[n].records[s].masks[1][f] := false;
  end;
end;

procedure ReleaseRows(n: Node; pair: Pair; s: Slot);
begin
  nodes[n].rows[pair][s].pass := Free;
  for f: Fragment do
    nodes[n].rows[pair][s].written[f] := false;
  end;
end;

procedure StartPencil(n: Node; z: Stream);
var s: Slot;
    pass: Pass;
    home: Pair;
begin
  s := nodes[n].orderSlot;
  pass := nodes[n].orderPass;
  home := RotatingPairs ? nodes[n].records[s].pair : 0;
  assert home = Home(pass, s) "home pair of a pencil is not the parity of its pass and slot";
  assert nodes[n].rows[home][s].pass = pass "pencil started on rows of another pass";
  for f: Fragment do
    assert nodes[n].rows[home][s].written[f] "pencil started before every fragment was in its rows";
  end;
  nodes[n].pencils[z].active := true;
  nodes[n].pencils[z].slot := s;
  nodes[n].pencils[z].pass := pass;
  nodes[n].pencils[z].home := home;
  if s = SlotCount - 1 then
    nodes[n].orderSlot := 0;
    nodes[n].orderPass := pass + 1;
  else
    nodes[n].orderSlot := s + 1;
  end;
end;

-- Network

procedure Deliver(target: Node; c: Channel; message: Message);
var position: Position;
begin
  assert nodes[target].fifos[c].count < FifoDepth "packet arrived with its FIFO full";
  position := nodes[target].fifos[c].count;
  nodes[target].fifos[c].entries[position] := message;
  nodes[target].fifos[c].count := position + 1;
  nodes[target].credits[c] := nodes[target].credits[c] - 1;
end;

function AllDone(): boolean;
begin
  if !configSent then
    return false;
  end;
  for n: Node do
    if nodes[n].orderPass <= LastPass | !Idle(n) | nodes[n].staging.busy
       | nodes[n].gridNext < GridCount then
      return false;
    end;
    for c: Channel do
      if nodes[n].fifos[c].count > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Start state: pass 0 landed everywhere, or all but the grid input of C

procedure LandGridInput(source: Node);
var message: Message;
    target: Node;
begin
  for s: Slot do
    for output: Output do
      message.tag := 0;
      message.slot := SlotOf(source, 0, s, output);
      message.fragment := FragmentOf(source, 0, s);
      target := TargetOf(source, 0, s, output);
      nodes[target].records[message.slot].masks[0][message.fragment] := true;
      nodes[target].rows[Home(0, message.slot)][message.slot].pass := 0;
      nodes[target].rows[Home(0, message.slot)][message.slot].written[message.fragment] := true;
    end;
  end;
end;

startstate
begin
  undefine nodes;
  for n: Node do
    nodes[n].run := !(RunByConfig & n = NodeB);
    nodes[n].phase := 5;
    for z: Stream do
      nodes[n].pencils[z].active := false;
    end;
    nodes[n].orderPass := 0;
    nodes[n].orderSlot := 0;
    for s: Slot do
      nodes[n].records[s].base := 0;
      nodes[n].records[s].pair := Home(0, s);
      for f: Fragment do
        nodes[n].records[s].masks[0][f] := false;
        nodes[n].records[s].masks[1][f] := false;
      end;
      for pair: Pair do
        ReleaseRows(n, pair, s);
      end;
    end;
    nodes[n].staging.busy := false;
    for c: Channel do
      nodes[n].fifos[c].count := 0;
      nodes[n].credits[c] := CreditsAfterReset;
    end;
  end;
  for n: Node do
    if GridInFlight & n = NodeC then
      nodes[n].gridNext := 0;
    else
      nodes[n].gridNext := GridCount;
      LandGridInput(n);
    end;
  end;
  configSent := !RunByConfig;
end;

-- Engines

ruleset n: Node do

  -- Step to the next slot boundary at which something happens. The four
  -- engines run in lockstep.
  rule "slot start"
    !SlotStartHeld(n) & (!Idle(n) | nodes[n].orderPass <= LastPass)
  ==>
  var next: Phase;
      stage: Phase;
      s: Slot;
  begin
    next := NextPhase(nodes[n].phase);

    -- Retire pencils that leave stage 5
    for z: Stream do
      if nodes[n].pencils[z].active & StageOf(next, z) = 0 then
        nodes[n].pencils[z].active := false;
        undefine nodes[n].pencils[z].slot;
        undefine nodes[n].pencils[z].pass;
        undefine nodes[n].pencils[z].home;
      end;
    end;

    -- Free slots, release rows and stage results
    for z: Stream do
      if nodes[n].pencils[z].active then
        stage := StageOf(next, z);
        s := nodes[n].pencils[z].slot;
        if stage = LastHomeStage + 1 then
          ReleaseRows(n, nodes[n].pencils[z].home, s);
        end;
        if stage = FreedAfterStage + 1 then
          FreeSlot(n, s);
        end;
        if stage = 5 then
          nodes[n].staging.busy := true;
          nodes[n].staging.pass := nodes[n].pencils[z].pass;
          nodes[n].staging.slot := s;
          nodes[n].staging.next := 0;
        end;
      end;
    end;

    -- Start the stream whose turn it is, if its pencil is next and landed
    for z: Stream do
      if StageOf(next, z) = 0 & NextIsFor(n, z) & CanStart(n) then
        StartPencil(n, z);
      end;
    end;

    nodes[n].phase := next;
  end;

  -- Staging sends its packets in order and waits for a credit on the head
  rule "send result"
    nodes[n].staging.busy
    & nodes[n].staging.pass < LastPass
    & nodes[TargetOf(n, nodes[n].staging.pass + 1, nodes[n].staging.slot, nodes[n].staging.next)]
        .credits[ChannelOf(nodes[n].staging.pass + 1)] > 0
  ==>
  var message: Message;
      output: Output;
      s: Slot;
  begin
    output := nodes[n].staging.next;
    s := nodes[n].staging.slot;
    message.kind := Data;
    message.tag := nodes[n].staging.pass + 1;
    message.slot := SlotOf(n, message.tag, s, output);
    message.fragment := FragmentOf(n, message.tag, s);
    Deliver(TargetOf(n, message.tag, s, output), ChannelOf(message.tag), message);
    if output = OutputCount - 1 then
      nodes[n].staging.busy := false;
      undefine nodes[n].staging.pass;
      undefine nodes[n].staging.slot;
      undefine nodes[n].staging.next;
    else
      nodes[n].staging.next := output + 1;
    end;
  end;

  rule "grid output takes the last pass"
    nodes[n].staging.busy & nodes[n].staging.pass = LastPass
  ==>
  begin
    nodes[n].staging.busy := false;
    undefine nodes[n].staging.pass;
    undefine nodes[n].staging.slot;
    undefine nodes[n].staging.next;
  end;

  -- The grid port is a source of its own, with the tiles' timing
  rule "send grid fragment"
    nodes[n].gridNext < GridCount
    & nodes[TargetOf(n, 0, nodes[n].gridNext / OutputCount, nodes[n].gridNext % OutputCount)]
        .credits[ChannelOf(0)] > 0
  ==>
  var message: Message;
      s: Slot;
      output: Output;
  begin
    s := nodes[n].gridNext / OutputCount;
    output := nodes[n].gridNext % OutputCount;
    message.kind := Data;
    message.tag := 0;
    message.slot := SlotOf(n, 0, s, output);
    message.fragment := FragmentOf(n, 0, s);
    Deliver(TargetOf(n, 0, s, output), ChannelOf(0), message);
    nodes[n].gridNext := nodes[n].gridNext + 1;
  end;

end;

-- Node software sets RUN on node B at any time
rule "send configuration"
  !configSent & nodes[NodeB].credits[ConfigChannel] > 0
==>
var message: Message;
begin
  undefine message;
  message.kind := Config;
  Deliver(NodeB, ConfigChannel, message);
  configSent := true;
end;

-- Receive steering

ruleset n: Node; c: Channel do

  -- A data fragment two passes ahead waits at the head of its channel
  rule "steer packet"
    nodes[n].fifos[c].count > 0 & !HeadWaits(n, c)
  ==>
  var head: Message;
      distance: Distance;
      pair: Pair;
  begin
    head := nodes[n].fifos[c].entries[0];
    if head.kind = Config then
      nodes[n].run := true;
    else
      if Decide(n, head) = Drop then
        error "fragment out of range";
      end;
      distance := DistanceOf(head.tag, nodes[n].records[head.slot].base);
      pair := (distance = 0) ? nodes[n].records[head.slot].pair : 1 - nodes[n].records[head.slot].pair;
      assert !nodes[n].records[head.slot].masks[distance][head.fragment] "duplicate fragment";
      assert pair = Home(head.tag, head.slot) "fragment landed outside the home pair of its pencil";
      assert nodes[n].rows[pair][head.slot].pass = Free | nodes[n].rows[pair][head.slot].pass = head.tag
        "fragment landed in rows that still hold an unfreed pencil";
      nodes[n].rows[pair][head.slot].pass := head.tag;
      nodes[n].rows[pair][head.slot].written[head.fragment] := true;
      nodes[n].records[head.slot].masks[distance][head.fragment] := true;
    end;

    for p: Position do
      if p + 1 < nodes[n].fifos[c].count then
        nodes[n].fifos[c].entries[p] := nodes[n].fifos[c].entries[p + 1];
      end;
    end;
    nodes[n].fifos[c].count := nodes[n].fifos[c].count - 1;
    undefine nodes[n].fifos[c].entries[nodes[n].fifos[c].count];
    nodes[n].credits[c] := nodes[n].credits[c] + 1;
  end;

end;

rule "every pass done"
  AllDone()
==>
begin
end;

-- Properties

invariant "credits and FIFO entries add up to the FIFO depth"
  forall n: Node do
    forall c: Channel do
      nodes[n].credits[c] + nodes[n].fifos[c].count = FifoDepth
    end
  end;

invariant "no two pencils in stages 0 to 4 share a home pair"
  RotatingPairs ->
    forall n: Node do
      !(nodes[n].pencils[StreamX].active & nodes[n].pencils[StreamY].active
        & StageOf(nodes[n].phase, StreamX) <= 4 & StageOf(nodes[n].phase, StreamY) <= 4
        & nodes[n].pencils[StreamX].home = nodes[n].pencils[StreamY].home)
    end;

cover "spread: a next-pass fragment lands in the last slot while its pencil is in flight"
  exists n: Node do
    exists f: Fragment do
      nodes[n].records[SlotCount - 1].masks[1][f]
    end
  end;

cover "spread: staging in use holds a slot start"
  exists n: Node do
    exists z: Stream do
      nodes[n].pencils[z].active & StageOf(NextPhase(nodes[n].phase), z) = 5
      & nodes[n].staging.busy
    end
  end;

cover "ahead: a fragment two passes ahead waits at a node that still lacks a fragment"
  exists n: Node do
    exists c: Channel do
      nodes[n].fifos[c].count > 0 & HeadWaits(n, c)
      & !Landed(n, nodes[n].fifos[c].entries[0].slot, nodes[n].records[nodes[n].fifos[c].entries[0].slot].base)
    end
  end;

cover "ahead: the RUN write reaches a node while a fragment waits at a channel head"
  exists n: Node do
    exists c: Channel do
      exists d: Channel do
        nodes[n].fifos[c].count > 0 & nodes[n].fifos[c].entries[0].kind = Config
        & nodes[n].fifos[d].count > 0 & HeadWaits(n, d)
      end
    end
  end;

cover "a landed pencil waits for the pencil before it in pass and slot order"
  exists n: Node do
    exists s: Slot do
      s != nodes[n].orderSlot & nodes[n].orderPass <= LastPass
      & Landed(n, s, (s > nodes[n].orderSlot) ? nodes[n].orderPass : nodes[n].orderPass + 1)
    end
  end;
