source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl
set final_dir $build_dir/final
set views_dir $build_dir/views
file mkdir $views_dir

# VIEW
# Each session writes one view of the final database. A timing model is
# written with one corner loaded, since with several the fast model took the
# slow clock-to-output.
set view [env_or VIEW ""]
set nominal_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set view_corners [dict create \
  ss [list slow [dict get $corner_libs slow]] \
  tt [list typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$macro_libs]] \
  ff [list fast [dict get $corner_libs fast]]]

if {[regexp {^(ss|tt|ff)\.lib$} $view all corner]} {
  set kind model
  lassign [dict get $view_corners $corner] extraction libs
} elseif {[regexp {^(ss|tt|ff)\.routed$} $view all corner]} {
  set kind routed
  lassign [dict get $view_corners $corner] extraction libs
} elseif {[regexp {^(func|shift)\.sdc$} $view all mode]} {
  set kind sdc
  set corner ss
  lassign [dict get $view_corners ss] extraction libs
} elseif {$view in {lef typical.spef}} {
  set kind $view
  set libs {}
} else {
  fail "VIEW must be ss.lib, tt.lib, ff.lib, ss.routed, tt.routed, ff.routed, func.sdc, shift.sdc, lef or typical.spef, not '$view'"
}

# DESIGN
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  require_file $lef
  read_lef $lef
}
foreach lib $libs {
  require_file $lib
  read_liberty $lib
}
# The routed design's own figures are taken in openroad, which reads the DEF
# that was written beside the database.
if {$kind eq "routed"} {
  require_file $final_dir/$design.def
  read_def $final_dir/$design.def
} else {
  require_file $final_dir/$design.odb
  read_db $final_dir/$design.odb
}

# ABSTRACT
if {$kind eq "lef"} {
  write_abstract_lef $views_dir/$design.lef
  exit
}

# TYPICAL PARASITICS
# The finishing step writes the slow and fast SPEF. The nominal rules are
# extracted here from the same database, which was saved before extraction.
if {$kind eq "typical.spef"} {
  require_file $nominal_rules
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $nominal_rules
  write_spef $views_dir/$design.typical.spef
  exit
}

require_file $views_dir/$design.$extraction.spef
read_spef $views_dir/$design.$extraction.spef
set ::clock_tree_built 1

# MODE CONSTRAINTS
if {$kind eq "sdc"} {
  set mode_sdc [expr {$mode eq "func" ? $sdc_file : "[file dirname $sdc_file]/shift.sdc"}]
  require_file $mode_sdc
  read_sdc_strict $mode_sdc
  set_propagated_clock [all_clocks]
  write_sdc $views_dir/$design.$mode.sdc
  exit
}

# FIGURES OF THE ROUTED DESIGN
# openroad, in which sign-off and the views check time the routed design, takes
# a later late slew than the layout tool's timer at the outputs of the root
# clock muxes: it also counts the arcs from the scan select and the scan clock,
# which case analysis holds off. Every late clock arrival behind those muxes is
# then about 20 ps later at ss, so the model's hold constraints would lie that
# much under the routed design's and its late clock-to-output arcs about 10 ps
# under. This session, run in openroad on the same database, parasitics and
# constraints as the model, times each port from an ideal edge of its clock at
# the clock port, with zero port delays and uncertainty, and writes the figures
# that scripts/finish_model.py holds the model to.
if {$kind eq "routed"} {
  set model_sdc $views_dir/sdc/[file tail $sdc_file]
  require_file $model_sdc
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  # Clocks on input ports and forwarded on outputs, and the port each other
  # clock is generated from.
  set root_clocks {}
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {![get_property $source is_port]} {
        continue
      }
      if {[get_property $source direction] eq "input"} {
        dict set root_clocks [get_full_name $source] [get_name $clock]
      } else {
        dict set forwarded [get_name $clock] [get_full_name $source]
      }
    }
  }
  proc clock_root {clock} {
    global root_clocks clock_roots
    if {[info exists clock_roots($clock)]} {
      return $clock_roots($clock)
    }
    set roots {}
    foreach source [get_property [get_clocks $clock] sources] {
      if {[get_property $source is_port] && [dict exists $root_clocks [get_full_name $source]]} {
        lappend roots [get_full_name $source]
        continue
      }
      foreach start [get_fanin -to $source -startpoints_only] {
        if {[get_property $start is_port] && [dict exists $root_clocks [get_full_name $start]]} {
          lappend roots [get_full_name $start]
        }
      }
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
      fail "clock $clock comes from the clock ports '$roots', not from one"
    }
    set clock_roots($clock) [lindex $roots 0]
    return $clock_roots($clock)
  }

  proc path_clock {path side} {
    set clock [get_property $path ${side}_clock]
    if {$clock eq "" || $clock eq "NULL"} {
      return ""
    }
    return [get_name $clock]
  }

  # Inputs timed against a clock of the block; the AXI inputs, timed against
  # the forwarded clock, are finished from the model session's own figures.
  set timed {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $root_clocks $name]} {
      continue
    }
    set launches {}
    foreach path [find_timing_paths -from $port -path_delay max] {
      set clock [path_clock $path startpoint]
      if {$clock ne ""} {
        lappend launches $clock
      }
    }
    set launches [lsort -unique $launches]
    if {[llength $launches] == 0} {
      continue
    }
    if {[llength $launches] != 1} {
      fail "input $name is timed against $launches, not one clock"
    }
    set launch [lindex $launches 0]
    if {![dict exists $root_clocks [clock_root $launch]] || [dict get $root_clocks [clock_root $launch]] ne $launch} {
      continue
    }
    dict set timed $name $launch
  }
  if {[dict size $timed] == 0} {
    fail "no input is timed against a clock port"
  }

  # Outputs launched by clocks of the block; the AXI outputs, timed against the
  # forwarded clock, are also left to the model session's figures.
  set launched {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {$name in [dict values $forwarded]} {
      continue
    }
    set roots {}
    set against_forwarded 0
    foreach path [find_timing_paths -to $port -path_delay max] {
      if {[dict exists $forwarded [path_clock $path endpoint]]} {
        set against_forwarded 1
      }
      set clock [path_clock $path startpoint]
      if {$clock ne ""} {
        lappend roots [clock_root $clock]
      }
    }
    set roots [lsort -unique $roots]
    if {$against_forwarded || [llength $roots] == 0} {
      continue
    }
    if {[llength $roots] != 1} {
      fail "output $name is launched from the clock ports $roots, not from one"
    }
    dict set launched $name [lindex $roots 0]
  }
  if {[dict size $launched] == 0} {
    fail "no output is launched by a clock of the block"
  }

  set_clock_uncertainty 0.0 [all_clocks]
  dict for {name launch} $timed {
    unset_input_delay [get_ports $name]
    set_input_delay 0.0 -clock $launch [get_ports $name]
  }
  dict for {name root} $launched {
    unset_output_delay [get_ports $name]
    set_output_delay 0.0 -clock [dict get $root_clocks $root] [get_ports $name]
  }

  set figures [open $views_dir/raw/$design.$corner.routed w]

  # Input hold and setup
  # Less the slack, a hold path gives the hold constraint at zero transitions,
  # and the setup figure is the capture period less the slack.
  set held 0
  dict for {name launch} $timed {
    set root [clock_root $launch]
    foreach edge {rise fall} {
      foreach delay {min max} {
        set worst ""
        foreach path [find_timing_paths -${edge}_from [get_ports $name] -path_delay $delay \
                        -group_path_count 100 -endpoint_path_count 1] {
          set capture [path_clock $path endpoint]
          if {$capture eq "" || [clock_root $capture] ne $root} {
            continue
          }
          set start [lindex [get_property $path points] 0]
          if {[get_full_name [get_property $start pin]] ne $name || abs([get_property $start arrival]) > 1e-6} {
            fail "the $delay path from $name does not leave the port at the ideal clock edge"
          }
          set slack [get_property $path slack]
          set figure [expr {$delay eq "min" ? -$slack : [get_property [get_clocks $capture] period] - $slack}]
          if {$worst eq "" || $figure > $worst} {
            set worst $figure
          }
        }
        if {$worst ne ""} {
          puts $figures [format "%s %s %s %s %.6f" [expr {$delay eq "min" ? "hold" : "setup"}] $name $root $edge $worst]
          if {$delay eq "min"} {
            incr held
          }
        }
      }
    }
  }

  # Clock to output
  # The arrival at the port is the clock-to-output from the launching edge at
  # time zero. The required time, one period of the port's clock for a late
  # path and zero for an early one, shows that the path launched there.
  set arrivals 0
  dict for {name root} $launched {
    set period [get_property [get_clocks [dict get $root_clocks $root]] period]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set worst ""
        foreach path [find_timing_paths -${edge}_to [get_ports $name] -path_delay $delay \
                        -group_path_count 100 -endpoint_path_count 10] {
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          set slack [get_property $path slack]
          set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
          if {abs($required - ($delay eq "max" ? $period : 0.0)) > 1e-5} {
            fail "the $delay path to $name is not launched at the clock edge at time zero (required $required)"
          }
          if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
            set worst $arrival
          }
        }
        if {$worst ne ""} {
          puts $figures [format "%s %s %s %s %.6f" [expr {$delay eq "max" ? "late" : "early"}] $name $root $edge $worst]
          incr arrivals
        }
      }
    }
  }

  # Forwarded clocks at their ports
  dict for {clock port} $forwarded {
    tee -quiet -variable arrival_text [list report_arrival -digits 6 $port]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival_text all early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      fail "no rising arrival of $clock at $port"
    }
    puts $figures [format "clock %s port %s root %s early %.6f late %.6f" $clock $port [clock_root $clock] $early $late]
  }
  close $figures
  puts "wrote $views_dir/raw/$design.$corner.routed: $held hold figures on [dict size $timed] inputs,\
    $arrivals clock-to-output figures on [dict size $launched] outputs, [dict size $forwarded] forwarded clocks"
  exit
}

# MODEL CONSTRAINTS
# The models read a copy of the constraints without set_driving_cell, because
# the model would otherwise count the driver of the clock port into every arc.
set model_sdc_dir $views_dir/sdc
file mkdir $model_sdc_dir
foreach file [glob -nocomplain [file dirname $sdc_file]/*.sdc] {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[regexp {\\\s*$} $line]} {
        fail "set_driving_cell in $file goes on past its line"
      }
      continue
    }
    lappend kept $line
  }
  if {[regexp {set_driving_cell} [join $kept \n]]} {
    fail "$file keeps a set_driving_cell that the copy cannot take out"
  }
  # Sessions of other corners may read the copy meanwhile, so it is renamed
  # into place whole.
  set next $model_sdc_dir/[file tail $file].[pid]
  set target [open $next w]
  puts -nonewline $target [join $kept \n]
  close $target
  file rename -force $next $model_sdc_dir/[file tail $file]
}

# TIMING MODEL
# The timer writes its model without the derates on the delay arcs, and it
# times the AXI pins from core_clk without the credit for the clock path that
# their registers share with cfg_clk_out. scripts/finish_model.py puts both
# right from the figures that this session writes beside the model.
set raw_dir $views_dir/raw
file mkdir $raw_dir
read_sdc_strict $model_sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]

# The design-wide derate goes onto every delay arc as one factor, which holds
# only while no macro with a derate of its own launches a path to an output.
foreach start [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  set cell [get_cells -quiet $start]
  if {$cell ne "" && [get_property $cell is_macro]} {
    fail "macro [get_full_name $cell] launches a path to an output"
  }
}

write_timing_model -library_name ${design}_$corner $raw_dir/$design.$corner.lib

# FORWARDED CLOCKS
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      dict set forwarded [get_name $clock] [get_full_name $source]
    }
  }
}
if {[dict size $forwarded] == 0} {
  fail "no clock is forwarded on an output port"
}

proc path_clock {path side} {
  set clock [get_property $path ${side}_clock]
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Ports timed against a forwarded clock
set forwarded_ports {}
foreach port [all_inputs] {
  foreach path [find_timing_paths -from $port -path_delay max] {
    set clock [path_clock $path startpoint]
    if {[dict exists $forwarded $clock]} {
      dict set forwarded_ports [get_full_name $port] [list input $clock]
    }
  }
}
foreach port [all_outputs] {
  foreach path [find_timing_paths -to $port -path_delay max] {
    set clock [path_clock $path endpoint]
    if {[dict exists $forwarded $clock]} {
      dict set forwarded_ports [get_full_name $port] [list output $clock]
    }
  }
}
if {[dict size $forwarded_ports] == 0} {
  fail "no port is timed against [dict keys $forwarded]"
}

# Arrival of each forwarded clock at its port
set figures [open $raw_dir/$design.$corner.forwarded w]
dict for {clock port} $forwarded {
  tee -quiet -variable arrival_text [list report_arrival -digits 6 $port]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival_text all early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising arrival of $clock at $port"
  }
  puts $figures [format "clock %s port %s period %.6f early %.6f late %.6f" $clock $port \
    [get_property [get_clocks $clock] period] $early $late]
}

# With the port delays and the uncertainty at zero, each slack measures the
# block's side of the port against the forwarded clock's edge at its port.
set_clock_uncertainty 0.0 [all_clocks]
dict for {port entry} $forwarded_ports {
  lassign $entry direction clock
  if {$direction eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}

dict for {port entry} $forwarded_ports {
  lassign $entry direction clock
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    foreach delay {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay]
      } else {
        set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay]
      }
      set worst ""
      foreach path $paths {
        foreach side {startpoint endpoint} {
          set other [path_clock $path $side]
          if {$other eq "" || [get_property [get_clocks $other] period] != $period} {
            fail "$port has a $delay path with $side clock '$other', not one of the period of $clock"
          }
        }
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        continue
      }
      set line [format "%s %s %s %s %s %.6f" $direction $port $clock $edge $delay [get_property $worst slack]]
      if {$direction eq "output"} {
        append line [format " %.6f" [get_property [lindex [get_property $worst points] end] arrival]]
      }
      puts $figures $line
    }
  }
}
close $figures
