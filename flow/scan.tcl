# Faial-DET scan replacement
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/3_pdn.odb
source $::env(FLOW_SCRIPTS)/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the flops that shift
# With test_mode at 1 and scan_en free, scan_clk reaches every flop behind the
# OCC and pclk multiplexers. The OCCs' own flops run on the raw functional
# clocks and stay out of the chains.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_case_analysis 1 [get_ports test_mode]
set shift_flops {}
foreach cell [all_registers -clock scan_clk -edge_triggered -cells] {
    lappend shift_flops [[sta::sta_to_db_inst $cell] getName]
}
set shift_flops [lsort $shift_flops]

# Find the scan enable
set scan_en_port [$block findBTerm scan_en]
set scan_enable [$scan_en_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_enable
}

# Replace each DFFHQN by its scan twin
# SDFH keeps D, CLK and QN and adds SE and SI. SI stays open until the
# chains are stitched after global placement. The OCC gate enables stay
# plain flops, because a shifted 1 there would pass the first root edge of
# capture as a third pulse. They load the closed capture window while
# shifting instead.
set replaced 0
set kept {}
foreach name $shift_flops {
    set inst [$block findInst $name]
    set master_name [[$inst getMaster] getName]
    if {[string match {u_occ_*.gen_gate*.enable*} $name]} {
        lappend kept "$name $master_name OCC gate enable"
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        lappend kept "$name $master_name"
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}
puts "scan: $replaced flops replaced"

# Report the flops left as they are
set unscanned [open $reports/scan_unreplaced.txt w]
foreach entry $kept {
    puts $unscanned $entry
}
set shift_set [dict create]
foreach name $shift_flops {
    dict set shift_set $name 1
}
foreach cell [all_registers -edge_triggered -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $shift_set $name]} {
        puts $unscanned "$name [get_property $cell ref_name] not on scan_clk"
    }
}
close $unscanned
puts "scan: [llength $kept] flops on scan_clk without a scan twin, see $reports/scan_unreplaced.txt"

# Open inferred clock gates while shifting
# Synthesis ties the test enable of its own gates low. Joining it to scan_en
# lets the registers behind them shift.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr opened
            break
        }
    }
}
puts "scan: $opened inferred clock gates opened by scan_en"

# Connect supplies of the new cells
global_connect

# Write the database
write_db $results/4_scan.odb
