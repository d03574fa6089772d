-- Receive steering pipeline model

const
  EngineCount: 2;
  SlotCount: 2;
  PassCount: 2;
  BufferDepth: 2;
  ReadsPerSlot: 2;
  ReadParity: false;
  DecodeBypass: true;
  PencilOrder: true;

  FragmentCount: PassCount * EngineCount * SlotCount;
  NoData: PassCount + 1;

type
  Engine: 0..EngineCount - 1;
  Slot: 0..SlotCount - 1;
  Tag: 0..PassCount;
  DataTag: 0..NoData;
  Channel: 0..1;
  FragmentId: 0..FragmentCount - 1;
  Half: 0..1;
  Flit: 0..2;
  Fill: 0..BufferDepth;
  Entry: 0..BufferDepth - 1;
  Offer: 0..2 * FragmentCount;
  ReadCount: 0..ReadsPerSlot;

  Decision: enum { Land, Drop, Wait };
  Stage0: enum { Idle, Reading, Freeing };

  Head: record
    busy: boolean;
    fragment: FragmentId;
    flit: Flit;
  end;

  Steer: record
    active: boolean;
    channel: Channel;
    fragment: FragmentId;
    decision: Decision;
  end;

  BufferEntry: record
    fragment: FragmentId;
    half: Half;
  end;

  Buffer: record
    count: Fill;
    entries: array [Entry] of BufferEntry;
  end;

  Write: record
    valid: boolean;
    fragment: FragmentId;
    half: Half;
    delayed: boolean;
  end;

  Reader: record
    state: Stage0;
    reads: ReadCount;
  end;

var
  sent: array [FragmentId] of boolean;
  duplicateSent: boolean;
  heads: array [Channel] of Head;
  steer: Steer;
  lastChannel: Channel;
  buffers: array [Engine] of Buffer;
  cooldown: array [Engine] of boolean;
  writes: array [Engine] of Write;
  landingTag: array [Slot] of Tag;
  masks: array [Engine] of array [Slot] of boolean;
  readers: array [Slot] of Reader;
  passesRead: array [Slot] of Tag;
  data: array [Engine] of array [Slot] of array [Half] of DataTag;
  parity: boolean;

-- Fragment fields

function TagOf(f: FragmentId): Tag;
begin
  return f / (EngineCount * SlotCount);
end;

function EngineOf(f: FragmentId): Engine;
begin
  return (f / SlotCount) % EngineCount;
end;

function SlotOf(f: FragmentId): Slot;
begin
  return f % SlotCount;
end;

function ChannelOf(f: FragmentId): Channel;
begin
  return TagOf(f) % 2;
end;

-- Slot state as the header decode sees it

function InFlight(f: FragmentId): boolean;
begin
  if steer.active & steer.decision = Land & steer.fragment = f then
    return true;
  end;
  for e: Engine do
    for i: Entry do
      if i < buffers[e].count then
        if buffers[e].entries[i].fragment = f then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function Decide(f: FragmentId): Decision;
var tag: Tag;
begin
  tag := TagOf(f);
  if tag = landingTag[SlotOf(f)] then
    if masks[EngineOf(f)][SlotOf(f)] | (DecodeBypass & InFlight(f)) then
      return Drop;
    end;
    return Land;
  elsif tag = landingTag[SlotOf(f)] + 1 | tag = landingTag[SlotOf(f)] + 2 then
    return Wait;
  end;
  return Drop;
end;

function Landed(s: Slot): boolean;
begin
  for e: Engine do
    if !masks[e][s] then
      return false;
    end;
  end;
  return true;
end;

function ReadsNext(): boolean;
begin
  if parity = ReadParity then
    return false;
  end;
  for s: Slot do
    if readers[s].state = Reading then
      return true;
    end;
  end;
  return false;
end;

-- Pencils start in the order of their pass and slot
function Started(s: Slot): Tag;
begin
  return (readers[s].state = Idle) ? passesRead[s] : passesRead[s] + 1;
end;

function InOrder(s: Slot): boolean;
begin
  if !PencilOrder then
    return true;
  elsif s = 0 then
    return Started(SlotCount - 1) = passesRead[0];
  end;
  return Started(s - 1) = passesRead[s] + 1;
end;

function AllDone(): boolean;
begin
  for s: Slot do
    if passesRead[s] < PassCount | readers[s].state != Idle then
      return false;
    end;
  end;
  for f: FragmentId do
    if !sent[f] then
      return false;
    end;
  end;
  return !heads[0].busy & !heads[1].busy & !steer.active;
end;

startstate
begin
  undefine steer;
  undefine heads;
  undefine buffers;
  undefine writes;
  for f: FragmentId do
    sent[f] := false;
  end;
  duplicateSent := false;
  for c: Channel do
    heads[c].busy := false;
  end;
  steer.active := false;
  lastChannel := 1;
  for e: Engine do
    buffers[e].count := 0;
    cooldown[e] := false;
    writes[e].valid := false;
    for s: Slot do
      masks[e][s] := false;
      for h: Half do
        data[e][s][h] := NoData;
      end;
    end;
  end;
  for s: Slot do
    landingTag[s] := 0;
    readers[s].state := Idle;
    readers[s].reads := 0;
    passesRead[s] := 0;
  end;
  parity := false;
end;

-- One clock cycle. The ruleset picks what the network offers and whether
-- pass control starts a landed pencil in this cycle.
ruleset offer: Offer; start: 0..SlotCount do
  rule "clock"
    (offer = 0
     | (offer <= FragmentCount & !sent[offer - 1] & !heads[ChannelOf(offer - 1)].busy)
     | (offer > FragmentCount & sent[offer - FragmentCount - 1] & !duplicateSent
        & !heads[ChannelOf(offer - FragmentCount - 1)].busy))
    & (start = 0
       | (readers[start - 1].state = Idle & passesRead[start - 1] < PassCount
          & landingTag[start - 1] = passesRead[start - 1] & Landed(start - 1)
          & InOrder(start - 1)))
  ==>
  var setMask: array [Engine] of array [Slot] of boolean;
      clearSlot: array [Slot] of boolean;
      f: FragmentId;
      e: Engine;
      s: Slot;
      c: Channel;
      chosen: boolean;
      decision: Decision;
      startCount: array [Engine] of Fill;
  begin
    for x: Engine do
      for y: Slot do
        setMask[x][y] := false;
      end;
    end;
    for y: Slot do
      clearSlot[y] := false;
    end;

    for x: Engine do
      startCount[x] := buffers[x].count;
    end;

    -- Perform the landing writes issued earlier
    for x: Engine do
      if writes[x].valid & (!writes[x].delayed | parity != ReadParity) then
        f := writes[x].fragment;
        s := SlotOf(f);
        assert !(readers[s].state = Reading & readers[s].reads < ReadsPerSlot)
          "landing write into a slot that stage 0 has begun to read";
        assert TagOf(f) = passesRead[s] "landing write into a slot that stage 0 has not freed";
        assert data[x][s][writes[x].half] != TagOf(f) "duplicate written";
        data[x][s][writes[x].half] := TagOf(f);
        writes[x].valid := false;
        undefine writes[x].fragment;
        undefine writes[x].half;
        undefine writes[x].delayed;
      end;
    end;

    -- Stage 0 reads and reports freed slots
    for y: Slot do
      if readers[y].state = Freeing then
        clearSlot[y] := true;
        readers[y].state := Idle;
        passesRead[y] := passesRead[y] + 1;
      elsif readers[y].state = Reading & parity = ReadParity then
        for x: Engine do
          for h: Half do
            assert data[x][y][h] = passesRead[y] "stage 0 read a point that has not landed";
          end;
          assert !(writes[x].valid & SlotOf(writes[x].fragment) = y)
            "stage 0 read a slot with a landing write outstanding";
        end;
        readers[y].reads := readers[y].reads - 1;
        if readers[y].reads = 0 then
          readers[y].state := Freeing;
        end;
      end;
    end;

    -- Steer one flit. The header decode and the buffer space test see the
    -- tables as they stand at the start of the cycle.
    if steer.active then
      c := steer.channel;
      f := steer.fragment;
      e := EngineOf(f);
      if steer.decision = Drop | buffers[e].count < BufferDepth then
        if steer.decision = Land then
          buffers[e].entries[buffers[e].count].fragment := f;
          buffers[e].entries[buffers[e].count].half := heads[c].flit - 1;
          buffers[e].count := buffers[e].count + 1;
        end;
        if heads[c].flit = 2 then
          heads[c].busy := false;
          undefine heads[c].fragment;
          undefine heads[c].flit;
          steer.active := false;
          undefine steer.channel;
          undefine steer.fragment;
          undefine steer.decision;
        else
          heads[c].flit := heads[c].flit + 1;
        end;
      end;
    else
      chosen := false;
      for step: 0..1 do
        c := (step = 0) ? 1 - lastChannel : lastChannel;
        if !chosen & heads[c].busy then
          decision := Decide(heads[c].fragment);
          if decision != Wait then
            chosen := true;
            steer.active := true;
            steer.channel := c;
            steer.fragment := heads[c].fragment;
            steer.decision := decision;
            heads[c].flit := 1;
            lastChannel := c;
          end;
        end;
      end;
    end;

    -- Issue landing writes, at most one every two cycles per engine
    for x: Engine do
      if startCount[x] > 0 & !cooldown[x] & !writes[x].valid then
        writes[x].valid := true;
        writes[x].fragment := buffers[x].entries[0].fragment;
        writes[x].half := buffers[x].entries[0].half;
        writes[x].delayed := ReadsNext();
        if buffers[x].entries[0].half = 1 then
          setMask[x][SlotOf(buffers[x].entries[0].fragment)] := true;
        end;
        buffers[x].entries[0] := buffers[x].entries[1];
        buffers[x].count := buffers[x].count - 1;
        undefine buffers[x].entries[buffers[x].count];
        cooldown[x] := true;
      else
        cooldown[x] := false;
      end;
    end;

    -- The network offers a fragment at an idle channel head
    if offer > 0 then
      if offer <= FragmentCount then
        f := offer - 1;
        sent[f] := true;
      else
        f := offer - FragmentCount - 1;
        duplicateSent := true;
      end;
      c := ChannelOf(f);
      heads[c].busy := true;
      heads[c].fragment := f;
      heads[c].flit := 0;
    end;

    -- Pass control starts a landed pencil
    if start > 0 then
      readers[start - 1].state := Reading;
      readers[start - 1].reads := ReadsPerSlot;
    end;

    -- Update the slot tables
    for y: Slot do
      for x: Engine do
        assert !(clearSlot[y] & setMask[x][y]) "mask bit set in the cycle its slot is freed";
      end;
      if clearSlot[y] then
        landingTag[y] := landingTag[y] + 1;
        for x: Engine do
          masks[x][y] := false;
        end;
      end;
      for x: Engine do
        if setMask[x][y] then
          masks[x][y] := true;
        end;
      end;
    end;

    parity := !parity;
  end;
end;

-- Properties

invariant "a mask bit stands only for data of the landing pass"
  forall e: Engine do
    forall s: Slot do
      masks[e][s] ->
        (forall h: Half do
           data[e][s][h] = landingTag[s]
           | (writes[e].valid & SlotOf(writes[e].fragment) = s & writes[e].half = h
              & TagOf(writes[e].fragment) = landingTag[s])
         end)
    end
  end;

liveness "every pass lands and is read"
  AllDone();

cover "a landed pencil waits for the pencil before it in pass and slot order"
  exists s: Slot do
    readers[s].state = Idle & passesRead[s] < PassCount
    & landingTag[s] = passesRead[s] & Landed(s)
    & !InOrder(s)
  end;
