source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
set stage_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $stage_dir $views_dir

file delete $stage_dir/summary.rpt
read_corner_views
read_db $build_dir/eco_slow/$design.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc_file

# FILL
# Fill cells only, since decap cells placed after routing can break spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# CHECKS
check_legal_placement $stage_dir/check_placement.rpt
check_supply_pins
check_macros

# DATABASE
# The DEF is written before extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells [list $tap_master sky130_fd_sc_hd__fill_*] $stage_dir/$design.v

# PARASITICS
foreach {corner rules} $corner_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/$design.$corner.spef
}
foreach corner [dict keys $corner_rules] {
  read_spef -corner $corner $views_dir/$design.$corner.spef
}
timing_summary $stage_dir/summary.rpt "final"
