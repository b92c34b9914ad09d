import re
import sys
from collections import defaultdict

# Wire length by layer and via count of the named nets in a routed DEF, in micrometres. A branch's length is the
# length the net gained over the base's DEF, when that is given.
def_path, nets_path = sys.argv[1], sys.argv[2]
base_path = sys.argv[3] if len(sys.argv) > 3 else None
names = [line.strip() for line in open(nets_path) if line.strip()]


def wiring(path, wanted):
    units = 1000.0
    lengths = defaultdict(lambda: defaultdict(float))
    vias = defaultdict(int)
    inside = False
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match:
            net = match.group(1)
        if net not in wanted:
            continue
        for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+([^\n]*?)(?=\s+NEW\s|\s*;|$)", line):
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest.split("RECT")[0])
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                lengths[net][layer] += (abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))) / units
            elif len(points) == 1 and "RECT" not in rest and rest.strip().split()[-1] != ")":
                vias[net] += 1
    return lengths, vias


lengths, vias = wiring(def_path, set(names))
base_lengths = wiring(base_path, set(names))[0] if base_path else {}
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
print("net\t" + "\t".join(f"{layer}_um" for layer in layers) + "\ttotal_um\tbase_total_um\tvias")
for name in names:
    total = sum(lengths[name].values())
    base_total = sum(base_lengths[name].values()) if base_path and name in base_lengths else 0.0
    print(f"{name}\t" + "\t".join(f"{lengths[name][layer]:.1f}" for layer in layers) +
          f"\t{total:.1f}\t{base_total:.1f}\t{vias[name]}")
