===============================
Crochet-ORU integration notes
===============================

Crochet-ORU is delivered as one flat hard block in IHP SG13G2, with a die of
2256.48 x 1621.62 µm and six SRAMs inside. It comes in two revisions that
differ only in metal, so both have the same outline, pins, cells and
placement. The processing cluster and the buffer manager connect on its west
side, the queue manager on its east side, and the time-sync block, the AHB
fabric, the BIST controller and the test controller on its north side. The
ports and registers are specified in the Crochet-ORU interface document.


Outline and pins
================

The core is 2236.32 x 1598.94 µm, set 10.08 µm in from the west and east die
edges and 11.34 µm from the south and north edges. The SRAMs stand in two rows
along the north and south core edges. Signals are routed on Metal1 to Metal5
and the supply straps are on TopMetal1, so the block obstructs every layer up
to TopMetal1. You may route over it only on TopMetal2.

Every signal pin is a 0.20 x 0.80 µm rectangle on the die edge, and the south
edge has none. Positions below are die coordinates of the pin centres, and
the abstract gives each pin exactly.

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 22 50

   * - Side
     - Layer
     - Pins
     - Span and pitch
     - Order
   * - West
     - Metal3
     - 68
     - y = 726.60 to 895.44 µm, 2.52 µm
     - From south to north: ``free_valid``, ``free_ready``,
       ``free_handle[0]`` to ``[13]``, ``desc_valid``, ``desc_ready``,
       ``desc_data[0]`` to ``[49]``
   * - East
     - Metal3
     - 289
     - y = 448.14 to 1173.90 µm, 2.52 µm
     - Port 0 at the south end to port 7, each as ``rel_credit[p]``,
       ``rel_valid[p]``, ``rel_data[34p]`` to ``rel_data[34p+33]``, so port
       ``p`` starts at y = 448.14 + 90.72p µm. ``rel_ready`` is the
       northernmost pin.
   * - North
     - Metal2
     - 196
     - x = 1215.84 to 1496.64 µm, 1.44 µm
     - From west to east: ``time_ns[0]`` to ``[63]``, ``hclk``, ``hresetn``,
       ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata``, ``core_clk``,
       ``core_rst_n``, ``bist_mode``, ``bist_start``, ``bist_done``,
       ``bist_fail``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``,
       ``scan_out[0]`` to ``[15]``

The north pins sit between the SRAMs ``u_cal_b`` and ``u_bank3``, and the east
and west pins between the two SRAM rows. Every output is driven by a flop
through a buffer. Each port is timed with an ``sg13g2_buf_4`` driver
(``sg13g2_buf_8`` on the clocks) and a 20 fF load, and ``htrans[0]`` is not
read.

In each port's field of ``rel_data`` the two lowest stream bits always equal
the port's own. The eight of them that are 0 (``rel_data[28]``, ``[29]``,
``[63]``, ``[96]``, ``[164]``, ``[165]``, ``[199]`` and ``[232]``) are 0 in
operation. In release 1.1 they are driven by the release registers like the
other bits, not by tie cells, so they are not constant in the netlist and can
change during scan shift.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD`` inside the block.
The supply pins are upright TopMetal1 straps, 2.2 µm wide, that run the height
of the core from y = 11.12 to 1610.50 µm.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Net
     - Straps
     - Centre lines
   * - ``VDD``
     - 22
     - x = 85.68 + 100.8k µm, k = 0 to 21 (85.68 to 2202.48 µm)
   * - ``VSS``
     - 22
     - x = 35.28 + 100.8k µm, k = 0 to 21 (35.28 to 2152.08 µm)

You feed the block from horizontal TopMetal2 straps of the chip, with a via
stack wherever one crosses a strap of its own net. The block's drop was
computed with one ``VDD`` and ``VSS`` pair every 100 µm, ``VDD`` at
y = 36.34 + 100k µm and ``VSS`` 50 µm above it, which gives 352 feed points on
each net. A wider chip strap pitch moves the feed points apart and voids the
figures below.

The specification's static drop limit is 3% of 1.08 V (32.4 mV) on each
rail, and it is shared between the block and the chip, since their drops add.
The block's share is what it drops from the feed points to its cells. In
revision A's sign-off on run p4 it was measured at the typical corner, with the
power of the bench's sustained workload (66.61 mW):

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Rail
     - Drop
     - Of 1.2 V
     - Worst point
   * - ``VSS``
     - 1.58 mV
     - 0.13%
     - ``hold41740`` at (2237.96, 525.21) µm
   * - ``VDD``
     - 1.24 mV
     - 0.10%
     - ``clkbuf_7_30_0_core_clk`` at (1251.80, 786.69) µm

Revision B's sign-off gives the same drops at the same points. The chip's
grid, from its supplies to the TopMetal2 straps over the block, may therefore
drop up to 30.8 mV on ``VSS`` and 31.1 mV on ``VDD``. The block's
drop scales with its power, so a workload that draws more than the bench's
leaves the chip less.


Clocks
======

``core_clk`` is the 125 MHz GMII byte clock and ``hclk`` the 100 MHz fabric
clock. They are asynchronous, and the block assumes no relation between them.
``time_ns`` must come from the ``core_clk`` domain. In scan shift both clocks
run at 25 MHz.

Each clock has its own tree inside the block. The budgets of the next section
count from the mean arrival of each clock at the block's registers, which
comes this long after the edge at the clock pin (run p4):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow (1.08 V, 125 °C)
     - Typical (1.2 V, 25 °C)
     - Fast (1.32 V, -40 °C)
   * - ``core_clk``
     - 2.023 ns
     - 1.278 ns
     - 0.853 ns
   * - ``hclk``
     - 0.457 ns
     - 0.285 ns
     - 0.189 ns

Revision B keeps revision A's clock tree, and its views give the same
sign-off slack within 1 ps.

Balance the chip's tree so that the block's registers are clocked together with
their neighbours. That is, bring each clock to the block's pin earlier by the
delay above. The registers at the ports are clocked within 0.45 ns of the mean
arrival. The timing models carry these delays in their arcs, so chip-level
timing with them needs no correction.


Port budgets
============

A budget is the time that the chip may take outside the block, counted from
the mean clock arrival at the block's registers, with the clocks balanced as
described under Clocks. An input may arrive up to its budget after the edge,
and may change at the edge itself. An output does not change before the edge,
and it has settled by its budget before the next one.

.. list-table::
   :header-rows: 1
   :widths: 40 14 15 15 16

   * - Ports
     - Clock
     - Inputs
     - Outputs
     - Scan shift
   * - ``desc_valid``, ``desc_data``, ``free_ready``, ``desc_ready``,
       ``free_valid``, ``free_handle``
     - ``core_clk``
     - 3.6 ns
     - 3.6 ns
     - 10 ns
   * - ``rel_credit``, ``rel_valid``, ``rel_data``, ``rel_ready``
     - ``core_clk``
     - 3.2 ns
     - 4.0 ns
     - 10 ns
   * - ``time_ns``
     - ``core_clk``
     - 3.2 ns
     -
     - 10 ns
   * - AHB-Lite, ``hresetn``
     - ``hclk``
     - 5.0 ns
     - 5.0 ns
     - 10 ns
   * - ``bist_mode``, ``bist_start``, ``bist_done``, ``bist_fail``
     - ``core_clk``
     - 4.0 ns
     - 4.0 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``, chains 0 to 14
     - ``core_clk``
     - 4.0 ns
     - 4.0 ns
     - 10 ns
   * - Chain 15
     - ``hclk``
     - 4.0 ns
     - 4.0 ns
     - 10 ns

``hresetn`` may assert at any time, and only its release has a budget.
``core_rst_n`` asserts and releases asynchronously and carries no budget.
Everything at the ports is timed with 0.25 ns of setup uncertainty (0.30 ns on
``hclk``), 50 ps of hold uncertainty and 5% on-chip variation, at the slow and
fast corners.


Resets
======

Either reset can be asserted alone, at any time, and asserts asynchronously.
``core_rst_n`` may also be released asynchronously, since the block
synchronizes it. ``hresetn`` must be released synchronously to ``hclk``, within
its budget, as the AHB system does for ``HRESETn``, because the AHB slave's own
flops take it without a synchronizer and answer from the first ``hclk`` edge
after it.

A core reset alone clears all stream state, configuration, counters, credits
and gate lists, and forgets every handle that the block held. Reset the buffer
manager and the queue manager together with the core, so that no handle is
lost and no credit is counted twice. While the core is in reset,
``desc_ready``, ``free_valid``, ``rel_valid`` and ``rel_ready`` are low, and
every AHB access ends in ERROR. ``desc_ready`` and ``rel_ready`` rise within 8
``core_clk`` cycles after ``core_rst_n`` rises. All streams are then disabled
and no port has a gate list, so software must configure the block again.

An ``hclk`` reset alone leaves the core running with its configuration and
traffic. The slave answers from the first cycle after ``hresetn`` rises, with
ERROR until the bridge is up (within 16 ``hclk`` cycles). The port-by-port
outcome of each reset is tabled in the Crochet-ORU interface document, section
Resets.

Credits
-------

All credit counts are 0 when ``rel_ready`` rises, and pulses on
``rel_credit`` are ignored while it is low. The queue manager must therefore
wait for ``rel_ready`` after every core reset and then send one pulse for each
free slot of each port. It must not have more than 63 credits outstanding on a
port, and it must take every release, because the release ports have no ready.
In revision B a port releases only while it holds two credits, so one returned
slot always stays free for the queue manager's own control frames.


Stream numbers
==============

A stream's release port and ring bank are fixed by its number. Stream ``s``
leaves on port ``s[2:0]`` and is held in bank ``s[1:0]``, and no register
changes either. The processing cluster must therefore number the streams so
that the low three bits of each number are the port that the stream is to
leave on. With ``NUM_STREAMS`` at 40, port ``p`` owns the five streams ``p``,
``p + 8``, ``p + 16``, ``p + 24`` and ``p + 32``. A descriptor for stream 40 or
above is refused.

Ports ``b`` and ``b + 4`` share bank ``b`` and never release in the same cycle,
which costs no throughput. Four releases in one cycle come from four ports in
four different banks.


Time steps
==========

``time_ns`` must advance by 8 each ``core_clk`` cycle, because the gate
decisions take one cycle as 8 ns. The walkers follow an increment of up to
12 ns a cycle without closing a gate. A larger increment, or any decrease, is
a time step. Each list then stands where its base and cycle time put it at the
new time, as on a switch that did not step, and no gate opens before that
schedule opens it.

A small step, of less than 120 ns forward beyond the normal 8 or less than
136 ns back from it (a fall of less than 128 ns), is absorbed by the walkers:
every port with a gate list or a pending change keeps its classes closed for up
to X/4 + 2 cycles after a step of X ns forward and X/8 + 2 cycles after a step
of X ns back. A step of 1 us or more, in either direction, is a large step.
The block then searches each port's list for the entry at the new time, one
port after the other, and all eight ports reopen within 6,500 cycles (52 us)
of the step. Pending changes can raise this to 12,800 cycles (specification,
sections Time steps and Windows shorter than exact). The time does not depend
on the size of the step, so a time-sync block may step ``time_ns`` whenever it
must, and small corrections are still best made as a rate adjustment.

A pending change whose change time a forward step passes takes effect at the
step, with the new list at the offset that it would have reached. A step back
leaves a list that has taken effect in place. Both revisions carry this
behaviour from release 1.1 on.

Config changes with a base in the past
======================================

A change whose ``ADMIN_BASE`` has passed when the block checks it takes effect
at ``ADMIN_BASE + N x cycle time`` of the new list, the first such time at
least 4,096 ns after the block starts to compute it, as IEEE Std 802.1Q
describes for SetConfigChangeTime(). Switches that receive the same list and
base therefore start it in step. A base of 0 is the usual choice. The old list
keeps running until then, with the port's classes closed for at most 367
cycles while the change time is computed.


BIST
====

You test the six SRAMs with the built-in March C- controller as follows:

1. Stop traffic by holding ``desc_valid`` low, and let the releases end.
2. Raise ``bist_mode``, and ``bist_start`` with it or later. Hold both.
3. Wait for ``bist_done``, 10,250 ``core_clk`` cycles (82 µs) after the run
   starts.
4. Read ``bist_fail``, and read ``BIST_RESULT`` over AHB to find the failing
   macros.
5. Lower ``bist_start`` and then ``bist_mode``.
6. Reset the core domain together with the buffer manager and the queue
   manager, wait for ``rel_ready``, return the credits and configure the block
   again.

In BIST mode ``desc_ready`` is low, nothing is released, credit pulses are
ignored and gate list accesses end in ERROR. BIST overwrites the rings and the
gate lists, so every handle held before it is lost, and the reset in step 6 is
needed before any functional use. Lowering ``bist_mode`` during a run aborts it
with ``bist_done`` and ``bist_fail`` low.

Because ``bist_mode`` changes while the core runs, it is timed against its
budget like any other ``core_clk`` input, and the timing models carry its setup
and hold checks.


Scan
====

The block has 16 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``.
They are stitched after placement and hold every flop, the 222 spare flops
included.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``core_clk``
     - 723 to 724 each, 10,857 in all
   * - 15
     - ``hclk``
     - 62

For shift, hold ``scan_en = 1`` and ``test_mode = 1`` and clock both clocks
at 25 MHz. ``test_mode`` opens every clock gate and bypasses the reset
synchronizers, so both resets then act directly on the flops. No chain crosses
a clock domain or ends on the first stage of a synchronizer. Shift is the only
test mode whose timing is constrained. The flow writes each chain's flops in
shift order, from ``scan_in`` on, to ``scan_chains.txt`` in its build folder,
and the netlist carries the same order. Revision B keeps the scan order of
revision A.


Revision B
==========

Revision B changes two things, only in metal:

* A port is granted only with two credits (``CREDIT_NEED = 2``), because the
  queue manager's next stepping keeps one slot back for its own control
  frames. Only the next-state logic of each port's ``credit_ok`` register
  changes, on spare gates.
* ``STATUS.SKIP_SEEN`` (bit 3) becomes a sticky skipped-sequence flag, set by
  every skip and cleared by writing 1. It takes a spare flop and the existing
  write decode of ``STATUS``. In revision A the bit reads 0. The flag awaits
  the customer's approval of the register map, so software must not rely on
  it until then.

No cell is added or moved, and the clock tree and scan order are those of
revision A. All layers below Metal1 must be identical, and a GDS XOR of the two
revisions is the check (``make check-xor``): its 11 layers below Metal1 are
identical. On run p4, revision B's sign-off passes all 30 checks, with setup
+0.036 ns at the slow corner and hold +0.037 ns at the fast corner.


Hand-off views
==============

``make views`` builds revision A's views from the final database into
``build/flow/views``, and ``make revb-views`` builds revision B's from its
own final database into ``build/revb/flow/views``, with the same scripts.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``oru.gds``
     - Layout of the routed block with the SRAM macros
   * - ``oru.lef``
     - Abstract with the outline, pins and obstructions
   * - ``oru.v``
     - Gate-level netlist with the scan chains and spare cells
   * - ``oru_slow.spef``, ``oru_typ.spef``, ``oru_fast.spef``
     - Parasitics of the routed block on maximum, nominal and minimum wires
   * - ``oru_slow.lib``, ``oru_typ.lib``, ``oru_fast.lib``
     - Timing models of functional mode at the slow, typical and fast corners,
       written without input drivers, with the block's derates in their setup
       and hold constraints and in the recovery and removal constraints of
       ``hresetn``
   * - ``oru_func.sdc``, ``oru_bist.sdc``, ``oru_shift.sdc``
     - Constraints of the three modes, with the port budgets set against a
       register near the mean clock arrival

The timing models cover functional mode only. Time BIST and scan shift with
the netlist, its parasitics and the mode's constraints. Each model was
written with its corner loaded alone, and with the functional SDC less its
``set_driving_cell`` lines, so that its arcs hold no driver of the block's
own: the chip's driver at a pin is counted once, through the model's input
transition.

Each constraint of a model already holds the block's 5% derates, the slew of
the hand-off SDC's input drivers and 20 ps for the clock pin. Apply the chip's
``-cell_delay`` derates to the block as to any cell, because they act on the
model's clock-to-output arcs, and no ``-cell_check`` derate. Setup and hold
through the models are then at or below the netlist's at every corner (``make
check-views``, 35 of 35 items on run p4's views of both revisions). Behind a
wrapper with the hand-off SDC they are 0.009 to 0.036 ns below the netlist's
at the inputs and 0.085 to 0.22 ns below it at the outputs. At the outputs the
wrapper counts each budget from one clock arrival at the reference register,
and so loses the pessimism that the netlist removes along the shared clock
path. The 20 ps for the clock pin is a margin and not a bound. The chip's
driver on the routed ``core_clk`` input wire (0.15 pF) slows the block's root
clock buffer, which the model, written from an ideal edge at the pin, leaves
out. At the slow corner this put the capture clock 0.020 ns early through run
p2's model and 0.011 ns early through run p4's, and a driver weaker than the
hand-off SDC's can give more. An input transition slower
than the drivers' can make setup at that input optimistic.

The register nearest the mean arrival of each clock is not the same at
every corner, so the hand-off SDCs take other reference registers for each
corner's library (``make handoff-reference`` lists them). Time each corner in a session of its own.


Changes in release 1.1
======================

Release 1.1 changes the gate calendar and nothing else that an integrator
connects to:

* After a time step each list stands where its base and cycle time put it at
  the new time, within the bounds given under Time steps. A pending change
  whose change time a step passes takes effect at the step.
* A change whose ``ADMIN_BASE`` has passed starts at ``ADMIN_BASE + N x cycle
  time`` (see Config changes with a base in the past). Release 1.0 started it
  at the check, out of step with other switches.
* The ports, the register map and the outline are those of release 1.0. No
  register is added, and ``CONFIG_CHANGE`` keeps reading 1 until the change
  takes effect.
* The timing models hold the block's derates in their setup and hold
  constraints (see Hand-off views), so the chip applies no ``-cell_check``
  derate to them.
* The block has 73,167 logic cells, 10,459 of them flops, against release
  1.0's 58,258 and 8,766. The list search adds 8,206 cells and 1,550 flops,
  and synthesis, which now maps each unit alone, adds the rest (specification,
  section Cell count). The utilization, the power and the timing figures
  therefore differ from release 1.0's.

Both revisions of release 1.1 are signed off in their own runs. Revision A's
run so_m4 (commit d6537db) and revision B's run so_m4_revb2 (commit 65790c1)
both ended in SIGNOFF PASS. Release 1.1 was never
released: its release run from a fresh clone built a layout of its own, whose
figures differ from the recorded ones, and revision B's fix stopped on it.

Changes in release 1.2
======================

Release 1.2 mends seven faults of release 1.1 and times two inputs that were
untimed. Ports, register map and outline are unchanged.

* A change requested just after the list search has placed its port waits
  for its ``ADMIN_BASE`` like any other.
* A stream times out only at a tick, so lowering ``LOSS_LIMIT`` while
  ``LOSS_TICK`` is 0 no longer times streams out.
* Round robin within a class holds while a higher class of the same port is
  granted in between.
* Each reset stays in its own clock domain. The other half of the bridge goes
  down and comes up at its own clock edge, so an access cut by ``core_rst_n``
  ends in ERROR unless the core had answered it, and a write cut by
  ``hresetn`` takes effect whole or not at all.
* A large step of ``time_ns`` before a change time is fixed drops the
  change-time job, and the base is checked again at the new time, so a base
  that then lies ahead is the change time.
* Every step of ``time_ns``, a multiple of 4,096 ns included, closes the gates
  from the first decision made on the stepped sample.
* While ``hclk`` is stopped and ``hresetn`` low, the core half of the bridge
  takes no request, so the counters keep counting.
* ``hresetn`` is timed as an AHB-Lite input on ``hclk``, with recovery and
  removal, and ``bist_mode`` against its 4.0 ns budget (see Port budgets).
* Synthesis keeps every state machine in the encoding that the RTL gives it,
  so each state register of the netlist is a bit of the RTL's.
* The block has 85,371 cells after synthesis. Utilization is 63.3% and the
  workload's power 66.61 mW.

Both revisions of release 1.2's run p4 are signed off in their own runs
(revision A in commit 4bdf489, revision B in 3e0b13b). The measured figures in this guide are those of run p4's sign-off
runs unless they are marked as another release's. Release 1.2 is not
released: the release run from a fresh clone has not been run.

Open items
==========

Release 1.0 is commit 31e08ee. Its ``make signoff`` run, from a fresh clone
with an empty build folder, gave SIGNOFF PASS in a ``--release`` run for both
revisions. Its figures equal those of the earlier sign-off runs so_j
(revision A) and so_j_revb (revision B). These items are not signed off or not
checked:

* The sign-off DRC leaves out the kit's extra rule part (the maximal rule set,
  latch-up included), as a release run does. It was run apart, with the whole
  deck, on the final GDS of both revisions of release 1.0 and of release 1.1,
  and found no marker (about 4 to 5 hours each, flat on one thread). The kit's
  SRAMs are black boxes there, not checked inside. Release 1.2's layouts have
  no such run.
* The block has filler cells but no metal fill, so density rules are not
  checked.
* In release 1.0, setup after placement missed the trial bound of -0.40 ns by
  0.03 ns (run e_free_expected). This figure is release 1.0's, and release
  1.1's sign-off runs do not measure it. The routed layouts meet timing.
