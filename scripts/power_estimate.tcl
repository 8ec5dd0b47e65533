source flow/mstb/setup.tcl
source flow/lib/checks.tcl

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

proc require_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "cannot read $file"
  }
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

require_env {STEP DEF_FILE}
set step $env(STEP)
if {$step eq "power"} {
  require_env {STAGE ACTIVITY INSTANCES}
  require_file $env(ACTIVITY)
} elseif {$step eq "netlist"} {
  require_env {NETLIST_OUT CLOCK_NETS}
} else {
  fail "STEP must be netlist or power, not '$step'"
}

# VIEWS
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  require_file $lef
  read_lef $lef
}
require_file $env(DEF_FILE)
read_def $env(DEF_FILE)
if {[llength [[ord::get_db_block] getInsts]] == 0} {
  fail "$env(DEF_FILE) holds no placed design"
}
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib

# SIMULATION NETLIST
# The clock nets are found here with the functional constraints, because the
# power step must run without clocks.
if {$step eq "netlist"} {
  write_verilog -remove_cells [list $tap_master sky130_fd_sc_hd__fill_*] $env(NETLIST_OUT)
  puts "netlist $env(NETLIST_OUT)"
  foreach lib [concat [list $typical_lib] $macro_libs] {
    require_file $lib
    read_liberty $lib
  }
  require_file $sdc_file
  read_sdc $sdc_file
  set channel [open $env(CLOCK_NETS) w]
  set count 0
  foreach net [sta::find_all_clk_nets] {
    puts $channel [string map {\\ {}} [$net getName]]
    incr count
  }
  close $channel
  if {$count == 0} {
    fail "no clock net found"
  }
  puts "clock nets $count"
  exit 0
}

set stage $env(STAGE)
if {$stage ni {place cts route final}} {
  fail "STAGE must be place, cts, route or final, not '$stage'"
}

# TYPICAL CORNER
# openroad puts its SDC clock's activity on every pin of a clock network, over
# what the run counted. The power step therefore reads only the port drivers and
# loads of the functional constraints and no clock, so that the gated clocks
# keep their counted activity. Its SRAM view is a run-time copy with
# combinational read data arcs, since openroad leaves every pin behind a
# falling_edge arc without activity.
require_env {POWER_SRAM_LIB PORT_SDC CLOCK_NETS}
foreach lib [list $typical_lib $env(POWER_SRAM_LIB)] {
  require_file $lib
  read_liberty $lib
}
require_file $env(PORT_SDC)
read_sdc $env(PORT_SDC)
if {[llength [all_clocks]] != 0} {
  fail "$env(PORT_SDC) defines clocks"
}

require_file $env(CLOCK_NETS)
set clock_nets {}
set channel [open $env(CLOCK_NETS)]
while {[gets $channel name] >= 0} {
  dict set clock_nets $name 1
}
close $channel

# PARASITICS
# Before routing the wires are estimated from the placement with the platform's
# layer RC, as the flow's own placement and clock scripts do. A routed stage
# takes its SPEF, or is extracted here with the nominal rules that the flow's
# typical SPEF and sign-off's tt extraction use.
source $platform_dir/setRC.tcl
if {$stage in {place cts}} {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} elseif {[info exists env(SPEF_FILE)] && [file isfile $env(SPEF_FILE)]} {
  read_spef $env(SPEF_FILE)
  set parasitics "read from $env(SPEF_FILE)"
} else {
  set nominal_rules $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
  require_file $nominal_rules
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $nominal_rules
  # The timer sees extracted parasitics only once they are read back.
  set spef [file join [file dirname $env(INSTANCES)] extracted.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $nominal_rules]"
}
puts "parasitics $parasitics"

# ACTIVITY
# One row a net: name, transitions per ns and the share of time at 1, counted
# over the whole workload run. Every pin of the net takes the row.
set channel [open $env(ACTIVITY)]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name density duty
  set activity($name) [list $density $duty]
}
close $channel

# A pin whose net reaches no other pin (a tie cell's spare output, say) is left
# out of the simulation netlist and of the check below.
set annotated 0
set missing_nets {}
set clock_sinks {}
foreach net [get_nets *] {
  set name [plain_name $net]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] == 0} {
    set dangling($name) 1
    continue
  }
  if {![info exists activity($name)]} {
    lappend missing_nets $name
    continue
  }
  lassign $activity($name) density duty
  set_power_activity -pins $pins -density $density -duty $duty
  incr annotated [llength $pins]
  if {[dict exists $clock_nets $name]} {
    foreach pin $pins {
      if {[get_property $pin direction] eq "input"} {
        lappend clock_sinks $pin
      }
    }
  }
}

foreach port [all_inputs] {
  set name [plain_name $port]
  if {![info exists activity($name)]} {
    lappend missing_nets $name
    continue
  }
  lassign $activity($name) density duty
  set_power_activity -input_ports $port -density $density -duty $duty
}
puts "activity annotated on $annotated pins, [llength $missing_nets] nets without activity"
foreach name [lrange $missing_nets 0 19] {
  puts "no activity: $name"
}

# PLACEMENT CLOCK
# Before the clock stage each gate drives its sinks over one net, with slews of
# 10 to 20 ns, and openroad then caps a pin's transitions at one per slew. The
# sinks take 0.1 ns instead, which 90% of the clock pins of release run 22's
# final design meet at tt (median 0.083 ns).
if {$stage eq "place"} {
  if {[llength $clock_sinks] == 0} {
    fail "no clock sink found"
  }
  set_assigned_transition 0.1 $clock_sinks
  puts "clock sinks at 0.1 ns: [llength $clock_sinks]"
}

# CLASSES
proc instance_class {inst master clock_nets} {
  set cell [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {__sedfxtp_} $cell]} {
    return enable_flop
  }
  if {[regexp {__(sdf|df|edf|dlx|dlr)} $cell]} {
    return flop
  }
  if {[regexp {__s?dlclkp_} $cell]} {
    return clock_gate
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [dict exists $clock_nets [string map {\\ {}} [[$iterm getNet] getName]]]} {
      return clock_tree
    }
  }
  if {[regexp {^(rebuffer|hold)\d} [$inst getName]]} {
    return repair
  }
  return other
}

# INSTANCE POWER
# Fill and tap cells draw nothing in the typical view and are left out.
set scene [sta::cmd_scene]
set table [open $env(INSTANCES) w]
puts $table [join {instance cell class internal_w switching_w leakage_w total_w unannotated} \t]
set count 0
set unannotated_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {$cell eq $tap_master || [string match sky130_fd_sc_hd__fill_* $cell]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set sta_inst [get_cells -quiet [$inst getName]]
  if {$sta_inst eq "" || [get_property $sta_inst liberty_cell] eq ""} {
    fail "$name ($cell) has no Liberty view"
  }
  set result [sta::instance_power $sta_inst $scene]
  set class [instance_class $inst $master $clock_nets]
  set unannotated 0
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin direction] ni {input output inout}} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [info exists dangling([plain_name $net])]} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    if {$origin ni {user constant}} {
      if {[incr unannotated_pins] <= 20} {
        puts "activity of [plain_name $pin] is $origin"
      }
      incr unannotated
    }
  }
  puts $table [join [list $name $cell $class {*}$result $unannotated] \t]
  incr count
}
close $table
puts "instances $count written to $env(INSTANCES), $unannotated_pins pins without the run's activity"
