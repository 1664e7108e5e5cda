-- AHB-to-core bridge handshake, one rule per hclk or clk edge, with two-flop synchronizers that catch a
-- change at the first or second edge. Leaves out the address, data and write bits (a transfer tag stands for
-- them), address-phase ERROR cases, MBIST, write assembly and the PE side of the configuration bus.

const
  TAGS: 3;
  -- synchronized reset lengths in hclk and clk cycles, one cycle less fails
  AHB_RESET_CYCLES: 4;
  CORE_RESET_CYCLES: 6;

  -- clk edges between two hclk edges, 2 at nominal frequencies
  MOST_CLK_PER_HCLK: 3;
  FEWEST_CLK_PER_HCLK: 1;

type
  tag_t: 0..TAGS-1;
  phase_t: enum { IDLE, REQUEST, RELEASE, FLUSH, FLUSH_RELEASE };
  core_t: enum { CORE_IDLE, CORE_BUSY, CORE_ANSWER };

  sync_t: record
    first: boolean;
    second: boolean;
    late: boolean;
  end;

var
  -- AHB side, hclk
  ahb_reset: boolean;
  ahb_hold: 0..AHB_RESET_CYCLES-1;
  phase: phase_t;
  held: tag_t;
  ack_sync: sync_t;
  flush_ack_sync: sync_t;
  core_up_sync: sync_t;

  -- core side, clk
  core_reset: boolean;
  core_hold: 0..CORE_RESET_CYCLES-1;
  core: core_t;
  captured: tag_t;
  needs_flush: boolean;
  flush_ack: boolean;
  core_up: boolean;
  answer_error: boolean;
  answer_tag: tag_t;
  request_sync: sync_t;
  flush_sync: sync_t;

  -- clocks
  clk_edges: 0..MOST_CLK_PER_HCLK;

  -- bookkeeping, not in hardware
  next_tag: tag_t;
  current: tag_t;
  open: boolean;
  performed: boolean;
  reset_before_answer: boolean;
  reset_during: boolean;
  started: boolean;
  quiet: boolean;

function request(): boolean;
begin
  return !ahb_reset & phase = REQUEST;
end;

function flush_request(): boolean;
begin
  return ahb_reset | phase = FLUSH;
end;

function ack(): boolean;
begin
  return core = CORE_ANSWER;
end;

function following(t: tag_t): tag_t;
begin
  if t = TAGS - 1 then
    return 0;
  end;
  return t + 1;
end;

-- a source that changed just before the edge is caught now or one edge later
procedure sample(var s: sync_t; source: boolean; lag: boolean);
begin
  s.second := s.first;
  if s.first != source & lag & !s.late then
    s.late := true;
  else
    s.first := source;
    s.late := false;
  end;
end;

procedure give_answer(refusal: boolean);
begin
  if reset_before_answer then
    assert refusal "OKAY for an access whose core side was reset before answering";
  end;
  if refusal & performed then
    assert reset_during "ERROR for an access that took effect";
  end;
  open := false;
  performed := false;
  reset_before_answer := false;
  reset_during := false;
  started := false;
end;

procedure set_answer(refusal: boolean; tag: tag_t);
begin
  assert !(phase = REQUEST & (ack_sync.first | ack_sync.second)) "answer registers change while the AHB side may sample them";
  answer_error := refusal;
  answer_tag := tag;
  if open & tag = current & !refusal then
    performed := true;
  end;
end;

startstate "power-up"
begin
  ahb_reset := true;
  ahb_hold := 0;
  phase := FLUSH;
  held := 0;
  ack_sync.first := false;
  ack_sync.second := false;
  ack_sync.late := false;
  flush_ack_sync := ack_sync;
  core_up_sync := ack_sync;

  core_reset := true;
  core_hold := 0;
  core := CORE_IDLE;
  undefine captured;
  needs_flush := true;
  flush_ack := false;
  core_up := false;
  answer_error := true;
  answer_tag := 0;
  request_sync := ack_sync;
  flush_sync.first := true;
  flush_sync.second := true;
  flush_sync.late := false;

  clk_edges := 0;

  next_tag := 1;
  current := 0;
  open := false;
  performed := false;
  reset_before_answer := false;
  reset_during := false;
  started := false;
  quiet := false;
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- hclk edge

ruleset reset_now: boolean; transfer: boolean; lag_ack: boolean; lag_flush: boolean; lag_up: boolean do
  rule "hclk"
    clk_edges >= FEWEST_CLK_PER_HCLK &
    (ahb_hold > 0 -> reset_now) &
    (quiet -> !reset_now | ahb_hold > 0)
  ==>
  var
    ack_seen: boolean;
    flush_ack_seen: boolean;
    up_seen: boolean;
    was_reset: boolean;
  begin
    ack_seen := ack_sync.second;
    flush_ack_seen := flush_ack_sync.second;
    up_seen := core_up_sync.second;
    was_reset := ahb_reset;

    if reset_now then
      if !was_reset then
        ahb_hold := AHB_RESET_CYCLES - 1;
      elsif ahb_hold > 0 then
        ahb_hold := ahb_hold - 1;
      end;
      phase := FLUSH;
      open := false;
      performed := false;
      reset_before_answer := false;
      reset_during := false;
      started := false;
    else
      switch phase
      case IDLE:
        if !up_seen then
          phase := FLUSH;
        elsif up_seen & transfer then
          assert !ack_seen "answer pending while the AHB side is idle";
          assert !((request_sync.first | request_sync.second) & core = CORE_IDLE & !needs_flush)
            "held bus changes while the core side may sample it";
          held := next_tag;
          current := next_tag;
          next_tag := following(next_tag);
          open := true;
          performed := false;
          reset_before_answer := core_reset;
          reset_during := core_reset;
          started := false;
          phase := REQUEST;
        end;
      case REQUEST:
        if !up_seen then
          give_answer(true);
          phase := FLUSH;
        elsif ack_seen then
          assert answer_tag = current "answer taken for the wrong transfer";
          give_answer(answer_error);
          phase := RELEASE;
        end;
      case RELEASE:
        if !up_seen then
          phase := FLUSH;
        elsif !ack_seen then
          phase := IDLE;
        end;
      case FLUSH:
        if flush_ack_seen then
          phase := FLUSH_RELEASE;
        end;
      case FLUSH_RELEASE:
        if !up_seen then
          phase := FLUSH;
        elsif !flush_ack_seen then
          phase := IDLE;
        end;
      end;
    end;
    ahb_reset := reset_now;

    sample(ack_sync, ack(), lag_ack);
    sample(flush_ack_sync, flush_ack, lag_flush);
    sample(core_up_sync, core_up, lag_up);
    if ack_sync.second & !ack_seen & !ahb_reset then
      assert phase != IDLE & phase != RELEASE "answer that no transfer waits for";
    end;

    clk_edges := 0;
  end;
end;

-- clk edge

ruleset reset_now: boolean; done: boolean; refused: boolean; lag_request: boolean; lag_flush: boolean do
  rule "clk"
    clk_edges < MOST_CLK_PER_HCLK &
    (core_hold > 0 -> reset_now) &
    (quiet -> !reset_now | core_hold > 0)
  ==>
  var
    request_seen: boolean;
    flush_seen: boolean;
    was_reset: boolean;
  begin
    request_seen := request_sync.second;
    flush_seen := flush_sync.second;
    was_reset := core_reset;

    if reset_now then
      if !was_reset then
        core_hold := CORE_RESET_CYCLES - 1;
      elsif core_hold > 0 then
        core_hold := core_hold - 1;
      end;
      core := CORE_IDLE;
      undefine captured;
      needs_flush := true;
      flush_ack := false;
      if open then
        reset_during := true;
        if !performed then
          reset_before_answer := true;
        end;
      end;
    else
      switch core
      case CORE_IDLE:
        if request_seen & !needs_flush then
          if open & held = current then
            assert !started "access started twice";
            started := true;
            reset_before_answer := false;
          end;
          captured := held;
          core := CORE_BUSY;
        end;
      case CORE_BUSY:
        if done then
          set_answer(refused, captured);
          undefine captured;
          core := CORE_ANSWER;
        end;
      case CORE_ANSWER:
        if !request_seen then
          core := CORE_IDLE;
        end;
      end;

      if flush_seen & !flush_ack & core = CORE_IDLE & !request_seen then
        flush_ack := true;
        needs_flush := false;
      elsif !flush_seen then
        flush_ack := false;
      end;
    end;
    core_reset := reset_now;
    core_up := !reset_now;

    sample(request_sync, request(), lag_request);
    sample(flush_sync, flush_request(), lag_flush);

    clk_edges := clk_edges + 1;
  end;
end;

liveness "the bridge comes back to idle once resets stop"
  quiet & phase = IDLE & core = CORE_IDLE & !ahb_reset & !core_reset;
