# ==============================================================================
# drtx_func.sdc  Functional mode timing constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name adc_clk  -period 10.0 [get_ports adc_clk]
create_clock -name line_clk -period 10.0 [get_ports line_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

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

# The layout flow sets DRTX_TEST_PINS_FREE. It then leaves scan_en and the
# BIST engines free and times the scan-in pins from 0 ns, so that one SDC
# gets the hold repair of the shift and bist modes as well.
set test_pins_free [expr {[info exists ::env(DRTX_TEST_PINS_FREE)] && $::env(DRTX_TEST_PINS_FREE)}]

# Test pins are held low on the board in operation
set_case_analysis 0 [get_ports test_mode]
if {!$test_pins_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# The BIST engines are stopped while the lanes carry traffic, and their own
# paths into the SRAMs are timed in the bist mode instead.
if {!$test_pins_free} {
    set_case_analysis 0 [get_pins {u_core.u_bist_engine_a.running*/Q}]
    set_case_analysis 0 [get_pins {u_core.u_bist_engine_b.running*/Q}]
}

# ------------------------------------------------------------------------------
# Board
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 5.0 [all_outputs]

# ------------------------------------------------------------------------------
# ADC interface (adc_clk)
# ------------------------------------------------------------------------------

# The ADC gives no hold figure, so its minimum delay is taken as 0
set adc_inputs [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -max 4.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# ------------------------------------------------------------------------------
# Lane interfaces (lane0_clk, lane1_clk)
# ------------------------------------------------------------------------------

# The serializer gives no hold figure, so it is taken as 0
set lane0_outputs [get_ports {lane0_data[*]}]
set_output_delay -clock lane0_clk -max 4.5 $lane0_outputs
set_output_delay -clock lane0_clk -min 0.0 $lane0_outputs

set lane1_outputs [get_ports {lane1_data[*]}]
set_output_delay -clock lane1_clk -max 4.5 $lane1_outputs
set_output_delay -clock lane1_clk -min 0.0 $lane1_outputs

# ------------------------------------------------------------------------------
# Register ring (ring_clk)
# ------------------------------------------------------------------------------

set ring_inputs [get_ports {ring_sel ring_sdi}]
set_input_delay -clock ring_clk -max 16.0 $ring_inputs
set_input_delay -clock ring_clk -min  2.0 $ring_inputs

# ring_sdi is also the scan-in of chain 7, timed from 0 ns in shift
if {$test_pins_free} {
    set_input_delay -clock ring_clk -min 0.0 [get_ports ring_sdi]
}

set_output_delay -clock ring_clk -max 28.0 [get_ports ring_sdo]
set_output_delay -clock ring_clk -min -2.0 [get_ports ring_sdo]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------

# Resets and lane holds change at any time. Each takes the clock of the
# domain that synchronizes it as a reference, and the bound below replaces
# the setup check, so the reference edge has no effect on timing.
set_input_delay 0.0 -clock adc_clk  [get_ports adc_rst_n]
set_input_delay 0.0 -clock line_clk [get_ports {line_rst_n lane0_hold lane1_hold}]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]

set async_names {adc_rst_n line_rst_n ring_rst_n lane0_hold lane1_hold}
if {$test_pins_free} {
    # Scan enable reaches every domain, and only needs a reference
    set_input_delay 0.0 -clock ring_clk [get_ports scan_en]
    lappend async_names scan_en
}
set async_inputs [get_ports $async_names]

# Each of these meets a two-flop synchronizer first, or is static while
# its clocks run, so the path is bounded to one data clock period.
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# Hold against a clock that the input does not follow has no meaning. In the
# layout flow lane0_hold keeps its hold check, because it is the scan-in of
# chain 6 in shift.
if {$test_pins_free} {
    set_false_path -hold -from [get_ports [lsearch -all -inline -not $async_names lane0_hold]]
} else {
    set_false_path -hold -from $async_inputs
}

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# adc_clk, line_clk and ring_clk have separate sources. Every path between
# them ends at a synchronizer or at data held stable by a synchronized
# handshake, so only its length is bounded, to one data clock period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks adc_clk]  -to [get_clocks {line_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks {adc_clk ring_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks {adc_clk line_clk}]
# Hold between unrelated clocks has no meaning
set_false_path -hold -from [get_clocks adc_clk]  -to [get_clocks {line_clk ring_clk}]
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks {adc_clk ring_clk}]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks {adc_clk line_clk}]
