include = ["signoff/mstb.limits.toml", "signoff/mstb_power.toml", "signoff/mstb_common.toml"]
design = "design.json"

# Idle power of the final layout, for the serializer's idle budget. Run it
# with --only power, since every other check is the release configuration's on
# the same files.
[files]
synth = "build/mstb/synth/mstb.v"
def = "build/mstb/final/mstb.def"
gds = "build/mstb/final/mstb.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/mstb/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# IDLE WINDOW
# The register run keeps STREAM_ENABLE at 0 throughout and starts the link after
# its register tests. The framer locks at 27.34 us and holds steering until the
# first ACT switch at 29.47 us. The window closes before the pending-table sweep
# ends at 70.6 us, ahead of the EVENTS sweep, the link-clock stop and the resets.
# Over the window an MTP header arrives every 16 link words, an ACT switches the
# table every 112 words, the payload slots carry data that the disabled streams
# drop, no container is sent, and the AXI port carries 12 writes and 140 reads.
[power]
workload = "test=axi"
from_ns = 30000
to_ns = 70000
