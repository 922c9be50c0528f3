// Two-flop synchronizer into the clock clk
module mbp_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] din,
    output wire [WIDTH-1:0] dout
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_out;

    always @(posedge clk) begin
        if (rst) begin
            sync_meta <= RESET_VALUE;
            sync_out <= RESET_VALUE;
        end else begin
            sync_meta <= din;
            sync_out <= sync_meta;
        end
    end

    assign dout = sync_out;

endmodule
