source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/clock.tcl

set views_dir $build_dir/views
set role [env_or ROLE model]
set corner [env_or CORNER ss]
set view_corners [dict create \
  ss [list slow [dict get $corner_libs slow]] \
  tt [list typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib {*}$macro_libs]] \
  ff [list fast [dict get $corner_libs fast]]]
if {![dict exists $view_corners $corner]} {
  fail "CORNER must be ss, tt or ff, not '$corner'"
}
lassign [dict get $view_corners $corner] extraction libs

# PINS AT THE CHIP
# Each pin is compared by its slack where the chip can set the same port
# delays as the block, by its required time where the block counts them from
# its own clock arrival, and an output launched by the block's clock by its
# arrival, which is the clock-to-output.
set chip_pins {axi_wdata[0] slack axi_rdata[0] slack container_ready required container_data[0] arrival}

proc pin_figures {channel name figure instance} {
  set block_pin [expr {$instance eq "" ? $name : "$instance/$name"}]
  set object [expr {$instance eq "" ? [get_ports -quiet $name] : [get_pins -quiet $block_pin]}]
  if {$object eq ""} {
    fail "no pin $block_pin"
  }
  set direction [get_property $object direction]
  foreach delay {max min} {
    if {$direction eq "input" && $instance eq ""} {
      set paths [find_timing_paths -from $object -path_delay $delay]
    } elseif {$direction eq "input"} {
      set paths [find_timing_paths -to $object -path_delay $delay]
    } elseif {$instance eq ""} {
      set paths [find_timing_paths -to $object -path_delay $delay]
    } else {
      set paths [find_timing_paths -through $object -path_delay $delay]
    }
    set worst ""
    foreach path $paths {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      fail "no $delay path at $block_pin"
    }
    # The figures are read at the port, which the stand-in names as the block
    # does. An input's arrival there is taken ahead of its driving cell.
    set arrival ""
    foreach point [get_property $worst points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        set arrival [get_property $point arrival]
        break
      }
    }
    if {$arrival eq ""} {
      fail "the $delay path at $block_pin does not pass port $name"
    }
    set slack [get_property $worst slack]
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    puts $channel [format "pin %s %s %s %s slack %.6f arrival %.6f required %.6f" \
      $name $direction $delay $figure $slack $arrival $required]
  }
}

# CHIP
# The chip stand-in reads the model and the cell library of the corner, with
# the constraints that the integration notes give.
if {$role eq "chip"} {
  set report [env_or REPORT $views_dir/check_chip_$corner.rpt]
  set model [env_or MODEL $views_dir/$design.$corner.lib]
  foreach lib [list [lindex $libs 0] $model] {
    require_file $lib
    read_liberty $lib
  }
  read_verilog tests/views/chip_top.v
  link_design chip_top
  read_sdc tests/views/chip.sdc
  set channel [open $report w]
  puts $channel "model $model corner $corner"
  foreach {name figure} $chip_pins {
    pin_figures $channel $name $figure u_mstb
  }
  close $channel
  puts "wrote $report"
  exit
}

foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  require_file $lef
  read_lef $lef
}
foreach lib $libs {
  require_file $lib
  read_liberty $lib
}
require_file $build_dir/final/$design.def
read_def $build_dir/final/$design.def
require_file $views_dir/$design.$extraction.spef
read_spef $views_dir/$design.$extraction.spef
set ::clock_tree_built 1

# BLOCK
# The block's own timing at the same pins, with the sign-off constraints.
if {$role eq "block"} {
  set report [env_or REPORT $views_dir/check_block_$corner.rpt]
  require_file $sdc_file
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set channel [open $report w]
  puts $channel "design $design corner $corner"
  foreach {name figure} $chip_pins {
    pin_figures $channel $name $figure ""
  }
  close $channel
  puts "wrote $report"
  exit
}

if {$role ne "model"} {
  fail "ROLE must be model, block or chip, not '$role'"
}

# MODEL ARCS
# The paths of the routed design at ss, with the copy of the constraints that
# the timing models were written from, so that both see the same drivers.
set report [env_or REPORT $views_dir/check_views_ss.rpt]
set model_sdc $views_dir/sdc/[file tail $sdc_file]
require_file $model_sdc
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Representative ports
set outputs {container_data[0] container_data[127] container_valid}
set inputs {container_ready phy_data[0] phy_k[7]}

file delete $report
foreach port $outputs {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port"
  }
  report_checks -to [get_ports $port] -path_delay max -format full_clock_expanded -digits 4 >> $report
  report_checks -to [get_ports $port] -path_delay min -format full_clock_expanded -digits 4 >> $report
}
foreach port $inputs {
  if {[get_ports -quiet $port] eq ""} {
    fail "no port $port"
  }
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 4 >> $report
  report_checks -from [get_ports $port] -path_delay min -format full_clock_expanded -digits 4 >> $report
}

# Forwarded clock
tee -quiet -variable arrival_text {report_arrival -digits 6 cfg_clk_out}
if {![regexp {\(cfg_clk_out \^\) r (\S+):(\S+)} $arrival_text all early late]} {
  fail "no rising arrival of cfg_clk_out"
}
set channel [open $report a]
puts $channel "cfg_clk_out arrival early $early late $late"
close $channel
puts "wrote $report"
