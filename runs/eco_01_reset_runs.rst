.. ============================================================================
.. eco_01_reset_runs.rst  Reset during BIST before and after the ECO
.. ============================================================================

=====================================
ECO 01: Reset During BIST, RTL Runs
=====================================

1 Cause
=======

A reset of the ADC or line domain stops the BIST engine of that domain
asynchronously. In release 1.0 the engine's memory enables and its BIST_EN
output both come from registers that the reset clears, so the SRAM saw
BIST_EN fall at the edge right after an access. The macro forbids an access
at the edge before or after a change of BIST_EN. The wrapper's assertion of
that rule was disabled while its domain was in reset, so the runs passed.

2 Runs
======

``make eco-reset-runs`` builds the testbench twice and runs
``+test=bist_reset`` with ``+reset_side=adc`` and ``+reset_side=line`` on
each build. The first build is the released RTL and testbench with only the
ECO's checks applied: the wrapper's assertion no longer disabled in reset,
and the SRAM model's check of the rule at its own pins. The second is the
fully patched copy, with the BIST_EN trail register. The target fails unless
the released runs show the violation and the patched runs pass. With the
checks left out (``ECO_CHECKS=``) it failed, as it must:

.. code-block:: text

   released adc: the quiet-cycle rule was not seen to fail

On the released RTL both sides fail, at all four macros of the lane under
test, and the assertion stops the run:

.. code-block:: text

   24210.000 ns  ERROR  drtx_tb.dut.u_core.u_lane0.u_buffer.slot[3].u_sram.u_macro port A: BIST_EN fell by the edge at 24210.000 ns, access 0, before 1
   369796.817 ns  ERROR  drtx_tb.dut.u_core.u_lane1.u_buffer.slot[3].u_sram.u_macro port B: BIST_EN fell by the edge at 369796.817 ns, access 0, before 1

Each of these lines is followed by the wrapper's failed assertion
(``a_bist_change_quiet`` in lane 0, ``b_bist_change_quiet`` in lane 1),
which ends the run; the simulator's lines stand in the tools folder's log
excerpts, under run eco 01.

On the patched copy both pass:

.. code-block:: text

   patched adc: BENCH PASS
   patched line: BENCH PASS

3 Strikes across the march
==========================

``+strike_cycles=N`` moves the bench's reset by N cycles of the reset
domain's clock. The runs of Table 1 placed the reset on each kind of march
cycle. They were run once, in plain Verilator with the sign-off command's options,
seed 1 and a 10 ns period, and the step that each offset hits was read from
a temporary probe that is not part of the testbench. The offsets hold only
for that build.

.. table:: Table 1. Reset strikes, release 1.0 and release 1.1 RTL

   ====== ========== ============================================ ========= =========
   Side   N          Reset lands on                               1.0       1.1
   ====== ========== ============================================ ========= =========
   adc    0          lane 0, read of element 1                    fail      pass
   adc    1          lane 0, write of element 1                   fail      pass
   adc    -1000      lane 0, write of element 0                   fail      pass
   adc    4000       lane 0, read of element 3 (descending)       fail      pass
   adc    8585       lane 0, last access                          fail      pass
   adc    8586       lane 0, the cycle after the last access      fail      pass
   adc    8610       lane 1, before its first access              pass      pass
   adc    8611       lane 1, just after its first access          fail      pass
   line   0          lane 1, write of element 3                   fail      pass
   line   -5422      lane 1, before its first access              pass      pass
   line   -5421      lane 1, just after its first access          fail      pass
   line   4818       lane 1, just after its last access           fail      pass
   line   -10686     lane 0, read of element 2                    fail      pass
   ====== ========== ============================================ ========= =========

Where release 1.0 passes, no access lies within a cycle of the change, so the
rule holds there too. The strikes 8586 and 8611 on the ADC side and 4818 on
the line side also run in the release 1.1 sign-off configuration.

4 Whole testbench
=================

On the patched copy the twelve runs of the design file and the three further
runs of the sign-off configuration print BENCH PASS, both in the project's
simulator build and in plain Verilator. Without a strike offset the runs'
logs equal those of the ECO RTL without the model's check, to the finish
time. With the ECO's OR reduced to the engine's own value in a scratch copy,
both reset runs fail through the model's check while ``+test=bist`` passes.

5 Not run
=========

A reset within the first 418 accesses of lane 0's march on the ADC side
cannot be placed by the bench, whose status read after the request ends
later. The other strikes of Table 1 are not in the sign-off configuration.
