-- Pick-to-return pipeline of one port

const
  ADDRESSES: 2;
  BANKS: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  WINDOW: 3;
  STAGING_SLOTS: 3;
  REORDER_SLOTS: 3;
  REQUESTS: 5;
  STARVE_LIMIT: 5;

  -- Set one of these false to see the fault that the rule prevents.
  WRITE_HOLD: true;
  HOLD_SAME_CYCLE: true;
  BYPASS_AHEAD: true;
  DROP_DEQUEUED: true;
  TYPE_FENCE: true;

  -- Two reads of one address may be picked in either order. Set READ_ORDER_CHECK
  -- true to see that the model reaches such a pair.
  READ_PASS: true;
  READ_ORDER_CHECK: false;

type
  Kind: enum { READ, WRITE };
  Address: 0..ADDRESSES-1;
  Claim: 0..BANKS;
  Request: 0..REQUESTS-1;
  Value: 0..REQUESTS;
  Entry: 0..QUEUE_DEPTH-1;
  Choice: -1..QUEUE_DEPTH-1;
  Position: 0..WINDOW-1;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  StagingSlot: 0..STAGING_SLOTS-1;
  ReorderSlot: 0..REORDER_SLOTS-1;
  ReorderCount: 0..REORDER_SLOTS;
  Hold: 0..WINDOW;
  Phase: enum { RUN, STOP, REISSUE, RESUMED };
  Offer: 0..2*ADDRESSES;

  -- Value 0 is the memory before any write, value r+1 is written by request r.
  Command: record
    kind: Kind;
    address: Address;
    request: Request;
    staging: StagingSlot;
    reorder: ReorderSlot;
    expect: Value;
  end;

  FifoEntry: record
    command: Command;
    fence: FifoCount;
  end;

  Fifo: record
    count: FifoCount;
    entry: array [FifoIndex] of FifoEntry;
  end;

  -- The age rank counts the valid entries that are older.
  QueueEntry: record
    valid: boolean;
    command: Command;
    depends: array [Entry] of boolean;
    hold: Hold;
    age: Entry;
  end;

  Mover: record
    valid: boolean;
    command: Command;
    depends: array [Entry] of boolean;
    target: Entry;
  end;

  WindowSlot: record
    valid: boolean;
    command: Command;
    data: Value;
  end;

  StagingEntry: record
    busy: boolean;
    owner: Request;
  end;

  ReorderEntry: record
    busy: boolean;
    owner: Request;
    filled: boolean;
    data: Value;
  end;

var
  fifo: array [Kind] of Fifo;
  mover: Mover;
  queue: array [Entry] of QueueEntry;
  window: array [Position] of WindowSlot;
  history: array [1..4] of boolean;
  direction: Kind;
  starve: 0..STARVE_LIMIT-1;
  priority_a: boolean;
  phase: Phase;
  reissue_at: Position;
  credit: array [Kind] of FifoCount;
  staging: array [StagingSlot] of StagingEntry;
  reorder: array [ReorderSlot] of ReorderEntry;
  reorder_head: ReorderSlot;
  reorder_count: ReorderCount;

  -- checker state
  requests: 0..REQUESTS;
  latest: array [Address] of Value;
  memory: array [Address] of Value;
  answered: array [Request] of boolean;

-- functions

function Other(kind: Kind): Kind;
begin
  if kind = READ then return WRITE; else return READ; endif;
end;

function Bank(address: Address): Claim;
begin
  return address % BANKS;
end;

-- A write may not follow a read by 2, 3 or 4 cycles on one port.
function WriteAllowed(): boolean;
begin
  return !history[2] & !history[3] & !history[4];
end;

function Eligible(e: Entry): boolean;
begin
  if !queue[e].valid then return false; endif;
  if queue[e].hold != 0 then return false; endif;
  for j: Entry do
    if queue[e].depends[j] then return false; endif;
  end;
  return true;
end;

function AnyEligible(kind: Kind): boolean;
begin
  for e: Entry do
    if Eligible(e) then
      if queue[e].command.kind = kind then return true; endif;
    endif;
  end;
  return false;
end;

function Oldest(kind: Kind; claim: Claim): Choice;
var best: Choice;
begin
  best := -1;
  for e: Entry do
    if Eligible(e) then
      if queue[e].command.kind = kind & Bank(queue[e].command.address) != claim then
        if best = -1 then
          best := e;
        elsif queue[e].age < queue[best].age then
          best := e;
        endif;
      endif;
    endif;
  end;
  return best;
end;

-- A younger eligible read of the picked read's address may go in its place.
function MayPass(picked: Choice; e: Entry): boolean;
begin
  if !READ_PASS | picked = -1 then return false; endif;
  if e = picked | !Eligible(e) then return false; endif;
  return queue[picked].command.kind = READ
         & queue[e].command.kind = READ
         & queue[e].command.address = queue[picked].command.address;
end;

-- Keep the direction while its type has an eligible entry.
function NextDirection(): Kind;
begin
  if !AnyEligible(direction) & AnyEligible(Other(direction)) then
    return Other(direction);
  endif;
  return direction;
end;

function Waiting(kind: Kind): boolean;
begin
  if fifo[kind].count > 0 then return true; endif;
  if mover.valid then
    if mover.command.kind = kind then return true; endif;
  endif;
  for e: Entry do
    if queue[e].valid then
      if queue[e].command.kind = kind then return true; endif;
    endif;
  end;
  return false;
end;

-- oldest eligible entry of the direction that the bank rule and the turnaround allow
function DesignPick(claim: Claim): Choice;
var picked: Choice;
begin
  if phase != RUN & phase != RESUMED then return -1; endif;
  if priority_a then
    picked := Oldest(NextDirection(), BANKS);
  else
    picked := Oldest(NextDirection(), claim);
  endif;
  if picked != -1 then
    if queue[picked].command.kind = WRITE & !WriteAllowed() then
      picked := -1;
    endif;
  endif;
  return picked;
end;

function FreeEntry(): Choice;
begin
  for e: Entry do
    if !queue[e].valid then
      if !mover.valid then return e; endif;
      if mover.target != e then return e; endif;
    endif;
  end;
  return -1;
end;

function MayMove(kind: Kind): boolean;
begin
  return fifo[kind].count > 0 & fifo[kind].entry[0].fence = 0;
end;

function QueueCount(): Entry;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for e: Entry do
    if queue[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function StagingFree(): boolean;
begin
  return exists s: StagingSlot do !staging[s].busy endexists;
end;

function ClientReady(): boolean;
begin
  return credit[READ] > 0 & credit[WRITE] > 0 & StagingFree() & reorder_count < REORDER_SLOTS;
end;

function WorkPending(): boolean;
begin
  if phase = STOP | phase = REISSUE | mover.valid | reorder_count > 0 then return true; endif;
  for k: Kind do
    if fifo[k].count > 0 then return true; endif;
  end;
  for e: Entry do
    if queue[e].valid then return true; endif;
  end;
  for p: Position do
    if window[p].valid then return true; endif;
  end;
  return false;
end;

-- An older command of the same address still waiting is an order fault, unless both are reads.
procedure CheckPair(older: Command; command: Command);
begin
  if older.address = command.address & older.request < command.request then
    if READ_PASS & older.kind = READ & command.kind = READ then
      assert !READ_ORDER_CHECK "a read is issued ahead of an older read of its address";
    else
      assert false "an access is issued ahead of an older access to its address";
    endif;
  endif;
end;

procedure CheckOrder(command: Command);
begin
  for k: Kind do
    for i: FifoIndex do
      if i < fifo[k].count then
        CheckPair(fifo[k].entry[i].command, command);
      endif;
    end;
  end;
  if mover.valid then
    CheckPair(mover.command, command);
  endif;
  for e: Entry do
    if queue[e].valid then
      CheckPair(queue[e].command, command);
    endif;
  end;
end;

-- Device access of an issued or reissued command
procedure Access(var slot: WindowSlot);
begin
  if slot.command.kind = WRITE then
    assert staging[slot.command.staging].busy & staging[slot.command.staging].owner = slot.command.request
      "a write's staging slot is held by another access";
    memory[slot.command.address] := slot.command.request + 1;
  else
    slot.data := memory[slot.command.address];
  endif;
end;

-- Window exit: read data to the reorder slot, or the write's staging slot freed
procedure Retire(slot: WindowSlot);
var r: ReorderSlot;
var s: StagingSlot;
begin
  if slot.command.kind = WRITE then
    s := slot.command.staging;
    assert staging[s].busy & staging[s].owner = slot.command.request
      "a staging slot is freed by an access that does not hold it";
    staging[s].busy := false;
    undefine staging[s].owner;
    assert !answered[slot.command.request] "a write is answered twice";
    answered[slot.command.request] := true;
  else
    assert slot.data = slot.command.expect
      "a read returns a value other than the latest earlier write";
    r := slot.command.reorder;
    assert reorder[r].busy & reorder[r].owner = slot.command.request & !reorder[r].filled
      "a reorder slot is written by an access that does not hold it";
    reorder[r].filled := true;
    reorder[r].data := slot.data;
  endif;
end;

-- Responses leave the reorder ring in request order.
procedure Deliver(var progress: boolean);
begin
  if reorder_count > 0 then
    if reorder[reorder_head].filled then
      progress := true;
      assert !answered[reorder[reorder_head].owner] "a read is answered twice";
      answered[reorder[reorder_head].owner] := true;
      undefine reorder[reorder_head];
      reorder[reorder_head].busy := false;
      reorder[reorder_head].filled := false;
      reorder_head := (reorder_head + 1) % REORDER_SLOTS;
      reorder_count := reorder_count - 1;
    endif;
  endif;
end;

procedure Pop(kind: Kind);
begin
  for i: FifoIndex do
    if i + 1 < fifo[kind].count then
      fifo[kind].entry[i] := fifo[kind].entry[i + 1];
    endif;
  end;
  undefine fifo[kind].entry[fifo[kind].count - 1];
  fifo[kind].count := fifo[kind].count - 1;
  credit[kind] := credit[kind] + 1;

  -- release the other FIFO's fences by one
  for i: FifoIndex do
    if i < fifo[Other(kind)].count then
      if fifo[Other(kind)].entry[i].fence > 0 then
        fifo[Other(kind)].entry[i].fence := fifo[Other(kind)].entry[i].fence - 1;
      endif;
    endif;
  end;
end;

procedure ClearIdle(var slot: WindowSlot);
begin
  undefine slot;
  slot.valid := false;
end;

-- start

startstate
begin
  for k: Kind do
    undefine fifo[k].entry;
    fifo[k].count := 0;
    credit[k] := FIFO_DEPTH;
  end;
  undefine mover;
  mover.valid := false;
  for e: Entry do
    undefine queue[e];
    queue[e].valid := false;
  end;
  for p: Position do
    ClearIdle(window[p]);
  end;
  for k: 1..4 do
    history[k] := false;
  end;
  direction := READ;
  starve := 0;
  priority_a := true;
  phase := RUN;
  undefine reissue_at;
  for s: StagingSlot do
    staging[s].busy := false;
    undefine staging[s].owner;
  end;
  for r: ReorderSlot do
    undefine reorder[r];
    reorder[r].busy := false;
    reorder[r].filled := false;
  end;
  reorder_head := 0;
  reorder_count := 0;
  requests := 0;
  for a: Address do
    latest[a] := 0;
    memory[a] := 0;
  end;
  for r: Request do
    answered[r] := false;
  end;
end;

-- one clock cycle

procedure Cycle(offer: Offer; claim: Claim; replay: boolean; pass: Choice);
var picked: Choice;
var issued: WindowSlot;
var next_direction: Kind;
var shift: boolean;
var issued_read: boolean;
var moving: Mover;
var source: Kind;
var moves: boolean;
var target: Choice;
var command: Command;
var other: Kind;
var fence: FifoCount;
var slot: StagingSlot;
var remaining: Entry;
var old_mover: Mover;
var other_fifo: Fifo;
var progress: boolean;
var old_starve: 0..STARVE_LIMIT-1;
begin
  ClearIdle(issued);
  progress := offer != 0 | replay | phase != RUN & phase != RESUMED;
  picked := -1;
  issued_read := false;
  next_direction := NextDirection();

  -- pick, unless stopped for a replay
  if replay then
    phase := STOP;
  endif;
  picked := DesignPick(claim);
  if pass != -1 then
    assert MayPass(picked, pass) "a read passes where it may not";
    picked := pass;
  endif;
  if picked != -1 then
    progress := true;
    CheckOrder(queue[picked].command);
    issued.valid := true;
    issued.command := queue[picked].command;
    undefine issued.data;
    Access(issued);
    issued_read := issued.command.kind = READ;
  endif;

  -- reissue one window slot in place
  if phase = REISSUE then
    if window[reissue_at].valid then
      if window[reissue_at].command.kind = WRITE then
        assert WriteAllowed() "a reissued write falls in the turnaround shadow";
      else
        issued_read := true;
      endif;
      Access(window[reissue_at]);
    endif;
  endif;

  -- choose the FIFO head that moves and compare it one stage ahead
  moves := false;
  target := FreeEntry();
  if target != -1 then
    if MayMove(direction) then
      source := direction;
      moves := true;
    elsif MayMove(Other(direction)) then
      source := Other(direction);
      moves := true;
    endif;
  endif;
  undefine moving;
  moving.valid := false;
  if moves then
    progress := true;
    moving.valid := true;
    moving.command := fifo[source].entry[0].command;
    moving.target := target;
    for j: Entry do
      moving.depends[j] := queue[j].valid
                           & queue[j].command.address = moving.command.address
                           & (!READ_PASS | queue[j].command.kind = WRITE | moving.command.kind = WRITE)
                           & !(DROP_DEQUEUED & j = picked);
    end;
    if BYPASS_AHEAD & mover.valid then
      if mover.command.address = moving.command.address
         & (!READ_PASS | mover.command.kind = WRITE | moving.command.kind = WRITE) then
        moving.depends[mover.target] := true;
      endif;
    endif;
  endif;

  shift := phase = RUN | phase = RESUMED;

  -- dequeue the pick and load the write hold of its dependents
  if picked != -1 then
    for e: Entry do
      if queue[e].valid & e != picked then
        if queue[e].age > queue[picked].age then
          queue[e].age := queue[e].age - 1;
        endif;
      endif;
    end;
  endif;
  for e: Entry do
    if queue[e].valid & e != picked then
      if shift & queue[e].hold > 0 then
        progress := true;
        queue[e].hold := queue[e].hold - 1;
      endif;
      if picked != -1 then
        if queue[e].depends[picked] then
          queue[e].depends[picked] := false;
          if WRITE_HOLD & issued_read & queue[e].command.kind = WRITE then
            queue[e].hold := WINDOW;
          endif;
        endif;
      endif;
    endif;
  end;
  if picked != -1 then
    undefine queue[picked];
    queue[picked].valid := false;
  endif;

  -- write the mover into its entry
  old_mover := mover;
  if old_mover.valid then
    progress := true;
    assert !queue[old_mover.target].valid "a pick-queue entry is held by two accesses";
    remaining := QueueCount();
    queue[old_mover.target].valid := true;
    queue[old_mover.target].command := old_mover.command;
    queue[old_mover.target].depends := old_mover.depends;
    if DROP_DEQUEUED & picked != -1 then
      queue[old_mover.target].depends[picked] := false;
    endif;
    queue[old_mover.target].age := remaining;
    queue[old_mover.target].hold := 0;
    if WRITE_HOLD & old_mover.command.kind = WRITE then
      for p: Position do
        if window[p].valid then
          if window[p].command.kind = READ & window[p].command.address = old_mover.command.address then
            queue[old_mover.target].hold := WINDOW;
          endif;
        endif;
      end;

      -- A read picked in this cycle is not yet in the window and no longer in the
      -- dependency vector, so it must load the hold too.
      if HOLD_SAME_CYCLE & issued.valid then
        if issued.command.kind = READ & issued.command.address = old_mover.command.address then
          queue[old_mover.target].hold := WINDOW;
        endif;
      endif;
    endif;
  endif;

  -- shift the window unless a replay froze it
  if shift then
    for p: Position do
      if window[p].valid then progress := true; endif;
    end;
    if window[0].valid then
      Retire(window[0]);
    endif;
    for p: Position do
      if p + 1 < WINDOW then
        window[p] := window[p + 1];
      endif;
    end;
    window[WINDOW - 1] := issued;
  endif;

  -- check that no dependency names a free entry
  for e: Entry do
    if queue[e].valid then
      for j: Entry do
        if queue[e].depends[j] then
          assert queue[j].valid "a dependency points at a free pick-queue entry";
        endif;
      end;
    endif;
  end;

  -- advance the mover
  mover := moving;
  if offer > ADDRESSES then
    other_fifo := fifo[READ];
  else
    other_fifo := fifo[WRITE];
  endif;
  if moves then
    Pop(source);
  endif;

  -- take the client request into its FIFO
  if offer != 0 then
    undefine command;
    if offer <= ADDRESSES then
      command.kind := READ;
      command.address := offer - 1;
      command.expect := latest[command.address];
      command.reorder := (reorder_head + reorder_count) % REORDER_SLOTS;
      assert !reorder[command.reorder].busy "a reorder slot is given to two reads";
      reorder[command.reorder].busy := true;
      reorder[command.reorder].owner := requests;
      reorder[command.reorder].filled := false;
      reorder_count := reorder_count + 1;
    else
      command.kind := WRITE;
      command.address := offer - ADDRESSES - 1;
      slot := 0;
      while staging[slot].busy do
        slot := slot + 1;
      end;
      command.staging := slot;
      staging[slot].busy := true;
      staging[slot].owner := requests;
      latest[command.address] := requests + 1;
    endif;
    command.request := requests;
    requests := requests + 1;

    -- Fence behind the other FIFO when it held this address at the start of the
    -- cycle. The fence counts to that FIFO's write pointer, less its pop of this cycle.
    other := Other(command.kind);
    fence := 0;
    if TYPE_FENCE then
      for i: FifoIndex do
        if i < other_fifo.count then
          if other_fifo.entry[i].command.address = command.address then
            fence := other_fifo.count;
          endif;
        endif;
      end;
      if fence > 0 & moves then
        if source = other then
          fence := fence - 1;
        endif;
      endif;
    endif;
    assert fifo[command.kind].count < FIFO_DEPTH "a command arrives without a credit";
    fifo[command.kind].entry[fifo[command.kind].count].command := command;
    fifo[command.kind].entry[fifo[command.kind].count].fence := fence;
    fifo[command.kind].count := fifo[command.kind].count + 1;
    credit[command.kind] := credit[command.kind] - 1;
  endif;

  Deliver(progress);

  -- update the direction and its age limit
  old_starve := starve;
  if picked != -1 then
    next_direction := issued.command.kind;
  endif;
  if next_direction != direction then
    starve := 0;
  elsif Waiting(Other(direction)) then
    if starve + 1 = STARVE_LIMIT then
      next_direction := Other(direction);
      starve := 0;
    else
      starve := starve + 1;
    endif;
  else
    starve := 0;
  endif;
  if next_direction != direction | starve != old_starve then
    progress := true;
  endif;
  direction := next_direction;

  -- shift the turnaround history and step the replay
  for k: 1..4 do
    if history[k] then progress := true; endif;
  end;
  for k: 1..3 do
    history[5 - k] := history[4 - k];
  end;
  history[1] := issued_read;
  if phase = STOP then
    -- The clear and its waits take more than ten cycles, so the reissue starts
    -- with no read in the turnaround shadow.
    for k: 1..4 do
      history[k] := false;
    end;
    phase := REISSUE;
    reissue_at := 0;
  elsif phase = REISSUE then
    if reissue_at = WINDOW - 1 then
      phase := RESUMED;
      undefine reissue_at;
    else
      reissue_at := reissue_at + 1;
    endif;
  endif;

  -- A cycle with priority that changes nothing will repeat forever.
  assert progress | !priority_a | !WorkPending() "the port hangs with work pending";
  priority_a := !priority_a;
end;

ruleset offer: Offer; claim: Claim; replay: boolean; pass: Choice do
rule "cycle"
  (offer = 0 | (requests < REQUESTS & ClientReady()))
  & (claim = BANKS | !priority_a)
  & (!replay | (phase = RUN & exists p: Position do window[p].valid endexists))
  & (pass = -1 | (!replay & MayPass(DesignPick(claim), pass)))
==>
begin
  Cycle(offer, claim, replay, pass);
end;
end;

-- properties

invariant "a mover target is never a valid entry"
  mover.valid -> !queue[mover.target].valid;

invariant "credits and FIFO entries add up"
  forall k: Kind do credit[k] + fifo[k].count = FIFO_DEPTH endforall;

invariant "every request is answered once the port is empty"
  (requests = REQUESTS & !WorkPending()) -> forall r: Request do answered[r] endforall;
