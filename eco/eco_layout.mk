# ECO layout: the changed cones of the patched netlist copied into the
# routed base database, then routed and finished in a folder of their own

ECO_BUILD ?= $(BUILD)/eco
ECO_PNR := $(ECO_BUILD)/pnr
ECO_CONES := $(ECO_BUILD)/cones.txt
ECO_BASE := $(BUILD)/pnr
LAYOUT_LIBS := $(SLOW_CELL_LIB) $(SRAM_LIBS)

# A spare is taken only this close to the place that its gate would get (um),
# so that it adds at most that much wire to the gate's nets
export ECO_SPARE_REACH := 60

# Timing repair of the new cells aims at the merge table's placed target, ns
export ECO_SETUP_MARGIN := 1.0

# Customer limits, and the worst merge-update slack that the ECO may lose
# (ns), which is none
ECO_MAX_GATES := 150
ECO_MAX_FLOPS := 1
ECO_MAX_MOVED_PCT := 1.0
ECO_SLACK_LOSS := 0.0

# Content stamps
# A stamp lists the hashes of its prerequisites and is rewritten only when
# they change, so a stage is redone on new content and not on a new date.
eco_stamp = mkdir -p $(@D); sha256sum $(filter-out FORCE,$^) > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: eco-synth eco-cones eco-cones-negative eco-layout eco-check eco-check-negative eco-equivalence FORCE

# Changed cones, with their leaves in the routed base netlist
eco-cones: $(ECO_CONES)

$(ECO_BUILD)/cones.sha256: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_BASE)/final.v scripts/eco_cones.py FORCE
	$(eco_stamp)

$(ECO_CONES): $(ECO_BUILD)/cones.sha256
	python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) --layout $(ECO_BASE)/final.v \
	  $(addprefix --liberty ,$(LAYOUT_LIBS)) --max-gates $(ECO_MAX_GATES) --max-flops $(ECO_MAX_FLOPS) \
	  -o $@ > $(ECO_BUILD)/cones.log || { cat $(ECO_BUILD)/cones.log; rm -f $@; exit 1; }
	tail -n 1 $(ECO_BUILD)/cones.log

# The base netlist without lane 2's rule-enable flop has no leaf for that
# lane's new term, and the script must stop on it.
eco-cones-negative: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_BASE)/final.v
	$(call inputs_present,$^)
	mkdir -p $(ECO_BUILD)/negative
	awk '/^  sky130_fd_sc_hd__[a-z0-9_]+ \\u_regs\.g_lane\[2\]\.active\[352\]\$$/ { skip = 1 } \
	  !skip { print } skip && /^  \);/ { skip = 0 }' \
	  $(SYNTH_NETLIST) > $(ECO_BUILD)/negative/base.v
	! cmp -s $(SYNTH_NETLIST) $(ECO_BUILD)/negative/base.v
	! python3 scripts/eco_cones.py $(ECO_BUILD)/negative/base.v $(ECO_SYNTH_NETLIST) --layout $(ECO_BASE)/final.v \
	  $(addprefix --liberty ,$(LAYOUT_LIBS)) -o $(ECO_BUILD)/negative/cones.txt > $(ECO_BUILD)/negative/cones.log
	grep -F 'FAIL leaf u_regs.g_lane[2].active[352]' $(ECO_BUILD)/negative/cones.log

# Layout
# The routed base database is copied, never written. The ECO script edits,
# places and routes the copy, and the base flow's finish step fills and
# checks it in the ECO's folder.
eco-layout: $(ECO_PNR)/final.gds

$(ECO_PNR)/inputs.sha256: $(ECO_CONES) $(ECO_BASE)/final.odb $(PNR_SCRIPTS) flow/reports.tcl flow/eco.tcl \
    flow/flow.mk eco/eco_layout.mk $(MACRO_LEFS) $(SRAM_TIMING_LIBS) $(PNR_SDC) FORCE
	$(eco_stamp)

$(ECO_PNR)/3_route.odb: $(ECO_PNR)/inputs.sha256
	rm -f $(ECO_PNR)/*.odb $(ECO_PNR)/*.def
	cp $(ECO_BASE)/final.odb $(ECO_PNR)/base.odb
	PNR_DIR=$(ECO_PNR) ECO_CONES=$(ECO_CONES) DESIGN_INPUT=$(ECO_PNR)/base.odb \
	  $(call run_router,flow/eco.tcl,$(ECO_PNR)/eco.log) || { tail -n 30 $(ECO_PNR)/eco.log; exit 1; }
	rm $(ECO_PNR)/base.odb
	grep '^eco:' $(ECO_PNR)/eco.log | grep -v '^eco: moved\|on spare'

$(ECO_PNR)/final.odb: $(ECO_PNR)/3_route.odb flow/finish.tcl
	PNR_DIR=$(ECO_PNR) DESIGN_INPUT=$< $(call run_router,flow/finish.tcl,$(ECO_PNR)/6_finish.log) \
	  || { tail -n 30 $(ECO_PNR)/6_finish.log; exit 1; }

$(ECO_PNR)/final.def $(ECO_PNR)/final.v: $(ECO_PNR)/final.odb ;

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def scripts/def_to_gds.py $(MACRO_LEFS)
	QT_QPA_PLATFORM=offscreen $(LAYOUT_EXE) -zz -r scripts/def_to_gds.py \
	  -rd def=$(ECO_PNR)/final.def -rd out=$@ -rd top=$(TOP) -rd tech=$(LAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" > $(ECO_PNR)/gds.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/gds.log; exit 1; }

# Routed merge-table slack
# Each routed layout, base and ECO alike, is timed at the slow corner with
# the sign-off's own extraction of it, as the base's routed merge-update
# figure is.
ECO_CONFIG ?= signoff/robinia_xip_eco.toml
ECO_SLACK_SCRIPT := scripts/eco_merge_slack.tcl
ECO_SLACK_EXE ?= openroad
ECO_SLOW_SPEF := parasitics/ss_100C_1v60.spef

# The base layout's extraction is the routed checks' own (flow/flow.mk).
# This one takes the whole runs' lock too.
$(ECO_BUILD)/eco_layout.sha256: $(ECO_PNR)/final.def FORCE
	$(eco_stamp)

ECO_LAYOUT_SPEF := $(ECO_BUILD)/parasitics/eco/$(ECO_SLOW_SPEF)

$(ECO_LAYOUT_SPEF): $(ECO_BUILD)/eco_layout.sha256 $(SRAM_LEFS)
	$(SIGNOFF_LOCK) $(SIGNOFF_COMMAND) $(ECO_CONFIG) --only parasitics --out $(ECO_BUILD)/parasitics/eco
	test -s $@

# $(call routed_slack,LAYOUT,NAME,SPEF) writes $(ECO_BUILD)/merge_slack_NAME.log
routed_slack = ROUTED_LAYOUT=$(1) ROUTED_SPEF=$(3) \
  MERGE_REPORT=$(ECO_BUILD)/merge_slack_$(2).rpt $(ECO_SLACK_EXE) -exit -no_init -threads $(PNR_THREADS) \
  $(ECO_SLACK_SCRIPT) > $(ECO_BUILD)/merge_slack_$(2).log 2>&1 || { tail -n 20 $(ECO_BUILD)/merge_slack_$(2).log; exit 1; }

$(ECO_BUILD)/merge_slack_base.log: $(ECO_BASE)/final.def $(ROUTED_SLOW_SPEF) $(ECO_SLACK_SCRIPT) \
    $(dir $(ECO_SLACK_SCRIPT))routed_timing.tcl
	$(call routed_slack,$(ECO_BASE)/final.def,base,$(ROUTED_SLOW_SPEF))

$(ECO_BUILD)/merge_slack_eco.log: $(ECO_PNR)/final.def $(ECO_LAYOUT_SPEF) $(ECO_SLACK_SCRIPT) \
    $(dir $(ECO_SLACK_SCRIPT))routed_timing.tcl
	$(call routed_slack,$(ECO_PNR)/final.def,eco,$(ECO_LAYOUT_SPEF))

# Limits
ECO_CHECK_LIMITS = --max-gates $(ECO_MAX_GATES) --max-flops $(ECO_MAX_FLOPS) \
  --max-moved-pct $(ECO_MAX_MOVED_PCT) --slack-loss $(ECO_SLACK_LOSS) \
  $(addprefix --liberty ,$(LAYOUT_LIBS)) $(addprefix --fill ,$(FILL_MASTERS))

ECO_ROUTED_SLACK = --routed-slack $(ECO_BUILD)/merge_slack_base.log $(ECO_BUILD)/merge_slack_eco.log

eco-check: $(ECO_PNR)/final.def $(ECO_BASE)/final.def $(ECO_CONES) scripts/eco_check.py \
    $(ECO_BUILD)/merge_slack_base.log $(ECO_BUILD)/merge_slack_eco.log
	python3 scripts/eco_check.py $(ECO_BASE)/final.def $(ECO_PNR)/final.def --cones $(ECO_CONES) \
	  --slack $(ECO_PNR)/merge_slack.rpt $(ECO_ROUTED_SLACK) $(ECO_CHECK_LIMITS) > $(ECO_PNR)/check.rpt \
	  || { cat $(ECO_PNR)/check.rpt; exit 1; }
	cat $(ECO_PNR)/check.rpt

# The check must fail on a copy of the ECO layout with every 50th cell
# moved by a site, and on a cone list of 151 gates.
eco-check-negative: $(ECO_PNR)/final.def $(ECO_BASE)/final.def $(ECO_CONES) scripts/eco_check.py \
    $(ECO_BUILD)/merge_slack_base.log $(ECO_BUILD)/merge_slack_eco.log
	$(call inputs_present,$^ $(ECO_PNR)/merge_slack.rpt)
	mkdir -p $(ECO_BUILD)/negative
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / && !/__(decap|fill)_/ && ++count % 50 == 0 { \
	    match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3) + 460; \
	    $$0 = substr($$0, 1, RSTART + 1) x " " substr($$0, RSTART + RLENGTH) } { print }' \
	  $(ECO_PNR)/final.def > $(ECO_BUILD)/negative/moved.def
	! python3 scripts/eco_check.py $(ECO_BASE)/final.def $(ECO_BUILD)/negative/moved.def --cones $(ECO_CONES) \
	  --slack $(ECO_PNR)/merge_slack.rpt $(ECO_ROUTED_SLACK) $(ECO_CHECK_LIMITS) > $(ECO_BUILD)/negative/moved.log
	grep 'FAIL.*moved' $(ECO_BUILD)/negative/moved.log
	awk '/^gate/ && !copied { for (copy = 0; copy < 151; copy++) print; copied = 1; next } !/^gate/ { print }' \
	  $(ECO_CONES) > $(ECO_BUILD)/negative/cones.txt
	test $$(grep -c '^gate' $(ECO_BUILD)/negative/cones.txt) -eq 151
	! python3 scripts/eco_check.py $(ECO_BASE)/final.def $(ECO_PNR)/final.def --cones $(ECO_BUILD)/negative/cones.txt \
	  --slack $(ECO_PNR)/merge_slack.rpt $(ECO_ROUTED_SLACK) $(ECO_CHECK_LIMITS) > $(ECO_BUILD)/negative/gates.log
	grep 'FAIL.*151 gates' $(ECO_BUILD)/negative/gates.log

include tools/eco.mk

OWN_CHECKS += eco-cones-negative eco-check eco-check-negative eco-equivalence eco-equivalence-negative

# Pictures of the ECO layout with the added and rewired cells marked, whole
# and around lane 1's merge table
.PHONY: eco-picture
eco-picture: $(ECO_PNR)/eco.png

$(ECO_PNR)/changed_cells.txt: $(ECO_BASE)/final.def $(ECO_PNR)/final.def scripts/eco_changed_cells.py
	python3 scripts/eco_changed_cells.py $(ECO_BASE)/final.def $(ECO_PNR)/final.def $(ECO_PNR)/eco.log -o $@

$(ECO_PNR)/eco.png: $(ECO_PNR)/changed_cells.txt flow/eco_picture.tcl scripts/mark_cells.py
	DESIGN_DEF=$(ECO_PNR)/final.def CHANGED_CELLS=$< PICTURE=$@ CLOSE_PICTURE=$(ECO_PNR)/eco_lane1.png \
	  CELL_BOXES=$(ECO_PNR)/changed_boxes.txt PICTURE_AREAS=$(ECO_PNR)/picture_areas.txt \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -no_init -exit flow/eco_picture.tcl > $(ECO_PNR)/eco_picture.log 2>&1 \
	  || { tail -n 30 $(ECO_PNR)/eco_picture.log; exit 1; }
	python3 scripts/mark_cells.py $(ECO_PNR)/changed_boxes.txt $(ECO_PNR)/picture_areas.txt $@ $(ECO_PNR)/eco_lane1.png
