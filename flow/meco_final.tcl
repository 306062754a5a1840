# The fixed top's database and extraction, read from its spliced DEF, so that
# the hand-off ships the fixed top as it ships a routed level: a database, and
# the wires extracted with the same rules as the base's final stage.
set results_dir $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MECO_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN_NAME)} {
  error "meco-final: [file tail $::env(MECO_DEF)] holds [$block getName], not $::env(DESIGN_NAME)"
}
puts "meco-final: [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
write_db $results_dir/6_final.odb

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/6_final.spef
