=======================
Crochet-ORU interface
=======================

Crochet-ORU takes descriptors and returns refused buffer handles on its west
side, and gives releases to the queue manager and takes its credits on its east
side. The time input, an AHB-Lite slave, BIST control and scan are on the north
side. The rules that decide which descriptor is taken and when a frame is
released are in the Crochet-ORU specification, sections Streams, Gate calendar
and Matcher and releases, and the rule numbers used here are those of its
section Classification.


Ports
=====

All outputs come straight from flops. In the timing constraints the inputs are
driven by ``sg13g2_buf_4`` (the clocks by ``sg13g2_buf_8``) and the outputs are
loaded with 20 fF. The budget is the delay taken outside the block, counted
from the mean arrival of the clock at the block's registers. An input arrives
that long after the edge, and an output must be stable that long before the
next edge. In shift mode all ports have a budget of 10 ns.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 54

   * - Port
     - Direction
     - Width
     - Side
     - Description
   * - ``core_clk``
     - in
     - 1
     - North
     - 125 MHz GMII byte clock (25 MHz in shift)
   * - ``core_rst_n``
     - in
     - 1
     - North
     - Core reset, active low, asynchronous
   * - ``hclk``
     - in
     - 1
     - North
     - 100 MHz AHB clock, asynchronous to ``core_clk`` (25 MHz in shift)
   * - ``hresetn``
     - in
     - 1
     - North
     - AHB reset, active low, asserted asynchronously and released with a
       budget of 5.0 ns on ``hclk``

Descriptors and free buffers
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 12 10 32

   * - Port
     - Direction
     - Width
     - Side
     - Clock
     - Budget
     - Description
   * - ``desc_valid``
     - in
     - 1
     - West
     - ``core_clk``
     - 3.6 ns
     - A descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - West
     - ``core_clk``
     - 3.6 ns
     - The block takes a descriptor
   * - ``desc_data``
     - in
     - 50
     - West
     - ``core_clk``
     - 3.6 ns
     - Descriptor
   * - ``free_valid``
     - out
     - 1
     - West
     - ``core_clk``
     - 3.6 ns
     - A handle is returned
   * - ``free_ready``
     - in
     - 1
     - West
     - ``core_clk``
     - 3.6 ns
     - The buffer manager takes a handle
   * - ``free_handle``
     - out
     - 14
     - West
     - ``core_clk``
     - 3.6 ns
     - Returned buffer handle

Releases and credits
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 12 10 32

   * - Port
     - Direction
     - Width
     - Side
     - Clock
     - Budget
     - Description
   * - ``rel_valid``
     - out
     - 8
     - East
     - ``core_clk``
     - 4.0 ns
     - Bit ``p`` marks a release on port ``p``
   * - ``rel_data``
     - out
     - 272
     - East
     - ``core_clk``
     - 4.0 ns
     - Port ``p`` is ``rel_data[34p+33:34p]``
   * - ``rel_ready``
     - out
     - 1
     - East
     - ``core_clk``
     - 4.0 ns
     - The block counts credits
   * - ``rel_credit``
     - in
     - 8
     - East
     - ``core_clk``
     - 3.2 ns
     - Bit ``p`` returns credits to port ``p``

Time, BIST and test
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 12 10 32

   * - Port
     - Direction
     - Width
     - Side
     - Clock
     - Budget
     - Description
   * - ``time_ns``
     - in
     - 64
     - North
     - ``core_clk``
     - 3.2 ns
     - Time of the time-sync block in ns
   * - ``bist_mode``
     - in
     - 1
     - North
     - ``core_clk``
     - 4.0 ns
     - BIST mode
   * - ``bist_start``
     - in
     - 1
     - North
     - ``core_clk``
     - 4.0 ns
     - Starts a run, held until ``bist_done``
   * - ``bist_done``
     - out
     - 1
     - North
     - ``core_clk``
     - 4.0 ns
     - The run has ended
   * - ``bist_fail``
     - out
     - 1
     - North
     - ``core_clk``
     - 4.0 ns
     - The run found a mismatch
   * - ``scan_en``
     - in
     - 1
     - North
     - ``core_clk``
     - 4.0 ns
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - North
     - ``core_clk``
     - 4.0 ns
     - Opens the clock gates and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - North
     - see below
     - 4.0 ns
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - North
     - see below
     - 4.0 ns
     - Chain outputs

Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``hclk``. In the RTL,
``scan_out`` is tied low and ``scan_in`` is unused, since the chains are
stitched in the physical flow.

AHB-Lite
--------

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 10 12 10 32

   * - Port
     - Direction
     - Width
     - Side
     - Clock
     - Budget
     - Description
   * - ``hsel``
     - in
     - 1
     - North
     - ``hclk``
     - 5.0 ns
     - Slave select
   * - ``haddr``
     - in
     - 16
     - North
     - ``hclk``
     - 5.0 ns
     - Byte address
   * - ``htrans``
     - in
     - 2
     - North
     - ``hclk``
     - 5.0 ns
     - Transfer type
   * - ``hwrite``
     - in
     - 1
     - North
     - ``hclk``
     - 5.0 ns
     - Write
   * - ``hsize``
     - in
     - 3
     - North
     - ``hclk``
     - 5.0 ns
     - Transfer size, 2 only
   * - ``hwdata``
     - in
     - 32
     - North
     - ``hclk``
     - 5.0 ns
     - Write data
   * - ``hready``
     - in
     - 1
     - North
     - ``hclk``
     - 5.0 ns
     - Previous transfer has ended on the bus
   * - ``hreadyout``
     - out
     - 1
     - North
     - ``hclk``
     - 5.0 ns
     - The block ends its transfer
   * - ``hresp``
     - out
     - 1
     - North
     - ``hclk``
     - 5.0 ns
     - ERROR when high
   * - ``hrdata``
     - out
     - 32
     - North
     - ``hclk``
     - 5.0 ns
     - Read data


Field layouts
=============

Descriptor (``desc_data``):

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 49:44
     - stream
     - Stream number, 0 to ``NUM_STREAMS - 1``. The stream is released on
       port ``stream[2:0]``.
   * - 43:28
     - sequence
     - Sequence number of the frame in its stream
   * - 27:14
     - handle
     - Buffer handle
   * - 13:3
     - length
     - Frame length in bytes, 0 to 2047
   * - 2:0
     - class
     - Traffic class, 7 is the highest priority

Release (``rel_data[34p+33:34p]`` for port ``p``):

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 33:28
     - stream
     - Stream number
   * - 27:25
     - class
     - Traffic class
   * - 24:14
     - length
     - Frame length in bytes
   * - 13:0
     - handle
     - Buffer handle

``free_handle`` is the 14-bit handle of a refused or flushed descriptor.

Stream numbers
--------------

The release port of a stream is fixed by its number. Stream ``s`` leaves on port
``s[2:0]``, so port ``p`` owns the streams ``p``, ``p + 8``, ``p + 16`` and so on
below ``NUM_STREAMS``. The processing cluster must give each stream a number
whose low three bits are the port it is to leave on. The number of streams of
each port is tabled in the Crochet-ORU specification, section Streams and
ports.


Handshakes
==========

Descriptors
-----------

A descriptor is taken at each rising edge of ``core_clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` does not depend
on ``desc_valid``. It stays high while ``free_ready`` is high, no flush is
running, ``bist_mode`` is low and the core domain is out of reset. One
descriptor can then be taken every cycle. It may fall when the free FIFO (16 handles)
could not absorb the refusals still in the pipeline, which can only happen after
``free_ready`` has been low or during a flush.

Free buffers
------------

A handle is returned at each edge at which ``free_valid`` and ``free_ready`` are
both high. Once ``free_valid`` is high, it stays high with the same
``free_handle`` until the handle is taken. Refused handles come out in the order
in which their descriptors were taken. The handles of a flush enter the FIFO
only in cycles without a refusal.

Releases
--------

A release on port ``p`` is ``rel_valid[p]`` high for one cycle, with the port's
field of ``rel_data`` valid in that cycle. A port's field is undefined while its
``rel_valid`` bit is low. There is no ready per port. The queue manager must
take all releases, and credits are the flow control. Port ``p`` releases only
streams with ``stream[2:0] = p``. Ports ``b`` and ``b + 4`` (``b`` from 0 to 3)
share a ring bank and never release in the same cycle, so at most four
releases come out in one cycle. The releases of one stream come out in sequence
order.

Credits
-------

``rel_ready`` rises at most 8 ``core_clk`` cycles after ``core_rst_n`` rises and
stays high until the next core reset. All credit counts are 0 when
it rises. From then on, each cycle in which ``rel_credit[p]`` is high returns one
credit to port ``p``, and the queue manager sends one pulse for each free slot of
the port. Pulses while ``rel_ready`` is low are ignored, and so are pulses in
BIST mode after the first edge at which ``bist_mode`` is high.

Each release takes one credit, and a port releases only while it holds at least
``CREDIT_NEED`` credits (1, or 2 in revision B). A pulse sampled at the edge of a
release does not count for that release. The count saturates at 63. A pulse
that would take it above 63 is lost and sets ``STATUS.CREDIT_OVERFLOW``. The
queue manager must therefore not have more than 63 credits outstanding on a
port.

Time
----

``time_ns`` is sampled at each edge of ``core_clk`` and advances by 8 each
cycle in operation. Gate decisions are defined at the release edge, with the
time at that edge, and are exact under this condition. A step reaches the
decisions after the block's compensation delay, given in the specification,
section Derived sizes and margins. An increment of more than 12 ns in one
cycle, or a decrease, is a time step. A step of ``X`` ns back leaves the
sample ``X`` ns behind where the normal increment of 8 ns would have put it.
A step closes the gates of every port that has a list or a pending change for
a bounded time, and each list then stands where its base and cycle time put it
at the new time:

* After a small step, of less than 120 ns forward beyond the normal 8 or less
  than 136 ns back from it (a fall of less than 128 ns), the block catches up
  in at most ``X / 4 + 2`` cycles after a step of ``X`` ns forward, and
  ``X / 8 + 2`` cycles after a step of ``X`` ns back. A step of 1 us or more
  is always large, and a step between these sizes can be handled either way.
* After a large step, of any size in either direction, the block searches each
  list for the entry at the new time. With all eight ports stepping at once the
  last port opens at most 6,500 cycles after the last step, and at most 12,800
  cycles in the worst case of pending changes.
* A pending change whose change time a step forward passes takes effect at the
  step, with its list at the offset it would have reached. A step back leaves a
  list that has taken effect in place.

The specification gives the details in its sections Time steps and Windows
shorter than exact.

BIST control
------------

``bist_mode`` and ``bist_start`` are levels on ``core_clk``. A run starts when
``bist_start`` is high in BIST mode and no run is active, and ``bist_start``
must stay high until ``bist_done`` rises. ``bist_done`` then stays high until
``bist_start`` or ``bist_mode`` falls. ``bist_fail`` is valid while ``bist_done``
is high. With ``bist_mode`` and ``bist_start`` raised together, ``bist_done``
rises 10,250 cycles (82 µs) later.

AHB-Lite transfers
------------------

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are high
at a rising edge of ``hclk``. IDLE and BUSY transfers get a zero-wait OKAY.
SEQ transfers are handled like NONSEQ ones, one word at a time, and there are no
``hburst``, ``hprot`` or ``hmastlock`` ports.

Only word transfers are legal (``hsize = 2``, ``haddr[1:0] = 0``). Each legal
access is carried to the core domain and back, one at a time. A register access
therefore has about 6 wait states and a list access about 10. A list access
can wait up to 8 ``core_clk`` cycles more while its calendar SRAM is busy. A
write has taken effect when its OKAY response ends, and a read returns
``hrdata`` in the last cycle of its OKAY response.

An ERROR response takes two cycles, the first with ``hreadyout`` low and
``hresp`` high, the second with both high. You get it for:

* a size other than a word, or an unaligned address,
* an unmapped address,
* a write to an operational list,
* a write to a port's admin list while that port's config change is pending,
* any access to a list in BIST mode,
* any access while the core domain or either half of the bridge is in reset.

Writes to read-only registers and fields are ignored with OKAY.


Registers
=========

Map
---

Registers are 32-bit words at ``haddr[15:0]``. Unused bits read 0 and ignore
writes. In the access column, RW is read and write, RO is read only, W1C is
cleared by writing 1, and WC is cleared by any write.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 16 32

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4F52_5501``
     - "ORU" and version 1
   * - ``0x0004``
     - ``CONFIG``
     - RO
     - ``0x0020_0828``
     - Sizes (value shown for 40 streams)
   * - ``0x0008``
     - ``STATUS``
     - RO, W1C
     - 0
     - Sticky flags and BIST state
   * - ``0x000C``
     - ``LOSS_TICK``
     - RW
     - 1250
     - ``[15:0]`` cycles per loss tick, 0 stops the timers
   * - ``0x0010``
     - ``LOSS_LIMIT``
     - RW
     - 10
     - ``[3:0]`` ticks to a timeout, 0 counts as 1
   * - ``0x0014``
     - ``FLUSH``
     - RW
     - 0
     - Flush of one stream
   * - ``0x0018``
     - ``BIST_RESULT``
     - RO
     - 0
     - Failing macros of the last run
   * - ``0x0020``
     - ``CNT_ACCEPTED``
     - WC
     - 0
     - Descriptors accepted
   * - ``0x0024``
     - ``CNT_DUPLICATE``
     - WC
     - 0
     - Duplicates and late duplicates
   * - ``0x0028``
     - ``CNT_OUT_OF_WINDOW``
     - WC
     - 0
     - Out-of-window refusals
   * - ``0x002C``
     - ``CNT_REFUSED``
     - WC
     - 0
     - Refusals for a disabled or missing stream
   * - ``0x0030``
     - ``CNT_SKIPPED``
     - WC
     - 0
     - Sequence numbers skipped at timeouts
   * - ``0x0034``
     - ``CNT_RESYNC``
     - WC
     - 0
     - Timeouts that resynchronized a stream
   * - ``0x0038``
     - ``CNT_RELEASED``
     - WC
     - 0
     - Releases on all ports
   * - ``0x003C``
     - ``CNT_FREED``
     - WC
     - 0
     - Handles returned, for all causes
   * - ``0x0040 + 4p``
     - ``CREDITS[p]``
     - RO
     - 0
     - ``[5:0]`` credits of port ``p``
   * - ``0x0100 + 4s``
     - ``STREAM[s]``
     - RW, RO
     - 0
     - Stream ``s`` configuration and ``E``
   * - ``0x0200 + 16p``
     - ``GATE_CTRL[p]``
     - RW, RO
     - 0
     - List control and state of port ``p``
   * - ``0x0204 + 16p``
     - ``ADMIN_BASE_LO[p]``
     - RW
     - 0
     - Bits 31:0 of the admin base time in ns
   * - ``0x0208 + 16p``
     - ``ADMIN_BASE_HI[p]``
     - RW
     - 0
     - Bits 63:32 of the admin base time
   * - ``0x1000 + 4(64p + e)``
     - ``ADMIN_LIST[p][e]``
     - RW
     - undefined
     - Entry ``e`` of port ``p``'s admin list
   * - ``0x1800 + 4(64p + e)``
     - ``OPER_LIST[p][e]``
     - RO
     - undefined
     - Entry ``e`` of port ``p``'s operational list, a write ends in ERROR

All other addresses are unmapped and end in ERROR: ``0x001C``, ``0x0060`` to
``0x00FC``, ``0x020C + 16p``, ``0x0280`` to ``0x0FFF`` and ``0x2000`` and above.
A ``STREAM[s]`` with ``s >= NUM_STREAMS`` reads 0 and ignores writes. The
counters are 32 bits wide and wrap.

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 20 10 36

   * - Register
     - Bits
     - Field
     - Access
     - Meaning
   * - ``CONFIG``
     - 7:0
     - streams
     - RO
     - ``NUM_STREAMS``
   * -
     - 11:8
     - ports
     - RO
     - 8
   * -
     - 23:16
     - slots
     - RO
     - 32 ring slots per stream
   * - ``STATUS``
     - 0
     - ``INTEGRITY``
     - W1C
     - A ring word was read with a wrong valid bit or epoch
   * -
     - 1
     - ``CREDIT_OVERFLOW``
     - W1C
     - A credit pulse was lost at 63
   * -
     - 2
     - reserved
     - RO
     - Reads 0
   * -
     - 3
     - ``SKIP_SEEN``
     - RO
     - Reads 0 in revision A. In revision B it is W1C and set by every skip.
   * -
     - 4
     - ``BIST_DONE``
     - RO
     - Level of ``bist_done``
   * -
     - 5
     - ``BIST_FAIL``
     - RO
     - Level of ``bist_fail``
   * - ``FLUSH``
     - 5:0
     - stream
     - RW
     - Stream to flush
   * -
     - 31
     - go, busy
     - RW
     - Writing 1 starts a flush, which reads 1 while it runs
   * - ``BIST_RESULT``
     - 3:0
     - banks
     - RO
     - Bit ``b`` set when ``u_bank`` ``b`` failed
   * -
     - 4
     - ``cal_a``
     - RO
     - ``u_cal_a`` failed
   * -
     - 5
     - ``cal_b``
     - RO
     - ``u_cal_b`` failed
   * - ``STREAM[s]``
     - 0
     - ``ENABLE``
     - RW
     - Stream enabled
   * -
     - 6:4
     - ``PORT``
     - RO
     - Release port of the stream, ``s[2:0]``
   * -
     - 31:16
     - ``EXPECTED``
     - RO
     - Expected sequence number ``E``
   * - ``GATE_CTRL[p]``
     - 5:0
     - ``ADMIN_LAST``
     - RW
     - Index of the admin list's last entry
   * -
     - 8
     - ``CONFIG_CHANGE``
     - RW
     - Writing 1 requests a change, which reads 1 while pending
   * -
     - 9
     - ``OPER_VALID``
     - RO
     - The port has an operational list
   * -
     - 10
     - ``OPER_SEL``
     - RO
     - Calendar SRAM of the operational list
   * -
     - 21:16
     - ``OPER_LAST``
     - RO
     - Index of the operational list's last entry
   * -
     - 29:24
     - ``OPER_ENTRY``
     - RO
     - Entry current at the time of the read

A list entry has the gate states in bits 31:24 (bit ``c`` set opens class ``c``)
and the interval in ns in bits 23:0.

A write to ``FLUSH`` with bit 31 set starts a flush only if the stream exists,
is disabled and no flush is running. Otherwise it is ignored. A write with
bit 31 clear only stores the stream number.

When ``GATE_CTRL[p]`` is written with ``CONFIG_CHANGE`` set, the change uses the
``ADMIN_LAST`` value written in the same access. A change whose base has already
passed takes effect at ``ADMIN_BASE`` plus a whole number of the admin list's
cycle times, the first such time at least 4,096 ns after the block starts to
compute it, which it does within 2,936 ``core_clk`` cycles of the request.
``CONFIG_CHANGE`` reads 1 until the change takes effect, and the port's classes
are closed from the check until the change time is placed (specification,
sections Config change and Windows shorter than exact).
After a change the port's admin list window shows the list that was operational
before.


Requests that meet
==================

Where two requests can meet on one stream, port, address or SRAM, the outcome
is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two copies of one descriptor taken at consecutive edges
     - The second sees the first and is refused as a duplicate, by rule 4, or by
       rule 5 if the first has already been released. This holds in order,
       inside the window and in resync.
   * - A descriptor of a stream and a release of the same stream
     - A descriptor taken at edge ``k`` sees exactly the releases of its stream
       with ``rel_valid`` at edge ``k + 1`` or earlier. For example, with
       ``E = 100`` and frame 100 in the head, sequence 132 is accepted if frame
       100 is released at ``k + 1`` or earlier, and refused as out of window if
       it is released at ``k + 2`` or later. A copy of 100 is a duplicate in
       both cases.
   * - A descriptor and a skip or resynchronization of its stream
     - The two take effect one after the other, in either order. If the
       descriptor goes first and supplies frame ``E``, the skip does not happen.
       If the descriptor goes first and is accepted, the resynchronization
       does not happen.
   * - A descriptor for a stream that is being flushed
     - The stream is disabled, and the descriptor is refused (rule 1).
   * - A refusal and a flush return for the free FIFO
     - The refusal goes first, and the flush return waits for a cycle without
       one.
   * - A credit pulse and a release on one port in one cycle
     - The count is unchanged, and a pulse at 63 is not lost.
   * - A ``STREAM[s]`` write that clears ``ENABLE`` and a grant of that
       stream
     - Either order. A frame granted before the write reaches the stream is
       released. The matcher sees the write up to 2 cycles after the
       classifier, so a grant registered up to 2 edges after the edge that took
       a descriptor refused as disabled is still released.
   * - Eligible heads on both ports of one bank (``b`` and ``b + 4``)
     - One port releases per cycle. While both keep asking, the port that did
       not have the bank last goes first.
   * - A host access and a walker read on one calendar SRAM
     - The walker goes first. A host access that has waited 8 ``core_clk``
       cycles takes the next slot. Both get correct data, and the order cannot
       be seen at the ports.
   * - A host write to an admin list while the port's change is pending
     - ERROR, and nothing is written.
   * - A ``CONFIG_CHANGE`` request and releases on its port
     - Every class of the port is closed for 6 cycles after the core domain
       takes the request, longer if the base is less than 13 cycles ahead, and
       until the change time has been computed and placed if the base has
       passed (specification, section Windows shorter than exact).
   * - A time step and a ``CONFIG_CHANGE`` request on one port
     - A step that comes before the block has fixed the change time is handled
       as though the request came after it. A step that comes later keeps the
       change time as an absolute time, and makes the change take effect at
       once if it passes it.
   * - A time step and host accesses to the lists
     - Both complete. The search that follows the step reads the lists between
       walker reads and ahead of the host, and a host access still takes the
       next slot after waiting 8 cycles.
   * - A write to ``GATE_CTRL[p]``, ``ADMIN_BASE_LO[p]`` or ``ADMIN_BASE_HI[p]``
       while port ``p``'s change is pending
     - Ignored with OKAY. The pending change keeps the values it was requested
       with.
   * - A host read of a list at the moment its port's change takes effect
     - The word comes from the list on either side of the change.
   * - A counter's clearing write and an event in the same cycle
     - The event is counted after the clear.
   * - A ``STATUS`` write of 1 and a new event on the same bit
     - The bit stays set.
   * - A ``FLUSH`` write with go while a flush runs, or for an enabled stream
     - Ignored.
   * - ``bist_mode`` and functional traffic
     - See Modes.
   * - An access in the first cycle after a reset ends
     - See Resets.


Resets
======

Each reset can be asserted alone, at any time. No port takes a transfer while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``core_rst_n`` low alone
     - ``hresetn`` low alone
   * - ``desc_ready``, ``free_valid``, ``rel_valid``, ``rel_ready``
     - Low
     - Unaffected
   * - ``free_handle``, ``rel_data``
     - Undefined
     - Unaffected
   * - ``rel_credit``, ``desc_valid``, ``time_ns``
     - Ignored
     - Unaffected
   * - ``bist_done``, ``bist_fail``
     - Low, and a running BIST is aborted
     - Unaffected
   * - Stream state, configuration, counters, credits, list state
     - Cleared to the reset values, with no operational list on any port
     - Kept, and traffic goes on
   * - Handles held in heads and rings
     - Forgotten. Reset the buffer manager and the queue manager with the core.
     - Kept
   * - ``hreadyout``, ``hresp``
     - Every access ends in ERROR
     - ``hreadyout`` high and ``hresp`` OKAY while ``hresetn`` is low
   * - An AHB access in progress when the reset asserts
     - Ends in ERROR, or in OKAY if the core had already answered it
     - Abandoned. A write may or may not have taken effect.

An access in the first cycle after a reset ends has the following outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - After ``core_rst_n`` rises
     - After ``hresetn`` rises
   * - Descriptor
     - Waits, since ``desc_ready`` is low. ``desc_ready`` rises within 8
       cycles, and all streams are disabled and in resync.
     - Unaffected
   * - Credit pulse
     - Ignored until ``rel_ready`` rises, within 8 cycles
     - Unaffected
   * - AHB access
     - Ends in ERROR until the bridge is up, within 16 ``hclk`` cycles.
       Accesses then complete normally.
     - Answered from the first cycle. It ends in ERROR, without effect, until
       the bridge is up, within 16 ``hclk`` cycles.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Held inputs
     - At the ports
   * - ``func``
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_mode = 0``
     - Operation as described above
   * - ``bist``
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_mode = 1``
     - March C- runs on ``bist_start``. ``desc_ready`` and ``rel_valid`` are
       low. List accesses end in ERROR, and the other registers work.
   * - ``shift``
     - ``scan_en = 1``, ``test_mode = 1``
     - The 16 chains shift at 25 MHz on both clocks.

BIST mode is meant for a block without traffic. When ``bist_mode`` rises,
``desc_ready`` falls within 2 cycles, and no release starts more than 3 cycles
after the first edge at which ``bist_mode`` is high. Handles already in the free
FIFO can still be returned, but credit pulses are ignored. All handles
that the block held, including descriptors taken in those cycles, are lost,
because BIST overwrites the rings and calendars. After BIST mode, reset the core
domain together with the buffer manager and the queue manager before any
functional use. Read ``BIST_RESULT`` before that reset.
