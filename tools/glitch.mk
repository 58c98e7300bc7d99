# ============================================================================
# glitch.mk  Simulator command lines of the chip's glitch power run
# ============================================================================

# Apart from tools.mk, whose content is an input of the layout, so that these
# lines rebuild no layout.

# The chip testbench and the probe as two tops, on the kit's cell models:
# without delays, $(call sim_chip_zero,TOPS); and with the probe's SDF, its
# timing checks reported without driving X and the macro model $(2) timed
# at its pins, $(call sim_chip_timed,TOPS,MACRO)
sim_chip_zero  = $(SIM_EXE) sim -nospecify --threads 4 --seed 1 --timescale 1ns/1ps \
                 $(foreach top,$(1),--top $(top))
sim_chip_timed = $(SIM_EXE) sim --threads 4 --seed 1 --timescale 1ns/1ps +no_notifier -sdf_macro $(2) \
                 $(foreach top,$(1),--top $(top))

# The simulator's messages on SDF entries and timing checks, in plain lines
SIM_LOG_SUMMARY := tools/sim_log_summary.sh
