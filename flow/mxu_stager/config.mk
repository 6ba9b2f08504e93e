# mxu_stager flow settings

export PLATFORM = asap7
export DESIGN_NAME = mxu_stager

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The kit's clock gate stands in for mxu_icg
export VERILOG_FILES = rtl/mxu_sram_64x64.sv rtl/mxu_stager_l2_read.sv rtl/mxu_stager_operand_writer.sv \
  rtl/mxu_stager_compute.sv rtl/mxu_stager_slice.sv rtl/mxu_stager_quadrant_port.sv rtl/mxu_stager.sv flow/cells/mxu_icg.sv
export SDC_FILE = constraints/mxu_stager.func.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib

# Timing corners for every OpenROAD stage
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves only the timing views for the top's sign-off
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export DIE_AREA = 0 0 248.994 40.5
export CORE_AREA = 1.08 0.54 247.914 39.96
export MXU_KEEPOUT = 79.5 0 94.5 15
# No rows over the keep-out and the routing channel above it
export MXU_KEEPOUT_ROWS = 78.5 0 95.5 40.5
# No rows beside the keep-out's north-west and north-east corners (flow/mxu_stager/floorplan.tcl)
export MXU_CORNER_ROWS = 72.5 8 78.5 20 95.5 8 101.5 20
export FOOTPRINT_TCL = flow/mxu_stager/pins.tcl
export POST_FLOORPLAN_TCL = flow/mxu_stager/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/mxu_stager/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = flow/mxu_stager/pdn.tcl
export POST_PDN_TCL = flow/common/checks.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.56
# After the global placement each output register of the quadrant ports and the L2 write port
# moves beside its pin, this many rows in from the north or south edge or this many um in from
# the east edge (flow/mxu_stager/port_moves.tcl, which also runs the flow's checks)
export POST_GLOBAL_PLACE_TCL = flow/mxu_stager/port_moves.tcl
export MXU_PORT_MOVE_ROWS = 3
export MXU_PORT_MOVE_EAST = 3
export POST_RESIZE_TCL = flow/mxu_stager/place.tcl
export POST_DETAIL_PLACE_TCL = flow/common/reports.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The tree is built without repair. The hook moves leaf buffers that stand far from their
# registers to them (flow/mxu_stager/cts_post.tcl), puts the banks back on the tree 30 ps ahead
# of the flops, times it from the constraints again and then repairs setup and hold.
export MXU_SDC = $(SDC_FILE)
export PRE_CTS_TCL = flow/mxu_stager/cts_pre.tcl
export POST_CTS_TCL = flow/mxu_stager/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Flat timing reads hold inside a partition a few ps worse than the partition alone
export HOLD_SLACK_MARGIN = 10
# Repair with room for the routed parasitics. Without margins, sign-off found 97 pins over the
# slew limit and setup 39.7 ps short at SS, on the wires across the keep-out, where the flow's
# repairs on global-route parasitics had left them met (run final-6).
export SLEW_MARGIN = 25
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 20

# Routing
# Each scan output gets its buffer before global routing, once the chains are stitched, wide
# nets are split and long wires buffered, and the layers are derated less than the platform
# does.
export PRE_GLOBAL_ROUTE_TCL = flow/mxu_stager/route.tcl
# Nets over this many loads are split by placement, and wires over this length (um) get
# repeaters, before global routing (flow/mxu_stager/route.tcl). The nets that missed slew after
# routing in run final-8 were about 130 um long. A bound of 90 um buffered 562 nets with 605
# repeaters, and 150 um buffered 49 nets with 77, leaving the 130 um nets to the repair after
# global routing (run final-9, S1 and S2); 120 um stays below those nets.
export MXU_FANOUT_SPLIT = 64
export MXU_MAX_WIRE_LENGTH = 120
# Detailed routing stops after thirty iterations; the final stage's routing repair
# (MXU_ECO_TCL) reroutes the nets at any markers left. Run final-8's stager routed clean after
# nineteen; in run final-9 (S1) the iterations from the twentieth on each took 7 to 9 minutes
# for the last one to three markers, and the 53rd over 50.
export DETAILED_ROUTE_END_ITERATION = 30

# Scan
# Each chain ends on the flop nearest its scan_out pin on the west edge (flow/common/scan_stitch.tcl)
export MXU_SCAN_END_AT_PORT = 1

# Final
# The banks have no layout, so the merged GDS leaves their cells empty
# Reroute the nets at the detailed router's last markers, if any, on the routed database
# (flow/common/route_eco.tcl)
export MXU_ECO_TCL = flow/common/route_eco.tcl
export MXU_ECO_ROUTE_ITERATIONS = 20
# The timing repair on the routed database's extracted parasitics (flow/common/timing_eco.tcl)
# is off. Run final-10's stager (S3) met its repairs' margins on its global route and sign-off
# then found -20.4 ps on six outputs, -10.3 ps on a scan input and six pins over the slew
# limit. On a copy of S3's routed database the repair read -26.4 ps, 4.0 ps of hold and six
# slew pins on the extraction, inserted 14 buffers for slew and 3 for hold and resized for
# setup; routed again from a new global route it read -28.0 ps, 0.2 ps of hold and one slew pin
# (run final-10, E1): the new routes undid the repair. The incremental ways of routing only the
# changed nets failed there (flow/common/timing_eco.tcl says how).
export MXU_ECO_TIMING = 0
export MXU_ECO_SLEW_MARGIN = 10
export MXU_ECO_SETUP_MARGIN = 10
export MXU_ECO_HOLD_MARGIN = 5
export MXU_ECO_GRT_TCL = flow/mxu_stager/route_layers.tcl
export GDS_ALLOW_EMPTY = fakeregfile.*
