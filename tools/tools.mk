# Tool commands for synthesis, the router, the simulator and equivalence

empty :=
space := $(empty) $(empty)
comma := ,

PDK_LIBS := $(PDK_ROOT)/sky130A/libs.ref
SLOW_CELL_LIB := $(PDK_LIBS)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := \
  $(PDK_LIBS)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(PDK_LIBS)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_EFFORT ?=
export SYNTH_EFFORT

# The effort is kept in a file that changes only with it, so that a change
# of effort synthesizes again.
$(SYNTH_DIR)/effort: FORCE
	mkdir -p $(@D)
	echo '$(SYNTH_EFFORT)' | cmp -s - $@ || echo '$(SYNTH_EFFORT)' > $@

$(SYNTH_NETLIST): $(SYNTH_SOURCES) $(SYNTH_DIR)/sources.f $(SDC) tools/synth.tcl $(SYNTH_DIR)/effort
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/sources.f $(SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	cp $(SDC) $(SYNTH_DIR)/$(TOP).sdc

# Router, which takes OpenROAD's command line and Tcl
PNR_EXE := $(shell command -v laypnr)
OPENROAD_EXE := $(PNR_EXE)
run_router = $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1

# Four-state simulator: $(call run_sim,FILE_LIST,TOP,SEED)
SIM_EXE := poppy
run_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# Equivalence of the last netlist against the RTL, in two proofs. The
# synthesized netlist is proved against the RTL with the synthesis hints, and
# the flow's last netlist against the synthesized one register by register,
# with scan held off. A single proof of the laid-out netlist against the RTL
# found no register relation within 30 minutes, while the two steps take under
# a minute together. The checker refuses paths through a link and inputs in
# its working folder, so each job runs in a real build folder with its inputs
# one level down.
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
EQUIV_WALL_S := 1800
EQUIV_LIBS = [$(subst $(space),$(comma)$(space),$(strip $(SLOW_CELL_LIB) $(SRAM_LIBS)))]

eqcheck: equivalence

.SECONDEXPANSION:

.PHONY: equivalence equivalence-rtl equivalence-layout

equivalence: equivalence-rtl equivalence-layout

equivalence-rtl: $(SYNTH_NETLIST) $(SYNTH_SOURCES) tools/drop_port.py
	rm -rf $(EQUIV_DIR)/rtl
	mkdir -p $(EQUIV_DIR)/rtl/in
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_CELL_LIB) $(SRAM_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/rtl/in/findings.txt \
	  -o $(EQUIV_DIR)/rtl/in/ref.v $(SYNTH_SOURCES) > $(EQUIV_DIR)/rtl/ref.log 2>&1 \
	  || { tail -n 40 $(EQUIV_DIR)/rtl/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(SYNTH_NETLIST) $(EQUIV_DIR)/rtl/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(EQUIV_LIBS)" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_ring]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQUIV_DIR)/rtl/job.yaml
	cd $(EQUIV_DIR)/rtl && eqcheck --config job.yaml

equivalence-layout: $$(EQUIV_NETLIST) $(SYNTH_NETLIST) tools/drop_port.py equivalence-rtl
	rm -rf $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/layout/in
	python3 tools/drop_port.py scan_out $(SYNTH_NETLIST) $(EQUIV_DIR)/layout/in/golden.v
	python3 tools/drop_port.py scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/layout/in/net.v
	cp $(EQUIV_DIR)/rtl/in/ref.v.boxes $(EQUIV_DIR)/layout/in/boxes.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/boxes.v']" \
	  "  - ['in/net.v', 'in/boxes.v']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: $(EQUIV_LIBS)" \
	  "registers: paired" \
	  "clock: [clk_core, clk_ring]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQUIV_DIR)/layout/job.yaml
	cd $(EQUIV_DIR)/layout && eqcheck --config job.yaml

# The merge tables alone, for the plan's table of fold engines: the base's
# and the derivative's
FOLD_ENGINE_DIR := $(BUILD)/fold-engine
.PHONY: xip2-fold-engine-synth

xip2-fold-engine-synth:
	for variant in base:xip_merge_table: scan-4:xip2_merge_table:4; do \
	  IFS=: read name top ports <<< "$$variant"; \
	  mkdir -p $(FOLD_ENGINE_DIR)/$$name; \
	  $(SYNTH_EXE) tools/synth_unit.tcl $(FOLD_ENGINE_DIR)/$$name $$top rtl/$$top.sv "$$ports" \
	    > $(FOLD_ENGINE_DIR)/$$name/synth.log 2>&1 || { tail -n 20 $(FOLD_ENGINE_DIR)/$$name/synth.log; exit 1; }; \
	  echo "$$name: $$(grep -m1 'cells$$' $(FOLD_ENGINE_DIR)/$$name/cells.rpt) $$(grep -m1 '^Endpoint' $(FOLD_ENGINE_DIR)/$$name/setup.rpt)"; \
	done

# Revision B's merge table against the released one, module against module.
# The reference is the released RTL, the candidate revision B built alone at
# the block's effort with its stages as hints. Two proofs: mode replace as in
# equivalence-rtl, and register by register, which holds every register of
# the released table to the same next value. The negative run proves a copy
# with one wrong write value, and each proof must end as not equivalent.
XIP2B_MERGE_DIR = $(realpath $(BUILD))/xip2b-merge
XIP2B_MERGE_SOURCE := rtl/xip2b/xip2_merge_table.sv
XIP2B_MERGE_WALL_S := 1800

# $(call xip2b_merge_job,SOURCE,NAME) prepares both jobs in XIP2B_MERGE_DIR/NAME
define xip2b_merge_job
	rm -rf $(XIP2B_MERGE_DIR)/$(2)
	mkdir -p $(XIP2B_MERGE_DIR)/$(2)/in $(XIP2B_MERGE_DIR)/$(2)/source $(XIP2B_MERGE_DIR)/$(2)/synth
	cp rtl/xip_pkg.sv $(XIP2B_MERGE_DIR)/$(2)/source/xip_pkg.sv
	cp $(1) $(XIP2B_MERGE_DIR)/$(2)/source/xip2_merge_table.sv
	$(SYNTH_EXE) ref --top xip2_merge_table --lib $(SLOW_CELL_LIB) \
	  --findings $(XIP2B_MERGE_DIR)/$(2)/in/findings.txt -o $(XIP2B_MERGE_DIR)/$(2)/in/ref.v \
	  rtl/xip_pkg.sv rtl/xip2_merge_table.sv > $(XIP2B_MERGE_DIR)/$(2)/ref.log 2>&1 \
	  || { tail -n 40 $(XIP2B_MERGE_DIR)/$(2)/ref.log; exit 1; }
	$(SYNTH_EXE) tools/synth_unit.tcl $(XIP2B_MERGE_DIR)/$(2)/synth xip2_merge_table \
	  $(XIP2B_MERGE_DIR)/$(2)/source/xip2_merge_table.sv "" max netlist > $(XIP2B_MERGE_DIR)/$(2)/synth/synth.log 2>&1 \
	  || { tail -n 40 $(XIP2B_MERGE_DIR)/$(2)/synth/synth.log; exit 1; }
	cp $(XIP2B_MERGE_DIR)/$(2)/synth/xip2_merge_table.v $(XIP2B_MERGE_DIR)/$(2)/in/net.v
	cp -r $(XIP2B_MERGE_DIR)/$(2)/synth/stages $(XIP2B_MERGE_DIR)/$(2)/in/stages
	for claim in replace paired; do \
	  printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'xip2_merge_table'" \
	    "verilog_design2_top: 'xip2_merge_table'" \
	    "liberty_files: [$(SLOW_CELL_LIB)]" \
	    "$$( [ $$claim = replace ] && echo 'mode: replace' || echo 'registers: paired' )" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [clk, gated_clk]" \
	    "control_rule: off" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: $(XIP2B_MERGE_WALL_S)" \
	    "report_json: report-$$claim.json" \
	    "log_file: eqcheck-$$claim.log" > $(XIP2B_MERGE_DIR)/$(2)/job-$$claim.yaml; \
	done
endef

.PHONY: xip2b-merge-equivalence xip2b-merge-equivalence-negative

xip2b-merge-equivalence: $(XIP2B_MERGE_SOURCE) rtl/xip2_merge_table.sv rtl/xip_pkg.sv tools/synth_unit.tcl
	$(call xip2b_merge_job,$(XIP2B_MERGE_SOURCE),proof)
	cd $(XIP2B_MERGE_DIR)/proof && eqcheck --config job-replace.yaml
	cd $(XIP2B_MERGE_DIR)/proof && eqcheck --config job-paired.yaml

xip2b-merge-equivalence-negative: $(XIP2B_MERGE_SOURCE) rtl/xip2_merge_table.sv rtl/xip_pkg.sv tools/synth_unit.tcl
	mkdir -p $(XIP2B_MERGE_DIR)
	sed 's/assign new_first = cut_first ? region_free_index : index_a;/assign new_first = cut_first ? region_free_index : index_b;/' \
	  $(XIP2B_MERGE_SOURCE) > $(XIP2B_MERGE_DIR)/wrong_merge_table.sv
	! cmp -s $(XIP2B_MERGE_SOURCE) $(XIP2B_MERGE_DIR)/wrong_merge_table.sv
	$(call xip2b_merge_job,$(XIP2B_MERGE_DIR)/wrong_merge_table.sv,negative)
	cd $(XIP2B_MERGE_DIR)/negative && { eqcheck --config job-replace.yaml; status=$$?; test $$status -eq 1; }
	cd $(XIP2B_MERGE_DIR)/negative && { eqcheck --config job-paired.yaml; status=$$?; test $$status -eq 1; }

include tools/mutant_equivalence.mk
