`verilator_config
// The primitive models are behavioural simulation code, so only errors count there
lint_off -file "*sim/ecp5/*"
