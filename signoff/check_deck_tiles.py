# ORU: the DRC deck's extra rule part, run in windows
#
# The kit's maximal rule set (the DRC deck's extra part, latch-up included)
# runs flat on one thread in signoff/oru_deck.toml, and on this die it takes
# about 5 hours: one of its derived layers (the abutted substrate ties) takes
# time that grows with the square of the rows' length. This check runs the
# same deck, unchanged, on overlapping windows of the GDS that sign-off's DRC
# reads (the kit's SRAMs there are abstracts), in about 25 minutes, for use
# between layouts. It is the project's check; the flat run is the record.
#
# The die is cut into NX x NY core boxes. Each is clipped with a border, run
# flat on one thread, and a marker counts once: in the window whose core box
# holds the centre of the marker's bounding box (left and bottom edges
# included). The deck's longest reach is 20 um (LU.a), so a border of 40 um
# gives every core point its full context; markers that the cut makes lie
# within the border and are counted apart, not as findings. A window whose
# deck run fails, or whose report is missing or has a marker without a shape,
# fails the check.
#
# usage: check_deck_tiles.py GDS TOP OUTDIR NX NY BORDER_UM JOBS [X0,Y0,X1,Y1]
#
# The optional box (um) limits the cores to a part of the die, for the fault
# cases; its windows still reach the die around it by the border.

import concurrent.futures
import json
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

DECK = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"


def deck_path():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("FAIL deck-tiles: PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2", DECK)
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL deck-tiles: no deck at {path}")
    return path


def clip(gds, top, out, window):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"{gds} has no cell {top}")
    clipped = layout.clip(cell.cell_index(), window)
    cell.name = top + "_whole"
    layout.cell(clipped).name = top
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(out, options)


def run_window(job):
    name, gds, top, outdir, window, deck = job
    part = os.path.join(outdir, name + ".gds")
    report = os.path.join(outdir, name + ".lyrdb")
    log = os.path.join(outdir, name + ".log")
    try:
        clip(gds, top, part, window)
    except Exception as error:  # a window that can't be cut fails the check
        return name, f"clip: {error}"
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + part, "-rd", "report=" + report,
               "-rd", "topcell=" + top, "-rd", "top_cell=" + top, "-rd", "threads=1", "-rd", "thr=1",
               "-rd", "run_mode=flat", "-rd", "log=" + log, "-rd", "no_recommended=false"]
    with open(os.path.join(outdir, name + ".out"), "w") as out:
        code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    os.remove(part)
    if code != 0:
        return name, f"deck exit {code}"
    if not os.path.isfile(report):
        return name, "no report"
    return name, None


def window_markers(report, core):
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {c.rdb_id(): c.name() for c in database.each_category()}
    found, cut = [], 0
    for item in database.each_item():
        box = db.DBox()
        for value in item.each_value():
            for kind in ("polygon", "edge_pair", "box", "edge", "path"):
                if getattr(value, "is_" + kind)():
                    box += getattr(value, kind)().bbox()
        if box.empty():
            raise RuntimeError(f"{report}: a marker of {categories[item.category_id()]} has no shape")
        centre = box.center()
        if core.left <= centre.x < core.right and core.bottom <= centre.y < core.top:
            found.append((categories[item.category_id()], round(centre.x, 3), round(centre.y, 3)))
        else:
            cut += 1
    return found, cut


def main():
    if len(sys.argv) not in (8, 9):
        print("usage: check_deck_tiles.py GDS TOP OUTDIR NX NY BORDER_UM JOBS [X0,Y0,X1,Y1]")
        return 2
    gds, top, outdir = os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3])
    nx, ny, border, jobs = int(sys.argv[4]), int(sys.argv[5]), float(sys.argv[6]), int(sys.argv[7])
    deck = deck_path()
    if not os.path.isfile(gds):
        print(f"FAIL deck-tiles: no GDS at {gds}")
        return 1
    os.makedirs(outdir, exist_ok=True)
    layout = db.Layout()
    layout.read(gds)
    if layout.cell(top) is None:
        print(f"FAIL deck-tiles: {gds} has no cell {top}")
        return 1
    die = layout.cell(top).dbbox()
    area = die
    if len(sys.argv) == 9:
        area = db.DBox(*[float(v) for v in sys.argv[8].split(",")]) & die
        if area.empty():
            print(f"FAIL deck-tiles: the box {sys.argv[8]} misses the die")
            return 1
    cores, work = {}, []
    for i in range(nx):
        for j in range(ny):
            core = db.DBox(area.left + area.width() * i / nx, area.bottom + area.height() * j / ny,
                           area.left + area.width() * (i + 1) / nx, area.bottom + area.height() * (j + 1) / ny)
            # the last column and row take the area's right and top edges in
            if i == nx - 1:
                core.right = area.right + (1 if area.right == die.right else 0)
            if j == ny - 1:
                core.top = area.top + (1 if area.top == die.top else 0)
            name = f"w{i}_{j}"
            cores[name] = core
            work.append((name, gds, top, outdir, core.enlarged(border, border) & die, deck))
    print(f"deck-tiles: {gds} ({top}, {die.width():.2f} x {die.height():.2f} um), cores over "
          f"({area.left:.2f}, {area.bottom:.2f}; {area.right:.2f}, {area.top:.2f}), "
          f"{nx} x {ny} windows, border {border} um, {jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        done = list(pool.map(run_window, work))
    result = {"gds": gds, "deck": deck, "windows": len(work), "border_um": border,
              "failed": {}, "markers": {}, "cut_markers": 0}
    for name, error in done:
        if error is None:
            try:
                found, cut = window_markers(os.path.join(outdir, name + ".lyrdb"), cores[name])
            except RuntimeError as problem:
                error = str(problem)
        if error is not None:
            result["failed"][name] = error
            print(f"window {name}: FAIL ({error})")
            continue
        result["cut_markers"] += cut
        for rule, x, y in found:
            result["markers"].setdefault(rule, []).append([x, y, name])
    with open(os.path.join(outdir, "result.json"), "w") as out:
        json.dump(result, out, indent=1)
    count = sum(len(places) for places in result["markers"].values())
    for rule in sorted(result["markers"]):
        places = result["markers"][rule]
        print(f"rule {rule}: {len(places)} marker(s), first at ({places[0][0]}, {places[0][1]}) in {places[0][2]}")
    print(f"windows {len(work)}, failed {len(result['failed'])}, markers {count}, "
          f"markers from the cut (not counted) {result['cut_markers']}")
    if result["failed"] or count:
        print("FAIL deck-tiles")
        return 1
    print("PASS deck-tiles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
