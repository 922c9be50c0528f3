// Unit testbench of the spread path: mirror, walker, both implied lanes and the publisher
module tb_spread;

    localparam int LIMIT = (1 << 30) - 1;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic          clear_active = 1'b0;
    logic [7:0]    clear_addr = 8'd0;

    // Level pipeline side
    logic          i1_valid = 1'b0;
    logic [7:0]    i1_instr = 8'd0;
    logic          l3_valid = 1'b0;
    logic [31:0]   l3_seq = 32'd0;
    logic          mirror_req = 1'b0;
    logic          mirror_side = 1'b0;
    logic [7:0]    mirror_instr = 8'd0;
    logic [127:0]  mirror_data = 128'd0;
    logic          out_push = 1'b0;
    logic [127:0]  out_msg = 128'd0;

    // Register side
    logic          tbl_req = 1'b0;
    logic          tbl_sel = 1'b0;
    logic          tbl_write = 1'b0;
    logic [7:0]    tbl_addr = 8'd0;
    logic [127:0]  tbl_wdata = 128'd0;
    wire           tbl_done;
    wire  [127:0]  tbl_rdata;

    // Publish side
    logic          pub_ready = 1'b1;
    wire           pub_valid;
    wire  [127:0]  pub_data;

    // Internal nets
    wire  [2:0]    mirror_free_bid;
    wire  [2:0]    mirror_free_ask;
    wire           mirror_empty;
    wire           job_s1_valid;
    wire  [7:0]    job_s1_spread;
    wire  [7:0]    job_s1_leg_a;
    wire  [7:0]    job_s1_leg_b;
    wire           job_s1_live;
    wire  [127:0]  a_bid;
    wire  [127:0]  a_ask;
    wire  [127:0]  b_bid;
    wire  [127:0]  b_ask;
    wire  [31:0]   snap_seq;
    wire  [1:0]    bid_push;
    wire  [127:0]  bid_msg0;
    wire  [127:0]  bid_msg1;
    wire  [1:0]    ask_push;
    wire  [127:0]  ask_msg0;
    wire  [127:0]  ask_msg1;
    wire  [3:0]    out_free;
    wire  [4:0]    imp_free;
    wire           cnt_out_msg;
    wire           cnt_imp_msg;
    wire           cnt_spread_job;
    wire           walker_idle;
    wire           publish_empty;

    mbp_mirror u_mirror (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .clear_active    (clear_active),
        .clear_addr      (clear_addr),
        .l3_valid        (l3_valid),
        .l3_seq          (l3_seq),
        .mirror_req      (mirror_req),
        .mirror_side     (mirror_side),
        .mirror_instr    (mirror_instr),
        .mirror_data     (mirror_data),
        .mirror_free_bid (mirror_free_bid),
        .mirror_free_ask (mirror_free_ask),
        .mirror_empty    (mirror_empty),
        .job_s1_valid    (job_s1_valid),
        .job_s1_leg_a    (job_s1_leg_a),
        .job_s1_leg_b    (job_s1_leg_b),
        .a_bid           (a_bid),
        .a_ask           (a_ask),
        .b_bid           (b_bid),
        .b_ask           (b_ask),
        .snap_seq        (snap_seq)
    );

    mbp_walker u_walker (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (1'b0),
        .clear_active   (clear_active),
        .clear_addr     (clear_addr),
        .i1_valid       (i1_valid),
        .i1_instr       (i1_instr),
        .mirror_req     (mirror_req),
        .mirror_instr   (mirror_instr),
        .imp_free       (imp_free),
        .tbl_req        (tbl_req),
        .tbl_sel        (tbl_sel),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_done       (tbl_done),
        .tbl_rdata      (tbl_rdata),
        .job_s1_valid   (job_s1_valid),
        .job_s1_spread  (job_s1_spread),
        .job_s1_leg_a   (job_s1_leg_a),
        .job_s1_leg_b   (job_s1_leg_b),
        .job_s1_live    (job_s1_live),
        .cnt_spread_job (cnt_spread_job),
        .walker_idle    (walker_idle)
    );

    mbp_implied_lane #(.ASK(0)) u_lane_bid (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .clear_active  (clear_active),
        .clear_addr    (clear_addr),
        .job_s1_valid  (job_s1_valid),
        .job_s1_spread (job_s1_spread),
        .job_s1_live   (job_s1_live),
        .leg_a         (a_bid),
        .leg_b         (b_ask),
        .snap_seq      (snap_seq),
        .imp_push      (bid_push),
        .imp_msg0      (bid_msg0),
        .imp_msg1      (bid_msg1)
    );

    mbp_implied_lane #(.ASK(1)) u_lane_ask (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .clear_active  (clear_active),
        .clear_addr    (clear_addr),
        .job_s1_valid  (job_s1_valid),
        .job_s1_spread (job_s1_spread),
        .job_s1_live   (job_s1_live),
        .leg_a         (a_ask),
        .leg_b         (b_bid),
        .snap_seq      (snap_seq),
        .imp_push      (ask_push),
        .imp_msg0      (ask_msg0),
        .imp_msg1      (ask_msg1)
    );

    mbp_publisher u_publisher (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .out_push      (out_push),
        .out_msg       (out_msg),
        .out_free      (out_free),
        .imp_bid_push  (bid_push),
        .imp_bid_msg0  (bid_msg0),
        .imp_bid_msg1  (bid_msg1),
        .imp_ask_push  (ask_push),
        .imp_ask_msg0  (ask_msg0),
        .imp_ask_msg1  (ask_msg1),
        .imp_free      (imp_free),
        .pub_valid     (pub_valid),
        .pub_ready     (pub_ready),
        .pub_data      (pub_data),
        .cnt_out_msg   (cnt_out_msg),
        .cnt_imp_msg   (cnt_imp_msg),
        .publish_empty (publish_empty)
    );

    // Cycle count, seen by every block as the value before the edge
    int unsigned cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, text);
        if (errors > 20) begin
            $display("FAIL too many errors");
            $finish;
        end
    endtask

    // Reference pricing, all four candidates merged and sorted
    function automatic void price_lane(input logic [127:0] leg_a, input logic [127:0] leg_b,
                                       input bit ask, input bit live,
                                       output logic [63:0] level_0, output logic [63:0] level_1);
        int signed price [4];
        longint unsigned quantity [4];
        bit valid [4];
        int signed merged_price [4];
        longint unsigned merged_quantity [4];
        int count;
        int best;
        count = 0;
        for (int i = 0; i < 2; i++) begin
            for (int j = 0; j < 2; j++) begin
                int signed price_a;
                int signed price_b;
                int unsigned quantity_a;
                int unsigned quantity_b;
                price_a = leg_a[64 * i + 32 +: 32];
                quantity_a = leg_a[64 * i +: 32];
                price_b = leg_b[64 * j + 32 +: 32];
                quantity_b = leg_b[64 * j +: 32];
                valid[2 * i + j] = live && quantity_a != 0 && quantity_b != 0;
                price[2 * i + j] = price_a - price_b;
                quantity[2 * i + j] = (quantity_a < quantity_b) ? quantity_a : quantity_b;
            end
        end
        for (int k = 0; k < 4; k++) begin
            bit found;
            if (!valid[k]) continue;
            found = 0;
            for (int m = 0; m < count; m++) begin
                if (merged_price[m] == price[k]) begin
                    merged_quantity[m] += quantity[k];
                    found = 1;
                end
            end
            if (!found) begin
                merged_price[count] = price[k];
                merged_quantity[count] = quantity[k];
                count++;
            end
        end
        level_0 = 64'd0;
        level_1 = 64'd0;
        for (int level = 0; level < 2 && count > 0; level++) begin
            logic [63:0] word;
            best = 0;
            for (int m = 1; m < count; m++) begin
                if (ask ? (merged_price[m] < merged_price[best]) : (merged_price[m] > merged_price[best]))
                    best = m;
            end
            word = {merged_price[best], (merged_quantity[best] > 64'hffffffff) ? 32'hffffffff : merged_quantity[best][31:0]};
            if (level == 0) level_0 = word;
            else level_1 = word;
            merged_price[best] = merged_price[count - 1];
            merged_quantity[best] = merged_quantity[count - 1];
            count--;
        end
    endfunction

    // Leg state as applied by mirror requests, and the tables
    logic [127:0] leg_state [2][256];
    logic [127:0] book_next [2][256];
    logic [31:0]  def_table [256];
    logic [31:0]  def_read [256];
    logic [127:0] dep_table [256];
    logic [127:0] store_model [2][256];
    logic [31:0]  applied_seq = 32'd0;

    // Expected messages
    logic [127:0] expected_implied [$];
    int unsigned  expected_outright_before [$];
    logic [127:0] expected_outright [$];
    int unsigned  outright_pushed = 0;
    int unsigned  outright_received = 0;
    int unsigned  implied_received = 0;
    int unsigned  jobs = 0;
    int unsigned  pulses_out = 0;
    int unsigned  pulses_imp = 0;
    int unsigned  pulses_job = 0;
    int unsigned  last_job_cycle = 0;
    int unsigned  job_spacing_min = 1000;
    int unsigned  first_implied_cycle = 0;
    int unsigned  implied_transfer_cycles [$];
    int unsigned  outright_transfer_cycles [$];
    int unsigned  job_cycles [$];
    int unsigned  job_seen [256];

    int unsigned  last_request [2][256];
    int unsigned  offset_count [5];
    logic [7:0]   previous_leg_a = 0;
    logic [7:0]   previous_leg_b = 0;
    bit           previous_job = 0;

    function automatic logic [127:0] implied_message(input bit side, input int level, input logic [7:0] spread,
                                                     input logic [31:0] seq, input logic [63:0] word);
        logic [1:0] action;
        action = (word[31:0] != 0) ? 2'd0 : 2'd2;
        return {2'd1, action, side, 4'(level), spread, 15'd0, seq, word};
    endfunction

    // Scoreboard
    always @(posedge clk) begin
        if (rst) begin
        end else begin
            // Mirror requests and sequence numbers of the ending cycle come first
            if (mirror_req) begin
                leg_state[mirror_side][mirror_instr] = mirror_data;
                last_request[mirror_side][mirror_instr] = cycle;
                if (previous_job && (mirror_instr == previous_leg_a || mirror_instr == previous_leg_b)) offset_count[4]++;
            end
            previous_job = job_s1_valid;
            previous_leg_a = job_s1_leg_a;
            previous_leg_b = job_s1_leg_b;
            if (l3_valid) applied_seq = l3_seq;
            if (out_push) begin
                expected_outright.push_back(out_msg);
                outright_pushed++;
            end

            // A job in S1 sees every request made up to this cycle
            if (job_s1_valid) begin
                logic [31:0] definition;
                logic [63:0] level [2];
                jobs++;
                job_cycles.push_back(cycle);
                job_seen[job_s1_spread] = cycle;
                if (jobs > 1 && cycle - last_job_cycle < job_spacing_min) job_spacing_min = cycle - last_job_cycle;
                last_job_cycle = cycle;
                definition = {job_s1_live, 15'd0, job_s1_leg_b, job_s1_leg_a};
                for (int side = 0; side < 2; side++) begin
                    if (cycle - last_request[side][job_s1_leg_a] < 4) offset_count[cycle - last_request[side][job_s1_leg_a]]++;
                    if (job_s1_leg_b != job_s1_leg_a && cycle - last_request[side][job_s1_leg_b] < 4)
                        offset_count[cycle - last_request[side][job_s1_leg_b]]++;
                end
                if (definition != def_read[job_s1_spread])
                    fail($sformatf("job for spread %0d has definition %h, its read gave %h", job_s1_spread, definition, def_read[job_s1_spread]));
                for (int side = 0; side < 2; side++) begin
                    logic [127:0] leg_a;
                    logic [127:0] leg_b;
                    leg_a = leg_state[side][job_s1_leg_a];
                    leg_b = leg_state[1 - side][job_s1_leg_b];
                    price_lane(leg_a, leg_b, side, job_s1_live, level[0], level[1]);
                    for (int l = 0; l < 2; l++) begin
                        if (level[l] != store_model[side][job_s1_spread][64 * l +: 64]) begin
                            expected_implied.push_back(implied_message(side, l, job_s1_spread, applied_seq, level[l]));
                            expected_outright_before.push_back(outright_pushed);
                        end
                    end
                    store_model[side][job_s1_spread] = {level[1], level[0]};
                end
            end

            // Port transfers
            if (pub_valid && pub_ready) begin
                if (pub_data[127:126] == 2'd0) begin
                    if (expected_outright.size() == 0) fail("outright message with none expected");
                    else begin
                        logic [127:0] want;
                        want = expected_outright.pop_front();
                        if (want != pub_data) fail($sformatf("outright %h, expected %h", pub_data, want));
                    end
                    outright_received++;
                    outright_transfer_cycles.push_back(cycle);
                end else begin
                    if (expected_implied.size() == 0) fail($sformatf("implied message %h with none expected", pub_data));
                    else begin
                        logic [127:0] want;
                        int unsigned outright_needed;
                        want = expected_implied.pop_front();
                        outright_needed = expected_outright_before.pop_front();
                        if (want != pub_data) fail($sformatf("implied %h, expected %h", pub_data, want));
                        if (outright_received < outright_needed) fail("implied message ahead of its outright message");
                    end
                    implied_received++;
                    implied_transfer_cycles.push_back(cycle);
                end
            end

            // Definition reads see every table write granted before them
            if (u_walker.definition_fetch) begin
                if (u_walker.definition_rdata != def_table[u_walker.definition_fetch_spread])
                    fail($sformatf("definition read of spread %0d gave %h, table holds %h", u_walker.definition_fetch_spread,
                                   u_walker.definition_rdata, def_table[u_walker.definition_fetch_spread]));
                def_read[u_walker.definition_fetch_spread] = u_walker.definition_rdata;
            end
            if (u_walker.tbl_go && tbl_write) begin
                if (tbl_sel) def_table[tbl_addr] = tbl_wdata[31:0];
                else dep_table[tbl_addr] = tbl_wdata;
            end

            // Counter pulses, one cycle after each event
            if (cnt_out_msg) pulses_out++;
            if (cnt_imp_msg) pulses_imp++;
            if (cnt_spread_job) pulses_job++;

            // Buffer invariants
            for (int side = 0; side < 2; side++) begin
                for (int e = 0; e < 6; e++) begin
                    for (int f = e + 1; f < 6; f++) begin
                        if (side == 0 && u_mirror.gen_side[0].valid[e] && u_mirror.gen_side[0].valid[f] &&
                            u_mirror.gen_side[0].instr_flat[8 * e +: 8] == u_mirror.gen_side[0].instr_flat[8 * f +: 8])
                            fail("bid buffer holds one instrument twice");
                        if (side == 1 && u_mirror.gen_side[1].valid[e] && u_mirror.gen_side[1].valid[f] &&
                            u_mirror.gen_side[1].instr_flat[8 * e +: 8] == u_mirror.gen_side[1].instr_flat[8 * f +: 8])
                            fail("ask buffer holds one instrument twice");
                    end
                end
            end
            if (mirror_req && !mirror_side && u_mirror.gen_side[0].allocate && u_mirror.gen_side[0].free == 0 &&
                !u_mirror.gen_side[0].drain)
                fail("bid buffer overflow");
            if (mirror_req && mirror_side && u_mirror.gen_side[1].allocate && u_mirror.gen_side[1].free == 0 &&
                !u_mirror.gen_side[1].drain)
                fail("ask buffer overflow");
            if (imp_free > 16 || out_free > 8) fail($sformatf("queue free count out of range: implied %0d, outright %0d", imp_free, out_free));
        end
    end

    // Level pipeline stand-in: issue at I1, L3 three cycles later
    typedef struct {
        bit          valid;
        logic [7:0]  instr;
        bit          side;
        bit          change;
        logic [127:0] data;
        logic [31:0] seq;
    } update_t;

    update_t directed [$];
    update_t stage [3];
    bit          random_traffic = 0;
    int          random_instr_base = 160;
    int          random_instr_span = 32;
    int          random_rate = 50;
    int          random_same_rate = 0;
    logic [31:0] next_seq = 32'd1;
    int unsigned issue_cycle_last = 0;
    int unsigned issued [2][$];
    int unsigned out_issued [$];
    int          mirror_free_min [2] = '{6, 6};
    int unsigned holds = 0;

    function automatic logic [127:0] random_book(input bit side, input int level_count);
        int signed price_0;
        int signed price_1;
        int unsigned quantity_0;
        int unsigned quantity_1;
        int choice;
        choice = $urandom_range(0, 9);
        if (choice == 0) price_0 = side ? LIMIT - 5 + $urandom_range(0, 5) : -LIMIT + $urandom_range(0, 5) + 5;
        else if (choice == 1) price_0 = side ? -LIMIT + $urandom_range(0, 5) : LIMIT - $urandom_range(0, 5);
        else price_0 = $urandom_range(0, 60) - 30;
        price_1 = side ? price_0 + $urandom_range(1, 3) : price_0 - $urandom_range(1, 3);
        if (price_1 > LIMIT || price_1 < -LIMIT) level_count = 1;
        quantity_0 = ($urandom_range(0, 9) == 0) ? 32'hf000_0000 + $urandom_range(0, 1000) : $urandom_range(1, 50);
        quantity_1 = ($urandom_range(0, 9) == 0) ? 32'hf000_0000 + $urandom_range(0, 1000) : $urandom_range(1, 50);
        if (level_count == 0) return 128'd0;
        if (level_count == 1) return {64'd0, price_0, quantity_0};
        return {price_1, quantity_1, price_0, quantity_0};
    endfunction

    // In flight: not yet past L3 in the cycle whose free count is seen before the edge, which
    // is the last four issues
    function automatic int in_flight(input int side);
        int count;
        count = 0;
        if (side < 2) begin
            foreach (issued[side][k]) if (cycle - issued[side][k] < 5) count++;
        end else begin
            foreach (out_issued[k]) if (cycle - out_issued[k] < 5) count++;
        end
        return count;
    endfunction

    always @(posedge clk) begin
        update_t next;
        if (rst || clear_active) begin
            i1_valid <= 1'b0;
            l3_valid <= 1'b0;
            mirror_req <= 1'b0;
            out_push <= 1'b0;
            for (int k = 0; k < 3; k++) stage[k].valid = 0;
        end else begin
            // L3 of the job issued three cycles before
            l3_valid <= stage[2].valid;
            l3_seq <= stage[2].seq;
            mirror_req <= stage[2].valid && stage[2].change;
            mirror_side <= stage[2].side;
            mirror_instr <= stage[2].instr;
            mirror_data <= stage[2].data;
            out_push <= stage[2].valid;
            out_msg <= {2'd0, 2'd1, stage[2].side, 4'd0, stage[2].instr, 15'd0, stage[2].seq, 64'd0};
            stage[2] = stage[1];
            stage[1] = stage[0];

            // Issue
            next.valid = 0;
            if (directed.size() != 0) begin
                next = directed[0];
            end else if (random_traffic && $urandom_range(0, 99) < random_rate) begin
                next.valid = 1;
                next.side = $urandom_range(0, 1);
                next.instr = random_instr_base + (($urandom_range(0, 99) < random_same_rate) ? 7 : $urandom_range(0, random_instr_span - 1));
                next.change = $urandom_range(0, 4) != 0;
                next.data = random_book(next.side, $urandom_range(0, 2));
            end
            while (issued[0].size() > 0 && cycle - issued[0][0] > 8) void'(issued[0].pop_front());
            while (issued[1].size() > 0 && cycle - issued[1][0] > 8) void'(issued[1].pop_front());
            while (out_issued.size() > 0 && cycle - out_issued[0] > 8) void'(out_issued.pop_front());
            if (next.valid) begin
                int free;
                free = next.side ? mirror_free_ask : mirror_free_bid;
                if (free > in_flight(next.side) && out_free > in_flight(2)) begin
                    if (directed.size() != 0) void'(directed.pop_front());
                    next.seq = next_seq;
                    next_seq++;
                    issued[next.side].push_back(cycle);
                    out_issued.push_back(cycle);
                    issue_cycle_last = cycle;
                end else begin
                    next.valid = 0;
                    holds++;
                end
            end
            stage[0] = next;
            i1_valid <= next.valid;
            i1_instr <= next.instr;
            if (mirror_free_bid < mirror_free_min[0]) mirror_free_min[0] = mirror_free_bid;
            if (mirror_free_ask < mirror_free_min[1]) mirror_free_min[1] = mirror_free_ask;
        end
    end

    // Publish stream acceptance
    int ready_percent = 100;
    always @(posedge clk) pub_ready <= ($urandom_range(0, 99) < ready_percent);

    // Table access as the register block does it: the request and its fields stay until
    // tbl_done, and drop in the cycle after it
    task automatic table_access(input bit sel, input bit write, input logic [7:0] addr, input logic [127:0] data,
                                output logic [127:0] read_data);
        int waited;
        @(posedge clk);
        tbl_req <= 1'b1;
        tbl_sel <= sel;
        tbl_write <= write;
        tbl_addr <= addr;
        tbl_wdata <= data;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!tbl_done);
        if (waited > 4) fail($sformatf("table access took %0d cycles", waited));
        read_data = tbl_rdata;
        tbl_req <= 1'b0;
    endtask

    task automatic write_def(input int spread, input int leg_a, input int leg_b, input bit valid);
        logic [127:0] unused;
        table_access(1'b1, 1'b1, 8'(spread), {96'd0, valid, 15'd0, 8'(leg_b), 8'(leg_a)}, unused);
    endtask

    task automatic write_dep(input int instr, input int count, input int ids [15]);
        logic [127:0] word;
        logic [127:0] unused;
        word = 128'd0;
        word[123:120] = 4'(count);
        for (int n = 0; n < 15; n++) word[8 * n +: 8] = 8'(ids[n]);
        table_access(1'b0, 1'b1, 8'(instr), word, unused);
    endtask

    task automatic wait_quiet();
        int quiet;
        quiet = 0;
        while (quiet < 8) begin
            @(posedge clk);
            if (walker_idle && publish_empty && mirror_empty && directed.size() == 0 && !stage[0].valid &&
                !stage[1].valid && !stage[2].valid && !i1_valid && !l3_valid && !tbl_req)
                quiet++;
            else
                quiet = 0;
        end
    endtask

    function automatic update_t make_update(input int instr, input bit side, input bit change, input logic [127:0] data);
        update_t u;
        u.valid = 1;
        u.instr = 8'(instr);
        u.side = side;
        u.change = change;
        u.data = data;
        u.seq = 0;
        return u;
    endfunction

    function automatic logic [127:0] book2(input int price_0, input int quantity_0, input int price_1, input int quantity_1);
        return {32'(price_1), 32'(quantity_1), 32'(price_0), 32'(quantity_0)};
    endfunction

    // Every defined spread must end at the levels of the final legs
    task automatic check_final(input string name);
        for (int s = 0; s < 256; s++) begin
            for (int side = 0; side < 2; side++) begin
                logic [63:0] level [2];
                logic [31:0] d;
                d = def_table[s];
                price_lane(leg_state[side][d[7:0]], leg_state[1 - side][d[15:8]], side, d[31], level[0], level[1]);
                if (store_model[side][s] != {level[1], level[0]})
                    fail($sformatf("%s: spread %0d side %0d ends at %h, legs give %h", name, s, side,
                                   store_model[side][s], {level[1], level[0]}));
                if (store_model[side][s] != u_lane_bid.u_store.u_macro.mem[s] && side == 0)
                    fail($sformatf("%s: bid store of spread %0d differs from the messages", name, s));
                if (store_model[side][s] != u_lane_ask.u_store.u_macro.mem[s] && side == 1)
                    fail($sformatf("%s: ask store of spread %0d differs from the messages", name, s));
            end
        end
        if (expected_implied.size() != 0 || expected_outright.size() != 0)
            fail($sformatf("%s: %0d implied and %0d outright messages never left", name,
                           expected_implied.size(), expected_outright.size()));
    endtask

    // Latency of the first implied message after one update, and the step between spreads
    task automatic measure_latency(input int instr, input bit side, input logic [127:0] data, input int spreads,
                                   output int first, output int step_max);
        int unsigned accept;
        int unsigned jobs_before;
        int unsigned received_before;
        int unsigned outright_before;
        wait_quiet();
        received_before = implied_received;
        outright_before = outright_received;
        jobs_before = jobs;
        directed.push_back(make_update(instr, side, 1'b1, data));
        @(posedge clk);
        while (directed.size() != 0) @(posedge clk);
        accept = issue_cycle_last;
        wait_quiet();
        if (jobs - jobs_before != spreads) fail($sformatf("%0d jobs for %0d spreads", jobs - jobs_before, spreads));
        if (implied_received - received_before != spreads)
            fail($sformatf("%0d implied messages, expected %0d", implied_received - received_before, spreads));
        first = implied_transfer_cycles[received_before] - accept;
        step_max = 0;
        for (int k = received_before + 1; k < implied_received; k++)
            if (implied_transfer_cycles[k] - implied_transfer_cycles[k - 1] > step_max)
                step_max = implied_transfer_cycles[k] - implied_transfer_cycles[k - 1];
        $display("latency: outright message at %0d, first S1 at %0d, first implied message at %0d, largest step %0d, %0d spreads",
                 outright_transfer_cycles[outright_before] - accept, job_cycles[jobs_before] - accept, first, step_max, spreads);
        if (outright_transfer_cycles[outright_before] - accept != 5) fail("outright message not at cycle 5");
    endtask

    int ids [15];
    int latency;
    int step;
    int latency_seen [2];
    logic [127:0] read_back;

    initial begin
        for (int i = 0; i < 256; i++) begin
            leg_state[0][i] = 0;
            leg_state[1][i] = 0;
            def_table[i] = 0;
            def_read[i] = 0;
            dep_table[i] = 0;
            store_model[0][i] = 0;
            store_model[1][i] = 0;
            last_request[0][i] = 32'hffff_0000;
            last_request[1][i] = 32'hffff_0000;
        end

        // Reset and clear sweep
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        clear_active <= 1'b1;
        for (int a = 0; a < 256; a++) begin
            clear_addr <= 8'(a);
            @(posedge clk);
        end
        clear_active <= 1'b0;
        repeat (4) @(posedge clk);

        // Latency: spread 1 over instruments 1 and 2, both phases of the counter
        $display("test: latency");
        ids = '{default: 0};
        write_def(1, 1, 2, 1'b1);
        ids[0] = 1;
        write_dep(1, 1, ids);
        write_dep(2, 1, ids);
        directed.push_back(make_update(2, 1'b1, 1'b1, book2(50, 10, 0, 0)));
        wait_quiet();
        latency_seen = '{0, 0};
        for (int trial = 0; trial < 6; trial++) begin
            measure_latency(1, 1'b0, book2(60 + trial, 5 + trial, 0, 0), 1, latency, step);
            if (latency < 10 || latency > 11) fail($sformatf("first implied message at cycle %0d", latency));
            latency_seen[latency - 10]++;
            repeat (trial % 2) @(posedge clk);
        end
        if (latency_seen[0] == 0 || latency_seen[1] == 0) fail("latency not seen at both phases");

        // A leg in 15 spreads, one message per spread
        $display("test: leg in 15 spreads");
        for (int n = 0; n < 15; n++) begin
            ids[n] = 20 + n;
            write_def(20 + n, 10, 40 + n, 1'b1);
            directed.push_back(make_update(40 + n, 1'b1, 1'b1, book2(30 + n, 4, 0, 0)));
        end
        write_dep(10, 15, ids);
        wait_quiet();
        measure_latency(10, 1'b0, book2(90, 3, 0, 0), 15, latency, step);
        if (latency > 12) fail($sformatf("first of 15 spreads at cycle %0d", latency));
        if (step != 2) fail($sformatf("step between spreads is %0d", step));
        measure_latency(10, 1'b0, book2(91, 3, 0, 0), 15, latency, step);
        if (step != 2) fail($sformatf("step between spreads is %0d", step));

        // Two jobs for one spread back to back: the second compares with the first
        $display("test: two jobs for one spread");
        ids = '{default: 0};
        ids[0] = 60;
        ids[1] = 60;
        write_def(60, 61, 62, 1'b1);
        write_dep(61, 2, ids);
        directed.push_back(make_update(62, 1'b1, 1'b1, book2(20, 9, 21, 4)));
        wait_quiet();
        measure_latency(61, 1'b0, book2(45, 2, 44, 8), 2, latency, step);
        measure_latency(61, 1'b0, book2(46, 2, 44, 8), 2, latency, step);

        // Saturation of a merged quantity: 100 - 41 and 99 - 40 meet at 59
        $display("test: merged quantity saturates");
        ids = '{default: 0};
        ids[0] = 70;
        write_def(70, 71, 72, 1'b1);
        write_dep(71, 1, ids);
        write_dep(72, 1, ids);
        directed.push_back(make_update(72, 1'b1, 1'b1, book2(40, 32'hf000_0000, 41, 32'hf000_0000)));
        directed.push_back(make_update(71, 1'b0, 1'b1, book2(100, 32'hf000_0000, 99, 32'hf000_0000)));
        wait_quiet();
        if (store_model[0][70] != {32'd59, 32'hffff_ffff, 32'd60, 32'hf000_0000})
            fail($sformatf("saturated level %h", store_model[0][70]));
        // and the example of the specification: 59 x 5 and 59 x 2 merge to 59 x 7
        directed.push_back(make_update(72, 1'b1, 1'b1, book2(40, 2, 41, 7)));
        directed.push_back(make_update(71, 1'b0, 1'b1, book2(100, 5, 99, 3)));
        wait_quiet();
        if (store_model[0][70] != {32'd59, 32'd7, 32'd60, 32'd2})
            fail($sformatf("merged level %h", store_model[0][70]));

        // Price limits on both legs and both lanes
        $display("test: price limits");
        ids = '{default: 0};
        ids[0] = 80;
        ids[1] = 81;
        write_def(80, 82, 83, 1'b1);
        write_def(81, 83, 82, 1'b1);
        write_dep(82, 2, ids);
        write_dep(83, 2, ids);
        directed.push_back(make_update(82, 1'b0, 1'b1, book2(LIMIT, 3, LIMIT - 1, 2)));
        directed.push_back(make_update(82, 1'b1, 1'b1, book2(LIMIT, 6, 0, 0)));
        directed.push_back(make_update(83, 1'b0, 1'b1, book2(-LIMIT + 1, 4, -LIMIT, 1)));
        directed.push_back(make_update(83, 1'b1, 1'b1, book2(-LIMIT, 5, -LIMIT + 1, 8)));
        wait_quiet();
        if (store_model[0][80] != {32'h7fff_fffd, 32'd5, 32'h7fff_fffe, 32'd3}) fail($sformatf("bid at the upper limit %h", store_model[0][80]));
        if (store_model[1][80] != {32'h7fff_fffe, 32'd1, 32'h7fff_fffd, 32'd4}) fail($sformatf("ask at the upper limit %h", store_model[1][80]));
        if (store_model[0][81] != {32'h8000_0002, 32'd1, 32'h8000_0003, 32'd4}) fail($sformatf("bid at the lower limit %h", store_model[0][81]));
        if (store_model[1][81] != {32'h8000_0003, 32'd5, 32'h8000_0002, 32'd3}) fail($sformatf("ask at the lower limit %h", store_model[1][81]));

        // A disabled spread publishes its clears through the refresh set
        $display("test: disabled spread");
        begin
            int unsigned received_before;
            received_before = implied_received;
            write_def(80, 82, 83, 1'b0);
            wait_quiet();
            if (implied_received - received_before != 4)
                fail($sformatf("%0d clears for a spread with four full levels", implied_received - received_before));
            if (store_model[0][80] != 0 || store_model[1][80] != 0) fail("disabled spread keeps levels");
            write_def(80, 82, 83, 1'b1);
            wait_quiet();
        end

        // No job when the update at I1 raises no leg change
        $display("test: unconfirmed speculative read");
        begin
            int unsigned jobs_before;
            for (int trial = 0; trial < 2; trial++) begin
                jobs_before = jobs;
                wait_quiet();
                repeat (trial) @(posedge clk);
                directed.push_back(make_update(1, 1'b0, 1'b0, 128'd0));
                wait_quiet();
                if (jobs != jobs_before) fail("job from an unconfirmed speculative read");
            end
        end

        // Table read back
        table_access(1'b0, 1'b0, 8'd10, 128'd0, read_back);
        if (read_back != dep_table[10]) fail($sformatf("dependency read %h, table %h", read_back, dep_table[10]));
        table_access(1'b1, 1'b0, 8'd70, 128'd0, read_back);
        if (read_back != {96'd0, def_table[70]}) fail($sformatf("definition read %h", read_back));

        // Mirror bypass: a leg B request from two cycles before S1 to after S2
        $display("test: mirror bypass around S1");
        for (int delay = 0; delay < 8; delay++) begin
            wait_quiet();
            repeat (delay % 2) @(posedge clk);
            directed.push_back(make_update(1, 1'b0, 1'b1, book2(70 + delay, 2, 69 + delay, 1)));
            for (int k = 0; k < delay; k++) directed.push_back(make_update(100 + k, 1'b0, 1'b0, 128'd0));
            directed.push_back(make_update(2, 1'b1, 1'b1, book2(10 + delay, 7, 20 + delay, 3)));
        end
        for (int delay = 0; delay < 8; delay++) begin
            wait_quiet();
            repeat (delay % 2) @(posedge clk);
            directed.push_back(make_update(2, 1'b1, 1'b1, book2(30 + delay, 7, 31 + delay, 3)));
            for (int k = 0; k < delay; k++) directed.push_back(make_update(100 + k, 1'b0, 1'b0, 128'd0));
            directed.push_back(make_update(1, 1'b0, 1'b1, book2(80 + delay, 2, 79, 1)));
        end
        wait_quiet();
        check_final("directed");

        // Mirror buffer: coalescing burst of one instrument while jobs run every other cycle
        $display("test: mirror coalescing and drain");
        mirror_free_min = '{6, 6};
        for (int n = 0; n < 20; n++) directed.push_back(make_update(10, 1'b0, 1'b1, book2(100 + n, 3, 0, 0)));
        wait_quiet();
        $display("coalescing burst: lowest bid buffer room %0d", mirror_free_min[0]);
        if (mirror_free_min[0] < 5) fail("coalescing burst took more than one entry");
        mirror_free_min = '{6, 6};
        holds = 0;
        for (int n = 0; n < 15; n++) directed.push_back(make_update(10, 1'b0, 1'b1, book2(120 + n, 3, 0, 0)));
        for (int n = 0; n < 40; n++) directed.push_back(make_update(128 + n, 1'b0, 1'b1, book2(n, 3, 0, 0)));
        wait_quiet();
        $display("distinct burst: lowest bid buffer room %0d, %0d issue holds", mirror_free_min[0], holds);
        if (mirror_free_min[0] > 3 || holds == 0) fail("distinct burst never reached the mirror room hold");
        check_final("mirror");

        // A refresh waits for at most one walk while leg changes keep the pending set busy. The
        // changes go to the ask side of leg A, which no spread prices, so the stream stays free.
        $display("test: refresh during a backlog of walks");
        begin
            int unsigned written;
            for (int n = 0; n < 80; n++) directed.push_back(make_update(10, 1'b1, 1'b1, book2(200 + n, 3, 0, 0)));
            repeat (40) @(posedge clk);
            job_seen[90] = 0;
            write_def(90, 10, 11, 1'b1);
            written = cycle;
            while (job_seen[90] == 0 && cycle - written < 400) @(posedge clk);
            $display("refresh job %0d cycles after the definition write", job_seen[90] - written);
            if (job_seen[90] == 0 || job_seen[90] - written > 40) fail("refresh starved behind the pending set");
            if (directed.size() == 0) fail("leg changes ended before the refresh was served");
            wait_quiet();
        end

        // Random traffic with random publish stalls, table writes in between
        $display("test: random traffic");
        for (int s = 100; s < 160; s++) write_def(s, 160 + $urandom_range(0, 31), 160 + $urandom_range(0, 31), $urandom_range(0, 5) != 0);
        for (int instr = 160; instr < 192; instr++) begin
            int count;
            count = $urandom_range(0, 15);
            for (int n = 0; n < 15; n++) ids[n] = 100 + $urandom_range(0, 59);
            write_dep(instr, count, ids);
        end
        // every spread must be listed by its legs for the final check
        for (int s = 100; s < 160; s++) begin
            logic [31:0] d;
            d = def_table[s];
            for (int leg = 0; leg < 2; leg++) begin
                logic [7:0] instr;
                logic [127:0] word;
                bit listed;
                instr = leg ? d[15:8] : d[7:0];
                word = dep_table[instr];
                listed = 0;
                for (int n = 0; n < word[123:120]; n++) if (word[8 * n +: 8] == s) listed = 1;
                if (!listed && word[123:120] < 15) begin
                    word[8 * word[123:120] +: 8] = 8'(s);
                    word[123:120] = word[123:120] + 1;
                    table_access(1'b0, 1'b1, instr, word, read_back);
                end else if (!listed) begin
                    write_def(s, d[7:0], d[15:8], 1'b0);
                end
            end
        end
        for (int round = 0; round < 6; round++) begin
            ready_percent = (round % 3 == 0) ? 100 : ((round % 3 == 1) ? 60 : 25);
            random_rate = (round < 3) ? 60 : 90;
            random_same_rate = (round == 4) ? 60 : 0;
            random_traffic = 1;
            for (int k = 0; k < 300; k++) begin
                @(posedge clk);
                if (k % 97 == 50) write_def(100 + $urandom_range(0, 59), 160 + $urandom_range(0, 31), 160 + $urandom_range(0, 31), 1'b1);
            end
            random_traffic = 0;
            ready_percent = 100;
            wait_quiet();
            // spreads rewritten above must stay listed by their legs
            for (int s = 100; s < 160; s++) begin
                logic [31:0] d;
                d = def_table[s];
                for (int leg = 0; leg < 2; leg++) begin
                    logic [7:0] instr;
                    logic [127:0] word;
                    bit listed;
                    instr = leg ? d[15:8] : d[7:0];
                    word = dep_table[instr];
                    listed = 0;
                    for (int n = 0; n < word[123:120]; n++) if (word[8 * n +: 8] == s) listed = 1;
                    if (!listed && d[31]) write_def(s, d[7:0], d[15:8], 1'b0);
                end
            end
            wait_quiet();
            check_final($sformatf("random round %0d", round));
        end

        if (pulses_out != outright_received || pulses_imp != implied_received || pulses_job != jobs)
            fail($sformatf("counter pulses %0d %0d %0d against %0d %0d %0d", pulses_out, pulses_imp, pulses_job,
                           outright_received, implied_received, jobs));
        $display("leg requests seen by jobs: in S1 %0d, one before %0d, two before %0d, three before %0d; in S2 (not seen) %0d",
                 offset_count[0], offset_count[1], offset_count[2], offset_count[3], offset_count[4]);
        if (offset_count[0] == 0 || offset_count[1] == 0 || offset_count[2] == 0 || offset_count[4] == 0)
            fail("a request offset around S1 was never covered");
        $display("jobs %0d, implied messages %0d, outright messages %0d, closest jobs %0d cycles apart",
                 jobs, implied_received, outright_received, job_spacing_min);
        if (job_spacing_min < 2) fail("jobs closer than two cycles");
        if (errors == 0) $display("PASS");
        else $display("FAIL %0d errors", errors);
        $finish;
    end

    // Time-out
    initial begin
        #20000000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
