# Crochet-ORU

Crochet-ORU is the TSN ordered-release and gate-scheduling unit of an eight-port industrial
switch. It puts the frames of up to 64 sequence-numbered streams back in order (40 in this
build), returns duplicates and out-of-window handles, and releases each head on its port
inside the port's IEEE 802.1Qbv gate windows. It is one flat block in IHP SG13G2 at 125 MHz
with six SRAMs.

![Routed layout](runs/f_useful_skew/final_small.png)

The layout figures below come from run `runs/f_useful_skew`: RTL of commit 817650f and the
flow scripts of commit 2cab0f0 (two repair rounds after routing and a useful-skew stage, on
the routed database of run `runs/e_free_expected`). The layout was rebuilt from an empty build folder on a new machine with the same
figures, and sign-off run `so_i` on it ended **SIGNOFF PASS** (29 checks). Sign-off run `so_g` passed every check
but one, slack, whose timing items all passed and which failed only on its now empty
pending row; `so_h` repeated the whole run with no pending list and ended **SIGNOFF PASS** (30 checks
passed; frozen, rebuilt, levels and faults not applicable; record within 2% of
`runs/signoff.csv`). Its DRC leaves out the kit's extra rule parts, as a release run does
for a design of over 10,000 cells.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate | 100 per 100 cycles | 100 | so_g (bench workload) |
| Release peak | 4 a cycle | 4 | so_g |
| Successor interval less one | at most 5 | 4 | so_g |
| Bench | every run passes | 14 of 14 items, ten runs | so_g |
| Mutants | 85% of all, 70% of control | 90% (27 of 30, 2 equivalent) and 100% (20 of 20); 3 survivors, listed in the specification | so_g |
| Coverage | 90% of lines and branches | 98.3% lines, 97.8% branches, no exclusions | so_g |
| Cells | about 32,000 | 58,258 logic cells at `NUM_STREAMS` 40, buffers and ties aside (signoff size passes, at most 96,000) | so_g |
| Setup, placed, slow corner | at least -0.40 ns (trial placement bound) | -0.430 ns with ideal clocks, -0.490 ns with the gate lead (missed) | e_free_expected |
| Setup, routed, every mode and corner | 0 | +0.006 ns slow in func and bist; shift +4.772 ns | so_g |
| Hold, routed | 0 | +0.101 ns fast, +0.243 ns slow | so_g |
| Utilisation | 56% | 57.0% of 2236.32 x 1598.94 um | f_useful_skew (check_floorplan) |
| Global route overflow | 0 | 0 | e_free_expected |
| Detailed route | no violation | 0 in every routing stage; sign-off routing passes | so_g |
| Antenna | no violation | passes | so_g |
| DRC | no violation | the main deck passes; its extra parts are left out, as at a release (on the frozen RTL's layout the whole deck passed in 2 h 13 min, run so_pre) | so_g |
| IR drop | at most 3% | 0.27% | so_g |
| LVS, grid, macros, power, equivalence, gate-level simulation, crossings, structure, clocks | pass | pass | so_g |
| Spares | about 2%, every cell within 120 um | 1.97%, 117.4 um | f_useful_skew (check_floorplan) |
| Scan | 16 chains, 0 to 14 on core_clk, 15 on hclk | 590 to 595 flops each on core_clk, 64 on hclk; shift simulation passes | f_useful_skew (check-scan) |

## Closed and open

Closed: the specification, interface and review table; the Murphi models; the full RTL at
`NUM_STREAMS` 40 with a passing bench, mutants and coverage; the flow from synthesis to GDS
with its own stages, whose final timing equals sign-off's; the hand-off views (`make
views`); the project's floorplan, scan-shift and reset checks with their fault cases; a
routed GDS that meets setup and hold in every mode and corner.

Open:
- Setup after placement misses the specification's -0.40 ns bound by 0.03 ns with ideal
  clocks (-0.430 ns) on run e_free_expected; the routed design meets timing.
- The setup margin at the slow corner is 6 ps, held by two useful-skew clock buffers.
- The DRC deck's extra parts (the maximal rule set and latch-up) are left out of the
  whole run, as at a release; they passed on the frozen RTL's layout, not on this one.
  Density rules are not checked, since the block has no metal fill.
- A time step of `time_ns` closes the scheduled gates for as long as the step (review row 21).
- Revision B is not signed off. Its RTL and bench patches, the spare-cell fix, its
  sign-off configuration (`signoff/oru_revb.toml`) and the XOR check exist, and the
  fix passes equivalence, but its first layout misses setup by 2.512 ns at the
  slow corner on the new credit logic and leaves 6 antenna nets (run
  `runs/g_revision_b`). Its GDS rule recurses, so no revision B GDS, XOR or sign-off
  run exists yet. CI does not run revision B's bench.

## RTL freeze

The RTL was frozen at commit 10999e5 and changed once since, in commit 817650f, for the reason
that sign-off gave on the frozen RTL's layout (run `runs/d_frozen_route`): every worst setup
path started at a stream's `expected_q` behind its clock gate. The RTL is frozen again at
817650f; later changes need a reason from a report, a review or a failing test. At the
first routed pass's area of 1,999,664 um2 (cells and SRAMs), 56% utilisation at about 1.4:1
gives a core of 2236.32 x 1598.94 um and a die of 2256.48 x 1621.62 um, which the floorplan
uses.

## Use

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Tcl and the IHP SG13G2 kit.
`rumur` (Debian) runs the models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants`, then the flow through scan stitching with the floorplan, scan-shift, reset and early checks |
| `make place` | Synthesis through placement under `build/flow` |
| `make final` | On to the routed database, the GDS and the layout picture |
| `make views` | The abstract (LEF) and a timing model for each corner, with the SDC, beside the final GDS, netlist and SPEF |
| `make signoff` | The whole sign-off and the project's own checks on the final layout, then revision B's |
| `make revb` | Revision B: patched sources, their synthesis, the metal-only fix and its GDS |
| `make revb-bench-direct` | The bench on the patched revision B copy |
| `make bench` | The bench as sign-off runs it |
| `make model` | The Murphi models (outside CI) |

Documents are in `doc/`: the specification, the interface, the review table, the
integration notes and the model checking. Runs are recorded in `runs/`.
