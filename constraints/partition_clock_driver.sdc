# Partition clock pin driver

# Drive the clock pin as the other inputs for sign-off
# The flow's constraints leave the pin without a driving cell, so that the timing views written
# from them count none into their arcs, where the top's own tree drives the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
