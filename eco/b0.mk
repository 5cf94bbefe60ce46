# Revision B0: timing ECO rounds on A0's final layout, included by the top Makefile

B0_BUILD    := build/b0
B0_CONFIG   := signoff/moissanite_hpd_b0.toml
B0_RESULTS  := $(B0_BUILD)/results/asap7/moissanite_hpd/base
B0_ROUNDS   := $(basename $(notdir $(shell ls eco/round[0-9]*.tcl | sort -V)))
B0_LAST     := $(lastword $(B0_ROUNDS))
B0_A0_CELLS := $(B0_BUILD)/checks/flow_6_final.cells.tsv
B0_TCL      := eco/rounds.tcl eco/clock_wires.tcl flow/slvt.tcl flow/eco_fixes.tcl constraints/func_b0.sdc flow/extract.tcl flow/incremental.tcl flow/reroute.tcl $(TREE_TCL)
B0_SIGNOFF  := build/signoff/moissanite_hpd_b0
B0_STAGE    := openroad -no_init -exit -threads $(FLOW_THREADS)

# The GDS is streamed as A0's is, with the SLVT views added
B0_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(B0_BUILD) \
  NUM_CORES=$(FLOW_THREADS) 'ASAP7_USE_VT=RVT LVT SLVT'

.PHONY: b0 b0-early b0-checks b0-signoff-run clean-b0

# The frozen netlist, for sign-off's equivalence checks
$(B0_BUILD)/1_2_yosys.v: $(SYNTH_DIR)/1_2_yosys.v
	mkdir -p $(B0_BUILD)
	cp $< $@

# A0's final instances, against which every round counts what the rounds touched
$(B0_A0_CELLS): $(FLOW_BUILD)/6_final.odb scripts/dump_cells.tcl
	mkdir -p $(dir $@)
	DUMP_ODB=$< DUMP_OUT=$@ openroad -no_init -exit scripts/dump_cells.tcl

# Stream a round's GDS from its DEF
$(B0_BUILD)/%.gds: $(B0_BUILD)/%.odb
	mkdir -p $(B0_RESULTS) $(B0_BUILD)/logs/asap7/moissanite_hpd/base
	cp $(B0_BUILD)/$*.def $(B0_RESULTS)/6_final.def
	$(B0_ORFS) do-gds
	cp $(B0_RESULTS)/6_final.gds $@

# One round (1: name; 2: start database; 3: the sign-off run on the start, whose parasitics the round reads):
# the round's script, its GDS, the SLVT, touched and clock-wire checks, and a whole sign-off run. Sign-off's
# verdict on a round does not stop the next round; a run that leaves no parasitics does. b0-dry-run-NAME stops the
# round's script before routing, to show what it would touch.
define b0_round
$(B0_BUILD)/$(1).odb: $(2) $(B0_A0_CELLS) eco/$(1).tcl $(B0_TCL) $(filter $(B0_SIGNOFF)_%,$(3)/report.json)
	mkdir -p $(B0_BUILD)/logs
	ROUND_START=$(2) ROUND_SIGNOFF=$(3) ROUND_OUT=$(B0_BUILD)/$(1) ROUND_A0_CELLS=$(B0_A0_CELLS) \
	  ROUND_THREADS=$(FLOW_THREADS) $(B0_STAGE) -log $(B0_BUILD)/logs/$(1).log eco/$(1).tcl

$(B0_SIGNOFF)_$(1)/report.json: $(B0_BUILD)/$(1).gds $(B0_BUILD)/1_2_yosys.v $(B0_CONFIG) designs/moissanite_hpd_b0.json
	python3 scripts/check_eco.py slvt --odb $(B0_BUILD)/$(1).odb
	python3 scripts/check_eco.py touched --start $(FLOW_BUILD)/6_final.odb --odb $(B0_BUILD)/$(1).odb
	CLOCK_WIRES_START=$(FLOW_BUILD)/6_final.odb CLOCK_WIRES_ODB=$(B0_BUILD)/$(1).odb \
	  openroad -no_init -exit -threads 2 scripts/check_clock_wires.tcl
	signoff run $(B0_CONFIG) $(SIGNOFF_J) -D round=$(1) --record --out $(B0_SIGNOFF)_$(1) || test -f $(B0_SIGNOFF)_$(1)/parasitics/SS.spef

.PHONY: b0-$(1) b0-dry-run-$(1)
b0-$(1): $(B0_SIGNOFF)_$(1)/report.json

b0-dry-run-$(1): $(2) $(B0_A0_CELLS)
	mkdir -p $(B0_BUILD)/logs
	ROUND_START=$(2) ROUND_SIGNOFF=$(3) ROUND_A0_CELLS=$(B0_A0_CELLS) ROUND_THREADS=$(FLOW_THREADS) ROUND_DRY_RUN=1 \
	  $(B0_STAGE) -log $(B0_BUILD)/logs/$(1)_dry_run.log eco/$(1).tcl
endef

# Round 1 starts from A0's final layout and A0's sign-off run, each later round from the round before
b0_start := $(FLOW_BUILD)/6_final.odb
b0_start_run := build/signoff/moissanite_hpd
$(foreach round,$(B0_ROUNDS),\
  $(eval $(call b0_round,$(round),$(b0_start),$(b0_start_run)))\
  $(eval b0_start := $(B0_BUILD)/$(round).odb)\
  $(eval b0_start_run := $(B0_SIGNOFF)_$(round)))

# B0's final layout is the last round's
$(B0_BUILD)/6_final.odb: $(B0_SIGNOFF)_$(B0_LAST)/report.json
	for kind in odb gds def v; do cp $(B0_BUILD)/$(B0_LAST).$$kind $(B0_BUILD)/6_final.$$kind; done

b0: $(B0_BUILD)/6_final.odb

# SLVT share and touched instances of B0's final layout
b0-checks: $(B0_BUILD)/6_final.odb
	python3 scripts/check_eco.py slvt --odb $(B0_BUILD)/6_final.odb
	python3 scripts/check_eco.py touched --start $(FLOW_BUILD)/6_final.odb --odb $(B0_BUILD)/6_final.odb

# B0's constraints and taps on A0's placed database, as A0's early target checks A0's
b0-early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(B0_CONFIG) --early $(FLOW_BUILD)/3_3_place.odb --out $(B0_SIGNOFF).early

# B0's hand-off views, as A0's, from B0's final layout and functional constraints (shift is unchanged)
.PHONY: b0-views
b0-views: $(B0_BUILD)/6_final.odb
	$(MAKE) views VIEWS_LEVEL=B0 VIEWS_ODB=$(B0_BUILD)/6_final.odb VIEWS_GDS=$(B0_BUILD)/6_final.gds \
	  VIEWS_FUNC_SDC=constraints/func_b0.sdc

# The last round's whole sign-off run, recorded, is B0's: its layout is B0's final layout. Earlier rounds may end
# in SIGNOFF FAIL and still feed the next round, but B0 fails here unless the last verdict is PASS or OPEN.
B0_VERDICT = python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
  print("B0 sign-off verdict:", verdict); sys.exit(verdict not in ("PASS", "OPEN"))'

b0-signoff-run: b0 b0-checks
	$(B0_VERDICT) $(B0_SIGNOFF)_$(B0_LAST)/report.json

clean-b0:
	rm -rf $(B0_BUILD) $(B0_SIGNOFF) $(B0_SIGNOFF)_*
