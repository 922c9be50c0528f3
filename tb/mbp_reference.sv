// Reference model of the YARDANG-MBP books, messages and implied levels
`timescale 1ns/1ps

package mbp_reference;

  localparam int INSTRUMENTS = 256;
  localparam int SPREADS = 256;
  localparam int MAX_DEPTH = 10;
  localparam int PRICE_LIMIT = 1073741823;

  localparam int OP_ADD = 0;
  localparam int OP_CHANGE = 1;
  localparam int OP_DELETE = 2;

  localparam int BID = 0;
  localparam int ASK = 1;

  localparam int ACTION_INSERT = 0;
  localparam int ACTION_CHANGE = 1;
  localparam int ACTION_DELETE = 2;
  localparam int ACTION_SET = 0;
  localparam int ACTION_CLEAR = 2;

  // REVISION fields at release 1.2
  localparam bit [3:0] ECO_LEVEL_BASE = 4'd0;
  localparam bit [3:0] ECO_LEVEL_FINAL = 4'd1;

  typedef struct {
    bit [127:0] message;
    int index;
    longint accept_cycle;
  } expected_t;

  typedef struct {
    int index;
    bit [127:0] top;
  } top_entry_t;

  typedef struct {
    bit has_message;
    bit [127:0] message;
    int leg;
    int index;
  } effect_t;

  typedef struct {
    bit [15:0] address;
    bit write;
    bit [31:0] wdata;
    bit [2:0] size;
    bit [1:0] trans;
    bit select;
    bit done;
    bit error;
    bit aborted;
    bit [31:0] rdata;
    longint issue_cycle;
    longint finish_cycle;
  } ahb_request_t;

  class ahb_list;
    ahb_request_t items[$];

    function void add(bit [15:0] address, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2,
                      bit [1:0] trans = 2'd2, bit select = 1'b1);
      ahb_request_t request;
      request.address = address;
      request.write = write;
      request.wdata = wdata;
      request.size = size;
      request.trans = trans;
      request.select = select;
      request.done = 0;
      request.error = 0;
      request.aborted = 0;
      request.rdata = 0;
      request.issue_cycle = 0;
      request.finish_cycle = 0;
      items.push_back(request);
    endfunction
  endclass

  // Field access
  function automatic bit [127:0] make_update(int op, int side, int instrument, bit [31:0] sequence_number,
                                             int price, bit [31:0] quantity, bit [20:0] reserved = 0);
    bit [127:0] word;
    word = 0;
    word[127:126] = op[1:0];
    word[125] = side[0];
    word[124:117] = instrument[7:0];
    word[116:96] = reserved;
    word[95:64] = sequence_number;
    word[63:32] = price;
    word[31:0] = quantity;
    return word;
  endfunction

  function automatic bit [127:0] make_message(int kind, int action, int side, int level, int id,
                                              bit [31:0] sequence_number, int price, bit [31:0] quantity);
    bit [127:0] word;
    word = 0;
    word[127:126] = kind[1:0];
    word[125:124] = action[1:0];
    word[123] = side[0];
    word[122:119] = level[3:0];
    word[118:111] = id[7:0];
    word[95:64] = sequence_number;
    word[63:32] = price;
    word[31:0] = quantity;
    return word;
  endfunction

  function automatic string describe_update(bit [127:0] word);
    return $sformatf("op %0d side %0d instrument %0d seq %0d price %0d qty %0d",
                     word[127:126], word[125], word[124:117], word[95:64],
                     $signed(word[63:32]), word[31:0]);
  endfunction

  function automatic string describe_message(bit [127:0] word);
    string kind;
    kind = (word[127:126] == 0) ? "outright" : ((word[127:126] == 1) ? "implied" : "kind?");
    return $sformatf("%s action %0d side %0d level %0d id %0d reserved %h seq %0d price %0d qty %0d",
                     kind, word[125:124], word[123], word[122:119], word[118:111], word[110:96],
                     word[95:64], $signed(word[63:32]), word[31:0]);
  endfunction

  function automatic bit [63:0] level_word(bit [127:0] pair, int level);
    return pair[64 * level +: 64];
  endfunction

  function automatic string describe_level(bit [63:0] level);
    if (level[31:0] == 0)
      return "empty";
    return $sformatf("%0d x %0d", $signed(level[63:32]), level[31:0]);
  endfunction

  // Generator of the bench's own, so that both simulators draw one stream
  class mbp_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Implied pricing of one lane
  function automatic bit [127:0] lane_levels(bit [127:0] first, bit [127:0] second, bit ask_lane);
    longint price[4];
    longint quantity[4];
    bit used[4];
    int count;
    bit [127:0] result;

    count = 0;
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        longint first_price;
        longint second_price;
        longint first_quantity;
        longint second_quantity;
        longint candidate_price;
        longint candidate_quantity;
        bit merged;

        first_quantity = longint'(first[64 * i +: 32]);
        second_quantity = longint'(second[64 * j +: 32]);
        if (first_quantity != 0 && second_quantity != 0) begin
          first_price = longint'($signed(first[64 * i + 32 +: 32]));
          second_price = longint'($signed(second[64 * j + 32 +: 32]));
          candidate_price = first_price - second_price;
          candidate_quantity = (first_quantity < second_quantity) ? first_quantity : second_quantity;

          merged = 0;
          for (int k = 0; k < count; k++) begin
            if (!merged && price[k] == candidate_price) begin
              quantity[k] = quantity[k] + candidate_quantity;
              if (quantity[k] > longint'(32'hFFFF_FFFF))
                quantity[k] = longint'(32'hFFFF_FFFF);
              merged = 1;
            end
          end
          if (!merged) begin
            price[count] = candidate_price;
            quantity[count] = candidate_quantity;
            count++;
          end
        end
      end
    end

    // best two by price
    result = 0;
    for (int k = 0; k < 4; k++)
      used[k] = 0;
    for (int level = 0; level < 2; level++) begin
      int best;
      best = -1;
      for (int k = 0; k < count; k++) begin
        if (!used[k]) begin
          if (best < 0)
            best = k;
          else if (!ask_lane && price[k] > price[best])
            best = k;
          else if (ask_lane && price[k] < price[best])
            best = k;
        end
      end
      if (best >= 0) begin
        used[best] = 1;
        result[64 * level + 32 +: 32] = price[best][31:0];
        result[64 * level +: 32] = quantity[best][31:0];
      end
    end
    return result;
  endfunction

  class mbp_model;
    int depth;

    // books
    int book_price[INSTRUMENTS][2][MAX_DEPTH];
    bit [31:0] book_quantity[INSTRUMENTS][2][MAX_DEPTH];

    // applied updates
    int applied;
    int index_of_sequence[bit [31:0]];
    top_entry_t top_history[INSTRUMENTS * 2][$];
    expected_t expected[$];
    int delivered_index;

    // tables as last written
    bit [127:0] dependency[INSTRUMENTS];
    bit [31:0] definition[SPREADS];
    bit [31:0] definition_candidates[SPREADS][$];

    // receiver view
    bit [63:0] view[SPREADS][2][2];
    int seen_price[INSTRUMENTS][2][MAX_DEPTH];
    bit [31:0] seen_quantity[INSTRUMENTS][2][MAX_DEPTH];
    int last_implied_index;
    bit unlisted_change[SPREADS];
    int stale_from[SPREADS];

    // what each applied update sent, for the stage model
    bit record_effects;
    effect_t effects[$];
    bit [31:0] sequence_at[int];

    // counters
    bit [31:0] count_accepted;
    bit [31:0] count_opcode;
    bit [31:0] count_price;
    bit [31:0] count_quantity;
    bit [31:0] count_exists;
    bit [31:0] count_missing;
    bit [31:0] count_full;
    bit [31:0] count_outright;
    bit [31:0] count_implied;
    int count_removed;

    // conflation enabled
    bit conflation;

    // Outright messages are never removed while this is set (CONTROL bits 0
    // and 1 both 1 since the last quiet point)
    bit implied_only;

    // CONTROL as the core holds it, in the revision of the build
    bit final_build;
    bit [1:0] control;

    // removal across an insert or delete of the book allowed, for a fault
    // that only the receiver's books show
    bit lenient;


    function new(int depth_value = 8);
      depth = depth_value;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < INSTRUMENTS; i++) begin
        for (int s = 0; s < 2; s++) begin
          for (int l = 0; l < MAX_DEPTH; l++) begin
            book_price[i][s][l] = 0;
            book_quantity[i][s][l] = 0;
            seen_price[i][s][l] = 0;
            seen_quantity[i][s][l] = 0;
          end
          top_history[i * 2 + s].delete();
        end
        dependency[i] = 0;
      end
      for (int s = 0; s < SPREADS; s++) begin
        definition[s] = 0;
        definition_candidates[s].delete();
        definition_candidates[s].push_back(0);
        for (int side = 0; side < 2; side++)
          for (int l = 0; l < 2; l++)
            view[s][side][l] = 0;
        unlisted_change[s] = 0;
        stale_from[s] = 0;
      end
      applied = 0;
      index_of_sequence.delete();
      sequence_at.delete();
      effects.delete();
      record_effects = 0;
      expected.delete();
      delivered_index = 0;
      last_implied_index = 0;
      count_accepted = 0;
      count_opcode = 0;
      count_price = 0;
      count_quantity = 0;
      count_exists = 0;
      count_missing = 0;
      count_full = 0;
      count_outright = 0;
      count_implied = 0;
      count_removed = 0;
      conflation = 0;
      implied_only = 0;
      control = 0;
    endfunction

    // Registers of the revision. Both CONTROL bits are written by one write,
    // and the base revision ignores it.
    function void write_control(bit [31:0] value);
      if (final_build)
        control = value[1:0];
    endfunction

    function bit [31:0] control_word();
      return final_build ? {30'd0, control} : 32'd0;
    endfunction

    function bit [31:0] revision_word();
      return final_build ? {20'd0, 4'd1, 4'd0, ECO_LEVEL_FINAL} : {20'd0, 4'd0, 4'd0, ECO_LEVEL_BASE};
    endfunction

    // Book queries
    function int full_levels(int instrument, int side);
      int count;
      count = 0;
      for (int l = 0; l < depth; l++)
        if (book_quantity[instrument][side][l] != 0)
          count++;
      return count;
    endfunction

    function int find_price(int instrument, int side, int price);
      for (int l = 0; l < depth; l++)
        if (book_quantity[instrument][side][l] != 0 && book_price[instrument][side][l] == price)
          return l;
      return -1;
    endfunction

    function bit better(int side, int price, int other);
      return (side == BID) ? (price > other) : (price < other);
    endfunction

    function bit [127:0] top_pair(int instrument, int side);
      bit [127:0] pair;
      pair = 0;
      for (int l = 0; l < 2; l++) begin
        if (book_quantity[instrument][side][l] != 0) begin
          pair[64 * l + 32 +: 32] = book_price[instrument][side][l];
          pair[64 * l +: 32] = book_quantity[instrument][side][l];
        end
      end
      return pair;
    endfunction

    function bit [127:0] top_at(int instrument, int side, int index);
      int book;
      book = instrument * 2 + side;
      for (int k = top_history[book].size() - 1; k >= 0; k--)
        if (top_history[book][k].index <= index)
          return top_history[book][k].top;
      return 0;
    endfunction

    // Tables
    function bit listed(int instrument, int spread);
      int count;
      count = dependency[instrument][123:120];
      for (int n = 0; n < 15; n++)
        if (n < count && dependency[instrument][8 * n +: 8] == spread[7:0])
          return 1;
      return 0;
    endfunction

    function void trigger_spread(int spread, int index);
      unlisted_change[spread] = 0;
      stale_from[spread] = index;
    endfunction

    // Table writes. The lower bound names the last update known to have passed
    // L3 before the write began, so the job that the write starts sees it.
    function void write_definition(int spread, bit [31:0] word, int lower);
      definition[spread] = word;
      trigger_spread(spread, lower);
    endfunction

    function void propose_definition(int spread, bit [31:0] word);
      definition_candidates[spread].push_back(word);
    endfunction

    function void write_dependency(int instrument, bit [127:0] word, int lower);
      dependency[instrument] = word;
      for (int s = 0; s < SPREADS; s++)
        if (listed(instrument, s))
          trigger_spread(s, lower);
    endfunction

    // Implied levels at a snapshot
    function void implied_at(bit [31:0] word, int index, output bit [127:0] bid_pair, output bit [127:0] ask_pair);
      int leg_a;
      int leg_b;
      bit [127:0] a_bid;
      bit [127:0] a_ask;
      bit [127:0] b_bid;
      bit [127:0] b_ask;

      bid_pair = 0;
      ask_pair = 0;
      if (!word[31])
        return;
      leg_a = word[7:0];
      leg_b = word[15:8];
      a_bid = top_at(leg_a, BID, index);
      a_ask = top_at(leg_a, ASK, index);
      b_bid = top_at(leg_b, BID, index);
      b_ask = top_at(leg_b, ASK, index);
      bid_pair = lane_levels(a_bid, b_ask, 0);
      ask_pair = lane_levels(a_ask, b_bid, 1);
    endfunction

    function bit [63:0] implied_level(bit [31:0] word, int index, int side, int level);
      bit [127:0] bid_pair;
      bit [127:0] ask_pair;
      implied_at(word, index, bid_pair, ask_pair);
      return (side == BID) ? level_word(bid_pair, level) : level_word(ask_pair, level);
    endfunction

    // Accepted update
    function void accept(bit [127:0] word, longint cycle);
      int op;
      int side;
      int instrument;
      int price;
      bit [31:0] quantity;
      bit [31:0] sequence_number;
      bit [127:0] top_before;
      bit [127:0] top_after;
      int level;

      op = word[127:126];
      side = word[125];
      instrument = word[124:117];
      sequence_number = word[95:64];
      price = $signed(word[63:32]);
      quantity = word[31:0];
      count_accepted++;

      // format checks
      if (op == 3) begin
        count_opcode++;
        return;
      end
      if (price > PRICE_LIMIT || price < -PRICE_LIMIT) begin
        count_price++;
        return;
      end
      if (op != OP_DELETE && quantity == 0) begin
        count_quantity++;
        return;
      end

      applied++;
      index_of_sequence[sequence_number] = applied;
      sequence_at[applied] = sequence_number;
      if (record_effects) begin
        effect_t effect;
        effect.has_message = 0;
        effect.message = 0;
        effect.leg = -1;
        effect.index = applied;
        effects.push_back(effect);
      end
      top_before = top_pair(instrument, side);

      // book checks and the change
      level = find_price(instrument, side, price);
      if (op == OP_ADD) begin
        if (level >= 0) begin
          count_exists++;
          return;
        end
        level = 0;
        for (int l = 0; l < depth; l++)
          if (book_quantity[instrument][side][l] != 0 && better(side, book_price[instrument][side][l], price))
            level = l + 1;
        if (level >= depth) begin
          count_full++;
          return;
        end
        for (int l = depth - 1; l > level; l--) begin
          book_price[instrument][side][l] = book_price[instrument][side][l - 1];
          book_quantity[instrument][side][l] = book_quantity[instrument][side][l - 1];
        end
        book_price[instrument][side][level] = price;
        book_quantity[instrument][side][level] = quantity;
        push_expected(make_message(0, ACTION_INSERT, side, level, instrument, sequence_number, price, quantity), cycle);
      end else if (op == OP_CHANGE) begin
        if (level < 0) begin
          count_missing++;
          return;
        end
        book_quantity[instrument][side][level] = quantity;
        push_expected(make_message(0, ACTION_CHANGE, side, level, instrument, sequence_number, price, quantity), cycle);
      end else begin
        if (level < 0) begin
          count_missing++;
          return;
        end
        for (int l = level; l < depth - 1; l++) begin
          book_price[instrument][side][l] = book_price[instrument][side][l + 1];
          book_quantity[instrument][side][l] = book_quantity[instrument][side][l + 1];
        end
        book_price[instrument][side][depth - 1] = 0;
        book_quantity[instrument][side][depth - 1] = 0;
        push_expected(make_message(0, ACTION_DELETE, side, level, instrument, sequence_number, price, 0), cycle);
      end

      // leg change
      top_after = top_pair(instrument, side);
      if (top_after != top_before) begin
        top_entry_t entry;
        entry.index = applied;
        entry.top = top_after;
        top_history[instrument * 2 + side].push_back(entry);
        if (record_effects)
          effects[effects.size() - 1].leg = instrument;
        for (int s = 0; s < SPREADS; s++) begin
          if (listed(instrument, s))
            trigger_spread(s, applied);
          else if (definition[s][31] && (definition[s][7:0] == instrument || definition[s][15:8] == instrument))
            unlisted_change[s] = 1;
        end
      end
    endfunction

    function void push_expected(bit [127:0] message, longint cycle);
      expected_t entry;
      entry.message = message;
      entry.index = applied;
      entry.accept_cycle = cycle;
      expected.push_back(entry);
      if (record_effects) begin
        effects[effects.size() - 1].has_message = 1;
        effects[effects.size() - 1].message = message;
      end
    endfunction

    function bit [31:0] sequence_of(int index);
      return sequence_at.exists(index) ? sequence_at[index] : 32'd0;
    endfunction

    // A waiting change can be removed only for the next change of its level,
    // with no insert or delete of its book in between.
    function bit removable(int entry);
      bit [127:0] waiting;
      waiting = expected[entry].message;
      if (waiting[125:124] != ACTION_CHANGE)
        return 0;
      for (int later = entry + 1; later < expected.size(); later++) begin
        bit [127:0] message;
        message = expected[later].message;
        if (message[123] == waiting[123] && message[118:111] == waiting[118:111]) begin
          if (message[125:124] != ACTION_CHANGE && !lenient)
            return 0;
          if (message[122:119] == waiting[122:119])
            return 1;
        end
      end
      return 0;
    endfunction

    // A change at the head that a later change of its level follows, with an
    // insert or delete at or above that level in between
    function bit passed_over_insert(bit [127:0] message);
      bit moved;
      if (expected.size() == 0 || expected[0].message != message)
        return 0;
      moved = 0;
      for (int later = 1; later < expected.size(); later++) begin
        bit [127:0] other;
        other = expected[later].message;
        if (other[123] == message[123] && other[118:111] == message[118:111]) begin
          if (other[125:124] != ACTION_CHANGE && other[122:119] <= message[122:119])
            moved = 1;
          else if (other[125:124] == ACTION_CHANGE && other[122:119] == message[122:119])
            return moved;
        end
      end
      return 0;
    endfunction

    // Receiver's book
    function void apply_seen(bit [127:0] message);
      int side;
      int level;
      int instrument;
      side = message[123];
      level = message[122:119];
      instrument = message[118:111];
      if (level >= depth)
        return;
      if (message[125:124] == ACTION_INSERT) begin
        for (int l = depth - 1; l > level; l--) begin
          seen_price[instrument][side][l] = seen_price[instrument][side][l - 1];
          seen_quantity[instrument][side][l] = seen_quantity[instrument][side][l - 1];
        end
      end else if (message[125:124] == ACTION_DELETE) begin
        for (int l = level; l < depth - 1; l++) begin
          seen_price[instrument][side][l] = seen_price[instrument][side][l + 1];
          seen_quantity[instrument][side][l] = seen_quantity[instrument][side][l + 1];
        end
        seen_price[instrument][side][depth - 1] = 0;
        seen_quantity[instrument][side][depth - 1] = 0;
        return;
      end
      seen_price[instrument][side][level] = $signed(message[63:32]);
      seen_quantity[instrument][side][level] = message[31:0];
    endfunction

    // Outright message check
    function string check_outright(bit [127:0] message, output longint accept_cycle);
      expected_t head;
      int found;
      accept_cycle = -1;
      if (expected.size() == 0)
        return $sformatf("unexpected outright message: got %s", describe_message(message));
      found = 0;
      if (conflation && !implied_only && message != expected[0].message) begin
        found = -1;
        for (int k = 1; k < expected.size() && found < 0; k++)
          if (expected[k].message == message)
            found = k;
        if (found < 0)
          found = 0;
        for (int k = 0; k < found; k++)
          if (!removable(k))
            return $sformatf("outright message %s leaves while %s, which no later change of its level can replace, has not left",
                             describe_message(message), describe_message(expected[k].message));
        for (int k = 0; k < found; k++) begin
          void'(expected.pop_front());
          count_removed++;
        end
      end
      head = expected.pop_front();
      accept_cycle = head.accept_cycle;
      if (message != head.message)
        return $sformatf("outright message differs: expected %s, got %s",
                         describe_message(head.message), describe_message(message));
      delivered_index = head.index;
      count_outright++;
      apply_seen(message);
      return "";
    endfunction

    // Implied message check
    function string check_implied(bit [127:0] message);
      int action;
      int side;
      int level;
      int spread;
      bit [31:0] sequence_number;
      int index;
      bit [63:0] got;
      bit matched;
      string candidates;

      action = message[125:124];
      side = message[123];
      level = message[122:119];
      spread = message[118:111];
      sequence_number = message[95:64];
      got = message[63:0];

      if (message[110:96] != 0)
        return $sformatf("implied message with reserved bits set: %s", describe_message(message));
      if (action != ACTION_SET && action != ACTION_CLEAR)
        return $sformatf("implied message with action %0d: %s", action, describe_message(message));
      if (level > 1)
        return $sformatf("implied message at level %0d: %s", level, describe_message(message));
      if (action == ACTION_SET && got[31:0] == 0)
        return $sformatf("implied set with quantity 0: %s", describe_message(message));
      if (action == ACTION_CLEAR && got != 0)
        return $sformatf("implied clear with price or quantity: %s", describe_message(message));

      // snapshot of the message
      if (sequence_number == 0 && !index_of_sequence.exists(sequence_number))
        index = 0;
      else if (index_of_sequence.exists(sequence_number))
        index = index_of_sequence[sequence_number];
      else
        return $sformatf("implied message names sequence %0d, which no update since the reset passed L3: %s",
                         sequence_number, describe_message(message));
      if (index < last_implied_index)
        return $sformatf("implied message snapshot goes back from update %0d to %0d: %s",
                         last_implied_index, index, describe_message(message));
      if (expected.size() > 0 && expected[0].index <= index)
        return $sformatf("implied message overtakes the outright message of update %0d (%s): %s",
                         expected[0].index, describe_message(expected[0].message), describe_message(message));

      // level at that snapshot
      matched = 0;
      candidates = "";
      for (int k = 0; k < definition_candidates[spread].size(); k++) begin
        bit [63:0] level_expected;
        level_expected = implied_level(definition_candidates[spread][k], index, side, level);
        candidates = {candidates, $sformatf(" [definition %h: %s]", definition_candidates[spread][k],
                                            describe_level(level_expected))};
        if (level_expected == got)
          matched = 1;
      end
      if (!matched) begin
        string older;
        older = "";
        for (int j = index - 1; j >= 0 && older == ""; j--)
          if (implied_level(definition[spread], j, side, level) == got)
            older = $sformatf(" (it matches the books of update %0d)", j);
        return $sformatf("implied level differs from the books at update %0d: expected%s, got %s%s",
                         index, candidates, describe_message(message), older);
      end

      // change against the receiver view
      if (!conflation && action == ACTION_SET && view[spread][side][level] == got)
        return $sformatf("implied set repeats the level the receiver holds: %s", describe_message(message));
      if (!conflation && action == ACTION_CLEAR && view[spread][side][level][31:0] == 0)
        return $sformatf("implied clear of a level that is already empty: %s", describe_message(message));
      view[spread][side][level] = got;
      last_implied_index = index;
      count_implied++;
      return "";
    endfunction

    // End state
    function string check_end_state();
      string report;
      int errors;
      report = "";
      errors = 0;
      for (int s = 0; s < SPREADS; s++) begin
        bit [127:0] bid_pair;
        bit [127:0] ask_pair;
        bit same;
        implied_at(definition[s], applied, bid_pair, ask_pair);
        same = (view[s][BID][0] == level_word(bid_pair, 0)) && (view[s][BID][1] == level_word(bid_pair, 1)) &&
               (view[s][ASK][0] == level_word(ask_pair, 0)) && (view[s][ASK][1] == level_word(ask_pair, 1));
        if (!same && unlisted_change[s]) begin
          for (int j = stale_from[s]; j <= applied && !same; j++) begin
            bit [127:0] old_bid;
            bit [127:0] old_ask;
            implied_at(definition[s], j, old_bid, old_ask);
            same = (view[s][BID][0] == level_word(old_bid, 0)) && (view[s][BID][1] == level_word(old_bid, 1)) &&
                   (view[s][ASK][0] == level_word(old_ask, 0)) && (view[s][ASK][1] == level_word(old_ask, 1));
          end
        end
        if (!same && errors < 4) begin
          report = {report, $sformatf("\n  spread %0d (definition %h): expected bid %s, %s ask %s, %s; received bid %s, %s ask %s, %s",
                                      s, definition[s],
                                      describe_level(level_word(bid_pair, 0)), describe_level(level_word(bid_pair, 1)),
                                      describe_level(level_word(ask_pair, 0)), describe_level(level_word(ask_pair, 1)),
                                      describe_level(view[s][BID][0]), describe_level(view[s][BID][1]),
                                      describe_level(view[s][ASK][0]), describe_level(view[s][ASK][1]))};
        end
        if (!same)
          errors++;
      end
      if (errors > 0)
        return $sformatf("%0d spreads hold implied levels other than those of the final books:%s", errors, report);
      return check_seen_books();
    endfunction

    // Receiver's books against the banks
    function string check_seen_books();
      string report;
      int errors;
      report = "";
      errors = 0;
      for (int i = 0; i < INSTRUMENTS; i++) begin
        for (int side = 0; side < 2; side++) begin
          bit same;
          string held;
          string received;
          same = 1;
          held = "";
          received = "";
          for (int l = 0; l < depth; l++) begin
            if (seen_quantity[i][side][l] != book_quantity[i][side][l] ||
                (book_quantity[i][side][l] != 0 && seen_price[i][side][l] != book_price[i][side][l]))
              same = 0;
            held = {held, " ", describe_level({book_price[i][side][l], book_quantity[i][side][l]})};
            received = {received, " ", describe_level({seen_price[i][side][l], seen_quantity[i][side][l]})};
          end
          if (!same && errors < 4)
            report = {report, $sformatf("\n  instrument %0d side %0d: book%s; received%s", i, side, held, received)};
          if (!same)
            errors++;
        end
      end
      if (errors > 0)
        return $sformatf("%0d books as received differ from the books:%s", errors, report);
      return "";
    endfunction

    // Settle after quiescence
    function void settle();
      for (int s = 0; s < SPREADS; s++) begin
        definition_candidates[s].delete();
        definition_candidates[s].push_back(definition[s]);
      end
    endfunction

    function bit [63:0] view_level(int spread, int side, int level);
      return view[spread][side][level];
    endfunction
  endclass

  // Output stage, cycle by cycle, for directed cases whose messages are known.
  // The base revision is a capacity of one without replacement (the skid
  // register), the final revision a capacity of eight with it.
  class mbp_stage;
    mbp_model model;
    int capacity;
    bit conflating;

    bit [127:0] entries[$];
    bit output_valid;
    bit [127:0] output_message;
    bit [127:0] outright_queue[$];
    bit [127:0] implied_queue[$];
    bit [127:0] sent_outright[$];
    bit [127:0] sent_implied[$];
    bit [127:0] left[$];
    int entered;
    int removed;
    int in_place;
    int most_waiting;
    string fault;

    // implied stores as the lanes hold them
    bit [63:0] store[SPREADS][2][2];

    function new(mbp_model model_handle, int capacity_value, bit conflating_value);
      model = model_handle;
      capacity = capacity_value;
      conflating = conflating_value;
      output_valid = 0;
      output_message = 0;
      entered = 0;
      removed = 0;
      in_place = 0;
      most_waiting = 0;
      fault = "";
      for (int s = 0; s < SPREADS; s++)
        for (int side = 0; side < 2; side++)
          for (int l = 0; l < 2; l++)
            store[s][side][l] = model.view_level(s, side, l);
    endfunction

    // Messages that L3 or the lanes send in the next cycle
    function void send(bit [127:0] message);
      if (message[127:126] == 0)
        sent_outright.push_back(message);
      else
        sent_implied.push_back(message);
    endfunction

    // Job of one spread at a snapshot, against the lane stores
    function void job(int spread, bit [31:0] word, int index);
      bit [127:0] pair[2];
      model.implied_at(word, index, pair[BID], pair[ASK]);
      for (int side = 0; side < 2; side++) begin
        for (int l = 0; l < 2; l++) begin
          bit [63:0] now;
          bit [63:0] stored;
          now = level_word(pair[side], l);
          stored = store[spread][side][l];
          if (now[31:0] != 0 && now != stored)
            send(make_message(1, ACTION_SET, side, l, spread, model.sequence_of(index), $signed(now[63:32]),
                              now[31:0]));
          else if (now[31:0] == 0 && stored[31:0] != 0)
            send(make_message(1, ACTION_CLEAR, side, l, spread, model.sequence_of(index), 0, 0));
          store[spread][side][l] = now;
        end
      end
    endfunction

    // Jobs of a leg change, in list order
    function void leg_jobs(int instrument, int index);
      bit [127:0] word;
      word = model.dependency[instrument];
      for (int n = 0; n < 15; n++) begin
        int spread;
        spread = word[8 * n +: 8];
        if (n < word[123:120] && model.definition[spread][31])
          job(spread, model.definition[spread], index);
      end
    endfunction

    function bit holds_content(bit [127:0] message);
      if (message[127:126] == 0)
        return message[125:124] == ACTION_CHANGE;
      return 1;
    endfunction

    function bit same_level(bit [127:0] first, bit [127:0] second);
      return first[127:126] == second[127:126] && first[123:111] == second[123:111];
    endfunction

    // Newest matching entry. With implied-only conflation (control bit 1) an
    // outright entry is never a candidate, and matching needs the same kind.
    function int candidate(bit [127:0] message, bit [1:0] control);
      if (!conflating || !control[0] || !holds_content(message))
        return -1;
      if (control[1] && message[127:126] == 0)
        return -1;
      for (int k = entries.size() - 1; k >= 0; k--)
        if (holds_content(entries[k]) && same_level(entries[k], message))
          return k;
      return -1;
    endfunction

    // Cases 1 and 2
    function bit prevented(int k);
      bit implied_behind;
      bit outright_behind;
      if (entries[k][127:126] != 0)
        return 0;
      implied_behind = 0;
      outright_behind = 0;
      for (int later = k + 1; later < entries.size(); later++) begin
        if (entries[later][127:126] != 0) begin
          implied_behind = 1;
        end else begin
          outright_behind = 1;
          if (entries[later][125:124] != ACTION_CHANGE && entries[later][123] == entries[k][123] &&
              entries[later][118:111] == entries[k][118:111])
            return 1;
        end
      end
      return implied_behind && outright_behind;
    endfunction

    function bit replaces(bit [127:0] message, bit [1:0] control);
      int k;
      k = candidate(message, control);
      return k >= 0 && !prevented(k);
    endfunction

    function void arrive(bit [127:0] message, bit [1:0] control, bit oldest_moves);
      int k;
      k = candidate(message, control);
      if (k >= 0 && !(k == 0 && oldest_moves) && !prevented(k)) begin
        bit only_implied;
        removed++;
        only_implied = entries[k][127:126] == 0 && k < entries.size() - 1;
        for (int later = k + 1; later < entries.size(); later++)
          if (entries[later][127:126] == 0)
            only_implied = 0;
        if (only_implied) begin
          entries[k] = message;
          in_place++;
          return;
        end
        entries.delete(k);
      end
      entries.push_back(message);
    endfunction

    // One cycle and the edge that ends it
    function void cycle(bit ready, bit [1:0] control);
      bit offered;
      bit open;
      bit oldest_moves;
      bit [127:0] message;

      // offer, on the state at the start of the cycle
      offered = 0;
      message = 0;
      if (entries.size() < capacity) begin
        offered = 1;
        if (outright_queue.size() > 0)
          message = outright_queue.pop_front();
        else if (sent_outright.size() > 0)
          message = sent_outright.pop_front();
        else if (implied_queue.size() > 0)
          message = implied_queue.pop_front();
        else if (sent_implied.size() > 0)
          message = sent_implied.pop_front();
        else
          offered = 0;
      end else if (conflating) begin
        if (outright_queue.size() > 0) begin
          if (replaces(outright_queue[0], control)) begin
            message = outright_queue.pop_front();
            offered = 1;
          end
        end else if (implied_queue.size() > 0 && replaces(implied_queue[0], control)) begin
          message = implied_queue.pop_front();
          offered = 1;
        end
      end
      if (offered)
        entered++;
      while (sent_outright.size() > 0)
        outright_queue.push_back(sent_outright.pop_front());
      while (sent_implied.size() > 0)
        implied_queue.push_back(sent_implied.pop_front());

      // edge
      open = !output_valid || ready;
      if (output_valid && ready) begin
        left.push_back(output_message);
        output_valid = 0;
      end
      oldest_moves = open && entries.size() > 0;
      if (offered) begin
        if (open && entries.size() == 0) begin
          output_message = message;
          output_valid = 1;
        end else begin
          arrive(message, control, oldest_moves);
        end
      end
      if (oldest_moves) begin
        output_message = entries.pop_front();
        output_valid = 1;
      end
      if (entries.size() > most_waiting)
        most_waiting = entries.size();
      if (entries.size() > capacity && fault == "")
        fault = $sformatf("stage model holds %0d entries", entries.size());
    endfunction

    function bit busy();
      return output_valid || entries.size() > 0 || outright_queue.size() > 0 || implied_queue.size() > 0 ||
             sent_outright.size() > 0 || sent_implied.size() > 0;
    endfunction

    // Stalled cycles until nothing more can move
    function void settle(bit [1:0] control);
      for (int n = 0; n < 48; n++)
        cycle(0, control);
    endfunction

    // pub_ready high until empty
    function void drain(bit [1:0] control);
      for (int n = 0; n < 256 && busy(); n++)
        cycle(1, control);
    endfunction

    function int waiting();
      return entries.size();
    endfunction
  endclass

endpackage
