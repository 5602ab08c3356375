#!/usr/bin/env python3
# OpenSTA uses only the first of two arcs between the same pins, so the earliest clock-to-output arcs go into a
# library of their own (gre_CORNER_early.lib), which a level above reads for min analysis (read_liberty -min).
# Both libraries carry the same setup and hold arcs and pin load ranges.

import argparse
import math
import re
import sys

INFINITE = 1e20


def fail(message):
    sys.exit(f"Error: views_lib.py: {message}")


def read_figures(paths):
    """Figures of one corner, one file a point of the sweep."""
    figures = {"clocks": {}, "ports": {}, "points": {}}
    for path in paths:
        header = {"clocks": {}, "ports": {}}
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind in ("slews", "loads"):
                    values = [float(value) for value in fields[1:]]
                    if figures.setdefault(kind, values) != values:
                        fail(f"{path}: {kind} differ from the other points'")
                elif kind == "clock":
                    header["clocks"][fields[1]] = float(fields[2])
                elif kind == "port" and fields[3] == "input":
                    header["ports"][fields[1]] = ("input", fields[2], float(fields[4]), float(fields[5]))
                elif kind == "port" and fields[3] == "output":
                    header["ports"][fields[1]] = ("output", fields[2], None, None)
                elif kind == "point":
                    values = [math.inf if value in ("INF", "-INF") else float(value) for value in fields[4:]]
                    if len(values) != 8:
                        fail(f"{path} line {number}: {len(values)} figures, 8 expected")
                    figures["points"].setdefault(fields[3], []).append(values)
                else:
                    fail(f"{path} line {number}: unknown line")
        for key in ("clocks", "ports"):
            if figures[key] and figures[key] != header[key]:
                fail(f"{path}: {key} differ from the other points'")
            figures[key] = header[key]
    for key in ("slews", "loads"):
        if key not in figures:
            fail(f"no {key} in the figures")
    if len(paths) != len(figures["slews"]):
        fail(f"{len(paths)} files of figures for {len(figures['slews'])} points")
    for port, points in figures["points"].items():
        if len(points) != len(figures["slews"]):
            fail(f"{port} has {len(points)} points, {len(figures['slews'])} expected")
    if set(figures["points"]) != set(figures["ports"]):
        fail("ports and points differ")
    return figures


def timed(values):
    """None if untimed at every point, the list if timed at every point."""
    untimed = [abs(value) > INFINITE for value in values]
    if all(untimed):
        return None
    if any(untimed):
        fail(f"timed at some points only: {values}")
    return values


def row(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table(name, template, index, values, indent):
    pad = " " * indent
    return [f"{pad}{name}({template}) {{",
            f'{pad}  index_1("{row(index)}");',
            f'{pad}  values("{row(values)}");',
            f"{pad}}}"]


def input_pin(port, entry, points, figures):
    _, clock, pin_cap, total_cap = entry
    period = figures["clocks"][clock]
    slews = figures["slews"]
    lines = [f'    pin("{port}") {{',
             "      direction : input;",
             f"      capacitance : {total_cap:.4f};",
             f"      rise_capacitance : {total_cap:.4f};",
             f"      fall_capacitance : {total_cap:.4f};",
             f"      rise_capacitance_range ({pin_cap:.4f}, {total_cap:.4f});",
             f"      fall_capacitance_range ({pin_cap:.4f}, {total_cap:.4f});"]
    # setup = period - setup slack, hold = - hold slack, with the data at the pin at zero
    setup_rise = timed([point[0] for point in points])
    setup_fall = timed([point[1] for point in points])
    hold_rise = timed([point[2] for point in points])
    hold_fall = timed([point[3] for point in points])
    for kind, rise, fall, convert in (
            ("setup_rising", setup_rise, setup_fall, lambda slack: period - slack),
            ("hold_rising", hold_rise, hold_fall, lambda slack: -slack)):
        if rise is None and fall is None:
            continue
        lines += ["      timing() {",
                  f'        related_pin : "{clock}";',
                  f"        timing_type : {kind};"]
        if rise is not None:
            lines += table("rise_constraint", "model_slew", slews, [convert(value) for value in rise], 8)
        if fall is not None:
            lines += table("fall_constraint", "model_slew", slews, [convert(value) for value in fall], 8)
        lines.append("      }")
    lines.append("    }")
    return lines


def output_pin(port, entry, points, figures, early):
    clock = entry[1]
    period = figures["clocks"][clock]
    loads = figures["loads"]
    lines = [f'    pin("{port}") {{',
             "      direction : output;",
             "      capacitance : 0.0000;"]
    if early:
        # earliest arrival = hold slack against a zero output delay
        rise = timed([point[2] for point in points])
        fall = timed([point[3] for point in points])
        rise_slew = [point[6] for point in points]
        fall_slew = [point[7] for point in points]
        arrival = lambda slack: slack
    else:
        # latest arrival = period - setup slack
        rise = timed([point[0] for point in points])
        fall = timed([point[1] for point in points])
        rise_slew = [point[4] for point in points]
        fall_slew = [point[5] for point in points]
        arrival = lambda slack: period - slack
    if rise is not None or fall is not None:
        if rise is None or fall is None:
            fail(f"{port}: timed on one edge only")
        lines += ["      timing() {",
                  f'        related_pin : "{clock}";',
                  "        timing_type : rising_edge;"]
        lines += table("cell_rise", "model_load", loads, [arrival(value) for value in rise], 8)
        lines += table("rise_transition", "model_load", loads, rise_slew, 8)
        lines += table("cell_fall", "model_load", loads, [arrival(value) for value in fall], 8)
        lines += table("fall_transition", "model_load", loads, fall_slew, 8)
        lines.append("      }")
    lines.append("    }")
    return lines


def rewrite(base, figures, name, early):
    """The base model with the port pins replaced; clock, supply and case-analysis pins stay as written."""
    lines = base.split("\n")
    out = [f"/* generated by flow/views.tcl and flow/views_lib.py with the {'earliest' if early else 'latest'} "
           "clock-to-output arcs; do not edit */"]
    written = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"library \(", line):
            line = re.sub(r"^library \([^)]*\)", f"library ({name})", line)
        if re.match(r"\s*cell\s*\(", line):
            out += ["  lu_table_template(model_slew) {",
                    "    variable_1 : constrained_pin_transition;",
                    f'    index_1("{row(figures["slews"])}");',
                    "  }",
                    "  lu_table_template(model_load) {",
                    "    variable_1 : total_output_net_capacitance;",
                    f'    index_1("{row(figures["loads"])}");',
                    "  }"]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match and match.group(1) in figures["ports"]:
            port = match.group(1)
            depth = 0
            while True:
                depth += lines[index].count("{") - lines[index].count("}")
                if depth == 0:
                    break
                index += 1
            entry = figures["ports"][port]
            points = figures["points"][port]
            if entry[0] == "input":
                out += input_pin(port, entry, points, figures)
            else:
                out += output_pin(port, entry, points, figures, early)
            written.add(port)
        else:
            out.append(line)
        index += 1
    missing = set(figures["ports"]) - written
    if missing:
        fail(f"ports not in the base model: {sorted(missing)}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="write_timing_model's library of the corner")
    parser.add_argument("--figures", required=True, nargs="+", help="port figures of the corner, one file a point")
    parser.add_argument("--library", required=True, help="library name, such as gre_SS")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    with open(arguments.base) as channel:
        base = channel.read()
    for early, path, suffix in ((False, arguments.late, ""), (True, arguments.early, "_early")):
        with open(path, "w") as channel:
            channel.write(rewrite(base, figures, arguments.library + suffix, early))


if __name__ == "__main__":
    main()
