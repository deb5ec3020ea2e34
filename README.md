# Crochet-ORU

Crochet-ORU is the TSN ordered-release and gate-scheduling unit of an eight-port industrial
switch. It puts the frames of up to 64 sequence-numbered streams back in order (40 in this
build), returns duplicates and out-of-window handles, and releases each head on its port
inside the port's IEEE 802.1Qbv gate windows. It is one flat block in IHP SG13G2 at 125 MHz
with six SRAMs.

![Routed layout](runs/f_useful_skew/final_small.png)

**Release 1.0 is commit 31e08ee.** `make signoff` ran at that commit in a fresh clone, with
an empty build folder, at 8 threads. It rebuilt revision A from RTL to GDS, built revision B's
metal-only fix (`eco/revb/eco.tcl`), and ran `signoff run --release` on both configurations.
Both ended **SIGNOFF PASS**:

- revision A, `signoff/oru.toml`: 30 checks passed;
- revision B, `signoff/oru_revb.toml`: 31 checks passed.

The same run passed the project's floorplan, scan-shift, reset and XOR checks, and
`check-views` (29 of 29). The run is recorded in `runs/j_release`. The clone started at
4e00b18, whose Makefile passed `--record` with `--release`, which signoff refuses. The layouts
built there were kept for the second `make signoff` at 31e08ee, since that commit changes none
of their inputs.

The release's figures equal those of the earlier runs `so_j` (revision A, commit a5de0e6) and
`so_j_revb` (revision B, commit d702a73). Revision A's layout is that of run
`runs/f_useful_skew` (RTL of commit 817650f). Revision B is recorded in `runs/i_revision_b`.

A release run's DRC leaves out the kit's extra rule parts for a design of over 10,000 cells;
their own runs on release 1.0's GDS passed on both revisions (see Closed). To rebuild release
1.0, check out commit 31e08ee in a fresh clone and run `make signoff` there.

**Release 1.1 is in progress on main and is not released: revision A is signed off, revision
B is not.** Its gate calendar places each
list at `(T - base) mod cycle time` after a time step of any size, and starts a change whose
base has passed at `ADMIN_BASE + N x cycle time`, as IEEE Std 802.1Q does (specification,
sections Config change and Time steps; review rows 21 to 29). The function is closed: on the
RTL of ea1766a the bench passes 16 of 16 items, coverage is 98.52% of lines and 97.72% of
branches, and mutants 28 of 30 and 20 of 20 are caught (`signoff run --only
lock,design,bench,coverage,mutants`).

Setup closed in runs m1 to m4 (`runs/m_unit_mapping`):
- Synthesis maps each unit alone and joins them into one flat netlist (91548f8). Mapped
  as one network, ABC relaxed every path up to the block's deepest cone, and a change in
  the calendar moved the unchanged slices by 0.5 ns (runs l4 and l5).
- The list search's 32-bit sums are split adders (`rtl/oru_add.sv`, ea1766a); run m1 had
  ended at -0.325 ns on them alone. Each RTL change is proven equivalent to the one before
  by `make check-equiv` (Yosys, reset held inactive).
- Run m3 (ea1766a) ends at +0.052 ns setup. Its chains started and ended on registers
  behind clock gates, which failed sign-off's port-skew bar, so run m4 (a1c5bd5) stitches
  them again from m3's spares stage onward.
- **Revision A of release 1.1 is signed off on run m4: sign-off so_m4 (`signoff run
  signoff/oru.toml -D flow=build/m4 --record`, at d6537db) ended SIGNOFF PASS with 29
  checks passed.** Setup +0.0066 ns at the slow corner, hold +0.054 ns fast and +0.250 ns
  slow, power 63.65 mW, 73,167 logic cells. The project's floorplan, scan-shift and reset
  checks pass on it, with utilisation open (below).

Utilisation is now 62.2% after routing (60.1% after scan stitching), above the floorplan
check's 60% ceiling and the 56% target; it is listed in `signoff/pending`
(`floorplan:utilisation`). Revision B's fix does not yet apply to m4: `eco/revb/eco.tcl`
finds no free cluster within its 300 um reach of port 2's grant. Release 1.1 is therefore
not declared, and the release run, the views and the whole DRC deck on release 1.1's GDS
have not run. `make signoff` on main builds revision A from m4's inputs (not yet run in a fresh clone)
and stops at revision B.

| Target | Specification | Revision A (release 1.0, as so_j) | Revision B (release 1.0, as so_j_revb) |
|---|---|---|---|
| Ingress rate | 100 per 100 cycles | 100 | 100 |
| Release peak | 4 a cycle | 4 | 4 |
| Successor interval less one | at most 5 | 4 | 4 |
| Bench | every run passes | 14 of 14 items | 14 of 14 items |
| Own targets of revision B | two-credit rule, sticky write-one-to-clear SKIP_SEEN | not present (the revision B bench fails on revision A's RTL) | patched bench passes, 10 of 10 tests |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 100% (20 of 20) | 93.3% (28 of 30) and 100% (20 of 20) |
| Coverage | 90% of lines and branches | 98.3% lines, 97.8% branches, no exclusions | 98.3% lines, 97.8% branches |
| Cells | about 32,000 | 58,258 logic cells at `NUM_STREAMS` 40, buffers and ties aside (size passes, at most 96,000); by unit in the specification | the same cells, with 21 spare clusters rewired; its patched RTL synthesises to 58,371 |
| Die area (goal at RTL freeze) | at most 3,660,000 um2 | 3,659,153 um2 (2256.48 x 1621.62 um) | same outline (frozen check) |
| Setup, placed, slow corner | at least -0.40 ns (trial bound, 5% of the period) | -0.430 ns with ideal clocks, -0.490 ns with the gate lead (missed, run e_free_expected) | revision A's placement |
| Setup, routed, every mode and corner | 0 | +0.006 ns slow in func and bist; shift +1.660 ns | +0.005 ns slow in func and bist; shift +1.658 ns |
| Hold, routed | 0 | +0.101 ns fast, +0.243 ns slow | +0.101 ns fast, +0.243 ns slow |
| Utilisation | 56% | 57.0% of 2236.32 x 1598.94 um (check_floorplan) | 57.0% (check_floorplan) |
| Global route overflow | 0 | 0 (e_free_expected) | incremental, 0 router violations |
| Detailed route | no violation | 0; sign-off routing passes | 0; sign-off routing passes |
| Antenna | no violation | passes | passes |
| DRC | no violation | the main deck passes; the whole deck with its extra part passes (run deck_a, 0 markers) | the main deck passes; the whole deck with its extra part passes (run deck_b, 0 markers) |
| IR drop | at most 3% | 0.27% | 0.27% |
| LVS, grid, macros, power, equivalence, gate-level simulation, crossings, structure, clocks | pass | pass | pass |
| Metal-only change | cells, clock tree, scan order, pins and layers below Metal1 unchanged | | frozen passes (7 items); XOR of 11 layers below Metal1 clean (`make check-xor`) |
| Spares | about 2%, every cell within 120 um | 1.97%, 117.4 um (check_floorplan) | 21 of 187 clusters used (check_floorplan passes) |
| Scan | 16 chains, 0 to 14 on core_clk, 15 on hclk | 590 to 595 flops each on core_clk, 64 on hclk; shift simulation passes | same chains; shift simulation passes |

Utilisation is 57.0% against the 56% target because the outline was fixed at RTL freeze from
the area of that time. The first routed pass (run c_first_route, RTL of 25e0446, with its
spares and scan flops) had 1,999,664 um2 of cells and SRAMs, which is 55.9% of the
2236.32 x 1598.94 um core. The frozen RTL of 10999e5 routed at 2,048,403 um2 (57.3%, run
d_frozen_route). That run also kept 20% slew and load margins in the repair at global route,
and its new repair stage after routing added 19 hold buffers. The records do not split this
growth between the RTL and the repair. After the RTL change of 817650f the area was
2,038,200 um2 (57.0%, run e_free_expected, with 86 cells sized and 238 hold buffers after
routing). The released layout has 2,038,639 um2 (run f_useful_skew), in which the repair
after routing also buffered 11 long nets and added 8 hold buffers, and two useful-skew clock
buffers were added. Release 1.1's list search added 1,550 flops and their logic, and its
first layout reached 62.7% (run k_list_search). Shared tie cells and a clock tree of 8-x
buffers in place of 16-x ones brought the standard cells down by about 70,000 um2, to 60.7%
in run l4. Mapping each unit alone added 4.4% of cell area (no register or logic is shared
across units any more), which made 62.2% in runs m1 and m3.

## Closed and open

Closed: release 1.0 (both revisions SIGNOFF PASS in a `--release` run of `make signoff`,
commit 31e08ee); the specification, interface and review table; the Murphi models; the full RTL at
`NUM_STREAMS` 40 with a passing bench, mutants and coverage; the flow from synthesis to GDS
with its own stages, whose final timing equals sign-off's; revision B's metal-only fix,
its GDS, the XOR and its sign-off; the hand-off views of both revisions (`make views`,
`make revb-views`, read back by `make check-views`); the project's floorplan, scan-shift
and reset checks with their fault cases; the whole DRC deck with its extra part (the kit's
maximal rule set, latch-up included) on both revisions' release GDS: `signoff run
signoff/oru_deck.toml --only drc` passed with no marker (runs deck_a and deck_b, 5 h 2 min and
4 h 49 min flat on one thread, 2026-12-24, layouts of 31e08ee; the kit's SRAMs are black boxes
there, as in every sign-off DRC).

Open:
- Setup after placement misses the trial bound of -0.40 ns (5% of the period) by
  0.03 ns with ideal clocks (-0.430 ns) on run e_free_expected; the routed design meets
  timing.
- The setup margin at the slow corner is 6 ps in revision A and 5 ps in revision B, held
  by two useful-skew clock buffers.
- The DRC deck's metal density rules are not checked: the block has no metal fill.
- Release 1.1 (main): revision A is signed off on run m4 (so_m4, SIGNOFF PASS, see above;
  `runs/m_unit_mapping`). Open: utilisation 62.2% against the 60% ceiling and the 56%
  target (pending row `floorplan:utilisation`); revision B, whose ECO stops on m4's
  placement (port 2's credit select has no free cluster within 300 um of its grant; pending
  row `oru_revb:slack`); the setup margin of 6.6 ps; the release run, the views and the
  whole DRC deck on release 1.1's GDS.
  Release 1.0's layouts do not have the list search: there a time step closes the
  scheduled gates for as long as the step (review row 21).
- The RTL bench fails for some seeds (3, 7, 8 and 9) when Verilator starts every flop at a
  random value (`+verilator+rand+reset+2`): the slice's `held_q`, on a gated clock, sees no
  reset edge when the reset synchroniser starts at 0, and keeps its random start. This is a
  simulation effect of the start state; sign-off's runs (mutants from all ones, gate-level
  simulation from random starts) pass.
- Release 1.0's timing models (`oru_*.lib`) leave out the 5% derates. Behind a wrapper with
  the hand-off SDC their setup slack at the inputs is 0.11 to 0.26 ns above the netlist's,
  and their hold slack 0.03 to 0.04 ns above it. The models are now written with each setup
  and hold constraint raised by what the derates and the hand-off drivers' slew add to its
  paths, plus 5 ps for the clock pin, and `make check-views` fails wherever a model gives
  more setup or hold slack than the netlist. On release 1.0's layouts the new models are
  0.002 to 0.018 ns below the netlist at the inputs and 0.08 to 0.19 ns below it at the
  outputs, where the wrapper counts each budget from one clock arrival at the reference
  register. That pessimism is accepted. The models are written without the block's input
  drivers, so a chip's clock driver is counted once.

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
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, revision B's lock, design and bench on its patched copy, then the flow through scan stitching with the floorplan, scan-shift, reset and early checks |
| `make place` | Synthesis through placement under `build/flow` |
| `make final` | On to the routed database, the GDS and the layout picture |
| `make views`, `make revb-views` | Each revision's hand-off views: GDS, LEF, netlist, SPEF and Liberty at the slow, typical and fast corners, and one SDC a mode |
| `make check-views` | Reads both revisions' views back as chip integration does, compares them with sign-off, and fails where a timing model gives more slack than the netlist |
| `make signoff` | From a clean checkout: revision A to GDS, revision B's fix, `signoff run --release` on both configurations with the project's floorplan, scan-shift, reset and XOR checks, then both revisions' views and their read-back |
| `make revb` | Revision B: patched sources, their synthesis, the metal-only fix and its GDS |
| `make check-equiv EQUIV_REF=commit`, `make check-faults-equiv` | The calendar's sequential equivalence with that of another commit (Yosys, reset held inactive), and its fault cases |
| `make check-xor` | The XOR of the layers below Metal1 between the two revisions' GDS |
| `signoff run signoff/oru_deck.toml --only drc` | The whole DRC deck with its extra part, flat (about 5 hours); `-D flow=build/revb/flow -D design=eco/revb/design.json` for revision B |
| `make size` | The cell count of each unit, from a hierarchical synthesis |
| `make revb-bench-direct` | The bench on the patched revision B copy |
| `make bench` | The bench as sign-off runs it |
| `make model` | The Murphi models (outside CI) |

Documents are in `doc/`: the specification, the interface, the review table, the
integration notes and the model checking. Runs are recorded in `runs/`.
