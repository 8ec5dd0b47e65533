source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/antenna.tcl
source flow/lib/patch.tcl
set stage_dir $build_dir/eco_slow
file mkdir $stage_dir
file delete $stage_dir/summary.rpt $stage_dir/drc.rpt

# SLOW CORNER ALONE
# With both corners in one session a generated clock's latency mixes them.
# The AXI ports are timed from cfg_clk_out as it leaves the block, and the
# ECO, with both corners loaded, read the worst AXI read path of release run
# 18 at +0.303 ns where sign-off, one corner a session, read -0.248 ns
# (axi_araddr[10] to u_config.axi_rdata[8]); the ECO's repairs never saw the
# miss. This stage reads the slow corner alone, as sign-off does, and repairs
# setup, slew and load there on the routed design. Slew and load are repaired
# with 15% in hand, since sign-off's extraction read up to 10% more load on an
# SRAM output (dout1[16], 30.3 fF against 27.6 fF) and on the long nets.
# Hold is not timed here: the finishing stage reports both corners.
set corner_libs [dict create slow [dict get $corner_libs slow]]
set corner_rules [dict create slow [dict get $corner_rules slow]]
read_corner_views
read_db $build_dir/eco/$design.odb
source $platform_dir/setRC.tcl
set_cut_resistance
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]
hold_clock_layers [clock_rule_nets] $clock_layers

# The constraints are read again after the SPEF, so that the port budgets take
# their reference registers from the extracted clock tree, as sign-off does.
proc extract_slow {} {
  global stage_dir design corner_rules sdc_file
  extract_parasitics -ext_model_file [dict get $corner_rules slow]
  write_spef $stage_dir/$design.slow.spef
  read_spef -corner slow $stage_dir/$design.slow.spef
  read_sdc $sdc_file
  read_spef -corner slow $stage_dir/$design.slow.spef
}

# Pins over the slew or load limit, from the timer's own check report.
# Nets that set_case_analysis holds constant carry no slew in this timer,
# so slew and load are judged and repaired with the scan ports free, as
# sign-off's electrical check judges every net: in release run 32 a chain
# of repair buffers on the inverted scan_mode, 1.8 mm to the cfg reset's
# bypass mux, read 0.12 ns here and 1.35 ns at sign-off (a buf_2 into 690 um).
proc free_scan_ports {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
}

proc hold_scan_ports {} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

proc limit_violations {file} {
  free_scan_ports
  report_check_types -max_slew -max_capacitance -violators > $file
  hold_scan_ports
  return [regexp -all -line {\(VIOLATED\)} [read_report $file]]
}

# Reset and scan enable trees are held from repair, but the router may still
# take one of their nets far round: in release run 26 a 623 um hop of the core
# reset tree ran 1,691 um and its repeater saw 1.09 ns at ss. A held signal
# net with a pin over the slew margin is let go for the round's repair.
# Nets that carry a clock stay held: a first version let the root mux's output
# go (0.89 ns at the root inverter), and repair put a buf_2 on the trunk's root.
proc release_held_slow_nets {limit} {
  set released 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $net setDoNotTouch 0
    puts [format "held net %s released for repair, %.3f ns at %s" [$net getName] $slew [get_full_name $pin]]
    incr released
  }
  return $released
}

# Setup is judged and repaired with the allowances of the settings on top of
# the SDC's uncertainty, which are taken off again after the repair. Five
# rounds, since on release run 22 with the allowances the checks of rounds 1
# to 3 each found one or two pins over on nets that were routed again, and
# round 4 found none.
set setup_margin 0.15
extract_slow
timing_summary $stage_dir/summary.rpt "eco"
for {set round 0} {$round < 5} {incr round} {
  apply_setup_allowance
  set wns [slow_setup_wns]
  set over [limit_violations $stage_dir/limits_$round.rpt]
  set line [format "round %d: slow setup wns %.3f ns with the sign-off allowances, %d pins over slew or load limits" \
    $round $wns $over]
  puts $line
  set report [open $stage_dir/summary.rpt a]
  puts $report $line
  close $report
  if {$wns >= $setup_margin && $over == 0} {
    remove_setup_allowance
    break
  }
  set before [routed_net_pins]
  set existing [dict create]
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }
  global_route -start_incremental
  free_scan_ports
  release_held_slow_nets 0.85
  repair_design -slew_margin 15 -cap_margin 15
  hold_scan_ports
  repair_timing -setup -setup_margin $setup_margin
  remove_setup_allowance
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]} {
      lappend placed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  set keepouts [mouth_keepouts 10.0]
  # The tie cells keep a site clear on either side of new cells only; the
  # padding is taken off again, since the check would also hold it against the
  # locked cells that the ECO placed beside them (release run 20: 33 feeds
  # and ties of the SRAM inputs).
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach blockage $keepouts {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  set stale [stale_nets $before]
  foreach net $stale {
    odb::dbWire_destroy [$net getWire]
  }
  puts "slow round $round: [llength $stale] routed nets changed pins and are routed again"
  global_connect
  global_route -end_incremental
  route_patch
  extract_slow
  timing_summary $stage_dir/summary.rpt "slow $round"
}
set over [limit_violations $stage_dir/limits.rpt]

# CHECKS
# Without a round the routes are those of the ECO, and so is its report.
if {![file exists $stage_dir/drc.rpt]} {
  file copy $build_dir/eco/drc.rpt $stage_dir/drc.rpt
}
check_legal_placement $stage_dir/check_placement.rpt
check_supply_pins
set violations [drc_count $stage_dir/drc.rpt]
tee -file $stage_dir/antenna.rpt check_antennas
set antennas [antenna_count $stage_dir/antenna.rpt]
set summary [open $stage_dir/summary.rpt a]
puts $summary [format "slow setup wns %.3f ns" [slow_setup_wns]]
puts $summary "pins over slew or load limits $over"
puts $summary "router violations $violations"
puts $summary "antenna violations $antennas"
close $summary
write_stage eco_slow
if {$violations > 0} {
  fail "the router leaves $violations violations"
}
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules"
}
