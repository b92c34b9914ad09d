#!/usr/bin/env python3
import argparse
import json
import re
import statistics
from collections import Counter, defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
REGISTER = re.compile(r"sg13g2_s?df")
GATE_CELL = "sg13g2_slgcp_1"
CLOCK_PORTS = ["clk", "ring_clk"]


def unescape(name):
    return name.replace("\\", "")


# DEF READING
def read_def(path, wiring):
    cells, places, nets, lengths = {}, {}, {}, {}
    section, net, layer, last = None, None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[0] == "DIEAREA":
                die = (int(words[6]), int(words[7]))
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name = unescape(words[1])
                cells[name] = words[2]
                if "(" in words:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                    nets[net] = []
                    lengths[net] = Counter()
                    layer, last = None, None
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                index = 0
                while index < len(tokens):
                    token = tokens[index]
                    if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layer, last = tokens[index + 1], None
                        index += 2
                        continue
                    if token == "(":
                        close = tokens.index(")", index)
                        inside = tokens[index + 1:close]
                        if layer is None and len(inside) == 2 and not re.fullmatch(r"[-\d*]+", inside[0]):
                            nets[net].append((unescape(inside[0]), inside[1]))
                        elif layer is not None and wiring and len(inside) >= 2:
                            point = [last[0] if inside[0] == "*" and last else inside[0],
                                     last[1] if inside[1] == "*" and last else inside[1]]
                            point = (int(point[0]), int(point[1]))
                            if last is not None:
                                lengths[net][layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                            last = point
                        index = close + 1
                        continue
                    if token == "RECT":
                        index += 6
                        last = None
                        continue
                    index += 1
    return cells, places, nets, lengths, die


def read_lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[unescape(match.group(1))] = float(match.group(2))
    return activity


def read_tsv(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]


# CLOCK NETWORK
def clock_network(cells, nets):
    driver, loads, net_of_pin = {}, defaultdict(list), {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = net
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    driver[net] = ("PIN", pin)
            elif pin in ("X", "GCLK", "Y"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    root_of, gated_of, parent_of, clock_nets, buffers, sinks = {}, {}, {}, set(), [], []
    queue = [(net_of_pin[("PIN", port)], port, False, None) for port in CLOCK_PORTS]
    while queue:
        net, root, gated, parent = queue.pop()
        clock_nets.add(net)
        for inst, pin in loads[net]:
            cell = cells[inst]
            parent_of[inst] = parent
            root_of[inst] = root
            gated_of[inst] = gated
            if cell == GATE_CELL and pin == "CLK":
                queue.append((net_of_pin[(inst, "GCLK")], root, True, inst))
            elif cell.startswith("sg13g2_buf") and pin == "A":
                buffers.append(inst)
                queue.append((net_of_pin[(inst, "X")], root, gated, inst))
            else:
                sinks.append((inst, pin))
    return root_of, gated_of, parent_of, clock_nets, buffers, sinks, net_of_pin


# REGISTER NAMES
def group_of(name):
    name = re.sub(r"\$_.*$", "", name)
    head, _, leaf = name.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return re.sub(r"\[\d+\]", "[*]", (head + "." if head else "") + leaf)


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") else parts[0]


def rate_bin(rate):
    if rate < 0.01:
        return "under 1%"
    if rate < 0.10:
        return "1-10%"
    if rate < 0.50:
        return "10-50%"
    return "over 50%"


BINS = ["under 1%", "1-10%", "10-50%", "over 50%"]


# RST TABLES
def table(title, header, rows, source):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    lines.append("")
    lines.append(f"Source: {source}")
    lines.append("")
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--route-def", required=True)
    parser.add_argument("--cts-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cts-clock", required=True)
    parser.add_argument("--route-clock", required=True)
    parser.add_argument("--fast-clock", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    out = []
    script = "scripts/power_report.py"

    # INPUTS
    power = {row["instance"]: row for row in read_tsv(args.instances)}
    total_w = sum(float(row["total_w"]) for row in power.values())
    report = json.load(open(args.report))["figures"]
    activity = read_activity(args.activity)
    cells, places, nets, lengths, die = read_def(args.route_def, wiring=True)
    cts_cells, cts_places, cts_nets, _, _ = read_def(args.cts_def, wiring=False)
    sizes = read_lef_sizes(args.lef)
    root_of, gated_of, parent_of, clock_nets, buffers, sinks, net_of_pin = clock_network(cells, nets)
    period = {port: 2.0 / activity[port] for port in CLOCK_PORTS}
    missing = [name for name in cells if name not in power]
    out.append(f"Instances in the routed DEF {len(cells)}, in sign-off's table {len(power)}, "
               f"DEF instances without power {len(missing)}. Sign-off total {report['power_mw']:.3f} mW, "
               f"sum of the table {total_w * 1e3:.3f} mW. Clock periods from the activity of the clock "
               f"ports: clk {period['clk'] * 1e9:.4f} ns, ring_clk {period['ring_clk'] * 1e9:.4f} ns.\n")

    # HOLD AND DELAY CELLS
    filler = re.compile(r"sg13g2_(fill|decap)")
    cell_area = sum(sizes[cell] for cell in cells.values() if not filler.match(cell))
    std_area = sum(sizes[cell] for cell in cells.values() if not filler.match(cell) and not cell.startswith("RM_"))
    hold = [name for name in cells if name.startswith("hold")]
    other_delay = [name for name, cell in cells.items() if cell.startswith("sg13g2_dlygate") and not name.startswith("hold")]
    rows = []
    for label, names in (("hold buffers of the repairs (hold*)", hold),
                         ("other delay cells (sg13g2_dlygate*)", other_delay),
                         ("all of them", hold + other_delay)):
        area = sum(sizes[cells[name]] for name in names)
        rows.append([label, f"{len(names):,}", f"{area:,.0f}", f"{100 * area / cell_area:.2f}%",
                     f"{100 * area / std_area:.2f}%"])
    spare = [name for name in cells if name.startswith("spare_")]
    spare_area = sum(sizes[cells[name]] for name in spare)
    out.append(f"Spare cells (spare_*): {len(spare):,} cells, {spare_area:,.0f} um2, "
               f"{100 * spare_area / std_area:.2f}% of the standard-cell area.\n")
    out.append("Hold buffers by cell: " + ", ".join(f"{cell} {count:,}" for cell, count in
                                                     Counter(cells[name] for name in hold).most_common()) + ".\n")
    out.append(table("Hold and delay cells in the routed DEF",
                     ["cells", "count", "area (um2)", "of all cell area", "of standard-cell area"], rows,
                     f"routed DEF and the LEF cell sizes, fill and decap left out ({script})"))

    # CLASSES
    def class_of(name, cell):
        if name.startswith("spare_"):
            return "spare cells (spare_*)"
        if REGISTER.match(cell):
            return "registers"
        if cell.startswith("RM_"):
            return "SRAM macros"
        if cell == GATE_CELL:
            return "clock gates"
        if name.startswith("clk_trim"):
            return "clock trim buffers (clk_trim*)"
        for prefix in ("clkbuf", "clk_macro", "clk_leaf", "clk_tail"):
            if name.startswith(prefix):
                return f"clock tree buffers ({prefix}*)"
        if name.startswith("hold"):
            return "hold buffers of the repairs (hold*)"
        if filler.match(cell) or cell.startswith("sg13g2_antenna"):
            return "fill and antenna cells"
        return "other logic"

    classes = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in power.items():
        entry = classes[class_of(name, row["cell"])]
        entry[0] += 1
        entry[1] += float(row["internal_w"])
        entry[2] += float(row["switching_w"])
        entry[3] += float(row["leakage_w"])
        entry[4] += float(row["total_w"])
    order = ["registers", "clock tree buffers (clkbuf*)", "clock tree buffers (clk_macro*)",
             "clock tree buffers (clk_leaf*)", "clock tree buffers (clk_tail*)", "clock trim buffers (clk_trim*)",
             "SRAM macros", "hold buffers of the repairs (hold*)", "clock gates", "other logic",
             "spare cells (spare_*)", "fill and antenna cells"]
    rows = [[key, f"{classes[key][0]:,}", mw(classes[key][1]), mw(classes[key][2]), mw(classes[key][3] * 1e3) + " uW",
             mw(classes[key][4]), f"{100 * classes[key][4] / total_w:.1f}%"] for key in order]
    rows.append(["total", f"{sum(v[0] for v in classes.values()):,}", mw(sum(v[1] for v in classes.values())),
                 mw(sum(v[2] for v in classes.values())), mw(sum(v[3] for v in classes.values()) * 1e3) + " uW",
                 mw(total_w), "100%"])
    out.append(table("Power by class (mW, typical corner, workload run)",
                     ["class", "cells", "internal", "switching", "leakage", "total", "share"], rows,
                     f"sign-off's power/instances.tsv, classes by cell and name in the routed DEF ({script})"))
    prefixes = ("clkbuf", "clk_macro", "clk_leaf", "clk_tail", "clk_trim")
    tree_names = Counter(next((p for p in prefixes if name.startswith(p)), "other") for name in buffers)
    out.append("Buffers reached from the clock ports: " +
               ", ".join(f"{key} {value}" for key, value in sorted(tree_names.items())) + ".\n")
    clock_w = sum(classes[key][4] for key in order if key.startswith(("clock", "clock gates")))
    out.append(f"Sign-off's split (mW): clock {report['clock_power_mw']:.2f}, sequential "
               f"{report['sequential_power_mw']:.2f}, combinational {report['combinational_power_mw']:.2f}, macro "
               f"{report['macro_power_mw']:.2f}. Here: clock buffers, trim buffers and gates {clock_w * 1e3:.2f}, "
               f"registers {classes['registers'][4] * 1e3:.2f}, hold buffers and other logic "
               f"{(classes['other logic'][4] + classes['hold buffers of the repairs (hold*)'][4]) * 1e3:.2f}.\n")

    # REGISTERS
    registers = [name for name, cell in cells.items() if REGISTER.match(cell)]
    reg = {}
    for name in registers:
        q = activity.get(name + ".Q")
        clock = root_of.get(name, "none")
        rate = q * period[clock] if q is not None and clock in period else None
        reg[name] = (float(power[name]["total_w"]), rate, gated_of.get(name, False), clock)
    units = defaultdict(lambda: [0, 0.0, 0])
    subunits = defaultdict(lambda: [0, 0.0, 0])
    for name, (watts, rate, gated, clock) in reg.items():
        unit = unit_of(name)
        units[unit][0] += 1
        units[unit][1] += watts
        units[unit][2] += gated
        if name.startswith("g_carrier"):
            parts = name.split(".")
            key = "g_carrier[*].u_carrier." + (parts[2] if len(parts) > 3 else "(own registers)")
            subunits[key][0] += 1
            subunits[key][1] += watts
            subunits[key][2] += gated
    rows = [[f"``{key}``", f"{value[0]:,}", f"{value[2]:,}", mw(value[1])]
            for key, value in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["total", f"{len(reg):,}", f"{sum(v[2] for v in reg.values()):,}", mw(sum(v[0] for v in reg.values()))])
    out.append(table("Registers by unit", ["unit", "registers", "behind a gate", "power (mW)"], rows,
                     f"instances.tsv, clock network of the routed DEF ({script})"))
    rows = [[f"``{key}``", f"{value[0]:,}", f"{value[2]:,}", mw(value[1])]
            for key, value in sorted(subunits.items(), key=lambda item: -item[1][1])]
    out.append(table("Carrier registers by sub-unit, four carriers together",
                     ["sub-unit", "registers", "behind a gate", "power (mW)"], rows,
                     f"instances.tsv, clock network of the routed DEF ({script})"))

    groups = defaultdict(list)
    for name, value in reg.items():
        groups[group_of(name)].append(value)
    summary = []
    for key, values in groups.items():
        watts = sum(v[0] for v in values)
        rates = [v[1] for v in values if v[1] is not None]
        mean_rate = statistics.fmean(rates) if rates else None
        gated = sum(v[2] for v in values)
        gate_text = "yes" if gated == len(values) else "no" if gated == 0 else f"{gated} of {len(values)}"
        summary.append((key, len(values), watts, mean_rate, gate_text, values[0][3], len(rates)))
    summary.sort(key=lambda item: -item[2])
    rows = [[f"``{key}``", count, clock, gate, mw(watts), f"{100 * rate:.2f}%" if rate is not None else "no data"]
            for key, count, watts, rate, gate, clock, _ in summary[:20]]
    out.append(table("Top 20 register groups by power",
                     ["group", "registers", "clock", "behind a gate", "power (mW)", "changes per cycle"], rows,
                     f"instances.tsv, Q activity of activity.tcl, clock network of the routed DEF ({script})"))

    bins = defaultdict(lambda: [0, 0, 0.0, 0, 0.0])
    for key, count, watts, rate, gate, clock, _ in summary:
        label = rate_bin(rate) if rate is not None else "no data"
        bins[label][0] += 1
        bins[label][1] += count
        bins[label][2] += watts
        if gate == "no":
            bins[label][3] += count
            bins[label][4] += watts
    rows = [[label, bins[label][0], f"{bins[label][1]:,}", mw(bins[label][2]), f"{bins[label][3]:,}", mw(bins[label][4])]
            for label in BINS + ["no data"] if label in bins]
    out.append(table("Register groups by mean change rate of their outputs",
                     ["changes per cycle", "groups", "registers", "power (mW)", "registers never gated",
                      "their power (mW)"], rows,
                     f"instances.tsv, activity.tcl ({script})"))
    rows = []
    for key, count, watts, rate, gate, clock, _ in summary:
        if gate == "no" and rate is not None and rate < 0.01 and len(rows) < 20:
            rows.append([f"``{key}``", count, mw(watts), f"{100 * rate:.3f}%"])
    out.append(table("Ungated register groups that change in under 1% of cycles, top 20 by power",
                     ["group", "registers", "power (mW)", "changes per cycle"], rows,
                     f"instances.tsv, activity.tcl ({script})"))
    with open(args.output + ".groups.tsv", "w") as handle:
        handle.write("group\tregisters\tclock\tgated\tpower_mw\tchanges_per_cycle\n")
        for key, count, watts, rate, gate, clock, _ in summary:
            handle.write(f"{key}\t{count}\t{clock}\t{gate}\t{watts * 1e3:.4f}\t{rate}\n")

    # CLOCK TREE ABOVE AND BELOW THE GATES
    children = defaultdict(list)
    for inst, parent in parent_of.items():
        children[parent].append(inst)

    def cone(inst):
        found = Counter()
        for child in children.get(inst, []):
            cell = cells[child]
            if REGISTER.match(cell):
                found["gated" if gated_of[child] else "ungated"] += 1
            elif cell.startswith("RM_"):
                found["ungated"] += 1
            else:
                found += cone(child)
        return found

    tree = defaultdict(lambda: [0, 0.0])
    for inst in buffers:
        found = cone(inst)
        if gated_of[inst]:
            label = "below a clock gate"
        elif found["ungated"] == 0 and found["gated"] > 0:
            label = "above gates, cone holds gated registers only"
        elif found["gated"] == 0:
            label = "cone holds ungated registers and macros only"
        else:
            label = "cone holds both"
        kind = "trim" if inst.startswith("clk_trim") else "tree"
        tree[(label, kind)][0] += 1
        tree[(label, kind)][1] += float(power[inst]["total_w"])
    gates = [name for name, cell in cells.items() if cell == GATE_CELL]
    rows = [[label, kind, f"{value[0]:,}", mw(value[1])] for (label, kind), value in sorted(tree.items())]
    rows.append(["clock gates themselves", "gate", f"{len(gates):,}", mw(sum(float(power[g]['total_w']) for g in gates))])
    gated_count = sum(1 for value in reg.values() if value[2])
    out.append(table("Clock network power above and below the gates",
                     ["position", "buffers", "cells", "power (mW)"], rows,
                     f"instances.tsv, clock network of the routed DEF ({script})"))
    gated_w = sum(value[0] for value in reg.values() if value[2])
    for flag, label in ((True, "gated"), (False, "ungated")):
        chosen = [value[0] for value in reg.values() if value[2] == flag and value[1] is not None and value[1] < 0.01]
        out.append(f"Registers changing in under 1% of cycles, {label}: {len(chosen):,}, "
                   f"{sum(chosen) * 1e3:.2f} mW, {statistics.fmean(chosen) * 1e6:.3f} uW each.\n")
    out.append(f"Registers behind a gate: {gated_count:,} of {len(reg):,}, {gated_w * 1e3:.2f} mW; the other "
               f"{len(reg) - gated_count:,} draw {(classes['registers'][4] - gated_w) * 1e3:.2f} mW. Clock gates on the network: "
               f"{sum(1 for g in gates if g in root_of)} of {len(gates)}.\n")

    # WIRE BY LAYER
    clock_wire, signal_wire = Counter(), Counter()
    for net, layers in lengths.items():
        (clock_wire if net in clock_nets else signal_wire).update(layers)
    clock_sum, signal_sum = sum(clock_wire.values()), sum(signal_wire.values())
    rows = [[layer, f"{clock_wire[layer] / 1000:,.0f}", f"{100 * clock_wire[layer] / clock_sum:.1f}%",
             f"{signal_wire[layer] / 1000:,.0f}", f"{100 * signal_wire[layer] / signal_sum:.1f}%"]
            for layer in LAYERS if clock_wire[layer] or signal_wire[layer]]
    rows.append(["total", f"{clock_sum / 1000:,.0f}", "100%", f"{signal_sum / 1000:,.0f}", "100%"])
    rows.append(["all nets, this count / sign-off's figure", "", "",
                 f"{(clock_sum + signal_sum) / 1000:,.0f} / "
                 f"{sum(report.get(f'wire_length_{layer}_um', 0) for layer in LAYERS):,.0f}", ""])
    out.append(table(f"Routed wire by layer, {len(clock_nets):,} clock nets against "
                     f"{len(lengths) - len(clock_nets):,} other nets",
                     ["layer", "clock (um)", "clock share", "other nets (um)", "other share"], rows,
                     f"wiring of the routed DEF, path segments only, vias and patches left out ({script})"))

    # LEAVES, BUILDER AGAINST ROUTED
    cts_root, cts_gated, cts_parent, _, cts_buffers, _, _ = clock_network(cts_cells, cts_nets)
    arrival = {}
    for key, path in (("cts", args.cts_clock), ("route", args.route_clock), ("fast", args.fast_clock)):
        arrival[key] = {row["pin"].rsplit("/", 1)[0]: (float(row["arrival_max_rise"]), float(row["arrival_min_rise"]))
                        for row in read_tsv(path)}
    leaves = defaultdict(list)
    for inst, parent in cts_parent.items():
        if REGISTER.match(cts_cells[inst]) and cts_root[inst] == "clk":
            leaves[parent].append(inst)
    def routed_wire(inst):
        net = net_of_pin.get((inst, "X"))
        return sum(lengths[net].values()) if net else 0

    width, height = die
    records = []
    for leaf, regs in leaves.items():
        before = statistics.fmean(arrival["cts"][r][0] for r in regs)
        after = statistics.fmean(arrival["route"][r][0] for r in regs)
        x, y = places.get(leaf, cts_places.get(leaf, (0, 0)))
        region = ("south", "middle", "north")[min(2, 3 * y // height)] + "-" + \
                 ("west", "centre", "east")[min(2, 3 * x // width)]
        unit = Counter(unit_of(r) for r in regs).most_common(1)[0][0]
        wire = routed_wire(leaf) / 1000 if leaf in cells else float("nan")
        trimmed = (parent_of.get(leaf) or "").startswith("clk_trim")
        records.append((after - before, leaf, len(regs), before, after, region, unit, wire, trimmed))
    differences = [record[0] for record in records]
    befores = [record[3] for record in records]
    afters = [record[4] for record in records]
    quantiles = statistics.quantiles(differences, n=20)
    gate_leaves = sum(1 for record in records if cts_cells[record[1]] == GATE_CELL)
    rows = [["leaves (clk, drivers of registers in the tree database)",
             f"{len(records):,} ({len(records) - gate_leaves:,} buffers, {gate_leaves:,} clock gates)"],
            ["mean arrival after the builder (ns)", f"{statistics.fmean(befores):.3f}"],
            ["mean arrival after routing (ns)", f"{statistics.fmean(afters):.3f}"],
            ["spread of leaf arrival after the builder, max - min (ns)", f"{max(befores) - min(befores):.3f}"],
            ["spread of leaf arrival after routing, max - min (ns)", f"{max(afters) - min(afters):.3f}"],
            ["difference routed - builder, mean (ns)", f"{statistics.fmean(differences):.3f}"],
            ["difference, standard deviation (ns)", f"{statistics.stdev(differences):.3f}"],
            ["difference, 5% / 50% / 95% (ns)", f"{quantiles[0]:.3f} / {statistics.median(differences):.3f} / {quantiles[-1]:.3f}"],
            ["difference, min / max (ns)", f"{min(differences):.3f} / {max(differences):.3f}"],
            ["correlation of leaf arrivals, builder against routed", f"{statistics.correlation(befores, afters):.3f}"],
            ["correlation of the difference with the builder arrival",
             f"{statistics.correlation(befores, differences):.3f}"],
            ["correlation of the difference with the routed length of the leaf's net",
             f"{statistics.correlation([r[7] for r in records], differences):.3f}"]]
    out.append(table("Clock arrival at each leaf's registers, slow corner, late rising edge",
                     ["figure", "value"], rows,
                     f"flow/power_report.tcl on the tree and routed databases, {script}"))
    records.sort()
    rows = [[f"``{leaf}``", count, f"{before:.3f}", f"{after:.3f}", f"{diff:+.3f}", region, f"``{unit}``", f"{wire:,.0f}"]
            + ["yes" if trimmed else "no"]
            for diff, leaf, count, before, after, region, unit, wire, trimmed in records[:8] + records[-8:]]
    out.append(table("Leaves that moved most, eight each way",
                     ["leaf", "registers", "builder (ns)", "routed (ns)", "difference (ns)", "region", "unit",
                      "routed leaf net (um)", "trimmed"], rows, f"as above ({script})"))
    rows = []
    for label, flag in (("trimmed", True), ("not trimmed", False)):
        chosen = [record for record in records if record[8] == flag]
        rows.append([label, f"{len(chosen):,}", f"{sum(r[2] for r in chosen):,}",
                     f"{statistics.fmean(r[3] for r in chosen):.3f}", f"{statistics.fmean(r[4] for r in chosen):.3f}",
                     f"{statistics.fmean(r[0] for r in chosen):+.3f}"])
    out.append(table("Leaves with and without a trim buffer",
                     ["leaves", "count", "registers", "builder (ns)", "routed (ns)", "difference (ns)"], rows,
                     f"as above ({script})"))
    late = Counter(record[6] for record in records if not record[8])
    out.append("Leaves without a trim buffer by unit: " +
               ", ".join(f"{unit} {count}" for unit, count in late.most_common()) + ".\n")
    late = Counter(record[5] for record in records if not record[8])
    out.append("Leaves without a trim buffer by region: " +
               ", ".join(f"{region} {count}" for region, count in late.most_common()) + ".\n")
    by_region = defaultdict(list)
    for record in records:
        by_region[record[5]].append(record[0])
    rows = [[region, len(values), f"{statistics.fmean(values):+.3f}", f"{min(values):+.3f}", f"{max(values):+.3f}"]
            for region, values in sorted(by_region.items())]
    out.append(table("Leaf arrival difference by region of the die",
                     ["region", "leaves", "mean (ns)", "min (ns)", "max (ns)"], rows, f"as above ({script})"))

    # HOLD BUFFERS BY PATH
    paths = defaultdict(list)
    for row in read_tsv(args.hold):
        paths[row["buffer"]].append(row)
    fast = arrival["fast"]

    def path_class(row):
        start, end = row["startpoint"], row["endpoint"]
        end_inst, _, end_pin = end.rpartition("/")
        if row["start_clock"] and row["end_clock"] and row["start_clock"] != row["end_clock"]:
            return "clock crossing"
        if "/" not in start:
            return "port input"
        if end_inst in cells and cells[end_inst].startswith("RM_"):
            return "macro input pins"
        if end_pin == "SCD":
            return "scan hop (SCD)"
        if end_pin == "D":
            return "register to register (D)"
        if "/" not in end:
            return "port output"
        return f"other ({end_pin})"

    def skew(row):
        start_inst = row["startpoint"].rpartition("/")[0]
        end_inst = row["endpoint"].rpartition("/")[0]
        if start_inst in fast and end_inst in fast:
            return fast[end_inst][0] - fast[start_inst][0]
        return None

    hold_classes = defaultdict(list)
    endpoints = defaultdict(set)
    macro_pins = Counter()
    multi = 0
    for name in hold:
        rows_of = paths.get(name, [])
        if not rows_of:
            hold_classes["no timed path"].append((name, None))
            continue
        multi += len({row["endpoint"] for row in rows_of}) > 1
        worst = min(rows_of, key=lambda row: float(row["slack"]))
        label = path_class(worst)
        hold_classes[label].append((name, skew(worst)))
        endpoints[label].add(worst["endpoint"])
        if label == "macro input pins":
            macro_pins[re.sub(r"\[\d+\]$", "", worst["endpoint"].rpartition("/")[2])] += 1
    rows = []
    for label, items in sorted(hold_classes.items(), key=lambda item: -len(item[1])):
        area = sum(sizes[cells[name]] for name, _ in items)
        skews = [value for _, value in items if value is not None]
        if len(skews) >= 2:
            q = statistics.quantiles(skews, n=20)
            text = f"{q[0]:+.3f} / {statistics.median(skews):+.3f} / {q[-1]:+.3f}"
        else:
            text = "-"
        watts = sum(float(power[name]["total_w"]) for name, _ in items)
        rows.append([label, f"{len(items):,}", f"{len(endpoints[label]):,}", f"{area:,.0f}", mw(watts), text])
    out.append(table("Hold buffers by the worst hold path through each, fast corner",
                     ["class", "buffers", "endpoints", "area (um2)", "power (mW)", "skew 5% / 50% / 95% (ns)"], rows,
                     f"flow/power_report.tcl on the routed database with sign-off's fast SPEF, {script}"))
    out.append(f"Hold buffers whose paths reach more than one endpoint: {multi:,}. Hold buffers at macro inputs by "
               "pin: " + ", ".join(f"{pin} {count:,}" for pin, count in macro_pins.most_common()) + ".\n")

    with open(args.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
