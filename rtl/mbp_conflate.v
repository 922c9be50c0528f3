// Conflation stage of the final revision, between the publisher and pub_*.
// Up to eight messages wait as entries behind the output register, each in a slot of its own,
// and an age order over the slots gives their arrival order. While the enable is set, an
// arriving message that holds a level's content can replace the newest waiting entry for the
// same level, and each replacement sends one pulse to CONFLATED_MESSAGES.
module mbp_conflate (
    input  wire          clk,
    input  wire          rst,
    input  wire          scan_en,
    input  wire          enable,

    // Offer from the publisher
    // entry_free and head_replaces may depend on registers and queue_head only, never on the
    // offer or pub_ready, because the publisher makes the offer from them in the same cycle.
    input  wire          offer_valid,
    input  wire [127:0]  offer_data,
    input  wire [127:111] queue_head,
    output wire          entry_free,
    output wire          head_replaces,

    // Publish stream
    output reg           pub_valid,
    input  wire          pub_ready,
    output reg  [127:0]  pub_data,

    // Counter pulses and status
    output reg           cnt_out_msg,
    output reg           cnt_imp_msg,
    output reg           cnt_conflated,
    output wire          conflation_empty
);

endmodule
