# RESET TREES
# Repair buffers a reset net of a few thousand loads spread over both bands
# as chains along its route: the core reset reached stream 3 through 80 cells
# and three crossings of the die (-3.1 ns recovery at ss). The net is rebuilt
# here as a tree by location from its source, the first cell above it that is
# no repeater, and the tree is held.

# Repeaters below a net and the pins that they reach, each pin with the
# number of inversions above it.
proc reset_fanout {net} {
  set repeaters {}
  set loads {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry current inverted
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_repeater $master] && ![$inst isDoNotTouch]} {
        lappend repeaters $inst
        set output [[output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {[regexp {inv} $master] ? !$inverted : $inverted}]]
        }
      } else {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return [list $repeaters $loads]
}

# Buffers by location from a root net to the given pins: leaves of up to
# 24 pins within 250 um, branches of up to 8 within 600 um or wider where
# the level would not narrow, and a buf_8 on every 400 um of a longer edge.
# Returns the new cells.
proc reset_buffer_tree {name root_net root_xy iterms} {
  set leaf_masters {0.12 sky130_fd_sc_hd__buf_4 0.25 sky130_fd_sc_hd__buf_6 1.0 sky130_fd_sc_hd__buf_8}
  set branch_masters {0.25 sky130_fd_sc_hd__buf_6 0.4 sky130_fd_sc_hd__buf_8 0.6 sky130_fd_sc_hd__buf_12 1.0 sky130_fd_sc_hd__buf_16}
  set cells {}
  set nodes {}
  set index 0
  set points [lmap iterm $iterms {list {*}[iterm_xy $iterm] $iterm}]
  foreach cluster [split_by_location $points 24 250.0] {
    set inst [add_scan_buffer [scan_buffer_master $cluster $leaf_masters] ${name}_leaf_$index $root_net {*}[box_centre $cluster]]
    set net [[output_iterm $inst] getNet]
    foreach point $cluster {
      [lindex $point 2] connect $net
    }
    lappend nodes [list {*}[inst_xy $inst] $inst]
    lappend cells $inst
    incr index
  }
  set level 1
  set reach 600.0
  while {[llength $nodes] > 1} {
    # A level that would not narrow the tree takes twice the reach.
    set clusters [split_by_location $nodes 8 $reach]
    if {[llength $clusters] >= [llength $nodes]} {
      set reach [expr {$reach * 2.0}]
      if {$reach > 10000.0} {
        fail "the $name tree does not narrow at level $level"
      }
      continue
    }
    incr level
    set parents {}
    set index 0
    foreach cluster $clusters {
      set inst [add_scan_buffer [scan_buffer_master $cluster $branch_masters] ${name}_branch${level}_$index $root_net {*}[box_centre $cluster]]
      set net [[output_iterm $inst] getNet]
      foreach point $cluster {
        set input [[lindex $point 2] findITerm A]
        $input disconnect
        $input connect $net
      }
      lappend parents [list {*}[inst_xy $inst] $inst]
      lappend cells $inst
      incr index
    }
    set nodes $parents
  }

  # Long edges
  set repeated 0
  foreach inst $cells {
    set input [$inst findITerm A]
    set net [$input getNet]
    set parent ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    lassign [expr {$parent eq "" ? $root_xy : [inst_xy $parent]}] x0 y0
    lassign [inst_xy $inst] x1 y1
    set length [manhattan [list $x0 $y0] [list $x1 $y1]]
    set hops [expr {int(ceil($length / 400.0))}]
    if {$hops < 2} {
      continue
    }
    for {set hop 1} {$hop < $hops} {incr hop} {
      set along [expr {$length * $hop / $hops}]
      set dx [expr {abs($x1 - $x0)}]
      if {$along <= $dx} {
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
        set y $y0
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $dx)}]
      }
      set repeater [add_scan_buffer sky130_fd_sc_hd__buf_8 ${name}_repeater_$repeated $net $x $y]
      set net [[output_iterm $repeater] getNet]
      lappend cells $repeater
      incr repeated
    }
    $input disconnect
    $input connect $net
  }
  return $cells
}

proc build_reset_tree {net_name report_file} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }

  # Source
  # Up from the net through repeaters to the first cell that is none.
  set source $net
  while {1} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_scan_repeater [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if {$driver eq ""} {
    fail "$net_name has no driver"
  }
  lassign [reset_fanout $source] repeaters loads
  if {[llength $loads] == 0} {
    fail "$net_name reaches no load"
  }

  # Old repeaters
  foreach inst $repeaters {
    $inst setDoNotTouch 0
  }
  set held {}
  foreach load $loads {
    set inst [[lindex $load 0] getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    [lindex $load 0] disconnect
  }
  set old_nets {}
  foreach inst $repeaters {
    set output [[output_iterm $inst] getNet]
    if {$output ne "NULL" && $output ne $source} {
      lappend old_nets $output
    }
    odb::dbInst_destroy $inst
  }
  foreach old $old_nets {
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  # New tree
  # Pins that took the reset inverted hang below one inverter at the source.
  set source_xy [inst_xy $driver]
  set cells {}
  set counts {}
  foreach parity {0 1} {
    set iterms {}
    foreach load $loads {
      if {[lindex $load 1] == $parity} {
        lappend iterms [lindex $load 0]
      }
    }
    if {[llength $iterms] == 0} {
      continue
    }
    set root_net $source
    if {$parity} {
      set inverter [add_scan_buffer sky130_fd_sc_hd__inv_8 ${net_name}_inverter $source {*}$source_xy]
      set root_net [[output_iterm $inverter] getNet]
      lappend cells $inverter
    }
    lappend cells {*}[reset_buffer_tree ${net_name}_tree$parity $root_net $source_xy $iterms]
    lappend counts [llength $iterms]
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # Legalize
  set tree [dict create]
  foreach inst $cells {
    dict set tree $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $tree $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
    [[output_iterm $inst] getNet] setDoNotTouch 1
  }

  set report [open $report_file a]
  puts $report [format "%s: %d old repeaters removed, %s loads by parity, %d new cells from %s" \
    $net_name [llength $repeaters] [join $counts /] [llength $cells] [$driver getName]]
  close $report
  puts [format "reset tree %s: %d old repeaters, %d new cells" $net_name [llength $repeaters] [llength $cells]]
}
