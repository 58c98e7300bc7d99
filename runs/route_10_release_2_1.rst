.. ============================================================================
.. route_10_release_2_1.rst  Layout of release 2.1
.. ============================================================================

=================================
Route 10: Layout of Release 2.1
=================================

1 Runs
======

Release 2.1 is laid out by release 2.0's flow (``make LAYOUT=drtx2 final``)
with no change of setting, from the netlist to the GDS in about two minutes
at four threads. Table 1 gives the two layouts made.

.. table:: Table 1. Release 2.1 layouts

   ======= ================================== ========= ======== ======== ===================
   Layout  Logic                              Core      Setup    Hold
                                              power     (ns)     (ns)     Result
                                              (mW)
   ======= ================================== ========= ======== ======== ===================
   A       Engine's march reset as an AND of  --        --       --       stopped at the
           two synchronized resets                                        clock tree
   B       Reset pins ANDed ahead of one      27.66     +1.062   +0.078   SIGNOFF PASS
           synchronizer in each data domain                               (sign-off 08)
   ======= ================================== ========= ======== ======== ===================

Layout A was stopped at the clock tree, because synthesis warned that the
AND of two synchronizer outputs, each changing on the domain's clock, could
pulse the march's reset. Release 2.1 combines the two reset pins ahead of a
synchronizer of its own instead, and the warning is gone. Adding the status
transfer's assertion changed neither the netlist nor the DEF, byte for byte.

2 Result
========

Layout B has 3,965 registers (19 more than release 2.0), 17,408
synthesized cells and a starting utilization of 51.01%, in the floorplan
check's band of 50% to 54%. The floorplan check passed with no miss: the
die is 2769 x 3175 µm (aspect 1.147), the keep-out holds no cell, row, wire
or via, every pad is on its planned edge, and all 3,965 registers are on
the eight chains. Global routing used Metal2 to Metal5 with no overflow:

.. code-block:: text

   Metal2          382159         52226           13.67%             0 /  0 /  0
   Metal5         1834049         88112            4.80%             0 /  0 /  0
   Total          3969867        285263            7.19%             0 /  0 /  0

Detailed routing and the routed database's ECO stage ended with no
violation and no antenna violation. The TopMetal2 spacing check found no
pair of wide lines closer than 5 µm. The sign-off figures are those of
sign-off 08. Unit slack on the final layout, at the slow corner:

.. code-block:: text

   decimator                                 1.926     1328
   lane_0                                    1.442      541
   lane_1                                    1.278      541
   bist                                      1.059      256

3 Not checked
=============

The kit's extra DRC rules are run apart, in run drc 05.
