# Row-fold study (plan, section Counts at every pass edge)
# The trial RTL is a patch applied to a copy of the sources. make study
# synthesizes the copy and places it in the frozen outline, for the size,
# the placed utilization and the placed slack of the merge table, and runs
# the merge-table unit bench against the model.

STUDY_BUILD := $(BUILD)/study
STUDY_SOURCE := $(STUDY_BUILD)/src
STUDY_PATCH := study/row-fold/rtl.patch
STUDY_RTL_FILES := rtl/xip_pkg.sv $(addprefix $(STUDY_SOURCE)/,$(filter-out rtl/xip_pkg.sv,$(RTL_FILES)))
STUDY_MAKE = $(MAKE) BUILD=$(STUDY_BUILD) RTL_FILES="$(STUDY_RTL_FILES)"

.PHONY: study study-source

study-source: $(STUDY_SOURCE)/.done

$(STUDY_BUILD)/source.sha256: FORCE
	mkdir -p $(@D)
	sha256sum $(RTL_FILES) $(STUDY_PATCH) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patches apply without fuzz, as the ECO's do
$(STUDY_SOURCE)/.done: $(STUDY_BUILD)/source.sha256
	rm -rf $(STUDY_SOURCE)
	mkdir -p $(STUDY_SOURCE)
	cp -r rtl $(STUDY_SOURCE)/
	patch -d $(STUDY_SOURCE) -p1 -F 0 -N --no-backup-if-mismatch -r - < $(STUDY_PATCH)
	cmp rtl/xip_pkg.sv $(STUDY_SOURCE)/rtl/xip_pkg.sv
	touch $@

# The floorplan check fails on the study's utilization, which is the
# figure wanted, so its log is kept and its utilization line is required.
study: $(STUDY_SOURCE)/.done
	$(STUDY_MAKE) synth place
	grep -m1 'cells$$' $(STUDY_BUILD)/synth/cells.rpt
	$(STUDY_MAKE) check-floorplan > $(STUDY_BUILD)/floorplan_check.log 2>&1 || true
	grep '^[A-Z]* utilization' $(STUDY_BUILD)/floorplan_check.log
	PNR_DIR=$(STUDY_BUILD)/pnr DESIGN_INPUT=$(STUDY_BUILD)/pnr/3_place.odb FOLD_REPORT=$(STUDY_BUILD)/pnr/3_place_fold.rpt \
	  $(call run_router,study/row-fold/fold_timing.tcl,$(STUDY_BUILD)/pnr/3_place_fold.log) \
	  || { tail -n 30 $(STUDY_BUILD)/pnr/3_place_fold.log; exit 1; }
	grep '^lane\|^  ' $(STUDY_BUILD)/pnr/3_place_fold.rpt | head -16
	study/row-fold/bench/run.sh $(STUDY_BUILD)/bench $(STUDY_SOURCE)/rtl 48 100 1 | tail -n 1
