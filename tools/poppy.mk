# FOUR-STATE SIMULATION
# The four-state bench runs on the RTL, or on a netlist with NETLIST=..., with the
# kit's cell models. The fault run starts without any reset and must fail.
FOURSTATE_DIR = build/fourstate
FOURSTATE_TB = tests/fourstate/mstb_fourstate_tb.sv
FOURSTATE_MODELS = $(KIT_LIBS)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
  $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
FOURSTATE_SOURCES = $(if $(FOURSTATE_NETLIST),$(FOURSTATE_NETLIST),$(RTL_FILES))
POPPY_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --top mstb_fourstate_tb

fourstate:
	mkdir -p $(FOURSTATE_DIR)
	$(POPPY_SIM) $(FOURSTATE_SOURCES) $(FOURSTATE_TB) $(FOURSTATE_MODELS) > $(FOURSTATE_DIR)/fourstate.log 2>&1 \
	  || { grep -v 'Reading\|Writing' $(FOURSTATE_DIR)/fourstate.log | tail -20; exit 1; }
	grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/fourstate.log
	grep '^FOURSTATE' $(FOURSTATE_DIR)/fourstate.log

fourstate-fault:
	mkdir -p $(FOURSTATE_DIR)
	! $(POPPY_SIM) $(FOURSTATE_SOURCES) $(FOURSTATE_TB) $(FOURSTATE_MODELS) +skip_reset > $(FOURSTATE_DIR)/fault.log 2>&1
	grep 'FOURSTATE FAIL' $(FOURSTATE_DIR)/fault.log

.PHONY: fourstate fourstate-fault

# SCAN SHIFT SIMULATION
# Shifts a pattern through every chain of a stitched netlist; the fault run cuts
# one chain in a copy of the netlist and must fail.
SCAN_NETLIST ?= build/mstb/place/mstb.v
SCAN_CHAINS ?= build/mstb/place/scan_chains.txt
SCAN_DIR = build/scan
SCAN_LENGTHS = $(shell awk '/^chain/ {printf "+length%s=%s ", $$2, $$6}' $(SCAN_CHAINS))
POPPY_SCAN = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --top mstb_scan_tb

scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(POPPY_SCAN) $(SCAN_NETLIST) tests/scan/mstb_scan_tb.sv $(FOURSTATE_MODELS) $(SCAN_LENGTHS) > $(SCAN_DIR)/scan.log 2>&1 \
	  || { grep -v 'Reading\|Writing' $(SCAN_DIR)/scan.log | tail -20; exit 1; }
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log
	grep '^chain\|^SCAN' $(SCAN_DIR)/scan.log

scan-shift-fault: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --output $(SCAN_DIR)/broken.v
	! $(POPPY_SCAN) $(SCAN_DIR)/broken.v tests/scan/mstb_scan_tb.sv $(FOURSTATE_MODELS) $(SCAN_LENGTHS) > $(SCAN_DIR)/fault.log 2>&1
	grep 'SCAN FAIL' $(SCAN_DIR)/fault.log

.PHONY: scan-shift scan-shift-fault

# MSA BENCH
# The sign-off configuration's extra bench, each of its runs on the RTL in the simulator.
MSA_DIR ?= build/msa
MSA_TESTS = frames act_reset
POPPY_MSA = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --top mstb_msa_tb

msa-bench:
	mkdir -p $(MSA_DIR)
	for test in $(MSA_TESTS); do \
	  $(POPPY_MSA) $(RTL_FILES) tests/msa/mstb_msa_tb.sv $(FOURSTATE_MODELS) +test=$$test > $(MSA_DIR)/$$test.log 2>&1 \
	    || { grep -v 'Reading\|Writing' $(MSA_DIR)/$$test.log | tail -20; exit 1; }; \
	  grep -q '^BENCH PASS' $(MSA_DIR)/$$test.log || exit 1; \
	  grep '^BENCH' $(MSA_DIR)/$$test.log; \
	done

.PHONY: msa-bench
