// Implied lane: prices one side of a calendar spread from levels 0 and 1 of its two legs.
// The bid lane (ASK = 0) takes leg A bids less leg B asks and keeps the highest two prices,
// the ask lane (ASK = 1) takes leg A asks less leg B bids and keeps the lowest two. S3 forms
// the candidates with the lesser leg quantity, S4 picks the best two and compares them with
// the lane's implied store, and S5 writes the store and sends a set or clear for each level
// that changed.
module mbp_implied_lane #(
    parameter ASK = 0
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          clear_active,
    input  wire [7:0]    clear_addr,

    input  wire          job_s1_valid,
    input  wire [7:0]    job_s1_spread,
    input  wire          job_s1_live,

    input  wire [127:0]  leg_a,
    input  wire [127:0]  leg_b,
    input  wire [31:0]   snap_seq,

    output wire [1:0]    imp_push,
    output wire [127:0]  imp_msg0,
    output wire [127:0]  imp_msg1
);

    // Stage valids and spread ids
    reg           s2_valid;
    reg  [7:0]    s2_spread;
    reg           s2_live;
    reg           s3_valid;
    reg  [7:0]    s3_spread;
    reg           s3_live;
    reg           s4_valid;
    reg  [7:0]    s4_spread;
    reg           s5_valid;
    reg  [7:0]    s5_spread;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_spread <= 8'd0;
            s2_live <= 1'b0;
            s3_valid <= 1'b0;
            s3_spread <= 8'd0;
            s3_live <= 1'b0;
            s4_valid <= 1'b0;
            s4_spread <= 8'd0;
            s5_valid <= 1'b0;
            s5_spread <= 8'd0;
        end else begin
            s2_valid <= job_s1_valid;
            s2_spread <= job_s1_spread;
            s2_live <= job_s1_live;
            s3_valid <= s2_valid;
            s3_spread <= s2_spread;
            s3_live <= s2_live;
            s4_valid <= s3_valid;
            s4_spread <= s3_spread;
            s5_valid <= s4_valid;
            s5_spread <= s4_spread;
        end
    end

    // Implied store
    // Reads fall in S2 and writes in S5, which the walker's phase rule keeps in different
    // cycles.
    reg  [63:0]   s5_level_0;
    reg  [63:0]   s5_level_1;
    reg           s5_push_0;
    reg           s5_push_1;
    wire          store_write;
    wire [127:0]  store_rdata;

    assign store_write = s5_valid & (s5_push_0 | s5_push_1);

    mbp_sram_256x128 u_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (s2_valid | store_write),
        .we           (store_write),
        .addr         (store_write ? s5_spread : s2_spread),
        .wdata        ({s5_level_1, s5_level_0}),
        .rdata        (store_rdata)
    );

    // S3 leg fields
    wire signed [31:0] price_a_0;
    wire signed [31:0] price_a_1;
    wire signed [31:0] price_b_0;
    wire signed [31:0] price_b_1;
    wire [31:0]   quantity_a_0;
    wire [31:0]   quantity_a_1;
    wire [31:0]   quantity_b_0;
    wire [31:0]   quantity_b_1;

    assign price_a_0 = leg_a[63:32];
    assign quantity_a_0 = leg_a[31:0];
    assign price_a_1 = leg_a[127:96];
    assign quantity_a_1 = leg_a[95:64];
    assign price_b_0 = leg_b[63:32];
    assign quantity_b_0 = leg_b[31:0];
    assign price_b_1 = leg_b[127:96];
    assign quantity_b_1 = leg_b[95:64];

    // S3 candidates
    // Legs are sorted and packed, so A0 - B0 is always the best candidate and A1 - B1 always
    // ranks behind both A0 - B1 and A1 - B0. Only those two can meet at one price, and
    // A1 - B1 never reaches the top two, so it is not formed.
    wire [31:0]   price_00;
    wire [31:0]   price_01;
    wire [31:0]   price_10;
    wire [31:0]   quantity_00;
    wire [31:0]   quantity_01;
    wire [31:0]   quantity_10;
    wire          valid_00;
    wire          valid_01;
    wire          valid_10;

    assign price_00 = price_a_0 - price_b_0;
    assign price_01 = price_a_0 - price_b_1;
    assign price_10 = price_a_1 - price_b_0;

    assign quantity_00 = (quantity_a_0 < quantity_b_0) ? quantity_a_0 : quantity_b_0;
    assign quantity_01 = (quantity_a_0 < quantity_b_1) ? quantity_a_0 : quantity_b_1;
    assign quantity_10 = (quantity_a_1 < quantity_b_0) ? quantity_a_1 : quantity_b_0;

    assign valid_00 = s3_live & (quantity_a_0 != 32'd0) & (quantity_b_0 != 32'd0);
    assign valid_01 = s3_live & (quantity_a_0 != 32'd0) & (quantity_b_1 != 32'd0);
    assign valid_10 = s3_live & (quantity_a_1 != 32'd0) & (quantity_b_0 != 32'd0);

    // S3 stored levels
    // The job one ahead writes the store in this job's S3, after this job read it, so its
    // result is taken instead when it was the same spread.
    wire          forward;
    wire [127:0]  stored;

    assign forward = s5_valid & (s5_spread == s3_spread);
    assign stored = forward ? {s5_level_1, s5_level_0} : store_rdata;

    // S4 registers
    wire          s4_clk;
    reg  [31:0]   s4_price_00;
    reg  [31:0]   s4_price_01;
    reg  [31:0]   s4_price_10;
    reg  [31:0]   s4_quantity_00;
    reg  [31:0]   s4_quantity_01;
    reg  [31:0]   s4_quantity_10;
    reg           s4_valid_00;
    reg           s4_valid_01;
    reg           s4_valid_10;
    reg  [127:0]  s4_stored;
    reg  [31:0]   s4_seq;

    mbp_clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s3_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always @(posedge s4_clk) begin
        if (rst) begin
            s4_price_00 <= 32'd0;
            s4_price_01 <= 32'd0;
            s4_price_10 <= 32'd0;
            s4_quantity_00 <= 32'd0;
            s4_quantity_01 <= 32'd0;
            s4_quantity_10 <= 32'd0;
            s4_valid_00 <= 1'b0;
            s4_valid_01 <= 1'b0;
            s4_valid_10 <= 1'b0;
            s4_stored <= 128'd0;
            s4_seq <= 32'd0;
        end else begin
            s4_price_00 <= price_00;
            s4_price_01 <= price_01;
            s4_price_10 <= price_10;
            s4_quantity_00 <= quantity_00;
            s4_quantity_01 <= quantity_01;
            s4_quantity_10 <= quantity_10;
            s4_valid_00 <= valid_00;
            s4_valid_01 <= valid_01;
            s4_valid_10 <= valid_10;
            s4_stored <= stored;
            s4_seq <= snap_seq;
        end
    end

    // S4 best two
    wire          same_price;
    wire          first_better;
    wire [32:0]   quantity_sum;
    wire [31:0]   quantity_merged;
    wire [63:0]   level_0;
    wire [63:0]   level_1;

    assign same_price = s4_price_01 == s4_price_10;
    assign first_better = ASK ? ($signed(s4_price_01) < $signed(s4_price_10)) :
                                ($signed(s4_price_01) > $signed(s4_price_10));

    assign quantity_sum = {1'b0, s4_quantity_01} + {1'b0, s4_quantity_10};
    assign quantity_merged = quantity_sum[32] ? 32'hffffffff : quantity_sum[31:0];

    assign level_0 = s4_valid_00 ? {s4_price_00, s4_quantity_00} : 64'd0;

    assign level_1 = (s4_valid_01 & s4_valid_10 & same_price) ? {s4_price_01, quantity_merged} :
                     (s4_valid_01 & s4_valid_10 & first_better) ? {s4_price_01, s4_quantity_01} :
                     s4_valid_10 ? {s4_price_10, s4_quantity_10} :
                     s4_valid_01 ? {s4_price_01, s4_quantity_01} :
                     64'd0;

    // S4 compare
    // Empty levels are all zero, both new and stored, so a level changed exactly when its
    // word differs.
    wire          change_0;
    wire          change_1;

    // Level 1 is compared in each of its forms at once, and the price order only selects the
    // result, so that the 32-bit magnitude compare and the 64-bit word compare run side by side.
    wire          differs_merged;
    wire          differs_01;
    wire          differs_10;
    wire          stored_1_full;

    assign differs_merged = {s4_price_01, quantity_merged} != s4_stored[127:64];
    assign differs_01 = {s4_price_01, s4_quantity_01} != s4_stored[127:64];
    assign differs_10 = {s4_price_10, s4_quantity_10} != s4_stored[127:64];
    assign stored_1_full = |s4_stored[127:64];

    assign change_0 = level_0 != s4_stored[63:0];
    assign change_1 = (s4_valid_01 & s4_valid_10 & same_price) ? differs_merged :
                      (s4_valid_01 & s4_valid_10 & first_better) ? differs_01 :
                      s4_valid_10 ? differs_10 :
                      s4_valid_01 ? differs_01 :
                      stored_1_full;

    // S5 registers
    wire          s5_clk;
    reg  [31:0]   s5_seq;
    reg           s5_full_0;
    reg           s5_full_1;

    mbp_clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (s4_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    always @(posedge s5_clk) begin
        if (rst) begin
            s5_level_0 <= 64'd0;
            s5_level_1 <= 64'd0;
            s5_push_0 <= 1'b0;
            s5_push_1 <= 1'b0;
            s5_full_0 <= 1'b0;
            s5_full_1 <= 1'b0;
            s5_seq <= 32'd0;
        end else begin
            s5_level_0 <= level_0;
            s5_level_1 <= level_1;
            s5_push_0 <= change_0;
            s5_push_1 <= change_1;
            s5_full_0 <= s4_valid_00;
            s5_full_1 <= s4_valid_01 | s4_valid_10;
            s5_seq <= s4_seq;
        end
    end

    // S5 messages
    localparam [1:0] KIND_IMPLIED = 2'd1;
    localparam [1:0] ACTION_SET = 2'd0;
    localparam [1:0] ACTION_CLEAR = 2'd2;
    localparam [0:0] LANE_SIDE = ASK;

    assign imp_push = {s5_valid & s5_push_1, s5_valid & s5_push_0};

    assign imp_msg0 = {KIND_IMPLIED, s5_full_0 ? ACTION_SET : ACTION_CLEAR, LANE_SIDE, 4'd0,
                       s5_spread, 15'd0, s5_seq, s5_level_0};
    assign imp_msg1 = {KIND_IMPLIED, s5_full_1 ? ACTION_SET : ACTION_CLEAR, LANE_SIDE, 4'd1,
                       s5_spread, 15'd0, s5_seq, s5_level_1};

endmodule
