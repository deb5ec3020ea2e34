Release 1.0
===========

Release 1.0 is the state of commit 31e08ee. In a fresh clone of the
repository with an empty ``build/`` folder, ``make signoff`` at 8 threads
rebuilt revision A from RTL to GDS, then revision B's metal-only fix and its
GDS. It then ran ``signoff run --release`` on both configurations, with the
project's own floorplan, scan-shift, reset and XOR checks, and built and read
back both revisions' hand-off views. Both revisions ended **SIGNOFF PASS** in
a release run:

- ``signoff/oru.toml``: 30 checks passed.
- ``signoff/oru_revb.toml``: 31 checks passed.

In both runs the ``record`` check compared 18 figures with
``runs/signoff.csv`` and found them within its bounds. In a release run,
signoff leaves out the kit's extra DRC rule parts for a design of over 10,000
cells. Their separate runs are described below.

How the run went
----------------

The clone was made at commit 4e00b18, and ``make signoff`` was started there
with an empty build folder on 2026-12-23 at 21:22 UTC.

- Revision A reached GDS at 23:08.
- Revision B's fix reached GDS at 23:34.
- Both sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own``. The
  Makefile had passed ``--record`` together with ``--release``, and signoff
  does not accept the two flags together.
- The project's own checks then ran on both final databases, followed by the
  views. The run ended with exit code 2.

Commit 31e08ee changed three things:

- Release runs now pass ``--release`` alone.
- The timing models are written without the SDC's input drivers (see Views).
- The integration notes say so.

That commit was pulled into the clone before the first invocation reached
its views step, so the views were built by commit 31e08ee's scripts.

``make signoff`` was then run again in the same clone, from 23:52 to 00:52
UTC. The layouts were not rebuilt: the flow's stamps hold the content of
every stage's inputs, and commit 31e08ee changes none of them. Changed files:

- ``Makefile``
- ``flow/scripts/views.tcl``
- ``flow/scripts/check_views.tcl``
- ``doc/integration.rst``

That second invocation ran these steps:

1. Both release sign-offs.
2. The own checks and their fault cases on both revisions.
3. ``check-views`` and its fault cases.

It ended with exit code 0. ``../shared/lock`` was reachable from the clone,
and signoff's ``lock`` check compared it.

Flow of the first invocation
----------------------------

Stage times, at 8 threads (``flow.txt``):

- synthesis: 62 s
- global placement: 282 s
- placement: 365 s
- clock tree: 130 s
- global route: 128 s
- detailed route: 2,752 s
- two repair rounds after routing: 1,273 s and 586 s
- useful skew: 569 s
- final: 85 s
- revision B's fix: 983 s, and its final stage 93 s

The flow's final timing is the same as that of the layouts signed off before
(runs ``f_useful_skew`` and ``i_revision_b``). Hold slack is +0.243 ns at the
slow corner and +0.101 ns at the fast corner in both revisions.

.. list-table:: Flow's final timing, slow corner (ns)
   :header-rows: 1

   * - Revision
     - Setup
     - Hold
   * - A
     - +0.006
     - +0.243
   * - B
     - +0.005
     - +0.243

Sign-off
--------

The excerpts in ``signoff_oru.txt`` and ``signoff_oru_revb.txt`` are from the
second invocation. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Verdict
     - SIGNOFF PASS, 30 passed (N/A: frozen, rebuilt, levels, faults)
     - SIGNOFF PASS, 31 passed (N/A: rebuilt, levels, faults)
   * - Setup, slow corner, func and bist
     - +0.006203
     - +0.004595
   * - Setup, slow corner, shift
     - +1.659603
     - +1.658198
   * - Hold, fast corner
     - +0.100526
     - +0.100757
   * - Hold, slow corner
     - +0.242603
     - +0.242581
   * - Frozen
     - --
     - 7 of 7; 0 cells added, removed, resized or moved; 262 nets rerouted
   * - Logic cells
     - 58,258
     - 58,371 (its patched RTL)
   * - Die
     - 3,659,153 um2
     - 3,659,153 um2
   * - IR drop
     - 0.27%
     - 0.27%
   * - Mutants, all and control
     - 93.3% and 100%
     - 93.3% and 100%
   * - Coverage, lines and branches
     - 98.3% and 97.8%
     - 98.3% and 97.8%
   * - DRC (main deck), router
     - 0 markers, 0 violations
     - 0 markers, 0 violations

Own checks
----------

The excerpt is in ``own_checks.txt``.

Revision A's final database:

- ``check_floorplan``: 8 of 8. Its fault cases: 6 of 6.
- Scan shift through all 16 chains passes. Its fault cases: 4 of 4.
- The four-state reset run passes. Its fault cases: 2 of 2.

Revision B's final database:

- The XOR of the 11 layers below Metal1 against revision A is identical. Its
  fault cases: 4 of 4.
- ``check_floorplan``: 8 of 8. Its fault cases: 6 of 6.
- Scan shift passes.
- The four-state reset run passes.

Views
-----

``check-views`` passed 29 of 29 (``views.txt``):

- Both revisions' netlists, with the SPEF and the hand-off SDC, give the
  sign-off slack of every mode and corner within 1 ps.
- Both LEFs put all 553 signal pins on their stated sides and layers.
- Revision B's LEF is identical to revision A's.

The check's fault cases passed 4 of 4.

The timing models are now written from the functional SDC without its two
``set_driving_cell`` lines. ``write_timing_model`` counts the clock port's
driver into every arc, and a chip's SDC then adds its own. The integrator's
view therefore counted that driver twice: 0.095 ns at the slow corner and
0.033 ns at the fast corner.

The model figures below come from behind a wrapper that applies the hand-off
SDC once. The netlist's port paths are given beside them.

.. list-table:: Revision A, functional mode (ns)
   :header-rows: 1

   * - Corner
     - Model setup / hold
     - Before this change (run h_views)
     - Netlist port paths
   * - Slow
     - 0.5824 / 0.2376
     - 0.6622 / 0.3344
     - 0.3219 / 0.3526
   * - Typical
     - 2.0370 / 0.1253
     - 2.0777 / 0.1753
     - 1.8731 / 0.1968
   * - Fast
     - 2.7976 / 0.0584
     - 2.7667 / 0.0864
     - 2.7075 / 0.1095

Setup through the model is now 0.08 ns closer to the netlist's at the slow
corner.

Hold through the model is now 0.115 ns below the netlist's at the slow
corner, and 0.051 ns below it at the fast corner. Its worst path is the
clock-to-output of ``rel_data[50]``. The wrapper turns each output budget,
which is set against a reference register, into a number. For an output's
hold it takes the reference's late clock arrival. The late and early
arrivals differ by 0.190 ns at the slow corner (1.9959 and 1.8058 ns) and by
0.088 ns at the fast corner. The driver that the old model counted twice had
hidden most of that difference.

The model is therefore pessimistic for hold, by up to that spread, and still
optimistic for setup, by the 5% derates that it leaves out. The check allows
0.5 ns, and revision B's figures are within 2 ps of revision A's.

Whole DRC deck with its extra parts
-----------------------------------

``signoff/oru_deck.toml`` runs the kit's whole deck on a revision's final
GDS, with ``--only drc -j 2``. It was run twice on the release clone's GDS of
each revision (runs deck_a and deck_b).

First attempt, beside the release run, from 2026-12-23 23:40 UTC:

- The front-end part (41 rules), the back-end part (540 rules) and the wells
  part (9 rules) ended by 00:03 UTC. Their reports hold no marker.
- The extra part is the kit's maximal rule set, run flat on one thread. It
  started at 23:41 UTC in both runs. It had not ended at 04:40 UTC, after
  almost 5 hours, when the session's end stopped both runs.
- A diagnostic run of the kit's maximal deck, started by hand at 02:11 UTC
  in deep mode with 4 threads, had not ended either. It used about one core.

Second attempt, on 2026-12-24 from 04:58 UTC, beside the diagnostics and
windowed runs below and one CI run:

- The wells, front-end and back-end parts ended at 05:09, 05:17 and 05:25
  UTC. Again their reports hold no marker, in both runs.
- The extra part started at 05:02 UTC in both runs. KLayout holds its output
  until the end, so its progress can't be read from its log.
- At 09:30 UTC neither run had ended. A read of each process's memory for
  the deck's buffered per-rule lines (a diagnostic, not its report) found
  216 of the deck's rules done in deck_b, at the latch-up rules, and 86 in
  deck_a, at Metal1; every rule done had 0 errors.
- **Both runs ended with PASS**, drc 3 of 3 items, exit 0:

  - deck_b at 09:52 UTC. Its extra part ran 17,368 s (4 h 49 min) and
    printed 292 rule lines, none with an error: ``Number of DRC errors for
    maximum rule set: 0``.
  - deck_a at 10:05 UTC. Its extra part ran 18,120 s (5 h 2 min), with 292
    rule lines, none with an error, and the same total of 0.

  signoff noted that the kit's two SRAM types are black boxes, not checked
  inside, and that density was not checked (the block has no metal fill).
  The outputs are in ``deck.txt``.

So the whole deck with its extra part has run on both revisions' final GDS
and found no marker. The first attempt, stopped by the session's end after
almost 5 hours, was just short of the 5 hours that the flat extra part needs.

Why the flat run is slow
~~~~~~~~~~~~~~~~~~~~~~~~

A third copy of the kit's maximal deck ran unchanged on revision A's checked
GDS from 05:52 UTC, flat on one thread. A small Ruby file loaded ahead of it
(``klayout -rm``) wrote the time at which each of the deck's top-level lines
started. This was a diagnostic only.

- The deck's layer derivations took 29 minutes before the first slow line.
- One derivation, ``Abut_PWell_Tie_NAct = NAct.ext_interacting(Abut_PWell_Tie)``,
  then took 2 h 9 min alone (06:21 to 08:30 UTC). A likely cause, not
  confirmed: the abutted substrate ties merge into strips along the 2.2 mm
  rows, and the deck's interaction test compares each N+ Activ shape with
  whole strips.
- The rule Act.c (``GatPoly.ext_enclosed(Act_Nsram, 0.23.um, metric:
  projection)``) followed at 08:30 UTC. It had not ended when the diagnostic was
  stopped at 09:30 UTC, after an hour, although it took 4 s on the largest
  piece below.

The same deck ran on pieces clipped from that GDS. Its time for the
derivation above grows with the square of the piece's width:

.. list-table::
   :header-rows: 1

   * - Piece (um)
     - Whole deck
     - That derivation
   * - 282 x 405
     - 3 min 17 s
     - 13 s
   * - 564 x 405
     - 6 min 52 s
     - 62 s
   * - 1128 x 405
     - 16 min 43 s
     - 253 s
   * - 282 x 810
     - 6 min 33 s
     - 40 s

Rule Act.c took 4 s on the 1128 x 405 um piece.

The extra part in windows
~~~~~~~~~~~~~~~~~~~~~~~~~

``make deck-tiles`` and ``make revb-deck-tiles`` (commit 92f8edd, in the
release clone) run the kit's maximal deck, unchanged, flat on one thread, on
4 x 4 overlapping windows of the GDS that sign-off's DRC reads
(``build/signoff/oru/drc/checked.gds`` of the release run, and its revision B
twin; the kit's SRAMs are abstracts there). Each window is its core box with a
border of 40 um, twice the deck's longest reach (20 um, LU.a). A marker counts
once, in the window whose core holds its centre; markers that the cut makes
lie in the border and are counted apart. The check is
``signoff/check_deck_tiles.py``. It stands in for the flat run of the extra
part, and gave the same result (no marker) five hours sooner. It is not
signoff's check.

.. list-table::
   :header-rows: 1

   * - Revision
     - Windows
     - Failed
     - Markers
     - Markers from the cut
     - Time (6 windows at a time)
   * - A
     - 16
     - 0
     - 0
     - 31,933
     - 08:20 to 08:43 UTC
   * - B
     - 16
     - 0
     - 0
     - 31,933
     - 08:21 to 08:45 UTC

``make check-faults-deck-tiles`` gave 4 of 4 cases as required: windows cut
through the logic pass, so the cut's markers are not counted; an added
P+ Activ island in an NWell with no tie (LU.a) and a Metal1 square of
0.04 um2 (M1.d) fail, the square counted once although its centre lies on the
line between two cores; a missing top cell and a missing deck fail. The
outputs are in ``deck_tiles.txt``.

Commands
--------

.. code-block:: text

   git clone <repository> release && cd release     # commit 4e00b18, then 31e08ee
   make signoff THREADS=8                           # 21:22 to 23:49, exit 2 (sign-off refused the flags)
   git pull                                         # commit 31e08ee, before the views step
   make signoff THREADS=8                           # 23:52 to 00:52, exit 0
   signoff run signoff/oru_deck.toml --only drc -j 2 --out build/signoff/deck_a
   signoff run signoff/oru_deck.toml --only drc -j 2 -D flow=build/revb/flow \
       -D design=eco/revb/design.json --out build/signoff/deck_b
   git pull                                         # commit 92f8edd
   make deck-tiles THREADS=6                        # 08:20 to 08:43, exit 0
   make revb-deck-tiles THREADS=6                   # 08:21 to 08:45, exit 0
   make check-faults-deck-tiles                     # exit 0, 4 of 4 cases
   # second flat attempt: the two signoff runs above again, from 04:58; ended 10:05 (A), 09:52 (B), both PASS
