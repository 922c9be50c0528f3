Implied replacement in the random phase of bit 1
================================================

The stalls test with ``+implied_only`` sets CONTROL bits 0 and 1 for its
first phase of long stalls (450 messages, stalls of up to 90 cycles in 3% of
the cycles) and then runs its other phases with bit 1 clear. In the bench
run of release 1.2 (``+test=stalls +seed=2 +implied_only``) that phase
ended with::

    NOTE long stalls with implied-only conflation: CONFLATED_MESSAGES rose by 0, longest stall 90 cycles

so implied replacement under bit 1 was tested by the directed cases alone.
These runs ask whether another seed of the same run reaches one. The
testbench is unchanged, and only the seed differs.

Probe
-----

``tests/implied_probe.sv`` is bound into ``mbp_conflate`` and counts,
at each core clock edge out of reset with the enable and ``implied_only``
both set, the implied offers, those that found a waiting implied entry of
their level, the replacements (an offer with ``replace``) and the counted
ones (the candidate not leaving at that edge). It prints its first five
replacements as they happen and one ``PROBE`` line of counts at the end. ``make REVISION=final implied-probe
IMPLIED_PROBE_SEEDS="..."`` runs ``+test=stalls +implied_only`` once for each
seed in the simulator, with the probe compiled beside the bench, and prints
a row for each run. A run fails when the bench fails, and the target cannot
pass without exactly one probe line in each run (without the probe file it
stopped with ``0 probe lines``).

To see that the probe finds a replacement, ``IMPLIED_PROBE_TEST=+test=conflation``
ran the directed cases, which replace implied levels under bit 1::

    plusargs                                     bit 1 cycles   full  implied  matching  replaced  counted
    +test=conflation +seed=1                             4420      0       10         5         5        5

All runs below used two threads.

Seeds in the simulator
----------------------

Seeds 1 to 60 ran on the RTL of commit 9c931fd, and seeds 2, 3, 8, 27 and 30
again on release 1.2's RTL (commit e31b8cd) with the same figures. Seed 2
gives the release's result::

    plusargs                                     bit 1 cycles   full  implied  matching  replaced  counted
    +test=stalls +implied_only +seed=2                   1818    397      138         0         0        0

None of its 138 implied offers found a waiting implied entry of its level,
and in 397 of the 1,818 cycles with bit 1 set every slot held an outright
message. Twelve of the 60 seeds made at least one implied replacement (table
below). In seeds 1 to 30 the bench's own ``CONFLATED_MESSAGES rose by``
figure for the phase equals the probe's counted replacements in every run,
because under bit 1 an outright entry is never a candidate.

Seed 27 failed, with and without the probe and on both RTL versions, in a
later phase with bit 1 clear::

    [8409.063 ns] cycle 9928: stalls of hundreds of cycles with the enable at 1: the longest stall was 0 cycles

That phase stalls ``pub_ready`` in 2% of its cycles, and with this seed it
drew no stall at all, which the bench checks. The same seed passes without
``+implied_only`` and in Verilator, so it is a gap of the stimulus, not of
the RTL, and must not be chosen.

Seeds in Verilator
------------------

The sign-off runs the bench in Verilator, where a seed takes another course
(seed 8 ends the first checkpoint with 66 implied messages against 74 in
the simulator). The probe was not compiled there, so the bench's
``CONFLATED_MESSAGES rose by`` line stands in for the counted replacements.
A replacement whose candidate leaves at the same edge is not counted, so
this line can miss some. Four calls of ``signoff run --only bench`` on a
temporary copy of the configuration, whose design description listed twelve
runs of ``+test=stalls +seed=N +implied_only`` each, covered seeds 1 to 48.
All 48 runs passed.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - Simulator, replaced
     - Simulator, counted
     - Verilator, counted
   * - 3, 6, 42
     - 2
     - 2
     - 0
   * - 8
     - 3
     - 2
     - 0
   * - 17, 29, 32
     - 1
     - 1
     - 0
   * - 18, 20, 23
     - 0
     - 0
     - 1
   * - 21
     - 0
     - 0
     - 2
   * - 30
     - 3
     - 1
     - 1
   * - 31
     - 3
     - 3
     - 0
   * - 38
     - 3
     - 0
     - 0
   * - 44
     - 2
     - 1
     - 0
   * - 55
     - 1
     - 1
     - not run
   * - Every other seed of 1 to 48
     - 0
     - 0
     - 0

Seed 30 is the only one of seeds 1 to 48 that is seen to reach an implied
replacement in both simulators.

Proposed bench run
------------------

The final revision's bench already has the twelve runs that the sign-off
allows, so the proposal replaces a seed. In
``designs/yardang_mbp_final.json``, ``"+test=stalls +seed=2 +implied_only"``
would become ``"+test=stalls +seed=30 +implied_only"``. The run still checks
the whole stalls test with its first phase under bits 0 and 1, and now
reaches three implied replacements in the simulator (one counted, two whose
candidate left at that edge) and one in Verilator. The design description
itself is unchanged.

With that list in a temporary configuration, ``signoff run --only
design,bench,coverage`` passed on the RTL of commit 9c931fd::

    PASS  design       14 of 14 items passed, 6 s
    PASS  coverage     5 of 5 items passed, 91 s
    PASS  bench        16 of 16 items passed, 94 s
    NOTE long stalls with implied-only conflation: CONFLATED_MESSAGES rose by 1, longest stall 88 cycles

Coverage came out as in the release 1.2 sign-off, lines 99.623% (793 of 796)
and branches 99.448% (360 of 362).

Not checked: the mutant and gate-level checks with the proposed list,
Verilator on release 1.2's RTL, and seeds past 48 in Verilator. Note that
the bench still does not require a replacement under bit 1 (it skips its
"nothing was removed" check while bit 1 is set), so a later change of the
RTL or of the stimulus could move seed 30 off its replacement without a
failure. ``make implied-probe`` and the bench's note show it again.
