Expected numbers on the free clock
==================================

The RTL of commit 817650f (``expected_q`` on the free clock) ran from synthesis
to GDS on the 2236.32 x 1598.94 um core, at 8 threads, with the flow scripts
of commit fbaa438 and two changes made during the run: the repair after
routing read the slow and fast corners with the wire capacitance scaled by
1.12 and 0.88 (``corners.tcl``), and it passed ``-skip_pin_swap``. The
sign-off command then ran whole on the final database (run ``so_e``, with
``--record``).

.. list-table:: The flow's own figures (slow corner from placement to global route at nominal wires, after routing at sign-off's corners)
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS slow (ns)
     - Hold slow / fast (ns)
     - Other
     - Run time (s)
   * - Placement, gate lead applied
     - -0.490
     - -354.1
     - not repaired
     - 53%
     - 314
   * - Placement, ideal clocks
     - -0.430
     - -23.7
     -
     -
     -
   * - Clock tree with repair
     - -0.237
     - -0.36
     - +0.057 / +0.031
     - 57%
     - 109
   * - Global route with repair
     - -0.660
     - -195.4
     - +0.047 / +0.030
     - 0 overflow, Metal2 54%, Metal3 50%
     - 124
   * - Detailed route, extracted
     - -0.827
     - -9.66
     - -0.088 / -0.055
     - 0 violations, 0 antenna violations
     - 2534
   * - Repair after routing
     - -0.813
     - -1.75
     - +0.235 / +0.100
     - 86 cells sized, 238 hold buffers
     -
   * - Final
     - -0.623
     - -1.98
     - +0.243 / +0.095
     - 57%, 2,038,200 um2
     - 82

The flow's final timing now equals the sign-off command's: on the frozen RTL's
layout it read -0.474 ns and -13.075 ns against sign-off's -0.474 and -13.07,
and hold +0.228 / +0.074 against +0.228 / +0.074.

Sign-off (``so_e``): SIGNOFF OPEN, 28 checks passed, slack open (pending), and
frozen, rebuilt, levels, faults and record not applicable (the last because
this run wrote ``runs/signoff.csv``). DRC ran the kit's main deck without its
extra parts (``extra_rules = false``, as at a release) and found no marker;
routing, antenna, LVS, IR drop (0.27%), equivalence, gate-level simulation,
bench 14 of 14, coverage and mutants pass.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func
     - -0.623, 25 endpoints, -1.98 in all
     - +1.889 / +2.711
     - +0.243 / +0.151 / +0.095
   * - bist
     - -0.623, 25 endpoints, -1.98 in all
     - +1.889 / +2.711
     - +0.243 / +0.151 / +0.095
   * - shift
     - +4.772
     - +6.070 / +6.813
     - +0.243 / +0.151 / +0.095

Power 71.8 mW (sign-off's workload activity), clock slew 58.7 ps at typ,
port skew 0.380 ns. check_floorplan on the final database: 8 of 8, utilisation
57.0%, spares 1.97% of the cell area with every cell within 117.4 um of one.

Diagnosis
---------

The slices, which missed by 0.474 ns before the RTL change, now meet. The
misses left are the counter read into the command word (``commit_index`` to
``host_wdata``, five endpoints, worst -0.623 ns) and the calendar's shared
``delta_q`` into the walkers' sums (to -0.100 ns). On the worst path the last
three gates, an xor2, an o21ai and a nand3 of the kit's only size, drive
routed nets of 72, 35 and 45 fF and take 0.62, 0.77 and 0.79 ns. Sizing after
routing moved the worst path by 0.014 ns, and the resizer's buffering stopped
on routed nets (RSZ-0074, with or without placement parasitics for the new
nets). A scripted buffer beside each such driver, on the nets of the missing
paths with over 20 fF and a stage over 0.3 ns, then took the trial copy
(``flow_b``) to -0.144 ns and -0.29 ns in all after routing again; that step
and a second round on the first round's wires went into the flow for the
next run.
