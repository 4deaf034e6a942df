# Scan chain trace
foreach name {DATABASE CHAIN_TABLE} {
    if {![info exists ::env($name)]} {
        puts "FAIL scan_chains: setting $name is missing"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "FAIL scan_chains: $::env(DATABASE) is missing"
    exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find the scan flops
# A scan flop is any cell with an SI pin. Only the rising-edge SDFH cells
# with an inverting QN output are expected.
set scan_flops [dict create]
set failures 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] eq "NULL"} {
        continue
    }
    if {![string match SDFH* [$master getName]]} {
        puts "scan_chains: [$inst getName] is a [$master getName], not a rising-edge SDFH cell"
        incr failures
    }
    dict set scan_flops [$inst getName] ""
}
puts "scan_chains: [dict size $scan_flops] scan flops in $::env(DATABASE)"

# Follow a net through buffers and inverters
# Returns every scan input and scan_out port that the net reaches, each with
# the number of inverters passed.
proc chain_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> port]} {
                lappend found [list port $port $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName] $inverted]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $inverted]
                }
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {$inverted + 1}]]
                }
            }
        }
    }
    return $found
}

# Trace each chain from scan_in to scan_out
# The table gives index, length, parity and scan_out port of each chain,
# and the order file every flop of every chain.
set table [open $::env(CHAIN_TABLE) w]
set order [open $::env(CHAIN_TABLE).order w]
set on_chain [dict create]
set chains 0
for {set index 0} {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set first ""
    set last ""
    set end ""
    while {$end eq ""} {
        if {$net eq "NULL"} {
            set end "open"
            break
        }
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set end "branch to [llength $loads] loads after [expr {$last eq {} ? {scan_in} : $last}]"
            break
        }
        lassign [lindex $loads 0] kind name inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            set end $name
            break
        }
        if {[dict exists $on_chain $name]} {
            set end "loop at $name"
            break
        }
        dict set on_chain $name $index
        puts $order "$index $length [string map {\\ {}} $name]"
        incr length
        incr inversions
        if {$first eq ""} {
            set first $name
        }
        set last $name
        set net [[[$block findInst $name] findITerm QN] getNet]
    }
    if {![string is integer -strict $end]} {
        puts "scan_chains: chain $index is broken, $end"
        incr failures
        continue
    }
    set parity [expr {$inversions % 2}]
    puts "scan_chains: chain $index  $length flops  [expr {$parity ? {inverting} : {non-inverting}}]  scan_in\[$index\] to scan_out\[$end\]"
    puts $table "$index $length $parity $end"
    incr chains
}
close $table
close $order

# Every scan flop must lie on exactly one chain
set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
if {$missing != 0} {
    puts "scan_chains: $missing scan flops lie on no chain"
    incr failures
}
if {$chains == 0} {
    puts "scan_chains: no chain found"
    incr failures
}
puts "scan_chains: $chains chains, [dict size $on_chain] flops on chains, table in $::env(CHAIN_TABLE)"
if {$failures} {
    puts "FAIL scan_chains: $failures faults in the chain structure"
    exit 1
}
