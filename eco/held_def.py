#!/usr/bin/env python3
"""DEF rewriting for a metal-only route that holds every other wire.

special: every net of IN.def that has wiring moves to SPECIALNETS, its wiring written as special wiring of the
same shapes (explicit width and end extension per segment, vias at their points, patches as rectangles). The
nets without wiring, the changed nets of the respin, stay regular. A router reading the result routes only those
and sees every other wire as a fixed shape that it cannot move.

wires: the wiring of the named regular nets of a routed DEF, written one item per line for eco/respin.tcl to
encode into the database (path LAYER / point X Y [EXT] / via NAME / rect DX1 DY1 DX2 DY2).

Both fail on any wiring statement that they do not read.
"""
import argparse
import re
import sys


class DefError(Exception):
    pass


def lef_layers(path):
    """Routing layers in order with their default widths in microns, and each via's routing layers."""
    text = open(path).read()
    order = []
    widths = {}
    kinds = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE (\S+) ;", body, re.M)
        kinds[name] = kind.group(1) if kind else ""
        if kinds[name] == "ROUTING":
            width = re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M)
            if not width:
                raise DefError(f"routing layer {name} has no width")
            order.append(name)
            widths[name] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
        layers = re.findall(r"^\s*LAYER (\S+) ;", match.group(2), re.M)
        vias[match.group(1)] = [layer for layer in layers if layer in widths]
    return order, widths, vias


def sections(text):
    """The text of each named DEF section, with its span."""
    found = {}
    for name in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if match:
            found[name] = match
    return found


def def_vias(section, widths):
    """The routing layers of each via that the DEF defines."""
    vias = {}
    if section is None:
        return vias
    for entry in section.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError(f"unread VIAS entry: {entry.strip()[:80]}")
        name = tokens[1]
        layers = []
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            layers = [tokens[at + 1], tokens[at + 3]]
        else:
            for at, token in enumerate(tokens):
                if token in ("RECT", "POLYGON") and tokens[at + 1] in widths and tokens[at + 1] not in layers:
                    layers.append(tokens[at + 1])
        if len(layers) != 2:
            raise DefError(f"via {name}: routing layers {layers}")
        vias[name] = layers
    return vias


def ndr_widths(section, units):
    """Each non-default rule's width per layer, in database units."""
    rules = {}
    if section is None:
        return rules
    for entry in section.group(2).split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError(f"unread NONDEFAULTRULES entry: {entry.strip()[:80]}")
        layers = {}
        at = 0
        while at < len(tokens):
            if tokens[at] == "LAYER":
                name = tokens[at + 1]
                if tokens[at + 2] != "WIDTH":
                    raise DefError(f"rule {tokens[1]} layer {name}: no width")
                layers[name] = int(tokens[at + 3])
                at += 4
            else:
                at += 1
        rules[tokens[1]] = layers
    return rules


def entries(body):
    """The statements of a NETS or SPECIALNETS section, each a token list."""
    statements = []
    for entry in body.split(";"):
        tokens = entry.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise DefError(f"unread net entry: {entry.strip()[:80]}")
        statements.append(tokens)
    return statements


def split_net(tokens):
    """The net's name, its connections, its wiring statements and its other attributes."""
    at = 2
    connections = []
    while at < len(tokens) and tokens[at] != "+":
        if tokens[at] == "(":
            end = tokens.index(")", at)
            connections.append(" ".join(tokens[at:end + 1]))
            at = end + 1
        else:
            raise DefError(f"net {tokens[1]}: unread token {tokens[at]}")
    wiring = []
    others = []
    rule = None
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError(f"net {tokens[1]}: unread token {tokens[at]}")
        end = at + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        attribute = tokens[at + 1:end]
        if attribute[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(attribute)
        elif attribute[0] == "NONDEFAULTRULE":
            rule = attribute[1]
            others.append(attribute)
        elif attribute[0] in ("USE", "SOURCE", "WEIGHT", "FIXEDBUMP", "PATTERN", "ESTCAP", "PROPERTY"):
            others.append(attribute)
        else:
            raise DefError(f"net {tokens[1]}: unread attribute {attribute[0]}")
        at = end
    return tokens[1], connections, wiring, others, rule


def paths(name, wiring):
    """Each path of a regular wiring statement: its layer and its items in order."""
    found = []
    for statement in wiring:
        tokens = statement[1:]
        at = 0
        while at < len(tokens):
            if tokens[at] == "NEW":
                at += 1
            layer = tokens[at]
            at += 1
            while at < len(tokens) and tokens[at] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[at] != "TAPER":
                    raise DefError(f"net {name}: {tokens[at]} is not read")
                at += 1
            items = []
            while at < len(tokens) and tokens[at] != "NEW":
                token = tokens[at]
                if token == "(":
                    end = tokens.index(")", at)
                    items.append(("point", tokens[at + 1:end]))
                    at = end + 1
                elif token == "RECT":
                    if tokens[at + 1] != "(" or tokens[at + 6] != ")":
                        raise DefError(f"net {name}: unread RECT")
                    items.append(("rect", [int(value) for value in tokens[at + 2:at + 6]]))
                    at += 7
                elif token == "VIRTUAL":
                    end = tokens.index(")", at)
                    items.append(("virtual", tokens[at + 2:end]))
                    at = end + 1
                elif token == "MASK":
                    raise DefError(f"net {name}: MASK is not read")
                else:
                    items.append(("via", token))
                    at += 1
            found.append((layer, items))
    return found


def resolve(values, last):
    """A DEF point with '*' taken from the last point, and its extension if given."""
    if len(values) not in (2, 3):
        raise DefError(f"point {values}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return x, y, extension


def other_layer(via, layer, vias):
    layers = vias.get(via)
    if layers is None:
        raise DefError(f"via {via} is not defined")
    if layer not in layers:
        raise DefError(f"via {via} has no layer {layer}")
    return layers[1] if layers[0] == layer else layers[0]


def special_wiring(name, wiring, width_of, vias):
    """Special wiring for the shapes of a regular net's wiring."""
    parts = []
    for layer, items in paths(name, wiring):
        last = None
        for kind, values in items:
            if kind == "point":
                x, y, extension = resolve(values, last or (0, 0))
                width = width_of(layer)
                if extension is None:
                    extension = width // 2
                if last is not None and last[3] == layer and (x, y) != (last[0], last[1]):
                    parts.append(f"{layer} {width} ( {last[0]} {last[1]} {last[2]} ) ( {x} {y} {extension} )")
                last = (x, y, extension, layer)
            elif kind == "virtual":
                x, y, _ = resolve(values, last or (0, 0))
                last = (x, y, width_of(layer) // 2, layer)
            elif kind == "rect":
                if last is None:
                    raise DefError(f"net {name}: RECT before a point")
                dx1, dy1, dx2, dy2 = values
                parts.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            else:
                if last is None:
                    raise DefError(f"net {name}: via {values} before a point")
                parts.append(f"{layer} 0 ( {last[0]} {last[1]} ) {values}")
                layer = other_layer(values, layer, vias)
                last = (last[0], last[1], width_of(layer) // 2, layer)
    routed = [part for part in parts if isinstance(part, str)]
    rects = [part for part in parts if not isinstance(part, str)]
    text = []
    if routed:
        text.append("+ ROUTED " + "\n    NEW ".join(routed))
    for _, layer, x1, y1, x2, y2 in rects:
        text.append(f"+ RECT {layer} ( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )")
    return text


def special(arguments):
    order, widths, lef_vias = lef_layers(arguments.tech_lef)
    text = open(arguments.input).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    found = sections(text)
    if "NETS" not in found or "SPECIALNETS" not in found:
        raise DefError("no NETS or SPECIALNETS section")
    vias = dict(lef_vias)
    vias.update(def_vias(found.get("VIAS"), widths))
    rules = ndr_widths(found.get("NONDEFAULTRULES"), units)
    default = {layer: int(round(width * units)) for layer, width in widths.items()}

    held = []
    kept = []
    for tokens in entries(found["NETS"].group(2)):
        name, connections, wiring, others, rule = split_net(tokens)
        if not wiring:
            kept.append(tokens)
            continue
        rule_widths = rules.get(rule, {}) if rule else {}
        if rule and rule not in rules:
            raise DefError(f"net {name}: rule {rule} is not defined")

        def width_of(layer):
            if layer not in default:
                raise DefError(f"net {name}: layer {layer} is not a routing layer")
            return rule_widths.get(layer, default[layer])

        body = [f"- {name} " + " ".join(connections)]
        body.extend(special_wiring(name, wiring, width_of, vias))
        body.extend("+ " + " ".join(attribute) for attribute in others if attribute[0] in ("USE", "SOURCE"))
        held.append("\n  ".join(body) + " ;")

    nets_text = "".join(" ".join(tokens) + " ;\n" for tokens in kept)
    special_body = found["SPECIALNETS"].group(2) + "".join(entry + "\n" for entry in held)
    special_count = int(found["SPECIALNETS"].group(1)) + len(held)
    start_s, end_s = found["SPECIALNETS"].span()
    start_n, end_n = found["NETS"].span()
    replacements = sorted([
        (start_s, end_s, f"SPECIALNETS {special_count} ;\n{special_body}END SPECIALNETS\n"),
        (start_n, end_n, f"NETS {len(kept)} ;\n{nets_text}END NETS\n"),
    ])
    out = []
    at = 0
    for start, end, replacement in replacements:
        out.append(text[at:start])
        out.append(replacement)
        at = end
    out.append(text[at:])
    open(arguments.output, "w").write("".join(out))
    print(f"held {len(held)} routed nets as special nets; {len(kept)} nets stay regular")
    if arguments.regular:
        with open(arguments.regular, "w") as channel:
            for tokens in kept:
                channel.write(tokens[1] + "\n")


def wires(arguments):
    text = open(arguments.input).read()
    found = sections(text)
    names = set(line.strip() for line in open(arguments.nets) if line.strip())
    seen = set()
    lines = []
    for tokens in entries(found["NETS"].group(2)):
        name, connections, wiring, others, rule = split_net(tokens)
        if name not in names:
            continue
        seen.add(name)
        lines.append(f"net {name}")
        for layer, items in paths(name, wiring):
            lines.append(f"path {layer}")
            last = (0, 0)
            for kind, values in items:
                if kind == "point":
                    x, y, extension = resolve(values, last)
                    lines.append(f"point {x} {y}" + ("" if extension is None else f" {extension}"))
                    last = (x, y)
                elif kind == "rect":
                    lines.append("rect " + " ".join(str(value) for value in values))
                elif kind == "via":
                    lines.append(f"via {values}")
                else:
                    raise DefError(f"net {name}: VIRTUAL is not encoded")
    missing = names - seen
    if missing:
        raise DefError(f"{len(missing)} nets are not in {arguments.input}: {sorted(missing)[:5]}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"wires of {len(seen)} nets written")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("special")
    one.add_argument("input")
    one.add_argument("output")
    one.add_argument("--tech-lef", required=True)
    one.add_argument("--regular", help="file for the names of the nets that stay regular")
    two = commands.add_parser("wires")
    two.add_argument("input")
    two.add_argument("nets")
    two.add_argument("output")
    arguments = parser.parse_args()
    try:
        special(arguments) if arguments.command == "special" else wires(arguments)
    except DefError as error:
        print(f"Error: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
