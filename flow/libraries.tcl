# Cell and macro views

# Read the slow corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

# Keep weak, scan and gating cells out of repair
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DFFLQx4* */DHL* */DLL*}]

# Set wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
