# Faial-DET synthesis
yosys -import

set top $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read slow-corner cells and the SRAM view
# SLVT is read only for the clock cells that the RTL instantiates; mapping
# uses LVT and RVT.
set cell_libs $::env(SYNTH_LIBS)
foreach lib [concat $cell_libs $::env(CLOCK_CELL_LIBS) $::env(SRAM_LIB)] {
    read_liberty -lib -ignore_miss_dir $lib
}

# Read the RTL
read_slang --top $top --blackboxed-module fakeram7_2048x39 {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Elaborate and flatten
# Every register keeps its own flops. Several registers of the sector manager
# load the same value under the same enable and reset (w_slot, start_slot_q,
# job_slot_q and djob_slot_q, for one), and Yosys would merge each such group
# into one flop. The sign-off rtl group then left the merged registers without
# a partner in the RTL of 25402c6 and could not prove the netlist equal to the
# RTL; with the flops kept apart it proves the synthesized netlist equal to
# the RTL (98 more flops, 0.06% of the cell area). The keep attribute is set
# on the flip-flop cells that proc makes, before any pass that merges cells.
synth -top $top -flatten -run :coarse
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr}
synth -top $top -flatten -run coarse:fine

# Stop on multiple drivers
# Yosys keeps one driver of a net that several processes drive, and the logic
# behind the others is then swept away without an error.
tee -o $reports/synth_elaboration_check.txt check -assert

# Map to generic gates
synth -top $top -run fine:check -noabc
opt -purge

# Gate enable registers
# Gating runs on single-bit flops, so that the size threshold counts bits and
# not multi-bit cells. A synchronous reset that overrides the enable is folded
# into data and enable first, since Yosys would otherwise drop the enable of
# such a register. The gates are SLVT like every clock cell, because each one
# lies on the insertion-delay path of its registers. The test enable is tied
# low here and joined to scan_en when the flops are replaced by scan flops,
# so that gated registers shift.
techmap -map [file dirname [info script]]/enable_map.v
techmap
opt_merge
opt_clean
clockgate -pos ICGx2_ASAP7_75t_SL ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(GATE_MIN_FLOPS)
opt -purge

# Name flops after their registers
splitnets
yosys rename -wire t:*DFF*

# Map flops
# DFFHQx4 is the only plain flop with Q. Keeping it out leaves every flop a
# DFFHQN, which has the scan twin SDFH.
# OA222x2, AO221x1, OA33x2 and AO32x1 carried 40% of the M2 markers over
# cells in run r18's detailed route while being 4% of the cells (up to 196
# markers per 100 cells, against 9.5 for the scan flop), so they stay out
# for their pin access.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* OA222x2* AO221x1* OA33x2* AO32x1*}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# Map logic for delay
setundef -zero
set constraint_file $results/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraint "set_load 10"
close $constraint
abc -D $::env(CLOCK_PERIOD_PS) {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
opt_clean -purge

# Check and report
tee -o $reports/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib [concat $::env(CLOCK_CELL_LIBS) $::env(SRAM_LIB)] {
    lappend stat_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_args

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
