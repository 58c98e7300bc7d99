.. ============================================================================
.. rtl_01_reset_handshakes.rst  Resets during BIST, release 2.0.1 and 2.1
.. ============================================================================

======================================
RTL 01: Reset Handshakes, RTL Runs
======================================

1 Cause
=======

Four defects of release 2.0.1 (and of releases 1.0 to 1.2, which share the
logic) came from the resets of the handshakes between the ring and the data
domains. The runs of this record were made for the first three; the fourth
was found after them.

A ring reset cleared the BIST sequencer's start toggles, flush request and
run index, while each engine, reset only by its own domain, kept its last
start and its march. The cleared toggle then read as a new start, or the end
of the old march matched the next request's toggle, so a new run could end
early or run an engine on SRAMs that the old march still used. The lane
buffers stayed flushed while the old engine ran, so the new run made no flush
edge and set no buffer-reset flag, and lanes enabled after the reset lost
groups without a count.

The line side raised the buffer-reset flag only on a rise of its flush. A
BIST run already held the flush high, so an ADC reset during a run emptied
the buffers again and was not reported.

The status transfer cleared its snapshot in the asynchronous branch of the
source domain's reset. A reset falling at the ring edge that takes the
snapshot could load a mix of the count and 0 into the ring, which a
zero-delay run cannot show.

The same reset cleared the acknowledge, while the ring's request was cleared
only by the ring reset. A request that stood at 1 as the source domain
entered reset waited through the whole reset, so the ring kept the count it
had taken last, and returned it to reads during the reset and up to the
first snapshot after it, against the Interface Specification, section 7.4
(values at most 16 ring_clk periods old). No run of this record shows it;
the cause was read from release 2.0.1's and release 2.1's status transfers.

2 Fix
=====

Release 2.1 (``release2/patches/02_reset_handshakes.patch``) resets the data
domains' ends of the BIST and status handshakes by the ring reset, released
through a synchronizer in each data domain, and stops the march at a reset
of either domain. A march stopped by a reset of its own domain is reported
done and failed. A reset of either data domain raises a buffer-reset event
held through the reset and carried by that domain's status snapshot, and the
ring reports each run's start. The snapshot is reset by the ring reset only,
and the source answers a request with a load and then an acknowledge, both
only out of its own reset; while the source domain is in reset, the ring
reads its counts as 0. The Design Specification, section 14, gives the
design and the proof of the snapshot's stability.

3 Runs
======

``make LAYOUT=drtx2 reset-handshake-runs`` builds the testbench of release
2.1 twice, on release 2.0.1's RTL and on release 2.1's, and runs 16 lines of
three tests, written from the Interface Specification: a ring reset at
points over a run followed by a new request (``bist_ring_reset``) or by
enabled lanes (``bist_ring_lanes``), and an ADC reset during a run followed
by FLAGS reads (``bist_adc_flags``). The target fails unless every line
fails on release 2.0.1 and passes on release 2.1. Table 1 gives the result
of the run that the testbench's author made before the target existed, with
six runs at a time.

.. table:: Table 1. Reset runs (wall seconds)

   === ===================================================== ======== ==== ======== ====
   No. Plusargs                                              2.0.1    s    2.1      s
   === ===================================================== ======== ==== ======== ====
   0   +test=bist_ring_reset +reset_at_us=20                 FAIL     0.4  pass     3.2
   1   +test=bist_ring_reset +reset_at_us=102 +seed=2        FAIL     2.7  pass     5.1
   2   +test=bist_ring_reset +reset_at_us=210                FAIL     1.9  pass     4.7
   3   +test=bist_ring_reset +reset_at_us=260 +seed=3        FAIL     2.5  pass     4.7
   4   +test=bist_ring_reset +reset_at_us=330                FAIL     2.1  pass     4.8
   5   +test=bist_ring_reset +reset_at_us=390 +seed=4        FAIL     2.2  pass     5.1
   6   +test=bist_ring_lanes +reset_at_us=20                 FAIL     0.3  pass     0.5
   7   +test=bist_ring_lanes +reset_at_us=150 +seed=2        FAIL     1.6  pass     1.4
   8   +test=bist_ring_lanes +reset_at_us=300                FAIL     2.7  pass     2.4
   9   +test=bist_ring_lanes +reset_at_us=390 +seed=3        FAIL     2.2  pass     2.4
   10  +test=bist_adc_flags +reset_at_us=5                   FAIL     0.2  pass     5.5
   11  +test=bist_adc_flags +reset_at_us=60 +seed=2          FAIL     0.7  pass     5.1
   12  +test=bist_adc_flags +reset_at_us=205 +seed=3         FAIL     1.1  pass     5.7
   13  +test=bist_adc_flags +reset_at_us=300                 FAIL     1.9  pass     4.8
   14  +test=bist_adc_flags +reset_at_us=400 +seed=4         FAIL     2.0  pass     4.6
   15  +test=bist_adc_flags +reset_at_us=120 +reset_ns=3000  FAIL     0.7  pass     4.2
   === ===================================================== ======== ==== ======== ====

On release 2.0.1 each run stops at its first error, for example:

.. code-block:: text

   ERROR  BIST ended 326080 ns after its request, before its shortest run
   ERROR  FLAGS bit 2 lost an event (0x0000)
   ERROR  lane 0 sent no frame in 15360 ns

A sweep of the reset point in steps of 10 µs from 5% to 95% of a run, 43
points for each test, passed on release 2.1 in all 129 runs. Release 2.0.1
passed the two ring tests only at 200 to 205 µs, where the reset lands next
to the hand-over from engine A to engine B at 204.8 µs, which is why line 2
resets at 210 µs. The earliest ADC reset point is 5 µs, because the FLAGS
read that clears the run's own flags ends about 4.5 µs after the request.

The same 16 lines are an extra bench of ``signoff/drtx2_layout.toml``, so
the sign-off command runs them on release 2.1. The 14 bench lines of
``design_drtx2.json``, both ``+test=bist_reset`` lines, the eight directed
runs and the counter testbench passed on release 2.1.

4 Snapshot assertion
====================

The status transfer's assertion ``a_snapshot_stable`` requires the snapshot
to be unchanged since the last ring edge at every edge where the ring takes
it. To see it fail, it was added by hand to release 2.0.1's status transfer
and the bench of release 2.0.1 was run with ``+test=reset`` and
``+test=reset_min`` (seeds 1 and 2). All three runs stopped on it in the line
domain's transfer, at 302.3, 56.5 and 56.6 µs, where the ring took a
snapshot that the line reset had just cleared; the simulator's lines stand
in the tools folder's log excerpts, under run rtl 01. On release 2.1 it held
in every run above.

5 Not checked
=============

The runs are zero-delay RTL runs, and metastability is not simulated, so the
snapshot's stability at a reset that falls within a ring edge's setup and
hold window rests on the proof of the Design Specification, section 14.2.
A data-path reset held across a ring reset and released after it is
modelled by the testbench's flag checks but driven by no run. The buffer
flags may also show while the reset is held; on release 2.1 they never did.
No run of the bench reads FRAMES or DISCARDS while its domain is in reset,
or before the domain's first snapshot after the reset, so release 2.1's
rule that the counts then read 0 (Interface Specification, section 2.2) is
not run by the bench.
