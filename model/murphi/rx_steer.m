-- Receive steering pipeline model

const
  EngineCount: 2;
  PassCount: 3;
  ReadsPerStage: 2;
  QueueDepth: 2;
  WriteDelay: 3;
  LandedDelay: WriteDelay - 1;
  ReadParity: false;
  DecodeBypass: true;
  MaskAtIssue: true;

  FragmentCount: PassCount * EngineCount;
  ChannelCount: 3;
  NoPass: PassCount;

type
  Engine: 0..EngineCount - 1;
  Tag: 0..PassCount - 1;
  Pass: 0..PassCount;
  FragmentId: 0..FragmentCount - 1;
  Channel: 0..ChannelCount - 1;
  Half: 0..1;
  Pair: 0..1;
  Fill: 0..QueueDepth;
  Entry: 0..QueueDepth - 1;
  Age: 0..WriteDelay;
  Settle: 0..LandedDelay;
  ReadCount: 0..ReadsPerStage;
  Offer: 0..2 * FragmentCount;
  EngineSet: 0..3;

  Verdict: enum { Land, Duplicate, Range, Wait };
  Stage: enum { Idle, Stage0, Middle, Stage4, Freeing };

  -- Channel head: the header, then the first payload flit, are held while
  -- the second payload flit waits in the FIFO
  Head: record
    busy: boolean;
    fragment: FragmentId;
    complete: boolean;
    verdict: Verdict;
    pair: Pair;
    mask: Pair;
    inFlight: boolean;
  end;

  Buffer: record
    firstPending: boolean;
    secondPending: boolean;
    fragment: FragmentId;
    pair: Pair;
    mask: Pair;
  end;

  Write: record
    fragment: FragmentId;
    half: Half;
    pair: Pair;
    age: Age;
  end;

  Queue: record
    count: Fill;
    entries: array [Entry] of Write;
  end;

  Pencil: record
    stage: Stage;
    reads: ReadCount;
    pass: Tag;
    home: Pair;
  end;

var
  sent: array [FragmentId] of boolean;
  duplicateSent: boolean;
  heads: array [Channel] of Head;
  lastChannel: Channel;
  buffers: array [Engine] of Buffer;
  presented: array [Engine] of boolean;
  ready: array [Engine] of boolean;
  queues: array [Engine] of Queue;
  base: Pass;
  basePair: Pair;
  masks: array [Pair] of array [Engine] of boolean;
  settle: Settle;
  freedHit: boolean;
  landed: boolean;
  pencil: Pencil;
  passesDone: Pass;
  data: array [Engine] of array [Pair] of array [Half] of Pass;
  rows: array [Engine] of array [Pair] of Pass;
  parity: boolean;

-- Fragment fields

function TagOf(f: FragmentId): Tag;
begin
  return f / EngineCount;
end;

function EngineOf(f: FragmentId): Engine;
begin
  return f % EngineCount;
end;

function ChannelOf(f: FragmentId): Channel;
begin
  return TagOf(f) % ChannelCount;
end;

function Home(pass: Pass): Pair;
begin
  return pass % 2;
end;

-- Header decode against the landing record

function Decide(f: FragmentId): Verdict;
begin
  if TagOf(f) = base then
    return masks[0][EngineOf(f)] ? Duplicate : Land;
  elsif TagOf(f) = base + 1 then
    return masks[1][EngineOf(f)] ? Duplicate : Land;
  elsif TagOf(f) = base + 2 then
    return Wait;
  end;
  return Range;
end;

function Queued(e: Engine; pair: Pair; half: Half; pass: Pass): boolean;
begin
  for i: Entry do
    if i < queues[e].count then
      if queues[e].entries[i].pair = pair & queues[e].entries[i].half = half
         & TagOf(queues[e].entries[i].fragment) = pass then
        return true;
      end;
    end;
  end;
  return false;
end;

function Readable(): boolean;
begin
  return parity = ReadParity & (pencil.stage = Stage0 | pencil.stage = Stage4) & pencil.reads > 0;
end;

function PairRead(pair: Pair): boolean;
begin
  return Readable() & pencil.home = pair;
end;

function HeadPerformable(e: Engine): boolean;
begin
  return queues[e].count > 0 & !PairRead(queues[e].entries[0].pair);
end;

function HeadForced(e: Engine): boolean;
begin
  return HeadPerformable(e) & queues[e].entries[0].age = WriteDelay;
end;

function Startable(): boolean;
begin
  return pencil.stage = Idle & landed & base = passesDone & base < PassCount;
end;

function AllDone(): boolean;
begin
  for f: FragmentId do
    if !sent[f] then
      return false;
    end;
  end;
  for c: Channel do
    if heads[c].busy then
      return false;
    end;
  end;
  return passesDone = PassCount;
end;

startstate
begin
  undefine heads;
  undefine buffers;
  undefine queues;
  undefine pencil;
  for f: FragmentId do
    sent[f] := false;
  end;
  duplicateSent := false;
  for c: Channel do
    heads[c].busy := false;
  end;
  lastChannel := ChannelCount - 1;
  for e: Engine do
    buffers[e].firstPending := false;
    buffers[e].secondPending := false;
    presented[e] := false;
    ready[e] := true;
    queues[e].count := 0;
    for pair: Pair do
      masks[pair][e] := false;
      rows[e][pair] := NoPass;
      for h: Half do
        data[e][pair][h] := NoPass;
      end;
    end;
  end;
  base := 0;
  basePair := Home(0);
  settle := 0;
  freedHit := false;
  landed := false;
  pencil.stage := Idle;
  passesDone := 0;
  parity := false;
end;

-- One clock cycle. The ruleset picks what the network offers, whether pass
-- control starts the landed pencil, which engines perform a queued landing
-- write that is not yet due, and whether the pencil moves on to stage 4.
ruleset offer: Offer; start: boolean; performs: EngineSet; advance: boolean do
  rule "clock"
    (offer = 0
     | (offer <= FragmentCount & !sent[offer - 1] & !heads[ChannelOf(offer - 1)].busy)
     | (offer > FragmentCount & sent[offer - FragmentCount - 1] & !duplicateSent
        & !heads[ChannelOf(offer - FragmentCount - 1)].busy))
    & (!start | Startable())
    & (performs / 2 = 0 | (EngineCount > 1 & HeadPerformable(1) & !HeadForced(1)))
    & (performs % 2 = 0 | (HeadPerformable(0) & !HeadForced(0)))
    & (!advance | pencil.stage = Middle)
  ==>
  var f: FragmentId;
      e: Engine;
      c: Channel;
      chosen: boolean;
      granted: Channel;
      grant: boolean;
      issueSecond: array [Engine] of boolean;
      setMask: array [Pair] of array [Engine] of boolean;
      setAny: boolean;
      pulse: boolean;
      perform: boolean;
      entry: Write;
      maskFull: boolean;
      shifted: array [Pair] of array [Engine] of boolean;
      verdicts: array [Channel] of Verdict;
  begin
    for pair: Pair do
      for x: Engine do
        setMask[pair][x] := false;
      end;
    end;
    setAny := false;
    pulse := false;

    -- Decode every held header against the record as it stands now
    for y: Channel do
      if heads[y].busy then
        verdicts[y] := Decide(heads[y].fragment);
      else
        undefine verdicts[y];
      end;
    end;

    -- Perform queued landing writes, in accept order
    for x: Engine do
      perform := HeadForced(x) | (x = 0 & performs % 2 = 1) | (x = 1 & performs / 2 = 1);
      if perform then
        entry := queues[x].entries[0];
        assert data[x][entry.pair][entry.half] != TagOf(entry.fragment) "duplicate written";
        assert rows[x][entry.pair] = NoPass | rows[x][entry.pair] = TagOf(entry.fragment)
          "landing write into rows that still hold an unfreed pencil";
        rows[x][entry.pair] := TagOf(entry.fragment);
        data[x][entry.pair][entry.half] := TagOf(entry.fragment);
        for i: Entry do
          if i + 1 < queues[x].count then
            queues[x].entries[i] := queues[x].entries[i + 1];
          end;
        end;
        queues[x].count := queues[x].count - 1;
        undefine queues[x].entries[queues[x].count];
      end;
      for i: Entry do
        if i < queues[x].count & queues[x].entries[i].age < WriteDelay then
          queues[x].entries[i].age := queues[x].entries[i].age + 1;
        end;
      end;
    end;

    -- Stages 0 and 4 read the home pair on the read parity
    if Readable() then
      for x: Engine do
        for h: Half do
          if pencil.stage = Stage0 then
            assert data[x][pencil.home][h] = pencil.pass "stage 0 read a point that has not landed";
          else
            assert data[x][pencil.home][h] = pencil.pass "stage 4 read a point that a landing write changed";
          end;
        end;
      end;
      pencil.reads := pencil.reads - 1;
      if pencil.reads = 0 & pencil.stage = Stage0 then
        pencil.stage := Middle;
      elsif pencil.reads = 0 then
        pencil.stage := Freeing;
        for x: Engine do
          rows[x][pencil.home] := NoPass;
        end;
      end;
    elsif pencil.stage = Freeing then
      pulse := true;
      pencil.stage := Idle;
      undefine pencil.reads;
      undefine pencil.pass;
      undefine pencil.home;
      passesDone := passesDone + 1;
    elsif advance then
      pencil.stage := Stage4;
      pencil.reads := ReadsPerStage;
    end;

    -- Grant one complete packet, taking the channels in turn
    grant := false;
    for step: 1..ChannelCount do
      c := (lastChannel + step) % ChannelCount;
      if !grant & heads[c].busy & heads[c].complete & heads[c].verdict != Wait then
        f := heads[c].fragment;
        if heads[c].verdict != Land
           | (!buffers[EngineOf(f)].firstPending & !buffers[EngineOf(f)].secondPending & !heads[c].inFlight) then
          grant := true;
          granted := c;
        end;
      end;
    end;

    -- Present landing writes only with land_ready, never in two cycles running
    for x: Engine do
      issueSecond[x] := false;
      if ready[x] & !presented[x] & (buffers[x].firstPending | buffers[x].secondPending) then
        entry.fragment := buffers[x].fragment;
        entry.half := buffers[x].firstPending ? 0 : 1;
        entry.pair := buffers[x].pair;
        entry.age := 0;
        assert queues[x].count < QueueDepth "landing write accepted with the engine queue full";
        queues[x].entries[queues[x].count] := entry;
        queues[x].count := queues[x].count + 1;
        presented[x] := true;
        if buffers[x].firstPending then
          buffers[x].firstPending := false;
        else
          issueSecond[x] := true;
          buffers[x].secondPending := false;
          setAny := true;
          if MaskAtIssue then
            setMask[(TagOf(buffers[x].fragment) = base) ? 0 : 1][x] := true;
          else
            setMask[buffers[x].mask][x] := true;
          end;
          undefine buffers[x].fragment;
          undefine buffers[x].pair;
          undefine buffers[x].mask;
        end;
      else
        presented[x] := false;
      end;
    end;

    -- Load the granted fragment into its engine's buffer
    if grant then
      f := heads[granted].fragment;
      if heads[granted].verdict = Land then
        e := EngineOf(f);
        buffers[e].firstPending := true;
        buffers[e].secondPending := true;
        buffers[e].fragment := f;
        buffers[e].pair := heads[granted].pair;
        buffers[e].mask := heads[granted].mask;
        assert heads[granted].pair = Home(TagOf(f)) "fragment steered outside the home pair of its pencil";
      end;
      heads[granted].busy := false;
      undefine heads[granted].fragment;
      undefine heads[granted].complete;
      undefine heads[granted].verdict;
      undefine heads[granted].pair;
      undefine heads[granted].mask;
      undefine heads[granted].inFlight;
      lastChannel := granted;
    end;

    -- Register the verdicts, the in-flight match and the payload flits
    for y: Channel do
      if heads[y].busy & !(grant & y = granted) then
        f := heads[y].fragment;
        heads[y].complete := true;
        heads[y].verdict := verdicts[y];
        if verdicts[y] != Land then
          undefine heads[y].pair;
          undefine heads[y].mask;
        elsif TagOf(f) = base then
          heads[y].pair := basePair;
          heads[y].mask := 0;
        else
          heads[y].pair := 1 - basePair;
          heads[y].mask := 1;
        end;
        heads[y].inFlight := DecodeBypass & issueSecond[EngineOf(f)];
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
      heads[c].complete := false;
    end;

    -- Pass control starts the landed pencil
    if start then
      pencil.stage := Stage0;
      pencil.reads := ReadsPerStage;
      pencil.pass := base;
      pencil.home := basePair;
      assert basePair = Home(base) "home pair of a pencil is not the parity of its pass";
    end;

    -- Update the landing record. A bit for the pass after the base goes to
    -- mask 0 when the slot is freed in the same cycle.
    maskFull := true;
    for x: Engine do
      if !masks[0][x] then
        maskFull := false;
      end;
    end;
    landed := maskFull & settle = 0 & !freedHit;
    if freedHit then
      for x: Engine do
        assert !setMask[0][x] "mask 0 bit set in the cycle its slot is freed";
        shifted[0][x] := masks[1][x] | (MaskAtIssue & setMask[1][x]);
        shifted[1][x] := !MaskAtIssue & setMask[1][x];
      end;
      masks := shifted;
      base := base + 1;
      basePair := 1 - basePair;
    else
      for pair: Pair do
        for x: Engine do
          if setMask[pair][x] then
            masks[pair][x] := true;
          end;
        end;
      end;
    end;
    if setAny then
      settle := LandedDelay;
    elsif settle > 0 then
      settle := settle - 1;
    end;
    freedHit := pulse;

    -- The engines register land_ready from the queue fill
    for x: Engine do
      ready[x] := queues[x].count < QueueDepth;
    end;

    parity := !parity;
  end;
end;

-- Properties

invariant "a mask bit stands only for data of its pass, written or queued"
  forall x: Engine do
    forall m: Pair do
      (masks[m][x] & base + m < PassCount) ->
        (forall h: Half do
           data[x][(m = 0) ? basePair : 1 - basePair][h] = base + m
           | Queued(x, (m = 0) ? basePair : 1 - basePair, h, base + m)
         end)
    end
  end;

-- Nothing is left to move but the pipeline is not done: every head is idle
-- or waits, no fragment can be offered, and the pencil cannot start
invariant "the pipeline never stops before every pass has landed and been read"
  AllDone()
  | !(pencil.stage = Idle & !freedHit & settle = 0
      & !(base = passesDone & base < PassCount & forall x: Engine do masks[0][x] end)
      & (forall x: Engine do
           queues[x].count = 0 & !buffers[x].firstPending & !buffers[x].secondPending
         end)
      & (forall c: Channel do
           heads[c].busy -> (heads[c].complete & Decide(heads[c].fragment) = Wait)
         end)
      & (forall f: FragmentId do
           sent[f] | heads[ChannelOf(f)].busy
         end));

cover "a fragment for the pass after the base lands before the base pencil is freed"
  exists x: Engine do
    masks[1][x]
  end;

cover "a bit for the pass after the base is set in the cycle its slot is freed"
  freedHit & exists x: Engine do
    buffers[x].secondPending & !buffers[x].firstPending & ready[x] & !presented[x]
    & TagOf(buffers[x].fragment) = base + 1
  end;

cover "a fragment two passes ahead waits at its channel head"
  exists c: Channel do
    heads[c].busy & heads[c].complete & heads[c].verdict = Wait
  end;
