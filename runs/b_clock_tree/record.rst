Clock tree at 40 streams
========================

The first clock tree on the 40-stream netlist (commit cb52edc, outline 2147 x
1535 um, 56% placed) lost 1.3 ns of setup against placement. Placement with ideal
clocks had closed at +0.003 ns, and the tree stage ended at -1.342 ns slow after
repair. The worst paths ended on the enables of the head clock gates in the
slices::

    Endpoint: u_slice1.g_stream[3].g_present.u_head_gate.u_cell
              (rising clock gating-check end-point clocked by core_clk)
      2.268 ^ u_slice2.desc_local[2]$_DFF_P_/CLK
      9.487 ^ u_slice1.g_stream[3].g_present.u_head_gate.u_cell/CLK
     -1.342   slack (VIOLATED)

Three causes stacked up. The tree builder balanced the register tree against the
SRAMs' insertion delay, so every register hung behind an extra delay buffer
(launch at 2.27 ns) while the clock gates sat on the macro branch (capture at
1.49 ns). The enable was the classification result itself, about five levels deep
after a 16:1 select of the stream state. And placement repair had strung 25
rebuffer cells on that net.

The fixes were one flow change and two RTL changes (commit 25e0446). The tree is
built with ``-no_insertion_delay``, since the SRAM clock pins are moved to an
earlier tap by the stage's own script anyway. Each head gate opens on registered
terms (any descriptor or ring load of the stream), and the load decision selects
the data. A flush return no longer counts on a pop of the free FIFO in the same
cycle, which took the late input ``free_ready`` out of the slices' flush logic.
The bench passed all ten runs after each RTL change.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS slow (ns)
     - Tree, before repair (ns)
     - Tree stage, after repair (ns)
     - TNS after repair (ns)
   * - cb52edc, stock tree
     - +0.003
     - -2.248
     - -1.342
     - -142.1
   * - head gate change, ``-no_insertion_delay``
     - -0.333
     - -0.981
     - -0.298
     - -130.8
   * - and ``free_ready`` change
     - -0.042
     - -0.700
     - -0.155
     - -0.42

Hold after the tree was repaired to +0.038 ns slow and +0.030 ns fast with a
0.03 ns margin. The tree stage took 133 s at 4 threads in the last run. The
figures are from the flow's own timing with placement parasitics, not from the
sign-off command.
