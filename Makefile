# CONTENT STAMPS
# A stage's stamp is rewritten only when the digest of its inputs changes, so a
# stage is redone when an input's content changes and not when only its date
# does.
STAMPS = build/mstb/stamps

define content_stamp
$$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

FORCE:

# A functional ECO on a released database is built on a patched copy of the
# sources, in a folder of its own: ECO=NAME takes its patches and changed
# registers from eco/NAME and its sign-off configuration from signoff/NAME.toml.
ECO ?=
ECO_BUILD = build/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_RTL_FILES = $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))

include tools/tools.mk

DESIGN = mstb
# LAYOUT=NAME points the finishing, view and report rules at an ECO's layout,
# whose final database the ECO stage writes.
LAYOUT ?= $(DESIGN)
BUILD = build/$(LAYOUT)
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/func.sdc
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF = build/$(DESIGN)/views/$(SRAM).lef
PLATFORM_LEF = $(FLOW_HOME)/platforms/sky130hd/lef
# The router's hooks count as a flow library, so a stage is redone when they change.
FLOW_LIB = $(wildcard flow/lib/*.tcl) $(LAYOUT_HOOKS)
LAYOUT_ENV = BUILD_DIR=$(BUILD) NETLIST=$(NETLIST) SDC_FILE=$(SDC) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB)
OPENROAD ?= openroad
PYTHON ?= python3

# Workload power estimate on a stage's own database (make power-estimate STAGE=...).
include tools/power.mk

all: place check-floorplan trunk-estimate picture

# MACRO VIEWS
# The SRAM LEF gives its inputs no antenna gate area, so a copy with 0.06 um2 on
# each input lets the router protect the nets into it.
$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@
	test $$(grep -c 'DIRECTION INPUT' $@) -eq $$(grep -c ANTENNAGATEAREA $@)

# FLOORPLAN
$(eval $(call content_stamp,floorplan,$(NETLIST) $(SRAM_LEF) $(SRAM_LIB) flow/mstb/setup.tcl flow/mstb/floorplan.tcl $(FLOW_LIB)))
$(BUILD)/floorplan/$(DESIGN).odb: $(STAMPS)/floorplan
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	grep -E '^(die|utilization|channel|region|root)' $(@D)/floorplan.log

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# PLACEMENT
$(eval $(call content_stamp,place,$(BUILD)/floorplan/$(DESIGN).odb $(SDC) constraints/common.sdc flow/mstb/place.tcl $(FLOW_LIB)))
$(BUILD)/place/$(DESIGN).odb: $(STAMPS)/place
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	cat $(@D)/summary.rpt

place: $(BUILD)/place/$(DESIGN).odb

# LAYOUT CHECKS
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --setup flow/mstb/setup.tcl --limits signoff/mstb.limits.toml \
  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF)

check-floorplan: place
	$(CHECK_FLOORPLAN) --floorplan-def $(BUILD)/floorplan/$(DESIGN).def --def $(BUILD)/place/$(DESIGN).def \
	  --chains $(BUILD)/place/scan_chains.txt --spares $(BUILD)/place/spares.rpt

# The case holds the placed macros and pins with one macro flipped, and the
# check must reject it for that reason. It must also reject a copy of the
# placed DEF with spare_ingress_0_nand2_0 moved 50 um east of the ingress
# region, and a chain list with spare_ingress_0_flop_0 added to chain 0.
FLOORPLAN_FAULTS = $(BUILD)/floorplan_faults

check-floorplan-bad: $(SRAM_LEF) place
	! $(CHECK_FLOORPLAN) --def tests/cases/floorplan_flipped_macro.def --only outline,macros,pins,blockages \
	  > $(BUILD)/check_floorplan_bad.log 2>&1
	grep 'FAIL macros' $(BUILD)/check_floorplan_bad.log
	mkdir -p $(FLOORPLAN_FAULTS)
	sed -E 's/^(    - spare_ingress_0_nand2_0 [^(]*\( )[0-9]+ /\1610120 /' $(BUILD)/place/$(DESIGN).def \
	  > $(FLOORPLAN_FAULTS)/spare_moved.def
	! cmp -s $(BUILD)/place/$(DESIGN).def $(FLOORPLAN_FAULTS)/spare_moved.def
	! $(CHECK_FLOORPLAN) --def $(FLOORPLAN_FAULTS)/spare_moved.def --spares $(BUILD)/place/spares.rpt --only spares \
	  > $(FLOORPLAN_FAULTS)/spare_moved.log 2>&1
	grep '^FAIL spares' $(FLOORPLAN_FAULTS)/spare_moved.log
	grep '^  fault: spare_ingress_0_nand2_0 at 610.1, [0-9.]* lies outside region ingress$$' $(FLOORPLAN_FAULTS)/spare_moved.log
	awk '{ print } /^chain 0 / { print "  spare_ingress_0_flop_0" }' $(BUILD)/place/scan_chains.txt \
	  > $(FLOORPLAN_FAULTS)/spare_chained.txt
	! $(CHECK_FLOORPLAN) --def $(BUILD)/place/$(DESIGN).def --chains $(FLOORPLAN_FAULTS)/spare_chained.txt --only scan \
	  > $(FLOORPLAN_FAULTS)/spare_chained.log 2>&1
	grep '^FAIL scan: spare flop spare_ingress_0_flop_0 stands on chain 0$$' $(FLOORPLAN_FAULTS)/spare_chained.log

# Each stage check must stop the run on its own fault, put into a copy of the
# placed database.
STAGE_FAULTS = sdc endpoint macro supply

check-stage-faults: place
	mkdir -p $(BUILD)/fault_cases
	for fault in $(STAGE_FAULTS); do \
	  FAULT=$$fault $(LAYOUT_ENV) $(PNR) flow/mstb/fault_cases.tcl > $(BUILD)/fault_cases/$$fault.log 2>&1; \
	  status=$$?; grep '^FAIL' $(BUILD)/fault_cases/$$fault.log && test $$status -eq 1 \
	    || { echo "fault $$fault: exit $$status without its FAIL line"; exit 1; }; \
	done

# The case is written from a floorplan and kept, so regenerate it only when the
# floorplan's macros, pins or blockages move.
flipped-case: $(BUILD)/floorplan/$(DESIGN).odb
	$(PYTHON) scripts/make_flipped_case.py $(BUILD)/floorplan/$(DESIGN).def tests/cases/floorplan_flipped_macro.def

# The listed misses of the trunk pass as such, and anything beyond them fails.
TRUNK_ESTIMATE = $(PYTHON) scripts/trunk_estimate.py --def $(BUILD)/place/$(DESIGN).def \
  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) --lib $(SLOW_LIB) --known-miss tests/trunk_known_misses.txt
ROUTED_TRUNK = $(BUILD)/final/trunk_slow.rpt

trunk-estimate: place
	$(TRUNK_ESTIMATE) --report $(BUILD)/place/trunk_estimate.rpt

trunk-estimate-routed: place $(ROUTED_TRUNK)
	$(TRUNK_ESTIMATE) --routed $(ROUTED_TRUNK) --report $(BUILD)/place/trunk_estimate_routed.rpt

# The clock stage places a clone at every group of sinks, so a stream 3 flop
# moved alone to the west band gets a clone 4.0 mm from the pin, which the
# estimate must reject.
trunk-estimate-bad: place
	! $(TRUNK_ESTIMATE) --move-instance 'g_stream[3].u_fifo.marker_address[0][0]$$_DFFE_PP_' 200 800 \
	  --report $(BUILD)/place/trunk_estimate_bad.rpt > $(BUILD)/trunk_estimate_bad.log 2>&1
	grep '^FAIL reach' $(BUILD)/trunk_estimate_bad.log

# Each SRAM clock pin gets a clone whose tree is one inverter, about 0.3 ns
# shorter than a full clone's. With stream 3's A macro moved to the
# south-west corner its clones came last on the trunk and set the aim until
# release 1.2, and the spread failed. With the port gates of release 1.3 the
# balance holds the spread at 0.244 ns there, and that move fails the reach
# and insertion rules only. The spread rule is shown to fail on the trunk as
# first built, with no pads or trims (0.565 ns on the placement of commit c5df711).
trunk-estimate-spread-bad: place
	! $(TRUNK_ESTIMATE) --move-instance 'g_stream[3].u_fifo.u_ram.u_sram_a' 10.12 10.88 \
	  --report $(BUILD)/place/trunk_estimate_macro_moved.rpt > $(BUILD)/trunk_estimate_macro_moved.log 2>&1
	grep '^FAIL reach' $(BUILD)/trunk_estimate_macro_moved.log
	! $(TRUNK_ESTIMATE) --no-balance \
	  --report $(BUILD)/place/trunk_estimate_spread_bad.rpt > $(BUILD)/trunk_estimate_spread_bad.log 2>&1
	grep '^FAIL gate_spread' $(BUILD)/trunk_estimate_spread_bad.log

# The met5 strap ends at the west and east die edges, as feed points for the IR check.
# The committed copy is remade only when the grid or the outline moves.
power-sources: $(BUILD)/floorplan/$(DESIGN).odb
	$(PYTHON) scripts/supply_sources.py --def $(BUILD)/floorplan/$(DESIGN).def > signoff/mstb_power.toml

# PICTURE
picture: $(BUILD)/place/$(DESIGN).png

$(BUILD)/place/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	  DEF_FILE=$(BUILD)/place/$(DESIGN).def IMAGE=$@ $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/layout_picture.tcl

.PHONY: all floorplan place check-floorplan check-floorplan-bad check-stage-faults flipped-case power-sources trunk-estimate \
  trunk-estimate-routed trunk-estimate-bad trunk-estimate-spread-bad picture

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the tally line closes the log.
SIGNOFF ?= signoff
CI_DIR = build/ci
CI_STEPS = ci-function ci-place ci-equivalence ci-early check-floorplan check-floorplan-bad trunk-estimate trunk-estimate-bad \
  trunk-estimate-spread-bad check-stage-faults \
  fourstate fourstate-fault ci-fourstate-netlist scan-shift scan-shift-fault power-bench power-bench-fault \
  reset-bench reset-bench-fault

# The function step needs only the sources, so it runs beside the other steps.
# Those stay in one chain, because every make call rewrites the content stamps
# and both four-state steps write the same log. At most 10 threads run, 6 in
# the function step and 4 in the chain.
CI_BESIDE = $(filter ci-function,$(CI_STEPS))
CI_CHAIN = $(filter-out $(CI_BESIDE),$(CI_STEPS))

define ci_lane
for step in $(1); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$$result $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.status; \
done
endef

ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.status; \
	$(MAKE) --no-print-directory -j 2 ci-beside ci-chain; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=FAIL; seconds=; read result seconds < $(CI_DIR)/$$step.status; \
	  if [ "$$result" = PASS ]; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($${seconds:-no result}$${seconds:+ s})"; tail -15 $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-beside:
	@$(call ci_lane,$(CI_BESIDE))

ci-chain:
	@$(call ci_lane,$(CI_CHAIN))

ci-function:
	$(SIGNOFF) run signoff/mstb.toml --only lock,design,bench,coverage,mutants -j 6 --out $(CI_DIR)/function

ci-place: place
	cat $(BUILD)/place/summary.rpt

ci-equivalence: place
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(BUILD)/place/$(DESIGN).v EQ_SCAN=1 EQ_DIR=$(CI_DIR)/equivalence

ci-early: place
	$(SIGNOFF) run signoff/mstb.toml --early $(BUILD)/place/$(DESIGN).def --out $(CI_DIR)/early

ci-fourstate-netlist: place
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(BUILD)/place/$(DESIGN).v

.PHONY: ci ci-beside ci-chain ci-function ci-place ci-equivalence ci-early ci-fourstate-netlist

# CLOCK TREE
$(eval $(call content_stamp,cts,$(BUILD)/place/$(DESIGN).odb $(SDC) constraints/common.sdc flow/mstb/clock.tcl $(FLOW_LIB)))
$(BUILD)/cts/$(DESIGN).odb: $(STAMPS)/cts
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/clock.tcl > $(@D)/clock.log 2>&1 || (tail -20 $(@D)/clock.log; exit 1)
	cat $(@D)/summary.rpt

cts: $(BUILD)/cts/$(DESIGN).odb

# ROUTING
$(BUILD)/route/$(DESIGN).odb: PNR_THREADS = 8
$(eval $(call content_stamp,route,$(BUILD)/cts/$(DESIGN).odb flow/mstb/route.tcl $(FLOW_LIB)))
$(BUILD)/route/$(DESIGN).odb: $(STAMPS)/route
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	cat $(@D)/summary.rpt

route: $(BUILD)/route/$(DESIGN).odb

# CLOCK BALANCE ECO
$(BUILD)/eco/$(DESIGN).odb: PNR_THREADS = 8
$(eval $(call content_stamp,eco,$(BUILD)/route/$(DESIGN).odb flow/mstb/eco.tcl constraints/shift.sdc $(FLOW_LIB)))
$(BUILD)/eco/$(DESIGN).odb: $(STAMPS)/eco
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	grep '^round' $(@D)/balance.rpt
	cat $(@D)/summary.rpt

eco: $(BUILD)/eco/$(DESIGN).odb

# SLOW-CORNER REPAIR
# Setup, slew and load at the slow corner alone, as sign-off times them; see
# the stage's script for why one corner a session.
$(BUILD)/eco_slow/$(DESIGN).odb: PNR_THREADS = 8
$(eval $(call content_stamp,eco_slow,$(BUILD)/eco/$(DESIGN).odb flow/mstb/eco_slow.tcl $(SDC) constraints/common.sdc $(FLOW_LIB)))
$(BUILD)/eco_slow/$(DESIGN).odb: $(STAMPS)/eco_slow
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/eco_slow.tcl > $(@D)/eco_slow.log 2>&1 || (tail -20 $(@D)/eco_slow.log; exit 1)
	cat $(@D)/summary.rpt

eco-slow: $(BUILD)/eco_slow/$(DESIGN).odb

# FINISHING
FINAL = $(BUILD)/final/$(DESIGN)
KIT_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

ifeq ($(LAYOUT),$(DESIGN))
$(eval $(call content_stamp,final,$(BUILD)/eco_slow/$(DESIGN).odb flow/mstb/finish.tcl $(FLOW_LIB)))
$(FINAL).odb: $(STAMPS)/final
	mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR) flow/mstb/finish.tcl > $(@D)/finish.log 2>&1 || (tail -20 $(@D)/finish.log; exit 1)
	cat $(@D)/summary.rpt
endif

$(FINAL).gds: $(FINAL).odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py --def $(FINAL).def --lyt $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
	  --lef $(PLATFORM_LEF)/sky130_fd_sc_hd.tlef --lef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) \
	  --gds $(KIT_GDS) --gds $(SRAM_GDS) --top $(DESIGN) --out $@

$(FINAL).png: $(FINAL).odb scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(PLATFORM_LEF)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF)/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" \
	  DEF_FILE=$(FINAL).def IMAGE=$@ $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/layout_picture.tcl

finish: $(FINAL).gds $(FINAL).png

# HAND-OFF VIEWS
# Each view comes from a session of its own on the final database. The
# finishing step writes the slow and fast SPEF beside the views. A timing
# model is written first as the timer gives it, into raw/, and finished with
# the derates, the AXI timing against cfg_clk_out, and the hold constraints of
# the other inputs, the clock-to-output of the other outputs and the arrival of
# cfg_clk_out as openroad times them on the same design, parasitics and
# constraints (that session reads the DEF written beside the database).
VIEWS = $(BUILD)/views/$(DESIGN)
RAW_MODEL = $(BUILD)/views/raw/$(DESIGN)
VIEW_INPUTS = $(FINAL).odb $(SRAM_LEF) $(SRAM_LIB) flow/mstb/views.tcl flow/mstb/setup.tcl $(FLOW_LIB)
VIEW_RUN = $(LAYOUT_ENV) $(PNR) flow/mstb/views.tcl
ROUTED_RUN = $(LAYOUT_ENV) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit flow/mstb/views.tcl

define view_session
VIEW=$(1) $(VIEW_RUN) > $(BUILD)/views/views_$(1).log 2>&1 || (tail -20 $(BUILD)/views/views_$(1).log; exit 1)
endef

define routed_session
VIEW=$(1).routed $(ROUTED_RUN) > $(BUILD)/views/views_$(1).routed.log 2>&1 || (tail -20 $(BUILD)/views/views_$(1).routed.log; exit 1)
endef

$(VIEWS).slow.spef $(VIEWS).fast.spef: $(FINAL).odb

$(VIEWS).typical.spef: $(VIEW_INPUTS)
	$(call view_session,typical.spef)

$(VIEWS).lef: $(VIEW_INPUTS)
	$(call view_session,lef)

$(VIEWS).ss.lib: $(VIEWS).slow.spef
$(VIEWS).tt.lib: $(VIEWS).typical.spef
$(VIEWS).ff.lib: $(VIEWS).fast.spef
$(VIEWS).%.lib: $(VIEW_INPUTS) $(SDC) constraints/common.sdc scripts/finish_model.py
	$(call view_session,$*.lib)
	$(call routed_session,$*)
	$(PYTHON) scripts/finish_model.py --model $(RAW_MODEL).$*.lib --figures $(RAW_MODEL).$*.forwarded \
	  --routed $(RAW_MODEL).$*.routed --constraints $(BUILD)/views/sdc --out $@

$(VIEWS).func.sdc: $(SDC)
$(VIEWS).shift.sdc: $(dir $(SDC))shift.sdc
$(VIEWS).%.sdc: $(VIEW_INPUTS) $(VIEWS).slow.spef constraints/common.sdc
	$(call view_session,$*.sdc)

$(VIEWS).v: $(FINAL).odb
	cp $(FINAL).v $@

$(VIEWS).gds: $(FINAL).gds
	cp $< $@

# Name, kind, island and place of every spare and tie cell, from which a
# change in metal alone picks its spares.
$(VIEWS).spares.csv: $(FINAL).odb scripts/spare_table.py flow/mstb/setup.tcl
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py --def $(FINAL).def --setup flow/mstb/setup.tcl --out $@

VIEW_FILES = $(VIEWS).gds $(VIEWS).lef $(VIEWS).v $(VIEWS).slow.spef $(VIEWS).typical.spef $(VIEWS).fast.spef \
  $(VIEWS).ss.lib $(VIEWS).tt.lib $(VIEWS).ff.lib $(VIEWS).func.sdc $(VIEWS).shift.sdc $(VIEWS).spares.csv

views: $(VIEW_FILES)

# VIEW CHECKS
# The reference paths come from the routed design at ss in openroad, with the
# constraints that the timing models were written from. The chip check times
# a stand-in top with each corner's model in sta, and the routed design at the
# same corner with the sign-off constraints. Both refuse a model that is
# optimistic on hold against the routed design by more than the rounding.
VIEW_REFERENCE = $(BUILD)/views/check_views_ss.rpt
VIEW_CORNERS = ss tt ff
BLOCK_PINS = $(patsubst %,$(BUILD)/views/check_block_%.rpt,$(VIEW_CORNERS))
CHIP_PINS = $(patsubst %,$(BUILD)/views/check_chip_%.rpt,$(VIEW_CORNERS))
CHIP_HARNESS = tests/views/chip_top.v tests/views/chip.sdc scripts/check_views.tcl
STA ?= sta
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --def $(FINAL).def --views $(VIEWS) --reference $(VIEW_REFERENCE) \
  --constraints $(patsubst %/,%,$(dir $(SDC))) --block-pins $(BUILD)/views/check_block_{corner}.rpt \
  --chip-pins $(BUILD)/views/check_chip_{corner}.rpt

$(VIEW_REFERENCE): $(VIEWS).ss.lib $(VIEWS).slow.spef $(FINAL).odb scripts/check_views.tcl
	REPORT=$@ $(LAYOUT_ENV) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit scripts/check_views.tcl \
	  > $(BUILD)/views/check_views_ss.log 2>&1 || (tail -20 $(BUILD)/views/check_views_ss.log; exit 1)

$(BUILD)/views/check_block_ss.rpt: $(VIEWS).slow.spef
$(BUILD)/views/check_block_tt.rpt: $(VIEWS).typical.spef
$(BUILD)/views/check_block_ff.rpt: $(VIEWS).fast.spef
$(BUILD)/views/check_block_%.rpt: $(FINAL).odb $(SDC) constraints/common.sdc scripts/check_views.tcl
	ROLE=block CORNER=$* REPORT=$@ $(LAYOUT_ENV) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit \
	  scripts/check_views.tcl > $(BUILD)/views/check_block_$*.log 2>&1 || (tail -20 $(BUILD)/views/check_block_$*.log; exit 1)

define chip_session
ROLE=chip CORNER=$(1) MODEL=$(2) REPORT=$(3) $(LAYOUT_ENV) $(STA) -no_init -no_splash -exit scripts/check_views.tcl \
  < /dev/null > $(3:.rpt=.log) 2>&1 || (tail -20 $(3:.rpt=.log); exit 1)
endef

$(BUILD)/views/check_chip_%.rpt: $(VIEWS).%.lib $(CHIP_HARNESS)
	$(call chip_session,$*,$<,$@)

check-views: $(VIEW_FILES) $(VIEW_REFERENCE) $(BLOCK_PINS) $(CHIP_PINS)
	$(CHECK_VIEWS)

# A LEF without container_valid and an ss model whose container_valid arcs
# start 10 ns later must each be refused for that reason, and so must an ss
# model whose container_valid tables all lie 15 ps lower, since its late
# clock-to-output is then under the routed design's. A raw ss model whose
# early container_valid rise starts 10 ns later cannot be finished, since its
# early arc then passes the late one, and the ss model as the timer writes it
# must fail the chip check on both AXI pins. A spare table without its first
# row must be refused for the cell it lacks.
VIEW_FAULTS = $(BUILD)/views/faults
LOWER_CONTAINER_VALID = awk '/^    pin\("container_valid"\)/ { inside = 1 } \
  inside && /^ (values\()?"/ { match($$0, /"[^"]*"/); head = substr($$0, 1, RSTART); tail = substr($$0, RSTART + RLENGTH - 1); \
    count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); body = ""; \
    for (i = 1; i <= count; i++) body = body (i > 1 ? "," : "") sprintf("%.5f", values[i] - 0.015); $$0 = head body tail } \
  inside && /^    }$$/ { inside = 0 } { print }'

check-views-bad: $(VIEW_FILES) $(VIEW_REFERENCE) $(BLOCK_PINS) $(CHIP_PINS)
	mkdir -p $(VIEW_FAULTS)
	sed '/^  PIN container_valid$$/,/^  END container_valid$$/d' $(VIEWS).lef > $(VIEW_FAULTS)/$(DESIGN).lef
	! cmp -s $(VIEWS).lef $(VIEW_FAULTS)/$(DESIGN).lef
	! $(CHECK_VIEWS) --lef $(VIEW_FAULTS)/$(DESIGN).lef --only lef > $(VIEW_FAULTS)/lef.log 2>&1
	grep 'FAIL lef: pin container_valid is in the DEF and not in the LEF' $(VIEW_FAULTS)/lef.log
	sed '/^    pin("container_valid")/,/^    }/s/^ values("\([0-9]\)/ values("1\1/' $(VIEWS).ss.lib > $(VIEW_FAULTS)/$(DESIGN).ss.lib
	! cmp -s $(VIEWS).ss.lib $(VIEW_FAULTS)/$(DESIGN).ss.lib
	! $(CHECK_VIEWS) --liberty $(VIEW_FAULTS)/$(DESIGN).ss.lib --only timing > $(VIEW_FAULTS)/liberty.log 2>&1
	grep 'FAIL timing: container_valid clock to output' $(VIEW_FAULTS)/liberty.log
	$(LOWER_CONTAINER_VALID) $(VIEWS).ss.lib > $(VIEW_FAULTS)/$(DESIGN).lower.ss.lib
	! cmp -s $(VIEWS).ss.lib $(VIEW_FAULTS)/$(DESIGN).lower.ss.lib
	! $(CHECK_VIEWS) --liberty $(VIEW_FAULTS)/$(DESIGN).lower.ss.lib --only timing > $(VIEW_FAULTS)/lower.log 2>&1
	grep 'FAIL timing: container_valid clock to output, max (cell_[a-z]*): .* optimistic' $(VIEW_FAULTS)/lower.log
	sed '/^    pin("container_valid")/,/rise_transition/s/^ values("\([0-9]\)/ values("1\1/' $(RAW_MODEL).ss.lib \
	  > $(VIEW_FAULTS)/$(DESIGN).early.raw.ss.lib
	! cmp -s $(RAW_MODEL).ss.lib $(VIEW_FAULTS)/$(DESIGN).early.raw.ss.lib
	! $(PYTHON) scripts/finish_model.py --model $(VIEW_FAULTS)/$(DESIGN).early.raw.ss.lib --figures $(RAW_MODEL).ss.forwarded \
	  --routed $(RAW_MODEL).ss.routed --constraints $(BUILD)/views/sdc --out $(VIEW_FAULTS)/$(DESIGN).early.ss.lib \
	  > $(VIEW_FAULTS)/early.log 2>&1
	grep 'FAIL: the early cell_rise of container_valid exceeds the late one' $(VIEW_FAULTS)/early.log
	$(call chip_session,ss,$(RAW_MODEL).ss.lib,$(VIEW_FAULTS)/chip_raw_ss.rpt)
	! $(CHECK_VIEWS) --only chip --corners ss --chip-pins $(VIEW_FAULTS)/chip_raw_{corner}.rpt > $(VIEW_FAULTS)/raw.log 2>&1
	grep 'FAIL chip: .*ss axi_wdata\[0\] setup slack' $(VIEW_FAULTS)/raw.log
	grep 'FAIL chip: .*ss axi_rdata\[0\] setup slack' $(VIEW_FAULTS)/raw.log
	sed 2d $(VIEWS).spares.csv > $(VIEW_FAULTS)/$(DESIGN).spares.csv
	! cmp -s $(VIEWS).spares.csv $(VIEW_FAULTS)/$(DESIGN).spares.csv
	! $(CHECK_VIEWS) --spare-table $(VIEW_FAULTS)/$(DESIGN).spares.csv --only spares > $(VIEW_FAULTS)/spares.log 2>&1
	grep '^FAIL spares: ' $(VIEW_FAULTS)/spares.log \
	  | grep -F "not in the table, such as $$(sed -n 2p $(VIEWS).spares.csv | cut -d, -f1)"

.PHONY: check-views check-views-bad

# CLOCK REPORTS
# Both read the final DEF and its extracted parasitics in openroad, one corner
# a session. Only the slow corner is held to the limits.
REPORT_RUN = $(LAYOUT_ENV) $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit
CLOCK_LIB = flow/mstb/setup.tcl flow/lib/common.tcl flow/lib/checks.tcl flow/lib/clock.tcl

trunk-report: $(FINAL).odb scripts/trunk_report.tcl $(CLOCK_LIB)
	DEF_FILE=$(FINAL).def SPEF_FILE=$(VIEWS).fast.spef CORNER=fast REPORT=$(BUILD)/final/trunk_fast.rpt \
	  $(REPORT_RUN) scripts/trunk_report.tcl > $(BUILD)/final/trunk_fast.log 2>&1 || (tail -5 $(BUILD)/final/trunk_fast.log; exit 1)
	DEF_FILE=$(FINAL).def SPEF_FILE=$(VIEWS).slow.spef CORNER=slow REPORT=$(BUILD)/final/trunk_slow.rpt \
	  $(REPORT_RUN) scripts/trunk_report.tcl > $(BUILD)/final/trunk_slow.log 2>&1; \
	  status=$$?; cat $(BUILD)/final/trunk_slow.rpt $(BUILD)/final/trunk_slow_checks.rpt $(BUILD)/final/trunk_fast.rpt \
	    $(BUILD)/final/trunk_fast_checks.rpt > $(BUILD)/final/trunk.rpt; \
	  tail -14 $(BUILD)/final/trunk_slow.log; exit $$status

# Paths from the synchronized front reset and core hold through the flops
# that they clear, with the timer's reset-to-output arcs, which it leaves out
# by default. A report for the run records, with no limit of its own.
reset-arcs: $(FINAL).odb scripts/reset_arcs.tcl
	REPORT=$(BUILD)/final/reset_arcs.rpt $(REPORT_RUN) scripts/reset_arcs.tcl > $(BUILD)/final/reset_arcs.log 2>&1 \
	  || (tail -5 $(BUILD)/final/reset_arcs.log; exit 1)
	cat $(BUILD)/final/reset_arcs.rpt

gated-share: $(FINAL).odb scripts/gated_share.tcl $(CLOCK_LIB)
	DEF_FILE=$(FINAL).def SPEF_FILE=$(VIEWS).slow.spef CORNER=slow REPORT=$(BUILD)/final/gated_share.rpt \
	  $(REPORT_RUN) scripts/gated_share.tcl > $(BUILD)/final/gated_share.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/final/gated_share.log; exit $$status

clock-stages: $(FINAL).odb scripts/clock_stages.tcl $(CLOCK_LIB)
	DEF_FILE=$(FINAL).def SPEF_FILE=$(VIEWS).slow.spef CORNER=slow REPORT=$(BUILD)/final/clock_stages.rpt \
	  $(REPORT_RUN) scripts/clock_stages.tcl > $(BUILD)/final/clock_stages.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/final/clock_stages.log; exit $$status

# The empty case is a DEF with an outline and no cells, which the reports must
# refuse. The trunk report must also fail on four copies of the final DEF, run
# with the slow parasitics: one where the passing trunk net with the most met3
# has its met3 wires on met1, one where a balance pad below a core_clk gate
# other than the latest is swapped to clkdlybuf4s50_2, one where the spare
# flop nearest a core_clk leaf inverter has its clock pin on that leaf's net,
# which the gated share must refuse too, and one where the local driver of the
# latest cfg gate is a clkinv_1, so that only cfg registers come late. The
# copies are chosen from the slow trunk report, so trunk-report runs first.
TRUNK_BAD = $(BUILD)/final/trunk_bad
TRUNK_BAD_RUN = SPEF_FILE=$(VIEWS).slow.spef CORNER=slow $(REPORT_RUN) scripts/trunk_report.tcl

clock-reports-bad:
	mkdir -p $(BUILD)/final $(TRUNK_BAD)
	for script in trunk_report gated_share clock_stages; do \
	  DEF_FILE=tests/cases/clock_report_empty.def SPEF_FILE=$(VIEWS).slow.spef CORNER=slow REPORT=$(BUILD)/final/$${script}_bad.rpt \
	    $(REPORT_RUN) scripts/$$script.tcl > $(BUILD)/final/$${script}_bad.log 2>&1; \
	  status=$$?; grep '^FAIL' $(BUILD)/final/$${script}_bad.log && test $$status -ne 0 \
	    || { echo "$$script: exit $$status without its FAIL line"; exit 1; }; \
	done
	rm -f $(TRUNK_BAD)/*
	$(PYTHON) scripts/make_bad_trunk_def.py layers --def $(FINAL).def --nets $(BUILD)/final/trunk_slow_nets.rpt \
	  --out $(TRUNK_BAD)/layers.def --chosen $(TRUNK_BAD)/layers.txt
	DEF_FILE=$(TRUNK_BAD)/layers.def REPORT=$(TRUNK_BAD)/layers.rpt $(TRUNK_BAD_RUN) > $(TRUNK_BAD)/layers.log 2>&1; \
	  test $$? -eq 1
	grep '^nets beyond pin access .* missed' $(TRUNK_BAD)/layers_checks.rpt
	grep -F "$$(cat $(TRUNK_BAD)/layers.txt) " $(TRUNK_BAD)/layers_nets.rpt | grep ' over$$'
	$(PYTHON) scripts/make_bad_trunk_def.py balance --def $(FINAL).def --report $(BUILD)/final/trunk_slow.rpt \
	  --out $(TRUNK_BAD)/balance.def --chosen $(TRUNK_BAD)/balance.txt
	DEF_FILE=$(TRUNK_BAD)/balance.def REPORT=$(TRUNK_BAD)/balance.rpt $(TRUNK_BAD_RUN) > $(TRUNK_BAD)/balance.log 2>&1; \
	  test $$? -eq 1
	grep '^balance overshoot .* missed' $(TRUNK_BAD)/balance_checks.rpt
	grep '^latest actual arrival' $(TRUNK_BAD)/balance_checks.rpt | grep -F "($$(cat $(TRUNK_BAD)/balance.txt),"
	$(PYTHON) scripts/make_bad_trunk_def.py spare --def $(FINAL).def --report $(BUILD)/final/trunk_slow.rpt \
	  --out $(TRUNK_BAD)/spare.def --chosen $(TRUNK_BAD)/spare.txt
	DEF_FILE=$(TRUNK_BAD)/spare.def REPORT=$(TRUNK_BAD)/spare.rpt $(TRUNK_BAD_RUN) > $(TRUNK_BAD)/spare.log 2>&1; \
	  test $$? -eq 1
	grep '^spare sinks .* missed' $(TRUNK_BAD)/spare_checks.rpt
	grep -F "  $$(cut -d' ' -f1 $(TRUNK_BAD)/spare.txt)/CLK on " $(TRUNK_BAD)/spare_checks.rpt
	DEF_FILE=$(TRUNK_BAD)/spare.def SPEF_FILE=$(VIEWS).slow.spef CORNER=slow REPORT=$(TRUNK_BAD)/spare_share.rpt \
	  $(REPORT_RUN) scripts/gated_share.tcl > $(TRUNK_BAD)/spare_share.log 2>&1; test $$? -eq 1
	grep -F "spare flop $$(cut -d' ' -f1 $(TRUNK_BAD)/spare.txt)/CLK is on a clock net" $(TRUNK_BAD)/spare_share.rpt
	$(PYTHON) scripts/make_bad_trunk_def.py cfg --def $(FINAL).def --report $(BUILD)/final/trunk_slow.rpt \
	  --out $(TRUNK_BAD)/cfg.def --chosen $(TRUNK_BAD)/cfg.txt
	DEF_FILE=$(TRUNK_BAD)/cfg.def REPORT=$(TRUNK_BAD)/cfg.rpt $(TRUNK_BAD_RUN) > $(TRUNK_BAD)/cfg.log 2>&1; \
	  test $$? -eq 1
	grep '^core_clk insertion .* missed' $(TRUNK_BAD)/cfg.rpt
	grep -xF "$$(sed -n 's/^  latest  *[0-9.]* ns at //p' $(TRUNK_BAD)/cfg.rpt)" $(TRUNK_BAD)/cfg.txt

.PHONY: cts route eco finish views trunk-report reset-arcs gated-share clock-stages clock-reports-bad

# SIGN-OFF
# Rebuilds the layout and views from the committed files, runs the sign-off
# command and then the project's own checks on the final design. Every step
# runs, and the tally closes the log.
SIGNOFF_DIR = build/signoff-steps
SIGNOFF_ARGS ?=
SIGNOFF_STEPS = signoff-run power-breakdown trunk-report trunk-estimate-routed gated-share clock-stages clock-reports-bad check-views check-views-bad \
  signoff-scan signoff-fourstate check-floorplan power-bench power-bench-fault idle-power

signoff: layouts
	@mkdir -p $(SIGNOFF_DIR); passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -15 $(SIGNOFF_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

layouts:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory views

# With --record the run renews the rows of runs/signoff.csv.
signoff-run: layouts
	mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF) run signoff/mstb.toml -j 8 $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/signoff-mstb.log 2>&1; status=$$?; \
	tail -3 $(SIGNOFF_DIR)/signoff-mstb.log; test $$status -eq 0
	case "$(SIGNOFF_ARGS)" in *--record*) grep -q '^mstb,' runs/signoff.csv \
	  || { echo "FAIL: runs/signoff.csv lacks the rows of mstb"; exit 1;};; esac

signoff-scan: finish
	$(MAKE) --no-print-directory scan-shift scan-shift-fault SCAN_NETLIST=$(FINAL).v

signoff-fourstate: finish
	$(MAKE) --no-print-directory fourstate FOURSTATE_NETLIST=$(FINAL).v

.PHONY: signoff layouts signoff-run signoff-scan signoff-fourstate

# POWER BREAKDOWN
# Sign-off's workload power of the final design by share and by unit, summed
# from its instance table (make signoff first).
POWER_BREAKDOWN = build/signoff-steps/power_breakdown.rpt

power-breakdown:
	mkdir -p $(dir $(POWER_BREAKDOWN))
	$(PYTHON) scripts/power_estimate.py report --instances build/signoff/mstb/power/instances.tsv \
	  --config signoff/mstb.toml --stage signoff --out $(POWER_BREAKDOWN)
	cat $(POWER_BREAKDOWN)

.PHONY: power-breakdown

# IDLE POWER
# Power with every stream disabled and the link locked, on the final design, by
# sign-off's power check over the window of signoff/mstb_idle.toml.
IDLE_POWER_DIR = build/idle-power

idle-power: layouts
	mkdir -p $(dir $(IDLE_POWER_DIR))
	$(SIGNOFF) run signoff/mstb_idle.toml --only power -v -j 4 --out $(IDLE_POWER_DIR) > $(IDLE_POWER_DIR).log 2>&1; status=$$?; \
	grep '^figures:' $(IDLE_POWER_DIR).log; tail -1 $(IDLE_POWER_DIR).log; test $$status -eq 0

.PHONY: idle-power

# METAL-ONLY ECO
# A change in metal alone on the final database: eco/NAME/changes.tcl rewires
# the pins of spare cells, and the stage routes the touched nets again with
# every cell and the fill left where they are. METAL_ECO=NAME writes build/NAME,
# and its sign-off configuration is signoff/NAME.toml.
METAL_ECO ?=
ifneq ($(METAL_ECO),)
METAL_BUILD = build/$(METAL_ECO)
METAL_START = build/$(DESIGN)/final/$(DESIGN).odb
METAL_CHANGES = eco/$(METAL_ECO)/changes.tcl

$(METAL_BUILD)/final/$(DESIGN).odb: PNR_THREADS = 8
$(eval $(call content_stamp,$(METAL_ECO)_metal,$(METAL_START) $(METAL_CHANGES) flow/mstb/metal_eco.tcl $(SDC) constraints/common.sdc $(FLOW_LIB)))
$(METAL_BUILD)/final/$(DESIGN).odb: $(STAMPS)/$(METAL_ECO)_metal
	mkdir -p $(METAL_BUILD)/patch $(@D)
	BUILD_DIR=$(METAL_BUILD) SDC_FILE=$(SDC) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) ECO_START=$(METAL_START) \
	  ECO_CHANGES=$(METAL_CHANGES) $(PNR) flow/mstb/metal_eco.tcl > $(METAL_BUILD)/patch/eco.log 2>&1 \
	  || (tail -20 $(METAL_BUILD)/patch/eco.log; exit 1)
	cat $(METAL_BUILD)/patch/summary.rpt $(@D)/summary.rpt

metal-eco: $(METAL_BUILD)/final/$(DESIGN).odb
	$(MAKE) --no-print-directory LAYOUT=$(METAL_ECO) finish

metal-eco-signoff: metal-eco
	$(SIGNOFF) run signoff/$(METAL_ECO).toml -j 8 $(SIGNOFF_ARGS) > $(METAL_BUILD)/signoff.log 2>&1; status=$$?; \
	tail -3 $(METAL_BUILD)/signoff.log; test $$status -eq 0

.PHONY: metal-eco metal-eco-signoff
endif

# FUNCTIONAL ECO
# The released design's sources and scripts stay as they are. The ECO's RTL
# and bench changes are patches that apply to a copy, which is synthesized
# again; only the changed registers' input cones are carried into the
# released final database. Views, clock reports and sign-off then run on the
# ECO's layout through the rules above, with LAYOUT set to the ECO's name.
# None is open, so these rules need ECO=NAME.
ifneq ($(ECO),)
ECO_COPY_INPUTS = design.json $(RTL_FILES) tb/mstb_tb.sv model/mstb_model.py $(ECO_PATCHES) scripts/eco_copy.py

$(eval $(call content_stamp,$(ECO)_src,$(ECO_COPY_INPUTS)))
$(ECO_BUILD)/design.json: $(STAMPS)/$(ECO)_src
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_copy.py --out $(ECO_SRC) $(addprefix --patch ,$(ECO_PATCHES)) --design-out $@

$(ECO_RTL_FILES): $(ECO_BUILD)/design.json

eco-src: $(ECO_BUILD)/design.json

# The plan lists the new cones' cells and the registers' pins that they read.
# A cone stops at the nets that synthesis keeps with their own drivers.
ECO_PLAN = $(ECO_BUILD)/plan/cones.tcl
ECO_KEEP_NETS = cfg_clear core_rst_sync_n front_rst_n link_side_rst_n
ECO_CONES = $(PYTHON) scripts/eco_cones.py --lib $(SLOW_LIB) --lib $(SRAM_LIB) --macro $(SRAM) \
  $(addprefix --keep-net ,$(ECO_KEEP_NETS)) --targets eco/$(ECO)/changed_registers.txt --prefix $(ECO)

$(eval $(call content_stamp,$(ECO)_plan,build/$(DESIGN)/synth/$(DESIGN).v $(ECO_SYNTH_NETLIST) eco/$(ECO)/changed_registers.txt scripts/eco_cones.py))
$(ECO_PLAN): $(STAMPS)/$(ECO)_plan
	mkdir -p $(@D)
	$(ECO_CONES) --old build/$(DESIGN)/synth/$(DESIGN).v --new $(ECO_SYNTH_NETLIST) --plan $@ --report $(@D)/cones.rpt

# The stage starts from the released final database, carries the cones in,
# places, routes and repairs them, fills, and writes the final database,
# netlist and slow and fast parasitics.
ECO_START = build/$(DESIGN)/final/$(DESIGN).odb
ECO_FINAL = $(ECO_BUILD)/final/$(DESIGN)
ECO_LAYOUT_ENV = BUILD_DIR=$(ECO_BUILD) SDC_FILE=$(SDC) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) \
  ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN) ECO_NAME=$(ECO)

$(ECO_FINAL).odb: PNR_THREADS = 8
$(eval $(call content_stamp,$(ECO)_layout,$(ECO_START) $(ECO_PLAN) flow/mstb/functional_eco.tcl $(SDC) constraints/common.sdc $(FLOW_LIB)))
$(ECO_FINAL).odb: $(STAMPS)/$(ECO)_layout
	mkdir -p $(ECO_BUILD)/patch $(@D)
	$(ECO_LAYOUT_ENV) $(PNR) flow/mstb/functional_eco.tcl > $(ECO_BUILD)/patch/eco.log 2>&1 || (tail -20 $(ECO_BUILD)/patch/eco.log; exit 1)
	cat $(ECO_BUILD)/patch/summary.rpt $(@D)/summary.rpt
	cmp $(ECO_BUILD)/patch/frozen_except.toml signoff/$(ECO)_removed.toml \
	  || (rm -f $@; echo "FAIL: the removed cells differ from signoff/$(ECO)_removed.toml; see make eco-frozen-except"; exit 1)

# The sign-off configuration lists the removed cells, which only the ECO
# stage knows; this copies its list after a change to the plan or the stage.
eco-frozen-except:
	cp $(ECO_BUILD)/patch/frozen_except.toml signoff/$(ECO)_removed.toml

eco-layout: $(ECO_FINAL).odb

.PHONY: eco-src eco-layout eco-frozen-except

# ECO LAYOUT RULES
# The finishing, view, clock-report and scan rules above, on the ECO's layout.
ECO_MAKE = $(MAKE) --no-print-directory LAYOUT=$(ECO)

eco-views: eco-layout
	$(ECO_MAKE) finish views

eco-signoff-run: eco-views
	$(SIGNOFF) run signoff/$(ECO).toml -j 8 $(SIGNOFF_ARGS)

eco-trunk-report eco-gated-share eco-check-views eco-check-views-bad eco-signoff-scan eco-signoff-fourstate: eco-views
	$(ECO_MAKE) $(patsubst eco-%,%,$@)

.PHONY: eco-views eco-signoff-run eco-trunk-report eco-gated-share eco-check-views eco-check-views-bad eco-signoff-scan eco-signoff-fourstate
endif
