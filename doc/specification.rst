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

Stream ``s`` is always released on port ``s[2:0]``. Each head that may be sent
requests its port's arbiter in the matcher. The calendar tells the matcher, for
each port, which classes are open and how many bytes each class may still send.
A grant sends the head to its release port on the east side, and the slice reads
the stream's next frame from the ring into the head.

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
     - Time register, eight gate walkers, config change, window state of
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
     - Flop synchronizer, reset synchronizer with test bypass, clock gate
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
     - 40
     - Streams, a parameter of ``oru`` (40 to 64 accepted). 40 is the setting
       that comes nearest 32,000 cells (see Cell count).
   * - ``NUM_PORTS``
     - 8
     - Release ports. Stream ``s`` is released on port ``s[2:0]``.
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
of one address in the same cycle return undefined data. They never meet. A
write goes only to a slot whose bitmap bit is clear and a read only to one whose
bit is set, both judged on the stream state of the same cycle, so no word is
forwarded.


Streams
=======

Streams and ports
-----------------

The release port of a stream is fixed by its number. Stream ``s`` is released
on port ``s[2:0]`` and lives in bank ``s[1:0]``, so port ``p`` owns the streams
``p``, ``p + 8``, ``p + 16`` and so on, all in bank ``p[1:0]``. Ports ``b`` and
``b + 4`` share bank ``b`` and its slice. The processing cluster must number the
streams to match, since no register changes a stream's port.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``NUM_STREAMS``
     - Streams of ports 0 to ``r - 1``
     - Streams of ports ``r`` to 7
   * - 40 to 47
     - 6
     - 5
   * - 48 to 55
     - 7
     - 6
   * - 56 to 63
     - 8
     - 7
   * - 64
     -
     - 8

Here ``r`` is ``NUM_STREAMS mod 8``. At a multiple of 8 every port owns the same
number of streams. Otherwise the ports below ``r`` own one more (at 44 streams,
ports 0 to 3 own 6 and ports 4 to 7 own 5). A port never owns more than eight
streams, which is a limit of the block.

Sharing a bank between two ports costs no throughput. A frame of at least 64
bytes adds at least 84 to its port's released-bytes count, which falls by one a
cycle, and a port grants only while the count is at most 128. A port therefore
releases on average at most one frame every 84 cycles. Four releases in one
cycle need four ports in four different banks (ports 0 to 3, for example).

Stream state
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - State
     - Meaning
   * - enabled
     - Configuration from the ``STREAM`` register
   * - ``E``
     - Expected sequence number, 16 bits
   * - bitmap ``B[31:0]``
     - Bit ``i`` set means that the frame with sequence in ``[E, E+31]``
       whose low five bits are ``i`` is held, in the ring or in the head
   * - head
     - valid, handle, length and class of frame ``E``
   * - resync
     - The next descriptor is taken in order (rule 2), unless it is a late
       duplicate of a stream that is no longer fresh
   * - fresh
     - No descriptor has been accepted since the core reset. The first accepted
       descriptor clears it, and only a core reset sets it again. A flush, a
       timeout or a change of ``ENABLE`` leaves it as it is.
   * - stray
     - An out-of-window refusal has occurred since the last accepted descriptor
   * - loss timer
     - Ticks counted while frame ``E`` is missing (see Loss timer)

After reset all streams are disabled, fresh and in resync, with ``E = 0``.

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
     - Stream in resync, and either fresh or ``d`` outside
       ``[65536 - HISTORY, 65535]``
     - Accepted in order: ``E := S``, ``B`` holds only bit ``S[4:0]``, the
       descriptor becomes the head, resync, fresh and stray are cleared
     - ``CNT_ACCEPTED``
   * - 3
     - ``d`` in ``[0, 31]`` and ``B[S[4:0]]`` clear
     - Accepted: ``B[S[4:0]]`` is set and stray cleared. With ``d = 0`` the
       descriptor becomes the head (which is empty, since ``B[E]`` was clear).
       Otherwise it waits in the ring.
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
frames refused as late duplicates until it reaches ``E`` again. This holds in
resync as well, because a stream keeps its ``E`` through a timeout and a flush,
and only a fresh stream takes any number. A restart further back
resynchronizes after the loss timeout.

The ordering rules hold only while every copy of a frame arrives before its
talker has sent ``HISTORY - RING_SLOTS`` (992) later frames. A later copy can be
taken as new.

Ordering against releases
-------------------------

A descriptor is accepted at the ``core_clk`` edge at which ``desc_valid`` and
``desc_ready`` are both high. A descriptor accepted at edge ``k`` is classified
against its stream's state after all earlier descriptors and after exactly
those releases of the stream whose ``rel_valid`` is high at edge ``k + 1`` or
earlier. This offset comes from the pipeline below, in which the descriptor is
classified on the live stream state in the cycle after ``k + 1``, while a grant
registered at edge ``g`` moves ``E`` at ``g + 1``, the edge at which
``rel_valid`` rises.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Descriptor accepted at edge ``k``
   * - ``k``
     - The ingress register loads.
   * - ``k + 1``
     - The slice register loads, and the descriptor is classified in the
       following cycle.
   * - ``k + 2``
     - The new stream state is written, and the SRAM samples the ring write. A
       descriptor with ``d = 0`` is now the head.
   * - ``k + 3``
     - The request of a new head is in the matcher's request register.
   * - ``k + 4``
     - A refused handle is on ``free_handle`` with ``free_valid`` high, at
       the earliest. A new head is granted, at the earliest.
   * - ``k + 5``
     - A new head is released (``rel_valid``), at the earliest.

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

A descriptor with ``d = 0`` is loaded into the head directly. Port A writes
every descriptor of an enabled stream into its slot ``{s[5:2], S[4:0]}`` in the
cycle in which it is classified (the SRAM samples it at edge ``k + 2``),
whatever the outcome, unless ``B[S[4:0]]`` is set. Every accepted descriptor,
a head loaded directly included, therefore has its word in the ring, and a
flush reads the head's handle from there. A refused descriptor writes only a
free slot, whose word means nothing.

A slice loads one head a cycle. If it loads a head from the ring in the cycle in
which a descriptor with ``d = 0`` is classified, for any stream of the slice, the
descriptor is only written to the ring and comes back by a refill read. Its head
then loads 4 cycles later than a direct load, or later while grants hold port B.

When a head is granted, its slice advances ``E``, clears the released bit and
the head, and reads the next slot through port B if its bit is set. The word is
captured beside the bank, loaded into the head in the following cycle, and the
head's new request reaches the matcher's request register one cycle after that.
With the grant registered at edge ``g``, port B samples the address at
``g + 1``, the capture flops hold the word at ``g + 2``, the head loads at
``g + 3`` and the request register at ``g + 4``. The successor is granted at
``g + 5`` and released at ``g + 6``. The two releases are 5 cycles apart, and
the successor interval (the interval less one) is 4, against a bound of 5.

The bound holds for a successor that is held when its predecessor is granted,
and while the port's released-bytes count, with the predecessor added, is at
most 128. Above that the successor waits, like any head, until the count falls
to 128.
A successor whose descriptor arrives in the grant cycle of its predecessor
misses the successor read. It is written to the ring and fetched by a refill
read, and its successor interval can then reach 6.

Port B and the adder that moves ``E`` are shared by all streams of a slice.
A grant takes them in its grant cycle, for ``E + 1`` and the successor read. The
move of ``E`` at a skip, and then the refill and flush reads, take them only in
cycles without a grant in the slice. Refill reads fetch the head after a skip,
a frame that was written to the ring too late for the successor read, and the
descriptor that met a ring load above. A port is held for three cycles after
each grant, so a bank has a cycle without a grant at least every third cycle. A
request that has waited 8 cycles in a row would make the matcher leave its bank
unassigned for one cycle, which frees port B.


Gate calendar
=============

Lists and entries
-----------------

Each port has an operational list and an admin list of up to 64 entries. A
per-port bit ``OPER_SEL`` says which calendar SRAM holds the operational list
(0 for ``u_cal_a``, 1 for ``u_cal_b``). The other SRAM holds the port's admin
list. Entry ``i`` lasts ``max(interval, 128)`` ns from its start. After entry
``LAST`` the list starts again at entry 0. The cycle time is the sum of these
entry lengths, so it lies between 128 ns and 64 x (2^24 - 1) ns. There is no
cycle time register, extension or truncation, and the block reads the cycle time
from the list whenever it needs it.

Each operational list has a base, the time at which its entry 0 started when the
list became operational. At any time ``T`` the list stands at the offset
``(T - base) mod cycle time`` into its cycle, taken as a number from 0 to the
cycle time less 1, also for ``T`` before the base. The entry that holds this
offset is the current entry. This is the aligned schedule, and every rule below
is stated against it.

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
An increment of more than 12 ns in one cycle, or a decrease, is a time step.

The walkers keep their own time, which runs 48 ns ahead of the sampled
``time_ns`` (see Window compensation). It advances by at most 12 ns a cycle and
does not go back, except that a large step sets it to the new time at once. The
block measures the lag between the two in each cycle in which its base
subtractor is free. A step after which the lag is measured at under 128 ns
either way is a small step, and the walkers' time then catches up or waits. A
step after which it is measured at 128 ns or more is a large step. A step of
less than 120 ns forward beyond the normal 8, or of less than 136 ns back from
it (a fall of less than 128 ns), is always small. A step of 120 ns or more
forward, or of 136 ns or more back, is large if the lag is measured in the next
cycle, and a forward step seen later has shrunk by 4 ns for each cycle of
delay, so a step near these sizes can be handled either way. Every step of
1 us or more is large. See Time steps.

An entry is current at ``T`` when its start is at or before ``T`` and its end is
after ``T``.

Window
------

The current entry is the entry in force at ``T``, and the lookahead entry is
the one after it. While a change is pending, both come from the schedule that
will actually run (see Config change).

The window state of a port is shared by its eight classes. For the release edge
at time ``T`` the calendar gives each port the values below. The windows are
in bytes and saturate at 4095.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Value
     - Meaning
   * - open bits
     - Bit ``c`` set when class ``c`` is open in the current entry
   * - short window
     - ``floor(remaining / 8)``, where ``remaining`` is the end of the current
       entry less ``T`` in ns
   * - long window
     - ``floor((remaining + lookahead) / 8)``, where ``lookahead`` is the
       interval of the lookahead entry
   * - base window
     - ``floor((change time - T) / 8)`` while a change is pending, 4095
       otherwise
   * - selection
     - For each class, which of the three windows it uses, or unlimited

A class that is closed in the current entry is closed. An open class ``c``
takes its window from the first of these rules that applies:

1. Unlimited, if no change is pending, and the port has no operational list or
   class ``c`` is open in every entry of its operational list.
2. The base window, if a change is pending, class ``c`` is open in every entry
   of the operational list, and the current entry ends before the change time.
3. The long window, if class ``c`` is also open in the lookahead entry.
4. The short window.

The block knows that a class is open in every entry of a list after one whole
pass of the list since it became operational, from the scan of the list while
it waited as an admin list (see Config change), or from the search after a time
step (see Time steps). Until then, rules 3 and 4 apply.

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
* the window ``W`` that class ``c`` selects is unlimited, or
  ``W - R >= L + 20``,
* ``R <= 128``,
* the port holds at least ``CREDIT_NEED`` credits,

where ``R`` is the port's released-bytes count (see Released-bytes count). The
block may use a value of ``R`` up to a few cycles old. This is always on the
safe side, because ``R`` only falls between grants. With ``R = 0`` the rule is
exact. A head that has been waiting with its class closed, and that nothing else
holds back, is released at the first release edge at which its class is open and
``W >= L + 20``.

In the design the matcher hands each port's windows to the heads as
``max(0, W - R - 19)``, and a head compares only its length, being eligible when
``L`` is below that value. This is an exact form of ``W - R >= L + 20``, because
``L < W - R - 19`` holds exactly when ``L + 20 <= W - R``.

Config change
-------------

You change a port's list by writing its admin list, ``ADMIN_LAST`` and
``ADMIN_BASE`` (64-bit, in ns of ``time_ns``), and then writing
``CONFIG_CHANGE = 1``. The change is pending until its change time. At the
change time the admin list becomes operational, with entry 0 starting at the
change time, which becomes the list's base. ``OPER_SEL`` flips, ``OPER_LAST``
takes ``ADMIN_LAST``, and ``OPER_VALID`` becomes 1. The SRAM of the old
operational list becomes the admin side, and the port's ``ADMIN_LIST`` addresses
then show the list that was operational before.

The walker checks ``ADMIN_BASE`` against the walkers' time 4 cycles after the
core domain takes the request, or, if a search is placing the port at that
time, once the search is done. If the base is at or after the walkers' time, the
change time is ``ADMIN_BASE``. If it lies before, the base has passed, and the
change time is ``ADMIN_BASE + N x cycle time`` of the admin list, for the
smallest ``N`` that puts it at least 4,096 ns after the walkers' time at which
the search starts to compute it. This follows the SetConfigChangeTime()
procedure of IEEE Std 802.1Q (Enhancements for scheduled traffic, List Config
state machine), so that every switch starts the list in step with the others.
It differs from the standard in one point: the standard takes the first such
time not before the current time, and the block needs time to read the cycle
time and to place the change time, so a time that falls within 4,096 ns of the
start of that work is passed over for the next one. A base of 0, or one some
cycles old, is the usual way to start a list in step. Bases must lie within
2^63 ns of ``time_ns``.

While the search computes the change time, the walker goes on in the old list
and the port's classes are closed. The lookahead entries are then dropped and
the change time is placed as at a request.

While a change is pending, the current and lookahead entries follow the
schedule that will actually run. That is the old list (or, without one, a single
open entry without end) up to the change time, and the admin list from its
entry 0 on:

* the current entry ends at the earlier of its own end and the change time,
* if it ends before the change time, the lookahead entry is the old list's next
  entry, cut at the change time,
* if it ends at the change time, the lookahead entry is the admin list's entry
  0.

A class that is open in every entry of the old list uses the base window
(rule 2) and stays open up to the change. Its window does not reach past the
change time into the admin list's entry 0. Because the window saturates at 4095
anyway, this makes it shorter than the true one only in the last 4095 byte
times before the change. Once the current entry ends at the change time, rules 3
and 4 apply, with the admin list's entry 0 as the lookahead entry.

While a change is pending, the port's walker also scans the admin list. It reads
entries 0 to ``ADMIN_LAST`` in free cycles of the calendar SRAM and finds the
classes that are open in every entry, so that these classes have an unlimited
window from the change on. If the change takes effect before the scan has
finished, the classes are found during the first pass of the new list instead.

While a change is pending on a port, the port's admin list and its
``ADMIN_LAST`` and ``ADMIN_BASE`` are frozen. A host write to the admin list
ends in an AHB ERROR and writes nothing. Writes to the port's ``GATE_CTRL`` and
``ADMIN_BASE`` registers are ignored, and a second ``CONFIG_CHANGE`` request
changes nothing. Writes to an operational list always end in ERROR.

Walkers and host accesses
-------------------------

Each walker holds its current entry, the lookahead entry and the entry after
that. It reads the last of these once per entry, as soon as it has room for it,
and keeps it until the current entry ends. The lookahead is therefore in place
at each entry change, even when the entries of all eight ports end together.
Only the current and the lookahead entry set the windows. Around a config change
a walker also reads the admin list's entry 0, which lies in the other SRAM.

The walkers, the list search and the host share one calendar access a cycle,
over both SRAMs. Walker reads go first, then the check that places a change
time, then the search's reads, then the host. A host access that has waited 8
cycles takes the next slot. The scan of a pending admin list uses only free
cycles, so it delays no walker read and leaves the bound of 8 cycles on a host
access as it is. In BIST mode the walkers and the search are stopped and host
accesses to the lists end in ERROR.

Time steps
----------

After a small step the walkers' time catches up by at most 4 ns a cycle faster
than ``time_ns``, or waits for ``time_ns`` to come back, and every port that has
a list or a pending change is closed meanwhile (see Windows shorter than exact).

After a large step each such port's walker is lost. Its classes are closed, and
a shared search places it again, one port at a time, from port 0 up. A port's
placement comes before the computation of its change time, and both before the
next port's. For each port the search

1. decides which list holds the time: the admin list if a change is pending and
   its change time, once fixed, is at or before the walkers' time, else the
   operational list, else none,
2. reads the list once and adds up its entry lengths, which gives the cycle
   time and the classes open in every entry,
3. divides the time since the list's base by the cycle time, which gives the
   offset into the cycle,
4. reads the list again from entry 0, and on from entry 0 again after
   ``LAST``, until it reaches the entry that holds the offset, which moves on
   with the walkers' time while the search runs, and
5. hands that entry and its end to the walker as the lookahead entry, behind an
   entry that has already ended, so that the walker moves to it in the next
   cycle and reads the entries after it as usual.

When the search places a port in its admin list, the change takes effect there:
the list becomes operational with the change time as its base, exactly as if
time had reached the change time in steps. A pending change whose change time
is still ahead stays pending, and its change time is placed again after the
search, as at a request. If the change time has passed by then, because the
search itself took that long, the port stays closed and a second search places
it in the admin list. A port without a list whose change time is still ahead is
not searched, and stays closed until the search comes to it and its change time
has been placed again. A port with neither a list nor a pending change is not
affected by a step.

A large step during a search drops the running job, whatever its kind, marks
every port that has a list or a pending change as lost again, and starts the
search again from port 0. The bounds count from the last step. ``OPER_ENTRY``
shows the entry before the step until the port is placed.

A change time counts as fixed from the check that found it ahead, or from the
search that computed it for a base in the past. A step that comes before that is
handled as though the request had come after the step, so the change time is
then worked out from the new time. A step back does not undo a change that has
taken effect: the list stays operational and stands at its offset from its base.
A change time that a step back moves further away stays the same absolute
time.

The search also computes the change time of a base that has passed. It reads
the admin list's cycle time as in step 2, divides the time from ``ADMIN_BASE``
to 4,096 ns ahead of the walkers' time by it, and rounds up to the next cycle
start.

The walkers' time after a large step equals ``time_ns`` plus the pipeline
compensation, so the search's result is exact. No gate opens before its
aligned schedule opens it, and no window is longer than the aligned
schedule's. The release edges in the six cycles after the first stepped sample
are still decided on samples from before the step (see Window compensation),
and follow the schedule of the old time.

Windows shorter than exact
--------------------------

In the cases below the calendar closes a port's classes, or gives them a
shorter window than the rules above, for a bounded time. In none of them does
it give a longer window, so no frame overruns its gate. Cycles are counted at
the calendar's output, which reaches the release edge through the pipeline
under Window compensation.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - What the calendar does
   * - Change request
     - From the cycle in which the core domain takes the request, every class
       of the port is closed for 6 cycles while the walker places the change
       time in its schedule. The lookahead entry is dropped and read again, so
       for 6 more cycles the classes use the short window. Each of these waits
       can grow by up to 8 cycles while other walkers and a host access that
       has waited 8 cycles take the calendar access.
   * - Change taking effect early
     - If ``ADMIN_BASE`` lies less than 13 cycles after the request, the port's
       classes stay closed until the admin list's entry 0 has been read, 13
       cycles after the request. The entry keeps its start, so the closed
       cycles are lost from it.
   * - Base in the past
     - From the check, 4 cycles after the request, every class of the port is
       closed while the search computes the change time and the change time is
       placed. This takes at most 145 + 14 = 159 cycles for one port without
       load and 345 + 22 = 367 cycles under it (see Search time), and at most
       8 x 367 = 2,936 cycles when all eight ports make such a request at once,
       since the search handles one job at a time.
   * - Small step
     - From the first decision made on a stepped sample, every class of each
       port that has a list or a pending change is closed until the walkers'
       time has caught up. This takes at most ``X / 4 + 2`` cycles after a
       step of ``X`` ns forward (beyond the normal 8), and at most
       ``X / 8 + 2`` cycles after a step of ``X`` ns back (from the normal 8).
   * - Large step
     - From the first decision made on a stepped sample, every class of each
       port that has a list or a pending change is closed until the search has
       placed its walker, and while a pending change's time is placed again or
       computed. Its classes then use the short window until the walker has
       read the entry after the current one, 6 cycles later, more while other
       reads take the calendar access. With all eight ports stepping at once,
       the last port opens at most 6,500 cycles (52 us) after the last step if
       each port needs one placement, 9,300 cycles if every port also needs its
       change time computed, and 12,800 cycles (102.4 us) if every port's fixed
       change time passes during its own search, so that each needs a second
       placement (see Search time). The time does not depend on the size of
       the step.


Matcher and releases
====================

Arbitration
-----------

The matcher registers the eligibility of every head each cycle. This request
register starts the block's critical loop. The path from the registered
requests to the registered grant, credit check included, takes one cycle,
because each grant changes the next cycle's requests.

A port's requests come only from its own streams, which all lie in its bank.
Each port arbiter takes its highest requesting class and grants round robin
within that class, starting from the stream after the one that it granted last
in that class. A port does not grant a lower class while a higher one is
requesting.

Ports ``b`` and ``b + 4`` share bank ``b``, and each cycle the bank goes to at
most one of them. When both ports have a grant to make, the one that did not
have the bank last goes first, and the other waits. A bank whose slice has
waited 8 cycles in a row for a cycle without a grant (for a skip, refill or
flush read) is given to neither port for one cycle.

At most one grant per port and one per bank are made each cycle, which makes at
most four. A granted stream's request is masked until its slice has seen the
grant. A port that granted does not grant again until its new released-bytes
count has reached its heads. It is held for the three cycles after its grant,
so two grants of one port are at least 4 cycles apart.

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
slots as pulses once it is high. Pulses are also ignored in BIST mode. A pulse
sampled at the first edge at which ``bist_mode`` is high still counts, and later
ones are ignored until the core reset that must follow BIST.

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
   * - Release of a stream to the release of its successor, interval less
       one, nothing competing, successor held at the grant
     - 5 cycles at most (4 in the design)
   * - The same, successor arriving in its predecessor's grant cycle
     - 6 cycles at most
   * - Skip, from the timeout to the new ``E``
     - 33 cycles, and 2 more while grants hold the shared bus, for one stream
       at a time in each slice
   * - Wait of a requesting port for a bank
     - 8 cycles
   * - Wait of a skip, refill or flush read for a cycle without a grant,
       before its bank is left unassigned
     - 8 cycles
   * - Wait of a host access for a calendar SRAM slot
     - 8 cycles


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
cycles after the condition began. With the reset values this is 11,251 to
12,500 cycles (90 to 100 µs). A stream times out only at a tick. If
``LOSS_LIMIT`` is lowered to or below a running timer's count, the stream times
out at the next tick. A resynchronization takes effect up to 4 cycles after
its timeout, and waits, like a skip, for a skip or flush that its slice is
running.

Skip and resynchronization
--------------------------

A timeout with some bit of ``B`` set is a skip. ``E`` moves to the oldest held
frame, which is the first set bit after ``E``, the ``k`` numbers passed are
added to ``CNT_SKIPPED``, the stray flag is cleared, and the head is refilled
from the ring.

The slice finds the oldest held frame by rotating the stream's bitmap one slot a
cycle, and ``E`` moves in the next cycle without a grant in the slice, up to 33
cycles after the timeout, or 35 while grants hold the shared bus. Each slice
skips one stream at a time, and a timeout of another stream in the same slice
waits for the skip ahead of it. A requested flush goes before the next timeout.
Until ``E`` moves, descriptors of the stream are classified against the state
before the skip. A resynchronizing descriptor in the same slice that loads its
stream's ``E`` in the cycle of the move goes first, and the skip moves ``E`` a
cycle later.

A frame accepted during the search for a slot that the search has already
passed would be skipped over. The search is then abandoned, the bitmap is
rotated on to its place (32 steps in all), and the stream is picked again if it
has still timed out. ``E`` still moves to the oldest frame held at the move,
at most 66 cycles after the search was abandoned, and 2 more while grants hold
the shared bus.

A timeout with ``B`` empty can only follow an out-of-window refusal. The stream
enters resync, ``CNT_RESYNC`` counts one, and the stray flag is cleared. ``E``
is kept, and the stream's next descriptor that is not a late duplicate is
accepted in order by rule 2. A talker that restarts from 40,000 at 0, or a
stream that loses 40 frames in a row, recovers this way.

Flush
-----

You flush a stream by disabling it and writing ``FLUSH`` with the go bit and
the stream number. A flush of an enabled stream, or a write while a flush runs,
does nothing. While the flush runs, ``FLUSH.busy`` reads 1, and the slice returns
all handles that the stream holds on the free-buffer port. It then clears ``B``,
the stray flag and the head and puts the stream in resync. ``E`` and the fresh
flag are kept, so late copies are still refused, and a stream flushed before
it ever accepted a descriptor still takes any number. Do not enable the stream
again until ``FLUSH.busy`` has fallen.

The flush starts when its slice has no skip running. It first waits a fixed 3
cycles, so that ring reads of the stream already in flight can land, and then
steps through the 32 slots from ``E`` on. A clear slot takes one cycle. For a
held slot the slice reads the ring word through port B, in a cycle without a
grant or skip move in the slice, and returns its handle. The head's handle is
read from the ring as well, since every accepted descriptor is written there.
Flush returns enter the free FIFO only in cycles without a refusal, lowest
slice first, and only while the FIFO has room for them and for every refusal
still in the pipeline. A handle leaving on ``free_handle`` in the same cycle
does not count as room. Flush returns are counted in ``CNT_FREED`` like other
returned handles.


BIST
====

The BIST controller runs March C-, as described in the article "March 알고리즘,
메모리 셀을 순서대로 읽고 쓰는 이유", section "March C- 한 단계씩 따라가기".
The elements are ⇕(w0), ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0) and ⇕(r0),
ten operations per word, over all 512 words of the six macros in parallel. The
backgrounds are the solid words ``0x00000000`` and ``0xFFFFFFFF``, with all
byte-mask bits set. The run makes two passes. The first pass drives every
macro through port A, and the second drives the two-port macros through port B.
The calendar macros have only port A and are tested in the first pass only.
Each read is compared with the expected word one cycle later, on the capture
flops.

While ``bist_mode`` is high, ``desc_ready`` is low, nothing is granted, the
walkers and host list accesses are stopped, and the functional ports of all
SRAMs are idle. ``BIST_EN`` of every macro rises when BIST mode begins and
stays high for the whole of BIST mode, across any number of runs. The SRAM
datasheet forbids any access in the cycle before and after a change of
``BIST_EN``, so the controller keeps every functional and BIST port idle for
two cycles on each side of each change.

A run starts when ``bist_start`` is high in BIST mode and no run is active.
``bist_start`` is a level and must stay high until ``bist_done`` rises.
``bist_done`` rises at the end of the run and stays high until ``bist_start`` or
``bist_mode`` falls. ``bist_fail`` is high together with ``bist_done`` if any
read mismatched, and ``BIST_RESULT`` shows which macros failed. It keeps the
result until the next run starts or the core is reset. If ``bist_mode`` falls
during a run, the run is aborted with ``bist_done`` and ``bist_fail`` low, and
the guard cycles are still kept.

With ``bist_mode`` and ``bist_start`` raised together, ``bist_done`` rises
10,250 cycles (82 µs) later. This covers the two passes of 10 x 512 operations,
the guard cycles at the start and the last compares. BIST destroys the rings and
the calendars, and the core domain must be reset after it.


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
toggle handshake through synchronizers of two flops (three for the request
toggle), and its data stays stable while the toggle crosses.

``core_rst_n`` and ``hresetn`` assert asynchronously. Every flop releases
through a two-flop reset synchronizer on its own clock, which ``test_mode``
bypasses, except the AHB slave's own transfer flops (``state``, ``hreadyout``,
``hresp``). These take ``hresetn`` directly, because the AHB system releases
``HRESETn`` synchronously to ``hclk`` and a master may start a transfer in the
first cycle after it. Its release is timed against ``hclk`` with the AHB budget.

Each reset reaches only its own clock domain. The other half of the bridge
learns of it from a status flag (``core_up`` from the core half, ``host_down``
from the ``hclk`` half) through a two-flop synchronizer, and goes down at an
edge of its own clock. From the edge after it goes down, the ``hclk`` half holds
its request toggle at 0. That toggle crosses through one flop more than
``host_down``, so the core half always sees the ``hclk`` half down before the
toggle changes. The core half keeps its response toggle through a core reset and
holds it at 0 only while it sees the ``hclk`` half down, so that half never
takes a reset for an answer. After a core reset the core half comes up only
once it has seen the ``hclk`` half down, and it starts work two edges after it
sees that half up again. Until then it takes no request, because while ``hclk``
is stopped the request toggle keeps its power-up value. A core reset therefore
ends an access in progress in ERROR unless the core had answered it, and after
an ``hclk`` reset a write in progress has taken effect completely or not at all.
An access in the first cycle after ``hresetn`` rises reaches the slave and ends
in ERROR until the bridge is up. In general an AHB access ends in ERROR until
both halves of the bridge and the core domain are up.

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

The core is 2236.32 x 1598.94 µm (1.4:1), in a die of 2256.48 x 1621.62 µm.
Utilization is the area of the standard cells, spares included and fill
excluded, plus the macros, over the core area. Its target is 56%. The outline
is set from the placed area of the first full pass and is fixed at RTL freeze.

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
travels a few hundred microns, and the requests converge on the matcher from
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

Clock tree
----------

Each clock is a buffered tree from its pin. The kit's fanout limit of 8 binds
clock nets too, so each leaf buffer drives at most 8 registers. The trunk and
the leaves use the 8-x buffer, with wire segments of up to 300 µm.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Branch
     - Clocked
     - Reason
   * - Registers without a clock gate
     - Balanced
     - Reference for every other branch
   * - Registers behind a clock gate
     - About 0.7 ns late
     - The gate's own subtree is not balanced out. The slices' head and held
       registers are gated and end the deepest paths from the expected
       sequence numbers.
   * - Each slice's expected sequence registers (``expected_q``)
     - Balanced, within 20 ps of one another
     - A subtree of their own from one tap, since they feed one another in
       the slice's deepest one-cycle loop, and the general tree's leaves
       clocked them up to 0.2 ns apart
   * - SRAM clock pins
     - 0.4 ns early
     - A read leaves its capture flop about 0.5 ns (see SRAM read capture)
   * - Each slice's ``desc_local``, the calendar's ``delta_q``, the register
       file's ``commit_index`` and slice 0's ``ret_valid``
     - 0.2 to 0.8 ns early
     - They launch the deepest paths of their units and take their own
       inputs with over 0.8 ns to spare
   * - A few registers that still miss setup after routing
     - A few tens of picoseconds late
     - Useful skew, where their own paths and hold allow it

An early branch is fed from the first net up its branch that the clock reaches
by the target time, through one buffer beside its registers. Hold repair pads
the inputs that this makes too fast.

Tied inputs share a tie cell within a 40 µm square, up to 8 pins a cell. Most
of them are the reset pins of registers without a reset. Spare cells keep
their own tie cells.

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

The successor path takes four cycles from grant to grant (see Heads and
successors), one less than the bound of five, and the bench's
``successor_cycles`` figure must stay at or below 5. A port that granted at edge
``g`` is held until its new released-bytes count has reached its heads. The
count takes the frame at ``g + 1``, the windows carry it at ``g + 2``, and the
requests built on them reach the request register at ``g + 3``, before the
successor's own request at ``g + 4``. The hold therefore costs the successor
nothing.

Window compensation
-------------------

The block samples ``time_ns`` in its time register and decides for the release
edge that follows six cycles later. Every gate decision is therefore made for
the sampled time plus 48 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Register loaded
   * - 0
     - Time register
   * - 1, 2
     - Calendar state, then the calendar's gate state registers
   * - 3
     - Matcher's window registers
   * - 4
     - Matcher's request register
   * - 5
     - Grant register
   * - 6
     - ``rel_valid`` and ``rel_data`` (the release edge)

A step in ``time_ns`` reaches the gate decisions after the same six cycles,
and closes the gates as described under Windows shorter than exact.

Minimum entry interval
----------------------

A walker reads once per entry, and twice only around a config change, where its
two reads go to different SRAMs. In the worst case eight walkers make 16
reads, which fit into the 16 cycles of the shortest entry (128 ns) even if they
all fell on one SRAM. In steady state each SRAM carries at most 8 walker reads
in any 16 cycles. A host access therefore waits for a free slot for at most 8 cycles,
after which it takes the next slot anyway.

Search time
-----------

The search handles one job at a time. Its steps for a list of 64 entries take
the cycles below when it has every calendar access to itself. A read's word
reaches the search 4 cycles after its slot. The walk pass reads one entry more
for each 128 ns that the offset moves on from the start of the job, which over
a job of 228 cycles is 15 entries.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - Start: pick the port, take the time and the base, subtract in three
       32-bit steps, decide (5 more for a port whose change time is compared
       first)
     - 7
   * - Sum pass: 64 reads and the last word
     - 69
   * - Division of the 64-bit time since the base, one bit a cycle, and the
       correction of a negative time
     - 65
   * - Walk pass: up to 64 + 15 reads and the last word
     - 84
   * - Hand-off to the walker and its move to the entry
     - 2
   * - One placement
     - 227

A change-time job takes the start, the sum pass, the division and four cycles to
add the result to the time and store it, 145 cycles.

Under load the search gets fewer slots. In any 16 cycles the walkers of placed
ports read at most 9 entries (one entry each, and the lookahead and next entry
of a port just placed), a host access that has waited takes at most 2 slots, and
a check that places a change time 1. At least 4 of every 16 slots are left for
the search, so each read takes at most 4 cycles. A placement of ``T`` cycles
makes 128 reads plus one for each 16 cycles of the job, so
``T = 82 + 4 x (128 + T / 16)``, which gives ``T`` at most 793 cycles. A
change-time job makes 64 reads, at most 345 cycles. The slot argument holds
over a whole job. Within one 16-cycle window more walkers can read together,
which costs the search a few slots at most.

After a large step each port needs one placement and 14 cycles to place its
change time again, at most 8 x (793 + 14) = 6,456 cycles under load. A port
whose change time was not yet fixed also needs a change-time job and its
placement, 345 + 22 cycles, which makes 8 x (793 + 345 + 22) = 9,280 cycles.
A port whose fixed change time passes during its own placement needs a second
placement, which makes at most 8 x (2 x 793 + 14) = 12,800 cycles. These
figures are the bounds of 6,500, 9,300 and 12,800 cycles given under Windows
shorter than exact. Without load a placement takes about 227 cycles, but the
walkers of placed ports always read, and the bench measures the unloaded case
for all eight ports.

Backlog count range
-------------------

A port grants only with ``R <= 128``, and a grant adds at most ``2047 + 20 =
2067``. ``R`` therefore stays at or below ``128 + 2067 = 2195`` bytes, and 12
bits hold it without wrapping, whatever class the grants are in. The windows
are also 12 bits, saturating at 4095. The matcher subtracts ``R + 19`` from them
at full width and floors the result at 0.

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

The flop count is estimated for 64 streams. The cell count and placed area of
the first full pass replace these estimates, and the outline is fixed from them
at RTL freeze.

Cell count
----------

Cells are counted by Yosys on the full design, mapped to the kit's cells as the
flow maps them. Logic cells are all cells but buffers, tie cells and delay
cells, as sign-off counts them.

.. list-table::
   :header-rows: 1
   :widths: 46 16 19 19

   * - Design
     - ``NUM_STREAMS``
     - Cells
     - Logic cells
   * - First RTL, each head selecting its window from all 64 (port, class)
       pairs
     - 64
     - 365,458
     - 183,000
   * - Fixed ports, one window state per port
     - 64
     -
     - 65,675
   * - Fixed ports, one window state per port
     - 40
     -
     - 50,524
   * - Slice and ingress rewritten for fixed ports
     - 40
     - 106,224
     - 50,287
   * - RTL of release 1.0's layout (commit ``817650f``)
     - 40
     - 123,822
     - 58,258
   * - Release 1.1, with the list search in the gate calendar
     - 40
     - 141,381
     - 66,464
   * - Release 1.1, each unit mapped alone (RTL of ``ea1766a``)
     - 40
     - 81,988
     - 73,167

Most of the first design's cells were the 64:1 window selection at each head,
which is why the ports were fixed and the windows sent per port. Even at 40
streams the count stays above 32,000, so ``NUM_STREAMS`` is 40, the setting
within the accepted 40 to 64 that comes nearest 32,000 cells. No logic is added
or removed to reach the figure.

The corrected planned size is therefore 58,258 logic cells at 40 streams,
8,766 of them flops. Release 1.1's list search adds 8,206 logic cells, 1,550 of
them flops (the base and change time of each port, 1,024 flops, and the search's
registers), which makes 66,464 logic cells with 10,316 flops. The first estimate was about 32,000 cells at 64 streams,
9,900 of them flops. The flops came in below that estimate, with 40 streams
instead of 64, but the logic between them, 49,492 cells, is more than twice the
22,000 or so that it allowed.

Since commit ``91548f8`` synthesis maps each of the eleven units (ingress,
slices, matcher, release, calendar, register file, AHB bridge and BIST) in a
mapping run of its own and then joins them into one flat netlist with the
register names of flat synthesis. Mapped as one network, ABC kept only the
block's deepest cone at its best delay and recovered area on every other path
up to that delay, so a change in one unit remapped the others (run l5). The
cost is the count of the hierarchical synthesis below: no register or logic
is shared across units. The cells column counts ABC's buffers, which the
floorplan removes. Figures of the last row are from sign-off run so_m3.

Units
~~~~~

A flat netlist does not tell which unit a gate belongs to, so for the count
by unit the RTL is synthesized again with every unit kept as a module of its
own, and each unit's wrappers (synchronizers, clock gates) are counted in it.
The units then add up to 73,278 logic cells, 10% more than the flat netlist,
because constants and shared terms are no longer simplified across their
boundaries. The flops can be traced by name in both netlists. The flat one has
138 fewer, 128 of them in the matcher. The figures are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 20 20

   * - Unit
     - Instances
     - Flops
     - Logic cells
     - Share
   * - Slice
     - 4
     - 3,956
     - 31,684
     - 43.2%
   * - Gate calendar
     - 1
     - 3,411
     - 23,141
     - 31.6%
   * - Matcher
     - 1
     - 1,065
     - 7,488
     - 10.2%
   * - Registers (``oru_regs``)
     - 1
     - 985
     - 4,578
     - 6.2%
   * - Release
     - 1
     - 280
     - 3,628
     - 5.0%
   * - Ingress
     - 1
     - 329
     - 1,244
     - 1.7%
   * - BIST
     - 1
     - 39
     - 789
     - 1.1%
   * - AHB slave
     - 1
     - 60
     - 350
     - 0.5%
   * - SRAM wrappers (read capture)
     - 6
     - 320
     - 340
     - 0.5%
   * - Top (reset synchronizers, ``rel_ready``)
     -
     - 9
     - 36
     - 0.0%
   * - All units
     -
     - 10,454
     - 73,278
     - 100%

Each slice holds 989 flops and 7,887 to 7,967 logic cells, against the
architecture change's target of 4,000 cells per slice, and the release unit
3,628 against its 600 (Crochet-ORU design review, row 19). Over 40% of the
logic lies in the slices, which hold the state and eligibility of every head,
and nearly a third in the calendar, whose eight walkers and list search work on
the 64-bit time.

Final layout
~~~~~~~~~~~~

The flow neither adds nor removes logic. Scan replacement swaps each flop for a
scan flop and repair only resizes, so the final layout holds exactly the 58,258
logic cells of the synthesized netlist. The flow adds the other cells.

.. list-table::
   :header-rows: 1
   :widths: 56 20 24

   * - Cells of the final layout
     - Cells
     - Area (µm²)
   * - Logic: 8,766 scan flops, 120 clock gates and 49,372 gates
     - 58,258
     - 995,177
   * - Buffers from repair, placement to routing
     - 10,834
     - 102,107
   * - Port buffers
     - 541
     - 3,948
   * - Clock tree, with the six SRAM clock buffers and two useful-skew
       buffers
     - 2,558
     - 103,526
   * - Hold delay cells
     - 675
     - 11,022
   * - Tie cells, one for each tied input
     - 3,317
     - 24,073
   * - Spare cells, 187 clusters
     - 1,683
     - 25,108
   * - Tap cells (the kit's cells need none)
     - 0
     - 0
   * - Standard cells
     - 77,866
     - 1,264,962
   * - Antenna diodes
     - 2,138
     - 11,638

Filler cells (402,713) are left out, and the six SRAMs add 762,040 µm². With
the diodes the standard cells take 1.277 mm² against the 1.05 mm² estimated
under Area, and utilization is 57.0%. These figures are of revision A's final
layout, as signed off in run so_i.

``make size`` makes both tables. It synthesizes the RTL with
``SYNTH_HIERARCHICAL=1`` into ``build/size`` and counts each unit, then sorts
the cells of the final database by the stage of the flow that made them.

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
     - The first descriptor after reset, in order, out of order inside the
       window, copies back to back, late copies that start no timer, out of
       window and resynchronization, descriptors meeting their stream's grant
       (with the port idle and with a short frame still counted in its
       released bytes), a copy exactly 1024 behind ``E``, one number beyond
       the history, round robin, free-buffer back-pressure, streams that are
       refused, streams at and beyond ``NUM_STREAMS``, round robin within a
       class while a higher class of the same port is granted in between
   * - loss
     - A late copy after a resync, an acceptance meeting the timeout, skip at
       timeout, a 40-frame gap, sequence restarts, late copies after release,
       arrivals meeting the skip, an arrival behind the skip search in each
       slice, a skip and resync with late copies on every stream, a limit of 0
       and a tick of 0, a limit lowered below a running timer while the tick
       is 0
   * - gates
     - Exact fit and a miss by one byte, the one-entry list, a list that breaks
       the lookahead rule, four long heads offered to a 3000-byte window, an
       always-open backlog below a gated class
   * - change
     - A pending change against an unlimited and a limited window, an
       always-open class with a change pending far ahead and in the new list's
       first pass, every class open in every entry under a pending change, the
       current entry cut at the base, eight ports at the shortest interval
       changing together under host accesses, eight lists changing entry
       together, entry numbers of lists of 34 to 41 entries
   * - steps
     - Large steps forward of 1 s, of 1 us, of just over one cycle time and of
       an exact number of cycle times, steps back of less than one entry and of
       several cycles, small steps both ways, all eight ports stepping in one
       cycle, a step while a change is pending, before its change time and
       across it, a step across a change whose 64-entry list opens class 7 in
       every entry before its scan has finished, a step back past a pending
       change, a step during back-to-back host accesses to the lists, a step in
       the first cycle after a core reset ends, a change requested around the
       moment the search places its port, a step back to before a passed base
       while its change time is computed, steps within 12 ns of a multiple of
       4,096 ns with and without changes pending
   * - base
     - A change whose base is 0 and one whose base lies some cycles and a
       fraction in the past, with ``time_ns`` near today's TAI value, on ports
       with and without an operational list, at the largest and the smallest
       cycle time, a step while the change time is being computed
   * - credits
     - Credits from 0, pulses meeting releases and overflow at 63 on every
       port, pulses around a core reset, two ports sharing a bank, the release peak and the successor
       interval
   * - resets
     - Each reset alone in mid-traffic or mid-access, an access in the first
       cycle after each reset ends, no replay of the last access
   * - ahb
     - All registers, all ERROR cases, BIST mode and core reset, stream
       enable patterns read back, list reads after a port's list changes
   * - flush
     - A disabled stream, an enabled one (ignored), a flush against refusals
       and back-pressure, a late copy after a flush, a stream that never
       synchronized
   * - bist
     - A passing run, credit pulses in BIST mode, a stuck-at cell, an aborted
       run and the recovery

A separate bench (``make bench-bridge``) forces the bridge's flops inside the
design, which the sign-off bench may not do. It asserts each reset alone at five
phases of the other clock's cycle during an access, and checks that the other
half enters reset only at its own clock edge, that a cut read ends in ERROR and
that a cut write takes effect whole or not at all. It also offers refused
descriptors while ``hclk`` is stopped and ``hresetn`` is low, from power-up and
after a core reset, with the request toggle forced to each value, and checks
``CNT_REFUSED`` and ``CNT_FREED`` once the bridge is up.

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

Mutants are drawn by the sign-off command from the RTL and run against this
bench. Two survive the draw on the current RTL. One holds ``rel_data`` at
its last release while ``rel_valid`` is low, which the interface leaves
undefined, so no test can tell it apart. One leaves the matcher's grant index
(``bank_grant_local``) out of reset, which no port can see. A third, which lets
a host access take the calendar after one cycle of waiting, is caught by the
``change`` run: with all eight walkers changing entry together every 128 ns,
the longest host access must wait at least 3 ``hclk`` cycles more than the
idle minimum, because walker reads go first, and no access may wait more
than the idle maximum plus 8 ``core_clk`` cycles.

The grant index names the stream that a bank's grant releases. It has no enable,
and it is first written at the third ``core_clk`` edge after ``core_rst_n``
rises, the first edge at which the core domain is out of reset. The grant bits
of the banks and ports leave reset low and are loaded at the same edges. The
slices, the release ports and the released-bytes count use the index only
together with one of these bits, so no cycle uses the value left from before a
reset. The first grant after a core reset comes much later in any case,
because every stream stays disabled until the host writes its ``STREAM``
register.

The measured figures are recorded in the run table.
