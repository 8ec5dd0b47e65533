# MACRO INPUT BUFFERS
# Each signal input of a macro gets a buffer of its own just outside the macro
# edge, so that the net into the pin is a few microns long whatever the router
# does upstream. Sign-off's antenna check does not always credit the driver's
# diffusion to the metal on a macro pin's own layer and then judges that metal
# against the bare limit, which only a short net meets. The buffers and their
# data nets are held with dont_touch, so later repairs neither remove nor split
# them. Clock pins are left to the clock stage, which gives each its own
# leaf buffer beside the pin.
proc buffer_macro_inputs {data_master clock_master margin} {
  set block [ord::get_db_block]
  set keepouts [macro_keepouts $margin]
  set added {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set pin [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
      set name "[$inst getName]_${pin}_feed"
      set master_name [expr {[$net getSigType] eq "CLOCK" ? $clock_master : $data_master}]
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        fail "no cell $master_name for the macro inputs"
      }
      set cell [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block "${name}_out"]
      $out setSigType [$net getSigType]
      # The clock stage holds its nets with dont_touch, which also bars the
      # move of a pin, so the hold is lifted for the move and put back.
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $out
      [$cell findITerm A] connect $net
      $net setDoNotTouch $held
      [output_iterm $cell] connect $out
      place_fixed_near $cell {*}[clear_point [iterm_xy $iterm] $keepouts] 1
      $cell setDoNotTouch 1
      if {[$net getSigType] ne "CLOCK"} {
        $out setDoNotTouch 1
      }
      lappend added $cell
    }
  }
  if {[llength $added] == 0} {
    fail "no macro input was found to buffer"
  }

  # The buffers hold the sites next to the pins, and the cells that stood
  # there move aside.
  foreach cell $added {
    set box [$cell getBBox]
    foreach region [$block getRegions] {
      foreach bound [$region getBoundaries] {
        if {[$box xMin] < [$bound xMax] && [$box xMax] > [$bound xMin] && [$box yMin] < [$bound yMax] && [$box yMax] > [$bound yMin]} {
          [$block findGroup [$region getName]] addInst $cell
        }
      }
    }
  }
  detailed_placement
  global_connect
  return $added
}

# MACRO INPUT WIRES
# Judges the routed nets into macro inputs as if no diffusion reached them:
# on each routing layer the side area of all the net's wire, over the pin's
# gate area, must stay below the bare side-area limit less the margin. The
# side area is taken shape by shape, so overlaps count twice and the figure
# errs high. Writes one line per pin and fails on any pin over, unrouted or
# without a gate area.
proc check_macro_input_wires {bare_limit margin report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set allowed [expr {$bare_limit * (1.0 - $margin / 100.0)}]
  set channel [open $report w]
  set checked 0
  set over {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set gate_area 0.0
      set model [[$iterm getMTerm] getDefaultAntennaModel]
      if {$model ne "NULL"} {
        set gate_area [lindex [$model getGateArea] 0 0]
      }
      if {$gate_area eq "" || $gate_area <= 0.0} {
        close $channel
        fail "$pin has no antenna gate area"
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        close $channel
        fail "[$net getName] into $pin has no routed wire"
      }
      array unset side
      set shapes [odb::dbWireShapeItr]
      set shape [odb::dbShape]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        set thickness [lindex [$layer getThickness] 1]
        set perimeter [expr {2.0 * (([$shape xMax] - [$shape xMin]) + ([$shape yMax] - [$shape yMin]))}]
        set name [$layer getName]
        if {![info exists side($name)]} {
          set side($name) 0.0
        }
        set side($name) [expr {$side($name) + $perimeter * $thickness / double($dbu * $dbu)}]
      }
      set worst_layer none
      set worst 0.0
      foreach name [array names side] {
        set ratio [expr {$side($name) / $gate_area}]
        if {$ratio > $worst} {
          set worst $ratio
          set worst_layer $name
        }
      }
      incr checked
      set verdict [expr {$worst > $allowed ? "over" : "ok"}]
      puts $channel [format "%-4s %-56s %-16s %-5s bare side ratio %8.2f of %.2f" \
        $verdict $pin [$net getName] $worst_layer $worst $allowed]
      if {$verdict eq "over"} {
        lappend over $pin
      }
    }
  }
  puts $channel "macro inputs checked $checked, over $allowed [llength $over]"
  close $channel
  if {$checked == 0} {
    fail "no macro input was checked"
  }
  if {[llength $over] > 0} {
    fail "[llength $over] macro inputs carry more wire than the bare antenna limit allows, first [lindex $over 0]"
  }
  return $checked
}
