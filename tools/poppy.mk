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

# RESET BENCH
# Link resets at every phase of the core clock, with a check that each signal from the front into the
# units that keep running changes only at a core edge. The fault copy of the RTL asserts the front reset
# at once, as release 1.4 does, and must fail. The simulator's own messages go to an .err file, so the
# log's last line is the bench's verdict.
RESET_DIR = build/reset_bench
RESET_FAULT_RTL = $(patsubst %,$(RESET_DIR)/async/%,$(RTL_FILES))
POPPY_RESET = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --top mstb_reset_tb

reset-bench:
	mkdir -p $(RESET_DIR)
	$(POPPY_RESET) $(RTL_FILES) tests/resets/mstb_reset_tb.sv $(FOURSTATE_MODELS) > $(RESET_DIR)/reset.log \
	  2> $(RESET_DIR)/reset.err || { grep -v 'Reading\|Writing' $(RESET_DIR)/reset.log | tail -20; exit 1; }
	grep '^RESET' $(RESET_DIR)/reset.log
	test "$$(tail -n 1 $(RESET_DIR)/reset.log)" = "RESET PASS"

reset-bench-fault:
	mkdir -p $(RESET_DIR)
	for file in $(RTL_FILES); do mkdir -p $(RESET_DIR)/async/$$(dirname $$file); cp $$file $(RESET_DIR)/async/$$file; done
	sed -i 's/mstb_reset_sync #(.ASYNC_ASSERT(1.b0)) u_front_reset/mstb_reset_sync u_front_reset/' $(RESET_DIR)/async/rtl/mstb_clocks.sv
	! cmp -s rtl/mstb_clocks.sv $(RESET_DIR)/async/rtl/mstb_clocks.sv
	! $(POPPY_RESET) $(RESET_FAULT_RTL) tests/resets/mstb_reset_tb.sv $(FOURSTATE_MODELS) > $(RESET_DIR)/async.log \
	  2> $(RESET_DIR)/async.err
	grep '^RESET CHECK st_mask: .* [1-9][0-9]* off the core edge$$' $(RESET_DIR)/async.log
	grep '^RESET CHECK rot_switch: .* [1-9][0-9]* off the core edge$$' $(RESET_DIR)/async.log
	tail -n 1 $(RESET_DIR)/async.log | grep '^RESET FAIL'

.PHONY: reset-bench reset-bench-fault
