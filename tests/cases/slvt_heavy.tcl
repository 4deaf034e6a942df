# SLVT-heavy case for the SLVT share check
# Moves every third logic cell that has an SLVT twin to that twin, which
# takes the share well past the limit.
read_db $::env(DATABASE)
set db [ord::get_db]
set block [ord::get_db_block]
set moved 0
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL" || [incr index] % 3 != 0} {
        continue
    }
    $inst swapMaster $twin
    incr moved
}
write_db $::env(HEAVY_DATABASE)
puts "slvt_heavy: $moved cells moved to SLVT, written to $::env(HEAVY_DATABASE)"
