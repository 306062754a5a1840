BUILD ?= build

# CELL LIST
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
KIT          := $(BUILD)/kit

$(KIT)/cells.txt: scripts/kit_cells.tcl
	tclsh scripts/kit_cells.tcl $(KIT_PLATFORM) $(KIT)

.PHONY: kit
kit: $(KIT)/cells.txt

# RTL
COMMON_RTL := rtl/common/msa_pkg.sv $(filter-out rtl/common/msa_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL  := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL    := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

# SOURCES OF A SPEED GRADE
# A grade builds from the 1.2 sources: the RTL with the 1.2 patches, the
# grade's own (GRADE_PATCHES) and the bench case of the DESC_HI commit cut off
# by reg_rst_n, applied by make to a copy.
ECO_SRC     := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch $(GRADE_PATCHES) eco/desc_hi_reset_tb.patch

$(ECO_SRC)/patched: $(ECO_PATCHES) $(TOP_RTL) $(filter-out +%,$(shell sed -e 's/\#.*//' tb/msa_tb.f 2>/dev/null)) tb/msa_tb.f
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

ifeq ($(GRADE),)
SLICE_SYNTH_RTL := $(SLICE_RTL)
TOP_SYNTH_RTL   := $(TOP_RTL)
SYNTH_SOURCES   := $(TOP_RTL)
else
SLICE_SYNTH_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))
TOP_SYNTH_RTL   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
SYNTH_SOURCES   := $(ECO_SRC)/patched
endif

# SYNTHESIS
# $(call synthesize,top,out folder,sdc,rtl,black boxes,parameters)
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/synth.v $(2)/stages $(2)/equiv
	TMPDIR=/tmp $(SYNTHESIZE) $(SYNTH_SCRIPT) top $(1) out $(2) sdc $(3) libs $(KIT)/lib_SS.list \
	  rtl "$(4)" blackbox "$(5)" parameter "$(6)" threads $(SYNTH_THREADS) > $(2)/synth.log 2>&1 \
	  || { tail -n 20 $(2)/synth.log; exit 1; }
	tclsh scripts/slvt_count.tcl $(2)/synth.v
endef

SLICE_SYNTH := $(BUILD)/msa_slice/synth
TOP_SYNTH   := $(BUILD)/msa_top/synth
SLICE_SDC   := constraints/msa_slice$(SDC_SUFFIX)_func.sdc constraints/msa_slice$(SDC_SUFFIX)_common.sdc
TOP_SDC     := constraints/msa_top$(SDC_SUFFIX)_func.sdc constraints/msa_top$(SDC_SUFFIX)_common.sdc

$(SLICE_SYNTH)/synth.v: $(SYNTH_SOURCES) $(SLICE_SDC) $(SYNTH_SCRIPT) $(KIT)/cells.txt
	$(call synthesize,msa_slice,$(@D),$(firstword $(SLICE_SDC)),$(SLICE_SYNTH_RTL),,)

# The slice stays a black box at the top, as it is hardened on its own.
$(TOP_SYNTH)/synth.v: $(SYNTH_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) $(KIT)/cells.txt
	$(call synthesize,msa_top,$(@D),$(firstword $(TOP_SDC)),$(TOP_SYNTH_RTL),msa_slice,)

.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH)/synth.v
synth-top: $(TOP_SYNTH)/synth.v

# LANE FIFO DEPTH
# Cell counts of the slice at other depths. These netlists go no further.
SLICE_DEPTHS := 12 16 20

$(SLICE_SYNTH)/depth_%/synth.v: $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(KIT)/cells.txt
	$(call synthesize,msa_slice,$(@D),constraints/msa_slice_func.sdc,$(SLICE_RTL),,LANE_FIFO_DEPTH=$*)

.PHONY: synth-depths
synth-depths: $(foreach depth,$(SLICE_DEPTHS),$(SLICE_SYNTH)/depth_$(depth)/synth.v)
	@for depth in $(SLICE_DEPTHS); do \
	  printf 'depth %-3s ' $$depth; tr '\n' ' ' < $(SLICE_SYNTH)/depth_$$depth/summary.txt; echo; \
	done

# EQUIVALENCE
comma := ,
space := $(subst ,, )
TAP_CELLS := $(foreach flavour,L R SRAM,TAPCELL_ASAP7_75t_$(flavour) TAPCELL_WITH_FILLER_ASAP7_75t_$(flavour))

# $(call equivalence,top,synthesis folder,clocks,control rule)
define equivalence
	rm -rf $(2)/equiv
	mkdir -p $(2)/equiv/in
	cp -r $(2)/synth.v $(2)/reference.v $(2)/reference.v.boxes $(2)/stages $(2)/equiv/in/
	$(call equivalence_job,$(1),$(2)/equiv,$(3),$(4),$(EQUIV_TEMPLATE),$(2)/reference.findings)
endef

.PHONY: equiv equiv-slice equiv-top
equiv: equiv-slice equiv-top

equiv-slice: $(SLICE_SYNTH)/synth.v
	$(call equivalence,msa_slice,$(SLICE_SYNTH),'core_clk',on)

equiv-top: $(TOP_SYNTH)/synth.v
	$(call equivalence,msa_top,$(TOP_SYNTH),'core_clk'$(comma) 'reg_clk',off)

# The same check on a copy of the slice netlist with one AND gate turned into
# an OR must fail.
FAULT_SYNTH := $(SLICE_SYNTH)/fault

.PHONY: check-equiv-fault
check-equiv-fault: $(SLICE_SYNTH)/synth.v
	rm -rf $(FAULT_SYNTH)
	mkdir -p $(FAULT_SYNTH)
	cp -r $(SLICE_SYNTH)/reference.v $(SLICE_SYNTH)/reference.v.boxes $(SLICE_SYNTH)/reference.findings $(SLICE_SYNTH)/stages $(FAULT_SYNTH)/
	sed -f tests/cases/equiv_and_to_or.sed $(SLICE_SYNTH)/synth.v > $(FAULT_SYNTH)/synth.v
	! cmp -s $(SLICE_SYNTH)/synth.v $(FAULT_SYNTH)/synth.v
	if $(MAKE) --no-print-directory equiv-fault-run; then echo "FAIL equivalence passed a faulty netlist"; exit 1; \
	else echo "pass equivalence refused the faulty netlist"; fi

.PHONY: equiv-fault-run
equiv-fault-run:
	$(call equivalence,msa_slice,$(FAULT_SYNTH),'core_clk',on)

# PLACED SLICE
# Scan flops and chains come in after the floorplan. The check holds scan_en
# at 0 and leaves the scan outputs off both designs, and the tap cells, which
# have no logic, are dropped.
SLICE_PLACED := $(BUILD)/msa_slice/layout/3_place
PLACED_EQUIV := $(SLICE_SYNTH)/placed

.PHONY: equiv-slice-placed
equiv-slice-placed: $(SLICE_PLACED).odb $(SLICE_SYNTH)/synth.v
	rm -rf $(PLACED_EQUIV)
	mkdir -p $(PLACED_EQUIV)/in
	TMPDIR=/tmp $(call reference,msa_slice,$(KIT)/lib_SS.list,scan_out,$(PLACED_EQUIV)/in/reference.v,$(SLICE_RTL)) \
	  > $(PLACED_EQUIV)/reference.log 2>&1 || { tail -n 20 $(PLACED_EQUIV)/reference.log; exit 1; }
	tclsh scripts/drop_outputs.tcl $(SLICE_PLACED).v $(PLACED_EQUIV)/in/netlist.v scan_out
	cp -r $(SLICE_SYNTH)/stages $(PLACED_EQUIV)/in/
	$(call equivalence_job,msa_slice,$(PLACED_EQUIV),'core_clk',on,$(EQUIV_PLACED_TEMPLATE),$(PLACED_EQUIV)/in/reference.v.findings)

# SLVT COUNT
.PHONY: slvt
slvt: $(SLICE_SYNTH)/synth.v $(TOP_SYNTH)/synth.v
	tclsh scripts/slvt_count.tcl $^

# Each case file with the exit code that the script must give on it.
SCRIPT_CASES := slvt_none.v:0 slvt_none.def:0 slvt_one.v:1 slvt_one.def:1 slvt_unparsed.v:2

.PHONY: check-cases
check-cases:
	@status=0; for entry in $(SCRIPT_CASES); do \
	  file=$${entry%:*}; want=$${entry#*:}; \
	  tclsh scripts/slvt_count.tcl tests/cases/$$file > /dev/null 2>&1; got=$$?; \
	  if [ $$got = $$want ]; then echo "pass slvt_count $$file (exit $$got)"; \
	  else echo "FAIL slvt_count $$file: exit $$got, expected $$want"; status=1; fi; \
	done; \
	tclsh scripts/kit_cells.tcl tests/cases/kit_slvt_in_lvt $(KIT)/case > /dev/null 2>&1; got=$$?; \
	if [ $$got = 1 ]; then echo "pass kit_cells kit_slvt_in_lvt (exit 1)"; \
	else echo "FAIL kit_cells kit_slvt_in_lvt: exit $$got, expected 1"; status=1; fi; \
	exit $$status
