# Layout stages

ifndef FLOW_MK_INCLUDED
FLOW_MK_INCLUDED := 1

PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/robinia_xip.v
PNR_SDC ?= flow/robinia_xip.sdc
PNR_SCRIPTS := flow/setup.tcl
PICTURE_EXE ?= openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS := $(SRAM_MASTERS:%=$(BUILD)/kit/%.lef)
SRAM_TIMING_LIBS := $(SRAM_MASTERS:%=$(BUILD)/kit/%_TT_1p8V_25C.lib)

# Repair runs at the slow corner with the fast one loaded for hold. The SRAMs
# have a typical view only, which serves both.
export SLOW_LIB_FILES := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_TIMING_LIBS)
export FAST_LIB_FILES := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_TIMING_LIBS)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export DESIGN_SDC = $(PNR_SDC)
export PNR_DIR
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4

# Frozen pin order, read by the floorplan and the floorplan check
export PIN_ORDER := flow/robinia_xip.pins

# Placement repair
export HOLD_SLACK_MARGIN := 0.15
export SETUP_SLACK_MARGIN := 0.0

# Buffer at every driven SRAM input, and the slew that those pins are held
# to at the slow corner
export SRAM_BUFFER_MASTER := sky130_fd_sc_hd__buf_4
export SRAM_SLEW_MAX := 0.30

# Global routing capacity taken off each layer, for the pin access and the
# supply straps
export ROUTING_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.1 met4 0.1

# Scan enable and test mode stay live in the layout, so that shift paths
# are repaired with the functional ones.
export SDC_TEST_PINS := free

# Clock tree: skew bound, with the tree's own reserve for routing, and the
# slew aimed at on register clock pins at the slow corner
export CTS_MAX_SKEW := 0.15
export CTS_MAX_SLEW := 0.20

# Longest wire from a register leaf's driver to an SRAM clock pin, um
export SRAM_CLOCK_REACH := 25

# Delay cells for the clk_ring root, each with the shortfall against the
# clk_core mean arrival (ns, slow corner) above which another one goes in
export RING_DELAY_CELLS := sky130_fd_sc_hd__clkdlybuf4s50_2 0.8 sky130_fd_sc_hd__clkbuf_2 0.12

# Delay cell ahead of the ring node's core reset synchronizer
export RESET_DELAY_MASTER := sky130_fd_sc_hd__dlygate4sd3_1
export RING_RESET_CLOCK_LEAD ?=
# Clock buffers between the chain and the synchronizer's two flops: one at
# the chain, one beside the flops
export RING_RESET_CLOCK_BUFFERS ?= sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_2
# Delay cell on the reset bypass into the ring node's core_in_reset, for a
# level that clocks the synchronizer ahead of the ring tree
export RING_BYPASS_DELAY_MASTER ?= sky130_fd_sc_hd__dlygate4sd3_1
export PLACE_PARTIAL_BLOCKAGES ?=

# Capacity taken off each layer for the route after the clock tree. The
# tree and its repair crowd the horizontal layers at the binning SRAM's
# north-west corner, where lane 3's wires to band 3 turn. That corner
# overflowed at the placement values above and, by one or two tracks, at
# 0.15 or 0.2 on met1 and met2, and routed globally clean at 0.1.
export ROUTE_ADJUSTMENTS := met1 0.1 met2 0.1 met3 0.0 met4 0.0
export ROUTE_CONGESTION_ITERATIONS := 200

# Routing: antenna diodes and their margin below the rule, the setup miss at
# the global-route estimate that still lets detailed routing start, and its
# time limit in seconds. Detailed routing runs on more threads than the rest.
export DIODE_MASTER := sky130_fd_sc_hd__diode_2
export ANTENNA_MARGIN := 30
export ROUTE_SETUP_ALLOWANCE := 0.1
export ROUTE_LIMIT_MARGIN := 15
export ROUTE_TIME_LIMIT ?= 4500
ROUTE_THREADS ?= 8

# Fill, widest first; decap cells take the gaps before plain fill
export FILL_MASTERS := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# GDS of the cells and SRAMs, merged into the routed DEF
LAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS := $(PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_MASTERS:%=$(PDK_REF)/sky130_sram_macros/gds/%.gds)
LAYOUT_EXE ?= klayout

# Utilization target over the area left after macros, halos and keep-outs,
# and the tolerance that the floorplan check allows
export UTILIZATION_TARGET := 48
export UTILIZATION_TOLERANCE := 2

CI_FLOW_TARGETS := place check-floorplan check-floorplan-negative

.PHONY: floorplan pdn place global-route cts route finish gds power-sources check-floorplan check-floorplan-negative

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.png
global-route: $(PNR_DIR)/3_groute.odb $(PNR_DIR)/congestion.png
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_2_route.odb
finish: $(PNR_DIR)/final.odb $(PNR_DIR)/final.png
gds: $(PNR_DIR)/final.gds

# A derivative gives its own floorplan script, and its inputs where the pin
# order file is one of the floorplan's outputs
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOORPLAN_INPUTS := $(PIN_ORDER)

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_SCRIPTS) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_INPUTS) $(MACRO_LEFS) $(SRAM_TIMING_LIBS)
	mkdir -p $(PNR_DIR)
	DESIGN_INPUT=$(PNR_NETLIST) $(call run_router,$(FLOORPLAN_SCRIPT),$(PNR_DIR)/1_floorplan.log) \
	  || { tail -n 30 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_SCRIPTS) flow/pdn.tcl
	DESIGN_INPUT=$< $(call run_router,flow/pdn.tcl,$(PNR_DIR)/2_pdn.log) \
	  || { tail -n 30 $(PNR_DIR)/2_pdn.log; exit 1; }

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(PNR_SCRIPTS) flow/reports.tcl flow/sram_buffers.tcl flow/place.tcl
	DESIGN_INPUT=$< $(call run_router,flow/place.tcl,$(PNR_DIR)/3_place.log) \
	  || { tail -n 30 $(PNR_DIR)/3_place.log; exit 1; }

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

# First global route of the placed design, before the clock tree. The
# picture marks the overflowed gcells and the channel mouths.
$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/3_place.odb $(PNR_SCRIPTS) flow/global_route.tcl
	DESIGN_INPUT=$< $(call run_router,flow/global_route.tcl,$(PNR_DIR)/3_groute.log) \
	  || { tail -n 30 $(PNR_DIR)/3_groute.log; exit 1; }

$(PNR_DIR)/congestion.png: $(PNR_DIR)/3_groute.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(PNR_DIR)/3_groute.def $(PNR_DIR)/3_groute_congestion.rpt \
	  $(PNR_DIR)/3_groute_mouths.rpt $@

# Clock tree, repair behind it and detailed placement
$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/3_place.odb $(PNR_SCRIPTS) flow/reports.tcl flow/cts.tcl
	DESIGN_INPUT=$< $(call run_router,flow/cts.tcl,$(PNR_DIR)/4_cts.log) \
	  || { tail -n 30 $(PNR_DIR)/4_cts.log; exit 1; }

$(PNR_DIR)/4_cts.def $(PNR_DIR)/4_cts.v: $(PNR_DIR)/4_cts.odb ;

# Global route, antenna repair and detailed route on met1 to met4
$(PNR_DIR)/5_2_route.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(PNR_DIR)/5_2_route.odb: $(PNR_DIR)/4_cts.odb $(PNR_SCRIPTS) flow/reports.tcl flow/route.tcl
	PNR_THREADS=$(ROUTE_THREADS) DESIGN_INPUT=$< $(call run_router,flow/route.tcl,$(PNR_DIR)/5_route.log) \
	  || { tail -n 30 $(PNR_DIR)/5_route.log; exit 1; }

# Fill, final checks, and the final database, DEF and netlist
$(PNR_DIR)/final.odb: $(PNR_DIR)/5_2_route.odb $(PNR_SCRIPTS) flow/reports.tcl flow/finish.tcl
	DESIGN_INPUT=$< $(call run_router,flow/finish.tcl,$(PNR_DIR)/6_finish.log) \
	  || { tail -n 30 $(PNR_DIR)/6_finish.log; exit 1; }

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/def_to_gds.py $(MACRO_LEFS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_EXE) -zz -r scripts/def_to_gds.py \
	  -rd def=$(PNR_DIR)/final.def -rd out=$@ -rd top=$(TOP) -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/gds.log; exit 1; }

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb flow/final_picture.tcl
	DESIGN_DEF=$(PNR_DIR)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/final_picture.tcl > $(PNR_DIR)/final_picture.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/final_picture.log; exit 1; }

# The router draws no pictures, so OpenROAD renders the placed DEF.
$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.odb flow/picture.tcl
	DESIGN_DEF=$(PNR_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/picture.log; exit 1; }

# Area by unit and class at synthesis, placement and routing, the outline's
# breakdown and the routing demand in the SRAM channels
AREA_DIR := $(BUILD)/area
AREA_LEFS = $(SC_LEF) $(MACRO_LEFS)

.PHONY: area-accounting
area-accounting: $(AREA_DIR)/synthesis.txt $(AREA_DIR)/placement.txt $(AREA_DIR)/routed.txt \
  $(AREA_DIR)/channels.txt $(AREA_DIR)/units.png
	sed -n '/^class/,$$p' $(AREA_DIR)/routed.txt
	head -n 8 $(AREA_DIR)/channels.txt

$(AREA_DIR)/synthesis.txt: $(PNR_NETLIST) scripts/area_accounting.py $(MACRO_LEFS)
	mkdir -p $(@D)
	python3 scripts/area_accounting.py --lef $(AREA_LEFS) --netlist $< --stage synthesis \
	  --json $(@:.txt=.json) > $@

$(AREA_DIR)/placement.txt: $(PNR_DIR)/3_place.odb $(PNR_NETLIST) scripts/area_accounting.py
	mkdir -p $(@D)
	python3 scripts/area_accounting.py --lef $(AREA_LEFS) --netlist $(PNR_DIR)/3_place.v \
	  --def $(PNR_DIR)/3_place.def --reference $(PNR_NETLIST) --stage placement --json $(@:.txt=.json) > $@

$(AREA_DIR)/routed.txt: $(PNR_DIR)/final.def $(PNR_NETLIST) scripts/area_accounting.py
	mkdir -p $(@D)
	python3 scripts/area_accounting.py --lef $(AREA_LEFS) --netlist $(PNR_DIR)/final.v \
	  --def $(PNR_DIR)/final.def --reference $(PNR_NETLIST) --stage routed --json $(@:.txt=.json) \
	  --units-out $(AREA_DIR)/routed.units > $@

$(AREA_DIR)/channels.txt: $(PNR_DIR)/final.def scripts/channel_demand.py
	mkdir -p $(@D)
	python3 scripts/channel_demand.py $< --json $(@:.txt=.json) > $@

$(AREA_DIR)/units.png: $(PNR_DIR)/final.def $(AREA_DIR)/routed.txt scripts/unit_picture.py
	$(PYTHON_EXE) scripts/unit_picture.py $< $(AREA_DIR)/routed.units $@

# IR-drop feed points in the sign-off configuration, at the crossings of our
# met4 straps with the chip's met5 straps (200 um pitch)
power-sources: $(PNR_DIR)/final.def
	python3 scripts/power_sources.py $< --update $(SIGNOFF_CONFIG)

# The routed layout's extraction, made by the sign-off command's own
# parasitics step in a folder of its own, so that every check that reads it
# has it as a prerequisite and none needs the whole sign-off's results. It is
# redone when the routed DEF's content changes. The routed figures below and
# the ECO's base figure read its slow corner.
#
# The extraction waits for the whole runs' lock. A whole run's mutant check
# once failed to start a bench script that it had just written ("Text file
# busy") with an extraction beside it. The fault is the sign-off command's,
# and a loaded machine makes it likelier (runs signoff-7 and script-busy).
ROUTED_PARASITICS := $(BUILD)/parasitics/base
ROUTED_SLOW_SPEF := $(ROUTED_PARASITICS)/parasitics/ss_100C_1v60.spef

# A content stamp lists the hashes of its prerequisites and is rewritten only
# when they change.
content_stamp = mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/parasitics/base_layout.sha256: $(PNR_DIR)/final.def FORCE
	$(content_stamp)

$(ROUTED_SLOW_SPEF): $(BUILD)/parasitics/base_layout.sha256 $(MACRO_LEFS)
	$(SIGNOFF_LOCK) $(SIGNOFF_COMMAND) $(SIGNOFF_CONFIG) --only parasitics --out $(ROUTED_PARASITICS)
	test -s $@

# Routed figures at the slow corner: the merge-table update's setup slack
# and the SRAM input slew. OpenROAD reads the routed DEF, or a database that
# it wrote, with the extraction above unless another SPEF is named.
TIMING_EXE ?= openroad
ROUTED_LAYOUT ?= $(PNR_DIR)/final.def
ROUTED_SPEF ?= $(ROUTED_SLOW_SPEF)
ROUTED_INPUTS = $(ROUTED_LAYOUT) $(ROUTED_SPEF) $(SRAM_TIMING_LIBS)
ROUTED_REPORTS ?= $(PNR_DIR)
MERGE_SLACK_MIN ?= 0.0

# $(call run_timing,SCRIPT,LOG,SETTINGS) prints the script's verdict lines.
# The routed layout is timed as sign-off times it, with the test pins held.
run_timing = (unset SDC_TEST_PINS; export ROUTED_LAYOUT=$(ROUTED_LAYOUT) ROUTED_SPEF=$(ROUTED_SPEF) $(3); \
  $(TIMING_EXE) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(lane |merge update|fold engine|SRAM inputs|PASS|FAIL|Error)' $(2); exit $$status)

.PHONY: merge-slack merge-slack-negative sram-slew sram-slew-negative

merge-slack: $(ROUTED_INPUTS)
	mkdir -p $(ROUTED_REPORTS)
	$(call run_timing,scripts/merge_update_slack.tcl,$(ROUTED_REPORTS)/merge_slack.log,\
	  MERGE_SLACK_MIN=$(MERGE_SLACK_MIN) MERGE_REPORT=$(ROUTED_REPORTS)/merge_slack.rpt)

sram-slew: $(ROUTED_INPUTS)
	mkdir -p $(ROUTED_REPORTS)
	$(call run_timing,scripts/sram_input_slew.tcl,$(ROUTED_REPORTS)/sram_slew.log,\
	  SRAM_SLEW_REPORT=$(ROUTED_REPORTS)/sram_slew.rpt)

# Each must fail against a limit that no layout meets: a whole clock period
# of slack, and the kit's own 0.04 ns slew. Each first confirms that the
# layout and its extraction are there, so that it fails for that limit alone.
merge-slack-negative: $(ROUTED_INPUTS)
	$(call inputs_present,$(ROUTED_INPUTS))
	mkdir -p $(BUILD)/negative
	! $(call run_timing,scripts/merge_update_slack.tcl,$(BUILD)/negative/merge_slack.log,\
	  MERGE_SLACK_MIN=13.333 MERGE_REPORT=$(BUILD)/negative/merge_slack.rpt)
	grep -q "FAIL merge update" $(BUILD)/negative/merge_slack.log

sram-slew-negative: $(ROUTED_INPUTS)
	$(call inputs_present,$(ROUTED_INPUTS))
	mkdir -p $(BUILD)/negative
	! $(call run_timing,scripts/sram_input_slew.tcl,$(BUILD)/negative/sram_slew.log,\
	  SRAM_SLEW_MAX=0.04 SRAM_SLEW_REPORT=$(BUILD)/negative/sram_slew.rpt)
	grep -q "FAIL SRAM input slew" $(BUILD)/negative/sram_slew.log

OWN_CHECKS += merge-slack merge-slack-negative sram-slew sram-slew-negative

# Floorplan and scan targets on the placed design, or on PLACED_CHECK_DEF
# for a negative test
PLACED_CHECK_DEF ?= $(PNR_DIR)/3_place.def

check-floorplan: $(PNR_DIR)/3_place.odb
	DESIGN_DEF=$(PLACED_CHECK_DEF) $(PICTURE_EXE) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a placed design with one pin moved to the south edge,
# and on one with two bus bits swapped and the die a row taller than frozen.
check-floorplan-negative: $(PNR_DIR)/3_place.odb
	$(call inputs_present,$(PNR_DIR)/3_place.def)
	awk -f scripts/move_pin_south.awk -v pin=pix_tvalid $(PNR_DIR)/3_place.def > $(PNR_DIR)/bad_pin_south.def
	if DESIGN_DEF=$(PNR_DIR)/bad_pin_south.def $(PICTURE_EXE) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/bad_pin_south.log 2>&1; then \
	  echo "check_floorplan passed a pin on the south edge"; exit 1; fi
	grep "FAIL pin pix_tvalid" $(PNR_DIR)/bad_pin_south.log
	awk -f scripts/swap_pins.awk -v first='pix_tdata[3]' -v second='pix_tdata[4]' \
	  $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.def \
	  | sed 's/^DIEAREA ( 0 0 ) /DIEAREA ( 0 -2720 ) /' > $(PNR_DIR)/bad_outline.def
	grep -q '^DIEAREA ( 0 -2720 ) ' $(PNR_DIR)/bad_outline.def
	if DESIGN_DEF=$(PNR_DIR)/bad_outline.def $(PICTURE_EXE) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/bad_outline.log 2>&1; then \
	  echo "check_floorplan passed two swapped bus bits and a die off the frozen outline"; exit 1; fi
	grep -F "FAIL pin pix_tdata[3]" $(PNR_DIR)/bad_outline.log
	grep "FAIL pins on the west edge" $(PNR_DIR)/bad_outline.log
	grep "FAIL die" $(PNR_DIR)/bad_outline.log

endif
