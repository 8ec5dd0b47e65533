# LIMITS
# Late arrivals at the slow corner in ns, distances in mm (Manhattan).
set gate_distance_limit 3.6   ;# core_clk pin to any gate or clone, the reach rule of the trunk
set sink_reach_limit 0.5      ;# gate to its farthest sink
set gate_spread_limit 0.25
set core_latency_limit 3.5
set core_skew_limit 0.6
set link_latency_limit 3.0
set link_skew_limit 0.5
set pin_access_allowance 30.0 ;# um of met1 and met2 for each pin of a trunk or gate-level clock net
set overshoot_tolerance 0.010 ;# ns, the lighter load of eight pads on one clkinv_16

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

# The cfg gate may be cloned, and cfg_clk is defined on every copy.
proc is_cfg_gate_name {name} {
  return [regexp {^u_clocks\.u_cfg_gate\.u_cell(_clone\d+)?$} $name]
}

# GATES
set core_root [root_mux core_clk]
set gates [gates_below_nets [root_nets core_clk]]
if {[llength $gates] == 0} {
  fail "no clock gate below [$core_root getName]"
}
lappend lines "core_clk gates and regions, $env(CORNER) corner, late arrivals in ns, distances in mm"
lappend lines [format "%-46s %16s %6s %6s %8s %6s %9s %9s %9s" gate "position um" "pin" reach \
  "gate clk" sinks "latency" "earliest" "skew"]
set clock_pin [port_xy core_clk]
set gate_arrivals {}
set cfg_arrivals {}
set cfg_sinks [dict create]
set sink_arrivals [dict create]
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
  foreach sink $sinks arrival $arrivals {
    dict set sink_arrivals $sink $arrival
  }
  if {[is_cfg_gate_name $name]} {
    lappend cfg_arrivals {*}$arrivals
    foreach sink $sinks {
      dict set cfg_sinks $sink 1
    }
  } else {
    lappend gate_arrivals $gate_arrival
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
if {[llength $cfg_arrivals] == 0} {
  fail "the cfg divider gate is not below the core root"
}
if {[llength $gate_arrivals] == 0} {
  fail "no core_clk gate below [$core_root getName] besides the cfg gate"
}
lappend lines ""
set figures_start [llength $lines]

# CORE_CLK SINKS
# Every flop and macro clock pin below the core_clk pin counts, the cfg
# registers behind the divider gate and its copies included.
set core_sinks [dict create]
foreach root_net [root_nets core_clk] {
  foreach sink [sinks_below $root_net 1] {
    if {![dict exists $sink_arrivals $sink]} {
      dict set sink_arrivals $sink [late_arrival $sink]
    }
    dict set core_sinks $sink [dict get $sink_arrivals $sink]
  }
}
dict for {sink arrival} $core_sinks {
  if {![info exists first_sink] || $arrival < [lindex $first_sink 0]} {
    set first_sink [list $arrival $sink]
  }
  if {![info exists last_sink] || $arrival > [lindex $last_sink 0]} {
    set last_sink [list $arrival $sink]
  }
  if {[dict exists $cfg_sinks $sink] && (![info exists last_cfg_sink] || $arrival > [lindex $last_cfg_sink 0])} {
    set last_cfg_sink [list $arrival $sink]
  }
}

# FIGURES
lappend lines [format "farthest gate             %7.3f mm  %s" $farthest_gate [judge $farthest_gate $gate_distance_limit]]
lappend lines [format "widest gate reach         %7.3f mm  %s" $widest_reach [judge $widest_reach $sink_reach_limit]]
set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
lappend lines [format "gate arrival spread       %7.3f ns  %s" $spread [judge $spread $gate_spread_limit]]
set core_latency [lindex $last_sink 0]
set core_skew [expr {$core_latency - [lindex $first_sink 0]}]
set pin_count [format "%d flop and macro clock pins, %d of them cfg registers" [dict size $core_sinks] [dict size $cfg_sinks]]
lappend lines [format "core_clk insertion        %7.3f ns  %s (%s)" $core_latency \
  [judge $core_latency $core_latency_limit] $pin_count]
lappend lines [format "core_clk skew             %7.3f ns  %s (%s)" $core_skew [judge $core_skew $core_skew_limit] $pin_count]
lappend lines [format "  earliest   %7.3f ns at %s" {*}$first_sink]
lappend lines [format "  latest     %7.3f ns at %s" {*}$last_sink]
lappend lines [format "  latest cfg %7.3f ns at %s" {*}$last_cfg_sink]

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


# CLOCK NETWORK
proc inverting {inst} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]]
}

proc is_pad {inst} {
  return [regexp {_(eco_)?(pad|local)\d+(_\d+)?$} [$inst getName]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walks down from a net through repeaters to gate CLK pins and to flop and
# macro clock pins. Each end is {iterm pads inversions}, a pad is {inst
# inversions}, and inversions count the inverters from the start net. A net
# is marked when it drives a sink or lies below a leaf inverter.
proc walk_clock {start} {
  set nets {}
  set ends {}
  set open [list [list $start {} 0 0]]
  while {[llength $open] > 0} {
    set open [lassign $open entry]
    lassign $entry net pads inversions leaf
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_gate $inst]} {
        if {$pin eq "CLK"} {
          lappend ends [list $iterm $pads $inversions]
        }
      } elseif {[is_repeater $inst]} {
        set output [[output_iterm $inst] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set count [expr {$inversions + [inverting $inst]}]
        set below $pads
        if {[is_pad $inst]} {
          lappend below [list $inst $count]
        }
        lappend open [list $output $below $count [expr {$leaf || [regexp {_leaf\d+$} [$inst getName]]}]]
      } elseif {$pin in {CLK clk0 clk1}} {
        lappend ends [list $iterm $pads $inversions]
        set drives_sink 1
      }
    }
    lappend nets [list $net [expr {$leaf || $drives_sink}]]
  }
  return [list $nets $ends]
}

set trunk_walk {{} {}}
foreach root_net [root_nets core_clk] {
  lassign [walk_clock $root_net] walk_nets walk_ends
  set trunk_walk [list [concat [lindex $trunk_walk 0] $walk_nets] [concat [lindex $trunk_walk 1] $walk_ends]]
}
set local_walks [dict create]
foreach gate $gates {
  dict set local_walks [$gate getName] [walk_clock [[$gate findITerm GCLK] getNet]]
}

# CLOCK LAYERS
# Routed length in um on each layer, along the paths of the net's wire.
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "clock net [$net getName] has no routed wire"
  }
  set lengths [dict create met1 0.0 met2 0.0 met3 0.0 met4 0.0]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set last ""
      set layer [[$decoder getLayer] getName]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set step [to_um [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $step}]
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# Every net from the root mux output to the gate CLK pins, and below each gate
# every net above the leaf inverters.
set layer_rows {}
set seen [dict create]
foreach {kind walks} [list trunk [list $trunk_walk] gate [dict values $local_walks]] {
  foreach walk $walks {
    foreach entry [lindex $walk 0] {
      lassign $entry net leaf
      if {$leaf || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set lengths [layer_lengths $net]
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      set low [expr {[dict get $lengths met1] + [dict get $lengths met2]}]
      set allowed [expr {$pin_access_allowance * $pins}]
      lappend layer_rows [list [$net getName] $kind $pins {*}[lmap layer {met1 met2 met3 met4} {dict get $lengths $layer}] \
        $low $allowed [expr {$low > $allowed ? "over" : ""}]]
    }
  }
}
set layer_rows [lsort -real -decreasing -index 7 $layer_rows]
set over_count [llength [lsearch -all -exact -index 9 $layer_rows over]]
set trunk_count [llength [lsearch -all -exact -index 1 $layer_rows trunk]]

set header [format "%-62s %-5s %4s %8s %8s %8s %8s %9s %8s" net kind pins met1 met2 met3 met4 "met1+met2" allowed]
set listing [list "clock nets by routed length on met1 and met2, in um from $env(DEF_FILE)" $header]
foreach row $layer_rows {
  lappend listing [format "%-62s %-5s %4d %8.1f %8.1f %8.1f %8.1f %9.1f %8.1f  %s" {*}$row]
}
set checks {}
lappend checks "clock nets on met1 and met2, routed lengths in um"
lappend checks [format "%d nets: %d from the root mux to the gate CLK pins, %d from the gates to the leaf inverters" \
  [llength $layer_rows] $trunk_count [expr {[llength $layer_rows] - $trunk_count}]]
lappend checks [format "pin access allowance %.1f um of met1 and met2 per pin of the net" $pin_access_allowance]
lappend checks $header
foreach row [lrange $layer_rows 0 19] {
  lappend checks [format "%-62s %-5s %4d %8.1f %8.1f %8.1f %8.1f %9.1f %8.1f  %s" {*}$row]
}
lappend checks "(every net in [file tail [file rootname $env(REPORT)]]_nets.rpt)"
lappend checks ""

# BALANCE OVERSHOOT
# Cell delay of a pad for the edge that becomes the rising edge at an end the
# given number of inverters below the pad's output.
proc pad_delay {pad inversions} {
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  set key "[$pad getName],$edge"
  if {![info exists ::measured_pad_delays($key)]} {
    set input ""
    foreach iterm [$pad getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      fail "pad [$pad getName] has no connected input"
    }
    set times {}
    foreach iterm [list [output_iterm $pad] $input] {
      set value [get_property [get_pins [pin_name $iterm]] arrival_max_$edge]
      if {![string is double -strict $value]} {
        fail "no clock arrives at [pin_name $iterm]"
      }
      lappend times $value
    }
    set ::measured_pad_delays($key) [expr {[lindex $times 0] - [lindex $times 1]}]
  }
  return $::measured_pad_delays($key)
}

proc pads_delay {pads inversions} {
  set sum 0.0
  foreach pad $pads {
    lassign $pad inst count
    set sum [expr {$sum + [pad_delay $inst [expr {$inversions - $count}]]}]
  }
  return $sum
}

set trunk_pads [dict create]
foreach end [lindex $trunk_walk 1] {
  lassign $end iterm pads inversions
  dict set trunk_pads [[$iterm getInst] getName] [list $pads [pads_delay $pads $inversions]]
}

# The natural arrival of a core_clk sink is its late arrival less the cell
# delays of the pads on its path.
set pads_before [dict create]
set pads_after [dict create]
set gate_rows {}
foreach gate $gates {
  set name [$gate getName]
  if {[is_cfg_gate_name $name]} {
    continue
  }
  if {![dict exists $trunk_pads $name]} {
    fail "gate $name is not below the core root"
  }
  lassign [dict get $trunk_pads $name] pads before
  foreach pad $pads {
    dict set pads_before [[lindex $pad 0] getName] 1
  }
  set gate_natural ""
  set gate_actual ""
  foreach end [lindex [dict get $local_walks $name] 1] {
    lassign $end iterm pads inversions
    set sink [pin_name $iterm]
    if {![dict exists $sink_arrivals $sink]} {
      fail "sink $sink below $name is not in the gate table"
    }
    foreach pad $pads {
      dict set pads_after [[lindex $pad 0] getName] 1
    }
    set actual [dict get $sink_arrivals $sink]
    set padding [expr {$before + [pads_delay $pads $inversions]}]
    set natural [expr {$actual - $padding}]
    if {$gate_natural eq "" || $natural > [lindex $gate_natural 0]} {
      set gate_natural [list $natural $sink]
    }
    if {$gate_actual eq "" || $actual > [lindex $gate_actual 0]} {
      set gate_actual [list $actual $sink $padding]
    }
  }
  lappend gate_rows [list $name {*}$gate_natural {*}$gate_actual]
}
set natural_latest [lindex [lsort -real -decreasing -index 1 $gate_rows] 0]
set actual_latest [lindex [lsort -real -decreasing -index 3 $gate_rows] 0]
set overshoot [expr {[lindex $actual_latest 3] - [lindex $natural_latest 1]}]

lappend checks "balance pads on core_clk paths, $env(CORNER) corner, late arrivals in ns"
lappend checks [format "%d pads ahead of gate CLK pins and %d below the gates, natural arrival is the late arrival less their cell delays" \
  [dict size $pads_before] [dict size $pads_after]]
lappend checks [format "latest natural arrival    %7.3f ns at %s (%s)" {*}[lrange $natural_latest 1 2] [lindex $natural_latest 0]]
lappend checks [format "latest actual arrival     %7.3f ns at %s (%s, pads %.3f ns)" {*}[lrange $actual_latest 3 4] \
  [lindex $actual_latest 0] [lindex $actual_latest 5]]
set lifted {}
foreach row [lsort -real -decreasing -index 3 $gate_rows] {
  if {[lindex $row 3] > [lindex $natural_latest 1] + $overshoot_tolerance} {
    lappend lifted $row
  }
}
lappend checks "[llength $lifted] gates with sinks above the latest natural arrival"
if {[llength $lifted] > 0} {
  lappend checks [format "  %-48s %8s %8s %8s" "gate (the latest 10)" latest pads natural]
}
foreach row [lrange $lifted 0 9] {
  lassign $row name natural natural_sink actual actual_sink padding
  lappend checks [format "  %-48s %8.3f %8.3f %8.3f" $name $actual $padding $natural]
}
lappend checks ""

# SPARE SINKS
# Spare cells are tied off until a change wires them in, so no pin of theirs
# may carry a clock.
set spare_count 0
set spare_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_count
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set clocks [get_property [get_pins [pin_name $iterm]] clocks]
    if {[llength $clocks] > 0} {
      lappend spare_sinks "[pin_name $iterm] on [[$iterm getNet] getName] ([join [lmap clock $clocks {get_name $clock}] {, }])"
    }
  }
}
lappend checks "spare cells on clock nets, of $spare_count spare and tie cells read"
foreach sink [lrange $spare_sinks 0 9] {
  lappend checks "  $sink"
}
lappend checks ""

# VERDICT
set rules {}
if {$spare_count == 0} {
  lappend rules [format "spare sinks               %7s     %s (no spare cell in the design)" - [judge 1 0]]
} else {
  lappend rules [format "spare sinks               %7d     %s (%d spare and tie cells read)" [llength $spare_sinks] \
    [judge [llength $spare_sinks] 0] $spare_count]
}
lappend rules [format "nets beyond pin access    %7d     %s (%d of %d clock nets over %.1f um of met1 and met2 a pin)" \
  $over_count [judge $over_count 0] $over_count [llength $layer_rows] $pin_access_allowance]
lappend rules [format "balance overshoot         %7.3f ns  %s" $overshoot [judge $overshoot $overshoot_tolerance]]
lappend checks {*}$rules
set summary [concat [lrange $lines $figures_start end] $rules]
if {$judged} {
  lappend lines [format "%s: %d of 10 limits missed" [expr {$misses ? "FAIL" : "PASS"}] $misses]
  lappend summary [lindex $lines end]
}

set root [file rootname $env(REPORT)]
foreach {file content} [list $env(REPORT) $lines ${root}_checks.rpt $checks ${root}_nets.rpt $listing] {
  set channel [open $file w]
  puts $channel [join $content \n]
  close $channel
}
foreach line $summary {
  puts $line
}
exit [expr {$misses ? 1 : 0}]
