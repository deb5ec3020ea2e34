Run p4: three more faults mended
================================

Run p4 lays out release 1.2's candidate with three faults of run p3's RTL
mended (design review rows 34 to 36): the calendar's step check now covers
the full width of ``time_ns``, a large step drops a change-time job that is
not yet fixed, and the core half of the bridge takes no request while it sees
the ``hclk`` half down. The RTL is that of b652623, the flow that of c3a5968,
and the floorplan is p3's. ``make final`` ran at 12 threads on 26 December.

RTL
---

Each fault has a new bench item that fails on p3's RTL and passes on p4's:

=====================================  ===================================  ==================
Item                                   On p3's RTL                          On p4's RTL
=====================================  ===================================  ==================
steps, ``back_during_job``             6 errors (D of 1,700, 3,100 and      pass
                                       4,600 ns; 5,000 ns passes)
steps, ``near_4096``                   9 errors (release at S+6 with        pass
                                       class 1 closed)
steps, ``near_4096_pending``           3 errors                             pass
bridge reset bench, item 1             4 errors on revision A and on        pass
                                       revision B (CNT_REFUSED 48)
=====================================  ===================================  ==================

``make bench-direct`` passes all 12 tests on both revisions, and the bridge
reset bench passes its 4 items on both. The step check adds 104 flops and a
52-bit incrementer between registers.

Flow
----

==========================  ===========  ===========
Flow stage, slow corner     p3           p4
==========================  ===========  ===========
Placement, ideal clocks     -0.160 ns    -0.036 ns
Clock tree, repaired        +0.005 ns    -0.008 ns
Global route, repaired      -0.823 ns    -0.772 ns
Detailed route              -0.753 ns    -0.495 ns
After two repair rounds     +0.102 ns    -0.050 ns
After useful skew           --           +0.052 ns
Final setup, slow           +0.101 ns    +0.052 ns
Final hold, slow / fast     0.192/0.022  0.261/0.037
==========================  ===========  ===========

Detailed routing took 2,996 s and left no violation. The repair rounds ended
at -0.050 ns on the new step check's incrementer (``time_q[12]`` to
``time_high_next_q[63]``), and the useful-skew stage closed it. Synthesis gives
85,371 cells (p3: 84,471), and utilisation is 63.3% (open, as before), with
230 spare clusters at 2.06% of the cell area and the farthest cell 101.1 µm
from one. The chains hold 728 or 729 flops on ``core_clk`` and 60 on
``hclk``.

Sign-off of revision A
----------------------

``signoff run signoff/oru.toml --record`` on p4 (19:31 to 20:11 UTC, at
``-j 6`` beside revision B's fix) ended **SIGNOFF PASS**, 29 checks passed
(``signoff_a.txt``)::

  setup/func/slow_1p08V_125C    0.05214 ns, u_calendar.time_q[12] to u_calendar.time_high_next_q[63]
  hold/func/fast_1p32V_m40C     0.037335 ns, u_ingress.input_data_q[3] to u_ingress.g_entry[0].behind[6]/SCD
  setup/shift/slow_1p08V_125C   3.9791 ns
  recovery/func/fast_1p32V_m40C 4.376 ns, hresetn to u_host_rst_sync.meta_q
  removal/func/fast_1p32V_m40C  0.19402 ns, hresetn to u_ahb.hreadyout
  setup/bist/fast_1p32V_m40C    2.6165 ns, bist_mode to u_bist.bist_result[0]
  ir drop/VSS                   0.13183 %, 1.58 mV
  power total                   66.61 mW

``rtl`` passed with 4 of 34,293 compare points on random cycles (the AHB
address and command address bits, as before). Coverage is 98.41% of lines
and 97.62% of branches, and 28 of 30 and 20 of 20 mutants are killed, with
the same two survivors as before. The own checks on p4's final database
passed: floorplan 7 items with utilisation open (fault cases), scan shift
through all 16 chains (fault cases), and the four-state reset check on
``6_final.v`` with either reset first (fault cases).

``make handoff-reference`` found ``u_slice3.g_stream[3].g_present.head_q[9]``
nearest the mean arrival of ``core_clk`` at every corner (2.023, 1.278 and
0.853 ns), and ``u_ahb.req_write`` (0.457 and 0.285 ns) and
``u_ahb.hrdata[16]`` (0.189 ns fast) for ``hclk``. The hand-off SDCs take
these.

Revision B
----------

``make revb`` ran ``eco/revb/eco.tcl`` on p4's final database three times:

======  ==============================================  ==========================================
Try     eco.tcl                                         Result
======  ==============================================  ==========================================
1       e3e86c1's                                       stopped: port 6's last credit gate is a
                                                        NAND2 whose grant input is an A21OI of the
                                                        inverted grant and b0, with b4 on B1
2       A21OI grant gate taken                          stopped: the write enable in EXECUTE is an
                                                        inverter of a NOR2 of inverted
                                                        ``host_write`` and inverted EXECUTE, not a
                                                        NAND3
3       both forms taken                                final setup -0.056 ns slow
                                                        (``credit_ok_q[6]``) and -0.03 ns
                                                        (``credit_ok_q[1]``)
4       each compare's two latest bits on its NOR2      final setup +0.036 ns slow, hold +0.037 ns
        (5620614)                                       fast
======  ==============================================  ==========================================

In try 3 both misses ran through a counter bit on the compare's MUX2 select
(b3 of port 6, with 1.10 ns of slack in revision A), five stages before the
last gate. The fix now ranks b2 to b5 of each port by revision A's slack and
gives the two latest the NOR2, one stage shorter. A revision B sign-off
started on try 3 was stopped before its first check finished, and its folder
was emptied by the next run. Try 4 changed 156 nets, used 13 of the 230
clusters, found no antenna in its first round and took 775 s, and the final
stage 131 s.

``signoff run signoff/oru_revb.toml --record`` (20:22 to 20:46 UTC, at ``-j
10``) ended **SIGNOFF PASS**, 30 checks passed (``signoff_b.txt``)::

  setup/func/slow_1p08V_125C  0.035591 ns, u_matcher.ev_release[1] to u_matcher.credit_ok_q[1]
  hold/func/fast_1p32V_m40C   0.037456 ns
  setup/shift/slow_1p08V_125C 3.9762 ns
  frozen                      7 items, 0 changes
  rtl                         7 of 7 items, 4 of 34,296 points on random cycles

Coverage is 98.27% of lines and 97.46% of branches, and 28 of 30 and 20 of
20 mutants are killed. ``make check-xor`` finds the 11 layers below Metal1
identical, and its fault cases fail as they must.

Views
-----

``make views``, ``make revb-views`` and ``make check-views`` on p4 first gave
33 of 35 items: both slow models gave 0.0058 ns (B 0.0059 ns) more input hold
slack than the netlist (0.4254 against 0.4196 ns), the effect that p2's views
had shown (0.0036 ns). The chip's driver into the routed ``core_clk`` wire
puts the capture clock 0.011 ns later than the model's ideal edge, more than
the 5 ps clock-pin margin. The margin is now 20 ps, the larger of the two
runs' measured effects (p2's) (``flow/scripts/views.tcl``). With it, the
views of both revisions pass 35 of 35 items and the fault cases 5 of 5; the
slow models' input hold is 0.4104 against 0.4196 ns. ``make
check-handoff-sdc`` gives the project SDC's figures in all six mode and corner
pairs.

CI
--

``.ci/run`` passed on a clean clone of 5620614 with an empty HOME in 31 min
32 s, beside revision B's sign-off.
