BUILD ?= build
SDC_FILES ?= flow/%.sdc
OPENROAD_TCL ?= openroad -no_init -threads 4 -exit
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

$(BUILD)/tps_bank/tps_bank.lef: $(BUILD)/tps_bank/3_place.odb
	test -f $@

$(BUILD)/tps_seq/tps_seq.lef: $(BUILD)/tps_seq/3_place.odb
	test -f $@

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
  $(BUILD)/%/3_place.odb
