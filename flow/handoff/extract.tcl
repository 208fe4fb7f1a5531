# Parasitics of the final layout

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl
source_settings $flow_dir {design route}

set output_file $::env(HANDOFF_OUTPUT)

# Read the layout as DEF. The technology LEF gives every cut layer its
# resistance, which the extraction takes for the vias.
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
read_def $::env(HANDOFF_DEF)

# Extract with the kit's nominal rules, the one model that they hold
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_file
puts "spef: extracted [llength [[ord::get_db_block] getNets]] nets with [file tail $rcx_rules] into [file tail $output_file]"
