# Layout stages through placement

ifndef FLOW_MK_INCLUDED
FLOW_MK_INCLUDED := 1

PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/robinia_xip.v
PNR_SDC ?= flow/robinia_xip.sdc
PNR_SCRIPTS := flow/setup.tcl
PICTURE_EXE ?= openroad

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
PDK_REF := $(PDK_ROOT)/sky130A/libs.ref
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEFS := $(SRAM_MASTERS:%=$(BUILD)/kit/%.lef)
SRAM_TIMING_LIBS := $(SRAM_MASTERS:%=$(BUILD)/kit/%_TT_1p8V_25C.lib)

# Repair runs at the slow corner with the fast one loaded for hold. The SRAMs
# have a typical view only, which serves both.
export SLOW_LIB_FILES := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_TIMING_LIBS)
export FAST_LIB_FILES := $(PDK_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_TIMING_LIBS)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export DESIGN_SDC = $(PNR_SDC)
export PNR_DIR
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4

# Placement repair
export HOLD_SLACK_MARGIN := 0.15
export SETUP_SLACK_MARGIN := 0.0

# Global routing capacity taken off each layer, for the pin access and the
# supply straps
export ROUTING_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.1 met4 0.1

# Scan enable and test mode stay live in the layout, so that shift paths
# are repaired with the functional ones.
export SDC_TEST_PINS := free

# Utilization target over the area left after macros, halos and keep-outs,
# and the tolerance that the floorplan check allows
export UTILIZATION_TARGET := 48
export UTILIZATION_TOLERANCE := 2

CI_FLOW_TARGETS := place check-floorplan check-floorplan-negative

.PHONY: floorplan pdn place global-route check-floorplan check-floorplan-negative

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/place.png
global-route: $(PNR_DIR)/3_groute.odb $(PNR_DIR)/congestion.png

$(PNR_DIR)/1_floorplan.odb: $(PNR_NETLIST) $(PNR_SDC) $(PNR_SCRIPTS) flow/floorplan.tcl $(MACRO_LEFS) $(SRAM_TIMING_LIBS)
	mkdir -p $(PNR_DIR)
	DESIGN_INPUT=$(PNR_NETLIST) $(call run_router,flow/floorplan.tcl,$(PNR_DIR)/1_floorplan.log) \
	  || { tail -n 30 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_SCRIPTS) flow/pdn.tcl
	DESIGN_INPUT=$< $(call run_router,flow/pdn.tcl,$(PNR_DIR)/2_pdn.log) \
	  || { tail -n 30 $(PNR_DIR)/2_pdn.log; exit 1; }

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/2_pdn.odb $(PNR_SCRIPTS) flow/place.tcl
	DESIGN_INPUT=$< $(call run_router,flow/place.tcl,$(PNR_DIR)/3_place.log) \
	  || { tail -n 30 $(PNR_DIR)/3_place.log; exit 1; }

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb ;

# First global route of the placed design, before the clock tree. The
# picture marks the overflowed gcells and the channel mouths.
$(PNR_DIR)/3_groute.odb: $(PNR_DIR)/3_place.odb $(PNR_SCRIPTS) flow/global_route.tcl
	DESIGN_INPUT=$< $(call run_router,flow/global_route.tcl,$(PNR_DIR)/3_groute.log) \
	  || { tail -n 30 $(PNR_DIR)/3_groute.log; exit 1; }

$(PNR_DIR)/congestion.png: $(PNR_DIR)/3_groute.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(PNR_DIR)/3_groute.def $(PNR_DIR)/3_groute_congestion.rpt \
	  $(PNR_DIR)/3_groute_mouths.rpt $@

# The router draws no pictures, so OpenROAD renders the placed DEF.
$(PNR_DIR)/place.png: $(PNR_DIR)/3_place.odb flow/picture.tcl
	DESIGN_DEF=$(PNR_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/picture.log; exit 1; }

# Floorplan and scan targets on the placed design
check-floorplan: $(PNR_DIR)/3_place.odb
	DESIGN_DEF=$(PNR_DIR)/3_place.def $(PICTURE_EXE) -no_init -exit scripts/check_floorplan.tcl

# The check must fail on a placed design with one pin moved to the south edge.
check-floorplan-negative: $(PNR_DIR)/3_place.odb
	awk -f scripts/move_pin_south.awk -v pin=pix_tvalid $(PNR_DIR)/3_place.def > $(PNR_DIR)/bad_pin_south.def
	if DESIGN_DEF=$(PNR_DIR)/bad_pin_south.def $(PICTURE_EXE) -no_init -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/bad_pin_south.log 2>&1; then \
	  echo "check_floorplan passed a pin on the south edge"; exit 1; fi
	grep "FAIL pin pix_tvalid" $(PNR_DIR)/bad_pin_south.log

endif
