// Behavioural model of the kit's tie-high cell, for the project's own simulations of the RTL
module TIEHIx1_ASAP7_75t_L (
    output wire H
);

    assign H = 1'b1;

endmodule
