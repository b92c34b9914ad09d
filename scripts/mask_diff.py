import re
import sys
from collections import defaultdict

# Layers whose shapes differ between two DEFs of the same die: placement, special wiring and each net's wiring by
# layer, with a via standing for its cut and both metals.
old_path, new_path = sys.argv[1], sys.argv[2]


def via_layers(name):
    match = re.match(r"(?i)via(\d)", name)
    if match:
        level = int(match.group(1))
        top = f"Metal{level + 1}" if level < 5 else "TopMetal1"
        return [f"Metal{level}", f"Via{level}", top]
    if name.lower().startswith("topvia1"):
        return ["Metal5", "TopVia1", "TopMetal1"]
    if name.lower().startswith("topvia2"):
        return ["TopMetal1", "TopVia2", "TopMetal2"]
    sys.exit(f"FAIL via {name} of unknown layers")


def read(path):
    sections = defaultdict(list)
    wiring = defaultdict(lambda: defaultdict(list))
    section = None
    net = None
    for line in open(path):
        head = line.split()[0] if line.strip() else ""
        if head in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES", "ROWS", "VIAS") and not line.startswith(" "):
            section = head
            continue
        if head == "END" and not line.startswith(" "):
            section = None
            continue
        if section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            sections[section].append(line)
        elif section == "NETS":
            match = re.match(r"\s+- (\S+)", line)
            if match:
                net = match.group(1)
            for statement in re.findall(r"(?:ROUTED|NEW)\s+(\S+)([^\n]*?)(?=\s+NEW\s|\s*;|$)", line):
                layer, rest = statement
                via = re.search(r"\)\s+(\S+)\s*$", rest.strip())
                if via and not via.group(1).startswith("("):
                    for name in via_layers(via.group(1)):
                        wiring[net][name].append(layer + rest.strip())
                else:
                    wiring[net][layer].append(rest.strip())
    return sections, wiring


old_sections, old_wiring = read(old_path)
new_sections, new_wiring = read(new_path)
changed = defaultdict(set)
for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
    same = old_sections[section] == new_sections[section]
    print(f"{section.lower():12s} {'same' if same else 'DIFFERENT'}")
for net in sorted(set(old_wiring) | set(new_wiring)):
    for layer in set(old_wiring[net]) | set(new_wiring[net]):
        if sorted(old_wiring[net][layer]) != sorted(new_wiring[net][layer]):
            changed[layer].add(net)
order = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]
for layer in order:
    nets = changed.get(layer, set())
    print(f"{layer:10s} {'changed' if nets else 'same'} {len(nets)} nets")
