# Quadrant power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, supply pins on M6
# The straps are nearly twice as wide and twice as dense as the stager's. The quadrant routes
# signals on M5 only sparsely and on M6 not at all, and its banks and PE array draw more
# current per area than the 0.5% drop budget allows on a 5.4 um grid.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset puts a VSS and VDD pair just inside the rows' ends at the west bank's halo,
# 0.07 um from the rails' ends, and the first pair 0.93 um inside the rows east of the east
# bank. With an offset of 0.3 the pair fell into the halo, and the last via of each rail stood
# 2 um from its end, where the two banks' clock buffers share one VSS rail: that rail dropped
# 0.573% (run final-2).
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.9
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the banks' M4 supply rails from the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}
