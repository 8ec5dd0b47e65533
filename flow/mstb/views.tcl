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
} elseif {[regexp {^(func|shift)\.sdc$} $view all mode]} {
  set kind sdc
  set corner ss
  lassign [dict get $view_corners ss] extraction libs
} elseif {$view in {lef typical.spef}} {
  set kind $view
  set libs {}
} else {
  fail "VIEW must be ss.lib, tt.lib, ff.lib, func.sdc, shift.sdc, lef or typical.spef, not '$view'"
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
require_file $final_dir/$design.odb
read_db $final_dir/$design.odb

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
  set target [open $model_sdc_dir/[file tail $file] w]
  puts -nonewline $target [join $kept \n]
  close $target
}

# TIMING MODEL
read_sdc_strict $model_sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner $views_dir/$design.$corner.lib
