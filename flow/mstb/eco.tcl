source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/antenna.tcl
source flow/lib/patch.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
file delete $stage_dir/summary.rpt

read_corner_views
read_db $build_dir/route/$design.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
hold_clock_layers [clock_rule_nets] $clock_layers
set report [open $stage_dir/balance.rpt w]

# CLOCK BALANCE ON ROUTED WIRES
# The trunk and the local trees were balanced on placement estimates, which
# the routed clock nets miss by a few tenths of a ns. Each round extracts the
# slow corner and evens out the gates, their trees and the SRAM clock pins
# with delay cells, under a ceiling: no sink may pass the latest sink that
# the design would have without any pad. Pads that lift a gate's sinks over
# it are taken out first. The targets come from the first round.
set gates [gates_below_nets [root_nets core_clk]]
set gate_sink_pins [dict create]
set macro_pins [dict create]
foreach gate $gates {
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  dict set gate_sink_pins $gate $sinks
  foreach sink $sinks {
    lassign [split $sink /] inst pin
    if {[[[$block findInst $inst] getMaster] isBlock]} {
      dict lappend macro_pins $gate $sink
    }
  }
}

set slow_rules [dict get $corner_rules slow]
# Repairs slew and load, setup and then hold on extracted parasitics of both corners, with
# the cells that were there before locked while the new ones are legalized,
# and routes the changes.
proc repair_routed {label repairs} {
  global corner_rules stage_dir design block
  foreach {corner rules} $corner_rules {
    extract_parasitics -ext_model_file $rules
    write_spef $stage_dir/$design.$corner.spef
  }
  foreach corner [dict keys $corner_rules] {
    read_spef -corner $corner $stage_dir/$design.$corner.spef
  }
  timing_summary $stage_dir/summary.rpt $label
  set before [routed_net_pins]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental
  foreach repair $repairs {
    {*}$repair
  }
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]] && $inst ni $::resized_cells} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set keepouts [mouth_keepouts 10.0]
  detailed_placement
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  foreach inst $::resized_cells {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
  set ::resized_cells {}
  # The repair moves loads to new buffers and resizes cells, but the old
  # wire of a split net stays in place, so that a net that now joins two
  # pins still reaches every former load (release run 6: a 306 um net
  # carrying 0.45 pF, 1.54 ns of slew at ss). Every net whose pins changed
  # loses its wire and is routed again.
  set stale [stale_nets $before]
  foreach net $stale {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$label repair: [llength $stale] routed nets changed pins and are routed again"
  global_connect
  global_route -end_incremental
  route_patch
}

# LEAF SIZES
# A leaf is sized at the clock stage by its sink count, but a few small
# groups spread over 300 um of wire, and one of them read 150.5 ps at its
# pins at tt against 150 ps. Each leaf whose sinks see more than 0.24 ns at
# ss is made larger, a size at a time, until they see no more or it is a
# clkinv_16. One size was all in release run 39: a clkinv_4 leaf of the
# front gate that read 0.426 ns became a clkinv_8, whose sinks still read
# 0.257 ns at ss and 150.25 ps at tt in sign-off.
set resized_cells {}
proc leaf_worst_slew {inst} {
  set worst 0.0
  foreach iterm [[[output_iterm $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
proc upsize_slow_leaves {limit} {
  set larger {sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
  foreach inst [$::block getInsts] {
    if {![regexp {_leaf\d+$} [$inst getName]] || ![dict exists $larger [[$inst getMaster] getName]]} {
      continue
    }
    set resized 0
    while {1} {
      set worst [leaf_worst_slew $inst]
      if {$worst <= $limit || ![dict exists $larger [[$inst getMaster] getName]]} {
        break
      }
      set master [dict get $larger [[$inst getMaster] getName]]
      $inst setDoNotTouch 0
      $inst setPlacementStatus PLACED
      $inst swapMaster [[ord::get_db] findMaster $master]
      if {!$resized} {
        lappend ::resized_cells $inst
        set resized 1
      }
      puts [format "leaf %s to %s (%.3f ns at ss)" [$inst getName] $master $worst]
    }
    if {$resized && $worst > $limit} {
      puts [format "leaf %s still %.3f ns at ss as a clkinv_16" [$inst getName] $worst]
    }
  }
}
# CLOCK LAYERS
# Routed length in um of a net's wire on met1 and met2.
proc low_layer_length {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set last ""
  set layer ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last ""
      set layer [[$decoder getLayer] getName]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $layer in {met1 met2}} {
        incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return [to_um $length]
}

# Where the global router gave up a trunk net's rules under congestion, the
# net may run far on met1 (release run 9: 387 um for the head of stream 2's
# western group). Each clock net with a rule that runs more than 20 um of
# met1 and met2 a pin is routed again on its held layers, before the balance
# rounds measure it; in a trial on release run 10's routed design that head
# went from 410 to 118 um. The scan clock's branch is no clock in the functional
# mode, in which the router runs, so it is left as it is: routed again in a
# trial on release run 10's design it went from 392 to 904 um of met1.
proc clock_nets_low {} {
  set low {}
  foreach net [clock_rule_nets] {
    if {[string match scan_clock_* [$net getName]]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      fail "clock net [$net getName] has no routed wire"
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set length [low_layer_length $net]
    if {$length > 20.0 * $pins} {
      lappend low [list $net $length $pins]
    }
  }
  return $low
}
set low [clock_nets_low]
foreach entry $low {
  lassign $entry net length pins
  puts [format "clock layers: %s runs %.0f um on met1 and met2 for %d pins, routed again" [$net getName] $length $pins]
}
if {[llength $low] > 0} {
  global_route -start_incremental
  foreach entry $low {
    odb::dbWire_destroy [[lindex $entry 0] getWire]
  }
  global_route -end_incremental
  route_patch
  foreach entry [clock_nets_low] {
    lassign $entry net length pins
    puts [format "clock layers: %s still runs %.0f um on met1 and met2 for %d pins" [$net getName] $length $pins]
  }
}

# FORWARDED CLOCK
# cfg_clk_out leaves the cfg gate through its own clkbuf_8, 560 um of wire
# and the port's buf_1. On release run 15's routed design that took 0.51 and
# 0.57 ns at ss, and the port came 0.89 ns after the cfg registers of the
# worst AXI read path; since the AXI inputs are timed from cfg_clk_out as it
# leaves the block, that lateness set the routed setup miss (-0.07 ns) that
# the final repairs then chased with hundreds of buffers. The driver becomes
# a clkbuf_16 and the port buffer a clkbuf_4.
proc speed_forwarded_clock {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm cfg_clk_out] getNet]
  set port_buffer [net_driver $port_net]
  set driver [$block findInst cfg_clk_out_driver]
  if {$port_buffer eq "" || $driver eq "NULL"} {
    fail "cfg_clk_out has no port buffer or no driver"
  }
  foreach {inst master} [list $driver sky130_fd_sc_hd__clkbuf_16 $port_buffer sky130_fd_sc_hd__clkbuf_4] {
    set before [[$inst getMaster] getName]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster $master]
    lappend ::resized_cells $inst
    puts "forwarded clock: [$inst getName] from $before to $master"
  }
}

repair_routed leaves {{upsize_slow_leaves 0.24} speed_forwarded_clock}

set eco_tolerance 0.005
# Gates stand within 0.225 ns of each other, from the spread aim before the
# latest natural gate to the late allowance and its tolerance after it
# (the allowance grows where the earliest gate stands later), against the
# trunk report's limit of 0.25 ns on the spread of gate arrivals, with
# 0.025 ns for what the last reroute moves.
# Pads are chosen by their delays as routed, which fill a gap to within
# 0.03 ns and leave at most the ladder's widest step, about 0.17 ns, unfilled.
set spread_aim 0.19
set late_allowance 0.03
# Taps keep the cells that the clock stage chose: a tap swapped on the routed
# design left li1 spacing faults against the unchanged routes beside it
# (release run 8, and again in a trial after release run 20, where the patch
# route could not clear them).
set tap_trims_held 1
# A gate that no pad fits under the ceiling, and that lacks less than 0.12 ns
# of headroom for the smallest pad, has its tree's drivers made faster: a
# clkinv_16 beside the gate becomes an inv_16, narrower at the same origin,
# whose fall (the active edge there) takes 0.21 to 0.26 ns into 0.15 to
# 0.25 pF at ss against the clkinv_16's 0.27 to 0.36 ns. The next round pads
# the gate under the lowered sinks.
set quick_driver sky130_fd_sc_hd__inv_16
set quick_shortfall 0.12
proc quicken_tree {gate report} {
  set touched {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {_mid\d+$} [$inst getName]] \
        || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkinv_16"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $::quick_driver]
    $inst setDoNotTouch $held
    lappend touched [$iterm getNet] [[output_iterm $inst] getNet]
    puts $report "  [$gate getName]: [$inst getName] now [string range $::quick_driver 16 end]"
  }
  return $touched
}
for {set round 0} {$round < 5} {incr round} {
  # TIMING AFTER THE BALANCE
  # Before the last round, setup and then hold are repaired on extracted parasitics of both
  # corners, with the cells that were there before locked while the new ones
  # are legalized. Its reroute moves some trunk nets, which the last round
  # then evens out again, and the final repair takes the hold that this
  # moves. A margin of 0.2 ns here put 2,034 hold buffers into release run
  # 31 (1,112 endpoints at the fast corner, where the worst read +0.074 ns),
  # and the patch route then kept 21 shorts at the west mouth of column A
  # through all its passes; the final repair's 0.1 ns serves here too.
  if {$round == 3} {
    repair_routed balanced {repair_design {repair_timing -setup -setup_margin 0.0} {repair_timing -hold -hold_margin 0.1}}
  }
  extract_parasitics -ext_model_file $slow_rules -for_timing
  set figures [gate_figures $gate_sink_pins]
  set pad_sums [dict create]
  dict for {gate values} $figures {
    set clock [expr {[is_cfg_gate $gate] ? "cfg_clk" : "core_clk"}]
    set ahead 0.0
    foreach pad [gate_pads $gate ahead] {
      set ahead [expr {$ahead + [pad_delay_now $pad core_clk]}]
    }
    set after 0.0
    foreach pad [gate_pads $gate after] {
      set after [expr {$after + [pad_delay_now $pad $clock]}]
    }
    dict set pad_sums $gate [list $ahead $after]
  }
  set core_figures [dict filter $figures script {gate values} {expr {![is_cfg_gate $gate]}}]
  if {$round == 0} {
    set natural {}
    set natural_gates {}
    dict for {gate values} $core_figures {
      lassign [dict get $pad_sums $gate] ahead after
      lappend natural [expr {[lindex $values 1] - $ahead - $after}]
      lappend natural_gates [expr {[lindex $values 0] - $ahead}]
    }
    set natural_latest [tcl::mathfunc::max {*}$natural]
    set ceiling $natural_latest
    set target_gate [tcl::mathfunc::max {*}$natural_gates]
    set latest_middle [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 2}]]
    if {$latest_middle > $ceiling} {
      set latest_middle $ceiling
    }
    # Short trees are lifted only as far as the skew needs, 0.3 ns below the
    # latest middle, so that no local pad works against the ceiling. The
    # skew counts the cfg registers, whose gate the ceiling leaves out, so
    # the aim is taken below the later of the two middles: on the placement
    # of commit 0eeadd3 the cfg gate's middle stood at 3.252 ns against the
    # others' 3.125 ns, short trees of the balance gate's clones stayed
    # 0.1 ns under an aim of 2.825 ns, and the trunk report read 0.604 ns
    # of skew from recovery_enable (2.741 ns) to a cfg register (3.346 ns).
    set cfg_middles [lmap gate [dict keys [dict filter $figures script {gate values} {is_cfg_gate $gate}]] \
      {lindex [dict get $figures $gate] 2}]
    set skew_middle [tcl::mathfunc::max $latest_middle {*}$cfg_middles]
    set local_aim [expr {$skew_middle - 0.3}]
    # The pad ladder takes the median delay of each cell as routed ahead of
    # the gates, where it has three or more: clkbuf_2 pads measured 0.25 to
    # 0.30 ns in release run 10 against the clock stage's 0.19 ns.
    set samples [dict create]
    foreach gate $gates {
      foreach pad [gate_pads $gate ahead] {
        dict lappend samples [[$pad getMaster] getName] [pad_delay_now $pad core_clk]
      }
    }
    dict for {master values} $samples {
      if {[llength $values] >= 3 && [dict exists $::pad_delays $master]} {
        set sorted [lsort -real $values]
        set median [lindex $sorted [expr {[llength $sorted] / 2}]]
        puts $report [format "pad %s: %.3f ns as routed (median of %d), %.3f ns in the clock stage" $master $median \
          [llength $values] [dict get $::pad_delays $master]]
        dict set ::pad_delays $master $median
      }
    }
    puts $report [format "natural latest sink %.3f ns, latest natural gate %.3f ns, latest middle %.3f ns, local aim %.3f ns" \
      $natural_latest $target_gate $latest_middle $local_aim]
  }
  puts $report [format "round %d: gate arrivals %.3f to %.3f ns, latest sink %.3f ns against a ceiling of %.3f ns" $round \
    [tcl::mathfunc::min {*}[lmap values [dict values $core_figures] {lindex $values 0}]] \
    [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 0}]] \
    [tcl::mathfunc::max {*}[lmap values [dict values $core_figures] {lindex $values 1}]] $ceiling]
  foreach gate $gates {
    lassign [dict get $figures $gate] arrival latest middle
    puts $report [format "  %-48s gate %6.3f  latest %6.3f  middle %6.3f  pads %5.3f + %5.3f ns" [$gate getName] \
      $arrival $latest $middle {*}[dict get $pad_sums $gate]]
  }
  # The late allowance is what the spread leaves over the earliest gate, and
  # never less than the fixed allowance. A gate just past it that loses its
  # smallest pad lands 0.2 ns under it, inside the window. On
  # the placement of release run 40 the earliest gate stood 0.163 ns before
  # the latest natural gate, while four gates late on one clkbuf_2 (0.035 to
  # 0.057 ns) lost it and fell 0.2 ns, and the placement estimate put them
  # 11.5 to 13.9% late against the routed trunk.
  set earliest [tcl::mathfunc::min {*}[lmap values [dict values $core_figures] {lindex $values 0}]]
  set late_limit [expr {max($late_allowance, $spread_aim + $late_allowance - ($target_gate - $earliest))}]
  puts $report [format "round %d: late allowance %.3f ns past the latest natural gate" $round $late_limit]
  flush $report

  global_route -start_incremental
  set touched {}
  set lowered [dict create]
  foreach gate $gates {
    set name [$gate getName]
    lassign [dict get $figures $gate] arrival latest middle
    set clock [expr {[is_cfg_gate $gate] ? "cfg_clk" : "core_clk"}]

    # A trimmed tap and then pads that lift the gate's sinks over the
    # ceiling go back, the latest-added pad first.
    set over [expr {$latest - $ceiling}]
    if {$over > $eco_tolerance} {
      lappend touched {*}[lower_gate $gate $over $report]
      dict set lowered $gate 1
      continue
    }

    # A gate that its pads carry more than the late allowance past the
    # latest natural gate loses the last of them; where that leaves it under
    # the spread aim, the next round pads it again by the measured delays.
    # Release run 9 ended at 0.282 ns of spread with gates 0.08 to 0.12 ns
    # late on one clkbuf_2 pad each (0.25 to 0.28 ns as routed), which a rule
    # of 0.12 ns kept. It lowers the gate's sinks too. Round 3, whose pads
    # follow the repair, takes none out; the last round, which only lowers,
    # takes one out only where the gate then stays inside the spread aim
    # (the first trial of the single root mux ended with its latest gates,
    # padded, 0.03 to 0.04 ns past the latest natural gate).
    # The allowance takes the same 5 ps tolerance as the ceiling above:
    # release run 37 took a clkbuf_2 pad out of a gate 0.033 ns past, which
    # left it 0.162 ns early, and the placement estimate, which counts the
    # clock stage's pads, then put that gate 11.4% late.
    set ahead_pads [gate_pads $gate ahead]
    set late_pad [expr {$arrival - $target_gate > $late_limit + $eco_tolerance && [llength $ahead_pads] > 0}]
    if {$late_pad && $round == 4} {
      set late_pad [expr {$arrival - [pad_delay_now [lindex $ahead_pads end] core_clk] >= $target_gate - $spread_aim}]
    }
    # A pad steps down the ladder where a smaller one leaves the gate within
    # the allowance, and comes out only where none does: on the placement of
    # commit 0eeadd3 the balance took out 0.34 and 0.5 ns pads of gates 0.05
    # to 0.14 ns late, which left them up to 0.36 ns early, and the placement
    # estimate put eight gates 11.2 to 13.9% late against the routed trunk.
    if {$round != 3 && $late_pad} {
      set pad [lindex $ahead_pads end]
      set late [expr {$arrival - $target_gate}]
      set delay [pad_delay_now $pad core_clk]
      set step ""
      set step_delay 0.0
      dict for {master master_delay} $::pad_delays {
        if {$master_delay < $delay - 0.05 && $late - $delay + $master_delay <= $late_limit \
            && $master_delay > $step_delay} {
          set step $master
          set step_delay $master_delay
        }
      }
      puts $report [format "  %s: %s %s taken out (%.3f ns past the latest natural gate)%s" $name \
        [[$pad getMaster] getName] [$pad getName] $late [expr {$step eq "" ? "" : ", [string range $step 16 end] in its place"}]]
      lappend touched {*}[remove_pad $pad]
      if {$step ne ""} {
        set input [$gate findITerm CLK]
        set source [$input getNet]
        $source setDoNotTouch 0
        $gate setDoNotTouch 0
        set cell [insert_clock_cell $step ${name}_eco_pad${round}_0 [list $input] {*}[inst_xy $gate]]
        lappend touched $source [$input getNet]
        $cell setDoNotTouch 1
        [[output_iterm $cell] getNet] setDoNotTouch 1
        $source setDoNotTouch 1
        $gate setDoNotTouch 1
      }
      dict set lowered $gate 1
      continue
    }

    # The last round only lowers what the one before it lifted too far.
    if {$round == 4} {
      continue
    }
    # Pads ahead of CLK go only to gates below the spread aim; gates within
    # it are left as they stand.
    set headroom [expr {$ceiling - $latest}]
    set masters {}
    if {$target_gate - $arrival > $spread_aim} {
      set masters [best_pads [expr {$target_gate - $arrival}] $headroom]
    }
    if {[llength $masters] == 0 && $round < 3 && $target_gate - $arrival > $spread_aim} {
      set smallest [lindex [lsort -real [dict values $::pad_delays]] 0]
      set shortfall [expr {1.05 * $smallest + 0.01 - $headroom}]
      if {$shortfall > 0.0 && $shortfall <= $quick_shortfall} {
        set quickened [quicken_tree $gate $report]
        if {[llength $quickened] > 0} {
          lappend touched {*}$quickened
          continue
        }
      }
    }
    if {[llength $masters] > 0} {
      set input [$gate findITerm CLK]
      set source [$input getNet]
      lappend touched $source
      $source setDoNotTouch 0
      $gate setDoNotTouch 0
      set k 0
      set added {}
      foreach master $masters {
        set cell [insert_clock_cell $master ${name}_eco_pad${round}_$k [list $input] {*}[inst_xy $gate]]
        lappend added $cell
        lappend touched [$input getNet]
        puts $report "  $name: [[$cell getMaster] getName] ahead of CLK"
        set headroom [expr {$headroom - [pad_delay $master]}]
        incr k
      }
      foreach cell $added {
        $cell setDoNotTouch 1
        [[output_iterm $cell] getNet] setDoNotTouch 1
      }
      $source setDoNotTouch 1
      $gate setDoNotTouch 1
      continue
    }
    # A gap under the smallest pad goes to the gate's tap.
    set tap [trim_tap $gate [expr {$target_gate - $arrival}] $headroom]
    if {$tap ne ""} {
      lappend touched [[$tap findITerm A] getNet] [[output_iterm $tap] getNet]
      puts $report "  $name: tap now [[$tap getMaster] getName]"
    }
    # A gate that the trunk reaches in time gets its tree delayed toward the
    # local aim, under the ceiling.
    set masters [best_pads [expr {$local_aim - $middle}] $headroom]
    set k 0
    foreach master $masters {
      set output [$gate findITerm GCLK]
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
          [$iterm getInst] setDoNotTouch 0
        }
      }
      lappend touched [$output getNet]
      [$output getNet] setDoNotTouch 0
      set cell [insert_clock_cell $master ${name}_eco_local${round}_$k $loads {*}[inst_xy $gate]]
      foreach held [concat [list $cell [$output getNet] [[output_iterm $cell] getNet]] [lmap iterm $loads {$iterm getInst}]] {
        $held setDoNotTouch 1
      }
      lappend touched [[output_iterm $cell] getNet]
      puts $report "  $name: [[$cell getMaster] getName] after GCLK"
      incr k
    }
  }
  # The SRAM clock pins sit on leaf groups of their own and come early, so
  # each early pin gets a delay cell toward its gate's middle, under the
  # ceiling. A gate lowered in this round waits for the next, since its
  # middle was read before the change: in release run 32 a read gate lost
  # its 0.5 ns pad ahead of CLK while its SRAM pin took a pad toward the old
  # middle, which then left no headroom for a smaller pad, and the gate
  # stayed 0.33 ns early (gate spread 0.328 ns as routed).
  dict for {gate pins} [expr {$round < 4 ? $macro_pins : {}}] {
    if {[dict exists $lowered $gate]} {
      continue
    }
    set clock [expr {[is_cfg_gate $gate] ? "cfg_clk" : "core_clk"}]
    set middle [lindex [dict get $figures $gate] 2]
    foreach sink $pins {
      set arrival [clock_arrival $sink slow $clock]
      if {$arrival eq ""} {
        continue
      }
      set masters [best_pads [expr {$middle - $arrival}] [expr {$ceiling - $arrival}]]
      if {[llength $masters] == 0} {
        continue
      }
      lassign [split $sink /] inst pin
      set iterm [[$block findInst $inst] findITerm $pin]
      set source [$iterm getNet]
      lappend touched $source
      $source setDoNotTouch 0
      set k 0
      set added {}
      foreach master $masters {
        set cell [insert_clock_cell $master "${inst}_${pin}_eco_pad${round}_$k" [list $iterm] {*}[iterm_xy $iterm]]
        lappend added $cell
        lappend touched [$iterm getNet]
        puts $report "  $sink: [[$cell getMaster] getName] ahead of the macro pin"
        incr k
      }
      foreach cell $added {
        $cell setDoNotTouch 1
        [[output_iterm $cell] getNet] setDoNotTouch 1
      }
      $source setDoNotTouch 1
    }
  }
  if {[llength $touched] == 0} {
    global_route -end_incremental
    break
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  route_patch
}
close $report

# FINAL REPAIR
# The last balance round moves gate arrivals by up to a clkbuf_2, so setup
# and hold are repaired once more on the balanced clocks, twice, since the
# first pass's buffers on long nets leave long wires ahead of them. Sign-off's
# setup read about 0.1 ns below this stage's on the same design, and the
# new floorplan's builds ended the ECO 0.1 to 0.3 ns short, hence the 0.3 ns
# setup margin. Its slews read up to 7 % above, hence the slew margin.
set final_repairs {{repair_design -slew_margin 10} {repair_timing -setup -setup_margin 0.3} {repair_timing -hold -hold_margin 0.1}}
repair_routed final $final_repairs
repair_routed final $final_repairs

# REPEATERS
# The repair places its slew buffer next to the driver, and where the router
# then takes the rest of the net round a crowded strip (580 um apart, 1.4 mm
# of wire, mostly met2), the slew stays over the limit. Each net still above
# 0.9 ns at ss gets a buf_4 halfway between its driver and its loads, and
# one more repair pass takes what the repeaters leave.
proc insert_repeaters {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$::block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  set count 0
  dict for {name net} $nets {
    set dbnet [$::block findNet $name]
    if {$dbnet eq "NULL" || [$dbnet isDoNotTouch] || [$dbnet getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$dbnet getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads [iterm_xy $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [iterm_xy $driver] x0 y0
    set sum_x 0.0
    set sum_y 0.0
    foreach point $loads {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set x [expr {($x0 + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($y0 + $sum_y / [llength $loads]) / 2.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $net -location [list $x $y] \
      -buffer_name slew_repeater -net_name slew_repeater_net
    puts [format "repeater on %s at %.1f %.1f" $name $x $y]
    incr count
  }
  puts "inserted $count slew repeaters"
}
repair_routed repeaters {{insert_repeaters 0.9}}
repair_routed final $final_repairs

# ROUTED TIMING
foreach {corner rules} $corner_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $stage_dir/$design.$corner.spef
}
foreach corner [dict keys $corner_rules] {
  read_spef -corner $corner $stage_dir/$design.$corner.spef
}
timing_summary $stage_dir/summary.rpt "eco"

# SHIFT HOLD
# In shift mode the link and core trees both carry scan_clk, so the link to
# core paths, which are crossings in func mode, get a hold check that no
# repair above sees (-0.003 ns at ff in sign-off after the W12 channel was
# widened). The constraints are swapped to shift mode for one hold repair.
# A mode made after that has no corners, so this comes last, and the
# finishing stage reports func timing on the result.
set_mode shift
read_sdc constraints/shift.sdc
repair_routed shift {{repair_timing -hold -hold_margin 0.1}}
foreach {corner rules} $corner_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $stage_dir/$design.$corner.spef
}
foreach corner [dict keys $corner_rules] {
  read_spef -corner $corner $stage_dir/$design.$corner.spef
}
timing_summary $stage_dir/summary.rpt "eco shift"

# CHECKS
check_legal_placement $stage_dir/check_placement.rpt
check_supply_pins
set violations [drc_count $stage_dir/drc.rpt]
tee -file $stage_dir/antenna.rpt check_antennas
set antennas [antenna_count $stage_dir/antenna.rpt]
set summary [open $stage_dir/summary.rpt a]
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
write_stage eco
if {$violations > 0} {
  fail "the router leaves $violations violations"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}
set macro_inputs [check_macro_input_wires 400.0 30 $stage_dir/macro_inputs.rpt]
set report [open $stage_dir/summary.rpt a]
puts $report "macro inputs within the bare antenna limit $macro_inputs"
close $report
