# DESIGN
proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set design mstb
set build_dir [env_or BUILD_DIR build/mstb]
set netlist [env_or NETLIST $build_dir/synth/mstb.v]
set sdc_file [env_or SDC_FILE constraints/func.sdc]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
# Run-time copies of the SRAM views: the LEF gains antenna gate areas and the
# Liberty loses the 0.04 ns input slew limit that stops repair_design.
set macro_lefs [list [env_or SRAM_LEF $build_dir/views/$sram_master.lef]]
set macro_libs [list [env_or SRAM_LIB build/synth/${sram_master}_TT_1p8V_25C.lib]]
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set site_width 0.46
set row_height 2.72
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
set pin_hor_layer met3
set pin_ver_layer met2

# CORE SIZE
# Utilization counts standard cells, taps and macros over the core. The cells
# are taken at 0.40 mm2 after scan swap and the taps at 0.06 mm2 (one 1.25 um2
# tap every 28 um of row, less the rows under the macros), so at 45% the core is
# (0.40 + 0.06 + 2.276) / 0.45 = 6.08 mm2, or 2.847 x 2.135 mm in 4:3.
set planned_cell_area 400000.0
set planned_tap_area 60000.0
set macro_width 683.1
set macro_height 416.54
set macro_count 8
set target_utilization 0.45
set core_area [expr {($planned_cell_area + $planned_tap_area + $macro_count * $macro_width * $macro_height) / $target_utilization}]
set core_height [expr {round(sqrt($core_area * 3.0 / 4.0) / $row_height) * $row_height}]
set core_width [expr {round($core_height * 4.0 / 3.0 / $site_width) * $site_width}]

# Four rows and 22 sites of margin hold the pins and the ends of the met5 straps.
set core_margin_x [expr {22 * $site_width}]
set core_margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# MACRO BLOCK
# Two columns (A at bits 31:0 west, B at bits 63:32 east) and one row a stream.
# The block hangs from the north edge, which is nearest the core clock pin, and
# the rows left over at the south stay open to the bands. Rows 0 and 1 turn
# their write sides east (MY and R180), so that their unpackers sit in the east
# band within reach of the core clock trunk, and rows 2 and 3 keep theirs west
# (R0 and MX). Write edges still face each other across W12 and read edges
# across R01 and R23. Streams 0 and 3 take the registered far copy of the
# stream bus, so they fill the two eastern rows.
set west_band 950.0
set column_channel 60.0
set outer_channel 60.0
# Channel widths follow the routed demand of release run 18, counted as
# horizontal met1 and met3 wires across each channel at eight points along the
# block: W12 carried about 170 and 110 of its 238 and 119 tracks at every point
# and R23 about 280 and 190 of 398 and 199 in its west third, where global
# routes of other placements overflowed by up to 34 and 45 tracks, while W3
# carried at most 51 and 65 of 342 and 171, W0 38 and 50 of 159 and 79, and
# R01 121 and 87 of 238 and 119. W3 gives up 38 um and R01 5 um, so that W12
# gains 30 um and R23 16 um. W3 still carries the trunk's heads to the west
# band on met3 and met4, which the clock stage and the ECO hold there.
set north_channel 78.0
# Channels below rows 3, 2 and 1 (R23, W12, R01). R23 carries the read edges
# of rows 2 and 3 and the buses between the west band and the east band (the
# far stream bus, the stream timing values into the recovery and the status
# into the config); W12 carries the write edges of rows 1 and 2, whose
# unpackers sit in opposite bands, so each write bus runs the length of the
# other column.
set inner_channels {150.0 110.0 75.0}
set macro_halo 2.0
set row_orient {MY R180 R0 MX}
set row_streams {0 3 2 1}   ;# stream held by each row, from the south

# PLACEMENT REGIONS
# Core-relative boxes in um. Every core_clk unit lies within the reach of the
# clock trunk, which leaves the south-west corner to the link side of the
# ingress. The unpackers of rows 0 and 1 and the recovery sit in the east band,
# those of rows 2 and 3 beside the west mouths of their write channels, and the
# framer with the core side of the ingress and the config in the north of the
# west band. The eastern unpackers sit at half density beside their write
# mouths, which leaves the east mouth of R01 to the read data. Synthesis keeps the names of registers only, so a gate joins the
# unit that most of its neighbours belong to, over nets of up to 24 pins and in
# 3 rounds. The framer's far copy of the stream bus belongs to no unit, so that
# it settles between the framer and the eastern unpackers.
set unit_regions {
  ingress_core {^u_ingress\.(read_|in_|aligned_before|u_aligned_sync|g_pointer_sync\W+\d+\W+u_write_to_core)} { 420 1100  650 1250}
  ingress      {^u_ingress\W}                        {  20  420  550  900}
  framer_far   {^u_framer\.st_far_}                  {}
  framer       {^u_framer\W}                         { 300 1260  640 1680}
  stream0      {^g_stream\W*0\W+u_(unpacker|fifo)\W} {2400   20 2830  370}
  stream3      {^g_stream\W*3\W+u_(unpacker|fifo)\W} {2400  720 2830 1070}
  stream2      {^g_stream\W*2\W+u_(unpacker|fifo)\W} { 650  880  940 1400}
  stream1      {^g_stream\W*1\W+u_(unpacker|fifo)\W} { 650 1620  940 2130}
  recovery     {^u_recovery\W}                       {2400 1640 2830 2120}
  config       {^u_config\W}                         { 200 1700  640 2130}
}

# The config registers hold values that change only on an AXI write, and a
# gate that one of them drives joins the unit of its other neighbours. Voted
# into the config region, the stream enable's gates pulled the eastern
# unpackers' MSA capture 1.9 mm west and back (-0.81 ns at ss, routed).
set region_static_units {config}
set region_net_fanout 24
set region_rounds 3

# SPARE CELLS
# Islands of the mix below among each region's registers, in proportion to
# their count and at least one a region. The packer and the clock unit have no
# placement region and are found by their registers' names. The mix and count
# are derived in the spare cell plan.
set spare_regions {
  ingress      {}
  ingress_core {}
  framer       {}
  stream0      {}
  stream1      {}
  stream2      {}
  stream3      {}
  recovery     {}
  config       {}
  packer       {^u_packer\W}
  clocks       {^u_clocks\W}
}
set spare_islands 30
set spare_mix {
  nand2 sky130_fd_sc_hd__nand2_2      2
  nor2  sky130_fd_sc_hd__nor2_2       2
  inv   sky130_fd_sc_hd__inv_4        2
  buf   sky130_fd_sc_hd__buf_4        1
  aoi21 sky130_fd_sc_hd__a21oi_2      1
  aoi22 sky130_fd_sc_hd__a22oi_2      1
  oai21 sky130_fd_sc_hd__o21ai_2      1
  oai22 sky130_fd_sc_hd__o22ai_2      1
  xor2  sky130_fd_sc_hd__xor2_2       1
  mux2  sky130_fd_sc_hd__mux2_2       1
  delay sky130_fd_sc_hd__dlygate4sd3_1 1
  diode sky130_fd_sc_hd__diode_2      2
  flop  sky130_fd_sc_hd__sdfrtp_1     2
}
set spare_clock_gate {clock_gate sky130_fd_sc_hd__sdlclkp_4 1}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_free_kinds {flop}  ;# no dont_touch: the tree builder stops on such a flop
set spare_macro_margin 12.0
set spare_edge_band 40.0
set spare_footprint 80.0

# PINS
# Each span is a share of its die edge, counted from the west or south end.
set pin_groups {
  left   {0.30 0.52} {phy_* link_clk link_rst_n}
  right  {0.53 0.76} {container_*}
  top    {0.03 0.33} {axi_* cfg_clk_out cfg_rst_n}
  top    {0.90 0.97} {scan_clk scan_en scan_mode core_rst_n}
}
set core_clock_pin_offset 12.0
set root_inset 10.0
set scan_pin_span {0.06 0.94}

# POWER GRID
# About 40 mW (25 mA a rail at 1.60 V) is fed from both die edges along the met5
# straps. A strap of width w across the 2.87 mm die is 0.0285 * 2870 / w ohm,
# and with an even load its middle sags by I * R / 8. With 1.6 um straps every
# 54.4 um, 39 carry each rail, so the sag is 0.64 mA * 51 ohm / 8 = 4.1 mV, and
# twice that for a load that gathers in the macro block. The met4 straps are
# under 28 um from a met5 strap of their net and the rails under 40 um from a
# met4 strap, which adds well under 1 mV, so the grid meets 32 mV with margin.
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set met4_width 1.6
set met4_pitch 80.0
set met4_offset 20.0
set met5_width 1.6
set met5_pitch 54.4
set met5_offset 13.6

# SCAN
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sky130_fd_sc_hd__buf_2
set sync_first_stage {\Wmeta\W}

# PLACEMENT
set place_density 0.45
set clock_periods {core_clk 13.3333 link_clk 14.8148 cfg_clk 26.6667}
set core_wns_target -0.67

# ROUTED TIMING
# Ohms a cut, the kit's typical values (rcl1 and rcvia to rcvia4 of its model
# parameters). Extraction takes the database's cut resistance, to which the
# platform's RC script gives 0.38 ohm on via3 and 0.006 ohm on via4.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# Setup allowance in ns by launch and capture clock, on top of the SDC's
# uncertainty. The layout tool's extraction reads less coupling on long wires
# than sign-off's, and each figure is the largest amount by which the flow's
# slow-corner slack at an endpoint exceeded sign-off's on either layout of
# release run 22, rounded up to 0.05 ns (timing correlation run record).
set setup_allowance {
  core_clk    core_clk    0.40
  core_clk    cfg_clk     0.60
  cfg_clk     cfg_clk     1.25
  cfg_clk     core_clk    0.30
  cfg_clk_out cfg_clk     0.20
  cfg_clk     cfg_clk_out 0.05
  link_clk    link_clk    0.15
}
