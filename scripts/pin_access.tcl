# Pin access of a partition's abstract
#
# Places the abstract alone in a small block on the top's track grid, with the top's M6 cover
# over it, connects every signal pin to a net of its own and runs the detailed router's pin
# access, which fails with DRT-0073 on a pin that the top could not reach. Run by
# make views-LEVEL after the abstract is written.
#
#   MXU_PIN_ACCESS_LEF     the abstract
#   MXU_PIN_ACCESS_MASTER  its macro name

set lef $::env(MXU_PIN_ACCESS_LEF)
set name $::env(MXU_PIN_ACCESS_MASTER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef

set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $name]
if {$master eq "NULL"} {
    puts "pin access: no macro $name in $lef"
    exit 1
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip pin_access]
$block setDefUnits [$tech getDbUnitsPerMicron]

# A block 12 um larger than the macro on every side, the macro at 12, 12 um
set margin [expr {12 * [$tech getDbUnitsPerMicron]}]
$block setDieArea [odb::Rect "" 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set site NULL
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq "asap7sc7p5t"} {
            set site $candidate
        }
    }
}
odb::dbRow_create $block row $site $margin [expr {$margin / 2}] R0 HORIZONTAL 10 [$site getWidth]

# The top's track grid (flow/mxu: the platform's tracks on a 1000 unit database)
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

set inst [odb::dbInst_create $block $master u_partition]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM
# The top's M6 cover over the partition, with its windows at the M6 signal pins
source flow/mxu/partition_m6.tcl

set count 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [odb::dbNet_create $block net_$count]
    [$inst findITerm [$mterm getName]] connect $net
    incr count
}
if {$count == 0} {
    puts "pin access: $name has no signal pins"
    exit 1
}

set_routing_layers -signal M2-M7
if {[catch {pin_access} error]} {
    puts "pin access: FAIL $name ($lef): $error"
    exit 1
}
puts "pin access: $name, all $count signal pins reached"
