# USE TRIAL
# One spare of each kind in the config region's first island is wired in by
# metal alone, with the function unchanged: the output net of a config
# register near the island runs through a chain of the logic spares and the
# delay cell, each with its other inputs tied so that it passes or inverts, to
# one of its loads, and a diode sits on the chain's end. Both spare flops take the chain's end, the first on the register's
# own leaf clock net and the second behind the island's clock gate on that
# net, with the register's reset.
set island config_0
set chain_slack 8.0
set reach 200.0

# REGISTER AND LOAD
# The config register nearest the island whose output has a functional load
# with at least chain_slack ns of setup slack, so that the chain's delay stays
# clear of sign-off's limits.
set tie [$block findInst spare_${island}_tie]
if {$tie eq "NULL"} {
  fail "no spare island $island"
}
lassign [$tie getLocation] tie_x tie_y
set best ""
foreach inst [$block getInsts] {
  if {![string match u_config.* [$inst getName]] || ![string match *sdfrtp* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $tie_x) + abs($y - $tie_y)) / double($dbu)}]
  if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || [[$inst findITerm RESET_B] getNet] eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} {
      continue
    }
    set pin [get_pins [$iterm getName /]]
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack > $chain_slack} {
      set best [list $inst $iterm $slack]
      set best_distance $distance
      break
    }
  }
}
if {$best eq ""} {
  fail "no config register within $reach um of island $island has a load with $chain_slack ns of slack"
}
lassign $best register load slack
set source [[$register findITerm Q] getNet]
set leaf [[[$register findITerm CLK] getNet] getName]
set reset [[[$register findITerm RESET_B] getNet] getName]
summary_line [format "register %s, load %s (setup slack %.3f ns), %.1f um from the island" \
  [$register getName] [$load getName /] $slack $best_distance]

# CHAIN
set high [tie_high $island]
set low spare_${island}_low
set cell spare_${island}
set load_inst [[$load getInst] getName]
set load_pin [[$load getMTerm] getName]
rewire ${cell}_buf_0   A  [$source getName]
rewire ${cell}_buf_0   X  spare_trial_1
rewire ${cell}_inv_0   A  spare_trial_1
rewire ${cell}_inv_0   Y  spare_trial_2
rewire ${cell}_nand2_0 A  spare_trial_2
rewire ${cell}_nand2_0 B  $high
rewire ${cell}_nand2_0 Y  spare_trial_3
rewire ${cell}_nor2_0  A  spare_trial_3
rewire ${cell}_nor2_0  Y  spare_trial_4
rewire ${cell}_aoi21_0 A1 spare_trial_4
rewire ${cell}_aoi21_0 A2 $high
rewire ${cell}_aoi21_0 Y  spare_trial_5
rewire ${cell}_oai21_0 A1 spare_trial_5
rewire ${cell}_oai21_0 B1 $high
rewire ${cell}_oai21_0 Y  spare_trial_6
rewire ${cell}_aoi22_0 A1 spare_trial_6
rewire ${cell}_aoi22_0 A2 $high
rewire ${cell}_aoi22_0 Y  spare_trial_7
rewire ${cell}_oai22_0 A1 spare_trial_7
rewire ${cell}_oai22_0 B1 $high
rewire ${cell}_oai22_0 Y  spare_trial_8
rewire ${cell}_xor2_0  A  spare_trial_8
rewire ${cell}_xor2_0  B  $high
rewire ${cell}_xor2_0  X  spare_trial_9
rewire ${cell}_mux2_0  A0 spare_trial_9
rewire ${cell}_mux2_0  X  spare_trial_10
rewire ${cell}_delay_0 A  spare_trial_10
rewire ${cell}_delay_0 X  spare_trial_11
rewire ${cell}_diode_0 DIODE spare_trial_11
rewire $load_inst $load_pin spare_trial_11

# FLOPS AND CLOCK GATE
rewire ${cell}_clock_gate_0 CLK  $leaf
rewire ${cell}_clock_gate_0 GATE $high
rewire ${cell}_clock_gate_0 GCLK spare_trial_gated
rewire ${cell}_flop_0 CLK     $leaf
rewire ${cell}_flop_0 D       spare_trial_11
rewire ${cell}_flop_0 RESET_B $reset
rewire ${cell}_flop_1 CLK     spare_trial_gated
rewire ${cell}_flop_1 D       spare_trial_11
rewire ${cell}_flop_1 RESET_B $reset
