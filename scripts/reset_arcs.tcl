source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl

set report [env_or REPORT $build_dir/final/reset_arcs.rpt]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  require_file $lef
  read_lef $lef
}
foreach lib [dict get $corner_libs slow] {
  require_file $lib
  read_liberty $lib
}
require_file $build_dir/final/$design.def
read_def $build_dir/final/$design.def
require_file $build_dir/views/$design.slow.spef
read_spef $build_dir/views/$design.slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# PATHS THROUGH RESET PINS
# The timer leaves the reset-to-output arcs of the flops out by default. With
# them, the synchronized resets' own flops start paths through every flop
# they clear, to the registers that keep running.
set sta_preset_clear_arcs_enabled 1
set channel [open $report w]
foreach start {u_clocks.u_front_reset.stable* u_clocks.core_hold_stable*} {
  set cells [get_cells -quiet $start]
  if {[llength $cells] != 1} {
    fail "expected one flop $start, found [llength $cells]"
  }
  puts $channel "from $start"
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path from $start"
  }
  foreach path [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] {
    lassign $path slack path
    if {$slack >= 1.0} {
      continue
    }
    puts $channel [format "  %8.3f ns  %s" $slack [get_full_name [get_property $path endpoint]]]
  }
}
close $channel
puts "wrote $report"
