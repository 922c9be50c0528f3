// Clock gate stand-in for lint and the unit testbench
module mbp_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // The enable is taken while the clock is low, as the latch of the cell does.
    reg enable_low;

    always @(negedge clk) begin
        enable_low <= enable | test_enable;
    end

    assign gated_clk = clk & enable_low;

endmodule
