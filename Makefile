# ============================================================================
# Makefile  Trieste-DRTX build, layout and checks
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include tools/glitch.mk

.DEFAULT_GOAL := final

# ============================================================================
# Design
# ============================================================================

TOP         := drtx_chip
FUNC_SDC    := constraints/drtx_func.sdc
FLOW_CONFIG := flow/config.mk

# Four layouts are built. The release is release 1.0, rebuilt from rtl/
# by the frozen flow. The eco is release 1.1, the ECO of eco/ done on the
# release's routed database. The power layout is release 1.2, a sizing ECO
# on release 1.1's routed database. Release 2.0 is a new layout from the
# netlist up, of release 1.1's logic with the patches of release2/ and the
# settings of release2/config.mk:  make LAYOUT=eco|power|drtx2 TARGET
LAYOUT        ?= release
RELEASE_BUILD := build/drtx
ECO_BUILD     := build/drtx_eco
ECO_SRC       := $(ECO_BUILD)/src
POWER_BUILD   ?= build/drtx_power
DRTX2_BUILD   ?= build/drtx2
DRTX2_SRC     := $(DRTX2_BUILD)/src

ifeq ($(LAYOUT),release)
BUILD        := $(RELEASE_BUILD)
DESIGN_JSON  := design.json
SOURCE_DIR   := .
SIGNOFF      := signoff/drtx.toml
SIGNOFF_NAME := drtx
BIST_POWER   := signoff/drtx_bist_power.toml
FULL_DECK    := signoff/drtx_full_deck.toml
FLOW_VARIANT := base
DOC_OUT      := $(BUILD)/doc
else ifeq ($(LAYOUT),eco)
BUILD        := $(ECO_BUILD)
DESIGN_JSON  := design_eco.json
SOURCE_DIR   := $(ECO_SRC)
SIGNOFF      := signoff/drtx_eco.toml
SIGNOFF_NAME := drtx_eco
BIST_POWER   := signoff/drtx_eco_bist_power.toml
LOAD_POWER   := signoff/drtx_eco_workload_power.toml
FULL_DECK    := signoff/drtx_eco_full_deck.toml
FLOW_VARIANT := eco
DOC_OUT      := $(BUILD)/doc
else ifeq ($(LAYOUT),power)
BUILD        := $(POWER_BUILD)
DESIGN_JSON  := design_eco.json
SOURCE_DIR   := $(ECO_SRC)
SIGNOFF      := signoff/drtx_power.toml
SIGNOFF_NAME := drtx_power
BIST_POWER   := signoff/drtx_power_bist_power.toml
LOAD_POWER   := signoff/drtx_power_workload_power.toml
FULL_DECK    := signoff/drtx_power_full_deck.toml
FLOW_VARIANT := power
DOC_OUT      := $(BUILD)/doc
else ifeq ($(LAYOUT),drtx2)
BUILD        := $(DRTX2_BUILD)
DESIGN_JSON  := design_drtx2.json
SOURCE_DIR   := $(DRTX2_SRC)
SIGNOFF      := signoff/drtx2.toml
SIGNOFF_NAME := drtx2
BIST_POWER   := signoff/drtx2_bist_power.toml
LOAD_POWER   := signoff/drtx2_workload_power.toml
FULL_DECK    := signoff/drtx2_full_deck.toml
FLOW_VARIANT := drtx2
FLOW_CONFIG  := release2/config.mk
DOC_OUT      := doc
else
$(error LAYOUT must be release, eco, power or drtx2)
endif

# Sources in the order of the design file, the coefficient package first
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) lists no sources)
endif

# Release 1.2 changes no logic, so its netlist is release 1.1's
SYNTH_DIR := $(if $(filter power,$(LAYOUT)),$(ECO_BUILD),$(BUILD))/synth
PLACE_DIR := $(BUILD)/place
FINAL_DIR := $(BUILD)/final
VIEW_DIR  := $(BUILD)/views
STAMPS    := $(BUILD)/stamps

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs or the settings
# change, so a stage is not redone for a file that was only touched.
# $(call content_stamp,INPUT_FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC     := $(SYNTH_DIR)/$(TOP).sdc

SOURCES_READY := $(if $(filter eco power,$(LAYOUT)),$(ECO_SRC)/applied.txt,$(if $(filter drtx2,$(LAYOUT)),$(DRTX2_SRC)/applied.txt))

ifneq ($(LAYOUT),power)
$(STAMPS)/synth.sha: $(SOURCES_READY) FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(DESIGN_JSON),$(SLOW_LIBERTY))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(TOP),$(SYNTH_DIR),$(FUNC_SDC),$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp $(FUNC_SDC) $(SYNTH_SDC)
	cat $(SYNTH_DIR)/synth_summary.txt
endif

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ============================================================================
# Layout
# ============================================================================

ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_STEM    := ihp-sg13g2/$(TOP)/$(FLOW_VARIANT)
ORFS_RESULTS := $(ORFS_WORK)/results/$(ORFS_STEM)
ORFS_REPORTS := $(ORFS_WORK)/reports/$(ORFS_STEM)

# The functional SDC leaves scan_en and test_mode free in layout, so that
# the shift paths get hold repair.
ORFS = DRTX_TEST_PINS_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
       NUM_CORES=4 OPENROAD_EXE=$(OPENROAD_EXE) SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

ifneq ($(filter release drtx2,$(LAYOUT)),)

LAYOUT_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) $(filter-out flow/eco_%,$(sort $(wildcard flow/*))) tools/tools.mk \
                tools/clock_tree_hook.tcl \
                $(if $(filter drtx2,$(LAYOUT)),$(sort $(wildcard release2/*.mk release2/flow/*)))

$(STAMPS)/layout.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(LAYOUT_INPUTS),$(FLOW_VARIANT))

# New layout inputs start the flow again from its first stage
$(ORFS_RESULTS)/1_2_yosys.v: $(STAMPS)/layout.sha
	rm -rf $(addsuffix /$(ORFS_STEM),$(addprefix $(ORFS_WORK)/,results logs reports objects))
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

$(ORFS_RESULTS)/2_floorplan.odb: $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

$(ORFS_RESULTS)/3_3_place_gp.odb: $(ORFS_RESULTS)/2_floorplan.odb
	$(ORFS) $@

# Constraints, macros and supplies are checked on the stitched placement
$(PLACE_DIR)/$(TOP).def: $(ORFS_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_check
	@mkdir -p $(PLACE_DIR)
	cp $(ORFS_RESULTS)/3_3_place_gp.v $(PLACE_DIR)/$(TOP).v
	cp $(ORFS_REPORTS)/3_scan_chains.rpt $(PLACE_DIR)/scan_chains.rpt
	cp $(ORFS_RESULTS)/3_3_place_gp.def $@
	cat $(PLACE_DIR)/scan_chains.rpt

$(ORFS_RESULTS)/4_cts.odb: $(PLACE_DIR)/$(TOP).def
	$(ORFS) cts

# Global routing stops the stage on overflow or missed slack
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/4_cts.odb
	$(ORFS) route

# Last repairs in every mode, on the routed database
$(ORFS_RESULTS)/5_4_eco.odb: $(ORFS_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

DIE_DEF     := $(PLACE_DIR)/$(TOP).def
SCAN_NETLIST = $(PLACE_DIR)/$(TOP).v
SCAN_CHAINS  = $(PLACE_DIR)/scan_chains.rpt

else ifeq ($(LAYOUT),eco)

# The ECO starts from the release's routed and repaired database, before
# metal fill, and from the netlist of the patched RTL. The release's
# stages are made by a make of their own.
RELEASE_RESULTS := $(CURDIR)/$(RELEASE_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/base
RELEASE_PLACE   := $(RELEASE_BUILD)/place

$(RELEASE_RESULTS)/5_4_eco.odb $(RELEASE_PLACE)/$(TOP).def $(RELEASE_PLACE)/scan_chains.rpt:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LAYOUT=release eco place

ECO_INPUTS = $(RELEASE_RESULTS)/5_4_eco.odb $(RELEASE_RESULTS)/5_route.sdc $(SYNTH_NETLIST) \
             flow/eco_bist_en.tcl $(filter-out flow/eco_%,$(sort $(wildcard flow/*))) \
             $(wildcard constraints/*.sdc) tools/tools.mk

$(STAMPS)/layout.sha: $(RELEASE_RESULTS)/5_4_eco.odb $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(ECO_INPUTS),$(FLOW_VARIANT))

$(ORFS_RESULTS)/5_4_eco.odb: $(STAMPS)/layout.sha
	rm -rf $(addsuffix /$(ORFS_STEM),$(addprefix $(ORFS_WORK)/,results logs reports objects))
	mkdir -p $(ORFS_RESULTS)
	cp $(RELEASE_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_bist_en.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  DRTX_ECO_START=$(RELEASE_RESULTS)/5_4_eco.odb DRTX_ECO_NETLIST=$(CURDIR)/$(SYNTH_NETLIST)
	@mkdir -p $(BUILD)/eco
	cp $(ORFS_REPORTS)/eco_bist_en.rpt $(ORFS_REPORTS)/eco_bist_en_changes.txt $(BUILD)/eco/
	cat $(BUILD)/eco/eco_bist_en.rpt

# The new registers join no scan chain, so the chains are the release's,
# shifted through the ECO's netlist
DIE_DEF     := $(RELEASE_PLACE)/$(TOP).def
SCAN_NETLIST = $(ORFS_RESULTS)/6_final.v
SCAN_CHAINS  = $(RELEASE_PLACE)/scan_chains.rpt

else

# Release 1.2 starts from release 1.1's routed database before metal fill,
# which a make of its own builds together with the netlist
ECO_RESULTS   := $(CURDIR)/$(ECO_BUILD)/orfs/results/ihp-sg13g2/$(TOP)/eco
RELEASE_PLACE := $(RELEASE_BUILD)/place

$(ECO_RESULTS)/5_4_eco.odb $(SYNTH_NETLIST) $(RELEASE_PLACE)/$(TOP).def $(RELEASE_PLACE)/scan_chains.rpt:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LAYOUT=eco eco

# Clock buffers are sized for this slew at the slow corner, about 0.10 ns
# at the typical one against the sign-off limit of 0.15 ns. They may delay
# the latest clock pin of each tree by the growth, which keeps insertion
# under 3.0 ns against the specification's 3.5 ns, and no pin beyond the
# spread over the earliest one, three quarters of the 0.6 ns skew limit.
CLOCK_SLEW_NS ?= 0.15
CLOCK_LATE_NS ?= 1.0
CLOCK_SKEW_NS ?= 0.45

# 1 sizes every cell down as far as it goes, with no limit, as a bound
SIZE_FREELY ?= 0

POWER_INPUTS = $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/5_route.sdc flow/eco_power.tcl \
               $(filter-out flow/eco_%,$(sort $(wildcard flow/*))) $(wildcard constraints/*.sdc) tools/tools.mk

$(STAMPS)/layout.sha: $(ECO_RESULTS)/5_4_eco.odb FORCE
	$(call content_stamp,$(POWER_INPUTS),$(FLOW_VARIANT) $(CLOCK_SLEW_NS) $(CLOCK_LATE_NS) $(CLOCK_SKEW_NS) $(SIZE_FREELY))

$(ORFS_RESULTS)/5_4_eco.odb: $(STAMPS)/layout.sha
	rm -rf $(addsuffix /$(ORFS_STEM),$(addprefix $(ORFS_WORK)/,results logs reports objects))
	mkdir -p $(ORFS_RESULTS)
	cp $(ECO_RESULTS)/5_route.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_power.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  DRTX_ECO_START=$(ECO_RESULTS)/5_4_eco.odb DRTX_CLOCK_SLEW_NS=$(CLOCK_SLEW_NS) \
	  DRTX_CLOCK_LATE_NS=$(CLOCK_LATE_NS) \
	  DRTX_CLOCK_SKEW_NS=$(CLOCK_SKEW_NS) DRTX_SIZE_FREELY=$(SIZE_FREELY)
	@mkdir -p $(BUILD)/eco
	cp $(ORFS_REPORTS)/eco_power.rpt $(ORFS_REPORTS)/eco_power_changes.txt $(BUILD)/eco/
	cat $(BUILD)/eco/eco_power.rpt

# No register changes, so the chains are the release's
DIE_DEF     := $(RELEASE_PLACE)/$(TOP).def
SCAN_NETLIST = $(ORFS_RESULTS)/6_final.v
SCAN_CHAINS  = $(RELEASE_PLACE)/scan_chains.rpt

endif

$(ORFS_RESULTS)/6_1_fill.odb: $(ORFS_RESULTS)/5_4_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/metal_fill.tcl RUN_LOG_NAME_STEM=6_1_fill

# The kit's seal ring covers the outer edge of the die and joins the final
# GDS. Its script lays the width along y and the height along x, so the
# die's sides are passed the other way round.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEAL_RING   := $(FINAL_DIR)/sealring.gds

$(SEAL_RING): $(DIE_DEF)
	@mkdir -p $(FINAL_DIR)
	read -r width height < <(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	  /^DIEAREA/ { print ($$7 - $$3) / unit, ($$8 - $$4) / unit }' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$$height -rd height=$$width -rd output=$(CURDIR)/$@

# The flow's final stages, from the filled database
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/6_1_fill.odb $(SEAL_RING)
	$(ORFS) do-6_final.sdc do-6_report do-gds SEAL_GDS=$(CURDIR)/$(SEAL_RING)

# Device fill, and metal fill outside the core, go into the GDS alone
$(FINAL_DIR)/$(TOP).gds: $(ORFS_RESULTS)/6_final.gds flow/gds_fill.py
	@mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	klayout -b -r flow/gds_fill.py -rd input_gds=$< -rd output_gds=$(@:.gds=.new.gds) \
	  -rd top_cell=$(TOP) -rd areas_file=$(ORFS_RESULTS)/fill_areas.txt \
	  -rd fill_rules=flow/fill.json
	mv $(@:.gds=.new.gds) $@

.PHONY: floorplan place cts route eco final
ifneq ($(filter release drtx2,$(LAYOUT)),)
floorplan: $(ORFS_RESULTS)/2_floorplan.odb
place: $(PLACE_DIR)/$(TOP).def
cts: $(ORFS_RESULTS)/4_cts.odb
route: $(ORFS_RESULTS)/5_route.odb
endif
eco: $(ORFS_RESULTS)/5_4_eco.odb
final: $(FINAL_DIR)/$(TOP).gds

# ============================================================================
# Layout checks and picture
# ============================================================================

.PHONY: check-clock-tree check-tm2 picture
check-clock-tree: $(FINAL_DIR)/$(TOP).gds
	TIMER="$(OPENROAD_EXE) -threads 4" scripts/check_clock_tree.sh $(FINAL_DIR)/$(TOP).def $(BUILD)/clock_tree

check-tm2: $(FINAL_DIR)/$(TOP).gds
	python3 scripts/check_tm2_spacing.py $< --top $(TOP) --report $(BUILD)/tm2_spacing.rpt

picture: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(DOC_OUT)
	QT_QPA_PLATFORM=offscreen klayout -b -r scripts/layout_picture.py \
	  -rd input=$< -rd top=$(TOP) -rd output=$(DOC_OUT)/layout.png

# ============================================================================
# Pin list and static drop maps
# ============================================================================

# A power and drop run of the sign-off command, drawn as maps. The BIST run
# takes its own configuration and folders, for example
# make drop-maps IR_CONFIG=signoff/drtx_bist_power.toml IR_DIR=$(BUILD)/ir_bist DROP_STEM=$(BUILD)/ir_bist/drop
IR_CONFIG := $(SIGNOFF)
IR_DIR    := $(BUILD)/ir
DROP_STEM := $(DOC_OUT)/drop

.PHONY: pins drop-maps
pins: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(DOC_OUT)
	PINS_DEF=$(FINAL_DIR)/$(TOP).def PINS_OUTPUT=$(DOC_OUT)/pins.rst $(OPENROAD_EXE) -exit -no_splash scripts/pin_list.tcl

# The maps are drawn from a failing run too, and the run's status is kept
drop-maps: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(dir $(DROP_STEM))
	status=0; \
	signoff run $(IR_CONFIG) --only power,ir -j 4 --out $(IR_DIR) || status=$$?; \
	python3 scripts/drop_maps.py $(IR_DIR) --stem $(DROP_STEM) --summary $(IR_DIR)/drop_maps.txt || status=1; \
	exit $$status

# ============================================================================
# Hand-off views
# ============================================================================

VIEW_CORNERS := slow typ fast
VIEW_MODES   := func shift bist
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_LIB     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_SDC     := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_SCRIPTS := scripts/chip_views.tcl scripts/write_views.tcl

# Netlist and parasitics come from one session on the final layout, so
# that their names agree
$(VIEW_DIR)/$(TOP).v $(VIEW_SPEF) &: $(FINAL_DIR)/$(TOP).gds $(VIEW_SCRIPTS)
	@mkdir -p $(VIEW_DIR)
	VIEW_ROOT=$(CURDIR) VIEW_OUT=$(VIEW_DIR) VIEW_TOP=$(TOP) VIEW_DEF=$(FINAL_DIR)/$(TOP).def \
	  $(TIMING_EXE) -exit scripts/write_views.tcl > $(VIEW_DIR)/write_views.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/write_views.log; exit 1; }

$(VIEW_DIR)/$(TOP)_%.sdc: constraints/drtx_%.sdc $(VIEW_DIR)/$(TOP).v scripts/write_mode_sdc.tcl
	VIEW_ROOT=$(CURDIR) VIEW_MODE=$* VIEW_TOP=$(TOP) VIEW_NETLIST=$(VIEW_DIR)/$(TOP).v VIEW_SDC=$@ \
	  $(STA_EXE) -exit scripts/write_mode_sdc.tcl > $(VIEW_DIR)/write_$*_sdc.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(VIEW_DIR)/write_$*_sdc.log; exit 1; }

# One timing view for each mode and corner, each in a session of its own
# with one corner loaded, from the mode's sign-off SDC on the corner's
# parasitics. With several corners loaded, the fast view would get the slow
# clock-to-output.
$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_SPEF) scripts/write_mode_liberty.tcl scripts/chip_views.tcl \
                          $(wildcard constraints/*.sdc)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	VIEW_ROOT=$(CURDIR) VIEW_TOP=$(TOP) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	  VIEW_DEF=$(FINAL_DIR)/$(TOP).def VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef VIEW_LIB=$@ \
	  $(OPENROAD_EXE) -no_splash -threads 4 -exit scripts/write_mode_liberty.tcl \
	  > $(VIEW_DIR)/write_$*_lib.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(VIEW_DIR)/write_$*_lib.log; exit 1; }
	@test -s $@

$(VIEW_DIR)/$(TOP).lef: $(FINAL_DIR)/$(TOP).gds scripts/write_abstract_lef.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DB=$(ORFS_RESULTS)/6_final.odb VIEW_LEF=$@ \
	  $(OPENROAD_EXE) -no_splash -exit scripts/write_abstract_lef.tcl > $(VIEW_DIR)/write_lef.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(VIEW_DIR)/write_lef.log; exit 1; }
	@test -s $@

$(VIEW_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
              $(VIEW_LIB) $(VIEW_SPEF) $(VIEW_SDC)

# Each view is read back by the tool a user reads it with
.PHONY: views
views: $(VIEW_FILES)
	STA="$(STA_EXE)" ROUTER="$(OPENROAD_EXE)" MODES="$(VIEW_MODES)" CORNERS="$(VIEW_CORNERS)" \
	  scripts/read_views.sh $(VIEW_DIR) $(TOP) $(FINAL_DIR)/$(TOP).def $(VIEW_DIR)/read_back

# ============================================================================
# Timing reports
# ============================================================================

REPORT_DIR       := $(BUILD)/reports
REPORT_SUMMARIES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORT_DIR)/$(mode)_$(corner)/summary.rpt))

# One session for each mode and corner, on the parasitics of the views
$(REPORT_DIR)/%/summary.rpt: $(VIEW_SPEF) scripts/timing_reports.tcl scripts/chip_views.tcl $(wildcard constraints/*.sdc)
	@rm -f $@
	@mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	REPORT_ROOT=$(CURDIR) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_OUT=$(@D) \
	  REPORT_DEF=$(FINAL_DIR)/$(TOP).def REPORT_SPEF=$(VIEW_DIR)/$(TOP)_$$corner.spef \
	  $(TIMING_EXE) -exit scripts/timing_reports.tcl > $(@D)/session.log 2>&1 \
	  || { tail -n 20 $(@D)/session.log; exit 1; }
	@test -s $@

# Three sessions go side by side. The worst slacks must agree with the
# recorded sign-off figures, and the worst paths of each mode go into the
# documents in full.
.PHONY: reports
reports: $(VIEW_SPEF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j 3 $(REPORT_SUMMARIES)
	@mkdir -p $(DOC_OUT)
	python3 scripts/timing_excerpts.py $(REPORT_DIR) runs/signoff.csv $(SIGNOFF_NAME) $(DOC_OUT)/timing_excerpts.rst

# ============================================================================
# Simulation
# ============================================================================

SIM_DIR := $(BUILD)/sim

# Kit cells in the RTL run on the kit's models, the SRAM on the bench's
SIM_MODELS_KIT = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SIM_MODELS     = $(SIM_MODELS_KIT) $(SOURCE_DIR)/tb/drtx_sram_model.sv

bench = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["$(1)"])')
BENCH_TOP       = $(call bench,top)
BENCH_TIMESCALE = $(call bench,timescale)
BENCH_FILES     = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# Each run of design.json must print BENCH PASS and no BENCH FAIL
.PHONY: sim
sim: $(SOURCES_READY)
	@mkdir -p $(SIM_DIR)
	$(call sim_verilate,$(BENCH_TOP),$(SIM_DIR)/obj,$(BENCH_TIMESCALE)) \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) 2>&1 | tee $(SIM_DIR)/build.log
	python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	  echo "== $$plusargs"; \
	  $(SIM_DIR)/obj/$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD) | tee $(SIM_DIR)/run.log; \
	  if ! grep -qx 'BENCH PASS' $(SIM_DIR)/run.log || grep -q 'BENCH FAIL' $(SIM_DIR)/run.log; then \
	    exit 1; \
	  fi; \
	done

# ============================================================================
# Directed runs
# ============================================================================

# Runs too long for design.json, from the same testbench build
DIRECTED_DIR   := $(BUILD)/directed
DIRECTED_CASES := tests/cases/directed_runs.txt

.PHONY: directed counter-tb
directed: counter-tb regfile-tb regfile-mutants $(SOURCES_READY)
	@mkdir -p $(DIRECTED_DIR)
	$(call sim_verilate,$(BENCH_TOP),$(DIRECTED_DIR)/obj,$(BENCH_TIMESCALE)) \
	  $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) 2>&1 | tee $(DIRECTED_DIR)/build.log
	scripts/directed_runs.sh $(DIRECTED_DIR)/obj/$(BENCH_TOP) $(DIRECTED_CASES) \
	  $(DIRECTED_DIR) $(BENCH_PERIOD)

# Discard counters and their status transfer alone
COUNTER_DIR   := $(BUILD)/counter_tb
COUNTER_FILES := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(addprefix $(SOURCE_DIR)/,rtl/drtx_clock_gate.sv rtl/drtx_sync.sv \
                 rtl/drtx_event_counter.sv rtl/drtx_status_transfer.sv \
                 tb/drtx_check_pkg.sv tb/drtx_counter_tb.sv)

counter-tb: $(SOURCES_READY)
	@mkdir -p $(COUNTER_DIR)
	$(call sim_verilate,drtx_counter_tb,$(COUNTER_DIR)/obj,1ns/1ps) \
	  $(COUNTER_FILES) 2>&1 | tee $(COUNTER_DIR)/build.log
	$(COUNTER_DIR)/obj/drtx_counter_tb | tee $(COUNTER_DIR)/run.log
	if ! grep -qx 'BENCH PASS' $(COUNTER_DIR)/run.log || grep -q 'BENCH FAIL' $(COUNTER_DIR)/run.log; then \
	  exit 1; \
	fi

# Register file alone, counter halves and their latch
REGFILE_DIR := $(BUILD)/regfile_tb
REGFILE_RTL := $(SOURCE_DIR)/rtl/drtx_regfile.sv

.PHONY: regfile-tb regfile-mutants
regfile-tb: $(SOURCES_READY)
	@mkdir -p $(REGFILE_DIR)
	$(call sim_verilate,drtx_regfile_tb,$(REGFILE_DIR)/obj,1ns/1ps) \
	  $(REGFILE_RTL) $(SOURCE_DIR)/tb/drtx_check_pkg.sv $(SOURCE_DIR)/tb/drtx_regfile_tb.sv 2>&1 | tee $(REGFILE_DIR)/build.log
	$(REGFILE_DIR)/obj/drtx_regfile_tb | tee $(REGFILE_DIR)/run.log
	if ! grep -qx 'BENCH PASS' $(REGFILE_DIR)/run.log || grep -q 'BENCH FAIL' $(REGFILE_DIR)/run.log; then \
	  exit 1; \
	fi

# Each stuck-at of a counter's latch condition must fail the testbench
regfile-mutants: $(SOURCES_READY)
	BENCH_MAKE="$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LAYOUT=$(LAYOUT)" \
	  scripts/mutant_regfile.sh $(REGFILE_RTL) $(REGFILE_DIR)/mutants

# ============================================================================
# Scan and four-state checks
# ============================================================================

.PHONY: scan-sim xcheck
scan-sim: $(if $(filter eco power,$(LAYOUT)),$(FINAL_DIR)/$(TOP).gds $(SCAN_CHAINS),$(PLACE_DIR)/$(TOP).def)
	SIM="$(call sim_gates,drtx_scan_shift_tb)" scripts/scan_shift_sim.sh \
	  $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan_sim

xcheck: $(SYNTH_NETLIST)
	SIM="$(call sim_gates,drtx_x_check_tb)" scripts/x_check.sh $(BUILD)/xcheck $(SYNTH_NETLIST)

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses a linked path and inputs beside its job, so it runs in
# the real folder with its inputs one level down.
EQUIV_DIR := $(BUILD)/equiv

.PHONY: equiv
equiv: $(PLACE_DIR)/$(TOP).def
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/$(TOP).ref.v $(EQUIV_DIR)/in/ref.v
	cp $(SYNTH_DIR)/$(TOP).ref.v.boxes $(EQUIV_DIR)/in/ref.v.boxes
	cp $(PLACE_DIR)/$(TOP).v $(EQUIV_DIR)/in/$(TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_pad_library,$(EQUIV_DIR)/in/sg13g2_io_logic.lib)
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@TOP@|$(TOP)|g' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && time $(call equiv_run,job.yaml) 2>&1 | tee equiv.log

# ============================================================================
# Mutant proof
# ============================================================================

# A sign-off mutant of the BIST engine, applied to a copy at the source, is
# proved equal to the engine from reset: make mutant-proof MUTANT=element_last
MUTANT     ?= element_last
MUTANT_DIR := $(BUILD)/mutant_proof/$(MUTANT)
ENGINE_RTL := $(SOURCE_DIR)/rtl/drtx_sync.sv $(SOURCE_DIR)/rtl/drtx_clock_gate.sv

.PHONY: mutant-proof
mutant-proof: $(SOURCES_READY)
	rm -rf $(MUTANT_DIR)
	mkdir -p $(MUTANT_DIR)/in
	tclsh scripts/mutant_bist_engine.tcl $(MUTANT) $(MUTANT_DIR) $(SOURCE_DIR)/rtl/drtx_bist_engine.sv
	$(call synth_reference,mutant_golden,$(MUTANT_DIR)/in/ref.v,$(ENGINE_RTL) \
	  $(SOURCE_DIR)/rtl/drtx_bist_engine.sv $(MUTANT_DIR)/mutant_golden.sv) 2>&1 | tee $(MUTANT_DIR)/reference.log
	$(call synth_block,mutant_candidate,$(MUTANT_DIR)/in/net.v,$(ENGINE_RTL) \
	  $(MUTANT_DIR)/mutant_engine.sv $(MUTANT_DIR)/mutant_candidate.sv) 2>&1 | tee $(MUTANT_DIR)/synth.log
	sed -e 's|@KIT_REF@|$(KIT_REF)|g' $(MUTANT_JOB) > $(MUTANT_DIR)/job.yaml
	cd $$(realpath $(MUTANT_DIR)) && $(call equiv_run,job.yaml) 2>&1 | tee equiv.log

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: early signoff signoff-level
early: $(PLACE_DIR)/$(TOP).def
	signoff run $(SIGNOFF) --early $(PLACE_DIR)/$(TOP).def

# All four layouts from a clean checkout. Release 1.0's layout comes
# first, since release 1.1's ECO starts from its database, and release
# 1.1's ECO database before release 1.2's. Release 2.0's layout is built
# beside them. The levels are then checked two at a time, because four
# sign-off runs side by side ran out of the machine's 47 GB of memory.
SIGNOFF_JOBS := 6
LEVEL_MAKE   := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: signoff-release signoff-eco signoff-power signoff-drtx2
# The levels run as separate serial makes, because the flow's final stages
# must not run side by side within one level.
signoff:
	$(LEVEL_MAKE) LAYOUT=drtx2 eco place & drtx2_layout=$$!; \
	$(LEVEL_MAKE) LAYOUT=release eco place; \
	wait $$drtx2_layout
	$(LEVEL_MAKE) LAYOUT=eco eco
	$(LEVEL_MAKE) signoff-drtx2 & drtx2_job=$$!; \
	release=0; $(LEVEL_MAKE) signoff-release || release=$$?; \
	drtx2=0; wait $$drtx2_job || drtx2=$$?; \
	$(LEVEL_MAKE) signoff-eco & eco_job=$$!; \
	power=0; $(LEVEL_MAKE) signoff-power || power=$$?; \
	eco=0; wait $$eco_job || eco=$$?; \
	test $$release -eq 0 && test $$eco -eq 0 && test $$power -eq 0 && test $$drtx2 -eq 0

level_build = $(if $(filter release,$(1)),$(RELEASE_BUILD),$(if $(filter drtx2,$(1)),$(DRTX2_BUILD),build/drtx_$(1)))

signoff-release signoff-eco signoff-power signoff-drtx2: signoff-%:
	@mkdir -p $(call level_build,$*)
	$(LEVEL_MAKE) LAYOUT=$* signoff-level > $(call level_build,$*)/signoff_level.log 2>&1 \
	  || { tail -n 40 $(call level_build,$*)/signoff_level.log; exit 1; }
	tail -n 3 $(call level_build,$*)/signoff_level.log

signoff-level: final views reports scan-sim xcheck check-clock-tree check-tm2 directed mutant-proof pins drop-maps bist-power picture \
               $(if $(filter eco,$(LAYOUT)),eco-reset-runs) $(if $(filter eco power drtx2,$(LAYOUT)),power-breakdown) \
               $(if $(filter drtx2,$(LAYOUT)),sram-read-paths final-slack reset-handshake-runs)
	signoff run $(SIGNOFF) -j $(SIGNOFF_JOBS)

# The kit's extra rules take hours on one core, so they run apart from
# make signoff, on the same GDS.
# A later build is held to the GDS that the extra rules passed on, shape by
# shape: make gds-compare REFERENCE_GDS=PATH
.PHONY: gds-compare
gds-compare: $(FINAL_DIR)/$(TOP).gds
	@test -n "$(REFERENCE_GDS)" || { echo "REFERENCE_GDS is not set"; exit 1; }
	klayout -b -r scripts/gds_compare.py -rd first=$(REFERENCE_GDS) -rd second=$(FINAL_DIR)/$(TOP).gds

# Core power by class, unit and clock buffer, at virus activity (the drop
# run), sustained throughput and BIST activity
.PHONY: power-breakdown
power-breakdown: drop-maps bist-power
	signoff run $(LOAD_POWER) --only power -j 4 --out $(BUILD)/workload_power
	python3 scripts/power_breakdown.py --run virus=$(BUILD)/ir --run workload=$(BUILD)/workload_power \
	  --run bist=$(BUILD)/bist_power --json $(BUILD)/power_breakdown.json | tee $(BUILD)/power_breakdown.txt

# Worst setup slack of each unit after placement and repair, with ideal
# clocks, and on the final layout with the extracted parasitics of the views
.PHONY: stage-slack final-slack
stage-slack: $(ORFS_RESULTS)/4_cts.odb
	@mkdir -p $(BUILD)/stage_slack
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack \
	  SLACK_STAGE=3_5_place_dp SLACK_SDC=3_place.sdc SLACK_PARASITICS=placement \
	  SLACK_REPORT=$(CURDIR)/$(BUILD)/stage_slack/place.rpt
	head -n 14 $(BUILD)/stage_slack/place.rpt

final-slack: $(VIEW_SPEF)
	@mkdir -p $(BUILD)/stage_slack
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=final_slack \
	  SLACK_STAGE=6_final SLACK_SDC=6_final.sdc SLACK_PARASITICS=$(CURDIR)/$(VIEW_DIR)/$(TOP)_slow.spef \
	  SLACK_REPORT=$(CURDIR)/$(BUILD)/stage_slack/final.rpt
	head -n 14 $(BUILD)/stage_slack/final.rpt

# Registers by unit and RTL name with their clock, gate, load per cycle and
# power, at virus activity and sustained throughput, and the decimator's
# register bits for each STAGE_LEVELS
CENSUS_DIR := $(BUILD)/census

.PHONY: register-census
register-census: drop-maps
	signoff run $(LOAD_POWER) --only power -j 4 --out $(BUILD)/workload_power
	@mkdir -p $(CENSUS_DIR)
	python3 scripts/register_census.py --run virus=$(BUILD)/ir --run workload=$(BUILD)/workload_power \
	  --stage-levels --rtl $(SOURCE_DIR)/rtl --registers $(SYNTH_DIR)/$(TOP).registers.tsv \
	  --json $(CENSUS_DIR)/register_census.json > $(CENSUS_DIR)/register_census.txt
	python3 scripts/stage_levels.py --rtl $(SOURCE_DIR)/rtl --registers $(SYNTH_DIR)/$(TOP).registers.tsv \
	  --json $(CENSUS_DIR)/stage_levels.json > $(CENSUS_DIR)/stage_levels.txt
	head -n 3 $(CENSUS_DIR)/register_census.txt

# Glitch power of the decimator at each stage depth, from zero-delay and
# SDF-annotated runs of its netlist on the virus's tones, with release 1.1's
# wires and register power (make LAYOUT=eco power-breakdown first)
.PHONY: glitch-estimate
glitch-estimate:
	SYNTH="$(call synth_block_param,drtx_decimator,TAPS=79)" \
	SIM_ZERO="$(call sim_gates,glitch_decimator_tb)" SIM_TIMED="$(call sim_timed,glitch_decimator_tb)" \
	STA="$(STA_EXE)" scripts/glitch_estimate.sh build/glitch $(ECO_BUILD)

# Glitch power of the routed chip (run power 09): the virus test on the
# final netlist without delays and with the typical-corner SDF of the
# sign-off extraction, each priced at the typical corner. The parasitics are
# those of the level's last sign-off run.
GLITCH_DIR     := $(BUILD)/glitch_chip
GLITCH_SPEF    := build/signoff/$(SIGNOFF_NAME)/parasitics/typ_1p20V_25C.spef
GLITCH_SOURCES  = $(filter %drtx_coef_pkg.sv,$(RTL_FILES)) $(BENCH_FILES) $(SOURCE_DIR)/tb/drtx_sram_model.sv

.PHONY: glitch-chip
glitch-chip: $(FINAL_DIR)/$(TOP).gds $(SOURCES_READY)
	@test -s $(GLITCH_SPEF) || { echo "Error: $(GLITCH_SPEF) is missing: sign off the level first"; exit 1; }
	SIM_ZERO="$(call sim_chip_zero,$(BENCH_TOP) glitch_chip_probe)" \
	SIM_TIMED="$(call sim_chip_timed,$(BENCH_TOP) glitch_chip_probe,RM_IHPSG13_2P_1024x32_c2_bm_bist)" \
	TIMER="$(TIMING_EXE)" SIM_LOG_SUMMARY=$(SIM_LOG_SUMMARY) GLITCH_SOURCES="$(GLITCH_SOURCES)" \
	$(if $(wildcard build/signoff/$(SIGNOFF_NAME)/report.json),GLITCH_SIGNOFF_REPORT=build/signoff/$(SIGNOFF_NAME)/report.json) \
	  scripts/glitch_chip.sh $(GLITCH_DIR) $(FINAL_DIR)/$(TOP).def $(GLITCH_SPEF)

# Where the SRAM read data meets its capture registers
.PHONY: sram-read-paths
sram-read-paths: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(BUILD)/sram_read_paths
	PATHS_ROOT=$(CURDIR) PATHS_DEF=$(FINAL_DIR)/$(TOP).def PATHS_OUT=$(BUILD)/sram_read_paths \
	  $(TIMING_EXE) -exit scripts/sram_read_paths.tcl > $(BUILD)/sram_read_paths/session.log 2>&1 \
	  || { tail -n 20 $(BUILD)/sram_read_paths/session.log; exit 1; }
	tail -n 20 $(BUILD)/sram_read_paths/sram_read_paths.rpt

.PHONY: drc-full-deck bist-power
drc-full-deck: final
	signoff run $(FULL_DECK) --only drc -j 6 --out $(BUILD)/full_deck

bist-power: final
	$(MAKE) --no-print-directory drop-maps LAYOUT=$(LAYOUT) IR_CONFIG=$(BIST_POWER) \
	  IR_DIR=$(BUILD)/bist_power DROP_STEM=$(DOC_OUT)/drop_bist

# ============================================================================
# Release 1.1 ECO sources
# ============================================================================

# The released RTL and testbench stay as they are. The ECO's patches are
# applied, in the order of their names, to a copy of both.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO_BUILD)/stamps/sources.sha: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),eco)

$(ECO_SRC)/applied.txt: $(ECO_BUILD)/stamps/sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

# ============================================================================
# Release 2.0 sources
# ============================================================================

# Release 1.1's patches first, then release 2.0's own, on a copy of the
# released RTL and testbench
DRTX2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard release2/patches/*.patch))

$(DRTX2_BUILD)/stamps/sources.sha: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(DRTX2_PATCHES),drtx2)

$(DRTX2_SRC)/applied.txt: $(DRTX2_BUILD)/stamps/sources.sha
	rm -rf $(DRTX2_SRC)
	mkdir -p $(DRTX2_SRC)
	cp -r rtl tb $(DRTX2_SRC)/
	for patch in $(DRTX2_PATCHES); do \
	  patch -d $(DRTX2_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

.PHONY: drtx2-sources
drtx2-sources: $(DRTX2_SRC)/applied.txt

# ============================================================================
# Reset during BIST, before and after the ECO
# ============================================================================

# The released RTL with only the ECO's checks (the wrapper's assertion and
# the SRAM model's rule) must fail a reset during a march on either side,
# and the fully patched copy must pass it.
ECO_RUN_DIR   := $(ECO_BUILD)/reset_runs
ECO_CHECKS    := $(filter-out %_bist_en_trail.patch,$(ECO_PATCHES))
ECO_RUN_FILES  = $(SIM_MODELS_KIT) $(1)/tb/drtx_sram_model.sv \
                 $(addprefix $(1)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
                 $(addprefix $(1)/,tb/drtx_check_pkg.sv tb/drtx_model_pkg.sv tb/drtx_lane_monitor.sv tb/drtx_tb.sv)

.PHONY: eco-reset-runs
eco-reset-runs: $(ECO_SRC)/applied.txt
	rm -rf $(ECO_RUN_DIR)
	mkdir -p $(ECO_RUN_DIR)/released
	cp -r rtl tb $(ECO_RUN_DIR)/released/
	for patch in $(ECO_CHECKS); do patch -d $(ECO_RUN_DIR)/released -p1 < $$patch; done
	for copy in released:$(ECO_RUN_DIR)/released patched:$(ECO_SRC); do \
	  name=$${copy%%:*}; source=$${copy#*:}; \
	  $(call sim_verilate,drtx_tb,$(ECO_RUN_DIR)/$$name/obj,1ns/1ps) \
	    $(call ECO_RUN_FILES,$$source) > $(ECO_RUN_DIR)/$$name.build.log 2>&1; \
	  for side in adc line; do \
	    log=$(ECO_RUN_DIR)/$$name.$$side.log; \
	    $(ECO_RUN_DIR)/$$name/obj/drtx_tb +test=bist_reset +reset_side=$$side +period_ns=10 > $$log 2>&1 || true; \
	    if [ $$name = released ]; then \
	      grep -q 'BIST_EN fell\|bist_change_quiet' $$log && ! grep -qx 'BENCH PASS' $$log \
	        || { echo "$$name $$side: the quiet-cycle rule was not seen to fail"; exit 1; }; \
	    else \
	      grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|Assertion failed' $$log \
	        || { echo "$$name $$side: the run failed, see $$log"; exit 1; }; \
	    fi; \
	    echo "$$name $$side: $$(grep -m1 'BIST_EN fell\|Assertion failed\|BENCH PASS' $$log)"; \
	  done; \
	done | tee $(ECO_RUN_DIR)/summary.txt

# ============================================================================
# Resets during BIST, release 2.0.1 against 2.1
# ============================================================================

# Release 2.0.1's RTL with release 2.1's testbench must fail every run of
# the list, and release 2.1's sources must pass it.
HANDSHAKE_RUN_DIR := $(DRTX2_BUILD)/handshake_runs
HANDSHAKE_LOGIC   := release2/patches/02_reset_handshakes.patch
HANDSHAKE_FILES    = $(SIM_MODELS_KIT) $(1)/tb/drtx_sram_model.sv \
                     $(addprefix $(1)/,$(patsubst $(DRTX2_SRC)/%,%,$(RTL_FILES) $(BENCH_FILES)))

.PHONY: reset-handshake-runs
reset-handshake-runs: $(DRTX2_SRC)/applied.txt
	@test "$(LAYOUT)" = drtx2 || { echo "reset-handshake-runs needs LAYOUT=drtx2"; exit 1; }
	rm -rf $(HANDSHAKE_RUN_DIR)
	mkdir -p $(HANDSHAKE_RUN_DIR)/released
	cp -r rtl tb $(HANDSHAKE_RUN_DIR)/released/
	for patch in $(filter-out $(HANDSHAKE_LOGIC),$(DRTX2_PATCHES)); do \
	  patch -s -d $(HANDSHAKE_RUN_DIR)/released -p1 < $$patch; \
	done
	for copy in released:$(HANDSHAKE_RUN_DIR)/released mended:$(DRTX2_SRC); do \
	  name=$${copy%%:*}; source=$${copy#*:}; \
	  $(call sim_verilate,drtx_tb,$(HANDSHAKE_RUN_DIR)/$$name/obj,1ns/1ps) \
	    $(call HANDSHAKE_FILES,$$source) > $(HANDSHAKE_RUN_DIR)/$$name.build.log 2>&1 \
	    || { tail -n 20 $(HANDSHAKE_RUN_DIR)/$$name.build.log; exit 1; }; \
	done
	scripts/reset_handshake_runs.sh $(HANDSHAKE_RUN_DIR)/released/obj/drtx_tb \
	  $(HANDSHAKE_RUN_DIR)/mended/obj/drtx_tb $(HANDSHAKE_RUN_DIR)/runs

# ============================================================================
# Models and CI
# ============================================================================

.PHONY: model ci ci-flow versions clean
model:
	@if [ -f model/Makefile ]; then $(MAKE) -C model; else echo "model/Makefile is missing"; exit 1; fi

ci-flow: place equiv

# The test command of every landing
ci:
	bash scripts/ci.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
