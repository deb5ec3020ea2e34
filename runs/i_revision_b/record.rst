Revision B, second and third fixes
==================================

The first fix (run ``g_revision_b``) missed setup by 2.512 ns at the slow
corner and left 6 antenna nets. Its paths showed the cause. The credit rule's
MUX2 sat in a cluster chosen by its summed distance to the grant's gate and
the ``credit_ok`` register, so up to 540 um from both, and the counter bits
ran to it from the counter. A counter bit's next state comes from a single
weak gate (``_132321_``, an ``a221oi_1``), which then drove 0.17 pF at a slew
of 3.2 ns::

     3    0.17    3.23    2.56    8.90 ^ _132321_/Y (sg13g2_a221oi_1)
     1    0.06    0.97    1.43   10.32 v spare_62_nor2/Y (sg13g2_nor2_1)
     ...                         11.60 ^ u_matcher.credit_ok_q[4]$_DFF_PN0_/D
                                 -2.51   slack (VIOLATED)

Revision A's own ``credit_ok`` logic sits beside the counter, at about
(1850, 870) um, and already receives each port's grant there through the
grant's buffered tree. Its last gate drives the register, up to 650 um away,
through a repair buffer. The fix now keeps that place.

Fix
---

- For each port, one cluster beside the counter compares the counter's next
  state (at least 4, at least 3), and a second cluster beside the old last
  gate makes at least 2 and selects by the grant. The grant passes one MUX2.
  The MUX2 drives the old last gate's output net, so the old buffer carries
  the result to the register, and the old logic stays, unloaded.
- The grant is taken from the net of its tree nearest the MUX2, through
  buffers and inverters. An inverted tap swaps the MUX2's inputs. Port 4's
  grant has no net near the counter. A buffer of its old logic
  (``place27133``, a ``buf_16`` that is freed once the old last gate is
  taken off) is rewired to carry it there.
- Clusters are taken in the order of how late their signal arrives in
  revision A: port 4's counter bits (6.8 ns), then the grants of ports 2, 6
  and 7 (8.1 ns).
- The skip events meet in a NOR2 beside the logic that counts them in
  revision A, one for slices 0 and 1 and one for slices 2 and 3. The first
  trial loaded ``u_slice0.ev_skip``'s flop with a long wire and took the
  skipped-sequence counter (``u_regs.g_counter[4]``) to -0.19 ns.
- ``u_slice0.ev_skip`` and one net of ``u_slice2.ev_skip``'s tree already
  had 8 loads, the kit's fanout limit. A net that is full now gets a copy made
  by the cluster's two inverters, which takes over its functional load with
  the most setup slack (``_147171_/A``, 3.16 ns). Scan pins are never moved.
  The script stops if a changed net has more than 8 loads.
- Antennas: a net that breaks the rule takes a free input of a spare gate at
  its far end, whose gate area lowers the ratio, and is routed again. In the
  second fix, ``revb_credit_5_at_least_4`` reached a ratio of 274.9 on Metal4
  against 200. The third fix gave it ``spare_98_inv_b/A`` and gave
  ``_052449_`` ``spare_113_inv_b/A``. The second round found none.

Trials were judged by placement parasitics for every net (``ECO_STOP=global_route``
stops the script after the incremental global route). Global-route parasitics
cover only the rerouted nets there, so an untouched 650 um net read 0 fF.

Results
-------

Flow's final stage, slow corner, extracted parasitics (revision A: run
``f_useful_skew`` rebuilt, so_i):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - First fix (g)
     - Second fix
     - Third fix
   * - Setup WNS
     - +0.006 ns
     - -2.512 ns
     - +0.006 ns
     - +0.005 ns
   * - Hold, slow / fast
     - +0.243 / +0.101 ns
     - +0.242 / +0.101 ns
     - +0.243 / +0.100 ns
     - +0.243 / +0.101 ns
   * - Antenna nets (ECO check)
     - 0
     - 6
     - 1
     - 0
   * - Flow's electrical report lines (antenna diodes counted as loads)
     - 71
     - not read
     - 73 (two skip nets at 9 loads)
     - 71
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - ECO run time, 8 threads
     -
     - 1110 s
     - 1221 s
     - 2106 s (two routing rounds)

Slack at the changed endpoints, third fix against revision A:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Revision A
     - Third fix
   * - ``credit_ok_q[0]`` to ``[7]``
     - 0.97, 0.78, 0.31, 1.09, 0.93, 0.79, 0.33, 0.88 ns
     - 0.77, 0.80, 0.47, 0.73, 0.16, 0.46, 0.30, 0.40 ns
   * - ``granted_q[2]``
     - 0.25 ns
     - 0.20 ns
   * - ``credits[28]``
     - 2.28 ns
     - 2.09 ns
   * - ``g_counter[4].carry_q``
     - 0.81 ns
     - 0.75 ns
   * - ``host_wdata[3]``
     - 1.42 ns
     - 1.13 ns
   * - SKIP_SEEN flop (``spare_131_flop``)
     -
     - 1.93 ns

Every one of the 402,713 fill cells returned to its place, and the XOR of
the 11 layers below Metal1 between the two GDS is clean
(``make check-xor``: "PASS xor: 11 layers below Metal1 are identical"). The
worst path of the whole block is still revision A's own.

Sign-off
--------

``signoff run signoff/oru_revb.toml -j 8 --record`` (run so_j_revb, commit
d702a73, whose sign-off inputs equal those of a5de0e6) ended::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    SIGNOFF PASS oru_revb: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 0 cells added, removed, resized or moved, and 262
nets rerouted. Setup is +0.005 ns at the slow corner (shift +1.658 ns), hold
+0.243 ns slow and +0.101 ns fast, IR drop 0.27%, mutants 93.3% and 100%,
coverage 98.3% of lines and 97.8% of branches. Revision A's run on commit
a5de0e6 (so_j) ended ``SIGNOFF PASS oru: 29 passed``, with its figures
unchanged. On revision B's final database the floorplan check passed 8 of 8,
the scan-shift and four-state reset runs passed, the XOR passed and each of
its fault cases failed or passed as it must (``make revb-signoff``'s checks,
run one by one). On revision A's final database, at commit b852b6f, the
floorplan check passed 8 of 8, the shift ran through all 16 chains, the
four-state reset run passed in both release orders, and every fault case
failed as it must (floorplan 6, scan 4, reset 2).

What failed on the way:

- The first sign-off run of revision B, started beside revision A's and two
  DRC runs, was stopped by the kernel's out-of-memory killer (8.9 GB resident)
  after its ``sdc`` check, with no verdict. It was run again alone.
- The kit's whole DRC deck with its extra parts on revision A's final GDS
  (``signoff/oru_deck.toml``, run deck_a) found no marker in the front-end,
  back-end and well parts or in four of its six extra parts, and then
  stopped with an error when one extra part had not finished after 180
  minutes. Both revisions' decks were started again with tripled time-outs.
