# HAND-OFF
# Each grade's views go into a folder named by its grade.
HANDOFF         ?= $(BUILD)/handoff/grade800
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_TIMES   := $(HANDOFF_WORK)/times
TOP_VIEWS       := $(HANDOFF_WORK)/msa_top/views
HANDOFF_MODES   := func shift
CLOCK_CORNERS   := SS FF
SLICE_COPIES    := 4
SLICE_RUN       ?= release-09
TOP_RUN         ?= release-09
TOP_POWER_RUN   ?= $(TOP_RUN)

# The 800 MHz grade ships the ECO'd top of release 1.2, with its own sign-off
# run and checks. The 900 MHz grade and the compact derivative ship their tops
# as laid out.
ifeq ($(GRADE),)
TOP_LAYOUT        ?= msa_top_eco
HANDOFF_TOP_FINAL ?= $(SIGNOFF_OUT)/$(TOP_LAYOUT)
HANDOFF_CHECKS    ?= $(BUILD)/checks_eco
else
TOP_LAYOUT        ?= msa_top
HANDOFF_TOP_FINAL ?= $(SIGNOFF_OUT)/msa_top$(GRADE_SUFFIX)
HANDOFF_CHECKS    ?= $(BUILD)/checks
endif
TOP_POWER_REPORT  ?= $(HANDOFF_TOP_FINAL)/report.json
LAYOUT_DIR_msa_slice := msa_slice
LAYOUT_DIR_msa_top   := $(TOP_LAYOUT)
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# The layout's results are named by their absolute paths, which no layout rule
# matches. Make then takes them as they stand and never reruns the layout for
# the hand-off, and the inputs check holds them to what the sign-off runs read.
SIGNED_LAYOUT   := $(abspath $(BUILD))
SIGNED_VIEWS    := $(abspath $(SLICE_VIEWS))
VIEWS_msa_slice := $(SIGNED_VIEWS)
VIEWS_msa_top   := $(TOP_VIEWS)
FINAL_msa_slice := $(SLICE_FINAL)
FINAL_msa_top   := $(HANDOFF_TOP_FINAL)

.PHONY: handoff-views handoff-layout handoff-abstracts handoff-netlists handoff-constraints handoff-reports \
  handoff-force check-handoff-cases
handoff-force:

# $(call timed,step,command) runs the command and keeps its wall time for times.txt
timed = mkdir -p $(HANDOFF_TIMES) && start=$$(date +%s%N) && $(2) \
  && echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(HANDOFF_TIMES)/$(1)

# TOP ABSTRACT AND LIBERTY
# Written like the slice's, each corner in a session of its own and from
# constraints without the driving cell.
TOP_VIEW_SDC := $(TOP_VIEWS)/msa_top$(SDC_SUFFIX)_func.sdc

$(TOP_VIEW_SDC): $(call sdc_of,msa_top,func) $(call sdc_of,msa_top,common)
	@mkdir -p $(TOP_VIEWS)
	for file in $^; do grep -v '^[[:space:]]*set_driving_cell' $$file > $(TOP_VIEWS)/$$(basename $$file); done

$(TOP_VIEWS)/msa_top_%.lib: $(SIGNED_LAYOUT)/$(TOP_LAYOUT)/layout/6_final.odb $(SIGNED_LAYOUT)/$(TOP_LAYOUT)/layout/6_final.spef \
    $(TOP_VIEW_SDC) $(SIGNED_VIEWS)/msa_slice.lef $(SIGNED_VIEWS)/msa_slice_%.lib flow/views_routed.tcl flow/load.tcl
	@mkdir -p $(TOP_VIEWS)/logs
	@echo "views msa_top $*"
	@$(call timed,msa_top_$*.lib.session,$(call layout_env,msa_top,$*,$<) SDC_FILE=$(TOP_VIEW_SDC) VIEW_CORNER=$* \
	  VIEWS_DIR=$(TOP_VIEWS) SPEF_FILE=$(SIGNED_LAYOUT)/$(TOP_LAYOUT)/layout/6_final.spef REPORTS_DIR=$(TOP_VIEWS)/reports_$* \
	  $(PNR) flow/views_routed.tcl > $(TOP_VIEWS)/logs/$*.log 2>&1) \
	  || { tail -n 20 $(TOP_VIEWS)/logs/$*.log; rm -f $@; exit 1; }

$(TOP_VIEWS)/msa_top.lef: $(TOP_VIEWS)/msa_top_SS.lib
	@test -f $@

# COPIES
# level, file in the hand-off, source
define handoff_copy
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	@$$(call timed,$(2),cp $$< $$@)
endef

# level
define handoff_level
$(call handoff_copy,$(1),$(1).odb,$(SIGNED_LAYOUT)/$(LAYOUT_DIR_$(1))/layout/6_final.odb)
$(call handoff_copy,$(1),$(1).def,$(SIGNED_LAYOUT)/$(LAYOUT_DIR_$(1))/layout/6_final.def)
$(call handoff_copy,$(1),$(1).gds,$(SIGNED_LAYOUT)/$(LAYOUT_DIR_$(1))/layout/6_final.gds)
$(call handoff_copy,$(1),$(1).lef,$(VIEWS_$(1))/$(1).lef)
$(call handoff_copy,$(1),$(1).v,$(FINAL_$(1))/layout/final.v)
$(call handoff_copy,$(1),$(1).pg.v,$(FINAL_$(1))/layout/final.pg.v)
endef

# level, corner
define handoff_corner
$(call handoff_copy,$(1),$(1)_$(2).lib,$(VIEWS_$(1))/$(1)_$(2).lib)
$(call handoff_copy,$(1),$(1)_$(2).spef,$(FINAL_$(1))/parasitics/$(2).spef)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))) \
  $(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

HANDOFF_FILES += $(HANDOFF)/cells.txt
$(HANDOFF)/cells.txt: $(KIT)/cells.txt
	@mkdir -p $(@D)
	@$(call timed,cells.txt,cp $< $@)

# CONSTRAINTS
# Each mode file in one piece. The common file is written into it, and every
# budget counts from a named register in place of the mean clock arrival that
# the sign-off helper measures. A second session reads the result and must
# find every port's slack as the source constraints gave it.
handoff_sdc_env = HANDOFF_CORNERS="$(VIEW_CORNERS)" \
  HANDOFF_LEFS="$(LAYOUT_TECH_LEF) $(LAYOUT_CELL_LEFS) $(LAYOUT_LEFS_$(1))" \
  $(foreach corner,$(VIEW_CORNERS),HANDOFF_LIBS_$(corner)="$(LAYOUT_LIBS_$(1)_$(corner))" \
    HANDOFF_SPEF_$(corner)=$(FINAL_$(1))/parasitics/$(corner).spef) \
  HANDOFF_ODB=$(SIGNED_LAYOUT)/$(LAYOUT_DIR_$(1))/layout/6_final.odb HANDOFF_SLACKS=$(HANDOFF_WORK)/sdc/$(1)_$(2).slacks

# level, mode
define handoff_mode
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1)_$(2).sdc
$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(call sdc_of,$(1),$(2)) $(call sdc_of,$(1),common) scripts/handoff_sdc.tcl \
    $(SIGNED_LAYOUT)/$(LAYOUT_DIR_$(1))/layout/6_final.odb $(foreach corner,$(VIEW_CORNERS),$(FINAL_$(1))/parasitics/$(corner).spef) \
    $(if $(filter msa_top,$(1)),$(SIGNED_VIEWS)/msa_slice.lef $(foreach corner,$(VIEW_CORNERS),$(SIGNED_VIEWS)/msa_slice_$(corner).lib)) \
    $(KIT)/cells.txt
	@mkdir -p $$(@D) $(HANDOFF_WORK)/sdc
	@echo "constraints $(1) $(2)"
	@$$(call timed,$(1)_$(2).sdc.session,$$(call handoff_sdc_env,$(1),$(2)) HANDOFF_SDC=$$< HANDOFF_FLAT=$$@ \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/sdc/$(1)_$(2).txt $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2).log 2>&1 \
	  && $$(call handoff_sdc_env,$(1),$(2)) HANDOFF_SDC=$$@ HANDOFF_REPORT=$(HANDOFF_WORK)/sdc/$(1)_$(2).check.txt \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2).check.log 2>&1) \
	  || { tail -n 8 $(HANDOFF_WORK)/sdc/$(1)_$(2).log $(HANDOFF_WORK)/sdc/$(1)_$(2).check.log 2>/dev/null; rm -f $$@; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

HANDOFF_SDC_FILES := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc))

$(HANDOFF_REPORTS)/constraints.txt: $(HANDOFF_SDC_FILES)
	@mkdir -p $(@D)
	cat $(foreach file,$(HANDOFF_SDC_FILES),$(HANDOFF_WORK)/sdc/$(basename $(notdir $(file))).txt \
	  $(HANDOFF_WORK)/sdc/$(basename $(notdir $(file))).check.txt) > $@

# PIN LIST
HANDOFF_FILES += $(HANDOFF)/msa_top/msa_top_pins.txt
$(HANDOFF)/msa_top/msa_top_pins.txt: $(SIGNED_LAYOUT)/$(TOP_LAYOUT)/layout/6_final.def scripts/handoff_pins.py
	@mkdir -p $(@D)
	@$(call timed,msa_top_pins.txt,python3 scripts/handoff_pins.py $< $@ > /dev/null)

# GDS MERGE
# The top's GDS must hold the routed slice as the slice's own GDS has it.
$(HANDOFF_REPORTS)/gds.txt: $(HANDOFF)/msa_top/msa_top.gds $(HANDOFF)/msa_slice/msa_slice.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(call timed,gds.txt,$(KLAYOUT_PYTHON) scripts/handoff_gds.py check $< msa_top $(word 2,$^) msa_slice \
	  $(SLICE_COPIES) $@ 'fake.*') || { rm -f $@; exit 1; }

# SLVT COUNT
HANDOFF_NETLISTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).pg.v)

$(HANDOFF_REPORTS)/slvt.txt: $(HANDOFF_NETLISTS) scripts/slvt_count.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(call timed,slvt.txt,tclsh scripts/slvt_count.tcl $(HANDOFF_NETLISTS) > $(HANDOFF_WORK)/slvt.txt) \
	  || { cat $(HANDOFF_WORK)/slvt.txt; exit 1; }
	@cp $(HANDOFF_WORK)/slvt.txt $@

# CLOCK INSERTION
# Both clocks from their pins to every register of the top and the four
# slices, on the final netlists and parasitics.
$(HANDOFF_WORK)/clocks/%.txt: $(HANDOFF_TOP_FINAL)/layout/final.v $(SLICE_FINAL_V) $(HANDOFF_TOP_FINAL)/parasitics/%.spef $(SLICE_FINAL)/parasitics/%.spef \
    $(call sdc_of,msa_top,func) $(call sdc_of,msa_top,common) scripts/handoff_clocks.tcl scripts/load_design.tcl $(KIT)/cells.txt
	@mkdir -p $(@D)
	@echo "clocks $*"
	@$(call timed,clocks_$*.txt.session,CLOCKS_OUT=$@ CLOCKS_CORNER=$* CLOCKS_LIBS=$(KIT)/lib_$*.list CLOCKS_TOP=msa_top \
	  CLOCKS_NETLISTS="$(HANDOFF_TOP_FINAL)/layout/final.v $(SLICE_FINAL_V)" CLOCKS_SPEF=$(HANDOFF_TOP_FINAL)/parasitics/$*.spef CLOCKS_BLOCKS="$(SLICES)" \
	  CLOCKS_BLOCK_SPEF=$(SLICE_FINAL)/parasitics/$*.spef CLOCKS_SDC=$(call sdc_of,msa_top,func) CLOCKS_NAMES="core_clk reg_clk" \
	  $(STA) -no_init -exit scripts/handoff_clocks.tcl > $(HANDOFF_WORK)/clocks/$*.log 2>&1) \
	  || { tail -n 3 $(HANDOFF_WORK)/clocks/$*.log; rm -f $@; exit 1; }

$(HANDOFF_REPORTS)/clocks.txt: $(foreach corner,$(CLOCK_CORNERS),$(HANDOFF_WORK)/clocks/$(corner).txt)
	@mkdir -p $(@D)
	cat $^ > $@

# SIGN-OFF INPUTS
# Every layout, view and constraint file that a sign-off run read must be the
# one shipped, so a level rebuilt since its run stops the hand-off.
HANDOFF_RUNS := $(SLICE_RUN)=$(SLICE_FINAL)/report.json $(TOP_RUN)=$(HANDOFF_TOP_FINAL)/report.json

$(HANDOFF_REPORTS)/inputs.txt: handoff-force
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@rm -f $(HANDOFF)/SHA256SUMS
	@python3 scripts/handoff_inputs.py $@ $(HANDOFF_RUNS) > $(HANDOFF_WORK)/inputs.log || { cat $@; exit 1; }

# POWER
# The idle and full-load standard-cell power comes from check-power-ratio on
# the final netlists. It is not run from here, because it simulates the whole
# workload twice. The top's power figures may come from a run of the power
# check alone (TOP_POWER_RUN, TOP_POWER_REPORT).
$(HANDOFF_REPORTS)/power.txt: handoff-force
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@python3 scripts/handoff_power.py --ratio $(HANDOFF_CHECKS)/power/ratio.txt --ratio-copy $(HANDOFF_REPORTS)/power_ratio.txt \
	  --block $(SLICE_RUN)=$(SLICE_FINAL)/report.json --top $(TOP_POWER_RUN)=$(TOP_POWER_REPORT) \
	  --copies $(SLICE_COPIES) --out $@ > $(HANDOFF_WORK)/power.log || { cat $(HANDOFF_WORK)/power.log; exit 1; }

HANDOFF_REPORT_FILES := $(addprefix $(HANDOFF_REPORTS)/,inputs.txt gds.txt slvt.txt constraints.txt clocks.txt power.txt power_ratio.txt)

# TARGETS
handoff-layout: $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.odb .def .gds)) $(HANDOFF_REPORTS)/gds.txt \
  $(HANDOFF)/msa_top/msa_top_pins.txt
handoff-abstracts: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib))
handoff-netlists: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).spef))
handoff-constraints: $(HANDOFF_SDC_FILES) $(HANDOFF_REPORTS)/constraints.txt
handoff-reports: $(HANDOFF)/cells.txt $(HANDOFF_REPORTS)/inputs.txt $(HANDOFF_REPORTS)/slvt.txt \
  $(HANDOFF_REPORTS)/clocks.txt $(HANDOFF_REPORTS)/power.txt

# The manifest is written last, and only when every view and report is made.
handoff-views: handoff-layout handoff-abstracts handoff-netlists handoff-constraints handoff-reports
	@for file in $(HANDOFF_TIMES)/*; do printf '%-24s %8.1f s\n' $$(basename $$file) $$(awk '{ print $$1 / 1000 }' $$file); done \
	  > $(HANDOFF_REPORTS)/times.txt
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(sort $(HANDOFF_FILES) $(HANDOFF_REPORT_FILES)) \
	  $(HANDOFF_REPORTS)/times.txt) > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS
	@cat $(HANDOFF_REPORTS)/times.txt
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF), listed with their checksums in SHA256SUMS"

# BAD INPUTS
# Each hand-off check must refuse its bad input with the line given.
HANDOFF_CASES := $(HANDOFF_WORK)/cases

# $(call handoff_expect_failure,name,command,line that the failure must print)
define handoff_expect_failure
	@mkdir -p $(HANDOFF_CASES)
	@if ( $(2) ) > $(HANDOFF_CASES)/$(1).log 2>&1; then \
	  echo "$(1): passed its bad input"; exit 1; \
	elif ! grep -q -E '$(3)' $(HANDOFF_CASES)/$(1).log; then \
	  echo "$(1): failed on its bad input for another reason, see $(HANDOFF_CASES)/$(1).log"; exit 1; \
	else \
	  echo "$(1): fails on its bad input"; \
	fi
endef

check-handoff-cases: $(HANDOFF)/msa_top/msa_top.gds $(HANDOFF)/msa_slice/msa_slice.gds $(HANDOFF)/msa_top/msa_top_func.sdc
	@mkdir -p $(HANDOFF_CASES)
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py empty-block $< msa_slice $(HANDOFF_CASES)/empty_slice.gds
	sed 's/-max $(LANE_BUDGET_PS) \$$lane_inputs/-max 700 $$lane_inputs/' $(HANDOFF)/msa_top/msa_top_func.sdc > $(HANDOFF_CASES)/msa_top_func.sdc
	! cmp -s $(HANDOFF)/msa_top/msa_top_func.sdc $(HANDOFF_CASES)/msa_top_func.sdc
	printf 'idle    1.0\nload    10.0\nidle is 10.0%% of full load, limit 15%%\ncheck-power-ratio: PASS (an estimate without parasitics)\n' \
	  > $(HANDOFF_CASES)/ratio_synth.txt
	sed 's/"build\/$(TOP_LAYOUT)\/layout\/6_final.def": "[0-9a-f]*"/"build\/$(TOP_LAYOUT)\/layout\/6_final.def": "0"/' \
	  $(HANDOFF_TOP_FINAL)/report.json > $(HANDOFF_CASES)/report.json
	$(call handoff_expect_failure,gds-empty-slice,$(KLAYOUT_PYTHON) scripts/handoff_gds.py check $(HANDOFF_CASES)/empty_slice.gds \
	  msa_top $(word 2,$^) msa_slice $(SLICE_COPIES) $(HANDOFF_CASES)/gds.txt 'fake.*',the shapes of msa_slice in msa_top differ)
	$(call handoff_expect_failure,sdc-budget,$(call handoff_sdc_env,msa_top,func) HANDOFF_SDC=$(HANDOFF_CASES)/msa_top_func.sdc \
	  HANDOFF_REPORT=$(HANDOFF_CASES)/sdc.txt $(PNR) scripts/handoff_sdc.tcl,slack differs from the source constraints: .pipe0_lane0_data)
	$(call handoff_expect_failure,inputs-rebuilt,python3 scripts/handoff_inputs.py $(HANDOFF_CASES)/inputs.txt \
	  $(TOP_RUN)=$(HANDOFF_CASES)/report.json,6_final.def differs from the file that the sign-off run read)
	$(call handoff_expect_failure,power-no-parasitics,python3 scripts/handoff_power.py --ratio $(HANDOFF_CASES)/ratio_synth.txt \
	  --ratio-copy $(HANDOFF_CASES)/ratio.txt --block $(SLICE_RUN)=$(SLICE_FINAL)/report.json --top $(TOP_RUN)=$(HANDOFF_TOP_FINAL)/report.json \
	  --copies $(SLICE_COPIES) --out $(HANDOFF_CASES)/power.txt,taken without parasitics)
	$(call handoff_expect_failure,power-missing,python3 scripts/handoff_power.py --ratio $(HANDOFF_CASES)/no_ratio.txt \
	  --ratio-copy $(HANDOFF_CASES)/ratio.txt --block $(SLICE_RUN)=$(SLICE_FINAL)/report.json --top $(TOP_RUN)=$(HANDOFF_TOP_FINAL)/report.json \
	  --copies $(SLICE_COPIES) --out $(HANDOFF_CASES)/power.txt,missing .*no_ratio.txt)
