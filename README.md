# Crochet-ORU

Crochet-ORU is the TSN ordered-release and gate-scheduling unit of an eight-port industrial
switch. It puts the frames of up to 64 sequence-numbered streams back in order (40 in this
build), returns duplicates and out-of-window handles, and releases each head on its port
inside the port's IEEE 802.1Qbv gate windows. It is one flat block in IHP SG13G2 at 125 MHz
with six SRAMs.

![First routed layout](runs/c_first_route/final_small.png)

The design is **not signed off**. The layout figures below come from the first routed pass
(`runs/c_first_route`): RTL of commit 25e0446, flow scripts of commit 103cb25, and the net
names corrected by commit 8a94a00. The function figures come from commit 10999e5.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate | 100 per 100 cycles | 100 | bench, workload (10999e5) |
| Release peak | 4 a cycle | 4 | bench (10999e5) |
| Successor interval less one | at most 5 | 4 | bench (10999e5) |
| Bench | every run passes | 10 of 10 runs, signoff bench 14 of 14 items | 10999e5, c_first_route |
| Mutants | 85% of all, 70% of control | 90% and 100% (3 survivors, listed in the specification) | c_first_route |
| Coverage | 90% of lines and branches | 98.3% lines, 97.7% branches, no exclusions | cb52edc; signoff coverage passes on c_first_route |
| Cells | about 32,000 | 52,594 logic cells at `NUM_STREAMS` 40 (signoff size passes, at most 96,000) | s40_synth3 |
| Setup, placed, slow corner | at least -0.40 ns | -0.309 ns (ideal clocks) | c_first_route |
| Setup, routed, every mode and corner | 0 | -0.538 ns slow in func and bist, 185 endpoints | c_first_route (sign-off) |
| Hold, routed | 0 | -0.108 ns slow, -0.064 ns fast | c_first_route (sign-off) |
| Utilisation | 56% | 56.9% placed on 2147 x 1535 um, 61% after the tree and repair | c_first_route |
| Global route overflow | 0 | 0 | c_first_route |
| Detailed route | no violation | 0 in the router; sign-off routing fails on minimum area (see Open) | c_first_route |
| Antenna | no violation | passes | c_first_route (sign-off) |
| IR drop | at most 3% | passes | c_first_route (sign-off) |
| LVS, grid, macros, power, equivalence, gate-level simulation | pass | pass | c_first_route (sign-off) |
| DRC | no violation | 76,603 minimum-area and 4 spacing misses (two deck parts unfinished) | c_first_route (sign-off) |
| Spares | about 2%, every cell within 120 um | 1.98%, 111 um | c_first_route (check_floorplan) |
| Scan | 16 chains, 0 to 14 on core_clk, 15 on hclk | 581 or 580 flops each, 64 on hclk, shift simulation passes | c_first_route (check-scan) |

## Closed and open

Closed: the specification, interface and review table; the Murphi models; the full RTL at
`NUM_STREAMS` 40 with a passing bench, mutants and coverage; the flow from synthesis to GDS
with its own stages; the project's floorplan, scan-shift and reset checks with their fault
cases; a routed GDS on which the whole sign-off has run.

Open (also in `signoff/pending`):
- Setup -0.538 ns and hold -0.108 ns at sign-off on the first routed database. Commit
  10999e5 changes the RTL at the cause of the setup misses; it has been simulated but not
  laid out.
- Sign-off routing: 19,073 minimum-area misses, because the final stage wrote the database
  after extraction. Fixed in final.tcl (10999e5), not yet run again. The kit's DRC deck shows
  the same misses (76,603 on Metal2 to Metal4) and 4 Metal2 spacing misses; two parts of the
  deck had not finished when the session ended.
- Sign-off structure and crossings: eight constant `rel_data` bits and `htrans[0]` still need
  listed reasons; the bridge's data registers are now named as the netlist has them, not yet
  run again.
- A time step of `time_ns` closes the scheduled gates for as long as the step (review row 21).
- Revision B (the metal-only ECO) is not started.

## RTL freeze

The RTL is frozen at commit 10999e5. Later changes need a reason from a report, a review or
a failing test. At the first routed pass's area of 1,999,664 um2 (cells and SRAMs), 56%
utilisation at about 1.4:1 gives a core of 2236.32 x 1598.94 um and a die of 2256.48 x
1621.62 um. The floorplan still uses the 2147 x 1535 um core, which 56% gave at placement;
the next pass moves to the larger outline.

## Use

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Tcl and the IHP SG13G2 kit.
`rumur` (Debian) runs the models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, then the flow through scan stitching with the floorplan, scan-shift, reset and early checks |
| `make place` | Synthesis through placement under `build/flow` |
| `make final` | On to the routed database, the GDS and the layout picture |
| `make signoff` | The whole sign-off and the project's own checks on the final layout |
| `make bench` | The bench as sign-off runs it |
| `make model` | The Murphi models (outside CI) |

Documents are in `doc/`: the specification, the interface, the review table, the
integration notes and the model checking. Runs are recorded in `runs/`.
