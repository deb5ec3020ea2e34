# Crochet-ORU

Crochet-ORU is the TSN ordered-release and gate-scheduling unit of an eight-port industrial
switch. It puts the frames of up to 64 sequence-numbered streams back in order (40 in this
build), returns duplicates and out-of-window handles, and releases each head on its port
inside the port's IEEE 802.1Qbv gate windows. It is one flat block in IHP SG13G2 at 125 MHz
with six SRAMs.

![Routed layout, release 1.1](runs/m_unit_mapping/final_small.png)

## Status

**Release 1.1 is not released.** Its candidate is commit b7b00d2, and both of its revisions
are signed off in their own sign-off runs (SIGNOFF PASS, below). Its release run, `make
signoff` at 8 threads in a fresh clone of b7b00d2 with an empty build folder
(`runs/o_release`), built a layout of its own, since synthesis depends on the build folder's
path (see Open). On that layout revision A's `--release` sign-off passed 29 checks, with
setup +0.101 ns and hold +0.039 ns, and failed only `record`: 14,074 endpoints under the
SDC's exceptions against the 14,070 recorded from m4. Revision B's fix then stopped on that
layout, and the views' comparison with sign-off failed (see Open). Release 1.0 remains the
released state. The figures below are those of runs m4 and n4.

Release 1.1 changes the gate calendar. It places each list at `(T - base) mod cycle time`
after a time step of any size, and starts a change whose base has passed at
`ADMIN_BASE + N x cycle time`, as IEEE Std 802.1Q does (specification, sections Config
change and Time steps; review rows 21 to 29). Ports, register map and outline are those of
release 1.0.

- Revision A is run m4 (`runs/m_unit_mapping`, RTL of ea1766a). Sign-off so_m4
  (`signoff run signoff/oru.toml --record`, commit d6537db) ended **SIGNOFF PASS**, 29
  checks passed.
- Revision B is the metal-only fix of `eco/revb/eco.tcl` (commit 65790c1) on m4's routed
  database (`runs/n_revision_b`). Sign-off so_m4_revb2 ended **SIGNOFF PASS**, 30 checks
  passed, with the frozen items, equivalence with the patched RTL and the XOR of the layers
  below Metal1 (`make check-xor`) clean.
- The project's own checks pass on both layouts: floorplan (7 items, utilisation open),
  scan shift through all 16 chains, four-state reset, and every check's fault cases.

Release 1.0 is commit 31e08ee (`runs/j_release`). Its `make signoff` run, from a fresh
clone, gave SIGNOFF PASS in `--release` runs for both revisions. Its layouts do not have the
list search, so a time step there closes the scheduled gates for as long as the step. To
rebuild it, check out 31e08ee in a fresh clone and run `make signoff`.

| Target | Specification | Revision A (release 1.1, so_m4) | Revision B (release 1.1, so_m4_revb2) |
|---|---|---|---|
| Ingress rate | 100 per 100 cycles | 100 | 100 |
| Release peak | 4 a cycle | 4 | 4 |
| Successor interval less one | at most 5 | 4 | 4 |
| Bench | every run passes | 16 of 16 items | 16 of 16 items, with the two-credit rule and SKIP_SEEN |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 100% (20 of 20) | 93.3% (28 of 30) and 100% (20 of 20) |
| Coverage | 90% of lines and branches | 98.52% lines, 97.72% branches | 98.52% lines, 97.72% branches |
| Cells | about 32,000 | 73,167 logic cells at `NUM_STREAMS` 40, buffers and ties aside (81,988 synthesised; size passes) | the same cells, 13 of its 222 spare clusters rewired; the patched RTL synthesises to 73,121 logic cells (81,971 synthesised) |
| Die area (goal at RTL freeze) | at most 3,660,000 um2 | 3,659,153 um2 (2256.48 x 1621.62 um) | same outline (frozen passes) |
| Setup, placed, slow corner | at least -0.40 ns (trial bound) | -0.138 ns with ideal clocks (run m3, whose placement m4 keeps up to the spares) | revision A's placement |
| Setup, routed, every mode and corner | 0 | +0.0066 ns slow in func and bist; shift +1.626 ns | +0.0064 ns slow in func and bist; shift +1.625 ns |
| Hold, routed | 0 | +0.054 ns fast, +0.250 ns slow | +0.054 ns fast, +0.250 ns slow |
| Utilisation | 56% (floorplan check: 50% to 60%) | 62.2% (open, see below) | 62.2% |
| Global route overflow | 0 | 0 | incremental, 0 router violations |
| Detailed route, antenna | no violation | 0; routing and antenna pass | 0; routing and antenna pass |
| DRC | no violation | the main deck passes; the whole deck passes with no marker (run deck_a11) | the main deck passes; the whole deck passes with no marker (run deck_b11) |
| IR drop | at most 3% | 0.12% | 0.12% |
| Power (sustained workload) | | 63.65 mW | 63.66 mW |
| LVS, grid, macros, equivalence, gate-level simulation, crossings, structure, clocks | pass | pass | pass |
| Metal-only change | cells, clock tree, scan order, pins and layers below Metal1 unchanged | | frozen passes (7 items); XOR of 11 layers below Metal1 clean |
| Spares | about 2%, every cell within 120 um | 222 clusters, 2.04%, farthest cell 102.5 um | 13 of 222 clusters used |
| Scan | 16 chains, 0 to 14 on core_clk, 15 on hclk | 707 or 708 flops a chain on core_clk, 64 on hclk; shift simulation passes | same chains; shift simulation passes |

Utilisation is 62.2% after routing (60.1% after scan stitching), above the floorplan
check's 60% ceiling and the 56% target, so it is listed in `signoff/pending`
(`floorplan_utilisation`). The outline was fixed at RTL freeze from the area of that time:
the first routed pass (run c_first_route) had 1,999,664 um2 of cells and SRAMs, 55.9% of the
2236.32 x 1598.94 um core, and release 1.0 routed at 57.0%. Release 1.1's list search added
1,550 flops and their logic (62.7% in run k_list_search). Shared tie cells and a clock tree
of 8-x buffers brought that to 60.7% (run l4), and mapping each unit alone added 4.4% of cell
area (62.2%, runs m1 to m4), because ABC had relaxed the unchanged units up to the
calendar's deepest cone when mapped as one network.

## Closed and open

Closed:
- Release 1.0, both revisions, and release 1.1's revision A and revision B in their own
  sign-off runs (above).
- The specification, interface and review table, the Murphi models, the full RTL at
  `NUM_STREAMS` 40 with a passing bench, mutants and coverage, and the calendar's sequential
  equivalence check between RTL steps (`make check-equiv`).
- The flow from synthesis to GDS with its own stages, whose final timing equals sign-off's,
  and revision B's metal-only fix with its GDS and XOR.
- The hand-off views of both revisions (`make views`, `make revb-views`, read back by
  `make check-views`): release 1.1's views, built from m4 and n4 at b7b00d2, pass 35 of
  35 items and the fault cases 5 of 5.
- The project's floorplan, scan-shift and reset checks with their fault cases.
- The whole DRC deck with its extra part (the kit's maximal rule set, latch-up included):
  `signoff run signoff/oru_deck.toml --only drc` passed with no marker on release 1.1's
  revision A (run deck_a11, `-D flow=build/m4`, 4 h 13 min flat, started at commit
  d8a5530) and revision B (run deck_b11, on n4's GDS, 4 h 14 min, started at commit
  65790c1) and on release 1.0's GDS of both revisions (runs deck_a and deck_b, 5 h
  2 min and 4 h 49 min, layouts of 31e08ee). The kit's SRAMs are black boxes there, as in
  every sign-off DRC, and density is not checked.

Open:
- Release 1.1's release run (`runs/o_release`) fails `record` on revision A (above). On
  the clone's layout revision B's fix stops, since the inverted `misc_hit` net that its
  STATUS read decode takes already has 8 loads there (m4's had room), so revision B was not
  built, signed off or XORed in that run. `make check-views` failed 26 of 41 items: all of
  revision B's, and revision A's comparison with sign-off, because the hand-off SDCs name
  the reference registers of m4's tree. The own checks on the clone's revision A passed.
  All three misses come from the clean build's layout not being m4's. Next: synthesis
  independent of the build folder's path, the decode nets through `open_tap` in
  `eco/revb/eco.tcl`, then a new record and hand-off SDCs from the rebuilt layout.
- Utilisation 62.2% against the 60% ceiling and the 56% target (above).
- Synthesis depends on the build folder's path. The calendar's split adders keep two nets
  of equal function (`high_sum0[16]` of `u_lead_add` and of `u_time_add`), and which of them
  drives the other through a buffer changes with the path. Yosys records the path in its
  source attributes, which is the likely cause; it has not been proven. Synthesis under `build/synthtest2` gave m3's netlist exactly, one under
  `build/synthtest` gave another (334 differing lines), and a repeat in the same folder gave
  the same netlist again. The release clone's netlist differs from m4's in 74 lines, so a
  fresh `make signoff` builds a layout of its own, equivalent to m4's but not the same one.
- The setup margin at the slow corner is 6.6 ps in revision A and 6.4 ps in revision B.
- The DRC deck's metal density rules are not checked: the block has no metal fill.
- The RTL bench fails for some seeds (3, 7, 8 and 9) when Verilator starts every flop at a
  random value (`+verilator+rand+reset+2`): the slice's `held_q`, on a gated clock, sees no
  reset edge when the reset synchroniser starts at 0, and keeps its random start. This is a
  simulation effect of the start state; sign-off's runs (mutants from all ones, gate-level
  simulation from random starts) pass.
- The timing models (`oru_*.lib`) are written with each setup and hold constraint raised by
  what the 5% derates and the hand-off drivers' slew add to its paths, plus 5 ps for the
  clock pin, and `make check-views` fails wherever a model gives more setup or hold slack
  than the netlist. On release 1.1's layouts the models are 0.004 to 0.020 ns below the
  netlist at the inputs and 0.08 to 0.22 ns below it at the outputs, where the wrapper counts
  each budget from one clock arrival at the reference register. That pessimism is accepted.
  The models are written without the block's input drivers, so a chip's clock driver is
  counted once.

## RTL freeze

The RTL was frozen at commit 10999e5 and changed once since, in commit 817650f, for the reason
that sign-off gave on the frozen RTL's layout (run `runs/d_frozen_route`): every worst setup
path started at a stream's `expected_q` behind its clock gate. The RTL is frozen again at
817650f; later changes need a reason from a report, a review or a failing test. Release
1.1 changed the gate calendar for review rows 21 to 29, and its list search's wide sums in
ea1766a for the setup misses of run m1. At the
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
