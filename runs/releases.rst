Releases
========

A release is one commit of the flow, with the figures of the ``make
signoff`` run that built it. The newest comes first.

Release 1.4
-----------

Release 1.4 is commit ``8e75a13``. The commits after it added run
records, documents and a reading script that the release does not run.
One ``make signoff`` from a clean checkout of it (run 54, 2026-12-27,
eight cores) took 3 h 59 min 11 s and gave:

================  ===================  ========================================================
Level             Verdict              Checks
================  ===================  ========================================================
``txs_lane``      SIGNOFF PASS         27 passed; ``lock`` N/A (no locked copy beside a fresh
                                       clone), ``frozen``, ``antenna``, ``rebuilt``,
                                       ``levels``, ``goals`` and ``faults`` N/A
``linnet_txs``    SIGNOFF FAIL in the  28 passed, ``record`` failed against release 1.3's
                  run, then SIGNOFF    figures (cell area 3,836.4 against 4,172.4 um2, wire
                  PASS with            232,141 against 246,943 um); on the same databases
                  ``--record``         ``--record`` gave 28 passed and wrote the figures;
                                       ``lock`` N/A as above, ``frozen``, ``antenna``,
                                       ``rebuilt`` and ``faults`` N/A
Project checks    9 passed, 1 failed   latency, four-state on the RTL and on the routed
                                       netlists, scan shift on both routed levels, flat
                                       timing, floorplan on the placed and the routed top
                                       passed; the top's sign-off failed on ``record``
================  ===================  ========================================================

``signoff/pending`` is empty at the release, and ``make handoff`` built
the hand-off views and the stand-alone SDCs from run 54's databases in
that run. The top holds 1,790 hold buffers. Run 54's record is in
``runs/top_hold_buffers.rst`` (Release run).

Release 1.3
-----------

Release 1.3 is commit ``de7c9f3``. The commit that recorded it
(``a758381``) added run records and documents only. One ``make signoff``
from a clean checkout of it (run 43, 2026-12-26, eight cores) took 3 h 6
min 31 s and gave:

================  ===================  ========================================================
Level             Verdict              Checks
================  ===================  ========================================================
``txs_lane``      SIGNOFF PASS         27 passed; ``lock`` N/A (no locked copy beside a fresh
                                       clone), ``frozen``, ``antenna``, ``rebuilt``,
                                       ``levels``, ``goals`` and ``faults`` N/A
``linnet_txs``    SIGNOFF PASS         29 passed, ``record`` against run 40's recorded figures
                                       included; ``lock`` N/A as above, ``frozen``,
                                       ``antenna``, ``rebuilt`` and ``faults`` N/A
Project checks    10 passed, 0 failed  latency, four-state on the RTL and on the routed
                                       netlists, scan shift on both routed levels, flat
                                       timing, floorplan on the placed and the routed top
================  ===================  ========================================================

``signoff/pending`` is empty at the release, and the hand-off views of
``make handoff`` were built from run 43's databases in that run. The top
holds 7,152 hold buffers, above the plan's aim of well under 2,000. Run
43's record is in ``runs/top_last_misses.rst``.

Release 1.2
-----------

Release 1.2 is the flow of commit ``d9dde75``. The commit that recorded it
(``2603006``) added run records and documents only. Its sign-off is run 42
(run 40's ``make signoff`` of ``92c5348`` from a clean checkout up to the
routed top, then the ECO and every later stage again with ``d9dde75``,
2026-12-26, eight cores):

================  ===================  ========================================================
Level             Verdict              Checks
================  ===================  ========================================================
``txs_lane``      SIGNOFF PASS         27 passed; ``lock`` N/A (no locked copy beside a fresh
                                       clone), ``frozen``, ``antenna``, ``rebuilt``,
                                       ``levels``, ``goals`` and ``faults`` N/A
``linnet_txs``    SIGNOFF PASS         29 passed, ``record`` against run 40's recorded figures
                                       included; ``lock`` N/A as above, ``frozen``,
                                       ``antenna``, ``rebuilt`` and ``faults`` N/A
Project checks    10 passed, 0 failed  latency, four-state on the RTL and on the routed
                                       netlists, scan shift on both routed levels, flat
                                       timing, floorplan on the placed and the routed top
================  ===================  ========================================================

``signoff/pending`` is empty at the release. The hand-off views of ``make
handoff`` were built from run 42's databases in that run. One ``make
signoff`` from a clean checkout of ``d9dde75`` itself was not run. Run 43
did so for release 1.3, whose flow differs from it only by a setting that
is off by default. The top holds 7,152 hold buffers, above the plan's aim
of well under 2,000.

Release 1.1
-----------

Release 1.1 is commit ``529dbe1``. One ``make signoff`` from a clean
checkout of it (run 24, 2026-12-25, eight cores) took 3 h 41 min 30 s and
gave:

================  ===================  ========================================================
Level             Verdict              Checks
================  ===================  ========================================================
``txs_lane``      SIGNOFF PASS         27 passed; ``lock`` N/A (no locked copy beside a fresh
                                       clone), the rest N/A as in run 13
``linnet_txs``    SIGNOFF FAIL         27 passed; failed ``ir`` (VDD 2.82% against 2%) and
                                       ``electrical`` (slew, 19 pins at FF up to 344.4 ps on
                                       one net); ``lock`` N/A as above
Project checks    8 passed, 2 failed   failed: the top's sign-off and the netlist four-state
                                       check
================  ===================  ========================================================

Items in ``signoff/pending`` at the release commit:

- ``xprop_netlist``: the netlist four-state check, 668 errors on the routed
  netlist (``scan_out[6:0]``) and unknown accumulator bits in the lanes'
  synthesized netlists. Its fixes are in ``runs/xprop_netlist.rst``.

The IR and slew misses were not in ``signoff/pending``. Each was listed
with its figure and cause, and run 30 closed both. The design was not
signed off at this release. The hand-off views of ``make handoff`` were
built from run 24's databases in that run.

On the current checkout, ``make signoff TXS_M5_EXTRA= TXS_MAX_FANOUT=0``
builds release 1.1's flow (``flow/linnet_txs/config.mk``).

Release 1.0
-----------

Release 1.0 is commit ``b9b3f08``. One ``make signoff`` from a clean
checkout of it (run 23) took 4 h 39 min 19 s. It had the lane signed off
and the top failing ``routing`` (four violations at a supply-via stack
added after routing) and ``electrical`` (a stale pending slew row).
``runs/top_last_misses.rst`` keeps its record.
