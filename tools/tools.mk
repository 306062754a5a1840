# SYNTHESIS
SYNTH_THREADS   := 4
SYNTHESIZE      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl

# EQUIVALENCE
EQUIV           := eqcheck
EQUIV_TEMPLATE  := tools/eqcheck/job.yaml
EQUIV_WALL_S    := 3600

# PLACE AND ROUTE
PNR_THREADS     := 4
PNR             := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_EXE         := $(shell command -v laypnr)

# SIMULATION
SIMULATE        := poppy sim
VERILATE        := poppy verilate
SIM_THREADS     := --threads 2
SIM_NETLIST     := -nospecify
SIM_DUMP        := -vcd
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# $(call reference,top,liberty list file,outputs to leave out,out file,sources)
# The flat word-level reference of the RTL for an equivalence check.
reference = gatesyn ref --threads $(SYNTH_THREADS) --top $(1) $(foreach file,$(shell cat $(2)),--lib $(file)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(4).findings -o $(4) $(5)
SIM_ONE_THREAD  := --threads 1
# Random two-state start of one module; its own assertions hold only after
# reset, so they are dropped in these trials and the bench's checks remain.
sim_random_start_no_assert = $(call sim_random_start,$(1),$(2)) --two-state-no-assert
