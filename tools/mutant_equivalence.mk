# Mutant 96 against the verdict, with the equivalence checker's reset mode
# The reference is the verdict's RTL as the synthesis tool writes it. The
# candidate is the mutated copy from formal/mutate.py, mapped to Yosys's gate
# cells, because the checker takes word-level cells only in the reference.
# Its x bits are set to 0, which the checker asks of a candidate. The kit's
# clock gate stays a cell of the library on both sides. The negative run
# proves control mutant 102 the same way and must end as not equivalent.
MUTANT_EQUIV_DIR = $(realpath $(BUILD))/mutant-equivalence
MUTANT_EQUIV_WALL_S := 900
MUTANT_EQUIV_SOURCES := rtl/xip_pkg.sv rtl/xip_clock_gate.sv rtl/xip_verdict.sv

# $(call mutant_equiv_job,CHANGE) prepares the job in MUTANT_EQUIV_DIR/CHANGE
define mutant_equiv_job
	rm -rf $(MUTANT_EQUIV_DIR)/$(1)
	mkdir -p $(MUTANT_EQUIV_DIR)/$(1)/in
	python3 formal/mutate.py $(1) $(MUTANT_EQUIV_DIR)/$(1)/mutant_rtl --suffix ""
	printf '%s\n' 'module sky130_fd_sc_hd__sdlclkp_1(input CLK, input GATE, input SCE, output GCLK); endmodule' \
	  > $(MUTANT_EQUIV_DIR)/$(1)/cell_box.v
	nice -n 19 $(SYNTH_EXE) ref --top xip_verdict --lib $(SLOW_CELL_LIB) \
	  --findings $(MUTANT_EQUIV_DIR)/$(1)/in/findings.txt -o $(MUTANT_EQUIV_DIR)/$(1)/in/golden.v \
	  $(MUTANT_EQUIV_SOURCES) > $(MUTANT_EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -n 40 $(MUTANT_EQUIV_DIR)/$(1)/ref.log; exit 1; }
	cd $(MUTANT_EQUIV_DIR)/$(1) && nice -n 19 yosys -q -l candidate.log -p \
	  "read_slang --empty-blackboxes --compat vcs --ignore-timing --ignore-assertions --top xip_verdict \
	     cell_box.v $(CURDIR)/rtl/xip_pkg.sv mutant_rtl/xip_clock_gate.sv mutant_rtl/xip_verdict.sv; \
	   hierarchy -top xip_verdict; proc; flatten; opt_clean; techmap; opt -fast; setundef -zero; opt -fast; \
	   write_verilog -noattr -noexpr in/mutant.v"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: 'xip_verdict'" \
	  "verilog_design2_top: 'xip_verdict'" \
	  "liberty_files: [$(SLOW_CELL_LIB)]" \
	  "mode: reset" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 1" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk']" \
	  "control_rule: off" \
	  "threads: 2" \
	  "budget_wall_s: $(MUTANT_EQUIV_WALL_S)" \
	  "budget_rss_gb: 6" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(MUTANT_EQUIV_DIR)/$(1)/job.yaml
endef

.PHONY: mutant-equivalence mutant-equivalence-negative

mutant-equivalence: formal/mutate.py $(MUTANT_EQUIV_SOURCES)
	$(call mutant_equiv_job,96)
	cd $(MUTANT_EQUIV_DIR)/96 && nice -n 19 eqcheck --config job.yaml

mutant-equivalence-negative: formal/mutate.py $(MUTANT_EQUIV_SOURCES)
	$(call mutant_equiv_job,102)
	cd $(MUTANT_EQUIV_DIR)/102 && { nice -n 19 eqcheck --config job.yaml; status=$$?; test $$status -eq 1; }

# A survivor against the whole top, for a change that no unit proof covers
# (make mutant-equivalence-top MUTANT=105). Scan and test mode are held off.
# Run mutant-proofs-1 got no answer for 105 in 20 minutes.
MUTANT ?= 105
MUTANT_TOP_DIR = $(MUTANT_EQUIV_DIR)/top-$(MUTANT)
MUTANT_TOP_WALL_S := 1200
MUTANT_TOP_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design_xip2b_90.json'))['files']))")

.PHONY: mutant-equivalence-top

mutant-equivalence-top: formal/mutate.py $(MUTANT_TOP_SOURCES)
	rm -rf $(MUTANT_TOP_DIR)
	mkdir -p $(MUTANT_TOP_DIR)/in
	python3 formal/mutate.py $(MUTANT) $(MUTANT_TOP_DIR)/mutant_rtl --suffix ""
	printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_1(input CLK, input GATE, input SCE, output GCLK); endmodule' \
	  'module sky130_sram_2kbyte_1rw1r_32x512_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [8:0] addr1, output [31:0] dout1); endmodule' \
	  'module sky130_sram_1kbyte_1rw1r_32x256_8(input clk0, input csb0, input web0, input [3:0] wmask0, input [7:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1, input [7:0] addr1, output [31:0] dout1); endmodule' \
	  > $(MUTANT_TOP_DIR)/cell_boxes.v
	nice -n 19 $(SYNTH_EXE) ref --top $(XIP2B90_TOP) $(addprefix --lib ,$(SLOW_CELL_LIB) $(SRAM_LIBS)) \
	  --findings $(MUTANT_TOP_DIR)/in/findings.txt -o $(MUTANT_TOP_DIR)/in/golden.v \
	  -I rtl -I rtl/xip2b $(MUTANT_TOP_SOURCES) > $(MUTANT_TOP_DIR)/ref.log 2>&1 \
	  || { tail -n 40 $(MUTANT_TOP_DIR)/ref.log; exit 1; }
	cd $(MUTANT_TOP_DIR) && nice -n 19 yosys -q -l candidate.log -p \
	  "read_slang --empty-blackboxes --compat vcs --ignore-timing --ignore-assertions --top $(XIP2B90_TOP) \
	     cell_boxes.v $(CURDIR)/rtl/xip_pkg.sv $$(tr '\n' ' ' < mutant_rtl/files.f); \
	   hierarchy -top $(XIP2B90_TOP); proc; flatten; memory -nomap; memory_map; opt_clean; techmap; opt -fast; \
	   setundef -zero; opt -fast; write_verilog -noattr -noexpr in/mutant.v"
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/mutant.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: '$(XIP2B90_TOP)'" \
	  "verilog_design2_top: '$(XIP2B90_TOP)'" \
	  "liberty_files: $(EQUIV_LIBS)" \
	  "mode: reset" \
	  "reset: {rst_core_n: 0, rst_ring_n: 0}" \
	  "reset_cycles: 3" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: ['clk_core', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "threads: 2" \
	  "budget_wall_s: $(MUTANT_TOP_WALL_S)" \
	  "budget_rss_gb: 6" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(MUTANT_TOP_DIR)/job.yaml
	cd $(MUTANT_TOP_DIR) && nice -n 19 eqcheck --config job.yaml
