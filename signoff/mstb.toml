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

# The main bench sends the same MSA bytes in every frame, so an MSA taken at the wrong
# byte index goes unseen there. This bench changes every MSA field from frame to frame,
# gives stream 3 whole link words with odd line starts, and sends a broken ACT across
# link and core resets.
[[extra_bench]]
top = "mstb_msa_tb"
files = ["tests/msa/mstb_msa_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=frames", "+test=act_reset"]
