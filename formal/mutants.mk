# Proofs of the surviving mutants of the 2B-90 draw (runs mutant-proofs-1 and -2)
# Each job is one harness of formal/harness, run by formal/prove.py on a copy
# of the RTL that formal/mutate.py changes. A job named g* proves a guarantee
# on a single design that a mutant's harness assumes.

BUILD ?= build
FORMAL_DIR = $(BUILD)/formal
PROVE = python3 formal/prove.py
FORMAL_SOURCES = $(wildcard formal/*.py formal/*.ys formal/models/*.sv formal/harness/*.v) \
  $(shell python3 -c "import json; print(' '.join(json.load(open('design_xip2b_90.json'))['files']))")

# Lane units that the change does not reach, taken out of a single design
LANE_CUT = --cut 't:xip2_merge_table* t:xip2_band_pass* t:xip_sram_512x32* t:xip_chamfer_forward* \
  t:xip_tray_map* t:xip_compartment_sum* t:xip_lane_count*'

# Lane units that both copies share while their inputs are equal
LANE_SHARED = --share u_merge_table --share u_band_pass --share u_band_sram --share u_label_sram \
  --share u_tray_map --share u_compartment_sum --share u_lane_count

# Harnesses
VERDICT = --harness verdict.v --top verdict_harness --unit xip_verdict
LANE_STARTED = --harness lane_started.v --top lane_started_harness --unit xip2_lane \
  --parameter LANE=1 --engine pdr $(LANE_CUT)
COUNT_VERDICT = --harness count_verdict.v --top count_verdict_harness \
  --unit xip_lane_count --unit xip_verdict
BIN_ORDER = --harness bin_order.v --top bin_order_harness --unit xip_intake --unit xip_binning \
  --engine pdr --cut 't:xip_sram_256x32*'
LANE_LAST_ROW = --harness lane_last_row.v --top lane_last_row_harness --unit xip2_lane \
  --parameter LANE=3 $(LANE_SHARED)
LAST_ROW_LEMMAS = --lemmas stage1_last_row --lemmas stage2_last_row --lemmas held_last_row \
  --lemmas row_done_last
MERGE_TABLE = --harness merge_table.v --top merge_table_harness \
  --unit xip2_merge_table --unit xip_clock_gate
MERGE_CONTACT = --harness merge_contact.v --top merge_contact_harness \
  --unit xip2_merge_table --unit xip_clock_gate
MERGE_FOLD = --harness merge_fold.v --top merge_fold_harness \
  --unit xip2_merge_table --unit xip_clock_gate

# The fold lemmas of merge_contact.v close only on a small table
SMALL_TABLE = --parameter ENTRIES=4 --define MERGE_ENTRIES=4

.PHONY: mutant-proofs mutant-proofs-assumed mutant-proofs-negative mutant-proofs-sanity mutant-bounded

# Proofs that the record claims
mutant-proofs: $(FORMAL_SOURCES)
	$(PROVE) m96 --work $(FORMAL_DIR) $(VERDICT) --change 96 --timeout 600
	$(PROVE) g12 --work $(FORMAL_DIR) $(LANE_STARTED) --timeout 300
	$(PROVE) m12 --work $(FORMAL_DIR) $(COUNT_VERDICT) --change 12 --parameter UNRESET_LAST=1 \
	  --timeout 600
	$(PROVE) g8 --work $(FORMAL_DIR) $(BIN_ORDER) --timeout 600
	$(PROVE) m8 --work $(FORMAL_DIR) $(LANE_LAST_ROW) --change 8 $(LAST_ROW_LEMMAS) \
	  --engine k-induction --frames 3 --timeout 900

# Proofs that rest on assumptions about the merge table's inputs and nets that no
# harness proves yet (runs/mutant-proofs-2.rst)
mutant-proofs-assumed: $(FORMAL_SOURCES)
	$(PROVE) g22-saddle --work $(FORMAL_DIR) $(MERGE_CONTACT) --define SADDLE_CLAIM --engine pdr \
	  --timeout 900
	$(PROVE) g22-saddle-4 --work $(FORMAL_DIR) $(MERGE_CONTACT) $(SMALL_TABLE) --define SADDLE_CLAIM \
	  --engine pdr --timeout 300
	$(PROVE) g22-found-4 --work $(FORMAL_DIR) $(MERGE_CONTACT) $(SMALL_TABLE) --define FOUND_LEMMAS \
	  --engine k-induction --frames 2 --timeout 900
	$(PROVE) m22-4 --work $(FORMAL_DIR) $(MERGE_FOLD) $(SMALL_TABLE) --change 22 \
	  --parameter INVERT_BEST_FOUND=1 --lemmas best_found \
	  --engine k-induction --frames 2 --timeout 600

# Each harness on a change that it must report
mutant-proofs-negative: $(FORMAL_SOURCES)
	$(PROVE) m96-negative --work $(FORMAL_DIR) $(VERDICT) --change 102 --timeout 600 --expect fail
	$(PROVE) g12-negative --work $(FORMAL_DIR) $(LANE_STARTED) --variant result-valid-set \
	  --timeout 300 --expect fail
	$(PROVE) m12-negative --work $(FORMAL_DIR) $(COUNT_VERDICT) --change count-clear \
	  --parameter SKIP_CLEAR=1 --timeout 600 --expect fail
	$(PROVE) g8-negative --work $(FORMAL_DIR) $(BIN_ORDER) --variant last-row-flip --timeout 600 \
	  --expect fail
	$(PROVE) m8-negative --work $(FORMAL_DIR) $(LANE_LAST_ROW) --change last-row-stage2 \
	  --define PORTS_ONLY --engine bmc --depth 60 --timeout 600 --expect fail
	$(PROVE) g22-negative --work $(FORMAL_DIR) $(MERGE_CONTACT) $(SMALL_TABLE) --variant fold-free-all \
	  --engine pdr --timeout 600 --expect fail
	$(PROVE) m22-negative --work $(FORMAL_DIR) $(MERGE_FOLD) $(SMALL_TABLE) --change fold-keeps-region \
	  --define PORTS_ONLY --engine bmc --depth 30 --timeout 600 --expect fail

# Two equal copies must prove, so that a proof is not an artifact of the
# power-up or of the shared units. The lemmas of lane_last_row.v describe the
# mutant, so this run leaves them out.
mutant-proofs-sanity: $(FORMAL_SOURCES)
	$(PROVE) m96-none --work $(FORMAL_DIR) $(VERDICT) --change none --timeout 600
	$(PROVE) m8-none --work $(FORMAL_DIR) $(LANE_LAST_ROW) --change none --define PORTS_ONLY \
	  --timeout 600

# Bounded checks only, for the record
mutant-bounded: $(FORMAL_SOURCES)
	-$(PROVE) m22-bmc --work $(FORMAL_DIR) $(MERGE_TABLE) --change 22 \
	  --parameter INVERT_BEST_FOUND=1 --engine bmc --depth 40 --timeout 1800 --expect fail
