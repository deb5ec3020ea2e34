Trial placement at 64 streams
=============================

The first synthesis of the full RTL gave 365,458 cells (183,000 without ABC's buffers)
and 4.37 mm2 of cells, and global placement stopped::

    GPL-0301 Utilization 120.321 % exceeds 100%

The cause was the eligibility of the heads: each of the 64 heads selected its window
from all 64 port and class pairs (64:1 times 14 bits), and the matcher converged 64
configurable-port requests on each arbiter. The fix fixed a stream's port by its
number (s[2:0]) and sent the windows per port. The review of that change is in the
design review table.

After the change, at 64 streams and with the slice still being rewritten, the flow ran
to placement on the 2130 x 1520 um outline:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS slow (ns)
     - Utilisation
   * - Global placement
     - -0.871
     - -1474.2
     - 63%
   * - Placement with repair
     - -0.396
     - -73.8
     - 64%
   * - Global route estimate
     - -0.732
     - -733.3
     - 0 overflow

The worst paths after placement end in the slices (the skip sequencer state at -0.40
ns, bitmap bits at -0.18 ns), not in the matcher's request-to-grant loop. Hold was
not repaired (no clock tree yet). At 64% the outline was too small for 56%, so it
was widened to 2281 x 1633 um from this run's placed area of 2.085 mm2. That new
outline has not been placed yet. place_small.png is this run's placement.
