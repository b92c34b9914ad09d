#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 16
STATEMENT = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def parse(path):
    with open(path) as source:
        text = source.read()
    cells = {}
    loads = {}
    start = 0
    for chunk in text.split(";"):
        match = STATEMENT.match(chunk)
        if match:
            master, name, body = match.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            cells[name] = (master, pins, start)
            for pin, net in pins.items():
                loads.setdefault(net, []).append((name, pin))
        start += len(chunk) + 1
    return text, cells, loads


# Cells that may sit on a chain link, with the output pin and whether it inverts
def link_cell(master):
    if re.match(r"sg13g2_(buf|dlygate)\w*$", master):
        return "X", 0
    if re.match(r"sg13g2_inv_\d+$", master):
        return "Y", 1
    return None


def stops(net, parity, cells, loads, depth=0):
    found = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, parity))
    if depth > 32:
        return found
    for name, pin in loads.get(net, []):
        master, pins, _ = cells[name]
        if pin == "SCD" and "SCE" in pins:
            found.append(("flop", name, parity))
            continue
        link = link_cell(master)
        if link and pin == "A" and link[0] in pins:
            found.extend(stops(pins[link[0]], parity ^ link[1], cells, loads, depth + 1))
    return found


# Follow each chain from scan_in[i] through the SCD pins of its flops to scan_out[i]
def trace(cells, loads):
    chains = []
    problems = []
    for index in range(CHAIN_COUNT):
        net = f"scan_in[{index}]"
        parity = 0
        flops = []
        seen = set()
        while True:
            found = stops(net, parity, cells, loads)
            if len(found) != 1:
                where = ", ".join(stop[1] for stop in found) or "nothing"
                problems.append(f"chain {index}: {net} after {len(flops)} flops leads to {where}")
                break
            kind, name, parity = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index}: ends at {name} after {len(flops)} flops")
                break
            if name in seen:
                problems.append(f"chain {index}: loops back to {name}")
                break
            seen.add(name)
            flops.append(name)
            net = cells[name][1].get("Q", "")
        chains.append((index, flops, parity))
    return chains, problems


# Exchange the scan inputs of a flop a third of the way along one chain and one two thirds along another, so that
# each chain's tail moves to the other and both change length
def swap_links(text, cells, chains, first, second):
    edits = []
    for index, share in ((first, 1), (second, 2)):
        flops = chains[index][1]
        name = flops[len(flops) * share // 3]
        master, pins, start = cells[name]
        edits.append((name, start, pins["SCD"]))
    (name_a, start_a, net_a), (name_b, start_b, net_b) = edits
    for name, start, old, new in sorted([(name_a, start_a, net_a, net_b), (name_b, start_b, net_b, net_a)],
                                        key=lambda edit: -edit[1]):
        end = text.index(";", start)
        statement = text[start:end]
        changed = statement.replace(f".SCD({old}", f".SCD({new} ", 1)
        if changed == statement:
            sys.exit(f"no SCD pin found on {name}")
        text = text[:start] + changed + text[end:]
        print(f"{name}: SCD {old} -> {new}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", help="chain table for the testbench")
    parser.add_argument("--swap", nargs=2, type=int, metavar="CHAIN", help="write a copy with two links swapped")
    parser.add_argument("--output", help="copy written by --swap")
    args = parser.parse_args()

    text, cells, loads = parse(args.netlist)
    # A spare flop is counted apart only while its clock is tied off; once a fix clocks it, it must be on a chain
    scan_flops = [name for name, (master, pins, _) in cells.items() if "SCE" in pins and "SCD" in pins]
    spare_count = sum(1 for name in scan_flops if name.startswith("spare_")
                      and re.fullmatch(r"spare_\d+_low_\d+", cells[name][1].get("CLK", "")))
    flop_count = len(scan_flops) - spare_count
    chains, problems = trace(cells, loads)

    if args.swap:
        if problems:
            sys.exit("\n".join(problems))
        with open(args.output, "w") as copy:
            copy.write(swap_links(text, cells, chains, *args.swap))
        return

    total = 0
    print("chain  flops  inverted")
    for index, flops, parity in chains:
        print(f"{index:5d}  {len(flops):5d}  {parity:8d}")
        total += len(flops)
    print(f"{total} flops on chains, {flop_count} scan flops in the netlist, {spare_count} spare flops apart")
    if total != flop_count:
        problems.append(f"{flop_count - total} scan flops are on no chain")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    if args.table:
        with open(args.table, "w") as table:
            for index, flops, parity in chains:
                table.write(f"{index} {len(flops)} {parity}\n")


if __name__ == "__main__":
    main()
