# LAYOUT THROUGH PLACEMENT
# Stages per level: 1_1_floorplan, 1_2_scan, 2_1_gplace, 2_2_stitch, 3_place.
# Each saves an .odb and a .def in build/LEVEL/layout and restarts from the last.

OPENROAD     ?= openroad
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR      := $(BUILD)/kit
SLICE_VIEWS  := $(BUILD)/msa_slice/views
VIEW_CORNERS := SS FF TT

kit_list = $(shell cat $(KIT_DIR)/$(1) 2>/dev/null)

LAYOUT_TECH_LEF = $(firstword $(call kit_list,lef.list))
LAYOUT_CELL_LEFS = $(wordlist 2,100,$(call kit_list,lef.list))

LAYOUT_LEFS_msa_slice :=
LAYOUT_LEFS_msa_top   := $(SLICE_VIEWS)/msa_slice.lef
LAYOUT_LIBS_msa_slice_SS = $(call kit_list,lib_SS.list)
LAYOUT_LIBS_msa_slice_FF = $(call kit_list,lib_FF.list)
LAYOUT_LIBS_msa_slice_TT = $(call kit_list,lib_TT.list)
LAYOUT_LIBS_msa_top_SS   = $(call kit_list,lib_SS.list) $(SLICE_VIEWS)/msa_slice_SS.lib
LAYOUT_LIBS_msa_top_FF   = $(call kit_list,lib_FF.list) $(SLICE_VIEWS)/msa_slice_FF.lib
LAYOUT_LIBS_msa_top_TT   = $(call kit_list,lib_TT.list) $(SLICE_VIEWS)/msa_slice_TT.lib

# A level that keeps an earlier interface takes the pin order of that layout
# from PIN_ORDER_LEVEL (a DEF).
# level, corner, input database or empty
layout_env = DESIGN_NAME=$(1) FLOW_GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF="$(LAYOUT_TECH_LEF)" SC_LEF="$(LAYOUT_CELL_LEFS)" ADDITIONAL_LEFS="$(LAYOUT_LEFS_$(1))" \
  LIB_FILES="$(LAYOUT_LIBS_$(1)_$(2))" NETLIST=$(BUILD)/$(1)/synth/synth.v \
  SDC_FILE=$(or $(SDC_FILE),constraints/$(1)$(SDC_SUFFIX)_func.sdc) \
  RESULTS_DIR=$(BUILD)/$(1)/layout REPORTS_DIR=$(BUILD)/$(1)/layout/reports \
  NUM_CORES=$(PNR_THREADS) $(if $(3),ODB_FILE=$(3)) $(if $(DROPIN_DEF),DROPIN_DEF=$(DROPIN_DEF)) \
  $(if $(PIN_ORDER_$(1)),PIN_ORDER_DEF=$(PIN_ORDER_$(1)))

# level, script, input stage or empty, output stage
define layout_stage
	@mkdir -p $(BUILD)/$(1)/layout/logs
	@echo "layout $(1) $(4)"
	@$(call layout_env,$(1),SS,$(if $(3),$(BUILD)/$(1)/layout/$(3).odb)) \
	  $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/layout/logs/$(4).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/layout/logs/$(4).log; rm -f $(BUILD)/$(1)/layout/$(4).odb; exit 1; }
endef

LAYOUT_COMMON := flow/load.tcl flow/checks.tcl flow/settings/%.tcl flow/settings/%$(GRADE_SUFFIX).tcl

# Settings and constraints of a level in this grade
settings_of = flow/settings/$(1).tcl $(if $(GRADE),flow/settings/$(1)_$(GRADE).tcl)
sdc_of      = constraints/$(1)$(SDC_SUFFIX)_$(2).sdc
floorplan_grade_options = $(if $(GRADE),--override flow/settings/$(1)_$(GRADE).tcl --limits signoff/$(1)_$(GRADE).limits.toml)

.PHONY: place place-slice place-top views-slice ci-place-slice check-floorplan check-stage-cases check-floorplan-top pictures

place: place-slice place-top
place-slice: $(BUILD)/msa_slice/layout/3_place.odb
place-top: $(BUILD)/msa_top/layout/3_place.odb
views-slice: $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/msa_slice_$(corner).lib)
ci-place-slice: place-slice

# FLOORPLAN
$(BUILD)/msa_slice/layout/1_1_floorplan.odb: $(BUILD)/msa_slice/synth/synth.v $(call sdc_of,msa_slice,func) $(KIT_DIR)/cells.txt \
    $(PIN_ORDER_msa_slice) flow/pin_order.tcl flow/floorplan_slice.tcl flow/grid_slice.tcl flow/load.tcl flow/checks.tcl $(call settings_of,msa_slice)
	$(call layout_stage,msa_slice,floorplan_slice,,1_1_floorplan)

$(BUILD)/msa_top/layout/1_1_floorplan.odb: $(BUILD)/msa_top/synth/synth.v $(call sdc_of,msa_top,func) $(KIT_DIR)/cells.txt \
    $(SLICE_VIEWS)/msa_slice.lef $(SLICE_VIEWS)/msa_slice_SS.lib $(DROPIN_DEF) $(PIN_ORDER_msa_top) \
    flow/pin_order.tcl flow/floorplan_top.tcl flow/grid_top.tcl flow/load.tcl flow/checks.tcl $(call settings_of,msa_top)
	$(call layout_stage,msa_top,floorplan_top,,1_1_floorplan)

# SCAN, PLACEMENT
$(BUILD)/%/layout/1_2_scan.odb: $(BUILD)/%/layout/1_1_floorplan.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,scan_swap,1_1_floorplan,1_2_scan)

$(BUILD)/%/layout/2_1_gplace.odb: $(BUILD)/%/layout/1_2_scan.odb flow/global_place.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,global_place,1_2_scan,2_1_gplace)

# SPARE CELLS
# A speed grade places islands of spare cells after global placement, ahead of
# the scan chains, so that the spare flops are stitched too.
ifeq ($(GRADE),)
STITCH_INPUT := 2_1_gplace
else
STITCH_INPUT := 2_2_spares

$(BUILD)/%/layout/2_2_spares.odb: $(BUILD)/%/layout/2_1_gplace.odb flow/spares.tcl flow/spare_types.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,spares,2_1_gplace,2_2_spares)
endif

$(BUILD)/%/layout/2_2_stitch.odb: $(BUILD)/%/layout/$(STITCH_INPUT).odb flow/scan_stitch.tcl flow/scan_procs.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,scan_stitch,$(STITCH_INPUT),2_2_stitch)

$(BUILD)/%/layout/3_place.odb: $(BUILD)/%/layout/2_2_stitch.odb flow/place.tcl flow/report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,$*,place,2_2_stitch,3_place)

$(BUILD)/%/layout/3_place.def: $(BUILD)/%/layout/3_place.odb
	@test -f $@

# SLICE VIEWS
# Each corner in a session of its own, from the constraints without the
# driving cell, which would be counted into every arc of the view.
# The func constraints source the common file beside them, so both are copied.
VIEW_SDC := $(SLICE_VIEWS)/msa_slice$(SDC_SUFFIX)_func.sdc

$(VIEW_SDC): $(call sdc_of,msa_slice,func) $(call sdc_of,msa_slice,common)
	@mkdir -p $(SLICE_VIEWS)
	for file in $^; do grep -v '^[[:space:]]*set_driving_cell' $$file > $(SLICE_VIEWS)/$$(basename $$file); done

# The views are written from the routed slice with its extracted wires.
$(SLICE_VIEWS)/msa_slice_%.lib: $(BUILD)/msa_slice/layout/6_final.odb $(BUILD)/msa_slice/layout/6_final.spef \
    $(VIEW_SDC) flow/views_routed.tcl flow/load.tcl
	@mkdir -p $(SLICE_VIEWS)/logs
	@echo "views msa_slice $*"
	@$(call layout_env,msa_slice,$*,$<) SDC_FILE=$(VIEW_SDC) VIEW_CORNER=$* VIEWS_DIR=$(SLICE_VIEWS) \
	  SPEF_FILE=$(BUILD)/msa_slice/layout/6_final.spef \
	  REPORTS_DIR=$(SLICE_VIEWS)/reports_$* $(PNR) flow/views_routed.tcl > $(SLICE_VIEWS)/logs/$*.log 2>&1 \
	  || { tail -n 20 $(SLICE_VIEWS)/logs/$*.log; rm -f $@; exit 1; }

$(SLICE_VIEWS)/msa_slice.lef: $(SLICE_VIEWS)/msa_slice_SS.lib
	@test -f $@

# FLOORPLAN RULES
# The bad inputs in tests/cases/floorplan must each be refused with their own fault.
check-floorplan: $(BUILD)/msa_slice/layout/3_place.def check-stage-cases
	tclsh scripts/check_floorplan.tcl --level msa_slice --def $< --settings flow/settings/msa_slice.tcl $(call floorplan_grade_options,msa_slice) \
	  --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS)"
	BUILD=$(BUILD) tclsh scripts/check_floorplan.tcl --expect-fail tests/cases/floorplan --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS)"

# The stage checks must stop a floorplan whose constraints name a missing port.
check-stage-cases: $(BUILD)/msa_slice/synth/synth.v $(KIT_DIR)/cells.txt
	@mkdir -p $(BUILD)/msa_slice/layout/cases
	@$(call layout_env,msa_slice,SS,) SDC_FILE=tests/cases/stage_checks/unmatched_port.sdc \
	  RESULTS_DIR=$(BUILD)/msa_slice/layout/cases REPORTS_DIR=$(BUILD)/msa_slice/layout/cases \
	  $(PNR) flow/floorplan_slice.tcl > $(BUILD)/msa_slice/layout/cases/unmatched_port.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q 'check: constraints: .*lane2_valid' $(BUILD)/msa_slice/layout/cases/unmatched_port.log; then \
	  echo "pass stage_checks unmatched_port: refused as expected"; \
	else echo "FAIL stage_checks unmatched_port: not refused"; exit 1; fi

# A slice whose chains are ordered again after the tree is held to the scan
# rules in its routed layout too.
.PHONY: check-floorplan-slice-routed
check-floorplan-slice-routed: $(BUILD)/msa_slice/layout/6_final.def
	tclsh scripts/check_floorplan.tcl --rules scan --level msa_slice --def $< --settings flow/settings/msa_slice.tcl \
	  $(call floorplan_grade_options,msa_slice) --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS)"

# The top's chains are ordered again after the tree, so the routed layout is
# held to the scan rules too.
check-floorplan-top: $(BUILD)/msa_top/layout/3_place.def $(BUILD)/msa_top/layout/6_final.def
	tclsh scripts/check_floorplan.tcl --level msa_top --def $< --settings flow/settings/msa_top.tcl $(call floorplan_grade_options,msa_top) \
	  --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)"
	tclsh scripts/check_floorplan.tcl --rules scan --level msa_top --def $(BUILD)/msa_top/layout/6_final.def \
	  --settings flow/settings/msa_top.tcl $(call floorplan_grade_options,msa_top) --lef "$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)"

# PICTURES
pictures: $(BUILD)/msa_slice/layout/3_place.png $(BUILD)/msa_top/layout/3_place.png $(BUILD)/msa_top/layout/6_final.png \
  $(BUILD)/msa_top/layout/congestion.png

$(BUILD)/%/layout/3_place.png: $(BUILD)/%/layout/3_place.def flow/picture.tcl
	$(call layout_env,$*,SS,) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=$(if $(filter msa_top,$*),0.25,0.2) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$*/layout/logs/picture.log 2>&1

# The routed top, small, with its signal wires
$(BUILD)/%/layout/6_final.png: $(BUILD)/%/layout/6_final.def flow/picture.tcl
	$(call layout_env,$*,SS,) DEF_FILE=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.4 PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(BUILD)/$*/layout/logs/picture_final.log 2>&1

# The top's global-route overflow after repair, marked on its routed layout
$(BUILD)/msa_top/layout/congestion.png: $(BUILD)/msa_top/layout/6_final.gds scripts/congestion_picture.py
	$(KLAYOUT_PYTHON) scripts/congestion_picture.py $< $(BUILD)/msa_top/layout/reports/congestion_repaired.rpt $@

# ROW UTILIZATION OF THE SPINE
.PHONY: spine-utilization
spine-utilization: $(BUILD)/msa_top/layout/3_place.def scripts/spine_utilization.py
	python3 scripts/spine_utilization.py --def $< --lef $(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_msa_top)

LAYOUT_STAGES := 1_1_floorplan 1_2_scan 2_1_gplace 2_2_spares 2_2_stitch 3_place
.SECONDARY: $(foreach level,msa_slice msa_top,$(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(level)/layout/$(stage).odb))

# LAYOUT FROM THE CLOCK TREE ON
# Stages 4_cts, 5_1_grt, 5_2_route, 5_3_eco and 6_final read the slow and fast
# libraries side by side (flow/corners.tcl), so repair sees both corners.
layout_corner_env = $(call layout_env,$(1),SS,$(2)) LIB_FILES= \
  SLOW_LIB_FILES="$(LAYOUT_LIBS_$(1)_SS)" FAST_LIB_FILES="$(LAYOUT_LIBS_$(1)_FF)"

# level, script, input stage, output stage
define layout_corner_stage
	@mkdir -p $(BUILD)/$(1)/layout/logs
	@echo "layout $(1) $(4)"
	@$(call layout_corner_env,$(1),$(BUILD)/$(1)/layout/$(3).odb) $(5) \
	  $(PNR) flow/$(2).tcl > $(BUILD)/$(1)/layout/logs/$(4).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/layout/logs/$(4).log; rm -f $(BUILD)/$(1)/layout/$(4).odb; exit 1; }
endef

LAYOUT_LATE := flow/corners.tcl flow/report_stage.tcl flow/clock_procs.tcl $(LAYOUT_COMMON)

.PHONY: cts-slice route-slice finish-slice cts-top route-top finish-top

cts-slice: $(BUILD)/msa_slice/layout/4_cts.odb
route-slice: $(BUILD)/msa_slice/layout/5_2_route.odb
finish-slice: $(BUILD)/msa_slice/layout/6_final.gds
cts-top: $(BUILD)/msa_top/layout/4_cts.odb
route-top: $(BUILD)/msa_top/layout/5_2_route.odb
finish-top: $(BUILD)/msa_top/layout/6_final.gds

# CLOCK TREE
$(BUILD)/msa_slice/layout/4_cts.odb: $(BUILD)/msa_slice/layout/3_place.odb flow/cts.tcl tools/hooks/cts_options.tcl tools/hooks/repair_options.tcl \
    flow/clock_procs.tcl flow/corners.tcl flow/report_stage.tcl flow/load.tcl flow/checks.tcl $(call settings_of,msa_slice)
	$(call layout_corner_stage,msa_slice,cts,3_place,4_cts)

$(BUILD)/msa_top/layout/4_cts.odb: $(BUILD)/msa_top/layout/3_place.odb flow/cts_top.tcl tools/hooks/cts_options.tcl tools/hooks/repair_options.tcl \
    flow/scan_order.tcl flow/scan_procs.tcl \
    flow/clock_procs.tcl flow/corners.tcl flow/report_stage.tcl flow/load.tcl flow/checks.tcl $(call settings_of,msa_top) \
    $(SLICE_VIEWS)/msa_slice_SS.lib $(SLICE_VIEWS)/msa_slice_FF.lib
	$(call layout_corner_stage,msa_top,cts_top,3_place,4_cts)

# ROUTING
$(BUILD)/%/layout/5_1_grt.odb: $(BUILD)/%/layout/4_cts.odb flow/global_route.tcl tools/hooks/repair_options.tcl \
    tools/hooks/global_route_begin.tcl $(LAYOUT_LATE)
	$(call layout_corner_stage,$*,global_route,4_cts,5_1_grt)

$(BUILD)/%/layout/5_2_route.odb: $(BUILD)/%/layout/5_1_grt.odb flow/route.tcl $(LAYOUT_LATE)
	$(call layout_corner_stage,$*,route,5_1_grt,5_2_route)

# ECO AT THE CROSSTALK BOUNDS
# A speed grade repairs at the bounds on sign-off's extraction of the routed
# layout, so that its last hold repair sees the wires as sign-off does.
ifeq ($(GRADE),)
$(BUILD)/%/layout/5_3_eco.odb: $(BUILD)/%/layout/5_2_route.odb flow/eco.tcl tools/hooks/repair_options.tcl $(LAYOUT_LATE)
	$(call layout_corner_stage,$*,eco,5_2_route,5_3_eco)
else
$(BUILD)/%/layout/signoff_route/parasitics/SS.spef: $(BUILD)/%/layout/5_2_route.odb signoff/%_$(GRADE).toml
	@echo "sign-off extraction $* 5_2_route"
	@rm -rf $(BUILD)/$*/layout/signoff_route
	@signoff run signoff/$*_$(GRADE).toml -D grade_build=$(BUILD) -D stage=5_2_route --only parasitics --out $(BUILD)/$*/layout/signoff_route \
	  > $(BUILD)/$*/layout/logs/5_2_route_signoff.log 2>&1 || { tail -n 5 $(BUILD)/$*/layout/logs/5_2_route_signoff.log; exit 1; }

$(BUILD)/%/layout/bound_SS.spef: $(BUILD)/%/layout/signoff_route/parasitics/SS.spef scripts/scale_coupling.py
	python3 scripts/scale_coupling.py $< 2 $@

$(BUILD)/%/layout/bound_FF.spef: $(BUILD)/%/layout/signoff_route/parasitics/SS.spef scripts/scale_coupling.py
	python3 scripts/scale_coupling.py $(<D)/FF.spef 0 $@

$(BUILD)/%/layout/5_3_eco.odb: $(BUILD)/%/layout/5_2_route.odb $(BUILD)/%/layout/bound_SS.spef $(BUILD)/%/layout/bound_FF.spef \
    flow/eco.tcl tools/hooks/repair_options.tcl $(LAYOUT_LATE)
	$(call layout_corner_stage,$*,eco,5_2_route,5_3_eco,BOUND_SPEF_SLOW=$(BUILD)/$*/layout/bound_SS.spef BOUND_SPEF_FAST=$(BUILD)/$*/layout/bound_FF.spef)
endif

# FINISH
$(BUILD)/%/layout/6_final.odb: $(BUILD)/%/layout/5_3_eco.odb flow/finish.tcl $(LAYOUT_LATE)
	$(call layout_corner_stage,$*,finish,5_3_eco,6_final)

$(BUILD)/%/layout/6_final.def $(BUILD)/%/layout/6_final.v $(BUILD)/%/layout/6_final.spef: $(BUILD)/%/layout/6_final.odb
	@test -f $@

.SECONDARY: $(foreach level,msa_slice msa_top,$(foreach stage,4_cts 5_1_grt 5_2_route 5_3_eco 6_final,$(BUILD)/$(level)/layout/$(stage).odb) \
  $(foreach file,6_final.def 6_final.v 6_final.spef klayout.lyt bound_SS.spef bound_FF.spef signoff_route/parasitics/SS.spef,$(BUILD)/$(level)/layout/$(file)))

# GDS
# A run-time copy of the kit's KLayout technology names every LEF by its full
# path, so the DEF keeps its vias wherever it is streamed from. The memories
# have no layout and stay as empty cells of their abstract's size. The
# slice's pin shapes are drawn on metal too, for the top's wires to meet.
LAYOUT_GDS_msa_slice = $(call kit_list,gds.list)
LAYOUT_GDS_msa_top   = $(call kit_list,gds.list) $(BUILD)/msa_slice/layout/6_final.gds

$(BUILD)/%/layout/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(KIT_DIR)/lef.list
	sed 's,<lef-files>.*</lef-files>,$(foreach lef,$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_$*),<lef-files>$(abspath $(lef))</lef-files>),' $< > $@

$(BUILD)/%/layout/6_final.gds: $(BUILD)/%/layout/6_final.def $(BUILD)/%/layout/klayout.lyt flow/gds_pins.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=$< -rd in_files="$(LAYOUT_GDS_$*)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/$*/layout/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$*/layout/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/layout/logs/6_final_gds.log; rm -f $@; exit 1; }
	$(if $(filter msa_slice,$*),klayout -zz -rd gds=$@ -r flow/gds_pins.py >> $(BUILD)/$*/layout/logs/6_final_gds.log 2>&1 || { rm -f $@; exit 1; })

$(BUILD)/msa_top/layout/6_final.gds: $(BUILD)/msa_slice/layout/6_final.gds

# BUMP SITES
# The sign-off configuration carries the bump sites that the top's grid script
# writes, and the two must agree.
.PHONY: check-bump-sites check-bump-sites-bad
check-bump-sites: $(BUILD)/msa_top/layout/1_1_floorplan.odb
	python3 scripts/check_bump_sites.py $(BUILD)/msa_top/layout/power_sources.toml signoff/msa_top$(GRADE_SUFFIX).toml

check-bump-sites-bad: $(BUILD)/msa_top/layout/1_1_floorplan.odb
	$(call expect_failure,bump-sites,python3 scripts/check_bump_sites.py $(BUILD)/msa_top/layout/power_sources.toml tests/cases/bumps/moved_site.toml,check-bump-sites VDD: FAIL)

# SPARE CELLS KEPT
# Each spare of the routed layout has the cell, place and orientation that it
# was inserted with. The bad input moves one spare by a site.
.PHONY: check-spares check-spares-bad
ifneq ($(GRADE),)
check-spares: $(BUILD)/msa_slice/layout/6_final.def $(BUILD)/msa_top/layout/6_final.def
	python3 scripts/check_spares.py --record $(BUILD)/msa_slice/layout/spares.txt --def $(BUILD)/msa_slice/layout/6_final.def
	python3 scripts/check_spares.py --record $(BUILD)/msa_top/layout/spares.txt --def $(BUILD)/msa_top/layout/6_final.def

# Coverage: the distance from each own register to the nearest island, and
# the free spares of each type within 10 um of each unit's registers.
SPARE_UNITS_msa_slice := lookup=u_lookup. copy=u_copy. counters=u_counters. cfg=u_cfg. issue=u_issue. \
  lane0=g_lane[0]. lane1=g_lane[1].
SPARE_UNITS_msa_top := $(foreach bank,0 1 2 3 4 5 6 7,bank$(bank)=g_bank[$(bank)].u_bank.) core=u_reg_core.

.PHONY: spare-coverage
spare-coverage: $(BUILD)/msa_slice/layout/reports/spare_coverage.txt $(BUILD)/msa_top/layout/reports/spare_coverage.txt
	@cat $^

$(BUILD)/%/layout/reports/spare_coverage.txt: $(BUILD)/%/layout/6_final.def scripts/spare_coverage.py
	python3 scripts/spare_coverage.py --def $< --record $(BUILD)/$*/layout/spares.txt \
	  $(foreach unit,$(SPARE_UNITS_$*),--unit '$(unit)') --csv $(@:.txt=.csv) > $@

check-spares-bad: $(BUILD)/msa_slice/layout/6_final.def
	@mkdir -p $(CHECKS)/cases
	awk 'NR == 1 { $$3 = $$3 + 54 } { print }' $(BUILD)/msa_slice/layout/spares.txt > $(CHECKS)/cases/spares_moved.txt
	$(call expect_failure,check-spares,python3 scripts/check_spares.py --record $(CHECKS)/cases/spares_moved.txt \
	  --def $(BUILD)/msa_slice/layout/6_final.def,FAIL spare_cover0_0_0: moved)
endif
