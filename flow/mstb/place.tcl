source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir

read_views
read_db $build_dir/floorplan/$design.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
skip_crosstalk_buffering

# PLACEMENT FOR STITCHING
global_placement -density $place_density
scan_stitch $stage_dir/scan_chains.txt
global_connect

# CONSTRAINTS
# The constraints are read after stitching because they look at the scan ports'
# paths to choose their exceptions.
read_sdc_strict $sdc_file
foreach {clock period} $clock_periods {
  set found [get_clocks -quiet $clock]
  if {[llength $found] != 1} {
    fail "clock $clock is not defined"
  }
  set defined [get_property $found period]
  if {abs($defined - $period) > 0.001} {
    fail "clock $clock has period $defined, the floorplan is timed at $period"
  }
}
check_constraints

# TIMING-DRIVEN PLACEMENT
# The placer times with its own trial buffering and sizing, and none of it is
# kept. Kept, it left about 11,000 rebuffer cells, most on nets with 3 ns of
# slack or more, which the repairs below did not take out again.
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# SPARE CELLS
# Placed among the registers once they have settled, and legalized with the
# rest below.
place_spares $spare_regions $spare_islands $spare_mix $spare_clock_gate $spare_tie $spare_free_kinds \
  $spare_macro_margin $spare_edge_band $spare_footprint $stage_dir/spares.rpt
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so that the
# port's load and drive are those of one known cell. buffer_ports passes over
# inputs under case analysis, so the test ports and the chain heads are freed
# around it and held low again after it, as the functional constraints hold them.
set held_ports [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $held_ports
buffer_ports -inputs -outputs
set_case_analysis 0 $held_ports

# TEST NETS
# scan_mode, scan_en and the chain heads are held by case analysis, so repair
# leaves their nets alone. They are freed for one repair pass to get a buffer
# tree, and held low again as the functional constraints hold them.
set test_ports [get_ports {scan_mode scan_en scan_in[*]}]
unset_case_analysis $test_ports
repair_design
set_case_analysis 0 $test_ports
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# CHECKS
check_legal_placement $stage_dir/check_placement.rpt
check_spares_clear $spare_macro_margin $spare_edge_band
check_macros
check_supply_pins
check_constraints

# REPORTS
estimate_parasitics -placement
set report [open $stage_dir/summary.rpt w]
foreach {clock period} $clock_periods {
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set wns 0.0
  set tns 0.0
  if {[llength $ends] > 0} {
    set wns [get_property [lindex $ends 0] slack]
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  set line [format "%-9s period %8.4f ns  endpoints %6d  wns %8.3f ns  tns %10.3f ns" $clock $period [llength $ends] $wns $tns]
  if {$clock eq "core_clk"} {
    append line [format "  target %.2f ns %s" $core_wns_target [expr {$wns > $core_wns_target ? "met" : "missed"}]]
  }
  puts $line
  puts $report $line
}
set line [utilization_line]
puts $line
puts $report $line
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $stage_dir/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/limits.rpt

write_stage place
write_verilog -remove_cells [list $tap_master] $stage_dir/$design.v

# ROUTABILITY ESTIMATE
tee -file $stage_dir/global_route.rpt [list global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt]
set routes [open $stage_dir/global_route.rpt]
foreach line [split [read $routes] \n] {
  if {[regexp {^Total\s} $line]} {
    puts $report "global route: [regsub -all {\s+} $line { }]"
  }
}
close $routes
close $report
