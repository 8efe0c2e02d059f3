# ==============================================================================
# handoff.tcl
# Hand-off views of the final layout, one kind a session
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $::env(RESULTS_DIR) final.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
run_hook PRE_HANDOFF_TCL

set output $::env(HANDOFF_OUTPUT)
switch $::env(HANDOFF_VIEW) {
  timing {
    # One corner a session: with several loaded, a fast view would take the
    # slow corner's clock-to-output. The constraints have no driving cells,
    # which would otherwise be counted into every arc.
    extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[tool_options extract_parasitics]
    write_spef "$output.spef"
    read_spef  "$output.spef"
    write_timing_model -library_name [file tail $output] "$output.lib"
  }
  constraints {
    write_sdc $output
  }
  abstract {
    write_abstract_lef -bloat_occupied_layers $output
  }
  default {
    error "unknown hand-off view $::env(HANDOFF_VIEW)"
  }
}
