# RELEASE 1.2: THE KEEP CHANGE
# The change stands as patches on the RTL, which make applies to a copy
# (flow/synth.mk). The RTL without them still builds the 1.1 top.
ECO_TOP_RTL := $(SLICE_RTL) $(patsubst rtl/top/%,$(ECO_SRC)/rtl/top/%,$(sort $(wildcard rtl/top/*.sv)))
ECO_TESTS   := $(shell sed -n 's/.*"+test=\([a-z_0-9]*\).*/\1/p' designs/msa_top_eco.json)

.PHONY: eco-src eco-sim eco-sim-four-state
eco-src: $(ECO_SRC)/patched

# BENCH ON THE PATCHED COPY
ECO_SIM := $(BUILD)/eco/verilator

$(ECO_SIM)/Vmsa_tb: $(ECO_SRC)/patched
	mkdir -p $(ECO_SIM)
	cd $(ECO_SRC) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module msa_tb \
	  -Mdir $(abspath $(ECO_SIM)) -o Vmsa_tb -f tb/msa_tb.f > $(abspath $(ECO_SIM))/build.log 2>&1

eco-sim: $(ECO_SIM)/Vmsa_tb
	@fail=0; for t in $(ECO_TESTS); do \
	  $(ECO_SIM)/Vmsa_tb +test=$$t +period_ns=$(PERIOD_NS) > $(ECO_SIM)/$$t.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ] && grep -v '^- ' $(ECO_SIM)/$$t.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "pass $$t"; else echo "FAIL $$t"; fail=1; fi; \
	done; exit $$fail

eco-sim-four-state: $(ECO_SRC)/patched
	@mkdir -p $(BUILD)/eco/four_state; fail=0; for t in $(ECO_TESTS); do \
	  (cd $(ECO_SRC) && $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS) +test=$$t +period_ns=$(PERIOD_NS)) \
	    > $(BUILD)/eco/four_state/$$t.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $(BUILD)/eco/four_state/$$t.log | grep -qx 'BENCH PASS'; then echo "pass $$t"; else echo "FAIL $$t"; fail=1; fi; \
	done; exit $$fail

# LANE FIFO FILL
# The grade's bench cases with a probe in every lane FIFO, and ready timed
# against the fill on one FIFO of the grade's depth.
LANE_FIFO_FILL_TESTS := $(shell sed -n 's/.*"+test=\([a-z_0-9]*\).*/\1/p' designs/msa_top_$(or $(GRADE),eco).json)

.PHONY: check-lane-fifo-fill
check-lane-fifo-fill: $(ECO_SRC)/patched
	PERIOD_NS=$(PERIOD_NS) bash scripts/lane_fifo_fill.sh $(ECO_SRC) $(BUILD)/lane_fifo_fill $(LANE_FIFO_FILL_TESTS)

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence of the ECO'd netlist. The layout does not
# use this netlist.
ECO_SYNTH := $(BUILD)/msa_top_eco/synth

$(ECO_SYNTH)/synth.v: $(ECO_SRC)/patched $(TOP_SDC) $(SYNTH_SCRIPT) $(KIT)/cells.txt
	$(call synthesize,msa_top,$(@D),constraints/msa_top_func.sdc,$(ECO_TOP_RTL),msa_slice,)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

# NEW CELLS OF ONE BANK
KEEP_CELLS := $(BUILD)/msa_top_eco/keep_cells/synth.v

$(KEEP_CELLS): eco/keep_cells.sv eco/keep_cells.sdc $(SYNTH_SCRIPT) $(KIT)/cells.txt
	$(call synthesize,msa_keep_cells,$(@D),eco/keep_cells.sdc,eco/keep_cells.sv,,)

# LAYOUT ECO ON THE ROUTED 1.1 TOP
# Stages 7_1_keep_cells (new cells, placed and routed), 7_2_keep_repair
# (repair of the ends that miss, fill) and 6_final, in build/msa_top_eco/layout.
ECO_LAYOUT := $(BUILD)/msa_top_eco/layout
ECO_LATE   := flow/corners.tcl flow/report_stage.tcl flow/load.tcl flow/checks.tcl flow/settings/msa_top.tcl

# script, input database, output stage
define eco_layout_stage
	@mkdir -p $(ECO_LAYOUT)/logs
	@echo "layout msa_top_eco $(3)"
	@$(call layout_corner_env,msa_top,$(2)) RESULTS_DIR=$(ECO_LAYOUT) REPORTS_DIR=$(ECO_LAYOUT)/reports \
	  KEEP_CELLS_NETLIST=$(KEEP_CELLS) $(PNR) flow/$(1).tcl > $(ECO_LAYOUT)/logs/$(3).log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/$(3).log; rm -f $(ECO_LAYOUT)/$(3).odb; exit 1; }
endef

$(ECO_LAYOUT)/7_1_keep_cells.odb: $(BUILD)/msa_top/layout/6_final.odb $(KEEP_CELLS) flow/keep_cells.tcl $(ECO_LATE)
	$(call eco_layout_stage,keep_cells,$<,7_1_keep_cells)

$(ECO_LAYOUT)/7_2_keep_repair.odb: $(ECO_LAYOUT)/7_1_keep_cells.odb flow/keep_repair.tcl flow/settings/msa_top_eco.tcl tools/hooks/repair_options.tcl \
    tools/hooks/global_route_begin.tcl $(ECO_LATE)
	$(call eco_layout_stage,keep_repair,$<,7_2_keep_repair)

$(ECO_LAYOUT)/6_final.odb: $(ECO_LAYOUT)/7_2_keep_repair.odb flow/finish.tcl $(ECO_LATE)
	$(call eco_layout_stage,finish,$<,6_final)

# The design keeps its name, msa_top, in the ECO'd layout.
LAYOUT_LEFS_msa_top_eco = $(LAYOUT_LEFS_msa_top)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/klayout.lyt $(BUILD)/msa_slice/layout/6_final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=msa_top -rd in_def=$< -rd in_files="$(LAYOUT_GDS_msa_top)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_LAYOUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/6_final_gds.log; rm -f $@; exit 1; }

.SECONDARY: $(foreach stage,7_1_keep_cells 7_2_keep_repair 6_final,$(ECO_LAYOUT)/$(stage).odb) \
  $(foreach file,6_final.def 6_final.v 6_final.spef klayout.lyt,$(ECO_LAYOUT)/$(file))

.PHONY: eco-cells eco-layout
eco-cells: $(ECO_LAYOUT)/7_1_keep_cells.odb
eco-layout: $(ECO_LAYOUT)/6_final.gds

# PATHS OF THE CHANGE
# The path from the captured B and the debit loop at SS, on the 1.1 top and
# on the ECO'd top, each with its own extraction.
$(BUILD)/msa_top_eco/paths_%.rpt: flow/keep_paths.tcl flow/load.tcl
	$(call layout_env,msa_top,SS,$(if $(filter start,$*),$(BUILD)/msa_top/layout/6_final.odb,$(ECO_LAYOUT)/6_final.odb)) \
	  SPEF_FILE=$(if $(filter start,$*),$(BUILD)/msa_top/layout/6_final.spef,$(ECO_LAYOUT)/6_final.spef) \
	  PATHS_REPORT=$@ REPORTS_DIR=$(BUILD)/msa_top_eco/paths_$* $(PNR) flow/keep_paths.tcl > $(BUILD)/msa_top_eco/paths_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/msa_top_eco/paths_$*.log; exit 1; }

$(BUILD)/msa_top_eco/paths_start.rpt: $(BUILD)/msa_top/layout/6_final.odb
$(BUILD)/msa_top_eco/paths_eco.rpt: $(ECO_LAYOUT)/6_final.odb

.PHONY: eco-paths
eco-paths: $(BUILD)/msa_top_eco/paths_start.rpt $(BUILD)/msa_top_eco/paths_eco.rpt

# PROJECT CHECKS ON THE ECO'D TOP
# The checks of the 1.1 top, run on the ECO'd top's sign-off netlist and
# parasitics beside the 1.1 slice, with the patched bench for the power windows.
ECO_FINAL       := $(SIGNOFF_OUT)/msa_top_eco
ECO_CHECKS      := $(BUILD)/checks_eco
ECO_BENCH_FILES  = $(patsubst rtl/top/%,$(ECO_SRC)/rtl/top/%,$(patsubst tb/msa_%,$(ECO_SRC)/tb/msa_%,$(BENCH_FILES)))
ECO_CHECK_VARS   = TOP_FINAL=$(ECO_FINAL) CHECKS=$(ECO_CHECKS) BENCH_FILES="$(ECO_BENCH_FILES)" \
  POWER_BENCH="rtl/common/msa_pkg.sv $(ECO_SRC)/tb/msa_model.sv $(ECO_SRC)/tb/msa_tb.sv"

ECO_CHECK_NAMES := flat-timing crosstalk skew scan xprop-final power-ratio

.PHONY: $(addprefix eco-check-,$(ECO_CHECK_NAMES)) eco-check-floorplan eco-check-slvt
$(addprefix eco-check-,$(ECO_CHECK_NAMES)): eco-check-%: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) check-$*

# The floorplan rules hold on the start placement, which the ECO keeps, and the
# scan rules on the ECO'd routed top.
eco-check-floorplan: $(BUILD)/msa_top/layout/3_place.def $(ECO_LAYOUT)/6_final.def
	tclsh scripts/check_floorplan.tcl --level msa_top --def $< --settings flow/settings/msa_top.tcl \
	  --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)"
	tclsh scripts/check_floorplan.tcl --rules scan --level msa_top --def $(ECO_LAYOUT)/6_final.def \
	  --settings flow/settings/msa_top.tcl --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)"

eco-check-slvt:
	tclsh scripts/slvt_count.tcl $(ECO_FINAL)/layout/final.v

# PICTURE
# The ECO'd top with every cell that the start lacks, fill aside, in red.
$(BUILD)/msa_top_eco/layout/6_final.png: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/6_final.def $(BUILD)/msa_top/layout/6_final.def scripts/eco_picture.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $< $(BUILD)/msa_top/layout/6_final.def $(ECO_LAYOUT)/6_final.def $@

.PHONY: eco-picture
eco-picture: $(BUILD)/msa_top_eco/layout/6_final.png

# DESC_HI CUT OFF BY REG_RST_N
# The sign-off bench takes twelve runs at most, which the level's cases fill,
# so this case runs here, in the four-state simulator at the grade's period.
# On a front end whose reset clears the staging word at once, while the core
# can still take a waiting DESC_HI, the case must fail.
.PHONY: desc-hi-reset
desc-hi-reset: $(ECO_SRC)/patched
	@mkdir -p $(BUILD)/eco/desc_hi
	@(cd $(ECO_SRC) && $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS) +test=desc_hi_reg_reset \
	  +period_ns=$(PERIOD_NS)) > $(BUILD)/eco/desc_hi/run.log 2>&1; status=$$?; \
	grep -h "cut off at" $(BUILD)/eco/desc_hi/run.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(BUILD)/eco/desc_hi/run.log | grep -qx 'BENCH PASS'; then echo "pass desc_hi_reg_reset"; \
	else echo "FAIL desc_hi_reg_reset, see $(BUILD)/eco/desc_hi/run.log"; exit 1; fi

DESC_HI_BAD := $(BUILD)/eco/desc_hi_bad

.PHONY: desc-hi-reset-bad
desc-hi-reset-bad: $(ECO_SRC)/patched
	rm -rf $(DESC_HI_BAD)
	mkdir -p $(DESC_HI_BAD)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(DESC_HI_BAD)/
	cp tests/cases/eco/msa_reg_front_staging_reset.sv $(DESC_HI_BAD)/rtl/top/msa_reg_front.sv
	$(call expect_failure,desc-hi-reset,(cd $(DESC_HI_BAD) && $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS) \
	  +test=desc_hi_reg_reset +period_ns=$(PERIOD_NS)) > $(DESC_HI_BAD)/run.log 2>&1; cat $(DESC_HI_BAD)/run.log; \
	  tail -n 1 $(DESC_HI_BAD)/run.log | grep -qx 'BENCH PASS',BENCH FAIL desc_hi_reg_reset)
