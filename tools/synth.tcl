# Synthesis of one die

lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $env(SYNTH_TOP)
set macros $env(SYNTH_MACROS)

# Read the slow corner: cells first, since the first library sets the
# units, then the pads and the SRAMs.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the technology LEF for the wire estimate. Without it the library's
# wire load model applies, which more than doubles the wires of an IHP
# block.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads, fill, antenna diodes and clock gates out of the logic, and
# scan flops too, which the layout swaps in for plain ones. The platform
# also bars sg13g2_dfrbp_2.
set_dont_use {
  sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dfrbp_2
}

# Store every register as written and keep constant and equal ones, so
# that the register-level checks against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $threads

read_rtl -top $top {*}$rtl_files
link_design

# Keep every pad, the scan pads too, which nothing reads until the chains
# are stitched, the instantiated clock gates, also those that are always
# enabled, the test clock mux, and the scan-out gates, whose chain input is
# tied low until the stitch. Registers have no library cell
# yet; their names carry a tag such as $_DFF_P_, so they are passed over.
set kept {}
foreach cell [get_cells *] {
  if {[string first "\$" [get_full_name $cell]] >= 0} {
    continue
  }
  set ref [get_property $cell ref_name]
  if {[string match sg13g2_IOPad* $ref] || $ref in {sg13g2_slgcp_1 sg13g2_mux2_1 sg13g2_and2_1}} {
    lappend kept $cell
  }
}
set_dont_touch $kept
puts "synth: [llength $kept] pads, clock gates, clock muxes and scan-out gates kept"

read_sdc $sdc_file

# The forwarded clock reaches its pin through the divider register and a
# 30 mA pad into 10 pF, which an ideal out_clk leaves out. Add the pad's own
# delay at the slow corner, so that the output bytes are not built against
# a budget some 5 ns shorter than the layout's.
set_clock_latency -source 4.0 [get_clocks out_clk]

synthesize -stages $out_dir/stages

# Write the reports and the netlist.
file mkdir $out_dir/reports
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 -digits 3 > $out_dir/reports/paths.txt
report_checks -path_count 200 -format end -digits 3 > $out_dir/reports/endpoints.txt
report_check_types -digits 3 > $out_dir/reports/limits.txt
report_cell_usage > $out_dir/reports/cells.txt
report_memories > $out_dir/reports/memories.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
