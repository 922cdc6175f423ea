# Robinia-XIP 2 revision B: synthesis, layout, checks and sign-off
# The base rules run in a make of their own under build/xip2b, with the
# revision's top, sources, outline and sign-off configuration. The
# floorplan and fold-timing scripts are those of Robinia-XIP 2.

XIP2B_TOP := robinia_xip2b
XIP2B_DESIGN := design_xip2b.json
XIP2B_CONFIG := signoff/robinia_xip2b.toml
XIP2B_BUILD := $(BUILD)/xip2b
XIP2B_PNR := $(XIP2B_BUILD)/pnr
XIP2B_NETLIST := $(XIP2B_BUILD)/synth/$(XIP2B_TOP).v
XIP2B_PIN_SOURCE := flow/robinia_xip.pins
XIP2B_PINS := flow/robinia_xip2b.pins
XIP2B_OUTLINE := flow/xip2b/outline.tcl

XIP2B_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XIP2B_DESIGN)"))["files"]))')

# Placement repair aims at 1.1 ns of setup slack, as for Robinia-XIP 2
# (run xip2-place-1). Synthesis maps at its highest effort, which keeps
# 14,500 um2 of its 24,500 um2 saving through placement (run xip2b-trial-1).
XIP2B_SETUP_MARGIN := 1.1
XIP2B_SYNTH_EFFORT := max

XIP2B_MAKE = $(MAKE) BUILD=$(XIP2B_BUILD) TOP=$(XIP2B_TOP) DESIGN_TOP=$(XIP2B_TOP) SETUP_SLACK_MARGIN=$(XIP2B_SETUP_MARGIN) \
  SYNTH_EFFORT=$(XIP2B_SYNTH_EFFORT) \
  RTL_FILES="$(XIP2B_RTL_FILES)" SIGNOFF_CONFIG=$(XIP2B_CONFIG) PNR_NETLIST=$(XIP2B_NETLIST) \
  FLOORPLAN_SCRIPT=flow/xip2/floorplan.tcl FLOORPLAN_INPUTS="$(XIP2B_OUTLINE) $(XIP2B_PINS)" \
  PIN_ORDER=$(XIP2B_PINS) OUTLINE_FILE=$(XIP2B_OUTLINE) VIEWS_PIN_ORDER=$(XIP2B_PINS) \
  CELL_FILES="-DXIP_TB_TOP=$(XIP2B_TOP) $(CELL_FILES)"

.PHONY: xip2b-synth xip2b-floorplan xip2b-place xip2b-global-route xip2b-cts xip2b-route xip2b-finish xip2b-gds \
  xip2b-equivalence xip2b-check-floorplan xip2b-check-floorplan-negative xip2b-check-scan xip2b-check-scan-negative \
  xip2b-check-xstate xip2b-check-xstate-negative xip2b-check-routed-netlist xip2b-merge-slack xip2b-merge-slack-negative \
  xip2b-sram-slew xip2b-sram-slew-negative xip2b-power-sources xip2b-early xip2b-signoff-run xip2b-checks \
  xip2b-views xip2b-views-update xip2b-check-views-negative

# Layout stages
xip2b-synth:
	+$(XIP2B_MAKE) synth
	grep -m1 'cells$$' $(XIP2B_BUILD)/synth/cells.rpt

xip2b-floorplan:
	+$(XIP2B_MAKE) floorplan
	grep '^floorplan:' $(XIP2B_PNR)/1_floorplan.log

xip2b-place:
	+$(XIP2B_MAKE) place fold-timing
	grep '^floorplan:' $(XIP2B_PNR)/1_floorplan.log

xip2b-global-route:
	+$(XIP2B_MAKE) global-route

xip2b-cts:
	+$(XIP2B_MAKE) cts

xip2b-route:
	+$(XIP2B_MAKE) route

xip2b-finish:
	+$(XIP2B_MAKE) finish

xip2b-gds:
	+$(XIP2B_MAKE) gds

xip2b-equivalence:
	+$(XIP2B_MAKE) equivalence

# The frozen outline and pin order came from the synthesized netlist by
# scripts/derive_outline.py with these settings: channels from the released
# layout's routing demand (xip2b-area-1), SRAM top edges 0.60 um above a met3
# track (xip2b-pass-1), and pins from 5.5 um above their channel's floor.
# They stay frozen across later RTL changes, so xip2b-outline-check
# synthesizes the RTL that they came from, as of XIP2B_OUTLINE_SOURCE (the
# last commit before the pack-close RTL), with that commit's own make in a
# folder of its own, derives them again from that netlist and compares.
XIP2B_DERIVE := --channels 46 46 46 86.2 46 46 86.2 46 --margin 5.52 2.72 --top-grid 0.68 0.94 \
  --pins-from $(XIP2B_PIN_SOURCE) --pin-pitch 2.04 --pin-offset 5.5
XIP2B_OUTLINE_SOURCE := 7a8a156
XIP2B_OUTLINE_TREE := $(XIP2B_BUILD)/outline/source
XIP2B_OUTLINE_NETLIST := $(XIP2B_BUILD)/outline/build/xip2b/synth/$(XIP2B_TOP).v
.PHONY: xip2b-outline-check
xip2b-outline-check: $(SRAM_LEFS)
	rm -rf $(XIP2B_OUTLINE_TREE)
	mkdir -p $(XIP2B_OUTLINE_TREE)
	git archive $(XIP2B_OUTLINE_SOURCE) | tar -x -C $(XIP2B_OUTLINE_TREE)
	+$(MAKE) -C $(XIP2B_OUTLINE_TREE) xip2b-synth BUILD=$(abspath $(XIP2B_BUILD)/outline/build)
	python3 scripts/derive_outline.py --netlist $(XIP2B_OUTLINE_NETLIST) \
	  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS) \
	  $(XIP2B_DERIVE) --outline $(XIP2B_BUILD)/outline/outline.tcl --pins $(XIP2B_BUILD)/outline/pins
	diff <(grep -v '^#' $(XIP2B_OUTLINE)) <(grep -v '^#' $(XIP2B_BUILD)/outline/outline.tcl)
	diff <(grep -v '^#' $(XIP2B_PINS)) <(grep -v '^#' $(XIP2B_BUILD)/outline/pins)
	echo "PASS $(XIP2B_OUTLINE) and $(XIP2B_PINS) derive again from the netlist of $(XIP2B_OUTLINE_SOURCE)"

# Floorplan and scan targets on the placed design. The revision's pin order
# must keep the base file's edges, order, layers and names, which
# same_pin_order of flow/xip2.mk compares.

xip2b-check-floorplan:
	+$(XIP2B_MAKE) check-floorplan
	$(call same_pin_order,$(XIP2B_PINS))
	echo "PASS pin order of $(XIP2B_PINS) follows $(XIP2B_PIN_SOURCE)"

# The base's negative test on the placed DEF, and a pin order file with two
# bus bits swapped
xip2b-check-floorplan-negative:
	+$(XIP2B_MAKE) check-floorplan-negative
	$(call inputs_present,$(XIP2B_PINS))
	mkdir -p $(XIP2B_BUILD)/negative
	sed 's/pix_tdata\[3\]$$/swapped/; s/pix_tdata\[4\]$$/pix_tdata[3]/; s/swapped$$/pix_tdata[4]/' \
	  $(XIP2B_PINS) > $(XIP2B_BUILD)/negative/swapped.pins
	! cmp -s $(XIP2B_PINS) $(XIP2B_BUILD)/negative/swapped.pins
	! $(call same_pin_order,$(XIP2B_BUILD)/negative/swapped.pins)
	echo "pin order check failed on two swapped bus bits, as it must"
	sed 's/^\(    - u_binning\.u_sram\.u_macro .* FIXED ( \)\([0-9]*\) /\1460 /' $(XIP2B_PNR)/3_place.def > $(XIP2B_BUILD)/negative/moved_sram.def
	grep -q 'u_binning\.u_sram\.u_macro .* FIXED ( 460 ' $(XIP2B_BUILD)/negative/moved_sram.def
	if $(XIP2B_MAKE) check-floorplan PLACED_CHECK_DEF=$(XIP2B_BUILD)/negative/moved_sram.def > $(XIP2B_BUILD)/negative/moved_sram.log 2>&1; then \
	  echo "check_floorplan passed the binning SRAM off its frozen place"; exit 1; fi
	grep "FAIL macro u_binning.u_sram.u_macro at" $(XIP2B_BUILD)/negative/moved_sram.log
	awk '/^ *- u_lane3\.u_band_sram\.u_macro / && /FIXED/ { for (i = 1; i <= NF; i++) if ($$i == "FIXED") $$(i + 3) -= 300 } { print }' \
	  $(XIP2B_PNR)/3_place.def > $(XIP2B_BUILD)/negative/off_track_sram.def
	! cmp -s $(XIP2B_PNR)/3_place.def $(XIP2B_BUILD)/negative/off_track_sram.def
	if $(XIP2B_MAKE) check-floorplan PLACED_CHECK_DEF=$(XIP2B_BUILD)/negative/off_track_sram.def > $(XIP2B_BUILD)/negative/off_track_sram.log 2>&1; then \
	  echo "check_floorplan passed an SRAM data edge 0.30 um above a met3 track"; exit 1; fi
	grep "FAIL macro u_lane3.u_band_sram.u_macro data edge 0.30 um above a met3 track" $(XIP2B_BUILD)/negative/off_track_sram.log

# Scan shift on the placed netlist, and the four-state reset check on the RTL
# and the synthesized netlist
xip2b-check-scan:
	+$(XIP2B_MAKE) check-scan

xip2b-check-scan-negative:
	+$(XIP2B_MAKE) check-scan-negative

xip2b-check-xstate:
	+$(XIP2B_MAKE) check-xstate check-xstate-netlist

xip2b-check-xstate-negative:
	+$(XIP2B_MAKE) check-xstate-negative

# Both again on the routed netlist
xip2b-check-routed-netlist:
	+$(XIP2B_MAKE) check-routed-netlist

# Routed merge-update slack and SRAM input slews, with the sign-off's
# extraction of the derivative's layout
xip2b-merge-slack:
	+$(XIP2B_MAKE) merge-slack

xip2b-merge-slack-negative:
	+$(XIP2B_MAKE) merge-slack-negative

xip2b-sram-slew:
	+$(XIP2B_MAKE) sram-slew

xip2b-sram-slew-negative:
	+$(XIP2B_MAKE) sram-slew-negative

# Hand-off views under build/xip2/views/robinia_xip2, read back, and the
# committed copies in views/robinia_xip2
xip2b-views:
	+$(XIP2B_MAKE) views

xip2b-views-update:
	+$(XIP2B_MAKE) views-update

xip2b-check-views-negative:
	+$(XIP2B_MAKE) check-views-negative

# Area by unit and class, the outline's breakdown and the SRAM channels'
# routing demand, under build/xip2/area
.PHONY: xip2b-area-accounting
xip2b-area-accounting:
	+$(XIP2B_MAKE) area-accounting

# Feed points of the sign-off configuration, from the routed DEF
xip2b-power-sources:
	+$(XIP2B_MAKE) power-sources

# Sign-off
# Reports go under build/xip2. The whole run takes the base's lock, so that
# it never runs beside another whole sign-off.
xip2b-early: xip2b-place
	$(SIGNOFF_COMMAND) $(XIP2B_CONFIG) --early $(XIP2B_PNR)/3_place.def --out $(XIP2B_BUILD)/signoff/early

xip2b-signoff-run:
	+$(XIP2B_MAKE) gds views
	python3 scripts/power_sources.py $(XIP2B_PNR)/final.def --check $(XIP2B_CONFIG)
	$(SIGNOFF_WHOLE) $(XIP2B_CONFIG) --out $(XIP2B_BUILD)/signoff/$(XIP2B_TOP) $(SIGNOFF_FLAGS)

# Each check runs the derivative's make, which brings the layout up to date
# first, so they go one after the other under make -j too, and after the
# sign-off run. Two of these makes side by side would build the same
# layout files at once.
.NOTPARALLEL: xip2b-checks
.PHONY: xip2b-signoff
xip2b-signoff:
	status=0; \
	$(MAKE) xip2b-signoff-run || status=1; \
	$(MAKE) xip2b-checks || status=1; \
	$(MAKE) xip2b-equivalence || status=1; \
	exit $$status

xip2b-checks: xip2b-check-floorplan xip2b-check-floorplan-negative xip2b-check-scan xip2b-check-scan-negative \
  xip2b-check-xstate xip2b-check-xstate-negative xip2b-check-routed-netlist xip2b-merge-slack xip2b-merge-slack-negative \
  xip2b-sram-slew xip2b-sram-slew-negative xip2b-check-views-negative xip2b-outline-check

# Rules of the derivative's own make, for revision B and its 90 MHz grade
ifneq ($(filter $(DESIGN_TOP),$(XIP2B_TOP) robinia_xip2b_90),)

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
