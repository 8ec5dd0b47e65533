source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/antenna.tcl
source flow/lib/patch.tcl
set stage_dir $build_dir/patch
file mkdir $stage_dir
file delete $stage_dir/summary.rpt
set start_db [env_or ECO_START ""]
set plan_file [env_or ECO_PLAN ""]
set eco_name [env_or ECO_NAME eco]
require_file $start_db
require_file $plan_file

# SLOW CORNER ALONE
# As in the slow-corner repair of the frozen flow: the new paths end on the
# cfg_clk read register, and a generated clock's latency mixes the corners
# when both are loaded. Hold is judged by sign-off, one corner a session.
set all_rules $corner_rules
set corner_libs [dict create slow [dict get $corner_libs slow]]
set corner_rules [dict create slow [dict get $corner_rules slow]]
read_corner_views
read_db $start_db
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
set db [ord::get_db]
hold_clock_layers [clock_rule_nets] $clock_layers

proc extract_slow {} {
  global stage_dir design corner_rules
  extract_parasitics -ext_model_file [dict get $corner_rules slow]
  write_spef $stage_dir/$design.start.slow.spef
  read_spef -corner slow $stage_dir/$design.start.slow.spef
}

proc summary_line {line} {
  global stage_dir
  puts $line
  set report [open $stage_dir/summary.rpt a]
  puts $report $line
  close $report
}

extract_slow
timing_summary $stage_dir/summary.rpt "start"

# START STATE
# Every instance of the released design keeps its place and status. Its nets and
# instances are held from repair, except the nets that the new cones load.
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set before [routed_net_pins]
global_route -start_incremental
remove_fillers

# NEW CONES
# The plan lists the cells of the changed registers' input cones from the
# patched netlist, their nets, and the registers' pins that they read.
source $plan_file
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name origin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}

# A port's net runs through the block's input buffer, whose output the new
# cells read, so the port keeps a single load.
proc leaf_net {kind args} {
  global block
  if {$kind eq "net"} {
    set net [$block findNet [lindex $args 0]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [lindex $args 0]]
    }
    return $net
  }
  if {$kind eq "pin"} {
    lassign $args inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      fail "register $inst_name of the plan is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "$inst_name has no connected pin $pin"
    }
    return [$iterm getNet]
  }
  if {$kind eq "named"} {
    set net [$block findNet [lindex $args 0]]
    if {$net eq "NULL"} {
      fail "no net [lindex $args 0] in the database"
    }
    return $net
  }
  if {$kind eq "port"} {
    set bterm [$block findBTerm [lindex $args 0]]
    if {$bterm eq "NULL"} {
      fail "no port [lindex $args 0]"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match *buf* [[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [[output_iterm [[lindex $loads 0] getInst]] getNet]
    }
    return $net
  }
  fail "unknown reference $kind $args"
}

# Each register net that the new cones read gets a tap buffer beside its
# driver, which drives all the new loads. Repair then buffers the tap's net
# and never the register's own: a first trial let repair buffer the leaf nets,
# and a buffer put in front of u_packer.read_stream[0]'s old loads cost its
# path 0.45 ns (sign-off setup -0.155 ns).
set taps [dict create]
set tap_where [dict create]
proc tap_net {net} {
  global block taps tap_where new_insts db
  set name [$net getName]
  if {[dict exists $taps $name]} {
    return [dict get $taps $name]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    fail "net $name has no driving cell to tap"
  }
  set index [dict size $taps]
  set tap [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] ${eco_name}_tap_$index]
  set tap_output [odb::dbNet_create $block ${eco_name}_tap_net_$index]
  [$tap findITerm A] connect $net
  [$tap findITerm X] connect $tap_output
  lappend new_insts $tap
  dict set taps $name $tap_output
  dict set tap_where ${eco_name}_tap_$index [iterm_xy $driver]
  return $tap_output
}

foreach entry $eco_pins {
  lassign $entry name pin kind
  set net [leaf_net $kind {*}[lrange $entry 3 end]]
  if {$kind ne "net"} {
    set net [tap_net $net]
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  $iterm connect $net
}

set old_nets {}
foreach entry $eco_targets {
  lassign $entry register pin kind
  set iterm [[$block findInst $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$register has no pin $pin"
  }
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [leaf_net $kind {*}[lrange $entry 3 end]]
}
summary_line "cone cells and taps added [llength $new_insts], target pins [llength $eco_targets], tapped nets [dict size $taps]"

# SWEEP
# The old cones' cells that now drive nothing are removed, back to the
# registers. Sequential cells, macros and held cells stay.
proc is_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {__(s?df|s?edf|dl|sdl|dlclkp|sdlclkp)} [$master getName]]}]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_sweepable $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set report [open $stage_dir/removed_cells.txt w]
puts $report [join [lsort $removed] \n]
close $report
# Sign-off's frozen placement would count these as moved start cells.
set report [open $stage_dir/frozen_except.toml w]
puts $report "# Generated by flow/mstb/functional_eco.tcl and copied by make eco-frozen-except: the cells that the ECO removes."
puts $report "\[frozen\]"
puts $report "except = \["
foreach name [lsort $removed] {
  puts $report "  \"$name\","
}
puts $report "\]"
close $report
summary_line "old cone cells removed [llength $removed]"

# PLACEMENT
# Each new cell starts at the mean of the placed pins it connects to, found
# over a few passes for cells that only touch other new cells, and is then
# legalized with every start cell locked.
set dbu [$block getDbUnitsPerMicron]
set where $tap_where
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $tap_where [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $where [$other_inst getName]]} {
          lassign [dict get $where [$other_inst getName]] x y
        } elseif {[$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
          lassign [iterm_xy $other] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set where [$inst getName] [list [mean $xs] [mean $ys]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $where [$inst getName]]} {
    fail "new cell [$inst getName] touches no placed cell"
  }
  lassign [dict get $where [$inst getName]] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc legalize_new {} {
  global block start_status
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set keepouts [mouth_keepouts 10.0]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
}
legalize_new

# HELD FROM REPAIR
# Repair may buffer the new nets and resize the new cells; everything else of
# the released design stays as it is, and locked, since repair legalizes its buffers
# too (a start cell moved 0.46 um in trial 3).
proc hold_start_design {} {
  global block start_status held_before repair_nets
  set held_before [dict create]
  set insts 0
  set nets 0
  foreach inst [$block getInsts] {
    dict set held_before inst:[$inst getName] [$inst isDoNotTouch]
    if {[dict exists $start_status [$inst getName]]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      incr insts
    }
  }
  foreach net [$block getNets] {
    dict set held_before net:[$net getName] [$net isDoNotTouch]
    if {[$net isSpecial] || [dict exists $repair_nets [$net getName]]} {
      continue
    }
    set new 0
    foreach iterm [$net getITerms] {
      if {![dict exists $start_status [[$iterm getInst] getName]]} {
        set new 1
        break
      }
    }
    if {!$new} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  return [list $insts $nets]
}

proc release_start_design {} {
  global block held_before start_status
  foreach inst [$block getInsts] {
    set key inst:[$inst getName]
    $inst setDoNotTouch [expr {[dict exists $held_before $key] ? [dict get $held_before $key] : 0}]
    if {[dict exists $start_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $start_status [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    set key net:[$net getName]
    $net setDoNotTouch [expr {[dict exists $held_before $key] ? [dict get $held_before $key] : 0}]
  }
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again. The
# detailed router also moves neighbouring wires to make way, which the
# frozen table's nets_rerouted figure counts.
proc route_changes {label} {
  global before
  set stale [stale_nets $before]
  foreach net $stale {
    odb::dbWire_destroy [$net getWire]
  }
  global_connect
  global_route -end_incremental
  summary_line "$label: [llength $stale] routed nets changed pins and are routed again"
  route_patch
  extract_slow
  timing_summary $::stage_dir/summary.rpt $label
}
route_changes "patch"

# REPAIR
# Slew, load and setup of the new paths, with the same margins and cfg
# allowance as the frozen flow's slow-corner stage.
set setup_margin 0.15
set cfg_allowance 0.6
set cfg_clocks [get_clocks {cfg_clk cfg_clk_out}]
if {[llength $cfg_clocks] != 2} {
  fail "cfg_clk and cfg_clk_out are not both defined"
}
# The rounds judge the new paths alone, setup into the changed registers and
# the limits on pins of new cells, since repair may not touch the rest.
set target_pins [get_pins [lmap entry $eco_targets {format "%s/%s" [lindex $entry 0] [lindex $entry 1]}]]
proc new_path_figures {round} {
  global stage_dir start_status target_pins block repair_nets
  set paths [find_timing_paths -path_delay max -to $target_pins -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no setup path ends at the changed registers"
  }
  set wns [get_property [lindex $paths 0] slack]
  # Slew is judged against 0.9 ns instead of the SDC's 1.0 ns, which is put
  # back at once: sign-off's extraction read two pins of trial 1 up to 17 ps
  # over where this flow read them under.
  set_max_transition 0.9 [current_design]
  report_check_types -max_slew -max_capacitance -violators > $stage_dir/limits_$round.rpt
  set_max_transition 1.0 [current_design]
  set over_new 0
  set over_start 0
  set repair_nets [dict create]
  foreach {all inst pin} [regexp -all -inline -line {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} [read_report $stage_dir/limits_$round.rpt]] {
    if {![dict exists $start_status $inst]} {
      incr over_new
      continue
    }
    incr over_start
    set found [$block findInst $inst]
    if {$found eq "NULL" || [$found findITerm $pin] eq "NULL" || [[$found findITerm $pin] getNet] eq "NULL"} {
      fail "cannot find the net of $inst/$pin in the limits report"
    }
    dict set repair_nets [[[$found findITerm $pin] getNet] getName] 1
  }
  return [list $wns $over_new $over_start]
}

# A start net over a limit is one whose wire the router moved to make way
# (trial 3: net1215, 1.39 ns of slew at ss); such nets are released for
# repair to buffer, while their cells stay held.
set repair_nets [dict create]
for {set round 0} {$round < 3} {incr round} {
  set_clock_uncertainty -setup [expr {0.4 + $cfg_allowance}] $cfg_clocks
  lassign [new_path_figures $round] wns over over_start
  summary_line [format "round %d: new paths' slow setup wns %.3f ns with %.2f ns more on the cfg clocks, %d new and %d start pins over slew or load limits" \
    $round $wns $cfg_allowance $over $over_start]
  if {$wns >= $setup_margin && $over == 0 && $over_start == 0} {
    break
  }
  set before [routed_net_pins]
  global_route -start_incremental
  lassign [hold_start_design] held_insts held_nets
  summary_line "round $round: $held_insts cells and $held_nets nets held"
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin $setup_margin
  release_start_design
  read_sdc $sdc_file
  legalize_new
  route_changes "round $round"
}
read_sdc $sdc_file


# FILL
# Fill cells only, since decap cells placed after routing can break spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

# CHECKS
set stage_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $stage_dir $views_dir
file copy -force $build_dir/patch/drc.rpt $stage_dir/drc.rpt
check_legal_placement $stage_dir/check_placement.rpt
check_supply_pins
check_macros
set violations [drc_count $stage_dir/drc.rpt]
tee -file $stage_dir/antenna.rpt check_antennas
set antennas [antenna_count $stage_dir/antenna.rpt]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && ![string match FILLER* [$inst getName]]} {
    incr added
  }
}
set_clock_uncertainty -setup [expr {0.4 + $cfg_allowance}] $cfg_clocks
lassign [new_path_figures final] wns over over_start
read_sdc $sdc_file
set summary [open $stage_dir/summary.rpt w]
puts $summary "cells added $added, removed [llength $removed]"
puts $summary [format "new paths' slow setup wns %.3f ns with %.2f ns more on the cfg clocks" $wns $cfg_allowance]
puts $summary [format "slow setup wns %.3f ns" [slow_setup_wns]]
puts $summary "new pins over slew or load limits $over"
puts $summary "start pins over slew or load limits $over_start"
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
if {$violations > 0} {
  fail "the router leaves $violations violations"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}
if {$over + $over_start > 0} {
  fail "[expr {$over + $over_start}] pins are over their slew or load limits"
}
