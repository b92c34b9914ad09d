#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# The ECO may add and resize cells only. Sign-off's frozen check holds the tree, pins, outline and ports, but it
# can't tell the grid's Metal5 straps from signal wires on that layer, and it can't hold the macros in place while
# resized cells move. This check compares the two DEFs for those, and bounds the hold buffers' area.

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--hold-share-pct", type=float, default=2.0)
options = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# LEF SIZES
sizes = {}
classes = {}
for path in options.lef:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
            elif master and len(words) >= 2 and words[0] == "CLASS":
                classes.setdefault(master, words[1])
            elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                master = None


# DEF READER
component_start = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
placement = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    components = {}
    special = collections.defaultdict(collections.Counter)
    section = None
    statement = ""
    net = None
    units = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                match = component_start.match(statement)
                if not match:
                    sys.exit(f"check_eco: unreadable component in {path}: {statement[:120]}")
                where = placement.search(statement)
                components[match.group(1)] = (match.group(2), where.groups() if where else None)
                statement = ""
            else:
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    continue
                if net is None:
                    sys.exit(f"check_eco: special wiring outside a net in {path}: {stripped[:120]}")
                for part in re.split(r"\b(?:ROUTED|NEW)\b", stripped)[1:]:
                    shape = " ".join(part.replace(";", "").split())
                    if shape:
                        special[net][shape] += 1
                if stripped.endswith(";"):
                    net = None
    if units is None or not components or not special:
        sys.exit(f"check_eco: {path} lacks units, components or special nets")
    return units, components, special


base_units, base_components, base_special = read_def(options.base)
eco_units, eco_components, eco_special = read_def(options.eco)
if base_units != eco_units:
    fail(f"database units differ: {base_units} and {eco_units}")

# MACROS
macros = [name for name, (master, _) in base_components.items() if classes.get(master) == "BLOCK"]
if not macros:
    fail("the base has no macro")
for name in sorted(macros):
    if name not in eco_components:
        fail(f"macro {name} is missing from the ECO")
    elif eco_components[name] != base_components[name]:
        fail(f"macro {name} changed: {base_components[name]} to {eco_components[name]}")
print(f"macros: {len(macros)} compared")

# GRID
for net in sorted(set(base_special) | set(eco_special)):
    layers = collections.Counter()
    for shape, count in (base_special[net] - eco_special[net]).items():
        layers[shape.split()[0]] += count
    for shape, count in (eco_special[net] - base_special[net]).items():
        layers[shape.split()[0]] += count
    for layer, count in sorted(layers.items()):
        fail(f"grid net {net}: {count} shapes on {layer} differ")
    print(f"grid {net}: {sum(base_special[net].values())} shapes compared")

# HOLD BUFFERS
# Every buffer or delay cell that the ECO adds counts, whatever it was added for, so the share is an upper bound.
unknown = sorted({master for master, _ in eco_components.values() if master not in sizes})
if unknown:
    fail(f"no LEF size for {', '.join(unknown[:5])}")
cell_area = sum(sizes.get(master, 0.0) for master, _ in eco_components.values()
                if classes.get(master) == "CORE" and not master.startswith("sg13g2_fill"))
added = [master for name, (master, _) in eco_components.items()
         if name not in base_components and re.match(r"sg13g2_(buf|dlygate|dlyb)", master)]
added_area = sum(sizes.get(master, 0.0) for master in added)
share = 100.0 * added_area / cell_area if cell_area else float("inf")
print(f"hold buffers: at most {len(added)} cells, {added_area:.1f} um2 of {cell_area:.1f} um2 ({share:.3f}%)")
if share >= options.hold_share_pct:
    fail(f"added buffers and delay cells take {share:.3f}% of the cell area, not under {options.hold_share_pct}%")

print(f"eco check: {len(failures)} failures")
sys.exit(1 if failures else 0)
