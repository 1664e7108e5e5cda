-- Cross-strip credit link with its _up and _sender_up bits, one rule per clk cycle. Leaves out the
-- data bits, the sender's output queue (a token is offered or not in each cycle) and the reset synchronizers.

const
  DEPTH: 2;
  SEQS: 4;

  -- shortest core reset at the PEs and link stages, in clk cycles, one cycle less fails
  SHORTEST_RESET: 4;

type
  count_t: 0..DEPTH;
  seq_t: 0..SEQS-1;
  hold_t: 0..SHORTEST_RESET-1;

  token_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- sending strip
  credits: count_t;
  port_flop: token_t;
  link_stage: token_t;
  credit_entry: boolean;
  up_entry: boolean;
  sender_up_exit: boolean;
  sender_hold: hold_t;

  -- receiving strip
  occupancy: count_t;
  owed: count_t;
  credit_flop: boolean;
  up_exit: boolean;
  sender_up_entry: boolean;
  receiver_hold: hold_t;

  -- token numbering, not in hardware
  next_sent: seq_t;
  next_arriving: seq_t;

procedure clear_token(var token: token_t);
begin
  token.valid := false;
  undefine token.seq;
end;

function next_seq(s: seq_t): seq_t;
begin
  if s = SEQS - 1 then
    return 0;
  end;
  return s + 1;
end;

function next_hold(in_reset: boolean; was_up: boolean; hold: hold_t): hold_t;
begin
  if in_reset & was_up then
    return SHORTEST_RESET - 1;
  end;
  if hold > 0 then
    return hold - 1;
  end;
  return 0;
end;

startstate "power-up"
begin
  credits := 0;
  clear_token(port_flop);
  clear_token(link_stage);
  credit_entry := false;
  up_entry := false;
  sender_up_exit := false;
  sender_hold := 0;

  occupancy := 0;
  owed := DEPTH;
  credit_flop := false;
  up_exit := false;
  sender_up_entry := false;
  receiver_hold := 0;

  next_sent := 0;
  next_arriving := 0;
end;

ruleset sender_reset: boolean; receiver_reset: boolean; offered: boolean; dequeue: boolean do
  rule "clk"
    (sender_hold > 0 -> sender_reset) &
    (receiver_hold > 0 -> receiver_reset) &
    (dequeue -> (!receiver_reset & occupancy > 0))
  ==>
  var
    send: boolean;
    arrive: boolean;
    new_occupancy: 0..DEPTH+1;
    new_credits: 0..DEPTH+1;
    total: 0..DEPTH+1;
    new_port_flop: token_t;
    new_link_stage: token_t;
    new_credit_entry: boolean;
    new_up_entry: boolean;
    new_credit_flop: boolean;
    new_owed: count_t;
    new_sender_up_entry: boolean;
  begin
    -- sender
    send := !sender_reset & offered & credits > 0 & up_entry;

    if sender_reset | !up_entry then
      new_credits := 0;
    else
      new_credits := credits;
      if credit_entry then
        new_credits := new_credits + 1;
      end;
      if send then
        new_credits := new_credits - 1;
      end;
    end;
    assert new_credits <= DEPTH "credit counter overflow (duplicated credit)";

    clear_token(new_port_flop);
    if send then
      new_port_flop.valid := true;
      new_port_flop.seq := next_sent;
      next_sent := next_seq(next_sent);
    end;

    if sender_reset then
      clear_token(new_port_flop);
      clear_token(new_link_stage);
      new_credit_entry := false;
      new_up_entry := false;
    else
      new_link_stage := port_flop;
      new_credit_entry := credit_flop;
      new_up_entry := up_exit;
    end;

    -- receiver
    arrive := link_stage.valid;
    new_occupancy := occupancy;
    if dequeue then
      new_occupancy := new_occupancy - 1;
    end;

    if arrive then
      if receiver_reset then
        next_arriving := next_seq(link_stage.seq);
      else
        assert sender_up_entry "token arrives while the sender is down";
        assert occupancy + owed < DEPTH "token arrives without a credit";
        assert link_stage.seq = next_arriving "token duplicated or out of order";
        next_arriving := next_seq(link_stage.seq);
        new_occupancy := new_occupancy + 1;
      end;
    end;
    assert new_occupancy <= DEPTH "input queue overflow";

    new_sender_up_entry := sender_up_exit & !receiver_reset;

    if receiver_reset then
      new_occupancy := 0;
      new_owed := DEPTH;
      new_credit_flop := false;
    elsif sender_up_entry then
      total := owed;
      if dequeue then
        total := total + 1;
      end;
      new_credit_flop := total > 0;
      if total > 0 then
        new_owed := total - 1;
      else
        new_owed := 0;
      end;
    else
      new_credit_flop := false;
      new_owed := DEPTH - new_occupancy;
    end;

    -- all flops of both strips
    sender_hold := next_hold(sender_reset, sender_up_exit, sender_hold);
    receiver_hold := next_hold(receiver_reset, up_exit, receiver_hold);

    credits := new_credits;
    port_flop := new_port_flop;
    link_stage := new_link_stage;
    credit_entry := new_credit_entry;
    up_entry := new_up_entry;
    sender_up_exit := !sender_reset;

    occupancy := new_occupancy;
    owed := new_owed;
    credit_flop := new_credit_flop;
    sender_up_entry := new_sender_up_entry;
    up_exit := !receiver_reset;

    -- a sender reset drops every token in flight, so its next token follows the last one delivered
    if sender_reset then
      next_sent := next_arriving;
    end;
  end;
end;

-- credit conservation once all four up bits are high
invariant "credit lost or duplicated while both ends are up"
  (sender_up_exit & sender_up_entry & up_exit & up_entry) ->
  (credits + (credit_entry ? 1 : 0) + (credit_flop ? 1 : 0) +
   (port_flop.valid ? 1 : 0) + (link_stage.valid ? 1 : 0) + occupancy + owed = DEPTH);
