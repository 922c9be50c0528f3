// Core-domain register block: the core half of the AHB-Lite crossing, the
// register map, the table access client, the status counters and the SRAM
// clear sweep. A request is taken only after it has been seen on four edges
// in a row, its access then runs exactly once, and the acknowledge rises when
// the access is done and falls after the request. After core_rst the sweep
// writes zero at every SRAM address, and the crossing stays in reset until
// the sweep ends. The final revision adds the conflation enable in CONTROL
// and the CONFLATED_MESSAGES counter, and from release 1.2 on the
// implied-only conflation bit in CONTROL, which its layout gained by a
// metal-only change (specification, ECO resources).
module mbp_regs #(
    parameter DEPTH = 8,
    parameter CONFLATION = 0
) (
    input  wire          core_clk,
    input  wire          core_rst,
    input  wire          scan_en,

    input  wire          ahb_hresetn,
    input  wire          cross_req,
    input  wire [7:0]    cross_addr,
    input  wire          cross_write,
    input  wire [31:0]   cross_wdata,
    output wire          cross_ack,
    output wire [31:0]   cross_rdata,
    output wire          core_down,

    output wire          clear_active,
    output wire [7:0]    clear_addr,
    output wire          core_ready,

    output wire          tbl_req,
    output wire          tbl_sel,
    output wire          tbl_write,
    output wire [7:0]    tbl_addr,
    output wire [127:0]  tbl_wdata,
    input  wire          tbl_done,
    input  wire [127:0]  tbl_rdata,

    input  wire          walker_idle,
    input  wire          pipe_idle,
    input  wire          mirror_empty,
    input  wire          publish_empty,
    input  wire          conflation_empty,
    output wire          conflation_enable,
    output wire          conflation_implied_only,

    input  wire          cnt_accept,
    input  wire          cnt_rej_opcode,
    input  wire          cnt_rej_price,
    input  wire          cnt_rej_quantity,
    input  wire          cnt_rej_exists,
    input  wire          cnt_rej_missing,
    input  wire          cnt_full_drop,
    input  wire          cnt_out_msg,
    input  wire          cnt_imp_msg,
    input  wire          cnt_spread_job,
    input  wire          cnt_conflated
);

    localparam CROSS_WAIT_LOW = 3'd0;
    localparam CROSS_IDLE     = 3'd1;
    localparam CROSS_CHECK    = 3'd2;
    localparam CROSS_BUSY     = 3'd3;
    localparam CROSS_ACK      = 3'd4;

    localparam INDEX_ID            = 8'h40;
    localparam INDEX_CONTROL       = 8'h41;
    localparam INDEX_STATUS        = 8'h42;
    localparam INDEX_REVISION      = 8'h43;
    localparam INDEX_COUNTER       = 8'h44;
    localparam INDEX_CONFLATED     = 8'h4e;
    localparam INDEX_TABLE_INDEX   = 8'h80;
    localparam INDEX_TABLE_COMMAND = 8'h81;
    localparam INDEX_TABLE_DATA    = 8'h84;

    localparam COMMAND_WRITE = 32'd1;
    localparam COMMAND_READ  = 32'd2;

    localparam COUNTERS = CONFLATION ? 11 : 10;

    // Clear sweep
    reg          down;
    reg          sweep_active;
    reg [7:0]    sweep_addr;

    always @(posedge core_clk) begin
        if (core_rst) begin
            down <= 1'b1;
            sweep_active <= 1'b0;
            sweep_addr <= 8'd0;
        end else if (sweep_active) begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweep_active <= 1'b0;
                down <= 1'b0;
            end
        end else if (down) begin
            sweep_active <= 1'b1;
        end
    end

    assign core_down = down;
    assign core_ready = ~down;
    assign clear_active = sweep_active;
    assign clear_addr = sweep_addr;

    // Crossing reset
    // The core half stays in reset through the sweep as well, because the
    // fabric half treats a sweeping core as a core in reset.
    wire         cross_rst;

    assign cross_rst = core_rst | down;

    // Synchronizers from the fabric
    // The request resets to 1, so after a reset the core half first waits
    // for the request of an older transfer to fall.
    wire         req_sync;
    wire         hresetn_sync;
    wire         fabric_reset;

    mbp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk  (core_clk),
        .rst  (cross_rst),
        .din  (cross_req),
        .dout (req_sync)
    );

    mbp_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_hresetn_sync (
        .clk  (core_clk),
        .rst  (cross_rst),
        .din  (ahb_hresetn),
        .dout (hresetn_sync)
    );

    assign fabric_reset = ~hresetn_sync;

    // Core half of the crossing
    reg [2:0]    cross_state;
    reg [1:0]    cross_count;
    reg          cross_abort;
    reg [7:0]    access_addr;
    reg          access_write;
    reg [31:0]   access_wdata;
    reg          ack;
    wire         commit;
    wire         busy_abort;
    wire         table_busy;
    wire         access_done;

    // A fabric reset leaves a started table access running to its end.
    assign commit = ~cross_rst & ~fabric_reset & (cross_state == CROSS_CHECK) & req_sync & (cross_count == 2'd3);
    assign busy_abort = cross_abort | ~req_sync | fabric_reset;
    assign access_done = ~table_busy | tbl_done;

    always @(posedge core_clk) begin
        if (cross_rst) begin
            cross_state <= CROSS_WAIT_LOW;
            cross_count <= 2'd0;
            cross_abort <= 1'b0;
            access_addr <= 8'd0;
            access_write <= 1'b0;
            access_wdata <= 32'd0;
            ack <= 1'b0;
        end else if (fabric_reset && cross_state != CROSS_BUSY) begin
            cross_state <= CROSS_WAIT_LOW;
            cross_count <= 2'd0;
            ack <= 1'b0;
        end else begin
            case (cross_state)
                CROSS_WAIT_LOW: begin
                    if (!req_sync) begin
                        cross_state <= CROSS_IDLE;
                    end
                end

                CROSS_IDLE: begin
                    if (req_sync) begin
                        access_addr <= cross_addr;
                        access_write <= cross_write;
                        access_wdata <= cross_wdata;
                        cross_count <= 2'd1;
                        cross_state <= CROSS_CHECK;
                    end
                end

                // A fabric reset clears the held word up to three edges
                // before the fall of the request shows, so the word taken at
                // the first edge is used only after four edges with the
                // request high.
                CROSS_CHECK: begin
                    if (!req_sync) begin
                        cross_count <= 2'd0;
                        cross_state <= CROSS_IDLE;
                    end else if (commit) begin
                        cross_count <= 2'd0;
                        cross_abort <= 1'b0;
                        cross_state <= CROSS_BUSY;
                    end else begin
                        cross_count <= cross_count + 2'd1;
                    end
                end

                CROSS_BUSY: begin
                    if (access_done) begin
                        cross_abort <= 1'b0;
                        if (busy_abort) begin
                            cross_state <= CROSS_IDLE;
                        end else begin
                            ack <= 1'b1;
                            cross_state <= CROSS_ACK;
                        end
                    end else begin
                        cross_abort <= busy_abort;
                    end
                end

                CROSS_ACK: begin
                    if (!req_sync) begin
                        ack <= 1'b0;
                        cross_state <= CROSS_IDLE;
                    end
                end

                default: begin
                    cross_state <= CROSS_WAIT_LOW;
                end
            endcase
        end
    end

    assign cross_ack = ack;

    // Access decode
    wire         commit_write;
    wire         commit_read;
    wire         write_index;
    wire         write_command;
    wire         write_data;
    wire [1:0]   data_word;

    assign commit_write = commit & access_write;
    assign commit_read = commit & ~access_write;
    assign write_index = commit_write & (access_addr == INDEX_TABLE_INDEX);
    assign write_command = commit_write & (access_addr == INDEX_TABLE_COMMAND);
    assign write_data = commit_write & (access_addr[7:2] == INDEX_TABLE_DATA[7:2]);
    assign data_word = access_addr[1:0];

    // Table access client
    reg [8:0]    table_index;
    reg [127:0]  staged;
    reg          table_request;
    reg          table_write;

    always @(posedge core_clk) begin
        if (core_rst) begin
            table_index <= 9'd0;
            staged <= 128'd0;
            table_request <= 1'b0;
            table_write <= 1'b0;
        end else begin
            if (write_index) begin
                table_index <= access_wdata[8:0];
            end

            if (write_data & (data_word == 2'd0)) begin
                staged[31:0] <= access_wdata;
            end

            if (write_data & (data_word == 2'd1)) begin
                staged[63:32] <= access_wdata;
            end

            if (write_data & (data_word == 2'd2)) begin
                staged[95:64] <= access_wdata;
            end

            if (write_data & (data_word == 2'd3)) begin
                staged[127:96] <= access_wdata;
            end

            if (table_request) begin
                if (tbl_done) begin
                    table_request <= 1'b0;
                    if (!table_write) begin
                        staged <= tbl_rdata;
                    end
                end
            end else if (write_command) begin
                if (access_wdata == COMMAND_WRITE) begin
                    table_request <= 1'b1;
                    table_write <= 1'b1;
                end else if (access_wdata == COMMAND_READ) begin
                    table_request <= 1'b1;
                    table_write <= 1'b0;
                end
            end
        end
    end

    assign table_busy = table_request;
    assign tbl_req = table_request;
    assign tbl_sel = table_index[8];
    assign tbl_write = table_write;
    assign tbl_addr = table_index[7:0];
    assign tbl_wdata = staged;

    // Conflation enable and status
    wire [31:0]  control_word;
    wire         publish_idle;

    generate
        if (CONFLATION) begin : gen_conflation
            wire         write_control;
            reg          enable;
            reg          implied_only;

            assign write_control = commit_write & (access_addr == INDEX_CONTROL);

            always @(posedge core_clk) begin
                if (core_rst) begin
                    enable <= 1'b0;
                end else if (write_control) begin
                    enable <= access_wdata[0];
                end
            end

            // Implied-only conflation, bit 1, added in release 1.2. Its register is a spare
            // flip-flop of the layout, and its write, reset and read are spare gates.
            always @(posedge core_clk) begin
                if (core_rst) begin
                    implied_only <= 1'b0;
                end else if (write_control) begin
                    implied_only <= access_wdata[1];
                end
            end

            assign conflation_enable = enable;
            assign conflation_implied_only = implied_only;
            assign control_word = {30'd0, implied_only, enable};
            assign publish_idle = publish_empty & conflation_empty;
        end else begin : gen_no_conflation
            assign conflation_enable = 1'b0;
            assign conflation_implied_only = 1'b0;
            assign control_word = 32'd0;
            assign publish_idle = publish_empty;
        end
    endgenerate

    // Counters
    wire [10:0]  counter_event;
    wire [COUNTERS-1:0] counter_pulse;
    wire [COUNTERS*32-1:0] counter_value;

    assign counter_event = {
        cnt_conflated,
        cnt_spread_job,
        cnt_imp_msg,
        cnt_out_msg,
        cnt_full_drop,
        cnt_rej_missing,
        cnt_rej_exists,
        cnt_rej_quantity,
        cnt_rej_price,
        cnt_rej_opcode,
        cnt_accept
    };

    assign counter_pulse = counter_event[COUNTERS-1:0];

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : gen_counter
            wire         counter_clk;
            reg [31:0]   count;

            mbp_clock_gate u_gate (
                .clk         (core_clk),
                .enable      (counter_pulse[index] | core_rst),
                .test_enable (scan_en),
                .gated_clk   (counter_clk)
            );

            always @(posedge counter_clk) begin
                if (core_rst) begin
                    count <= 32'd0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counter_value[index*32 +: 32] = count;
        end
    endgenerate

    // Read data
    wire [31:0]  id_word;
    wire [31:0]  status_word;
    wire [3:0]   eco_level;
    wire [31:0]  revision_word;
    wire [3:0]   counter_index;
    wire [511:0] counter_table;
    reg [31:0]   read_word;
    reg [31:0]   rdata;

    assign id_word = 32'h59420000 | DEPTH;
    assign status_word = {29'd0, publish_idle, pipe_idle & mirror_empty, walker_idle};

    // ECO level from tie cells, so that a metal change alone can set each bit. The final
    // revision is at level 1 from release 1.2 on: in its layout the net of bit 0 moved by metal
    // from this tie-low cell to the tie-high cell of a spare island. The base stays at level 0.
    localparam [3:0] ECO_LEVEL = CONFLATION ? 4'd1 : 4'd0;

    genvar level_bit;
    generate
        for (level_bit = 0; level_bit < 4; level_bit = level_bit + 1) begin : gen_eco_level
            mbp_tie #(
                .VALUE (ECO_LEVEL[level_bit])
            ) u_tie (
                .value (eco_level[level_bit])
            );
        end
    endgenerate

    assign revision_word = {20'd0, CONFLATION != 0 ? 4'd1 : 4'd0, 4'd0, eco_level};

    assign counter_index = access_addr[3:0] - INDEX_COUNTER[3:0];

    // Padded to sixteen words of zero, so that every index value reads a defined word.
    assign counter_table = {{(16 - COUNTERS) * 32{1'b0}}, counter_value};

    always @(*) begin
        case (access_addr)
            INDEX_ID: read_word = id_word;
            INDEX_STATUS: read_word = status_word;
            INDEX_REVISION: read_word = revision_word;
            8'h44, 8'h45, 8'h46, 8'h47, 8'h48: read_word = counter_table[counter_index*32 +: 32];
            8'h49, 8'h4a, 8'h4b, 8'h4c, 8'h4d: read_word = counter_table[counter_index*32 +: 32];
            INDEX_CONFLATED: read_word = CONFLATION ? counter_table[counter_index*32 +: 32] : 32'd0;
            INDEX_TABLE_INDEX: read_word = {23'd0, table_index};
            8'h84, 8'h85, 8'h86, 8'h87: read_word = staged[data_word*32 +: 32];
            INDEX_CONTROL: read_word = control_word;
            INDEX_TABLE_COMMAND: read_word = 32'd0;
            default: read_word = 32'd0;
        endcase
    end

    always @(posedge core_clk) begin
        if (cross_rst) begin
            rdata <= 32'd0;
        end else if (commit_read) begin
            rdata <= read_word;
        end
    end

    assign cross_rdata = rdata;

endmodule
