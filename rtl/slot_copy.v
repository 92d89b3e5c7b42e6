// =============================================================================
// slot_copy.v : local copy of the core reset and slot count
// =============================================================================

`default_nettype none

module slot_copy (
    input  wire       clk,
    input  wire       reset_in,
    input  wire [5:0] phase_next,
    input  wire [7:0] slot_next,
    input  wire       slot_valid_next,
    output reg        reset,
    output reg  [5:0] phase,
    output reg  [7:0] slot,
    output reg        slot_valid
);

    // The reset copy starts asserted, so that the unit's synchronous resets
    // act from the first clock edge. The count starts at its configuration
    // value, like the count in the slot timing.
    initial begin
        reset = 1'b1;
        phase = 6'd0;
    end

    // Every unit keeps its own copy next to its loads. The keep on the
    // process stops synthesis from merging the copies of all units into one
    // flop again, which it does with a keep on the registers alone.
    (* keep *)
    always @(posedge clk) begin
        reset      <= reset_in;
        phase      <= phase_next;
        slot       <= slot_next;
        slot_valid <= slot_valid_next;
    end

endmodule

`default_nettype wire
