# Crochet-ORU

Crochet-ORU is the TSN ordered-release and gate-scheduling unit of an eight-port industrial
switch. It puts the frames of up to 64 sequence-numbered streams back in order, returns
duplicates and out-of-window handles, and releases each head on its port inside the port's
IEEE 802.1Qbv gate windows. It is one flat block in IHP SG13G2 at 125 MHz with six SRAMs.

![Trial placement](runs/a_trial_place/place_small.png)

The design is **not signed off**. The figures below come from commit 482e5dc and the runs
named in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Ingress rate | 100 per 100 cycles | 100 | bench, workload |
| Release peak | 4 a cycle | 4 | bench, credits |
| Successor interval less one | at most 5 | 4 | bench, credits |
| Cells | about 32,000 | 65,675 logic cells at 64 streams, 50,524 at 40 | a_trial_place, s40_synth |
| Setup at the slow corner, placed | within 5% (-0.40 ns) | -0.396 ns | a_trial_place |
| Utilisation | 56% | 64% on 2130 x 1520 um; outline widened to 2281 x 1633 um, not yet placed | a_trial_place |
| Macro area | 762,000 um2 | six macros placed | a_trial_place |
| Routing, DRC, LVS, IR drop, spares after routing | see the specification | not run | |

## Open
- Bench: 11 of 14 items pass; ordering, gates and resets are listed in `tb/pending`.
  Coverage and mutants wait for a passing bench.
- NUM_STREAMS is still 64; the sizing rule gives 40 (nearest 32,000 cells), which the bench
  must support first.
- No clock tree, routing, GDS or full sign-off run yet. The RTL is not frozen.

## Use
The tools needed are the machine's `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts, Yosys, Verilator and the IHP SG13G2 kit. `rumur` (Debian) runs the
models.

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants` and the flow through global placement with its floorplan and early checks |
| `make place` | Synthesis through placement under `build/flow` |
| `make bench` | The bench as sign-off runs it |
| `make model` | The Murphi models (outside CI) |

Documents are in `doc/`: the specification, the interface, the review table, the
integration notes and the model checking.
