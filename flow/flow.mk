# Physical flow targets, included by the top Makefile

FLOW_BUILD   := build/flow
FLOW_THREADS := 8
SYNTH_DIR    := $(FLOW_BUILD)/results/asap7/moissanite_hpd/base
SYNTH_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
FLOW_TCL     := flow/load.tcl constraints/func.sdc
RTL_FILES    := $(wildcard rtl/*.sv) $(wildcard design.json)

# A stamp's date changes only when the content of its inputs changes, so a build kept from an
# earlier checkout is reused where nothing changed
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(shell mkdir -p $(STAMPS); f=$(STAMPS)/$(1).sha; h=$$(cat $(2) | sha256sum | cut -c1-64); \
  [ -f $$f ] && [ "$$(cat $$f)" = "$$h" ] || echo $$h > $$f; echo $$f)

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) 'DONT_USE_CELLS=$(SYNTH_CELLS)'
STAGE = mkdir -p $(FLOW_BUILD)/logs && openroad -no_init -exit -threads $(FLOW_THREADS)

.PHONY: synth floorplan place scan check_floorplan check-scan whatif_1ghz

synth: $(FLOW_BUILD)/reports/synth_cells.txt

$(SYNTH_DIR)/1_2_yosys.v: $(call stamp,1_2_yosys_v,$(RTL_FILES) flow/config.mk constraints/func.sdc)
	$(ORFS) synth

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

$(FLOW_BUILD)/3_2_resize.odb: $(FLOW_BUILD)/3_1_global_place.odb $(call stamp,3_2_resize_odb,flow/resize.tcl)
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
