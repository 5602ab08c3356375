#!/usr/bin/env python3
"""Which spare cells of the base can be wired without touching the wires that a metal-only route keeps.

The router reaches an input pin, an M1 shape, through a VIA12 whose M2 pad sits on an M2 track over the pin. In a
metal-only respin every wire that the change does not touch stays, so an M2 wire of the base that runs along a
track over the pin, or ends within the end-to-end spacing of the pad, takes that track from the pin. A spare cell
is usable when each of its input pins keeps a free track, and two pins that lie too close for pads on one track
(closer than a pad's width and the end-to-end spacing) keep different ones. The wires of the spare groups' tie
nets do not count, since the change removes them from the pins that it rewires; every other net's wiring and the
M2 special wiring do.

Reads the base's DEF, the tech LEF (VIA pads, M2 width and spacing as set below) and the cell LEFs. Writes one
line for each spare cell that fails, 'blocked NAME: PIN TRACKS ...', with each pin's free tracks as offsets in its
row. Fails on a wiring statement, placement or pin shape that it does not read.
"""
import argparse
import itertools
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import held_def  # noqa: E402

# ASAP7 M2 in database units of 1 nm: end-to-end spacing (LEF58_SPACING ENDTOEND 0.031) and minimum spacing
END_TO_END = 31
SPACING = 18


def lef_rects(body, layer):
    """The rectangles on one layer of a LEF PORT or VIA body, in nanometres."""
    rects = []
    current = None
    for line in body.splitlines():
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "LAYER":
            current = tokens[1]
        elif tokens[0] == "RECT" and current == layer:
            values = [round(float(value) * 1000) for value in tokens[1:5]]
            rects.append(tuple(values))
        elif tokens[0] == "POLYGON" and current == layer:
            raise held_def.DefError(f"polygon on {layer} is not read")
    return rects


def tech_vias(path):
    """The M1 and M2 rectangles of each LEF via, relative to its point."""
    text = open(path).read()
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        vias[match.group(1)] = {"M1": lef_rects(match.group(2), "M1"), "M2": lef_rects(match.group(2), "M2")}
    return vias


def cell_pins(paths):
    """Each macro's size and the M1 rectangles of its signal input pins."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                if not re.search(r"DIRECTION INPUT", pin.group(2)) or re.search(r"USE (POWER|GROUND|CLOCK)",
                                                                                pin.group(2)):
                    continue
                pins[pin.group(1)] = lef_rects(pin.group(2), "M1")
            macros[match.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return macros


def place(rect, x, y, orient, width, height):
    x1, y1, x2, y2 = rect
    if orient == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "FS":
        return x + x1, y + height - y2, x + x2, y + height - y1
    if orient == "S":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    if orient == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    raise held_def.DefError(f"orientation {orient} is not read")


def m2_shapes(text, sections, vias, via_layers, free):
    """Every M2 rectangle of the DEF's wiring, but for the nets whose names match free."""
    shapes = []
    for tokens in held_def.entries(sections["NETS"].group(2)):
        name, _, wiring, _, rule = held_def.split_net(tokens)
        if free.match(name):
            continue
        if rule is not None:
            raise held_def.DefError(f"net {name}: non-default rule {rule} is not read")
        for layer, items in held_def.paths(name, wiring):
            last = None
            for kind, values in items:
                if kind == "point":
                    x, y, extension = held_def.resolve(values, last or (0, 0))
                    if extension is None:
                        extension = 9
                    if layer == "M2" and last is not None and (x, y) != last[:2]:
                        x1, x2 = min(x, last[0]), max(x, last[0])
                        y1, y2 = min(y, last[1]), max(y, last[1])
                        shapes.append((x1 - extension, y1 - 9, x2 + extension, y2 + 9))
                    last = (x, y)
                elif kind == "virtual":
                    x, y, _ = held_def.resolve(values, last or (0, 0))
                    last = (x, y)
                elif kind == "rect":
                    if layer == "M2":
                        dx1, dy1, dx2, dy2 = values
                        shapes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                else:
                    if values not in vias:
                        raise held_def.DefError(f"net {name}: via {values} is not in the tech LEF")
                    for x1, y1, x2, y2 in vias[values]["M2"]:
                        shapes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
                    layer = held_def.other_layer(values, layer, via_layers)
    special = re.compile(r"(?:ROUTED|NEW) M2 (\d+) (?:\+ SHAPE \S+ )?\( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    for line in sections["SPECIALNETS"].group(2).splitlines():
        if " M2 " not in line:
            continue
        match = special.search(line)
        if not match:
            if re.search(r"(?:ROUTED|NEW) M2 \d+ (?:\+ SHAPE \S+ )?\( \d+ \d+ \) \S+", line):
                continue  # a via at a point, on the rails, which the rail's own segment covers
            raise held_def.DefError(f"unread M2 special wiring: {line.strip()[:80]}")
        width = int(match.group(1))
        x1, y1 = int(match.group(2)), int(match.group(3))
        x2 = x1 if match.group(4) == "*" else int(match.group(4))
        y2 = y1 if match.group(5) == "*" else int(match.group(5))
        shapes.append((min(x1, x2) - width // 2, min(y1, y2) - width // 2, max(x1, x2) + width // 2,
                       max(y1, y2) + width // 2))
    return shapes



def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--free", default=r"^spare_\w*_tie_(low|high)$")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    order, widths, lef_vias = held_def.lef_layers(arguments.tech_lef)
    via_layers = dict(lef_vias)
    via_layers.update(held_def.def_vias(held_def.sections(open(arguments.def_file).read()).get("VIAS"), widths))
    vias = tech_vias(arguments.tech_lef)
    for name in ("VIA12", "VIA23"):
        if name not in vias or not vias[name]["M2"]:
            raise held_def.DefError(f"tech LEF has no {name} with an M2 pad")
    pad = vias["VIA12"]["M2"][0]
    enclosure = vias["VIA12"]["M1"][0]
    macros = cell_pins(arguments.cell_lef)
    text = open(arguments.def_file).read()
    if int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1)) != 1000:
        raise held_def.DefError("database units are not 1000 per micron")
    sections = held_def.sections(text)
    tracks = [(int(start), int(count), int(step)) for start, count, step in
              re.findall(r"^TRACKS Y (\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M)]
    if not tracks:
        raise held_def.DefError("no M2 tracks")

    components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(2)
    spares = []
    for entry in components.split(";"):
        tokens = entry.split()
        if len(tokens) < 2 or not tokens[1].startswith(arguments.prefix):
            continue
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            raise held_def.DefError(f"spare {tokens[1]} is not placed")
        if tokens[2] not in macros:
            raise held_def.DefError(f"spare {tokens[1]}: no LEF for {tokens[2]}")
        spares.append((tokens[1], tokens[2], int(match.group(1)), int(match.group(2)), match.group(3)))

    shapes = m2_shapes(text, sections, vias, via_layers, re.compile(arguments.free))
    rows = {}
    for shape in shapes:
        for row in range(shape[1] // 270, shape[3] // 270 + 1):
            rows.setdefault(row, []).append(shape)

    def track_list(y1, y2):
        found = []
        for start, count, step in tracks:
            first = max(0, -(-(y1 - start) // step))
            for index in range(first, count):
                value = start + index * step
                if value > y2:
                    break
                found.append(value)
        return sorted(found)

    def free_pads(rect):
        """The free M2 tracks over one M1 rectangle, each with the range of pad centres on it."""
        x1, y1, x2, y2 = rect
        cx1, cx2 = x1 - enclosure[0], x2 - enclosure[2]
        if cx2 < cx1:
            return {}
        pads = {}
        for track in track_list(y1 - enclosure[1], y2 - enclosure[3]):
            if track + enclosure[1] < y1 or track + enclosure[3] > y2:
                continue
            lo, hi = cx1 + pad[0] - END_TO_END, cx2 + pad[2] + END_TO_END
            low, high = track + pad[1] - SPACING, track + pad[3] + SPACING
            blocked = any(s[0] < hi and s[2] > lo and s[1] < high and s[3] > low
                          for row in (track // 270 - 1, track // 270, track // 270 + 1)
                          for s in rows.get(row, []))
            if not blocked:
                pads[track] = (cx1, cx2)
        return pads

    pad_width = pad[2] - pad[0]
    blocked_lines = []
    checked = 0
    for name, master, x, y, orient in spares:
        width, height, pins = macros[master]
        if not pins:
            continue
        checked += 1
        options = {}
        for pin, rects in pins.items():
            merged = {}
            for rect in rects:
                for track, (lo, hi) in free_pads(place(rect, x, y, orient, width, height)).items():
                    old = merged.get(track)
                    merged[track] = (lo, hi) if old is None else (min(old[0], lo), max(old[1], hi))
            options[pin] = merged
        names = sorted(options)

        def apart(first, second, track):
            a, b = options[first][track], options[second][track]
            return max(b[1] - a[0], a[1] - b[0]) >= pad_width + END_TO_END

        feasible = False
        for choice in itertools.product(*(sorted(options[pin]) for pin in names)):
            if all(choice[i] != choice[j] or apart(names[i], names[j], choice[i])
                   for i in range(len(names)) for j in range(i + 1, len(names))):
                feasible = True
                break
        if not feasible:
            detail = " ".join(f"{pin} {','.join(str(t - y) for t in sorted(options[pin])) or '-'}" for pin in names)
            blocked_lines.append(f"blocked {name}: {detail}")
    with open(arguments.out, "w") as channel:
        for line in blocked_lines:
            channel.write(line + "\n")
    print(f"spare cells with input pins: {checked}, blocked by held M2 wires: {len(blocked_lines)}")


if __name__ == "__main__":
    try:
        main()
    except held_def.DefError as error:
        print(f"Error: {error}", file=sys.stderr)
        sys.exit(1)
