// Publisher of the outright and implied message streams.
// Outright messages wait in an 8-entry queue and implied messages in a 16-entry queue, which
// takes up to four messages a cycle from the two lanes in job order. Each cycle one message is
// offered to the output stage, outright messages first, and an empty queue passes its incoming
// message straight on. In the base revision the output stage is an output register with a skid
// register behind it, and a message is offered only while the skid register is empty at the
// start of the cycle. In the final revision the conflation stage takes their place and tells the
// publisher from its registers alone whether an entry is free or the queue head would replace
// one, so pub_ready never reaches the offer.
module mbp_publisher #(
    parameter CONFLATION = 0
) (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          out_push,
    input  wire [127:0]  out_msg,
    output reg  [3:0]    out_free,

    input  wire [1:0]    imp_bid_push,
    input  wire [127:0]  imp_bid_msg0,
    input  wire [127:0]  imp_bid_msg1,
    input  wire [1:0]    imp_ask_push,
    input  wire [127:0]  imp_ask_msg0,
    input  wire [127:0]  imp_ask_msg1,
    output reg  [4:0]    imp_free,

    output reg           pub_valid,
    input  wire          pub_ready,
    output reg  [127:0]  pub_data,

    output reg           cnt_out_msg,
    output reg           cnt_imp_msg,
    output wire          publish_empty,

    output wire          offer_valid,
    output wire [127:0]  offer_data,
    output wire [127:111] queue_head,
    input  wire          entry_free,
    input  wire          head_replaces
);

    genvar entry;

    // Skid register state, base revision
    reg           skid_valid;
    reg  [127:0]  skid_data;

    // Queue state
    reg  [2:0]    out_write_pointer;
    reg  [2:0]    out_read_pointer;
    reg  [3:0]    imp_write_pointer;
    reg  [3:0]    imp_read_pointer;
    wire          out_queued;
    wire          imp_queued;
    wire [1023:0] out_entry_flat;
    wire [2047:0] imp_entry_flat;
    wire [127:0]  out_head;
    wire [127:0]  imp_head;

    assign out_queued = out_free != 4'd8;
    assign imp_queued = imp_free != 5'd16;
    assign out_head = out_entry_flat[128 * out_read_pointer +: 128];
    assign imp_head = imp_entry_flat[128 * imp_read_pointer +: 128];

    // Implied pushes in job order
    wire [3:0]    imp_valid;
    wire [511:0]  imp_message;

    assign imp_valid = {imp_ask_push[1], imp_ask_push[0], imp_bid_push[1], imp_bid_push[0]};
    assign imp_message = {imp_ask_msg1, imp_ask_msg0, imp_bid_msg1, imp_bid_msg0};

    // Fill source
    // With all entries of the conflation stage waiting, a queue head that would replace one is
    // still offered, but a message that L3 or the lanes send in that cycle is not.
    wire          head_open;
    wire          push_open;
    wire          select_out_push;
    wire          fill_out_queue;
    wire          fill_out_direct;
    wire          fill_imp_queue;
    wire          fill_imp_direct;
    wire          waiting;
    wire          fill;
    wire [127:0]  imp_first;
    wire [127:0]  fill_data;

    generate
        if (CONFLATION == 0) begin : gen_skid_offer
            assign head_open = ~skid_valid;
            assign push_open = ~skid_valid;
            assign select_out_push = out_push;
            assign fill = head_open & waiting;
        end else begin : gen_conflation_offer
            assign head_open = entry_free | head_replaces;
            assign push_open = entry_free;
            assign select_out_push = out_push & entry_free;
            assign fill = fill_out_queue | fill_out_direct | fill_imp_queue | fill_imp_direct;
        end
    endgenerate

    assign fill_out_queue = head_open & out_queued;
    assign fill_out_direct = push_open & ~out_queued & out_push;
    assign fill_imp_queue = head_open & ~out_queued & ~select_out_push & imp_queued;
    assign fill_imp_direct = push_open & ~out_queued & ~out_push & ~imp_queued & (|imp_valid);
    assign waiting = out_queued | out_push | imp_queued | (|imp_valid);

    assign imp_first = imp_valid[0] ? imp_message[127:0] :
                       imp_valid[1] ? imp_message[255:128] :
                       imp_valid[2] ? imp_message[383:256] :
                       imp_message[511:384];

    assign fill_data = out_queued ? out_head :
                       select_out_push ? out_msg :
                       imp_queued ? imp_head :
                       imp_first;

    // Implied compaction
    // The message that goes straight to the output stage is taken out before the rest are packed.
    wire [3:0]    imp_first_onehot;
    wire [3:0]    imp_write;
    wire [1:0]    imp_rank_1;
    wire [1:0]    imp_rank_2;
    wire [1:0]    imp_rank_3;
    wire [2:0]    imp_count;
    wire [511:0]  imp_packed;

    assign imp_first_onehot[0] = imp_valid[0];
    assign imp_first_onehot[1] = imp_valid[1] & ~imp_valid[0];
    assign imp_first_onehot[2] = imp_valid[2] & ~(|imp_valid[1:0]);
    assign imp_first_onehot[3] = imp_valid[3] & ~(|imp_valid[2:0]);
    assign imp_write = imp_valid & ~(fill_imp_direct ? imp_first_onehot : 4'b0000);

    assign imp_rank_1 = {1'b0, imp_write[0]};
    assign imp_rank_2 = {1'b0, imp_write[0]} + {1'b0, imp_write[1]};
    assign imp_rank_3 = {1'b0, imp_write[0]} + {1'b0, imp_write[1]} + {1'b0, imp_write[2]};
    assign imp_count = {2'b00, imp_write[0]} + {2'b00, imp_write[1]} + {2'b00, imp_write[2]} + {2'b00, imp_write[3]};

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : gen_pack
            assign imp_packed[128 * position +: 128] =
                ({128{imp_write[0] & (position == 0)}} & imp_message[127:0]) |
                ({128{imp_write[1] & (imp_rank_1 == position)}} & imp_message[255:128]) |
                ({128{imp_write[2] & (imp_rank_2 == position)}} & imp_message[383:256]) |
                ({128{imp_write[3] & (imp_rank_3 == position)}} & imp_message[511:384]);
        end
    endgenerate

    // Outright queue entries
    wire          out_enqueue;

    assign out_enqueue = out_push & ~fill_out_direct;

    generate
        for (entry = 0; entry < 8; entry = entry + 1) begin : gen_out_entry
            wire          write;
            wire          entry_clk;
            reg  [127:0]  data;

            assign write = out_enqueue & (out_write_pointer == entry);

            mbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    data <= 128'd0;
                end else begin
                    data <= out_msg;
                end
            end

            assign out_entry_flat[128 * entry +: 128] = data;
        end
    endgenerate

    // Implied queue entries
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_imp_entry
            wire [3:0]    offset;
            wire          write;
            wire          entry_clk;
            reg  [127:0]  data;

            assign offset = entry[3:0] - imp_write_pointer;
            assign write = {1'b0, offset} < {2'b00, imp_count};

            mbp_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | rst),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    data <= 128'd0;
                end else begin
                    data <= imp_packed[128 * offset[1:0] +: 128];
                end
            end

            assign imp_entry_flat[128 * entry +: 128] = data;
        end
    endgenerate

    // Queue pointers and free counts
    always @(posedge clk) begin
        if (rst) begin
            out_write_pointer <= 3'd0;
            out_read_pointer <= 3'd0;
            out_free <= 4'd8;
        end else begin
            out_write_pointer <= out_write_pointer + {2'b00, out_enqueue};
            out_read_pointer <= out_read_pointer + {2'b00, fill_out_queue};
            out_free <= out_free - {3'b000, out_enqueue} + {3'b000, fill_out_queue};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            imp_write_pointer <= 4'd0;
            imp_read_pointer <= 4'd0;
            imp_free <= 5'd16;
        end else begin
            imp_write_pointer <= imp_write_pointer + {1'b0, imp_count};
            imp_read_pointer <= imp_read_pointer + {3'b000, fill_imp_queue};
            imp_free <= imp_free - {2'b00, imp_count} + {4'b0000, fill_imp_queue};
        end
    end

    // Offer to the conflation stage
    assign offer_valid = fill;
    assign offer_data = fill_data;
    assign queue_head = out_queued ? out_head[127:111] : imp_head[127:111];

    // Output stage
    generate
        if (CONFLATION == 0) begin : gen_output_stage
            wire          take;

            assign take = pub_ready & pub_valid;

            // Skid register
            // It is written only in a stalled cycle, when the new message cannot enter the output register.
            wire          skid_write;
            wire          skid_clk;

            assign skid_write = fill & pub_valid & ~pub_ready;

            mbp_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (skid_write | rst),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk) begin
                if (rst) begin
                    skid_data <= 128'd0;
                end else begin
                    skid_data <= fill_data;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    skid_valid <= 1'b0;
                end else begin
                    skid_valid <= skid_write | (skid_valid & ~pub_ready);
                end
            end

            // Output register
            // It has no clock gate, so pub_* launch at the clock arrival of ordinary registers.
            wire          load;

            assign load = (take | ~pub_valid) & (skid_valid | waiting);

            always @(posedge clk) begin
                if (rst) begin
                    pub_valid <= 1'b0;
                    pub_data <= 128'd0;
                end else begin
                    pub_valid <= skid_valid | fill | (pub_valid & ~pub_ready);
                    if (load) begin
                        pub_data <= skid_valid ? skid_data : fill_data;
                    end
                end
            end

            // Transfer pulses
            always @(posedge clk) begin
                if (rst) begin
                    cnt_out_msg <= 1'b0;
                    cnt_imp_msg <= 1'b0;
                end else begin
                    cnt_out_msg <= take & ~pub_data[126];
                    cnt_imp_msg <= take & pub_data[126];
                end
            end

            assign publish_empty = ~out_queued & ~imp_queued & ~pub_valid & ~skid_valid;
        end else begin : gen_external_stage
            assign publish_empty = ~out_queued & ~imp_queued;

            // The conflation stage drives pub_* and the transfer pulses.
            assign pub_valid = 1'b0;
            assign pub_data = 128'd0;
            assign cnt_out_msg = 1'b0;
            assign cnt_imp_msg = 1'b0;
        end
    endgenerate

endmodule
