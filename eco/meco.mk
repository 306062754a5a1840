# RELEASE 1.4: DROPS_PAIR AS A METAL-ONLY FIX
# The change stands as patches on the 1.2 sources. The base layers are those of
# the routed 900 MHz top with spares, and the fix only connects spares.
MECO_SRC     := $(BUILD)/meco/src
MECO_PATCHES := eco/rtl.patch eco/tb.patch eco/pair_rtl.patch eco/pair_tb.patch
MECO_TESTS   := $(shell sed -n 's/.*"+test=\([a-z_0-9]*\).*/\1/p' designs/msa_top_900_meco.json 2>/dev/null)

$(MECO_SRC)/patched: $(MECO_PATCHES) $(TOP_RTL) $(filter-out +%,$(shell sed -e 's/\#.*//' tb/msa_tb.f 2>/dev/null)) tb/msa_tb.f
	rm -rf $(MECO_SRC)
	mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	for patch in $(MECO_PATCHES); do \
	  patch -d $(MECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

.PHONY: meco-src meco-sim meco-mutants
meco-src: $(MECO_SRC)/patched

# BENCH ON THE PATCHED COPY
MECO_SIM := $(BUILD)/meco/verilator

$(MECO_SIM)/Vmsa_tb: $(MECO_SRC)/patched
	mkdir -p $(MECO_SIM)
	cd $(MECO_SRC) && verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module msa_tb \
	  -Mdir $(abspath $(MECO_SIM)) -o Vmsa_tb -f tb/msa_tb.f > $(abspath $(MECO_SIM))/build.log 2>&1

meco-sim: $(MECO_SIM)/Vmsa_tb
	@fail=0; for t in $(MECO_TESTS); do \
	  $(MECO_SIM)/Vmsa_tb +test=$$t +period_ns=$(PERIOD_NS) > $(MECO_SIM)/$$t.log 2>&1; \
	  status=$$?; if [ $$status -eq 0 ] && grep -v '^- ' $(MECO_SIM)/$$t.log | tail -n 1 | grep -qx 'BENCH PASS'; then echo "pass $$t"; else echo "FAIL $$t"; fail=1; fi; \
	done; exit $$fail

# SYNTHESIS OF THE PATCHED RTL
# The reference for the equivalence of the fixed top. The layout does not use
# this netlist.
MECO_SYNTH := $(BUILD)/msa_top_meco/synth

$(MECO_SYNTH)/synth.v: $(MECO_SRC)/patched $(TOP_SDC) $(SYNTH_SCRIPT) $(KIT)/cells.txt
	$(call synthesize,msa_top,$(@D),$(firstword $(TOP_SDC)),$(patsubst rtl/%,$(MECO_SRC)/rtl/%,$(TOP_RTL)),msa_slice,)

# THE DELTA ON SPARE TYPES
# Only the new logic, written on named nets of the base, is mapped.
MECO_DELTA := $(BUILD)/msa_top_meco/delta

$(MECO_DELTA)/mapped.v: eco/pair_delta.sv eco/pair_delta.sdc flow/spare_types.tcl tools/spare_map.tcl $(KIT)/cells.txt
	$(call map_spares,msa_pair_delta,$(@D),eco/pair_delta.sv,eco/pair_delta.sdc)

# EDIT, ROUTE, SPLICE
# Stages in build/msa_top_meco/layout: 7_1_meco_edit (spares connected, the
# changed nets' wires taken out), 7_2_meco_route (the changed nets routed with
# every other wire held) and 6_final (their wires spliced into the edit).
MECO_LAYOUT := $(BUILD)/msa_top_meco/layout
MECO_BASE   := $(BUILD)/msa_top/layout

$(MECO_LAYOUT)/edits.tcl: $(MECO_DELTA)/mapped.v eco/pair_binding.txt eco/pair_choices.txt scripts/meco_delta.py \
    $(MECO_BASE)/6_final.v $(MECO_BASE)/6_final.def
	@mkdir -p $(@D)/reports
	python3 scripts/meco_delta.py --delta $< --binding eco/pair_binding.txt --choices eco/pair_choices.txt \
	  --netlist $(MECO_BASE)/6_final.v --def $(MECO_BASE)/6_final.def --spares $(MECO_BASE)/spares.txt \
	  --edits $@ --nets $(@D)/changed_nets.txt --assignment $(@D)/reports/assignment.csv > $(@D)/reports/delta.txt \
	  || { cat $(@D)/reports/delta.txt; rm -f $@; exit 1; }
	@cat $(@D)/reports/delta.txt

$(MECO_LAYOUT)/changed_nets.txt: $(MECO_LAYOUT)/edits.tcl
	@test -f $@

$(MECO_LAYOUT)/7_1_meco_edit.odb: $(MECO_BASE)/6_final.odb $(MECO_LAYOUT)/edits.tcl flow/meco_edit.tcl flow/corners.tcl flow/load.tcl \
    $(call settings_of,msa_top)
	@mkdir -p $(@D)/logs
	@echo "layout msa_top_meco 7_1_meco_edit"
	@$(call layout_corner_env,msa_top,$<) RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports \
	  MECO_EDITS=$(@D)/edits.tcl MECO_NETS=$(@D)/changed_nets.txt \
	  $(PNR) flow/meco_edit.tcl > $(@D)/logs/7_1_meco_edit.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/7_1_meco_edit.log; rm -f $@; exit 1; }

$(MECO_LAYOUT)/7_1_meco_edit.def: $(MECO_LAYOUT)/7_1_meco_edit.odb
	@test -f $@

# The scratch session reads the edit as DEF, holds every other net as special
# wires and routes the changed nets alone.
$(MECO_LAYOUT)/7_2_meco_route.def: $(MECO_LAYOUT)/7_1_meco_edit.def flow/meco_route.tcl $(call settings_of,msa_top)
	@echo "layout msa_top_meco 7_2_meco_route"
	@$(call layout_env,msa_top,SS,) ECO_DEF=$< CHANGED_NETS=$(@D)/changed_nets.txt RESULTS_DIR=$(@D) REPORTS_DIR=$(@D)/reports \
	  $(PNR) flow/meco_route.tcl > $(@D)/logs/7_2_meco_route.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/7_2_meco_route.log; rm -f $@; exit 1; }

# The splice stops unless every net outside the list and every cell is as in
# the base.
$(MECO_LAYOUT)/6_final.def: $(MECO_LAYOUT)/7_2_meco_route.def scripts/meco_splice.py
	python3 scripts/meco_splice.py $(@D)/7_1_meco_edit.def $< $(@D)/changed_nets.txt --base $(MECO_BASE)/6_final.def -o $@ \
	  > $(@D)/logs/6_final_splice.log 2>&1 || { tail -n 20 $(@D)/logs/6_final_splice.log; rm -f $@; exit 1; }
	@tail -n 3 $(@D)/logs/6_final_splice.log

# The hand-off's database and extraction of the fixed top
$(MECO_LAYOUT)/6_final.odb: $(MECO_LAYOUT)/6_final.def flow/meco_final.tcl
	@echo "layout msa_top_meco 6_final.odb"
	@$(call layout_env,msa_top,SS,) MECO_DEF=$< RESULTS_DIR=$(@D) \
	  $(PNR) flow/meco_final.tcl > $(@D)/logs/6_final_odb.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/6_final_odb.log; rm -f $@; exit 1; }

$(MECO_LAYOUT)/6_final.spef: $(MECO_LAYOUT)/6_final.odb
	@test -f $@

$(MECO_LAYOUT)/klayout.lyt: $(BUILD)/msa_top/layout/klayout.lyt
	cp $< $@

$(MECO_LAYOUT)/6_final.gds: $(MECO_LAYOUT)/6_final.def $(MECO_LAYOUT)/klayout.lyt $(BUILD)/msa_slice/layout/6_final.gds
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=msa_top -rd in_def=$< -rd in_files="$(LAYOUT_GDS_msa_top)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(@D)/logs/6_final_gds.log; rm -f $@; exit 1; }

# MASKS
# The layers whose shapes the fix changed, from the two GDS files
$(MECO_LAYOUT)/reports/gds_layers.txt: $(MECO_LAYOUT)/6_final.gds $(BUILD)/msa_top/layout/6_final.gds scripts/gds_layers.py
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(BUILD)/msa_top/layout/6_final.gds $< msa_top 4 > $@; \
	  status=$$?; cat $@; [ $$status -le 1 ] || { rm -f $@; exit 1; }

.SECONDARY: $(MECO_LAYOUT)/7_1_meco_edit.odb $(MECO_LAYOUT)/7_1_meco_edit.def $(MECO_LAYOUT)/7_2_meco_route.def \
  $(MECO_LAYOUT)/6_final.def $(MECO_LAYOUT)/klayout.lyt $(MECO_LAYOUT)/6_final.odb $(MECO_LAYOUT)/6_final.spef

.PHONY: meco-layout meco-layers
meco-layout: $(MECO_LAYOUT)/6_final.gds $(MECO_LAYOUT)/6_final.odb
meco-layers: $(MECO_LAYOUT)/reports/gds_layers.txt

.PHONY: meco-edit meco-synth
meco-edit: $(MECO_LAYOUT)/7_1_meco_edit.odb
meco-synth: $(MECO_SYNTH)/synth.v

# PROJECT CHECKS ON THE FIXED TOP
# The checks of the base, run on the fixed top's sign-off netlist and
# parasitics beside msa_slice_900, with the patched bench for the power windows.
MECO_FINAL       := $(SIGNOFF_OUT)/msa_top_900_meco
MECO_CHECKS      := $(BUILD)/checks_meco
MECO_BENCH_FILES  = $(patsubst $(BUILD)/eco/src/%,$(MECO_SRC)/%,$(BENCH_FILES))
MECO_CHECK_VARS   = TOP_FINAL=$(MECO_FINAL) CHECKS=$(MECO_CHECKS) BENCH_FILES="$(MECO_BENCH_FILES)" \
  POWER_BENCH="$(MECO_SRC)/rtl/common/msa_pkg.sv $(MECO_SRC)/tb/msa_model.sv $(MECO_SRC)/tb/msa_tb.sv"

MECO_CHECK_NAMES := flat-timing crosstalk skew scan xprop-final power-ratio

.PHONY: $(addprefix meco-check-,$(MECO_CHECK_NAMES)) meco-check-floorplan meco-check-slvt meco-check-spares
$(addprefix meco-check-,$(MECO_CHECK_NAMES)): meco-check-%: $(MECO_SRC)/patched
	$(MAKE) --no-print-directory $(MECO_CHECK_VARS) check-$*

# The placement rules hold on the base, which the fix keeps, and the scan
# rules on the fixed top. Every spare keeps its cell and place.
meco-check-floorplan: $(BUILD)/msa_top/layout/3_place.def $(MECO_LAYOUT)/6_final.def
	tclsh scripts/check_floorplan.tcl --level msa_top --def $< --settings flow/settings/msa_top.tcl $(call floorplan_grade_options,msa_top) \
	  --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)"
	tclsh scripts/check_floorplan.tcl --rules scan --level msa_top --def $(MECO_LAYOUT)/6_final.def \
	  --settings flow/settings/msa_top.tcl $(call floorplan_grade_options,msa_top) --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)"

meco-check-slvt:
	tclsh scripts/slvt_count.tcl $(MECO_FINAL)/layout/final.v

meco-check-spares: $(MECO_LAYOUT)/6_final.def
	python3 scripts/check_spares.py --record $(BUILD)/msa_top/layout/spares.txt --def $<

# PATHS THROUGH THE FIX
# At SS and FF, each in a session of its own, on the sign-off netlist and
# extraction of the fixed top.
$(BUILD)/msa_top_meco/paths_%.rpt: flow/meco_paths.tcl flow/load.tcl $(MECO_LAYOUT)/edits.tcl
	$(call layout_env,msa_top,$*,) NETLIST=$(MECO_FINAL)/layout/final.v SPEF_FILE=$(MECO_FINAL)/parasitics/$*.spef \
	  MECO_ASSIGNMENT=$(MECO_LAYOUT)/reports/assignment.csv PATHS_REPORT=$@ PATHS_CORNER=$* \
	  REPORTS_DIR=$(BUILD)/msa_top_meco/paths_$* $(PNR) flow/meco_paths.tcl > $(BUILD)/msa_top_meco/paths_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/msa_top_meco/paths_$*.log; exit 1; }

.PHONY: meco-paths
meco-paths: $(BUILD)/msa_top_meco/paths_SS.rpt $(BUILD)/msa_top_meco/paths_FF.rpt

# BAD INPUTS OF THE FIX'S CHECKS
# The splice must refuse a held net whose wiring moved, and the mask compare
# must list the layers of a moved wire.
.PHONY: check-meco-cases
check-meco-cases:
	$(call expect_failure,meco-splice,python3 scripts/meco_splice.py tests/cases/meco/patched_held_moved.def \
	  tests/cases/meco/routed.def tests/cases/meco/changed.list --base tests/cases/meco/base.def -o $(CHECKS)/cases/meco_splice.def,held net net_y has other wiring)
	$(call expect_failure,meco-layers,$(KLAYOUT_PYTHON) scripts/gds_layers.py tests/cases/meco/gds_base.gds tests/cases/meco/gds_wire_moved.gds,20/0)

# DROPS_PAIR MUTANTS
# Each line of the list changes one piece of the new logic in a copy of the
# patched sources, and some pair run must then fail.
PAIR_MUTANT_TESTS := registers core_reset reg_reset sweep

meco-mutants: $(MECO_SRC)/patched
	bash scripts/eco_mutants.sh --period $(PERIOD_NS) $(MECO_SRC) $(BUILD)/meco/mutants eco/pair_mutants.list "$(PAIR_MUTANT_TESTS)" \
	  $(SIMULATE) -f tb/msa_tb.f --top msa_tb --seed 1 $(SIM_THREADS)

# PICTURE
# The fixed top with the spares that the fix took in red and the free ones in grey
$(MECO_LAYOUT)/6_final.png: $(MECO_LAYOUT)/6_final.gds $(MECO_LAYOUT)/6_final.def $(MECO_LAYOUT)/edits.tcl scripts/meco_picture.py
	$(KLAYOUT_PYTHON) scripts/meco_picture.py $< $(MECO_LAYOUT)/6_final.def $(MECO_LAYOUT)/reports/assignment.csv $@

.PHONY: meco-picture
meco-picture: $(MECO_LAYOUT)/6_final.png
