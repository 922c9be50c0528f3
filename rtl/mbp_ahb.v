// AHB-Lite slave in the ahb_hclk domain and the fabric half of the crossing.
// The address phase is registered as it comes from the pins and decoded in the
// first data cycle, which is always a wait state, so every pin meets a flop
// directly. FABRIC_STATUS is answered
// here. A core-domain transfer raises a four-phase request with its address
// and write data held, and completes when the acknowledge has been seen on
// four edges in a row (one edge for a write), while bad transfers and
// core-domain transfers with the core down get the two-cycle ERROR.
module mbp_ahb #(
    parameter CONFLATION = 0
) (
    input  wire         ahb_hclk,
    input  wire         ahb_hresetn,
    input  wire         ahb_hsel,
    input  wire [15:0]  ahb_haddr,
    // HBURST and HPROT are ignored, and HTRANS[0] does not matter
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]   ahb_htrans,
    input  wire [2:0]   ahb_hburst,
    input  wire [3:0]   ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,

    output wire         cross_req,
    output wire [7:0]   cross_addr,
    output wire         cross_write,
    output wire [31:0]  cross_wdata,
    input  wire         cross_ack,
    input  wire [31:0]  cross_rdata,
    input  wire         core_rst,
    input  wire         core_down
);

    localparam STATE_IDLE  = 3'd0;
    localparam STATE_DRAIN = 3'd1;
    localparam STATE_WAIT  = 3'd2;
    localparam STATE_CHECK = 3'd3;
    localparam STATE_ERROR = 3'd4;

    localparam REASON_RESET    = 2'd1;
    localparam REASON_CLEARING = 2'd2;
    localparam REASON_DECODE   = 2'd3;

    wire        fabric_rst;

    assign fabric_rst = ~ahb_hresetn;

    // Synchronizers from the core
    // The acknowledge resets to 1, so after a fabric reset a core-domain
    // transfer waits until the real acknowledge has come through. The core's
    // state is not reset here: it follows the core through an AHB-Lite reset,
    // so a FABRIC_STATUS read right after one already shows it.
    wire        ack_sync;
    wire        down_sync;
    wire        reset_sync;

    mbp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk  (ahb_hclk),
        .rst  (fabric_rst),
        .din  (cross_ack),
        .dout (ack_sync)
    );

    mbp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_down_sync (
        .clk  (ahb_hclk),
        .rst  (1'b0),
        .din  (core_down),
        .dout (down_sync)
    );

    mbp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_reset_sync (
        .clk  (ahb_hclk),
        .rst  (1'b0),
        .din  (core_rst),
        .dout (reset_sync)
    );

    // Address phase
    reg         phase_sel;
    reg         phase_ready;
    reg         phase_trans;
    reg [15:0]  phase_addr;
    reg         phase_write;
    reg [2:0]   phase_size;
    wire        phase_valid;

    always @(posedge ahb_hclk) begin
        if (fabric_rst) begin
            phase_sel <= 1'b0;
            phase_ready <= 1'b0;
            phase_trans <= 1'b0;
            phase_addr <= 16'd0;
            phase_write <= 1'b0;
            phase_size <= 3'd0;
        end else begin
            phase_sel <= ahb_hsel;
            phase_ready <= ahb_hready;
            phase_trans <= ahb_htrans[1];
            phase_addr <= ahb_haddr;
            phase_write <= ahb_hwrite;
            phase_size <= ahb_hsize;
        end
    end

    assign phase_valid = phase_sel & phase_ready & phase_trans;

    // Decode
    wire        phase_word;
    wire        phase_status;
    wire [7:0]  phase_index;
    reg         phase_core;

    assign phase_word = (phase_size == 3'b010) & (phase_addr[1:0] == 2'b00);
    assign phase_status = phase_addr[15:2] == 14'd0;
    assign phase_index = phase_addr[9:2];

    always @(*) begin
        case (phase_index)
            8'h40, 8'h41, 8'h42, 8'h43: phase_core = 1'b1;
            8'h44, 8'h45, 8'h46, 8'h47, 8'h48: phase_core = 1'b1;
            8'h49, 8'h4a, 8'h4b, 8'h4c, 8'h4d: phase_core = 1'b1;
            8'h4e: phase_core = CONFLATION != 0;
            8'h80, 8'h81: phase_core = 1'b1;
            8'h84, 8'h85, 8'h86, 8'h87: phase_core = 1'b1;
            default: phase_core = 1'b0;
        endcase
        if (phase_addr[15:10] != 6'd0) begin
            phase_core = 1'b0;
        end
    end

    // Status word
    reg [1:0]   error_reason;
    wire        clearing_sync;
    wire [1:0]  down_reason;
    wire [31:0] status_word;

    assign clearing_sync = down_sync & ~reset_sync;
    assign down_reason = clearing_sync ? REASON_CLEARING : REASON_RESET;
    assign status_word = {22'd0, error_reason, 6'd0, clearing_sync, reset_sync};

    // Transfer
    reg [2:0]   state;
    reg [1:0]   confirm;
    reg         request;
    reg [7:0]   held_addr;
    reg         held_write;
    reg [31:0]  held_wdata;
    reg         readyout;
    reg         resp;
    reg [31:0]  rdata;

    always @(posedge ahb_hclk) begin
        if (fabric_rst) begin
            state <= STATE_IDLE;
            confirm <= 2'd0;
            request <= 1'b0;
            held_addr <= 8'd0;
            held_write <= 1'b0;
            held_wdata <= 32'd0;
            readyout <= 1'b1;
            resp <= 1'b0;
            rdata <= 32'd0;
            error_reason <= 2'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    resp <= 1'b0;
                    if (!phase_valid) begin
                        readyout <= 1'b1;
                    end else if (!phase_word || !(phase_status || phase_core)) begin
                        rdata <= 32'd0;
                        readyout <= 1'b0;
                        resp <= 1'b1;
                        error_reason <= REASON_DECODE;
                        state <= STATE_ERROR;
                    end else if (phase_status) begin
                        rdata <= phase_write ? 32'd0 : status_word;
                        readyout <= 1'b1;
                    end else begin
                        rdata <= 32'd0;
                        readyout <= 1'b0;
                        held_addr <= phase_index;
                        held_write <= phase_write;
                        held_wdata <= ahb_hwdata;
                        state <= STATE_DRAIN;
                    end
                end

                // the acknowledge of the last transfer must have fallen first
                STATE_DRAIN: begin
                    if (!ack_sync) begin
                        if (down_sync) begin
                            resp <= 1'b1;
                            error_reason <= down_reason;
                            state <= STATE_ERROR;
                        end else begin
                            request <= 1'b1;
                            state <= STATE_WAIT;
                        end
                    end
                end

                // A waiting transfer is cut only by a core reset, because the
                // core half stays in reset through the sweep.
                STATE_WAIT: begin
                    if (down_sync) begin
                        request <= 1'b0;
                        resp <= 1'b1;
                        error_reason <= REASON_RESET;
                        state <= STATE_ERROR;
                    end else if (ack_sync) begin
                        if (held_write) begin
                            request <= 1'b0;
                            readyout <= 1'b1;
                            state <= STATE_IDLE;
                        end else begin
                            rdata <= cross_rdata;
                            confirm <= 2'd1;
                            state <= STATE_CHECK;
                        end
                    end
                end

                // A core reset clears the read data up to three edges before
                // the fall of the acknowledge shows, so a read completes only
                // after four edges with the acknowledge high.
                STATE_CHECK: begin
                    if (down_sync || !ack_sync) begin
                        request <= 1'b0;
                        confirm <= 2'd0;
                        rdata <= 32'd0;
                        resp <= 1'b1;
                        error_reason <= REASON_RESET;
                        state <= STATE_ERROR;
                    end else if (confirm == 2'd3) begin
                        request <= 1'b0;
                        confirm <= 2'd0;
                        readyout <= 1'b1;
                        state <= STATE_IDLE;
                    end else begin
                        confirm <= confirm + 2'd1;
                    end
                end

                // second cycle of ERROR
                STATE_ERROR: begin
                    readyout <= 1'b1;
                    state <= STATE_IDLE;
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // the first data cycle of every transfer is a wait state
    assign ahb_hreadyout = readyout & ~phase_valid;
    assign ahb_hresp = resp;
    assign ahb_hrdata = rdata;

    assign cross_req = request;
    assign cross_addr = held_addr;
    assign cross_write = held_write;
    assign cross_wdata = held_wdata;

endmodule
