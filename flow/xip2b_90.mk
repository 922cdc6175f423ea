# Robinia-XIP 2B-90: the 90 MHz grade of revision B, synthesis, layout,
# checks and sign-off
# The base rules run in a make of their own under build/xip2b_90, with the
# grade's top, sources, constraints and sign-off configuration. The outline,
# SRAM places and pin order are revision B's committed files, read as they
# are; the floorplan and fold-timing scripts are those of Robinia-XIP 2.

XIP2B90_TOP := robinia_xip2b_90
XIP2B90_DESIGN := design_xip2b_90.json
XIP2B90_CONFIG := signoff/robinia_xip2b_90.toml
XIP2B90_BUILD ?= $(BUILD)/xip2b_90
XIP2B90_PNR := $(XIP2B90_BUILD)/pnr
XIP2B90_NETLIST := $(XIP2B90_BUILD)/synth/$(XIP2B90_TOP).v
XIP2B90_PERIOD := 11.111

# Constraints: the base SDC with clk_core at the grade's period, written by
# scripts/period_sdc.py and committed. xip2b90-sdc-check derives the file
# again and compares, and its negative test changes one line of a copy.
XIP2B90_SDC := flow/robinia_xip2b_90.sdc
XIP2B90_SDC_DERIVE := python3 scripts/period_sdc.py flow/robinia_xip.sdc $(XIP2B90_PERIOD) "Robinia-XIP 2B-90"

XIP2B90_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XIP2B90_DESIGN)"))["files"]))')

# Repair and synthesis (plan, section Robinia-XIP 2B-90). Repair aims at
# 0.6 ns at every stage, the most that keeps the placed cells inside the
# floorplan check's band (runs xip2b90-timing-1 and xip2b90-route-2). The
# ring node's core-reset synchronizer is clocked 1.0 ns ahead of the ring
# tree in place of a delay cell on its reset, since the cell's delay and the
# functional bound on that path no longer fit together at this clock (run
# xip2b90-route-1).
XIP2B90_SETUP_MARGIN ?= 0.6
XIP2B90_RESET_DELAY ?=
XIP2B90_RING_RESET_LEAD ?= 1.0
XIP2B90_SYNTH_EFFORT ?= max
# Lane 3's wires that pass the binning SRAM's north-west corner on its west
# side overflowed the vertical edge at the corner by one or two tracks (run
# xip2b90-route-3); cells at most 60% dense in the 78 um beside that side's
# top 120 um, in global placement, keep them spread. The placed utilization
# sits at the floorplan check's 50% bound: with no blockage, 40% or 50% it
# came out at 50.0 to 50.1%, over the bound, and at 60% within it.
XIP2B90_PARTIAL_BLOCKAGES ?= {1190 280 1267.8 400.2 60}
XIP2B90_LAYOUT_SDC := flow/xip2b_90/layout.sdc

XIP2B90_MAKE = $(MAKE) BUILD=$(XIP2B90_BUILD) TOP=$(XIP2B90_TOP) DESIGN_TOP=$(XIP2B90_TOP) \
  SETUP_SLACK_MARGIN=$(XIP2B90_SETUP_MARGIN) \
  RESET_DELAY_MASTER=$(XIP2B90_RESET_DELAY) RING_RESET_CLOCK_LEAD=$(XIP2B90_RING_RESET_LEAD) SYNTH_EFFORT=$(XIP2B90_SYNTH_EFFORT) \
  PLACE_PARTIAL_BLOCKAGES="$(XIP2B90_PARTIAL_BLOCKAGES)" \
  SDC=$(XIP2B90_SDC) PNR_SDC=$(XIP2B90_LAYOUT_SDC) VIEWS_CORE_PERIOD=$(XIP2B90_PERIOD) \
  RTL_FILES="$(XIP2B90_RTL_FILES)" SIGNOFF_CONFIG=$(XIP2B90_CONFIG) PNR_NETLIST=$(XIP2B90_NETLIST) \
  FLOORPLAN_SCRIPT=flow/xip2/floorplan.tcl FLOORPLAN_INPUTS="$(XIP2B_OUTLINE) $(XIP2B_PINS) $(XIP2B90_SDC)" \
  PIN_ORDER=$(XIP2B_PINS) OUTLINE_FILE=$(XIP2B_OUTLINE) VIEWS_PIN_ORDER=$(XIP2B_PINS) \
  CELL_FILES="-DXIP_TB_TOP=$(XIP2B90_TOP) $(CELL_FILES)"

.PHONY: xip2b90-sdc xip2b90-sdc-check xip2b90-sdc-check-negative xip2b90-synth xip2b90-floorplan xip2b90-place \
  xip2b90-global-route xip2b90-cts xip2b90-route xip2b90-finish xip2b90-gds xip2b90-equivalence \
  xip2b90-check-floorplan xip2b90-check-floorplan-negative xip2b90-check-scan xip2b90-check-scan-negative \
  xip2b90-check-xstate xip2b90-check-xstate-negative xip2b90-check-routed-netlist xip2b90-merge-slack \
  xip2b90-merge-slack-negative xip2b90-sram-slew xip2b90-sram-slew-negative xip2b90-power-sources xip2b90-early xip2b90-sram-capture xip2b90-sram-capture-negative \
  xip2b90-signoff-run xip2b90-checks xip2b90-views xip2b90-views-update xip2b90-check-views-negative \
  xip2b90-path-classes xip2b90-path-classes-cts xip2b90-path-classes-groute

xip2b90-sdc:
	$(XIP2B90_SDC_DERIVE) $(XIP2B90_SDC)

xip2b90-sdc-check:
	$(XIP2B90_SDC_DERIVE) $(XIP2B90_SDC) --check

xip2b90-sdc-check-negative:
	$(call inputs_present,$(XIP2B90_SDC))
	mkdir -p $(XIP2B90_BUILD)/negative
	sed 's/-period 11\.111 /-period 11.110 /' $(XIP2B90_SDC) > $(XIP2B90_BUILD)/negative/period.sdc
	! cmp -s $(XIP2B90_SDC) $(XIP2B90_BUILD)/negative/period.sdc
	! $(XIP2B90_SDC_DERIVE) $(XIP2B90_BUILD)/negative/period.sdc --check
	echo "SDC check failed on a copy with clk_core at 11.110 ns, as it must"

# The grade's RTL is revision B's with the top renamed: the top's text but
# for its first two lines, and the design file's source list but for the
# top. The negative test changes one line of a copy of the top.
XIP2B90_SOURCES_OF = python3 -c 'import json, sys; print("\n".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/robinia_")))'
same_top_text = diff <(sed '1,2d' rtl/robinia_xip2b.sv) <(sed '1,2d' $(1)) && sed -n 2p $(1) | grep -qx 'module robinia_xip2b_90'

.PHONY: xip2b90-rtl-check xip2b90-rtl-check-negative
xip2b90-rtl-check:
	$(call same_top_text,rtl/robinia_xip2b_90.sv)
	diff <($(XIP2B90_SOURCES_OF) $(XIP2B_DESIGN)) <($(XIP2B90_SOURCES_OF) $(XIP2B90_DESIGN))
	echo "PASS rtl/robinia_xip2b_90.sv and $(XIP2B90_DESIGN) are revision B's but for the top's name"

xip2b90-rtl-check-negative:
	$(call inputs_present,rtl/robinia_xip2b_90.sv)
	mkdir -p $(XIP2B90_BUILD)/negative
	sed '0,/assign/s/assign/assign  /' rtl/robinia_xip2b_90.sv > $(XIP2B90_BUILD)/negative/top.sv
	! cmp -s rtl/robinia_xip2b_90.sv $(XIP2B90_BUILD)/negative/top.sv
	! $(call same_top_text,$(XIP2B90_BUILD)/negative/top.sv)
	echo "RTL check failed on a top with one line changed, as it must"

# Bench of the grade's top, and equivalence of its synthesized netlist alone
# for CI
.PHONY: xip2b90-bench xip2b90-equivalence-rtl
xip2b90-bench: $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(XIP2B90_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/xip2b90-bench -j 4

xip2b90-equivalence-rtl:
	+$(XIP2B90_MAKE) equivalence-rtl

# Layout stages
xip2b90-synth:
	+$(XIP2B90_MAKE) synth
	grep -m1 'cells$$' $(XIP2B90_BUILD)/synth/cells.rpt

xip2b90-floorplan:
	+$(XIP2B90_MAKE) floorplan
	grep '^floorplan:' $(XIP2B90_PNR)/1_floorplan.log

xip2b90-place:
	+$(XIP2B90_MAKE) place fold-timing
	grep '^floorplan:' $(XIP2B90_PNR)/1_floorplan.log

xip2b90-global-route:
	+$(XIP2B90_MAKE) global-route

xip2b90-cts:
	+$(XIP2B90_MAKE) cts

xip2b90-route:
	+$(XIP2B90_MAKE) route

xip2b90-finish:
	+$(XIP2B90_MAKE) finish

xip2b90-gds:
	+$(XIP2B90_MAKE) gds

xip2b90-equivalence:
	+$(XIP2B90_MAKE) equivalence

# Worst slack, failing endpoints and the cell and wire delay of the worst
# path, by path class, on the placed layout
xip2b90-path-classes:
	+$(XIP2B90_MAKE) path-classes

xip2b90-path-classes-cts:
	+$(XIP2B90_MAKE) path-classes-cts

xip2b90-path-classes-groute:
	+$(XIP2B90_MAKE) path-classes-groute

# Placed merge tables against the plan's reserve at this clock. The negative
# test asks for a whole period and must fail.
XIP2B90_MERGE_RESERVE := 0.6
merge_placed = awk -v limit=$(2) '/^lane [0-3]:/ { lane = $$2; sub(":", "", lane) } \
  /^  merge table \(all\)/ { seen++; slack = $$4 + 0; ok = slack >= limit; \
    printf "%s lane %s merge table %+.3f ns placed, reserve %.3f\n", ok ? "PASS" : "FAIL", lane, slack, limit; \
    if (!ok) bad++ } \
  END { if (seen != 4) { print "FAIL " seen " lanes in the report, 4 expected"; exit 1 } exit bad > 0 }' $(1)

.PHONY: xip2b90-merge-placed xip2b90-merge-placed-negative
xip2b90-merge-placed: xip2b90-place
	$(call merge_placed,$(XIP2B90_PNR)/3_place_fold.rpt,$(XIP2B90_MERGE_RESERVE))

xip2b90-merge-placed-negative: xip2b90-place
	$(call inputs_present,$(XIP2B90_PNR)/3_place_fold.rpt)
	! $(call merge_placed,$(XIP2B90_PNR)/3_place_fold.rpt,$(XIP2B90_PERIOD))
	echo "placed merge check failed against a whole period, as it must"

# Floorplan and scan targets on the placed design. The grade reads revision
# B's outline and pin files, and the pin order must keep the base file's
# edges, order, layers and names.
xip2b90-check-floorplan:
	+$(XIP2B90_MAKE) check-floorplan
	$(call same_pin_order,$(XIP2B_PINS))
	echo "PASS pin order of $(XIP2B_PINS) follows $(XIP2B_PIN_SOURCE)"

# The base's negative tests on the placed DEF, and the frozen SRAM place
# and met3 grid of revision B
xip2b90-check-floorplan-negative:
	+$(XIP2B90_MAKE) check-floorplan-negative
	mkdir -p $(XIP2B90_BUILD)/negative
	sed 's/^\(    - u_binning\.u_sram\.u_macro .* FIXED ( \)\([0-9]*\) /\1460 /' $(XIP2B90_PNR)/3_place.def > $(XIP2B90_BUILD)/negative/moved_sram.def
	grep -q 'u_binning\.u_sram\.u_macro .* FIXED ( 460 ' $(XIP2B90_BUILD)/negative/moved_sram.def
	if $(XIP2B90_MAKE) check-floorplan PLACED_CHECK_DEF=$(XIP2B90_BUILD)/negative/moved_sram.def > $(XIP2B90_BUILD)/negative/moved_sram.log 2>&1; then \
	  echo "check_floorplan passed the binning SRAM off its frozen place"; exit 1; fi
	grep "FAIL macro u_binning.u_sram.u_macro at" $(XIP2B90_BUILD)/negative/moved_sram.log
	awk '/^ *- u_lane3\.u_band_sram\.u_macro / && /FIXED/ { for (i = 1; i <= NF; i++) if ($$i == "FIXED") $$(i + 3) -= 300 } { print }' \
	  $(XIP2B90_PNR)/3_place.def > $(XIP2B90_BUILD)/negative/off_track_sram.def
	! cmp -s $(XIP2B90_PNR)/3_place.def $(XIP2B90_BUILD)/negative/off_track_sram.def
	if $(XIP2B90_MAKE) check-floorplan PLACED_CHECK_DEF=$(XIP2B90_BUILD)/negative/off_track_sram.def > $(XIP2B90_BUILD)/negative/off_track_sram.log 2>&1; then \
	  echo "check_floorplan passed an SRAM data edge 0.30 um above a met3 track"; exit 1; fi
	grep "FAIL macro u_lane3.u_band_sram.u_macro data edge 0.30 um above a met3 track" $(XIP2B90_BUILD)/negative/off_track_sram.log

xip2b90-check-scan:
	+$(XIP2B90_MAKE) check-scan

xip2b90-check-scan-negative:
	+$(XIP2B90_MAKE) check-scan-negative

xip2b90-check-xstate:
	+$(XIP2B90_MAKE) check-xstate check-xstate-netlist

xip2b90-check-xstate-negative:
	+$(XIP2B90_MAKE) check-xstate-negative

xip2b90-check-routed-netlist:
	+$(XIP2B90_MAKE) check-routed-netlist

xip2b90-merge-slack:
	+$(XIP2B90_MAKE) merge-slack

xip2b90-merge-slack-negative:
	+$(XIP2B90_MAKE) merge-slack-negative

xip2b90-sram-slew:
	+$(XIP2B90_MAKE) sram-slew

xip2b90-sram-slew-negative:
	+$(XIP2B90_MAKE) sram-slew-negative

xip2b90-sram-capture:
	+$(XIP2B90_MAKE) sram-capture

xip2b90-sram-capture-negative:
	+$(XIP2B90_MAKE) sram-capture-negative

xip2b90-views:
	+$(XIP2B90_MAKE) views

xip2b90-views-update:
	+$(XIP2B90_MAKE) views-update

xip2b90-check-views-negative:
	+$(XIP2B90_MAKE) check-views-negative

xip2b90-power-sources:
	+$(XIP2B90_MAKE) power-sources

# Sign-off. The whole run takes the base's lock, so that it never runs
# beside another whole sign-off.
xip2b90-early: xip2b90-place
	$(SIGNOFF_COMMAND) $(XIP2B90_CONFIG) --early $(XIP2B90_PNR)/3_place.def --out $(XIP2B90_BUILD)/signoff/early

xip2b90-signoff-run:
	+$(XIP2B90_MAKE) gds views
	python3 scripts/power_sources.py $(XIP2B90_PNR)/final.def --check $(XIP2B90_CONFIG)
	$(SIGNOFF_WHOLE) $(XIP2B90_CONFIG) --out $(XIP2B90_BUILD)/signoff/$(XIP2B90_TOP) $(SIGNOFF_FLAGS)

.NOTPARALLEL: xip2b90-checks
.PHONY: xip2b90-signoff
xip2b90-signoff:
	status=0; \
	$(MAKE) xip2b90-signoff-run || status=1; \
	$(MAKE) xip2b90-checks || status=1; \
	$(MAKE) xip2b90-equivalence || status=1; \
	exit $$status

xip2b90-checks: xip2b90-sdc-check xip2b90-sdc-check-negative xip2b90-rtl-check xip2b90-rtl-check-negative \
  xip2b90-merge-placed xip2b90-merge-placed-negative xip2b90-check-floorplan xip2b90-check-floorplan-negative \
  xip2b90-check-scan xip2b90-check-scan-negative xip2b90-check-xstate xip2b90-check-xstate-negative \
  xip2b90-check-routed-netlist xip2b90-merge-slack xip2b90-merge-slack-negative xip2b90-sram-slew \
  xip2b90-sram-slew-negative xip2b90-sram-capture xip2b90-sram-capture-negative xip2b90-check-views-negative

# Rules of the grade's own make
ifeq ($(DESIGN_TOP),$(XIP2B90_TOP))

# Worst SRAM read capture on the routed layout with the sign-off's
# extraction; the negative test asks for half a period of slack.
.PHONY: sram-capture sram-capture-negative
sram-capture: $(ROUTED_INPUTS)
	mkdir -p $(ROUTED_REPORTS)
	$(call run_timing,scripts/sram_capture_slack.tcl,$(ROUTED_REPORTS)/sram_capture.log,\
	  SRAM_CAPTURE_MIN=0.0 SRAM_CAPTURE_REPORT=$(ROUTED_REPORTS)/sram_capture.rpt)

sram-capture-negative: $(ROUTED_INPUTS)
	$(call inputs_present,$(ROUTED_INPUTS))
	mkdir -p $(BUILD)/negative
	! $(call run_timing,scripts/sram_capture_slack.tcl,$(BUILD)/negative/sram_capture.log,\
	  SRAM_CAPTURE_MIN=5.556 SRAM_CAPTURE_REPORT=$(BUILD)/negative/sram_capture.rpt)
	grep -q "FAIL SRAM capture" $(BUILD)/negative/sram_capture.log

.PHONY: path-classes
path-classes: $(PNR_DIR)/3_place_classes.rpt

$(PNR_DIR)/3_place_classes.rpt: $(PNR_DIR)/3_place.odb $(PNR_SCRIPTS) flow/reports.tcl flow/xip2b_90/path_classes.tcl
	DESIGN_INPUT=$< PATH_CLASS_REPORT=$@ $(call run_router,flow/xip2b_90/path_classes.tcl,$(PNR_DIR)/3_place_classes.log) \
	  || { tail -n 30 $(PNR_DIR)/3_place_classes.log; exit 1; }
	sed -n '1,/^== Unit/p' $@ | cut -c1-110

.PHONY: path-classes-cts
path-classes-cts: $(PNR_DIR)/4_cts_classes.rpt

$(PNR_DIR)/4_cts_classes.rpt: $(PNR_DIR)/4_cts.odb $(PNR_SCRIPTS) flow/reports.tcl flow/xip2b_90/path_classes.tcl
	DESIGN_INPUT=$< PATH_CLASS_TREE=1 PATH_CLASS_REPORT=$@ $(call run_router,flow/xip2b_90/path_classes.tcl,$(PNR_DIR)/4_cts_classes.log) \
	  || { tail -n 30 $(PNR_DIR)/4_cts_classes.log; exit 1; }
	sed -n '1,/^== Unit/p' $@ | cut -c1-110

.PHONY: path-classes-groute
# The global-route database is written before the gate to detailed
# routing, so this report also serves a layout that the gate stopped.
path-classes-groute:
	$(call inputs_present,$(PNR_DIR)/5_1_groute.odb)
	DESIGN_INPUT=$(PNR_DIR)/5_1_groute.odb PATH_CLASS_TREE=1 PATH_CLASS_PARASITICS=global_routing \
	  PATH_CLASS_REPORT=$(PNR_DIR)/5_1_groute_classes.rpt \
	  $(call run_router,flow/xip2b_90/path_classes.tcl,$(PNR_DIR)/5_1_groute_classes.log) \
	  || { tail -n 30 $(PNR_DIR)/5_1_groute_classes.log; exit 1; }
	sed -n '1,/^== Unit/p' $(PNR_DIR)/5_1_groute_classes.rpt | cut -c1-110

endif
