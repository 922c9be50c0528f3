// Ingress and hazard unit. Updates wait in a two-entry skid buffer, and the oldest one is
// checked for format at I1 and issued to the level pipeline once the book and bank rules and
// the mirror and publish room allow it. Three registers of recent issues hold the book, side
// and chain flag of the jobs in L1, L2 and L3, and decide whether a job chains, second-chains
// or reads the banks.
module mbp_ingress (
    input  wire          clk,
    input  wire          rst,
    input  wire          core_ready,

    input  wire          upd_valid,
    output wire          upd_ready,
    // reserved bits [116:96] are ignored
    // verilator lint_off UNUSEDSIGNAL
    input  wire [127:0]  upd_data,
    // verilator lint_on UNUSEDSIGNAL

    input  wire [3:0]    out_free,
    input  wire [2:0]    mirror_free_bid,
    input  wire [2:0]    mirror_free_ask,

    output wire          issue_valid,
    output wire          issue_read,
    output wire          issue_chain,
    output wire          issue_second_chain,
    output wire [1:0]    issue_op,
    output wire          issue_side,
    output wire [7:0]    issue_instr,
    output wire [31:0]   issue_seq,
    output wire [31:0]   issue_price,
    output wire [31:0]   issue_quantity,

    output wire          i1_valid,
    output wire [7:0]    i1_instr,

    output wire          cnt_accept,
    output wire          cnt_rej_opcode,
    output wire          cnt_rej_price,
    output wire          cnt_rej_quantity,
    output wire          pipe_idle
);

    // skid buffer: op, side, instrument, sequence, price, quantity
    reg  [106:0]  entry_0;
    reg  [106:0]  entry_1;
    reg           valid_0;
    reg           valid_1;
    reg           write_pointer;
    reg           read_pointer;
    reg           ready;

    // jobs issued one, two and three cycles ago
    reg           l1_valid;
    reg           l1_side;
    reg  [7:0]    l1_instr;
    reg           l1_chain;
    reg           l2_valid;
    reg           l2_side;
    reg  [7:0]    l2_instr;
    reg           l2_chain;
    reg           l3_valid;
    reg           l3_side;

    // status
    reg           accept_pulse;
    reg           opcode_pulse;
    reg           price_pulse;
    reg           quantity_pulse;
    reg           idle;

    // head of the buffer
    wire [106:0]  head;
    wire          head_valid;
    wire [1:0]    head_op;
    wire          head_side;
    wire [7:0]    head_instr;
    wire [31:0]   head_price;
    wire [31:0]   head_quantity;

    assign head = read_pointer ? entry_1 : entry_0;
    assign head_valid = read_pointer ? valid_1 : valid_0;
    assign head_op = head[106:105];
    assign head_side = head[104];
    assign head_instr = head[103:96];
    assign head_price = head[63:32];
    assign head_quantity = head[31:0];

    // I1: format checks
    wire bad_opcode;
    wire price_in_range;
    wire bad_price;
    wire bad_quantity;
    wire format_ok;

    assign bad_opcode = (head_op == 2'd3);
    assign price_in_range = (head_price[31:30] == 2'b00) | ((head_price[31:30] == 2'b11) & (|head_price[29:0]));
    assign bad_price = ~bad_opcode & ~price_in_range;
    assign bad_quantity = ~bad_opcode & price_in_range & ~head_op[1] & (head_quantity == 32'd0);
    assign format_ok = ~bad_opcode & ~bad_price & ~bad_quantity;

    // I1: book and bank rules
    wire match_l1;
    wire match_l2;
    wire chain;
    wire second_chain;
    wire read;
    wire reserved;
    wire wait_slot;

    assign match_l1 = l1_valid & (l1_side == head_side) & (l1_instr == head_instr);
    assign match_l2 = l2_valid & (l2_side == head_side) & (l2_instr == head_instr);

    assign chain = match_l1;
    assign second_chain = ~match_l1 & match_l2;
    assign read = ~match_l1 & ~match_l2;

    // The job in L3 writes its side's banks in this cycle unless the job in L2 chained on it.
    // The same hold covers a book still in flight in L3, because a chain on that job would make
    // the head a second chain instead of a read.
    assign reserved = l3_valid & (l3_side == head_side) & ~(l2_valid & l2_chain);
    assign wait_slot = read & reserved;

    // I1: mirror and publish room
    wire [1:0]    in_flight;
    wire [1:0]    side_in_flight;
    wire [2:0]    mirror_free;
    wire          hold_mirror;
    wire          hold_publish;

    assign in_flight = {1'b0, l1_valid} + {1'b0, l2_valid} + {1'b0, l3_valid};
    assign side_in_flight = {1'b0, l1_valid & (l1_side == head_side)}
                          + {1'b0, l2_valid & (l2_side == head_side)}
                          + {1'b0, l3_valid & (l3_side == head_side)};
    assign mirror_free = head_side ? mirror_free_ask : mirror_free_bid;
    assign hold_mirror = (mirror_free <= {1'b0, side_in_flight});
    assign hold_publish = (out_free <= {2'b00, in_flight});

    // I1: issue
    wire issue;
    wire pop;

    assign issue = head_valid & format_ok & ~wait_slot & ~hold_mirror & ~hold_publish;
    assign pop = head_valid & (issue | ~format_ok);

    assign issue_valid = issue;
    assign issue_read = read;
    assign issue_chain = chain;
    assign issue_second_chain = second_chain;
    assign issue_op = head_op;
    assign issue_side = head_side;
    assign issue_instr = head_instr;
    assign issue_seq = head[95:64];
    assign issue_price = head_price;
    assign issue_quantity = head_quantity;

    assign i1_valid = issue;
    assign i1_instr = head_instr;

    // skid buffer next state
    // Each next state is chosen by upd_valid between two values prepared from registers, so
    // that the input meets its flops within two cells.
    wire keep_0;
    wire keep_1;
    wire valid_0_push;
    wire valid_1_push;
    wire ready_push;
    wire ready_hold;
    wire push;

    assign keep_0 = valid_0 & ~(pop & ~read_pointer);
    assign keep_1 = valid_1 & ~(pop & read_pointer);
    assign valid_0_push = keep_0 | (ready & ~write_pointer);
    assign valid_1_push = keep_1 | (ready & write_pointer);
    assign ready_push = core_ready & ~(valid_0_push & valid_1_push);
    assign ready_hold = core_ready & ~(keep_0 & keep_1);
    assign push = upd_valid & ready;

    // skid buffer entries
    // The free entry at the write pointer takes upd_data in every cycle with upd_ready high,
    // and only its valid bit depends on upd_valid.
    always @(posedge clk) begin
        if (rst) begin
            entry_0 <= 107'd0;
            entry_1 <= 107'd0;
        end else begin
            if (ready & ~write_pointer) begin
                entry_0 <= {upd_data[127:117], upd_data[95:0]};
            end
            if (ready & write_pointer) begin
                entry_1 <= {upd_data[127:117], upd_data[95:0]};
            end
        end
    end

    // skid buffer control
    always @(posedge clk) begin
        if (rst) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            ready <= 1'b0;
        end else begin
            valid_0 <= upd_valid ? valid_0_push : keep_0;
            valid_1 <= upd_valid ? valid_1_push : keep_1;
            write_pointer <= upd_valid ? (write_pointer ^ ready) : write_pointer;
            read_pointer <= read_pointer ^ pop;
            ready <= upd_valid ? ready_push : ready_hold;
        end
    end

    assign upd_ready = ready;

    // issue history
    always @(posedge clk) begin
        if (rst) begin
            l1_valid <= 1'b0;
            l1_side <= 1'b0;
            l1_instr <= 8'd0;
            l1_chain <= 1'b0;
            l2_valid <= 1'b0;
            l2_side <= 1'b0;
            l2_instr <= 8'd0;
            l2_chain <= 1'b0;
            l3_valid <= 1'b0;
            l3_side <= 1'b0;
        end else begin
            l1_valid <= issue;
            l1_side <= head_side;
            l1_instr <= head_instr;
            l1_chain <= chain;
            l2_valid <= l1_valid;
            l2_side <= l1_side;
            l2_instr <= l1_instr;
            l2_chain <= l1_chain;
            l3_valid <= l2_valid;
            l3_side <= l2_side;
        end
    end

    // status pulses and idle
    always @(posedge clk) begin
        if (rst) begin
            accept_pulse <= 1'b0;
            opcode_pulse <= 1'b0;
            price_pulse <= 1'b0;
            quantity_pulse <= 1'b0;
            idle <= 1'b0;
        end else begin
            accept_pulse <= push;
            opcode_pulse <= head_valid & bad_opcode;
            price_pulse <= head_valid & bad_price;
            quantity_pulse <= head_valid & bad_quantity;
            idle <= ~(upd_valid ? (valid_0_push | valid_1_push) : (keep_0 | keep_1)) & ~issue & ~l1_valid & ~l2_valid;
        end
    end

    assign cnt_accept = accept_pulse;
    assign cnt_rej_opcode = opcode_pulse;
    assign cnt_rej_price = price_pulse;
    assign cnt_rej_quantity = quantity_pulse;
    assign pipe_idle = idle;

endmodule
