import collections
import re
import sys

FILL = re.compile(r"sg13g2_(fill|decap)_")

# Added cells by the start of their names: the transition repair names its buffers, the hold repair and the
# antenna repair name theirs.
ADDED_KINDS = [
    ("slew_buffer", "wire buffer"),
    ("hold", "hold buffer"),
    ("ANTENNA", "antenna diode"),
]


def components(path):
    cells = {}
    inside = False
    entry = ""
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += " " + line.strip()
            if not entry.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            name, master = words[1].replace("\\", ""), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            cells[name] = (master, place)
    return cells


def cell_areas(lef_path):
    areas = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def main(base_def, eco_def, lef_path, table_path, summary_path):
    base = components(base_def)
    eco = components(eco_def)
    areas = cell_areas(lef_path)
    dbu = 1000.0
    rows = []
    counts = collections.Counter()

    for name, (master, place) in sorted(eco.items()):
        if FILL.match(master):
            continue
        if name not in base:
            kind = next((label for prefix, label in ADDED_KINDS if name.startswith(prefix)), "other cell")
            rows.append((name, "added " + kind, "", master, ""))
            counts["added " + kind] += 1
            continue
        base_master, base_place = base[name]
        moved = base_place != place
        displacement = "0.00"
        if moved:
            displacement = "%.2f" % ((abs(place[0] - base_place[0]) + abs(place[1] - base_place[1])) / dbu)
            counts["moved"] += 1
        if base_master != master:
            rows.append((name, "resized", base_master, master, displacement))
            counts["resized"] += 1
        elif moved:
            rows.append((name, "moved", base_master, master, displacement))

    for name, (master, place) in sorted(base.items()):
        if not FILL.match(master) and name not in eco:
            rows.append((name, "removed", master, "", ""))
            counts["removed"] += 1

    with open(table_path, "w") as table:
        table.write("instance\tkind\tmaster_before\tmaster_after\tdisplacement_um\n")
        for row in rows:
            table.write("\t".join(row) + "\n")

    eco_cells = [master for master, place in eco.values() if not FILL.match(master) and master in areas]
    eco_area = sum(areas[master] for master in eco_cells)
    hold_area = sum(areas[eco[name][0]] for name, kind, *rest in rows if kind == "added hold buffer")
    base_count = sum(1 for master, place in base.values() if not FILL.match(master))
    fill_changed = sum(1 for name, (master, place) in eco.items()
                       if FILL.match(master) and base.get(name) != (master, place))

    lines = [
        "instances in the base, fill left out: %d" % base_count,
        "standard cells in the ECO: %d, %.0f um2" % (len(eco_cells), eco_area),
    ]
    for kind in sorted(counts):
        lines.append("%s: %d" % (kind, counts[kind]))
    lines.append("moved, as a share of the base's instances: %.2f%%" % (100.0 * counts["moved"] / base_count))
    lines.append("hold buffer area: %.1f um2, %.3f%% of the standard-cell area" % (hold_area, 100.0 * hold_area / eco_area))
    lines.append("fill cells new or in a new place: %d" % fill_changed)
    with open(summary_path, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main(*sys.argv[1:])
