include = ["signoff/mstb.limits.toml", "signoff/mstb_power.toml", "signoff/mstb_common.toml"]
design = "design.json"

[files]
synth = "build/mstb/synth/mstb.v"
def = "build/mstb/final/mstb.def"
gds = "build/mstb/final/mstb.gds"

# The layout reads a run-time copy of the SRAM LEF that gives each input an
# antenna gate area, so that the router protects the nets into it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mstb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Release 1.3's power target: workload power at tt from the power check, on the
# workload run and window of release 1.2, from 131.6 mW in release run 22.
[[goal]]
figure = "power_mw"
max = 110
