.. ============================================================================
.. power_08_release_2_0.rst  Release 2.0 against release 1.1
.. ============================================================================

==========================================
Power 08: Release 2.0 Against Release 1.1
==========================================

1 Run
=====

Release 2.0 was built by ``make LAYOUT=drtx2 final`` at commit 431be98 and
checked by the sign-off command with ``--record`` (SIGNOFF PASS at drtx2,
29 checks passed). ``make LAYOUT=drtx2 power-breakdown`` then ran the power
check at virus, workload and BIST activity and sorted the power by class
and unit with ``scripts/power_breakdown.py``, as run power 01 did for
release 1.1. ``make LAYOUT=drtx2 sram-read-paths``, ``check-clock-tree``
and ``final-slack`` gave the read paths, the clock figures and the unit
slack on the routed and extracted layout. The census of release 2.0's
registers (``scripts/register_census.py`` on the same two power runs) gave
the register figures.

.. code-block:: text

   figures: power_mw=122.08 macro_power_mw=17.60 pad_power_mw=76.87
            core_logic_power_mw=27.607 setup_slack_ns=1.1749 hold_slack_ns=0.093921
   SIGNOFF PASS drtx2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Before and after
==================

Table 1 gives release 2.0 against release 1.1. Release 1.1's figures are
those of run power 01 and sign-off 04.

.. table:: Table 1. Release 2.0 against release 1.1

   =================================== ================= =================
   Figure                              Release 1.1       Release 2.0
   =================================== ================= =================
   Synthesized cells (sign-off)        18,390            17,387
   Registers                           4,894             3,946
   Decimator registers                 2,276             1,328
   Clock buffers, inverters and gates  1,179             816
   Core logic power, virus (mW)        37.63             27.61
   Core logic power, workload (mW)     36.70             26.80
   Core logic power, BIST (mW)         38.42             28.28
   Clock network power, virus (mW)     6.47              3.68
   Worst setup path                    +0.880 ns, SRAM   +1.175 ns, BIST
                                       read, lane 0      port A compare,
                                       slot 3 bit 16     lane 1 slot 3
   Worst SRAM read slack               +0.880 ns         +1.381 ns
   Decimator setup slack, routed       over 5 ns         +2.491 ns
   B_DOUT pin to register              440 to 1,590 µm   49.4 to 50.1 µm
   B_DOUT nets with a buffer           256 of 256        0 of 256
   Skew, adc / line / ring (ns)        0.225 / 0.275 /   0.226 / 0.323 /
                                       0.047             0.072
   Insertion from the PAD pin          1.94 ns at most   1.81 ns at most
   Worst hold slack                    +0.076 ns         +0.094 ns
   Starting utilization                51.96%            50.99%
   =================================== ================= =================

The clock network is the breakdown's clock buffers and gates with the
clock wires and the buffers' input pins: 3.77 + 2.69 mW in release 1.1,
4.61 mW after release 1.2's sizing, and 1.78 + 1.90 mW in release 2.0,
under release 1.2's figure as the release requires. The skew and insertion
are the project's clock tree check at the slow corner, over every register
and macro clock pin. The sign-off command's own clock_power_mw figure,
counted another way, is 4.83 mW.

3 By class and unit
===================

Table 2 gives the core logic power by class at virus activity.

.. table:: Table 2. Core logic power by class, virus activity (mW)

   ================================ =========== =========== ===========
   Class                            Release 1.1 Release 2.0 Change
   ================================ =========== =========== ===========
   Register data                    16.59       11.58       -5.01
   Register clock pins              9.01        6.65        -2.36
   Combinational logic              4.27        4.48        +0.22
   Clock buffers and gates          3.77        1.78        -1.99
   Clock wires and buffer inputs    2.69        1.90        -0.80
   Repair buffers                   1.04        0.93        -0.11
   Hold delay cells                 0.25        0.29        +0.03
   Total                            37.63       27.61       -10.02
   ================================ =========== =========== ===========

Table 3 gives it by unit.

.. table:: Table 3. Core logic power by unit, virus activity (mW)

   ================================ =========== ===========
   Unit                             Release 1.1 Release 2.0
   ================================ =========== ===========
   Decimator                        22.44       14.46
   Compressor                       2.03        1.97
   Packer                           0.93        0.85
   Lane buffers (two)               2.65        2.48
   Frame builders (two)             3.52        3.47
   Ring and register file           1.48        1.36
   BIST                             0.14        0.12
   ADC capture and resets           0.37        0.38
   Other                            0.71        0.66
   Clock trunks and branches        3.36        1.86
   ================================ =========== ===========

The decimator's 948 registers account for 6.93 mW of the register classes
(16.51 mW for 2,276 registers in release 1.1, 9.56 mW for 1,328 in
release 2.0, by the census), close to the 6.75 mW that the plan expected.
The clock trunks and branches fall by 1.50 mW, against 1.9 mW expected
from the sinks removed and the single trees together. The combinational
power rises by 0.22 mW, which is the zero-delay part of the deeper tree.
Its glitch power, about 3.4 mW more than release 1.1's by the estimate of
run power 07, is not in these figures.

4 Not checked
=============

The breakdown's split of a register's power into clock pin and data is an
estimate from the library's tables, as in run power 01. Glitch power is
counted by no run of the chip, only by the decimator estimate of run power
07. The census of release 2.0 ran on the two power runs above and was not
repeated at BIST activity.
