"""Respin rules on the base and respin DEF: only spare cells are rewired, at most 30 gates a change."""

import argparse
import re
import sys
from collections import Counter, defaultdict

OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}
SPARE_FLOP_KEPT = ("CLK", "SE", "SI")
LIMIT = 30


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL respin: can't read {path}: {error}")
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL respin: {path} has no COMPONENTS section")
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[fields[1]] = (fields[2], place.groups() if place else None)

    pins = {}
    routes = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"FAIL respin: {path} has no NETS section")
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, rest = statement.partition("+")
        fields = head.split()
        name = fields[1]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins[(instance, pin)] = name
        routes[name] = " ".join(rest.split())
    return components, pins, routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("respin")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base_cells, base_pins, base_routes = read_def(args.base)
    cells, pins, routes = read_def(args.respin)
    errors = []
    lines = []

    # cells: none added, removed, moved or resized
    for name in sorted(set(base_cells) | set(cells)):
        if name not in cells:
            errors.append(f"cell {name} removed")
        elif name not in base_cells:
            errors.append(f"cell {name} added")
        elif base_cells[name] != cells[name]:
            errors.append(f"cell {name} changed from {base_cells[name]} to {cells[name]}")

    # rewired pins
    changed = sorted(key for key in set(base_pins) | set(pins) if base_pins.get(key) != pins.get(key))
    rewired = defaultdict(list)
    for instance, pin in changed:
        rewired[instance].append(pin)
    spares = sorted(name for name in rewired if name.startswith("spare_"))
    # A base output may lose loads and gain spare inputs, and its net may be renamed, but it must not join
    # pins that its net did not hold.
    base_members = defaultdict(set)
    for key, net in base_pins.items():
        base_members[net].add(key)
    members = defaultdict(set)
    for key, net in pins.items():
        members[net].add(key)
    for name in sorted(rewired):
        if name == "PIN" or name.startswith("spare_"):
            continue
        for pin in rewired[name]:
            if pin not in OUTPUTS or (name, pin) not in pins:
                continue
            joined = {key for key in members[pins[(name, pin)]] - base_members.get(base_pins.get((name, pin)), set())
                      if not key[0].startswith("spare_")}
            if joined:
                errors.append(f"base cell {name} has its output {pin} rewired to {sorted(joined)[0]}")

    # every used spare has all its inputs on logic nets, and spare flops keep clock and scan
    for name in spares:
        master = cells[name][0]
        for (instance, pin), net in pins.items():
            if instance == name and pin not in OUTPUTS and re.search(r"_tie_(low|high)$", net):
                errors.append(f"spare {name} ({master}) input {pin} is still on the tie net {net}")
        if master.startswith("SDFH"):
            for pin in SPARE_FLOP_KEPT:
                if base_pins.get((name, pin)) != pins.get((name, pin)):
                    errors.append(f"spare flop {name} pin {pin} moved from {base_pins.get((name, pin))}")

    # each change is a group of spares joined by their nets: the one that drives res_data[63] is change 2
    nets = defaultdict(set)
    for (instance, pin), net in pins.items():
        if instance in rewired and instance.startswith("spare_"):
            nets[net].add(instance)
    group = {name: name for name in spares}

    def root(name):
        while group[name] != name:
            name = group[name]
        return name

    for members in nets.values():
        members = sorted(members)
        for other in members[1:]:
            group[root(other)] = root(members[0])
    groups = defaultdict(list)
    for name in spares:
        groups[root(name)].append(name)
    port_net = pins.get(("PIN", "res_data[63]"))
    change2 = [members for members in groups.values()
               if port_net and any(pins.get((name, pin)) == port_net for name in members for pin in OUTPUTS)]
    change1 = [members for members in groups.values()
               if members not in change2 and all(cells[name][0].startswith(("AO22", "INV")) for name in members)]
    other = [members for members in groups.values() if members not in change1 and members not in change2]
    for label, members in (("change 1", sum(change1, [])), ("change 2", sum(change2, []))):
        kinds = Counter(re.sub(r"_ASAP7_75t_.*", "", cells[name][0]) for name in members)
        lines.append(f"{label}: {len(members)} cells, " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        if not members:
            errors.append(f"{label} uses no spare cell")
        if len(members) > LIMIT:
            errors.append(f"{label} uses {len(members)} cells, over {LIMIT}")
    for members in other:
        errors.append(f"spares {' '.join(members)} belong to neither change")

    # wires: only nets whose pins changed are routed again
    changed_nets = {net for key in changed for net in (base_pins.get(key), pins.get(key)) if net}
    moved = sorted(name for name in set(base_routes) & set(routes)
                   if name not in changed_nets and base_routes[name] != routes[name])
    lines.append(f"rewired pins {len(changed)}, changed nets {len(changed_nets)}, "
                 f"new nets {len(set(routes) - set(base_routes))}, untouched nets with other wires {len(moved)}")
    for name in moved[:20]:
        errors.append(f"untouched net {name} has other wires")

    with open(args.report, "w") as report:
        report.write("\n".join(lines + errors) + "\n")
    print("\n".join(lines))
    for error in errors:
        print(f"FAIL respin: {error}")
    if errors:
        return 1
    print(f"PASS respin: {len(spares)} spare cells rewired, no base cell changed, every untouched net keeps its wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
