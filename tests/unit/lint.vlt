`verilator_config
// Lint waivers of the partition

// Scan chains are stitched in layout, so the RTL leaves scan_in unread
lint_off -rule UNUSEDSIGNAL -file "*kse_partition.sv" -match "*scan_in*"

// The package also holds the top's sizes
lint_off -rule UNUSEDPARAM -file "*kse_pkg.sv"
