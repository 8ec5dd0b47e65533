source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/antenna.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir
file delete $stage_dir/summary.rpt

read_corner_views
read_db $build_dir/cts/$design.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
check_constraints

# MACRO INPUT BUFFERS
buffer_macro_inputs sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2 4.0

# GLOBAL ROUTE
hold_clock_layers [clock_rule_nets] $clock_layers
# The mouth of the W12 channel runs at about 140 % of what the detailed router
# can fill. With timing-driven net order the router left one gcell edge over
# there (a packer net at the west edge of macro A1), so all nets are routed
# in plain order.
tee -file $stage_dir/global_route.rpt [list global_route -verbose -congestion_iterations 100 \
  -critical_nets_percentage 0 -congestion_report_file $stage_dir/congestion.rpt]
set overflow [global_route_overflow $stage_dir/global_route.rpt]
estimate_parasitics -global_routing
timing_summary $stage_dir/summary.rpt "global"

# The global route must be clean before detailed routing.
if {$overflow != 0} {
  fail "global route leaves $overflow overflow"
}

# Setup at the slow corner is judged against the floor, and a miss is
# recorded without stopping the router, since the global-route estimate reads
# about 2 ns worse than the extracted routes. Repair on the global routes is
# not run. repair_timing took the slow corner from -5.4 to -8.7 ns, and
# repair_design alone overfilled the W12 channel mouth (313 %, GRT-0232).
set global_wns [slow_setup_wns]
set report [open $stage_dir/summary.rpt a]
puts $report [format "global route: overflow %d, slow setup wns %.3f ns against a floor of %.2f ns, %s" \
  $overflow $global_wns $route_wns_floor [expr {$global_wns >= $route_wns_floor ? "met" : "missed"}]]
close $report

# ANTENNAS
# The SRAM inputs carry antenna gate areas from the run-time LEF copy, so
# nets into them are repaired here too.
repair_antennas -iterations 5 -ratio_margin 30
check_legal_placement $stage_dir/check_placement.rpt

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set violations [drc_count $stage_dir/drc.rpt]
tee -file $stage_dir/antenna.rpt check_antennas
set antennas [antenna_count $stage_dir/antenna.rpt]
set report [open $stage_dir/summary.rpt a]
puts $report "global route overflow $overflow"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
close $report
write_stage route

# ROUTED TIMING
foreach {corner rules} $corner_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $stage_dir/$design.$corner.spef
}
foreach corner [dict keys $corner_rules] {
  read_spef -corner $corner $stage_dir/$design.$corner.spef
}
timing_summary $stage_dir/summary.rpt "routed"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -scene slow > $stage_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -scene fast > $stage_dir/worst_hold.rpt
if {$violations > 0} {
  fail "the router leaves $violations violations"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}

# The bare limit is the first point of the kit's ANTENNADIFFSIDEAREARATIO,
# which applies where no diffusion is connected.
set macro_inputs [check_macro_input_wires 400.0 30 $stage_dir/macro_inputs.rpt]
set report [open $stage_dir/summary.rpt a]
puts $report "macro inputs within the bare antenna limit $macro_inputs"
close $report
