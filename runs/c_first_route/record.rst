First routed pass
=================

The first full pass ran the RTL of commit 25e0446 through every stage to GDS on
the 2147 x 1535 um outline, with the flow scripts as committed in 103cb25, at 8
threads (4 up to the tree). The 330 net names that clashed with instance names
were then corrected on the final database by ``flow/scripts/rename.tcl``
(commit 8a94a00), since the sign-off command's Yosys refused the netlist. The
sign-off command then ran whole on that database.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
     - Other
     - Run time (s)
   * - Placement, ideal clocks
     - -0.309
     - -7.4
     - -0.121 / (not repaired)
     - 57% of the core
     - 385
   * - Clock tree with repair
     - -0.196
     - -1.08
     - +0.048 / +0.030
     - 60%
     - 122
   * - Global route with repair
     - -0.647
     - -89.7
     - +0.052 / +0.031
     - 0 overflow, Metal2 56%, Metal3 54%
     - 125
   * - Detailed route
     -
     -
     -
     - 0 violations, 0 antenna violations
     - 2406
   * - Final, the flow's extraction
     - -0.224
     - -0.76
     - -0.145 / -0.095
     - 61%, 1,999,664 um2, 77 slew or load misses
     - 83

The figures above are the flow's own. The sign-off command's figures for the same
database are in the README. It found these misses:

- slack: setup -0.538 ns at the slow corner in ``func`` and ``bist`` (185 of 18,273
  endpoints, -24.5 ns in all). The worst paths end on the enables of the slices'
  ``u_expected_gate`` clock gates and start at ``u_slice2.desc_local``, one flop
  that synthesis had merged from the four slices' copies and that drives all four
  across the die. Hold misses by up to 0.108 ns (slow, SRAM ``A_DIN`` inputs of
  bank 0) and 0.064 ns (fast, a spare flop into a scan input).
- routing: 15,219 Metal2, 2,897 Metal3 and 957 Metal4 minimum-area misses and 10
  Metal2 spacing misses. The final stage extracted parasitics before writing the
  database, which drops the router's patches. final.tcl now writes the views
  first; the stage has not been run again.
- structure: eight constant bits of ``rel_data`` (stream bits that the port fixes)
  and ``htrans[0]``, which an AHB-Lite slave need not read, are not yet listed
  with their reasons.
- crossings: the write and read data of the bridge cross in registers shared
  with ``hrdata`` and the core's command word, which the configuration named by
  other names. The configuration now names them; not yet run again.
