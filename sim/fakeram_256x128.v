// Simulation model of fakeram_256x128: a write replaces the word, and read data is
// valid only in the cycle after a read
module fakeram_256x128 (
    input  wire              clk,
    input  wire              ce_in,
    input  wire              we_in,
    input  wire [7:0]        addr_in,
    input  wire [127:0]      wd_in,
    output reg  [127:0]      rd_out
);

    reg [127:0] mem [0:255];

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
