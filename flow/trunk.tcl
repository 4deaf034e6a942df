# Faial-DET clock trunk spacing ECO, on the third round's routed database
# The clock trunk nets carry the rule clock_trunk (flow/cts.tcl): wires three
# times as wide as the layer's on M6 and M7, with twice its spacing, 64 nm.
# The technology LEF's spacing table asks 72 nm beside any wire wider than
# 33 nm, so the rule's spacing is below the LEF's.
#
# The router reads a routed wire of a net with a non-default rule from the
# database at the layer's own width. A router session that starts from a
# routed database, as every ECO route does, therefore sees a 96 nm trunk wire
# as a 32 nm one and takes a 64 nm gap beside it as legal. The technology
# LEF's check of the finished layout sees the full width. On run r27 it found
# one such gap, on M7 between clk_det_channel4_run1_0_net and
# clk_det_detector1_level1_4_net (two markers), left by an ECO route.
#
# This stage raises the rule's spacing on each layer to the LEF's spacing
# beside a wire of the rule's width, and adds to every wire of a rule net a
# patch of the wire's full width over each segment that is wider than the
# layer's own width. The router reads patches at their drawn size, so its
# next session sees the trunk as drawn. The patches add no metal: each lies
# on its wire. The route stage (flow/trunk_route.tcl) then repairs what the
# router now finds.
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)
read_db $results/7_5_eco3.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Raise each rule's spacing to the LEF's spacing beside the rule's width
# on the layers where the rule widens the wire
set rules 0
foreach rule [$block getNonDefaultRules] {
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getWidth] <= [$layer getWidth]} {
            continue
        }
        set lef_spacing [$layer findV55Spacing [$layer_rule getWidth] 0]
        if {$lef_spacing <= 0} {
            error "trunk: no LEF spacing found on [$layer getName] for width [$layer_rule getWidth]"
        }
        if {[$layer_rule getSpacing] < $lef_spacing} {
            puts "trunk: rule [$rule getName] on [$layer getName]: width [$layer_rule getWidth],\
                spacing [$layer_rule getSpacing] raised to the LEF's $lef_spacing (database units)"
            $layer_rule setSpacing $lef_spacing
            incr rules
        }
    }
}

# Collect the wide segments of every rule net
# The router writes each segment as a path of its own: a PATH with its RULE,
# then two points. Any other opcode inside a wide path stops the stage, so
# that no segment is left unpatched unseen.
array set opcode {
    0 PATH 1 JUNCTION 2 SHORT 3 VWIRE 4 POINT 5 POINT_EXT 6 VIA 7 TECH_VIA
    8 RECT 9 ITERM 10 BTERM 11 RULE 12 END_DECODE
}
proc wide_segments {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set width 0
    set points {}
    set after_via 0
    while {1} {
        set op $::opcode([$decoder next])
        switch $op {
            END_DECODE {
                break
            }
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set width 0
                set points {}
                set after_via 0
                set kind $op
            }
            RULE {
                set width [[$decoder getRule] getWidth]
                if {$width > [$layer getWidth] && $kind ne "PATH"} {
                    error "trunk: [$net getName] has a wide $kind path, which this stage does not read"
                }
            }
            POINT - POINT_EXT {
                if {$after_via} {
                    error "trunk: [$net getName] goes on past a via in a wide path, which this stage does not read"
                }
                set point [$decoder getPoint]
                if {$op eq "POINT_EXT"} {
                    lappend point [lindex [$decoder getPoint_ext] 2]
                } else {
                    lappend point [expr {$width / 2}]
                }
                if {$width > [$layer getWidth] && [llength $points]} {
                    lappend segments [list $layer $width [lindex $points end] $point]
                }
                lappend points $point
            }
            VIA - TECH_VIA {
                if {$width > [$layer getWidth]} {
                    set after_via 1
                }
            }
            RECT - ITERM - BTERM {
            }
        }
    }
    return $segments
}

# Add a patch over each wide segment
set patched_nets 0
set patches 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
        continue
    }
    set segments [wide_segments $net]
    if {![llength $segments]} {
        continue
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    foreach segment $segments {
        lassign $segment layer width from to
        lassign $from x1 y1 e1
        lassign $to x2 y2 e2
        if {$x1 > $x2 || $y1 > $y2} {
            lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
        }
        set half [expr {$width / 2}]
        if {$y1 == $y2} {
            set box [list [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 + $half}]]
        } elseif {$x1 == $x2} {
            set box [list [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 + $half}] [expr {$y2 + $e2}]]
        } else {
            error "trunk: [$net getName] has a slanted segment on [$layer getName]"
        }
        # A patch is a path of one point with a rectangle relative to it
        $encoder newPath $layer ROUTED
        $encoder addPoint $x1 $y1
        lassign $box xl yl xh yh
        $encoder addRect [expr {$xl - $x1}] [expr {$yl - $y1}] [expr {$xh - $x1}] [expr {$yh - $y1}]
        incr patches
    }
    $encoder end
    incr patched_nets
}
puts "trunk: $rules rule layers raised, $patches patches on $patched_nets nets"
if {$patches == 0} {
    error "trunk: no wide segment found on any net with a non-default rule"
}

write_db $results/7_6_trunk_placed.odb
