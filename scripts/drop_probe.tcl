# Static drop estimate of a partition's database at a fixed activity
#
# Reads a placed or clock tree database with the typical libraries, sets an activity of 0.2 on
# every net and input, and runs analyze_power_grid on VDD and VSS with the partition's M6
# supply pins as sources. With M5_PITCH and M5_WIDTH set it first rebuilds the stager's core
# grid with that M5 (the other straps as in flow/mxu_stager/pdn.tcl), to compare grids on one
# placement. It is an estimate for choosing a grid, not a sign-off figure: the activity is
# assumed, and the SRAMs get their Liberty power.
#
#   DROP_DB=build/flow/mxu_stager/4_cts.odb DROP_SDC=constraints/mxu_stager.func.sdc \
#     [M5_PITCH=1.8 M5_WIDTH=0.216] openroad -no_init -exit scripts/drop_probe.tcl
#
# The voltage files go to DROP_OUT (default build/). It prints "drop probe: NET PERCENT" for each supply and exits 1 if either analysis gives no
# figure.

foreach name {DROP_DB DROP_SDC FLOW_HOME} {
    if {![info exists ::env($name)]} {
        puts "drop probe: FAIL: $name is not set"
        exit 1
    }
}
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $libdir/asap7sc7p5t_*_${vt}_TT_nldm_2*] {
        read_liberty $lib
    }
}
read_liberty $libdir/fakeregfile_64x64.lib
read_db $::env(DROP_DB)
read_sdc $::env(DROP_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

if {[info exists ::env(M5_PITCH)]} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                odb::dbSWire_destroy $swire
            }
        }
    }
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width $::env(M5_WIDTH) -spacing 0.072 -pitch $::env(M5_PITCH) -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}
    define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid srams -layers {M4 M5}
    pdngen
}

estimate_parasitics -placement
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
report_power
set out [expr {[info exists ::env(DROP_OUT)] ? $::env(DROP_OUT) : "build"}]
file mkdir $out
set failed 0
foreach {net volts} {VDD 0.7 VSS 0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set report [file join $out drop_probe_$net.csv]
    analyze_power_grid -net $net -voltage_file $report
    # The worst drop from the voltage file: VDD below 0.7 V, VSS above 0 V
    set worst ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] < 5 || ![string is double -strict [lindex $fields end]]} {
            continue
        }
        set volt [lindex $fields end]
        set drop [expr {$net eq "VDD" ? 0.7 - $volt : $volt}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
        }
    }
    close $handle
    if {$worst eq ""} {
        puts "drop probe: FAIL: no voltage in $report"
        set failed 1
    } else {
        puts [format "drop probe: %s %.2f%%" $net [expr {100.0 * $worst / 0.7}]]
    }
}
exit $failed
