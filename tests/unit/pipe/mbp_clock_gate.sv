// Clock gate stub for the unit testbench
module mbp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // transparent while the clock is low, as the latch of the cell
    logic enable_low;

    always_latch begin
        if (!clk) begin
            enable_low = enable | test_enable;
        end
    end

    assign gated_clk = clk & enable_low;

endmodule
