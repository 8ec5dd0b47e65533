source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/scan.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir
file delete $stage_dir/summary.rpt

read_corner_views
read_db $build_dir/place/$design.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc_strict $sdc_file
set block [ord::get_db_block]
set report [open $stage_dir/trunk.rpt w]

# ROOT
set clock_pin [port_xy core_clk]
set root [root_mux core_clk]
set root_xy [inst_xy $root]
if {[manhattan $root_xy $clock_pin] > 50.0} {
  fail "root mux [$root getName] is [manhattan $root_xy $clock_pin] um from the core_clk pin"
}
set root_net [[output_iterm $root] getNet]
set gates {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
    lappend gates [$iterm getInst]
  } elseif {[$iterm isInputSignal]} {
    fail "the root net drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no clock gate"
  }
}
puts $report [format "root %s at %.1f %.1f, %.1f um from the core_clk pin" [$root getName] {*}$root_xy [manhattan $root_xy $clock_pin]]

set cfg_gate_name u_clocks.u_cfg_gate.u_cell
set keepouts [macro_keepouts 6.0]
set pin_keepouts [macro_keepouts 3.0]

# GATE CLONES AND LOCAL TREES
# Each gate's sinks are split into leaf groups of at most 22 within 60 um,
# and the leaf groups into clones of at most 8 within 250 um. A clone sits at
# the median of its leaves and drives an inverter pair: one clkinv_16 beside
# it, and a clkinv_8 (or clkinv_4 for 12 sinks or fewer) at the median of
# each leaf group. Inverters cost about half the delay of clock buffers at
# the slow corner, and the clkinv_16 keeps the leaf wires off the gate, whose
# own drive is weak. Each SRAM clock pin is a leaf group of its own, with its
# inverter just outside the macro edge, so that the wire into the pin stays
# within the antenna limit that holds where no diffusion is connected. The
# cfg gate is not copied, since cfg_clk is defined on its output, and drives
# one clkinv_16 for every 8 leaf groups.
set leaf_size 22
set leaf_radius 60.0
set clone_leaves 8
set clone_radius 250.0
set local_cells {}
set anchored {}
set gate_sinks [dict create]
foreach gate $gates {
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks [net_sinks $gclk]
  if {[llength $sinks] == 0} {
    fail "gate [$gate getName] drives no sinks"
  }
  set flops {}
  set leaves {}
  set leaf_points {}
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend leaves [list $sink]
      lappend leaf_points [clear_point [iterm_xy $sink] $pin_keepouts]
    } else {
      lappend flops $sink
    }
  }
  set points [lmap sink $flops {iterm_xy $sink}]
  foreach leaf [expr {[llength $flops] ? [split_points $points $leaf_size $leaf_radius] : {}}] {
    set members [lmap index $leaf {lindex $flops $index}]
    lappend leaves $members
    lappend leaf_points [median_point [lmap sink $members {iterm_xy $sink}]]
  }
  set is_cfg [expr {[$gate getName] eq $cfg_gate_name}]
  if {$is_cfg} {
    set groups [list [lsearch -all [lrepeat [llength $leaves] 0] 0]]
  } else {
    set groups [split_points $leaf_points $clone_leaves $clone_radius]
  }
  set k 0
  foreach group $groups {
    set group_sinks [concat {*}[lmap index $group {lindex $leaves $index}]]
    if {$k == 0} {
      set owner $gate
    } else {
      set owner [clone_gate $gate clone$k $group_sinks]
    }
    dict set gate_sinks $owner $group_sinks
    set name [$owner getName]
    set owner_point [clear_point [median_point [lmap index $group {lindex $leaf_points $index}]] $keepouts]
    place_at $owner $owner_point
    set owner_net [[$owner findITerm GCLK] getNet]
    set drivers {}
    for {set m 0} {$m < ([llength $group] + $clone_leaves - 1) / $clone_leaves} {incr m} {
      set mid_net [new_clock_net ${name}_mid${m}_out]
      set mid_point [list [expr {[lindex $owner_point 0] + 8.0 + 8.0 * $m}] [lindex $owner_point 1]]
      lappend local_cells [new_clock_cell sky130_fd_sc_hd__clkinv_16 ${name}_mid$m $owner_net $mid_net $mid_point]
      lappend drivers $mid_net
    }
    set position 0
    foreach index $group {
      set leaf [lindex $leaves $index]
      set master [expr {[llength $leaf] > 12 ? "sky130_fd_sc_hd__clkinv_8" : "sky130_fd_sc_hd__clkinv_4"}]
      set leaf_net [new_clock_net ${name}_leaf${index}_out]
      lappend local_cells [new_clock_cell $master ${name}_leaf$index [lindex $drivers [expr {$position % [llength $drivers]}]] \
        $leaf_net [clear_point [lindex $leaf_points $index] $keepouts]]
      foreach iterm $leaf {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      if {[[[[lindex $leaf 0] getInst] getMaster] isBlock]} {
        lappend anchored [lindex $local_cells end]
      }
      incr position
    }
    incr k
  }
  puts $report [format "%s: %d sinks in %d leaf groups and %d gates" [$gate getName] [llength $sinks] \
    [llength $leaves] [llength $groups]]
}
set gates [dict keys $gate_sinks]

# TRUNK
# Gates are grouped by 8 within 300 um, each group under a clkinv_16 at its
# median. Those are grouped by 3 within 500 um under a second clkinv_16. Each
# of these is fed by an inverter pair, a head beside the root and a repeater
# halfway out, and up to four heads share a clkbuf_16 beside the root mux.
# Every gate thus sees the root through the same seven stages, and no trunk
# cell drives much more than 0.35 pF.
set trunk_cells {}
set trunk_nets {}
set gate_points [lmap gate $gates {inst_xy $gate}]
set near_drivers {}
set near_index 0
foreach group [split_points $gate_points 8 300.0] {
  set net [new_clock_net clock_trunk_near${near_index}_out]
  set point [clear_point [median_point [lmap index $group {lindex $gate_points $index}]] $keepouts]
  set driver [new_clock_cell sky130_fd_sc_hd__clkinv_16 clock_trunk_near$near_index $root_net $net $point]
  foreach index $group {
    set iterm [[lindex $gates $index] findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  lappend near_drivers $driver
  lappend trunk_cells $driver
  lappend trunk_nets $net
  incr near_index
}
set near_points [lmap driver $near_drivers {inst_xy $driver}]
set far_groups [split_points $near_points 3 500.0]
set root_point [clear_point $root_xy $keepouts]
set root_drivers {}
for {set k 0} {$k < ([llength $far_groups] + 3) / 4} {incr k} {
  set net [new_clock_net clock_trunk_root${k}_out]
  lappend root_drivers [new_clock_cell sky130_fd_sc_hd__clkbuf_16 clock_trunk_root$k $root_net $net $root_point]
  lappend trunk_cells [lindex $root_drivers end]
  lappend trunk_nets $net
}
set far_index 0
foreach group $far_groups {
  set net [new_clock_net clock_trunk_far${far_index}_out]
  set point [clear_point [median_point [lmap index $group {lindex $near_points $index}]] $keepouts]
  set far [new_clock_cell sky130_fd_sc_hd__clkinv_16 clock_trunk_far$far_index $root_net $net $point]
  foreach index $group {
    set iterm [[lindex $near_drivers $index] findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  set half [expr {[manhattan $root_xy $point] / 2.0}]
  lassign $root_xy x y
  set run [expr {abs([lindex $point 0] - $x)}]
  if {$half <= $run} {
    set x [expr {$x + ([lindex $point 0] < $x ? -$half : $half)}]
  } else {
    set x [lindex $point 0]
    set rest [expr {$half - $run}]
    set y [expr {$y + ([lindex $point 1] < $y ? -$rest : $rest)}]
  }
  set repeater_net [new_clock_net clock_trunk_repeater${far_index}_out]
  set repeater [new_clock_cell sky130_fd_sc_hd__clkinv_16 clock_trunk_repeater$far_index $root_net $repeater_net \
    [clear_point [list $x $y] $keepouts]]
  set head_net [new_clock_net clock_trunk_head${far_index}_out]
  set root_driver [lindex $root_drivers [expr {$far_index / 4}]]
  set head [new_clock_cell sky130_fd_sc_hd__clkinv_16 clock_trunk_head$far_index [[output_iterm $root_driver] getNet] \
    $head_net $root_point]
  [$repeater findITerm A] disconnect
  [$repeater findITerm A] connect $head_net
  [$far findITerm A] disconnect
  [$far findITerm A] connect $repeater_net
  lappend trunk_cells $far $repeater $head
  lappend trunk_nets $net $repeater_net $head_net
  incr far_index
}

# SCAN CLOCK
set scan_clock_cells [rebuild_scan_clock_branch [root_mux link_clk] $keepouts]
lappend trunk_cells {*}$scan_clock_cells
foreach cell $scan_clock_cells {
  lappend trunk_nets [[output_iterm $cell] getNet]
}

# FORWARDED CLOCK
# cfg_clk_out gets a driver of its own beside the cfg gate, so that the long
# wire to its port does not load the gate's local tree.
set cfg_gate [$block findInst $cfg_gate_name]
set cfg_gclk [[$cfg_gate findITerm GCLK] getNet]
set port_loads {}
foreach iterm [$cfg_gclk getITerms] {
  if {[$iterm isInputSignal] && ![string match *_mid* [[$iterm getInst] getName]]} {
    lappend port_loads $iterm
  }
}
if {[llength $port_loads] == 0} {
  fail "cfg_clk_out is not driven from the cfg gate"
}
set forward_net [new_clock_net cfg_clk_out_driver_out]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $forward_net
}
lappend local_cells [new_clock_cell sky130_fd_sc_hd__clkbuf_8 cfg_clk_out_driver $cfg_gclk $forward_net \
  [clear_point [inst_xy $cfg_gate] $keepouts]]

# LEGALIZE
set intended [dict create]
foreach cell [concat $trunk_cells $gates $local_cells] {
  dict set intended $cell [inst_xy $cell]
}
# The SRAM pin inverters take the free site nearest their point, so that the
# wire into the pin stays short. The rest is left to the legalizer.
foreach cell $anchored {
  if {[$cell getGroup] ne "NULL"} {
    [$cell getGroup] removeInst $cell
  }
  place_fixed_near $cell {*}[dict get $intended $cell] 1
  set box [$cell getBBox]
  foreach region [$block getRegions] {
    foreach bound [$region getBoundaries] {
      if {[$box xMin] < [$bound xMax] && [$box xMax] > [$bound xMin] && [$box yMin] < [$bound yMax] && [$box yMax] > [$bound yMin]} {
        [$block findGroup [$region getName]] addInst $cell
      }
    }
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set moves [lsort -real -decreasing -index 1 [lmap {cell point} $intended {list [$cell getName] [manhattan $point [inst_xy $cell]]}]]
puts $report "\nlargest legalizer moves of clock cells (um)"
foreach entry [lrange $moves 0 4] {
  puts $report [format "  %-56s %7.1f" {*}$entry]
}
foreach cell [concat $trunk_cells $gates $local_cells] {
  $cell setPlacementStatus FIRM
}

# TRUNK BALANCE
# Gates that the trunk reaches early get delay cells ahead of CLK, one a
# round, until each is within 0.12 ns of the latest gate as first built (slow
# corner, placement estimates). The latest gate is never delayed.
# Each delay cell is used only where the gap exceeds its own delay with the
# routing still to come, so that no branch is delayed beyond the latest.
set pad_masters {1.10 sky130_fd_sc_hd__clkdlybuf4s50_2 0.70 sky130_fd_sc_hd__clkdlybuf4s25_2 0.30 sky130_fd_sc_hd__clkbuf_2}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest ""
set pad_cells {}
for {set round 0} {$round < 16} {incr round} {
  set arrivals [dict create]
  foreach gate $gates {
    dict set arrivals $gate [clock_arrival [$gate getName]/CLK slow]
  }
  if {$latest eq ""} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    puts $report [format "\ntrunk as built: gate arrivals %.3f to %.3f ns" \
      [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
  }
  set padded 0
  dict for {gate arrival} $arrivals {
    set gap [expr {$latest - $arrival}]
    foreach {least master} $pad_masters {
      if {$gap > $least} {
        lappend pad_cells [insert_clock_cell $master "[$gate getName]_pad$round" [list [$gate findITerm CLK]] \
          {*}[inst_xy $gate]]
        incr padded
        break
      }
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# LOCAL BALANCE
# Gates whose local tree is short get delay cells right after GCLK, until the
# middle of every gate's sink arrivals is within 0.12 ns of the latest (slow
# corner). A sample of up to 80 sinks a gate gives the middle.
set samples [dict create]
foreach gate $gates {
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  set step [expr {max(1, [llength $sinks] / 80)}]
  set picked {}
  for {set i 0} {$i < [llength $sinks]} {incr i $step} {
    lappend picked [lindex $sinks $i]
  }
  dict set samples $gate $picked
}
set latest ""
for {set round 0} {$round < 12} {incr round} {
  set middles [dict create]
  dict for {gate picked} $samples {
    set clock [expr {[$gate getName] eq $cfg_gate_name ? "cfg_clk" : "core_clk"}]
    set arrivals {}
    foreach pin $picked {
      set arrival [clock_arrival $pin slow $clock]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      fail "no $clock arrival below [$gate getName]"
    }
    dict set middles $gate [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  }
  if {$latest eq ""} {
    # The cfg gate's tree clocks another clock, so it is balanced to the core trees and never sets their target.
    set latest [tcl::mathfunc::max {*}[dict values [dict remove $middles $cfg_gate]]]
    puts $report [format "local trees as built: sink middles %.3f to %.3f ns" \
      [tcl::mathfunc::min {*}[dict values $middles]] $latest]
  }
  set padded 0
  dict for {gate middle} $middles {
    set gap [expr {$latest - $middle}]
    foreach {least master} $pad_masters {
      if {$gap > $least} {
        set loads {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        lappend pad_cells [insert_clock_cell $master "[$gate getName]_local$round" $loads {*}[inst_xy $gate]]
        incr padded
        break
      }
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

puts $report ""
puts $report [format "%-46s %16s %8s %6s %9s %9s %9s" gate "position um" "pin mm" sinks "reach mm" "clk ns" "middle ns"]
foreach gate $gates {
  set xy [inst_xy $gate]
  set sinks [dict get $gate_sinks $gate]
  set reach [tcl::mathfunc::max {*}[lmap sink $sinks {manhattan [iterm_xy $sink] $xy}]]
  puts $report [format "%-46s %7.1f,%8.1f %8.3f %6d %9.3f %9.3f %9.3f" [$gate getName] {*}$xy \
    [expr {[manhattan $xy $clock_pin] / 1000.0}] [llength $sinks] [expr {$reach / 1000.0}] \
    [clock_arrival [$gate getName]/CLK slow] [dict get $middles $gate]]
}
puts $report ""
puts $report "trunk cells"
foreach cell $trunk_cells {
  puts $report [format "  %-52s %-32s %7.1f,%8.1f" [$cell getName] [[$cell getMaster] getName] {*}[inst_xy $cell]]
}
flush $report

# TRUNK RULES
# The trunk keeps double width and spacing on met3 and met4, and no later step
# may size, move or rebuffer the clock cells.
create_ndr -name clock_trunk -spacing {met3:met4 *2} -width {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
foreach cell [concat $trunk_cells $gates $local_cells $pad_cells] {
  $cell setDoNotTouch 1
}
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
foreach cell [concat $local_cells $pad_cells] {
  [[output_iterm $cell] getNet] setDoNotTouch 1
}
foreach gate $gates {
  [[$gate findITerm GCLK] getNet] setDoNotTouch 1
}

# LINK TREE
set link_nets {}
foreach iterm [[[$block findBTerm link_clk] getNet] getITerms] {
  if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
    lappend link_nets [[[output_iterm [$iterm getInst]] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $link_nets -apply_ndr none -sink_clustering_size 20 -sink_clustering_max_diameter 60
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# REPAIR AFTER THE TREE
# The port budgets follow the tree, so the constraints are read again once
# the clocks are propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
timing_summary $stage_dir/summary.rpt "tree"
# Hold is repaired with 0.15 ns in hand at this stage, because the estimates
# miss the coupling and detours that routing adds at the fast corner.
set hold_margin 0.15
report_clock_skew > $stage_dir/skew_tree.rpt
# The gate copies share their original's GATE net, which now reaches across
# the die from one enable flop. scan_mode and scan_en are freed for this pass,
# and the scan_en tree is built again by location afterwards.
set test_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $test_ports
# The balance gate clones and the reset synchronizers share one tie net,
# which now spans the die, so each load gets a tie cell of its own. The
# gates are held only for this, since the tie repair passes over the pins of
# held cells and left the balance clones on one 1.6 mm net (1.12 ns at ss).
foreach gate $gates {
  $gate setDoNotTouch 0
}
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
foreach gate $gates {
  $gate setDoNotTouch 1
}
repair_design
set_case_analysis 0 $test_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# SHIFT-MODE HOLD
# In scan shift scan_clk clocks both ends of the ingress pointer crossings,
# and hold is repaired here in the functional mode only. A delay cell ahead of
# each synchronizer's first stage covers shift, and the 6 ns functional bound
# on these crossings leaves room for it.
set sync_inputs [get_pins -quiet {u_ingress.g_pointer_sync*u_write_to_core.meta*/D u_ingress.g_pointer_sync*u_read_to_link.meta*/D}]
if {[llength $sync_inputs] == 0} {
  fail "no ingress pointer synchronizer inputs found"
}
foreach pin $sync_inputs {
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -buffer_name shift_hold -net_name shift_hold
}
puts "shift hold: [llength $sync_inputs] delay cells ahead of the pointer synchronizers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
global_connect

# SCAN ENABLE TREE
# The gate clones took their SCE from their originals' scan_en nets, so the
# tree is built again by location over every SCE pin.
build_scan_enable_tree $scan_enable_port $stage_dir/scan_enable_tree.rpt

# CHECKS
check_legal_placement $stage_dir/check_placement.rpt
check_supply_pins
check_scan_enable_tree $scan_enable_port 40
check_constraints

# REPORTS
timing_summary $stage_dir/summary.rpt "repaired"
report_clock_skew > $stage_dir/skew.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -scene slow > $stage_dir/worst_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -scene fast > $stage_dir/worst_hold.rpt
write_stage cts
