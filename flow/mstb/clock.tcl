source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/scan.tcl
source flow/lib/resets.tcl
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
set root_mux [root_mux core_clk]
if {[manhattan [inst_xy $root_mux] $clock_pin] > 50.0} {
  fail "root mux [$root_mux getName] is [manhattan [inst_xy $root_mux] $clock_pin] um from the core_clk pin"
}
set root [root_inverter $root_mux]
set root_xy [inst_xy $root]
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
# and the leaf groups into clones of at most 6 within 150 um. A clone sits at
# the median of its leaves and drives an inverter pair: one clkinv_16 beside
# it, and a clkinv_8 (or clkinv_4 for 12 sinks or fewer) at the median of
# each leaf group. The clkinv_16 keeps the leaf wires off the gate, whose own
# drive is weak. Each SRAM clock pin is a leaf group of its own, with its
# inverter just outside the macro edge, so that the wire into the pin stays
# within the antenna limit that holds where no diffusion is connected. The
# cfg gate is never cloned: a core reset stops it at its enable at once, and
# copies reached by that stop at slightly different times could split one
# cfg edge between the cfg registers and cfg_clk_out. It sits at the median
# of its leaves with a clkbuf_16 beside it, which drives one clkinv_16 at
# each group's median in place of a clone.
set leaf_size 22
set leaf_radius 60.0
set clone_leaves 6
set clone_radius 150.0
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
  set groups [split_points $leaf_points $clone_leaves $clone_radius]
  set single [expr {[$gate getName] eq $cfg_gate_name}]
  if {$single} {
    set gate_point [clear_point [median_point $leaf_points] $keepouts]
    place_at $gate $gate_point
    set feed_net [new_clock_net [$gate getName]_feed_out]
    lappend local_cells [new_clock_cell sky130_fd_sc_hd__clkbuf_16 [$gate getName]_feed \
      [[$gate findITerm GCLK] getNet] $feed_net [list [expr {[lindex $gate_point 0] + 8.0}] [lindex $gate_point 1]]]
    dict set gate_sinks $gate $sinks
  }
  set k 0
  foreach group $groups {
    set group_sinks [concat {*}[lmap index $group {lindex $leaves $index}]]
    set group_point [clear_point [median_point [lmap index $group {lindex $leaf_points $index}]] $keepouts]
    if {$single} {
      set name [$gate getName]
      set mid_net [new_clock_net ${name}_mid${k}_out]
      lappend local_cells [new_clock_cell sky130_fd_sc_hd__clkinv_16 ${name}_mid$k $feed_net $mid_net $group_point]
      set drivers [list $mid_net]
      set name ${name}_group$k
    } else {
      if {$k == 0} {
        set owner $gate
      } else {
        set owner [clone_gate $gate clone$k $group_sinks]
      }
      dict set gate_sinks $owner $group_sinks
      set name [$owner getName]
      place_at $owner $group_point
      set owner_net [[$owner findITerm GCLK] getNet]
      set drivers {}
      for {set m 0} {$m < ([llength $group] + $clone_leaves - 1) / $clone_leaves} {incr m} {
        set mid_net [new_clock_net ${name}_mid${m}_out]
        set mid_point [list [expr {[lindex $group_point 0] + 8.0 + 8.0 * $m}] [lindex $group_point 1]]
        lappend local_cells [new_clock_cell sky130_fd_sc_hd__clkinv_16 ${name}_mid$m $owner_net $mid_net $mid_point]
        lappend drivers $mid_net
      }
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
  puts $report [format "%s: %d sinks in %d leaf groups and %d %s" [$gate getName] [llength $sinks] \
    [llength $leaves] [llength $groups] [expr {$single ? "group inverters" : "gates"}]]
}
set gates [dict keys $gate_sinks]

# TRUNK
# Each gate takes its clock from a clkinv_2 tap beside its CLK pin. The taps
# are grouped by up to 10 within 200 um, and each group hangs from one head beside
# the root inverter over a single wire. Every gate thus sees the root
# through the same two inverters, and the trunk nets reach only inverter
# inputs, which keeps them on the clock layers. The near branches, which are
# padded anyway, take small heads to keep the root inverter's load down.
set trunk_cells {}
set trunk_nets {}
set taps {}
foreach gate $gates {
  set tap_net [new_clock_net [$gate getName]_tap_out]
  set tap [new_clock_cell sky130_fd_sc_hd__clkinv_2 [$gate getName]_tap $root_net $tap_net \
    [clear_point [inst_xy $gate] $keepouts]]
  set iterm [$gate findITerm CLK]
  $iterm disconnect
  $iterm connect $tap_net
  lappend taps $tap
  lappend trunk_cells $tap
  lappend trunk_nets $tap_net
}
set tap_points [lmap tap $taps {inst_xy $tap}]
# A head is the smallest inverter whose estimated load, its routed wire (15%
# over the Manhattan distance), the wire within its group and the taps, keeps
# the slew at the taps near 0.8 ns at ss.
set wire_pf_per_um 0.00018
set tap_pin_pf 0.0052
set head_sizes {sky130_fd_sc_hd__clkinv_4 0.15 sky130_fd_sc_hd__clkinv_8 0.32}
set root_point [clear_point $root_xy $keepouts]
# LONG BRANCHES
# A clkinv_16 head holds the tap slew near 0.8 ns up to about 0.6 pF. The
# far heads of release run 18 carried 0.64 to 0.85 pF over 2.3 to 3.4 mm, and
# their taps saw 1.0 to 1.24 ns at ss in sign-off, against the 1.0 ns limit.
# A branch above 0.6 pF gets a repeater halfway along its route, which halves
# each wire's length and quarters its RC delay: at ss a clkinv_16 head and a
# clkbuf_16 repeater took about 0.25 ns less than the single head (0.60 ns
# cell and 0.36 ns wire into 0.67 pF) and left the taps near 0.5 ns. The
# halfway point lies on the path that leaves the root westward, along the
# north channel, as the heads were routed, or southward beside a column
# channel (below).
# Layout trial S1 of release 1.4 built a head estimated at 0.41 pF whose
# net the router took 1.82 mm for 1.39 mm between the root and the gates'
# median, beside the column channels' mouths; after the ECO's patch routes
# (1.95 mm) its taps read 1.03 to 1.10 ns at ss in sign-off. Heads above
# 0.4 pF are repeated too.
set repeat_load 0.4
# FALLING STAGES
# At the active edge (core_clk rising) the mux output falls, the root
# inverter's rises, the head's falls and the repeater's falls. A plain inv_16
# falls in 0.33 ns into 0.45 pF at ss, where the clkinv_16 takes 0.48 ns
# (its balanced pull-up is the slower edge there), and a buf_16 falls in
# 0.58 ns where the clkbuf_16 takes 0.69 ns. The long branches, which hold
# the latest sinks, take the plain cells; their slower rise (0.61 and 0.69
# ns into 0.45 pF) is the inactive edge and stays inside the 1.0 ns limit.
set repeated_head sky130_fd_sc_hd__inv_16
set repeater_master sky130_fd_sc_hd__buf_16
proc west_first_midpoint {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set half [expr {([manhattan $from $to]) / 2.0}]
  set dx [expr {abs($x1 - $x0)}]
  set sx [expr {$x1 < $x0 ? -1.0 : 1.0}]
  set sy [expr {$y1 < $y0 ? -1.0 : 1.0}]
  if {$half <= $dx} {
    return [list [expr {$x0 + $sx * $half}] $y0]
  }
  return [list $x1 [expr {$y0 + $sy * ($half - $dx)}]]
}
# A branch whose turn down from the north channel would fall in or beside a
# column channel (a gap under 100 um between two macros side by side) takes
# its repeater on the path that leaves the root southward instead, down the
# east band and then west along its row channel: in release runs 19 and 20
# and the trial of the single root mux, the repeater net of the two gates
# below the A-B column channel ran 430 to 1,790 um on met2 there.
proc south_first_midpoint {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set half [expr {([manhattan $from $to]) / 2.0}]
  set dy [expr {abs($y1 - $y0)}]
  set sx [expr {$x1 < $x0 ? -1.0 : 1.0}]
  set sy [expr {$y1 < $y0 ? -1.0 : 1.0}]
  if {$half <= $dy} {
    return [list $x0 [expr {$y0 + $sy * $half}]]
  }
  return [list [expr {$x0 + $sx * ($half - $dy)}] $y1]
}
set column_channels {}
set macro_boxes [macro_keepouts 0.0]
foreach left $macro_boxes {
  lassign $left lx0 ly0 lx1 ly1
  foreach right $macro_boxes {
    lassign $right rx0 ry0 rx1 ry1
    set gap [expr {$rx0 - $lx1}]
    if {$gap > 0.0 && $gap < 100.0 && min($ly1, $ry1) > max($ly0, $ry0)} {
      lappend column_channels [list $lx1 $rx0]
    }
  }
}
proc beside_column_channel {x} {
  foreach channel $::column_channels {
    lassign $channel x0 x1
    if {$x > $x0 - 60.0 && $x < $x1 + 60.0} {
      return 1
    }
  }
  return 0
}
set head_list {}
set branch 0
foreach group [group_points $tap_points 10 200.0 $root_xy] {
  set members [lmap index $group {lindex $taps $index}]
  set middle [median_point [lmap index $group {lindex $tap_points $index}]]
  set distance [manhattan $root_xy $middle]
  set spread 0.0
  foreach index $group {
    set spread [expr {$spread + [manhattan [lindex $tap_points $index] $middle]}]
  }
  set load [expr {(1.15 * $distance + 0.7 * $spread) * $wire_pf_per_um + [llength $group] * $tap_pin_pf}]
  set head_master sky130_fd_sc_hd__clkinv_16
  foreach {master most} $head_sizes {
    if {$load <= $most} {
      set head_master $master
      break
    }
  }
  if {$load > $repeat_load} {
    set head_master $repeated_head
  }
  set head_net [new_clock_net clock_trunk_head${branch}_out]
  set head [new_clock_cell $head_master clock_trunk_head$branch $root_net $head_net $root_point]
  set branch_net $head_net
  set repeated ""
  if {$load > $repeat_load} {
    set branch_net [new_clock_net clock_trunk_head${branch}_rep_out]
    if {[beside_column_channel [lindex $middle 0]]} {
      set rep_point [clear_point [south_first_midpoint $root_xy $middle] $keepouts]
    } else {
      set rep_point [clear_point [west_first_midpoint $root_xy $middle] $keepouts]
    }
    set rep [new_clock_cell $repeater_master clock_trunk_head${branch}_rep $head_net $branch_net $rep_point]
    lappend trunk_cells $rep
    lappend trunk_nets $branch_net
    set repeated [format ", %s at %.0f %.0f" [string range $repeater_master 16 end] {*}[inst_xy $rep]]
  }
  foreach tap $members {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $branch_net
  }
  lappend trunk_cells $head
  lappend trunk_nets $head_net
  lappend head_list [list $head $distance]
  puts $report [format "branch %2d: %2d gates around %7.1f %7.1f, %6.0f um from the root, %5.3f pF, head %s%s" \
    $branch [llength $group] {*}$middle $distance $load [string range $head_master 16 end] $repeated]
  incr branch
}

# ROOT SPLIT
# The core_clk pin may meet one cell only (sign-off's port-buffer rule), so
# one root mux drives both root inverters. The inverting mux pulls its output
# up slowly: into two clkinv_16 (0.082 pF with the wire) it rose in 1.02 ns
# at ss, over the 1.0 ns limit; into a clkinv_16 and a clkinv_8 (0.064 pF) the
# Liberty gives 0.82 ns, and its falling output, the active edge, 0.39 ns
# against 0.33 ns into the clkinv_16 alone. The root inverter (clkinv_16)
# takes the heads of the farthest branches, which hold the latest sinks, up
# to 0.45 pF, and a plain inv_12 beside it takes the nearer heads. A clkinv_8
# there carried 16 heads (0.59 pF) in layout trial S1 of release 1.4, and all
# of them read 1.01 ns of slew at ss in sign-off. The inv_12 drives half as
# hard again for 5.7 fF more on the mux, whose rise then lies near 0.9 ns
# between the two loads above.
set head_pin_pf {sky130_fd_sc_hd__clkinv_16 0.0383 sky130_fd_sc_hd__inv_16 0.0336 sky130_fd_sc_hd__clkinv_8 0.0204 sky130_fd_sc_hd__clkinv_4 0.0103}
set root_most 0.45
set root_load 0.02
set near_heads {}
foreach entry [lsort -real -decreasing -index 1 $head_list] {
  set pin_pf [dict get $head_pin_pf [[[lindex $entry 0] getMaster] getName]]
  if {[llength $near_heads] == 0 && $root_load + $pin_pf <= $root_most} {
    set root_load [expr {$root_load + $pin_pf}]
  } else {
    lappend near_heads [lindex $entry 0]
  }
}
if {[llength $near_heads] > 0} {
  set split_net [new_clock_net clock_trunk_root_split_out]
  set split [new_clock_cell sky130_fd_sc_hd__inv_12 clock_trunk_root_split [[output_iterm $root_mux] getNet] \
    $split_net $root_point]
  set split_load 0.02
  foreach head $near_heads {
    set iterm [$head findITerm A]
    $iterm disconnect
    $iterm connect $split_net
    set split_load [expr {$split_load + [dict get $head_pin_pf [[$head getMaster] getName]]}]
  }
  lappend trunk_cells $split
  lappend trunk_nets $split_net
  puts $report [format "root split: root inverter %.3f pF of %d far heads, inv_12 %.3f pF of %d near heads" \
    $root_load [expr {[llength $head_list] - [llength $near_heads]}] $split_load [llength $near_heads]]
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
  if {[$iterm isInputSignal] && ![regexp {_mid\d+$|_feed$} [[$iterm getInst] getName]]} {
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
# Early gates get delay cells ahead of CLK, aimed at the latest gate arrival
# as first built. A gate's pads never lift its latest sink above the latest
# sink of the unpadded trunk, less a margin for what routing adds, so the
# pads pull the gate arrivals together without adding insertion. The cfg
# gates are padded like the others but set no target, since they clock
# cfg_clk. Two rounds on placement estimates at the slow corner.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_sink_pins [dict create]
foreach gate $gates {
  dict set gate_sink_pins $gate [sinks_below [[$gate findITerm GCLK] getNet]]
}
set balance_margin 0.02
set figures [gate_figures $gate_sink_pins]
set core_figures [dict filter $figures script {gate values} {expr {![is_cfg_gate $gate]}}]
set target_gate [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 0}]]
set natural_latest [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 1}]]
set ceiling [expr {$natural_latest - $balance_margin}]
puts $report [format "\ntrunk as built: gate arrivals %.3f to %.3f ns, latest sink %.3f ns" \
  [tcl::mathfunc::min {*}[lmap values [dict values $core_figures] {lindex $values 0}]] $target_gate $natural_latest]
set pad_cells {}
for {set round 0} {$round < 2} {incr round} {
  set padded 0
  dict for {gate values} $figures {
    lassign $values arrival latest middle
    set k 0
    foreach master [best_pads [expr {$target_gate - $arrival}] [expr {$ceiling - $latest}]] {
      lappend pad_cells [insert_clock_cell $master "[$gate getName]_pad${round}_$k" [list [$gate findITerm CLK]] \
        {*}[inst_xy $gate]]
      incr padded
      incr k
    }
  }
  puts $report "trunk balance round $round: $padded pads"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set figures [gate_figures $gate_sink_pins]
}

# TAP TRIMS
# Gaps under the smallest pad are closed by the gates' taps.
set trimmed 0
dict for {gate values} $figures {
  lassign $values arrival latest middle
  if {[trim_tap $gate [expr {$target_gate - $arrival}] [expr {$ceiling - $latest}]] ne ""} {
    incr trimmed
  }
}
puts $report "tap trims: $trimmed"
if {$trimmed > 0} {
  estimate_parasitics -placement
  set figures [gate_figures $gate_sink_pins]
}

# LOCAL BALANCE
# Gates whose local tree is short get delay cells right after GCLK, aimed at
# 0.3 ns below the latest middle of sink arrivals, which is as far as the
# skew needs, under the same ceiling.
set core_figures [dict filter $figures script {gate values} {expr {![is_cfg_gate $gate]}}]
set latest_middle [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 2}]]
puts $report [format "local trees: sink middles %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}[lmap values [dict values $figures] {lindex $values 2}]] $latest_middle]
for {set round 0} {$round < 2} {incr round} {
  set padded 0
  dict for {gate values} $figures {
    lassign $values arrival latest middle
    set k 0
    foreach master [best_pads [expr {$latest_middle - 0.3 - $middle}] [expr {$ceiling - $latest}]] {
      set loads {}
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      lappend pad_cells [insert_clock_cell $master "[$gate getName]_local${round}_$k" $loads {*}[inst_xy $gate]]
      incr padded
      incr k
    }
  }
  puts $report "local balance round $round: $padded pads"
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
  set figures [gate_figures $gate_sink_pins]
}
# CEILING
# The pad and trim delays are estimates, so a gate that they lifted over the
# ceiling is lowered again.
set lowered 0
dict for {gate values} $figures {
  set over [expr {[lindex $values 1] - $ceiling}]
  if {$over > 0.01} {
    lower_gate $gate $over $report
    incr lowered
  }
}
puts $report "lowered: $lowered gates"
if {$lowered > 0} {
  estimate_parasitics -placement
  set figures [gate_figures $gate_sink_pins]
}
set pad_cells {}
foreach inst [$block getInsts] {
  if {[is_pad $inst]} {
    lappend pad_cells $inst
  }
}

set core_figures [dict filter $figures script {gate values} {expr {![is_cfg_gate $gate]}}]
puts $report [format "balanced: gate arrivals %.3f to %.3f ns, latest sink %.3f ns against %.3f ns as built" \
  [tcl::mathfunc::min {*}[lmap values [dict values $core_figures] {lindex $values 0}]] \
  [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 0}]] \
  [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 1}]] $natural_latest]

puts $report ""
puts $report [format "%-46s %16s %8s %6s %9s %9s %9s %9s" gate "position um" "pin mm" sinks "reach mm" "clk ns" \
  "latest ns" "middle ns"]
foreach gate $gates {
  set xy [inst_xy $gate]
  set sinks [dict get $gate_sinks $gate]
  set reach [tcl::mathfunc::max {*}[lmap sink $sinks {manhattan [iterm_xy $sink] $xy}]]
  puts $report [format "%-46s %7.1f,%8.1f %8.3f %6d %9.3f %9.3f %9.3f %9.3f" [$gate getName] {*}$xy \
    [expr {[manhattan $xy $clock_pin] / 1000.0}] [llength $sinks] [expr {$reach / 1000.0}] {*}[dict get $figures $gate]]
}
puts $report ""
puts $report "trunk cells"
foreach cell $trunk_cells {
  puts $report [format "  %-52s %-32s %7.1f,%8.1f" [$cell getName] [[$cell getMaster] getName] {*}[inst_xy $cell]]
}
flush $report

# TRUNK RULES
# The trunk and the gate-level nets (each gate's output and its local
# drivers' outputs) keep to met3 and met4, at double spacing on met4. Double
# width or double spacing on met3 found no room in the channels, which carry
# the write and band buses on met3, and the router ran 0.45 to 1.5 mm of a
# head net on met1 instead. No later step may size, move or rebuffer the
# clock cells.
create_ndr -name clock_trunk -spacing {met4 *2}
set rule_nets $trunk_nets
foreach gate $gates {
  lappend rule_nets [[$gate findITerm GCLK] getNet]
}
foreach cell [concat $local_cells $pad_cells] {
  if {[regexp {_mid\d+$|_feed$|_pad\d+_\d+$|_local\d+_\d+$} [$cell getName]]} {
    lappend rule_nets [[output_iterm $cell] getNet]
  }
}
foreach net $rule_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
hold_clock_layers $rule_nets $clock_layers
# The mux's own output net is held too: a repair buffer there (0.49 ns)
# once took the whole gain of the inverting mux.
set root_mux_net [[output_iterm $root_mux] getNet]
lappend trunk_nets $root_mux_net
foreach cell [concat [list $root_mux $root] $trunk_cells $gates $local_cells $pad_cells] {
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
set link_nets [list [[[output_iterm [root_inverter [root_mux link_clk]]] getNet] getName]]
# The tree builder keeps its new cells clear of the unit regions, whose
# groups they do not join: in release runs 19 and 20 and the trials after
# them the leaf buffers of the ingress registers stood on the region's edge,
# up to 200 um from their sinks, and its own estimate read 463 ps of skew
# (link_clk 0.495 to 0.505 ns routed, against 0.5 ns). The regions lose their
# boxes while the tree is built and get them back after it, and each new
# cell that stands inside a region joins its group. The builder also spends
# skew on timing unless a limit bounds it: -max_skew 0.2.
set saved_regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set group [$block findGroup [$region getName]]
  set members [expr {$group eq "NULL" ? {} : [$group getInsts]}]
  lappend saved_regions [list [$region getName] [$region getRegionType] $boxes $members]
  foreach inst $members {
    $group removeInst $inst
  }
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set before_link_tree [dict create]
foreach inst [$block getInsts] {
  dict set before_link_tree [$inst getName] 1
}
clock_tree_synthesis -clk_nets $link_nets -apply_ndr none -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
  -max_skew 0.2
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_link_tree [$inst getName]]} {
    lappend new_cells $inst
  }
}
set joined 0
foreach entry $saved_regions {
  lassign $entry name type boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  foreach inst $new_cells {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [inst_xy $inst] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= [to_um $x0] && $x <= [to_um $x1] && $y >= [to_um $y0] && $y <= [to_um $y1]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
}
puts $report "link tree: $joined new cells joined the group of the region that holds them"
flush $report
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# RESET TREES
# The core and front resets reach both bands, so they are built as trees by
# location before the repair, which would buffer them as chains.
# Each reset net is found by its name or, where repair in placement has
# passed the name to a buffered branch or dropped it, from the reset pin of a
# register that the net reaches; the tree builder then goes up from that net
# to its source. Two placements from disjoint regions lost core_rst_sync_n.
proc reset_net_by_anchor {name anchor} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    return $name
  }
  foreach inst [$block getInsts] {
    # Names read from the netlist keep a backslash before each bracket.
    if {[string equal -length [string length $anchor] $anchor [string map {\\ {}} [$inst getName]]]} {
      set pin [$inst findITerm RESET_B]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set found [[$pin getNet] getName]
        puts "reset net $name: no net of that name, found as $found from [$inst getName]"
        return $found
      }
    }
  }
  fail "no net $name, and no register $anchor* with a reset pin"
}
file delete $stage_dir/reset_trees.rpt
foreach {net anchor} {
  core_rst_sync_n {g_stream[0].u_unpacker.u_msa.mvid[0]}
  front_rst_n     {u_framer.u_lock.phase[0]}
} {
  build_reset_tree [reset_net_by_anchor $net $anchor] $stage_dir/reset_trees.rpt
}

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
repair_timing -setup -setup_margin 0.3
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
