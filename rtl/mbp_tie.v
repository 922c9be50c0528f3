// Tie cell whose output net a metal change can move to another tie
module mbp_tie #(
    parameter VALUE = 0
) (
    output wire value
);

    generate
        if (VALUE != 0) begin : gen_high
            TIEHIx1_ASAP7_75t_L u_cell (
                .H (value)
            );
        end else begin : gen_low
            TIELOx1_ASAP7_75t_L u_cell (
                .L (value)
            );
        end
    endgenerate

endmodule
