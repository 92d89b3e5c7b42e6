// =============================================================================
// dcca.v : behavioural model of the ECP5 clock buffer
// =============================================================================

`timescale 1ps/1ps

module DCCA (
    input  wire CLKI,
    input  wire CE,
    output wire CLKO
);

    assign CLKO = CLKI & CE;

endmodule
