CHECKS      ?= $(BUILD)/checks
CHECK_SEED  ?= 1
CHECK_ENV   := SIMULATE='$(SIMULATE)' SIM_THREADS='$(SIM_THREADS)' SIM_NETLIST='$(SIM_NETLIST)' SIM_DUMP='$(SIM_DUMP)'

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

# Final netlists of both levels, written by the layout flow
SLICE_FINAL_V ?= $(BUILD)/msa_slice/layout/6_final.v
TOP_FINAL_V   ?= $(BUILD)/msa_top/layout/6_final.v

$(CELL_MODELS): scripts/cell_models.sh
	bash scripts/cell_models.sh $@

.PHONY: check-xprop check-xprop-synth check-xprop-final

# FOUR-STATE RESET
check-xprop:
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh rtl $(CHECKS)/xprop/rtl

check-xprop-synth: $(CELL_MODELS)
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh netlist $(CHECKS)/xprop/synth \
	  $(CELL_MODELS) $(BUILD)/msa_slice/synth/synth.v $(BUILD)/msa_top/synth/synth.v

check-xprop-final: $(CELL_MODELS)
	$(CHECK_ENV) SEED=$(CHECK_SEED) bash scripts/check_xprop.sh netlist $(CHECKS)/xprop/final \
	  $(CELL_MODELS) $(SLICE_FINAL_V) $(TOP_FINAL_V)

# SCAN SHIFT
# The slice alone, then the whole design, whose chains run through all four slices.
.PHONY: check-scan
check-scan: $(CELL_MODELS)
	$(CHECK_ENV) bash scripts/check_scan.sh msa_slice $(CHECKS)/scan/slice $(CELL_MODELS) $(SLICE_FINAL_V)
	$(CHECK_ENV) bash scripts/check_scan.sh msa_top $(CHECKS)/scan/top $(CELL_MODELS) $(TOP_FINAL_V) $(SLICE_FINAL_V)

# FLAT TIMING AND SKEW
# Both levels' final netlists and parasitics as sign-off writes them. One timer
# session for each mode and corner; the func sessions also measure the spread
# of core_clk arrival over every flop of the design, against the specification's
# 100 ps.
STA            ?= sta
SIGNOFF_OUT    ?= $(BUILD)/signoff
FLAT_SLICE     ?= $(SIGNOFF_OUT)/msa_slice
FLAT_TOP       ?= $(SIGNOFF_OUT)/msa_top
FLAT_SLICES    := u_slice0 u_slice1 u_slice2 u_slice3
SKEW_LIMIT_PS  := 100
FLAT_SESSIONS  := func_SS func_FF shift_SS shift_FF

# $(call flat_session,out folder,mode,corner,libs,top,netlists,top spef,blocks,block spef,sdc,skew clock)
flat_session = mkdir -p $(1) && FLAT_OUT=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS=$(4) FLAT_TOP=$(5) \
  FLAT_NETLISTS="$(6)" FLAT_SPEF=$(7) FLAT_BLOCKS="$(8)" FLAT_BLOCK_SPEF=$(9) FLAT_SDC=$(10) \
  FLAT_SKEW_CLOCK=$(11) FLAT_SKEW_PS=$(SKEW_LIMIT_PS) $(STA) -no_init -exit scripts/flat_timing.tcl > $(1).log 2>&1 \
  || { tail -n 3 $(1).log; exit 1; }

# Pattern rules never serve phony targets, so the sessions are forced instead.
.PHONY: check-skew check-flat-timing checks-force
checks-force:
flat-%: checks-force $(KIT)/cells.txt
	@$(call flat_session,$(CHECKS)/flat/$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(KIT)/lib_$(word 2,$(subst _, ,$*)).list,msa_top,$(FLAT_TOP)/layout/final.v $(FLAT_SLICE)/layout/final.v,$(FLAT_TOP)/parasitics/$(word 2,$(subst _, ,$*)).spef,$(FLAT_SLICES),$(FLAT_SLICE)/parasitics/$(word 2,$(subst _, ,$*)).spef,constraints/msa_top_$(word 1,$(subst _, ,$*)).sdc,$(if $(filter func,$(word 1,$(subst _, ,$*))),core_clk,none))

check-skew: flat-func_SS flat-func_FF
	@cat $(CHECKS)/flat/func_SS/skew.txt $(CHECKS)/flat/func_FF/skew.txt
	@! grep -q 'check-skew.*FAIL' $(CHECKS)/flat/func_SS/skew.txt $(CHECKS)/flat/func_FF/skew.txt

check-flat-timing: $(addprefix flat-,$(FLAT_SESSIONS))
	@cat $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/timing.txt)
	@! grep -q 'check-flat-timing.*FAIL' $(foreach session,$(FLAT_SESSIONS),$(CHECKS)/flat/$(session)/timing.txt)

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
	$(call expect_failure,skew,$(call TINY_FLAT,skew,tiny_part_late_clock.spef) && cat $(CHECKS)/cases/flat-skew/skew.txt && ! grep -q FAIL $(CHECKS)/cases/flat-skew/skew.txt,check-skew func SS: FAIL)
	$(call expect_failure,flat-timing,$(call TINY_FLAT,timing,tiny_part_slow_data.spef) && cat $(CHECKS)/cases/flat-timing/timing.txt && ! grep -q FAIL $(CHECKS)/cases/flat-timing/timing.txt,check-flat-timing func SS: FAIL)
	$(call expect_failure,flat-missing,$(call TINY_FLAT,missing,no_such.spef),cannot run. missing tests/cases/flat/no_such.spef)
	$(call expect_failure,scan-gate,$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/cases/scan-gate $(CELL_MODELS) tests/cases/scan/gate_closed.v,SCAN chain [25]: x after)

# The small stitched netlist that the bad inputs are cut from must pass.
.PHONY: check-scan-small
check-scan-small: $(CELL_MODELS)
	$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/scan/small $(CELL_MODELS) tests/cases/scan/stitched.v

# The small two-level design in tests/cases/flat/ passes with its own
# parasitics. A slow clock net inside the block fails the skew check, and a
# slow data net fails flat timing.
TINY_FLAT = $(call flat_session,$(CHECKS)/cases/flat-$(1),func,SS,$(KIT)/lib_SS.list,tiny_top,tests/cases/flat/tiny_top.v tests/cases/flat/tiny_part.v,tests/cases/flat/tiny_top.spef,u_part0 u_part1,tests/cases/flat/$(2),tests/cases/flat/tiny_func.sdc,clk)

.PHONY: check-flat-small
check-flat-small: $(KIT)/cells.txt
	@$(call TINY_FLAT,good,tiny_part.spef)
	@cat $(CHECKS)/cases/flat-good/skew.txt $(CHECKS)/cases/flat-good/timing.txt
	@! grep -q FAIL $(CHECKS)/cases/flat-good/skew.txt $(CHECKS)/cases/flat-good/timing.txt
