Release 1.1 run
===============

Release 1.1 is commit b7b00d2. Its release run is ``make signoff THREADS=8``
in a fresh clone of that commit (``/var/cache/oru-build/rel11``), with an
empty ``build/`` folder, started on 2026-12-25 at 14:07:51 UTC. An earlier
clone of f49c947 was stopped in detailed routing at 14:07, since that commit's
hand-off SDCs failed ``make check-views`` (``runs/n_revision_b``).

The clone's layout is not m4's
------------------------------

Synthesis in the clone gave a netlist 74 lines away from m4's (source
attributes aside). The difference lies at two kept nets of the calendar's
split adders, ``high_sum0[16]`` of ``u_lead_add`` and ``u_time_add``, which
have the same function, and it follows the build folder's path: synthesis
under ``build/synthtest2`` of the main checkout gave m3's netlist exactly,
under ``build/synthtest`` another one (334 differing lines), and again under
``build/synthtest`` the same one as the first time there. The clone's layout
is therefore a layout of its own, from the same RTL and scripts:

==========================  ===========  =================
Flow stage, slow corner     m4           release clone
==========================  ===========  =================
Placement, ideal clocks     -0.138 ns    -0.086 ns
Clock tree                  -0.104 ns    -0.063 ns
Global route, repaired      -0.848 ns    -0.846 ns
Detailed route              -0.657 ns    -0.539 ns
After two repair rounds     +0.009 ns    +0.105 ns
Final setup, slow           +0.007 ns    +0.101 ns
Final hold, slow / fast     0.250/0.054  0.280/0.048
==========================  ===========  =================

Stage times in the clone (UTC): synthesis done 14:08, global placement
14:14, clock tree 14:19, global route 14:21, detailed route 15:21, the two
repair rounds 16:04 and 16:27, useful skew 16:40, final stage 16:42.

Sign-off in the run
-------------------

Revision A's release sign-off (``signoff run signoff/oru.toml -j 8
--release``, from 16:42 UTC) ended **SIGNOFF FAIL**: 29 checks passed and
only ``record`` failed, on one of its 18 figures::

  FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 14074, recorded as 14070 (within 0.02)

The record in ``runs/signoff.csv`` is so_m4's, on m4's layout, and the
clone's layout has four more endpoints under the SDC's exceptions. Its other
figures: setup +0.1012 ns and hold +0.0388 ns (fast), 81,988 synthesised
cells, 1,454,500 um2 of cells, 63.18 mW. Release 1.1 is therefore not
released: a release run must reproduce the recorded figures, and it cannot
while synthesis depends on the build folder's path.

The run then went on and ended at 17:17:49 UTC with exit code 2:

- The project's own checks on the clone's revision A passed: floorplan 7
  items with utilisation open (62.0%), its fault cases 7 of 7, scan shift
  on all 16 chains (fault cases 4 of 4), and the four-state reset check
  (fault cases 2 of 2).
- Revision B's fix stopped at once, twice (``make revb`` and the views)::

    write strobe u_regs._1434_, word decode u_regs._1433_, misc_hit inverted u_regs._0691_, EXECUTE u_regs.state\[2\]
    Error: eco.tcl, 628 u_regs._0691_ has 9 loads, over the fanout limit of 8

  The STATUS read decode takes the inverted ``misc_hit`` net as it is, and
  in the clone's netlist that net already has 8 loads. In m4 it had room.
  The script must take that net, the word decode and ``EXECUTE`` through
  ``open_tap``, as it already does for the request load. Revision B was
  therefore neither signed off nor XORed in this run, and it has no views.
- ``make check-views`` passed 15 items and failed 26: all of revision B's
  (no views), and revision A's comparison with sign-off. The hand-off SDCs
  name the registers nearest the mean arrival on m4's tree, and the clone's
  tree is another one, which is the likely cause::

      mode   corner     setup  sign-off      hold  sign-off
      func   slow     0.1012  0.101224    0.0959  0.213195
      func   typ      1.9034  1.972181    0.0372  0.099422

  and the slow timing model's input hold came out 0.0014 ns above the
  netlist's. The fault cases passed 5 of 5.

Both misses come from the same cause as the record's: the layout that a
clean build gives is not the one that the hand-off SDCs and the record were
written for. They are the next work, in this order: synthesis independent of
the build folder's path, the ECO's decode nets through ``open_tap``, then a
new record and hand-off SDCs from that layout.
