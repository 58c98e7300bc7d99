.. ============================================================================
.. route_04_global_route_gate.rst  Overflow found by the global route bars
.. ============================================================================

===================================
Route 04: Overflow at Global Route
===================================

1 Run
=====

``flow/check_global_route.tcl`` runs after the flow's global route and its
repairs. It routes all nets again, counts the gcell edges over capacity and
times the functional mode with the test pins held low. Detailed routing
starts only with no overflow, setup WNS of -0.10 ns or better and hold WNS
of -0.05 ns or better. The first run stopped there:

.. code-block:: text

   Overflowing gcell edges               2          0
   Setup WNS (ns)                    0.610     -0.100
   Hold WNS (ns)                     0.101     -0.050

2 Diagnosis
===========

Both edges lie at (2318, 1303) to (2333, 1310) um, at the north-east corner
of the lane 1 SRAMs, with a vertical capacity of 17 tracks and 18 nets,
mostly capture data of lane 1 on their way from the pin channel to the
registers between the quads. A lower derating of Metal2 (0.60, 0.55) did
not change the capacity there, while Metal4 and Metal5, derated by 0.15,
had room.

3 Fix
=====

``flow/route_layers.tcl`` sets the derating of Metal4 and Metal5 to 0.05 for
the router alone, so placement keeps the floorplan's settings.

.. table:: Table 1. Global route bars

   ========================== ========== ==========
   Figure                     Before     After
   ========================== ========== ==========
   Overflowing gcell edges    2          0
   Setup WNS (ns)             0.610      0.614
   Hold WNS (ns)              0.101      0.032
   ========================== ========== ==========
