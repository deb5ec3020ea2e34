===========================
Crochet-ORU model checking
===========================

The ordering and duplicate rules of Crochet-ORU are checked in two Murphi
models before and alongside the slice RTL. The message model
(``model/oru_messages.m``) follows descriptors, handles and releases through
the stream state one protocol step at a time. The pipeline model
(``model/oru_pipeline.m``) follows one slice cycle by cycle, with its stream
tables, ring words, write register, read stages, request and grant registers.
Both are checked with rumur.

You run them with ``make model``, which generates each checker, compiles it with
``-O2 -mcx16``, runs it on two threads and fails on any error, unexpected state
or missing result. The logs are kept in ``build/model``. The target is not part
of CI, and it takes about four minutes.


Size
====

Each model is cut to the smallest size at which requests collide. Sequence
numbers are kept relative to the talker's newest frame, which is always number
0. A run of any length, and every wrap of the number space, therefore fits in a
finite state.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Block
     - Message model
     - Pipeline model
   * - Streams
     - 64, 16 per bank
     - 1, others as traffic
     - 2 in one bank
   * - Ring slots and window
     - 32
     - 4
     - 4
   * - Sequence number
     - 16 bits
     - 4 bits
     - 4 bits
   * - ``HISTORY``
     - 1024
     - 8
     - 8
   * - Out-of-window distance ``d``
     - 32 to 64,511
     - 4 to 7
     - 4 to 7
   * - Lateness of a copy, in frames after the talker's newest
     - up to 992
     - up to 4
     - up to 2
   * - Gap before a new frame
     - any
     - 1 to 15
     - 1 to 3
   * - Handles
     - 16,384
     - 4
     - 3
   * - Free FIFO entries
     - 16
     - 2
     - none

``HISTORY`` is two windows in the models, against 32 in the block, so that an
out-of-window range remains between the window and the history.


Message model
=============

A talker sends numbered frames. A copy of any of its recent frames can reach
the block any number of times and in any order, a new frame can follow a gap of
lost frames, and the talker can restart at any number. Each copy takes a free
handle and waits as the one descriptor in flight. Classification then takes it
into the head or the ring, or refuses it into the free FIFO. A head may be
released at any time, since gates and credits are left out, and the queue
manager frees a released handle later. The loss timer may time out whenever
its condition holds. The stream can be disabled, flushed and enabled again at
any time. The descriptors of other streams take handles, and are either refused
or held and later released, so they compete for the handles, the ingress and
the free FIFO.

A handle is always in exactly one place: the pool, in flight, the ring, the
head, another stream, the queue manager or the free FIFO.


Pipeline model
==============

One clock cycle is one rule. Before it, the talkers put at most one descriptor
into the slice input register. The matcher's choice of grant, a timeout and the
choice between two waiting refills are free inputs of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Content in the model
   * - Slice input register
     - The descriptor classified in this cycle
   * - Stream state
     - ``E``, bitmap, stray flag, and the state fresh (after reset), resync or
       in sync
   * - Head
     - Valid and handle of frame ``E``
   * - Ring words
     - Handle of each held slot. A word not covered by the bitmap is undefined,
       and reading it is an error, because the macro would return a stale word.
   * - Write register
     - Stream, slot and handle. Port A writes it at the next edge.
   * - First read stage
     - Port B address sampled, the macro output, and the forwarded word
   * - Capture register
     - The macro output one cycle later, and the forwarded word
   * - Request register
     - Head valid, cleared for the stream granted at this edge and for the
       stream in the grant register
   * - Grant register
     - At most one stream of the bank

In each cycle the slice does the following, and all of it reaches the registers
at the end of the cycle:

#. The stream in the grant register releases its head, ``E`` advances and its
   bit clears. If the next slot's bit is set in the registered bitmap, the
   successor read is issued on port B.
#. The descriptor in the slice input register is classified on the registered
   state of its stream, and its effect is merged with the grant.
#. A timeout skips ``E`` to the oldest held frame or puts the stream in resync,
   unless the same stream accepts a descriptor in this cycle.
#. Without a successor read, port B takes a refill read for a stream whose head
   is empty, whose frame ``E`` is held and which has no read in flight.
#. A read of the word that the write register writes at the same edge takes
   the word from the write register, since the macro output is undefined.
#. The read in the capture stage loads its stream's head, and its word must
   pass the valid and epoch check.
#. The requests are registered, and the matcher may load the grant register
   with any requesting stream or none.

A granted successor is therefore read in the grant cycle, sampled at the next
edge, captured one edge later and in the head a further edge later. It is in
the request register four cycles after its predecessor's grant and granted at
the fifth, as the specification states.


Checks
======

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Property
     - How it is checked
     - Models
   * - Every handle has exactly one owner
     - Invariant, counting each structure that holds the handle
     - Both
   * - The bitmap matches the ring and the head
     - Invariant on every slot, with a pending write counted as written
     - Both
   * - The head holds frame ``E``
     - Invariant
     - Both
   * - No frame is held twice, and no released frame is accepted again
     - Assertion at every acceptance
     - Both
   * - No frame is released twice
     - Assertion at every release
     - Both
   * - Each stream is released in sequence order
     - Between resynchronizations each release follows the previous one by 1
       to 4 (message model), ``E`` never moves back (pipeline model)
     - Both
   * - A ring word read into the head passes the valid and epoch check
     - Assertion at the head load
     - Both
   * - No message arrives that the receiving state does not expect
     - Assertions on a grant for an empty head, a second head load, a read of
       an undefined word, a release of a handle the head does not own, and an
       unexpected handle on the free port
     - Both
   * - No deadlock
     - rumur reports a state in which no rule is enabled
     - Both
   * - Every handle returns
     - Liveness: from every reachable state, a state with every handle in the
       pool can be reached
     - Both


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 14 26

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``oru_messages``
     - 861,151
     - 10,746,304
     - 123 s
     - No error
   * - ``oru_pipeline``
     - 1,424,072
     - 4,584,842
     - 96 s
     - No error

Times are on two threads of a shared build machine, vary with its load by
about a third, and include the liveness proof. The message model passes with copies up to 5 frames late as well
(1,309,983 states). With copies 6 or 8 frames late it finds a frame released
twice, as described in case 3 below.


Rules the models settled
========================

The models pass only with the following rules, which the specification must
state. Cases 1 to 4 show what fails without the first four.

* A stream that resynchronizes after a timeout or a flush still refuses a
  number within ``HISTORY`` behind ``E`` as a late duplicate. Only a number
  outside the history is taken in order.
* After reset a stream takes its first descriptor in order, whatever its number,
  because ``E`` holds no real value yet.
* The ordering rules hold only while every copy of a frame arrives before its
  talker has sent ``HISTORY - RING_SLOTS`` (992) later frames. A later copy can
  be taken as new.
* A timeout is held back for a cycle in which the same stream accepts a
  descriptor, and it is taken in a later cycle if its condition still holds.
* Entering resync at a timeout clears the stray flag, so the timer stops.
* The successor read is decided from the registered bitmap only. A successor
  accepted in its predecessor's grant cycle is fetched by a refill read.
* A read of the word that the write register writes at the same edge takes the
  word from the write register.
* A stream has at most one ring read in flight. No refill read is issued while
  its successor read or an earlier refill is in the read stages.
* A granted stream's request is cleared at the grant edge and masked for the
  next cycle as well, while its grant register is still set.
* A flush puts the stream in resync with its ``E`` kept, so that the history
  still refuses late copies. A stream flushed before it ever synchronized stays
  as after reset.


Counterexamples
===============

Each case below was found by a checker run, either on a first version of the
rules or with one bypass of the pipeline removed. They are written at block
size, so that you can replay them on the bench. In the pipeline cases, a
descriptor is listed in the cycle in which it is in the slice input register,
and a grant in the cycle in which the grant register holds it. Streams A and B
share one bank.

Case 1: a late copy taken at resync
-----------------------------------

Found by the message model with a resync that takes every number, as the rule
was first written.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - Event
     - State after it
   * - 1
     - Frame 100 arrives at a stream fresh from reset
     - Head 100, ``E`` = 100
   * - 2
     - Frame 101 arrives
     - 101 in the ring
   * - 3
     - Frame 132 arrives (102 to 131 delayed)
     - Refused out of window, stray set
   * - 4
     - 100 and 101 are released
     - ``E`` = 102, nothing held
   * - 5
     - The loss timer expires
     - Resync
   * - 6
     - A late copy of 101 arrives
     - Refused as a late duplicate

As first written, step 6 took the copy in order and released 101 a second time.
Replay it with a short ``LOSS_TICK`` and check that the copy comes back on the
free-buffer port and that the stream then takes frame 133 in order.

Case 2: a late copy after a flush
---------------------------------

Found by the same model and rule. Frame 101 is accepted and released, so ``E``
is 102. The stream is disabled, flushed and enabled again. A late copy of 101
then arrives. As first written, the flush left the stream in a resync that took
the copy in order, and 101 was released twice. The copy must be refused as a
late duplicate.

Case 3: a copy later than the bound
-----------------------------------

With copies allowed 6 or 8 frames late, the message model releases a frame
twice. The talker's numbers first jump by nearly the whole 4-bit space, so that
a new frame carries the number of the frame that the stream expects and is
released as that frame. After two resynchronizations (here by flushes), a copy
of the new frame arrives with a number outside the history and is taken again.
At block size this needs a gap of about 65,000 frames and copies about a
thousand frames late. An early version of the model, with ``HISTORY`` equal
to the window and copies up to ``HISTORY`` late, failed in the same way after a
talker restart that landed inside the window. The models therefore use a
history of two windows. It is outside what the block guarantees, so the
specification states the bound and the bench needs no case.

Case 4: a timeout in the cycle of an acceptance
-----------------------------------------------

Found by the pipeline model with a timeout and a classification of the same
stream merged in one cycle, as first written.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - Cycle
     - Slice input
     - Grant
     - Effect
   * - 1
     - A 100
     -
     - A takes 100 in order, ``E(A)`` = 100
   * - 2
     - B 100
     -
     - B takes 100 in order, ``E(B)`` = 100
   * - 3
     - B 103
     -
     - 103 goes to the write register
   * - 4
     -
     - A
     - A releases 100, ``E(A)`` = 101
   * - 5
     -
     - B
     - B releases 100, ``E(B)`` = 101. 101 is missing and 103 is held, so B's
       timer runs.
   * - 6
     - B 102
     -
     - 102 is accepted into the ring, and B times out in the same cycle

As first written, the skip to 103 and the acceptance of 102 both applied, so
``E(B)`` became 103 with the bit of 102 set in the slot that the window now
gives to frame 134. Frame 102 was then lost or released in place of 134. With the timeout held back in cycle 6,
it is taken in cycle 7 and skips to 102, and 102 and 103 are released in
order. Replay it by offering 102 in each cycle from 6 before to 6 after B's
expected timeout, one run per offset, with ``LOSS_TICK`` and ``LOSS_LIMIT`` at 1.

Case 5: a read and a write of one word at one edge
--------------------------------------------------

Found with the forwarding removed.

.. list-table::
   :header-rows: 1
   :widths: 8 22 14 56

   * - Cycle
     - Slice input
     - Grant
     - Effect
   * - 1
     - A 100
     -
     - Head 100
   * - 3
     - A 101
     -
     - 101 goes to the write register, its bit is set
   * - 4
     -
     - A
     - A releases 100. The bit of 101 is set, so the successor read is issued
       while the write register writes the same word.
   * - 6
     -
     -
     - The head loads the word read in cycle 4

Without forwarding, the head loaded the undefined macro output, which in silicon
is the stale word of an earlier frame. Replay it by offering 101 in each cycle
around the grant of 100, and check that 101 follows 100 with its own handle.

Case 6: a successor read decided from the arriving descriptor
-------------------------------------------------------------

Found with the successor read decided from the bitmap that includes the
descriptor classified in the grant cycle. As in case 5, with 101 in the slice
input register in cycle 4, the grant cycle itself. The read was issued in cycle
4 and sampled at the edge at which the write register only loads, so it
returned the stale word. The successor read must use the registered bitmap, and
101 is fetched by a refill read in cycle 5, forwarded from the write register.
The replay of case 5 covers this offset.

Case 7: a refill while the successor read is in flight
------------------------------------------------------

Found with the refill issued without checking for a read in flight. As in case
5, the successor read of 101 is issued in cycle 4. In cycle 5 the head is still
empty and the bit of 101 set, so a refill of 101 was issued as well. The head
was loaded in cycle 6 and again in cycle 7, and 101 would have been released
twice. The replay of case 5 covers it.

Case 8: a request not masked after its grant
--------------------------------------------

Found with the request masked only at the grant edge. Frame 100 is the only
frame of stream A and is granted, so the grant register holds A in cycle 4. The
head is still valid during cycle 4, so the request was registered again at the
end of it, and A was granted in cycle 6 with an empty head. The release in cycle
6 would repeat handle 100. This is the design review's case of a stream with
plenty of credits, and the assertion that no handle is released twice covers
it.


What the models leave out
=========================

* Gates, windows, credits, the released-bytes count and the arbiters. A head is
  released, or granted, whenever the model chooses, which includes never.
* Counters, registers, events, resets during traffic, BIST and the ingress
  refusal of a stream number beyond ``NUM_STREAMS``.
* The loss timer's count. A timeout may come in any cycle in which the timer
  runs.
* In the message model, the other streams' own state, and the pipeline. Every
  step is atomic.
* In the pipeline model, enable, disable and flush, talker restarts, the
  ingress register, the free FIFO and the release register (a refused or
  released handle returns at the edge), and the urgent refill that keeps a bank
  unassigned for a cycle. The model's matcher may idle in any cycle, which
  covers that cycle but not the 8-cycle bound.
* In the pipeline model, a skip that needs several cycles to find the oldest
  held frame, and a head load path shared by the streams of a slice. A slice
  built that way must keep the rules above for each cycle of the skip.

A pipeline run with four handles and gaps of up to 2 frames found no error
either (4,046,988 states in 261 s). It comes too close to five minutes, so
``make model`` uses three handles, the fewest at which a successor read, a
refill of the other stream and a descriptor meet on one bank.
