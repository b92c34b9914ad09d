import csv
import math
import re
import sys

# Distances from the cells that a fix joins to the spare cells that could serve it, read from a placed or routed
# DEF and the placement's spare list.
def_path, spares_path, anchors_path, kinds = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split(",")
count = int(sys.argv[5]) if len(sys.argv) > 5 else 3

places = {}
units = 1000.0
inside = False
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    if line.startswith("COMPONENTS"):
        inside = True
        continue
    if line.startswith("END COMPONENTS"):
        break
    if inside:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)

spares = [row for row in csv.DictReader(open(spares_path), delimiter="\t")]
anchors = [row for row in csv.DictReader(open(anchors_path), delimiter="\t")]

print("carrier\tanchor\tanchor_x_um\tanchor_y_um\tspare\tmaster\tdistance_um")
for anchor in anchors:
    name = anchor["instance"]
    if name not in places:
        sys.exit(f"FAIL no placed instance {name} in {def_path}")
    x, y = places[name]
    near = []
    for spare in spares:
        if not any(f"_{kind}_" in spare["instance"] for kind in kinds):
            continue
        sx, sy = places[spare["instance"]]
        near.append((abs(sx - x) + abs(sy - y), spare["instance"], spare["master"]))
    for distance, spare, master in sorted(near)[:count]:
        print(f"{anchor['carrier']}\t{name}\t{x:.1f}\t{y:.1f}\t{spare}\t{master}\t{distance:.1f}")
