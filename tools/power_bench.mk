# POWER GATE BENCH
# Main bench runs repeated with the clock gate checks, and the unit check of the gates. Each run
# writes its own log, whose last line must read POWER PASS. The SRAM models print every access,
# so the simulator's own messages go to an .err file beside each log.
POWER_DIR = build/power_bench
POWER_RUNS = workload disable reset_core reset_min
POWER_THREADS ?= 4
POWER_BENCH = tb/mstb_tb.sv tests/power/mstb_power_tb.sv
POWER_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --threads $(POWER_THREADS)

power-bench:
	mkdir -p $(POWER_DIR)
	for run in $(POWER_RUNS); do \
	  $(POWER_SIM) --top mstb_power_tb $(RTL_FILES) $(POWER_BENCH) $(FOURSTATE_MODELS) +test=$$run \
	    > $(POWER_DIR)/$$run.log 2> $(POWER_DIR)/$$run.err || true; \
	done
	$(POWER_SIM) --top mstb_gate_tb $(RTL_FILES) tests/power/mstb_gate_tb.sv $(FOURSTATE_MODELS) \
	  > $(POWER_DIR)/gate.log 2> $(POWER_DIR)/gate.err || true
	status=0; \
	for run in $(POWER_RUNS) gate; do \
	  grep -h '^POWER CHECK\|^GATE CHECK' $(POWER_DIR)/$$run.log; \
	  last=$$(tail -n 1 $(POWER_DIR)/$$run.log); \
	  echo "$$run: $$last"; \
	  test "$$last" = "POWER PASS" || status=1; \
	done; \
	exit $$status

# FAULT COPIES
# Each copy of the RTL has one gate fault and must end in POWER FAIL, with misses counted by the
# check that the fault is aimed at.
POWER_FAULT_SIM = $(POWER_SIM) $(patsubst %,$(POWER_DIR)/$$fault/%,$(RTL_FILES)) $(FOURSTATE_MODELS)

power-bench-fault:
	mkdir -p $(POWER_DIR)
	for fault in write_gate skid_gate gate_latch; do \
	  $(PYTHON) tests/power/make_fault.py --fault $$fault --output $(POWER_DIR)/$$fault $(RTL_FILES) || exit 1; \
	done
	for fault in write_gate skid_gate; do \
	  ! $(POWER_FAULT_SIM) --top mstb_power_tb $(POWER_BENCH) +test=workload \
	    > $(POWER_DIR)/$$fault.log 2> $(POWER_DIR)/$$fault.err || exit 1; \
	done
	fault=gate_latch; ! $(POWER_FAULT_SIM) --top mstb_gate_tb tests/power/mstb_gate_tb.sv \
	  > $(POWER_DIR)/gate_latch.log 2> $(POWER_DIR)/gate_latch.err
	grep '^POWER CHECK sram port clocks: .* [1-9][0-9]* misses$$' $(POWER_DIR)/write_gate.log
	grep '^POWER CHECK gated banks: .* [1-9][0-9]* misses$$' $(POWER_DIR)/skid_gate.log
	grep '^GATE CHECK clock gate: .* [1-9][0-9]* misses$$' $(POWER_DIR)/gate_latch.log
	for fault in write_gate skid_gate gate_latch; do \
	  tail -n 1 $(POWER_DIR)/$$fault.log | grep '^POWER FAIL' || exit 1; \
	done

.PHONY: power-bench power-bench-fault
