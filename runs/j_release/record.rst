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

``signoff/oru_deck.toml`` ran the kit's whole deck on the release clone's
final GDS of each revision. It used ``--only drc -j 2``, beside the release
run, with each run's processes first in line for the out-of-memory killer.

- deck_a: revision A's GDS, from 23:40 UTC.
- deck_b: revision B's GDS, from 23:40 UTC.

In both runs the front-end part (41 rules), the back-end part (540 rules) and
the wells part (9 rules) ended by 00:03 UTC, and their reports hold no
marker. The extra part is the kit's maximal rule set, run flat on one thread.
It started at 23:41 UTC in both runs and had not ended at 04:40 UTC, after
almost 5 hours on one thread each. That was when the session ended, so the
session's end stopped both runs. Their logs stayed empty while they ran, since
KLayout holds its output until the end, so their progress can't be read.

To get an answer sooner, the kit's maximal deck was also started by hand at
02:11 UTC on the same two checked GDS files, in deep mode with 4 threads.
This was a diagnostic, not sign-off. It too had not ended at 04:40 UTC, and
it used about one core.

So the extra parts have no result on the final layouts. Both revisions need
one whole run alone, with more than 5 hours left in the session.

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
