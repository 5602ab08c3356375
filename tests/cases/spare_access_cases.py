# spare access rule on small DEFs: two spare AO22 in one row under held M2 wires

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "eco", "spare_access.py")
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH = os.path.join(LEF, "asap7_tech_1x_201209.lef")
CELLS = os.path.join(LEF, "asap7sc7p5t_28_R_1x_220121a.lef")

# row at y 2700; the AO22's B1 and B2 pins reach the tracks at row + 81, 117 and 153 only
ROW = 2700
SPARES = {"spare_g1_ao22_1": 1080, "spare_g1_ao22_2": 2160}


def write_def(path, nets, via="VIA12"):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN t ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 5400 5400 ) ;"]
    for offset in (45, 81, 117, 153, 189, 225):
        lines.append(f"TRACKS Y {offset} DO 20 STEP 270 LAYER M2 ;")
    lines.append(f"COMPONENTS {len(SPARES)} ;")
    for name, x in SPARES.items():
        lines.append(f"- {name} AO22x1_ASAP7_75t_R + PLACED ( {x} {ROW} ) N ;")
    lines += ["END COMPONENTS", "SPECIALNETS 0 ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
    for name, tracks in nets.items():
        wiring = []
        for track in tracks:
            y = ROW + track
            wiring.append(f"M2 ( 1000 {y} ) ( 3000 {y} )")
        wiring.append(f"M1 ( 1000 {ROW + tracks[0]} ) {via}")
        lines.append(f"- {name} + ROUTED " + "\n  NEW ".join(wiring) + " ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def run(folder, name, nets, via="VIA12"):
    path = os.path.join(folder, f"{name}.def")
    out = os.path.join(folder, f"{name}.txt")
    write_def(path, nets, via)
    result = subprocess.run([sys.executable, SCRIPT, path, "--tech-lef", TECH, "--cell-lef", CELLS, "--out", out],
                            capture_output=True, text=True)
    blocked = set()
    if result.returncode == 0:
        for line in open(out):
            blocked.add(line.split()[1].rstrip(":"))
    return result.returncode, blocked, result.stdout + result.stderr


def main():
    failures = []
    cases = [
        # name, held nets and their tracks, the blocked spares expected
        ("free", {}, set()),
        ("one_track", {"n1": [117]}, set()),
        ("two_tracks", {"n1": [117, 153]}, set(SPARES)),
        ("tie_net_only", {"spare_g1_tie_low": [81, 117, 153]}, set()),
        ("three_tracks", {"n1": [81], "n2": [117], "n3": [153]}, set(SPARES)),
    ]
    with tempfile.TemporaryDirectory() as folder:
        for name, nets, expected in cases:
            code, blocked, output = run(folder, name, nets)
            if code != 0:
                failures.append(f"{name}: exit {code}: {output.strip()}")
            elif blocked != expected:
                failures.append(f"{name}: blocked {sorted(blocked)}, expected {sorted(expected)}")
            else:
                print(f"PASS spare-access {name}: blocked {sorted(blocked)}")
        code, _, output = run(folder, "unknown_via", {"n1": [117]}, via="VIA99")
        if code == 0:
            failures.append("unknown_via: a via missing from the tech LEF was read")
        else:
            print(f"PASS spare-access unknown_via: fails ({output.strip().splitlines()[-1]})")
    for failure in failures:
        print(f"FAIL spare-access {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
