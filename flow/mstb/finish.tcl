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
set_cut_resistance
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

# TIMING
# Loaded together, the two corners gave cfg_clk the fast corner's clock tree
# at the slow one in OpenROAD (1.19 ns of latency for 2.58 ns on release run
# 22), and the worst capture by cfg_clk read -0.467 ns where the slow corner
# alone reads +1.081 ns on the same path. Each corner is timed by a run of its
# own.
foreach corner [dict keys $corner_rules] {
  corner_timing $corner $stage_dir/$design.def $views_dir/$design.$corner.spef $stage_dir/summary.rpt final
}
