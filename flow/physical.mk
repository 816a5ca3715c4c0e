BUILD ?= build
SDC_FILES ?= flow/%.sdc
OPENROAD_TCL ?= $(PIN) openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON ?= openroad -python -exit
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PHYSICAL_LEVELS := tps_bank tps_seq tps_top
CHECK_LEVELS ?= $(PHYSICAL_LEVELS)

stage_env = LEVEL=$* OUT_DIR=$(BUILD)/$* NETLIST=$(BUILD)/$*/synth.v SDC=$(patsubst %,$(SDC_FILES),$*) \
  BLOCK_LEFS="$(if $(filter tps_top,$*),$(BUILD)/tps_bank/tps_bank.lef $(BUILD)/tps_seq/tps_seq.lef)" \
  BLOCK_LIBS="$(BLOCK_LIBS_$*)"
tcl_step = $(stage_env) $(2) $(OPENROAD_TCL) $(1) > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
odb_step = $(OPENROAD_PYTHON) $(1) $* $< $@ > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)

.PHONY: $(addprefix floorplan-,$(PHYSICAL_LEVELS)) $(addprefix gpl-,$(PHYSICAL_LEVELS)) \
  $(addprefix place-,$(PHYSICAL_LEVELS)) check-floorplan $(addprefix check-floorplan-,$(PHYSICAL_LEVELS))

$(addprefix floorplan-,$(PHYSICAL_LEVELS)): floorplan-%: $(BUILD)/%/2_floorplan.odb
$(addprefix gpl-,$(PHYSICAL_LEVELS)): gpl-%: $(BUILD)/%/3_2_scan.odb $(BUILD)/%/3_checks.log
$(addprefix place-,$(PHYSICAL_LEVELS)): place-%: $(BUILD)/%/3_place.odb $(BUILD)/%/3_place.png

# FLOORPLAN
$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/synth.v flow/floorplan.tcl flow/platform.tcl flow/settings/%.tcl
	$(call tcl_step,flow/floorplan.tcl)

$(BUILD)/tps_top/2_1_floorplan.odb: $(BUILD)/tps_bank/tps_bank.lef $(BUILD)/tps_seq/tps_seq.lef

$(BUILD)/%/2_2_macros.odb: $(BUILD)/%/2_1_floorplan.odb scripts/place_macros.py scripts/physical.py
	$(call odb_step,scripts/place_macros.py)

$(BUILD)/%/2_3_pins.odb: $(BUILD)/%/2_2_macros.odb scripts/place_pins.py flow/pins/tps_top_south.txt
	$(call odb_step,scripts/place_pins.py)

$(BUILD)/%/2_4_scan.odb: $(BUILD)/%/2_3_pins.odb scripts/scan_swap.py
	$(call odb_step,scripts/scan_swap.py)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_4_scan.odb flow/pdn.tcl
	$(call tcl_step,flow/pdn.tcl)

flow/pins/tps_top_south.txt: doc/interface.rst scripts/pin_order.py
	python3 scripts/pin_order.py $< $@

# PLACEMENT
$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/2_floorplan.odb $(SDC_FILES) flow/place.tcl
	$(call tcl_step,flow/place.tcl,STAGE=global)

$(BUILD)/%/3_2_scan.odb: $(BUILD)/%/3_1_gpl.odb scripts/scan_stitch.py
	$(call odb_step,scripts/scan_stitch.py)

$(BUILD)/%/3_checks.log: $(BUILD)/%/3_2_scan.odb flow/place.tcl
	$(stage_env) STAGE=check $(OPENROAD_TCL) flow/place.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_2_scan.odb flow/place.tcl
	$(call tcl_step,flow/place.tcl,STAGE=detail)

# The top is built on the partitions' abstracts from their routed databases, whose
# obstructions reach closer to the edges than the placed ones.
$(BUILD)/tps_bank/tps_bank.lef: $(BUILD)/tps_bank/final.odb
	cp $(BUILD)/tps_bank/final.lef $@

$(BUILD)/tps_seq/tps_seq.lef: $(BUILD)/tps_seq/final.odb
	cp $(BUILD)/tps_seq/final.lef $@

$(BUILD)/%/3_place.png: $(BUILD)/%/3_place.odb scripts/layout_image.py
	$(KLAYOUT_PYTHON) scripts/layout_image.py $(BUILD)/$*/3_place.def $@ \
	  $(if $(filter tps_top,$*),$(BUILD)/tps_bank/tps_bank.lef $(BUILD)/tps_seq/tps_seq.lef) > $(BUILD)/$*/3_place_image.log 2>&1

# CHECKS
check-floorplan: $(addprefix check-floorplan-,$(CHECK_LEVELS))

$(addprefix check-floorplan-,$(PHYSICAL_LEVELS)): check-floorplan-%: $(BUILD)/%/3_2_scan.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $* $(BUILD)/$*/2_floorplan.odb \
	  $(if $(wildcard $(BUILD)/$*/3_place.odb),$(BUILD)/$*/3_place.odb,$(BUILD)/$*/3_2_scan.odb)

.PRECIOUS: $(BUILD)/%/synth.v $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/2_2_macros.odb $(BUILD)/%/2_3_pins.odb \
  $(BUILD)/%/2_4_scan.odb $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_1_gpl.odb $(BUILD)/%/3_2_scan.odb \
  $(BUILD)/%/3_place.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_3_slew.odb $(BUILD)/%/5_route.odb \
  $(BUILD)/%/5_eco.odb

# CLOCK TREE
# From here on, stages load the slow and fast corners, and the top reads each
# partition's timing view of that corner.
STAGE_CORNERS := slow fast
BLOCK_LIBS_tps_top := $(BUILD)/tps_bank/tps_bank_slow.lib $(BUILD)/tps_seq/tps_seq_slow.lib
BLOCK_VIEWS_ALL := $(foreach block,tps_bank tps_seq,$(foreach corner,slow typical fast,$(BUILD)/$(block)/$(block)_$(corner).lib))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/3_place.odb flow/cts.tcl flow/platform.tcl flow/settings/%.tcl $(SDC_FILES)
	$(call tcl_step,flow/cts.tcl,CORNERS="$(STAGE_CORNERS)")

$(BUILD)/tps_top/4_cts.odb: $(BLOCK_VIEWS_ALL)

# ROUTING
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb flow/route.tcl
	$(call tcl_step,flow/route.tcl,CORNERS="$(STAGE_CORNERS)" STAGE=global)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb
	$(call tcl_step,flow/route.tcl,CORNERS="$(STAGE_CORNERS)" STAGE=detail)

# Slew misses that only extraction shows are mended on the routed database
# (flow/slew_eco.tcl), at the levels whose settings ask for it.
$(BUILD)/%/5_3_slew.odb: $(BUILD)/%/5_2_route.odb flow/slew_eco.tcl
	$(stage_env) CORNERS="slow typical fast" STAGE=extract $(OPENROAD_TCL) flow/slew_eco.tcl > $(BUILD)/$*/5_3_slew_extract.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/5_3_slew_extract.log; exit 1)
	$(call tcl_step,flow/slew_eco.tcl,CORNERS="slow typical fast" STAGE=repair)

$(BUILD)/%/5_route.odb: $(BUILD)/%/5_3_slew.odb
	$(call tcl_step,flow/route.tcl,CORNERS="$(STAGE_CORNERS)" STAGE=fill)

# SETUP ECO
# Setup misses after routing move their data-path cells to SLVT (flow/eco.tcl):
# one session finds the swaps on the extracted database, a second applies them
# to the routed one.
$(BUILD)/%/5_eco.odb: $(BUILD)/%/5_route.odb flow/eco.tcl
	$(stage_env) CORNERS="$(STAGE_CORNERS)" STAGE=find $(OPENROAD_TCL) flow/eco.tcl > $(BUILD)/$*/5_eco_find.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/5_eco_find.log; exit 1)
	$(call tcl_step,flow/eco.tcl,CORNERS="$(STAGE_CORNERS)" STAGE=apply)

# FINAL DATABASE, NETLIST AND PARASITICS
$(BUILD)/%/final.odb: $(BUILD)/%/5_eco.odb flow/final.tcl
	$(call tcl_step,flow/final.tcl,CORNERS="$(STAGE_CORNERS)" STAGE=final)

# TIMING VIEWS
# One session a corner, each from the final database and its extracted parasitics.
define view_rule
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/final.odb flow/final.tcl
	$$(stage_env) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC=flow/$(1).sdc CORNERS=$(2) STAGE=view \
	  $$(OPENROAD_TCL) flow/final.tcl > $(BUILD)/$(1)/view_$(2).log 2>&1 || (tail -20 $(BUILD)/$(1)/view_$(2).log; exit 1)
endef
$(foreach block,tps_bank tps_seq,$(foreach corner,slow typical fast,$(eval $(call view_rule,$(block),$(corner)))))

# GDS
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_32x46,$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
BLOCK_GDS_tps_top := $(BUILD)/tps_bank/final.gds $(BUILD)/tps_seq/final.gds
BLOCK_LEF_FILES_tps_top := $(BUILD)/tps_bank/tps_bank.lef $(BUILD)/tps_seq/tps_seq.lef

$(BUILD)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(CELL_LEFS) $(BLOCK_LEF_FILES_$*) --reference-dir $(BUILD)/$*
	sed -i 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' $@

# KLayout reads every LEF beside a DEF unless told not to, and the partition
# folders hold two abstracts of the same block. The SRAM views have no layout,
# so their cells stay empty in the stream.
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(BUILD)/%/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$(BUILD)/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS_$*)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/$*/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/final_gds.log 2>&1 || (tail -20 $(BUILD)/$*/final_gds.log; exit 1)

$(BUILD)/tps_top/final.gds: $(BLOCK_GDS_tps_top)

# PARTITION VIEWS FOR THE TOP
.PHONY: $(addprefix final-,$(PHYSICAL_LEVELS)) $(addprefix views-,tps_bank tps_seq)
views-tps_bank: $(foreach corner,slow typical fast,$(BUILD)/tps_bank/tps_bank_$(corner).lib)
views-tps_seq: $(foreach corner,slow typical fast,$(BUILD)/tps_seq/tps_seq_$(corner).lib)
$(addprefix final-,$(PHYSICAL_LEVELS)): final-%: $(BUILD)/%/final.odb $(BUILD)/%/final.gds
final-tps_bank final-tps_seq: final-%: views-%
