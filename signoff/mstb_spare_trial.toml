include = ["signoff/mstb.limits.toml", "signoff/mstb_power.toml", "signoff/mstb_common.toml"]
design = "design.json"

# The use trial wires one spare of each kind into the final design by metal
# alone, with the function unchanged, so the netlist is still the RTL's.
[files]
synth = "build/mstb/synth/mstb.v"
def = "build/mstb_spare_trial/final/mstb.def"
gds = "build/mstb_spare_trial/final/mstb.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mstb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Every cell and the fill stay in place, and only wires and vias change.
[frozen]
start = "build/mstb/final/mstb.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
