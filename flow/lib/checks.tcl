proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc read_sdc_strict {file} {
  tee -variable ::sdc_output [list read_sdc $file]
  set bad [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::sdc_output]
  if {[llength $bad] > 0} {
    fail "the constraints do not read cleanly:\n[join $bad \n]"
  }
}

# A gap that check_setup finds prints a line with a count; any such line stops the stage.
proc check_constraints {} {
  # A forwarded clock leaves on an output port that carries a generated clock
  # and no output delay, so such ports are not gaps.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }

  tee -variable ::setup_output {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops -multiple_clock}
  set gaps {}
  set spare_flops 0
  set section ""
  set spare_section ""
  foreach line [split $::setup_output "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {[regexp {^\S} $line]} {
      set section $line
      if {![regexp {unconstrained endpoint} $line]} {
        lappend gaps $line
      }
      continue
    }
    set name [string trim $line]
    if {[regexp {unconstrained endpoint} $section] && $name in $clock_ports} {
      continue
    }
    # Spare flops have their clock pins tied off until a change uses them.
    if {[regexp {unclocked register} $section] && [regexp {^spare_[a-z0-9_]+_flop_\d+/CLK$} $name]} {
      incr spare_flops
      set spare_section $section
      continue
    }
    lappend gaps "$section $name"
  }
  if {$spare_section ne "" && [lsearch -glob $gaps "$spare_section *"] < 0} {
    set gaps [lsearch -all -inline -exact -not $gaps $spare_section]
  }
  if {$spare_flops > 0} {
    puts "constraints: $spare_flops spare flop clock pins tied off"
  }
  if {[llength $gaps]} {
    puts [join [lrange $gaps 0 19] "\n"]
    fail "check_setup reports [llength $gaps] gaps in the constraints"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $coords x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      fail "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      fail "macro $name is off the manufacturing grid at $ox $oy"
    }
    foreach {other other_coords} $boxes {
      lassign $other_coords a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name $coords
  }
  if {[llength $boxes] == 0} {
    fail "the design has no macros"
  }
}

# Every supply pin must sit on a supply net of its own kind.
proc check_supply_pins {{stage_options {}}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are unconnected"
  }
  foreach net [list $::power_net $::ground_net] {
    if {[catch {check_power_grid -net $net {*}$stage_options} message]} {
      fail "check_power_grid on $net: $message"
    }
  }
}

proc check_legal_placement {report} {
  file delete $report
  if {[catch {check_placement -verbose -report_file_name $report} message]} {
    fail "check_placement: $message"
  }
  if {[file exists $report] && [file size $report] > 0} {
    fail "check_placement wrote faults to $report"
  }
}
