SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BUILD := build
LEVELS := tps_bank tps_seq tps_top
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR := $(BUILD)/liberty
CPUS ?= 0-3
THREADS ?= 4
PIN := taskset -c $(CPUS)
export TMPDIR ?= /tmp

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_tps_bank ?= $(call design_files,tps_bank)
RTL_tps_seq ?= $(call design_files,tps_seq)
RTL_tps_top ?= $(call design_files,tps_top)
HARDENED_tps_top := tps_seq tps_bank

include flow/physical.mk
include flow/figures.mk
include flow/gate_sims.mk
include flow/views.mk
include flow/picture.mk
include flow/ir_levels.mk

# The bank is placed in CI up to its stitched scan chains.
PLACED_tps_bank := $(BUILD)/tps_bank/3_2_scan.odb

.PHONY: FORCE synth bench bench-probes function model signoff ci early test front-equiv
.SECONDARY:

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# runs again after an edit and not after a checkout that only touched dates.
# Inputs in the build folder are hashed under their name inside it, so that
# the folder gives the same stamps whichever path it is reached by.
# An empty stamp stands for an output made before its stage had a stamp (the
# third argument names that output). The hash is filled in, and the stamp
# keeps its date, which is the output's, when the output is newer than every
# input, so the stage does not run.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1) < /dev/null | sed 's|  $(BUILD)/|  |'; echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; exit; fi; \
	  if [ -f $@ ] && [ ! -s $@ ] && [ -e '$(3)' ]; then \
	    kept=yes; for input in $(1); do [ '$(3)' -nt $$input ] || kept=; done; \
	    [ -z "$$kept" ] || touch -r $@ $$new; \
	  fi; \
	  mv $$new $@
endef

# KIT LIBERTY AT SS
SS_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

$(LIBERTY_DIR)/ss.stamp: FORCE
	$(call stamp,,$(SS_LIBERTY))

$(LIBERTY_DIR)/ss.done: $(LIBERTY_DIR)/ss.stamp
	for lib in $(SS_LIBERTY); do \
	  name=$$(basename $$lib .gz); \
	  if [[ $$lib == *.gz ]]; then zcat $$lib > $(LIBERTY_DIR)/$$name; else cp $$lib $(LIBERTY_DIR)/$$name; fi; \
	done
	touch $@

# SYNTHESIS
synth: $(foreach level,$(LEVELS),synth-$(level))

synth-%: $(BUILD)/%/synth.v
	@cat $(BUILD)/$*/synth_cells.txt

# ABC's script for each level. With abc_speed, the sequencer of the four-batch
# probe ring missed the clock by 140 ps at synthesis (ideal clocks, SS) on paths
# whose RTL had met it before, and -D 900 or 950 gave the same netlist, since its
# mappers take no delay target. abc_area maps to the target with 'map': the same
# RTL met it at synthesis, for 8% more cell area.
ABC_SCRIPT_tps_bank := abc_speed
ABC_SCRIPT_tps_seq := abc_area
ABC_SCRIPT_tps_top := abc_speed

$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$(RTL_$*) designs/$*.json flow/synth.tcl flow/cell_report.py,$(RTL_$*) $(HARDENED_$*) $(ABC_SCRIPT_$*) $(shell yosys -V))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp $(LIBERTY_DIR)/ss.done
	LEVEL=$* OUT_DIR=$(@D) LIBERTY_DIR=$(LIBERTY_DIR) RTL_FILES="$(RTL_$*)" HARDENED="$(HARDENED_$*)" CLOCK_PERIOD_PS=1000 ABC_SCRIPT=$(ABC_SCRIPT_$*) \
	  $(PIN) yosys -q -l $(@D)/synth.log -c flow/synth.tcl
	python3 flow/cell_report.py $(@D)/synth_stat.json $* > $(@D)/synth_cells.txt

# Quick setup and hold at SS on the synthesized netlist, with ideal clocks.
# The top reads the partitions' views once they exist.
BLOCK_VIEWS_tps_top = $(wildcard $(BUILD)/tps_seq/tps_seq_slow.lib $(BUILD)/tps_bank/tps_bank_slow.lib)

synth-timing-%: $(BUILD)/%/synth.v
	for mode in func shift; do \
	  LEVEL=$* OUT_DIR=$(BUILD)/$* LIBERTY_DIR=$(LIBERTY_DIR) BLOCK_VIEWS="$(BLOCK_VIEWS_$*)" MODE=$$mode \
	    $(PIN) sta -no_init -no_splash -threads $(THREADS) -exit flow/synth_timing.tcl > $(BUILD)/$*/synth_timing_$$mode.log 2>&1; \
	done
	grep -h -E '^(tns|wns|worst)' $(BUILD)/$*/synth_timing_func.txt

# SIGN-OFF RUNS
# Every run gets its own folder, since a run empties the folder that it writes.
SIGNOFF := signoff run -j $(THREADS)

bench:
	$(PIN) $(SIGNOFF) signoff/tps_top.toml --only design,bench --out $(BUILD)/signoff-bench

# The partitions are tested where they stand in the top's bench, so their
# own runs stop at the lock and the design file. Mutants run on the top's bench.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

function:
	$(PIN) $(SIGNOFF) signoff/tps_top.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff-function-tps_top
	$(PIN) $(SIGNOFF) signoff/tps_seq.toml --only lock,design --out $(BUILD)/signoff-function-tps_seq
	$(PIN) $(SIGNOFF) signoff/tps_bank.toml --only lock,design --out $(BUILD)/signoff-function-tps_bank

early-tps_seq: $(BUILD)/tps_seq/synth.v
	$(PIN) $(SIGNOFF) signoff/tps_seq.toml --early $< --out $(BUILD)/signoff-early-tps_seq

early-tps_top: $(BUILD)/tps_top/synth.v
	$(PIN) $(SIGNOFF) signoff/tps_top.toml --early $< --out $(BUILD)/signoff-early-tps_top

early-tps_bank: gpl-tps_bank
	$(PIN) $(SIGNOFF) signoff/tps_bank.toml --early $(PLACED_tps_bank) --out $(BUILD)/signoff-early-tps_bank

early: early-tps_bank early-tps_seq early-tps_top

# Each level is built to GDS and signed off, partitions first, and the project's
# own checks across the levels follow. Each of them runs even when another fails.
# The target figures read the flat timing sessions and the flat IR analysis, so
# they run in a make of their own once those have ended (under -j the checks of
# one make run side by side). A level whose sign-off says FAIL still leaves its
# folder for the checks, so they run after it as well, and the run fails at the
# end if any part failed.
signoff:
	status=0; \
	$(MAKE) -k $(foreach level,$(LEVELS),signoff-$(level)) || status=1; \
	$(MAKE) -k ir-levels flat-timing scan-sim reset-sim views || status=1; \
	$(MAKE) target-figures || status=1; \
	exit $$status

signoff-tps_top: signoff-tps_bank signoff-tps_seq

# Each level's layout is built and signed off on a thread count of its own,
# since the router's result depends on it: the partitions side by side on 8
# each, the top on 14.
THREADS_tps_bank ?= 8
THREADS_tps_seq ?= 8
THREADS_tps_top ?= 14

# The kit's Liberty and the pin orders are made here, once, before the levels'
# own makes start side by side, so that two of them never write them at once.
signoff-%: FORCE $(LIBERTY_DIR)/ss.done $(PIN_ORDERS)
	$(MAKE) final-$* THREADS=$(THREADS_$*)
	$(PIN) signoff run -j $(THREADS_$*) signoff/$*.toml

# The reset-window, quad-rate and 16:1 rate tests at the other allowed PROBES
# values, each on a copy of the RTL outside the checkout with PROBES edited.
BENCH_PROBES ?= 3 4
BENCH_PROBES_DIR ?= $(TMPDIR)/tps_bench_probes

bench-probes:
	$(PIN) python3 scripts/bench_probes.py --probes $(BENCH_PROBES) --jobs $(THREADS) --out $(BENCH_PROBES_DIR)

# CONTINUOUS INTEGRATION
ci: test function front-equiv synth early check-floorplan-tps_bank pin-order-selftest bench-probes

# Sequencer mutant 25 of the sign-off draw changes no output. Yosys proves the
# mutated front equal to the original, and must find the m = 8 change different.
front-equiv:
	python3 scripts/front_mutant_equiv.py --out $(BUILD)/front_equiv
	python3 scripts/front_mutant_equiv.py --term 8 --expect different --out $(BUILD)/front_equiv_selftest

# Reference model and floorplan check self-tests; the second corrupts the placed bank
test: gpl-tps_bank
	python3 -m pytest -q model tests

model:
	$(MAKE) -C model/murphi
