// Simulation model of fakeram7_256x32: a write replaces the word, and read data is
// valid only in the cycle after a read
module fakeram7_256x32 (
    input  wire              clk,
    input  wire              ce_in,
    input  wire              we_in,
    input  wire [7:0]        addr_in,
    input  wire [31:0]      wd_in,
    output reg  [31:0]      rd_out
);

    reg [31:0] mem [0:255];

    // The output is inverted after a write or an idle cycle, so that logic
    // which uses read data one cycle too late sees wrong data.
    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= ~rd_out;
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= ~rd_out;
        end
    end

endmodule
