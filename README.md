# Crochet-ORU

Crochet-ORU is the TSN ordered-release and gate-scheduling unit of an eight-port industrial
switch. It puts the frames of up to 64 sequence-numbered streams back in order (40 in this
build), returns duplicates and out-of-window handles, and releases each head on its port
inside the port's IEEE 802.1Qbv gate windows. It is one flat block in IHP SG13G2 at 125 MHz
with six SRAMs.

![Routed layout, run p4](runs/r_issue28/final_small.png)

## Status

**Release 1.2 is not released.** Its candidate is release 1.1's RTL with seven faults
mended, laid out anew as run p4 (`runs/r_issue28`). Revision A and revision B each end in
SIGNOFF PASS in their own sign-off runs. The release run, `make signoff` in a fresh clone with
an empty build folder, has not been run. Release 1.0 (commit 31e08ee) remains the released
state, and release 1.1 (commit b7b00d2) was never released.

The seven faults are review rows 30 to 36, each with a bench item that fails on the RTL
before its mend:

- The list search ran a change-time job that nobody asked for right after placing a port,
  so a change requested in that window took effect early and off its base.
- Lowering `LOSS_LIMIT` timed streams out at once, even with `LOSS_TICK` at 0. A stream now
  times out only at a tick.
- All classes of a port shared one round-robin position, so a higher class granted in
  between sent a class's rotation back to its first stream. Each class of each port now
  keeps its own.
- Each bridge reset cleared the other clock domain's half asynchronously. Each half now
  enters reset at its own clock edge, learning of the other's reset through a synchronized
  up flag (`make bench-bridge`).
- A large step back during the change-time job of a passed base, to a time before that
  base, delayed the change by one cycle time. A step now drops a change-time job that is
  not yet fixed, and the base is checked again at the new time.
- A large step within 12 ns of a multiple of 4,096 ns went unseen by the first decisions on
  the stepped sample. Every step of the full width of `time_ns` now closes the gates from
  its first sample.
- With `hclk` stopped and `hresetn` low from power-up, the core half took the request
  toggle's power-up value for a request and lost counts. It now takes no request while it
  sees the `hclk` half down.

With them, `hresetn` is timed as an AHB input on `hclk` (5.0 ns budget, recovery and
removal checked, and carried as such in the timing models), `bist_mode` is timed against its
4.0 ns budget in every mode, and revision A's four-state reset check runs on its final
netlist. Synthesis gives the same netlist in any build folder, and keeps every state
register in the encoding that the RTL gives it (`SYNTH_ARGS = -nofsm`), so that revision
B's comparison of its final netlist with the RTL (`rtl`) finds a partner for each
(`runs/q_encodings`). Ports, register map and outline are those of release 1.0.

- Revision A is run p4 (RTL of b652623, flow of c3a5968). Its sign-off
  (`signoff run signoff/oru.toml --record`, recorded in commit 4bdf489) ended **SIGNOFF
  PASS**, 29 checks passed.
- Revision B is the metal-only fix of `eco/revb/eco.tcl` (commit 5620614) on p4's routed
  database. Its sign-off (`signoff run signoff/oru_revb.toml --record`, recorded in commit
  3e0b13b) ended **SIGNOFF PASS**, 30 checks passed, among them `rtl`, `equiv` and
  `frozen` (no change to placement, layers below Metal1, clock tree, ports, pins or
  outline). The XOR of the layers below Metal1 (`make check-xor`) is
  clean (11 layers identical).
- The project's own checks pass on both layouts: floorplan (7 items, utilisation open),
  scan shift through all 16 chains, four-state reset on the final netlists, and every
  check's fault cases.
- Run p3 (`runs/q_encodings`, RTL of 0d0525e, and `eco/revb/eco.tcl` at e3e86c1 for its
  revision B) is superseded: both of its revisions passed sign-off on the RTL before the
  last three mends. Its revision B is rebuilt with the tree at e3e86c1, since the fix now
  orders each compare's inputs by p4's slack and was not run on p3 again.

| Target | Specification | Revision A (release 1.2, run p4) | Revision B (release 1.2) |
|---|---|---|---|
| Ingress rate | 100 per 100 cycles | 100 | 100 |
| Release peak | 4 a cycle | 4 | 4 |
| Successor interval less one | at most 5 | 4 | 4 |
| Bench | every run passes | 16 of 16 items; bridge reset bench 4 of 4 | 16 of 16 items, with the two-credit rule and SKIP_SEEN; bridge reset bench 4 of 4 |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 100% (20 of 20) | 93.3% (28 of 30) and 100% (20 of 20) |
| Coverage | 90% of lines and branches | 98.41% lines, 97.62% branches | 98.27% lines, 97.46% branches |
| Cells | about 32,000 | 85,371 synthesised at `NUM_STREAMS` 40, buffers and ties included | the same cells, 13 of its 230 spare clusters rewired |
| Die area (goal at RTL freeze) | at most 3,660,000 um2 | 3,659,153 um2 (2256.48 x 1621.62 um) | same outline (frozen passes) |
| Setup, placed, slow corner | at least -0.40 ns (trial bound) | -0.036 ns with ideal clocks | revision A's placement |
| Setup, routed, every mode and corner | 0 | +0.0521 ns slow in func and bist; shift +3.979 ns | +0.0356 ns slow in func and bist; shift +3.976 ns |
| Hold, routed | 0 | +0.0373 ns fast, +0.261 ns slow | +0.0375 ns fast, +0.260 ns slow |
| `hresetn` recovery and removal on `hclk` | 0 | recovery +4.376 ns, removal +0.194 ns (fast) | recovery +4.376 ns, removal +0.194 ns (fast) |
| Utilisation | 56% (floorplan check: 50% to 60%) | 63.3% (open, see below) | 63.3% |
| Global route overflow | 0 | 0 | incremental, 0 router violations |
| Detailed route, antenna | no violation | 0; routing and antenna pass | 0; routing and antenna pass |
| DRC | no violation | the main deck passes (the whole deck was not run on p4) | the main deck passes |
| IR drop | at most 3% | 0.132% | 0.132% |
| Power (sustained workload) | | 66.61 mW | 66.61 mW |
| LVS, grid, macros, equivalence, gate-level simulation, crossings, structure, clocks, electrical | pass | pass | pass |
| RTL against the final netlist (`rtl`) | pass | pass (4 of 34,293 points on random cycles) | pass (4 of 34,296 points on random cycles) |
| Metal-only change | cells, clock tree, scan order, pins and layers below Metal1 unchanged | | frozen passes, 0 changes; XOR of 11 layers below Metal1 clean |
| Spares | about 2%, every cell within 120 um | 230 clusters, 2.06%, farthest cell 101.1 um | 13 of 230 clusters used |
| Scan | 16 chains, 0 to 14 on core_clk, 15 on hclk | 728 or 729 flops a chain on core_clk, 60 on hclk; shift simulation passes | same chains; shift simulation passes |

Utilisation is 63.3% after routing, above the floorplan check's 60% ceiling and the 56%
target, so it is listed in `signoff/pending` (`floorplan_utilisation`). The outline was
fixed at RTL freeze from the area of that time: the first routed pass (run c_first_route)
had 1,999,664 um2 of cells and SRAMs, 55.9% of the 2236.32 x 1598.94 um core, and release
1.0 routed at 57.0%. Release 1.1's list search added 1,550 flops and their logic, mapping
each unit alone added 4.4% of cell area (62.2% in run m4), and release 1.2's per-class
round-robin positions and loss-timer flags add about 28,000 um2 and its time-step check 104
flops.

## Closed and open

Closed:
- Release 1.0, both revisions, and both revisions of release 1.2's run p4, each in its own
  sign-off run (above).
- The specification, interface and review table, the Murphi models, the full RTL at
  `NUM_STREAMS` 40 with a passing bench, mutants and coverage, the bridge reset bench, and
  the calendar's sequential equivalence check between RTL steps (`make check-equiv`).
- The flow from synthesis to GDS with its own stages, whose final timing equals sign-off's,
  and revision B's metal-only fix with its GDS and XOR.
- The project's floorplan, scan-shift and reset checks with their fault cases.
- The whole DRC deck with its extra part (the kit's maximal rule set, latch-up included):
  `signoff run signoff/oru_deck.toml --only drc` passed with no marker on release 1.1's
  layouts (runs deck_a11 and deck_b11, on m4 and n4) and on release 1.0's (deck_a and
  deck_b). The kit's SRAMs are black boxes there, as in every sign-off DRC, and density is
  not checked.

Open:
- The hand-off views of both revisions (`make views`, `make revb-views`) pass `make
  check-views` on run p4, 35 of 35 items, with the views equal to sign-off's slack within
  0.001 ns in every mode and corner and the fault cases 5 of 5. The timing models' 20 ps
  for the clock pin is a margin and not a bound: the chip's driver on the routed `core_clk`
  input wire (0.15 pF) slows the root clock buffer, and the model, written from an ideal
  edge at the pin, put the capture clock 0.011 ns early at the slow corner on p4 (0.020 ns
  on p2). With the former 5 ps, p4's slow models gave 0.0058 ns more input hold slack than
  the netlist, and `make check-views` failed those two items.
- Release 1.2's release run has not been run. Synthesis no longer depends on the build
  folder's path (two folders of different path lengths gave identical netlists, c9521ad),
  which had kept release 1.1's release run from reproducing its record.
- The whole DRC deck with its extra part has not been run on p4's layouts (about 4 h 15 min
  each). The main deck passes in both sign-off runs.
- Utilisation 63.3% against the 60% ceiling and the 56% target (above).
- Setup is met by 0.052 ns on revision A (the time-step check's incrementer,
  `u_calendar.time_q[12]` to `time_high_next_q[63]`) and by 0.036 ns on revision B (the
  credit fix's compare into `u_matcher.credit_ok_q[1]`), and hold at the fast corner by
  0.037 ns (`u_ingress.input_data_q[3]` to a scan input in the ingress).
- A read that the core answers on the very edge where `core_rst_n` asserts can still end
  OKAY, with each data bit from before or after the reset.
- The bridge reset bench's whole-or-none check on a write cut by `hresetn` cannot fail in a
  zero-delay simulation; it fails on release 1.1's RTL only through its check that the core
  half enters reset at a `core_clk` edge. The loss-timer item checks the timeout after the
  tick resumes only as an upper bound, and the reference model still allows an immediate
  timeout when `LOSS_LIMIT` is lowered while the ticks run.
- Functional mode's case value for `bist_mode` sits on the BIST controller's state flops
  (all low at reset), so a remapping of those flops to set flops would go unseen by the
  constraints' own check.
- Of the last three mends, the search result dropped in the cycle of a step was found by
  reading the calendar and has no bench item of its own. The new items were run at
  `NUM_STREAMS` 40 only. The bridge reset bench has no target for revision B's patched
  copy; it was run there by hand (4 of 4 items, and 4 errors on p3's RTL). The `steps` test
  now runs 335,174 cycles against the bench's 400,000-cycle watchdog.
- The DRC deck's metal density rules are not checked: the block has no metal fill.
- The RTL bench fails for some seeds (3, 7, 8 and 9 on release 1.1; not run again) when
  Verilator starts every flop at a random value (`+verilator+rand+reset+2`): the slice's
  `held_q`, on a gated clock, sees no reset edge when the reset synchroniser starts at 0,
  and keeps its random start. Sign-off's runs (mutants from all ones, gate-level simulation
  from random starts) pass.
- The timing models (`oru_*.lib`) are written with each setup and hold constraint raised by
  what the 5% derates and the hand-off drivers' slew add to its paths, plus 20 ps for the
  clock pin, and `make check-views` fails wherever a model gives more setup or hold slack
  than the netlist. The models count each budget from one clock arrival at the reference
  register, which is pessimistic at the outputs; that pessimism is accepted. They are
  written without the block's input drivers, so a chip's clock driver is counted once.

## RTL freeze

The RTL was frozen at commit 10999e5 and changed once since, in commit 817650f, for the reason
that sign-off gave on the frozen RTL's layout (run `runs/d_frozen_route`): every worst setup
path started at a stream's `expected_q` behind its clock gate. The RTL is frozen again at
817650f; later changes need a reason from a report, a review or a failing test. Release
1.1 changed the gate calendar for review rows 21 to 29, and its list search's wide sums in
ea1766a for the setup misses of run m1. Release 1.2 mends the faults of review rows 30 to
36, and forms the list search's steps and hand-off values apart (0d0525e) for the setup
misses of run p1. At the
first routed pass's area of 1,999,664 um2 (cells and SRAMs), 56% utilisation at about 1.4:1
gives a core of 2236.32 x 1598.94 um and a die of 2256.48 x 1621.62 um, which the floorplan
uses.

## Use

The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog, KLayout, Tcl and the IHP SG13G2 kit.
`rumur` (Debian) runs the models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,coverage,mutants`, revision B's lock, design and bench on its patched copy, the bridge reset bench, then the flow through scan stitching with the floorplan, scan-shift, reset and early checks |
| `make bench-bridge` | The bridge reset bench, which forces flops inside the design at each reset |
| `make handoff-reference` | The registers nearest each clock's mean arrival on the final layout, which the hand-off SDCs name |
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
