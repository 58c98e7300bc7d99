.. ============================================================================
.. route_01_stock_tree.rst  Stock clock tree taken to a routed layout
.. ============================================================================

===========================
Route 01: Stock Clock Tree
===========================

1 Run
=====

The placed design as handed over was taken through the flow's own clock
tree, routing and final stages, without fill or seal ring, and timed on the
extracted final DEF in every mode. The tree builder ran with its defaults
from each input pad. Table 1 gives its own figures, from estimated wires.

.. table:: Table 1. Stock tree as built

   ========== ================ ======== ==========
   Clock      Latency (ns)     Skew     Wire (mm)
   ========== ================ ======== ==========
   adc_clk    1.69 to 1.77     79 ps    94.4
   line_clk   1.57 to 1.62     57 ps    37.6
   ring_clk   1.62 to 1.64     26 ps    11.7
   ========== ================ ======== ==========

2 Findings
==========

The tree met the limits, but its structure followed no plan. adc_clk had up
to 14 levels, mostly inverter pairs. Each SRAM's B_CLK and the gate of its
capture registers hung on different leaf buffers, and the lane clock pads
hung on leaf buffers of the same level as the lane output registers, the
arrangement that fails the 0 ns output hold. The global route left one gcell
edge a track over its adjusted capacity, and detailed routing ended with no
violation and no antenna fault.

The flow times one functional SDC with the test pins free. In the shift mode
of sign-off the scan-in pins, whose minimum input delay is 0 ns against the
clock at its pin, missed hold by up to 1.0 ns, which no stage of the flow
could see.

Table 2 gives the figures of the extracted layout.

.. table:: Table 2. Stock tree, extracted

   ================================ ======== ========
   Figure                           slow     fast
   ================================ ======== ========
   Setup WNS, func (ns)             0.403    4.005
   Hold WNS, func (ns)              -0.051   0.006
   Hold WNS, shift (ns)             -0.997   -0.513
   Insertion from the pad, adc_clk  1.64     -
   Insertion from the pad, line_clk 1.48     -
   Skew, adc_clk (ns)               0.23     -
   Skew, line_clk (ns)              0.19     -
   Skew, ring_clk (ns)              0.07     -
   ================================ ======== ========

3 Outcome
=========

The tree is planned in ``flow/cts.tcl`` (route 02), and the shift-mode hold
is repaired by the ECO stage (route 05).
