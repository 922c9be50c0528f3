// Bank stub for the unit testbench: read data only in the cycle after a read
module mbp_sram_256x64 (
    input  wire          clk,
    input  wire          clear_active,
    input  wire [7:0]    clear_addr,
    input  wire          ce,
    input  wire          we,
    input  wire [7:0]    addr,
    input  wire [63:0]   wdata,
    output reg  [63:0]   rdata
);

    reg [63:0] mem [0:255];

    // Any cycle without a read leaves a random word on the output, so that a design which
    // uses read data late fails.
    always @(posedge clk) begin
        if (clear_active) begin
            mem[clear_addr] <= 64'd0;
            rdata <= {$urandom, $urandom};
        end else if (ce && we) begin
            mem[addr] <= wdata;
            rdata <= {$urandom, $urandom};
        end else if (ce) begin
            rdata <= mem[addr];
        end else begin
            rdata <= {$urandom, $urandom};
        end
    end

endmodule
