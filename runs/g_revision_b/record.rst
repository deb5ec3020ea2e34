Revision B, first fix
=====================

The metal-only fix of revision B (``eco/revb/eco.tcl``, commit of this
record) ran on revision A's final database of run ``so_i`` at 8 threads. It
rewires 15 spare clusters: two per port for the two-credit rule of each
``credit_ok`` register, and three for ``STATUS.SKIP_SEEN`` (a spare flop, its
set and clear logic, and the read path into bit 3 of the command word). The
fix applied to the clock-tree database passed sign-off's equivalence with the
resynthesised patched RTL (``signoff --only equiv``, 6 of 6 items). The
patched bench passes every test on the patched RTL, and fails on revision A's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A (so_i)
     - Revision B (flow's final stage)
   * - Setup, slow corner
     - +0.006 ns
     - -2.512 ns, TNS -5.896 ns
   * - Hold, slow / fast
     - +0.243 / +0.101 ns
     - +0.242 / +0.101 ns
   * - Router violations
     - 0
     - 0
   * - Antenna nets over the ratio
     - 0
     - 6
   * - Fill cells
     - 402,713
     - 402,713, in the same places

The worst paths end at ``u_matcher.credit_ok_q[4]`` (-2.512 ns) and
``credit_ok_q[0]`` (-2.191 ns), whose grant now runs to a MUX2 in a spare
cluster over 480 um away, then ``granted_q[2]`` (-0.249 ns) and
``credits[28]`` (-0.216 ns), whose nets carry the new loads. The six antenna
nets are old nets that the new loads lengthened (up to a ratio of 534
against 200 on Metal3 in a trial on the routed database).

What failed on the way:

- With the fill left in, the router started from some 14,000 violations,
  which stayed until its third pass; the fill is now taken out and put back,
  and the script checks that every fill cell returns to its place.
- Jumpers put into the incremental global routes for the antennas broke
  three nets in the detailed router (DRT-0206); the fix no longer repairs
  antennas.
- The GDS rule of ``eco/revb.mk`` calls make again with the revision B
  folder, which then finds the same rule and recurses; no revision B GDS,
  XOR or sign-off run exists yet.

Next: take the grant for each port's MUX2 from a cluster beside the grant
gate, or split the comparison so that only a gate next to the register
sees the grant; move the new loads of the credit nets to the nearest tree
net; mend the GDS rule; then run the XOR and the whole sign-off of
``signoff/oru_revb.toml``.
