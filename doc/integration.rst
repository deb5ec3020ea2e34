===============================
Crochet-ORU integration notes
===============================

Crochet-ORU is delivered as one flat hard block of about 2.15 x 1.54 mm in IHP
SG13G2, in two revisions that differ only in metal. The processing cluster and
the buffer manager connect on its west side, the queue manager on its east side,
and the time-sync block, the AHB fabric, BIST control and scan on its north
side. Its LEF gives the exact outline and pin positions.


Stream numbers
==============

A stream's release port is fixed by its number. Stream ``s`` leaves on port
``s[2:0]``, and no register changes that. The processing cluster must therefore
number the streams so that the low three bits of each number are the port that
the stream is to leave on. Port ``p`` can own the streams ``p``, ``p + 8``,
``p + 16`` and so on below ``NUM_STREAMS``, which is at most eight streams.


Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Side
     - Ports
     - Neighbour
   * - West
     - ``desc_*``, ``free_*``
     - Processing cluster, buffer manager
   * - East
     - ``rel_valid``, ``rel_data``, ``rel_ready``, ``rel_credit``
     - Queue manager
   * - North
     - ``time_ns``, AHB-Lite, ``bist_*``, ``scan_*``, ``test_mode``, clocks and
       resets
     - Time-sync block, fabric, test controller

The north pins sit in the stretch between the macros ``u_cal_b`` and
``u_bank3``. Signals are routed on Metal1 to Metal5 and the supply straps are on
TopMetal1. The block therefore obstructs all layers up to TopMetal1, and you
may route over it only on TopMetal2. All outputs come from flops, and the port
budgets are those of the Crochet-ORU interface document, section Ports.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply
pins are the TopMetal1 straps. The macros' ``VDDARRAY!`` pins are joined to
``VDD`` inside the block. TopMetal2 is left to the chip, and you connect the
block by dropping vias from the chip's TopMetal2 straps onto the TopMetal1
straps where they cross.

The block's static IR drop is judged with feed points at those crossings,
assuming one VDD/VSS pair of chip straps every 100 µm, and its budget is 3% of
1.08 V (32.4 mV) on each rail from the feed points to the cells. The drop in the
chip's grid above the feed points adds to this, and the chip's budget must
leave room for it. A chip strap pitch wider than 100 µm moves the feed points
apart and invalidates the block's figure.


Clocks
======

``core_clk`` is the 125 MHz GMII byte clock and ``hclk`` the 100 MHz fabric
clock. They are asynchronous to each other, and the block assumes no relation
between them. ``time_ns`` must come from the ``core_clk`` domain and advance by
8 each cycle, since the gate decisions rely on one cycle being 8 ns. In scan
shift both clocks run at 25 MHz.

Apply time corrections by adjusting the rate, a few nanoseconds a cycle at
most. The walkers follow an increment of 0 to 12 ns a cycle without closing a
gate, but after a step of X ns they keep every scheduled port closed while they
catch up, for up to X/4 + 2 cycles forward and X/8 + 2 back. A step of a second
therefore stops scheduled traffic for about two seconds.


Resets
======

Either reset can be asserted on its own, at any time, and asserts
asynchronously. ``core_rst_n`` may also be released asynchronously, since the
block synchronizes it. ``hresetn`` must be released synchronously to ``hclk``,
as the AHB system does for ``HRESETn``. The AHB slave's own flops take
``hresetn`` without a synchronizer so that they answer from the first ``hclk``
edge after the release, and an asynchronous release could break their timing.

A core reset forgets the handles and credits that the block held. Reset the buffer
manager and the queue manager together with the core, so that no handle is lost
and no credit is counted twice. After a core reset all streams are disabled and
no port has a gate list. Software must then configure the block again.

The queue manager must return its free slots as ``rel_credit`` pulses only after
``rel_ready`` has risen, since earlier pulses are ignored. It must not have
more than 63 credits outstanding on a port, and it must take all releases,
because the ports have no ready. In revision B a port needs two credits to
release, which lets the queue manager keep one slot for its control frames.


Scan
====

The block has 16 scan chains. Chains 0 to 14 are on ``core_clk`` and chain 15,
which is short, on ``hclk``. No chain crosses a clock domain. For shift, hold
``scan_en = 1`` and ``test_mode = 1`` and clock both clocks at 25 MHz.
``test_mode`` opens all clock gates and bypasses the reset synchronizers, and
both resets then act directly on the flops. The spare flops are part
of the chains. Shift is the only test mode whose timing is constrained.


BIST
====

You test the six SRAMs with the built-in March C- controller as follows:

1. Stop traffic by holding ``desc_valid`` low, and let the releases end.
2. Set ``bist_mode``.
3. Set ``bist_start`` and hold it.
4. Wait for ``bist_done``, about 10,250 ``core_clk`` cycles (82 µs).
5. Read ``bist_fail``, and read ``BIST_RESULT`` over AHB to find the failing
   macros.
6. Clear ``bist_start`` and then ``bist_mode``.
7. Reset the core domain together with the buffer manager and the queue
   manager, and configure the block again.

The reset in step 7 is needed because BIST overwrites the rings and the gate
lists, and any handle held before BIST is lost.


Hand-off views
==============

The Makefile builds the views of both revisions from a clean checkout. Revision
B has the same outline, pins and cells as revision A. Only its metal differs,
and a GDS XOR shows all layers below Metal1 identical.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - View
     - Contents
     - Revision A
     - Revision B
   * - GDS
     - Layout of the routed block with the SRAM macros
     - yes
     - yes
   * - LEF
     - Abstract with outline, pins and obstructions
     - yes
     - yes
   * - Liberty
     - Timing model at the slow (1.08 V, 125 °C) and fast corners
     - yes
     - yes
   * - Netlist
     - Verilog gate-level netlist with scan chains and spares
     - yes
     - yes
   * - SPEF
     - Parasitics extracted from the routed block
     - yes
     - yes
   * - SDC
     - Constraints for the ``func``, ``bist`` and ``shift`` modes
     - yes
     - yes
