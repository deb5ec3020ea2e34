Hand-off views of both revisions
================================

The views were built from two databases. Revision A is ``build/flow/6_final.odb``
of runs ``so_i`` and ``so_j`` (SHA-256 ``bd9db38a...``). Revision B is
``build/revb/flow/6_final.odb`` (``e50152db...``), the third fix of run
``i_revision_b``, which sign-off run ``so_j_revb`` later judged. Every figure
below names its revision.

Each revision's views come from ``make views`` (revision B through
``make revb-views``) and land in ``views/`` beside the final database:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made by
   * - GDS
     - ``oru.gds``
     - Copy of the final stream-out
   * - Abstract
     - ``oru.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Netlist
     - ``oru.v``
     - Copy of the final stage's netlist
   * - Parasitics
     - ``oru_slow.spef``, ``oru_typ.spef``, ``oru_fast.spef``
     - Final extraction, at maximum (x1.12), nominal and minimum (x0.88) capacitance
   * - Timing models
     - ``oru_slow.lib``, ``oru_typ.lib``, ``oru_fast.lib``
     - ``write_timing_model``, one session a corner, functional mode
   * - Constraints
     - ``oru_func.sdc``, ``oru_bist.sdc``, ``oru_shift.sdc``
     - Copies of ``flow/constraints/handoff/``

The corners are those of sign-off: slow (cells 1.08 V 125 °C), typical (1.20 V
25 °C) and fast (1.32 V −40 °C). The kit has typical views of both SRAMs
(``*_typ_1p20V_25C.lib``), so no corner rests on an SRAM model of another
corner. The SRAMs' fast views are characterized at −55 °C, not −40 °C, as in
sign-off.


Hand-off constraints
--------------------

The project's SDC takes its mode from ``SIGNOFF_MODE`` and counts the port
budgets from ``at_mean_arrival`` of the sign-off installation. The hand-off
SDCs were written by hand, one a mode, with every value as a number. The
budgets keep the sign-off meaning through ``-reference_pin`` on the clock pin
of the register nearest the mean clock arrival at all three corners of
revision A, which was found with ``at_mean_arrival`` in a three-corner
session. The mean arrival differs by 1.1 ns between the slow and fast
corners, so no single number per budget could be right at both.

.. list-table:: Reference registers, clock arrival on revision A
   :header-rows: 1

   * - Clock
     - Register
     - Slow
     - Typical
     - Fast
   * - ``core_clk``
     - ``u_calendar.g_walker[4].next_end_q[23]$_DFF_PN0_``
     - 1.901 ns
     - 1.242 ns
     - 0.876 ns
   * - ``hclk``
     - ``u_ahb.hrdata[15]$_DFFE_PN0P_``
     - 0.412 ns
     - 0.263 ns
     - 0.181 ns

Sign-off picks the ``hclk`` register again in each single-corner session
(``u_ahb.req_addr[2]`` at slow, ``u_ahb.hrdata[11]`` at fast), which arrives
within 0.5 ps of the chosen one. ``make check-handoff-sdc`` times revision
A's netlist and SPEF in plain ``sta``, each corner alone, once with the project
SDC as sign-off applies a mode (``SIGNOFF_MODE`` set, ``clock_tree_built`` 1)
and once with the hand-off SDC:

.. list-table:: Revision A, project SDC / hand-off SDC (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Unconstrained
     - Input hold
   * - func, slow
     - 0.0062 / 0.0062
     - 0.2426 / 0.2426
     - 0 / 0
     - 0.4110 / 0.4105
   * - func, fast
     - 2.7075 / 2.7075
     - 0.1005 / 0.1005
     - 0 / 0
     - 0.1116 / 0.1116
   * - bist, slow
     - 0.0062 / 0.0062
     - 0.2426 / 0.2426
     - 0 / 0
     - 0.4110 / 0.4105
   * - bist, fast
     - 2.7075 / 2.7075
     - 0.1005 / 0.1005
     - 0 / 0
     - 0.1116 / 0.1116
   * - shift, slow
     - 1.6596 / 1.6596
     - 0.2426 / 0.2426
     - 0 / 0
     - 0.4110 / 0.4105
   * - shift, fast
     - 5.6824 / 5.6824
     - 0.1005 / 0.1005
     - 0 / 0
     - 0.1116 / 0.1116

The input setup, output setup and output hold slacks agree to 0.1 ps as
well. The only difference is the 0.5 ps on the ``hclk`` inputs' hold.


Reading the views
-----------------

``make check-views`` reads each revision's views in fresh sessions. The LEF
is read in OpenROAD with the kit's technology and cell LEFs, and its pins are
held to the sides of the interface document's port tables and to the layers of
the specification's section Pins. The netlist is read in ``sta`` with the
kit's Liberty, each corner's SPEF and each mode's SDC, nine sessions a
revision. Each timing model is read in OpenROAD behind a wrapper top that
passes every signal to one ``oru`` instance, with the functional SDC and the
reference registers replaced by their clock arrival from the netlist session.

.. code-block:: text

   PASS A pin_sides: west 68, east 289, north 196, each on its side's layer
   PASS A supply_pins: VDD, VSS with 44 straps on TopMetal1
   PASS A sign-off slack: every mode and corner within 0.001 ns
   FAIL B sign-off slack: no sign-off run of this database to compare with
   PASS B abstract equals A: the two LEFs are identical
   28 passed, 1 failed

Once so_j and so_j_revb had run, ``make check-views check-faults-views`` (commit
a6471d5) read both revisions' views again against their reports::

   PASS A sign-off slack: every mode and corner within 0.001 ns
   PASS B sign-off slack: every mode and corner within 0.001 ns
   PASS B abstract equals A: the two LEFs are identical
   29 passed, 0 failed
   4 passed, 0 failed

.. list-table:: Netlist in STA with the hand-off SDC, functional mode (ns)
   :header-rows: 1

   * - Corner
     - A setup
     - A hold
     - Sign-off so_i
     - B setup
     - B hold
   * - Slow
     - 0.0062
     - 0.2426
     - 0.0062 / 0.2426
     - 0.0046
     - 0.2426
   * - Typical
     - 1.8731
     - 0.1509
     - 1.8731 / 0.1509
     - 1.8725
     - 0.1509
   * - Fast
     - 2.7075
     - 0.1005
     - 2.7075 / 0.1005
     - 2.7072
     - 0.1008

Revision A's netlist gives sign-off's setup and hold slack in all three
modes at all three corners, within 1 ps, with no unconstrained endpoint. BIST
mode gives the functional figures, and shift mode 1.6596 / 0.2426 ns at slow
and 5.6824 / 0.1005 ns at fast on revision A (1.6582 / 0.2425 and 5.6820 /
0.1008 on revision B). Revision B's netlist has no unconstrained endpoint
either. Its LEF equals revision A's line for line (``diff`` with no header or
date line to remove), so the outline of 2256.48 x 1621.62 um and all 553
signal pins and 44 supply straps are unchanged.

.. list-table:: Liberty model behind the wrapper against the netlist's port paths, functional mode (ns)
   :header-rows: 1

   * - Corner
     - A model setup / hold
     - A netlist ports setup / hold
     - B model setup / hold
     - B netlist ports setup / hold
   * - Slow
     - 0.6622 / 0.3344
     - 0.3219 / 0.3526
     - 0.6612 / 0.3327
     - 0.3210 / 0.3512
   * - Typical
     - 2.0777 / 0.1753
     - 1.8731 / 0.1968
     - 2.0772 / 0.1743
     - 1.8725 / 0.1959
   * - Fast
     - 2.7667 / 0.0864
     - 2.7075 / 0.1095
     - 2.7668 / 0.0857
     - 2.7072 / 0.1090

The model's figures are estimates. At slow its worst setup (``free_ready`` to
the clock gate of ``u_ingress.g_entry[12]``) is 0.34 ns better than the
netlist's. Of this, about 0.25 ns is the 5% derate on the data and the capture clock,
which ``write_timing_model`` sets aside, and 0.095 ns is the ``sg13g2_buf_8``
clock driver, which the model's arcs already contain and the wrapper adds
again. For the same reasons the model's hold is up to 0.023 ns worse. The
check allows 0.5 ns. The model also leaves 10 endpoints unconstrained (the
eight ``rel_data`` bits that are tied, and the reset pins of the instance),
where the netlist has none.

``make check-faults-views`` makes faulty copies of revision A's views, and
the check fails each: ``desc_valid`` moved to the east edge (``FAIL A
pin_sides: desc_valid on east, not west``), ``time_ns[0]`` on Metal3, a
missing ``oru_typ.lib``, and the moved-pin LEF given as revision B's (``FAIL B
abstract equals A: 2 lines differ``).


Commands
--------

Run from the repository's root. Revision B's views were built with the
command that ``revb-views`` runs, with its database and GDS held old.

.. code-block:: text

   make THREADS=1 -j3 -o build/flow/6_final.odb -o build/flow/6_final.gds views
   make THREADS=1 -j3 FLOW=build/revb/flow -o build/revb/flow/6_final.odb -o build/revb/flow/6_final.gds views
   make check-handoff-sdc        # 170 s at 3 threads
   make check-views              # 155 s at 3 threads
   make check-faults-views


Open points
-----------

- The Liberty models carry no on-chip variation and include the block's own
  clock driver. Chip integration must apply its own derates to them. (Since
  commit 31e08ee the models are written without the SDC's drivers; their
  figures are in ``runs/j_release``.)
- ``write_timing_model`` lists ``VDD`` and ``VSS`` as plain inputs. The views
  rewrite them as ``pg_pin`` with a ``voltage_map`` at the corner's voltage.
- The abstract leaves a strip of 6.575 um along the south edge without
  obstruction, since the block has no shape there.
- The hand-off SDCs were checked in STA only. They were not read by the
  sign-off command.
