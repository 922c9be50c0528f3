-- Conflation buffer of the final revision behind the pipeline model's pipeline and spread path,
-- one rule firing per core_clk cycle, with pub_ready and CONTROL bits 0 and 1 (the enable and
-- implied-only conflation) chosen freely in every cycle.
-- make -C model runs it; make -C model variants runs it with each FAULT below, and each must fail.

-- Four entries are the fewest at which replacement and order collide. Case 2 holds back a change
-- that has an implied and an outright message behind its candidate, and the change is then appended
-- behind those three. Cases 1 and 3, a change written in place and the offer to a full buffer all
-- show with three entries or fewer. Each rule asks only whether an entry of some kind waits behind
-- the candidate, so a longer buffer adds more of the same kinds and no new outcome.

-- Size cut to stay within five minutes: four updates, only those that the book accepts (a reject
-- publishes nothing), and only the books of the implied bid lane, instrument 0 bids at prices 1 and 2
-- and instrument 1 asks at price 1, so the ask lane stays empty. Otherwise the pipeline model's
-- sizes, with the same parts left out. CONFLATED_MESSAGES, STATUS and core resets are left out too.

-- Adds take quantity 1, except at instrument 1's ask, which takes 2. Against that ask two changes
-- of instrument 0's bid both move the implied level, and only then can an outright change find all
-- four entries waiting and a matching change among them. With quantity 1 there no outright message
-- is ever offered to a full buffer, and bit 1 would go unchecked there.

-- Bit 1 is chosen only when an entry waits and a message may reach the stage. In any other cycle a
-- 1 leads to the same state as a 0, and leaving it out keeps the run within the time-out.

const
  INSTRUMENTS: 2;
  DEPTH: 2;
  PRICE_MAX: 2;
  QUANTITY_MAX: 2;
  UPDATES: 4;
  SPREADS: 1;

  INGRESS_ENTRIES: 2;
  DRAIN_LIMIT: 60;
  MIRROR_ENTRIES: 6;
  OUTRIGHT_ENTRIES: 8;
  IMPLIED_ENTRIES: 16;
  CONFLATION_ENTRIES: 4;

  -- Fault variants
  -- 1 no case 1 blocker (insert or delete of the book behind the candidate)
  -- 2 no case 2 blocker (implied and outright message behind an outright candidate)
  -- 3 outright change appended where it goes in place
  -- 4 no offer to a full buffer
  -- 5 implied level written in place
  -- 6 outright change written in place past an outright message
  -- 7 outright queue head offered to a full buffer under implied-only conflation
  -- 8 implied-only conflation ignored
  FAULT: 0;

type
  instrument_t: 0..INSTRUMENTS-1;
  side_t: 0..1;
  level_index_t: 0..DEPTH-1;
  position_t: 0..DEPTH;
  price_t: 0..PRICE_MAX;
  quantity_t: 0..QUANTITY_MAX;
  sequence_t: 0..UPDATES;
  job_number_t: 0..UPDATES;
  spread_t: 0..SPREADS-1;
  list_index_t: 0..SPREADS;
  op_t: enum { ADD, CHANGE, DELETE };
  action_t: enum { INSERT, CHANGE_LEVEL, DELETE_LEVEL };
  kind_t: enum { READ, CHAIN, SECOND_CHAIN };

  level_t: record
    price: price_t;
    quantity: quantity_t;
  end;
  book_t: array [level_index_t] of level_t;
  mask_t: array [level_index_t] of boolean;
  top_t: array [0..1] of level_t;

  update_t: record
    op: op_t;
    side: side_t;
    instrument: instrument_t;
    price: price_t;
    quantity: quantity_t;
    sequence: sequence_t;
  end;

  outright_t: record
    action: action_t;
    side: side_t;
    level: level_index_t;
    instrument: instrument_t;
    sequence: sequence_t;
    price: price_t;
    quantity: quantity_t;
  end;

  result_t: record
    book: book_t;
    applied: boolean;
    message: outright_t;
    mask: mask_t;
  end;

  job_t: record
    valid: boolean;
    update: update_t;
    kind: kind_t;
    book: book_t;
    mask: mask_t;
    own_top: boolean;
    publish: boolean;
    message: outright_t;
  end;

  implied_price_t: -(PRICE_MAX-1)..PRICE_MAX-1;
  implied_quantity_t: 0..4*QUANTITY_MAX;
  implied_level_t: record
    price: implied_price_t;
    quantity: implied_quantity_t;
  end;
  lane_t: array [0..1] of implied_level_t;
  implied_t: array [side_t] of lane_t;
  legs_t: array [0..1] of array [side_t] of top_t;

  spread_job_t: record
    valid: boolean;
    job: job_number_t;
    spread: spread_t;
    legs: legs_t;
    sequence: sequence_t;
    stored: implied_t;
    result: implied_t;
    forward: boolean;
  end;

  implied_message_t: record
    job: job_number_t;
    spread: spread_t;
    side: side_t;
    level: 0..1;
    set: boolean;
    price: implied_price_t;
    quantity: implied_quantity_t;
    sequence: sequence_t;
  end;

  mirror_entry_t: record
    instrument: instrument_t;
    data: top_t;
  end;
  mirror_buffer_t: record
    count: 0..MIRROR_ENTRIES;
    entry: array [0..MIRROR_ENTRIES-1] of mirror_entry_t;
  end;

  books_t: array [side_t] of array [instrument_t] of book_t;

  message_t: record
    implied: boolean;
    outright: outright_t;
    level: implied_message_t;
  end;

  sent_t: record
    count: 0..4;
    message: array [0..3] of implied_message_t;
  end;

  expected_t: record
    message: outright_t;
    removed: boolean;
    replaced_by: sequence_t;
  end;

type
  model_t: record
    -- reference books
    accepted: books_t;
    passed: books_t;
    accepted_count: sequence_t;

    -- ingress
    ingress_count: 0..INGRESS_ENTRIES;
    ingress: array [0..INGRESS_ENTRIES-1] of update_t;

    -- level pipeline
    bank: books_t;
    stage_l1: job_t;
    stage_l2: job_t;
    stage_l3: job_t;
    applied_sequence: sequence_t;

    -- mirrors
    mirror: array [side_t] of array [instrument_t] of top_t;
    mirror_buffer: array [side_t] of mirror_buffer_t;

    -- walker
    pending: array [instrument_t] of boolean;
    last_served: instrument_t;
    dependency_valid: boolean;
    dependency_instrument: instrument_t;
    dependency_index: list_index_t;
    definition_valid: boolean;
    definition_spread: spread_t;
    phase: 0..1;
    job_count: job_number_t;

    -- lanes
    stage_s2: spread_job_t;
    stage_s3: spread_job_t;
    stage_s4: spread_job_t;
    stage_s5: spread_job_t;
    lane_last_spread: spread_t;
    lane_last: implied_t;
    store: array [spread_t] of implied_t;

    -- publisher
    outright_count: 0..OUTRIGHT_ENTRIES;
    outright_queue: array [0..OUTRIGHT_ENTRIES-1] of outright_t;
    implied_count: 0..IMPLIED_ENTRIES;
    implied_queue: array [0..IMPLIED_ENTRIES-1] of implied_message_t;

    -- conflation stage
    output_valid: boolean;
    output: message_t;
    waiting_count: 0..CONFLATION_ENTRIES;
    waiting: array [0..CONFLATION_ENTRIES-1] of message_t;

    -- receiver side
    expected_count: sequence_t;
    expected: array [0..UPDATES-1] of expected_t;
    receiver_books: books_t;
    receiver: array [spread_t] of implied_t;
  end;

var
  model: model_t;

-- book rules

function better(side: side_t; first: price_t; second: price_t): boolean;
begin
  if side = 0 then
    return first > second;
  end;
  return first < second;
end;

function apply(book: book_t; update: update_t): result_t;
var
  result: result_t;
  found: position_t;
  position: position_t;
begin
  result.book := book;
  result.applied := false;
  undefine result.message;
  for i: level_index_t do
    result.mask[i] := false;
  end;

  found := DEPTH;
  for i: level_index_t do
    if book[i].quantity != 0 & book[i].price = update.price then
      found := i;
    end;
  end;

  switch update.op
  case ADD:
    if found = DEPTH then
      position := 0;
      for i: level_index_t do
        if book[i].quantity != 0 & better(update.side, book[i].price, update.price) then
          position := position + 1;
        end;
      end;
      if position < DEPTH then
        for i: level_index_t do
          if i = position then
            result.book[i].price := update.price;
            result.book[i].quantity := update.quantity;
          elsif i > position then
            result.book[i] := book[i-1];
          end;
          result.mask[i] := i >= position;
        end;
        result.applied := true;
        result.message.action := INSERT;
        result.message.level := position;
        result.message.price := update.price;
        result.message.quantity := update.quantity;
      end;
    end;
  case CHANGE:
    if found < DEPTH then
      result.book[found].quantity := update.quantity;
      result.mask[found] := true;
      result.applied := true;
      result.message.action := CHANGE_LEVEL;
      result.message.level := found;
      result.message.price := update.price;
      result.message.quantity := update.quantity;
    end;
  case DELETE:
    if found < DEPTH then
      for i: level_index_t do
        if i >= found then
          if i < DEPTH-1 then
            result.book[i] := book[i+1];
          else
            result.book[i].price := 0;
            result.book[i].quantity := 0;
          end;
        end;
        result.mask[i] := i >= found;
      end;
      result.applied := true;
      result.message.action := DELETE_LEVEL;
      result.message.level := found;
      result.message.price := update.price;
      result.message.quantity := 0;
    end;
  end;

  if result.applied then
    result.message.side := update.side;
    result.message.instrument := update.instrument;
    result.message.sequence := update.sequence;
  end;
  return result;
end;

function top(book: book_t): top_t;
var
  levels: top_t;
begin
  for i: 0..1 do
    levels[i] := book[i];
  end;
  return levels;
end;

-- spread definitions and dependency lists

function leg_instrument(spread: spread_t; leg: 0..1): instrument_t;
begin
  return (spread + leg) % INSTRUMENTS;
end;

function uses(spread: spread_t; instrument: instrument_t): boolean;
begin
  return leg_instrument(spread, 0) = instrument | leg_instrument(spread, 1) = instrument;
end;

-- instrument i lists its spreads starting from spread i
function dependency_count(instrument: instrument_t): list_index_t;
var
  count: list_index_t;
begin
  count := 0;
  for n: spread_t do
    if uses((instrument + n) % SPREADS, instrument) then
      count := count + 1;
    end;
  end;
  return count;
end;

function dependency_spread(instrument: instrument_t; index: list_index_t): spread_t;
var
  count: list_index_t;
  spread: spread_t;
begin
  count := 0;
  undefine spread;
  for n: spread_t do
    if uses((instrument + n) % SPREADS, instrument) then
      if count = index then
        spread := (instrument + n) % SPREADS;
      end;
      count := count + 1;
    end;
  end;
  return spread;
end;

-- implied levels

function implied_lane(near: top_t; far: top_t; highest: boolean): lane_t;
var
  price: array [0..3] of implied_price_t;
  quantity: array [0..3] of implied_quantity_t;
  lane: lane_t;
  best: 0..4;
  n: 0..3;
begin
  for i: 0..1 do
    for j: 0..1 do
      n := 2*i + j;
      if near[i].quantity != 0 & far[j].quantity != 0 then
        price[n] := near[i].price - far[j].price;
        if near[i].quantity < far[j].quantity then
          quantity[n] := near[i].quantity;
        else
          quantity[n] := far[j].quantity;
        end;
      else
        price[n] := 0;
        quantity[n] := 0;
      end;
    end;
  end;

  -- merge equal prices
  for first: 0..3 do
    for second: 0..3 do
      if second > first & quantity[first] != 0 & quantity[second] != 0 & price[first] = price[second] then
        quantity[first] := quantity[first] + quantity[second];
        price[second] := 0;
        quantity[second] := 0;
      end;
    end;
  end;

  -- best two
  for k: 0..1 do
    best := 4;
    for m: 0..3 do
      if quantity[m] != 0 then
        if best = 4 then
          best := m;
        elsif highest & price[m] > price[best] then
          best := m;
        elsif !highest & price[m] < price[best] then
          best := m;
        end;
      end;
    end;
    if best = 4 then
      lane[k].price := 0;
      lane[k].quantity := 0;
    else
      lane[k].price := price[best];
      lane[k].quantity := quantity[best];
      price[best] := 0;
      quantity[best] := 0;
    end;
  end;
  return lane;
end;

function implied(legs: legs_t): implied_t;
var
  levels: implied_t;
begin
  levels[0] := implied_lane(legs[0][0], legs[1][1], true);
  levels[1] := implied_lane(legs[0][1], legs[1][0], false);
  return levels;
end;

function reference_legs(books: books_t; spread: spread_t): legs_t;
var
  legs: legs_t;
begin
  for leg: 0..1 do
    for side: side_t do
      legs[leg][side] := top(books[side][leg_instrument(spread, leg)]);
    end;
  end;
  return legs;
end;

-- state predicates

function same_book(job: job_t; update: update_t): boolean;
begin
  if !job.valid then
    return false;
  end;
  return job.update.side = update.side & job.update.instrument = update.instrument;
end;

function mirror_view(side: side_t; instrument: instrument_t): top_t;
var
  levels: top_t;
begin
  levels := model.mirror[side][instrument];
  for n: 0..MIRROR_ENTRIES-1 do
    if n < model.mirror_buffer[side].count then
      if model.mirror_buffer[side].entry[n].instrument = instrument then
        levels := model.mirror_buffer[side].entry[n].data;
      end;
    end;
  end;
  return levels;
end;

function pipeline_idle(): boolean;
begin
  return model.ingress_count = 0 & !model.stage_l1.valid & !model.stage_l2.valid & !model.stage_l3.valid;
end;

function spread_idle(): boolean;
begin
  return pipeline_idle()
       & (forall i: instrument_t do !model.pending[i] end)
       & !model.dependency_valid & !model.definition_valid
       & !model.stage_s2.valid & !model.stage_s3.valid & !model.stage_s4.valid & !model.stage_s5.valid;
end;

function all_idle(): boolean;
begin
  return spread_idle() & model.outright_count = 0 & model.implied_count = 0
       & !model.output_valid & model.waiting_count = 0;
end;

function implied_waiting(): boolean;
begin
  return model.stage_s2.valid | model.stage_s3.valid | model.stage_s4.valid | model.stage_s5.valid
       | model.implied_count > 0
       | (model.output_valid & model.output.implied)
       | (exists n: 0..CONFLATION_ENTRIES-1 do n < model.waiting_count & model.waiting[n].implied end);
end;

function mirrors_match(): boolean;
var
  levels: top_t;
  reference: top_t;
begin
  for side: side_t do
    for i: instrument_t do
      levels := mirror_view(side, i);
      reference := top(model.accepted[side][i]);
      if levels != reference then
        return false;
      end;
    end;
  end;
  return true;
end;

function stores_match(): boolean;
var
  legs: legs_t;
  levels: implied_t;
begin
  for s: spread_t do
    legs := reference_legs(model.accepted, s);
    levels := implied(legs);
    if model.store[s] != levels then
      return false;
    end;
  end;
  return true;
end;

-- stages and messages

procedure clear_job(var job: job_t);
begin
  undefine job;
  job.valid := false;
end;

procedure clear_spread_job(var job: spread_job_t);
begin
  undefine job;
  job.valid := false;
end;

procedure lane_message(var sent: sent_t; job: job_number_t; spread: spread_t; side: side_t; level: 0..1;
                       new: implied_level_t; old: implied_level_t; sequence: sequence_t);
var
  message: implied_message_t;
begin
  if new.quantity != 0 & (old.quantity = 0 | new.price != old.price | new.quantity != old.quantity) then
    message.set := true;
  elsif new.quantity = 0 & old.quantity != 0 then
    message.set := false;
  else
    return;
  end;
  message.job := job;
  message.spread := spread;
  message.side := side;
  message.level := level;
  message.price := new.price;
  message.quantity := new.quantity;
  message.sequence := sequence;
  sent.message[sent.count] := message;
  sent.count := sent.count + 1;
end;

-- conflation stage

function holds_content(message: message_t): boolean;
begin
  return message.implied | message.outright.action = CHANGE_LEVEL;
end;

function same_level(first: message_t; second: message_t): boolean;
begin
  if first.implied != second.implied then
    return false;
  end;
  if first.implied then
    return first.level.spread = second.level.spread & first.level.side = second.level.side
         & first.level.level = second.level.level;
  end;
  return first.outright.instrument = second.outright.instrument & first.outright.side = second.outright.side
       & first.outright.level = second.outright.level;
end;

function moves_levels(message: message_t; side: side_t; instrument: instrument_t): boolean;
begin
  return !message.implied & message.outright.action != CHANGE_LEVEL
       & message.outright.side = side & message.outright.instrument = instrument;
end;

function position(message: implied_message_t): 0..3;
begin
  return 2*message.side + message.level;
end;

function later(first: implied_message_t; second: implied_message_t): boolean;
begin
  return first.job > second.job | (first.job = second.job & position(first) > position(second));
end;

function receive(book: book_t; message: outright_t): book_t;
var
  levels: book_t;
begin
  levels := book;
  for i: level_index_t do
    switch message.action
    case INSERT:
      if i = message.level then
        levels[i].price := message.price;
        levels[i].quantity := message.quantity;
      elsif i > message.level then
        levels[i] := book[i-1];
      end;
    case CHANGE_LEVEL:
      if i = message.level then
        levels[i].price := message.price;
        levels[i].quantity := message.quantity;
      end;
    case DELETE_LEVEL:
      if i >= message.level then
        if i < DEPTH-1 then
          levels[i] := book[i+1];
        else
          levels[i].price := 0;
          levels[i].quantity := 0;
        end;
      end;
    end;
  end;
  return levels;
end;

-- The receiver takes a message off the stream. A removed outright message stays in the expected
-- list until the message that replaced it, or the last of a chain of replacements, has left.
procedure transfer(message: message_t);
var
  first: 0..UPDATES;
  kept: 0..UPDATES;
  sequence: sequence_t;
  implied: implied_message_t;
begin
  if message.implied then
    implied := message.level;
    assert model.expected_count = 0 | model.expected[0].message.sequence > implied.sequence
      "implied message ahead of the outright message of its update or of its replacement";
    for n: 0..IMPLIED_ENTRIES-1 do
      if n < model.implied_count then
        assert later(model.implied_queue[n], implied) "implied message out of job order";
      end;
    end;
    for n: 0..CONFLATION_ENTRIES-1 do
      if n < model.waiting_count then
        if model.waiting[n].implied then
          assert later(model.waiting[n].level, implied) "implied message out of job order";
        end;
      end;
    end;
    if implied.set then
      model.receiver[implied.spread][implied.side][implied.level].price := implied.price;
      model.receiver[implied.spread][implied.side][implied.level].quantity := implied.quantity;
    else
      model.receiver[implied.spread][implied.side][implied.level].price := 0;
      model.receiver[implied.spread][implied.side][implied.level].quantity := 0;
    end;
    return;
  end;

  first := UPDATES;
  for n: 0..UPDATES-1 do
    if first = UPDATES & n < model.expected_count then
      if !model.expected[n].removed then
        first := n;
      end;
    end;
  end;
  assert first < UPDATES "outright message not expected";
  assert model.expected[first].message = message.outright "outright message out of update order or differs from the reference";
  sequence := message.outright.sequence;
  model.receiver_books[message.outright.side][message.outright.instrument] :=
    receive(model.receiver_books[message.outright.side][message.outright.instrument], message.outright);

  cover "replacing message leaves" exists n: 0..UPDATES-1 do
    n < model.expected_count & model.expected[n].removed & model.expected[n].replaced_by = sequence end;
  kept := 0;
  for n: 0..UPDATES-1 do
    if n < model.expected_count then
      if n != first & !(model.expected[n].removed & model.expected[n].replaced_by = sequence) then
        model.expected[kept] := model.expected[n];
        kept := kept + 1;
      end;
    end;
  end;
  for n: 0..UPDATES-1 do
    if n >= kept & n < model.expected_count then
      undefine model.expected[n];
    end;
  end;
  model.expected_count := kept;
end;

procedure conflate(removed: message_t; replacement: message_t; enable: boolean; implied_only: boolean);
begin
  assert enable "waiting message removed with conflation disabled";
  assert removed.implied | !implied_only "outright message removed under implied-only conflation";
  if removed.implied then
    return;
  end;
  for n: 0..UPDATES-1 do
    if n < model.expected_count then
      if model.expected[n].message.sequence = removed.outright.sequence then
        assert !model.expected[n].removed "removed message removed again";
        model.expected[n].removed := true;
        model.expected[n].replaced_by := replacement.outright.sequence;
      elsif model.expected[n].removed & model.expected[n].replaced_by = removed.outright.sequence then
        cover "chain of replacements" true;
        model.expected[n].replaced_by := replacement.outright.sequence;
      end;
    end;
  end;
end;

-- newest waiting entry that the arriving message matches, CONFLATION_ENTRIES for none
function candidate_of(arriving: message_t): 0..CONFLATION_ENTRIES;
var
  candidate: 0..CONFLATION_ENTRIES;
begin
  candidate := CONFLATION_ENTRIES;
  if holds_content(arriving) then
    for n: 0..CONFLATION_ENTRIES-1 do
      if n < model.waiting_count then
        if holds_content(model.waiting[n]) & same_level(model.waiting[n], arriving) then
          candidate := n;
        end;
      end;
    end;
  end;
  return candidate;
end;

function implied_behind(candidate: 0..CONFLATION_ENTRIES-1): boolean;
begin
  return exists n: 0..CONFLATION_ENTRIES-1 do
    n > candidate & n < model.waiting_count & model.waiting[n].implied end;
end;

function outright_behind(candidate: 0..CONFLATION_ENTRIES-1): boolean;
begin
  return exists n: 0..CONFLATION_ENTRIES-1 do
    n > candidate & n < model.waiting_count & !model.waiting[n].implied end;
end;

function move_behind(candidate: 0..CONFLATION_ENTRIES-1): boolean;
begin
  return exists n: 0..CONFLATION_ENTRIES-1 do
    n > candidate & n < model.waiting_count
    & moves_levels(model.waiting[n], model.waiting[candidate].outright.side,
                   model.waiting[candidate].outright.instrument) end;
end;

-- cases 1 and 2
function prevented(candidate: 0..CONFLATION_ENTRIES-1): boolean;
begin
  if model.waiting[candidate].implied then
    return false;
  end;
  if FAULT != 1 & move_behind(candidate) then
    return true;
  end;
  return FAULT != 2 & FAULT != 6 & implied_behind(candidate) & outright_behind(candidate);
end;

function in_place(candidate: 0..CONFLATION_ENTRIES-1): boolean;
begin
  if model.waiting[candidate].implied then
    return FAULT = 5;
  end;
  if FAULT = 3 then
    return false;
  end;
  if FAULT = 6 then
    return implied_behind(candidate);
  end;
  return implied_behind(candidate) & !outright_behind(candidate);
end;

-- CONTROL bits at the arrival
function may_replace(arriving: message_t; enable: boolean; implied_only: boolean): boolean;
begin
  if FAULT = 8 then
    return enable;
  end;
  return enable & (arriving.implied | !implied_only);
end;

-- The offer to a full buffer decides on registered state, so case 3 is not looked at here. When
-- the candidate is the oldest entry and moves out, the message is appended in the slot it frees.
function would_replace(arriving: message_t; enable: boolean; implied_only: boolean): boolean;
var
  candidate: 0..CONFLATION_ENTRIES;
begin
  if !may_replace(arriving, enable, implied_only & FAULT != 7) then
    return false;
  end;
  candidate := candidate_of(arriving);
  return candidate < CONFLATION_ENTRIES & !prevented(candidate);
end;

-- head of the outright queue, or with that queue empty the head of the implied queue
function queue_head(): message_t;
var
  head: message_t;
begin
  undefine head;
  if model.outright_count > 0 then
    head.implied := false;
    head.outright := model.outright_queue[0];
  elsif model.implied_count > 0 then
    head.implied := true;
    head.level := model.implied_queue[0];
  end;
  return head;
end;

function queued(): boolean;
begin
  return model.outright_count > 0 | model.implied_count > 0;
end;

procedure pop_outright();
begin
  for n: 0..OUTRIGHT_ENTRIES-1 do
    if n + 1 < model.outright_count then
      model.outright_queue[n] := model.outright_queue[n+1];
    end;
  end;
  undefine model.outright_queue[model.outright_count-1];
  model.outright_count := model.outright_count - 1;
end;

procedure pop_implied();
begin
  for n: 0..IMPLIED_ENTRIES-1 do
    if n + 1 < model.implied_count then
      model.implied_queue[n] := model.implied_queue[n+1];
    end;
  end;
  undefine model.implied_queue[model.implied_count-1];
  model.implied_count := model.implied_count - 1;
end;

-- one edge of the conflation stage; arriving is the message that the publisher offered
procedure stage(offered: boolean; arriving: message_t; stall: boolean; enable: boolean; implied_only: boolean);
var
  open: boolean;
  moving: boolean;
  candidate: 0..CONFLATION_ENTRIES;
  replace: boolean;
  count: 0..CONFLATION_ENTRIES;
begin
  -- output register
  if model.output_valid & !stall then
    transfer(model.output);
    model.output_valid := false;
    undefine model.output;
  end;
  open := !model.output_valid;
  moving := open & model.waiting_count > 0;

  -- replacement
  replace := false;
  if offered & enable & implied_only & !arriving.implied then
    cover "outright message appended under implied-only conflation"
      candidate_of(arriving) < CONFLATION_ENTRIES;
  end;
  if offered & may_replace(arriving, enable, implied_only) then
    candidate := candidate_of(arriving);
    if candidate < CONFLATION_ENTRIES then
      if prevented(candidate) then
        cover "replacement prevented by an insert or delete behind" move_behind(candidate);
        cover "replacement prevented by an implied and an outright message behind"
          implied_behind(candidate) & outright_behind(candidate);
      elsif candidate = 0 & moving then
        cover "replacement prevented by the oldest entry moving out" true;
      else
        replace := true;
      end;
    end;
  end;
  if replace then
    cover "outright change written in place" !arriving.implied & in_place(candidate);
    cover "outright change appended" !arriving.implied & !in_place(candidate);
    cover "implied level replaced" arriving.implied;
    cover "replacement behind another entry" candidate + 1 < model.waiting_count;
    cover "replacement with every entry waiting" model.waiting_count = CONFLATION_ENTRIES & !moving;
    cover "implied level replaced under implied-only conflation" arriving.implied & implied_only;
    cover "outright change replaced with an older entry of its level waiting" !arriving.implied
      & exists n: 0..CONFLATION_ENTRIES-1 do n < candidate & same_level(model.waiting[n], arriving) end;
    conflate(model.waiting[candidate], arriving, enable, implied_only);
    if in_place(candidate) then
      model.waiting[candidate] := arriving;
    else
      for n: 0..CONFLATION_ENTRIES-1 do
        if n >= candidate & n + 1 < model.waiting_count then
          model.waiting[n] := model.waiting[n+1];
        end;
      end;
      model.waiting[model.waiting_count-1] := arriving;
    end;
  end;

  -- oldest entry into the output register, arriving message appended
  count := model.waiting_count;
  if moving then
    model.output := model.waiting[0];
    model.output_valid := true;
    for n: 0..CONFLATION_ENTRIES-1 do
      if n + 1 < count then
        model.waiting[n] := model.waiting[n+1];
      end;
    end;
    undefine model.waiting[count-1];
    count := count - 1;
  end;
  if offered & !replace then
    if open & !moving then
      model.output := arriving;
      model.output_valid := true;
    else
      assert count < CONFLATION_ENTRIES "conflation buffer overflow";
      model.waiting[count] := arriving;
      count := count + 1;
    end;
  end;
  model.waiting_count := count;
end;

-- one core_clk cycle

procedure cycle(arrival: boolean; update: update_t; stall: boolean; enable: boolean; implied_only: boolean);
var
  l1_valid: boolean;
  l1_side: side_t;
  l1_instrument: instrument_t;
  l2_valid: boolean;
  l2_chain: boolean;
  l2_side: side_t;
  l2_instrument: instrument_t;
  l3: job_t;
  s2_valid: boolean;
  lane_jobs: 0..4;
  ahead_valid: boolean;
  ahead_spread: spread_t;
  mirror_free: array [side_t] of 0..MIRROR_ENTRIES;
  outright_free: 0..OUTRIGHT_ENTRIES;
  implied_free: 0..IMPLIED_ENTRIES;
  sent: sent_t;
  outright_sent: boolean;
  outright_message: outright_t;
  offered: boolean;
  offer: message_t;
  first_sent: 0..4;
  job: job_t;
  result: result_t;
  head: update_t;
  bank_written: array [side_t] of boolean;
  store_read: boolean;
  store_written: boolean;
  request: boolean;
  request_entry: mirror_entry_t;
  request_side: side_t;
  in_flight: 0..3;
  side_in_flight: 0..3;
  issue: boolean;
  s1_read: boolean;
  compare: implied_t;
  instrument: instrument_t;
  matched: boolean;
  picked: boolean;
  candidate: instrument_t;
begin
  -- start-of-cycle values
  l1_valid := model.stage_l1.valid;
  l2_valid := model.stage_l2.valid;
  l2_chain := l2_valid & model.stage_l2.kind = CHAIN;
  undefine l1_side;
  undefine l1_instrument;
  undefine l2_side;
  undefine l2_instrument;
  if l1_valid then
    l1_side := model.stage_l1.update.side;
    l1_instrument := model.stage_l1.update.instrument;
  end;
  if l2_valid then
    l2_side := model.stage_l2.update.side;
    l2_instrument := model.stage_l2.update.instrument;
  end;
  l3 := model.stage_l3;

  s2_valid := model.stage_s2.valid;
  lane_jobs := 0;
  ahead_valid := false;
  undefine ahead_spread;
  if model.stage_s5.valid then
    lane_jobs := lane_jobs + 1;
    ahead_valid := true;
    ahead_spread := model.stage_s5.spread;
  end;
  if model.stage_s4.valid then
    lane_jobs := lane_jobs + 1;
    ahead_valid := true;
    ahead_spread := model.stage_s4.spread;
  end;
  if model.stage_s3.valid then
    lane_jobs := lane_jobs + 1;
    ahead_valid := true;
    ahead_spread := model.stage_s3.spread;
  end;
  if s2_valid then
    lane_jobs := lane_jobs + 1;
  end;

  for side: side_t do
    mirror_free[side] := MIRROR_ENTRIES - model.mirror_buffer[side].count;
    bank_written[side] := false;
  end;
  outright_free := OUTRIGHT_ENTRIES - model.outright_count;
  implied_free := IMPLIED_ENTRIES - model.implied_count;
  store_read := false;
  store_written := false;
  request := false;
  undefine request_entry;
  undefine request_side;
  undefine sent;
  sent.count := 0;
  outright_sent := false;
  undefine outright_message;

  -- S5: store write-back and implied messages
  if model.stage_s5.valid then
    if model.stage_s5.forward then
      assert model.lane_last_spread = model.stage_s5.spread "forwarded result of another spread";
      compare := model.lane_last;
    else
      compare := model.stage_s5.stored;
    end;
    if model.stage_s5.result != compare then
      store_written := true;
    end;
    for side: side_t do
      for level: 0..1 do
        lane_message(sent, model.stage_s5.job, model.stage_s5.spread, side, level,
                     model.stage_s5.result[side][level], compare[side][level], model.stage_s5.sequence);
      end;
    end;
    model.lane_last_spread := model.stage_s5.spread;
    model.lane_last := model.stage_s5.result;
  end;

  -- S4, S3
  model.stage_s5 := model.stage_s4;
  model.stage_s4 := model.stage_s3;

  -- S2: mirror bypass, store read
  if s2_valid then
    for leg: 0..1 do
      for side: side_t do
        instrument := leg_instrument(model.stage_s2.spread, leg);
        for n: 0..MIRROR_ENTRIES-1 do
          if n < model.mirror_buffer[side].count then
            if model.mirror_buffer[side].entry[n].instrument = instrument then
              model.stage_s2.legs[leg][side] := model.mirror_buffer[side].entry[n].data;
            end;
          end;
        end;
        assert model.stage_s2.legs[leg][side] = top(model.passed[side][instrument])
          "leg snapshot misses an update that passed L3";
      end;
    end;
    model.stage_s2.sequence := model.applied_sequence;
    model.stage_s2.stored := model.store[model.stage_s2.spread];
    store_read := true;
    model.stage_s2.result := implied(model.stage_s2.legs);
    undefine model.stage_s2.legs;
    model.stage_s2.forward := ahead_valid & ahead_spread = model.stage_s2.spread;
  end;
  model.stage_s3 := model.stage_s2;
  assert !(store_read & store_written) "implied store read and written in one cycle";
  if store_written then
    model.store[model.lane_last_spread] := model.lane_last;
  end;

  -- L3: write-back, mirror request, outright message
  if l3.valid then
    result := apply(model.passed[l3.update.side][l3.update.instrument], l3.update);
    assert result.book = l3.book "L3 result differs from the reference book";
    model.passed[l3.update.side][l3.update.instrument] := result.book;
    model.applied_sequence := l3.update.sequence;
    if !l2_chain then
      for i: level_index_t do
        if l3.mask[i] then
          model.bank[l3.update.side][l3.update.instrument][i] := l3.book[i];
          bank_written[l3.update.side] := true;
        end;
      end;
    end;
    request := l3.own_top;
    if request then
      request_side := l3.update.side;
      request_entry.instrument := l3.update.instrument;
      request_entry.data := top(l3.book);
    end;
    if l3.publish then
      outright_sent := true;
      outright_message := l3.message;
    end;
  end;

  -- publisher: the selected message, then the rest into the queues
  offered := false;
  undefine offer;
  first_sent := 0;
  if model.waiting_count < CONFLATION_ENTRIES then
    if model.outright_count > 0 then
      offered := true;
      offer := queue_head();
      pop_outright();
    elsif outright_sent then
      offered := true;
      offer.implied := false;
      offer.outright := outright_message;
      outright_sent := false;
    elsif model.implied_count > 0 then
      offered := true;
      offer := queue_head();
      pop_implied();
    elsif sent.count > 0 then
      offered := true;
      offer.implied := true;
      offer.level := sent.message[0];
      first_sent := 1;
    end;
  elsif FAULT != 4 & queued() then
    if would_replace(queue_head(), enable, implied_only) then
      offered := true;
      offer := queue_head();
      if offer.implied then
        pop_implied();
      else
        pop_outright();
      end;
    end;
  end;
  if offered & model.waiting_count = CONFLATION_ENTRIES then
    assert enable "message offered to a full buffer with conflation disabled";
    assert offer.implied | !implied_only "outright message offered to a full buffer under implied-only conflation";
  end;
  cover "full buffer offers a queued message" offered & model.waiting_count = CONFLATION_ENTRIES;
  cover "full buffer holds an outright message under implied-only conflation" !offered
    & model.waiting_count = CONFLATION_ENTRIES & model.outright_count > 0 & enable & implied_only
    & would_replace(queue_head(), true, false);
  cover "full buffer holds a message that matches an entry" !offered & model.waiting_count = CONFLATION_ENTRIES
    & queued() & candidate_of(queue_head()) < CONFLATION_ENTRIES;
  cover "full buffer holds a message" !offered & model.waiting_count = CONFLATION_ENTRIES
    & (queued() | outright_sent | sent.count > 0);
  if outright_sent then
    assert model.outright_count < OUTRIGHT_ENTRIES "outright queue overflow";
    model.outright_queue[model.outright_count] := outright_message;
    model.outright_count := model.outright_count + 1;
  end;
  for n: 0..3 do
    if n >= first_sent & n < sent.count then
      assert model.implied_count < IMPLIED_ENTRIES "implied queue overflow";
      model.implied_queue[model.implied_count] := sent.message[n];
      model.implied_count := model.implied_count + 1;
    end;
  end;
  stage(offered, offer, stall, enable, implied_only);

  -- L2: insert loop
  if l2_valid then
    if l2_chain then
      assert l3.valid & l3.update.side = l2_side & l3.update.instrument = l2_instrument
        "chain without its leader at L3";
      result := apply(l3.book, model.stage_l2.update);
      for i: level_index_t do
        model.stage_l2.mask[i] := l3.mask[i] | result.mask[i];
      end;
    else
      result := apply(model.stage_l2.book, model.stage_l2.update);
      model.stage_l2.mask := result.mask;
    end;
    model.stage_l2.book := result.book;
    model.stage_l2.own_top := result.mask[0] | result.mask[1];
    model.stage_l2.publish := result.applied;
    model.stage_l2.message := result.message;
  end;
  model.stage_l3 := model.stage_l2;

  -- L1: read register
  if l1_valid & model.stage_l1.kind = SECOND_CHAIN then
    assert l3.valid & l3.update.side = l1_side & l3.update.instrument = l1_instrument
      "second chain without its leader at L3";
    model.stage_l1.book := l3.book;
  end;
  model.stage_l2 := model.stage_l1;

  -- I1: hazard decision and bank read
  issue := false;
  if model.ingress_count > 0 then
    head := model.ingress[0];
    in_flight := 0;
    side_in_flight := 0;
    if l1_valid then
      in_flight := in_flight + 1;
      if l1_side = head.side then side_in_flight := side_in_flight + 1; end;
    end;
    if l2_valid then
      in_flight := in_flight + 1;
      if l2_side = head.side then side_in_flight := side_in_flight + 1; end;
    end;
    if l3.valid then
      in_flight := in_flight + 1;
      if l3.update.side = head.side then side_in_flight := side_in_flight + 1; end;
    end;

    undefine job;
    job.valid := true;
    job.update := head;
    if l1_valid & l1_side = head.side & l1_instrument = head.instrument then
      job.kind := CHAIN;
      issue := true;
    elsif l2_valid & l2_side = head.side & l2_instrument = head.instrument then
      job.kind := SECOND_CHAIN;
      issue := true;
    elsif same_book(l3, head) then
      issue := false;
    elsif l3.valid & l3.update.side = head.side & !l2_chain then
      issue := false;
    else
      job.kind := READ;
      issue := true;
    end;

    -- mirror room and publish room
    if mirror_free[head.side] <= side_in_flight then
      issue := false;
    end;
    if outright_free <= in_flight then
      issue := false;
    end;

    if issue then
      if job.kind = READ then
        assert !bank_written[head.side] "bank read and written in one cycle";
        job.book := model.bank[head.side][head.instrument];
      end;
      model.stage_l1 := job;
      if model.ingress_count > 1 then
        model.ingress[0] := model.ingress[1];
      end;
      undefine model.ingress[model.ingress_count-1];
      model.ingress_count := model.ingress_count - 1;
    end;
  end;
  if !issue then
    clear_job(model.stage_l1);
  end;

  -- S1: walker issue and mirror read
  s1_read := false;
  clear_spread_job(model.stage_s2);
  if model.definition_valid
     & model.phase = 0
     & !s2_valid
     & implied_free >= 4 * lane_jobs + 4 then
    s1_read := true;
    model.stage_s2.valid := true;
    assert model.job_count < UPDATES "more jobs than updates";
    model.job_count := model.job_count + 1;
    model.stage_s2.job := model.job_count;
    model.stage_s2.spread := model.definition_spread;
    for leg: 0..1 do
      for side: side_t do
        model.stage_s2.legs[leg][side] := model.mirror[side][leg_instrument(model.definition_spread, leg)];
      end;
    end;
  end;

  -- mirror buffer: drain, then the L3 request
  for side: side_t do
    if !s1_read & model.mirror_buffer[side].count > 0 then
      model.mirror[side][model.mirror_buffer[side].entry[0].instrument] := model.mirror_buffer[side].entry[0].data;
      for n: 0..MIRROR_ENTRIES-1 do
        if n + 1 < model.mirror_buffer[side].count then
          model.mirror_buffer[side].entry[n] := model.mirror_buffer[side].entry[n+1];
        end;
      end;
      undefine model.mirror_buffer[side].entry[model.mirror_buffer[side].count-1];
      model.mirror_buffer[side].count := model.mirror_buffer[side].count - 1;
    end;
  end;
  if request then
    matched := false;
    for n: 0..MIRROR_ENTRIES-1 do
      if n < model.mirror_buffer[request_side].count then
        if model.mirror_buffer[request_side].entry[n].instrument = request_entry.instrument then
          model.mirror_buffer[request_side].entry[n].data := request_entry.data;
          matched := true;
        end;
      end;
    end;
    if !matched then
      assert model.mirror_buffer[request_side].count < MIRROR_ENTRIES "mirror buffer overflow";
      model.mirror_buffer[request_side].entry[model.mirror_buffer[request_side].count] := request_entry;
      model.mirror_buffer[request_side].count := model.mirror_buffer[request_side].count + 1;
    end;
  end;

  -- walker: definition read, dependency read, pending set
  if s1_read then
    model.definition_valid := false;
    undefine model.definition_spread;
  end;
  if model.dependency_valid & !model.definition_valid then
    model.definition_valid := true;
    model.definition_spread := dependency_spread(model.dependency_instrument, model.dependency_index);
    if model.dependency_index + 1 = dependency_count(model.dependency_instrument) then
      model.dependency_valid := false;
      undefine model.dependency_instrument;
      undefine model.dependency_index;
    else
      model.dependency_index := model.dependency_index + 1;
    end;
  end;
  if !model.dependency_valid then
    picked := false;
    for step: 1..INSTRUMENTS do
      candidate := (model.last_served + step) % INSTRUMENTS;
      if !picked & model.pending[candidate] then
        picked := true;
        model.pending[candidate] := false;
        model.last_served := candidate;
        if dependency_count(candidate) > 0 then
          model.dependency_valid := true;
          model.dependency_instrument := candidate;
          model.dependency_index := 0;
        end;
      end;
    end;
  end;
  if request then
    model.pending[request_entry.instrument] := true;
  end;

  if !model.stage_s2.valid & !model.stage_s3.valid & !model.stage_s4.valid & !model.stage_s5.valid then
    undefine model.lane_last_spread;
    undefine model.lane_last;
  end;

  -- accept
  if arrival then
    assert model.ingress_count < INGRESS_ENTRIES "ingress overflow";
    model.ingress[model.ingress_count] := update;
    model.ingress_count := model.ingress_count + 1;
    result := apply(model.accepted[update.side][update.instrument], update);
    model.accepted[update.side][update.instrument] := result.book;
    if result.applied then
      model.expected[model.expected_count].message := result.message;
      model.expected[model.expected_count].removed := false;
      model.expected_count := model.expected_count + 1;
    end;
    model.accepted_count := update.sequence;
  end;

  if !implied_waiting() then
    model.job_count := 0;
  end;

  model.phase := 1 - model.phase;
end;

-- reset

startstate "reset"
begin
  for side: side_t do
    for i: instrument_t do
      for level: level_index_t do
        model.bank[side][i][level].price := 0;
        model.bank[side][i][level].quantity := 0;
      end;
      model.mirror[side][i] := top(model.bank[side][i]);
    end;
    undefine model.mirror_buffer[side];
    model.mirror_buffer[side].count := 0;
  end;
  model.accepted := model.bank;
  model.passed := model.bank;
  model.accepted_count := 0;

  undefine model.ingress;
  model.ingress_count := 0;
  clear_job(model.stage_l1);
  clear_job(model.stage_l2);
  clear_job(model.stage_l3);
  model.applied_sequence := 0;

  for i: instrument_t do
    model.pending[i] := false;
  end;
  model.last_served := INSTRUMENTS - 1;
  model.dependency_valid := false;
  undefine model.dependency_instrument;
  undefine model.dependency_index;
  model.definition_valid := false;
  undefine model.definition_spread;
  model.phase := 0;
  model.job_count := 0;

  clear_spread_job(model.stage_s2);
  clear_spread_job(model.stage_s3);
  clear_spread_job(model.stage_s4);
  clear_spread_job(model.stage_s5);
  undefine model.lane_last_spread;
  undefine model.lane_last;
  for s: spread_t do
    for side: side_t do
      for level: 0..1 do
        model.store[s][side][level].price := 0;
        model.store[s][side][level].quantity := 0;
      end;
    end;
  end;
  model.receiver := model.store;
  model.receiver_books := model.bank;

  undefine model.outright_queue;
  model.outright_count := 0;
  undefine model.implied_queue;
  model.implied_count := 0;
  model.output_valid := false;
  undefine model.output;
  undefine model.waiting;
  model.waiting_count := 0;
  undefine model.expected;
  model.expected_count := 0;
end;

-- environment: one rule per cycle

function quoted(side: side_t; instrument: instrument_t; price: price_t): boolean;
begin
  if instrument = 0 then
    return side = 0;
  end;
  return side = 1 & price = 1;
end;

function new_update(op: op_t; side: side_t; instrument: instrument_t; price: price_t; quantity: quantity_t): update_t;
var
  update: update_t;
begin
  update.op := op;
  update.side := side;
  update.instrument := instrument;
  update.price := price;
  if op = DELETE then
    update.quantity := 0;
  else
    update.quantity := quantity;
  end;
  update.sequence := model.accepted_count + 1;
  return update;
end;

function sized(op: op_t; instrument: instrument_t; quantity: quantity_t): boolean;
begin
  switch op
  case ADD:
    if instrument = 1 then
      return quantity = 2;
    end;
    return quantity = 1;
  case DELETE:
    return quantity = 1;
  end;
  return true;
end;

function implied_only_matters(): boolean;
begin
  return model.waiting_count > 0
       & (queued() | (model.stage_l3.valid & model.stage_l3.publish) | model.stage_s5.valid);
end;

function accepts(update: update_t): boolean;
var
  result: result_t;
begin
  result := apply(model.accepted[update.side][update.instrument], update);
  return result.applied;
end;

ruleset op: op_t; side: side_t; instrument: instrument_t; price: 1..PRICE_MAX; quantity: 1..QUANTITY_MAX;
        stall: boolean; enable: boolean; implied_only: boolean do
  rule "update"
    model.accepted_count < UPDATES & model.ingress_count < INGRESS_ENTRIES & sized(op, instrument, quantity)
    & quoted(side, instrument, price) & accepts(new_update(op, side, instrument, price, quantity))
    & (!implied_only | implied_only_matters())
  ==>
  begin
    cycle(true, new_update(op, side, instrument, price, quantity), stall, enable, implied_only);
  end;
end;

ruleset stall: boolean; enable: boolean; implied_only: boolean do
  rule "no update"
    !implied_only | implied_only_matters()
  ==>
  var
    update: update_t;
  begin
    undefine update;
    cycle(false, update, stall, enable, implied_only);
  end;
end;

-- Run the quiet cycles with pub_ready high on the state itself and put it back after, so that the
-- drain costs no states. Only states of phase 0 run it, because the quiet successor of a state of
-- phase 1 is a reachable state of phase 0.
rule "drain check"
  model.phase = 0 & !all_idle()
==>
var
  saved: model_t;
  update: update_t;
  cycles: 0..DRAIN_LIMIT;
begin
  saved := model;
  undefine update;
  cycles := 0;
  while !all_idle() & cycles < DRAIN_LIMIT do
    cycle(false, update, false, true, false);
    cycles := cycles + 1;
  end;
  assert all_idle() "stream does not drain when inputs stop and pub_ready stays high";
  assert model.receiver_books = model.accepted "receiver's books differ from the banks after the drain";
  assert model.receiver = model.store "receiver's implied levels differ from the stores after the drain";
  model := saved;
end;

-- With the buffer full and the feed finished, hold pub_ready low with the enable set, and bit 1
-- either way, until no more messages are offered. A queued message that would still replace an
-- entry then waits for good, and in the block it would fill the queue and stop the feed through the
-- publish room hold.
ruleset implied_only: boolean do
rule "stall check"
  model.output_valid & model.waiting_count = CONFLATION_ENTRIES & spread_idle()
==>
var
  saved: model_t;
  update: update_t;
  queued_before: 0..OUTRIGHT_ENTRIES+IMPLIED_ENTRIES;
begin
  saved := model;
  undefine update;
  queued_before := OUTRIGHT_ENTRIES + IMPLIED_ENTRIES;
  while model.outright_count + model.implied_count < queued_before do
    queued_before := model.outright_count + model.implied_count;
    cycle(false, update, true, true, implied_only);
  end;
  assert !(queued() & would_replace(queue_head(), true, implied_only))
    "stalled stream keeps a queued message that would replace a waiting entry";
  model := saved;
end;
end;

-- checks

-- An outright message is still in the block while it is expected and not removed. This catches a
-- message that is lost or overwritten before the next outright message leaves.
function in_block(sequence: sequence_t): boolean;
begin
  return (exists n: 0..INGRESS_ENTRIES-1 do n < model.ingress_count & model.ingress[n].sequence = sequence end)
       | (model.stage_l1.valid & model.stage_l1.update.sequence = sequence)
       | (model.stage_l2.valid & model.stage_l2.update.sequence = sequence)
       | (model.stage_l3.valid & model.stage_l3.update.sequence = sequence)
       | (exists n: 0..OUTRIGHT_ENTRIES-1 do
            n < model.outright_count & model.outright_queue[n].sequence = sequence end)
       | (model.output_valid & !model.output.implied & model.output.outright.sequence = sequence)
       | (exists n: 0..CONFLATION_ENTRIES-1 do
            n < model.waiting_count & !model.waiting[n].implied & model.waiting[n].outright.sequence = sequence end);
end;

invariant "outright message in the block until it leaves or is replaced"
  forall n: 0..UPDATES-1 do
    n < model.expected_count -> (in_block(model.expected[n].message.sequence) = !model.expected[n].removed)
  end;

invariant "banks equal the reference books"
  pipeline_idle() -> model.bank = model.accepted;

invariant "mirrors and buffer equal the reference top two levels"
  pipeline_idle() -> mirrors_match();

invariant "implied stores equal the implied levels of the reference books"
  spread_idle() -> stores_match();

invariant "every outright message published or replaced"
  all_idle() -> model.expected_count = 0;

invariant "receiver's books equal the banks once the stream drains"
  all_idle() -> model.receiver_books = model.bank;

invariant "receiver's implied levels equal the stores once the stream drains"
  all_idle() -> model.receiver = model.store;
