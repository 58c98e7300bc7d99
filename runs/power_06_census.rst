.. ============================================================================
.. power_06_census.rst  Register census of release 1.1
.. ============================================================================

========================================
Power 06: Register Census of Release 1.1
========================================

1 Run
=====

``scripts/register_census.py`` read the two power runs of release 1.1 that
run power 01 sorted: the virus activity of the drop run (``build/drtx_eco/ir``,
window 54,674 to 80,274 ns, 2,560 adc_clk cycles) and the sustained
throughput run (``build/drtx_eco/workload_power``, 32,414 to 211,774 ns,
17,936 cycles). Both runs share one netlist. For each flip-flop the script
traces the CLK net back through buffers and clock gates to the clock pad.
It divides the Q transition rate by that clock's frequency to get the
fraction of cycles on which the flop takes a new value ("load"), and takes
the flop's power from ``power/instances.tsv``. Registers are grouped by unit
and by RTL name. ``scripts/stage_levels.py`` works out the decimator's
reduction plan from the RTL. No sign-off run was repeated. ``make LAYOUT=eco
register-census`` runs both power runs again and then these two commands,
which made the figures here:

.. code-block:: text

   python3 scripts/register_census.py --run virus=build/drtx_eco/ir \
     --run workload=build/drtx_eco/workload_power --stage-levels --rtl build/drtx_eco/src/rtl \
     --registers build/drtx_eco/synth/drtx_chip.registers.tsv \
     --json build/drtx_eco/census/register_census.json > build/drtx_eco/census/register_census.txt
   python3 scripts/stage_levels.py --rtl build/drtx_eco/src/rtl \
     --registers build/drtx_eco/synth/drtx_chip.registers.tsv \
     --json build/drtx_eco/census/stage_levels.json > build/drtx_eco/census/stage_levels.txt

.. code-block:: text

   virus: 4894 registers, mean load 27.1%, 23.2% never toggle, 30 clock gates, register power 24.050 mW, their clock pins 8.990 mW (of which the clock wire's charge of the pins 1.533 mW)
   workload: 4894 registers, mean load 25.9%, 18.3% never toggle, 30 clock gates, register power 23.437 mW, their clock pins 8.983 mW (of which the clock wire's charge of the pins 1.532 mW)

The trace finds 3,557 registers on adc_clk, 1,000 on line_clk and 337 on
ring_clk. 1,072 registers sit behind the 30 clock gates. Every ungated
register's CLK pin toggles at twice its pad's frequency, and every gated
register's at its gate's GCLK rate; the script checks both. Register power
here is the flops' own internal, switching and leakage power: 24.05 mW at
virus activity. Power 01's 25.6 mW also counts the clock wire's charge of the
register clock pins, 1.53 mW. The clock-pin power, 8.99 mW, is that wire
charge plus the library's clock-edge energy with data quiet. Power 01's
class "register clock pins" has 9.009 mW; the small gap is there because
power 01 charges gated pins at the full clock rate.

2 By unit
=========

Table 1 gives the units. Load is the mean over the bits of the new values
per clock cycle. Random data changes a bit on about half of its loads.

.. table:: Table 1. Registers by unit

   ========================= ===== ============ ====== ====== ============= =============
   Unit                      Bits  Clock        Gated  Load   Power mW      Clock pin mW
                                                       virus  virus / wkld  virus
   ========================= ===== ============ ====== ====== ============= =============
   decimator                 2,276 adc          0%     50.1%  16.51 / 16.17 5.650
   compressor                  564 adc          85%    6.8%   1.572 / 1.569 0.283
   packer                      201 adc          59%    11.5%  0.596 / 0.577 0.209
   lane 0 / 1 buffer         2x314 adc, line    41%    4.3%   0.854 / 0.796 0.486
   lane 0 / 1 builder        2x226 line         0%     18.5%  1.147 / 1.083 0.561
   status transfer, adc+line   288 own, ring    0%     0.9%   0.768 / 0.764 0.451
   register file and ring      140 ring         0%     0.0%   0.151 / 0.151 0.087
   configuration transfer       56 own, ring    0%     0.0%   0.146 / 0.146 0.083
   BIST control and engines    252 all three    86%    0.0%   0.090 / 0.089 0.046
   capture and resets           37 own          0%     33.1%  0.221 / 0.217 0.088
   ========================= ===== ============ ====== ====== ============= =============

For the two lanes the table gives lane 0's power and pins; lane 1 differs by
less than 0.03 mW. The capture row holds capture_word (24 bits, loads 48.9%),
capture_valid, the reset synchronizers and the lanes' hold synchronizers.

3 The decimator
===============

The decimator's registers load on every clock cycle. None of its 2,276
flops has an enable: synthesis made every one a plain ``$_DFF_PN0_``, and
none sits behind a clock gate. capture_valid is set after reset and then
stays high (``drtx_adc_capture.sv``), and it did not toggle in either window.
So the filter takes a sample on every adc_clk cycle and has no idle cycles
to gate.

.. code-block:: text

   virus: decimator 2276 registers, 0.0% with an enable, 0.0% behind a gate, clock runs on 100.0% of cycles; bits change on 50.1% of cycles on average, 97.7% of bits on at least 40%, 0.5% never
   workload: decimator 2276 registers, 0.0% with an enable, 0.0% behind a gate, clock runs on 100.0% of cycles; bits change on 48.2% of cycles on average, 97.0% of bits on at least 40%, 0.4% never

A bit that changes on x% of cycles takes a new value on x% of cycles. The
register still loads on the other cycles, but the value it loads is the old
one. A clock gate could close on those cycles only if the enable logic knew
in advance that D equals Q. For data, that means comparing D with Q before
the edge, which is not an enable that the RTL has. The 11 bits that never
toggle at virus activity are valid_line (9), dec_valid and one folded_carry
bit. valid_line and dec_valid stay at 1 because valid never falls, not
because of any enable. The folded_carry bit is data that did not change in
the virus window; it toggles at workload activity.

.. table:: Table 2. Decimator registers by stage

   ==================== ===== ======= ======== ======== =============
   Stage                Bits  Load    mW virus mW wkld  Clock pin mW
   ==================== ===== ======= ======== ======== =============
   delay lines            815 50.9%   5.910    5.779    2.023
   pair subtraction       400 50.6%   3.010    2.929    0.993
   tree[3]                599 50.3%   4.365    4.286    1.487
   tree[6]                228 50.0%   1.624    1.604    0.566
   tree[9]                 82 48.3%   0.573    0.564    0.204
   constant fold           55 44.3%   0.369    0.356    0.137
   output stages           58 49.8%   0.405    0.398    0.144
   I path                  22 49.2%   0.155    0.156    0.055
   control                 17 23.5%   0.099    0.099    0.042
   ==================== ===== ======= ======== ======== =============

The delay lines are odd_line (480), even_line (324), odd_tail (6) and
even_tail (5). The pair subtraction is low_sum, high_sum (140 each) and
low_delayed (120). The fold has 27 folded_sum bits (synthesis removed
folded_sum[0], which nothing reads) and 28 folded_carry bits.

4 Gating candidates
===================

A group with an enable is either behind a gate or a synchronous enable that
synthesis made a ``$_DFFE_`` with mux feedback. Its enable is settled before
the clock edge, so a gate could use it instead of the mux. The census lists such a group when no bit of it loads on half the
cycles. The most that a group can save is its clock-pin power on the cycles
when no bit loads: (1 - widest bit's load / clock-run fraction) times its
clock-pin power. This assumes that all bits load on the same cycles, so it
is an upper bound. A data word is often loaded on more cycles than its
busiest bit changes. Some of the rows at virus activity (the full list is
in the output):

.. code-block:: text

   unit:group                                                  bits   kind   load widest   runs     pin    save
   u_core.u_status_adc:snap_count                                64 enable    0.0    0.0  100.0   0.159   0.159
   u_core.u_status_line:snap_count                               64 enable    0.0    0.5  100.0   0.159   0.158
   u_core.u_lane1.u_builder:frames_count                         32 enable    0.0    0.5  100.0   0.080   0.079
   u_core.u_lane0.u_builder:frames_count                         32 enable    0.0    0.5  100.0   0.079   0.079
   u_core.u_lane0.u_buffer:a_din                                 32 enable   13.6   15.9  100.0   0.079   0.067
   u_core.u_lane0.u_builder:window_low                           32 enable   15.6   17.9  100.0   0.079   0.065
   u_core.u_packer:write_data                                    32 enable   27.3   31.3  100.0   0.079   0.055
   u_core.u_cfg_line:dest_config                                 16 enable    0.0    0.0  100.0   0.040   0.040
   u_core.u_status_adc:count                                     64 enable    0.0    0.0  100.0   0.040   0.040
   u_core.u_compressor:store[*].sample                          480  gated    3.1    3.9    6.2   0.074   0.028
   total                                                       1709                               1.914   1.661

The candidates are:

* the status snapshots and counters;
* the lane builders' frame counters and windows;
* the lane buffers' write data, pointers and commit copies;
* the packer's write data;
* the register file's and ring's words, and the configuration words.

Together they are 1,709 bits with 1.91 mW of clock pins, and a gate could
save at most 1.66 mW of it at virus activity (1,793 bits and 1.82 mW at
workload, where the CRC remainders also qualify). Registers without an
enable whose bits change on fewer than 10% of cycles add 246 bits and at
most 0.54 mW. A gate for them needs new enable logic. They are the
builders' frame_pointer and start_threshold, the Gray pointers and their
synchronizers, the compressor's exponent flags and valid_line. The existing
gates are already tight: the compressor's 16 store gates open on 6.2% of
cycles, and the lane capture gates on 0 to 18%. Both BIST engine gates and
the packer's discard-counter gates stayed shut in both windows.

The bound ignores the cost of a new gate (about 2 µW for each
sg13g2_slgcp_1 at virus activity in power 01) and of any enable logic. It
also ignores the leaf clock buffers that a gate would stop, which would add
to the saving. Gating across the whole chip is therefore worth at most
about 2.2 mW (1.66 + 0.54), while the decimator alone has 5.65 mW of clock
pins and 16.5 mW of register power. The groups that load on most cycles,
with a bit that changes on at least half of them, are the decimator and the
data paths that run at the sample rate. Those data paths are the capture
word, the compressor's scaling stages, the builders' CRC, words and phase
counters, and the packer's base:

.. code-block:: text

   Groups that load on most cycles at virus: a bit changes on at least 50% of cycles
   u_core.u_decimator                           23  2255   16.389    5.598
   total                                        49  2514   18.129    6.240

The compressor's gated store shows what a gate does not stop. Its 480 bits
draw 1.087 mW, of which only 0.074 mW is clock pins. Their D pins follow a
shared bus that changes on 48% of cycles (``d_load_mean`` of the group in
the JSON).

5 STAGE_LEVELS
==============

``scripts/stage_levels.py`` repeats ``digit_table``, ``input_height``,
``dadda_target`` and ``reduction_plan`` on the 79-tap coefficients. It finds
1,053 input bits and 10 levels. Table 3 gives the bits at each value of K.
Apart from the tree, a change of K also changes the I path's delay line,
even_line, (I_TAP + 1) * 12 bits with I_TAP = 19 + LATENCY - 3, and the valid
line, LATENCY - 1 bits. The mW column prices those bits at their mean power
per bit at virus activity, 7.12 µW.

.. table:: Table 3. Decimator register bits for each STAGE_LEVELS

   == ===================== ===== ======= ========= ========== ===== =========
   K  Tree bits by level    Tree  Latency even_line valid_line Total mW
   == ===================== ===== ======= ========= ========== ===== =========
   2  803, 435, 228, 107    1,573 11      336       10         1,919 +4.82
   3  599, 228, 82          909   10      324       9          1,242 0
   4  435, 107              542   9       312       8          862   -2.71
   5  316                   316   8       300       7          623   -4.41
   6  228                   228   8       300       7          535   -5.03
   7  156                   156   8       300       7          463   -5.55
   8  107                   107   8       300       7          414   -5.90
   9  82                    82    8       300       7          389   -6.07
   10 none                  0     7       288       6          294   -6.75
   == ===================== ===== ======= ========= ========== ===== =========

The plan agrees bit for bit with release 1.1's synthesis at K = 3:

.. code-block:: text

   tree[3]: plan 599, kept 599, removed 0, every column as planned
   tree[6]: plan 228, kept 228, removed 0, every column as planned
   tree[9]: plan 82, kept 82, removed 0, every column as planned

Synthesis dropped no tree bits, so there is no difference to explain. The
sign-correction constant enters only at the fold, not in the tree, and
every tree bit toggled in both windows. The final layout has the same
counts. The latency is 6 + TREE_STAGES, with TREE_STAGES = 1 + the number
of registered levels.

6 Checks of the script
======================

The script stops rather than printing zeros. These inputs each made it stop
with exit status 1:

.. code-block:: text

   virus: /tmp/w/bad/missing/activity/activity.tcl is missing
   /tmp/w/bad/garbled/activity/activity.tcl:5000: cannot read the numbers of 'set "::so::activity(_15608_.B1)" {0 0.5x}'
   virus: u_core.u_decimator.odd_line[7]$_DFF_PN0_.Q has no activity
   /tmp/w/bad/extra/activity/activity.tcl:91574: cannot read 'set "::so::activity(x.Q)" {1 0.5}'
   virus: 4893 flip-flops in /tmp/w/bad/nopow/power/instances.tsv, 4894 in the netlist
   u_core.u_lane0.u_buffer.b_addr[0]$_DFFE_PN0P_: clock passes sg13g2_and2_1 clkbuf_leaf_2__00600_, which is neither a buffer nor a clock gate

The inputs were copies under ``/tmp``: an activity file left out, a number
garbled, one Q pin dropped, a line added after the table, one flop row taken
from ``instances.tsv``, and one clock buffer renamed to an AND gate in the
netlist. A coefficient table with one entry missing also made
``stage_levels.py`` stop.

7 Not checked
=============

* The loads are per bit. The activity gives no joint toggles, so how often
  a whole word loads is not measured, only bounded below by its busiest bit.
* The savings are clock-pin power only, at the typical corner, and no
  gated netlist was built or timed.
* The STAGE_LEVELS powers count only the registers. They leave out the
  clock buffers that fewer registers would need, the extra glitching of a
  deeper unregistered tree (the sign-off command does not count glitch
  power), and the setup slack at 100 MHz of a tree with fewer registers.
* No other K was synthesized.
* Both windows are from release 1.1; release 1.2 changed no logic, but its
  own runs were not read.
