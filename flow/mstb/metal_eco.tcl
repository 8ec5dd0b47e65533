source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/patch.tcl
set stage_dir $build_dir/patch
file mkdir $stage_dir
file delete $stage_dir/summary.rpt
set start_db [env_or ECO_START ""]
set change_file [env_or ECO_CHANGES ""]
require_file $start_db
require_file $change_file

# SLOW CORNER ALONE
# The stage only reports timing, and sign-off judges both corners, one a
# session.
set all_rules $corner_rules
set corner_libs [dict create slow [dict get $corner_libs slow]]
set corner_rules [dict create slow [dict get $corner_rules slow]]
read_corner_views
read_db $start_db
source $platform_dir/setRC.tcl
set_cut_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
hold_clock_layers [clock_rule_nets] $clock_layers

proc extract_slow {label} {
  global stage_dir design corner_rules
  extract_parasitics -ext_model_file [dict get $corner_rules slow]
  write_spef $stage_dir/$design.$label.slow.spef
  read_spef -corner slow $stage_dir/$design.$label.slow.spef
}

proc summary_line {line} {
  puts $line
  set report [open $::stage_dir/summary.rpt a]
  puts $report $line
  close $report
}

# BASE LAYERS
# Every instance, fill included, with its cell, place, orientation and status.
# A metal-only change leaves all of it as it is.
proc base_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc base_changes {before} {
  set after [base_cells]
  set changes {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name removed"
    } elseif {[dict get $after $name] ne $cell} {
      lappend changes "$name [dict get $after $name], was $cell"
    }
  }
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name added"
    }
  }
  return $changes
}

set start_cells [base_cells]
extract_slow start
timing_summary $stage_dir/summary.rpt start

# CHANGES
# The change file rewires pins with the procs below and nothing else. A used
# spare is no longer held, so it and its new nets lose dont_touch.
set touched {}

proc pin_of {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "$inst_name has no pin $pin_name"
  }
  return $iterm
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    summary_line "new net $name"
  }
  return $net
}

proc rewire {inst_name pin_name net_name} {
  set iterm [pin_of $inst_name $pin_name]
  set inst [$iterm getInst]
  set net [net_of $net_name]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
      lappend ::touched $held
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  summary_line "rewire $inst_name/$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

proc tie_high {island} {
  set tie [$::block findInst spare_${island}_tie]
  if {$tie eq "NULL"} {
    fail "no tie cell in spare island $island"
  }
  set iterm [$tie findITerm HI]
  if {[$iterm getNet] eq "NULL"} {
    $tie setDoNotTouch 0
    $iterm connect [net_of spare_${island}_high]
    lappend ::touched [$iterm getNet]
  }
  return [[$iterm getNet] getName]
}

global_route -start_incremental
source $change_file
set touched [lsort -unique $touched]
summary_line "[llength $touched] nets touched"

set moved [base_changes $start_cells]
if {[llength $moved] > 0} {
  puts [join [lrange $moved 0 19] \n]
  fail "the change moves, adds or removes [llength $moved] cells"
}

# ROUTING
# Touched nets lose their wires and are routed again. The detailed router
# also moves neighbouring wires to make way, on the metal layers alone.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
global_route -end_incremental
route_patch
extract_slow final
timing_summary $stage_dir/summary.rpt final

# CHECKS
set stage_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $stage_dir $views_dir
file copy -force $build_dir/patch/drc.rpt $stage_dir/drc.rpt
set violations [drc_count $stage_dir/drc.rpt]
tee -file $stage_dir/antenna.rpt check_antennas
set antennas [antenna_count $stage_dir/antenna.rpt]
set moved [base_changes $start_cells]
set summary [open $stage_dir/summary.rpt w]
puts $summary "cells moved, added or removed [llength $moved]"
puts $summary "nets touched [llength $touched]"
puts $summary [format "slow setup wns %.3f ns" [slow_setup_wns]]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary

# DATABASE
# The DEF is written before extraction, which drops the router's patches.
write_stage final
write_verilog -remove_cells [list $tap_master sky130_fd_sc_hd__fill_*] $stage_dir/$design.v

# PARASITICS
foreach {corner rules} $all_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $views_dir/$design.$corner.spef
}
if {[llength $moved] > 0} {
  fail "[llength $moved] cells moved, were added or were removed"
}
if {$violations > 0} {
  fail "the router leaves $violations violations"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}
