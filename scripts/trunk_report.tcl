source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
foreach name {DEF_FILE SPEF_FILE CORNER REPORT} {
  if {![info exists env($name)]} {
    fail "$name is not set"
  }
}
read_routed_design $env(DEF_FILE) $env(SPEF_FILE) $env(CORNER)

# LIMITS (ns, late arrivals at the slow corner)
set gate_spread_limit 0.25
set core_latency_limit 3.5
set core_skew_limit 0.6
set link_latency_limit 3.0
set link_skew_limit 0.5
set gate_distance_limit 3.0   ;# mm from the core_clk pin, Manhattan (reach rule of the trunk)
set sink_reach_limit 0.5      ;# mm from a gate to its farthest sink, Manhattan
set judged [expr {$env(CORNER) eq "slow"}]

set lines {}
set misses 0
proc judge {value limit} {
  if {!$::judged} {
    return ""
  }
  if {$value > $limit} {
    incr ::misses
    return "missed (limit $limit)"
  }
  return "met (limit $limit)"
}

# GATES
set core_root [root_mux core_clk]
set gates [gates_below [[output_iterm $core_root] getNet]]
if {[llength $gates] == 0} {
  fail "no clock gate below [$core_root getName]"
}
lappend lines "core_clk gates and regions, $env(CORNER) corner, late arrivals in ns, distances in mm"
lappend lines [format "%-46s %16s %6s %6s %8s %6s %9s %9s %9s" gate "position um" "pin" reach \
  "gate clk" sinks "latency" "earliest" "skew"]
set clock_pin [port_xy core_clk]
set gate_arrivals {}
set core_sinks {}
set farthest_gate 0.0
set widest_reach 0.0
foreach gate $gates {
  set name [$gate getName]
  set gate_arrival [late_arrival $name/CLK]
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    fail "gate $name has no sinks"
  }
  set arrivals [lmap sink $sinks {late_arrival $sink}]
  if {$name ne "u_clocks.u_cfg_gate.u_cell"} {
    lappend gate_arrivals $gate_arrival
    lappend core_sinks {*}$arrivals
    foreach sink $sinks arrival $arrivals {
      if {![info exists first_sink] || $arrival < [lindex $first_sink 0]} {
        set first_sink [list $arrival $sink]
      }
      if {![info exists last_sink] || $arrival > [lindex $last_sink 0]} {
        set last_sink [list $arrival $sink]
      }
    }
  } else {
    set cfg_arrivals $arrivals
  }
  set xy [inst_xy $gate]
  set distance [expr {[manhattan $xy $clock_pin] / 1000.0}]
  set reach 0.0
  foreach sink $sinks {
    lassign [split $sink /] inst pin
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
    set reach [expr {max($reach, [manhattan [iterm_xy $iterm] $xy] / 1000.0)}]
  }
  set farthest_gate [expr {max($farthest_gate, $distance)}]
  set widest_reach [expr {max($widest_reach, $reach)}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  lappend lines [format "%-46s %7.1f,%8.1f %6.3f %6.3f %8.3f %6d %9.3f %9.3f %9.3f" $name {*}$xy $distance $reach \
    $gate_arrival [llength $sinks] $latest $earliest [expr {$latest - $earliest}]]
}
if {![info exists cfg_arrivals]} {
  fail "the cfg divider gate is not below the core root"
}
lappend lines ""

# FIGURES
lappend lines [format "farthest gate             %7.3f mm  %s" $farthest_gate [judge $farthest_gate $gate_distance_limit]]
lappend lines [format "widest gate reach         %7.3f mm  %s" $widest_reach [judge $widest_reach $sink_reach_limit]]
set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
lappend lines [format "gate arrival spread       %7.3f ns  %s" $spread [judge $spread $gate_spread_limit]]
set core_latency [tcl::mathfunc::max {*}$core_sinks]
set core_skew [expr {$core_latency - [tcl::mathfunc::min {*}$core_sinks]}]
lappend lines [format "core_clk insertion        %7.3f ns  %s (%d flop and macro clock pins)" $core_latency \
  [judge $core_latency $core_latency_limit] [llength $core_sinks]]
lappend lines [format "core_clk skew             %7.3f ns  %s" $core_skew [judge $core_skew $core_skew_limit]]
lappend lines [format "  earliest %7.3f ns at %s" {*}$first_sink]
lappend lines [format "  latest   %7.3f ns at %s" {*}$last_sink]

set link_root [root_mux link_clk]
set link_sinks [lmap sink [sinks_below [[output_iterm $link_root] getNet] 1] {late_arrival $sink}]
if {[llength $link_sinks] == 0} {
  fail "no sink below [$link_root getName]"
}
set link_latency [tcl::mathfunc::max {*}$link_sinks]
set link_skew [expr {$link_latency - [tcl::mathfunc::min {*}$link_sinks]}]
lappend lines [format "link_clk insertion        %7.3f ns  %s (%d clock pins)" $link_latency \
  [judge $link_latency $link_latency_limit] [llength $link_sinks]]
lappend lines [format "link_clk skew             %7.3f ns  %s" $link_skew [judge $link_skew $link_skew_limit]]

# The forwarded clock leaves from the cfg divider gate, so the fabric sees it
# this much later (or, if negative, earlier) than the mean cfg register.
set port_arrival [late_arrival cfg_clk_out]
set cfg_mean [mean $cfg_arrivals]
lappend lines [format "cfg_clk_out at its port   %7.3f ns, mean cfg register %7.3f ns, difference %7.3f ns" \
  $port_arrival $cfg_mean [expr {$port_arrival - $cfg_mean}]]

# VERDICT
if {$judged} {
  lappend lines [format "%s: %d of 7 limits missed" [expr {$misses ? "FAIL" : "PASS"}] $misses]
}
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$misses ? 1 : 0}]
