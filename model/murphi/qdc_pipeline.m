const
  D: 2;
  RX_DEPTH: 2;
  OBLIGATION: true;
  WAIT_TOKENS: true;
  RESUME_CYCLES: 8;
  SOUTH: 0;
  NORTH: 1;

type
  depth_t: 0..D;
  pointer_t: 0..D-1;
  rx_t: 0..RX_DEPTH;
  rx_slot_t: 0..RX_DEPTH-1;
  channel_t: 0..1;
  color_t: 0..2;
  flit_in_t: 0..3;
  phase_t: enum { OPEN, DRAINING, TOKEN_SENT };
  command_t: enum { NO_COMMAND, BARRIER, RESUME };
  kind_t: enum { DATA, BARRIER_TOKEN, RESUME_TOKEN };
  sequencer_t: enum { IDLE, DRAIN, FROZEN, RESUMING };

  entry_t: record
    color: color_t;
    behind: boolean;
  end;

  channel_state_t: record
    input_valid: boolean;
    input_color: color_t;
    entry: array [pointer_t] of entry_t;
    read_pointer: pointer_t;
    count: depth_t;
    output_valid: boolean;
    output_kind: kind_t;
    output_color: color_t;
    credit_out: boolean;
    credits: rx_t;
    withheld: depth_t;
    marker: command_t;
    phase: phase_t;
    resumed: boolean;
    ahead: depth_t;
  end;

var
  sequencer: sequencer_t;
  resume_count: 0..RESUME_CYCLES-1;
  patient: boolean;
  sequencer_command: command_t;
  group_command: command_t;
  tile_command: command_t;
  tile_drained: boolean;
  group_drained: boolean;
  centre_drained: boolean;
  tile_due: boolean;
  group_due: boolean;
  centre_due: boolean;

  channel: array [channel_t] of channel_state_t;

  sender: array [channel_t] of record
    credits: depth_t;
    mark: color_t;
  end;

  receiver: array [channel_t] of record
    count: rx_t;
    kind: array [rx_slot_t] of kind_t;
    holding: boolean;
    mark: color_t;
  end;

function drained(ch: channel_state_t): boolean;
begin
  return ch.phase = TOKEN_SENT & !ch.resumed & ch.credits = RX_DEPTH;
end;

function due(ch: channel_state_t): boolean;
begin
  return ch.phase != OPEN;
end;

function slot(ch: channel_state_t; i: depth_t): pointer_t;
begin
  return (ch.read_pointer + i) % D;
end;

function flits_ahead(ch: channel_state_t): depth_t;
var
  ahead: depth_t;
begin
  ahead := 0;
  for i: depth_t do
    if i < ch.count then
      if !ch.entry[slot(ch, i)].behind then
        ahead := ahead + 1;
      end;
    end;
  end;
  return ahead;
end;

function closing(): boolean;
begin
  return sequencer = DRAIN | sequencer = FROZEN;
end;

-- only lane 0 carries the marked flits that check order, to keep the run short. a PE that
-- holds between the tokens of the other lane sends nothing.
function legal_flit(c: channel_t; flit: flit_in_t): boolean;
begin
  return flit = 0 | sender[c].credits > 0 & !receiver[1 - c].holding &
         (flit = 1 | c = SOUTH & flit - 1 = sender[c].mark + 1);
end;

procedure check_mark(var mark: color_t; color: color_t);
begin
  if color = 1 then
    if mark != 0 then
      error "marked flit 1 repeated or out of order";
    end;
    mark := 1;
  elsif color = 2 then
    if mark != 1 then
      error "marked flit 2 before marked flit 1";
    end;
    mark := 2;
  end;
end;

-- one cycle of one channel, from the registered state in old
procedure clock_channel(c: channel_t; old: channel_state_t; flit_in: flit_in_t; credit_in: boolean; command: command_t);
var
  send_flit: boolean;
  send_barrier: boolean;
  send_resume: boolean;
  available: boolean;
  returning: boolean;
  pulse: boolean;
  write_slot: pointer_t;
  count: depth_t;
  credits: 0..RX_DEPTH+1;
begin
  alias ch: channel[c] do

    -- send decision
    available := old.credits > 0 | credit_in;
    send_flit := old.count > 0 & available &
                 (old.phase = OPEN | old.phase = DRAINING & old.ahead > 0);
    send_barrier := old.phase = DRAINING & available;
    if send_barrier then
      send_barrier := old.ahead = 0;
    end;
    send_resume := old.phase = TOKEN_SENT & old.resumed & available;

    -- output register
    undefine ch.output_kind;
    undefine ch.output_color;
    ch.output_valid := send_flit | send_barrier | send_resume;
    if send_flit then
      if old.entry[old.read_pointer].behind then
        error "flit behind the barrier passes the resume token";
      end;
      ch.output_kind := DATA;
      ch.output_color := old.entry[old.read_pointer].color;
      undefine ch.entry[old.read_pointer];
      ch.read_pointer := (old.read_pointer + 1) % D;
    elsif send_barrier then
      if flits_ahead(old) != 0 then
        error "barrier token passes a flit ahead of the barrier";
      end;
      ch.output_kind := BARRIER_TOKEN;
    elsif send_resume then
      ch.output_kind := RESUME_TOKEN;
    end;

    -- downstream credit counter
    credits := old.credits;
    if credit_in then
      credits := credits + 1;
    end;
    if ch.output_valid then
      credits := credits - 1;
    end;
    if credits > RX_DEPTH then
      error "downstream credit counter overflows";
    end;
    ch.credits := credits;

    -- upstream credit, withheld from the barrier until resume, at most one pulse a cycle
    returning := (old.phase = OPEN | old.resumed) & old.marker != BARRIER;
    pulse := returning & (send_flit | old.withheld > 0);
    ch.credit_out := pulse;
    if send_flit & !pulse then
      ch.withheld := old.withheld + 1;
    elsif pulse & !send_flit then
      ch.withheld := old.withheld - 1;
    end;

    -- buffer write
    count := old.count;
    if send_flit then
      count := count - 1;
    end;
    if old.input_valid then
      if old.count = D then
        error "input register writes a full buffer";
      end;
      write_slot := slot(old, old.count);
      ch.entry[write_slot].color := old.input_color;
      ch.entry[write_slot].behind := old.phase != OPEN | old.marker = BARRIER;
      count := count + 1;
    end;
    ch.count := count;

    -- input register
    ch.input_valid := flit_in != 0;
    undefine ch.input_color;
    if flit_in != 0 then
      ch.input_color := flit_in - 1;
    end;

    -- marker and epoch state
    ch.marker := command;
    if old.marker = BARRIER then
      if old.phase != OPEN then
        error "BARRIER overwrites a token not yet sent";
      end;
      ch.phase := DRAINING;
      ch.ahead := send_flit ? old.count - 1 : old.count;
    else
      if send_flit & old.phase = DRAINING then
        ch.ahead := old.ahead - 1;
      end;
      if send_barrier then
        ch.phase := TOKEN_SENT;
        undefine ch.ahead;
      end;
      if send_resume then
        ch.phase := OPEN;
        ch.resumed := false;
        for i: depth_t do
          if i < ch.count then
            ch.entry[slot(ch, i)].behind := false;
          end;
        end;
      end;
      if old.marker = RESUME then
        if old.phase = OPEN | old.resumed then
          error "RESUME without BARRIER";
        end;
        ch.resumed := true;
      end;
    end;
  end;
end;

-- what came before an arrival is the receiver's last entry or, with the receiver empty, the PE's hold
procedure clock_receiver(c: channel_t; old: channel_state_t; free: boolean);
var
  after_barrier: boolean;
begin
  alias rx: receiver[c] do
    if old.output_valid & rx.count = RX_DEPTH then
      error "flit arrives at a full receiver";
    end;
    if free then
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
    if old.output_valid then
      if rx.count > 0 then
        after_barrier := rx.kind[rx.count - 1] = BARRIER_TOKEN;
      else
        after_barrier := rx.holding;
      end;
      if after_barrier & old.output_kind != RESUME_TOKEN then
        error "flit or barrier token between the barrier and resume tokens";
      end;
      if !after_barrier & old.output_kind = RESUME_TOKEN then
        error "resume token without a barrier token before it";
      end;
      if old.output_kind = DATA then
        check_mark(rx.mark, old.output_color);
      end;
      rx.kind[rx.count] := old.output_kind;
      rx.count := rx.count + 1;
    end;
  end;
end;

procedure clock_sender(c: channel_t; old: channel_state_t; flit: flit_in_t);
begin
  alias tx: sender[c] do
    if flit != 0 then
      tx.credits := tx.credits - 1;
      if flit - 1 != 0 then
        tx.mark := flit - 1;
      end;
    end;
    if old.credit_out then
      if tx.credits = D then
        error "credit returned to a sender that owes none";
      end;
      tx.credits := tx.credits + 1;
    end;
  end;
end;

startstate "reset"
begin
  sequencer := IDLE;
  undefine resume_count;
  undefine patient;
  sequencer_command := NO_COMMAND;
  group_command := NO_COMMAND;
  tile_command := NO_COMMAND;
  tile_drained := false;
  group_drained := false;
  centre_drained := false;
  tile_due := false;
  group_due := false;
  centre_due := false;
  for c: channel_t do
    undefine channel[c];
    channel[c].input_valid := false;
    channel[c].read_pointer := 0;
    channel[c].count := 0;
    channel[c].output_valid := false;
    channel[c].credit_out := false;
    channel[c].credits := RX_DEPTH;
    channel[c].withheld := 0;
    channel[c].marker := NO_COMMAND;
    channel[c].phase := OPEN;
    channel[c].resumed := false;
    sender[c].credits := D;
    sender[c].mark := 0;
    receiver[c].count := 0;
    undefine receiver[c].kind;
    receiver[c].holding := false;
    receiver[c].mark := 0;
  end;
end;

-- one core_clk cycle
-- host 1 is an EPOCH that waits for its drain, or RESUME; host 2 is an EPOCH that may be abandoned
ruleset south_flit: flit_in_t; north_flit: flit_in_t; south_free: boolean; north_free: boolean; host: 0..2 do
  rule "cycle"
    legal_flit(SOUTH, south_flit) & legal_flit(NORTH, north_flit) &
    (!south_free | receiver[SOUTH].count > 0 &
      (receiver[SOUTH].kind[0] != DATA | north_flit != 0 | OBLIGATION & closing())) &
    (!north_free | receiver[NORTH].count > 0) &
    (host = 0 |
     host = 2 & sequencer = IDLE |
     host = 1 & (sequencer = IDLE | sequencer = FROZEN | sequencer = DRAIN & !patient & !centre_drained))
  ==>
  var
    old: array [channel_t] of channel_state_t;
    all_drained: boolean;
    region_drained: boolean;
    due_seen: boolean;
    command: command_t;
  begin
    old := channel;
    command := tile_command;
    -- region drained is the centre register, three stages behind the channels, so it can
    -- still show the last epoch for a few cycles after RESUME
    region_drained := centre_drained;
    due_seen := centre_due;

    -- top command and drained paths
    all_drained := forall c: channel_t do drained(old[c]) end;
    centre_drained := group_drained;
    group_drained := tile_drained;
    tile_drained := all_drained;
    centre_due := group_due;
    group_due := tile_due;
    tile_due := exists c: channel_t do due(old[c]) end;
    tile_command := group_command;
    group_command := sequencer_command;

    -- sequencer
    sequencer_command := NO_COMMAND;
    switch sequencer
    case IDLE:
      if host != 0 then
        sequencer_command := BARRIER;
        patient := host = 1;
        sequencer := DRAIN;
      end;
    case DRAIN:
      if region_drained then
        sequencer := FROZEN;
      elsif host = 1 then
        sequencer_command := RESUME;
        undefine patient;
        resume_count := 0;
        sequencer := RESUMING;
      end;
    case FROZEN:
      if host = 1 then
        sequencer_command := RESUME;
        undefine patient;
        resume_count := 0;
        sequencer := RESUMING;
      end;
    case RESUMING:
      if resume_count < RESUME_CYCLES - 1 then
        resume_count := resume_count + 1;
      elsif !WAIT_TOKENS | !due_seen then
        undefine resume_count;
        sequencer := IDLE;
      end;
    end;

    -- tile channels and the array around them
    clock_channel(SOUTH, old[SOUTH], south_flit, south_free, command);
    clock_channel(NORTH, old[NORTH], north_flit, north_free, command);
    clock_receiver(SOUTH, old[SOUTH], south_free);
    clock_receiver(NORTH, old[NORTH], north_free);
    clock_sender(SOUTH, old[SOUTH], south_flit);
    clock_sender(NORTH, old[NORTH], north_flit);
  end;
end;

-- ownership

invariant "sender entries conserved"
  forall c: channel_t do
    sender[c].credits + (channel[c].input_valid ? 1 : 0) + channel[c].count +
      channel[c].withheld + (channel[c].credit_out ? 1 : 0) = D
  end;

invariant "receiver entries conserved"
  forall c: channel_t do
    channel[c].credits + (channel[c].output_valid ? 1 : 0) + receiver[c].count = RX_DEPTH
  end;

-- order

invariant "barrier count matches flits ahead"
  forall c: channel_t do
    channel[c].phase = DRAINING -> channel[c].ahead = flits_ahead(channel[c])
  end;

invariant "nothing ahead of the barrier token stays in the buffer"
  forall c: channel_t do
    channel[c].phase = TOKEN_SENT -> flits_ahead(channel[c]) = 0
  end;

-- drain

invariant "frozen only when drained and empty"
  sequencer = FROZEN ->
    forall c: channel_t do
      drained(channel[c]) & !channel[c].output_valid & receiver[c].count = 0
    end;

-- reachability of the colliding cases

cover "drain finishes"
  sequencer = FROZEN;

cover "BARRIER meets a flit in the input register"
  exists c: channel_t do channel[c].marker = BARRIER & channel[c].input_valid end;

cover "BARRIER meets a credit pulse to the sender"
  exists c: channel_t do channel[c].marker = BARRIER & channel[c].credit_out end;

cover "BARRIER meets a flit leaving"
  exists c: channel_t do channel[c].marker = BARRIER & channel[c].count > 0 & channel[c].credits > 0 end;

cover "RESUME reaches a channel before its barrier token"
  exists c: channel_t do channel[c].marker = RESUME & channel[c].phase = DRAINING & channel[c].ahead = 0 end;

cover "kept credit returned before the tokens"
  exists c: channel_t do channel[c].credit_out & channel[c].phase = DRAINING end;

cover "sequencer waits for tokens due"
  sequencer = RESUMING & resume_count = RESUME_CYCLES - 1 & centre_due;

cover "PE holds between the tokens with a credit"
  exists c: channel_t do receiver[c].holding & sender[1 - c].credits > 0 end;

cover "frozen buffer full"
  sequencer = FROZEN & exists c: channel_t do channel[c].count = D end;
