# Port budgets in the view count from the routed tree's mean arrival.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]

# One corner per session: with several loaded, a view takes the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_spef $::env(SPEF_FILE)

if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
