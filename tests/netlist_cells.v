// =============================================================================
// netlist_cells.v : Yosys ECP5 logic cell models for netlist runs
// =============================================================================

// cells_sim.v itself also declares DP16KD as an empty blackbox, which would
// clash with the block RAM model of the testbench, so only its logic headers
// are taken.
`include "common_sim.vh"
`include "ccu2c_sim.vh"
