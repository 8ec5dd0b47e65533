# POWER ESTIMATE
# A stage's netlist runs the bench's workload, and openroad takes tt power from
# that run's activity with the stage's parasitics.
ifeq ($(BUILD),)
$(error tools/power.mk needs BUILD, so include it after the layout settings)
endif

STAGE ?= final
ESTIMATE_CONFIG ?= signoff/mstb.toml
ESTIMATE_BENCH ?= tb/mstb_tb.sv
ESTIMATE_THREADS ?= 4
ESTIMATE_STAGE_DIR = $(BUILD)/$(STAGE)
ESTIMATE_DIR = $(ESTIMATE_STAGE_DIR)/power
ESTIMATE_DEF = $(ESTIMATE_STAGE_DIR)/$(DESIGN).def
ESTIMATE_SPEF ?= $(if $(filter final,$(STAGE)),$(BUILD)/views/$(DESIGN).typical.spef)
ESTIMATE_REFERENCE ?=

# The workload run as sign-off starts it: its plusargs from design.json, then the
# first clock's period.
ESTIMATE_PLUSARGS := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); \
  print(next(a for a in d["bench"]["plusargs"] if "test=workload" in a), "+period_ns=%s" % d["clocks"][0]["period_ns"])')
# The SRAM model drives X on its read data after every clock edge. Sign-off's
# two-state run turns that X into a fixed random word, whose toggles reach the
# packer's capture logic, so the run takes a copy of the model that does the same.
ESTIMATE_SRAM_MODEL = $(KIT_LIBS)/sky130_sram_macros/verilog/$(SRAM).v
ESTIMATE_MODELS = $(ESTIMATE_DIR)/$(SRAM).v $(KIT_LIBS)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT_LIBS)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
ESTIMATE_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= --top mstb_tb --threads $(ESTIMATE_THREADS) --build-threads $(ESTIMATE_THREADS)
ESTIMATE_SRAM_LIB = $(ESTIMATE_DIR)/$(SRAM)_power.lib
ESTIMATE_RUN = $(LAYOUT_ENV) POWER_SRAM_LIB=$(ESTIMATE_SRAM_LIB) PORT_SDC=constraints/common.sdc \
  CLOCK_NETS=$(ESTIMATE_DIR)/clock_nets.txt DEF_FILE=$(ESTIMATE_DEF) $(OPENROAD) -no_init -no_splash -threads $(ESTIMATE_THREADS) -exit

power-estimate: $(SRAM_LEF) $(SRAM_LIB)
	@case "$(STAGE)" in place|cts|route|final) ;; *) echo "STAGE must be place, cts, route or final"; exit 1;; esac
	test -s $(ESTIMATE_DEF)
	rm -rf $(ESTIMATE_DIR) $(ESTIMATE_STAGE_DIR)/power_estimate.rpt
	mkdir -p $(ESTIMATE_DIR)
	sed -e '/reg \[DATA_WIDTH-1:0\]  dout0;/a\  reg [DATA_WIDTH-1:0]  unknown_word = $$urandom;' \
	  -e "s/32'bx/unknown_word/" $(ESTIMATE_SRAM_MODEL) > $(ESTIMATE_DIR)/$(SRAM).v
	test $$(grep -c unknown_word $(ESTIMATE_DIR)/$(SRAM).v) -eq 3
	sed 's/timing_type *: *falling_edge *;/timing_type : combinational;/' $(SRAM_LIB) > $(ESTIMATE_SRAM_LIB)
	test $$(grep -c 'timing_type : combinational;' $(ESTIMATE_SRAM_LIB)) -eq 2
	STEP=netlist NETLIST_OUT=$(ESTIMATE_DIR)/$(DESIGN).v $(ESTIMATE_RUN) scripts/power_estimate.tcl \
	  > $(ESTIMATE_DIR)/netlist.log 2>&1 || { tail -5 $(ESTIMATE_DIR)/netlist.log; exit 1; }
	$(ESTIMATE_SIM) --activity $(ESTIMATE_DIR)/workload.saif --activity-scope mstb_tb.dut \
	  $(ESTIMATE_DIR)/$(DESIGN).v $(ESTIMATE_BENCH) $(ESTIMATE_MODELS) $(ESTIMATE_PLUSARGS) > $(ESTIMATE_DIR)/workload.log 2>&1 \
	  || { grep -v 'Reading\|Writing' $(ESTIMATE_DIR)/workload.log | tail -20; exit 1; }
	$(PYTHON) scripts/power_estimate.py activity --saif $(ESTIMATE_DIR)/workload.saif --log $(ESTIMATE_DIR)/workload.log \
	  --config $(ESTIMATE_CONFIG) --out $(ESTIMATE_DIR)/activity.tsv > $(ESTIMATE_DIR)/header.txt \
	  || { cat $(ESTIMATE_DIR)/header.txt; exit 1; }
	cat $(ESTIMATE_DIR)/header.txt
	STEP=power STAGE=$(STAGE) SPEF_FILE=$(ESTIMATE_SPEF) ACTIVITY=$(ESTIMATE_DIR)/activity.tsv \
	  INSTANCES=$(ESTIMATE_DIR)/instances.tsv $(ESTIMATE_RUN) scripts/power_estimate.tcl > $(ESTIMATE_DIR)/power.log 2>&1 \
	  || { grep -v '^\[INFO' $(ESTIMATE_DIR)/power.log | tail -20; exit 1; }
	grep '^parasitics\|^activity annotated' $(ESTIMATE_DIR)/power.log >> $(ESTIMATE_DIR)/header.txt
	$(PYTHON) scripts/power_estimate.py report --instances $(ESTIMATE_DIR)/instances.tsv --config $(ESTIMATE_CONFIG) \
	  --stage $(STAGE) --header $(ESTIMATE_DIR)/header.txt $(if $(ESTIMATE_REFERENCE),--reference $(ESTIMATE_REFERENCE)) \
	  --out $(ESTIMATE_STAGE_DIR)/power_estimate.rpt

# The estimate must refuse a missing activity file and a failed workload run.
power-estimate-bad: $(SRAM_LEF) $(SRAM_LIB)
	test -s $(ESTIMATE_DEF)
	mkdir -p $(ESTIMATE_DIR)
	! STEP=power STAGE=$(STAGE) ACTIVITY=$(ESTIMATE_DIR)/missing.tsv INSTANCES=$(ESTIMATE_DIR)/bad_instances.tsv \
	  $(ESTIMATE_RUN) scripts/power_estimate.tcl > $(ESTIMATE_DIR)/bad.log 2>&1
	grep 'FAIL: cannot read $(ESTIMATE_DIR)/missing.tsv' $(ESTIMATE_DIR)/bad.log
	printf 'run workload\nBENCH FAIL workload: first failed check: injected\n' > $(ESTIMATE_DIR)/bad_workload.log
	! $(PYTHON) scripts/power_estimate.py activity --saif $(ESTIMATE_DIR)/workload.saif --log $(ESTIMATE_DIR)/bad_workload.log \
	  --config $(ESTIMATE_CONFIG) --out $(ESTIMATE_DIR)/bad_activity.tsv > $(ESTIMATE_DIR)/bad_run.log 2>&1
	grep 'FAIL: the workload run failed' $(ESTIMATE_DIR)/bad_run.log

.PHONY: power-estimate power-estimate-bad
