const
  D: 2;
  RX_DEPTH: 3;
  OBLIGATION: true;
  WAIT_TOKENS: true;
  SOUTH: 0;
  NORTH: 1;

type
  depth_t: 0..D;
  slot_t: 0..D-1;
  rx_t: 0..RX_DEPTH;
  rx_slot_t: 0..RX_DEPTH-1;
  channel_t: 0..1;
  phase_t: enum { OPEN, DRAINING, TOKEN_SENT };
  command_t: enum { NO_COMMAND, BARRIER, RESUME };
  kind_t: enum { DATA, BARRIER_TOKEN, RESUME_TOKEN };
  sequencer_t: enum { IDLE, DRAIN, FROZEN, RESUMING };


var
  sequencer: sequencer_t;
  patient: boolean;
  command: array [channel_t] of command_t;

  sender_credits: array [channel_t] of depth_t;
  credits_up: array [channel_t] of depth_t;

  channel: array [channel_t] of record
    count: depth_t;
    behind: array [slot_t] of boolean;
    phase: phase_t;
    resumed: boolean;
    ahead: depth_t;
    credits: rx_t;
    withheld: depth_t;
  end;

  credits_down: array [channel_t] of rx_t;

  receiver: array [channel_t] of record
    count: rx_t;
    kind: array [rx_slot_t] of kind_t;
    holding: boolean;
  end;

function drained(c: channel_t): boolean;
begin
  return channel[c].phase = TOKEN_SENT & !channel[c].resumed & channel[c].credits = RX_DEPTH;
end;

function tokens_due(): boolean;
begin
  return exists c: channel_t do channel[c].phase != OPEN end;
end;

-- channel c is fed by the PE at the far end of the other channel
function sender_holds(c: channel_t): boolean;
begin
  return receiver[1 - c].holding;
end;

function flits_ahead(c: channel_t): depth_t;
var
  ahead: depth_t;
begin
  ahead := 0;
  for i: slot_t do
    if i < channel[c].count & !channel[c].behind[i] then
      ahead := ahead + 1;
    end;
  end;
  return ahead;
end;

function commands_taken(): boolean;
begin
  return forall c: channel_t do command[c] = NO_COMMAND end;
end;

function closing(): boolean;
begin
  return sequencer = DRAIN | sequencer = FROZEN;
end;

procedure write_flit(c: channel_t);
begin
  alias ch: channel[c] do
    if sender_credits[c] = 0 then
      error "sender has no credit";
    end;
    sender_credits[c] := sender_credits[c] - 1;
    if ch.count = D then
      error "flit arrives at a full buffer";
    end;
    ch.behind[ch.count] := ch.phase != OPEN;
    ch.count := ch.count + 1;
  end;
end;

-- what came before is the receiver's last entry or, with the receiver empty, the PE's hold
procedure deliver(c: channel_t; kind: kind_t);
var
  after_barrier: boolean;
begin
  alias rx: receiver[c] do
    if rx.count = RX_DEPTH then
      error "message arrives at a full receiver";
    end;
    if rx.count > 0 then
      after_barrier := rx.kind[rx.count - 1] = BARRIER_TOKEN;
    else
      after_barrier := rx.holding;
    end;
    if after_barrier & kind != RESUME_TOKEN then
      error "flit or barrier token between the barrier and resume tokens";
    end;
    if !after_barrier & kind = RESUME_TOKEN then
      error "resume token without a barrier token before it";
    end;
    rx.kind[rx.count] := kind;
    rx.count := rx.count + 1;
  end;
end;

procedure pop_receiver(c: channel_t);
begin
  alias rx: receiver[c] do
    if rx.kind[0] = BARRIER_TOKEN then
      rx.holding := true;
    elsif rx.kind[0] = RESUME_TOKEN then
      rx.holding := false;
    end;
    for i: rx_slot_t do
      if i + 1 < rx.count then
        rx.kind[i] := rx.kind[i + 1];
      end;
    end;
    rx.count := rx.count - 1;
    undefine rx.kind[rx.count];
  end;
  credits_down[c] := credits_down[c] + 1;
end;

startstate "reset"
begin
  sequencer := IDLE;
  undefine patient;
  for c: channel_t do
    command[c] := NO_COMMAND;
    sender_credits[c] := D;
    credits_up[c] := 0;
    channel[c].count := 0;
    undefine channel[c].behind;
    channel[c].phase := OPEN;
    channel[c].resumed := false;
    undefine channel[c].ahead;
    channel[c].credits := RX_DEPTH;
    channel[c].withheld := 0;
    credits_down[c] := 0;
    receiver[c].count := 0;
    undefine receiver[c].kind;
    receiver[c].holding := false;
  end;
end;

-- sequencer

ruleset hold: boolean do
  rule "EPOCH command"
    sequencer = IDLE & commands_taken()
  ==>
  begin
    for c: channel_t do
      command[c] := BARRIER;
    end;
    patient := hold;
    sequencer := DRAIN;
  end;
end;

rule "region drained"
  sequencer = DRAIN & commands_taken() & forall c: channel_t do drained(c) end
==>
begin
  sequencer := FROZEN;
end;

-- a patient epoch is never abandoned, so a drain that cannot finish is a deadlock
rule "RESUME command"
  (sequencer = FROZEN | sequencer = DRAIN & !patient) & commands_taken()
==>
begin
  for c: channel_t do
    command[c] := RESUME;
  end;
  undefine patient;
  sequencer := RESUMING;
end;

rule "resume done"
  sequencer = RESUMING & commands_taken() & (!WAIT_TOKENS | !tokens_due())
==>
begin
  sequencer := IDLE;
end;

ruleset c: channel_t do

  -- senders

  rule "sender sends"
    sender_credits[c] > 0 & !sender_holds(c)
  ==>
  begin
    write_flit(c);
  end;

  rule "sender takes credit"
    credits_up[c] > 0
  ==>
  begin
    credits_up[c] := credits_up[c] - 1;
    if sender_credits[c] = D then
      error "credit returned to a sender that owes none";
    end;
    sender_credits[c] := sender_credits[c] + 1;
  end;

  -- channel

  rule "channel takes command"
    command[c] != NO_COMMAND
  ==>
  begin
    alias ch: channel[c] do
      switch command[c]
      case BARRIER:
        if ch.phase != OPEN then
          error "BARRIER overwrites a token not yet sent";
        end;
        ch.phase := DRAINING;
        ch.ahead := ch.count;
      case RESUME:
        if ch.phase = OPEN | ch.resumed then
          error "RESUME without BARRIER";
        end;
        ch.resumed := true;
      end;
    end;
    command[c] := NO_COMMAND;
  end;

  rule "channel forwards flit"
    channel[c].count > 0 & channel[c].credits > 0 &
    (channel[c].phase = OPEN | channel[c].phase = DRAINING & channel[c].ahead > 0)
  ==>
  begin
    alias ch: channel[c] do
      if ch.behind[0] then
        error "flit behind the barrier passes the resume token";
      end;
      deliver(c, DATA);
      ch.credits := ch.credits - 1;
      for i: slot_t do
        if i + 1 < ch.count then
          ch.behind[i] := ch.behind[i + 1];
        end;
      end;
      ch.count := ch.count - 1;
      undefine ch.behind[ch.count];
      if ch.phase != OPEN then
        ch.ahead := ch.ahead - 1;
      end;
      if ch.phase = OPEN | ch.resumed then
        credits_up[c] := credits_up[c] + 1;
      else
        ch.withheld := ch.withheld + 1;
      end;
    end;
  end;

  rule "channel sends barrier token"
    channel[c].phase = DRAINING & channel[c].ahead = 0 & channel[c].credits > 0
  ==>
  begin
    alias ch: channel[c] do
      if flits_ahead(c) != 0 then
        error "barrier token passes a flit ahead of the barrier";
      end;
      deliver(c, BARRIER_TOKEN);
      ch.credits := ch.credits - 1;
      ch.phase := TOKEN_SENT;
      undefine ch.ahead;
    end;
  end;

  rule "channel sends resume token"
    channel[c].phase = TOKEN_SENT & channel[c].resumed & channel[c].credits > 0
  ==>
  begin
    alias ch: channel[c] do
      deliver(c, RESUME_TOKEN);
      ch.credits := ch.credits - 1;
      ch.phase := OPEN;
      ch.resumed := false;
      for i: slot_t do
        if i < ch.count then
          ch.behind[i] := false;
        end;
      end;
    end;
  end;

  rule "channel returns withheld credit"
    (channel[c].phase = OPEN | channel[c].resumed) & channel[c].withheld > 0
  ==>
  begin
    channel[c].withheld := channel[c].withheld - 1;
    credits_up[c] := credits_up[c] + 1;
  end;

  rule "channel takes credit"
    credits_down[c] > 0
  ==>
  begin
    credits_down[c] := credits_down[c] - 1;
    if channel[c].credits = RX_DEPTH then
      error "credit returned to a channel that is owed none";
    end;
    channel[c].credits := channel[c].credits + 1;
  end;

  -- receivers

  rule "receiver frees entry"
    receiver[c].count > 0 &
    (c = NORTH | receiver[c].kind[0] != DATA | OBLIGATION & closing())
  ==>
  begin
    pop_receiver(c);
  end;

end;

-- the south PE frees a southbound data entry by sending a northbound flit, or
-- under the obligation also without one while an epoch is closing
rule "south PE turns flit around"
  receiver[SOUTH].count > 0 & receiver[SOUTH].kind[0] = DATA &
  sender_credits[NORTH] > 0 & !sender_holds(NORTH)
==>
begin
  pop_receiver(SOUTH);
  write_flit(NORTH);
end;

-- ownership

invariant "sender entries conserved"
  forall c: channel_t do
    sender_credits[c] + channel[c].count + channel[c].withheld + credits_up[c] = D
  end;

invariant "receiver entries conserved"
  forall c: channel_t do
    channel[c].credits + receiver[c].count + credits_down[c] = RX_DEPTH
  end;

-- order

invariant "barrier count matches flits ahead"
  forall c: channel_t do
    channel[c].phase = DRAINING ->
      channel[c].ahead = flits_ahead(c)
  end;

invariant "nothing ahead of the barrier token stays in the buffer"
  forall c: channel_t do
    channel[c].phase = TOKEN_SENT ->
      forall i: slot_t do i < channel[c].count -> channel[c].behind[i] end
  end;

-- drain

invariant "frozen only when drained and empty"
  sequencer = FROZEN ->
    forall c: channel_t do
      drained(c) & receiver[c].count = 0 & credits_down[c] = 0
    end;

-- reachability of the colliding cases

cover "drain finishes"
  sequencer = FROZEN;

cover "BARRIER meets a credit on its way to the sender"
  exists c: channel_t do command[c] = BARRIER & credits_up[c] > 0 end;

cover "BARRIER meets a credit on its way to the channel"
  exists c: channel_t do command[c] = BARRIER & credits_down[c] > 0 end;

cover "BARRIER meets credits withheld from the last epoch"
  exists c: channel_t do command[c] = BARRIER & channel[c].withheld > 0 end;

cover "RESUME reaches a channel before its barrier token"
  exists c: channel_t do command[c] = RESUME & channel[c].phase = DRAINING end;

cover "kept credit returned before the tokens"
  exists c: channel_t do
    channel[c].resumed & channel[c].phase = DRAINING & credits_up[c] > 0
  end;

cover "sequencer waits for tokens due"
  sequencer = RESUMING & commands_taken() & tokens_due();

cover "PE holds between the tokens with a credit"
  exists c: channel_t do receiver[c].holding & sender_credits[1 - c] > 0 end;

cover "tokens of two epochs in one receiver"
  exists c: channel_t do
    receiver[c].count = RX_DEPTH & receiver[c].kind[0] = BARRIER_TOKEN &
    receiver[c].kind[RX_DEPTH - 1] = BARRIER_TOKEN
  end;

cover "frozen buffer full"
  sequencer = FROZEN & exists c: channel_t do channel[c].count = D end;
