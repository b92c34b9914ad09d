import re
import sys

# Puts the fix's nets into the base's DEF: each routed again in the scratch session whole, with its connections and
# wiring from there, or kept with its base wiring and the wiring of its branch to the new pins added. Every other
# line of the base's DEF is kept as it is.
base_path, scratch_path, nets_path, branches_path, out_path = sys.argv[1:6]
touched = [line.strip() for line in open(nets_path) if line.strip()]
branches = {}
for line in open(branches_path):
    if line.strip():
        net, branch, junction, pins = line.rstrip("\n").split("\t")
        branches[net] = (branch, [pin.split(" ") for pin in pins.split(",")])


def net_entries(path):
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s+- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = [line]
        elif current is not None:
            entries[current].append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    return entries


scratch = net_entries(scratch_path)
base = net_entries(base_path)


def routed(text):
    return "+ ROUTED" in text


def pin_count(text):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))


entries = {}
for name in touched:
    if name in branches:
        branch, pins = branches[name]
        if name not in base or branch not in scratch:
            sys.exit(f"FAIL net {name} or its branch {branch} is missing")
        wiring = "".join(scratch[branch])
        if not routed(wiring):
            sys.exit(f"FAIL branch {branch} of net {name} has no wiring")
        lines = list(base[name])
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines[0] = re.sub(r"^(\s+- \S+ )", lambda match: match.group(1) + connections + " ", lines[0])
        branch_wiring = wiring[wiring.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
        last = lines[-1].rstrip()
        if not last.endswith(";") or not routed("".join(lines)):
            sys.exit(f"FAIL net {name} of the base has no wiring to add a branch to")
        lines[-1] = last[:-1].rstrip() + "\n      NEW" + branch_wiring + " ;\n"
        entries[name] = "".join(lines)
    else:
        if name not in scratch:
            sys.exit(f"FAIL net {name} is not in the scratch DEF")
        text = "".join(scratch[name])
        if pin_count(text) > 1 and not routed(text):
            sys.exit(f"FAIL net {name} has {pin_count(text)} pins and no wiring in the scratch DEF")
        entries[name] = text

out = open(out_path, "w")
inside = False
current = None
skip = False
written = set()
count = 0
for line in open(base_path):
    if line.startswith("NETS "):
        inside = True
        base_count = int(line.split()[1])
        out.write("NETS @COUNT@ ;\n")
        continue
    if inside and line.startswith("END NETS"):
        for name in touched:
            if name not in written:
                out.write(entries[name])
                written.add(name)
                count += 1
        out.write(line)
        inside = False
        continue
    if inside:
        match = re.match(r"\s+- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            skip = current in entries
            if skip:
                out.write(entries[current])
                written.add(current)
            count += 1
        if current is not None and not skip:
            out.write(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
        continue
    out.write(line)
out.close()

# NET COUNT
text = open(out_path).read().replace("NETS @COUNT@ ;", f"NETS {count} ;", 1)
open(out_path, "w").write(text)
print(f"splice: {len(touched)} nets of the fix, {len(branches)} of them with a branch, {count} nets in all "
      f"({count - base_count} new)")
