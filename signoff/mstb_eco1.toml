include = ["signoff/mstb_eco1.limits.toml", "signoff/mstb_power.toml", "signoff/mstb_common.toml"]
design = "build/mstb_eco1/design.json"

# The ECO's sources are the patched copy that make writes from eco/, and its
# netlist is that copy synthesized again. The layout is release 1.1's final
# database with the changed cones carried in.
[files]
synth = "build/mstb_eco1/synth/mstb.v"
def = "build/mstb_eco1/final/mstb.def"
gds = "build/mstb_eco1/final/mstb.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mstb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
