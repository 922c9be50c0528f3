// Macro stand-in for the unit testbench: read data only in the cycle after a read
module fakeram7_256x32 (
    input  wire              clk,
    input  wire              ce_in,
    input  wire              we_in,
    input  wire [7:0]        addr_in,
    input  wire [31:0]       wd_in,
    output reg  [31:0]       rd_out
);

    reg [31:0] mem [0:255];

    // Any cycle without a read leaves a random word on the output, so that a design which
    // uses read data late fails.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= $urandom;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= $urandom;
        end
    end

endmodule
