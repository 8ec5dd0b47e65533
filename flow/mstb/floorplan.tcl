source flow/mstb/setup.tcl
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/regions.tcl
source flow/lib/clock.tcl

read_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set column_x(a) [expr {$core_x0 + [snap_up $west_band $site_width]}]
set column_x(b) [expr {$core_x0 + [snap_up [expr {$column_x(a) - $core_x0 + $macro_width + $column_channel}] $site_width]}]
set top [expr {$core_y1 - $north_channel}]
for {set row 3} {$row >= 0} {incr row -1} {
  set row_y($row) [expr {$core_y0 + [snap_down [expr {$top - $macro_height - $core_y0}] $row_height]}]
  if {$row > 0} {
    set top [expr {$row_y($row) - [lindex $inner_channels [expr {3 - $row}]]}]
  }
}
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_stream\W*(\d+)\W.*u_sram_([ab])$} $name -> stream column] || [lsearch $row_streams $stream] < 0} {
    fail "macro $name does not name its stream and column"
  }
  set row [lsearch $row_streams $stream]
  set orient [lindex $row_orient $row]
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "macro %-36s %s at %9.2f %9.2f" $name $orient $column_x($column) $row_y($row)]
  incr placed
}
if {$placed != $macro_count} {
  fail "placed $placed macros, the floorplan holds $macro_count"
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels, while repair
# buffers and the SRAM pin drivers may still be legalized into them.
set block_x0 $column_x(a)
set block_x1 [expr {$column_x(b) + $macro_width}]
set channels [list \
  W0 [expr {max($core_y0, $row_y(0) - $outer_channel)}] $row_y(0) \
  R01 [expr {$row_y(0) + $macro_height}] $row_y(1) \
  W12 [expr {$row_y(1) + $macro_height}] $row_y(2) \
  R23 [expr {$row_y(2) + $macro_height}] $row_y(3) \
  W3 [expr {$row_y(3) + $macro_height}] $core_y1]
# R23's west mouth takes the buses between the bands, so its blockage
# reaches 80 um into the west band.
foreach {channel y0 y1} $channels {
  set x0 [expr {$channel eq "R23" ? $block_x0 - 80.0 : $block_x0}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($block_x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  puts [format "channel %-4s %7.2f um" $channel [expr {$y1 - $y0}]]
}
set blockage [odb::dbBlockage_create $block [expr {round(($column_x(a) + $macro_width) * $dbu)}] \
  [expr {round($row_y(0) * $dbu)}] [expr {round($column_x(b) * $dbu)}] [expr {round(($row_y(3) + $macro_height) * $dbu)}]]
$blockage setSoft
puts [format "channel AB   %7.2f um" [expr {$column_x(b) - $column_x(a) - $macro_width}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN SWAP
scan_swap

# POWER GRID
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# PINS
foreach {edge span pins} $pin_groups {
  lassign $span from to
  set length [expr {$edge in {left right} ? $die_height : $die_width}]
  set_io_pin_constraint -pin_names $pins \
    -region [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}
place_pin -pin_name core_clk -layer $pin_ver_layer -force_to_die_boundary \
  -location [list [expr {$core_x1 - $core_clock_pin_offset}] $die_height]

# Scan pins sit in pairs along the south edge, in index order from the west,
# so the chains can take the pair nearest their strip.
lassign $scan_pin_span from to
set step [expr {($to - $from) * $die_width / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set x [expr {$from * $die_width + ($i + 0.5) * $step}]
  place_pin -pin_name "$scan_in_port\[$i\]" -layer $pin_ver_layer -force_to_die_boundary -location [list [expr {$x - 10}] 0]
  place_pin -pin_name "$scan_out_port\[$i\]" -layer $pin_ver_layer -force_to_die_boundary -location [list [expr {$x + 10}] 0]
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20

# ROOT MUXES
# Each root clock mux is held next to its clock pin, where the trunk starts,
# and its inverter next to the mux.
foreach port {core_clk link_clk} {
  set bterm [$block findBTerm $port]
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match *mux2* [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    fail "$port drives [llength $roots] root muxes"
  }
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu, $core_x0 + $root_inset), $core_x1 - $root_inset)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu, $core_y0 + $root_inset), $core_y1 - $root_inset)}]
  set root [lindex $roots 0]
  place_fixed_near $root $x $y
  lassign [$root getLocation] root_x root_y
  puts [format "root %s at %.2f %.2f" [$root getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
  set root_loads {}
  foreach iterm [[[output_iterm $root] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads [$iterm getInst]
    }
  }
  if {[llength $root_loads] != 1 || ![string match *clkinv* [[[lindex $root_loads 0] getMaster] getName]]} {
    fail "[$root getName] drives [llength $root_loads] cells, not its root inverter"
  }
  place_fixed_near [lindex $root_loads 0] [expr {$x - ($x > $core_x0 + $core_width / 2 ? 8.0 : -8.0)}] $y
  lassign [[lindex $root_loads 0] getLocation] root_x root_y
  puts [format "root %s at %.2f %.2f" [[lindex $root_loads 0] getName] [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
}

# UNIT REGIONS
set members [unit_members $unit_regions $region_net_fanout $region_rounds]
foreach {unit pattern box} $unit_regions {
  if {![dict exists $members $unit]} {
    puts "region $unit: no register matches $pattern, left to connectivity"
    continue
  }
  if {[llength $box] == 0} {
    puts [format "region %-12s %6d cells left to connectivity" $unit [llength [dict get $members $unit]]]
    continue
  }
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  odb::dbBox_create $region [expr {round(($core_x0 + $x0) * $dbu)}] [expr {round(($core_y0 + $y0) * $dbu)}] \
    [expr {round(($core_x0 + $x1) * $dbu)}] [expr {round(($core_y0 + $y1) * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  set area 0.0
  foreach inst [dict get $members $unit] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set fill [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "region %-12s %6d cells, %6.0f um2, %4.1f %% of its box" $unit [llength [dict get $members $unit]] $area $fill]
}

# FIGURES
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [utilization_line]

check_macros
check_supply_pins -floorplanning
write_stage floorplan
