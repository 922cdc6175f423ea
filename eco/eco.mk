# ECO revision: the half-saddle rule, applied as patches to a copy of the sources

ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_CONFIG := signoff/robinia_xip_eco.toml
ECO_PATCHES := eco/rtl.patch eco/interface.patch eco/model.patch eco/cases.patch
ECO_COPIED := rtl tb model tests doc/interface.rst design.json
ECO_SCRIPTS := eco/eco.mk eco/relocate_design.py

# The patches add no source file, so the copy's RTL list is the base list
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

.PHONY: eco-source eco-cases-check eco-cases-check-negative eco-bench eco-bench-full eco-synth

eco-source: $(ECO_SOURCE)/.done

# Content stamps
# Each stamp lists the hash of every input file and is rewritten only when
# that list changes, so a stage is redone on a change of content and not on a
# new date alone.
$(ECO_BUILD)/source.sha256: FORCE
	mkdir -p $(@D)
	find $(ECO_COPIED) $(ECO_PATCHES) $(ECO_SCRIPTS) -type f ! -path '*/__pycache__/*' \
	  | LC_ALL=C sort | xargs sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/rtl.sha256: $(ECO_SOURCE)/.done
	sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(SDC) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy
# Patches apply without fuzz, so that a base change near a patched line stops
# the build instead of landing the change in the wrong place.
$(ECO_SOURCE)/.done: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/doc
	cp -r $(filter-out doc/interface.rst,$(ECO_COPIED)) $(ECO_SOURCE)/
	cp doc/interface.rst $(ECO_SOURCE)/doc/
	rm -rf $(ECO_SOURCE)/model/__pycache__
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 -F 0 -N --no-backup-if-mismatch -r - < $$patch_file || exit 1; \
	done
	cd $(ECO_SOURCE) && python3 model/make_cases.py > ../cases.log
	python3 eco/relocate_design.py $(ECO_SOURCE) $(ECO_DESIGN)
	touch $@

# Base results with the rule bit clear
# Every base run must keep its stream, images and ring operations, and every
# record whose rule bit is clear. The negative test changes one such record
# of a copy of the workload case and expects the comparison to fail.
eco-cases-check: eco-source
	python3 eco/compare_cases.py tests/cases $(ECO_SOURCE)/tests/cases

eco-cases-check-negative: eco-source
	$(call inputs_present,$(ECO_SOURCE)/tests/cases/workload/expected.hex tests/cases/workload/expected.hex)
	rm -rf $(ECO_BUILD)/negative
	mkdir -p $(ECO_BUILD)/negative
	cp -r $(ECO_SOURCE)/tests/cases/workload $(ECO_BUILD)/negative/
	sed -i '3s/^\(.......\)./\1f/' $(ECO_BUILD)/negative/workload/expected.hex
	! cmp -s tests/cases/workload/expected.hex $(ECO_BUILD)/negative/workload/expected.hex
	! python3 eco/compare_cases.py tests/cases $(ECO_BUILD)/negative workload

# Bench on the patched RTL, every base run and the new one
eco-bench: eco-source $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco-bench -j 4

eco-bench-full: eco-source $(SRAM_LEFS)
	$(SIGNOFF_COMMAND) $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/eco-bench-full -j 4

# Synthesis of the patched RTL, through the project's synthesis rule
# The package is taken from the base, because the synthesis rule writes its
# own copy of it. The comparison stops the build if a patch ever touches it.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/rtl.sha256
	cmp rtl/xip_pkg.sv $(ECO_SOURCE)/rtl/xip_pkg.sv
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="rtl/xip_pkg.sv $(filter-out %/xip_pkg.sv,$(ECO_RTL_FILES))"
