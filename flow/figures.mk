BUILD ?= build
CPUS ?= 0-1
THREADS ?= 2
PIN ?= taskset -c $(CPUS)
OPENROAD_PYTHON ?= openroad -python -exit
FIGURES_DIR ?= $(BUILD)/figures
FIGURE_LEVELS := tps_bank tps_seq tps_top
FIGURE_TOP := tps_top

# INPUTS
# Each level's sign-off folder gives its netlist, SPEF and report, and its
# final database gives utilization and cells. Development runs point these at
# placed data with PARASITICS=none CLOCKS=ideal.
SIGNOFF_DIR_tps_bank ?= $(BUILD)/signoff/tps_bank
SIGNOFF_DIR_tps_seq ?= $(BUILD)/signoff/tps_seq
SIGNOFF_DIR_tps_top ?= $(BUILD)/signoff/tps_top
FINAL_ODB_tps_bank ?= $(BUILD)/tps_bank/final.odb
FINAL_ODB_tps_seq ?= $(BUILD)/tps_seq/final.odb
FINAL_ODB_tps_top ?= $(BUILD)/tps_top/final.odb
FLAT_SDC ?= flow/tps_top.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
PARASITICS ?= spef
CLOCKS ?= propagated
HOLD_PATTERN ?= hold[0-9]*

FLAT_DIR := $(FIGURES_DIR)/flat
FLAT_ARGS = --top $(FIGURE_TOP) $(foreach level,$(FIGURE_LEVELS),--level $(level)=$(SIGNOFF_DIR_$(level))) \
  --sdc $(FLAT_SDC) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --parasitics $(PARASITICS) \
  --clocks $(CLOCKS) --hold-pattern '$(HOLD_PATTERN)' --threads $(THREADS)
FIGURE_ARGS = --top $(FIGURE_TOP) --flat $(FLAT_DIR) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
  --openroad '$(OPENROAD_PYTHON)' --ir-levels $(IR_LEVELS_DIR)/ir_levels.txt \
  $(foreach level,$(FIGURE_LEVELS),--odb $(level)=$(FINAL_ODB_$(level)) --report $(level)=$(SIGNOFF_DIR_$(level))/report.json)

.PHONY: flat-timing target-figures figures-selftest

# FLAT TIMING
# One sta session for each mode and corner, since with several corners in
# one session a generated clock's latency mixes them.
flat-timing:
	$(PIN) python3 scripts/flat_timing.py $(FLAT_ARGS) --out $(FLAT_DIR)

# TARGET FIGURES
# Clock arrival and slew come from the flat sessions and the IR drop across the
# levels from make ir-levels, so make signoff runs both first. A miss in flat
# timing fails that target and still leaves its sessions to read here.
target-figures:
	$(PIN) python3 scripts/target_figures.py $(FIGURE_ARGS) --out $(FIGURES_DIR)

# SELF-TEST
# Every case feeds one bad input and must fail with its own message. The
# flat session looks for its files before reading any library, so a missing
# SPEF fails in seconds.
SELFTEST_DIR := $(FIGURES_DIR)/selftest

figures-selftest:
	rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)/tps_bank/layout $(SELFTEST_DIR)/tps_top/layout
	touch $(SELFTEST_DIR)/tps_bank/layout/final.v $(SELFTEST_DIR)/tps_top/layout/final.v
	! $(PIN) python3 scripts/flat_timing.py --top tps_top --level tps_bank=$(SELFTEST_DIR)/tps_bank \
	  --level tps_top=$(SELFTEST_DIR)/tps_top --sdc $(FLAT_SDC) --modes func --corners SS \
	  --out $(SELFTEST_DIR)/flat > $(SELFTEST_DIR)/missing_spef.log 2>&1
	grep -q 'missing inputs: .*tps_bank/parasitics/SS.spef' $(SELFTEST_DIR)/missing_spef.log
	printf 'design\tall\tsetup_wns\t12.5\n' > $(SELFTEST_DIR)/flat/func_SS/figures.tsv
	printf '{"checks": {"ir": {"status": "error", "items": [{"name": "drop/VDD", "status": "error", "text": "no voltages"}]}}}\n' \
	  > $(SELFTEST_DIR)/unparsed.json
	printf '{"verdict": "PASS", "checks"' > $(SELFTEST_DIR)/broken.json
	printf 'VDD worst 1.2%% (8.40 mV)\n' > $(SELFTEST_DIR)/ir_levels_unparsed.txt
	printf 'VDD worst 3.100%% (21.70 mV) at 1.000 2.000 um in u_bank1 (tps_bank), cell u_x: FAIL against 3%%\nVDD top part 0.900%%: partition pins up to 0.900%% (u_bank1), top cells up to 0.400%%, within the top'"'"'s 1.5%%\n' \
	  > $(SELFTEST_DIR)/ir_levels_over.txt
	! $(PIN) python3 scripts/target_figures.py --top tps_top --flat $(SELFTEST_DIR)/flat --modes func --corners SS \
	  --report tps_top=$(SELFTEST_DIR)/unparsed.json --odb tps_top=$(SELFTEST_DIR)/missing.odb \
	  --ir-levels $(SELFTEST_DIR)/ir_levels_unparsed.txt \
	  --out $(SELFTEST_DIR)/unparsed > $(SELFTEST_DIR)/unparsed.log 2>&1
	grep -q 'ERROR ir_drop_signoff_sum: .*drop/VDD gives no drop' $(SELFTEST_DIR)/unparsed.log
	grep -q "ERROR ir_drop_levels_VDD: .*the VDD lines are not the analysis's summary" $(SELFTEST_DIR)/unparsed.log
	grep -q 'ERROR utilization_tps_top: .*missing.odb is missing' $(SELFTEST_DIR)/unparsed.log
	grep -q 'ERROR clock_func_SS: .*stops before the end of the session' $(SELFTEST_DIR)/unparsed.log
	! $(PIN) python3 scripts/target_figures.py --top tps_top --flat $(SELFTEST_DIR)/flat --modes func --corners SS \
	  --report tps_top=$(SELFTEST_DIR)/broken.json --odb tps_top=$(SELFTEST_DIR)/broken.json \
	  --out $(SELFTEST_DIR)/broken > $(SELFTEST_DIR)/broken.log 2>&1
	grep -q 'ERROR ir_drop_signoff_sum: .*is not JSON' $(SELFTEST_DIR)/broken.log
	grep -q 'ERROR ir_drop_levels: no flat analysis given' $(SELFTEST_DIR)/broken.log
	! $(PIN) python3 scripts/target_figures.py --top tps_top --flat $(SELFTEST_DIR)/flat --modes func --corners SS \
	  --ir-levels $(SELFTEST_DIR)/ir_levels_over.txt --out $(SELFTEST_DIR)/over > $(SELFTEST_DIR)/over.log 2>&1
	grep -q 'MISS  ir_drop_levels_VDD: 3.1 % (limit 3 %)' $(SELFTEST_DIR)/over.log
	grep -q 'PASS  ir_drop_top_VDD: 0.9 % (limit 1.5 %)' $(SELFTEST_DIR)/over.log
	grep -q 'ERROR utilization_tps_top: .*gave no figures' $(SELFTEST_DIR)/broken.log
	@echo "figures self-test: every bad input failed with its own message"
