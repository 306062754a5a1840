# KEEP MUTANTS
# Each line of the list changes one piece of the KEEP logic in a copy of the
# patched sources, and some keep_* run must then fail. The runs use the
# four-state simulator, which builds each copy in about a second.
MUTANT_LIST  ?= eco/mutants.list
MUTANT_WORK  := $(BUILD)/eco/mutants
MUTANT_TESTS := keep_credit keep_reads keep_spacing keep_reset

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/patched
	bash scripts/eco_mutants.sh $(ECO_SRC) $(MUTANT_WORK) $(MUTANT_LIST) "$(MUTANT_TESTS)" \
	  $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS)

# A mutant that no run can see, since at a credit of exactly 16 x B both arms
# give 16 x B: the check must report it as a survivor and fail.
.PHONY: eco-mutants-bad
eco-mutants-bad: $(ECO_SRC)/patched
	$(call expect_failure,eco-mutants,bash scripts/eco_mutants.sh $(ECO_SRC) $(MUTANT_WORK)_bad tests/cases/eco/mutants_invisible.list \
	  "$(MUTANT_TESTS)" $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS),survived  keep_below_only)

# DROPS_PAIR MUTANTS
# Each line of the list changes one piece of the pair logic in a copy of the
# 900 MHz grade's sources, and some pair run must then fail.
PAIR_MUTANT_TESTS := registers core_reset reg_reset sweep

.PHONY: pair-mutants
pair-mutants: $(ECO_SRC)/patched
	bash scripts/eco_mutants.sh --period $(PERIOD_NS) $(ECO_SRC) $(BUILD)/eco/pair_mutants eco/pair_mutants.list "$(PAIR_MUTANT_TESTS)" \
	  $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS)
