List search, first implementation
=================================

Release 1.1 adds the list search to the gate calendar (commit ab4e6a1 and the
bench of e64d0fb and eebb92a). Revision A was built from synthesis on release
1.0's floorplan, at 8 threads, by ``make final`` (run ``k1``). The RTL has not
changed since ab4e6a1, and the later commits up to ed44b61 change only the
bench and the documents.

Function
--------

``make signoff-function`` at eebb92a (``signoff run signoff/oru.toml --only
lock,design,bench,coverage,mutants``) passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 16 of 16 items, 12 runs (``steps`` and ``base`` added)
   * - coverage
     - 98.5% of lines (1,326 of 1,346), 97.9% of branches (602 of 615)
   * - mutants
     - 28 of 30 (93.3%), control 20 of 20
   * - revision B (``make revb-function``)
     - bench 16 of 16 items on the patched copy

The first mutant run at e64d0fb had a third survivor, ``searched`` stuck at 0
in ``searched & s4_first_q`` of port 3. It drops the always-open classes that
the search's sum pass finds when it places a port in its admin list. The bench
item ``steps/crossed_open`` (eebb92a) catches it: with the mutant, port 3 was
still closed 6,772 cycles after the step against a bound of 6,400, and without
it the port reopened after 184 cycles. The two survivors left are those of
release 1.0, argued in the specification.

On release 1.0's calendar the ten old runs pass with the new model, and 11 of
the 15 new items fail, for example::

  steps: 1 s forward: port 0 still closed 3620 cycles after the step, bound 812
  base: base 0: port 0 changed between T=...028217 and T=...028937, which holds none of its change times

The four that pass do not separate the releases: a step of 1 us closed release
1.0 for 252 cycles, within the new bound, and small steps and a step after a
core reset behave alike in both.

Placement trials
----------------

The first trial kept the search's 64-bit sums in one cycle. Repair at
placement started at WNS -7.924 ns, at ``u_calendar.search_diff_q[62]``, and
the trial was stopped. The sums were then taken in 32-bit halves over two
cycles. The second trial's worst paths ran from the calendar SRAM's read
capture flops through the interval limit into the walk's offset and the
hand-off value, and into the shared subtractor through the new 8:1 selection
of the change times. The third trial registers each word that the search
reads in a stage of its own, the search's operand and the subtractor's
minuend. Its worst paths were those of release 1.0, in the slices'
``expected_q``, but more endpoints failed.

.. list-table:: Placement, slow corner (ns)
   :header-rows: 1

   * - Trial
     - Ideal clocks WNS / TNS
     - Gate lead WNS / TNS
     - Route estimate
   * - Release 1.0 (e_free_expected)
     - -0.430 / -23.7
     - -0.490 / -354.1
     - 0 overflow
   * - 2: sums in halves
     - -0.764 / -197.8
     -
     -
   * - 3: own stage for the search's words, density 0.60
     - -0.491 / -110.4
     - -0.855 / -1,133.6
     - 0 overflow, 6,777,007 um, -0.906 / -1,084.1
   * - 3 at density 0.66
     - -0.477 / -41.7
     - -0.780 / -758.5
     - 0 overflow, 6,481,281 um, -1.069 / -549.2

The cell area at placement rose from 53% to 58% of the core. At the density
target of 0.60 the placer spread the larger area over more wire, so the target
was raised to 0.66, about the same ratio to the utilization as before. Run k1
repeated the 0.66 trial exactly at 8 threads.

Run k1
------

.. list-table:: The flow's figures, slow corner (ns)
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold slow
     - Run time (s)
   * - Placement, gate lead / ideal clocks
     - -0.780 / -0.477
     - -758.5 / -41.7
     - not repaired
     - 328
   * - Clock tree
     - -0.302
     - -25.2
     - +0.034
     - 317
   * - Global route with repair
     - -0.988
     - -267.8
     - +0.073
     - 163
   * - Detailed route, extracted
     - -0.718
     - -215.4
     - -0.079
     - 3,970
   * - Repair round 1, routed again and extracted
     - -0.384
     - -34.7
     - +0.268
     - 1,726
   * - Repair round 2, before routing again
     - -0.319
     - -23.1
     - +0.268
     - 1,467
   * - Repair round 2, routed again and extracted
     - -0.325
     - -27.1
     - +0.270
     - 1,467
   * - Useful skew (no register within its reach)
     - -0.325
     - -27.1
     - +0.270
     - 718
   * - Final (fast corner: setup +2.589, hold +0.098)
     - -0.325
     - -27.1
     - +0.268
     - 24 (fill)

Release 1.0's layout went from -0.827 / -9.66 ns after routing to -0.144 /
-0.29 ns after round 1. Here far more endpoints failed after routing, and the
two rounds end short of zero. After round 1, 191 of the 204 failing endpoints
were ``expected_q`` registers of the slices, 161 of them in ``u_slice3``, on
the path that limited release 1.0: a descriptor's stream number through the
sequence compare and a buffered net of over 0.18 pF to the stream's
``expected_q`` (-0.384 ns). Nine were in the calendar: ``search_carry_q``
(-0.38 ns) and the low half of ``search_diff_q`` (-0.17 ns), where the time,
the lead and the base were summed in one 34-bit step, the high half (-0.09 ns),
the hand-off value and the walk's offset (-0.08 and -0.03 ns). Four were
``u_regs.host_wdata`` (-0.25 ns). The placement
shows the calendar's 1,024 base and change-time flops and the search's
registers between the registers unit and the slices, and ``u_slice3``'s flops
spread over 483 um in height against 332 um in release 1.0.

Sign-off on the layout
----------------------

``signoff run signoff/oru.toml -j 8 --out build/signoff/so_k1`` (no
``--record``, since the layout misses setup) ended with four checks failing
and all others passing, among them equivalence, gate-level simulation, LVS,
DRC, routing, antenna, IR drop, power and the bench::

  FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_cal_a.u_macro/A_BIST_DIN[8] 0.6244 ns (at most 0.5952)
  FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.32463 ns (at least 0), u_slice3.desc_local[2]$_DFFE_PP_/Q to
        u_slice3.g_stream[5].g_present.expected_q[14]$_DFFE_PN0P_/D; 196 of 21689 endpoints miss, by 27.14 ns in all
  FAIL  clocks       22 of 24 items passed
        fail port_skew/func/slow_1p08V_125C/core_clk: 0.55526 ns (at most 0.5),
        u_calendar.g_walker[0].change_q[2]$_DFF_PN0_/CLK at 2.621, mean 2.065; 2 of 657 port registers over

The change-time registers were port registers only through their reset, which
comes from the core reset input through the synchronizer's test bypass. They
are read only while their port has a list or a change, so the next RTL
leaves them without a reset, and sums the first half of the search's time in
two 32-bit steps. The bench passes its twelve runs on that RTL, which no
layout has used yet.

The project's floorplan check on the final database failed two of its eight
items::

  FAIL utilisation: 62.7% of the 2236 x 1599 um core (target 56%, allowed 50% to 60%)
  FAIL spares: 188 clusters, 1.70% of the cell area, farthest cell 124.9 um from a cluster (at 934, 1397)

The standard cells take 1,469,096 um2 against release 1.0's 1,264,962 um2:
66,464 logic cells (8,206 more), 12,251 repair buffers (1,417 more), 3,031
clock-tree cells (473 more), 1,014 hold cells (339 more) and 3,794 tie cells
(477 more), from ``make size-final``.

Revision B
----------

``make revb`` on this layout stopped in ``eco/revb/eco.tcl``::

  Error: eco.tcl, 431 no net of port 5's grant comes within 300 um of spare_97_mux2

The clusters that it ranked first for the credit logic lie 0.8 to 1.8 mm from
some of the cells they join, because the matcher's credit logic moved with the
new placement. The fix needs its cluster choice reworked for the new layout.

Not run
-------

The sign-off command did not run on this layout with ``--record``, since it
misses setup, and revision B, the release run and the whole DRC deck with its
extra part wait for a layout that meets timing.
