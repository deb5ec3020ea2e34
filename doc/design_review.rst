=========================
Crochet-ORU design review
=========================

The plan was reviewed against the requirements alone before design work began,
by working concrete cases through it and recomputing its budgets. A second
review of the plan added three cases. The first synthesis then showed the design
far over its cell budget, and the architecture was changed. That change was
reviewed in the same way, against the requirements, the plan and the change
alone. Release 1.1 adds the list search of the gate calendar, and that change was
reviewed in the same way. Each fault below was shown with a failing case, and
the specification now carries its fix. Bench runs are named as in the specification, section
Verification.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Two copies of stream 9, sequence 103 arrive in consecutive cycles. Both
       read the bitmap before the first write lands, both are taken, and the
       first handle is lost. In the same way, an ingress write-back two cycles
       old undoes a grant, and frame 101 is fetched and released twice.
     - Serious
     - Each writer of a stream's state applies a set, clear or increment,
       merged into one next state per cycle. A descriptor sees the two
       descriptors ahead of it on its stream.
     - Murphi pipeline model, with each counterexample replayed. Run
       ordering (copies back to back, a descriptor in the cycle of a grant and
       of a skip).
   * - 2
     - Stream 9 is port 3's only eligible head and has 3 credits. Its request,
       computed before the grant, is still set in the next cycle, and frame 100
       is granted twice.
     - Serious
     - The matcher registers the requests, clears a granted stream's request
       at the grant edge and masks it until the slice has seen the grant.
     - Assertion in all runs that no handle is released twice. Run credits
       (one stream, plenty of credits).
   * - 3
     - Port 5 has a class 6 window of 3000 bytes, 4 credits and four
       1500-byte heads. Each head alone fits, and all four are granted, putting
       6080 bytes into the window.
     - Serious
     - A released-bytes count per port is taken from the window, and a port
       that granted waits until its heads see the new count.
     - Run gates, checking that the bytes granted into a window never exceed
       it.
   * - 4
     - Port 2 has a one-entry list of 4000 ns with all gates open. Current
       entry and lookahead give at most 1000 bytes. A 1500-byte head is not
       sent although its gate does not close.
     - Serious
     - A class open in every entry of the operational list has an unlimited
       window. The one entry of lookahead stays, and the specification states
       the rule that follows from it. A full run-ahead was not adopted, because
       exact close times over runs of short entries need a queue of runs per
       class and many more calendar reads.
     - Run gates (one-entry list released, a list that breaks the rule held).
   * - 5
     - A 5 ms outage loses frames 100 to 139. Frame 140 and all later ones are
       out of window, nothing enters the ring and the loss timer never runs. A
       talker restart from 40,000 at 0 ends the same way.
     - Serious
     - The loss timer also runs after an out-of-window refusal. A timeout with
       nothing held resynchronizes the stream, which then takes its next
       descriptor in order, and the event is counted.
     - Run loss (40-frame gap, sequence restart).
   * - 6
     - After an odd number of accesses both bridge toggles are 1. A core reset
       alone clears the core side, which then replays the last access into
       fresh registers, and the next AHB access completes at once with stale
       data. An AHB reset alone is the mirror case.
     - Serious
     - Each reset stays in its own clock domain. The other half of the bridge
       sees the up flag of the reset half through a synchronizer, and goes down
       and comes up again at an edge of its own clock. Both toggles restart at
       0, and accesses end in ERROR until both halves are up.
     - Run resets (each reset alone in mid-access, then an access in the first
       cycle after it ends). Bridge reset bench (``make bench-bridge``).
   * - 7
     - Port 3 holds 2 credits, and the core reset is held for 1 µs while the
       queue manager drains and pulses ``rel_credit[3]`` six times. Reset to 0,
       the port is never granted again. Reset to the maximum, it overflows the
       queue manager.
     - Serious
     - Credits reset to 0, and the new output ``rel_ready`` tells the queue
       manager when to return its free slots. The queue manager is reset with
       the core.
     - Run resets (core reset alone in mid-traffic, ``rel_ready``, credits
       resume).
   * - 8
     - The one-cycle loop from 64 requests through class select, round robin
       and bank selection back to the grant bits is about 29 gate levels, 6.4
       to 7.8 ns of logic and 0.5 to 1 ns of wire, against 7.05 ns available
       at the slow corner.
     - Serious
     - Banks are given to ports a cycle ahead from registered summaries, and the
       loop ends at the port winner (about 19 levels). A port grants only at its
       top class, which keeps strict priority. Since the architecture change
       (row 15) all streams of a port lie in one bank, and the bank is a choice
       between two ports inside the loop.
     - Placed timing in ``func`` at the slow corner, with scan flops, OCV and
       uncertainty, within 5% of the period on the request-to-grant paths.
   * - 9
     - A head sees a compensated window of 1520 bytes, but the grant comes two
       cycles later with 1518 left, and the frame ends 16 ns after its gate
       closes.
     - Minor
     - The whole delay from the time sample to the release edge is compensated,
       and the specification gives the number of cycles.
     - Run gates (a frame that fits exactly is released, one that misses by a
       byte is held).
   * - 10
     - All eight operational lists sit in one calendar SRAM and change entry
       together. The eighth walker's lookahead is then 80 ns late, and
       walkers that read each cycle starve host writes.
     - Minor
     - Entries last at least 128 ns (16 cycles), and a host access that has
       waited 8 cycles takes the next slot. Each walker also reads the entry
       after its lookahead early and holds it, so the lookahead is in place at
       every entry change even when all eight change together.
     - Run change (eight ports at the shortest interval changing together,
       with host accesses in the middle, and eight lists changing entry
       together, which failed on the calendar that read the entry after its
       lookahead only 48 ns ahead).
   * - 11
     - Scan flops (0.63 mm² alone), tie cells, hold delay cells on SRAM inputs
       and the clock tree bring the standard cells to about 1.05 mm², not 0.95,
       so the planned outline would be 59% used.
     - Minor
     - The estimate and the outline are restated (about 2.13 x 1.52 mm), and
       the outline is set from the first full pass.
     - Cell count of the first synthesis and area of the first placement, in
       the run table.

Field widths, the ring address, the 16-bit window with its epoch, the macro area
and rows, pin counts per side, the SRAM read capture, the four-cycle successor
path, the two-outcome credit check, the port budgets, scan shift at 40 ns, the
grid crossings and one spare cluster per port for revision B were checked and
found sound.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 12
     - Frames 100 to 103 come in on a fast path and are released, leaving
       ``E = 104`` with nothing held. The slow path's copies follow, further
       apart than the loss timeout. Copy 100 is out of window and starts the
       timer, the stream resynchronizes, and copies 101 to 103 are released a
       second time. Treating all numbers behind ``E`` as duplicates fails
       too, since a talker restarting at 0 from 20,000 is refused for
       thousands of frames.
     - Serious
     - Numbers up to 1024 behind ``E`` (``HISTORY``) are late duplicates that
       never start the timer. Only refusals beyond that or ahead of the window
       do, and an accepted descriptor clears the condition. A timeout or flush
       keeps ``E``, so a resynchronizing stream still refuses late copies, and
       only a stream fresh from reset takes any number.
     - Run loss (copies of 100 to 103 spaced wider than the timeout are
       returned without a resynchronization, and a late copy after a resync is
       refused), run ordering (late copies start no timer), run flush (a late
       copy after a flush), Murphi message model.
   * - 13
     - A port has four credits and a backlog of 1500-byte frames in class 0,
       which is open in every entry. Its released-bytes count stays between
       4560 and 6080. Class 7, open for 4000 byte times a gate cycle, finds no
       room for its 1520 bytes, and class 0 takes all the credits.
     - Serious
     - A port grants only while its count is at most 128. When class 7 opens
       the count is then at most 2195, which leaves it 1805 bytes.
     - Run gates (port 6 with a backlog in always-open class 0 and class 7 open
       28,000 ns of every 32,000 ns, where at least two class 7 frames must
       leave). In every run the reference model flags a grant made while more
       than 128 bytes are released and unsent.
   * - 14
     - Class 5 is open in every entry of port 0's list, and its window is
       unlimited. The admin list closes class 5 in its first entry, and the
       change is due at ``T``. A 1500-byte class 5 head granted at
       ``T - 80 ns`` runs about 12 µs into the new schedule. A limited window
       fails the same way, because its end and lookahead come from the old
       list.
     - Serious
     - While a change is pending, the window follows the schedule that will
       run. The current entry ends at the base time, the lookahead is the admin
       list's entry 0, and the unlimited window is suspended until the new list
       is operational.
     - Run change (a pending change against an unlimited and a limited window,
       with 1500-byte class 5 heads sent 2,200 and 200 ns before the base). The
       reference model checks each release against the schedule that will
       run.

Architecture change
===================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 15
     - The first synthesis gave 365,458 cells and 4.37 mm² of cell area,
       against about 32,000 cells and 1.05 mm². Most of it was the eligibility
       of the 64 heads. Each head chose its window from all 64 (port, class)
       pairs, and requests for any port converged from all 64 heads on each of
       the eight arbiters.
     - Serious
     - A stream's port is fixed by its number, and the calendar gives one
       window state per port with a window selection per class. Each slice
       shares one datapath for the work that only one stream does in a cycle.
     - Yosys count of each unit against its size target, and the next
       synthesis of the full design, which gave 65,675 logic cells at 64
       streams and 50,524 at 40 (run table).
   * - 16
     - With the port taken from ``s[4:2]``, 40 streams give ports 0 and 1
       eight streams each and ports 2 to 7 four each, and no port can ever
       take a ninth stream.
     - Serious
     - The port is ``s[2:0]`` and the bank stays ``s[1:0]``. At any multiple
       of 8 every port owns the same number of streams. Ports ``b`` and
       ``b + 4`` share bank ``b``, which costs no throughput because a port
       releases at most one frame about every 84 cycles. The interface and
       integration documents state the numbering rule, and the specification
       states eight streams per port as a limit of the block.
     - Run ahb (``STREAM[s].PORT`` reads ``s[2:0]``), run workload (all eight
       ports), run credits (four releases in one cycle on ports 0 to 3).
   * - 17
     - A class open in every entry loses its unlimited window while a change
       is pending. With the base 1 s ahead it has at most 231 bytes of window
       for 1 s, larger frames wait and the ring overflows. The same happens
       again during the first pass of the new list.
     - Serious
     - While a change is pending, such a class uses the window up to the base.
       The walker scans the admin list while the change is pending, so the new
       list's always-open classes are known at the change.
     - Run change (an always-open class with full-size frames while a change
       is pending far ahead, and in the new list's first pass).
   * - 18
     - The width of the released-bytes count was not stated. If grants of an
       unlimited class could push it past 4095, it would wrap.
     - Serious as posed
     - Not a fault of the design. A port grants only while the count is at
       most 128, so it never exceeds 2195, and 12 bits hold it. The
       specification states the bound.
     - Run gates (the backlog case with an always-open class).
   * - 19
     - The size targets of the change lay below their own floors, a slice at
       least about 3,466 cells and the release unit at least 480.
     - Minor
     - The targets were set again (4,000 per slice, 600 for the release
       unit). ``NUM_STREAMS`` is set at the first synthesis of the changed
       design to come nearest 32,000 cells, which gave 40.
     - Yosys count of each unit, and the synthesis of the full design.
   * - 20
     - A skip and a resynchronizing descriptor can need the shared load of
       ``E`` in one slice in the same cycle, and no winner was named.
     - Minor
     - The descriptor goes first, and the skip moves ``E`` a cycle later with
       its bitmap rotation kept.
     - Bench case to be named (a resynchronizing descriptor in the cycle of a
       skip in the same slice).

The window encoding (a head is eligible when ``L < max(0, W - R - 19)``, which
holds exactly when ``L + 20 <= W - R``), per-port windows against the former
windows per port and class, the arbitration (never a lower class while a higher
one requests), four releases in one cycle, the successor bound, the credit check
with revision B's two credits (about 24 to 40 gates of spare logic in the
matcher) and the spare budget were checked and found sound.

Found during implementation
===========================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - The time-sync block corrects ``time_ns`` forward by 1 s. Each gate
       walker catches up through its list at most 4 ns a cycle faster than
       time runs, and keeps every scheduled port closed meanwhile, so the
       ports stay closed for about 2 s. A step back of X ns closes them for
       up to X/8 + 2 cycles.
     - Serious
     - Closed in release 1.1. A large step sets the walkers' time to
       ``time_ns`` at once, and a shared search places each list at
       ``(T - base) mod cycle time`` (specification, section Time steps).
       All eight ports reopen within 6,500 cycles of the step, or 12,800 in the
       worst case of pending changes.
     - Run steps (steps of 1 s, 1 us, one cycle time and back, all eight
       ports at once). On release 1.0's RTL it fails.
   * - 22
     - A port's admin list has a cycle time of 1,000 ns and ``ADMIN_BASE``
       is 0. The request is taken when ``time_ns`` is 10^15 + 437. Release
       1.0 starts entry 0 at the check, so this switch runs the list 441 ns
       out of step with a switch that took the same request one cycle later.
       IEEE Std 802.1Q (SetConfigChangeTime()) starts it at
       ``ADMIN_BASE + N x cycle time``, and the specification did not list the
       difference.
     - Serious
     - Closed in release 1.1. A base that has passed at the check gives the
       change time ``ADMIN_BASE + N x cycle time``, the first such time at
       least 4,096 ns after the search starts to compute it (specification,
       section Config change). The port is closed for at most 367 cycles
       meanwhile.
     - Run base (base 0 and a base some cycles and a fraction old, with
       ``time_ns`` near 1.8 x 10^18). On release 1.0's RTL it fails.

Time-step search review
=======================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 23
     - Port 1 has two entries of 5,000 ns with base 0. Entry 0 opens only
       class 7 and entry 1 closes every class. After a large step, port 1's
       search takes its time with the offset at 1,008 ns. During the division
       ``time_ns`` steps back by 5,000 ns. If the running job goes on, it hands
       over entry 0 where the aligned schedule is in entry 1, and class 7
       opens about 3,300 ns early.
     - Serious
     - A large step drops the running job of any kind, marks every port with
       a list or a pending change as lost again and starts the search again
       from port 0. The walk's position follows the walkers' time.
     - Run steps (a second large step during a search)
   * - 24
     - Port 0 has a change pending with a fixed change time ``CT``. A large
       step puts the walkers' time 400 ns before ``CT``. The search places the
       port in the old list 90 cycles later, after ``CT``, and class 7, open in
       the old list, stays open while the aligned schedule (the admin list from
       ``CT``) has it closed. The same happens to a request whose check falls
       inside its own port's search.
     - Serious
     - A port stays closed until its change time has been placed again. A
       check that finds a fixed change time passed has a second search place
       the port in the admin list. A request taken while its port is searched
       is checked once the search is done.
     - Runs steps and base (a step to just before a fixed change time, a
       request during its port's search)
   * - 25
     - A base in the past with an admin cycle time of 1,024 ns. With a margin
       of 512 ns from the end of the sum pass, the computed change time passes
       before the walker is placed again in the old list and the change time
       is placed, for every admin cycle time up to 1,856 ns. The port stays
       closed far beyond the stated bound.
     - Serious
     - The margin is 4,096 ns from the walkers' time at the start of the job,
       and the walker goes on in the old list during the job, so no second
       search is needed. Placing takes at most 367 cycles under load.
     - Run base (past bases at short and long cycle times)
   * - 26
     - Eight ports with 64 entries of 128 ns and offsets at the last ns of
       their cycles. The offset moves almost nine entries during the start,
       sum pass and division, but the walk pass counted only 5. Each job takes
       228 cycles and the unloaded bound of 1,800 cycles is missed. The bound
       also assumed that placed walkers do not read, which they always do.
     - Moderate
     - The walk pass counts the entries that pass from the start of the job.
       The specification gives only the bounds under load and states that the
       walk wraps at ``LAST``. The bench measures the unloaded case.
     - Run steps (all eight ports, 64-entry lists)
   * - 27
     - All eight ports have lists, port 7 requests a change with base 0, and a
       1 s step comes before its check. The search then needs eight placements
       and a change-time job, 6,668 cycles by the plan's own figures, more than
       the stated 6,600.
     - Moderate
     - The bounds list the cases: one placement per port (6,500 cycles), a
       change-time job as well (9,300) and a second placement (12,800).
     - Runs steps and base (a step shortly after a request with a base in the
       past)
   * - 28
     - ``time_ns`` increments by 138 ns in one cycle. The specification made
       this a small step and the interface a large one, so a bench written
       from either fails against the other.
     - Minor
     - Small and large steps are defined once, by the lag that the block
       measures, with the sizes that are always small and always large and a
       band between them that can go either way.
     - Run steps (small steps both ways)
   * - 29
     - The integration notes still ask for corrections by rate only, because
       a 1 s step closed the ports for 2 s, and did not say which revision
       carries the search.
     - Minor
     - The notes describe the search and its bounds. Both revisions of release
       1.1 carry it.
     - Integration notes, section Time steps

Found on release 1.1
====================

Cases run against release 1.1's signed-off layout (m4) showed four faults in
its RTL. The specification, the interface and the integration notes carry their
fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 30
     - A large step sends all ports to the search, which places port 3 640
       cycles later. Port 3's admin list has a cycle time of 39,000 ns and
       ``ADMIN_BASE`` 150 µs after the stepped time, and the core takes its
       change request 8 cycles after the placement. Before the port's lost
       flag clears, the idle search picks it again and runs a change-time job
       that nobody asked for, which replaces ``ADMIN_BASE`` with a time from
       the previous change time. The change takes effect about 110 µs early,
       off its base. Requests that end 649 to 729 cycles after the step fail
       alike.
     - Serious
     - The search starts a job only for a port that is lost or late. A port
       is masked from the job selection in the cycle in which it takes the
       search's entry, because its lost flag clears only at the next edge. The
       mask is formed from registers.
     - Run steps, item ``placing`` (a change requested from 20 cycles before
       to 120 cycles after the port is placed, and with a second step past
       ``ADMIN_BASE``). On the RTL of release 1.1's signed-off layout (m4) it fails.
   * - 31
     - ``LOSS_TICK`` is 10 and ``LOSS_LIMIT`` 15. A stream holds frame 102
       with 101 missing, and its timer has counted 2 to 10 ticks when
       ``LOSS_TICK`` is written 0. When ``LOSS_LIMIT`` is then lowered to 1,
       the stream skips within a few cycles although its timer is stopped. A
       stream held by its stray flag alone resynchronizes in the same way and
       takes its next descriptor in order instead of refusing it.
     - Moderate
     - A stream's timeout is set at the tick that brings its timer to
       ``LOSS_LIMIT``, and held. A limit lowered to or below a running timer's
       count takes effect at the next tick, and never while ``LOSS_TICK`` is
       0.
     - Run loss, item ``limit_lowered`` (the limit lowered after 2 to 10
       ticks, and from 4 to 2 on a stream held by its stray flag, then the
       timers started again). On the RTL of release 1.1's signed-off layout (m4) it
       fails.
   * - 32
     - Streams 1, 9, 17 and 25 of port 1 hold class 3 frames, and stream 33
       asks again in class 6 before each grant of the port. The port keeps one
       round-robin position for all classes, and each class 6 grant to stream
       33, its highest stream, sends the class 3 rotation back to stream 1.
       All 12 class 3 releases go to stream 1. Streams 9, 17 and 25 get none,
       and their talkers' later frames fall outside the window.
     - Serious
     - Each port keeps a round-robin position for each class, which only a
       grant in that class moves. Each stream is compared with the position of
       its own class, which comes from registers alone and adds no depth to the
       one-cycle grant loop.
     - Run ordering, item ``class_rotation`` (four class 3 streams of port 1
       granted in turn while a class 6 stream asks between grants). On the RTL
       of release 1.1's signed-off layout (m4) it fails.
   * - 33
     - A core reset alone asserts during a read that the core has not
       answered. It clears the ``hclk`` half's request toggle and its two
       synchronizers asynchronously, each through its own branch of the reset
       net, while ``hclk`` runs. An ``hclk`` edge between these clears ends the
       read in OKAY with the core's stale command word. An AHB reset alone
       during a write clears the core half's sequencer between ``core_clk``
       edges, and each flop of ``LOSS_TICK``, ``GATE_CTRL`` or ``ADMIN_BASE``
       can take its old or its new value.
     - Serious
     - Each reset stays in its own clock domain, and the other half of the
       bridge goes down at an edge of its own clock (row 6). The request
       toggle crosses through one flop more than the ``hclk`` half's up flag,
       so the core half sees that half down before the toggle restarts. An
       access cut by a core reset ends in ERROR unless the core had answered
       it, and a write cut by an AHB reset takes effect whole or not at all.
     - Bridge reset bench (``make bench-bridge``), items 2 and 3 (a read cut by
       a core reset and a write cut by an AHB reset, at five phases of the
       other clock's cycle). On the RTL of release 1.1's signed-off layout (m4) it
       fails.

Found on release 1.2's candidate
================================

Cases run against the RTL of release 1.2's first signed-off layout (run p3)
showed three more faults. The specification carries their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 34
     - Port 2 runs a five-entry list of 39,000 ns, and its admin list is
       requested again with ``ADMIN_BASE`` 2,000 ns in the past. While the
       search works out the change time, ``time_ns`` steps back to 1,700 to
       4,600 ns before ``ADMIN_BASE``. The search places the port, and then
       runs the change-time job that the passed base had asked for, from the
       stepped time. The change takes effect at ``ADMIN_BASE`` + 39,000 ns,
       one cycle time late.
     - Moderate
     - A large step drops a change-time job that is not yet fixed, so the
       placing check runs again at the new time once the port is placed. A
       search result that reaches a walker in the cycle of a step is dropped
       as well, and the port is searched again.
     - Run steps, item ``back_during_job`` (steps of 1,700, 3,100, 4,600 and
       5,000 ns back). On the RTL of run p3 it fails.
   * - 35
     - Port 1 opens class 1 and class 0 for 4,096 ns each, and a class 1 frame
       waits for its last credit. ``time_ns`` rises by 249,863 ns (61 x 4,096
       + 7) in one cycle, from a sample in class 1's entry to one in class
       0's. The increment's low 12 bits look normal, so the first decisions on
       the stepped sample use the old schedule, and the frame is released with
       class 1 closed.
     - Serious
     - Each sample's upper bits are compared with the previous sample's, or
       with that value plus one where the low bits wrapped, so every step of
       the full width is caught on its first sample. Both comparisons start at
       registers.
     - Run steps, items ``near_4096`` and ``near_4096_pending`` (with changes
       pending on the other seven ports). On the RTL of run p3 they fail.
   * - 36
     - From power-up ``hresetn`` is low and ``hclk`` stopped, while the core
       takes 2,064 descriptors, all refused. The request toggle keeps its
       power-up value, so the core half sees a request while the ``hclk``
       half is down, and the counters' rotation holds the shared incrementer
       on one address. ``CNT_REFUSED`` reads 48 once the bridge is up.
     - Serious
     - The core half takes no request, and captures no request field, while
       it sees the ``hclk`` half down.
     - Bridge reset bench (``make bench-bridge``), item 1 (the request toggle
       forced to 1 and 0 while ``hclk`` is stopped). On the RTL of run p3 it
       fails.
