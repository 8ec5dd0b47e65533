# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

SYNTH_THREADS ?= 4
EQCHECK_THREADS ?= 4
PNR_THREADS ?= 4

# Layout scripts run as $(PNR) SCRIPT.tcl from the project's root, with the
# router's own steps in a hook file.
LAYOUT_HOOKS = tools/router_hooks.tcl
PNR = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# KIT VIEWS
KIT_LIBS = $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB = $(KIT_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_KIT_LIB = $(KIT_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Run-time copy of the SRAM view without its 0.04 ns limit on addr0, addr1 and wmask0, which no cell meets and
# which stops timing repair. The SDC holds those pins to its own limit.
SRAM_LIB = build/synth/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

$(SRAM_LIB): $(SRAM_KIT_LIB)
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;//' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# SYNTHESIS
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR = build/mstb/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mstb.v
SYNTH_SDC = $(SYNTH_DIR)/func.sdc

$(eval $(call content_stamp,synth,design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc $(SRAM_LIB)))
$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SRAM_LIB) constraints/func.sdc $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h 'FLOW-040\|FLOW-046' $(SYNTH_DIR)/synth.log
	cp constraints/func.sdc constraints/common.sdc $(SYNTH_DIR)/

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# make eqcheck EQ_NETLIST=build/mstb/place/mstb.v EQ_SCAN=1 proves a netlist with stitched chains.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= build/synth/eqcheck
EQ_SCAN ?= 0

eqcheck: $(EQ_NETLIST) $(SRAM_LIB)
	EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) EQCHECK_THREADS=$(EQCHECK_THREADS) SLOW_LIB=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) \
	  tools/eqcheck.sh $(EQ_NETLIST) $(EQ_DIR) $(EQ_SCAN) $(SYNTH_DIR)/stages $(RTL_FILES)

# The layout calls the proof by this name, which does not name the tool.
equivalence: eqcheck

.PHONY: synth eqcheck equivalence

include tools/poppy.mk
include tools/power_bench.mk

# ECO SYNTHESIS
# The patched copy of the RTL is synthesized with the same script and settings as the released design.
ifneq ($(ECO),)
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/mstb.v

$(eval $(call content_stamp,$(ECO)_synth,$(ECO_BUILD)/design.json $(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/common.sdc $(SRAM_LIB)))
$(ECO_SYNTH_NETLIST): $(STAMPS)/$(ECO)_synth
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(SRAM_LIB) constraints/func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -h 'FLOW-040\|FLOW-046' $(ECO_SYNTH_DIR)/synth.log
	cp constraints/func.sdc constraints/common.sdc $(ECO_SYNTH_DIR)/

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-synth
endif
