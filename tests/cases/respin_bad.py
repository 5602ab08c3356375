"""The respin rules check must fail on broken copies of the respin DEF."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "eco", "check_respin.py")


def component_line(text, pattern):
    section = re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for line in section.splitlines():
        if re.match(pattern, line.strip()):
            return line
    sys.exit(f"FAIL respin-bad: no component matches {pattern}")


def moved(text):
    line = component_line(text, r"- u_seq/\S+ ")
    return text.replace(line, re.sub(r"\( (-?\d+) ", lambda m: f"( {int(m.group(1)) + 54} ", line, count=1), 1)


def resized(text):
    line = component_line(text, r"- \S+ BUFx2_ASAP7_75t_L ")
    return text.replace(line, line.replace("BUFx2_ASAP7_75t_L", "BUFx3_ASAP7_75t_L"), 1)


def removed(text):
    line = component_line(text, r"- \S+ FILLER")
    return text.replace(line + "\n", "", 1)


def tied(text):
    # a rewired spare's input goes back to its tie net
    match = re.search(r"\( (spare_quant\d_ao22_\d) A1 \)", text)
    if not match:
        sys.exit("FAIL respin-bad: no rewired quantizer spare")
    spare = match.group(1)
    group = re.match(r"(spare_quant\d)", spare).group(1)
    text = text.replace(f"( {spare} A1 )", "", 1)
    return re.sub(rf"(- {group}_tie_low )", rf"\1( {spare} A1 ) ", text, count=1)


def rewired_output(text):
    # a base cell's output moves to another net
    match = re.search(r"\( (u_seq/_\d+_) Y \)", text)
    if not match:
        sys.exit("FAIL respin-bad: no u_seq output pin")
    pin = match.group(0)
    text = text.replace(pin, "", 1)
    return re.sub(r"(- respin_res_data_63 )", rf"\1{pin} ", text, count=1)


# each broken copy must fail for its own reason
CASES = {"moved": (moved, "changed from"), "resized": (resized, "BUFx3"), "removed": (removed, "removed"),
         "tied": (tied, "still on the tie net"), "output": (rewired_output, "has its output")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.respin).read()
    failed = []
    for name, (breaker, reason) in CASES.items():
        broken = breaker(text)
        if broken == text:
            sys.exit(f"FAIL respin-bad: case {name} changed nothing")
        path = os.path.join(args.out, f"respin_{name}.def")
        with open(path, "w") as handle:
            handle.write(broken)
        result = subprocess.run([sys.executable, CHECK, args.base, path, "--report", path + ".txt"],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("FAIL") and reason in line]
        first = lines[0] if lines else "no FAIL line"
        if result.returncode == 0 or not lines:
            failed.append(name)
            print(f"FAIL respin-bad: the check does not fail the {name} copy for its reason ({reason})")
        else:
            print(f"PASS respin-bad: {name} copy fails: {first}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
