# Robinia-XIP build

SHELL := /bin/bash
TOP := robinia_xip
BUILD := build
SDC := flow/robinia_xip.sdc
SIGNOFF_CONFIG := signoff/robinia_xip.toml
PNR_THREADS ?= 4

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# MERGE_ENTRIES can be set on the command line for a trial synthesis
# (make synth MERGE_ENTRIES=48). It then goes into a copy of the package
# under build, and the committed RTL keeps its own value.
MERGE_ENTRIES ?= $(shell sed -n 's/^ *parameter int MERGE_ENTRIES = \([0-9]*\);.*/\1/p' rtl/xip_pkg.sv)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_PACKAGE := $(SYNTH_DIR)/rtl/xip_pkg.sv
SYNTH_SOURCES := $(SYNTH_PACKAGE) $(filter-out rtl/xip_pkg.sv,$(RTL_FILES))

.PHONY: all cases model bench bench-full synth equivalence early signoff signoff-run ci FORCE

all: synth

# Test cases from the reference model
cases model:
	python3 model/make_cases.py

# Testbench on the RTL, and with coverage and mutants for the landing checks
bench: $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-full: $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-full

# Synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/merge_entries: FORCE
	mkdir -p $(@D)
	echo $(MERGE_ENTRIES) | cmp -s - $@ || echo $(MERGE_ENTRIES) > $@

$(SYNTH_PACKAGE): rtl/xip_pkg.sv $(SYNTH_DIR)/merge_entries
	mkdir -p $(@D)
	sed 's/\(parameter int MERGE_ENTRIES = \)[0-9]*;/\1$(MERGE_ENTRIES);/' $< > $@
	grep -q 'parameter int MERGE_ENTRIES = $(MERGE_ENTRIES);' $@

$(SYNTH_DIR)/sources.f: design.json $(SYNTH_DIR)/merge_entries
	mkdir -p $(@D)
	printf '%s\n' $(SYNTH_SOURCES) > $@

# SRAM views for the layout
# The kit's SRAM LEFs carry no antenna values, so nets into them could break
# the antenna rule in the GDS while the router's own check passes. Copies with
# 0.06 um2 of gate area on each input let the flow repair those nets. The same
# copies open the supply ring sides along the data edge to the macro outline,
# because met3 joins them to the core grid there.
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(SRAM_MASTERS:%=$(BUILD)/kit/%.lef)
SRAM_TIMING_LIBS := $(SRAM_MASTERS:%=$(BUILD)/kit/%_TT_1p8V_25C.lib)

$(BUILD)/kit/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef scripts/sram_lef.py
	mkdir -p $(@D)
	python3 scripts/sram_lef.py $< $@

# The kit limits the address and mask pins to a 0.04 ns slew, which no cell
# meets and which stops design repair. The layout times the SRAMs from copies
# without that limit, and the SDC holds the pins to its own.
$(BUILD)/kit/%_TT_1p8V_25C.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# $(call inputs_present,FILES) opens each negative test: it stops with a
# FAIL line when one of the test's own inputs is missing or empty, so that
# the test fails for the reason that it tests and for no other.
inputs_present = for input in $(1); do test -s $$input || { echo "FAIL input missing: $$input"; exit 1; }; done

# Layout outputs, which the physical flow produces
PLACED_DEF = $(BUILD)/pnr/3_place.def
FINAL_DEF = $(BUILD)/pnr/final.def
FINAL_GDS = $(BUILD)/pnr/final.gds

# Equivalence proves the last netlist of the flow, written after scan
# stitching and repair at placement
EQUIV_NETLIST = $(BUILD)/pnr/3_place.v

include flow/flow.mk
include tools/tools.mk
include checks.mk
include flow/views.mk
include eco/eco.mk
include eco/eco_layout.mk
include flow/xip2.mk
include flow/xip2b.mk
include flow/xip2b_90.mk
include formal/mutants.mk

# Early sign-off on the placed layout
early: $(PLACED_DEF) $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# SIGNOFF_FLAGS=--record writes a whole run's figures to runs/signoff.csv.
# The layout flow exports SDC_TEST_PINS=free, which would free scan_en and
# test_mode in the sign-off's reading of the SDC too, so the sign-off runs
# without it.
SIGNOFF_FLAGS ?=
SIGNOFF_COMMAND = env -u SDC_TEST_PINS signoff run

# Whole sign-off runs take a lock, so that make -j runs them one after the
# other while the rest goes on beside them. Two side by side peaked at 46 to
# 47 GB of the machine's 47, and once the kernel killed one of the ECO's
# checks (run signoff-5); one alone peaks near 28 GB. The routed extractions
# take the same lock (flow/flow.mk), and so do the derivative's, whose make
# has a build folder of its own.
SIGNOFF_LOCK_FILE ?= $(BUILD)/signoff.lock
export SIGNOFF_LOCK_FILE
SIGNOFF_LOCK = mkdir -p $(dir $(SIGNOFF_LOCK_FILE)) && flock $(SIGNOFF_LOCK_FILE)
SIGNOFF_WHOLE = $(SIGNOFF_LOCK) $(SIGNOFF_COMMAND)

signoff-run: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(SRAM_LEFS)
	python3 scripts/power_sources.py $(FINAL_DEF) --check $(SIGNOFF_CONFIG)
	$(SIGNOFF_WHOLE) $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# Each lane's active rule-enable flop must be in the last netlist and drive
# logic, since the ECO builds on those four flops. The negative test drops one
# from a copy and expects the check to fail.
.PHONY: check-rule-flops check-rule-flops-negative check-band-edges

check-rule-flops: $(EQUIV_NETLIST)
	python3 scripts/check_rule_flops.py $(EQUIV_NETLIST)

check-rule-flops-negative: $(EQUIV_NETLIST)
	$(call inputs_present,$(EQUIV_NETLIST))
	mkdir -p $(BUILD)/negative
	grep -v 'g_lane\[2\]\.active\[' $(EQUIV_NETLIST) > $(BUILD)/negative/rule_flops.v
	! python3 scripts/check_rule_flops.py $(BUILD)/negative/rule_flops.v

# The counts of the model's directed shapes must not depend on where a pass
# edge falls, and the random shapes must count as the split rule on the
# whole pack does. The negative test lets descending candidates pass their
# labels up a rise and expects the check to fail. Three directed shapes and
# five random ones still miss (signoff/pending), so these stay out of CI.
.PHONY: check-band-edges-negative check-band-edges-random
BAND_EDGE_JOBS ?= 4

check-band-edges:
	python3 model/check_band_edges.py

check-band-edges-negative:
	$(call inputs_present,model/check_band_edges.py model/xip_model.py)
	! python3 model/check_band_edges.py --no-cut

check-band-edges-random:
	python3 model/check_band_edges.py --random 1000 --seed 1 --jobs $(BAND_EDGE_JOBS)

OWN_CHECKS += check-rule-flops

# Robinia-XIP 2: the bench, the merge table's unit bench, and the band-edge
# checks of its labeling scheme under either setting of SPLIT bit 8, which
# must pass. The negative test lets descending candidates pass their labels
# up a rise and expects the check to fail.
XIP2_SIGNOFF_CONFIG := signoff/robinia_xip2.toml
XIP2_SCHEME = $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import xip_model; print(xip_model.XIP2_SCHEME)')
.PHONY: xip2-bench xip2-bench-full xip2-unit-bench xip2-band-edges xip2-band-edges-negative xip2-band-edges-random

xip2-bench: $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(XIP2_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/xip2-bench -j 4

xip2-bench-full: $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(XIP2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/xip2-bench-full -j 4

xip2-unit-bench:
	tb/xip2_merge/run.sh $(BUILD)/xip2-unit rtl $(MERGE_ENTRIES) 20 1

xip2-band-edges:
	python3 model/check_band_edges.py --scheme $(XIP2_SCHEME)
	python3 model/check_band_edges.py --scheme $(XIP2_SCHEME) --half-saddle

xip2-band-edges-negative:
	$(call inputs_present,model/check_band_edges.py model/xip_model.py)
	! python3 model/check_band_edges.py --scheme $(XIP2_SCHEME) --no-cut

xip2-band-edges-random:
	python3 model/check_band_edges.py --scheme $(XIP2_SCHEME) --skip-directed --random 1000 --seed 1 --jobs $(BAND_EDGE_JOBS)
	python3 model/check_band_edges.py --scheme $(XIP2_SCHEME) --skip-directed --random 1000 --seed 1 --jobs $(BAND_EDGE_JOBS) --half-saddle

# SRAM clock pins against the register mean in the routed layout's clock
# report, which the sign-off's own clock figures leave out
.PHONY: check-clock-tree check-clock-tree-negative

check-clock-tree: $(BUILD)/pnr/final.odb
	python3 scripts/check_clock_report.py $(BUILD)/pnr/final_clock.rpt

check-clock-tree-negative: $(BUILD)/pnr/final.odb
	$(call inputs_present,$(BUILD)/pnr/final_clock.rpt)
	mkdir -p $(BUILD)/negative
	sed 's/^\(  u_lane0.u_band_sram.u_macro\/clk0 *[-0-9.]*  *\)([-+0-9.]*)/\1(+0.900)/' $(BUILD)/pnr/final_clock.rpt > $(BUILD)/negative/clock.rpt
	! python3 scripts/check_clock_report.py $(BUILD)/negative/clock.rpt

OWN_CHECKS += check-clock-tree check-clock-tree-negative

# ECO revision: its views, its whole sign-off, and the scan shift and
# four-state checks on its routed netlist
ECO_CONFIG_FILE := signoff/robinia_xip_eco.toml
ECO_VIEWS := VIEWS_REVISION=robinia_xip_eco VIEWS_PNR_DIR=$(BUILD)/eco/pnr
.PHONY: eco-views eco-views-update signoff-eco-run check-eco-netlist

eco-views: eco-layout
	$(MAKE) views $(ECO_VIEWS)

eco-views-update: eco-layout
	$(MAKE) views-update $(ECO_VIEWS)

signoff-eco-run: eco-layout eco-synth eco-views $(SRAM_LEFS)
	$(SIGNOFF_WHOLE) $(ECO_CONFIG_FILE) $(SIGNOFF_FLAGS)

check-eco-netlist: eco-layout
	$(MAKE) check-scan check-xstate-netlist SCAN_NETLIST=$(BUILD)/eco/pnr/final.v \
	  XSTATE_NETLIST=$(BUILD)/eco/pnr/final.v CHECKS_DIR=$(BUILD)/eco/checks

OWN_CHECKS += check-eco-netlist

# Revision B's merge table in the merge-table bench, from a folder that holds
# it beside the package, as the bench expects
XIP2B_UNIT_RTL := $(BUILD)/xip2b-unit/rtl
.PHONY: xip2b-unit-bench
xip2b-unit-bench:
	mkdir -p $(XIP2B_UNIT_RTL)
	cp rtl/xip_pkg.sv $(XIP2B_UNIT_RTL)/xip_pkg.sv
	cp rtl/xip2b/xip2_merge_table.sv $(XIP2B_UNIT_RTL)/xip2_merge_table.sv
	tb/xip2_merge/run.sh $(BUILD)/xip2b-unit/run $(XIP2B_UNIT_RTL) $(MERGE_ENTRIES) 20 1

# Whole sign-off of the five configurations (robinia_xip, robinia_xip_eco,
# robinia_xip2, robinia_xip2b and robinia_xip2b_90), with the project's own
# checks listed in OWN_CHECKS, in xip2-signoff, xip2b-signoff,
# xip2b90-signoff, XIP2_OWN_CHECKS and XIP2B_OWN_CHECKS, and then the
# model's band-edge checks of the base. The 90 MHz grade has revision B's
# RTL, so revision B's merge-table bench and proofs and the derivative's
# band-edge checks serve it too. Two of
# those still fail (signoff/pending), so they run after the rest in a make
# of their own with -k: each of the three then reports, and the result is
# the same whether make runs with -k or -j or without. make signoff fails
# when any part does. The rule comes last because make expands
# prerequisites as it reads them.
BAND_EDGE_CHECKS := check-band-edges-negative check-band-edges check-band-edges-random
XIP2_OWN_CHECKS := xip2-unit-bench xip2-band-edges xip2-band-edges-negative xip2-band-edges-random
XIP2B_OWN_CHECKS := xip2b-unit-bench xip2b-merge-equivalence xip2b-merge-equivalence-negative

.PHONY: signoff-checks
signoff-checks: signoff-run signoff-eco-run eco-picture $(OWN_CHECKS) xip2-signoff $(XIP2_OWN_CHECKS) \
  xip2b-signoff $(XIP2B_OWN_CHECKS) xip2b90-signoff

signoff:
	status=0; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) -k $(BAND_EDGE_CHECKS) || status=1; \
	exit $$status

# Landing checks
ci: bench-full $(CI_FLOW_TARGETS) equivalence check-rule-flops check-rule-flops-negative \
    check-scan check-scan-negative check-xstate check-xstate-negative early \
    xip2-bench xip2-unit-bench xip2-band-edges xip2-band-edges-negative xip2-band-edges-random \
    xip2b-unit-bench xip2b90-bench xip2b90-rtl-check xip2b90-rtl-check-negative xip2b90-sdc-check \
    xip2b90-sdc-check-negative xip2b90-equivalence-rtl
