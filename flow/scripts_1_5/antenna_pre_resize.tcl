# Ahead of the placement repair of the 1.5 partition: the spare cells, then
# the scan chains toward the fixed scan pins, so that the spare flops join
# the chains and the clock tree as any other register.
source $::env(PARTITION_SCRIPTS)/antenna_spare_cells.tcl
source $::env(PARTITION_SCRIPTS)/antenna_scan_chains.tcl
