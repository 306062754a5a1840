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

# BAD INPUTS
# Every check runs on its bad input in tests/cases/ and must fail there, with
# the line given.
# $(call expect_failure,name,command,line that the failure must print)
define expect_failure
	@mkdir -p $(CHECKS)/cases
	@if $(2) > $(CHECKS)/cases/$(1).log 2>&1; then \
	  echo "$(1): passed its bad input"; exit 1; \
	elif ! grep -q -E '$(3)' $(CHECKS)/cases/$(1).log; then \
	  echo "$(1): failed on its bad input for another reason, see $(CHECKS)/cases/$(1).log"; exit 1; \
	else \
	  echo "$(1): fails on its bad input"; \
	fi
endef

.PHONY: check-bad-inputs
check-bad-inputs: $(CELL_MODELS)
	$(call expect_failure,xprop,$(CHECK_ENV) bash scripts/check_xprop.sh rtl $(CHECKS)/cases/xprop tests/cases/xprop/msa_slice_lane_fifo.sv,XCHECK pipe[0-3]_lane[01]_ready unknown)
	$(call expect_failure,scan-cut,$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/cases/scan-cut $(CELL_MODELS) tests/cases/scan/cut.v,chain 3 stops after 1 flops)
	$(call expect_failure,scan-gate,$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/cases/scan-gate $(CELL_MODELS) tests/cases/scan/gate_closed.v,SCAN chain [25]: x after)

# The small stitched netlist that the bad inputs are cut from must pass.
.PHONY: check-scan-small
check-scan-small: $(CELL_MODELS)
	$(CHECK_ENV) bash scripts/check_scan.sh scan_small $(CHECKS)/scan/small $(CELL_MODELS) tests/cases/scan/stitched.v
