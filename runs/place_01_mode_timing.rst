.. ============================================================================
.. place_01_mode_timing.rst  Placed timing in every mode
.. ============================================================================

================================
Place 01: Timing in Every Mode
================================

1 Run
=====

The chip at 79 taps went through the floorplan, placement, scan stitching and
the clock tree at four threads. Each mode's SDC was then read on the database
after the tree, at the slow corner with placement parasitics
(``scripts/mode_timing.tcl``).

2 Findings
==========

Setup and hold were met in func and bist, but shift missed hold:

.. code-block:: text

   MODE func    worst slack max 0.522   worst slack min  0.194
   MODE bist    worst slack max 0.522   worst slack min  0.194
   MODE shift   worst slack max 2.804   worst slack min -1.413

   u_core.u_lane0.u_hold_sync.stage1$_DFF_PN0_/D       2.00   0.58  -1.41 (VIOLATED)
   u_core.u_ring.segment[0]$_DFFE_PN0P_/D              1.53   0.93  -0.60 (VIOLATED)
   u_core.u_bist_engine_b.step[6]$_DFFE_PN0P_/SCD      1.99   1.87  -0.12 (VIOLATED)

The flow repaired against the functional SDC only. There the scan-in pins
lane0_hold and ring_sdi are not timed from 0 ns, and the case analysis that
stops the BIST engines also stopped their gated clocks, so the scan paths
into the engines had no hold check. The same run also showed a -23.9 ns
setup path from test_mode to ring_sdo, because the flow left test_mode free
against a 28 ns output delay.

3 Fix
=====

The flow's variant of the functional SDC now holds test_mode at 0, leaves
scan_en and the BIST engines free, and times the scan-in pins from 0 ns, so
one repair covers the hold of all three modes. The sign-off modes are
unchanged. On the same database the variant showed the -1.41 ns hold miss
for the repair to fix and no setup artefact. The ECO stage of the routed
flow repairs all three modes as well (route 05).

.. table:: Table 1. Worst slack of the flow's SDC on the same database (ns)

   ================= ========== ==========
   Figure            Before     After
   ================= ========== ==========
   Setup             -23.867    0.522
   Hold              0.194      -1.413
   ================= ========== ==========

Hold reads worse after the change because the repair now sees the shift and
bist paths that it had missed.
