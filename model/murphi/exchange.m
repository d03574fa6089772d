-- Exchange message model

const
  NodeCount: 3;
  SlotCount: 2;
  FragmentCount: 2;
  LastPass: 2;
  ChannelCount: 2;
  FifoDepth: 2;
  WaitWindow: 2;
  GridInFlight: false;
  PencilOrder: true;

  NodeA: 0;
  NodeB: 1;
  NodeC: 2;

type
  Node: 0..NodeCount - 1;
  Slot: 0..SlotCount - 1;
  Fragment: 0..FragmentCount - 1;
  Tag: 0..LastPass + 1;
  Channel: 0..1;
  Count: 0..FifoDepth;
  Position: 0..FifoDepth - 1;

  Message: record
    tag: Tag;
    slot: Slot;
    fragment: Fragment;
  end;

  Stream: record
    started: Tag;
    staged: array [Fragment] of boolean;
    stagedTag: Tag;
  end;

  Landing: record
    tag: Tag;
    mask: array [Fragment] of boolean;
  end;

  Fifo: record
    count: Count;
    entries: array [Position] of Message;
  end;

  NodeState: record
    streams: array [Slot] of Stream;
    landing: array [Slot] of Landing;
    fifos: array [Channel] of Fifo;
    credits: array [Channel] of Count;
  end;

var
  nodes: array [Node] of NodeState;

-- Functions

function ChannelOf(tag: Tag): Channel;
begin
  return tag % ChannelCount;
end;

function NextTag(tag: Tag): Tag;
begin
  if tag = LastPass + 1 then
    return 0;
  end;
  return tag + 1;
end;

function Waits(tag: Tag; landing: Tag): boolean;
var ahead: Tag;
begin
  ahead := landing;
  for step: 1..WaitWindow do
    ahead := NextTag(ahead);
    if tag = ahead then
      return true;
    end;
  end;
  return false;
end;

function Landed(n: Node; s: Slot): boolean;
begin
  for f: Fragment do
    if !nodes[n].landing[s].mask[f] then
      return false;
    end;
  end;
  return true;
end;

-- Pencils start in the order of their pass and slot
function InOrder(n: Node; s: Slot): boolean;
begin
  if !PencilOrder then
    return true;
  elsif s = 0 then
    return nodes[n].streams[SlotCount - 1].started = nodes[n].streams[0].started;
  end;
  return nodes[n].streams[s - 1].started = nodes[n].streams[s].started + 1;
end;

function AnyStaged(n: Node; s: Slot): boolean;
begin
  for f: Fragment do
    if nodes[n].streams[s].staged[f] then
      return true;
    end;
  end;
  return false;
end;

-- Tags 0 (grid input) and 1 are exchanged within {A} and {B, C}, tag 2
-- within {A, B} and {C}. A node that exchanges only with itself can run
-- ahead of a slow peer.
function SelfExchange(source: Node; tag: Tag): boolean;
begin
  return (tag <= 1 & source = NodeA) | (tag = 2 & source = NodeC);
end;

function TargetOf(source: Node; tag: Tag; output: Fragment): Node;
begin
  if SelfExchange(source, tag) then
    return source;
  elsif tag <= 1 then
    return (output = 0) ? NodeB : NodeC;
  end;
  return (output = 0) ? NodeA : NodeB;
end;

function SlotOf(source: Node; tag: Tag; s: Slot; output: Fragment): Slot;
begin
  return SelfExchange(source, tag) ? output : s;
end;

function FragmentOf(source: Node; tag: Tag; s: Slot): Fragment;
begin
  if SelfExchange(source, tag) then
    return s;
  elsif tag <= 1 then
    return (source = NodeB) ? 0 : 1;
  end;
  return (source = NodeA) ? 0 : 1;
end;

function AllDone(): boolean;
begin
  for n: Node do
    for s: Slot do
      if nodes[n].streams[s].started <= LastPass | AnyStaged(n, s) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Start state: pass 0 either landed everywhere or still to be sent from the grid ports

startstate
begin
  undefine nodes;
  for n: Node do
    for s: Slot do
      nodes[n].streams[s].started := 0;
      for f: Fragment do
        nodes[n].streams[s].staged[f] := GridInFlight;
        nodes[n].landing[s].mask[f] := !GridInFlight;
      end;
      if GridInFlight then
        nodes[n].streams[s].stagedTag := 0;
      end;
      nodes[n].landing[s].tag := 0;
    end;
    for c: Channel do
      nodes[n].fifos[c].count := 0;
      nodes[n].credits[c] := FifoDepth;
    end;
  end;
end;

-- Engines

ruleset n: Node; s: Slot do

  -- Stage 0 reads the landed pencil and frees its slot. The pencil's
  -- results are staged at once, so a stream waits for its staging to empty.
  rule "run pencil"
    nodes[n].streams[s].started <= LastPass
    & nodes[n].landing[s].tag = nodes[n].streams[s].started
    & Landed(n, s)
    & !AnyStaged(n, s)
    & InOrder(n, s)
  ==>
  begin
    nodes[n].landing[s].tag := NextTag(nodes[n].landing[s].tag);
    for f: Fragment do
      nodes[n].landing[s].mask[f] := false;
    end;
    nodes[n].streams[s].started := nodes[n].streams[s].started + 1;
    if nodes[n].streams[s].started <= LastPass then
      for f: Fragment do
        nodes[n].streams[s].staged[f] := true;
      end;
      nodes[n].streams[s].stagedTag := nodes[n].streams[s].started;
    end;
  end;

  -- The router passes a fragment on only with a credit of its channel
  ruleset output: Fragment do
    rule "send fragment"
      nodes[n].streams[s].staged[output]
      & (output = 0 | !nodes[n].streams[s].staged[0])
      & nodes[TargetOf(n, nodes[n].streams[s].stagedTag, output)]
          .credits[ChannelOf(nodes[n].streams[s].stagedTag)] > 0
    ==>
    var tag: Tag;
        target: Node;
        c: Channel;
        position: Position;
    begin
      tag := nodes[n].streams[s].stagedTag;
      target := TargetOf(n, tag, output);
      c := ChannelOf(tag);
      assert nodes[target].fifos[c].count < FifoDepth "fragment arrived with its FIFO full";
      position := nodes[target].fifos[c].count;
      nodes[target].fifos[c].entries[position].tag := tag;
      nodes[target].fifos[c].entries[position].slot := SlotOf(n, tag, s, output);
      nodes[target].fifos[c].entries[position].fragment := FragmentOf(n, tag, s);
      nodes[target].fifos[c].count := position + 1;
      nodes[target].credits[c] := nodes[target].credits[c] - 1;
      nodes[n].streams[s].staged[output] := false;
      if !AnyStaged(n, s) then
        undefine nodes[n].streams[s].stagedTag;
      end;
    end;
  end;

end;

-- Receive steering

ruleset n: Node; c: Channel do

  -- A fragment for a later pass than the landing one waits at the head of its channel
  rule "steer fragment"
    nodes[n].fifos[c].count > 0
    & !Waits(nodes[n].fifos[c].entries[0].tag,
             nodes[n].landing[nodes[n].fifos[c].entries[0].slot].tag)
  ==>
  var head: Message;
  begin
    head := nodes[n].fifos[c].entries[0];
    if head.tag != nodes[n].landing[head.slot].tag then
      error "fragment outside the landing window";
    end;
    assert !nodes[n].landing[head.slot].mask[head.fragment] "duplicate fragment";
    assert head.tag <= nodes[n].streams[head.slot].started
      "fragment landed before stage 0 read the slot's previous pass";
    nodes[n].landing[head.slot].mask[head.fragment] := true;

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

cover "a next-pass fragment from A waits at B while B still lacks a fragment from C"
  exists c: Channel do
    nodes[NodeB].fifos[c].count > 0
    & nodes[NodeB].fifos[c].entries[0].tag = 2
    & nodes[NodeB].fifos[c].entries[0].fragment = 0
    & nodes[NodeB].landing[nodes[NodeB].fifos[c].entries[0].slot].tag = 1
    & !nodes[NodeB].landing[nodes[NodeB].fifos[c].entries[0].slot].mask[1]
  end;

cover "a landed pencil waits for the pencil before it in pass and slot order"
  exists n: Node do
    exists s: Slot do
      nodes[n].streams[s].started <= LastPass
      & nodes[n].landing[s].tag = nodes[n].streams[s].started
      & Landed(n, s)
      & !AnyStaged(n, s)
      & !InOrder(n, s)
    end
  end;
