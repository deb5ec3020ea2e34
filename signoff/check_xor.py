# ORU base layer XOR

import sys

import klayout.db as db

# Metal1 and above with their vias, in every datatype. All other layers
# (wells, active, poly, implants, contacts and the rest) must not change.
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def main():
    if len(sys.argv) != 3:
        print("usage: check_xor.py REFERENCE.gds REVISED.gds")
        return 2
    reference_path, revised_path = sys.argv[1:]

    # Read both files into one layout, the second with its cells renamed, so
    # that the XOR runs on the hierarchy in one shape store.
    layout = db.Layout()
    layout.read(reference_path)
    reference_top = layout.top_cell()
    reference_cells = {cell.cell_index() for cell in layout.each_cell()}
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.RenameCell
    layout.read(revised_path, options)
    revised_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in reference_cells]
    if len(revised_tops) != 1:
        print(f"FAIL xor: {revised_path} gives {len(revised_tops)} new top cells")
        return 1
    revised_top = revised_tops[0]
    print(f"reference {reference_path} ({reference_top.name}), revised {revised_path} ({revised_top.name})")

    store = db.DeepShapeStore()
    store.threads = 4
    compared = 0
    differing = 0
    skipped = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS:
            skipped.append(f"{info.layer}/{info.datatype}")
            continue
        reference = db.Region(reference_top.begin_shapes_rec(index), store)
        revised = db.Region(revised_top.begin_shapes_rec(index), store)
        difference = (reference ^ revised).count()
        compared += 1
        status = "same" if difference == 0 else f"{difference} differences"
        print(f"layer {info.layer}/{info.datatype}: {reference.count()} and {revised.count()} shapes, {status}")
        if difference:
            differing += 1

    print(f"metal and via layers left out: {' '.join(sorted(skipped))}")
    if compared == 0:
        print("FAIL xor: no layer below Metal1 was found")
        return 1
    if differing:
        print(f"FAIL xor: {differing} of {compared} layers below Metal1 differ")
        return 1
    print(f"PASS xor: {compared} layers below Metal1 are identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
