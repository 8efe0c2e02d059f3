# ==============================================================================
# d0_floorplan.tcl
# End of D0's floorplan: spares, then macro clock gates
# ==============================================================================

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] macro_gates.tcl]
