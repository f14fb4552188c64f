`verilator_config

// kit models are not ours to fix
lint_off -file "*/ihp-sg13g2/*"

// Each module is linted alone, so most package constants look unused.
lint_off -rule UNUSEDPARAM -file "*dmx_pkg.sv"
