Clock tree, tie cells and early launch
======================================

Run k_list_search left release 1.1's revision A at -0.325 ns of setup and
62.7% utilisation. This run set out to cut the cell area and the skew on the
slices' deepest loop. All layouts here are revision A, at 8 threads, on the
floorplan of release 1.0. Runs l1 to l4 use the RTL of 3452c7b and l5 that
of cdeb595.

Where the area went
-------------------

On k_list_search's final database the clock tree held 2,582 buffers, every
one a 16-x buffer (117,600 µm², 8% of the standard cells). The tie cells held
3,838 cells (27,900 µm²), one for each tied pin, most of them on the reset pin
of a register without a reset. The 9,400 one-x buffers of the placer's
fanout repair (68,000 µm²) are needed for the kit's fanout limit of 8.

Clock tree trials
-----------------

Each trial built the tree alone on run l1's placement (``4_0_*`` databases,
no repair). Arrival is at the register clock pins, slow corner, placement
parasitics.

.. list-table::
   :header-rows: 1

   * - Buffers (trunk / leaf), segment
     - Clock buffers
     - Area (µm²)
     - Arrival 5th percentile / median / 95th (ns)
     - Tree WNS / TNS (ns)
   * - 16-x, 200 µm (release 1.0 and k)
     - 2,592
     - 117,573
     - 2.085 / 2.155 / 2.949
     - -0.856 / -108.9
   * - 16-x / 8-x, 200 µm
     - 2,592
     - 88,877
     - 2.238 / 2.289 / 3.128
     - -0.860 / -116.0
   * - 16-x / 4-x, 400 µm
     - 2,418
     - 76,408
     - 1.818 / 1.954 / 2.658
     - -0.878 / -117.9
   * - 8-x / 4-x, 400 µm
     - 2,418
     - 48,669
     - 1.807 / 1.945 / 2.660
     - -0.889 / -117.6
   * - 8-x, 300 µm (chosen)
     - 2,428
     - 57,270
     - 2.004 / 2.068 / 2.777
     - -0.875 / -110.2
   * - 8-x / 4-x, 400 µm, gate subtrees counted
     - 2,436
     - 49,040
     - 2.011 / 2.188 / 2.316
     - -0.803 / -428.9

The 95th percentile lies 0.7 ns above the median in every trial that leaves
out the gate subtrees (``-no_insertion_delay``): the 1,024 change-time and
base registers of the calendar and the gated head and held registers of the
slices are clocked late. Counting the subtrees balances them, but run l2
then ended the tree's repair at -0.316 / -62.9 ns, with the slices'
``expected_q`` to ``head_q`` and ``held_q`` paths failing, which the late
gated clock had covered. The flow keeps ``-no_insertion_delay``. The 4-x
leaves doubled the spread of the free registers (0.14 against 0.064 ns from
the 5th percentile to the median), so the 8-x tree with 300 µm segments was
kept.

Early launch and the expected_q subtrees
----------------------------------------

At l1's placement the failing paths started mostly at four registers per
slice (``desc_local``, 3.1 ns of setup slack at their own inputs), the
calendar's ``delta_q``, the register file's ``commit_index`` and slice 0's
``ret_valid``. The tree script now hangs each group on a buffer of its own,
fed from a tap up its branch, 0.2 to 0.8 ns ahead of the registers' mean.
In l4 ``desc_local`` was clocked at 1.44 to 1.51 ns against a mean of
2.14 ns.

The slices' ``expected_q`` registers feed one another in one cycle. In l4
after the first repair round the worst such path launched at 2.000 ns and
captured at 1.799 ns in slice 1, and missed by 0.409 ns. A subtree of their
own per slice (commit d3dff02) clocked each slice's set within 20 ps. On l4's
placement the tree's repair then ended with the slice loop at -0.002 ns
(trial C2), against -0.30 ns without it. With the set clocked 0.25 ns late
(trial C, too shallow a tap) the ``expected_q`` to ``head_valid_q`` paths
failed instead. Trial C2 also asked for ``desc_local`` 1.1 ns ahead, which
left 0.17 ns on its paths, and its hold repair ended at -0.288 ns, so the
committed script keeps 0.8 ns.

Tie cells
---------

Tied pins within one 40 µm square now share a cell, up to 8 pins. In l4 this
removed 3,857 of 5,254 tie cells before the placement repair.

Runs
----

.. list-table:: Slow corner, ns
   :header-rows: 1

   * - Run
     - Changes
     - Placement, ideal clocks
     - After the tree
     - Global route
     - Routed and repaired
   * - l1
     - flow of 3452c7b
     - -0.664 / -132.2
     - -0.380 / -27.8
     - -0.930 / -280.8
     - stopped in detailed routing to free the cores
   * - l2
     - shared ties, spares, 8-x / 4-x tree at 400 µm with gate subtrees
       counted, early launch 0.5 ns
     - -0.664 / -111.2
     - -0.316 / -62.9
     - -0.947 / -877.5
     - stopped in detailed routing
   * - l3
     - as l2, gate subtrees not counted, ``desc_local`` 0.8 ns
     - same
     - -0.321 / -6.2
     - -0.954 / -205.3
     - stopped in detailed routing for the 8-x tree
   * - l4
     - as l3, 8-x tree at 300 µm, SRAM input slew sizing
     - same
     - -0.304 / -6.8
     - -0.918 / -214.8
     - see below
   * - l5
     - commit 840be05: walk offset in halves (cdeb595), ``expected_q``
       subtrees
     - -1.240 / -1,294.9
     - -0.718 / -173.4
     - -1.162 / -702.5
     - stopped before detailed routing

Run l4 went on to the end. Its detailed routing took 3,281 s and ended with 0
violations.

.. list-table:: l4, slow corner
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
     - Hold (ns)
   * - Routed, extracted
     - -0.736 / -124.6
     - -0.074
   * - Repair round 1 (17 long nets buffered)
     - -0.394 / -9.2
     - +0.286
   * - Repair round 2 (6 long nets), extracted
     - -0.397 / -10.7
     - +0.231
   * - Useful skew (1 register clocked later)
     - -0.397 / -10.6
     - +0.231

After round 2 the worst paths were the list search's walk offset
(``delta_q`` to ``search_offset_q``, -0.394 ns, a 31-bit carry chain in the
walk's one-cycle loop, fixed in the RTL of cdeb595), slice 1's
``expected_q`` loop (-0.202 ns, the skew that the subtrees of d3dff02
remove), the search's 32-bit first sum (``search_diff_q`` to
``search_carry_q``, -0.241 ns) and the walkers' ``rem_q`` and ``next_end_q``
from ``delta_q`` (-0.142 ns).

The RTL of cdeb595 keeps the walk offset as a 24-bit low part and the part
above it, whose carry or borrow reaches it one cycle later, with the same
value in every cycle. ``signoff run signoff/oru.toml --only
lock,design,bench,coverage,mutants`` at 840be05 passed: bench 16 of 16 items,
98.5% of lines and 97.7% of branches, mutants 28 of 30 and 20 of 20, with
the two survivors of release 1.0.

Run l5 built the RTL of cdeb595 from synthesis. Synthesis mapped it to a
netlist 5% smaller than l1's (2,370,863 against 2,490,711 µm² before the
buffers are removed), and global placement ended at -1.536 ns, against
-0.722 ns for l1. The placement repair stopped at -1.519 ns with the gate
lead. The worst paths ran from ``delta_q`` into the walkers' ``stage_end_q``
through one-x cells on long wires, and slice 3's ``expected_q`` loop failed
by 0.718 ns after the tree. Global placement densities of 0.60 and 0.72 on
the same netlist gave -1.612 and -1.567 ns. The run was stopped before
detailed routing.

Sign-off of l4
--------------

``signoff run signoff/oru.toml -j 8 --out build/signoff/so_l4``, without
``--record``, in a checkout of d3dff02 holding l4's layout, ended::

  SIGNOFF FAIL oru (not signed off): 26 passed; failed: clocks, electrical,
  record; open: slack; not applicable: frozen, rebuilt, levels, faults

Setup is open under its pending row (-0.39719 ns, 143 of 21,721 endpoints,
-10.58 ns in all, in func and bist at the slow corner). Clocks and electrical
failed only because their pending rows from k_list_search no longer had
anything to cover: the SRAM input slews and the port skew now pass. The
record check compares with release 1.0's recorded figures, which this
layout does not match (cell area 1,408,300 against 1,276,600 µm², setup
slack). Power fell from 71.8 to 61.2 mW, mostly in the clock tree. Every other
check passed, among them equivalence, LVS, DRC, IR drop, antenna, gate-level
simulation and mutants. The project's floorplan check on l4's final database
passed 7 of 8 items and failed utilisation (60.7%). Spares were 2.08% of the
cell area, with the farthest cell 105.0 µm from a cluster.

Own checks on l4
----------------

On l4's final database ``make check-scan`` passed (16 chains shift their
patterns) and ``make check-reset-x`` passed (every control output is known
from reset on).

Revision B on l4
----------------

``eco/revb/eco.tcl`` of 3452c7b stopped on k_list_search's layout (port 5's
grant not within 300 µm of its chosen MUX2), because it took the clusters one
role at a time in a fixed order. Commit 26606bc chooses the eight select
clusters together, each ranked by the farther of its distances to the old
credit gate and to the grant's tree, and then the eight compare clusters,
each ranked by the path from its farthest counter gate through it to its
select. On l4 the grants reached their MUX2s within 8.5 to 258.5 µm.

Two more changes followed on l4's layout:

- The first complete run left port 5's credit net over the antenna limit
  after two rounds ("_010939_ has no spare gate at its far end"). Such a net
  now takes the second inverter of the free cluster nearest its farthest
  load (d13ee07). The ports 5 and 7 nets took one each, 39.2 and 47.9 µm from
  their registers, and the second round found no net over the limit.
- The skip flag's read cluster sat 309 µm from the command word's bit 3
  register, and its A21O on that register's own path left it at -0.705 ns.
  The cluster nearest the register and its next-state gate (171 µm summed,
  commit 266927a) brought revision B to the revision A figure.

.. list-table:: Revision B on l4, slow corner, flow's final stage
   :header-rows: 1

   * - Attempt
     - Setup WNS / TNS (ns)
     - Antenna nets after repair
   * - Clusters of 26606bc
     - stopped after the second antenna round
     - 1
   * - With d13ee07
     - -0.705 / -11.2 (``host_wdata[3]``)
     - 0
   * - With d13ee07 and 266927a
     - -0.398 / -10.7 (revision A's paths)
     - 0

Hold is +0.231 ns slow and +0.028 ns fast, as in revision A. The ECO took
1,277 s at 8 threads. ``make check-xor`` passed: the 11 layers below Metal1
are identical to revision A's. The floorplan check passed 7 of 8 items and
failed utilisation, as revision A does.

``signoff run signoff/oru_revb.toml -j 8 -D flow=build/revb/flow --out
build/signoff/so_l4_revb``, without ``--record``, ended::

  SIGNOFF FAIL oru_revb (not signed off): 29 passed; failed: slack, record;
  not applicable: rebuilt, levels, faults

Setup failed at -0.39782 ns on revision A's paths (143 endpoints, -10.75 ns),
which had no pending row for this configuration then; ``signoff/pending``
now has one. The record check compares with release 1.0's figures. Frozen (7
of 7), equivalence, LVS, DRC, antenna, electrical, clocks, gate-level
simulation and IR drop passed. On revision B's final database the scan-shift
and reset checks passed.

Not run
-------

The release run and the whole DRC deck on release 1.1's GDS.
