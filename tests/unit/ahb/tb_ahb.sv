// Unit testbench of the AHB-Lite slave, the crossing and the register block
`timescale 1ps/100fs

module tb_ahb;

    localparam int DEPTH = 8;
    localparam real CORE_HALF = 423.5;

    // REVISION at release 1.1 of the base revision, which CONFLATION's default builds
    localparam logic [31:0] REVISION_VALUE = 32'h00000000;

    // Reset lengths of the specification
    localparam int CORE_RESET_CORE = 20;
    localparam int CORE_RESET_FABRIC = 8;
    localparam int FABRIC_RESET_FABRIC = 4;
    localparam int FABRIC_RESET_CORE = 12;

    localparam logic [15:0] ADDR_FABRIC_STATUS = 16'h0000;
    localparam logic [15:0] ADDR_ID            = 16'h0100;
    localparam logic [15:0] ADDR_CONTROL       = 16'h0104;
    localparam logic [15:0] ADDR_STATUS        = 16'h0108;
    localparam logic [15:0] ADDR_REVISION      = 16'h010C;
    localparam logic [15:0] ADDR_COUNTER       = 16'h0110;
    localparam logic [15:0] ADDR_TABLE_INDEX   = 16'h0200;
    localparam logic [15:0] ADDR_TABLE_COMMAND = 16'h0204;
    localparam logic [15:0] ADDR_TABLE_DATA    = 16'h0210;

    typedef enum int { OKAY, ERROR, ABORTED } answer_t;

    // Clocks
    // The fabric period is drawn from 2.45 to 2.55 ns, so that the phase
    // between the clocks drifts through every value during a run.
    logic core_clk = 1'b0;
    logic ahb_hclk = 1'b0;
    real  fabric_half;

    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        int phase;
        fabric_half = 1225.0 + 0.1 * $urandom_range(0, 500);
        phase = $urandom_range(0, 2499);
        #(phase);
        forever #(fabric_half) ahb_hclk = ~ahb_hclk;
    end

    // Stimulus
    logic         core_rst = 1'b1;
    logic         ahb_hresetn = 1'b0;
    logic         scan_en = 1'b0;
    logic         hsel = 1'b0;
    logic [15:0]  haddr = 16'd0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'b010;
    logic [2:0]   hburst = 3'b000;
    logic [3:0]   hprot = 4'b0011;
    logic [31:0]  hwdata = 32'd0;
    logic         walker_idle = 1'b1;
    logic         pipe_idle = 1'b1;
    logic         mirror_empty = 1'b1;
    logic         publish_empty = 1'b1;
    logic [9:0]   pulse = 10'd0;

    wire          hreadyout;
    wire          hresp;
    wire [31:0]   hrdata;
    wire          cross_req;
    wire [7:0]    cross_addr;
    wire          cross_write;
    wire [31:0]   cross_wdata;
    wire          cross_ack;
    wire [31:0]   cross_rdata;
    wire          core_down;
    wire          clear_active;
    wire [7:0]    clear_addr;
    wire          core_ready;
    wire          tbl_req;
    wire          tbl_sel;
    wire          tbl_write;
    wire [7:0]    tbl_addr;
    wire [127:0]  tbl_wdata;
    logic         tbl_done = 1'b0;
    logic [127:0] tbl_rdata = 128'd0;

    mbp_ahb u_ahb (
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (hsel),
        .ahb_haddr     (haddr),
        .ahb_htrans    (htrans),
        .ahb_hwrite    (hwrite),
        .ahb_hsize     (hsize),
        .ahb_hburst    (hburst),
        .ahb_hprot     (hprot),
        .ahb_hwdata    (hwdata),
        .ahb_hready    (hreadyout),
        .ahb_hreadyout (hreadyout),
        .ahb_hresp     (hresp),
        .ahb_hrdata    (hrdata),
        .cross_req     (cross_req),
        .cross_addr    (cross_addr),
        .cross_write   (cross_write),
        .cross_wdata   (cross_wdata),
        .cross_ack     (cross_ack),
        .cross_rdata   (cross_rdata),
        .core_rst      (core_rst),
        .core_down     (core_down)
    );

    mbp_regs #(
        .DEPTH (DEPTH)
    ) u_regs (
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .scan_en          (scan_en),
        .ahb_hresetn      (ahb_hresetn),
        .cross_req        (cross_req),
        .cross_addr       (cross_addr),
        .cross_write      (cross_write),
        .cross_wdata      (cross_wdata),
        .cross_ack        (cross_ack),
        .cross_rdata      (cross_rdata),
        .core_down        (core_down),
        .clear_active     (clear_active),
        .clear_addr       (clear_addr),
        .core_ready       (core_ready),
        .tbl_req          (tbl_req),
        .tbl_sel          (tbl_sel),
        .tbl_write        (tbl_write),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_done         (tbl_done),
        .tbl_rdata        (tbl_rdata),
        .walker_idle      (walker_idle),
        .pipe_idle        (pipe_idle),
        .mirror_empty     (mirror_empty),
        .publish_empty    (publish_empty),
        .cnt_accept       (pulse[0]),
        .cnt_rej_opcode   (pulse[1]),
        .cnt_rej_price    (pulse[2]),
        .cnt_rej_quantity (pulse[3]),
        .cnt_rej_exists   (pulse[4]),
        .cnt_rej_missing  (pulse[5]),
        .cnt_full_drop    (pulse[6]),
        .cnt_out_msg      (pulse[7]),
        .cnt_imp_msg      (pulse[8]),
        .cnt_spread_job   (pulse[9])
    );

    // Failures
    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR %t: %s", $realtime, message);
    endfunction

    // Table port stand-in
    // It answers as the walker does: one cycle of waiting at random, the
    // access cycle, then tbl_done for one cycle.
    typedef enum int { TABLE_IDLE, TABLE_WAIT, TABLE_ACCESS, TABLE_DONE } table_state_t;

    table_state_t table_state = TABLE_IDLE;
    logic [127:0] dependency_table [256];
    logic [31:0]  definition_table [256];
    int           table_writes = 0;
    int           table_reads = 0;
    logic         table_sel;
    logic         table_write;
    logic [7:0]   table_addr;
    logic [127:0] table_wdata;
    logic         table_last_sel;
    logic         table_last_write;
    logic [7:0]   table_last_addr;
    logic [127:0] table_last_wdata;

    always @(posedge core_clk) begin
        if (core_rst) begin
            table_state <= TABLE_IDLE;
            tbl_done <= 1'b0;
        end else begin
            tbl_done <= 1'b0;
            if (table_state != TABLE_IDLE && table_state != TABLE_DONE) begin
                if (!tbl_req) begin
                    fail("tbl_req fell before tbl_done");
                end
                if (tbl_sel !== table_sel || tbl_write !== table_write || tbl_addr !== table_addr || tbl_wdata !== table_wdata) begin
                    fail("table request changed while it waited");
                end
            end
            case (table_state)
                TABLE_IDLE: begin
                    if (tbl_req) begin
                        table_sel <= tbl_sel;
                        table_write <= tbl_write;
                        table_addr <= tbl_addr;
                        table_wdata <= tbl_wdata;
                        table_state <= ($urandom_range(0, 1) == 1) ? TABLE_WAIT : TABLE_ACCESS;
                    end
                end
                TABLE_WAIT: begin
                    table_state <= TABLE_ACCESS;
                end
                TABLE_ACCESS: begin
                    table_last_sel <= table_sel;
                    table_last_write <= table_write;
                    table_last_addr <= table_addr;
                    table_last_wdata <= table_wdata;
                    if (table_write) begin
                        table_writes <= table_writes + 1;
                        if (table_sel) begin
                            definition_table[table_addr] <= table_wdata[31:0];
                        end else begin
                            dependency_table[table_addr] <= table_wdata;
                        end
                    end else begin
                        table_reads <= table_reads + 1;
                        tbl_rdata <= table_sel ? {96'd0, definition_table[table_addr]} : dependency_table[table_addr];
                    end
                    tbl_done <= 1'b1;
                    table_state <= TABLE_DONE;
                end
                TABLE_DONE: begin
                    table_state <= TABLE_IDLE;
                end
            endcase
        end
    end

    // tbl_req must fall at the edge that takes tbl_done
    logic table_done_seen = 1'b0;

    always @(posedge core_clk) begin
        table_done_seen <= tbl_done & ~core_rst;
        if (table_done_seen && tbl_req && !core_rst) begin
            fail("tbl_req still high after tbl_done");
        end
    end

    // Clear sweep
    int  sweep_cycles = 0;
    int  sweeps = 0;
    logic sweep_last = 1'b0;

    // flops hold their random start state until the first reset edge
    logic core_known = 1'b0;

    always @(posedge core_clk) begin
        if (core_rst) begin
            core_known <= 1'b1;
        end
    end

    always @(posedge core_clk) begin
        sweep_last <= clear_active & core_known;
        if (!core_known) begin
            sweep_cycles <= 0;
        end else if (clear_active) begin
            if (clear_addr !== sweep_cycles[7:0]) begin
                fail($sformatf("clear_addr %0d in sweep cycle %0d", clear_addr, sweep_cycles));
            end
            if (core_ready) begin
                fail("core_ready during the sweep");
            end
            sweep_cycles <= sweep_cycles + 1;
        end else begin
            if (sweep_last) begin
                sweeps <= sweeps + 1;
                if (sweep_cycles != 256) begin
                    fail($sformatf("sweep of %0d cycles", sweep_cycles));
                end
                if (!core_ready && !core_rst) begin
                    fail("core_ready low after the sweep");
                end
            end
            sweep_cycles <= 0;
        end
    end

    // A sweep follows every core reset, and core_ready waits for it
    logic reset_last = 1'b0;
    logic sweep_owed = 1'b1;

    always @(posedge core_clk) begin
        reset_last <= core_rst;
        if (core_rst) begin
            sweep_owed <= 1'b1;
            if (reset_last && (core_ready || clear_active)) begin
                fail("core_ready or clear_active during core reset");
            end
        end else if (clear_active) begin
            sweep_owed <= 1'b0;
        end else if (core_ready && sweep_owed) begin
            fail("core_ready without a sweep");
        end
    end

    // AHB-Lite response rules
    logic [1:0] fabric_quiet = 2'b00;
    logic       fabric_started = 1'b0;
    logic       ready_last = 1'b1;
    logic       resp_last = 1'b0;

    always @(posedge ahb_hclk) begin
        fabric_started <= 1'b1;
        fabric_quiet <= {fabric_quiet[0], ahb_hresetn};
        ready_last <= hreadyout;
        resp_last <= hresp;
        if (fabric_quiet == 2'b11) begin
            if (resp_last && !ready_last && !(hresp && hreadyout)) begin
                fail("ERROR response without its second cycle");
            end
            if (hresp && hreadyout && !(resp_last && !ready_last)) begin
                fail("ERROR response without its first cycle");
            end
        end
        if (fabric_started && fabric_quiet[0] == 1'b0 && (!hreadyout || hresp)) begin
            fail("slave not ready and OKAY in reset");
        end
    end

    // Held words stay while the request or acknowledge is high
    logic        req_last = 1'b0;
    logic [40:0] held_last;
    logic        ack_last = 1'b0;
    logic [31:0] rdata_last;

    always @(posedge ahb_hclk) begin
        req_last <= cross_req;
        held_last <= {cross_addr, cross_write, cross_wdata};
        if (req_last && cross_req && held_last !== {cross_addr, cross_write, cross_wdata}) begin
            fail("held address or write data changed under the request");
        end
    end

    always @(posedge core_clk) begin
        ack_last <= cross_ack;
        rdata_last <= cross_rdata;
        if (ack_last && cross_ack && rdata_last !== cross_rdata) begin
            fail("read data changed under the acknowledge");
        end
    end

    // Scoreboard of core accesses
    // Every access the core half performs must belong to the master's current
    // transfer, or to the one it gave up within the crossing's window, and
    // must run once.
    int          transfer_id = 0;
    logic [7:0]  transfer_index;
    logic        transfer_write;
    logic [31:0] transfer_wdata;
    logic        transfer_core = 1'b0;
    logic        transfer_live = 1'b0;
    realtime     transfer_given_up = 0;
    int          performed_id = 0;
    int          accesses = 0;

    function automatic logic core_address(input logic [15:0] addr);
        return addr[15:10] == 6'd0 && addr[9:8] != 2'd0;
    endfunction

    function automatic void announce(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
        transfer_id++;
        transfer_index = addr[9:2];
        transfer_write = write;
        transfer_wdata = wdata;
        transfer_core = core_address(addr);
        transfer_live = 1'b1;
    endfunction

    function automatic logic performed();
        return performed_id == transfer_id;
    endfunction

    always @(posedge core_clk) begin
        if (u_regs.commit) begin
            accesses <= accesses + 1;
            if (!transfer_core) begin
                fail("core access with no core-domain transfer");
            end else if (u_regs.access_addr !== transfer_index || u_regs.access_write !== transfer_write
                         || (transfer_write && u_regs.access_wdata !== transfer_wdata)) begin
                fail($sformatf("core access at %h write %b data %h for transfer at %h write %b data %h",
                               u_regs.access_addr, u_regs.access_write, u_regs.access_wdata,
                               transfer_index, transfer_write, transfer_wdata));
            end else if (performed_id == transfer_id) begin
                fail("transfer performed twice");
            end else if (!transfer_live && $realtime - transfer_given_up > 4 * 2.0 * CORE_HALF) begin
                fail("access performed after the fabric gave up on it");
            end
            performed_id <= transfer_id;
        end
    end

    // Cycle helpers
    task automatic fabric_cycle(input int count = 1);
        repeat (count) begin
            @(posedge ahb_hclk);
            #1;
        end
    endtask

    task automatic core_cycle(input int count = 1);
        repeat (count) begin
            @(posedge core_clk);
            #1;
        end
    endtask

    // AHB-Lite master
    // One transfer at a time, presented after a rising edge. It gives the
    // transfer up when ahb_hresetn falls, as a master in reset does.
    int   waits_last = 0;
    int   waits_most [2] = '{0, 0};
    logic check_latency = 1'b0;

    task automatic bus_idle();
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'b010;
    endtask

    task automatic transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output answer_t answer, output logic [31:0] rdata,
                            input logic [2:0] size = 3'b010);
        int waits;
        bus_idle();
        rdata = 32'd0;
        if (!ahb_hresetn) begin
            answer = ABORTED;
            return;
        end

        // address phase
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = addr;
        hwrite = write;
        hsize = size;
        announce(write, addr, wdata);
        fabric_cycle();
        bus_idle();
        hwdata = wdata;

        // data phase
        waits = 0;
        while (ahb_hresetn && !hreadyout) begin
            fabric_cycle();
            waits++;
            if (waits > 400) begin
                fail($sformatf("transfer at %h never completed", addr));
                answer = ABORTED;
                transfer_live = 1'b0;
                transfer_given_up = $realtime;
                return;
            end
        end
        waits_last = waits;
        if (!ahb_hresetn) begin
            answer = ABORTED;
            transfer_live = 1'b0;
            transfer_given_up = $realtime;
            return;
        end
        answer = hresp ? ERROR : OKAY;
        rdata = hrdata;
        if (hresp) begin
            transfer_given_up = $realtime;
        end else if (transfer_core && !performed()) begin
            fail($sformatf("OKAY at %h without its core access", addr));
        end
        if ((hresp || write) && hrdata !== 32'd0) begin
            fail($sformatf("HRDATA %h on an ERROR or a write at %h", hrdata, addr));
        end
        if (!transfer_core && !hresp && waits != 1) begin
            fail($sformatf("FABRIC_STATUS access with %0d wait states", waits));
        end

        // an access to a core register completes within 16 cycles of its
        // address phase, and a table command within 18
        if (check_latency && transfer_core && !hresp) begin
            if (waits + 1 > ((addr == ADDR_TABLE_COMMAND) ? 18 : 16)) begin
                fail($sformatf("access at %h took %0d cycles", addr, waits + 1));
            end
            if (waits > waits_most[write]) begin
                waits_most[write] = waits;
            end
        end
        transfer_live = 1'b0;
        fabric_cycle();
    endtask

    task automatic write_expect(input logic [15:0] addr, input logic [31:0] wdata, input answer_t expected);
        answer_t     answer;
        logic [31:0] rdata;
        transfer(1'b1, addr, wdata, answer, rdata);
        if (answer != expected) begin
            fail($sformatf("write %h at %h answered %s, expected %s", wdata, addr, answer.name(), expected.name()));
        end
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected);
        answer_t     answer;
        logic [31:0] rdata;
        transfer(1'b0, addr, 32'd0, answer, rdata);
        if (answer != OKAY) begin
            fail($sformatf("read at %h answered %s", addr, answer.name()));
        end else if (rdata !== expected) begin
            fail($sformatf("read at %h gave %h, expected %h", addr, rdata, expected));
        end
    endtask

    task automatic read_error(input logic [15:0] addr, input logic [2:0] size = 3'b010);
        answer_t     answer;
        logic [31:0] rdata;
        transfer(1'b0, addr, 32'd0, answer, rdata, size);
        if (answer != ERROR) begin
            fail($sformatf("read at %h size %0d answered %s, expected ERROR", addr, size, answer.name()));
        end
    endtask

    task automatic status_expect(input logic in_reset, input logic clearing, input logic [1:0] reason);
        read_expect(ADDR_FABRIC_STATUS, {22'd0, reason, 6'd0, clearing, in_reset});
    endtask

    // Resets
    task automatic core_reset_assert();
        @(posedge core_clk);
        #1;
        core_rst = 1'b1;
    endtask

    task automatic core_reset_hold(input int core_count = CORE_RESET_CORE, input int fabric_count = CORE_RESET_FABRIC);
        fork
            repeat (core_count) @(posedge core_clk);
            repeat (fabric_count) @(posedge ahb_hclk);
        join
        @(posedge core_clk);
        #1;
        core_rst = 1'b0;
    endtask

    task automatic fabric_reset_hold(input int fabric_count = FABRIC_RESET_FABRIC, input int core_count = FABRIC_RESET_CORE);
        fork
            repeat (fabric_count) @(posedge ahb_hclk);
            repeat (core_count) @(posedge core_clk);
        join
        @(posedge ahb_hclk);
        #1;
        ahb_hresetn = 1'b1;
    endtask

    task automatic wait_core_ready();
        int cycles;
        cycles = 0;
        while (!core_ready) begin
            core_cycle();
            cycles++;
            if (cycles > 2000) begin
                fail("core_ready never rose");
                return;
            end
        end
        // the fabric half sees it within three of its edges
        fabric_cycle(4);
    endtask

    // Register model
    logic [8:0]   model_index = 9'd0;
    logic [127:0] model_staged = 128'd0;
    int           model_count [10];

    task automatic model_reset();
        model_index = 9'd0;
        model_staged = 128'd0;
        for (int i = 0; i < 10; i++) begin
            model_count[i] = 0;
        end
    endtask

    task automatic check_all_registers();
        read_expect(ADDR_ID, 32'h59420000 | DEPTH);
        read_expect(ADDR_CONTROL, 32'd0);
        read_expect(ADDR_STATUS, {29'd0, publish_empty, pipe_idle & mirror_empty, walker_idle});
        read_expect(ADDR_REVISION, REVISION_VALUE);
        for (int i = 0; i < 10; i++) begin
            read_expect(ADDR_COUNTER + 16'(4 * i), 32'(model_count[i]));
        end
        read_expect(ADDR_TABLE_INDEX, {23'd0, model_index});
        read_expect(ADDR_TABLE_COMMAND, 32'd0);
        for (int i = 0; i < 4; i++) begin
            read_expect(ADDR_TABLE_DATA + 16'(4 * i), model_staged[32 * i +: 32]);
        end
    endtask

    // Tests
    task automatic test_registers();
        logic [31:0] value;
        $display("test: registers");
        check_all_registers();

        // read-only registers ignore writes
        write_expect(ADDR_ID, 32'hffffffff, OKAY);
        write_expect(ADDR_CONTROL, 32'hffffffff, OKAY);
        write_expect(ADDR_STATUS, 32'hffffffff, OKAY);
        write_expect(ADDR_REVISION, ~REVISION_VALUE, OKAY);
        write_expect(ADDR_COUNTER, 32'h12345678, OKAY);
        write_expect(ADDR_FABRIC_STATUS, 32'hffffffff, OKAY);

        // index and staged words
        for (int round = 0; round < 4; round++) begin
            value = $urandom();
            write_expect(ADDR_TABLE_INDEX, value, OKAY);
            model_index = value[8:0];
            for (int i = 0; i < 4; i++) begin
                value = $urandom();
                write_expect(ADDR_TABLE_DATA + 16'(4 * i), value, OKAY);
                model_staged[32 * i +: 32] = value;
            end
            check_all_registers();
        end

        // status inputs
        for (int pattern = 0; pattern < 16; pattern++) begin
            {walker_idle, pipe_idle, mirror_empty, publish_empty} = 4'(pattern);
            core_cycle(2);
            read_expect(ADDR_STATUS, {29'd0, publish_empty, pipe_idle & mirror_empty, walker_idle});
        end
        {walker_idle, pipe_idle, mirror_empty, publish_empty} = 4'b1111;
        check_all_registers();
    endtask

    task automatic test_counters();
        $display("test: counters");
        for (int i = 0; i < 10; i++) begin
            repeat (3 * i + 1) begin
                core_cycle($urandom_range(0, 2));
                pulse[i] = 1'b1;
                core_cycle();
                pulse[i] = 1'b0;
                model_count[i]++;
            end
        end

        // several counters in one cycle, for a run of cycles
        pulse = 10'h3ff;
        core_cycle(5);
        pulse = 10'd0;
        for (int i = 0; i < 10; i++) begin
            model_count[i] += 5;
        end
        check_all_registers();

        // wrap from all ones
        @(negedge core_clk);
        force u_regs.gen_counter[4].count = 32'hffffffff;
        @(negedge core_clk);
        release u_regs.gen_counter[4].count;
        pulse[4] = 1'b1;
        core_cycle();
        pulse[4] = 1'b0;
        model_count[4] = 0;
        core_cycle();
        read_expect(ADDR_COUNTER + 16'd16, 32'd0);
    endtask

    task automatic table_word_write(input logic sel, input logic [7:0] index, input logic [127:0] word);
        int writes;
        write_expect(ADDR_TABLE_INDEX, {23'd0, sel, index}, OKAY);
        model_index = {sel, index};
        for (int i = 0; i < 4; i++) begin
            write_expect(ADDR_TABLE_DATA + 16'(4 * i), word[32 * i +: 32], OKAY);
        end
        model_staged = word;
        writes = table_writes;
        write_expect(ADDR_TABLE_COMMAND, 32'd1, OKAY);
        core_cycle();
        if (table_writes != writes + 1) begin
            fail("table write did not run exactly once");
        end else if (table_last_sel !== sel || table_last_addr !== index || table_last_wdata !== word || !table_last_write) begin
            fail($sformatf("table write of %h at %0d table %0d arrived as %h at %0d table %0d",
                           word, index, sel, table_last_wdata, table_last_addr, table_last_sel));
        end
    endtask

    task automatic table_word_read(input logic sel, input logic [7:0] index, input logic [127:0] expected);
        int reads;
        write_expect(ADDR_TABLE_INDEX, {23'd0, sel, index}, OKAY);
        model_index = {sel, index};
        for (int i = 0; i < 4; i++) begin
            write_expect(ADDR_TABLE_DATA + 16'(4 * i), 32'hdeadbeef, OKAY);
        end
        reads = table_reads;
        write_expect(ADDR_TABLE_COMMAND, 32'd2, OKAY);
        if (table_reads != reads + 1) begin
            fail("table read did not run exactly once");
        end
        model_staged = expected;
        for (int i = 0; i < 4; i++) begin
            read_expect(ADDR_TABLE_DATA + 16'(4 * i), expected[32 * i +: 32]);
        end
    endtask

    task automatic test_table();
        logic [127:0] words [8];
        logic [31:0]  definitions [8];
        int           accesses_before;
        $display("test: table access");
        for (int i = 0; i < 8; i++) begin
            words[i] = {$urandom(), $urandom(), $urandom(), $urandom()};
            definitions[i] = $urandom();
            table_word_write(1'b0, 8'(i * 37), words[i]);
            table_word_write(1'b1, 8'(255 - i * 11), {96'd0, definitions[i]});
        end
        for (int i = 7; i >= 0; i--) begin
            table_word_read(1'b0, 8'(i * 37), words[i]);
            table_word_read(1'b1, 8'(255 - i * 11), {96'd0, definitions[i]});
        end

        // other command values do nothing
        accesses_before = table_reads + table_writes;
        write_expect(ADDR_TABLE_COMMAND, 32'd0, OKAY);
        write_expect(ADDR_TABLE_COMMAND, 32'd3, OKAY);
        write_expect(ADDR_TABLE_COMMAND, 32'h101, OKAY);
        if (table_reads + table_writes != accesses_before) begin
            fail("table access from a command other than 1 or 2");
        end
        check_all_registers();
    endtask

    task automatic test_errors();
        logic [15:0] unmapped [10];
        $display("test: ERROR responses");
        unmapped = '{16'h0004, 16'h00fc, 16'h0138, 16'h013c, 16'h01fc, 16'h0208, 16'h020c, 16'h0220, 16'h0300, 16'h8100};
        foreach (unmapped[i]) begin
            read_error(unmapped[i]);
            status_expect(1'b0, 1'b0, 2'd3);
        end
        read_error(ADDR_ID + 16'd2);
        read_error(ADDR_ID + 16'd1);
        read_error(ADDR_FABRIC_STATUS + 16'd2);
        read_error(ADDR_ID, 3'b000);
        read_error(ADDR_ID, 3'b001);
        read_error(ADDR_ID, 3'b011);
        read_error(ADDR_FABRIC_STATUS, 3'b001);
        write_expect(ADDR_TABLE_DATA, 32'h5555aaaa, OKAY);
        begin
            answer_t     answer;
            logic [31:0] rdata;
            transfer(1'b1, ADDR_TABLE_DATA, 32'h12345678, answer, rdata, 3'b000);
            if (answer != ERROR) begin
                fail("byte write answered OKAY");
            end
        end
        model_staged[31:0] = 32'h5555aaaa;
        status_expect(1'b0, 1'b0, 2'd3);
        check_all_registers();
    endtask

    task automatic test_idle_transfers();
        $display("test: IDLE and BUSY transfers");
        hsel = 1'b1;
        haddr = ADDR_ID;
        htrans = 2'b00;
        fabric_cycle();
        htrans = 2'b01;
        fabric_cycle();
        htrans = 2'b00;
        repeat (3) begin
            if (!hreadyout || hresp) begin
                fail("IDLE or BUSY transfer not answered with zero-wait OKAY");
            end
            fabric_cycle();
        end
        bus_idle();
        fabric_cycle();
    endtask

    task automatic test_back_to_back();
        $display("test: back-to-back transfers");
        // the next address phase is presented in the last data cycle
        for (int i = 0; i < 4; i++) begin
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = ADDR_TABLE_DATA + 16'(4 * i);
            hwrite = 1'b1;
            announce(1'b1, haddr, 32'h01020304 * (i + 1));
            fabric_cycle();
            hwdata = 32'h01020304 * (i + 1);
            bus_idle();
            while (!hreadyout) begin
                fabric_cycle();
            end
            model_staged[32 * i +: 32] = 32'h01020304 * (i + 1);
            if (hresp) begin
                fail("back-to-back write answered ERROR");
            end
            transfer_live = 1'b0;
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = ADDR_FABRIC_STATUS;
            hwrite = 1'b0;
            announce(1'b0, haddr, 32'd0);
            fabric_cycle();
            bus_idle();
            while (!hreadyout) begin
                fabric_cycle();
            end
            if (hresp || hrdata !== 32'h00000300) begin
                fail($sformatf("FABRIC_STATUS read back-to-back gave %h", hrdata));
            end
            transfer_live = 1'b0;
        end
        fabric_cycle();

        // core-domain transfers back to back
        for (int i = 0; i < 16; i++) begin
            logic [31:0] value;
            value = $urandom();
            hsel = 1'b1;
            htrans = 2'b10;
            haddr = ADDR_TABLE_DATA + 16'(4 * (i % 4));
            hwrite = 1'b1;
            announce(1'b1, haddr, value);
            fabric_cycle();
            hwdata = value;
            bus_idle();
            while (!hreadyout) begin
                fabric_cycle();
            end
            if (hresp || !performed()) begin
                fail("back-to-back core write lost");
            end
            model_staged[32 * (i % 4) +: 32] = value;
            transfer_live = 1'b0;
            hsel = 1'b1;
            htrans = 2'b10;
            hwrite = 1'b0;
            announce(1'b0, haddr, 32'd0);
            fabric_cycle();
            bus_idle();
            while (!hreadyout) begin
                fabric_cycle();
            end
            if (hresp || hrdata !== value || !performed()) begin
                fail($sformatf("back-to-back core read gave %h, expected %h", hrdata, value));
            end
            transfer_live = 1'b0;
        end
        fabric_cycle();
        check_all_registers();
    endtask

    task automatic test_core_down();
        $display("test: accesses while the core is in reset and clearing");
        core_reset_assert();
        fabric_cycle(4);
        read_error(ADDR_ID);
        status_expect(1'b1, 1'b0, 2'd1);
        read_error(ADDR_REVISION);
        status_expect(1'b1, 1'b0, 2'd1);
        write_expect(ADDR_TABLE_DATA, 32'h77777777, ERROR);
        core_reset_hold();
        model_reset();

        // in the sweep
        fabric_cycle(4);
        if (!clear_active) begin
            fail("no sweep after the core reset");
        end
        read_error(ADDR_ID);
        status_expect(1'b0, 1'b1, 2'd2);
        read_error(ADDR_REVISION);
        status_expect(1'b0, 1'b1, 2'd2);
        wait_core_ready();
        status_expect(1'b0, 1'b0, 2'd2);
        check_all_registers();
    endtask

    task automatic test_first_cycle_after_fabric_reset();
        answer_t     answer;
        logic [31:0] rdata;
        $display("test: transfers in the first cycle after ahb_hresetn rises");
        write_expect(ADDR_TABLE_DATA + 16'd4, 32'hcafef00d, OKAY);
        model_staged[63:32] = 32'hcafef00d;

        // core-domain read
        @(posedge ahb_hclk);
        #1;
        ahb_hresetn = 1'b0;
        fabric_reset_hold();
        transfer(1'b0, ADDR_TABLE_DATA + 16'd4, 32'd0, answer, rdata);
        if (answer != OKAY || rdata !== 32'hcafef00d) begin
            fail($sformatf("first read after the fabric reset: %s %h", answer.name(), rdata));
        end

        // core-domain write
        @(posedge ahb_hclk);
        #1;
        ahb_hresetn = 1'b0;
        fabric_reset_hold();
        write_expect(ADDR_TABLE_DATA + 16'd8, 32'h600dd00d, OKAY);
        model_staged[95:64] = 32'h600dd00d;

        // local status read
        @(posedge ahb_hclk);
        #1;
        ahb_hresetn = 1'b0;
        fabric_reset_hold();
        transfer(1'b0, ADDR_FABRIC_STATUS, 32'd0, answer, rdata);
        if (answer != OKAY) begin
            fail("first FABRIC_STATUS read after the fabric reset answered ERROR");
        end
        check_all_registers();
    endtask

    // One transfer with a reset of one side starting at a given cycle of it
    task automatic reset_in_transfer(input logic core_side, input int offset, input int kind, input logic shortest = 1'b0);
        answer_t      answer;
        logic [31:0]  rdata;
        logic [31:0]  value;
        logic [15:0]  addr;
        logic         write;
        int           writes_before;
        logic [127:0] word;

        value = $urandom();
        case (kind)
            0: begin
                addr = ADDR_TABLE_DATA + 16'd12;
                write = 1'b1;
            end
            1: begin
                addr = ADDR_TABLE_DATA + 16'd12;
                write = 1'b0;
            end
            default: begin
                addr = ADDR_TABLE_COMMAND;
                write = 1'b1;
                value = 32'd1;
                word = {$urandom(), $urandom(), $urandom(), $urandom()};
                write_expect(ADDR_TABLE_INDEX, {23'd0, 1'b0, 8'(offset)}, OKAY);
                for (int i = 0; i < 4; i++) begin
                    write_expect(ADDR_TABLE_DATA + 16'(4 * i), word[32 * i +: 32], OKAY);
                end
                model_index = {1'b0, 8'(offset)};
                model_staged = word;
            end
        endcase
        writes_before = table_writes;

        fork
            transfer(write, addr, value, answer, rdata);
            begin
                if (core_side) begin
                    core_cycle(offset);
                    #($urandom_range(0, 800));
                    core_reset_assert();
                    if (shortest) begin
                        core_reset_hold(1, 0);
                    end else begin
                        core_reset_hold();
                    end
                end else begin
                    fabric_cycle(offset / 3);
                    #($urandom_range(0, 2400));
                    ahb_hresetn = 1'b0;
                    if (shortest) begin
                        fabric_reset_hold(0, 2);
                    end else begin
                        fabric_reset_hold();
                    end
                end
            end
        join

        // outcome of the interrupted transfer
        if (core_side) begin
            if (answer == ABORTED) begin
                fail("transfer lost in a core reset");
            end else if (answer == OKAY && !write && rdata !== model_staged[127:96]) begin
                fail($sformatf("read across a core reset gave %h, expected %h", rdata, model_staged[127:96]));
            end else if (answer == OKAY && write && !performed()) begin
                fail("write answered OKAY across a core reset without its access");
            end
            model_reset();
            wait_core_ready();
        end else begin
            bus_idle();
            core_cycle(8);
            if (kind == 0 && performed()) begin
                model_staged[127:96] = value;
            end
            if (kind == 2) begin
                if (table_writes != writes_before + int'(performed())) begin
                    fail($sformatf("table writes %0d for the access performed %0d", table_writes - writes_before, performed()));
                end else if (performed() && (table_last_wdata !== word || table_last_addr !== 8'(offset))) begin
                    fail("table write across a fabric reset wrote the wrong word");
                end
            end
        end

        // both halves idle and in step again
        check_all_registers();
        value = $urandom();
        write_expect(ADDR_TABLE_DATA + 16'd12, value, OKAY);
        model_staged[127:96] = value;
        read_expect(ADDR_TABLE_DATA + 16'd12, value);
    endtask

    task automatic test_fabric_reset_each_cycle();
        $display("test: fabric reset in each cycle of a transfer");
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 48; offset++) begin
                reset_in_transfer(1'b0, offset, kind);
            end
        end
    endtask

    task automatic test_core_reset_each_cycle();
        $display("test: core reset in each cycle of a transfer");
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 48; offset++) begin
                reset_in_transfer(1'b1, offset, kind);
            end
        end
    endtask

    // Below the specification's lengths: the crossing model passes a fabric
    // reset of one ahb_hclk edge over two core_clk edges, and the sweep keeps
    // the core down long after a core reset of two cycles.
    task automatic test_shortest_resets();
        $display("test: shortest resets in each cycle of a transfer");
        for (int kind = 0; kind < 3; kind++) begin
            for (int offset = 0; offset < 48; offset++) begin
                reset_in_transfer(1'b0, offset, kind, 1'b1);
                reset_in_transfer(1'b1, offset, kind, 1'b1);
            end
        end
    endtask

    task automatic test_both_resets();
        $display("test: both resets together");
        for (int offset = 0; offset < 12; offset++) begin
            fork
                begin
                    answer_t     answer;
                    logic [31:0] rdata;
                    transfer(1'b0, ADDR_ID, 32'd0, answer, rdata);
                end
                begin
                    fabric_cycle(offset);
                    ahb_hresetn = 1'b0;
                    core_reset_assert();
                    fork
                        core_reset_hold();
                        fabric_reset_hold();
                    join
                end
            join
            bus_idle();
            model_reset();
            wait_core_ready();
            check_all_registers();
        end
    endtask

    // Sequence
    initial begin
        $timeformat(-12, 1, " ps", 12);
        model_reset();
        for (int i = 0; i < 256; i++) begin
            dependency_table[i] = 128'd0;
            definition_table[i] = 32'd0;
        end

        // power-up with both resets
        fork
            core_reset_hold();
            fabric_reset_hold();
        join
        fabric_cycle(3);
        status_expect(1'b0, 1'b1, 2'd0);
        wait_core_ready();
        status_expect(1'b0, 1'b0, 2'd0);

        check_latency = 1'b1;
        test_registers();
        test_counters();
        test_table();
        test_errors();
        test_idle_transfers();
        test_back_to_back();
        check_latency = 1'b0;
        $display("most wait states: read %0d, write %0d", waits_most[0], waits_most[1]);
        test_core_down();
        test_first_cycle_after_fabric_reset();
        test_fabric_reset_each_cycle();
        test_core_reset_each_cycle();
        test_shortest_resets();
        test_both_resets();

        if (sweeps < 2) begin
            fail("fewer sweeps than core resets");
        end
        $display("core accesses %0d, table writes %0d, table reads %0d, sweeps %0d", accesses, table_writes, table_reads, sweeps);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #2000000000;
        fail("time-out");
        $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
