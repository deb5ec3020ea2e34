Runs p1 and p2: the mended RTL
===============================

Four faults of release 1.1's RTL were mended, with a bench item for each that
fails on the old RTL: the list search's unrequested change-time job after a
placement (3712fc8), a loss timeout without a tick when ``LOSS_LIMIT`` is
lowered, a round-robin position shared by all classes of a port (50646d7),
and bridge resets that reached the other clock domain asynchronously
(b80f60d). The same commit times ``hresetn`` as an AHB input and ``bist_mode``
against its budget. Both layouts were built by ``make final`` at 12 threads
on the floorplan of release 1.0, with synthesis now independent of the build
folder's path (c9521ad).

Run p1: the calendar's search paths
-----------------------------------

Run p1 (RTL of b80f60d) was stopped in detailed routing. At global route 207
calendar endpoints failed, the worst at the hand-off value of the list
search::

  global_route_repaired slow: setup WNS -1.113 TNS -79.690
  u_calendar: 207 -1.113 u_calendar.search_hand_value_q[26]/D
  u_slice2:    27 -0.511 u_slice2.g_stream[2].g_present.expected_q[14]/D

Synthesis had shared one adder between the found and the held hand-off value,
behind a select on the entry compare, so the compare's carry chain and the
adder's ran in series (6.78 ns of the 8 ns period at synthesis, without
wires). The walk's step had the same form. Commit 0d0525e forms both values
apart and selects at the end, with kept nets. The calendar's worst path at
synthesis fell to 4.77 ns for 0.5% more cell area, and ``make check-equiv``
proved the unit unchanged in function (9,058 of 9,058 cells).

Run p2
------

==========================  ===========  ===========  ===========
Flow stage, slow corner     m4           p1           p2
==========================  ===========  ===========  ===========
Placement, ideal clocks     -0.138 ns    -0.225 ns    -0.029 ns
Clock tree                  -0.104 ns    -0.344 ns    +0.001 ns
Global route, repaired      -0.848 ns    -1.113 ns    -0.806 ns
Detailed route              -0.657 ns                 -0.518 ns
After two repair rounds     +0.009 ns                 +0.101 ns
Final setup, slow           +0.007 ns                 +0.059 ns
Final hold, slow / fast     0.250/0.054               0.273/0.086
==========================  ===========  ===========  ===========

Utilisation is 62.9% (own floorplan check, open as before), with 227 spare
clusters at 2.05% of the cell area. The scan chains hold 723 or 724 flops on
``core_clk`` and 62 on ``hclk``.

A first sign-off of p2 (``signoff run signoff/oru.toml --record``, 07:12 to
07:53 UTC) failed only ``electrical``::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place40895/X 300.4 fF (at most 300)

A one-x buffer drove a 1 mm net, which the flow's extraction read at 300 fF.
The new stage ``5_6_electrical`` (``flow/scripts/electrical.tcl``) sizes up
each one-x driver above 285 fF on the extracted wires and routes the changed
nets again. On p2 it sized up that buffer alone, and setup and hold stayed as
they were.

Sign-off of revision A
----------------------

``signoff run signoff/oru.toml --record`` on p2 after the electrical stage
(08:00 to 08:39 UTC) ended **SIGNOFF PASS**, 29 checks passed
(``signoff_a.txt``)::

  setup/func/slow_1p08V_125C  0.059499 ns, u_calendar.delta_q[1] to u_calendar.g_walker[6].base_bytes_q[7]
  hold/func/fast_1p32V_m40C   0.085836 ns
  setup/shift/slow_1p08V_125C 4.2091 ns
  recovery/func/fast_1p32V_m40C 4.0537 ns, hresetn to u_ahb.state[2]
  setup/bist/fast_1p32V_m40C  2.6494 ns, bist_mode to u_bist.bist_result[1]

The own checks on p2 passed: floorplan 7 items with utilisation open (62.9%)
and fault cases 7 of 7, scan shift on all 16 chains (fault cases 4 of 4),
and the four-state reset check on ``6_final.v`` (fault cases 2 of 2).

Revision B
----------

``make revb`` ran ``eco/revb/eco.tcl`` on p2's final database. The credit
fix found two ports whose last credit gate synthesis had mapped as an A21O,
which the script now takes as well. The first ECO ended at -0.027 ns on
``u_regs.host_wdata[3]``: the SKIP_SEEN read entered the command word's next
state through an A21O behind its last gate, on the late read-data path
(0.30 ns). With the flag ANDed into that gate's input from the host data
instead (b55e23f), the final stage read +0.054 ns slow and +0.086 ns hold
fast. 13 of the 227 spare clusters are used, and the antenna repair took one
round.

``signoff run signoff/oru_revb.toml --record`` ran twice on revision B (08:50 to
09:13 and 09:14 to 09:36 UTC, the second with nothing else on the machine)
and ended **SIGNOFF FAIL** both times, with the same figures
(``signoff_b.txt``): 29 checks passed, among them ``frozen`` (7 items, no
change), ``equiv``, LVS, DRC, gate-level simulation and slack (setup
+0.0541 ns slow, hold +0.0855 ns fast), and ``rtl`` failed::

  fail registers: 4909 of 10624 registers' next states differ from the RTL
  note: 24 registers of the RTL have no partner: u_slice3.seq_state[0], ...
  note: 42 registers of the final netlist have no partner: u_calendar._44659_,
        u_calendar.cal_men[0], u_calendar.rr_q[1], ..., u_calendar.search_state_q[0..15]

The check's own synthesis of the patched RTL kept the search's state in 4
flops, where the flow's netlist (and revision A's ``rtl`` check) has 16
one-hot flops, and every register behind the unpartnered ones then fails to
match. The cause is not proven. The own checks on revision B passed: XOR of the 11
layers below Metal1 identical (fault cases 4 of 4), floorplan 7 items with
utilisation open, scan shift on all 16 chains and the four-state reset check
on ``6_final.v``.

To test whether the sources' folder matters, revision A's configuration was
copied outside the repository with its ``design.json`` naming a copy of
``rtl/`` under ``build/exp`` and run with ``--only rtl`` (09:33 to 09:52
UTC). It passed as revision A's own run did (10,702 of 10,706 registers
proved), so the path is not the cause.
