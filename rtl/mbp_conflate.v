// Conflation stage of the final revision, between the publisher and pub_*.
// Up to eight messages wait in slots behind the output register, and a matrix over the slot pairs
// keeps their arrival order. A message is written only into the slot that it arrives in and leaves
// from, so pub_ready steers no entry data. A replacement reuses the candidate's slot, either keeping
// its age (in place) or taking the newest age (appended), and each one pulses cnt_conflated.
// With implied_only set (CONTROL bit 1, release 1.2) an outright entry is never a candidate, so
// only implied levels are replaced.
module mbp_conflate (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          enable,
    input  wire          implied_only,

    // Offer from the publisher
    // entry_free and head_replaces may depend on registers and queue_head only, never on the
    // offer or pub_ready, because the publisher makes the offer from them in the same cycle.
    input  wire          offer_valid,
    input  wire [127:0]  offer_data,
    input  wire [127:111] queue_head,
    output wire          entry_free,
    output wire          head_replaces,

    // Publish stream
    output reg           pub_valid,
    input  wire          pub_ready,
    output reg  [127:0]  pub_data,

    // Counter pulses and status
    output reg           cnt_out_msg,
    output reg           cnt_imp_msg,
    output reg           cnt_conflated,
    output wire          conflation_empty
);

    localparam SLOTS = 8;

    genvar slot;
    genvar other;

    // Entry state
    reg  [SLOTS-1:0]         valid;
    reg  [SLOTS-1:0]         superseded;
    reg  [SLOTS-1:0]         book_behind;
    reg  [SLOTS*(SLOTS-1)/2-1:0] pair_order;
    wire [SLOTS*128-1:0]     entry_flat;
    wire [SLOTS*SLOTS-1:0]   behind;

    // Arrival order
    // pair_order holds one bit for each slot pair i < j, set when j arrived after i. behind[i*8+j]
    // expands it to a full matrix that says whether slot j arrived after slot i.
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_behind_row
            for (other = 0; other < SLOTS; other = other + 1) begin : gen_behind_column
                if (slot == other) begin : gen_self
                    assign behind[slot * SLOTS + other] = 1'b0;
                end else if (slot < other) begin : gen_upper
                    assign behind[slot * SLOTS + other] =
                        pair_order[other * (other - 1) / 2 + slot];
                end else begin : gen_lower
                    assign behind[slot * SLOTS + other] =
                        ~pair_order[slot * (slot - 1) / 2 + other];
                end
            end
        end
    endgenerate

    // Entry classes
    // A slot is eligible when a message for its level would replace it: it holds a level's
    // content, no newer entry holds the same level, and cases 1 and 2 do not apply. With
    // implied_only set, an outright slot is not a candidate at all, so that an outright message
    // neither replaces it nor is offered as a replacement while all slots wait. Its superseded
    // flag still follows every arrival, so clearing implied_only later finds one candidate.
    wire [SLOTS-1:0]         entry_outright;
    wire [SLOTS-1:0]         entry_content;
    wire [SLOTS-1:0]         oldest;
    wire [SLOTS-1:0]         implied_behind;
    wire [SLOTS-1:0]         outright_behind;
    wire [SLOTS-1:0]         blocked;
    wire [SLOTS-1:0]         newest_match;
    wire [SLOTS-1:0]         eligible;
    wire [SLOTS-1:0]         free_first;

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_class
            wire [127:0]        data;
            wire [SLOTS-1:0]    row;
            wire [SLOTS-1:0]    ahead;

            assign data = entry_flat[slot * 128 +: 128];
            assign row = behind[slot * SLOTS +: SLOTS];

            for (other = 0; other < SLOTS; other = other + 1) begin : gen_ahead
                assign ahead[other] = behind[other * SLOTS + slot];
            end

            assign entry_outright[slot] = data[127:126] == 2'd0;
            assign entry_content[slot] = ~entry_outright[slot] | (data[125:124] == 2'd1);
            assign oldest[slot] = valid[slot] & ~(|(valid & ahead));
            assign implied_behind[slot] = |(valid & row & ~entry_outright);
            assign outright_behind[slot] = |(valid & row & entry_outright);

            // Cases 1 and 2, for an outright candidate
            assign blocked[slot] = entry_outright[slot] &
                                   (book_behind[slot] | (implied_behind[slot] & outright_behind[slot]));

            assign newest_match[slot] = valid[slot] & entry_content[slot] & ~superseded[slot] & enable &
                                        ~(implied_only & entry_outright[slot]);
            assign eligible[slot] = newest_match[slot] & ~blocked[slot];

            if (slot == 0) begin : gen_free_first
                assign free_first[slot] = ~valid[slot];
            end else begin : gen_free_next
                assign free_first[slot] = ~valid[slot] & (&valid[slot-1:0]);
            end
        end
    endgenerate

    wire any_waiting;

    assign any_waiting = |valid;
    assign entry_free = ~(&valid);

    // Candidate of the arriving message
    wire [SLOTS-1:0]         offer_level;
    wire [SLOTS-1:0]         offer_same_book;
    wire [SLOTS-1:0]         offer_candidate;
    wire                     offer_outright;
    wire                     offer_content;
    wire                     offer_book_move;
    wire                     replace;
    wire                     in_place;

    assign offer_outright = offer_data[127:126] == 2'd0;
    assign offer_content = ~offer_outright | (offer_data[125:124] == 2'd1);
    assign offer_book_move = offer_outright & (offer_data[125:124] != 2'd1);

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_offer_match
            wire [127:0]        data;

            assign data = entry_flat[slot * 128 +: 128];
            assign offer_same_book[slot] = (data[123] == offer_data[123]) & (data[118:111] == offer_data[118:111]);
            assign offer_level[slot] = offer_content & entry_content[slot] & offer_same_book[slot] &
                                       (data[127:126] == offer_data[127:126]) &
                                       (data[122:119] == offer_data[122:119]);
        end
    endgenerate

    assign offer_candidate = offer_level & newest_match;
    assign replace = |(offer_level & eligible);
    assign in_place = |(offer_candidate & entry_outright & implied_behind & ~outright_behind);

    // Candidate of the queue head
    wire [SLOTS-1:0]         head_level;
    wire                     head_outright;
    wire                     head_content;

    assign head_outright = queue_head[127:126] == 2'd0;
    assign head_content = ~head_outright | (queue_head[125:124] == 2'd1);

    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_head_match
            wire [127:0]        data;

            assign data = entry_flat[slot * 128 +: 128];
            assign head_level[slot] = (data[127:126] == queue_head[127:126]) &
                                      (data[123:111] == queue_head[123:111]);
        end
    endgenerate

    assign head_replaces = head_content & (|(head_level & eligible));

    // Slot of the arriving message
    // The candidate's slot takes the message in every replacement, and a message with none takes
    // the first free slot. Both come from registers and the offer alone.
    wire [SLOTS-1:0]         target;
    wire [SLOTS-1:0]         write;

    assign target = replace ? offer_candidate : free_first;
    assign write = offer_valid ? target : {SLOTS{1'b0}};

    // Moves at the edge
    // When the candidate is the oldest entry and leaves at this edge, the message still goes into
    // its slot, but as the newest entry and without a count.
    wire                     open;
    wire                     take;
    wire                     straight;
    wire                     leaves;
    wire                     candidate_leaves;
    wire                     keep_age;
    wire                     counted;

    assign open = ~pub_valid | pub_ready;
    assign take = pub_valid & pub_ready;
    assign straight = open & ~any_waiting;
    assign leaves = open & any_waiting;
    assign candidate_leaves = leaves & (|(offer_candidate & oldest));
    assign keep_age = replace & in_place & ~candidate_leaves;
    assign counted = offer_valid & replace & ~candidate_leaves;

    // Entry data
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : gen_entry
            wire          entry_clk;
            reg  [127:0]  data;

            mbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write[slot] | rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    data <= 128'd0;
                end else begin
                    data <= offer_data;
                end
            end

            assign entry_flat[slot * 128 +: 128] = data;
        end
    endgenerate

    // Valid bits and the flags of later arrivals
    // The flags of the other slots are set as if every arrival were the newest entry. A change
    // written in place sets nothing new that way, because its candidate already counted for the
    // older entries of its level and is a change of the same book.
    always @(posedge clk) begin
        if (rst) begin
            valid <= {SLOTS{1'b0}};
            superseded <= {SLOTS{1'b0}};
            book_behind <= {SLOTS{1'b0}};
        end else begin
            valid <= (valid & ~(leaves ? oldest : {SLOTS{1'b0}})) | (straight ? {SLOTS{1'b0}} : write);
            if (offer_valid) begin
                superseded <= (superseded | offer_level) & ~target;
                book_behind <= (book_behind | (offer_book_move ? offer_same_book : {SLOTS{1'b0}})) & ~target;
            end
        end
    end

    // Age order
    // A slot written as the newest entry arrives after every other slot.
    generate
        for (other = 1; other < SLOTS; other = other + 1) begin : gen_order_column
            for (slot = 0; slot < other; slot = slot + 1) begin : gen_order_row
                always @(posedge clk) begin
                    if (rst) begin
                        pair_order[other * (other - 1) / 2 + slot] <= 1'b0;
                    end else if (offer_valid & ~keep_age & (target[other] | target[slot])) begin
                        pair_order[other * (other - 1) / 2 + slot] <= target[other];
                    end
                end
            end
        end
    endgenerate

    // Output register
    // It has no clock gate, so pub_* launch at the clock arrival of ordinary registers. The next
    // message, or the held one when there is none, is chosen before open, so that pub_ready only
    // selects between it and the current message.
    reg  [127:0]  oldest_data;
    wire [127:0]  next_data;
    integer       index;

    always @(*) begin
        oldest_data = 128'd0;
        for (index = 0; index < SLOTS; index = index + 1) begin
            oldest_data = oldest_data | (oldest[index] ? entry_flat[index * 128 +: 128] : 128'd0);
        end
    end

    assign next_data = any_waiting ? oldest_data :
                       offer_valid ? offer_data :
                       pub_data;

    always @(posedge clk) begin
        if (rst) begin
            pub_valid <= 1'b0;
            pub_data <= 128'd0;
        end else begin
            pub_valid <= any_waiting | offer_valid | (pub_valid & ~pub_ready);
            if (open) begin
                pub_data <= next_data;
            end
        end
    end

    // Counter pulses
    always @(posedge clk) begin
        if (rst) begin
            cnt_out_msg <= 1'b0;
            cnt_imp_msg <= 1'b0;
            cnt_conflated <= 1'b0;
        end else begin
            cnt_out_msg <= take & ~pub_data[126];
            cnt_imp_msg <= take & pub_data[126];
            cnt_conflated <= counted;
        end
    end

    assign conflation_empty = ~any_waiting & ~pub_valid;

endmodule
