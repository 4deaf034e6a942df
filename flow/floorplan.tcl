# Faial-DET floorplan
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Read views and the netlist
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $results/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove synthesis buffers
# ABC buffers nets for a guessed load and placement rebuilds the buffering, so
# they are not counted in the area the core is sized from.
remove_buffers

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the die
# The die is aspect:1 and the core sits inside it by the margin, so the
# core area fixes the die height through (aspect h - 2m)(h - 2m) = core.
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin * ($aspect + 1.0)}]
set constant [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * $constant)) / (2.0 * $aspect)}]
set row_height 0.270
set site_width 0.054
set die_height [expr {round($die_height / $row_height) * $row_height}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]

# Keep the frozen outline
# From RTL freeze the die no longer follows the cell area, and the
# derivation above only reports how far the frozen outline has moved from it.
if {[info exists ::env(DIE_SIZE)] && [llength $::env(DIE_SIZE)] == 2} {
    puts [format "floorplan: derived die %.3f x %.3f um, frozen die %s um" $die_width $die_height \
        [join $::env(DIE_SIZE) " x "]]
    lassign $::env(DIE_SIZE) die_width die_height
}
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]

# Find the SRAMs
set order {s0 s1 s2 s3 s4 s5 s6 s7 s8 l0 l1 l2 l3 l4 l5 h0 h1}
set macros {}
foreach bank $order {
    set inst [$block findInst "u_bank_$bank.u_sram.u_macro"]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "fakeram7_2048x39"} {
        error "no fakeram7_2048x39 instance u_bank_$bank.u_sram.u_macro"
    }
    lappend macros $inst
}
set found 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr found
    }
}
if {$found != [llength $order]} {
    error "netlist has $found macros, the floorplan places [llength $order]"
}

# Derive the channel width
# Nine channels share what the 17 macros leave of the core width.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel [expr {($core_width - [llength $macros] * $macro_width) / 9.0}]
set channel_min $::env(CHANNEL_MIN)
set channel_max $::env(CHANNEL_MAX)

# Report the outline
set outline [open $reports/floorplan.txt w]
foreach {label value} [list \
        cell_area_um2 [format %.1f $cell_area] \
        macro_area_um2 [format %.1f $macro_area] \
        utilization $utilization \
        aspect $aspect \
        die_um [format "%.3f x %.3f" $die_width $die_height] \
        core_um [format "%.3f x %.3f" $core_width $core_height] \
        core_utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]] \
        channel_um [format %.3f $channel]] {
    puts "floorplan: $label $value"
    puts $outline "$label $value"
}
close $outline
if {$channel < $channel_min || $channel > $channel_max} {
    puts [format "floorplan: warning, channel %.3f um is outside %s to %s um" $channel $channel_min $channel_max]
}

# Place the SRAM row
# The LEF has every pin on its west edge with clk, ce, we and addr at the
# top. MX keeps the pins west and brings the control pins to the south end,
# R180 turns them east, so each pair faces the channel between them.
# place_macro moves a macro up by less than an M4 pitch to put its pins on
# tracks, so the row is asked for one pitch low to stay inside the core.
set m4_pitch 0.048
set macro_y [expr {$core_ury - $macro_height - $m4_pitch}]
set index 0
foreach inst $macros {
    set orientation [expr {$index % 2 == 0 ? "MX" : "R180"}]
    set x [expr {$core_llx + $channel * (1 + $index / 2) + $index * $macro_width}]
    place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $macro_y]] \
        -orientation $orientation

    # Raise a macro that landed a whole pitch low
    # One M4 pitch up keeps its pins on the same tracks.
    if {[$core yMax] - [[$inst getBBox] yMax] >= $m4_pitch * $dbu} {
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation $origin_x [expr {$origin_y + round($m4_pitch * $dbu)}]
    }
    $inst setPlacementStatus FIRM
    incr index
}

# Check the row against the core
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    if {[$core yMax] - [$box yMax] >= $m4_pitch * $dbu} {
        error "[$inst getName] is not flush with the north edge"
    }
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Cut rows around the macros
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

# Find the channels
# Channel 0 lies between the core's west edge and S0, channel k between
# macros 2k-1 and 2k.
set channels {}
for {set k 0} {$k < 9} {incr k} {
    if {$k == 0} {
        set x1 $core_llx
    } else {
        set x1 [expr {[[[lindex $macros [expr {2 * $k - 1}]] getBBox] xMax] / double($dbu)}]
    }
    set x2 [expr {[[[lindex $macros [expr {2 * $k}]] getBBox] xMin] / double($dbu)}]
    lappend channels [list $x1 $x2]
}

# Block the upper channels
# Bank logic belongs in the lower part of each channel, where the SRAM inputs
# are. The upper part carries only the read data down to the bank output
# registers. Channel 8 stays open for the retire registers under the north pins.
set highest_input 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
            continue
        }
        set highest_input [expr {max($highest_input, [[$iterm getBBox] yMax])}]
    }
}
set blockage_bottom [expr {$highest_input / double($dbu) + $::env(CHANNEL_BLOCKAGE_GAP)}]
foreach channel_box [lrange $channels 0 7] {
    lassign $channel_box x1 x2
    create_blockage -region [list $x1 $blockage_bottom $x2 $core_ury]
}
puts [format "floorplan: channels 0 to 7 blocked above %.3f um" $blockage_bottom]

# Remove the rows under the blockages
# Global placement and repair can still put cells into a blockage that has
# rows, so the blocked parts of the channels get none.
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($blockage_bottom * $dbu)} {
        continue
    }
    foreach channel_box [lrange $channels 0 7] {
        lassign $channel_box x1 x2
        if {[$box xMin] >= round($x1 * $dbu) && [$box xMax] <= round($x2 * $dbu)} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed channel rows removed under the blockages"

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Tap rows the tapper skipped
# The tapper leaves out rows under its minimum width, as channel rows can
# be. Each row without a tap gets one at its west end.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        set box [$inst getBBox]
        dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach tap [dict get $taps_by_row [$box yMin]] {
            lassign $tap xmin xmax
            if {$xmin >= [$box xMin] && $xmax <= [$box xMax]} {
                set has_tap 1
                break
            }
        }
    }
    if {$has_tap} {
        continue
    }
    set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
}
puts "floorplan: $added taps added in short rows"

# Place pins by interface
source $::env(FLOW_SCRIPTS)/pins.tcl

# Write the database
write_db $results/2_floorplan.odb
