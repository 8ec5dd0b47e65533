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

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set cfg_gate_name u_clocks.u_cfg_gate.u_cell

# Latency budget at ss (Glenrock-MSTB plan, section Clock trunk)
set plan_budget {{pin to root mux output} 0.35 {trunk to gate CLK} 1.45 {gate cell} 0.45 {local tree} 0.95}

# PIN VALUES
# Arrivals and slews of the edge that becomes the rising edge at the sink,
# so inverters in the local trees flip the edge that is read.
proc pin_value {pin property sense} {
  if {![info exists ::pin_values($pin,$property,$sense)]} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      fail "no pin $pin"
    }
    set value [get_property $object ${property}_max_$sense]
    if {![string is double -strict $value]} {
      fail "no $property of the $sense edge at $pin"
    }
    set ::pin_values($pin,$property,$sense) $value
  }
  return $::pin_values($pin,$property,$sense)
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inverting {inst} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_} [[$inst getMaster] getName]]
}

proc flip {sense} {
  return [expr {$sense eq "rise" ? "fall" : "rise"}]
}

# ROUTED LENGTH PER LAYER
# Lengths in um along the wire's paths, from the routed shapes of the database.
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  set lengths [dict create]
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
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + [to_um $step]}]
      }
      set last $point
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

# Half perimeter of the box around a net's pins in um, against which the
# routed length shows a detour.
proc pin_box {net} {
  set points [lmap iterm [$net getITerms] {iterm_xy $iterm}]
  foreach bterm [$net getBTerms] {
    lappend points [port_xy [$bterm getName]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

# PATH FROM THE PIN
# A stage is {instance input output input-sense output-sense}; the first is
# the core_clk port. Paths are kept per driver and edge, since thousands of
# sinks share the upper stages.
proc stage_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return $iterm
      }
    }
  }
  fail "cannot tell which input of [$inst getName] carries core_clk"
}

set depth 0
proc path_to {iterm sense} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    fail "[pin_name $iterm] is not connected"
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "core_clk"} {
        return [list [list core_clk "" "" $sense $sense]]
      }
    }
    fail "net [$net getName] has no driver on the way to core_clk"
  }
  set inst [$driver getInst]
  set key "[$inst getName],$sense"
  if {![info exists ::paths($key)]} {
    if {[incr ::depth] > 64} {
      fail "no way back to core_clk within 64 stages from [pin_name $iterm]"
    }
    set input [stage_input $inst]
    set input_sense [expr {[inverting $inst] ? [flip $sense] : $sense}]
    set ::paths($key) [concat [path_to $input $input_sense] [list [list $inst $input $driver $input_sense $sense]]]
    incr ::depth -1
  }
  return $::paths($key)
}

# ROLES
proc stage_roles {stages} {
  set gate_index ""
  for {set i 1} {$i < [llength $stages]} {incr i} {
    if {[is_gate [lindex $stages $i 0]]} {
      set gate_index $i
      break
    }
  }
  if {$gate_index eq ""} {
    fail "no clock gate on the path through [[lindex $stages end 0] getName]"
  }
  set roles {}
  set level 0
  for {set index 0} {$index < [llength $stages]} {incr index} {
    set inst [lindex $stages $index 0]
    if {$index == 0} {
      lappend roles pin
      continue
    }
    set name [$inst getName]
    set padded [regexp {_(eco_)?(pad|local)\d+(_\d+)?$} $name]
    if {$index < $gate_index} {
      if {[string match *mux2* [[$inst getMaster] getName]]} {
        lappend roles "root mux"
      } elseif {$padded} {
        lappend roles "pad before gate"
      } elseif {[string match *_tap $name]} {
        lappend roles tap
      } elseif {[string match *.u_inv $name] || $name eq "clock_trunk_root_split"} {
        lappend roles "root inverter"
      } elseif {[string match *_driver $name]} {
        lappend roles "gate driver"
      } elseif {[string match clock_trunk_* $name]} {
        lappend roles trunk
      } else {
        lappend roles "other before gate"
      }
    } elseif {$index == $gate_index} {
      lappend roles gate
    } elseif {$padded} {
      lappend roles "pad after gate"
    } else {
      lappend roles "tree level [incr level]"
    }
  }
  return [list $roles $gate_index]
}

# STAGE TIMES
# The time of a stage is its cell delay and the wire delay to the next pin on
# the path; the pin row holds the input drive of the constraints and the port
# wire.
proc stage_rows {stages sink} {
  set rows {}
  set count [llength $stages]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $stages $i] inst input output input_sense sense
    if {$i + 1 < $count} {
      set next [pin_name [lindex $stages [expr {$i + 1}] 1]]
      set next_sense [lindex $stages [expr {$i + 1}] 3]
    } else {
      set next $sink
      set next_sense rise
    }
    set arrival [pin_value $next arrival $next_sense]
    if {$i == 0} {
      set net [[[ord::get_db_block] findBTerm core_clk] getNet]
      set row [list core_clk port "" 0.0 $arrival $arrival]
    } else {
      set net [$output getNet]
      set output_arrival [pin_value [pin_name $output] arrival $sense]
      set row [list [$inst getName] [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] \
        [pin_value [pin_name $input] slew $input_sense] \
        [expr {$output_arrival - [pin_value [pin_name $input] arrival $input_sense]}] \
        [expr {$arrival - $output_arrival}] $arrival]
    }
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      fail "no timing net [$net getName]"
    }
    set fanout 0
    foreach iterm [$net getITerms] {
      incr fanout [$iterm isInputSignal]
    }
    lappend row [expr {[$sta_net pin_capacitance $::scene max] * 1e12}] \
      [expr {[$sta_net wire_capacitance $::scene max] * 1e12}] $fanout [layer_lengths $net] [pin_box $net]
    lappend rows $row
  }
  return $rows
}

# Stage time summed by role: pin and root mux, trunk, pads before the gate,
# driver, gate, pads after the gate, local tree, with the tree's depth.
set summary_roles {{root mux} trunk {pads before} driver gate {pads after} {local tree}}
proc role_sums {rows roles} {
  set sums [dict create]
  foreach role $::summary_roles {
    dict set sums $role 0.0
  }
  set levels 0
  foreach row $rows role $roles {
    lassign $row name master slew cell wire
    switch -glob -- $role {
      pin - "root mux" {set group "root mux"}
      trunk - "other before gate" {set group trunk}
      "pad before gate" {set group "pads before"}
      "gate driver" {set group driver}
      gate {set group gate}
      "pad after gate" {set group "pads after"}
      default {set group "local tree"; incr levels}
    }
    dict set sums $group [expr {[dict get $sums $group] + $cell + $wire}]
  }
  return [list $sums $levels]
}

# Arrivals at the root mux output, the gate's CLK and GCLK, and the sink,
# which split the latency as the plan's table does.
proc plan_split {stages gate_index sink} {
  set mux_output [pin_value [pin_name [lindex $stages 1 2]] arrival [lindex $stages 1 4]]
  lassign [lindex $stages $gate_index] gate input output input_sense sense
  set clk [pin_value [pin_name $input] arrival $input_sense]
  set gclk [pin_value [pin_name $output] arrival $sense]
  set arrival [pin_value $sink arrival rise]
  return [list $mux_output [expr {$clk - $mux_output}] [expr {$gclk - $clk}] [expr {$arrival - $gclk}] $arrival]
}

# Time in balance pads (cell and the wire it drives) on the path, before and
# after the gate. Without them the neighbours would see other loads, so the
# figure is a first estimate of the natural latency, not a timed one.
proc pad_times {stages roles sink} {
  set before 0.0
  set after 0.0
  set count [llength $stages]
  for {set i 1} {$i < $count} {incr i} {
    set role [lindex $roles $i]
    if {$role ni {"pad before gate" "pad after gate"}} {
      continue
    }
    lassign [lindex $stages $i] inst input output input_sense sense
    if {$i + 1 < $count} {
      set next [pin_name [lindex $stages [expr {$i + 1}] 1]]
      set next_sense [lindex $stages [expr {$i + 1}] 3]
    } else {
      set next $sink
      set next_sense rise
    }
    set time [expr {[pin_value $next arrival $next_sense] - [pin_value [pin_name $input] arrival $input_sense]}]
    if {$role eq "pad before gate"} {
      set before [expr {$before + $time}]
    } else {
      set after [expr {$after + $time}]
    }
  }
  return [list $before $after]
}

proc sink_path {sink} {
  lassign [split $sink /] inst pin
  set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
  return [path_to $iterm rise]
}

# GATES AND SINKS
set core_root [root_mux core_clk]
set trunk_loads 0
foreach root_net [root_nets core_clk] {
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      incr trunk_loads
    }
  }
}
if {$trunk_loads == 0} {
  fail "no clock tree below [$core_root getName]"
}
set gates [gates_below_nets [root_nets core_clk]]
if {[llength $gates] == 0} {
  fail "no clock gate below [$core_root getName]"
}
set gate_sinks [dict create]
set core_sinks {}
foreach gate $gates {
  set name [$gate getName]
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  if {[llength $sinks] == 0} {
    fail "gate $name has no sinks"
  }
  set arrivals [lmap sink $sinks {pin_value $sink arrival rise}]
  set ordered [lsort -real -index 1 [lmap sink $sinks arrival $arrivals {list $sink $arrival}]]
  dict set gate_sinks $name $ordered
  if {![regexp {^u_clocks\.u_cfg_gate\.u_cell(_clone\d+)?$} $name]} {
    lappend core_sinks {*}$ordered
  }
}
if {![dict exists $gate_sinks $cfg_gate_name]} {
  fail "the cfg divider gate is not below the core root"
}
set core_sinks [lsort -real -index 1 $core_sinks]
set chosen [list [list [lindex $core_sinks end 0] "latest core_clk sink" ""] \
  [list [lindex $core_sinks 0 0] "earliest core_clk sink" ""]]

# NATURAL LATENCY
# Every sink's arrival less the balance pads on its path. The pads before a
# gate are the same for all of its sinks.
set natural [dict create]
set natural_latest ""
foreach gate $gates {
  set name [$gate getName]
  set latest_natural ""
  foreach entry [dict get $gate_sinks $name] {
    lassign $entry sink arrival
    set stages [sink_path $sink]
    lassign [stage_roles $stages] roles gate_index
    lassign [pad_times $stages $roles $sink] gate_pads after
    set value [expr {$arrival - $gate_pads - $after}]
    if {$latest_natural eq "" || $value > [lindex $latest_natural 1]} {
      set latest_natural [list $sink $value $after]
    }
  }
  lassign [lindex $stages $gate_index] gate_inst input output input_sense
  set clk [pin_value [pin_name $input] arrival $input_sense]
  dict set natural $name [list $clk $gate_pads [expr {$clk - $gate_pads}] [lindex [dict get $gate_sinks $name] end 1] \
    {*}$latest_natural]
  if {![regexp {^u_clocks\.u_cfg_gate\.u_cell(_clone\d+)?$} $name] && ($natural_latest eq "" || [lindex $latest_natural 1] > [lindex $natural_latest 1])} {
    set natural_latest $latest_natural
  }
}
lappend chosen [list [lindex $natural_latest 0] "latest core_clk sink without balance pads" ""]
dict for {name ordered} $gate_sinks {
  lappend chosen [list [lindex $ordered [expr {[llength $ordered] / 2}] 0] "median sink of $name" $name]
}

# REPORT
set lines {}
lappend lines "core_clk stages from the pin to chosen sinks, $env(CORNER) corner, late arrivals of the edge that rises at the sink"
lappend lines "times in ns, loads in pF (pin + wire), lengths in um of routed wire on the driven net"
lappend lines ""
set sink_summaries {}
set plan_rows {}
foreach entry $chosen {
  lassign $entry sink reason gate_name
  set stages [sink_path $sink]
  lassign [stage_roles $stages] roles gate_index
  set rows [stage_rows $stages $sink]
  lappend lines "$reason: $sink"
  lappend lines [format "%-2s %-62s %-16s %-16s %6s %7s %7s %3s %6s %6s %7s %8s %8s  %s" # instance master role slew \
    "pin" "wire" fo cell wire arrival length hpwl layers]
  set index 0
  foreach row $rows role $roles {
    lassign $row name master slew cell wire arrival pin_cap wire_cap fanout lengths box
    set layers [join [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.1f" $layer $length}] ", "]
    set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
    if {$slew ne ""} {
      set slew [format %.3f $slew]
    }
    lappend lines [format "%-2d %-62s %-16s %-16s %6s %7.4f %7.4f %3d %6.3f %6.3f %7.3f %8.1f %8.1f  %s" $index $name \
      $master $role $slew $pin_cap $wire_cap $fanout $cell $wire $arrival $total $box $layers]
    incr index
  }
  lassign [split $sink /] inst pin
  set sink_master [[[$block findInst $inst] getMaster] getName]
  lappend lines [format "%-2d %-62s %-16s %-16s %6.3f %7.4f" $index $sink [string map {sky130_fd_sc_hd__ ""} $sink_master] \
    sink [pin_value $sink slew rise] [expr {[[[get_pins $sink] liberty_port] capacitance $scene max] * 1e12}]]
  lassign [role_sums $rows $roles] sums levels
  set parts [lmap role $summary_roles {format "%s %.3f" $role [dict get $sums $role]}]
  lappend lines "  by role: [join $parts {, }] ($levels tree levels), sum [format %.3f [tcl::mathop::+ {*}[dict values $sums]]]"
  lappend lines ""
  lappend sink_summaries [list $reason $sums $levels [lindex $rows end 5]]
  if {$gate_name ne ""} {
    lappend plan_rows [list $gate_name {*}[plan_split $stages $gate_index $sink]]
  }
}

lappend lines "time by role for each chosen sink (ns)"
lappend lines [format "%-64s %8s %7s %7s %7s %7s %7s %7s %6s %8s" sink "root mux" trunk "pads <" driver gate \
  "pads >" tree levels arrival]
foreach summary $sink_summaries {
  lassign $summary reason sums levels arrival
  lappend lines [format "%-64s %8.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %6d %8.3f" \
    [string map {"median sink of " "median, " "core_clk sink" "sink"} $reason] {*}[lmap role $summary_roles {dict get $sums $role}] $levels $arrival]
}
lappend lines ""

lappend lines "median sink of each gate against the plan's latency budget (ns)"
lappend lines [format "%-50s %9s %9s %9s %9s %9s" gate "pin-mux" "trunk" "gate" "tree" "total"]
lappend lines [format "%-50s %9.3f %9.3f %9.3f %9.3f %9.3f" "plan budget" {*}[dict values $plan_budget] \
  [tcl::mathop::+ {*}[dict values $plan_budget]]]
foreach row $plan_rows {
  lappend lines [format "%-50s %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
lappend lines ""

lappend lines "latency without the balance pads (cell and driven wire of every *_pad, *_local, *_eco_pad, *_eco_local cell removed, loads left as built)"
lappend lines [format "%-50s %8s %8s %8s %8s %8s %8s  %s" gate "clk" "pads <" "clk bare" "latest" "pads >" "bare max" \
  "latest sink without pads"]
dict for {name values} $natural {
  lassign $values clk before bare latest sink bare_latest after
  lappend lines [format "%-50s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $name $clk $before $bare $latest $after $bare_latest \
    $sink]
}
lappend lines ""
lappend lines [format "core_clk insertion %.3f ns at %s" [lindex $core_sinks end 1] [lindex $core_sinks end 0]]
lappend lines [format "without balance pads %.3f ns at %s" [lindex $natural_latest 1] [lindex $natural_latest 0]]
lappend lines "[llength $chosen] sinks traced, [llength $core_sinks] core_clk sinks and [llength [dict get $gate_sinks $cfg_gate_name]] cfg_clk sinks below [llength $gates] gates"

set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines end-2 end] \n]
