// Leg mirrors: levels 0 and 1 of both sides of every instrument, two read copies per side.
// Mirror requests from L3 wait in a six-entry write buffer per side, in arrival order, and a
// request for an instrument that already waits replaces that entry's data. The oldest entry
// of each side drains into both copies of its side in every cycle without an S1 read. At S2
// each leg is taken from its buffer entry when there is one, so a job sees every request made
// up to the cycle before its S2, and the snapshot sequence number is taken with it.
module mbp_mirror (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          clear_active,
    input  wire [7:0]    clear_addr,

    input  wire          l3_valid,
    input  wire [31:0]   l3_seq,
    input  wire          mirror_req,
    input  wire          mirror_side,
    input  wire [7:0]    mirror_instr,
    input  wire [127:0]  mirror_data,
    output wire [2:0]    mirror_free_bid,
    output wire [2:0]    mirror_free_ask,
    output wire          mirror_empty,

    input  wire          job_s1_valid,
    input  wire [7:0]    job_s1_leg_a,
    input  wire [7:0]    job_s1_leg_b,

    output reg  [127:0]  a_bid,
    output reg  [127:0]  a_ask,
    output reg  [127:0]  b_bid,
    output reg  [127:0]  b_ask,
    output reg  [31:0]   snap_seq
);

    genvar side;
    genvar entry;

    // S2 leg registers
    reg           s2_valid;
    reg  [7:0]    s2_leg_a;
    reg  [7:0]    s2_leg_b;

    always @(posedge clk) begin
        if (rst) begin
            s2_valid <= 1'b0;
            s2_leg_a <= 8'd0;
            s2_leg_b <= 8'd0;
        end else begin
            s2_valid <= job_s1_valid;
            s2_leg_a <= job_s1_leg_a;
            s2_leg_b <= job_s1_leg_b;
        end
    end

    // Applied sequence number
    reg  [31:0]   applied_seq;

    always @(posedge clk) begin
        if (rst) begin
            applied_seq <= 32'd0;
        end else if (l3_valid) begin
            applied_seq <= l3_seq;
        end
    end

    // Write buffers, one per side
    wire [1:0]    copy_write;
    wire [15:0]   copy_write_addr;
    wire [255:0]  copy_write_data;
    wire [1:0]    bypass_a_hit;
    wire [255:0]  bypass_a_data;
    wire [1:0]    bypass_b_hit;
    wire [255:0]  bypass_b_data;
    wire [5:0]    side_free;

    generate
        for (side = 0; side < 2; side = side + 1) begin : gen_side
            wire          request;
            reg  [5:0]    valid;
            reg  [2:0]    head;
            reg  [2:0]    tail;
            reg  [2:0]    free;
            wire [5:0]    head_onehot;
            wire [5:0]    tail_onehot;
            wire [5:0]    match;
            wire [5:0]    match_keep;
            wire [5:0]    match_a;
            wire [5:0]    match_b;
            wire [5:0]    write;
            wire          coalesce;
            wire          allocate;
            wire          drain;
            wire [47:0]   instr_flat;
            wire [767:0]  data_flat;
            wire [767:0]  data_a_flat;
            wire [767:0]  data_b_flat;

            assign request = mirror_req & (mirror_side == side);

            // Drain at the head, allocate at the tail
            // A request whose entry drains in the same cycle takes a new entry, because the
            // draining entry writes its old data and leaves.
            assign drain = ~job_s1_valid & (|(valid & head_onehot));
            assign match_keep = match & ~(drain ? head_onehot : 6'b000000);
            assign coalesce = request & (|match_keep);
            assign allocate = request & ~coalesce;
            assign write = coalesce ? match_keep : (allocate ? tail_onehot : 6'b000000);

            for (entry = 0; entry < 6; entry = entry + 1) begin : gen_entry
                wire          entry_clk;
                reg  [7:0]    instr;
                reg  [127:0]  data;

                assign head_onehot[entry] = head == entry;
                assign tail_onehot[entry] = tail == entry;
                assign match[entry] = valid[entry] & (instr == mirror_instr);
                assign match_a[entry] = valid[entry] & (instr == s2_leg_a);
                assign match_b[entry] = valid[entry] & (instr == s2_leg_b);

                mbp_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (write[entry] | rst),
                    .test_enable (scan_en),
                    .gated_clk   (entry_clk)
                );

                always @(posedge entry_clk) begin
                    if (rst) begin
                        instr <= 8'd0;
                        data <= 128'd0;
                    end else begin
                        instr <= mirror_instr;
                        data <= mirror_data;
                    end
                end

                assign instr_flat[8 * entry +: 8] = instr;
                assign data_flat[128 * entry +: 128] = data;
                assign data_a_flat[128 * entry +: 128] = {128{match_a[entry]}} & data;
                assign data_b_flat[128 * entry +: 128] = {128{match_b[entry]}} & data;
            end

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 6'b000000;
                    head <= 3'd0;
                    tail <= 3'd0;
                    free <= 3'd6;
                end else begin
                    valid <= (valid & ~(drain ? head_onehot : 6'b000000)) | (allocate ? tail_onehot : 6'b000000);
                    if (drain) begin
                        head <= (head == 3'd5) ? 3'd0 : head + 3'd1;
                    end
                    if (allocate) begin
                        tail <= (tail == 3'd5) ? 3'd0 : tail + 3'd1;
                    end
                    free <= free - {2'b00, allocate} + {2'b00, drain};
                end
            end

            // Copy write port
            // Padded to eight entries of zero, so that every head value reads a defined word
            // (head only takes 0 to 5).
            wire [63:0]   instr_table;
            wire [1023:0] data_table;

            assign instr_table = {16'd0, instr_flat};
            assign data_table = {256'd0, data_flat};
            assign copy_write[side] = drain;
            assign copy_write_addr[8 * side +: 8] = instr_table[8 * head +: 8];
            assign copy_write_data[128 * side +: 128] = data_table[128 * head +: 128];

            // Bypass at S2
            // Entries hold distinct instruments, so at most one entry matches each leg.
            assign bypass_a_hit[side] = |match_a;
            assign bypass_b_hit[side] = |match_b;
            assign bypass_a_data[128 * side +: 128] = data_a_flat[127:0] | data_a_flat[255:128] |
                                                      data_a_flat[383:256] | data_a_flat[511:384] |
                                                      data_a_flat[639:512] | data_a_flat[767:640];
            assign bypass_b_data[128 * side +: 128] = data_b_flat[127:0] | data_b_flat[255:128] |
                                                      data_b_flat[383:256] | data_b_flat[511:384] |
                                                      data_b_flat[639:512] | data_b_flat[767:640];

            assign side_free[3 * side +: 3] = free;
        end
    endgenerate

    assign mirror_free_bid = side_free[2:0];
    assign mirror_free_ask = side_free[5:3];
    assign mirror_empty = (side_free[2:0] == 3'd6) & (side_free[5:3] == 3'd6);

    // Mirror copies
    // Copy 0 of each side is read at leg A and copy 1 at leg B.
    wire [127:0]  bid_0_rdata;
    wire [127:0]  bid_1_rdata;
    wire [127:0]  ask_0_rdata;
    wire [127:0]  ask_1_rdata;

    mbp_sram_256x128 u_mirror_bid_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (job_s1_valid | copy_write[0]),
        .we           (copy_write[0]),
        .addr         (job_s1_valid ? job_s1_leg_a : copy_write_addr[7:0]),
        .wdata        (copy_write_data[127:0]),
        .rdata        (bid_0_rdata)
    );

    mbp_sram_256x128 u_mirror_bid_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (job_s1_valid | copy_write[0]),
        .we           (copy_write[0]),
        .addr         (job_s1_valid ? job_s1_leg_b : copy_write_addr[7:0]),
        .wdata        (copy_write_data[127:0]),
        .rdata        (bid_1_rdata)
    );

    mbp_sram_256x128 u_mirror_ask_0 (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (job_s1_valid | copy_write[1]),
        .we           (copy_write[1]),
        .addr         (job_s1_valid ? job_s1_leg_a : copy_write_addr[15:8]),
        .wdata        (copy_write_data[255:128]),
        .rdata        (ask_0_rdata)
    );

    mbp_sram_256x128 u_mirror_ask_1 (
        .clk          (clk),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .ce           (job_s1_valid | copy_write[1]),
        .we           (copy_write[1]),
        .addr         (job_s1_valid ? job_s1_leg_b : copy_write_addr[15:8]),
        .wdata        (copy_write_data[255:128]),
        .rdata        (ask_1_rdata)
    );

    // S2 read registers
    wire          read_clk;

    mbp_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (s2_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        if (rst) begin
            a_bid <= 128'd0;
            a_ask <= 128'd0;
            b_bid <= 128'd0;
            b_ask <= 128'd0;
            snap_seq <= 32'd0;
        end else begin
            a_bid <= bypass_a_hit[0] ? bypass_a_data[127:0] : bid_0_rdata;
            b_bid <= bypass_b_hit[0] ? bypass_b_data[127:0] : bid_1_rdata;
            a_ask <= bypass_a_hit[1] ? bypass_a_data[255:128] : ask_0_rdata;
            b_ask <= bypass_b_hit[1] ? bypass_b_data[255:128] : ask_1_rdata;
            snap_seq <= applied_seq;
        end
    end

endmodule
