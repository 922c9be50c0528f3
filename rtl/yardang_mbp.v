// YARDANG-MBP market-by-price book builder with implied spread levels.
// Updates flow from the ingress through the level pipeline to the publisher,
// and leg changes from the pipeline through the mirrors, the walker and the
// two implied lanes. The AHB-Lite slave reaches the register block across
// the clock-domain crossing.
module yardang_mbp #(
    parameter DEPTH = 10
) (
    input  wire          core_clk,
    input  wire          core_rst_n,

    input  wire          upd_valid,
    output wire          upd_ready,
    input  wire [127:0]  upd_data,

    output wire          pub_valid,
    input  wire          pub_ready,
    output wire [127:0]  pub_data,

    input  wire          ahb_hclk,
    input  wire          ahb_hresetn,
    input  wire          ahb_hsel,
    input  wire [15:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [2:0]    ahb_hburst,
    input  wire [3:0]    ahb_hprot,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire          ahb_hresp,
    output wire [31:0]   ahb_hrdata,

    input  wire          scan_en,
    input  wire [15:0]   scan_in,
    output wire [15:0]   scan_out
);

    // Publish conflation, final revision only
`ifdef MBP_CONFLATION
    localparam CONFLATION = 1;
`else
    localparam CONFLATION = 0;
`endif

    // Core reset synchronizer
    wire core_rst_n_sync;
    wire core_rst;

    mbp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk  (core_clk),
        .rst  (1'b0),
        .din  (core_rst_n),
        .dout (core_rst_n_sync)
    );

    assign core_rst = ~core_rst_n_sync;

    // Scan chains are stitched after placement
    assign scan_out = 16'h0000;

    // Register block signals
    wire          clear_active;
    wire [7:0]    clear_addr;
    wire          core_ready;
    wire          tbl_req;
    wire          tbl_sel;
    wire          tbl_write;
    wire [7:0]    tbl_addr;
    wire [127:0]  tbl_wdata;
    wire          tbl_done;
    wire [127:0]  tbl_rdata;

    // Status pulses
    wire          cnt_accept;
    wire          cnt_rej_opcode;
    wire          cnt_rej_price;
    wire          cnt_rej_quantity;
    wire          cnt_rej_exists;
    wire          cnt_rej_missing;
    wire          cnt_full_drop;
    wire          cnt_out_msg;
    wire          cnt_imp_msg;
    wire          cnt_spread_job;
    wire          walker_idle;
    wire          pipe_idle;
    wire          mirror_empty;
    wire          publish_empty;
    wire          conflation_empty;
    wire          cnt_conflated;

    // Issue interface
    wire          issue_valid;
    wire          issue_read;
    wire          issue_chain;
    wire          issue_second_chain;
    wire [1:0]    issue_op;
    wire          issue_side;
    wire [7:0]    issue_instr;
    wire [31:0]   issue_seq;
    wire [31:0]   issue_price;
    wire [31:0]   issue_quantity;
    wire          i1_valid;
    wire [7:0]    i1_instr;

    // Pipeline outputs
    wire          out_push;
    wire [127:0]  out_msg;
    wire [3:0]    out_free;
    wire          l3_valid;
    wire [31:0]   l3_seq;
    wire          mirror_req;
    wire          mirror_side;
    wire [7:0]    mirror_instr;
    wire [127:0]  mirror_data;
    wire [2:0]    mirror_free_bid;
    wire [2:0]    mirror_free_ask;

    // Spread jobs
    wire          job_s1_valid;
    wire [7:0]    job_s1_spread;
    wire [7:0]    job_s1_leg_a;
    wire [7:0]    job_s1_leg_b;
    wire          job_s1_live;
    wire [127:0]  a_bid;
    wire [127:0]  a_ask;
    wire [127:0]  b_bid;
    wire [127:0]  b_ask;
    wire [31:0]   snap_seq;
    wire [4:0]    imp_free;
    wire [1:0]    imp_bid_push;
    wire [127:0]  imp_bid_msg0;
    wire [127:0]  imp_bid_msg1;
    wire [1:0]    imp_ask_push;
    wire [127:0]  imp_ask_msg0;
    wire [127:0]  imp_ask_msg1;

    // Ingress and hazard unit
    mbp_ingress u_ingress (
        .clk                (core_clk),
        .rst                (core_rst),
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

    // Level-update pipeline
    mbp_level_pipe #(
        .DEPTH (DEPTH)
    ) u_level_pipe (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .clear_active       (clear_active),
        .clear_addr         (clear_addr),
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

    // Leg mirrors
    mbp_mirror u_mirror (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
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

    // Dependency walker
    mbp_walker u_walker (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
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

    // Implied lanes
    mbp_implied_lane #(
        .ASK (0)
    ) u_lane_bid (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .job_s1_valid (job_s1_valid),
        .job_s1_spread(job_s1_spread),
        .job_s1_live  (job_s1_live),
        .leg_a        (a_bid),
        .leg_b        (b_ask),
        .snap_seq     (snap_seq),
        .imp_push     (imp_bid_push),
        .imp_msg0     (imp_bid_msg0),
        .imp_msg1     (imp_bid_msg1)
    );

    mbp_implied_lane #(
        .ASK (1)
    ) u_lane_ask (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .clear_active (clear_active),
        .clear_addr   (clear_addr),
        .job_s1_valid (job_s1_valid),
        .job_s1_spread(job_s1_spread),
        .job_s1_live  (job_s1_live),
        .leg_a        (a_ask),
        .leg_b        (b_bid),
        .snap_seq     (snap_seq),
        .imp_push     (imp_ask_push),
        .imp_msg0     (imp_ask_msg0),
        .imp_msg1     (imp_ask_msg1)
    );

    // Output stage signals
    wire          publisher_valid;
    wire [127:0]  publisher_data;
    wire          publisher_out_msg;
    wire          publisher_imp_msg;
    wire          offer_valid;
    wire [127:0]  offer_data;
    wire [127:111] queue_head;
    wire          entry_free;
    wire          head_replaces;
    wire          conflation_enable;
    wire          conflation_implied_only;

    // Publisher
    mbp_publisher #(
        .CONFLATION (CONFLATION)
    ) u_publisher (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .out_push      (out_push),
        .out_msg       (out_msg),
        .out_free      (out_free),
        .imp_bid_push  (imp_bid_push),
        .imp_bid_msg0  (imp_bid_msg0),
        .imp_bid_msg1  (imp_bid_msg1),
        .imp_ask_push  (imp_ask_push),
        .imp_ask_msg0  (imp_ask_msg0),
        .imp_ask_msg1  (imp_ask_msg1),
        .imp_free      (imp_free),
        .pub_valid     (publisher_valid),
        .pub_ready     (pub_ready),
        .pub_data      (publisher_data),
        .cnt_out_msg   (publisher_out_msg),
        .cnt_imp_msg   (publisher_imp_msg),
        .publish_empty (publish_empty),
        .offer_valid   (offer_valid),
        .offer_data    (offer_data),
        .queue_head    (queue_head),
        .entry_free    (entry_free),
        .head_replaces (head_replaces)
    );

    // Conflation stage in the final revision, the publisher's own output register in the base
    generate
        if (CONFLATION) begin : gen_conflation
            mbp_conflate u_conflate (
                .clk              (core_clk),
                .rst              (core_rst),
                .scan_en          (scan_en),
                .enable           (conflation_enable),
                .implied_only     (conflation_implied_only),
                .offer_valid      (offer_valid),
                .offer_data       (offer_data),
                .queue_head       (queue_head),
                .entry_free       (entry_free),
                .head_replaces    (head_replaces),
                .pub_valid        (pub_valid),
                .pub_ready        (pub_ready),
                .pub_data         (pub_data),
                .cnt_out_msg      (cnt_out_msg),
                .cnt_imp_msg      (cnt_imp_msg),
                .cnt_conflated    (cnt_conflated),
                .conflation_empty (conflation_empty)
            );
        end else begin : gen_output_register
            assign pub_valid = publisher_valid;
            assign pub_data = publisher_data;
            assign cnt_out_msg = publisher_out_msg;
            assign cnt_imp_msg = publisher_imp_msg;
            assign entry_free = 1'b0;
            assign head_replaces = 1'b0;
            assign cnt_conflated = 1'b0;
            assign conflation_empty = 1'b1;
        end
    endgenerate

    // Clock-domain crossing
    wire          cross_req;
    wire [7:0]    cross_addr;
    wire          cross_write;
    wire [31:0]   cross_wdata;
    wire          cross_ack;
    wire [31:0]   cross_rdata;
    wire          core_down;

    // AHB-Lite slave, fabric domain
    mbp_ahb #(
        .CONFLATION (CONFLATION)
    ) u_ahb (
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hburst    (ahb_hburst),
        .ahb_hprot     (ahb_hprot),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .cross_req     (cross_req),
        .cross_addr    (cross_addr),
        .cross_write   (cross_write),
        .cross_wdata   (cross_wdata),
        .cross_ack     (cross_ack),
        .cross_rdata   (cross_rdata),
        .core_rst      (core_rst),
        .core_down     (core_down)
    );

    // Register block, core domain
    mbp_regs #(
        .DEPTH      (DEPTH),
        .CONFLATION (CONFLATION)
    ) u_regs (
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .scan_en           (scan_en),
        .ahb_hresetn       (ahb_hresetn),
        .cross_req         (cross_req),
        .cross_addr        (cross_addr),
        .cross_write       (cross_write),
        .cross_wdata       (cross_wdata),
        .cross_ack         (cross_ack),
        .cross_rdata       (cross_rdata),
        .core_down         (core_down),
        .clear_active      (clear_active),
        .clear_addr        (clear_addr),
        .core_ready        (core_ready),
        .tbl_req           (tbl_req),
        .tbl_sel           (tbl_sel),
        .tbl_write         (tbl_write),
        .tbl_addr          (tbl_addr),
        .tbl_wdata         (tbl_wdata),
        .tbl_done          (tbl_done),
        .tbl_rdata         (tbl_rdata),
        .walker_idle       (walker_idle),
        .pipe_idle         (pipe_idle),
        .mirror_empty      (mirror_empty),
        .publish_empty     (publish_empty),
        .conflation_empty  (conflation_empty),
        .conflation_enable (conflation_enable),
        .conflation_implied_only (conflation_implied_only),
        .cnt_accept        (cnt_accept),
        .cnt_rej_opcode    (cnt_rej_opcode),
        .cnt_rej_price     (cnt_rej_price),
        .cnt_rej_quantity  (cnt_rej_quantity),
        .cnt_rej_exists    (cnt_rej_exists),
        .cnt_rej_missing   (cnt_rej_missing),
        .cnt_full_drop     (cnt_full_drop),
        .cnt_out_msg       (cnt_out_msg),
        .cnt_imp_msg       (cnt_imp_msg),
        .cnt_spread_job    (cnt_spread_job),
        .cnt_conflated     (cnt_conflated)
    );

endmodule
