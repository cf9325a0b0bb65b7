-- Replay protocol between a channel and its device

const
  ADDRESSES: 1;
  WINDOW: 5;
  REQUESTS: 4;
  STAGING_SLOTS: 3;
  ERRORS: 2;

  -- delays in cycles, scaled down from the design
  COMMAND_DELAY: 1;
  READ_DELAY: 4;
  PE_DELAY: 1;
  PE_RETURN: 1;

  -- waits and limits, scaled down with the delays
  CLEAR_WAIT: 2;
  CLEAR_TIMEOUT: 3;
  RETURN_TIMEOUT: 6;
  FATAL_CLEARS: 2;
  FATAL_REPLAYS: 2;

  -- Set one of these false to see the fault that the rule prevents.
  REPLAY_IN_PLACE: true;
  FREE_ONCE: true;
  RETURN_WAIT: true;
  PROGRESS_LIMIT: true;
  FATAL_DRAIN: true;

type
  Kind: enum { READ, WRITE, CONFIG };
  Address: 0..ADDRESSES-1;
  Request: 0..REQUESTS-1;
  Value: 0..REQUESTS+1;
  Position: 0..WINDOW-1;
  StagingSlot: 0..STAGING_SLOTS-1;
  Offer: 0..2*ADDRESSES;
  DataState: enum { WAITING, HELD, STALE };
  Control: enum { RUN, DRAIN, CLEARING, REISSUE, FATAL };
  Pin: enum { PE_HIGH, PE_PENDING, PE_LOW };
  Fault: enum { NO_FAULT, PARITY_STUCK, PE_STUCK };
  Status: enum { OK, FAILED };

  -- Value 0 is the memory before any write, value r+1 is written by request r,
  -- and WRONG is the data of another address.
  Access: record
    kind: Kind;
    address: Address;
    request: Request;
    staging: StagingSlot;
    expect: Value;
  end;

  WindowSlot: record
    valid: boolean;
    access: Access;
    state: DataState;
    data: Value;
  end;

  CommandMessage: record
    valid: boolean;
    kind: Kind;
    address: Address;
    value: Value;
    good: boolean;
  end;

  DataMessage: record
    valid: boolean;
    value: Value;
  end;

  PeMessage: record
    valid: boolean;
    low: boolean;
  end;

  StagingEntry: record
    busy: boolean;
    owner: Request;
  end;

var
  -- channel
  control: Control;
  window: array [Position] of WindowSlot;
  outstanding: 0..2*WINDOW;
  wait: 0..RETURN_TIMEOUT;
  timer: 0..CLEAR_TIMEOUT;
  reissue_at: Position;
  failed_clears: 0..FATAL_CLEARS;
  replays: 0..FATAL_REPLAYS;

  -- PHY both ways
  to_device: array [0..COMMAND_DELAY-1] of CommandMessage;
  read_data: array [0..READ_DELAY-1] of DataMessage;
  pe_level: array [0..PE_RETURN-1] of PeMessage;

  -- device
  pin: Pin;
  pe_timer: 0..PE_DELAY;
  memory: array [Address] of Value;
  fault: Fault;
  errors: 0..ERRORS;

  -- top and checker
  staging: array [StagingSlot] of StagingEntry;
  requests: 0..REQUESTS;
  last_reissued: -1..REQUESTS-1;
  latest: array [Address] of Value;
  answered: array [Request] of boolean;

-- functions

function WRONG(): Value;
begin
  return REQUESTS + 1;
end;

function StagingFree(): boolean;
begin
  return exists s: StagingSlot do !staging[s].busy endexists;
end;

-- A PE# edge that arrives in a cycle stops the pick and the reissue of that cycle.
function Picks(): boolean;
begin
  if control = FATAL then return FATAL_DRAIN; endif;
  return control = RUN & !pe_level[0].valid;
end;

-- The pick holds a write while a read of its address is in the window.
function ReadInWindow(address: Address): boolean;
begin
  for p: Position do
    if window[p].valid then
      if window[p].access.kind = READ & window[p].access.address = address then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function Sends(offer: Offer): boolean;
begin
  if pe_level[0].valid then return false; endif;
  if control = RUN & offer != 0 then return true; endif;
  if control = REISSUE then
    if REPLAY_IN_PLACE then
      return window[reissue_at].valid;
    else
      return window[0].valid;
    endif;
  endif;
  return false;
end;

function Captures(): boolean;
begin
  return to_device[0].valid & to_device[0].kind != CONFIG & !to_device[0].good & pin = PE_HIGH;
end;

procedure SendClear(var message: CommandMessage);
begin
  undefine message;
  message.valid := true;
  message.kind := CONFIG;
  message.good := true;
end;

procedure Send(var message: CommandMessage; access: Access; bad: boolean);
begin
  message.valid := true;
  message.kind := access.kind;
  message.address := access.address;
  if access.kind = WRITE then
    message.value := access.request + 1;
  else
    undefine message.value;
  endif;
  message.good := !bad & fault != PARITY_STUCK;
  if !message.good & fault != PARITY_STUCK then
    errors := errors + 1;
  endif;
end;

-- A replay sends the window's accesses in their original order.
procedure CheckReissue(access: Access);
begin
  assert access.request > last_reissued "a replay reissues an access ahead of an older one";
  last_reissued := access.request;
end;

-- answers seen by the top

procedure Respond(access: Access; data: Value; status: Status);
begin
  assert access.kind = READ;
  assert !answered[access.request] "a read is answered twice";
  if status = OK then
    assert data = access.expect "a read returns a value other than the latest earlier write";
  endif;
  answered[access.request] := true;
end;

procedure Free(access: Access);
begin
  assert access.kind = WRITE;
  assert staging[access.staging].busy & staging[access.staging].owner = access.request
    "a staging slot is freed by a write that does not hold it";
  assert !answered[access.request] "a write frees its slot twice";
  staging[access.staging].busy := false;
  undefine staging[access.staging].owner;
  answered[access.request] := true;
end;

procedure Retire(slot: WindowSlot; failed: boolean);
begin
  if slot.access.kind = WRITE then
    Free(slot.access);
  elsif failed then
    Respond(slot.access, 0, FAILED);
  else
    assert slot.state = HELD "a read leaves the window before its data has returned";
    Respond(slot.access, slot.data, OK);
  endif;
end;

procedure Idle(var slot: WindowSlot);
begin
  undefine slot;
  slot.valid := false;
end;

-- A stop freezes the window and marks every read's data for discarding.
procedure Stop();
begin
  for p: Position do
    if window[p].valid then
      if window[p].access.kind = READ then
        window[p].state := STALE;
        undefine window[p].data;
      endif;
    endif;
  end;
  undefine reissue_at;
  undefine last_reissued;
  undefine timer;
  if PROGRESS_LIMIT & replays = FATAL_REPLAYS then
    control := FATAL;
    undefine wait;
  else
    if replays < FATAL_REPLAYS then
      replays := replays + 1;
    endif;
    control := DRAIN;
    wait := 0;
  endif;
end;

-- start

startstate
begin
  control := RUN;
  for p: Position do
    Idle(window[p]);
  end;
  outstanding := 0;
  undefine wait;
  undefine timer;
  undefine reissue_at;
  failed_clears := 0;
  replays := 0;
  for i: 0..COMMAND_DELAY-1 do
    undefine to_device[i];
    to_device[i].valid := false;
  end;
  for i: 0..READ_DELAY-1 do
    undefine read_data[i];
    read_data[i].valid := false;
  end;
  for i: 0..PE_RETURN-1 do
    undefine pe_level[i];
    pe_level[i].valid := false;
  end;
  pin := PE_HIGH;
  undefine pe_timer;
  for a: Address do
    memory[a] := 0;
    latest[a] := 0;
  end;
  fault := NO_FAULT;
  errors := 0;
  for s: StagingSlot do
    staging[s].busy := false;
    undefine staging[s].owner;
  end;
  requests := 0;
  undefine last_reissued;
  for r: Request do
    answered[r] := false;
  end;
end;

-- one clock cycle

procedure Cycle(offer: Offer; bad: boolean; delay: 0..PE_DELAY; strike: Fault);
var command: CommandMessage;
var data: DataMessage;
var level: PeMessage;
var was_low: boolean;
var access: Access;
var slot: WindowSlot;
var arrived: DataMessage;
var edge: PeMessage;
var leaving: WindowSlot;
var found: boolean;
begin
  undefine command;
  command.valid := false;
  undefine data;
  data.valid := false;
  undefine level;
  level.valid := false;
  Idle(slot);

  -- capture the arriving command at the device
  was_low := pin = PE_LOW | fault = PE_STUCK;
  if strike != NO_FAULT then
    fault := strike;
  endif;
  if to_device[0].valid then
    switch to_device[0].kind
    case WRITE:
      if to_device[0].good then
        memory[to_device[0].address] := to_device[0].value;
      endif;
    case READ:
      data.valid := true;
      if to_device[0].good then
        data.value := memory[to_device[0].address];
      else
        data.value := WRONG();
      endif;
    case CONFIG:
      assert pin = PE_LOW | fault = PE_STUCK "the device takes a clear while its PE# is high or still pending";
      pin := PE_HIGH;
      undefine pe_timer;
    endswitch;
    if to_device[0].kind != CONFIG & !to_device[0].good & pin = PE_HIGH then
      pin := PE_PENDING;
      pe_timer := delay;
    endif;
  endif;

  -- assert PE# within its delay
  if pin = PE_PENDING then
    if pe_timer = 0 then
      pin := PE_LOW;
      undefine pe_timer;
    else
      pe_timer := pe_timer - 1;
    endif;
  endif;
  if was_low != (pin = PE_LOW | fault = PE_STUCK) then
    level.valid := true;
    level.low := !was_low;
  endif;

  -- take read data in issue order, or ignore it while fatal
  arrived := read_data[0];
  if arrived.valid & control != FATAL then
    assert outstanding > 0 "read data arrives with no read outstanding";
    outstanding := outstanding - 1;
    if control = RUN | control = REISSUE then
      found := false;
      for p: Position do
        if !found & window[p].valid then
          if window[p].access.kind = READ & window[p].state = WAITING then
            window[p].state := HELD;
            window[p].data := arrived.value;
            found := true;
          endif;
        endif;
      end;
      assert found "read data arrives for no waiting read";
    endif;
  endif;

  -- act on a PE# edge
  edge := pe_level[0];
  if edge.valid & control != FATAL then
    switch control
    case RUN:
      assert edge.low "PE# rises while the channel runs";
      Stop();
    case REISSUE:
      assert edge.low "PE# rises during a reissue";
      Stop();
    case DRAIN:
      error "PE# changes while the channel waits to clear";
    case CLEARING:
      assert !edge.low "PE# falls while the clear is pending";
      failed_clears := 0;
      control := REISSUE;
      reissue_at := 0;
      last_reissued := -1;
      undefine timer;
    endswitch;
  endif;

  -- take a request
  if offer != 0 then
    undefine access;
    access.address := (offer - 1) % ADDRESSES;
    access.request := requests;
    if offer <= ADDRESSES then
      access.kind := READ;
      access.expect := latest[access.address];
    else
      access.kind := WRITE;
      access.staging := 0;
      while staging[access.staging].busy do
        access.staging := access.staging + 1;
      end;
      staging[access.staging].busy := true;
      staging[access.staging].owner := requests;
      latest[access.address] := requests + 1;
    endif;
    requests := requests + 1;
    slot.valid := true;
    slot.access := access;
    if access.kind = READ then
      slot.state := WAITING;
    endif;
    if control = RUN then
      Send(command, access, bad);
      if access.kind = READ then
        outstanding := outstanding + 1;
      endif;
    endif;
  endif;

  -- step the channel
  switch control
  case RUN:
    leaving := window[0];
    for p: Position do
      if p + 1 < WINDOW then
        window[p] := window[p + 1];
      endif;
    end;
    window[WINDOW - 1] := slot;
    if leaving.valid then
      Retire(leaving, false);
      replays := 0;
    endif;

  case FATAL:
    if FATAL_DRAIN then
      leaving := window[0];
      for p: Position do
        if p + 1 < WINDOW then
          window[p] := window[p + 1];
        endif;
      end;
      window[WINDOW - 1] := slot;
      if leaving.valid then
        Retire(leaving, true);
      endif;
    endif;

  case DRAIN:
    -- clear after the wait, once every read of the window has returned
    if (!RETURN_WAIT | outstanding = 0) & wait + 1 >= CLEAR_WAIT then
      SendClear(command);
      control := CLEARING;
      timer := 0;
      undefine wait;
    elsif wait + 1 = RETURN_TIMEOUT then
      error "the return time-out fires although the device answers every read";
    else
      wait := wait + 1;
    endif;

  case CLEARING:
    if timer + 1 = CLEAR_TIMEOUT then
      failed_clears := failed_clears + 1;
      if failed_clears = FATAL_CLEARS then
        control := FATAL;
        undefine timer;
      else
        SendClear(command);
        timer := 0;
      endif;
    else
      timer := timer + 1;
    endif;

  case REISSUE:
    if REPLAY_IN_PLACE then
      if window[reissue_at].valid then
        CheckReissue(window[reissue_at].access);
        Send(command, window[reissue_at].access, bad);
        if window[reissue_at].access.kind = READ then
          window[reissue_at].state := WAITING;
          outstanding := outstanding + 1;
        else
          assert staging[window[reissue_at].access.staging].busy
                 & staging[window[reissue_at].access.staging].owner = window[reissue_at].access.request
            "a reissued write finds its staging slot taken";
        endif;
      endif;
    else
      -- Rotate the window so that each reissued access enters it anew.
      leaving := window[0];
      for p: Position do
        if p + 1 < WINDOW then
          window[p] := window[p + 1];
        endif;
      end;
      window[WINDOW - 1] := leaving;
      if leaving.valid then
        CheckReissue(leaving.access);
        Send(command, leaving.access, bad);
        if leaving.access.kind = READ then
          window[WINDOW - 1].state := WAITING;
          outstanding := outstanding + 1;
        else
          assert staging[leaving.access.staging].busy & staging[leaving.access.staging].owner = leaving.access.request
            "a reissued write finds its staging slot taken";
          if !FREE_ONCE then
            Free(leaving.access);
          endif;
        endif;
      endif;
    endif;
    if reissue_at = WINDOW - 1 then
      control := RUN;
      undefine reissue_at;
      undefine last_reissued;
    else
      reissue_at := reissue_at + 1;
    endif;
  endswitch;

  -- issue nothing while fatal
  if control = FATAL then
    undefine wait;
    undefine timer;
    undefine reissue_at;
    undefine last_reissued;
    outstanding := 0;
    undefine command;
    command.valid := false;
  endif;

  -- advance the PHY pipes
  for i: 0..COMMAND_DELAY-1 do
    if i + 1 < COMMAND_DELAY then
      to_device[i] := to_device[i + 1];
    endif;
  end;
  to_device[COMMAND_DELAY - 1] := command;
  for i: 0..READ_DELAY-1 do
    if i + 1 < READ_DELAY then
      read_data[i] := read_data[i + 1];
    endif;
  end;
  read_data[READ_DELAY - 1] := data;
  for i: 0..PE_RETURN-1 do
    if i + 1 < PE_RETURN then
      pe_level[i] := pe_level[i + 1];
    endif;
  end;
  pe_level[PE_RETURN - 1] := level;
end;

ruleset offer: Offer; bad: boolean; delay: 0..PE_DELAY; strike: Fault do
rule "cycle"
  (offer = 0 | (Picks() & requests < REQUESTS
                & (offer <= ADDRESSES | (StagingFree() & !ReadInWindow((offer - 1) % ADDRESSES)))))
  & (!bad | (Sends(offer) & errors < ERRORS & fault != PARITY_STUCK))
  & (delay = 0 | Captures())
  & (strike = NO_FAULT | fault = NO_FAULT)
==>
begin
  Cycle(offer, bad, delay, strike);
end;
end;

-- properties

invariant "the window holds its accesses in request order"
  REPLAY_IN_PLACE ->
    forall p: Position do forall q: Position do
      (p < q & window[p].valid & window[q].valid) -> window[p].access.request < window[q].access.request
    endforall endforall;

invariant "every request is answered once the channel is empty"
  (requests = REQUESTS & !exists p: Position do window[p].valid endexists)
  -> forall r: Request do answered[r] endforall;

liveness "every request is answered"
  requests = REQUESTS & forall r: Request do answered[r] endforall;
