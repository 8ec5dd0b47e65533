include = ["signoff/mstb_eco1.limits.toml", "signoff/mstb_power.toml", "signoff/mstb_common.toml", "signoff/mstb_eco1_removed.toml"]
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

# Release 1.1's final database is the start. The ECO adds the new cones and
# their repair buffers in free sites and routes their nets; no other cell of
# release 1.1 may move, and the clock tree, ports and pins stay as they are.
# The list of removed cells is generated into its own file.
[frozen]
start = "build/mstb/final/mstb.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the excepted cells are the old cones of u_config.axi_rdata[15:12], the read data register bits that now carry the stream busy flags; the ECO's sweep removes them once nothing reads them"

# ECO TARGETS
# Bounds from the plan (ECO 1 in the documents): the carried cones and their
# repair buffers, the old cones, no start cell resized or moved, and the nets
# with changed pins with the neighbours that the router moves to make way.
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5000
