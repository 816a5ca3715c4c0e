# GATE-LEVEL SIMULATIONS
BUILD ?= build
GATESIM ?= $(BUILD)/gatesim
NETLIST_tps_bank ?= $(BUILD)/tps_bank/final.v
NETLIST_tps_seq ?= $(BUILD)/tps_seq/final.v
NETLIST_tps_top ?= $(BUILD)/tps_top/final.v
GATE_NETLISTS = $(NETLIST_tps_bank) $(NETLIST_tps_seq) $(NETLIST_tps_top)
GATE_LIBERTY ?= $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
GATE_MACROS := $(wildcard tb/models/*.sv)
GATE_PIN ?= $(PIN)
GATE_JOBS ?= 2
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
GATE_MAKEFILE := $(firstword $(MAKEFILE_LIST))

.PHONY: scan-sim reset-sim gate-sims scan-sim-selftest reset-sim-selftest gate-sims-selftest FORCE

gate-sims: scan-sim reset-sim

# NETLISTS AND CELL MODELS
# The netlists are not prerequisites, so that a missing one fails here instead of
# starting the flow. The stamp changes only with their content.
$(GATESIM)/netlists.stamp: FORCE
	@mkdir -p $(@D)
	@for netlist in $(GATE_NETLISTS); do \
	  if [ ! -f $$netlist ]; then echo "GATE-SIM FAIL: netlist $$netlist is missing"; exit 1; fi; \
	done
	@if [ -z "$(GATE_LIBERTY)" ]; then echo "GATE-SIM FAIL: no Liberty under $(FLOW_HOME)/platforms/asap7"; exit 1; fi
	@{ sha256sum $(GATE_NETLISTS); echo '$(GATE_LIBERTY)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GATESIM)/cells.v: $(GATESIM)/netlists.stamp scripts/gate_models.py
	python3 scripts/gate_models.py --liberty $(GATE_LIBERTY) --netlist $(GATE_NETLISTS) \
	  --external $(basename $(notdir $(GATE_MACROS))) --output $@

# SCAN SHIFT
# The chains are traced and the expected scan_out worked out before the model is
# built, so that a broken chain fails in seconds.
$(GATESIM)/scan/chains.json: $(GATESIM)/netlists.stamp scripts/scan_shift_sim.py scripts/gate_netlist.py scripts/gate_models.py
	$(GATE_PIN) python3 scripts/scan_shift_sim.py prepare --netlist $(GATE_NETLISTS) --liberty $(GATE_LIBERTY) \
	  --macro $(GATE_MACROS) --out $(@D)

$(GATESIM)/scan/scan_sim: $(GATESIM)/cells.v $(GATE_MACROS) tb/gate/tps_scan_tb.sv tb/gate/tps_scan_hier.vlt \
  | $(GATESIM)/scan/chains.json
	@command -v $(VERILATOR) > /dev/null || { echo "SCAN-SIM FAIL: $(VERILATOR) not found"; exit 1; }
	rm -rf $(@D)/obj
	$(GATE_PIN) $(VERILATOR) --binary --hierarchical -j $(GATE_JOBS) --timing -fno-dfg \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module tps_scan_tb \
	  -Mdir $(@D)/obj -o scan_sim -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  tb/gate/tps_scan_hier.vlt $(GATESIM)/cells.v $(GATE_MACROS) $(GATE_NETLISTS) tb/gate/tps_scan_tb.sv \
	  > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; echo "SCAN-SIM FAIL: the model did not build"; exit 1; }
	cp $(@D)/obj/scan_sim $@

scan-sim: $(GATESIM)/scan/chains.json $(GATESIM)/scan/scan_sim
	rm -f $(GATESIM)/scan/scan_log.txt
	$(GATE_PIN) $(GATESIM)/scan/scan_sim +stimulus=$(GATESIM)/scan/stimulus.hex +inputs=$(GATESIM)/scan/inputs.hex \
	  +cycles=$$(wc -l < $(GATESIM)/scan/stimulus.hex) +log=$(GATESIM)/scan/scan_log.txt > $(GATESIM)/scan/run.log 2>&1 \
	  || { tail -5 $(GATESIM)/scan/run.log; echo "SCAN-SIM FAIL: the simulation stopped"; exit 1; }
	python3 scripts/scan_shift_sim.py check --out $(GATESIM)/scan --log $(GATESIM)/scan/scan_log.txt

# FOUR-STATE RESET
$(GATESIM)/reset/reset_sim.vvp: $(GATESIM)/cells.v $(GATE_MACROS) tb/gate/tps_reset_tb.sv
	@command -v $(IVERILOG) > /dev/null || { echo "RESET-SIM FAIL: $(IVERILOG) not found"; exit 1; }
	@mkdir -p $(@D)
	$(GATE_PIN) $(IVERILOG) -g2012 -o $@.new -s tps_reset_tb $(GATESIM)/cells.v $(GATE_MACROS) $(GATE_NETLISTS) \
	  tb/gate/tps_reset_tb.sv > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; echo "RESET-SIM FAIL: the model did not build"; exit 1; }
	mv $@.new $@

reset-sim: $(GATESIM)/reset/reset_sim.vvp
	@command -v $(VVP) > /dev/null || { echo "RESET-SIM FAIL: $(VVP) not found"; exit 1; }
	$(GATE_PIN) $(VVP) -n $< > $(GATESIM)/reset/reset_sim.log 2>&1 || true
	grep '^RESET-SIM' $(GATESIM)/reset/reset_sim.log
	grep -q '^RESET-SIM PASS' $(GATESIM)/reset/reset_sim.log || { grep -q '^RESET-SIM FAIL' $(GATESIM)/reset/reset_sim.log || \
	  echo "RESET-SIM FAIL: the simulation ended without a verdict"; exit 1; }

# SELF-TESTS
# Each check runs on a copy of the top netlist with one fault and must fail for it.
selftest = $(GATESIM)/selftest-$(1)

$(GATESIM)/selftest-%/tps_top.v: FORCE
	@mkdir -p $(@D)
	@test -f $(NETLIST_tps_top) || { echo "GATE-SIM FAIL: netlist $(NETLIST_tps_top) is missing"; exit 1; }
	python3 scripts/gate_corrupt.py $* $(NETLIST_tps_top) $@

define expect_failure
	! $(MAKE) -f $(GATE_MAKEFILE) --no-print-directory $(1) GATESIM=$(call selftest,$(2)) \
	  NETLIST_tps_top=$(call selftest,$(2))/tps_top.v > $(call selftest,$(2))/make.log 2>&1 \
	  || { echo "$(3) SELF-TEST FAIL: $(2) was not caught"; exit 1; }
	grep -q '$(4)' $(call selftest,$(2))/make.log \
	  || { tail -5 $(call selftest,$(2))/make.log; echo "$(3) SELF-TEST FAIL: $(2) failed for another reason"; exit 1; }
	grep -h -E '$(4)|^$(3) FAIL' $(call selftest,$(2))/make.log | head -3
	@echo "$(3) SELF-TEST PASS: $(2) caught"
endef

scan-sim-selftest: $(call selftest,scan-link)/tps_top.v $(call selftest,scan-clock)/tps_top.v
	$(call expect_failure,scan-sim,scan-link,SCAN-SIM,chain 21 is broken)
	$(call expect_failure,scan-sim,scan-clock,SCAN-SIM,chain 20: the netlist has)

reset-sim-selftest: $(call selftest,reset-control)/tps_top.v
	$(call expect_failure,reset-sim,reset-control,RESET-SIM,quad_ready is x after reset)

gate-sims-selftest: scan-sim-selftest reset-sim-selftest
