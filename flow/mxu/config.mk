# mxu top level

MXU_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MXU_FLOW := $(MXU_PROJECT)/flow/mxu
MXU_BUILD ?= $(or $(FLOW_BUILD),$(MXU_PROJECT)/build/flow)

export DESIGN_NAME = mxu
export DESIGN_NICKNAME = mxu
export PLATFORM = asap7

# Partitions
# Their abstracts come from each partition's floorplan database, with every layer that the
# partition owns closed (flow/mxu/abstract.tcl). Their timing views come from their own builds.
export MXU_QUADRANT_DB ?= $(MXU_BUILD)/mxu_quadrant/2_floorplan.odb
export MXU_STAGER_DB ?= $(MXU_BUILD)/mxu_stager/2_floorplan.odb
export MXU_ABSTRACTS ?= $(MXU_BUILD)/mxu/abstract
MXU_QUADRANT_SLOW_LIB ?= $(MXU_BUILD)/mxu_quadrant/mxu_quadrant_slow.lib
MXU_QUADRANT_FAST_LIB ?= $(MXU_BUILD)/mxu_quadrant/mxu_quadrant_fast.lib
MXU_STAGER_SLOW_LIB ?= $(MXU_BUILD)/mxu_stager/mxu_stager_slow.lib
MXU_STAGER_FAST_LIB ?= $(MXU_BUILD)/mxu_stager/mxu_stager_fast.lib
export ADDITIONAL_LEFS = $(MXU_ABSTRACTS)/mxu_quadrant.lef $(MXU_ABSTRACTS)/mxu_stager.lef
export ADDITIONAL_LIBS = $(MXU_QUADRANT_SLOW_LIB) $(MXU_STAGER_SLOW_LIB)

# Synthesis
# The partitions enter as their Liberty cells, so their own sources stay out.
MXU_PARTITION_RTL = %/mxu_quadrant.sv %/mxu_pe.sv %/mxu_stager.sv %/mxu_stager_%.sv %/mxu_sram_64x64.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(sort $(filter-out $(MXU_PARTITION_RTL) %/mxu_icg.sv %_model.sv,$(wildcard $(MXU_PROJECT)/rtl/*.sv))) \
    $(MXU_PROJECT)/flow/cells/mxu_icg.sv
export SDC_FILE = $(MXU_PROJECT)/constraints/mxu.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Timing corners for every OpenROAD stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MXU_QUADRANT_SLOW_LIB) $(MXU_STAGER_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MXU_QUADRANT_FAST_LIB) $(MXU_STAGER_FAST_LIB)

# Floorplan
# The die is 265 x 176.67 um (3:2). Rows stop one row short of the north and south edges, so
# that the outer rails keep their vias, and no row comes nearer than 0.54 um to a partition.
export DIE_AREA = 0 0 265 176.67
export CORE_AREA = 0.216 0.27 264.784 176.4
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = 0.54 0.54
export MACRO_PLACEMENT_TCL = $(MXU_FLOW)/macro_place.tcl
export IO_CONSTRAINTS = $(MXU_FLOW)/io.tcl
export POST_FLOORPLAN_TCL = $(MXU_FLOW)/floorplan.tcl
export PDN_TCL = $(MXU_FLOW)/pdn.tcl
# After the grid, the top closes M6 over the partitions (flow/mxu/partition_m6.tcl)
export POST_PDN_TCL = $(MXU_FLOW)/post_pdn.tcl

# Regions of the floorplan, in um
export MXU_WEST_COLUMN = 12
export MXU_NORTH_STRIP = 4
export MXU_EAST_STRIP = 4
export MXU_CHANNEL = 6
# The south quadrants' south edge: the south channel is then 7.1 um (flow/mxu/macro_place.tcl)
export MXU_SOUTH_EDGE = 1.35
# Parts of the channels north and south of the stager without rows, pairs of x from and to
# in um (flow/mxu/macro_place.tcl). Rows stay from x 131 to 142 um for the clock tree's hubs.
export MXU_NORTH_ROUTE_ONLY = 95 131 142 175
export MXU_SOUTH_ROUTE_ONLY = 95 131 142 175
export MXU_MAX_CHANNEL = 12

# Keep-out, x1 y1 x2 y2 in the stager's own frame
# The stager blocks cells and M1 to M6 there. Placed at the top, it lies at about x 91.4 to
# 106.4 and y 67.3 to 82.3 um, south of the die's centre line and west of its vertical one.
export MXU_KEEPOUT_STAGER = 79.5 0 94.5 15

# Placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
# A dense target keeps the top's logic near the west column: at 0.55 it spread along the whole
# channel north of the stager and the north strip, and a global route of three iterations on
# the placed database overflowed by 28,387 (324.7 mm of wire); at 0.8, by 16,571 (252.3 mm),
# all of it horizontal over the partitions' west ends (run final-3). At 0.88 the routing
# stage's global route overflowed by 212 instead of 231 with 10% less wire, but a group of the
# top's registers then read 709.6 ps on it, far later than the tree stage had balanced it (run
# final-9, T2). With the groups balanced again on the routing stage's own global route
# (flow/mxu/route_balance.tcl), the first global route overflowed by 83 at 0.88 against 1,174 at
# 0.8, detailed routing's first iteration left 23,365 markers against 34,461 and its twentieth
# 93, and setup stood at -12.1 ps after the repair (run final-10, T6 and T5, on the new RTL and
# final-8's partitions).
export PLACE_DENSITY = 0.88
# Leave the placer's routability mode off. The partitions close M1 to M6, so its congestion
# estimate counts most tiles over them as overflowed, and the mode only reverts to its first
# snapshot after ten rounds (GPL-0089).
export GPL_ROUTABILITY_DRIVEN = 0
# The first global placement, without pins, starts from the west column (flow/mxu/place_seed.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MXU_FLOW)/place_seed.tcl
export PRE_GLOBAL_PLACE_TCL = $(MXU_FLOW)/buffer_ports.tcl
# Every port gets a BUFx4. Left to choose, buffer_ports takes the smallest buffer, which with
# the HB delay cells freed is HB3xp67: 1,366 delay cells stood at the top's pins.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(MXU_PROJECT)/flow/common/checks.tcl
export POST_DETAIL_PLACE_TCL = $(MXU_PROJECT)/flow/common/reports.tcl

# Routing
# Each scan output gets its buffer before global routing, once the chains are stitched, and M7
# is derated less than the platform does.
export PRE_GLOBAL_ROUTE_TCL = $(MXU_FLOW)/route.tcl
# After the routing stage's first global route, every group of the top's registers is fed again
# from the delay line's stage that suits it on that global route, before the flow's repairs
# (flow/mxu/route.tcl, flow/mxu/route_balance.tcl); the stage's end reports the groups again
export POST_GLOBAL_ROUTE_TCL = $(MXU_FLOW)/route_report.tcl
# The routing stage's legaliser may move a cell this far, x and y in um (flow/mxu/route.tcl)
export MXU_ROUTE_PLACE_REACH = 100 40
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The flow repairs slew and timing after global routing, and flow/mxu/route.tcl lets every
# global route of the stage keep its overflow for detailed routing to clear. Without the
# repair, the top stood at -263.4 ps of setup and -64.0 ps of hold on global-route parasitics
# and at -307.2 ps after routing (run final-5, old clock tree). With the taps of the clock
# tree and the repair, on the partitions' clock tree views: 192 buffers for 92 slew
# violations, then -50.5 ps and -7.2 ps, and the incremental routes passed in 83 and 12 s.
# Before the taps and before every global route kept its overflow, the incremental route after
# repair stopped on congestion (GRT-0116) in one run and had not ended after 49 minutes in the
# next (run final-5).
export SKIP_INCREMENTAL_REPAIR = 0
# Antenna repair after global routing reroutes without the congestion flag, which dropped the
# routes (EST-0005 next, run final-5). The top has no diode cells, and the check found none.
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Detailed routing stops after twenty iterations. In final-5 the top on the old clock tree
# took 59 minutes on 7 threads for ten and stood at 37 violations, with iterations seven to ten
# at one to three minutes each, and the shorts among them failed LVS.
export DETAILED_ROUTE_END_ITERATION = 20

# Clock tree
# A BUFx24 at the clock port drives one trunk east along the south channel to a hub under the
# stager's clock pin, where branches go to the stager, the two south quadrants and, over the
# stager, a north hub for the two north quadrants (flow/mxu/trunk.tcl). The top's own
# registers are grouped where they stand, each group on a trunk from a delay line at the root,
# and the tree builder builds below their taps. The hook balances every group, the partitions'
# flops by their views' insertion delays, to the latest one, first on the placement estimate
# and then on a global route's parasitics.
export MXU_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(MXU_FLOW)/cts_pre.tcl
# The tree builder's own rule on the root nets of the trees below the taps and the ring clock
# (flow/mxu/cts_pre.tcl): none, root_only (its default), half or full
export MXU_CTS_NDR = none
export POST_CTS_TCL = $(MXU_FLOW)/cts_post.tcl
export MXU_CTS_GLOBAL_ROUTE = 1
# The tree stage's global route takes the routing stage's layers, which the flow clears here
export MXU_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export MXU_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export MXU_SLOW_VIEWS = $(MXU_QUADRANT_SLOW_LIB) $(MXU_STAGER_SLOW_LIB)
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Repair slew and capacitance with room for the routed parasitics: with no margin, 370 pins
# were over the 0.32 ns slew limit at SS in sign-off after repair on global-route parasitics
# had left none, among them a net of 38.8 fF on a weak driver and long scan links (run final-5).
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
# Sign-off found 2.8 ps of hold missing at FF on one top path after a margin of 10 ps (run
# final-5): the flow's last repair times global-route parasitics.
export HOLD_SLACK_MARGIN = 20
# A hold delay cell that drives a wire longer than this (um) goes to the wire's far end, after
# the tree stage's repair and the routing stage's (flow/mxu/hold_cells.tcl)
export MXU_HOLD_WIRE_BOUND = 25

# Final
# M8 and M9 get their resistance again for the drop analysis, and the partitions' layouts are
# merged into the GDS, with the banks' cells left empty.
# Repair routing at the router's last markers on the routed database, keeping every wire
# (flow/common/route_eco.tcl, mode continue), for at most ten iterations; the database with
# fewer markers stays. The repair that takes the wires off the nets at the markers first (mode
# reroute, the partitions') made the top's count worse in both runs that tried it, 93 to 302
# markers (run final-10, T6) and 32 to 556 (run final-11, T7), in one to two hours each.
export MXU_ECO_TCL = $(MXU_PROJECT)/flow/common/route_eco.tcl
export MXU_ECO_ROUTE_MODE = continue
export MXU_ECO_ROUTE_ITERATIONS = 10
export PRE_FINAL_REPORT_TCL = $(MXU_FLOW)/final.tcl
export ADDITIONAL_GDS = $(MXU_BUILD)/mxu_quadrant/6_final.gds $(MXU_BUILD)/mxu_stager/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile.*
