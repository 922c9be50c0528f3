// Scan shift of the netlist: every chain flushed and compared at scan_out
`timescale 1ns/1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam real PERIOD = 10.0;

    // Stream per chain: 0011 runs, a walking one, a walking zero, then a chain's own LFSR run
    localparam int RUNS = 32;
    localparam int WALK_ONE = 32;
    localparam int WALK_ZERO = 64;
    localparam int RANDOM = 96;
    localparam int PATTERN = 160;

    reg test_clock = 1'b0;
    reg scan_en = 1'b1;
    reg [15:0] scan_in = '0;
    wire [15:0] scan_out;

    wire upd_ready, pub_valid, ahb_hreadyout, ahb_hresp;
    wire [127:0] pub_data;
    wire [31:0] ahb_hrdata;

    yardang_mbp dut (
        .core_clk      (test_clock),
        .core_rst_n    (1'b1),
        .upd_valid     (1'b0),
        .upd_ready     (upd_ready),
        .upd_data      (128'd0),
        .pub_valid     (pub_valid),
        .pub_ready     (1'b0),
        .pub_data      (pub_data),
        .ahb_hclk      (test_clock),
        .ahb_hresetn   (1'b1),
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
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(PERIOD / 2) test_clock = ~test_clock;

    int length [CHAINS];
    bit invert [CHAINS];
    bit stream [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_bad [CHAINS];

    function automatic bit pattern_bit(int chain, int index, ref logic [15:0] lfsr);
        if (index < WALK_ONE)
            return (index % 4) >= 2;
        if (index < WALK_ZERO)
            return index == WALK_ONE;
        if (index < RANDOM)
            return index != WALK_ZERO;
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
    endfunction

    initial begin
        int longest;
        int failed;
        int cycles;
        logic [15:0] lfsr;

        // Chain lengths and polarity from the netlist trace
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value))
                $fatal(1, "no length or polarity given for chain %0d", chain);
            invert[chain] = value[0];
            longest = length[chain] > longest ? length[chain] : longest;
        end
        cycles = longest + PATTERN;

        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F3D);
            for (int index = 0; index < cycles; index++)
                stream[chain].push_back(index < PATTERN ? pattern_bit(chain, index, lfsr) : 1'b0);
            first_bad[chain] = -1;
        end

        // Bit n goes in 1 ns into cycle n, ahead of the rising edge at 5 ns, and leaves a chain of
        // length L at 4 ns into cycle n + L.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #1;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream[chain][cycle];
            #3;
            for (int chain = 0; chain < CHAINS; chain++) begin
                int index;
                index = cycle - length[chain];
                if (index >= 0 && index < PATTERN) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (stream[chain][index] ^ invert[chain])) begin
                        mismatches[chain]++;
                        if (first_bad[chain] < 0)
                            first_bad[chain] = cycle;
                    end
                end
            end
            #(PERIOD - 4);
        end

        // Result per chain
        failed = 0;
        $display("%5s %6s %9s %8s %10s %10s", "chain", "flops", "inverting", "compared", "mismatches", "first bad");
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("%5d %6d %9s %8d %10d %10d", chain, length[chain], invert[chain] ? "yes" : "no",
                     compared[chain], mismatches[chain], first_bad[chain]);
            if (compared[chain] != PATTERN || mismatches[chain] != 0)
                failed++;
        end
        if (failed != 0) begin
            $error("%0d of %0d chains did not shift their stream", failed, CHAINS);
            $display("SCAN FLUSH FAIL");
        end else begin
            $display("SCAN FLUSH PASS");
        end
        $finish;
    end

endmodule
