# Checks of the targets that sign-off does not measure. Each target fails when
# its inputs are missing. check-bad-inputs runs every check on its bad input in
# tests/cases/ and fails unless each check fails there.

CHECKS      ?= $(BUILD)/checks
CHECK_SEED  ?= 1
CHECK_ENV   := SIMULATE='$(SIMULATE)' SIM_THREADS='$(SIM_THREADS)' SIM_NETLIST='$(SIM_NETLIST)' SIM_DUMP='$(SIM_DUMP)'

CELL_MODELS := $(CHECKS)/cells/asap7_cells.v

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
	  $(CELL_MODELS) $(BUILD)/msa_slice/layout/final.v $(BUILD)/msa_top/layout/final.v

# BAD INPUTS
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
check-bad-inputs:
	$(call expect_failure,xprop,$(CHECK_ENV) bash scripts/check_xprop.sh rtl $(CHECKS)/cases/xprop tests/cases/xprop/msa_slice_lane_fifo.sv,XCHECK pipe[0-3]_lane[01]_ready unknown)
