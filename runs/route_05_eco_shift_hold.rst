.. ============================================================================
.. route_05_eco_shift_hold.rst  Shift-mode hold repaired by the ECO stage
.. ============================================================================

================================
Route 05: ECO for Shift Hold
================================

1 Cause
=======

The flow repairs against one SDC, the functional one with scan_en and
test_mode free. In the shift mode the scan-in pins lane0_hold and ring_sdi
carry 0 ns of minimum input delay against their clock at its pin, while the
clock reaches the registers about 4 ns after the pin, half of it in the
board's driver charging the bond pad. The routed layout therefore missed
hold in shift mode alone:

.. code-block:: text

   u_core.u_lane0.u_hold_sync.stage1$_DFF_PP0_/D         4.16    2.20   -1.96 (VIOLATED)
   u_core.u_status_adc.count[23]$_DFFE_PP0P_/SCD         3.27    2.21   -1.06 (VIOLATED)

2 Fix
=====

``flow/eco.tcl`` runs on the routed database. It reads all three mode SDCs,
extracts the routed wires and defines six scenes (func, shift and bist at
the slow and fast corners). It removes the fillers, repairs slew, setup and
hold with a hold margin of 0.05 ns across all scenes, places only the new
and resized cells, routes the touched nets again and puts the fillers back.
It added 389 hold buffers on 49 endpoints, and the detailed route of the
ECO ended with no violation.

.. table:: Table 1. ECO on the routed database, worst of each mode

   ================== ========== ==========
   Scene              Before     After
   ================== ========== ==========
   func slow, setup   0.200      0.199
   func fast, hold    0.028      0.090
   shift slow, hold   -1.871     0.172
   shift fast, hold   -0.877     0.090
   ================== ========== ==========

3 Unchecked
===========

The ECO's slacks come from the flow's own extraction. The sign-off timing of
the final layout (route 08) confirms them.
