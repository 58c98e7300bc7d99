.. ============================================================================
.. power_05_signoff.rst  Full sign-off of the release 1.2 layout
.. ============================================================================

=====================================
Power 05: Sign-off of Release 1.2
=====================================

1 Run
=====

The layout of attempt 2 (run power 03), rebuilt by ``make LAYOUT=power
final`` in the working tree with the plan's figures fixed in
``signoff/drtx_power.toml``, went through every group of the sign-off
command with ``--record``, which wrote the release 1.2 rows of
``runs/signoff.csv`` (``build/signoff/drtx_power``, 34 minutes with 8 jobs,
beside the full-deck DRC of run drc 03).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 141 s
   PASS  frozen       6 of 6 items passed, 209 s
   PASS  bench        17 of 17 items passed, 404 s
   PASS  slack        60 of 60 items passed, 508 s
   PASS  gatesim      24 of 24 items passed, 534 s
   PASS  clocks       33 of 33 items passed, 554 s
   PASS  ir           2 of 2 items passed, 692 s
   PASS  lvs          24 of 24 items passed, 1191 s
   PASS  drc          3 of 3 items passed, 2016 s
   OPEN  goals        7 of 8 items passed, 0 s
         fail core_logic_power_mw: 35.606 (at most 33.8) [open: ...]
   SIGNOFF OPEN drtx_power (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

Every check passed but the core power goal, which stands in the pending
list. The goals check against the plan of the Design Specification,
section 12.3, fixed before this run:

.. code-block:: text

   cells_resized  1949 (at most 1949)
   cells_added    0 (at most 0)
   cells_removed  0 (at most 0)
   cells_moved    0 (at most 0)
   nets_rerouted  3159 (at most 3159)

The frozen check found no change of logic, ports, pins, pin order, outline
or placement against release 1.1's final DEF, and equivalence compared the
layout with release 1.1's synthesized netlist. Static drop at virus power
is 4.23 mV on VDD and 4.01 mV on VSS, against 4.43 and 4.19 mV in release
1.1.

2 Before and after
==================

Table 1 compares release 1.1 (sign-off 04) with this run.

.. table:: Table 1. Release 1.1 and release 1.2

   ============================== ================ ================
   Figure                         Release 1.1      Release 1.2
   ============================== ================ ================
   Core logic power at virus      37.627 mW        35.606 mW
   Chip power at virus            132.115 mW       130.091 mW
   Setup slack, slow, func        +0.880159 ns     +0.623634 ns
   Hold slack, fast               +0.076286 ns     +0.063776 ns
   Clock skew, sign-off check     0.273 ns         0.387 ns
   Clock latency, sign-off check  1.929 ns         2.386 ns
   Clock pin slew, typical        100.4 ps         101.1 ps
   Port skew                      0.147 ns         0.173 ns
   Drop at virus, VDD / VSS       4.435 / 4.194 mV 4.234 / 4.014 mV
   Cell area                      512,739 µm²      502,311 µm²
   Cells resized                  --               1,949
   Nets rerouted                  22               3,159
   DRC, LVS                       pass, pass       pass, pass
   ============================== ================ ================

3 Not run
=========

The project's own checks and the drop run at BIST activity ran in the
release run, sign-off 05. The kit's extra DRC rules ran apart, in run
drc 03.
