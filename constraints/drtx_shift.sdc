# ==============================================================================
# drtx_shift.sdc  Scan shift mode timing constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester shifts every chain at 20 MHz
create_clock -name adc_clk  -period 50.0 [get_ports adc_clk]
create_clock -name line_clk -period 50.0 [get_ports line_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Forwarded line clock, taken at the output pins
create_generated_clock -name lane0_clk -source [get_ports line_clk] -divide_by 1 [get_ports lane0_clk]
create_generated_clock -name lane1_clk -source [get_ports line_clk] -divide_by 1 [get_ports lane1_clk]

set all_chip_clocks [get_clocks {adc_clk line_clk ring_clk lane0_clk lane1_clk}]
set_clock_uncertainty -setup 0.30 $all_chip_clocks
set_clock_uncertainty -hold  0.05 $all_chip_clocks

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ------------------------------------------------------------------------------
# Operating mode
# ------------------------------------------------------------------------------

# The tester holds both test pins high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# Chains 0 to 5 (adc_clk)
# ------------------------------------------------------------------------------

set adc_inputs [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -max 10.0 $adc_inputs
set_input_delay -clock adc_clk -min  0.0 $adc_inputs

set adc_scan_outputs [get_ports {lane0_data[0] lane0_data[1] lane0_data[2] lane0_data[3] lane0_data[4] lane0_data[5]}]
set_output_delay -clock adc_clk -max 10.0 $adc_scan_outputs
set_output_delay -clock adc_clk -min  0.0 $adc_scan_outputs

# ------------------------------------------------------------------------------
# Chain 6 and lane outputs (line_clk)
# ------------------------------------------------------------------------------

set_input_delay -clock line_clk -max 10.0 [get_ports lane0_hold]
set_input_delay -clock line_clk -min  0.0 [get_ports lane0_hold]

set lane0_outputs [get_ports {lane0_data[6] lane0_data[7] lane0_data[8] lane0_data[9]}]
set_output_delay -clock lane0_clk -max 10.0 $lane0_outputs
set_output_delay -clock lane0_clk -min  0.0 $lane0_outputs

set lane1_outputs [get_ports {lane1_data[*]}]
set_output_delay -clock lane1_clk -max 10.0 $lane1_outputs
set_output_delay -clock lane1_clk -min  0.0 $lane1_outputs

# ------------------------------------------------------------------------------
# Chain 7 and register ring (ring_clk)
# ------------------------------------------------------------------------------

set ring_inputs [get_ports {ring_sel ring_sdi}]
set_input_delay -clock ring_clk -max 10.0 $ring_inputs
set_input_delay -clock ring_clk -min  0.0 $ring_inputs

set_output_delay -clock ring_clk -max 10.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min  0.0 [get_ports ring_sdo]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Resets and lane1_hold are not sampled by the tester's clocks. Each takes
# the clock of its own domain as a reference, and the bound below replaces
# the setup check, so the reference edge has no effect on timing.
set_input_delay 0.0 -clock adc_clk  [get_ports adc_rst_n]
set_input_delay 0.0 -clock line_clk [get_ports {line_rst_n lane1_hold}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

set async_inputs [get_ports {adc_rst_n line_rst_n ring_rst_n lane1_hold}]

# With the reset synchronizers bypassed, each reset pin reaches the reset
# pins of its whole domain. The path is bounded to one data clock period.
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# Hold against a clock that the input does not follow has no meaning
set_false_path -hold -from $async_inputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Each chain stays in one clock, and the clocks are not aligned at the
# tester. The functional paths between clocks are not captured while
# scan_en is high, but they keep the functional bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_clk]  -to [get_clocks {line_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks {adc_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {adc_clk line_clk}]
# Hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks adc_clk]  -to [get_clocks {line_clk ring_clk}]
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks {adc_clk ring_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {adc_clk line_clk}]
