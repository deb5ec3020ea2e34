# Fault cases of the windowed run of the DRC deck's extra part (check_deck_tiles.py)
#
# Each case runs signoff/check_deck_tiles.py on a few small windows of the
# given GDS (the one that sign-off's DRC reads) and states what it must give:
#   clean     the layout as it is, windows cut through the logic: must pass,
#             so the markers that the cut makes are not counted
#   faults    two faults added left of the die: a P+ Activ island in an
#             NWell with no tie within 20 um (LU.a, a latch-up rule of the
#             extra part) and a Metal1 square of 0.04 um2 (M1.d) whose centre
#             lies on the line between two windows' cores: must fail, with
#             LU.a found and M1.d counted once
#   no_cell   a top cell name that the GDS lacks: must fail
#   no_deck   a kit path without the deck: must fail
#
# usage: deck_tiles_faults.py GDS OUTDIR

import json
import os
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "check_deck_tiles.py")


def check(gds, top, outdir, area, env=None):
    command = [sys.executable, CHECK, gds, top, outdir, "2", "1", "40", "2", area]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
    print(run.stdout.rstrip())
    result = os.path.join(outdir, "result.json")
    return run.returncode, json.load(open(result)) if os.path.isfile(result) else None


def main():
    if len(sys.argv) != 3:
        print("usage: deck_tiles_faults.py GDS OUTDIR")
        return 2
    gds, outdir = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    os.makedirs(outdir, exist_ok=True)
    passed, failed = 0, 0

    def verdict(name, good, why):
        nonlocal passed, failed
        print(f"case {name}: {'as required' if good else 'NOT as required'} ({why})")
        if good:
            passed += 1
        else:
            failed += 1

    code, result = check(gds, "oru", os.path.join(outdir, "clean"), "0,280,150,380")
    verdict("clean", code == 0 and result is not None and not result["failed"],
            f"exit {code}, must be 0")

    layout = db.Layout()
    layout.read(gds)
    top = layout.cell("oru")
    top.shapes(layout.layer(31, 0)).insert(db.DBox(-100.0, 300.0, -40.0, 360.0))   # NWell
    top.shapes(layout.layer(1, 0)).insert(db.DBox(-71.0, 329.0, -69.0, 331.0))     # Activ
    top.shapes(layout.layer(14, 0)).insert(db.DBox(-71.5, 328.5, -68.5, 331.5))    # pSD
    # the die then spans x from -100, so the two cores meet at x = -30
    top.shapes(layout.layer(8, 0)).insert(db.DBox(-30.1, 340.0, -29.9, 340.2))     # Metal1
    faulty = os.path.join(outdir, "faulty.gds")
    layout.write(faulty)
    code, result = check(faulty, "oru", os.path.join(outdir, "faults"), "-110,280,40,380")
    os.remove(faulty)
    markers = result["markers"] if result else {}
    lu, m1 = len(markers.get("LU.a", [])), len(markers.get("M1.d", []))
    verdict("faults", code == 1 and result is not None and not result["failed"] and lu >= 1 and m1 == 1,
            f"exit {code}, LU.a {lu}, M1.d {m1}; must be 1, at least 1, exactly 1")

    code, _ = check(gds, "no_such_cell", os.path.join(outdir, "no_cell"), "0,280,150,380")
    verdict("no_cell", code == 1, f"exit {code}, must be 1")

    env = dict(os.environ, PDK_ROOT=os.path.join(outdir, "no_kit"))
    code, _ = check(gds, "oru", os.path.join(outdir, "no_deck"), "0,280,150,380", env)
    verdict("no_deck", code != 0, f"exit {code}, must not be 0")

    print(f"deck-tiles fault cases: {passed} as required, {failed} not")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
