"""The layer XOR must fail on a copy of the base GDS with one gate-layer shape added."""

import argparse
import os
import subprocess
import sys

import klayout.db as db

XOR = os.path.join(os.path.dirname(__file__), "..", "..", "eco", "xor.py")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.base)
    top = layout.top_cells()[0]
    gate = layout.layer(7, 0)
    box = top.bbox()
    x = box.left + box.width() // 2
    y = box.bottom + box.height() // 2
    top.shapes(gate).insert(db.Box(x, y, x + int(0.018 / layout.dbu), y + int(0.2 / layout.dbu)))
    path = os.path.join(args.out, "gate_added.gds")
    layout.write(path)

    result = subprocess.run([sys.executable, XOR, args.base, path, "--report", path + ".txt"],
                            capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if "not allowed" in line or line.startswith("FAIL")]
    if result.returncode == 0:
        print("FAIL xor-bad: the XOR passes a GDS with a gate shape added")
        return 1
    print("PASS xor-bad: the copy with a gate shape added fails: " + "; ".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
