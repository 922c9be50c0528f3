// Synchronizer with a random first stage, for the unit testbench
// A bit that changed since the previous edge of clk may be taken at either
// value, as a metastable flop settles, so the crossing's two-edge delay
// becomes two or three edges.
module mbp_sync #(
    parameter             WIDTH       = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] din,
    output wire [WIDTH-1:0] dout
);

    logic [WIDTH-1:0] sync_meta;
    logic [WIDTH-1:0] sync_out;
    logic [WIDTH-1:0] din_last;

    always @(posedge clk) begin
        din_last <= din;
        if (rst) begin
            sync_meta <= RESET_VALUE;
            sync_out <= RESET_VALUE;
        end else begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
                if (din[bit_index] !== din_last[bit_index] && $urandom_range(0, 1) == 0) begin
                    sync_meta[bit_index] <= din_last[bit_index];
                end else begin
                    sync_meta[bit_index] <= din[bit_index];
                end
            end
            sync_out <= sync_meta;
        end
    end

    assign dout = sync_out;

endmodule
