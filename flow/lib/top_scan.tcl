# Scan chain ends at the top

# The top's reset ports are named in scan_async_ports and counted by scan_fanin_clocks in flow/lib/scan.tcl.
