==========================
Crochet-ORU specification
==========================

Crochet-ORU is the ordered-release and gate-scheduling unit of an eight-port
industrial TSN switch. It takes frame descriptors from the processing cluster,
puts the frames of each time-sensitive stream back into sequence order, and
hands them to the queue manager inside the IEEE 802.1Qbv gate windows of their
egress port. Redundant copies and frames far outside a stream's window have
their buffer handles returned to the buffer manager.

The block is one flat design in IHP SG13G2 of about 32,000 cells and six SRAMs.
It runs at 125 MHz on the GMII byte clock. One cycle is therefore 8 ns and
also one byte time on the wire, and window arithmetic is done in bytes.

The ports, field layouts, handshakes and registers are given in the Crochet-ORU
interface document.


Design
======

Data flow
---------

A descriptor enters on the west side with its stream, 16-bit sequence number,
buffer handle, length and traffic class. It is sent to the slice that owns the
stream and classified there against the stream's expected sequence number
``E``. A descriptor with sequence ``E`` becomes the stream's head at once. One
that is ahead of ``E`` but inside the 32-entry window is written to the stream's
reorder ring. A copy of a frame already held or already released, a frame
outside the window, and a descriptor for a disabled stream are refused, and
their handle leaves on the free-buffer port.

Each head that may be sent requests its port's arbiter in the matcher. The
calendar tells the matcher, per port and class, whether the gate is open and how
many bytes the window still holds. A grant sends the head to its release port on
the east side, and the slice reads the stream's next frame from the ring into
the head.

The block takes one descriptor every cycle and gives up to four releases a cycle,
one per bank and one per port. A stream count below 64 leaves ring words unused
and changes no throughput.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 40 30

   * - Module
     - Instances
     - Job
     - Main interfaces
   * - ``oru_ingress``
     - ``u_ingress``
     - Registers the descriptor, routes it to the slice of ``stream[1:0]``,
       and merges refusals and flush returns into the 16-entry free FIFO
     - Descriptor and free-buffer ports, descriptor bus to the slices,
       returns from the slices
   * - ``oru_slice``
     - ``u_slice0`` to ``u_slice3``
     - Head cache of the 16 streams of one bank, with bitmaps, flags and
       loss timers, classification, ring writes, successor and refill reads,
       eligibility of its heads, flush
     - Descriptor bus, its bank's SRAM, requests to and grants from the
       matcher, window state, configuration and events
   * - ``oru_matcher``
     - ``u_matcher``
     - Request registers, bank assignment, eight port arbiters, credit and
       released-bytes counters, window less backlog
     - Requests, grants per bank and per port, gate state from the
       calendar, ``rel_credit``
   * - ``oru_release``
     - ``u_release``
     - Steers each granted head to its port register
     - Port grants, head data of the four banks, ``rel_valid``, ``rel_data``
   * - ``oru_calendar``
     - ``u_calendar``
     - Time register, eight gate walkers, config change, per-class window of
       each port, calendar SRAM scheduling
     - ``time_ns``, list control and host channel from the registers,
       gate state to the matcher, both calendar SRAMs
   * - ``oru_regs``
     - ``u_regs``
     - Core half of the AHB bridge, register map, counters
     - Bridge, configuration outputs, events of all units
   * - ``oru_ahb``
     - ``u_ahb``
     - AHB-Lite slave and the ``hclk`` half of the bridge
     - AHB-Lite port, bridge
   * - ``oru_bist``
     - ``u_bist``
     - March C- on all six macros, guard cycles, functional hold
     - BIST port, BIST side of the six SRAM wrappers
   * - ``oru_sram_2p``, ``oru_sram_1p``
     - ``u_bank0`` to ``u_bank3``, ``u_cal_a``, ``u_cal_b``
     - Macro wrappers with the read capture flops
     - Functional and BIST sides of one macro
   * - ``oru_sync``, ``oru_reset_sync``, ``oru_clock_gate``
     - several
     - Two-flop synchronizer, reset synchronizer with test bypass, clock gate
     - One signal each

The memories are instantiated in the top module ``oru``, where the BIST
controller and the functional units can both reach them.

Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Name
     - Value
     - Meaning
   * - ``NUM_STREAMS``
     - 64
     - Streams, a parameter of ``oru`` (40 to 64). It is set after the first
       synthesis to come nearest 32,000 cells.
   * - ``NUM_PORTS``
     - 8
     - Release ports
   * - ``NUM_CLASSES``
     - 8
     - Traffic classes, 7 being the highest priority
   * - ``NUM_BANKS``
     - 4
     - Ring banks. Stream ``s`` lives in bank ``s[1:0]`` at local index ``s[5:2]``.
   * - ``RING_SLOTS``
     - 32
     - Ring entries per stream. Frame ``S`` uses slot ``S[4:0]``.
   * - ``HISTORY``
     - 1024
     - Sequence numbers behind ``E`` that count as late duplicates
   * - ``FRAME_OVERHEAD``
     - 20
     - Bytes added to each frame's length for preamble, start delimiter and
       inter-frame gap
   * - ``WINDOW_MAX``
     - 4095
     - Saturation value of a window in bytes
   * - ``BACKLOG_LIMIT``
     - 128
     - A port grants only while its released-bytes count is at most this
   * - ``CREDIT_MAX``
     - 63
     - Largest credit count of a port
   * - ``CREDIT_NEED``
     - 1
     - Credits a grant needs (2 in revision B)
   * - ``MIN_INTERVAL_NS``
     - 128
     - Shortest gate entry. A shorter interval is raised to this.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 20 16 16

   * - Instance
     - Macro
     - Contents and address
     - Port A
     - Port B
   * - ``u_bank0`` to ``u_bank3``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - Reorder rings, ``{s[5:2], S[4:0]}``
     - Ring writes
     - Successor and refill reads
   * - ``u_cal_a``, ``u_cal_b``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - Gate control lists, ``{port, entry}``
     - Walker reads and host accesses
     -

A ring word holds one waiting frame.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 31:18
     - handle
     - Buffer handle
   * - 17:7
     - length
     - Frame length in bytes
   * - 6:4
     - class
     - Traffic class
   * - 3
     - valid
     - Written as 1
   * - 2:0
     - epoch
     - Sequence bits 7 to 5 of the frame

A calendar word holds one gate control entry.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - gates
     - Bit ``c`` set means class ``c`` may transmit
   * - 23:0
     - interval
     - Entry length in ns, raised to 128 if shorter

The bitmap of each stream, held in flops, decides whether a slot holds a frame.
The SRAM is not read to check for a duplicate, because each bank port does one
access a cycle and port A is busy with the ring writes. Since the bitmaps and
not the SRAM contents decide, the undefined contents after power-up do no harm.
Each word read back from a ring is checked for ``valid = 1`` and for the epoch
of the frame expected in that slot. A mismatch sets the sticky
``STATUS.INTEGRITY`` bit, and the frame is used as read.

The macros' read access at the slow corner is 6.62 ns (two-port) and 6.45 ns
(single-port). Each read data pin is therefore captured by a flop placed beside
the pin, without an enable, and the data moves on in the next cycle. ``A_DLY``
and ``B_DLY`` are tied to 1, and the byte masks to all ones.

The two ports of a ring bank have no conflict handling, and a write and a read
of one address in the same cycle return undefined data. The slice therefore
forwards the written word into the head load instead of trusting the read.


Streams
=======

Stream state
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - State
     - Meaning
   * - enabled, port
     - Configuration from the ``STREAM`` register
   * - ``E``
     - Expected sequence number, 16 bits
   * - bitmap ``B[31:0]``
     - Bit ``i`` set means that the frame with sequence in ``[E, E+31]``
       whose low five bits are ``i`` is held, in the ring or in the head
   * - head
     - valid, handle, length and class of frame ``E``
   * - resync
     - The next descriptor is taken in order, whatever its number
   * - stray
     - An out-of-window refusal has occurred since the last accepted descriptor
   * - loss timer
     - Ticks counted while frame ``E`` is missing (see Loss timer)

After reset all streams are disabled and in resync.

Classification
--------------

A descriptor for stream ``s`` with sequence ``S`` is classified with
``d = (S - E) mod 65536``. The first rule that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 20

   * - Rule
     - Condition
     - Action
     - Counter
   * - 1
     - ``s >= NUM_STREAMS``, or stream ``s`` disabled
     - Refused, handle returned
     - ``CNT_REFUSED``
   * - 2
     - Stream in resync
     - Accepted in order: ``E := S``, ``B`` holds only bit ``S[4:0]``, the
       descriptor becomes the head, resync and stray are cleared
     - ``CNT_ACCEPTED``
   * - 3
     - ``d`` in ``[0, 31]`` and ``B[S[4:0]]`` clear
     - Accepted: ``B[S[4:0]]`` is set and stray cleared. With ``d = 0`` the
       descriptor becomes the head (which is empty, since ``B[E]`` was clear).
       Otherwise it is written to the ring at ``{s[5:2], S[4:0]}``.
     - ``CNT_ACCEPTED``
   * - 4
     - ``d`` in ``[0, 31]`` and ``B[S[4:0]]`` set
     - Duplicate, refused
     - ``CNT_DUPLICATE``
   * - 5
     - ``d`` in ``[65536 - HISTORY, 65535]`` (``S`` at most 1024 behind
       ``E``)
     - Late duplicate, refused. The loss timer is not started.
     - ``CNT_DUPLICATE``
   * - 6
     - ``d`` in ``[32, 65536 - HISTORY - 1]``
     - Out of window, refused, stray set
     - ``CNT_OUT_OF_WINDOW``

Refused handles leave on the free-buffer port in the order of refusal, through
a FIFO of 16 entries.

The history behind ``E`` is needed because a stream may arrive on two paths.
Suppose frames 100 to 103 come in on the fast path and are released, which
leaves ``E`` at 104 with nothing held. Copies from the slow path that arrive later must be
returned. Without a history they would be out of window, start the loss timer,
and after the timeout the stream would resynchronize and release copies 101 to
103 a second time. Treating all numbers behind ``E`` as duplicates fails the
other way, since a talker that restarts at 0 from 20,000 would be refused for
thousands of frames. With ``HISTORY = 1024``, only a number more than 1024
behind ``E`` or beyond the window starts the timer, and any accepted descriptor
clears that condition.

Note that a talker restarting at a number less than 1024 behind ``E`` has its
frames refused as late duplicates until it reaches ``E`` again. A restart
further back resynchronizes after the loss timeout.

Ordering against releases
-------------------------

A descriptor is accepted at the ``core_clk`` edge at which ``desc_valid`` and
``desc_ready`` are both high. A descriptor accepted at edge ``k`` is classified
against its stream's state after all earlier descriptors and after exactly
those releases of the stream whose ``rel_valid`` is high at edge ``k + 1`` or
earlier. In the pipeline, the ingress register loads at ``k`` and the slice
register at ``k + 1``. The descriptor is classified on the live stream state in
the following cycle, and the new state is written at ``k + 2``. A grant
registered at edge ``g`` moves ``E`` at ``g + 1``, the edge at which
``rel_valid`` rises.

Each writer of a stream's ``E``, bitmap, head, flags and timer (classification,
grant, skip, resync, flush and head load) is applied as a set, clear or
increment, merged into one next state per stream and cycle. No unit writes back
a copy of the state that it read earlier. A descriptor therefore sees the effect
of the two descriptors ahead of it on the same stream and of all grants
registered before it.

Skips and resynchronizations are ordered against descriptors in the same way.
They take effect one cycle after they are decided. Because the moment of a
timeout is known at the ports only within its tolerance, either order of a skip
and a descriptor of the same stream is a correct outcome, and the two are not
mixed.

Heads and successors
--------------------

A descriptor with ``d = 0`` is loaded into the head directly. Other accepted
descriptors are written to the ring through port A, one cycle after they are
classified.

When a head is granted, its slice advances ``E``, clears the released bit and
the head, and reads the next slot through port B if its bit is set. The word is
captured beside the bank, loaded into the head in the following cycle, and the
head's new request reaches the matcher's request register one cycle after that.

Refill reads take port B only in cycles without a successor read. They fetch
the head after a skip, the ring words of a flushed stream, and a frame that was
written to the ring too late for the successor read. A refill that has waited
8 cycles makes the matcher leave its bank unassigned for one cycle, which frees
port B.


Gate calendar
=============

Lists and entries
-----------------

Each port has an operational list and an admin list of up to 64 entries. A
per-port bit ``OPER_SEL`` says which calendar SRAM holds the operational list
(0 for ``u_cal_a``, 1 for ``u_cal_b``). The other SRAM holds the port's admin
list. Entry ``i`` lasts ``max(interval, 128)`` ns from its start. After entry
``LAST`` the list starts again at entry 0. The cycle time is the sum of the
intervals. There is no separate cycle time, extension or truncation.

After reset no port has an operational list (``OPER_VALID = 0``). All classes are
then open with an unlimited window.

Time base
---------

Each gate decision is defined at the release edge, which is the rising edge of
``core_clk`` at which ``rel_valid[p]`` is first high for the frame. The time of
that decision, ``T``, is the value of ``time_ns`` at the same edge. The block
samples ``time_ns`` earlier and adds its pipeline delay (cycles times 8 ns). The
result is exact while ``time_ns`` advances by 8 ns a cycle, as it does on the
GMII byte clock. The number of cycles is given under Derived sizes and margins.

An entry is current at ``T`` when its start is at or before ``T`` and its end is
after ``T``.

Window
------

The window of class ``c`` on port ``p`` at time ``T`` is found as follows:

1. Without an operational list, and with no change pending, the class is open
   with an unlimited window.
2. If class ``c`` is closed in the entry current at ``T``, the class is closed.
3. If class ``c`` was open in every entry of the operational list during one
   whole pass of the list since it became operational, and no change is
   pending, the window is unlimited. Until the first pass is complete, the next
   rule applies.
4. Otherwise the window is ``W = min(4095, floor((remaining + lookahead) / 8))``
   bytes, where ``remaining`` is the end of the current entry less ``T`` in ns,
   and ``lookahead`` is the interval of the next entry if that entry keeps class
   ``c`` open, and 0 if it does not.

The block looks one entry ahead and no further. A class that carries frames of
``L`` bytes and is not open in every entry therefore needs two consecutive open
entries that together last at least ``(L + 20) x 8`` ns. For example, three
consecutive entries of 600 byte times each do not release a 1500-byte frame,
although 1800 byte times are open.

Eligibility
-----------

A head of stream ``s``, class ``c`` and length ``L`` on port ``p`` may be
granted when all of the following hold at its release edge:

* the head is valid and stream ``s`` is enabled,
* class ``c`` is open at ``T``,
* the window is unlimited, or ``W - R >= L + 20``,
* ``R <= 128``,
* the port holds at least ``CREDIT_NEED`` credits,

where ``R`` is the port's released-bytes count (see Released-bytes count). The
block may use a value of ``R`` up to a few cycles old. This is always on the
safe side, because ``R`` only falls between grants. With ``R = 0`` the rule is
exact. A head that has been waiting with its class closed, and that nothing else
holds back, is released at the first release edge at which its class is open and
``W >= L + 20``.

Config change
-------------

You change a port's list by writing its admin list, ``ADMIN_LAST`` and
``ADMIN_BASE`` (64-bit, in ns of ``time_ns``), and then writing
``CONFIG_CHANGE = 1``. The change is pending until ``T >= ADMIN_BASE``. If
``ADMIN_BASE`` has already passed, the change takes effect within a few cycles.
At the change the admin list becomes operational, with entry 0 starting at
``ADMIN_BASE``, or at the moment of the change if the base had passed.
``OPER_SEL`` flips, ``OPER_LAST`` takes ``ADMIN_LAST``, and ``OPER_VALID``
becomes 1. The SRAM of the old operational list becomes the admin side, and the
port's admin window then shows the list that was operational before.

While a change is pending, the window follows the schedule that will actually
run. That is the old list (or, without one, a single open entry without end) up
to ``ADMIN_BASE``, and the admin list from entry 0 after it:

* the current entry ends at the earlier of its own end and ``ADMIN_BASE``,
* if it ends at ``ADMIN_BASE``, the lookahead entry is the admin list's entry 0,
* otherwise the lookahead entry is the old list's next entry, cut at
  ``ADMIN_BASE``,
* the unlimited window of rules 1 and 3 is suspended.

After the change, rule 3 again needs one whole pass of the new list.

While a change is pending on a port, the port's admin list and its
``ADMIN_LAST`` and ``ADMIN_BASE`` are frozen. A host write to the admin list
ends in an AHB ERROR and writes nothing. Writes to the port's ``GATE_CTRL`` and
``ADMIN_BASE`` registers are ignored, and a second ``CONFIG_CHANGE`` request
changes nothing. Writes to an operational list always end in ERROR.

Walkers and host accesses
-------------------------

Each walker reads the entry after its next one once per entry. Around a config
change it also reads the admin list's entry 0, which lies in the other SRAM.
Walker reads win over host accesses on a calendar SRAM, and a host access that
has waited 8 cycles takes the next slot. In BIST mode the walkers are stopped
and host accesses to the lists end in ERROR.


Matcher and releases
====================

Arbitration
-----------

The matcher registers the eligibility of all 64 heads every cycle. This request
register starts the block's critical loop. The path from the registered
requests to the registered grant, credit check included, takes one cycle,
because each grant changes the next cycle's requests.

Each cycle the matcher first gives each bank to at most one port. It decides
from registered per-port, per-bank summaries of the previous cycle, and rotates
so that no port waits more than 8 cycles for a bank that it keeps asking for.
Each port arbiter then takes its highest requesting class among all of its
requests and grants round robin within that class, starting from the stream
after the one it granted last, but only in the banks that it was given. If none
of its top-class requests lies in those banks, it waits. A port does not grant a
lower class while a higher one is requesting.

At most one grant per port and one per bank are made each cycle, which makes at most four.
A granted stream's request is masked until its slice has seen the grant. A port
that granted does not grant again until its new released-bytes count has
reached its heads.

Released-bytes count
--------------------

Each port keeps a count ``R`` of the bytes released and not yet sent. A grant
adds ``L + 20``, and ``R`` falls by one each cycle while it is above 0. The
window seen by a port's heads is ``W - R``, floored at 0. It is what stops a
port from granting four 1500-byte frames into a 3000-byte window because each
of them alone would fit.

A port grants only while ``R <= 128``, whatever the class. Without this limit a
class that is open in every entry could starve a higher class that has a gate.
As an example, take a port with four credits, a backlog of 1500-byte frames in
an always-open class 0, and class 7 open for 4000 byte times per gate
cycle. Class 0 would keep ``R`` between 4560 and 6080. Class 7's window
``4000 - R`` would not cover its 1520 bytes, and class 0 would take all the
credits. With the limit, ``R`` is at most 128 plus one frame (2067) when class
7's gate opens. Both ``W`` and ``R`` then fall by one a cycle, and class 7 still
has ``4000 - 2195 = 1805`` bytes, enough for its frame. The limit of 128 also
covers the release latency and keeps the line busy, and it still lets two
64-byte frames go back to back.

Credits
-------

Each port has a credit counter of 0 to 63, cleared by a core reset. Each cycle
in which ``rel_credit[p]`` is high adds one credit, and each release takes
one. A pulse and a release in the same cycle leave the count unchanged. A pulse
that finds the count at 63 is lost and sets the sticky
``STATUS.CREDIT_OVERFLOW``. The credit check is a register, ``credit_ok``,
computed off the grant path as the two outcomes of the current grant and a mux.

``rel_ready`` rises a few cycles after the core domain leaves reset. Credit
pulses are ignored while it is low, and the queue manager returns its free
slots as pulses once it is high.

A release is ``rel_valid[p]`` high for one cycle with the port's field of
``rel_data``. There is no ready per port, since the credits are the flow control.
In BIST mode and while ``rel_ready`` is low, nothing is granted.

Pipeline bounds
---------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Bound
   * - Descriptor accepted, with ``free_ready`` high and no flush running
     - Every cycle, sustained
   * - Registered request to registered grant, credit check included
     - 1 cycle
   * - Grants in one cycle
     - 4, one per bank and one per port
   * - Release of a stream to the release of its held successor,
       interval less one
     - 5 cycles at most (4 planned)
   * - Wait of a requesting port for a bank
     - 8 cycles
   * - Wait of a refill read before its bank is left unassigned
     - 8 cycles
   * - Wait of a host access for a calendar SRAM slot
     - 8 cycles

The successor path is counted from the grant register at edge ``g``. Port B
samples the address at ``g + 1``, the capture flop holds the word at ``g + 2``,
the head loads at ``g + 3``, and the matcher's request register at ``g + 4``,
with the eligibility compare and the wire to the matcher in that last cycle.
The successor is granted at ``g + 5``. The two releases have ``rel_valid`` at
``g + 1`` and ``g + 6``, an interval of 5 cycles, and the figure is 4.


Loss, skip and flush
====================

Loss timer
----------

``LOSS_TICK`` (16 bits, cycles per tick) and ``LOSS_LIMIT`` (4 bits, ticks) set
the timeout. A ``LOSS_TICK`` of 0 stops all timers. A stream's timer runs while
the stream is enabled, frame ``E`` is not held (``B[E]`` clear), and either
another bit of ``B`` is set or the stray flag is set. It is cleared whenever
that condition is false. The stream times out at the tick that brings its timer
to ``LOSS_LIMIT``, where a limit of 0 counts as 1. A timeout therefore comes
between ``(LOSS_LIMIT - 1) x LOSS_TICK + 1`` and ``LOSS_LIMIT x LOSS_TICK``
cycles after the condition began, plus up to 4 cycles of processing. With the
reset values this is 11,251 to 12,500 cycles (90 to 100 us).

Skip and resynchronization
--------------------------

A timeout with some bit of ``B`` set is a skip. ``E`` moves to the oldest held
frame, which is the first set bit after ``E``, the ``k`` numbers passed are
added to ``CNT_SKIPPED``, the stray flag is cleared, and the head is refilled
from the ring.

A timeout with ``B`` empty can only follow an out-of-window refusal. The stream
enters resync, ``CNT_RESYNC`` counts one, and the stray flag is cleared. The
stream's next descriptor is accepted in order by rule 2. A talker that restarts
from 40,000 at 0, or a stream that loses 40 frames in a row, recovers this way.

Flush
-----

You flush a stream by disabling it and writing ``FLUSH`` with the go bit and
the stream number. A flush of an enabled stream, or a write while a flush runs,
does nothing. While the flush runs, ``FLUSH.busy`` reads 1, and the slice returns
all handles that the stream holds (head and ring words) on the free-buffer
port. It then clears ``B`` and the head and puts the stream in resync. Flush
returns enter the free FIFO only in cycles without a refusal, and they are
counted in ``CNT_FREED`` like other returned handles. Do not enable the stream
again until ``FLUSH.busy`` has fallen.


BIST
====

The BIST controller runs March C-, as described in the article "March 알고리즘,
메모리 셀을 순서대로 읽고 쓰는 이유", section "March C- 한 단계씩 따라가기".
The elements are ⇕(w0), ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0) and ⇕(r0),
ten operations per word, over all 512 words of the six macros in parallel. The
backgrounds are the solid words ``0x00000000`` and ``0xFFFFFFFF``, with all
byte-mask bits set. The two-port macros are tested twice, first with all
operations through port A and then through port B. Each read is compared with the
expected word one cycle later, on the capture flops.

While ``bist_mode`` is high, ``desc_ready`` is low, nothing is granted, the
walkers and host list accesses are stopped, and the functional ports of all
SRAMs are idle. The SRAM datasheet forbids any access in the cycle before and
after a change of ``BIST_EN``. The controller therefore keeps all functional
and BIST ports of a macro idle for at least one cycle around each change.

A run starts when ``bist_start`` is high in BIST mode and no run is active.
``bist_start`` is a level and must stay high until ``bist_done`` rises.
``bist_done`` rises at the end of the run and stays high until ``bist_start`` or
``bist_mode`` falls. ``bist_fail`` is high together with ``bist_done`` if any
read mismatched, and ``BIST_RESULT`` shows which macros failed. It keeps the
result until the next run starts or the core is reset. If ``bist_mode`` falls
during a run, the run is aborted with ``bist_done`` and ``bist_fail`` low, and
the guard cycles are still kept.

A run takes 2 passes of 10 x 512 operations plus the guard cycles, about 10,250
cycles (82 us). BIST destroys the rings and the calendars, and the core
domain must be reset after it.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Period
     - Source
     - Domain
   * - ``core_clk``
     - 8 ns (40 ns in shift)
     - GMII byte clock
     - Everything but the AHB slave
   * - ``hclk``
     - 10 ns (40 ns in shift)
     - Fabric
     - AHB slave and the ``hclk`` half of the bridge

The two clocks are asynchronous. The bridge carries one access at a time with a
toggle handshake through two-flop synchronizers, and its data stays stable while
the toggle crosses.

``core_rst_n`` and ``hresetn`` assert asynchronously and release through
two-flop reset synchronizers on their own clock, which ``test_mode`` bypasses.
The AHB slave's address and response registers are the exception. They leave
reset at the first ``hclk`` edge after ``hresetn`` rises, and an access in that
cycle is answered rather than lost. Either reset clears both halves of the
bridge, each through a synchronizer on its own clock, and the toggles stay in
step. An AHB access ends in ERROR until both halves and the core domain
are out of reset.

A core reset alone clears all stream state, configuration, counters, credits
and list state, and forgets the handles that the block held. The buffer manager and
the queue manager must therefore be reset with it. An ``hclk`` reset alone
leaves the core running with its configuration. The port-by-port behaviour of
each reset alone is tabled in the Crochet-ORU interface document, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - Mode
     - Clocks
     - Held
     - Purpose
   * - ``func``
     - 8 ns, 10 ns
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_mode = 0``
     - Operation
   * - ``bist``
     - 8 ns, 10 ns
     - ``scan_en = 0``, ``test_mode = 0``, ``bist_mode = 1``
     - March C- on all macros
   * - ``shift``
     - 40 ns, 40 ns
     - ``scan_en = 1``, ``test_mode = 1``
     - Scan shift

In shift mode ``test_mode`` forces all clock gates on and bypasses the reset
synchronizers. There are 16 scan chains. Chains 0 to 14 are on ``core_clk`` and
chain 15 on ``hclk``, and no chain crosses a domain or ends on the first stage of
a synchronizer.


Floorplan
=========

Outline
-------

The core is a rectangle of about 2.13 x 1.52 mm (1.4:1). Utilization is the
area of the standard cells, spares included and fill excluded, plus the macros,
over the core area. It is 56%. The outline is set from the placed area of the
first full pass and is fixed at RTL freeze.

::

    north  bank2 (R0)   cal_b (R0)  [ time, AHB, BIST, test, clock pins ]  bank3 (R0)
           slice 2        calendar, AHB, registers                  slice 3
    west   ingress           matcher, arbiters                     release   east
           slice 0             BIST controller                      slice 1
    south  bank0 (MX)              cal_a (MX)                          bank1 (MX)

Macros
------

The macros stand in two rows, flush with the north and south core edges. The
north row (``u_bank2``, ``u_cal_b``, ``u_bank3``) is in R0 and the south row
(``u_bank0``, ``u_cal_a``, ``u_bank1``) in MX. All macro pins are on the
macro's bottom edge in Metal2. In these orientations all macros face the
core centre. Each slice sits between its bank and the matcher. Port B data then
travels a few hundred microns, and the 64 requests converge on the matcher from
four sides. Each macro has a halo of at least 20 µm. The dead corners between
neighbouring macros get hard blockages, and wider channels get soft ones.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Side
     - Ports
     - Pins
     - Placed
   * - West
     - Descriptors and free buffers
     - 68
     - Middle of the edge
   * - East
     - Releases, ``rel_ready`` and credits
     - 289
     - Between the macro rows
   * - North
     - ``time_ns``, AHB-Lite, BIST control, test, clocks and resets
     - 196
     - Between ``u_cal_b`` and ``u_bank3``

Pins on the north edge use Metal2, and pins on the east and west edges Metal3.

Power grid
----------

The grid has Metal1 rails along the rows, Metal5 straps, and TopMetal1 straps,
which are the block's supply pins. Over each macro a Metal5 macro grid crosses
the macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). Signals are
routed on Metal1 to Metal5, and TopMetal2 is left to the chip.

Static IR drop is judged from feed points where the chip's TopMetal2 straps,
assumed at one VDD/VSS pair every 100 µm, cross the block's TopMetal1 straps. It
stays under 3% of 1.08 V, which is 32.4 mV on each rail. The strap pitches are
chosen in the power grid script for that budget.

Spares
------

Spare clusters hold one scan flop, a NAND2, a NOR2, two inverters, a MUX2, an
AND-OR gate and a tie cell. Together they make about 2% of the cell area, and no
standard cell is farther than 120 µm from a cluster, measured Manhattan from
centre to centre. The matcher region, which is the most crowded, holds extra
clusters. Spare flops are placed before clock tree synthesis and scan
stitching, so that they hang on ordinary ``core_clk`` leaves and scan chains.
Spare gate inputs are tied.


Revision B
==========

Revision B changes only metal, and both revisions are delivered. It makes two
changes:

* A port is granted only with two credits (``CREDIT_NEED = 2``), because the
  queue manager's next stepping keeps one slot for its own control frames. Only
  the next-state logic of each port's ``credit_ok`` changes, by a few spare
  gates per port.
* ``STATUS.SKIP_SEEN`` (bit 3) becomes a sticky skipped-sequence flag, set by
  every skip (a timeout with frames held) and cleared by writing 1. It uses a
  spare flop and the existing write decode of ``STATUS``. The bit is reserved
  and reads 0 in revision A. It awaits the customer's approval of the register
  map.

No cell is added or moved, and the clock tree and scan order stay as they are.
All layers below Metal1 are identical, which a GDS XOR shows. The change is an
ECO script on revision A's routed database, with the RTL change kept as a patch
and applied to a copy. It has its own sign-off configuration with the same
limits.


Derived sizes and margins
=========================

Clock budget
------------

Figures are for the slow corner (1.08 V, 125 °C) with scan flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 8.00
   * - Setup uncertainty
     - -0.25
   * - Launch flop clock to output
     - about -0.40
   * - Capture flop setup
     - about -0.30
   * - Left before derating
     - 7.05
   * - 5% late derate on the path
     - -0.34
   * - Left for logic and wire
     - about 6.7

The RTL is pipelined for about 6.5 ns of logic and wire per cycle, which leaves
a little for clock skew.

SRAM read capture
-----------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Period
     - 8.00
   * - Setup uncertainty
     - -0.25
   * - Two-port macro clock to output
     - -6.62
   * - 5% late derate on the macro
     - -0.33
   * - Capture flop setup
     - -0.30
   * - Wire to the flop beside the pin
     - about -0.05
   * - Left for clock skew and clock-path derating
     - about 0.45

No gate fits in front of the capture flop. A mux2 alone costs about 0.3 ns,
which is why the capture flops have no enable and the flop must be placed beside
the pin. The single-port macros leave 0.17 ns more.

Successor path
--------------

The successor path is four cycles from grant to grant, as counted under Pipeline
bounds, against a bound of five. The fifth cycle is left for the RTL, for
example if the head load and its forwarding mux need their own stage. The
bench's ``successor_cycles`` figure must stay at or below 5.

Window compensation
-------------------

The block samples ``time_ns`` in its time register and decides for the release
edge that follows some cycles later. The compensation added to the sample is
that delay times 8 ns.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Cycles
   * - Time register to the calendar's gate state register
     - value from the RTL, to be entered
   * - Calendar gate state to the matcher's window register
     - 1
   * - Window register to the matcher's request register
     - 1
   * - Request register to grant register
     - 1
   * - Grant register to ``rel_valid``
     - 1
   * - Compensation
     - 8 ns x (first row + 4)

A step in ``time_ns`` reaches the gate decisions after the same number of
cycles.

Minimum entry interval
----------------------

A walker reads once per entry, and twice only around a config change, where its
two reads go to different SRAMs. In the worst case eight walkers make 16
reads, which fit into the 16 cycles of the shortest entry (128 ns) even if they
all fell on one SRAM. In steady state each SRAM carries at most 8 walker reads
in any 16 cycles. A host access therefore waits for a free slot for at most 8 cycles,
after which it takes the next slot anyway.

Backlog count range
-------------------

A port grants only with ``R <= 128``, and a grant adds at most ``2047 + 20 =
2067``. ``R`` therefore stays at or below 2195, and 12 bits hold it. The window is
also 12 bits, saturating at 4095.

Credit counter
--------------

With the backlog limit, a port has at most three frames released and
not yet sent, because ``R`` is at most 128 at each grant and the smallest frame
adds 84. A few credits therefore keep the line busy. The counter has 6 bits
(63), which holds any slot count that the queue manager gives for one port.
A pulse at 63 is lost and flagged rather than wrapped.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area
   * - About 9,900 flops (5,900 in the head caches) as scan flops at 63.5 µm²
     - 0.63 mm²
   * - Logic, tie cells for flops without reset, hold delay cells on about 300
       SRAM inputs (their hold is up to 1 ns at the slow corner), clock tree
       and repair
     - 0.42 mm²
   * - Standard cells
     - 1.05 mm²
   * - Four two-port macros (685.49 x 219.77 µm) and two single-port macros
       (416.64 x 191.34 µm)
     - 0.762 mm²
   * - Cells and macros
     - 1.81 mm²
   * - Core at 56%
     - 3.24 mm²
   * - Core outline at 1.4:1
     - 2.13 x 1.52 mm

The cell count and placed area of the first full pass replace these estimates,
and the outline is fixed from them at RTL freeze.

Pins and edges
--------------

The north macro row is 1788 µm wide, which leaves about 300 µm between
``u_cal_b`` and ``u_bank3`` for 196 pins, or about 1.3 µm per pin after the
halos. The east edge has about 1040 µm between the macro rows for 289 pins.

Spare clusters
--------------

One cluster is 127 µm² (63.5 for the flop and 63.5 for the gates and tie cell).
2% of 1.05 mm² is 21,000 µm², or about 165 clusters. A lattice of 120 µm pitch
keeps all points within 120 µm Manhattan of a lattice point, and over the
standard-cell area of this outline it needs about 165 points. The two
figures agree.


Verification
============

The ordering and duplicate rules and the slice pipeline are model-checked in
Murphi, with two streams sharing a bank, a four-slot ring and four-bit sequence
numbers. The Crochet-ORU model-checking document gives the models, their size,
what they leave out and what they found. Each counterexample is replayed as a
bench case.

A transaction-level reference model written from this document predicts the
releases, freed handles, counters and register values, and the self-checking
testbench compares the design against it in the runs below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Contents
   * - workload
     - One descriptor offered every cycle over many streams and all ports,
       with duplicates, reordering inside the window, gate lists and a
       credit-returning queue manager. It gives the ingress rate and the
       activity for power.
   * - ordering
     - In order, out of order, copies back to back, late copies within the
       history, out of window, descriptors in the cycle of a grant and of a
       skip
   * - loss
     - Skip at timeout, a 40-frame gap, a sequence restart, late copies after
       release
   * - gates
     - Exact fit and a miss by one byte, the one-entry list, the lookahead
       rule, bytes never exceeding a window, the always-open backlog, a pending
       change, eight ports changing together
   * - credits
     - ``rel_ready``, credits from 0, pulse with release, overflow, the release
       peak and the successor interval
   * - resets
     - Each reset alone in mid-traffic, and an access in the first cycle after
       each reset ends
   * - ahb
     - All registers and all ERROR cases
   * - flush
     - Flush of a disabled stream, and its refusals
   * - bist
     - A passing run and a failing one

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Figure
     - Definition
     - Goal
   * - ``ingress_rate_pct``
     - Descriptors accepted per 100 cycles over the sustained part of the
       workload
     - at least 100
   * - ``release_peak``
     - Most releases in one cycle
     - at least 4
   * - ``successor_cycles``
     - For a stream with its successors held and nothing competing, the
       interval between two releases less one
     - at most 5

The measured figures are recorded in the run table.
