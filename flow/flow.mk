# Physical flow targets, included by the top Makefile

FLOW_BUILD   := build/flow
FLOW_THREADS := 8
SYNTH_DIR    := $(FLOW_BUILD)/results/asap7/moissanite_hpd/base
SYNTH_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_TCL     := flow/load.tcl constraints/func.sdc
RTL_FILES    := $(wildcard rtl/*.sv) $(FLOW_BUILD)/stamps/design_files.txt

# A stamp's date changes only when the content of its inputs changes, so a build kept from an
# earlier checkout is reused where nothing changed
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(shell mkdir -p $(STAMPS); f=$(STAMPS)/$(1).sha; h=$$(cat $(2) | sha256sum | cut -c1-64); \
  [ -f $$f ] && [ "$$(cat $$f)" = "$$h" ] || echo $$h > $$f; echo $$f)

# Synthesis reads only design.json's file list, so the list alone, not the bench's settings, joins its stamp
$(shell mkdir -p $(FLOW_BUILD)/stamps; python3 -c "import json; print(json.load(open('design.json'))['files'])" \
  > $(FLOW_BUILD)/stamps/design_files.txt)

# The flow scripts' installation, where the environment does not name it; the stage scripts and the scan and
# reset checks read it from the environment
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(SYNTH_CELLS)'
STAGE = mkdir -p $(FLOW_BUILD)/logs && openroad -no_init -exit -threads $(FLOW_THREADS)

# Thread counts of the stages from the tree on. A stage's result depends on its thread count, so these are
# fixed rather than taken from the machine.
TREE_THREADS   := 10
GROUTE_THREADS := 12
ROUTE_THREADS  := 14
STAGE_AT = mkdir -p $(FLOW_BUILD)/logs && openroad -no_init -exit -threads $(1)

.PHONY: synth floorplan place scan check_floorplan check-scan whatif_1ghz route eco gds pictures views

synth: $(FLOW_BUILD)/reports/synth_cells.txt

# The flow's own make sees only the RTL's dates: take its outputs away so that a changed stamp resynthesizes.
# It runs one job at a time: its rule for the netlist and the synthesis SDC names both as targets, so under make
# -j it starts synthesis twice, and the two runs' memory dumps collide (seen in a clean-clone CI run)
$(SYNTH_DIR)/1_2_yosys.v: $(call stamp,1_2_yosys_v,$(RTL_FILES) flow/config.mk flow/synth_canonicalize.tcl constraints/func.sdc)
	rm -f $(SYNTH_DIR)/1_1_yosys_canonicalize.rtlil $(SYNTH_DIR)/1_2_yosys.v
	$(ORFS) -j1 synth

$(FLOW_BUILD)/reports/synth_cells.txt: $(SYNTH_DIR)/1_2_yosys.v $(call stamp,synth_cells_txt,flow/synth_report.tcl $(FLOW_TCL))
	$(STAGE) -log $(FLOW_BUILD)/logs/1_3_synth_report.log flow/synth_report.tcl

# Floorplan stages, each from the database before it
$(FLOW_BUILD)/2_1_floorplan.odb: $(SYNTH_DIR)/1_2_yosys.v $(call stamp,2_1_floorplan_odb,flow/floorplan.tcl $(FLOW_TCL))
	$(STAGE) -log $(FLOW_BUILD)/logs/2_1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/2_2_macro_place.odb: $(FLOW_BUILD)/2_1_floorplan.odb $(call stamp,2_2_macro_place_odb,flow/macro_place.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/2_2_macro_place.log flow/macro_place.tcl

$(FLOW_BUILD)/2_3_pin_place.odb: $(FLOW_BUILD)/2_2_macro_place.odb $(call stamp,2_3_pin_place_odb,flow/pin_place.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/2_3_pin_place.log flow/pin_place.tcl

$(FLOW_BUILD)/2_4_tapcell.odb: $(FLOW_BUILD)/2_3_pin_place.odb $(call stamp,2_4_tapcell_odb,flow/tapcell.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/2_4_tapcell.log flow/tapcell.tcl

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_tapcell.odb $(call stamp,2_5_pdn_odb,flow/pdn.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/2_5_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/2_6_scan_swap.odb: $(FLOW_BUILD)/2_5_pdn.odb $(call stamp,2_6_scan_swap_odb,flow/scan_swap.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/2_6_scan_swap.log flow/scan_swap.tcl

floorplan: $(FLOW_BUILD)/reports/synth_cells.txt $(FLOW_BUILD)/2_6_scan_swap.odb

# Placement stages
$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_6_scan_swap.odb $(call stamp,3_1_global_place_odb,flow/global_place.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/3_1_global_place.log flow/global_place.tcl

$(FLOW_BUILD)/3_2_resize.odb: $(FLOW_BUILD)/3_1_global_place.odb $(call stamp,3_2_resize_odb,flow/resize.tcl flow/replicated.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/3_2_resize.log flow/resize.tcl

$(FLOW_BUILD)/3_3_place.odb: $(FLOW_BUILD)/3_2_resize.odb $(call stamp,3_3_place_odb,flow/detail_place.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/3_3_detail_place.log flow/detail_place.tcl

$(FLOW_BUILD)/reports/place.txt: $(FLOW_BUILD)/3_3_place.odb $(call stamp,place_txt,flow/report_place.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/3_4_report.log flow/report_place.tcl

# Draw the placed layout from its DEF
$(FLOW_BUILD)/reports/place.png: $(FLOW_BUILD)/reports/place.txt $(call stamp,place_png,flow/image.py)
	klayout -zz -r flow/image.py

place: $(FLOW_BUILD)/reports/place.txt $(FLOW_BUILD)/reports/place.png check_floorplan

# Scan chains, stitched by placement
$(FLOW_BUILD)/3_4_scan.odb: $(FLOW_BUILD)/3_3_place.odb $(call stamp,3_4_scan_odb,flow/scan_stitch.tcl)
	$(STAGE) -log $(FLOW_BUILD)/logs/3_4_scan.log flow/scan_stitch.tcl

scan: $(FLOW_BUILD)/3_4_scan.odb

check_floorplan: $(FLOW_BUILD)/3_3_place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

# Trace the chains and shift a pattern through each in Icarus
check-scan: $(FLOW_BUILD)/3_4_scan.odb
	python3 scripts/check_scan.py --odb $(FLOW_BUILD)/3_4_scan.odb --threads $(FLOW_THREADS)

whatif_1ghz: $(FLOW_BUILD)/3_3_place.odb
	$(STAGE) -log $(FLOW_BUILD)/logs/whatif_1ghz.log flow/whatif_1ghz.tcl

# Clock tree, routing and the final layout, each stage from the database before it
TREE_TCL := flow/load.tcl flow/load_tree.tcl flow/replicated.tcl constraints/func.sdc

$(FLOW_BUILD)/4_1_cts.odb: $(FLOW_BUILD)/3_4_scan.odb $(call stamp,4_1_cts_odb,flow/cts.tcl $(TREE_TCL))
	$(call STAGE_AT,$(TREE_THREADS)) -log $(FLOW_BUILD)/logs/4_1_cts.log flow/cts.tcl

$(FLOW_BUILD)/4_2_cts_repair.odb: $(FLOW_BUILD)/4_1_cts.odb $(call stamp,4_2_cts_repair_odb,flow/cts_repair.tcl)
	$(call STAGE_AT,$(TREE_THREADS)) -log $(FLOW_BUILD)/logs/4_2_cts_repair.log flow/cts_repair.tcl

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_2_cts_repair.odb $(call stamp,5_1_global_route_odb,flow/global_route.tcl flow/incremental.tcl)
	$(call STAGE_AT,$(GROUTE_THREADS)) -log $(FLOW_BUILD)/logs/5_1_global_route.log flow/global_route.tcl

ROUTE_END_ITER ?= 64
$(FLOW_BUILD)/5_2_detail_route.odb: $(FLOW_BUILD)/5_1_global_route.odb $(call stamp,5_2_detail_route_odb,flow/detail_route.tcl)
	ROUTE_END_ITER=$(ROUTE_END_ITER) $(call STAGE_AT,$(ROUTE_THREADS)) -log $(FLOW_BUILD)/logs/5_2_detail_route.log flow/detail_route.tcl

# Timing ECO on the routed database (ECO_ROUNDS=N rounds, default 1; ECO_SPLITS=1 splits the slow nets instead
# of strengthening their drivers). The variables are part of the stage's stamp.
ECO_ROUNDS ?= 1
ECO_SPLITS ?= 0
ECO_SETTINGS := $(FLOW_BUILD)/stamps/eco_settings.txt
$(shell mkdir -p $(FLOW_BUILD)/stamps; echo "ECO_ROUNDS=$(ECO_ROUNDS) ECO_SPLITS=$(ECO_SPLITS)" > $(ECO_SETTINGS).new; \
  cmp -s $(ECO_SETTINGS).new $(ECO_SETTINGS) || mv $(ECO_SETTINGS).new $(ECO_SETTINGS); rm -f $(ECO_SETTINGS).new)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_detail_route.odb $(call stamp,5_3_eco_odb,flow/eco.tcl flow/eco_fixes.tcl flow/slvt.tcl flow/incremental.tcl flow/reroute.tcl $(TREE_TCL) $(ECO_SETTINGS))
	ECO_ROUNDS=$(ECO_ROUNDS) ECO_SPLITS=$(ECO_SPLITS) $(call STAGE_AT,$(ROUTE_THREADS)) -log $(FLOW_BUILD)/logs/5_3_eco.log flow/eco.tcl

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/5_3_eco.odb $(call stamp,6_final_odb,flow/finish.tcl)
	$(call STAGE_AT,$(ROUTE_THREADS)) -log $(FLOW_BUILD)/logs/6_final.log flow/finish.tcl

# Stream the GDS from the final DEF with the flow scripts' KLayout merge, with the SLVT views that the ECO stage's
# Vt swaps need
$(SYNTH_DIR)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/logs/asap7/moissanite_hpd/base
	$(ORFS) 'ASAP7_USE_VT=RVT LVT SLVT' do-gds

route: $(FLOW_BUILD)/5_2_detail_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
gds: $(SYNTH_DIR)/6_final.gds

# The project's own checks on the final layout, beside sign-off
OWN_CHECKS := $(FLOW_BUILD)/reports/own_checks
.PHONY: own-checks check-layout check-scan-final check-reset clock-reports clock-misses-test power-sources selftest

check-layout: $(FLOW_BUILD)/6_final.odb
	CHECK_ODB=$(FLOW_BUILD)/3_4_scan.odb openroad -no_init -exit scripts/check_floorplan.tcl
	CHECK_ODB=$(FLOW_BUILD)/6_final.odb CHECK_STAGE=final openroad -no_init -exit scripts/check_floorplan.tcl

check-scan-final: $(FLOW_BUILD)/6_final.odb
	python3 scripts/check_scan.py --odb $(FLOW_BUILD)/6_final.odb --work $(FLOW_BUILD)/scan_check_final --threads $(FLOW_THREADS)

# Listed misses of the four-state reset check (--listed-miss PORT for each): none. stat_err was one until the
# ingress queue's last and cut flags were given a reset
RESET_LISTED_MISSES :=

check-reset: $(FLOW_BUILD)/6_final.odb
	python3 scripts/check_reset_x.py --odb $(FLOW_BUILD)/6_final.odb --work $(FLOW_BUILD)/reset_check \
	  --threads $(FLOW_THREADS) $(RESET_LISTED_MISSES)

# Insertion delay, skew, gate outputs, port-path registers and macro clocks, one corner a session. At each corner
# the report's failing items are compared with the listed misses of flow/clock_misses.tsv (scripts/clock_misses.py):
# a listed miss is still reported as FAIL with its figure, and the corner passes only when the failing items are
# exactly the listed ones, none worse than listed. Every corner is reported, and the target fails after the last if
# any corner failed; a report that could not measure (exit 2) fails its corner.
CLOCK_MISSES := flow/clock_misses.tsv

clock-reports: $(FLOW_BUILD)/6_final.odb
	status=0; for corner in slow typical fast; do \
	  result=0; CLOCK_CORNER=$$corner openroad -no_init -exit -threads $(FLOW_THREADS) scripts/clock_report.tcl || result=$$?; \
	  if [ $$result -gt 1 ]; then echo "clock report at $$corner could not measure (exit $$result)"; status=1; continue; fi; \
	  python3 scripts/clock_misses.py --items $(FLOW_BUILD)/reports/clock_$$corner.items.tsv --listing $(CLOCK_MISSES) \
	    || status=1; \
	done; exit $$status

# The listed-miss comparison on hand-written cases: it must pass on a good listing and fail on each bad one
clock-misses-test:
	scripts/test_clock_misses.sh

own-checks: check-layout check-scan-final check-reset clock-reports check-views

# Regenerate the committed bump feed points from the power grid
power-sources: $(FLOW_BUILD)/2_5_pdn.odb
	openroad -no_init -exit scripts/power_sources.tcl

# Each own check must fail on a bad input
selftest: $(FLOW_BUILD)/6_final.odb
	RESET_LISTED_MISSES='$(RESET_LISTED_MISSES)' scripts/selftest.sh

# Congestion map from the global route's guides
$(FLOW_BUILD)/reports/congestion.png: $(FLOW_BUILD)/5_1_global_route.odb flow/congestion.py
	klayout -zz -r flow/congestion.py

# Picture of the final layout from the GDS
$(FLOW_BUILD)/reports/final.png: $(SYNTH_DIR)/6_final.gds flow/final_image.py
	klayout -zz -r flow/final_image.py

pictures: $(FLOW_BUILD)/reports/final.png $(FLOW_BUILD)/reports/congestion.png

# Hand-off views of one level: GDS, abstract LEF, netlist, SPEF and Liberty at SS, TT and FF, and the SDC of
# each mode. For B0, give VIEWS_LEVEL=B0 with its database, GDS and constraints.
VIEWS_LEVEL     ?= A0
VIEWS_ODB       ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS       ?= $(SYNTH_DIR)/6_final.gds
VIEWS_DIR       ?= build/views/$(VIEWS_LEVEL)
VIEWS_FUNC_SDC  ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_DONE      := $(VIEWS_DIR)/views.done
VIEW_SESSION = VIEW_ODB=$(VIEWS_ODB) VIEW_LEVEL=$(VIEWS_LEVEL) VIEW_DIR=$(VIEWS_DIR) \
  openroad -no_init -exit -threads $(FLOW_THREADS)
.PHONY: check-views views-selftest

# One session a corner, then one a mode on the SS wires
$(VIEWS_DONE): $(VIEWS_ODB) $(VIEWS_GDS) \
  $(call stamp,views_$(VIEWS_LEVEL),flow/views.tcl $(VIEWS_FUNC_SDC) $(VIEWS_SHIFT_SDC))
	rm -f $@
	mkdir -p $(VIEWS_DIR)/logs
	VIEW_CORNER=SS VIEW_SDC=$(VIEWS_FUNC_SDC) $(VIEW_SESSION) -log $(VIEWS_DIR)/logs/SS.log flow/views.tcl
	VIEW_CORNER=TT VIEW_SDC=$(VIEWS_FUNC_SDC) $(VIEW_SESSION) -log $(VIEWS_DIR)/logs/TT.log flow/views.tcl
	VIEW_CORNER=FF VIEW_SDC=$(VIEWS_FUNC_SDC) $(VIEW_SESSION) -log $(VIEWS_DIR)/logs/FF.log flow/views.tcl
	VIEW_MODE=func VIEW_SDC=$(VIEWS_FUNC_SDC) $(VIEW_SESSION) -log $(VIEWS_DIR)/logs/func.log flow/views.tcl
	VIEW_MODE=shift VIEW_SDC=$(VIEWS_SHIFT_SDC) $(VIEW_SESSION) -log $(VIEWS_DIR)/logs/shift.log flow/views.tcl
	cp $(VIEWS_GDS) $(VIEWS_DIR)/moissanite_hpd_$(VIEWS_LEVEL).gds
	touch $@

# Each LEF and Liberty view read back, its pins against the database's ports
CHECK_VIEWS = python3 scripts/check_views.py --odb $(VIEWS_ODB) --level $(VIEWS_LEVEL) --dir $(VIEWS_DIR) \
  --threads $(FLOW_THREADS)

check-views: $(VIEWS_DONE)
	$(CHECK_VIEWS)

views: check-views

# The check must fail on damaged copies of the views
views-selftest: $(VIEWS_DONE)
	$(CHECK_VIEWS) --selftest $(VIEWS_DIR)/selftest
