source [file join [file dirname [info script]] load.tcl]

# One corner per session: with several loaded, a view takes the slow
# corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
