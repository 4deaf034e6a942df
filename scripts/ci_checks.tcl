# Constraint, macro and supply checks
set failures 0
proc result {ok name detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr failures
    }
}

foreach name {DATABASE CHECK LIB_FILES REPORTS_DIR} {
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
set block [ord::get_db_block]

if {$::env(CHECK) eq "constraints"} {
    set mode [file rootname [file tail $::env(SDC_FILE)]]
    puts "ci_checks: $mode constraints on $::env(DATABASE)"
    read_sdc $::env(SDC_FILE)

    # Check the constraints
    # Any line of check_setup is a miss, with two exceptions. The reset ports
    # are asynchronous and carry a bound instead of an input delay, and in the
    # flow's own constraints every flop sees its functional clock and scan_clk.
    # In the sign-off modes only clocks and loops are checked here: ports under
    # case analysis and endpoints that a bound alone times count as misses in
    # OpenSTA, and in shift it passes no clock through a gate whose test enable
    # is held at 1. The early sign-off run judges those modes in full.
    if {$mode eq "flow"} {
        set checks {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
    } else {
        set checks {-no_clock -loops -generated_clocks}
    }
    set setup_file $::env(REPORTS_DIR)/check_setup_$mode.txt
    check_setup -verbose {*}$checks > $setup_file
    set handle [open $setup_file]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set asynchronous {rst_det_n rst_smp_n rst_apb_n}
    set findings {}
    set heading ""
    foreach line $lines {
        if {[string match Warning:* $line]} {
            set heading $line
            continue
        }
        if {[string match "*missing set_input_delay*" $heading] && [string trim $line] in $asynchronous} {
            continue
        }
        lappend findings "$heading [string trim $line]"
    }
    result [expr {[llength $findings] == 0}] check_setup_$mode \
        "[llength $findings] findings, see $setup_file [lrange $findings 0 9]"
    exit [expr {$failures > 0}]
}

# Check the macros
# Each lies inside the core, on the manufacturing grid, fixed, and clear of
# the others.
puts "ci_checks: macros and supplies on $::env(DATABASE)"
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend illegal "[$inst getName] off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "[$inst getName] not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
                && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
result [expr {[llength $macros] > 0 && [llength $illegal] == 0}] macros \
    "[llength $macros] macros [lrange $illegal 0 9]"

# Check the supply nets
# Run before placement, when the grid, taps and macros are all that is placed.
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    result $ok power_grid_$net [expr {$ok ? "connected" : $message}]
}

exit [expr {$failures > 0}]
