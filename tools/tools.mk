# ============================================================================
# tools.mk  Tool names and command lines of the build
# ============================================================================

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Tools
# ============================================================================

SYNTH_EXE    := gatesyn
OPENROAD_EXE := /usr/local/bin/laypnr
SIM_EXE      := poppy
EQUIV_EXE    := eqcheck

# The hand-off views and timing reports use the open extractor and timer of
# the sign-off command. The router's extractor gave the chip 7.5% more
# capacitance, and its timer read an SRAM read path 15 ps slower on the same
# parasitics.
TIMING_EXE   := openroad -no_splash -threads 4
STA_EXE      := sta -no_splash -threads 4

# Procedures that hold the router's own clock tree options, sourced by the
# layout's clock scripts
export CLOCK_TREE_HOOK := $(CURDIR)/tools/clock_tree_hook.tcl

TOOL_VERSIONS = $(SYNTH_EXE) --version; $(OPENROAD_EXE) -version; \
                $(SIM_EXE) --version; $(EQUIV_EXE) --version

# ============================================================================
# Libraries
# ============================================================================

SLOW_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# ============================================================================
# Synthesis
# ============================================================================

# $(call synth_run,TOP,OUT_DIR,SDC,RTL_FILES)
synth_run = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4)

# ============================================================================
# Simulation
# ============================================================================

# Four-state run on the kit's cell models, without timing: $(call sim_gates,TOP)
sim_gates = $(SIM_EXE) sim -nospecify --threads 4 --seed 1 --top $(1)

# Four-state run on the kit's cell models with their timing, for SDF
# annotation: $(call sim_timed,TOP)
sim_timed = $(SIM_EXE) sim --threads 4 --seed 1 --top $(1)

# Verilator build of a testbench: $(call sim_verilate,TOP,DIR,TIMESCALE)
sim_verilate = $(SIM_EXE) verilate --binary --timing -j 4 -Wno-fatal --timescale $(3) \
               --top-module $(1) --Mdir $(2) -o $(1)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_JOB := tools/equiv_job.yaml

# The checker takes cells flagged as pads for boxes, which would cut scan_en
# and test_mode off from the core, so it reads the pad library without the
# flag: $(call equiv_pad_library,FILE)
equiv_pad_library = sed '/pad_cell *: *true/d' \
                    $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > $(1)

# Run from the job's own folder: $(call equiv_run,JOB)
equiv_run = $(EQUIV_EXE) --config $(1)

# ============================================================================
# Mutant proofs
# ============================================================================

MUTANT_JOB := tools/mutant_job.yaml
MUTANT_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Word-level reference of a block: $(call synth_reference,TOP,OUT,FILES)
synth_reference = $(SYNTH_EXE) ref --top $(1) --lib $(MUTANT_LIB) --ignore-assertions -o $(2) $(3)

# Block synthesis with one parameter of the top, the netlist and sources
# appended by the caller: $(call synth_block_param,TOP,NAME=VALUE)
synth_block_param = $(SYNTH_EXE) --top $(1) --lib $(MUTANT_LIB) --threads 4 --same-polarity -G $(2) -o

# Block synthesis without constraints: $(call synth_block,TOP,OUT,FILES)
synth_block = $(SYNTH_EXE) --top $(1) --lib $(MUTANT_LIB) --threads 4 --same-polarity -o $(2) $(3)
