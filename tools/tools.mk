# SYNTHESIS
SYNTH_THREADS   := 4
SYNTHESIZE      := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl

# EQUIVALENCE
EQUIV           := eqcheck
EQUIV_TEMPLATE  := tools/eqcheck/job.yaml
EQUIV_PLACED_TEMPLATE := tools/eqcheck/placed.yaml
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
# Random two-state start in the fast form, with the module's delays and specify
# blocks dropped. A whole workload on the final netlists then takes under a
# minute, against about half an hour in the plain form.
sim_random_start_untimed = $(call sim_random_start,$(1),$(2)) --two-state-fast --two-state-untimed

# EQUIVALENCE JOB
# The checker runs in the real folder, with its inputs one folder below.
# Where the reference holds an x (a lane FIFO read past its last entry, for
# one), the netlist may take any value there. With two clocks the guard
# against new pulses on clocks and resets is off, so the crossings rest on the
# sign-off crossing check alone.
# $(call equivalence_job,top,folder holding in/,clocks,control rule,template,findings)
define equivalence_job
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(3)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@CONTROL_RULE@|$(4)|" \
	  -e "s|@IGNORED@|$(subst $(space),$(comma) ,$(foreach cell,$(TAP_CELLS),'$(cell)'))|" \
	  -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(6) && echo dont_care || echo free)|" \
	  -e "s|@LIBERTY@|$$(while read -r file; do printf "'%s', " "$$(realpath $$file)"; done < $(KIT)/lib_SS.list | sed 's/, $$//')|" \
	  $(5) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV) --config job.yaml > equiv.out 2>&1; status=$$?; \
	  tail -n 3 equiv.out; echo "equivalence of $(1): exit $$status"; exit $$status
endef

# SPARE MAPPING
# $(call map_spares,top,out folder,rtl,sdc or empty): logic mapped onto the
# spare types alone, to size the spare plan and to build a metal-only fix.
map_spares = mkdir -p $(2) && $(SYNTHESIZE) tools/spare_map.tcl top $(1) out $(2) libs $(KIT)/lib_SS.list rtl "$(3)" \
  types flow/spare_types.tcl $(if $(4),sdc $(4)) > $(2)/map.log 2>&1 || { tail -n 20 $(2)/map.log; exit 1; }
