// Counts implied replacements in the conflation buffer while CONTROL bit 1 is set
module implied_probe (
    input wire       clk,
    input wire       rst,
    input wire       enable,
    input wire       implied_only,
    input wire       offer_valid,
    input wire       offer_outright,
    input wire       replace,
    input wire       candidate_leaves,
    input wire [7:0] valid,
    input wire [7:0] entry_outright,
    input wire [7:0] offer_level
);

    longint implied_only_cycles = 0;
    longint implied_offers = 0;
    longint matched_offers = 0;
    longint replacements = 0;
    longint counted = 0;
    longint full_of_outright = 0;

    always @(posedge clk) begin
        if (!rst && enable && implied_only) begin
            implied_only_cycles++;
            if (valid == 8'hff && (valid & entry_outright) == 8'hff)
                full_of_outright++;
            if (offer_valid && !offer_outright) begin
                implied_offers++;
                if (|(offer_level & valid & ~entry_outright))
                    matched_offers++;
            end
            if (offer_valid && replace) begin
                replacements++;
                if (!candidate_leaves)
                    counted++;
                if (replacements <= 5)
                    $display("PROBE implied replacement at %0t, outright offer %0b, candidate leaves %0b",
                             $time, offer_outright, candidate_leaves);
            end
        end
    end

    final
        $display("PROBE bit 1 cycles %0d, full of outright entries %0d, implied offers %0d, matching a waiting implied entry %0d, replacements %0d, counted %0d",
                 implied_only_cycles, full_of_outright, implied_offers, matched_offers, replacements, counted);

endmodule

bind mbp_conflate implied_probe u_implied_probe (
    .clk              (clk),
    .rst              (rst),
    .enable           (enable),
    .implied_only     (implied_only),
    .offer_valid      (offer_valid),
    .offer_outright   (offer_outright),
    .replace          (replace),
    .candidate_leaves (candidate_leaves),
    .valid            (valid),
    .entry_outright   (entry_outright),
    .offer_level      (offer_level)
);
