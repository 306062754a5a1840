# TOP IR DROP
# Static drop of the top's grid against its own share of the budget, at the
# workload's power from the last sign-off power session of the top. Each slice
# copy draws its own sign-off figure, and the slice's internal drop is judged
# in its own run.
IR_CHECKS   ?= $(CHECKS)/ir
IR_OPENROAD ?= timeout 3600 openroad -no_splash -no_init -threads 4 -exit

# IR_SCALE multiplies every instance's power. The analysis draws power at each
# node's own voltage, so a small scale shows the drop of a linear grid.
IR_SCALE    ?= 1.0

IR_ENV = IR_LEFS="$(shell cat $(KIT)/lef.list 2>/dev/null) $(BUILD)/msa_slice/views/msa_slice.lef" \
  IR_LIBS="$(shell cat $(KIT)/lib_TT.list 2>/dev/null) $(BUILD)/msa_slice/views/msa_slice_TT.lib" \
  IR_BLOCK=msa_slice IR_BLOCK_REPORT=$(SLICE_FINAL)/report.json \
  IR_LIMITS=signoff/msa_top.limits.toml IR_RC=$(KIT_PLATFORM)/setRC.tcl

# $(call ir_session,out folder,def,sources,power table,power scale)
ir_session = mkdir -p $(1) && $(IR_ENV) IR_OUT=$(1) IR_DEF=$(2) IR_SOURCES=$(3) IR_POWER=$(4) \
  IR_POWER_SCALE=$(5) $(IR_OPENROAD) scripts/check_ir_top.tcl > $(1).log 2>&1; status=$$?; \
  grep -E '^(read |supply |power |check-ir-top)' $(1).log; \
  grep -q -x 'check-ir-top: PASS' $(1).log && [ $$status -eq 0 ] || { echo "check-ir-top: log in $(1).log"; exit 1; }

.PHONY: check-ir-top check-ir-top-bad
check-ir-top:
	@$(call ir_session,$(IR_CHECKS)/top,$(BUILD)/msa_top/layout/6_final.def,$(BUILD)/msa_top/layout/power_sources.toml,$(TOP_FINAL)/power/instances.tsv,$(IR_SCALE))

# One bump for each rail in the die's lower right corner, and a power table
# that covers a handful of instances.
check-ir-top-bad:
	$(call expect_failure,ir-one-bump,$(call ir_session,$(IR_CHECKS)/one_bump,$(BUILD)/msa_top/layout/6_final.def,tests/cases/ir/one_bump_sources.toml,$(TOP_FINAL)/power/instances.tsv,1.0),check-ir-top VDD: worst drop .* FAIL$$)
	$(call expect_failure,ir-no-power,$(call ir_session,$(IR_CHECKS)/no_power,$(BUILD)/msa_top/layout/6_final.def,$(BUILD)/msa_top/layout/power_sources.toml,tests/cases/ir/partial_instances.tsv,1.0),check-ir-top: FAIL [0-9]+ instances get no power)
