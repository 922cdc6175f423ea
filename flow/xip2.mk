# Robinia-XIP 2 derivative: synthesis, layout, checks and sign-off
# The base rules run in a make of their own under build/xip2, with the
# derivative's top, sources, floorplan and sign-off configuration.

XIP2_TOP := robinia_xip2
XIP2_DESIGN := design_xip2.json
XIP2_CONFIG := signoff/robinia_xip2.toml
XIP2_BUILD := $(BUILD)/xip2
XIP2_PNR := $(XIP2_BUILD)/pnr
XIP2_NETLIST := $(XIP2_BUILD)/synth/$(XIP2_TOP).v
XIP2_PIN_SOURCE := flow/robinia_xip.pins
XIP2_PINS := flow/robinia_xip2.pins
XIP2_OUTLINE := flow/xip2/outline.tcl

XIP2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XIP2_DESIGN)"))["files"]))')

# The floorplan reads the outline, SRAM places and channels that were frozen
# at RTL freeze, and the derivative's own pin order. The benches take the
# top by a define.
#
# Placement repair aims at 1.1 ns of setup slack rather than 0. With the
# base's 0, the bin update of three lanes' merge tables came out of
# placement at +0.72 to +0.92 ns, under the plan's reserve of 1.0 ns. With
# 1.1 every merge-table path was at +1.40 ns or more, at the same placed area
# (run xip2-place-1).
XIP2_SETUP_MARGIN := 1.1

XIP2_MAKE = $(MAKE) BUILD=$(XIP2_BUILD) TOP=$(XIP2_TOP) DESIGN_TOP=$(XIP2_TOP) SETUP_SLACK_MARGIN=$(XIP2_SETUP_MARGIN) \
  RTL_FILES="$(XIP2_RTL_FILES)" SIGNOFF_CONFIG=$(XIP2_CONFIG) PNR_NETLIST=$(XIP2_NETLIST) \
  FLOORPLAN_SCRIPT=flow/xip2/floorplan.tcl FLOORPLAN_INPUTS="$(XIP2_OUTLINE) $(XIP2_PINS)" \
  PIN_ORDER=$(XIP2_PINS) OUTLINE_FILE=$(XIP2_OUTLINE) VIEWS_PIN_ORDER=$(XIP2_PINS) \
  CELL_FILES="-DXIP_TB_TOP=$(XIP2_TOP) $(CELL_FILES)"

.PHONY: xip2-synth xip2-floorplan xip2-place xip2-global-route xip2-cts xip2-route xip2-finish xip2-gds \
  xip2-equivalence xip2-check-floorplan xip2-check-floorplan-negative xip2-check-scan xip2-check-scan-negative \
  xip2-check-xstate xip2-check-xstate-negative xip2-check-routed-netlist xip2-merge-slack xip2-merge-slack-negative \
  xip2-sram-slew xip2-sram-slew-negative xip2-power-sources xip2-early xip2-signoff-run xip2-checks \
  xip2-views xip2-views-update xip2-check-views-negative

# Layout stages
xip2-synth:
	+$(XIP2_MAKE) synth
	grep -m1 'cells$$' $(XIP2_BUILD)/synth/cells.rpt

xip2-floorplan:
	+$(XIP2_MAKE) floorplan
	grep '^floorplan:' $(XIP2_PNR)/1_floorplan.log

xip2-place:
	+$(XIP2_MAKE) place fold-timing
	grep '^floorplan:' $(XIP2_PNR)/1_floorplan.log

xip2-global-route:
	+$(XIP2_MAKE) global-route

xip2-cts:
	+$(XIP2_MAKE) cts

xip2-route:
	+$(XIP2_MAKE) route

xip2-finish:
	+$(XIP2_MAKE) finish

xip2-gds:
	+$(XIP2_MAKE) gds

xip2-equivalence:
	+$(XIP2_MAKE) equivalence

# Floorplan and scan targets on the placed design. The derivative's pin
# order must keep the base file's edges, order, layers and names:
# $(call same_pin_order,FILE) compares them.
pin_columns = awk '!/^\#/ && NF == 5 { print $$1, $$2, $$3, $$5 }' $(1)
same_pin_order = diff <($(call pin_columns,$(XIP2_PIN_SOURCE))) <($(call pin_columns,$(1))) > /dev/null

xip2-check-floorplan:
	+$(XIP2_MAKE) check-floorplan
	$(call same_pin_order,$(XIP2_PINS))
	echo "PASS pin order of $(XIP2_PINS) follows $(XIP2_PIN_SOURCE)"

# The base's negative test on the placed DEF, and a pin order file with two
# bus bits swapped
xip2-check-floorplan-negative:
	+$(XIP2_MAKE) check-floorplan-negative
	$(call inputs_present,$(XIP2_PINS))
	mkdir -p $(XIP2_BUILD)/negative
	sed 's/pix_tdata\[3\]$$/swapped/; s/pix_tdata\[4\]$$/pix_tdata[3]/; s/swapped$$/pix_tdata[4]/' \
	  $(XIP2_PINS) > $(XIP2_BUILD)/negative/swapped.pins
	! cmp -s $(XIP2_PINS) $(XIP2_BUILD)/negative/swapped.pins
	! $(call same_pin_order,$(XIP2_BUILD)/negative/swapped.pins)
	echo "pin order check failed on two swapped bus bits, as it must"
	sed 's/^\(    - u_binning\.u_sram\.u_macro .* FIXED ( \)\([0-9]*\) /\1460 /' $(XIP2_PNR)/3_place.def > $(XIP2_BUILD)/negative/moved_sram.def
	grep -q 'u_binning\.u_sram\.u_macro .* FIXED ( 460 ' $(XIP2_BUILD)/negative/moved_sram.def
	if $(XIP2_MAKE) check-floorplan PLACED_CHECK_DEF=$(XIP2_BUILD)/negative/moved_sram.def > $(XIP2_BUILD)/negative/moved_sram.log 2>&1; then \
	  echo "check_floorplan passed the binning SRAM off its frozen place"; exit 1; fi
	grep "FAIL macro u_binning.u_sram.u_macro at" $(XIP2_BUILD)/negative/moved_sram.log

# Scan shift on the placed netlist, and the four-state reset check on the RTL
# and the synthesized netlist
xip2-check-scan:
	+$(XIP2_MAKE) check-scan

xip2-check-scan-negative:
	+$(XIP2_MAKE) check-scan-negative

xip2-check-xstate:
	+$(XIP2_MAKE) check-xstate check-xstate-netlist

xip2-check-xstate-negative:
	+$(XIP2_MAKE) check-xstate-negative

# Both again on the routed netlist
xip2-check-routed-netlist:
	+$(XIP2_MAKE) check-routed-netlist

# Routed merge-update slack and SRAM input slews, with the sign-off's
# extraction of the derivative's layout
xip2-merge-slack:
	+$(XIP2_MAKE) merge-slack

xip2-merge-slack-negative:
	+$(XIP2_MAKE) merge-slack-negative

xip2-sram-slew:
	+$(XIP2_MAKE) sram-slew

xip2-sram-slew-negative:
	+$(XIP2_MAKE) sram-slew-negative

# Hand-off views under build/xip2/views/robinia_xip2, read back, and the
# committed copies in views/robinia_xip2
xip2-views:
	+$(XIP2_MAKE) views

xip2-views-update:
	+$(XIP2_MAKE) views-update

xip2-check-views-negative:
	+$(XIP2_MAKE) check-views-negative

# Area by unit and class, the outline's breakdown and the SRAM channels'
# routing demand, under build/xip2/area
.PHONY: xip2-area-accounting
xip2-area-accounting:
	+$(XIP2_MAKE) area-accounting

# Feed points of the sign-off configuration, from the routed DEF
xip2-power-sources:
	+$(XIP2_MAKE) power-sources

# Sign-off
# Reports go under build/xip2. The whole run takes the base's lock, so that
# it never runs beside another whole sign-off.
xip2-early: xip2-place
	$(SIGNOFF_COMMAND) $(XIP2_CONFIG) --early $(XIP2_PNR)/3_place.def --out $(XIP2_BUILD)/signoff/early

xip2-signoff-run:
	+$(XIP2_MAKE) gds views
	python3 scripts/power_sources.py $(XIP2_PNR)/final.def --check $(XIP2_CONFIG)
	$(SIGNOFF_WHOLE) $(XIP2_CONFIG) --out $(XIP2_BUILD)/signoff/$(XIP2_TOP) $(SIGNOFF_FLAGS)

# Each check runs the derivative's make, which brings the layout up to date
# first, so they go one after the other under make -j too, and after the
# sign-off run. Two of these makes side by side would build the same
# layout files at once.
.NOTPARALLEL: xip2-checks
.PHONY: xip2-signoff
xip2-signoff:
	status=0; \
	$(MAKE) xip2-signoff-run || status=1; \
	$(MAKE) xip2-checks || status=1; \
	$(MAKE) xip2-equivalence || status=1; \
	exit $$status

xip2-checks: xip2-check-floorplan xip2-check-floorplan-negative xip2-check-scan xip2-check-scan-negative \
  xip2-check-xstate xip2-check-xstate-negative xip2-check-routed-netlist xip2-merge-slack xip2-merge-slack-negative \
  xip2-sram-slew xip2-sram-slew-negative xip2-check-views-negative

# Rules of the derivative's own make
ifeq ($(DESIGN_TOP),$(XIP2_TOP))

# The source list is redone when the design file's list of sources changes,
# and not on another edit of that file (its bench section, say).
$(SYNTH_DIR)/file_list: FORCE
	mkdir -p $(@D)
	echo $(RTL_FILES) | cmp -s - $@ || echo $(RTL_FILES) > $@

$(SYNTH_DIR)/sources.f: $(SYNTH_DIR)/file_list

# Placed setup slack of each lane's merge table, the bin update apart from
# the fold engine (registers fold_* of u_merge_table)
.PHONY: fold-timing
fold-timing: $(PNR_DIR)/3_place_fold.rpt

$(PNR_DIR)/3_place_fold.rpt: $(PNR_DIR)/3_place.odb $(PNR_SCRIPTS) flow/reports.tcl flow/xip2/fold_timing.tcl
	DESIGN_INPUT=$< FOLD_REPORT=$@ $(call run_router,flow/xip2/fold_timing.tcl,$(PNR_DIR)/3_place_fold.log) \
	  || { tail -n 30 $(PNR_DIR)/3_place_fold.log; exit 1; }
	grep -E '^lane|^  (merge table|bin update|fold engine)' $@

endif
