# Clock insertion delay and skew
set insertion_limit 350.0
set skew_limit 80.0
set domains {clk_det {1176 u_occ_det} clk_smp {1333 u_occ_smp}}

foreach name {DATABASE LIB_FILES PLATFORM_DIR REPORTS_DIR} {
    if {![info exists ::env($name)] || ![llength $::env($name)]} {
        puts "FAIL inputs: setting $name is missing"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "FAIL inputs: $::env(DATABASE) is missing"
    exit 1
}
read_db $::env(DATABASE)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Time the functional clocks alone
# Each clock is measured from its port at the slow corner, without derates,
# through the OCC multiplexer and root gate to every flop and SRAM clock pin.
set_case_analysis 0 [get_ports test_mode]
foreach {clock setting} $domains {
    create_clock -name $clock -period [lindex $setting 0] [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Load parasitics
# A routed database is measured with its extracted SPEF, and a placed one
# with wire estimates.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        puts "FAIL inputs: $::env(SPEF) is missing"
        exit 1
    }
    read_spef $::env(SPEF)
    puts "INFO parasitics from $::env(SPEF)"
} else {
    estimate_parasitics -placement
    puts "INFO parasitics estimated from placement"
}
report_wns

set report [open $::env(REPORTS_DIR)/clock_report.txt w]
set failures 0
foreach {clock setting} $domains {
    lassign $setting period occ

    # Find the sinks behind the OCC multiplexer
    # Walk the tree from the multiplexer output through buffers, inverters
    # and clock gates; every other input pin reached is a sink. Sinks reached
    # before any clock gate are the OCC's gate enables.
    set mux [$block findInst $occ.u_mux.u_ao22]
    if {$mux eq "NULL"} {
        puts "FAIL $clock: no multiplexer $occ.u_mux.u_ao22"
        incr failures
        continue
    }
    set behind [dict create]
    set at_root [dict create]
    set nets [list [list [[$mux findITerm Y] getNet] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net gated
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [list [$output getNet] [expr {$gated || [string match ICG* $master]}]]
                    }
                }
            } elseif {$gated} {
                dict set behind "[$inst getName]/[[$iterm getMTerm] getName]" 1
            } else {
                dict set at_root "[$inst getName]/[[$iterm getMTerm] getName]" 1
            }
        }
    }

    # Collect arrivals at every register clock pin
    set tree {}
    set raw {}
    set enables {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        # Take the clock's own arrival
        # A clock pin also carries data arrivals through the multiplexer's
        # select, so only paths tagged as the propagated clock count.
        set vertex [lindex [$pin vertices] 0]
        set arrival ""
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp "$clock (\\^|v) \\(clock prop" [$path tag] -> mark]} {
                    continue
                }
                set time [expr {[$path arrival] * 1e12 - ($mark eq "v" ? $period / 2.0 : 0.0)}]
                if {$arrival eq "" || $time > $arrival} {
                    set arrival $time
                }
            }
            $paths finish
            if {$arrival ne ""} {
                break
            }
        }
        if {$arrival eq ""} {
            continue
        }
        set key "[$inst getName]/[get_property $pin lib_pin_name]"
        if {[dict exists $behind $key]} {
            lappend tree [list $arrival [get_full_name $pin]]
        } elseif {[dict exists $at_root $key]} {
            lappend enables [list $arrival [get_full_name $pin]]
        } else {
            lappend raw [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $tree]} {
        puts "FAIL $clock: no sink behind $occ.u_mux.u_ao22"
        incr failures
        continue
    }

    # Compare with the limits
    # The OCC's own flops are listed apart: they are no sinks of the domain's
    # tree. Some run on the raw clock ahead of the multiplexer, and the gate
    # enables sit on the multiplexer output beside the root gates, which they
    # alone load.
    set tree [lsort -real -index 0 $tree]
    set earliest [lindex $tree 0]
    set latest [lindex $tree end]
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    foreach {label value limit} [list insertion $insertion $insertion_limit skew $skew $skew_limit] {
        set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failures
        }
        set line [format "%s %s %s: %.1f ps, limit %.0f ps" $verdict $clock $label $value $limit]
        puts $line
        puts $report $line
    }
    foreach {label entry} [list earliest $earliest latest $latest] {
        set line [format "INFO %s %s sink %.1f ps %s" $clock $label {*}$entry]
        puts $line
        puts $report $line
    }
    set flops [lsort -real -index 0 [lsearch -all -inline -not -glob -index 1 $tree *u_macro/clk]]
    set line [format "INFO %s flops alone: %.1f to %.1f ps" $clock [lindex $flops 0 0] [lindex $flops end 0]]
    puts $line
    puts $report $line
    set line [format "INFO %s %d sinks behind the root gates, %d gate enables on the OCC output, %d on the raw clock" \
        $clock [llength $tree] [llength $enables] [llength $raw]]
    puts $line
    puts $report $line
}
close $report
exit [expr {$failures > 0}]
