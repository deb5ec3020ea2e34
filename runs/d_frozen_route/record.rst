Layout of the frozen RTL
========================

The RTL of commit 10999e5 ran through every stage on the 2236.32 x 1598.94 um
core that the RTL freeze declared, at 8 threads. The flow scripts were those of
commit e952376 with the changes that the next commit lands: the larger outline
and its supply feed points, soft blockages in SRAM channels up to 250 um wide,
slew and load margins of 20% in the repair at global route, and a repair stage
after detailed routing on extracted parasitics (``route_repair.tcl``). That
stage ran in an earlier version, which was not kept and whose log a later
trial overwrote: its 19 hold buffers are logged, and the pin swaps found
below show that it also swapped pins. The sign-off command then ran whole on the final
database (run ``so_pre``).

.. list-table:: The flow's own figures
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
     - Other
     - Run time (s)
   * - Placement, gate lead applied
     - -0.583
     - -377.9
     - -0.515 / -0.478 (not repaired)
     - 54%
     - 388
   * - Placement, ideal clocks
     - -0.223
     - -3.7
     -
     -
     -
   * - Clock tree with repair
     - -0.135
     - -2.8
     - +0.043 / +0.031
     - 57%
     - 124
   * - Global route with repair
     - -0.710
     - -197.9
     - +0.078 / +0.026
     - 0 overflow, Metal2 54%, Metal3 51%
     - 111
   * - Detailed route
     - -0.103 (extracted)
     - -0.76
     - -0.048 / -0.059
     - 0 violations, 0 antenna violations
     - 2091
   * - Hold repair on extracted parasitics
     - -0.103
     - -0.76
     - +0.211 / +0.100
     - 19 hold buffers
     -
   * - Final, the flow's extraction
     - -0.205
     - -1.34
     - +0.201 / +0.086
     - 57%, 2,048,403 um2, 69 slew or load misses in the flow's check
     - 77

Sign-off (``so_pre``) passed lock, design, size, structure, equiv, placement,
crossings, antenna, bench (14 of 14), coverage, lvs, power, parasitics,
electrical, corners, constrained, clocks, exceptions, sdc, grid, macros,
gatesim, ir, rtl and mutants. Routing failed only on its pending row, which is
no longer needed: the minimum-area misses of the first pass are gone with the
final stage writing the database before extraction. Its slack figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - -0.474, 185 endpoints, -13.07 in all
     - +1.936 / +2.736
     - +0.228 / +0.134 / +0.074
   * - bist
     - -0.474, 185 endpoints, -13.07 in all
     - +1.899 / +2.591
     - +0.228 / +0.134 / +0.074
   * - shift
     - +3.663
     - +5.457 / +6.434
     - +0.228 / +0.134 / +0.074

The DRC check ran all 862 rules of the kit's deck, its extra parts included,
in 8,010 s (parts 0 and 4, the maximal set and latch-up, run flat on one
thread and took most of it) and found no marker; it failed only on its
pending row, which is no longer needed.

Diagnosis
---------

Every one of the worst setup paths starts at one ``expected_q`` flop of a slice
(``u_slice3.g_stream[3].g_present.expected_q[1]`` at -0.474 ns, and its twin
in ``u_slice1``) and runs through the shared selection of the descriptor's
stream, the sequence comparison and the commit into the other streams' E gate
enables (9 endpoints), head registers (68), head valid flags (20), resync (16),
stray (13) and fresh (10) flags. The flop sits behind its stream's clock gate,
whose branch has two buffer levels, so at the slow corner it launches at
2.437 ns against about 1.91 ns for a free register on the same leaf level,
while the E gates' own clock pins sit on the leaf level. The remaining misses
are the calendar's shared ``delta_q`` into the walkers' 26-bit sums (to
-0.212 ns) and the counter read into the command word (to -0.123 ns).

The flow's final timing read this database 0.27 ns more optimistic than the
sign-off command on the same worst path: the launch and capture clocks agree
within 0.01 ns, and the data path is 0.24 ns longer at sign-off, about 3.5%,
spread evenly over its 40 stages.

Experiments on this database, each judged before adopting it:

- Clock gate copies of at most 8 registers, each driving its registers, added
  before the tree (``runs`` scratch folder ``flow_icg``). The tree builder still
  put two buffer levels under each copy, the tree grew a level, and setup after
  the tree fell from -0.437 to -0.942 ns before repair and to -0.340 ns after
  it, against -0.135 ns. Not adopted.
- Setup repair after routing on extracted parasitics by sizing and pin
  swaps, margin 0.15 ns (``flow_eco``) and 0.4 ns (``flow_eco2``): the repair
  reported +0.066 and +0.036 ns, but the final extraction gave -0.265 ns. The
  critical o21ai gate had taken its input on the other pin: a pin swap leaves
  the net's extracted parasitics on the old pin, so the repair timed the swap
  with wires that it did not have.
- The same with sizing alone (``flow_eco3``): 1,200 moves and 242 resized
  cells took the worst path from -0.103 to -0.102 ns; the repair's last pass
  still swapped 67 pins and reported -0.008 ns, and the final extraction gave
  -0.239 ns. The stage now passes ``-skip_pin_swap`` as well; sizing cannot
  mend these paths, whose 40 stages are already at good sizes.
- Slow and fast extraction with the kit's max and min rule files
  (``ihp-sg13g2.max.magic.rules``): -10.2 ns, so those files do not serve
  OpenRCX as they stand. Not adopted.

The RTL change that followed (commit 817650f) clocks ``expected_q`` on the free
clock; its reason is the sign-off report above.
