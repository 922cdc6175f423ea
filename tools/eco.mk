# Equivalence of the ECO layout with the patched RTL, in the same two proofs
# as the base: the ECO's synthesized netlist against a reference written
# from the patched sources, then the ECO layout's netlist against that
# synthesized netlist register by register. The ECO netlist keeps the base
# layout's logic outside the changed cones, which synthesis of the patched
# RTL built afresh, so only the paired proof can relate the two.

ECO_EQUIV_DIR = $(realpath $(BUILD))/eco/eqcheck
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_SOURCES = $(ECO_SYNTH_DIR)/rtl/xip_pkg.sv $(filter-out %/xip_pkg.sv,$(ECO_RTL_FILES))
ECO_EQUIV_NETLIST = $(ECO_PNR)/final.v

.PHONY: eco-equivalence-rtl eco-equivalence-layout eco-equivalence-negative

# $(call paired_job,FILE) writes the job of a register-by-register proof of
# in/net.v against in/golden.v
paired_job = printf '%s\n' \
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
  "log_file: eqcheck.log" > $(1)

eco-equivalence: eco-equivalence-rtl eco-equivalence-layout

eco-equivalence-rtl: $(ECO_SYNTH_NETLIST) tools/drop_port.py
	rm -rf $(ECO_EQUIV_DIR)/rtl
	mkdir -p $(ECO_EQUIV_DIR)/rtl/in
	$(SYNTH_EXE) ref --top $(TOP) $(addprefix --lib ,$(SLOW_CELL_LIB) $(SRAM_LIBS)) \
	  --remove-port scan_out --findings $(ECO_EQUIV_DIR)/rtl/in/findings.txt \
	  -o $(ECO_EQUIV_DIR)/rtl/in/ref.v $(ECO_SYNTH_SOURCES) > $(ECO_EQUIV_DIR)/rtl/ref.log 2>&1 \
	  || { tail -n 40 $(ECO_EQUIV_DIR)/rtl/ref.log; exit 1; }
	python3 tools/drop_port.py scan_out $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/rtl/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/rtl/in/stages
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
	  "log_file: eqcheck.log" > $(ECO_EQUIV_DIR)/rtl/job.yaml
	cd $(ECO_EQUIV_DIR)/rtl && eqcheck --config job.yaml

eco-equivalence-layout: $(ECO_EQUIV_NETLIST) $(ECO_SYNTH_NETLIST) tools/drop_port.py eco-equivalence-rtl
	rm -rf $(ECO_EQUIV_DIR)/layout
	mkdir -p $(ECO_EQUIV_DIR)/layout/in
	python3 tools/drop_port.py scan_out $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/layout/in/golden.v
	python3 tools/drop_port.py scan_out $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR)/layout/in/net.v
	cp $(ECO_EQUIV_DIR)/rtl/in/ref.v.boxes $(ECO_EQUIV_DIR)/layout/in/boxes.v
	$(call paired_job,$(ECO_EQUIV_DIR)/layout/job.yaml)
	cd $(ECO_EQUIV_DIR)/layout && eqcheck --config job.yaml

# The routed base netlist lacks the new term, so the paired proof against
# the ECO's synthesized netlist must fail on a merge decision
# (exit 1, not the undecided exit 2), at the four lanes' merge decisions and
# nowhere else. The checker's "suspect" lines are a diagnosis that it prints
# only on some runs, so the test reads the differing points themselves.
eco-equivalence-negative: $(ECO_BASE)/final.v $(ECO_SYNTH_NETLIST) tools/drop_port.py eco-equivalence-rtl
	$(call inputs_present,$(ECO_BASE)/final.v $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/rtl/in/ref.v.boxes)
	rm -rf $(ECO_EQUIV_DIR)/negative
	mkdir -p $(ECO_EQUIV_DIR)/negative/in
	python3 tools/drop_port.py scan_out $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/negative/in/golden.v
	python3 tools/drop_port.py scan_out $(ECO_BASE)/final.v $(ECO_EQUIV_DIR)/negative/in/net.v
	cp $(ECO_EQUIV_DIR)/rtl/in/ref.v.boxes $(ECO_EQUIV_DIR)/negative/in/boxes.v
	$(call paired_job,$(ECO_EQUIV_DIR)/negative/job.yaml)
	cd $(ECO_EQUIV_DIR)/negative && { eqcheck --config job.yaml > run.log 2>&1; test $$? -eq 1; }
	test $$(grep -c 'Found difference for PO: u_lane[0-3]\.u_merge_table\.item_merge' $(ECO_EQUIV_DIR)/negative/eqcheck.log) -eq 4
	! grep 'Found difference for PO:' $(ECO_EQUIV_DIR)/negative/eqcheck.log | grep -v 'u_merge_table\.item_merge'
	grep 'Found difference for PO:' $(ECO_EQUIV_DIR)/negative/eqcheck.log
