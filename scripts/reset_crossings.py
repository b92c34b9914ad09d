#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import json
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat generic netlist as JSON")
parser.add_argument("--top", required=True)
parser.add_argument("--config", required=True, help="TOML file with the [[crossing]] tables")
parser.add_argument("--domain", nargs=3, action="append", required=True, metavar=("NAME", "CLOCK", "RESET"))
parser.add_argument("--clock-gate", action="append", default=[], metavar="CELL:CLOCK_PIN")
parser.add_argument("--logic-cell", action="append", default=[], metavar="PATTERN")
parser.add_argument("--pairs", help="also write every pair, one bit each, to this file")
options = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# NETLIST
with open(options.netlist) as text:
    modules = json.load(text)["modules"]
top = modules[options.top]
cells = top["cells"]

clock_domain = {clock: name for name, clock, reset in options.domain}
reset_domain = {reset: name for name, clock, reset in options.domain}
clock_gates = dict(entry.split(":") for entry in options.clock_gate)

port_of_net = {}
for port, body in top["ports"].items():
    if body["direction"] == "input":
        for index, bit in enumerate(body["bits"]):
            port_of_net[bit] = port if len(body["bits"]) == 1 else f"{port}[{index}]"

driver = {}
readers = collections.defaultdict(list)
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        direction = cell.get("port_directions", {}).get(pin)
        for bit in bits:
            if isinstance(bit, str):
                continue
            if direction == "output":
                driver[bit] = (name, pin)
            elif direction == "input":
                readers[bit].append((name, pin))


# CELL KINDS
# Generic flops and latches are told by their type. The asynchronous pins are R and S, except on the flops with a
# synchronous reset, and L and AD on those with an asynchronous load.
def storage_pins(cell_type):
    if not cell_type.startswith("$_") or not re.search(r"DFF|DLATCH|_SR_", cell_type):
        return None
    clock = "E" if "DLATCH" in cell_type else "C"
    if cell_type.startswith("$_SR_"):
        clock = None
    if cell_type.startswith("$_SDFF"):
        asynchronous = set()
    elif cell_type.startswith("$_ALDFF"):
        asynchronous = {"L", "AD"}
    else:
        asynchronous = {"R", "S"}
    return clock, asynchronous


kinds = {}
for name, cell in cells.items():
    cell_type = cell["type"]
    pins = storage_pins(cell_type)
    if pins:
        kinds[name] = "storage"
    elif cell_type in clock_gates:
        kinds[name] = "gate"
    elif cell_type.startswith("$_") or any(fnmatch.fnmatchcase(cell_type, p) for p in options.logic_cell):
        kinds[name] = "logic"
    else:
        kinds[name] = "box"


def inputs(name):
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            yield pin, bits


def register_name(name):
    return name.rsplit("$_", 1)[0] if "$_" in name else name


flops = {}
for name in cells:
    if kinds[name] != "storage":
        continue
    clock_pin, asynchronous = storage_pins(cells[name]["type"])
    connections = cells[name]["connections"]
    flops[name] = {
        "register": register_name(name),
        "clock": connections[clock_pin][0] if clock_pin else None,
        "async": [bit for pin in asynchronous if pin in connections for bit in connections[pin] if not isinstance(bit, str)],
        "data": [bit for pin, bits in inputs(name) if pin != clock_pin and pin not in asynchronous for bit in bits],
        "q": [bit for pin, bits in connections.items() if cells[name]["port_directions"][pin] == "output" for bit in bits],
    }
flop_of_q = {bit: name for name, flop in flops.items() for bit in flop["q"]}


# CLOCK DOMAINS
# Back from the clock pin through buffers, inverters and the kit's clock gates to a clock port. The gates' enables
# count as data inputs of every flop behind them.
def trace_clock(bit):
    gate_enables = []
    while True:
        if isinstance(bit, str):
            return None, f"constant {bit}", gate_enables
        if bit in port_of_net:
            port = port_of_net[bit]
            return clock_domain.get(port), f"port {port}", gate_enables
        if bit not in driver:
            return None, "undriven net", gate_enables
        name, pin = driver[bit]
        cell_type = cells[name]["type"]
        if kinds[name] == "gate":
            clock_pin = clock_gates[cell_type]
            gate_enables += [b for p, bits in inputs(name) if p != clock_pin for b in bits]
            bit = cells[name]["connections"][clock_pin][0]
        elif cell_type in ("$_BUF_", "$_NOT_"):
            bit = cells[name]["connections"]["A"][0]
        else:
            return None, f"cell {name} ({cell_type})", gate_enables


# RESETS
# Back from an asynchronous pin through logic and through the reset synchronizers, whose own asynchronous pins lead
# on to the reset port. Other ports on the way are mode selects (test_mode) and are left out.
reset_cache = {}


def trace_reset(start):
    found = set()
    unresolved = set()
    stack = [start]
    seen = set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit in port_of_net:
            port = port_of_net[bit]
            if port in reset_domain:
                found.add(reset_domain[port])
            continue
        if bit not in driver:
            unresolved.add("undriven net")
            continue
        name, pin = driver[bit]
        if kinds[name] == "storage":
            if not flops[name]["async"]:
                unresolved.add(f"flop {flops[name]['register']} without reset")
            stack.extend(flops[name]["async"])
        elif kinds[name] in ("logic", "gate"):
            stack.extend(b for p, bits in inputs(name) for b in bits)
        else:
            unresolved.add(f"cell {name} ({cells[name]['type']})")
    return found, unresolved


domain_of = {}
cleared_by = {}
for name, flop in flops.items():
    domain, origin, enables = trace_clock(flop["clock"])
    if domain is None:
        fail(f"clock of {flop['register']} traces to {origin}")
    domain_of[name] = domain
    flop["data"] = flop["data"] + enables
    found = set()
    for bit in flop["async"]:
        if bit not in reset_cache:
            reset_cache[bit] = trace_reset(bit)
        resets, unresolved = reset_cache[bit]
        found |= resets
        for origin in sorted(unresolved):
            fail(f"reset of {flop['register']} traces to {origin}")
    cleared_by[name] = found

reset_port = {name: reset for name, clock, reset in options.domain}
clock_port = {name: clock for name, clock, reset in options.domain}
counts = collections.Counter(domain_of.values())
cleared_counts = collections.Counter(d for found in cleared_by.values() for d in found)
print(f"flops {len(flops)}: " + ", ".join(f"{clock_port[d]} {counts[d]}" for d in clock_port)
      + "; cleared by " + ", ".join(f"{reset_port[d]} {cleared_counts[d]}" for d in reset_port))


# CANDIDATES
# Mark every net that a flop cleared by each reset reaches through logic, then take the flops of another clock
# domain whose data inputs are marked.
def forward(starts):
    marked = set(starts)
    stack = list(starts)
    while stack:
        bit = stack.pop()
        for name, pin in readers.get(bit, ()):
            if kinds[name] not in ("logic", "gate"):
                continue
            for pin_out, bits in cells[name]["connections"].items():
                if cells[name]["port_directions"].get(pin_out) == "output":
                    for out in bits:
                        if not isinstance(out, str) and out not in marked:
                            marked.add(out)
                            stack.append(out)
    return marked


reached = {}
for domain in reset_port:
    sources = [bit for name, flop in flops.items() if domain in cleared_by[name] for bit in flop["q"]]
    reached[domain] = forward(sources)

candidates = [name for name, flop in flops.items()
              if any(any(bit in reached[d] for bit in flop["data"]) for d in reset_port if d != domain_of[name])]


# DATA CONES
# Back from the data inputs through logic to flops, ports and boxes. A source reached through buffers alone is
# direct; once a path crosses any other cell it is through logic.
def cone(starts):
    sources = {}
    stack = [(bit, False) for bit in starts]
    seen = set()
    while stack:
        bit, through_logic = stack.pop()
        if isinstance(bit, str) or (bit, through_logic) in seen:
            continue
        seen.add((bit, through_logic))
        if bit in flop_of_q:
            source = flop_of_q[bit]
            sources[source] = sources.get(source, False) or through_logic
            continue
        if bit not in driver:
            continue
        name, pin = driver[bit]
        if kinds[name] not in ("logic", "gate"):
            continue
        next_logic = through_logic or cells[name]["type"] != "$_BUF_"
        stack.extend((b, next_logic) for p, bits in inputs(name) for b in bits)
    return sources


pairs = []
for name in candidates:
    for source, through_logic in cone(flops[name]["data"]).items():
        others = {d for d in cleared_by[source] if d != domain_of[name]}
        if others:
            pairs.append((name, source, "through logic" if through_logic else "direct", others))


# CROSSING CONFIGURATION
# A name covers its bits, and * stands for any index.
with open(options.config, "rb") as text:
    crossings = tomllib.load(text).get("crossing", [])


def pattern(name):
    return re.compile(re.escape(name).replace(r"\*", r"[^.\]]*") + r"(\[\d+\])*$")


for crossing in crossings:
    crossing["from_patterns"] = [pattern(n) for n in crossing.get("from", [])]
    crossing["to_patterns"] = [pattern(n) for n in crossing.get("to", [])]


def named(patterns, register):
    return any(p.match(register) for p in patterns)


# The reset scheme accepts a pair only inside its own destination, a chain that its reset clears as one, where a
# stage takes the one before it directly.
def acceptance(register, source, kind):
    for index, crossing in enumerate(crossings):
        scheme = crossing.get("scheme")
        if scheme == "synchroniser" and kind == "direct" and named(crossing["from_patterns"], source):
            return index
        if scheme == "qualified" and named(crossing["from_patterns"], source) and named(crossing["to_patterns"], register):
            return index
    return None


# REPORT
# Bits of one vector with the same source vector, path and verdict go on one line.
def split_index(register):
    match = re.match(r"^(.*)\[(\d+)\]$", register)
    return (match.group(1), int(match.group(2))) if match else (register, None)


def bit_list(base, indexes):
    indexes = sorted(i for i in indexes if i is not None)
    if not indexes:
        return base
    runs = []
    for index in indexes:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return base + "[" + ",".join(f"{a}" if a == b else f"{a}:{b}" for a, b in runs) + "]"


groups = collections.OrderedDict()
rows = []
for name, source, kind, others in sorted(pairs, key=lambda p: (flops[p[0]]["register"], flops[p[1]]["register"])):
    register = flops[name]["register"]
    source_register = flops[source]["register"]
    accepted = acceptance(register, source_register, kind)
    resets = ",".join(reset_port[d] for d in sorted(others))
    rows.append((register, clock_port[domain_of[name]], source_register, resets, kind, accepted))
    register_base, register_index = split_index(register)
    source_base, source_index = split_index(source_register)
    key = (register_base, source_base, clock_port[domain_of[name]], resets, kind, accepted)
    entry = groups.setdefault(key, [set(), set(), 0])
    entry[0].add(register_index)
    entry[1].add(source_index)
    entry[2] += 1

if options.pairs:
    with open(options.pairs, "w") as table:
        table.write("register\tclock\tsource\treset\tpath\tcrossing\n")
        for register, clock, source, resets, kind, accepted in rows:
            entry = "-" if accepted is None else f"{accepted + 1} {crossings[accepted]['scheme']}"
            table.write(f"{register}\t{clock}\t{source}\t{resets}\t{kind}\t{entry}\n")

print(f"pairs {len(rows)} in {len(groups)} groups")
for (register_base, source_base, clock, resets, kind, accepted), (indexes, source_indexes, count) in groups.items():
    line = (f"{bit_list(register_base, indexes)} ({clock}) takes {bit_list(source_base, source_indexes)}"
            f" (cleared by {resets}) {kind}, {count} pairs")
    if accepted is None:
        fail(f"{line}: not named by any crossing")
    else:
        crossing = crossings[accepted]
        print(f"ok   {line}: crossing {accepted + 1} ({crossing['scheme']}), {crossing.get('reason', '')}")

rejected = sum(1 for row in rows if row[5] is None)
if failures:
    print(f"RESET CROSSINGS FAIL: {rejected} of {len(rows)} pairs are not named, {len(failures)} failing lines")
    sys.exit(1)
print(f"RESET CROSSINGS PASS: {len(rows)} pairs, all named")
