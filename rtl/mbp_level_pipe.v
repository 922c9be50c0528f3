// Level-update pipeline. A job on a book with nothing in flight reads the DEPTH banks of its
// side at I1, compares its price with every level in L1, and in L2 turns the "better than
// level i" thermometer into one select per level (keep, new, down or up). The L3 register
// writes the changed banks back, sends the mirror request and pushes the outright message. A
// job that follows on the same book takes the L3 register instead of a read, one cycle behind
// into L2 or two cycles behind into its read register at L1.
module mbp_level_pipe #(
    parameter DEPTH = 8
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          clear_active,
    input  wire [7:0]    clear_addr,

    input  wire          issue_valid,
    input  wire          issue_read,
    input  wire          issue_chain,
    input  wire          issue_second_chain,
    input  wire [1:0]    issue_op,
    input  wire          issue_side,
    input  wire [7:0]    issue_instr,
    input  wire [31:0]   issue_seq,
    input  wire [31:0]   issue_price,
    input  wire [31:0]   issue_quantity,

    output wire          out_push,
    output wire [127:0]  out_msg,

    output wire          l3_valid,
    output wire [31:0]   l3_seq,
    output wire          mirror_req,
    output wire          mirror_side,
    output wire [7:0]    mirror_instr,
    output wire [127:0]  mirror_data,

    output wire          cnt_rej_exists,
    output wire          cnt_rej_missing,
    output wire          cnt_full_drop
);

    localparam BANKS = 2 * DEPTH;
    localparam STEPS = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : 2;

    genvar i;
    genvar k;
    genvar s;
    genvar j;

    // job in L1
    reg                  l1_valid;
    reg  [DEPTH-1:0]     l1_read_level;
    reg  [DEPTH-1:0]     l1_second_chain_level;
    reg  [DEPTH-1:0]     l1_side_level;
    reg                  l1_chain;
    reg                  l1_add;
    reg                  l1_change;
    reg                  l1_delete;
    reg                  l1_side;
    reg  [7:0]           l1_instr;
    reg  [31:0]          l1_seq;
    reg  [31:0]          l1_price;
    reg  [31:0]          l1_quantity;
    reg  [31:0]          l1_key_one;
    reg  [31:0]          l1_key_zero;

    // job in L2
    reg                  l2_valid;
    reg                  l2_chain;
    reg  [DEPTH-1:0]     l2_chain_level;
    reg                  l2_add;
    reg                  l2_change;
    reg                  l2_delete;
    reg                  l2_side;
    reg  [7:0]           l2_instr;
    reg  [31:0]          l2_seq;
    reg  [31:0]          l2_price;
    reg  [31:0]          l2_quantity;
    reg  [DEPTH-1:0]     l2_better;
    reg  [DEPTH-1:0]     l2_equal;
    reg                  l2_better_ahead;
    reg                  l2_equal_ahead;

    // job in L3
    reg                  l3_valid_reg;
    reg                  l3_push;
    reg                  l3_mirror;
    reg                  l3_rej_exists;
    reg                  l3_rej_missing;
    reg                  l3_full_drop;
    reg  [DEPTH-1:0]     l3_keep;
    reg  [DEPTH-1:0]     l3_new;
    reg  [DEPTH-1:0]     l3_down;
    reg  [DEPTH-1:0]     l3_up;
    reg  [DEPTH-1:0]     l3_mask;
    reg  [1:0]           l3_op;
    reg                  l3_side;
    reg  [7:0]           l3_instr;
    reg  [31:0]          l3_seq_reg;
    reg  [31:0]          l3_price;
    reg  [31:0]          l3_quantity;
    reg  [3:0]           l3_level;

    // level words, DEPTH x 64
    wire [BANKS*64-1:0]     bank_rdata;
    wire [DEPTH*64-1:0]     read_words;
    wire [DEPTH*64-1:0]     l3_words;
    wire [(DEPTH+1)*64-1:0] level_in;
    wire [DEPTH*64-1:0]     result_words;

    // L1 compare results
    wire [DEPTH:0]       compare_better;
    wire [DEPTH:0]       compare_equal;

    // L2 flags and selects
    wire [DEPTH-1:0]     better_now;
    wire [DEPTH-1:0]     equal_now;
    wire [DEPTH-1:0]     found;
    wire [DEPTH-1:0]     select_keep;
    wire [DEPTH-1:0]     select_new;
    wire [DEPTH-1:0]     select_down;
    wire [DEPTH-1:0]     select_up;
    wire [3:0]           level_index;

    // bank ports
    wire [1:0]           side_read;
    wire [1:0]           side_write;
    wire                 write_back;

    assign side_read[0] = issue_valid & issue_read & ~issue_side;
    assign side_read[1] = issue_valid & issue_read & issue_side;

    // A chained follower in L2 takes over the run, so the run writes once at its end.
    assign write_back = l3_valid_reg & ~(l2_valid & l2_chain);
    assign side_write[0] = write_back & ~l3_side;
    assign side_write[1] = write_back & l3_side;

    generate
        for (i = 0; i < BANKS; i = i + 1) begin : gen_bank
            wire bank_write;
            wire [7:0] bank_addr;

            assign bank_write = side_write[i / DEPTH] & l3_mask[i % DEPTH];
            assign bank_addr = side_write[i / DEPTH] ? l3_instr : issue_instr;

            mbp_sram_256x64 u_bank (
                .clk          (clk),
                .scan_en      (scan_en),
                .clear_active (clear_active),
                .clear_addr   (clear_addr),
                .ce           (side_read[i / DEPTH] | bank_write),
                .we           (bank_write),
                .addr         (bank_addr),
                .wdata        (l3_words[(i % DEPTH)*64 +: 64]),
                .rdata        (bank_rdata[i*64 +: 64])
            );
        end
    endgenerate

    // clock gates
    wire l1_clock;
    wire l2_clock;
    wire l3_clock;

    mbp_clock_gate u_gate_l1 (
        .clk         (clk),
        .enable      (rst | issue_valid),
        .test_enable (scan_en),
        .gated_clk   (l1_clock)
    );

    mbp_clock_gate u_gate_l2 (
        .clk         (clk),
        .enable      (rst | l1_valid),
        .test_enable (scan_en),
        .gated_clk   (l2_clock)
    );

    mbp_clock_gate u_gate_l3 (
        .clk         (clk),
        .enable      (rst | l2_valid),
        .test_enable (scan_en),
        .gated_clk   (l3_clock)
    );

    // I1: valid
    always @(posedge clk) begin
        if (rst) begin
            l1_valid <= 1'b0;
        end else begin
            l1_valid <= issue_valid;
        end
    end

    // I1: job fields and price keys
    // A level word beats the update at a bit where it has a one and key_one is set, or a
    // zero and key_zero is set. Bids are best high and asks best low, and the sign bit of both
    // is taken the other way round.
    always @(posedge l1_clock) begin
        if (rst) begin
            l1_chain <= 1'b0;
            l1_add <= 1'b0;
            l1_change <= 1'b0;
            l1_delete <= 1'b0;
            l1_side <= 1'b0;
            l1_read_level <= {DEPTH{1'b0}};
            l1_second_chain_level <= {DEPTH{1'b0}};
            l1_side_level <= {DEPTH{1'b0}};
            l1_instr <= 8'd0;
            l1_seq <= 32'd0;
            l1_price <= 32'd0;
            l1_quantity <= 32'd0;
            l1_key_one <= 32'd0;
            l1_key_zero <= 32'd0;
        end else begin
            l1_chain <= issue_chain;
            l1_add <= (issue_op == 2'd0);
            l1_change <= (issue_op == 2'd1);
            l1_delete <= (issue_op == 2'd2);
            l1_side <= issue_side;
            l1_read_level <= {DEPTH{issue_read}};
            l1_second_chain_level <= {DEPTH{issue_second_chain}};
            l1_side_level <= {DEPTH{issue_side}};
            l1_instr <= issue_instr;
            l1_seq <= issue_seq;
            l1_price <= issue_price;
            l1_quantity <= issue_quantity;
            l1_key_one <= {issue_side & ~issue_price[31], {31{~issue_side}} & ~issue_price[30:0]};
            l1_key_zero <= {~issue_side & issue_price[31], {31{issue_side}} & issue_price[30:0]};
        end
    end

    // L1: side select of the read data
    // Each level has its own copy of the read, second-chain and side flags, so that a select
    // fans out over its own 64 bits and not over the whole side.
    wire [DEPTH*64-1:0] side_words;

    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_side
            assign side_words[i*64 +: 64] = l1_side_level[i] ? bank_rdata[(DEPTH+i)*64 +: 64] : bank_rdata[i*64 +: 64];
        end
    endgenerate

    // L1: compare sources
    // Level i is compared with the side's read data for a new book, with the L3 register for a
    // second chain, and with the L2 input of the job ahead for a chain. Compare DEPTH takes the
    // price of the job ahead, which a chained job needs where that job inserts or changes.
    generate
        for (i = 0; i <= DEPTH; i = i + 1) begin : gen_compare
            wire [63:0] word;
            wire [31:0] bit_greater;
            wire [31:0] bit_equal;
            wire [62:0] tree_greater;
            wire [62:0] tree_equal;
            wire        full;

            if (i < DEPTH) begin : gen_level_source
                assign word = l1_read_level[i] ? side_words[i*64 +: 64] : (l1_second_chain_level[i] ? l3_words[i*64 +: 64] : level_in[i*64 +: 64]);
            end else begin : gen_ahead_source
                assign word = {l2_price, l2_quantity};
            end

            // bit compare
            for (k = 0; k < 32; k = k + 1) begin : gen_bit
                assign bit_greater[k] = word[32+k] ? l1_key_one[k] : l1_key_zero[k];
                assign bit_equal[k] = ~(word[32+k] ^ l1_price[k]);
            end

            // Price compare as a prefix network. The pairs (greater, equal) combine by the
            // associative operator (gh, eh) o (gl, el) = (gh | eh & gl, eh & el), so the compare
            // is output 1:32 of a 32-input prefix circuit in the sense of section 2 of "A New
            // Approach to Constructing Optimal Prefix Circuits with Small Depth" (Lin and Hsiao).
            // Only that output is needed, so we build it as a balanced tree of depth lg 32 = 5
            // in which every operation node has fan-out one.
            assign tree_greater[31:0] = bit_greater;
            assign tree_equal[31:0] = bit_equal;

            for (s = 0; s < 5; s = s + 1) begin : gen_step
                for (j = 0; j < (16 >> s); j = j + 1) begin : gen_node
                    localparam LOW = (64 - (64 >> s)) + 2 * j;
                    localparam HIGH = LOW + 1;
                    localparam NODE = (64 - (32 >> s)) + j;

                    assign tree_greater[NODE] = tree_greater[HIGH] | (tree_equal[HIGH] & tree_greater[LOW]);
                    assign tree_equal[NODE] = tree_equal[HIGH] & tree_equal[LOW];
                end
            end

            assign full = |word[31:0];
            assign compare_better[i] = full & tree_greater[62];
            assign compare_equal[i] = full & tree_equal[62];
        end
    endgenerate

    // L1: valid
    always @(posedge clk) begin
        if (rst) begin
            l2_valid <= 1'b0;
        end else begin
            l2_valid <= l1_valid;
        end
    end

    // L1: job fields and flags
    always @(posedge l2_clock) begin
        if (rst) begin
            l2_chain <= 1'b0;
            l2_chain_level <= {DEPTH{1'b0}};
            l2_add <= 1'b0;
            l2_change <= 1'b0;
            l2_delete <= 1'b0;
            l2_side <= 1'b0;
            l2_instr <= 8'd0;
            l2_seq <= 32'd0;
            l2_price <= 32'd0;
            l2_quantity <= 32'd0;
            l2_better <= {DEPTH{1'b0}};
            l2_equal <= {DEPTH{1'b0}};
            l2_better_ahead <= 1'b0;
            l2_equal_ahead <= 1'b0;
        end else begin
            l2_chain <= l1_chain;
            l2_chain_level <= {DEPTH{l1_chain}};
            l2_add <= l1_add;
            l2_change <= l1_change;
            l2_delete <= l1_delete;
            l2_side <= l1_side;
            l2_instr <= l1_instr;
            l2_seq <= l1_seq;
            l2_price <= l1_price;
            l2_quantity <= l1_quantity;
            l2_better <= compare_better[DEPTH-1:0];
            l2_equal <= compare_equal[DEPTH-1:0];
            l2_better_ahead <= compare_better[DEPTH];
            l2_equal_ahead <= compare_equal[DEPTH];
        end
    end

    // L1: read register
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_read
            wire        read_clock;
            wire [63:0] read_next;
            reg  [63:0] read_word;

            mbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | (l1_valid & (l1_read_level[i] | l1_second_chain_level[i]))),
                .test_enable (scan_en),
                .gated_clk   (read_clock)
            );

            assign read_next = l1_read_level[i] ? side_words[i*64 +: 64] : l3_words[i*64 +: 64];

            always @(posedge read_clock) begin
                if (rst) begin
                    read_word <= 64'd0;
                end else begin
                    read_word <= read_next;
                end
            end

            assign read_words[i*64 +: 64] = read_word;
        end
    endgenerate

    // L2: input levels
    // Every level has its own copy of the chain flag, so that each select drives its own 64
    // bits only.
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_input
            assign level_in[i*64 +: 64] = l2_chain_level[i] ? l3_words[i*64 +: 64] : read_words[i*64 +: 64];
        end
    endgenerate

    assign level_in[DEPTH*64 +: 64] = 64'd0;

    // L2: flags of a chained job
    // A chained job compared its price in L1 with the input levels of the job ahead. Those
    // levels have since moved by the job ahead's selects, so the flags move the same way, and
    // the level that the job ahead wrote takes the compare with its price.
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_flag
            wire better_above;
            wire better_below;
            wire equal_above;
            wire equal_below;
            wire better_forward;
            wire equal_forward;

            if (i == 0) begin : gen_top
                assign better_above = 1'b0;
                assign equal_above = 1'b0;
            end else begin : gen_inner
                assign better_above = l2_better[i-1];
                assign equal_above = l2_equal[i-1];
            end

            if (i == DEPTH - 1) begin : gen_bottom
                assign better_below = 1'b0;
                assign equal_below = 1'b0;
            end else begin : gen_middle
                assign better_below = l2_better[i+1];
                assign equal_below = l2_equal[i+1];
            end

            assign better_forward = (l3_keep[i] & l2_better[i]) | (l3_new[i] & l2_better_ahead) | (l3_down[i] & better_above) | (l3_up[i] & better_below);
            assign equal_forward = (l3_keep[i] & l2_equal[i]) | (l3_new[i] & l2_equal_ahead) | (l3_down[i] & equal_above) | (l3_up[i] & equal_below);

            assign better_now[i] = l2_chain_level[i] ? better_forward : l2_better[i];
            assign equal_now[i] = l2_chain_level[i] ? equal_forward : l2_equal[i];
        end
    endgenerate

    // L2: price found at or above each level
    // Prefix OR over the levels as a prefix circuit of section 2 of "A New Approach to
    // Constructing Optimal Prefix Circuits with Small Depth" (Lin and Hsiao). Line i takes line
    // i - 2^step at each step (Kogge-Stone form), which gives depth ceil(lg DEPTH), three for
    // the default depth, with every node driving at most two others, inside the fan-out four
    // of that paper. This sits in the one-cycle loop, so depth wins over size here.
    wire [(STEPS+1)*DEPTH-1:0] found_step;

    assign found_step[DEPTH-1:0] = equal_now;

    generate
        for (s = 0; s < STEPS; s = s + 1) begin : gen_found
            for (i = 0; i < DEPTH; i = i + 1) begin : gen_line
                if (i >= (1 << s)) begin : gen_node
                    assign found_step[(s+1)*DEPTH + i] = found_step[s*DEPTH + i] | found_step[s*DEPTH + i - (1 << s)];
                end else begin : gen_pass
                    assign found_step[(s+1)*DEPTH + i] = found_step[s*DEPTH + i];
                end
            end
        end
    endgenerate

    assign found = found_step[STEPS*DEPTH +: DEPTH];

    // L2: selects and new levels
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_select
            wire        better_above;
            wire        found_above;
            wire [63:0] word_above;
            wire [63:0] word_below;
            wire [63:0] word_new;

            if (i == 0) begin : gen_top
                assign better_above = 1'b1;
                assign found_above = 1'b0;
                assign word_above = 64'd0;
            end else begin : gen_inner
                assign better_above = better_now[i-1];
                assign found_above = found[i-1];
                assign word_above = level_in[(i-1)*64 +: 64];
            end

            assign word_below = level_in[(i+1)*64 +: 64];
            assign word_new = {l2_price, l2_quantity};

            assign select_keep[i] = (l2_add & (better_now[i] | found[i])) | (l2_change & ~equal_now[i]) | (l2_delete & ~found[i]);
            assign select_new[i] = (l2_add & better_above & ~better_now[i] & ~equal_now[i]) | (l2_change & equal_now[i]);
            assign select_down[i] = l2_add & ~better_above & ~found_above;
            assign select_up[i] = l2_delete & found[i];

            assign result_words[i*64 +: 64] = ({64{select_keep[i]}} & level_in[i*64 +: 64])
                                            | ({64{select_new[i]}} & word_new)
                                            | ({64{select_down[i]}} & word_above)
                                            | ({64{select_up[i]}} & word_below);
        end
    endgenerate

    // L2: level of the message
    generate
        for (k = 0; k < 4; k = k + 1) begin : gen_index
            wire [DEPTH-1:0] hit;

            for (i = 0; i < DEPTH; i = i + 1) begin : gen_hit
                if (((i >> k) & 1) == 1) begin : gen_one
                    assign hit[i] = better_now[i-1] & ~better_now[i];
                end else begin : gen_zero
                    assign hit[i] = 1'b0;
                end
            end

            assign level_index[k] = |hit;
        end
    endgenerate

    // L2: outcome
    wire present;
    wire worse_than_all;
    wire applied;
    wire own_mirror;

    assign present = found[DEPTH-1];
    assign worse_than_all = better_now[DEPTH-1];
    assign applied = (l2_add & ~present & ~worse_than_all) | ((l2_change | l2_delete) & present);
    assign own_mirror = ~select_keep[0] | ~select_keep[1];

    // L2: valid and status
    always @(posedge clk) begin
        if (rst) begin
            l3_valid_reg <= 1'b0;
            l3_push <= 1'b0;
            l3_mirror <= 1'b0;
            l3_rej_exists <= 1'b0;
            l3_rej_missing <= 1'b0;
            l3_full_drop <= 1'b0;
        end else begin
            l3_valid_reg <= l2_valid;
            l3_push <= l2_valid & applied;
            l3_mirror <= l2_valid & own_mirror;
            l3_rej_exists <= l2_valid & l2_add & present;
            l3_rej_missing <= l2_valid & (l2_change | l2_delete) & ~present;
            l3_full_drop <= l2_valid & l2_add & ~present & worse_than_all;
        end
    end

    // L2: selects, run mask and message fields
    // The changed-level mask gathers along a chained run, because only the last job of the run
    // writes the banks.
    always @(posedge l3_clock) begin
        if (rst) begin
            l3_keep <= {DEPTH{1'b0}};
            l3_new <= {DEPTH{1'b0}};
            l3_down <= {DEPTH{1'b0}};
            l3_up <= {DEPTH{1'b0}};
            l3_mask <= {DEPTH{1'b0}};
            l3_op <= 2'd0;
            l3_side <= 1'b0;
            l3_instr <= 8'd0;
            l3_seq_reg <= 32'd0;
            l3_price <= 32'd0;
            l3_quantity <= 32'd0;
            l3_level <= 4'd0;
        end else begin
            l3_keep <= select_keep;
            l3_new <= select_new;
            l3_down <= select_down;
            l3_up <= select_up;
            l3_mask <= ~select_keep | (l3_mask & {DEPTH{l2_chain}});
            l3_op <= {l2_delete, l2_change};
            l3_side <= l2_side;
            l3_instr <= l2_instr;
            l3_seq_reg <= l2_seq;
            l3_price <= l2_price;
            l3_quantity <= l2_delete ? 32'd0 : l2_quantity;
            l3_level <= level_index;
        end
    end

    // L2: result register
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_result
            wire        result_clock;
            reg  [63:0] result_word;

            mbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (rst | l2_valid),
                .test_enable (scan_en),
                .gated_clk   (result_clock)
            );

            always @(posedge result_clock) begin
                if (rst) begin
                    result_word <= 64'd0;
                end else begin
                    result_word <= result_words[i*64 +: 64];
                end
            end

            assign l3_words[i*64 +: 64] = result_word;
        end
    endgenerate

    // L3: message and events
    assign out_push = l3_push;
    assign out_msg = {2'b00, l3_op, l3_side, l3_level, l3_instr, 15'd0, l3_seq_reg, l3_price, l3_quantity};

    assign l3_valid = l3_valid_reg;
    assign l3_seq = l3_seq_reg;

    // Every job that moved level 0 or 1 sends its own request, also where a chained follower
    // drops its write-back. Later jobs of the run that leave the top alone need none.
    assign mirror_req = l3_mirror;
    assign mirror_side = l3_side;
    assign mirror_instr = l3_instr;
    assign mirror_data = {l3_words[127:64], l3_words[63:0]};

    assign cnt_rej_exists = l3_rej_exists;
    assign cnt_rej_missing = l3_rej_missing;
    assign cnt_full_drop = l3_full_drop;

endmodule
