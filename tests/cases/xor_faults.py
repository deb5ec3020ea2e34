# XOR check on faulty layouts

import os
import subprocess
import sys
import tempfile

import klayout.db as db

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "signoff", "check_xor.py")

# name, layer, datatype, whether the check must pass
CASES = [
    ("active_added", 1, 0, False),
    ("poly_added", 5, 0, False),
    ("contact_added", 6, 0, False),
    ("metal2_added", 10, 0, True),
]


def main():
    if len(sys.argv) != 2:
        print("usage: xor_faults.py REFERENCE.gds")
        return 2
    reference = sys.argv[1]
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, layer, datatype, must_pass in CASES:
            # Add one small box beyond the layout's corner, where no shape
            # of that layer can cover it.
            print(f"case {name}: writing the layout")
            layout = db.Layout()
            layout.read(reference)
            top = layout.top_cell()
            box = top.bbox()
            corner = db.Point(box.right + 1000, box.top + 1000)
            top.shapes(layout.layer(layer, datatype)).insert(db.Box(corner.x, corner.y, corner.x + 500, corner.y + 500))
            path = os.path.join(folder, f"{name}.gds")
            layout.write(path)

            print(f"case {name}: running the check")
            result = subprocess.run([sys.executable, CHECK, reference, path], capture_output=True, text=True)
            verdict = [line for line in result.stdout.splitlines() if line.startswith(("PASS xor", "FAIL xor"))]
            verdict = verdict[-1] if verdict else f"no verdict (exit {result.returncode})"
            if must_pass and result.returncode == 0 and verdict.startswith("PASS"):
                passed += 1
                print(f"case {name}: passed as it must ({verdict})")
            elif not must_pass and result.returncode == 1 and verdict.startswith("FAIL"):
                passed += 1
                print(f"case {name}: failed as it must ({verdict})")
            else:
                failed += 1
                print(f"case {name}: WRONG VERDICT ({verdict})")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
