// Unit testbench of the ingress and level-update pipeline

module tb_pipe;

    parameter int DEPTH = 8;
    parameter int USE_INGRESS = 1;

    localparam int OP_ADD = 0;
    localparam int OP_CHANGE = 1;
    localparam int OP_DELETE = 2;

    localparam int OUT_APPLIED = 0;
    localparam int OUT_EXISTS = 1;
    localparam int OUT_MISSING = 2;
    localparam int OUT_FULL = 3;
    localparam int OUT_OPCODE = 4;
    localparam int OUT_PRICE = 5;
    localparam int OUT_QUANTITY = 6;

    localparam int PRICE_LIMIT = (1 << 30) - 1;

    // clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;
    logic clear_active = 1'b0;
    logic [7:0] clear_addr = 8'd0;
    logic core_ready = 1'b0;
    longint cycle = 0;

    always #1 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // update stream
    logic          upd_valid = 1'b0;
    logic          upd_ready;
    logic [127:0]  upd_data = '0;

    // room models
    logic [3:0]    out_free = 4'd8;
    logic [2:0]    mirror_free_bid = 3'd6;
    logic [2:0]    mirror_free_ask = 3'd6;

    // ingress to pipe
    logic          issue_valid;
    logic          issue_read;
    logic          issue_chain;
    logic          issue_second_chain;
    logic [1:0]    issue_op;
    logic          issue_side;
    logic [7:0]    issue_instr;
    logic [31:0]   issue_seq;
    logic [31:0]   issue_price;
    logic [31:0]   issue_quantity;

    logic          i1_valid;
    logic [7:0]    i1_instr;
    logic          cnt_accept;
    logic          cnt_rej_opcode;
    logic          cnt_rej_price;
    logic          cnt_rej_quantity;
    logic          pipe_idle;

    // pipe outputs
    logic          out_push;
    logic [127:0]  out_msg;
    logic          l3_valid;
    logic [31:0]   l3_seq;
    logic          mirror_req;
    logic          mirror_side;
    logic [7:0]    mirror_instr;
    logic [127:0]  mirror_data;
    logic          cnt_rej_exists;
    logic          cnt_rej_missing;
    logic          cnt_full_drop;

    // testbench issuer (pipe mode)
    logic          tb_issue_valid = 1'b0;
    logic          tb_issue_read = 1'b0;
    logic          tb_issue_chain = 1'b0;
    logic          tb_issue_second_chain = 1'b0;
    logic [1:0]    tb_issue_op = 2'd0;
    logic          tb_issue_side = 1'b0;
    logic [7:0]    tb_issue_instr = 8'd0;
    logic [31:0]   tb_issue_seq = 32'd0;
    logic [31:0]   tb_issue_price = 32'd0;
    logic [31:0]   tb_issue_quantity = 32'd0;

    logic          pipe_issue_valid;
    logic          pipe_issue_read;
    logic          pipe_issue_chain;
    logic          pipe_issue_second_chain;
    logic [1:0]    pipe_issue_op;
    logic          pipe_issue_side;
    logic [7:0]    pipe_issue_instr;
    logic [31:0]   pipe_issue_seq;
    logic [31:0]   pipe_issue_price;
    logic [31:0]   pipe_issue_quantity;

    generate
        if (USE_INGRESS != 0) begin : gen_ingress
            mbp_ingress u_ingress (
                .clk                (clk),
                .rst                (rst),
                .core_ready         (core_ready),
                .upd_valid          (upd_valid),
                .upd_ready          (upd_ready),
                .upd_data           (upd_data),
                .out_free           (out_free),
                .mirror_free_bid    (mirror_free_bid),
                .mirror_free_ask    (mirror_free_ask),
                .issue_valid        (issue_valid),
                .issue_read         (issue_read),
                .issue_chain        (issue_chain),
                .issue_second_chain (issue_second_chain),
                .issue_op           (issue_op),
                .issue_side         (issue_side),
                .issue_instr        (issue_instr),
                .issue_seq          (issue_seq),
                .issue_price        (issue_price),
                .issue_quantity     (issue_quantity),
                .i1_valid           (i1_valid),
                .i1_instr           (i1_instr),
                .cnt_accept         (cnt_accept),
                .cnt_rej_opcode     (cnt_rej_opcode),
                .cnt_rej_price      (cnt_rej_price),
                .cnt_rej_quantity   (cnt_rej_quantity),
                .pipe_idle          (pipe_idle)
            );

            assign pipe_issue_valid = issue_valid;
            assign pipe_issue_read = issue_read;
            assign pipe_issue_chain = issue_chain;
            assign pipe_issue_second_chain = issue_second_chain;
            assign pipe_issue_op = issue_op;
            assign pipe_issue_side = issue_side;
            assign pipe_issue_instr = issue_instr;
            assign pipe_issue_seq = issue_seq;
            assign pipe_issue_price = issue_price;
            assign pipe_issue_quantity = issue_quantity;
        end else begin : gen_direct
            assign upd_ready = 1'b0;
            assign issue_valid = 1'b0;
            assign issue_read = 1'b0;
            assign issue_chain = 1'b0;
            assign issue_second_chain = 1'b0;
            assign issue_op = 2'd0;
            assign issue_side = 1'b0;
            assign issue_instr = 8'd0;
            assign issue_seq = 32'd0;
            assign issue_price = 32'd0;
            assign issue_quantity = 32'd0;
            assign i1_valid = 1'b0;
            assign i1_instr = 8'd0;
            assign cnt_accept = 1'b0;
            assign cnt_rej_opcode = 1'b0;
            assign cnt_rej_price = 1'b0;
            assign cnt_rej_quantity = 1'b0;
            assign pipe_idle = 1'b0;

            assign pipe_issue_valid = tb_issue_valid;
            assign pipe_issue_read = tb_issue_read;
            assign pipe_issue_chain = tb_issue_chain;
            assign pipe_issue_second_chain = tb_issue_second_chain;
            assign pipe_issue_op = tb_issue_op;
            assign pipe_issue_side = tb_issue_side;
            assign pipe_issue_instr = tb_issue_instr;
            assign pipe_issue_seq = tb_issue_seq;
            assign pipe_issue_price = tb_issue_price;
            assign pipe_issue_quantity = tb_issue_quantity;
        end
    endgenerate

    mbp_level_pipe #(.DEPTH(DEPTH)) u_pipe (
        .clk                (clk),
        .rst                (rst),
        .scan_en            (scan_en),
        .clear_active       (clear_active),
        .clear_addr         (clear_addr),
        .issue_valid        (pipe_issue_valid),
        .issue_read         (pipe_issue_read),
        .issue_chain        (pipe_issue_chain),
        .issue_second_chain (pipe_issue_second_chain),
        .issue_op           (pipe_issue_op),
        .issue_side         (pipe_issue_side),
        .issue_instr        (pipe_issue_instr),
        .issue_seq          (pipe_issue_seq),
        .issue_price        (pipe_issue_price),
        .issue_quantity     (pipe_issue_quantity),
        .out_push           (out_push),
        .out_msg            (out_msg),
        .l3_valid           (l3_valid),
        .l3_seq             (l3_seq),
        .mirror_req         (mirror_req),
        .mirror_side        (mirror_side),
        .mirror_instr       (mirror_instr),
        .mirror_data        (mirror_data),
        .cnt_rej_exists     (cnt_rej_exists),
        .cnt_rej_missing    (cnt_rej_missing),
        .cnt_full_drop      (cnt_full_drop)
    );

    // errors
    int errors = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    // reference books
    logic [63:0] book [2][256][DEPTH];

    function automatic bit beats(input int side, input int level_price, input int price);
        if (side == 0) begin
            return level_price > price;
        end
        return level_price < price;
    endfunction

    typedef struct {
        int          outcome;
        int          level;
        bit          top_changed;
        logic [127:0] top_after;
        logic [127:0] message;
    } result_t;

    function automatic int format_check(input logic [127:0] data);
        int op;
        int price;
        int unsigned quantity;
        op = int'(data[127:126]);
        price = int'(data[63:32]);
        quantity = data[31:0];
        if (op == 3) begin
            return OUT_OPCODE;
        end
        if (price > PRICE_LIMIT || price < -PRICE_LIMIT) begin
            return OUT_PRICE;
        end
        if ((op == OP_ADD || op == OP_CHANGE) && quantity == 0) begin
            return OUT_QUANTITY;
        end
        return OUT_APPLIED;
    endfunction

    function automatic result_t apply(input logic [127:0] data);
        result_t r;
        int op;
        int side;
        int instr;
        int price;
        int full_levels;
        int position;
        bit present;
        op = int'(data[127:126]);
        side = int'(data[125]);
        instr = int'(data[124:117]);
        price = int'(data[63:32]);
        full_levels = 0;
        for (int i = 0; i < DEPTH; i++) begin
            if (book[side][instr][i][31:0] != 0) begin
                full_levels = i + 1;
            end
        end
        position = 0;
        for (int i = 0; i < full_levels; i++) begin
            if (beats(side, int'(book[side][instr][i][63:32]), price)) begin
                position = i + 1;
            end
        end
        present = (position < full_levels) && (int'(book[side][instr][position][63:32]) == price);
        r.level = position;
        r.top_changed = 1'b0;
        r.message = '0;
        if (op == OP_ADD) begin
            if (present) begin
                r.outcome = OUT_EXISTS;
            end else if (position == DEPTH) begin
                r.outcome = OUT_FULL;
            end else begin
                r.outcome = OUT_APPLIED;
                for (int i = DEPTH - 1; i > position; i--) begin
                    book[side][instr][i] = book[side][instr][i-1];
                end
                book[side][instr][position] = data[63:0];
            end
        end else if (op == OP_CHANGE) begin
            if (!present) begin
                r.outcome = OUT_MISSING;
            end else begin
                r.outcome = OUT_APPLIED;
                book[side][instr][position] = data[63:0];
            end
        end else begin
            if (!present) begin
                r.outcome = OUT_MISSING;
            end else begin
                r.outcome = OUT_APPLIED;
                for (int i = position; i < DEPTH - 1; i++) begin
                    book[side][instr][i] = book[side][instr][i+1];
                end
                book[side][instr][DEPTH-1] = 64'd0;
            end
        end
        if (r.outcome == OUT_APPLIED) begin
            r.top_changed = (position <= 1);
            r.message = {2'b00, 2'(op), 1'(side), 4'(position), 8'(instr), 15'd0, data[95:64], data[63:32],
                         (op == OP_DELETE) ? 32'd0 : data[31:0]};
        end
        r.top_after = {book[side][instr][1], book[side][instr][0]};
        return r;
    endfunction

    // update source
    typedef struct {
        logic [127:0] data;
        int           gap;
    } source_t;

    source_t source_queue[$];
    int      source_wait = 0;
    int      sequence_number = 1;

    function automatic logic [127:0] make_update(input int op, input int side, input int instr,
                                                 input int price, input int unsigned quantity);
        logic [127:0] data;
        data = '0;
        data[127:126] = 2'(op);
        data[125] = 1'(side);
        data[124:117] = 8'(instr);
        data[95:64] = 32'(sequence_number);
        data[63:32] = 32'(price);
        data[31:0] = quantity;
        sequence_number++;
        return data;
    endfunction

    task automatic send(input int op, input int side, input int instr, input int price,
                        input int unsigned quantity, input int gap);
        source_t entry;
        entry.data = make_update(op, side, instr, price, quantity);
        entry.gap = gap;
        source_queue.push_back(entry);
    endtask

    // accepted updates waiting for I1
    typedef struct {
        logic [127:0] data;
        longint       accepted;
        int           format;
    } pending_t;

    pending_t pending_queue[$];
    longint   last_accept = -1;
    longint   first_accept = -1;
    int       accepted_count = 0;

    // issue history: index 1 is the job issued in the cycle before
    bit       history_valid [1:3];
    bit       history_side [1:3];
    int       history_instr [1:3];
    bit       history_chain [1:3];

    // jobs expected at L3
    typedef struct {
        longint       issued;
        longint       accepted;
        logic [31:0]  seq;
        int           side;
        int           instr;
        bit           chain;
        result_t      result;
    } job_t;

    job_t     job_queue[$];
    longint   first_issue = -1;
    longint   last_issue = -1;
    int       issued_count = 0;
    int       latency_min = 1000;
    int       latency_max = 0;
    int       kind_read = 0;
    int       kind_chain = 0;
    int       kind_second = 0;

    // counters seen
    int seen_accept = 0;
    int seen_opcode = 0;
    int seen_price = 0;
    int seen_quantity = 0;
    int seen_exists = 0;
    int seen_missing = 0;
    int seen_full = 0;
    int seen_messages = 0;
    int seen_mirror = 0;
    int expect_opcode = 0;
    int expect_price = 0;
    int expect_quantity = 0;
    int expect_exists = 0;
    int expect_missing = 0;
    int expect_full = 0;
    int expect_messages = 0;

    // room model settings
    int pub_ready_percent = 100;
    int mirror_drain_percent = 100;
    int out_occupancy = 0;
    int mirror_occupancy [2];

    // predicted decision of this cycle
    bit       predict_issue;
    bit       predict_read;
    bit       predict_chain;
    bit       predict_second;
    bit       predict_pop;
    logic [127:0] predict_data;

    function automatic void predict();
        bit head_valid;
        int side;
        int instr;
        bit match [1:3];
        bit reserved;
        int in_flight;
        int in_flight_side;
        int mirror_room;
        head_valid = (pending_queue.size() > 0) && (pending_queue[0].accepted < cycle) && !rst && core_ready;
        predict_issue = 1'b0;
        predict_read = 1'b0;
        predict_chain = 1'b0;
        predict_second = 1'b0;
        predict_pop = 1'b0;
        predict_data = '0;
        if (!head_valid) begin
            return;
        end
        predict_data = pending_queue[0].data;
        if (pending_queue[0].format != OUT_APPLIED) begin
            predict_pop = 1'b1;
            return;
        end
        side = int'(predict_data[125]);
        instr = int'(predict_data[124:117]);
        for (int k = 1; k <= 3; k++) begin
            match[k] = history_valid[k] && history_side[k] == 1'(side) && history_instr[k] == instr;
        end
        predict_chain = match[1];
        predict_second = !match[1] && match[2];
        predict_read = !match[1] && !match[2];
        reserved = history_valid[3] && history_side[3] == 1'(side) && !(history_valid[2] && history_chain[2]);
        in_flight = 0;
        in_flight_side = 0;
        for (int k = 1; k <= 3; k++) begin
            if (history_valid[k]) begin
                in_flight++;
                if (history_side[k] == 1'(side)) begin
                    in_flight_side++;
                end
            end
        end
        mirror_room = (side == 0) ? int'(mirror_free_bid) : int'(mirror_free_ask);
        predict_issue = 1'b1;
        if (predict_read && match[3]) begin
            predict_issue = 1'b0;
        end
        if (predict_read && reserved) begin
            predict_issue = 1'b0;
        end
        if (mirror_room <= in_flight_side) begin
            predict_issue = 1'b0;
        end
        if (int'(out_free) <= in_flight) begin
            predict_issue = 1'b0;
        end
        predict_pop = predict_issue;
    endfunction

    // predict just after the edge, and drive the pipe in pipe mode
    always @(posedge clk) begin
        #0.2;
        predict();
        if (USE_INGRESS == 0) begin
            tb_issue_valid = predict_issue;
            tb_issue_read = predict_read;
            tb_issue_chain = predict_chain;
            tb_issue_second_chain = predict_second;
            tb_issue_op = predict_data[127:126];
            tb_issue_side = predict_data[125];
            tb_issue_instr = predict_data[124:117];
            tb_issue_seq = predict_data[95:64];
            tb_issue_price = predict_data[63:32];
            tb_issue_quantity = predict_data[31:0];
        end
    end

    // cycles with nothing pending
    int idle_cycles = 0;

    always @(posedge clk) begin
        if (!upd_valid && pending_queue.size() == 0 && !u_pipe.l1_valid && !u_pipe.l2_valid && !l3_valid) begin
            idle_cycles <= idle_cycles + 1;
        end else begin
            idle_cycles <= 0;
        end
    end

    // mid-cycle checks
    always @(negedge clk) begin
        if (rst && USE_INGRESS != 0 && upd_ready) begin
            fail("upd_ready high in reset");
        end
        if (!rst) begin
            // issue
            if (USE_INGRESS != 0) begin
                if (issue_valid !== predict_issue) begin
                    fail($sformatf("issue_valid %0b, predicted %0b", issue_valid, predict_issue));
                end else if (issue_valid) begin
                    if (issue_read !== predict_read || issue_chain !== predict_chain || issue_second_chain !== predict_second) begin
                        fail($sformatf("issue kind read %0b chain %0b second %0b, predicted %0b %0b %0b",
                                       issue_read, issue_chain, issue_second_chain, predict_read, predict_chain, predict_second));
                    end
                    if (issue_op !== predict_data[127:126] || issue_side !== predict_data[125] || issue_instr !== predict_data[124:117]
                        || issue_seq !== predict_data[95:64] || issue_price !== predict_data[63:32] || issue_quantity !== predict_data[31:0]) begin
                        fail("issue fields differ from the head update");
                    end
                end
                if (i1_valid !== issue_valid || (issue_valid && i1_instr !== issue_instr)) begin
                    fail("i1_valid or i1_instr differ from the issue");
                end
            end

            // ready and idle
            if (USE_INGRESS != 0) begin
                if (!core_ready && upd_ready) begin
                    fail("upd_ready high before core_ready");
                end
                if (pipe_idle && (u_pipe.l1_valid || u_pipe.l2_valid || l3_valid || pending_queue.size() > 0)) begin
                    fail("pipe_idle with work in flight");
                end
                if (!pipe_idle && !upd_valid && core_ready && !u_pipe.l1_valid && !u_pipe.l2_valid && !l3_valid
                    && pending_queue.size() == 0 && idle_cycles > 2) begin
                    fail("pipe_idle low with nothing in flight");
                end
            end

            // bank port use
            if ((u_pipe.side_read & u_pipe.side_write) != 2'b00) begin
                fail("bank read and write on one side in one cycle");
            end

            // L3
            if (l3_valid) begin
                check_l3();
            end else if (out_push || mirror_req || cnt_rej_exists || cnt_rej_missing || cnt_full_drop) begin
                fail("L3 event without l3_valid");
            end

            // counters
            seen_accept += int'(cnt_accept);
            seen_opcode += int'(cnt_rej_opcode);
            seen_price += int'(cnt_rej_price);
            seen_quantity += int'(cnt_rej_quantity);

            // room checks
            if (out_push && out_occupancy >= 8) begin
                fail("outright push into a full queue");
            end
            if (mirror_req && mirror_occupancy[mirror_side] >= 6) begin
                fail("mirror request into a full buffer");
            end
        end
    end

    task automatic check_l3();
        job_t job;
        bit expect_mirror;
        if (job_queue.size() == 0) begin
            fail("l3_valid with no job expected");
            return;
        end
        job = job_queue.pop_front();
        if (cycle != job.issued + 3) begin
            fail($sformatf("job issued at %0d reached L3 at %0d", job.issued, cycle));
        end
        if (l3_seq !== job.seq) begin
            fail($sformatf("l3_seq %0d, expected %0d", l3_seq, job.seq));
        end
        if (job.result.outcome == OUT_APPLIED) begin
            if (!out_push) begin
                fail($sformatf("no message for seq %0d", job.seq));
            end else if (out_msg !== job.result.message) begin
                fail($sformatf("message %h, expected %h", out_msg, job.result.message));
            end
        end else if (out_push) begin
            fail($sformatf("message for rejected seq %0d", job.seq));
        end
        if (cnt_rej_exists !== (job.result.outcome == OUT_EXISTS)) begin
            fail($sformatf("cnt_rej_exists %0b for seq %0d", cnt_rej_exists, job.seq));
        end
        if (cnt_rej_missing !== (job.result.outcome == OUT_MISSING)) begin
            fail($sformatf("cnt_rej_missing %0b for seq %0d", cnt_rej_missing, job.seq));
        end
        if (cnt_full_drop !== (job.result.outcome == OUT_FULL)) begin
            fail($sformatf("cnt_full_drop %0b for seq %0d", cnt_full_drop, job.seq));
        end

        // mirror request of the job
        expect_mirror = job.result.top_changed;
        if (mirror_req !== expect_mirror) begin
            fail($sformatf("mirror_req %0b, expected %0b for seq %0d", mirror_req, expect_mirror, job.seq));
        end else if (mirror_req) begin
            if (mirror_side !== 1'(job.side) || mirror_instr !== 8'(job.instr) || mirror_data !== job.result.top_after) begin
                fail($sformatf("mirror data for seq %0d", job.seq));
            end
        end
        if (job.accepted >= 0) begin
            if (cycle - job.accepted < latency_min) begin
                latency_min = int'(cycle - job.accepted);
            end
            if (cycle - job.accepted > latency_max) begin
                latency_max = int'(cycle - job.accepted);
            end
        end
    endtask

    // clock edge: accept, issue, room models
    always @(posedge clk) begin
        if (rst) begin
            for (int k = 1; k <= 3; k++) begin
                history_valid[k] <= 1'b0;
            end
        end else begin
            // accept
            if (USE_INGRESS != 0) begin
                if (upd_valid && upd_ready) begin
                    pending_t entry;
                    entry.data = upd_data;
                    entry.accepted = cycle;
                    entry.format = format_check(upd_data);
                    pending_queue.push_back(entry);
                    accepted_count++;
                    if (first_accept < 0) begin
                        first_accept = cycle;
                    end
                    last_accept = cycle;
                end
            end

            // pop and apply
            if (predict_pop) begin
                pending_t head;
                head = pending_queue.pop_front();
                if (predict_issue) begin
                    job_t job;
                    job.issued = cycle;
                    job.accepted = (USE_INGRESS != 0) ? head.accepted : -1;
                    job.seq = head.data[95:64];
                    job.side = int'(head.data[125]);
                    job.instr = int'(head.data[124:117]);
                    job.chain = predict_chain;
                    job.result = apply(head.data);
                    case (job.result.outcome)
                        OUT_APPLIED: expect_messages++;
                        OUT_EXISTS: expect_exists++;
                        OUT_MISSING: expect_missing++;
                        default: expect_full++;
                    endcase
                    job_queue.push_back(job);
                    issued_count++;
                    kind_read += int'(predict_read);
                    kind_chain += int'(predict_chain);
                    kind_second += int'(predict_second);
                    if (first_issue < 0) begin
                        first_issue = cycle;
                    end
                    last_issue = cycle;
                end else begin
                    case (head.format)
                        OUT_OPCODE: expect_opcode++;
                        OUT_PRICE: expect_price++;
                        default: expect_quantity++;
                    endcase
                end
            end
            history_valid[3] <= history_valid[2];
            history_side[3] <= history_side[2];
            history_instr[3] <= history_instr[2];
            history_chain[3] <= history_chain[2];
            history_valid[2] <= history_valid[1];
            history_side[2] <= history_side[1];
            history_instr[2] <= history_instr[1];
            history_chain[2] <= history_chain[1];
            history_valid[1] <= predict_issue;
            history_side[1] <= predict_data[125];
            history_instr[1] <= int'(predict_data[124:117]);
            history_chain[1] <= predict_chain;

            // outright queue and mirror buffers
            begin
                int pop_out;
                int pop_mirror [2];
                pop_out = (out_occupancy > 0 && ($urandom_range(99) < pub_ready_percent)) ? 1 : 0;
                out_occupancy = out_occupancy + int'(out_push) - pop_out;
                out_free <= 4'(8 - out_occupancy);
                for (int side = 0; side < 2; side++) begin
                    pop_mirror[side] = (mirror_occupancy[side] > 0 && ($urandom_range(99) < mirror_drain_percent)) ? 1 : 0;
                    mirror_occupancy[side] = mirror_occupancy[side] - pop_mirror[side];
                    if (mirror_req && int'(mirror_side) == side) begin
                        mirror_occupancy[side]++;
                    end
                end
                mirror_free_bid <= 3'(6 - mirror_occupancy[0]);
                mirror_free_ask <= 3'(6 - mirror_occupancy[1]);
            end

            seen_messages += int'(out_push);
            seen_mirror += int'(mirror_req);
            seen_exists += int'(cnt_rej_exists);
            seen_missing += int'(cnt_rej_missing);
            seen_full += int'(cnt_full_drop);
        end
    end

    // source: ingress mode drives upd_*, pipe mode fills the pending queue
    always @(posedge clk) begin
        if (!rst) begin
            if (USE_INGRESS != 0) begin
                if (!upd_valid || upd_ready) begin
                    if (source_queue.size() > 0 && source_wait >= source_queue[0].gap) begin
                        source_t entry;
                        entry = source_queue.pop_front();
                        upd_valid <= 1'b1;
                        upd_data <= entry.data;
                        source_wait = 0;
                    end else begin
                        upd_valid <= 1'b0;
                        if (source_queue.size() > 0) begin
                            source_wait++;
                        end
                    end
                end
            end else begin
                if (source_queue.size() > 0 && source_wait >= source_queue[0].gap) begin
                    source_t entry;
                    pending_t pend;
                    entry = source_queue.pop_front();
                    pend.data = entry.data;
                    pend.accepted = cycle;
                    pend.format = format_check(entry.data);
                    pending_queue.push_back(pend);
                    accepted_count++;
                    if (first_accept < 0) begin
                        first_accept = cycle;
                    end
                    last_accept = cycle;
                    source_wait = 0;
                end else if (source_queue.size() > 0) begin
                    source_wait++;
                end
            end
        end
    end

    // wait until every update has passed
    task automatic drain();
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 12) begin
            @(posedge clk);
            waited++;
            if (waited > 200000) begin
                $fatal(1, "FAIL: updates did not drain, %0d errors before", errors);
            end
            if (source_queue.size() == 0 && pending_queue.size() == 0 && job_queue.size() == 0 && !upd_valid) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
    endtask

    // bank contents against the reference books
    logic [63:0] bank_image [2*DEPTH][256];

    logic peek_request = 1'b0;

    generate
        for (genvar b = 0; b < 2 * DEPTH; b++) begin : gen_peek
            always @(negedge clk) begin
                if (peek_request) begin
                    for (int a = 0; a < 256; a++) begin
                        bank_image[b][a] = u_pipe.gen_bank[b].u_bank.mem[a];
                    end
                end
            end
        end
    endgenerate

    task automatic check_banks(input string name);
        int bad;
        bad = 0;
        peek_request = 1'b1;
        @(negedge clk);
        @(posedge clk);
        peek_request = 1'b0;
        for (int side = 0; side < 2; side++) begin
            for (int instr = 0; instr < 256; instr++) begin
                for (int i = 0; i < DEPTH; i++) begin
                    if (bank_image[side*DEPTH + i][instr] !== book[side][instr][i]) begin
                        bad++;
                        if (bad <= 5) begin
                            fail($sformatf("%s: bank side %0d level %0d instr %0d holds %h, expected %h", name, side, i, instr,
                                           bank_image[side*DEPTH + i][instr], book[side][instr][i]));
                        end
                    end
                end
            end
        end
    endtask

    // throughput of the last burst
    real rate;

    task automatic start_burst();
        first_accept = -1;
        last_accept = -1;
        first_issue = -1;
        last_issue = -1;
        accepted_count = 0;
        issued_count = 0;
    endtask

    task automatic report_burst(input string name, input real required);
        if (USE_INGRESS != 0) begin
            rate = real'(accepted_count - 1) / real'(last_accept - first_accept);
        end else begin
            rate = real'(issued_count - 1) / real'(last_issue - first_issue);
        end
        $display("RATE %s %0.3f updates per cycle over %0d", name, rate, (USE_INGRESS != 0) ? accepted_count : issued_count);
        if (rate < required - 0.001) begin
            fail($sformatf("%s rate %0.3f below %0.3f", name, rate, required));
        end
    endtask

    task automatic check_counters(input string name);
        if (seen_messages != expect_messages || seen_exists != expect_exists || seen_missing != expect_missing || seen_full != expect_full) begin
            fail($sformatf("%s: messages %0d/%0d exists %0d/%0d missing %0d/%0d full %0d/%0d", name,
                           seen_messages, expect_messages, seen_exists, expect_exists, seen_missing, expect_missing, seen_full, expect_full));
        end
        if (USE_INGRESS != 0) begin
            if (seen_opcode != expect_opcode || seen_price != expect_price || seen_quantity != expect_quantity) begin
                fail($sformatf("%s: format rejects opcode %0d/%0d price %0d/%0d quantity %0d/%0d", name,
                               seen_opcode, expect_opcode, seen_price, expect_price, seen_quantity, expect_quantity));
            end
        end
    endtask

    // directed and random cases
    int base_seed;

    task automatic reset_and_clear();
        rst = 1'b1;
        core_ready = 1'b0;
        repeat (20) @(negedge clk);
        rst = 1'b0;
        clear_active = 1'b1;
        for (int a = 0; a < 256; a++) begin
            clear_addr = 8'(a);
            @(negedge clk);
        end
        clear_active = 1'b0;
        repeat (2) @(negedge clk);
        core_ready = 1'b1;
    endtask

    task automatic case_basic();
        send(OP_ADD, 0, 1, 100, 10, 6);
        send(OP_ADD, 0, 1, 98, 20, 6);
        send(OP_ADD, 0, 1, 102, 30, 6);
        send(OP_ADD, 0, 1, 99, 40, 6);
        send(OP_CHANGE, 0, 1, 98, 5, 6);
        send(OP_DELETE, 0, 1, 100, 0, 6);
        send(OP_DELETE, 0, 1, 102, 7, 6);
        send(OP_ADD, 1, 1, 100, 10, 6);
        send(OP_ADD, 1, 1, 98, 20, 6);
        send(OP_ADD, 1, 1, -5, 30, 6);
        send(OP_ADD, 1, 1, 101, 40, 6);
        send(OP_CHANGE, 1, 1, -5, 9, 6);
        send(OP_DELETE, 1, 1, 98, 0, 6);
        send(OP_ADD, 0, 9, -PRICE_LIMIT, 1, 6);
        send(OP_ADD, 0, 9, PRICE_LIMIT, 2, 6);
        send(OP_ADD, 0, 9, 0, 3, 6);
        send(OP_ADD, 0, 9, -1, 4, 6);
        send(OP_ADD, 1, 9, -PRICE_LIMIT, 1, 6);
        send(OP_ADD, 1, 9, PRICE_LIMIT, 2, 6);
        send(OP_ADD, 1, 9, 0, 3, 6);
        send(OP_ADD, 1, 9, -1, 4, 6);
        send(OP_ADD, 0, 255, 7, 4, 6);
        send(OP_ADD, 1, 0, 7, 4, 6);
        if (USE_INGRESS != 0) begin
            send(3, 0, 1, 1 << 30, 0, 0);
            send(3, 1, 1, 100, 5, 0);
            send(OP_ADD, 0, 1, 1 << 30, 0, 0);
            send(OP_CHANGE, 0, 1, -(1 << 30), 0, 0);
            send(OP_DELETE, 0, 1, 32'h8000_0000, 0, 0);
            send(OP_ADD, 0, 1, PRICE_LIMIT, 0, 0);
            send(OP_CHANGE, 1, 1, -PRICE_LIMIT, 0, 0);
            send(OP_DELETE, 1, 1, -PRICE_LIMIT, 0, 0);
            send(OP_ADD, 1, 1, 32'h7fff_ffff, 1, 0);
        end
        drain();
        check_banks("basic");
    endtask

    task automatic case_full();
        for (int i = 0; i < DEPTH; i++) begin
            send(OP_ADD, 0, 2, 200 - i, 10 + i, 5);
        end
        send(OP_ADD, 0, 2, 150, 1, 5);
        send(OP_ADD, 0, 2, 300, 2, 5);
        send(OP_ADD, 0, 2, 201 - DEPTH, 3, 5);
        send(OP_ADD, 0, 2, 200, 4, 5);
        send(OP_CHANGE, 0, 2, 555, 5, 5);
        send(OP_DELETE, 0, 2, 555, 0, 5);
        send(OP_DELETE, 0, 2, 300, 0, 5);
        send(OP_DELETE, 0, 2, 202 - DEPTH, 0, 5);
        send(OP_ADD, 0, 2, 150, 6, 5);
        for (int i = 0; i < DEPTH; i++) begin
            send(OP_ADD, 1, 2, -200 + i, 10 + i, 5);
        end
        send(OP_ADD, 1, 2, 0, 1, 5);
        send(OP_ADD, 1, 2, -300, 2, 5);
        send(OP_ADD, 1, 2, -200, 4, 5);
        drain();
        check_banks("full");
    endtask

    task automatic case_chain_one();
        send(OP_ADD, 0, 3, 100, 1, 6);
        send(OP_ADD, 0, 3, 98, 2, 6);
        send(OP_ADD, 0, 3, 96, 3, 6);
        send(OP_ADD, 0, 3, 94, 4, 6);
        send(OP_ADD, 0, 3, 95, 5, 6);
        send(OP_CHANGE, 0, 3, 100, 6, 0);
        send(OP_ADD, 0, 3, 97, 7, 6);
        send(OP_ADD, 0, 3, 97, 8, 0);
        send(OP_ADD, 0, 3, 93, 9, 6);
        send(OP_DELETE, 0, 3, 100, 0, 0);
        send(OP_ADD, 0, 3, 101, 10, 0);
        send(OP_CHANGE, 0, 3, 101, 11, 0);
        send(OP_DELETE, 0, 3, 101, 0, 0);
        send(OP_DELETE, 0, 3, 555, 0, 0);
        send(OP_ADD, 0, 3, 99, 12, 0);
        drain();
        check_banks("chain one setup");
        send(OP_DELETE, 0, 3, 95, 0, 6);
        send(OP_DELETE, 0, 3, 97, 0, 6);
        send(OP_DELETE, 0, 3, 98, 0, 6);
        send(OP_DELETE, 0, 3, 99, 0, 6);
        drain();
        check_banks("chain one read back");
    endtask

    task automatic random_update(input int side, input int instr, input int gap, input bit formats);
        int op;
        int price;
        int unsigned quantity;
        int pick;
        pick = $urandom_range(99);
        op = (pick < 45) ? OP_ADD : (pick < 70) ? OP_CHANGE : OP_DELETE;
        price = 1000 + $urandom_range(12) - 6;
        if ($urandom_range(99) < 3) begin
            price = ($urandom_range(1) == 1) ? PRICE_LIMIT - $urandom_range(2) : -PRICE_LIMIT + $urandom_range(2);
        end
        if ($urandom_range(99) < 5) begin
            price = -price;
        end
        quantity = $urandom_range(1000) + 1;
        if (formats) begin
            pick = $urandom_range(199);
            if (pick == 0) begin
                op = 3;
            end else if (pick == 1) begin
                price = 1 << 30;
            end else if (pick == 2) begin
                price = -(1 << 30);
            end else if (pick == 3 && op != OP_DELETE) begin
                quantity = 0;
            end else if (pick == 4) begin
                price = 32'h7fff_ffff;
            end
        end
        if (op == OP_DELETE && $urandom_range(1) == 1) begin
            quantity = 0;
        end
        send(op, side, instr, price, quantity, gap);
    endtask

    task automatic case_same_book(input int count);
        for (int i = 0; i < 8; i++) begin
            send(OP_ADD, 0, 10, 500 - 2 * i, 1 + i, 6);
        end
        drain();
        start_burst();
        for (int i = 0; i < count; i++) begin
            if (i % 2 == 0) begin
                send(OP_CHANGE, 0, 10, 500, 100 + i, 0);
            end else begin
                random_update(0, 10, 0, 1'b0);
            end
        end
        drain();
        report_burst("same_book", 1.0);
        check_banks("same book");
    endtask

    task automatic case_two_books(input int side_a, input int side_b, input string name, input int count);
        start_burst();
        for (int i = 0; i < count; i++) begin
            if (i % 2 == 0) begin
                random_update(side_a, 20, 0, 1'b0);
            end else begin
                random_update(side_b, 21 + (side_a == side_b ? 0 : 0), 0, 1'b0);
            end
        end
        drain();
        report_burst(name, 1.0);
        check_banks(name);
    endtask

    task automatic case_bid_ask_new(input int count);
        start_burst();
        for (int i = 0; i < count; i++) begin
            send(OP_ADD, i % 2, 30 + (i / 2) % 100, 700 + i, 1 + i, 0);
        end
        drain();
        report_burst("bid_ask_new_books", 1.0);
        check_banks("bid ask new books");
    endtask

    task automatic case_new_books(input int count);
        start_burst();
        for (int i = 0; i < count; i++) begin
            send(OP_ADD, 0, 40 + i % 150, 800 + i, 1 + i, 0);
        end
        drain();
        report_burst("new_books_one_side", 0.5);
        check_banks("new books");
    endtask

    task automatic case_three_books(input int count);
        start_burst();
        for (int i = 0; i < count; i++) begin
            random_update(1, 50 + i % 3, 0, 1'b0);
        end
        drain();
        report_burst("three_book_rotation", 0.5);
        check_banks("three books");
    endtask

    task automatic case_random(input int count, input int ready_percent, input int drain_percent);
        int instr;
        int side;
        pub_ready_percent = ready_percent;
        mirror_drain_percent = drain_percent;
        for (int i = 0; i < count; i++) begin
            instr = 60 + $urandom_range(2);
            if ($urandom_range(99) < 10) begin
                instr = $urandom_range(255);
            end
            side = $urandom_range(1);
            random_update(side, instr, ($urandom_range(99) < 75) ? 0 : $urandom_range(3), USE_INGRESS != 0);
        end
        drain();
        pub_ready_percent = 100;
        mirror_drain_percent = 100;
        repeat (20) @(negedge clk);
        check_banks("random");
    endtask

    task automatic case_stall();
        pub_ready_percent = 0;
        for (int i = 0; i < 40; i++) begin
            send(OP_ADD, i % 2, 70, (i % 2 == 0) ? 100 + i : 100 - i, 1 + i, 0);
        end
        repeat (80) @(negedge clk);
        if (out_occupancy != 8) begin
            fail($sformatf("outright queue holds %0d with the output stopped", out_occupancy));
        end
        pub_ready_percent = 100;
        mirror_drain_percent = 0;
        for (int i = 0; i < 40; i++) begin
            random_update(0, 71 + i % 2, 0, 1'b0);
        end
        repeat (80) @(negedge clk);
        mirror_drain_percent = 100;
        drain();
        check_banks("stall");
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", base_seed)) begin
            base_seed = 1;
        end
        void'($urandom(base_seed));
        mirror_occupancy[0] = 0;
        mirror_occupancy[1] = 0;
        for (int side = 0; side < 2; side++) begin
            for (int instr = 0; instr < 256; instr++) begin
                for (int i = 0; i < DEPTH; i++) begin
                    book[side][instr][i] = 64'd0;
                end
            end
        end
        reset_and_clear();

        case_basic();
        case_full();
        case_chain_one();
        case_same_book(400);
        case_two_books(0, 0, "two_books_one_side", 400);
        case_two_books(0, 1, "bid_ask_alternating", 400);
        case_bid_ask_new(400);
        case_new_books(400);
        case_three_books(300);
        case_stall();
        case_random(20000, 70, 60);
        case_random(5000, 30, 30);
        case_random(5000, 100, 100);
        check_counters("end");

        $display("latency from accept to L3: %0d to %0d cycles", latency_min, latency_max);
        $display("issued jobs: read %0d chain %0d second chain %0d", kind_read, kind_chain, kind_second);
        $display("mirror requests %0d", seen_mirror);
        $display("jobs checked: messages %0d exists %0d missing %0d full %0d format %0d/%0d/%0d", seen_messages,
                 seen_exists, seen_missing, seen_full, seen_opcode, seen_price, seen_quantity);
        if (errors == 0) begin
            $display("PASS depth %0d ingress %0d seed %0d", DEPTH, USE_INGRESS, base_seed);
        end else begin
            $fatal(1, "FAIL depth %0d ingress %0d seed %0d: %0d errors", DEPTH, USE_INGRESS, base_seed, errors);
        end
        $finish;
    end

endmodule
