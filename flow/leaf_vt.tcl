# Faial-DET leaf clock buffers in LVT

# Walk the clock below every leaf gate
# A leaf gate is any clock gate outside the two OCCs. Its branch is shut
# while the block idles, so the SLVT buffers below it only leak then (3.62 of
# 8.67 mW of idle power in run r21). The same footprint in LVT leaks a sixth
# as much, so each such buffer and inverter takes the LVT master.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set seen [dict create]
set work {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]] && ![string match u_occ_* [$inst getName]]} {
        lappend work [[$inst findITerm GCLK] getNet]
    }
}
puts "leaf_vt: [llength $work] leaf gates"
while {[llength $work]} {
    set work [lassign $work net]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)\S*_ASAP7_75t_SL$} $name] || [dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set lvt [$db findMaster [regsub {_SL$} $name _L]]
        if {$lvt eq "NULL"} {
            error "leaf_vt: no LVT master for $name"
        }
        $inst swapMaster $lvt
        incr swapped
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend work [$output getNet]
            }
        }
    }
}
puts "leaf_vt: $swapped clock buffers and inverters below leaf gates now LVT"
