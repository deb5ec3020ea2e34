Synthesis unit by unit, split adders and scan chain ends
========================================================

Run l4 left release 1.1's revision A at -0.397 ns of setup, and run l5 (RTL of
cdeb595) placed 0.5 ns worse with the slices' RTL unchanged. These runs find
the cause in synthesis and remove the last failing paths. All are revision A
at 8 threads on release 1.0's floorplan, built with ``make final``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit (RTL, flow)
     - Change
   * - m1
     - 91548f8
     - each unit mapped by ABC alone; stage 3 of the calendar sums and
       compares the raw interval and the minimum side by side
   * - m2
     - stage 3 from the end in its own time and the step pair registered
       (later in ea1766a), without the split adders
     - stopped after detailed routing began: no better than m1 at global
       route (-1.053 against -1.010 ns)
   * - m3
     - ea1766a
     - the list search's wide sums as split adders (``rtl/oru_add.sv``)
   * - m4
     - a1c5bd5
     - m3's database up to the spares, scan chains stitched again so that
       no chain starts or ends on a gated or early-clocked register

Why flat synthesis moved
------------------------

ORFS gives ABC the whole block in one run (``abc_area.script``: ``strash;
dch; map``). The mapper keeps the block's deepest cone at its best delay and
recovers area on every other path up to that delay. The target of
``ABC_CLOCK_PERIOD_IN_PS`` changes nothing here: with 8000, 6000, 5000 and
4000 ps the netlists of cdeb595 were identical (same checksum), since the
deepest cone, measured without wires, is longer than any of them. A change in
the calendar therefore remapped the slices: slice 3's ``expected_q`` loop, with
its RTL unchanged, went from -0.30 ns after the tree (l4) to -0.718 ns (l5).

With ``SYNTH_KEEP_MODULES`` naming the eleven units, ORFS maps each alone, and
``flow/scripts/flatten.tcl`` joins them into one flat netlist with the ``.``
separator, so register names stay those of flat synthesis. ABC's own speed
script (``ABC_AREA = 0``) was tried on the flat netlist as well.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - RTL
     - Cell area after buffer removal (µm²)
     - Global placement WNS / TNS (ns)
   * - flat, area script (l5)
     - cdeb595
     - 1,786,097
     - -1.536 / -1531
   * - flat, speed script
     - cdeb595
     - 1,801,115
     - -1.972 / -2461
   * - calendar and slices kept, the rest flat
     - 91548f8
     - 1,823,749
     - -0.538 / -104
   * - all eleven units kept (m1)
     - 91548f8
     - 1,865,007
     - -0.218 / -3.4

Mapped unit by unit, the netlist has 143 more flops (registers equal across
units are no longer merged, 72 of them the matcher's class registers) and
73,276 logic cells against 66,464, the same count as the hierarchical
synthesis of ``make size``.

The list search's sums
----------------------

Run m1 ended at -0.325 ns (TNS -0.954 ns). All 18 missing registers lay in
the list search: the high half of the time since the base (-0.334 ns), the
upper half of the change time (-0.144 ns) and the division's subtraction
(-0.118 ns). Each sum had been mapped as one carry chain through all 32 bits
(about 0.2 ns a bit at the slow corner, in one-x cells), which sizing after
routing could not mend (21 cells sized, no gain). Commit ea1766a splits these
sums, the low and lead sums and the sum pass into 16-bit halves whose upper
half is summed for both carries (``rtl/oru_add.sv``), with the partial sums
kept as nets so that ABC maps the halves apart. Without wires, the arrival at
``search_diff_q[62]`` fell from 6.01 to 4.55 ns, ``search_time_q[63]`` from
5.13 to 3.52 ns, ``search_rest_q[8]`` from 5.77 to 4.65 ns and
``search_sum_q[29]`` from 6.03 to 3.88 ns.

The same commit makes stage 2 store the last known end less the walker's step
(``tail_now_q``) and registers the walkers' two-step sum (``delta_pair_q``).
``tests/equiv/equiv.tcl`` proves the calendar of ea1766a equivalent to that of
91548f8 (7,966 of 7,966 cells, reset held inactive), and that of 91548f8 to
that of cdeb595 (7,918 of 7,918 cells). ``make check-faults-equiv``: 5 of 5
cases as they must be.

Function on ea1766a (``signoff run --only lock,design,bench,coverage,mutants``):
bench 16 of 16 items, coverage 98.52% of lines and 97.72% of branches,
mutants 28 of 30 (93.3%) and 20 of 20 of control, with the two survivors of
release 1.0.

Stages
------

Slow corner, setup WNS / TNS in ns, from each stage's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - m1
     - m3
     - m4
   * - Global placement
     - -0.218 / -3.4
     - -0.435 / -14.6
     - as m3
   * - Placement, ideal clocks
     - -0.002 / -0.002
     - -0.138 / -1.163
     - -0.138 / -1.163
   * - After the tree and its repair
     - -0.231 / -0.337
     - -0.104 / -0.147
     - -0.104 / -0.147
   * - Global route, repaired
     - -1.010 / -177.6
     - -0.795 / -102.4
     - -0.848 / -105.8
   * - Routed (first extraction)
     - -0.643 / -50.4
     - -0.546 / -32.6
     - -0.657 / -31.9
   * - First repair round
     - -0.277 / -0.540
     - -0.004 / -0.004
     - -0.110 / -0.211
   * - Second repair round
     - -0.334 / -1.79
     - +0.055 / 0
     - +0.009 / 0
   * - Final
     - -0.325 / -0.954
     - +0.052 / 0
     - +0.007 / 0

Hold at the end: m1 +0.279 ns slow and +0.100 ns fast, m3 +0.257 ns slow and
+0.054 ns fast, m4 +0.250 ns slow and +0.054 ns fast. All routed with 0
violations.

.. image:: final_small.png

Run m4's final layout (``build/m4/reports/final.png``, reduced).

Sign-off
--------

Runs of ``signoff run signoff/oru.toml`` without ``--record``, so the check
``record`` compares with release 1.0's figures and fails on every run here.

so_m1 (m1's layout, at 91548f8): 26 passed. Failed: structure (8
``[[allow]]`` names of constant rel_data bits that match no finding, removed
in a1c5bd5), clocks (port skew 0.574 ns against 0.5 at the slow corner, at
``u_calendar.g_walker[1].base_q[48]``, the end of scan chain 13, behind the
walker's base gate) and record. Open: slack (-0.325 ns). Size 73,276 logic
cells, power 64.04 mW.

so_m3 (m3's layout, at a1c5bd5 with the RTL of ea1766a): 27 passed. Failed:
slack only because the pending row ``oru:slack`` had nothing left to cover
(setup +0.0523 ns, hold +0.054 ns; the row is removed), clocks (port skew
0.607 ns at ``u_calendar.g_walker[3].change_q[50]``, a chain end behind the
change gate, 4 of 668 port registers over) and record. Structure, equivalence,
LVS, DRC (main deck), antenna, gate-level simulation, IR drop (0.122%),
crossings, power (63.67 mW) and the function checks passed. Utilisation
62.16%, 73,167 logic cells, 10,459 registers.

Run m4 takes m3's database up to the spares and stitches the chains again so
that both ends of every chain are on the tree's common timing (a1c5bd5). Its
database up to the spares is m3's, copied; the scan stitching script was
edited once more during the run (the early groups kept off the chain ends),
and the edited script gives the same chains on that database (compared file
for file), so the stamp of that stage was brought to the committed script.

**so_m4** (m4's layout, ``signoff run signoff/oru.toml -D flow=build/m4
--record -j 6`` at d6537db, RTL of ea1766a): **SIGNOFF PASS, 29 passed**; not
applicable: frozen, rebuilt, levels, faults, and record (its 16 figures were
written to ``runs/signoff.csv``). Setup +0.0066 ns at the slow corner (func and
bist), shift +1.626 ns; hold +0.054 ns fast and +0.250 ns slow; port skew
0.418 ns; IR drop 0.12%; power 63.65 mW; 73,167 logic cells and 10,459
registers; utilisation 62.15%.

Own checks on m4's final database: floorplan 7 passed and utilisation open
(62.2%, the row ``floorplan:utilisation``, keyed ``floorplan_utilisation`` since f49c947), its fault cases 7 of 7; scan
shift passes on all 16 chains, its fault cases 4 of 4; the four-state reset
check passes, its fault cases 2 of 2.

Revision B on m4 (``make revb FLOW=build/m4 REVB_DIR=build/revb_m4``) stopped
in ``eco/revb/eco.tcl``: the only free cluster for port 2's credit select,
spare_83, lies 355 µm from the old gate and 359 µm from the grant's tree, over
the script's 300 µm reach, and the old logic has no buffer left to carry the
grant. Revision B has no layout on release 1.1's current revision A.

The fix was then rewritten for m4's placement and signed off (runs n1 to n4,
``runs/n_revision_b``).

The whole DRC deck with its extra part (``signoff run signoff/oru_deck.toml
--only drc -j 2 -D flow=build/m4``, run deck_a11, started at d8a5530) passed
on m4's GDS with no marker, in 15,165 s. The kit's SRAMs are black boxes
there, and density was not checked.
