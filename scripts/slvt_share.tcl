# SLVT share of instances
set limit_pct 25.0

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    puts "FAIL slvt_share: no database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {given}}]"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
puts "slvt_share: [$block getName] from $::env(DATABASE)"

# Count logic instances by threshold flavour
# Fillers, taps and decaps have supply pins only and carry no logic, so they
# are left out with the SRAMs.
set counts [dict create SL 0 L 0 R 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr skipped "SRAM and other blocks"
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        dict incr skipped "physical-only cells"
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown "[$inst getName] $name"
    }
}
dict for {what count} $skipped {
    puts "slvt_share: $count $what left out"
}

# Fail on a cell of no known flavour
if {[llength $unknown]} {
    foreach entry [lrange $unknown 0 9] {
        puts "slvt_share: no threshold flavour: $entry"
    }
    puts "FAIL slvt_share: [llength $unknown] instances of no known flavour"
    exit 1
}
set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$total == 0} {
    puts "FAIL slvt_share: no logic instances in $::env(DATABASE)"
    exit 1
}

# Report each flavour
foreach {flavour label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $flavour]
    puts [format "slvt_share: %-4s %7d instances  %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts [format "slvt_share: all  %7d instances" $total]

set share [expr {100.0 * [dict get $counts SL] / $total}]
set figure [format "%.1f%% SLVT of %d instances (limit %.0f%%)" $share $total $limit_pct]
if {$share > $limit_pct} {
    puts "FAIL slvt_share: $figure"
    exit 1
}
puts "PASS slvt_share: $figure"
