.. ============================================================================
.. power_07_glitch.rst  Decimator glitch power against stage depth
.. ============================================================================

======================================
Power 07: Decimator Glitch Power
======================================

1 Run
=====

The decimator's carry-save tree has 10 adder levels and takes a register
every STAGE_LEVELS levels (3 in release 1.1). Fewer stage registers save
clock and register power, but the deeper logic between them switches more
often before it settles, and the zero-delay activity of the sign-off power
check counts none of that. ``make glitch-estimate`` ran
``scripts/glitch_estimate.sh`` at STAGE_LEVELS of 3, 4, 5, 6, 7 and 10 (at 10
the tree holds no register). All figures are estimates from an unplaced
netlist at the typical corner (1.2 V, 25 °C, 100 MHz).

For each depth a copy of the decimator with TAPS = 79 was synthesized alone
at the slow corner, without constraints, so it was built for area. The timer
wrote an SDF of that netlist at the typical corner with a 10 ns clock. The
testbench ``tests/cases/glitch_decimator_tb.sv`` drove it with the virus
noise of the chip testbench (twelve tones of 300 LSB across 5 to 85 MHz, two
12-bit samples a word, capture_valid on every cycle) and the words changed
0.25 ns after the clock edge, as from the capture register. Each netlist ran
twice on the same stimulus, without timing and with the SDF, and every net
was counted over the same 2,000 cycles after 200 cycles of fill.

2 Method
========

The netlist is not placed, so each net gets the mean wire capacitance per
load pin of the routed release 1.1 decimator, 3.17 fF. It was taken from the
typical-corner parasitics of the drop run, over the 3,511 nets with fanout 1
to 8 that reach a D or Q pin of a decimator register. The timer used this
load for the cell delays, and wires add no delay of their own. The outputs
carry 8 fF.

A net's transitions are counted once a time step, from its value at the end
of the last step, so delta-cycle events of the zero-delay run do not count.
Switching energy is 0.5 C V² a transition, with C the sum of the typical
Liberty capacitance of the load pins and the wire. The glitch share is the
difference of the two runs' switching power on logic nets over the
annotated run's. Internal power came from the timer's power report with the
counted transitions set on every pin of each net (duty 0.5), so it follows
the Liberty tables at each pin's slew. The clock and its net are ideal and
are left out of both runs.

3 Netlists
==========

Table 1 gives the netlists. The slack is the worst setup slack at the
typical corner.

.. table:: Table 1. Netlists by stage depth

   ============= ======= =========== ==============
   STAGE_LEVELS  Cells   Registers   Slack (ns)
   ============= ======= =========== ==============
   3             7,694   2,246       7.48
   4             7,235   1,888       6.92
   5             6,973   1,654       6.65
   6             6,816   1,568       6.04
   7             6,759   1,497       5.86
   10            6,729   1,328       3.92
   ============= ======= =========== ==============

The synthesis self-check proved each netlist against its source, and each
pair of runs gave the same outputs over the window.

4 Glitch power
==============

Table 2 gives the transitions and switching power on the logic nets, those
driven by a cell that is not a register.

.. table:: Table 2. Logic nets, zero-delay and annotated runs

   ============= ============ ============ ============ ============ ============ =======
   STAGE_LEVELS  Zero delay   Annotated    Zero delay   Annotated    Glitch       Glitch
                 (per cycle)  (per cycle)  (mW)         (mW)         (mW)         share
   ============= ============ ============ ============ ============ ============ =======
   3             2,580        3,931        2.377        3.395        1.018        30.0%
   4             2,535        4,327        2.497        3.971        1.474        37.1%
   5             2,528        4,660        2.541        4.397        1.857        42.2%
   6             2,502        4,846        2.581        4.689        2.109        45.0%
   7             2,501        5,081        2.600        4.982        2.382        47.8%
   10            2,562        6,168        2.701        6.176        3.475        56.3%
   ============= ============ ============ ============ ============ ============ =======

The settled activity barely moves with depth, while the annotated activity
grows by 57% from 3 to 10 levels. Glitches also add internal power, in the
logic cells and at the D pins of the registers that take the tree's
outputs. Table 3 gives it, with the decimator's total cell power in the
annotated run.

.. table:: Table 3. Internal power and total glitch power (mW)

   ============= ========== ========== ============ ============ ========== ======== ==========
   STAGE_LEVELS  Logic,     Logic,     Registers,   Registers,   Glitch,    Glitch,  Decimator,
                 zero       annotated  zero         annotated    internal   total    annotated
   ============= ========== ========== ============ ============ ========== ======== ==========
   3             1.219      1.857      14.892       15.146       0.892      1.910    21.735
   4             1.176      2.016      12.515       12.771       1.097      2.571    19.871
   5             1.208      2.211      10.967       11.197       1.233      3.090    18.839
   6             1.192      2.313      10.394       10.615       1.342      3.451    18.577
   7             1.190      2.438      9.924        10.127       1.451      3.834    18.472
   10            1.191      2.857      8.806        8.940        1.800      5.276    18.818
   ============= ========== ========== ============ ============ ========== ======== ==========

At the release depth of 3 the sign-off check misses about 1.9 mW of the
decimator's power, 9% of the annotated 21.7 mW.

5 Against the register saving
=============================

A register that goes saves its own internal and leakage power and its share
of the clock network. From the per-instance power of release 1.1 at virus
activity, that is 6.49 µW for the mean of the 2,276 decimator flops and
1.32 µW of clock network (6.468 mW of clock buffers and clock wires over
4,894 registers), 7.81 µW in all. Table 4 sets the registers saved against
the growth of the glitch power from STAGE_LEVELS = 3. The last column is
the difference of the decimator's annotated power with each register's
clock network share added, which also counts the changed data power of the
registers themselves.

.. table:: Table 4. Saving against STAGE_LEVELS = 3 (mW)

   ============= ========== ========== =============== ========== ============
   STAGE_LEVELS  Registers  Register   Glitch growth   Net        Net from
                 removed    saving                     saving     total power
   ============= ========== ========== =============== ========== ============
   4             358        2.796      0.660           2.136      2.338
   5             592        4.624      1.180           3.444      3.679
   6             678        5.296      1.541           3.755      4.054
   7             749        5.851      1.923           3.927      4.253
   10            918        7.171      3.365           3.805      4.130
   ============= ========== ========== =============== ========== ============

Every candidate saves power net of its glitches. The saving is highest at 7
levels and falls again at 10, where the glitch growth takes 47% of the
register saving. With a per-register figure of 5.2 µW in place of 7.81 µW
the net saving at 6 and 7 levels is the same, 1.98 and 1.97 mW, and at 10
levels it is 1.41 mW.

6 Output
========

The summary and the STAGE_LEVELS = 3 annotated run:

.. code-block:: text

   STAGE_LEVELS  removed  saved  glitch_growth    net  measured_net
              7      749  5.851          1.923  3.927         4.253
             10      918  7.171          3.365  3.805         4.130

   GLITCH OUTPUT DELAY 0.170 ns
   GLITCH SIGNATURE 29340b7f VALID 2000 UNKNOWN 0
   GLITCH RUN PASS

A run in which the timed simulation was given no SDF stopped with
``Error: clock to output is 0.000 ns without and 0.000 ns with the SDF``.
A second stimulus (seed 2) at 3 and 10 levels gave glitch shares of 30.0%
and 56.3% again, and total glitch power within 0.01 mW.

7 Not checked
=============

- The netlists are not placed, sized for timing or buffered, and the wires
  have no delay. Routed wires, clock skew and repair buffers change the
  arrival times, and with them the glitches.
- The block is synthesized for area with plain flops, while the chip uses
  scan flops and a timing-driven netlist. The release depth has 2,246
  registers here against 2,276 on the chip.
- The simulator's path delays are inertial, so a pulse shorter than a
  cell's delay is dropped. Partial-swing pulses, which draw some power, are
  not counted.
- The tones come from the testbench's own generator, so the frequencies
  and phases differ from those of the chip testbench's virus run.
- Annotation through the testbench's $sdf_annotate was compared once with
  the simulator's own SDF option, which reported every cell matched. The
  two gave 3,931 and 3,942 logic transitions a cycle at 3 levels.
- Timing at the slow corner was not checked. At 10 levels the typical
  slack of the unplaced block is 3.9 ns.
