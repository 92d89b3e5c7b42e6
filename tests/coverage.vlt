// =============================================================================
// coverage.vlt : line coverage of the RTL only
// =============================================================================

`verilator_config

coverage_off -file "tb/*"
