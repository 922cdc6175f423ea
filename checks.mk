# Scan shift and four-state checks

include tools/sim.mk

CHECKS_DIR := $(BUILD)/checks
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_FILES := -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v

.PHONY: check-scan check-scan-negative check-xstate check-xstate-netlist check-xstate-negative

# Scan shift
# SCAN_NETLIST moves to the routed netlist once the flow writes it.
SCAN_NETLIST ?= $(BUILD)/pnr/3_place.v
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_CHAINS := $(SCAN_DIR)/chains.args
SCAN_SOURCES := tb/scan/sram_boxes.v $(SCAN_NETLIST) tb/scan/scan_tb.sv
BROKEN_CHAIN := 5
BROKEN_FLOP := 1200

$(SCAN_CHAINS): $(SCAN_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --plusargs $@

check-scan: $(SCAN_CHAINS) $(SCAN_SOURCES)
	printf '%s\n' $(CELL_FILES) $(SCAN_SOURCES) > $(SCAN_DIR)/shift.f
	$(call sim_check,$(SCAN_DIR)/shift.f,scan_tb,$$(cat $(SCAN_CHAINS)),$(SCAN_DIR)/shift.log) \
	  || { grep -v warning $(SCAN_DIR)/shift.log | tail -n 20; exit 1; }
	grep '^chain\|^scan shift' $(SCAN_DIR)/shift.log

# The copy has one flop's scan input tied low, and the bench takes the lengths
# of the intact netlist, so only the bench can find the break.
check-scan-negative: $(SCAN_CHAINS) $(SCAN_SOURCES)
	$(call inputs_present,$(SCAN_CHAINS) $(SCAN_SOURCES))
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --tie $(BROKEN_CHAIN) $(BROKEN_FLOP) $(SCAN_DIR)/tied.v
	printf '%s\n' $(CELL_FILES) $(subst $(SCAN_NETLIST),$(SCAN_DIR)/tied.v,$(SCAN_SOURCES)) > $(SCAN_DIR)/tied.f
	! $(call sim_check,$(SCAN_DIR)/tied.f,scan_tb,$$(cat $(SCAN_CHAINS)),$(SCAN_DIR)/tied.log)
	grep '^chain\|^scan shift\|FATAL' $(SCAN_DIR)/tied.log
	grep -q '^chain $(BROKEN_CHAIN): .*FAIL' $(SCAN_DIR)/tied.log
	test $$(grep -c '^chain .*FAIL' $(SCAN_DIR)/tied.log) -eq 1

# Four-state reset
# The RTL run is repeated from random two-state starts, and every output trace
# must equal the four-state one, since X can hide a dependence in RTL where an
# unknown condition takes the else branch.
XSTATE_DIR := $(CHECKS_DIR)/xstate
XSTATE_NETLIST ?= $(SYNTH_NETLIST)
XSTATE_SEEDS := 1 2 3
XSTATE_SRAMS := $(SRAM_MASTERS:%=$(XSTATE_DIR)/%.v)
XSTATE_BENCH := tb/xstate/xstate_tb.sv
NEGATIVE_INTAKE := $(XSTATE_DIR)/negative/xip_intake.sv

$(XSTATE_SRAMS): $(XSTATE_DIR)/%.v: $(SRAM_MODELS)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

check-xstate: $(XSTATE_SRAMS) $(RTL_FILES) $(XSTATE_BENCH)
	printf '%s\n' $(CELL_FILES) $(XSTATE_SRAMS) $(RTL_FILES) $(XSTATE_BENCH) > $(XSTATE_DIR)/rtl.f
	$(call sim_check,$(XSTATE_DIR)/rtl.f,xstate_tb,+trace=$(XSTATE_DIR)/rtl.trace,$(XSTATE_DIR)/rtl.log) \
	  || { grep '^X:\|FATAL\|ERROR' $(XSTATE_DIR)/rtl.log; exit 1; }
	grep '^resets\|^X:\|records\|^ring\|^four-state' $(XSTATE_DIR)/rtl.log
	for seed in $(XSTATE_SEEDS); do \
	  $(call sim_check_random,$(XSTATE_DIR)/rtl.f,xstate_tb,$$seed,+preamble +trace=$(XSTATE_DIR)/random$$seed.trace,$(XSTATE_DIR)/random$$seed.log) \
	    || { grep '^X:\|FATAL\|ERROR' $(XSTATE_DIR)/random$$seed.log; exit 1; }; \
	  cmp $(XSTATE_DIR)/rtl.trace $(XSTATE_DIR)/random$$seed.trace \
	    || { echo "outputs depend on the start state (seed $$seed)"; exit 1; }; \
	  echo "random start $$seed: outputs equal to the four-state run"; \
	done

check-xstate-netlist: check-xstate $(XSTATE_NETLIST)
	printf '%s\n' $(CELL_FILES) $(XSTATE_SRAMS) $(XSTATE_NETLIST) $(XSTATE_BENCH) > $(XSTATE_DIR)/netlist.f
	$(call sim_check,$(XSTATE_DIR)/netlist.f,xstate_tb,+trace=$(XSTATE_DIR)/netlist.trace,$(XSTATE_DIR)/netlist.log) \
	  || { grep '^X:\|FATAL\|ERROR' $(XSTATE_DIR)/netlist.log; exit 1; }
	cmp $(XSTATE_DIR)/rtl.trace $(XSTATE_DIR)/netlist.trace
	grep '^four-state' $(XSTATE_DIR)/netlist.log

# The copy of the intake holds pix_tready through the reset instead of
# clearing it
check-xstate-negative: $(XSTATE_SRAMS) $(RTL_FILES) $(XSTATE_BENCH)
	$(call inputs_present,$(XSTATE_SRAMS) $(RTL_FILES) $(XSTATE_BENCH))
	mkdir -p $(dir $(NEGATIVE_INTAKE))
	sed "s/pix_tready <= 1'b0;/pix_tready <= pix_tready;/" rtl/xip_intake.sv > $(NEGATIVE_INTAKE)
	! cmp -s rtl/xip_intake.sv $(NEGATIVE_INTAKE)
	printf '%s\n' $(CELL_FILES) $(XSTATE_SRAMS) $(subst rtl/xip_intake.sv,$(NEGATIVE_INTAKE),$(RTL_FILES)) \
	  $(XSTATE_BENCH) > $(XSTATE_DIR)/negative.f
	! $(call sim_check,$(XSTATE_DIR)/negative.f,xstate_tb,,$(XSTATE_DIR)/negative.log)
	grep '^X:\|FATAL' $(XSTATE_DIR)/negative.log
	grep -q '^X: pix_tready' $(XSTATE_DIR)/negative.log

# make signoff runs the scan shift and four-state checks on the routed
# netlist. They run in a make of their own, which reads SCAN_NETLIST and
# XSTATE_NETLIST before it reads the rules, so that the routed netlist is a
# prerequisite of every step that reads it.
ROUTED_NETLIST_CHECKS := SCAN_NETLIST=$(PNR_DIR)/final.v XSTATE_NETLIST=$(PNR_DIR)/final.v \
  CHECKS_DIR=$(BUILD)/checks/routed

.PHONY: check-routed-netlist
check-routed-netlist: $(PNR_DIR)/final.v
	$(MAKE) check-scan check-xstate-netlist $(ROUTED_NETLIST_CHECKS)

OWN_CHECKS += check-routed-netlist
