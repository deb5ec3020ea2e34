Repair rounds and useful skew
=============================

The routed database of run ``e_free_expected`` (RTL of commit 817650f, stages
up to detailed routing unchanged) went through the repair stages of commit
2cab0f0 at 8 threads: two rounds of repair after routing, each on the
previous stage's extracted wires timed at sign-off's corners, then the
useful-skew stage, fill and the final stage. The sign-off command ran whole on
the final database (run ``so_g``, with ``--record``).

.. list-table:: The flow's figures, slow corner at sign-off's corners
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
     - Changes
     - Run time (s)
   * - Detailed route, extracted
     - -0.827
     - -9.66
     - -0.088 / -0.055
     -
     - 2534
   * - Repair round 1
     - -0.144 (after routing again)
     - -0.29
     - +0.243 / +0.101
     - 86 cells sized, 10 long nets buffered, 238 hold buffers, 714 nets routed again
     - 1100
   * - Repair round 2
     - -0.018 (after routing again)
     - -0.035
     - +0.243 / +0.101
     - 7 cells sized, 1 long net buffered, 8 hold buffers, 38 nets routed again
     - 526
   * - Useful skew
     - +0.006
     - 0
     - +0.243 / +0.101
     - 2 clock buffers, 4 nets routed again
     - 554
   * - Final
     - +0.006
     - 0
     - +0.243 / +0.101
     - 57%, 2,038,639 um2
     - 98

The useful-skew stage delayed the clocks of
``u_calendar.g_walker[4].next_end_q[23]`` (setup -0.018 ns; the paths that it
launches had 1.373 ns and its hold 0.351 ns) and ``u_regs.host_wdata[30]``
(-0.017 ns; 5.843 ns and 0.353 ns), each by one ``sg13g2_buf_2`` beside the
register.

A first pass of these stages (run ``so_f``) gave -0.018 ns after two rounds,
but its buffer nets were named after the stage (``5_4_route_repair_net_...``),
which is no Verilog name, and sign-off's Yosys stopped on the netlist (equiv,
rtl, structure, crossings, power, ir and gatesim could not run). The names now
start with a letter. A third repair round on a copy, with the stage bound
lowered to 0.2 ns, made it worse (-0.068 ns), since a buffered net keeps its
old parasitics within the session and the buffers' own delay came on top; it
was not adopted.

Sign-off (``so_g``)
-------------------

Run ``so_g`` passed 28 checks; frozen, rebuilt, levels, faults and record were
not applicable (the last because the run wrote ``runs/signoff.csv``). slack
passed all 60 of its timing items and failed only on its pending row, which
no longer had a miss under it. With the pending list removed, the whole run
was repeated without ``--record`` (run ``so_h``): SIGNOFF PASS, 30 checks
passed, frozen, rebuilt, levels and faults not applicable, and record within
2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - +0.006 / +1.873 / +2.707
     - +0.243 / +0.151 / +0.101
   * - bist
     - +0.006 / +1.873 / +2.707
     - +0.243 / +0.151 / +0.101
   * - shift
     - +4.772 / +6.070 / +6.807
     - +0.243 / +0.151 / +0.101

Other figures: 58,258 logic cells (buffers and ties aside), cell area
1,276,600 um2, wire length 4.567 m, power 71.8 mW on the workload's activity,
IR drop 0.27%, clock latency 2.008 ns at the slow corner, port skew 0.381 ns,
clock slew 58.7 ps at typ; mutants 90% and 100%, coverage 98.3% of lines and
97.8% of branches. DRC ran the main deck without its extra parts (as at a
release) and found no marker.

The project's own checks on the final database (``make check-floorplan
check-scan check-faults-scan check-reset-x check-faults-reset``): floorplan
8 of 8 (utilisation 57.0%, spares 1.97% with every cell within 117.4 um, 16
chains), scan shift through all 16 chains, the four-state reset run, and every
fault case failing as it must (floorplan 6, scan 4, reset 2).

The setup margin is 6 ps at the slow corner. It is the margin of the flow's
own repair target; a later change to these paths will need the repair
rounds run again.

Rebuild on a new machine (``so_i``)
-----------------------------------

The build folder was lost with the machine, so ``make signoff`` rebuilt the
layout from an empty ``build/`` on commit e117548 (the same RTL and flow
scripts) at 8 threads, and ran the whole sign-off with ``--record``. Every
figure came out as before: the final stage read setup +0.006 ns and hold
+0.243 ns at the slow corner, hold +0.101 ns at the fast one, and
``runs/signoff.csv`` was rewritten unchanged. Run ``so_i`` ended SIGNOFF
PASS with 29 checks passed (frozen, rebuilt, levels, faults and record not
applicable, the last because the run wrote the record). The stages after
routing took 2,732 s, 1,240 s and 1,330 s for the two repair rounds and the
useful skew, with a trial of revision B's fix running beside them, and the
sign-off took 2,374 s.
