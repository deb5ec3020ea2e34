Revision B on release 1.1's layout
==================================

Revision B is the metal-only fix of ``eco/revb/eco.tcl`` on revision A's
routed database. Release 1.1's revision A is run m4 (``runs/m_unit_mapping``,
RTL of ea1766a, sign-off so_m4). All runs below start from m4's
``6_final.odb`` and use 8 threads (``make revb FLOW=build/m4
REVB_DIR=build/revb_m4 THREADS=8``). The figures are the flow's final stage
at the slow corner with extracted parasitics, unless a sign-off run is named.

Runs
----

n0 (eco.tcl of d8a5530)
  Stopped before any change: port 2's select cluster, chosen by its distance
  to the old last gate and to the grant's tree, lay 355 um from the one and
  359 um from the other, over the script's 300 um reach.

n1 (grants repeated by spare inverter pairs; not committed)
  The script ran to the end. Setup -1.990 ns. The worst paths:

  - ``spare_166_flop/D`` (the SKIP_SEEN flag), -1.990 ns: the inverted
    STATUS write strobe left its gate (``u_regs._5208_``) at 8.15 ns and
    then ran through an inverter and a NAND2 in two clusters some 800 um
    apart and back (1.1 to 1.3 ns a gate on 0.10 to 0.12 pF).
  - ``credit_ok_q[5]``, ``[6]``, ``[1]`` and ``[7]``, -1.30 to -0.88 ns: each
    grant arrives at about 9.0 ns and then passed a MUX2 and the old output
    buffer, and on ports 5 to 7 a repeater pair before them. Port 1's grant
    tap (``grant_now[1]``) took a 242 um wire, which also took
    ``granted_q[1]`` to -0.027 ns.

  Revision A's slack at the ``credit_ok`` registers is only 0.33 to 2.08 ns
  (port 1 least), so no select that the grant reaches through a new gate and
  a long wire can meet it.

n2 (credit fix on revision A's grant path, flag logic beside the strobe; not committed)
  All eight ports' last gates have one form in m4: a NAND (``nand2``,
  ``nand3``, ``nand3b`` or ``nand4``) whose one input is a NAND2 of the
  inverted grant and the counter's bit 0, and whose other inputs give
  ``credits_next >= 2``. The fix keeps both gates and the grant's wires, moves
  the NAND2's bit-0 input to bit 1, and gives the last gate's other inputs
  ``credits_next >= 3`` from one spare cluster beside the counter (an A21O,
  inverted by the cluster's second inverter on a plain NAND input; further
  inputs go to the cluster's tie cells). The result is ``(g' & b1) | (c >= 3)``,
  which is ``c >= 3`` with the grant and ``c >= 2`` without it. Compare
  clusters lie 27.7 to 100.6 um from the last gates.

  The SKIP_SEEN flag's cluster is now the one nearest the strobe's gate and
  the integrity bit, and its MUX2 (A0 on the tie-high cell) gives
  ``bit 3 ? write_strobe_n : 1``, so the strobe passes one gate.

  Setup -0.003 ns at ``u_calendar.high_one_q`` (revision A +0.007 ns there),
  and ``host_wdata[3]`` still broke the antenna rule after three rounds. The
  calendar net ``net36839``'s wires were unchanged; its capacitance rose
  from 0.1034 to 0.1111 pF, of which 8.4 fF was new coupling to
  ``spare_164_flop_q``, the flag's net, whose pins span 936 um (slow SPEF).

n3 (command word bit taken from its tree; not committed)
  The flag MUX2 takes bit 3 from the net of the register's buffer tree
  nearest it (``net38913``) in place of the register's own output net. The
  antenna rule held after one round. Setup still -0.003 ns, on the same
  coupling.

n4 (commit 65790c1: changed nets over 200 um spaced)
  The 11 changed nets whose pins span over 200 um get a non-default rule of
  three times each layer's spacing (``revb_spaced``). ECO 834 s, no router
  violation, no antenna net after the first round.

  Final stage: setup **+0.006 ns** slow, +2.590 ns fast; hold +0.250 ns slow,
  +0.054 ns fast.

Sign-off
--------

**so_m4_revb2** (``signoff run signoff/oru_revb.toml -j 6 --record`` at
65790c1 with the pending row ``oru_revb:slack`` removed, as committed in
f49c947, and with ``build/flow`` on m4 and ``build/revb`` on n4): **SIGNOFF PASS,
30 passed**; not applicable: rebuilt, levels, faults, and record (its 16
figures were written to ``runs/signoff.csv``, commit f49c947).

=========================  ==================  ==================
Figure                     Revision A (so_m4)  Revision B
=========================  ==================  ==================
Setup, slow, func and bist +0.0066 ns          +0.0064 ns
Setup, slow, shift         +1.626 ns           +1.625 ns
Hold, fast                 +0.054 ns           +0.054 ns
Logic cells (synthesised)  73,167 (81,988)     73,121 (81,971)
Power                      63.65 mW            63.66 mW
IR drop                    0.12%               0.12%
Mutants                    28 of 30, 20 of 20  28 of 30, 20 of 20
Spare clusters used        0 of 222            13 of 222
=========================  ==================  ==================

Equivalence with the patched RTL, frozen (7 items: placement, layers below
Metal1, clock tree, ports, pins, pin order, outline), LVS, the main DRC deck,
antenna and gate-level simulation all pass. An earlier run of the same
layout (so_m4_revb, at 65790c1) failed only the stale pending row
``oru_revb:slack``, which the run had read before the row was removed, and
was stopped before its last checks.

Own checks on n4's layout (revision A: run m4):

- ``make check-xor``: the 11 layers below Metal1 are identical; its fault
  cases (``make check-faults-xor``) 4 of 4.
- ``make check-floorplan PLACED=build/revb/flow/6_final.odb``: 7 passed,
  utilisation open (62.2%, row ``floorplan:utilisation``); 222 spare
  clusters, farthest cell 102.5 um from one; fault cases 7 of 7.
- ``check-scan`` on n4's database: all 16 chains shift; ``check-reset-x`` on
  its netlist: passes.

The whole DRC deck with its extra part (``signoff run signoff/oru_deck.toml
--only drc -j 2 -D flow=build/revb_m4/flow -D design=eco/revb/design.json``,
run deck_b11, started at 65790c1) passed on n4's GDS with no marker, in
15,265 s. The kit's SRAMs are black boxes there, and density was not
checked.

Hand-off views
--------------

``make views`` and ``make revb-views`` built both revisions' views from m4
and n4. The first ``make check-views`` (at f49c947) failed only its
comparison with sign-off, in every mode and corner of both revisions: the
hand-off SDCs still set the port budgets against release 1.0's reference
register (``u_calendar.g_walker[4].next_end_q[23]``), which m4's tree clocks
far from the mean, so input paths set the views' worst slack::

  mode   corner     setup  sign-off      hold  sign-off
  func   fast      2.7661  2.666467   -0.0012  0.053566

The register nearest the mean arrival, as the flow's SDC finds it in a
session of one corner, is ``u_slice3.g_stream[0].g_present.head_q[5]`` at
the slow and typical corners but ``u_slice1.g_stream[6].g_present.expected_q[14]``
at the fast one, and ``u_ahb.hrdata[5]`` for ``hclk`` at all three. With the
first register alone, fast setup still read 2.6233 against 2.6665 ns. The
hand-off SDCs now take the second register when the fast library is loaded
(b7b00d2).

=============================  ===========  ===========
``make check-views`` (ns)      f49c947      b7b00d2
=============================  ===========  ===========
Items passed                   33 of 35     35 of 35
Fault cases                    5 of 5       5 of 5
Model below netlist, inputs    0.004-0.020  0.004-0.020
Model below netlist, outputs   0.02-0.17    0.08-0.22
=============================  ===========  ===========

