# Idle case with every clock gate held open
# Sets the enable of every integrated clock gate to a constant 1 for the
# idle run only, as if the idle enables were stuck high, so that every flop
# is clocked while nothing is in flight.
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach gate $gates {
    set_power_activity -pins [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] -density 0 -duty 1
}
puts "idle_gates_open: [llength $gates] clock gate enables held at 1"
