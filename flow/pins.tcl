# Pin sides by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# Find the SRAM row
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set sram_boxes [lsort -integer -index 0 $sram_boxes]
set row_bottom [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 2}]]
set band_top [expr {$row_bottom / double($dbu) - $::env(MACRO_HALO)}]

# Find channel 8
# It lies between the last two macros, H0 and H1, under the retire pins.
set channel8_x1 [expr {[lindex $sram_boxes end-1 1] / double($dbu)}]
set channel8_x2 [expr {[lindex $sram_boxes end 0] / double($dbu)}]

# Assign each interface to its side
# APB takes the west half of the south edge and test the east half, on
# either side of the clk_det and scan_clk entry at the centre, where occ_det
# multiplexes them.
set centre [expr {($core_llx + $core_urx) / 2.0}]
set sides [list \
    west [list smp_* clk_smp rst_smp_n] [format "left:%.3f-%.3f" $core_lly $band_top] \
    east [list dec_*] [format "right:%.3f-%.3f" $core_lly $band_top] \
    north [list ret_*] [format "top:%.3f-%.3f" $channel8_x1 $channel8_x2] \
    south [list clk_det rst_det_n scan_clk] [format "bottom:%.3f-%.3f" [expr {$centre - 5}] [expr {$centre + 5}]] \
    south [list apb_* pclk rst_apb_n] [format "bottom:%.3f-%.3f" $core_llx [expr {$centre - 10}]] \
    south [list scan_in* scan_out* scan_en test_mode] [format "bottom:%.3f-%.3f" [expr {$centre + 10}] $core_urx]]
set assigned {}
foreach {side patterns region} $sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set names [lsort -dictionary $names]
    set_io_pin_constraint -pin_names $names -region $region
    lappend assigned {*}$names
    puts "pins: [llength $names] $side, $region"
}

# Refuse a port without a side
set unassigned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getName] ni $assigned} {
        lappend unassigned [$bterm getName]
    }
}
if {[llength $unassigned]} {
    error "pins without a side: $unassigned"
}

place_pins -hor_layers M4 -ver_layers M5
