# Stager power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, supply pins on M6
# The static drop is mostly in the rails between M5 straps and in the M5 straps between M6
# straps. With M5 at 0.12 um every 5.4 um, the power grid analysis of the clock tree database
# (same activity for both partitions) read 1.26% on the stager against 0.27% on the quadrant,
# whose sign-off read 0.368%. M5 straps of 0.216 um every 1.8 um read 0.24%. M6 stays at
# 5.4 um, because it carries the stager's east-west signals; its straps are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply rails from the M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}
