// Four-state reset of the netlist: no control output may stay unknown once the resets end
`timescale 1ns/1ps

module xprop_tb;

    // Nominal clocks of the interface specification
    localparam real CORE_HIGH = 0.424;
    localparam real CORE_LOW = 0.423;
    localparam real AHB_HALF = 1.25;

    // Shortest resets of the specification, as rising edges seen while the reset is low
    localparam int CORE_RESET_CORE_EDGES = 20;
    localparam int CORE_RESET_AHB_EDGES = 8;
    localparam int AHB_RESET_AHB_EDGES = 4;
    localparam int AHB_RESET_CORE_EDGES = 12;

    // Core cycles watched after the core reset, past the 256-cycle SRAM clear sweep
    localparam int WATCH_CYCLES = 400;

    reg core_clk = 1'b0;
    reg ahb_hclk = 1'b0;
    reg core_rst_n = 1'b0;
    reg ahb_hresetn = 1'b0;

    wire upd_ready, pub_valid, ahb_hreadyout, ahb_hresp;
    wire [127:0] pub_data;
    wire [31:0] ahb_hrdata;
    wire [15:0] scan_out;

    // Idle inputs, functional mode
    yardang_mbp dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .upd_valid     (1'b0),
        .upd_ready     (upd_ready),
        .upd_data      (128'd0),
        .pub_valid     (pub_valid),
        .pub_ready     (1'b1),
        .pub_data      (pub_data),
        .ahb_hclk      (ahb_hclk),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (16'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hburst    (3'd0),
        .ahb_hprot     (4'd0),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    always begin
        #CORE_LOW core_clk = 1'b1;
        #CORE_HIGH core_clk = 1'b0;
    end

    always #AHB_HALF ahb_hclk = ~ahb_hclk;

    int core_edges;
    int ahb_edges;
    always @(posedge core_clk) core_edges++;
    always @(posedge ahb_hclk) ahb_edges++;

    // Resets
    initial begin
        wait (core_edges >= CORE_RESET_CORE_EDGES && ahb_edges >= CORE_RESET_AHB_EDGES);
        #0.1 core_rst_n = 1'b1;
        $display("core_rst_n released at %0.3f ns, after %0d core_clk and %0d ahb_hclk edges",
                 $realtime, core_edges, ahb_edges);
    end

    // AHB-Lite deasserts the reset just after a rising edge of its clock.
    initial begin
        do @(posedge ahb_hclk);
        while (ahb_edges < AHB_RESET_AHB_EDGES || core_edges < AHB_RESET_CORE_EDGES);
        #0.1 ahb_hresetn = 1'b1;
        $display("ahb_hresetn released at %0.3f ns, after %0d ahb_hclk and %0d core_clk edges",
                 $realtime, ahb_edges, core_edges);
    end

    // Read data phase, the only time ahb_hrdata must be known
    reg read_phase = 1'b0;
    always @(posedge ahb_hclk)
        if (!ahb_hresetn)
            read_phase <= 1'b0;
        else if (ahb_hreadyout === 1'b1)
            read_phase <= dut.ahb_hsel && dut.ahb_hready && dut.ahb_htrans[1] && !dut.ahb_hwrite;

    // Outputs watched: control outputs always, data outputs only while their valid is high.
    // scan_out is a test output and carries a data flop in functional mode.
    localparam int OUTPUTS = 6;
    string name [OUTPUTS] = '{"upd_ready", "pub_valid", "ahb_hreadyout", "ahb_hresp", "pub_data", "ahb_hrdata"};
    string role [OUTPUTS] = '{"control", "control", "control", "control", "data, pub_valid", "data, read phase"};
    int samples [OUTPUTS];
    int unknown [OUTPUTS];
    real first_unknown [OUTPUTS];
    real upd_ready_rise = -1.0;
    int idle_hrdata;
    int idle_hrdata_unknown;

    task automatic sample(int index, logic unknown_now, logic needed);
        if (!needed)
            return;
        samples[index]++;
        if (unknown_now) begin
            if (unknown[index] == 0)
                first_unknown[index] = $realtime;
            unknown[index]++;
        end
    endtask

    always @(negedge core_clk)
        if (core_rst_n) begin
            sample(0, $isunknown(upd_ready), 1'b1);
            sample(1, $isunknown(pub_valid), 1'b1);
            sample(4, $isunknown(pub_data), pub_valid !== 1'b0);
            if (upd_ready === 1'b1 && upd_ready_rise < 0.0)
                upd_ready_rise = $realtime;
        end

    always @(negedge ahb_hclk)
        if (ahb_hresetn) begin
            sample(2, $isunknown(ahb_hreadyout), 1'b1);
            sample(3, $isunknown(ahb_hresp), 1'b1);
            sample(5, $isunknown(ahb_hrdata), read_phase && ahb_hreadyout !== 1'b0);
            if (!read_phase) begin
                idle_hrdata++;
                idle_hrdata_unknown += $isunknown(ahb_hrdata);
            end
        end

    initial begin
        int failed;
        int released;

        wait (core_rst_n && ahb_hresetn);
        released = core_edges;
        wait (core_edges >= released + WATCH_CYCLES);

        failed = 0;
        $display("%14s %17s %8s %8s %14s", "output", "kind", "samples", "unknown", "first unknown");
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] != 0)
                $display("%14s %17s %8d %8d %11.3f ns", name[index], role[index], samples[index],
                         unknown[index], first_unknown[index]);
            else
                $display("%14s %17s %8d %8d %14s", name[index], role[index], samples[index],
                         unknown[index], "-");
            if (unknown[index] != 0 || role[index] == "control" && samples[index] == 0)
                failed++;
        end
        $display("ahb_hrdata outside read phases: %0d samples, %0d unknown", idle_hrdata, idle_hrdata_unknown);
        if (upd_ready_rise >= 0.0)
            $display("upd_ready rose at %0.3f ns", upd_ready_rise);
        else
            $display("upd_ready stayed low");
        if (failed != 0) begin
            $error("%0d outputs unknown after reset", failed);
            $display("XPROP RESET FAIL");
        end else begin
            $display("XPROP RESET PASS");
        end
        $finish;
    end

endmodule
