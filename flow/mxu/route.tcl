# Top global routing setup

# Derate M7 by 10% instead of the platform's 25%
# Over the partitions, which own M1 to M6, M7 is the top's only layer, and the L2 read bus
# runs on it from the north pins down to the stager's read window.
set_global_routing_layer_adjustment M7 0.10

# Buffer the scan outputs
source flow/common/scan_ports.tcl
