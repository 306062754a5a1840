# Marrakech MSA: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 8
LEVELS  := msa_slice msa_top
export FLOW_HOME PDK_ROOT

# SPEED GRADE
# Empty for the 800 MHz grade, whose top keeps the outline and pins of the
# shipped 1.2 top (flow/pins/msa_top.def). GRADE=900 builds the 900 MHz grade
# of the 1.2 design with DROPS_PAIR, with its own constraints and settings, in
# a build folder of its own.
# GRADE=compact builds the compact derivative of the 800 MHz grade: the 1.2
# design with the lane FIFO depth at 12, in a smaller outline, with the 1.2
# constraints.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
ifeq ($(GRADE),)
PERIOD_NS      := 1.25
LANE_BUDGET_PS := 625
SDC_SUFFIX     :=
DROPIN_DEF     := flow/pins/msa_top.def
else ifeq ($(GRADE),900)
PERIOD_NS      := 1.111
LANE_BUDGET_PS := 555.5
SDC_SUFFIX     := _900
GRADE_PATCHES  := eco/pair_rtl.patch eco/pair_tb.patch
else ifeq ($(GRADE),compact)
PERIOD_NS      := 1.25
LANE_BUDGET_PS := 625
SDC_SUFFIX     :=
GRADE_PATCHES  := eco/compact.patch
else
$(error no speed grade $(GRADE))
endif

include tools/tools.mk
include flow/synth.mk
include flow/layout.mk
include flow/checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/mutants.mk

# SIMULATION
BENCH_FILES := $(filter-out +%,$(shell sed -e 's/\#.*//' tb/msa_tb.f 2>/dev/null))
BENCH_TESTS := $(shell sed -n 's/.*"+test=\([a-z_0-9]*\).*/\1/p' designs/msa_top.json)

# A grade's bench is the patched 1.2 bench, run at the grade's period.
ifneq ($(GRADE),)
BENCH_FILES := $(patsubst rtl/%,$(BUILD)/eco/src/rtl/%,$(patsubst tb/msa_%,$(BUILD)/eco/src/tb/msa_%,$(BENCH_FILES)))
POWER_BENCH := $(BUILD)/eco/src/rtl/common/msa_pkg.sv $(BUILD)/eco/src/tb/msa_model.sv $(BUILD)/eco/src/tb/msa_tb.sv
endif

.PHONY: help sim sim-four-state sim-random lint ci signoff early clean-build

help:
	@echo "make sim          every bench run in Verilator"
	@echo "make sim-four-state    every bench run in the four-state simulator"
	@echo "make synth        synthesis of both levels"
	@echo "make place        layout of both levels through placement"
	@echo "make ci           what CI runs"
	@echo "make signoff      every level from a clean checkout to GDS, then sign-off"

$(BUILD)/tb/verilator/Vmsa_tb: $(BENCH_FILES) tb/msa_tb.f
	mkdir -p $(BUILD)/tb/verilator
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module msa_tb \
	  -Mdir $(BUILD)/tb/verilator -o Vmsa_tb -f tb/msa_tb.f > $(BUILD)/tb/verilator/build.log 2>&1

sim: $(BUILD)/tb/verilator/Vmsa_tb
	@fail=0; for t in $(BENCH_TESTS); do \
	  $(BUILD)/tb/verilator/Vmsa_tb +test=$$t +period_ns=$(PERIOD_NS) > $(BUILD)/tb/verilator/$$t.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ] && grep -v '^- ' $(BUILD)/tb/verilator/$$t.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "pass $$t"; else echo "FAIL $$t"; fail=1; fi; \
	done; exit $$fail

sim-four-state:
	@mkdir -p $(BUILD)/tb/four_state; fail=0; for t in $(BENCH_TESTS); do \
	  $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS) +test=$$t +period_ns=$(PERIOD_NS) > $(BUILD)/tb/four_state/$$t.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(BUILD)/tb/four_state/$$t.log | grep -qx 'BENCH PASS'; then echo "pass $$t"; else echo "FAIL $$t"; fail=1; fi; \
	done; exit $$fail

# Reset runs from random start states of the whole design. The RTL's own
# assertions describe the state after reset, so they are left out here.
RANDOM_TESTS := core_reset reg_reset both_reset workload
RANDOM_SEEDS := 1 2 3

sim-random:
	@mkdir -p $(BUILD)/tb/random; fail=0; for s in $(RANDOM_SEEDS); do for t in $(RANDOM_TESTS); do \
	  $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed $$s $(SIM_THREADS) $(call sim_random_start_no_assert,$$s,msa_top) \
	    +test=$$t +period_ns=$(PERIOD_NS) > $(BUILD)/tb/random/$$t.$$s.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(BUILD)/tb/random/$$t.$$s.log | grep -qx 'BENCH PASS'; then echo "pass $$t seed $$s"; \
	  else echo "FAIL $$t seed $$s"; fail=1; fi; \
	done; done; exit $$fail

# SIGN-OFF
early:
	signoff run signoff/msa_slice.toml --early $(BUILD)/msa_slice/layout/3_place.def
	signoff run signoff/msa_top.toml --early $(BUILD)/msa_top/synth/synth.v

ci:
	bash scripts/ci_steps.sh

# THE 900 MHZ GRADE
# Any target of this file, built for the 900 MHz grade, as in make grade900-place.
# Its top takes the pins of the 1.2 top, which this build makes first.
GRADE900_BUILD := $(BUILD)/grade900

grade900-%:
	$(MAKE) --no-print-directory GRADE=900 BUILD=$(GRADE900_BUILD) SIGNOFF_OUT=$(BUILD)/signoff \
	  DROPIN_DEF=$(BUILD)/msa_top_eco/layout/6_final.def HANDOFF=$(BUILD)/handoff/grade900 $*

# THE COMPACT DERIVATIVE
# Any target of this file, built for the compact derivative of the 800 MHz
# grade, as in make compact-place. Its pins are placed by the 1.2 pin
# placement on the new edges, in the order of the 1.2 slice and the routed 1.2
# top, which this build makes first. The slice's pins stand from its floorplan
# on, so its floorplan gives the order of the routed slice.
COMPACT_BUILD := $(BUILD)/compact

compact-%:
	$(MAKE) --no-print-directory GRADE=compact BUILD=$(COMPACT_BUILD) SIGNOFF_OUT=$(BUILD)/signoff \
	  PIN_ORDER_msa_slice=$(BUILD)/msa_slice/layout/1_1_floorplan.def PIN_ORDER_msa_top=$(BUILD)/msa_top_eco/layout/6_final.def \
	  HANDOFF=$(BUILD)/handoff/compact $*

# HAND-OFF
# The views of both grades and of the compact derivative, in build/handoff/grade800,
# build/handoff/grade900 and build/handoff/compact
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory grade900-handoff-views
	$(MAKE) --no-print-directory compact-handoff-views

signoff:
	bash scripts/signoff_steps.sh

clean-build:
	rm -rf $(BUILD)/*
