# Flat timing across the hierarchy

set out [expr {[info exists ::env(REPORTS_OUT)] ? $::env(REPORTS_OUT) : "build/reports"}]
set parts $out/flat_timing
set modes {func shift}
set corners {slow fast}
set owners {top u_stager u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}

proc stop {why} {
    puts "flat timing: FAIL $why"
    exit 1
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc path_name {path_end} {
    set start [[[$path_end path] start_path] pin]
    return "[get_full_name $start] to [get_full_name [$path_end pin]]"
}

proc signed {value} {
    return [expr {$value eq "" ? "none" : [format %+.1f $value]}]
}

# Merge the sessions when no mode is given
if {![info exists ::env(FLAT_MODE)]} {
    set failed 0
    set text {}
    set sessions {}
    foreach mode $modes {
        foreach corner $corners {
            set path $parts/$mode.$corner.dict
            if {![file readable $path]} {
                puts "session $mode $corner: missing $path"
                incr failed
                continue
            }
            set channel [open $path]
            set session [read $channel]
            close $channel
            if {[catch {dict get $session status}]} {
                puts "session $mode $corner: unreadable $path"
                incr failed
                continue
            }
            lappend sessions $session
            if {[dict get $session status] ne "PASS"} {
                incr failed
            }
            puts "session $mode $corner: [dict get $session status]"
        }
    }

    # Write the text summary
    lappend text "Flat timing of mxu, u_stager and u_quadrant0 to u_quadrant3 (slack in ps)"
    foreach session $sessions {
        dict with session {
            lappend text "" "$mode mode, $corner corner: $status"
            lappend text "  inputs: [join $inputs {, }]"
            lappend text "  setup WNS [signed $setup_wns] TNS [signed $setup_tns], hold WNS [signed $hold_wns] TNS [signed $hold_tns]"
            lappend text "  worst setup path $setup_path"
            lappend text "  worst hold path $hold_path"
            foreach hop $hops {
                lassign $hop from to setup hold
                lappend text [format "  hop %-11s to %-11s setup %8s hold %8s" $from $to [signed $setup] [signed $hold]]
            }
            foreach reason $reasons {
                lappend text "  fails: $reason"
            }
        }
    }
    set result [expr {$failed || [llength $sessions] != 4 ? "FAIL" : "PASS"}]
    lappend text "" "flat timing: $result"
    set channel [open $out/flat_timing.txt w]
    puts $channel [join $text \n]
    close $channel

    # Write the same figures as JSON
    proc quoted {value} {
        return "\"[string map {\\ \\\\ \" \\\"} $value]\""
    }
    proc number {value} {
        return [expr {$value eq "" ? "null" : $value}]
    }
    set objects {}
    foreach session $sessions {
        dict with session {
            set hop_objects {}
            foreach hop $hops {
                lassign $hop from to setup hold hop_setup_path hop_hold_path
                lappend hop_objects "      {\"from\": [quoted $from], \"to\": [quoted $to], \"setup_ps\": [number $setup], \"hold_ps\": [number $hold], \"setup_path\": [quoted $hop_setup_path], \"hold_path\": [quoted $hop_hold_path]}"
            }
            lappend objects [join [list "    \{" \
                "     \"mode\": [quoted $mode], \"corner\": [quoted $corner], \"status\": [quoted $status]," \
                "     \"inputs\": \[[join [lmap path $inputs {quoted $path}] {, }]\]," \
                "     \"setup_wns_ps\": [number $setup_wns], \"setup_tns_ps\": [number $setup_tns]," \
                "     \"hold_wns_ps\": [number $hold_wns], \"hold_tns_ps\": [number $hold_tns]," \
                "     \"setup_path\": [quoted $setup_path], \"hold_path\": [quoted $hold_path]," \
                "     \"unannotated_drivers\": $unannotated, \"runtime_s\": $runtime," \
                "     \"failures\": \[[join [lmap reason $reasons {quoted $reason}] {, }]\]," \
                "     \"hops\": \[\n[join $hop_objects ",\n"]\n     \]" \
                "    \}"] \n]
        }
    }
    set channel [open $out/flat_timing.json w]
    puts $channel "\{\n  \"result\": [quoted $result],\n  \"sessions\": \[\n[join $objects ",\n"]\n  \]\n\}"
    close $channel
    puts "flat timing: summaries in $out/flat_timing.txt and $out/flat_timing.json"
    puts "flat timing: $result"
    exit [expr {$result ne "PASS"}]
}

# One session: a mode at a corner
set flat_mode $::env(FLAT_MODE)
set flat_corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
if {$flat_mode ni $modes || $flat_corner ni $corners} {
    stop "no mode $flat_mode or corner $flat_corner"
}
file mkdir $parts
set dict_file $parts/$flat_mode.$flat_corner.dict
file delete -force $dict_file
source [file join [file dirname [info script]] flat_design.tcl]
set reasons {}

# Worst and total negative slack
set scene [sta::find_scene [lindex [sta::scenes] 0]]
foreach {side check} {max setup min hold} {
    set wns($check) [ps [sta::worst_slack_scene $scene $side]]
    set tns($check) [ps [sta::total_negative_slack_scene_cmd $scene $side]]
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    set worst_path($check) none
    if {[llength $worst]} {
        set path_end [lindex $worst 0]
        set worst_path($check) [path_name $path_end]
    }
    puts "$check: WNS $wns($check) ps, TNS $tns($check) ps, worst path $worst_path($check)"
    if {$wns($check) < 0} {
        lappend reasons "$check WNS $wns($check) ps"
    }
}

# Registers and SRAMs of each instance
foreach owner $owners {
    set registers($owner) {}
}
foreach cell [all_registers -cells] {
    lappend registers([owner_of [get_full_name $cell]]) $cell
}
foreach owner $owners {
    puts "registers $owner: [llength $registers($owner)]"
    if {![llength $registers($owner)]} {
        stop "no registers in $owner"
    }
}

# Worst hop between each ordered pair of instances
# Search once from each instance to the registers of all the others, keeping the worst path
# to each endpoint, and sort the endpoints by the instance that holds them.
set hops {}
foreach from $owners {
    set targets {}
    foreach to $owners {
        if {$to ne $from} {
            set targets [concat $targets $registers($to)]
        }
    }
    foreach {side check} {max setup min hold} {
        foreach to $owners {
            set hop_slack($to,$check) ""
            set hop_path($to,$check) ""
        }
        set found [find_timing_paths -from $registers($from) -to $targets -path_delay $side \
                       -group_path_count [llength $targets] -endpoint_path_count 1]
        foreach path_end $found {
            set to [owner_of [get_full_name [$path_end pin]]]
            set slack [ps [$path_end slack]]
            if {$hop_slack($to,$check) eq "" || $slack < $hop_slack($to,$check)} {
                set hop_slack($to,$check) $slack
                set hop_path($to,$check) [path_name $path_end]
            }
        }
    }
    foreach to $owners {
        if {$to eq $from} {
            continue
        }
        lappend hops [list $from $to $hop_slack($to,setup) $hop_slack($to,hold) $hop_path($to,setup) $hop_path($to,hold)]
        puts [format "hop %-11s to %-11s setup %8s hold %8s" $from $to [signed $hop_slack($to,setup)] [signed $hop_slack($to,hold)]]
        foreach check {setup hold} {
            if {$hop_slack($to,$check) ne "" && $hop_slack($to,$check) < 0} {
                lappend reasons "$check on the hop from $from to $to, $hop_slack($to,$check) ps"
            }
        }
    }
}

# Record the session
if {$unannotated} {
    lappend reasons "$unannotated drivers without parasitics"
}
set status [expr {[llength $reasons] ? "FAIL" : "PASS"}]
set inputs {}
foreach level $levels {
    lappend inputs $netlist_file($level) $spef_file($level)
}
set session [dict create mode $flat_mode corner $flat_corner status $status inputs $inputs \
                 setup_wns $wns(setup) setup_tns $tns(setup) hold_wns $wns(hold) hold_tns $tns(hold) \
                 setup_path $worst_path(setup) hold_path $worst_path(hold) hops $hops \
                 unannotated $unannotated reasons $reasons runtime [expr {[clock seconds] - $started}]]
set channel [open $dict_file w]
puts $channel $session
close $channel
foreach reason $reasons {
    puts "fails: $reason"
}
puts "flat timing $flat_mode $flat_corner: $status in [dict get $session runtime] s"
exit [expr {$status ne "PASS"}]
