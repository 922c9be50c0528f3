-- AHB-Lite crossing between ahb_hclk and core_clk, with resets of either side
--
-- Left out to stay small: the AHB-Lite bus beyond one transfer at a time,
-- the locally answered FABRIC_STATUS and decode errors, the SRAM clear sweep
-- (it behaves as a longer core reset, because core_down stays high through
-- it) and the core_rst_n synchronizer (core_rst is modelled directly). A
-- transfer is a read or a write under one of TAGS tags in turn, a core access
-- takes 1 to ACCESS_TICKS core edges, and at most RESETS resets fall between
-- two moments when both halves are idle.
--
-- A first flop samples a signal that changed since its own previous edge as
-- either value, and a held word sampled in that state is BAD_WORD.

const
  -- Two-phase toggles need the request toggle cleared when the core goes
  -- down (else a deadlock), the synchronized ahb_hresetn (else an access at
  -- a reset address) and four edges on writes too (else OKAY for a write
  -- that a core reset turned into an acknowledge toggle).
  PHASES: 4;                   -- 4 levels, or 2 toggles

  -- Shortest resets that pass. A fabric reset of one ahb_hclk edge within
  -- one core_clk edge, and a core reset of 11 core_clk edges or of 3 ahb_hclk
  -- edges, both fail on an acknowledge that arrives after the fabric gave up.
  -- A core reset of 4 ahb_hclk edges passes whatever its core_clk count.
  FABRIC_RESET_TICKS: 1;       -- ahb_hclk edges with ahb_hresetn low
  FABRIC_RESET_CORE_TICKS: 2;  -- core_clk edges in that time
  CORE_RESET_TICKS: 12;        -- core_clk edges with core_rst high
  CORE_RESET_FABRIC_TICKS: 0;  -- ahb_hclk edges in that time

  -- Each side takes a request or acknowledge only after seeing it on four
  -- edges in a row, because a reset on the other side clears the held word
  -- up to three edges before the withdrawal shows. Three fail.
  CORE_CONFIRM: 4;             -- core edges that must see the request
  FABRIC_CONFIRM: 4;           -- fabric edges that must see a read's acknowledge

  -- Without the synchronized ahb_hresetn the core half still passes, but
  -- a fabric reset then needs two ahb_hclk edges.
  CORE_SEES_FABRIC_RESET: true;
  ACCESS_TICKS: 4;             -- longest core access (table port)
  RATIO_MIN: 2;                -- core edges between two fabric edges
  RATIO_MAX: 4;
  TAGS: 3;
  RESETS: 2;
  -- A withdrawn request can still show at the synchronizer output on the
  -- three core edges after the withdrawal, so the core may start the access
  -- in that window without breaking the protocol.
  WITHDRAW_WINDOW: 3;
  NULL_WORD: TAGS;             -- reset value of a held word
  BAD_WORD: TAGS + 1;          -- a word sampled while it changed

type
  tag_t: 0..TAGS - 1;
  word_t: 0..TAGS + 1;
  fabric_t: enum { F_IDLE, F_PEND, F_WAIT, F_CHECK, F_RESP };
  core_t: enum { C_WAIT_LOW, C_IDLE, C_CHECK, C_BUSY, C_ACK };
  life_t: enum { FREE, HELD, LIVE, GONE };

var
  -- clocks
  ratio: 0..RATIO_MAX;

  -- fabric side
  hresetn: boolean;
  fabric_reset_ticks: 0..FABRIC_RESET_TICKS;
  fabric_reset_core_ticks: 0..FABRIC_RESET_CORE_TICKS;
  fabric_state: fabric_t;
  fabric_count: 0..FABRIC_CONFIRM;
  fabric_tag: tag_t;
  fabric_write: boolean;
  fabric_data: word_t;
  req: boolean;
  held: word_t;
  held_write: boolean;
  ack_meta: boolean;
  ack_sync: boolean;
  down_meta: boolean;
  down_sync: boolean;

  -- core side
  core_rst: boolean;
  core_reset_ticks: 0..CORE_RESET_TICKS;
  core_reset_fabric_ticks: 0..CORE_RESET_FABRIC_TICKS;
  core_state: core_t;
  core_count: 0..CORE_CONFIRM;
  core_tag: word_t;
  core_write: boolean;
  core_busy: 0..ACCESS_TICKS;
  core_abort: boolean;
  ack: boolean;
  rdata: word_t;
  core_down: boolean;
  req_meta: boolean;
  req_sync: boolean;
  fabric_reset_meta: boolean;
  fabric_reset_sync: boolean;

  -- changed since the receiving clock last ticked
  req_new: boolean;
  held_new: boolean;
  hresetn_new: boolean;
  ack_new: boolean;
  rdata_new: boolean;
  down_new: boolean;

  -- bookkeeping
  next_tag: tag_t;
  life: array [tag_t] of life_t;
  performed: array [tag_t] of 0..1;
  gone_age: array [tag_t] of 0..WITHDRAW_WINDOW + 1;
  budget: 0..RESETS;
  answer_may_drop: boolean;    -- a core reset since the request rose
  request_may_drop: boolean;   -- the fabric gave up on what the core serves

-- signal helpers

procedure set_req(value: boolean);
begin
  if req != value then
    req := value;
    req_new := true;
  end;
end;

procedure set_held(value: word_t; write: boolean);
begin
  if held != value | held_write != write then
    held := value;
    held_write := write;
    held_new := true;
  end;
end;

procedure set_ack(value: boolean);
begin
  if ack != value then
    ack := value;
    ack_new := true;
  end;
end;

procedure set_rdata(value: word_t);
begin
  if rdata != value then
    rdata := value;
    rdata_new := true;
  end;
end;

procedure set_down(value: boolean);
begin
  if core_down != value then
    core_down := value;
    down_new := true;
  end;
end;

-- fabric side

procedure give_up(tag: tag_t);
begin
  life[tag] := GONE;
  gone_age[tag] := 0;
end;

procedure fabric_respond();
begin
  give_up(fabric_tag);
  undefine fabric_data;
  fabric_count := 0;
  fabric_state := F_RESP;
end;

procedure fabric_error();
begin
  cover "waiting transfer aborted with ERROR" true;
  request_may_drop := true;
  set_req(false);
  fabric_respond();
end;

procedure fabric_okay();
begin
  assert life[fabric_tag] = LIVE "OKAY for a transfer that is not live";
  assert performed[fabric_tag] = 1 "OKAY for an access that was not performed";
  assert fabric_write | fabric_data = fabric_tag "read answered with another access's data";
  cover "read answered OKAY" !fabric_write;
  cover "write answered OKAY" fabric_write;
  if PHASES = 4 then
    set_req(false);
  end;
  fabric_respond();
end;

procedure fabric_tick(ack_pick: boolean; down_pick: boolean; issue: 0..2);
var
  ack_now: boolean;
  down_now: boolean;
  sample: word_t;
  answered: boolean;
  drained: boolean;
  req_was: boolean;
begin
  ack_now := ack_sync;
  down_now := down_sync;
  req_was := req;
  sample := rdata_new ? BAD_WORD : rdata;

  -- synchronizers
  ack_sync := ack_meta;
  ack_meta := ack_new ? ack_pick : ack;
  down_sync := down_meta;
  down_meta := down_new ? down_pick : core_down;
  ack_new := false;
  rdata_new := false;
  down_new := false;

  -- acknowledge changes a state does not expect
  if PHASES = 4 then
    assert !(ack_sync & !ack_now & !req_was) "acknowledge rises with no request";
    assert !(!ack_sync & ack_now & req_was & fabric_state = F_CHECK & !answer_may_drop)
      "acknowledge withdrawn without a core reset";
  else
    assert !(ack_sync != ack_now & req_was = ack_now & !answer_may_drop)
      "acknowledge toggles with nothing outstanding";
  end;

  if PHASES = 4 then
    answered := ack_now;
    drained := !ack_now;
  else
    answered := ack_now = req;
    drained := ack_now = req;
  end;

  switch fabric_state
  case F_IDLE, F_RESP:
    -- a core reset clears the acknowledge toggle, so the request toggle
    -- goes back to 0 with it
    if PHASES = 2 & down_now then
      set_req(false);
    end;
    if issue != 0 then
      fabric_tag := next_tag;
      next_tag := (next_tag + 1) % TAGS;
      fabric_write := issue = 2;
      life[fabric_tag] := HELD;
      performed[fabric_tag] := 0;
      set_held(fabric_tag, fabric_write);
      fabric_state := F_PEND;
    else
      undefine fabric_tag;
      undefine fabric_write;
      fabric_state := F_IDLE;
    end;

  case F_PEND:
    if PHASES = 2 & down_now then
      set_req(false);
      fabric_respond();
    elsif drained then
      if down_now then
        cover "ERROR while the core is down" true;
        fabric_respond();
      else
        -- write data is taken in the data phase, so the held word is
        -- written again here
        held_new := true;
        set_req(PHASES = 4 ? true : !req);
        life[fabric_tag] := LIVE;
        answer_may_drop := false;
        fabric_state := F_WAIT;
      end;
    end;

  case F_WAIT:
    if down_now then
      fabric_error();
    elsif answered then
      fabric_data := sample;
      fabric_count := 1;
      if FABRIC_CONFIRM = 1 | fabric_write then
        fabric_okay();
      else
        fabric_state := F_CHECK;
      end;
    end;

  case F_CHECK:
    if down_now | !answered then
      fabric_error();
    else
      fabric_count := fabric_count + 1;
      if fabric_count = FABRIC_CONFIRM then
        fabric_okay();
      end;
    end;
  end;
end;

procedure fabric_reset_tick();
begin
  if fabric_state != F_IDLE & fabric_state != F_RESP then
    if life[fabric_tag] = LIVE then
      request_may_drop := true;
    end;
    give_up(fabric_tag);
  end;
  set_req(false);
  set_held(NULL_WORD, false);
  ack_meta := true;
  ack_sync := true;
  down_meta := true;
  down_sync := true;
  ack_new := false;
  rdata_new := false;
  down_new := false;
  undefine fabric_tag;
  undefine fabric_write;
  undefine fabric_data;
  fabric_count := 0;
  fabric_state := F_IDLE;
  if fabric_reset_ticks < FABRIC_RESET_TICKS then
    fabric_reset_ticks := fabric_reset_ticks + 1;
  end;
end;

-- core side

procedure core_age();
begin
  for t: tag_t do
    if life[t] = GONE & gone_age[t] <= WITHDRAW_WINDOW then
      gone_age[t] := gone_age[t] + 1;
    end;
  end;
end;

procedure core_commit();
begin
  assert core_tag < TAGS "access with a reset or corrupt address";
  assert life[core_tag] = LIVE | (life[core_tag] = GONE & gone_age[core_tag] <= WITHDRAW_WINDOW)
    "access performed after the fabric gave up on it";
  assert performed[core_tag] = 0 "access performed twice";
  performed[core_tag] := 1;
  cover "access started as its request was withdrawn" life[core_tag] = GONE;
  core_busy := 0;
  core_abort := false;
  core_count := 0;
  core_state := C_BUSY;
end;

procedure core_forget();
begin
  undefine core_tag;
  undefine core_write;
  core_count := 0;
  core_busy := 0;
  core_abort := false;
end;

procedure core_tick(req_pick: boolean; fabric_reset_pick: boolean; finish: boolean);
var
  req_now: boolean;
  fabric_reset_now: boolean;
  sample: word_t;
  request: boolean;
begin
  req_now := req_sync;
  fabric_reset_now := fabric_reset_sync;
  sample := held_new ? BAD_WORD : held;

  -- synchronizers
  req_sync := req_meta;
  req_meta := req_new ? req_pick : req;
  fabric_reset_sync := fabric_reset_meta;
  fabric_reset_meta := hresetn_new ? fabric_reset_pick : !hresetn;
  req_new := false;
  held_new := false;
  hresetn_new := false;

  set_down(false);

  if PHASES = 4 then
    request := req_now;
  else
    request := req_now != ack;
  end;

  if CORE_SEES_FABRIC_RESET & fabric_reset_now & core_state != C_BUSY then
    set_ack(false);
    core_forget();
    core_state := C_WAIT_LOW;
  else
    switch core_state
    case C_WAIT_LOW:
      if !req_now then
        set_ack(false);
        core_state := C_IDLE;
      end;

    case C_IDLE:
      if request then
        request_may_drop := sample >= TAGS;
        if sample < TAGS then
          request_may_drop := life[sample] != LIVE;
        end;
        core_tag := sample;
        core_write := held_write;
        core_count := 1;
        if CORE_CONFIRM = 1 then
          core_commit();
        else
          core_state := C_CHECK;
        end;
      end;

    case C_CHECK:
      if !request then
        assert request_may_drop "request withdrawn by an answer from elsewhere";
        core_forget();
        core_state := C_IDLE;
      else
        core_count := core_count + 1;
        if core_count = CORE_CONFIRM then
          core_commit();
        end;
      end;

    case C_BUSY:
      if !request then
        assert request_may_drop "request withdrawn by an answer from elsewhere";
        core_abort := true;
      end;
      if CORE_SEES_FABRIC_RESET & fabric_reset_now then
        core_abort := true;
      end;
      core_busy := core_busy + 1;
      if finish | core_busy = ACCESS_TICKS then
        if core_abort then
          cover "access completed after the fabric gave up" true;
          if PHASES = 2 then
            set_ack(false);
          end;
          core_forget();
          core_state := C_IDLE;
        else
          if !core_write then
            set_rdata(core_tag);
          end;
          set_ack(PHASES = 4 ? true : !ack);
          core_forget();
          core_state := PHASES = 4 ? C_ACK : C_IDLE;
        end;
      end;

    case C_ACK:
      if !req_now then
        set_ack(false);
        core_state := C_IDLE;
      end;
    end;
  end;
end;

procedure core_reset_tick();
begin
  set_ack(false);
  set_rdata(NULL_WORD);
  set_down(true);
  req_meta := true;
  req_sync := true;
  fabric_reset_meta := true;
  fabric_reset_sync := true;
  req_new := false;
  held_new := false;
  hresetn_new := false;
  core_forget();
  core_state := C_WAIT_LOW;
  if core_reset_ticks < CORE_RESET_TICKS then
    core_reset_ticks := core_reset_ticks + 1;
  end;
end;

function quiet(): boolean;
begin
  return fabric_state = F_IDLE & core_state = C_IDLE & hresetn & !core_rst
    & (PHASES = 4 ? !req & !ack : req = ack);
end;

-- clock edges

ruleset ack_pick: boolean; down_pick: boolean; issue: 0..2 do
  rule "fabric edge"
    ratio >= RATIO_MIN
    & (ack_new | ack_pick = ack)
    & (down_new | down_pick = core_down)
    & (issue = 0 | (hresetn & (fabric_state = F_IDLE | fabric_state = F_RESP)))
  ==>
  begin
    ratio := 0;
    if core_rst & core_reset_fabric_ticks < CORE_RESET_FABRIC_TICKS then
      core_reset_fabric_ticks := core_reset_fabric_ticks + 1;
    end;
    if hresetn then
      fabric_tick(ack_pick, down_pick, issue);
    else
      fabric_reset_tick();
    end;
  end;
end;

ruleset req_pick: boolean; fabric_reset_pick: boolean; finish: boolean do
  rule "core edge"
    ratio < RATIO_MAX
    & (req_new | req_pick = req)
    & (hresetn_new | fabric_reset_pick = !hresetn)
    & (finish | core_state = C_BUSY)
  ==>
  begin
    ratio := ratio + 1;
    core_age();
    if !hresetn & fabric_reset_core_ticks < FABRIC_RESET_CORE_TICKS then
      fabric_reset_core_ticks := fabric_reset_core_ticks + 1;
    end;
    if core_rst then
      core_reset_tick();
    else
      core_tick(req_pick, fabric_reset_pick, finish);
    end;
  end;
end;

-- resets

rule "fabric reset asserted"
  hresetn & budget > 0
==>
begin
  hresetn := false;
  hresetn_new := true;
  fabric_reset_ticks := 0;
  fabric_reset_core_ticks := 0;
  budget := budget - 1;
end;

-- ahb_hresetn rises just after an ahb_hclk edge (the edge moved ratio to 0)
rule "fabric reset released"
  !hresetn & ratio = 0
  & fabric_reset_ticks >= FABRIC_RESET_TICKS
  & fabric_reset_core_ticks >= FABRIC_RESET_CORE_TICKS
==>
begin
  hresetn := true;
  hresetn_new := true;
end;

rule "core reset asserted"
  !core_rst & budget > 0
==>
begin
  core_rst := true;
  core_reset_ticks := 0;
  core_reset_fabric_ticks := 0;
  answer_may_drop := true;
  budget := budget - 1;
end;

rule "core reset released"
  core_rst
  & core_reset_ticks >= CORE_RESET_TICKS
  & core_reset_fabric_ticks >= CORE_RESET_FABRIC_TICKS
==>
begin
  core_rst := false;
end;

-- no more resets from here on (for the liveness check)
rule "resets end"
  budget > 0
==>
begin
  budget := 0;
end;

rule "resets allowed again"
  budget = 0 & quiet()
==>
begin
  budget := RESETS;
end;

startstate
begin
  ratio := 0;

  hresetn := true;
  fabric_reset_ticks := 0;
  fabric_reset_core_ticks := 0;
  fabric_state := F_IDLE;
  fabric_count := 0;
  undefine fabric_tag;
  undefine fabric_write;
  undefine fabric_data;
  req := false;
  held := NULL_WORD;
  held_write := false;
  ack_meta := false;
  ack_sync := false;
  down_meta := false;
  down_sync := false;

  core_rst := false;
  core_reset_ticks := 0;
  core_reset_fabric_ticks := 0;
  core_state := C_IDLE;
  core_count := 0;
  undefine core_tag;
  undefine core_write;
  core_busy := 0;
  core_abort := false;
  ack := false;
  rdata := NULL_WORD;
  core_down := false;
  req_meta := false;
  req_sync := false;
  fabric_reset_meta := false;
  fabric_reset_sync := false;

  req_new := false;
  held_new := false;
  hresetn_new := false;
  ack_new := false;
  rdata_new := false;
  down_new := false;

  next_tag := 0;
  for t: tag_t do
    life[t] := FREE;
    performed[t] := 0;
    gone_age[t] := 0;
  end;
  budget := RESETS;
  answer_may_drop := false;
  request_may_drop := false;
end;

-- both halves idle again once resets stop
liveness "crossing returns to idle"
  budget > 0 | quiet();
