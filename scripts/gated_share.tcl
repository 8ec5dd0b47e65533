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

set share_target 85.0

# A gate can close unless its enable is tied. The balance gate's enable is
# tied high, so its flops count as not gated.
# Repair may put buffers between the tie cell and the pin, so the driver is
# followed back through them.
proc enable_tied {gate} {
  set net [[$gate findITerm GATE] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *conb* [[$driver getMaster] getName]]} {
      return 1
    }
    if {![is_repeater $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

proc is_flop {pin} {
  set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  return [expr {![[$inst getMaster] isBlock]}]
}

proc is_spare_flop {name} {
  return [regexp {^spare_[a-z0-9_]+_flop_\d+$} $name]
}

set core_root [root_mux core_clk]
set gates [gates_below_nets [root_nets core_clk]]
if {[llength $gates] == 0} {
  fail "no clock gate below [$core_root getName]"
}
set lines {}
set failures 0
lappend lines "gate enables, $env(CORNER) corner, setup slack against each gate's propagated clock"
lappend lines [format "%-46s %-7s %6s %10s" gate enable flops "slack ns"]
set gated 0
set total 0
foreach gate $gates {
  set name [$gate getName]
  if {[regexp {^u_clocks\.u_cfg_gate\.u_cell(_clone\d+)?$} $name]} {
    continue
  }
  set flops 0
  foreach sink [sinks_below [[$gate findITerm GCLK] getNet]] {
    if {[is_flop $sink] && ![is_spare_flop [lindex [split $sink /] 0]]} {
      incr flops
    }
  }
  incr total $flops
  if {[enable_tied $gate]} {
    lappend lines [format "%-46s %-7s %6d %10s" $name tied $flops -]
    continue
  }
  incr gated $flops
  set paths [find_timing_paths -path_delay max -to [get_pins $name/GATE]]
  if {[llength $paths] == 0} {
    incr failures
    lappend lines [format "%-46s %-7s %6d %10s" $name free $flops "untimed"]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < 0} {
    incr failures
  }
  lappend lines [format "%-46s %-7s %6d %10.3f" $name free $flops $slack]
}
if {$total == 0} {
  fail "no core_clk flop found below the gates"
}

# SPARE FLOPS
# Spare flops hold their clock pins on the island's tie net and stay out of
# the share. A spare flop that a clock reaches fails the check.
set spare_flops 0
lappend lines ""
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![is_spare_flop $name]} {
    continue
  }
  incr spare_flops
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] > 0} {
    incr failures
    lappend lines "spare flop $name/CLK is on a clock net of [join [lmap clock $clocks {get_name $clock}] {, }]"
  }
}
if {$spare_flops == 0} {
  incr failures
  lappend lines "spare flops 0, none in the design"
} else {
  lappend lines "spare flops $spare_flops, left out of the share"
}

set share [expr {100.0 * $gated / $total}]
lappend lines [format "gated share %.1f %% (%d of %d core_clk flops), target %.0f %%" $share $gated $total $share_target]
if {$share < $share_target} {
  incr failures
}
lappend lines [format "%s: %d misses" [expr {$failures ? "FAIL" : "PASS"}] $failures]
set channel [open $env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
