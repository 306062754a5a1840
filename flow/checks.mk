CHECKS      ?= $(BUILD)/checks
CHECK_SEED  ?= 1
CHECK_ENV   := SIMULATE='$(SIMULATE)' SIM_THREADS='$(SIM_THREADS)' SIM_NETLIST='$(SIM_NETLIST)' SIM_DUMP='$(SIM_DUMP)'
STA         ?= sta

# FINAL NETLISTS AND PARASITICS
# As sign-off writes them for each level.
SIGNOFF_OUT   ?= $(BUILD)/signoff
SLICE_FINAL   ?= $(SIGNOFF_OUT)/msa_slice$(GRADE_SUFFIX)
TOP_FINAL     ?= $(SIGNOFF_OUT)/msa_top$(GRADE_SUFFIX)
SLICE_FINAL_V ?= $(SLICE_FINAL)/layout/final.v
TOP_FINAL_V   ?= $(TOP_FINAL)/layout/final.v
SLICES        := u_slice0 u_slice1 u_slice2 u_slice3

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.sh
	bash scripts/cell_models.sh $@

# Pattern rules never serve phony targets, so those sessions are forced instead.
.PHONY: checks-force
checks-force:

# FOUR-STATE RESET
.PHONY: check-xprop check-xprop-synth check-xprop-placed check-xprop-final
check-xprop:
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh rtl $(CHECKS)/xprop/rtl

check-xprop-synth: $(CELL_MODELS)
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh netlist $(CHECKS)/xprop/synth \
	  $(CELL_MODELS) $(BUILD)/msa_slice/synth/synth.v $(BUILD)/msa_top/synth/synth.v

check-xprop-placed: $(CELL_MODELS)
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh netlist $(CHECKS)/xprop/placed \
	  $(CELL_MODELS) $(BUILD)/msa_slice/layout/3_place.v $(BUILD)/msa_top/layout/3_place.v

check-xprop-final: $(CELL_MODELS)
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh netlist $(CHECKS)/xprop/final \
	  $(CELL_MODELS) $(SLICE_FINAL_V) $(TOP_FINAL_V)

# SCAN SHIFT
# The slice alone, then the whole design, whose chains run through all four slices.
.PHONY: check-scan
check-scan: $(CELL_MODELS)
	$(CHECK_ENV) bash scripts/check_scan.sh msa_slice $(CHECKS)/scan/slice $(CELL_MODELS) $(SLICE_FINAL_V)
	$(CHECK_ENV) bash scripts/check_scan.sh msa_top $(CHECKS)/scan/top $(CELL_MODELS) $(TOP_FINAL_V) $(SLICE_FINAL_V)

# The placed netlists that the layout flow writes, before routing
.PHONY: check-scan-placed
check-scan-placed: $(CELL_MODELS)
	$(CHECK_ENV) bash scripts/check_scan.sh msa_slice $(CHECKS)/scan/placed_slice $(CELL_MODELS) $(BUILD)/msa_slice/layout/3_place.v
	$(CHECK_ENV) bash scripts/check_scan.sh msa_top $(CHECKS)/scan/placed_top $(CELL_MODELS) \
	  $(BUILD)/msa_top/layout/3_place.v $(BUILD)/msa_slice/layout/3_place.v

# IDLE AGAINST FULL-LOAD POWER
# The bench's RTL gives the idle and load windows. The workload then runs once
# on the final netlists from a random two-state start, as in sign-off's own
# netlist runs, and power is taken at the typical corner, as there. A
# four-state start is the reset check's concern.
# The netlist run drops the cell models' output delays. With them, the clock
# crossings land otherwise and the windows come 10 ns later than the RTL's.
POWER_BENCH     ?= rtl/common/msa_pkg.sv tb/msa_model.sv tb/msa_tb.sv
POWER_LIMIT_PCT := 15

# The simulator takes one thread, as the VCD reader runs beside it.
POWER_ENV = $(CHECK_ENV) SIM_THREADS='$(SIM_ONE_THREAD)' STA=$(STA) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT)

# $(call power_ratio,out folder,top netlist,slice netlist,top spef,slice spef)
power_ratio = $(POWER_ENV) POWER_RTL_FILES="$(BENCH_FILES)" \
  POWER_SIM_FILES="$(CELL_MODELS) tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv $(3) $(2) $(POWER_BENCH)" \
  POWER_TB=msa_tb POWER_PLUSARGS="+test=workload +period_ns=$(PERIOD_NS)" POWER_SCOPE=msa_tb/dut \
  POWER_SIM_OPTIONS="$(call sim_random_start_untimed,1,msa_top)" \
  POWER_LIBS=$(KIT)/lib_TT.list POWER_TOP=msa_top POWER_NETLISTS="$(2) $(3)" \
  POWER_SPEF=$(4) POWER_BLOCKS="$(SLICES)" POWER_BLOCK_SPEF=$(5) \
  POWER_SDC=constraints/msa_top$(SDC_SUFFIX)_func.sdc bash scripts/check_power_ratio.sh $(1)

.PHONY: check-power-ratio
check-power-ratio: $(CELL_MODELS) $(KIT)/cells.txt $(SYNTH_SOURCES)
	$(call power_ratio,$(CHECKS)/power,$(TOP_FINAL_V),$(SLICE_FINAL_V),$(TOP_FINAL)/parasitics/TT.spef,$(SLICE_FINAL)/parasitics/TT.spef)

# The synthesized netlists give an early estimate without wires.
.PHONY: check-power-ratio-synth
check-power-ratio-synth: $(CELL_MODELS) $(KIT)/cells.txt
	$(call power_ratio,$(CHECKS)/power-synth,$(BUILD)/msa_top/synth/synth.v,$(BUILD)/msa_slice/synth/synth.v,none,none)

# FLAT TIMING AND SKEW
# One timer session for each mode and corner. The func sessions also measure
# the spread of core_clk arrival over every flop of the design, against the
# specification's 100 ps.
SKEW_LIMIT_PS := 100
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF

# $(call flat_session,out folder,mode,corner,libs,top,netlists,top spef,blocks,block spef,sdc,skew clock[,coupling factor])
flat_session = mkdir -p $(1) && FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS=$(4) FLAT_TOP=$(5) \
  FLAT_NETLISTS="$(6)" FLAT_SPEF=$(7) FLAT_BLOCKS="$(8)" FLAT_BLOCK_SPEF=$(9) FLAT_SDC=$(10) \
  FLAT_SKEW_CLOCK=$(11) FLAT_SKEW_PS=$(SKEW_LIMIT_PS) FLAT_COUPLING=$(12) \
  $(STA) -no_init -exit scripts/flat_timing.tcl > $(1).log 2>&1 \
  || { tail -n 3 $(1).log; exit 1; }

mode_of   = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

flat-%: checks-force $(KIT)/cells.txt
	@$(call flat_session,$(CHECKS)/flat/$*,$(call mode_of,$*),$(call corner_of,$*),$(KIT)/lib_$(call corner_of,$*).list,msa_top,$(TOP_FINAL_V) $(SLICE_FINAL_V),$(TOP_FINAL)/parasitics/$(call corner_of,$*).spef,$(SLICES),$(SLICE_FINAL)/parasitics/$(call corner_of,$*).spef,constraints/msa_top$(SDC_SUFFIX)_$(call mode_of,$*).sdc,$(if $(filter func,$(call mode_of,$*)),core_clk,none))

.PHONY: check-skew check-flat-timing
check-skew: flat-func_SS flat-func_FF
	@cat $(CHECKS)/flat/func_SS/skew.txt $(CHECKS)/flat/func_FF/skew.txt
	@! grep -q 'check-skew.*FAIL' $(CHECKS)/flat/func_SS/skew.txt $(CHECKS)/flat/func_FF/skew.txt

check-flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
	@cat $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/timing.txt)
	@! grep -q 'check-flat-timing.*FAIL' $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/timing.txt)

# CROSSTALK BOUND
# The flat sessions again, with every coupling capacitance of both levels
# doubled at SS and removed at FF. Each neighbour is taken to switch against
# the path at SS and with it at FF, so only setup counts at SS and only hold
# at FF. Glitch noise and timing windows are not analysed.
CROSSTALK_SESSIONS := func_SS shift_SS func_FF shift_FF
CROSSTALK_REPORTS  := $(foreach session,$(CROSSTALK_SESSIONS),$(CHECKS)/crosstalk/$(session)/timing.txt)
coupling_of = $(if $(filter SS,$(1)),2,0)

crosstalk-%: checks-force $(KIT)/cells.txt
	@$(call flat_session,$(CHECKS)/crosstalk/$*,$(call mode_of,$*),$(call corner_of,$*),$(KIT)/lib_$(call corner_of,$*).list,msa_top,$(TOP_FINAL_V) $(SLICE_FINAL_V),$(TOP_FINAL)/parasitics/$(call corner_of,$*).spef,$(SLICES),$(SLICE_FINAL)/parasitics/$(call corner_of,$*).spef,constraints/msa_top$(SDC_SUFFIX)_$(call mode_of,$*).sdc,none,$(call coupling_of,$(call corner_of,$*)))

.PHONY: check-crosstalk
check-crosstalk: $(addprefix crosstalk-,$(CROSSTALK_SESSIONS))
	@cat $(CROSSTALK_REPORTS)
	@! grep -q 'check-crosstalk.*FAIL' $(CROSSTALK_REPORTS)
	@test $$(grep -l '^check-crosstalk .*: PASS$$' $(CROSSTALK_REPORTS) | wc -l) -eq $(words $(CROSSTALK_REPORTS))

# SETUP PATHS AT THE CROSSTALK BOUND
# Every setup endpoint under BOUND_BELOW_PS at the bound is listed by class,
# and its loss to coupling is read against the plain func session. That list
# goes down to NOMINAL_BELOW_PS, so that it holds every endpoint of the bound.
BOUND_PATHS      := $(CHECKS)/bound_paths
BOUND_BELOW_PS   ?= 160
NOMINAL_BELOW_PS ?= 400
BOUND_RUN        ?= $(BUILD)

# The kit's lists name the kit's own files relative to the checkout that made
# them. Those entries are taken from $(KIT) here, so that a build elsewhere is
# timed with its own Liberty files and not with this checkout's.
$(BOUND_PATHS)/lib_SS.list: $(KIT)/lib_SS.list checks-force
	@mkdir -p $(@D)
	sed -e 's|^[^/].*/kit/|$(abspath $(KIT))/|' $< > $@

# $(call bound_session,name,mode,coupling factor,paths below ps)
bound_session = export FLAT_PATHS_BELOW=$(4) && $(call flat_session,$(BOUND_PATHS)/$(1),$(2),SS,$(BOUND_PATHS)/lib_SS.list,msa_top,$(TOP_FINAL_V) $(SLICE_FINAL_V),$(TOP_FINAL)/parasitics/SS.spef,$(SLICES),$(SLICE_FINAL)/parasitics/SS.spef,constraints/msa_top$(SDC_SUFFIX)_$(2).sdc,none,$(3))

# Shift waits for the plain session, so that no more than two flat sessions
# run at once under any -j.
.PHONY: bound-func_SS_x2 bound-func_SS_x1 bound-shift_SS_x2 bound-paths
bound-func_SS_x2: $(BOUND_PATHS)/lib_SS.list
	@$(call bound_session,func_SS_x2,func,2,$(BOUND_BELOW_PS))

bound-func_SS_x1: $(BOUND_PATHS)/lib_SS.list
	@$(call bound_session,func_SS_x1,func,none,$(NOMINAL_BELOW_PS))

bound-shift_SS_x2: $(BOUND_PATHS)/lib_SS.list | bound-func_SS_x1
	@$(call bound_session,shift_SS_x2,shift,2,$(BOUND_BELOW_PS))

bound-paths: bound-func_SS_x2 bound-func_SS_x1 bound-shift_SS_x2
	python3 scripts/bound_paths.py --run '$(BOUND_RUN)' --below $(BOUND_BELOW_PS) \
	  --csv $(BOUND_PATHS)/bound_paths.csv --summary $(BOUND_PATHS)/summary.txt \
	  --session func_SS $(BOUND_PATHS)/func_SS_x2/paths.tsv $(BOUND_PATHS)/func_SS_x1/paths.tsv \
	  --session shift_SS $(BOUND_PATHS)/shift_SS_x2/paths.tsv

# SMALL DESIGNS
# The small inputs in tests/cases/ that the bad inputs are made from must pass.
TINY_FLAT = $(call flat_session,$(CHECKS)/cases/flat-$(1),func,SS,$(KIT)/lib_SS.list,tiny_top,tests/cases/flat/tiny_top.v tests/cases/flat/tiny_part.v,tests/cases/flat/tiny_top.spef,u_part0 u_part1,tests/cases/flat/$(2),tests/cases/flat/tiny_func.sdc,clk)

# $(call TINY_CROSSTALK,name,block spef,corner,coupling factor)
TINY_CROSSTALK = $(call flat_session,$(CHECKS)/cases/crosstalk-$(1),func,$(3),$(KIT)/lib_$(3).list,tiny_top,tests/cases/flat/tiny_top.v tests/cases/flat/tiny_part.v,tests/cases/flat/tiny_top.spef,u_part0 u_part1,tests/cases/flat/$(2),tests/cases/flat/tiny_func.sdc,none,$(4))

SMALL_POWER = $(POWER_ENV) \
  POWER_RTL_FILES="$(CELL_MODELS) tests/cases/power/power_small.v tests/cases/power/power_small_tb.sv" \
  POWER_SIM_FILES="$(CELL_MODELS) tests/cases/power/power_small.v tests/cases/power/power_small_tb.sv" \
  POWER_TB=power_small_tb POWER_PLUSARGS="$(2)" POWER_SCOPE=power_small_tb/dut \
  POWER_SIM_OPTIONS="$(call sim_random_start_untimed,1,power_small)" \
  POWER_LIBS=$(KIT)/lib_TT.list POWER_TOP=power_small POWER_NETLISTS=tests/cases/power/power_small.v \
  POWER_SPEF=tests/cases/power/power_small.spef POWER_BLOCKS=none POWER_SDC=tests/cases/power/power_small.sdc \
  bash scripts/check_power_ratio.sh $(CHECKS)/cases/power-$(1)

.PHONY: check-small
check-small: $(CELL_MODELS) $(KIT)/cells.txt
	$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/cases/scan-good $(CELL_MODELS) tests/cases/scan/stitched.v
	@$(call TINY_FLAT,good,tiny_part.spef)
	@cat $(CHECKS)/cases/flat-good/skew.txt $(CHECKS)/cases/flat-good/timing.txt
	@! grep -q FAIL $(CHECKS)/cases/flat-good/skew.txt $(CHECKS)/cases/flat-good/timing.txt
	@$(call TINY_CROSSTALK,good_SS,tiny_part.spef,SS,2)
	@$(call TINY_CROSSTALK,good_FF,tiny_part.spef,FF,0)
	@cat $(CHECKS)/cases/crosstalk-good_SS/timing.txt $(CHECKS)/cases/crosstalk-good_FF/timing.txt
	@! grep -q FAIL $(CHECKS)/cases/crosstalk-good_SS/timing.txt $(CHECKS)/cases/crosstalk-good_FF/timing.txt
	$(call SMALL_POWER,good,)

# BAD INPUTS
# Every check runs on its bad input in tests/cases/ and must fail there, with
# the line given.
# $(call expect_failure,name,command,line that the failure must print)
define expect_failure
	@mkdir -p $(CHECKS)/cases
	@if ( $(2) ) > $(CHECKS)/cases/$(1).log 2>&1; then \
	  echo "$(1): passed its bad input"; exit 1; \
	elif ! grep -q -E '$(3)' $(CHECKS)/cases/$(1).log; then \
	  echo "$(1): failed on its bad input for another reason, see $(CHECKS)/cases/$(1).log"; exit 1; \
	else \
	  echo "$(1): fails on its bad input"; \
	fi
endef

.PHONY: check-bad-inputs
check-bad-inputs: $(CELL_MODELS) $(KIT)/cells.txt
	$(call expect_failure,xprop,$(CHECK_ENV) bash scripts/check_xprop.sh rtl $(CHECKS)/cases/xprop tests/cases/xprop/msa_slice_lane_fifo.sv,XCHECK pipe[0-3]_lane[01]_ready unknown)
	$(call expect_failure,scan-cut,$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/cases/scan-cut $(CELL_MODELS) tests/cases/scan/cut.v,chain 3 stops after 1 flops)
	$(call expect_failure,scan-gate,$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/cases/scan-gate $(CELL_MODELS) tests/cases/scan/gate_closed.v,SCAN chain [25]: x after)
	$(call expect_failure,power-ratio,$(call SMALL_POWER,open,+gates_open),^check-power-ratio: FAIL$$)
	$(call expect_failure,skew,$(call TINY_FLAT,skew,tiny_part_late_clock.spef) && ! grep FAIL $(CHECKS)/cases/flat-skew/skew.txt,check-skew func SS: FAIL)
	$(call expect_failure,flat-timing,$(call TINY_FLAT,timing,tiny_part_slow_data.spef) && ! grep FAIL $(CHECKS)/cases/flat-timing/timing.txt,check-flat-timing func SS: FAIL)
	$(call expect_failure,flat-missing,$(call TINY_FLAT,missing,no_such.spef),cannot run. missing tests/cases/flat/no_such.spef)
	$(call expect_failure,crosstalk,$(call TINY_FLAT,coupled,tiny_part_coupled.spef) && ! grep FAIL $(CHECKS)/cases/flat-coupled/timing.txt && $(call TINY_CROSSTALK,coupled,tiny_part_coupled.spef,SS,2) && ! grep FAIL $(CHECKS)/cases/crosstalk-coupled/timing.txt,check-crosstalk func SS: FAIL)
	$(call expect_failure,bound-paths,python3 scripts/bound_paths.py --run case --csv $(CHECKS)/cases/bound-paths.csv --session func_SS tests/cases/bound_paths/bad_row.tsv tests/cases/bound_paths/nominal.tsv,bad_row.tsv:4: unparsed row)

# SHIPPED PINS
# The 800 MHz tops keep the outline and signal pins of the shipped 1.2 top.
.PHONY: check-pins check-pins-bad
check-pins: $(BUILD)/msa_top/layout/6_final.def $(BUILD)/msa_top_eco/layout/6_final.def
	python3 scripts/check_pins.py $(BUILD)/msa_top/layout/6_final.def --pins flow/pins/msa_top.def
	python3 scripts/check_pins.py $(BUILD)/msa_top_eco/layout/6_final.def --pins flow/pins/msa_top.def

# reg_clk moved to where the pin placer put it in a run without the pin file
check-pins-bad:
	@mkdir -p $(CHECKS)/cases
	sed 's/+ PLACED ( 115884 205158 ) N/+ PLACED ( 108972 205158 ) N/' flow/pins/msa_top.def > $(CHECKS)/cases/pins_moved.def
	$(call expect_failure,check-pins,python3 scripts/check_pins.py $(CHECKS)/cases/pins_moved.def --pins flow/pins/msa_top.def,reg_clk at)
