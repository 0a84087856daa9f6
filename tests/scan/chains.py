#!/usr/bin/env python3
# ============================================================================
# chains.py: scan chains traced through a gate-level netlist
# ============================================================================

import re
import sys

CHAINS = 17

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+\[", "[", text).strip()


def main(netlist_file, chains_file, stubs_file, order_file=None):
    with open(netlist_file) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    # Nets joined by assign statements share one name
    alias = {}

    def root(name):
        while alias.get(name, name) != name:
            name = alias[name]
        return name

    for left, right in ASSIGN.findall(text):
        left, right = root(net_name(left)), root(net_name(right))
        if left != right:
            alias[left] = right

    # Pins on each net
    loads = {}
    drivers = {}
    flops = {}
    empty_cells = set()
    full_cells = set()
    for cell, instance, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: root(net_name(net)) for pin, net in CONNECTION.findall(body) if net.strip()}
        (full_cells if pins else empty_cells).add(cell)
        instance = net_name(instance)
        if cell.startswith("SDF"):
            flops[instance] = pins
            if "SI" in pins:
                loads.setdefault(pins["SI"], []).append(("SI", instance))
        elif re.match(r"(BUF|HB|INV)", cell) and "A" in pins and "Y" in pins:
            loads.setdefault(pins["A"], []).append((cell, instance))
            drivers[instance] = (pins["Y"], cell.startswith("INV"))

    # Scan inputs and scan_out ports reached from a net through buffers and
    # inverters, each with its inversion
    def reach(net, ports):
        found = []
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            reached += [(port, inverted) for port in ports if root(port) == net]
            for kind, instance in loads.get(net, []):
                if kind == "SI":
                    found.append((instance, inverted))
                else:
                    output, inverts = drivers[instance]
                    pending.append((output, inverted ^ inverts))
        return found, reached

    outputs = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    faults = []
    lengths = []
    inversions = []
    on_chain = {}
    order = []
    for chain in range(CHAINS):
        net = root(f"scan_in[{chain}]")
        length = 0
        inverted = 0
        ends = []
        while True:
            found, reached = reach(net, outputs)
            if len(found) > 1:
                faults.append(f"chain {chain} forks after {length} flops")
            if not found:
                ends = reached
                break
            flop, through = found[0]
            if flop in on_chain:
                faults.append(f"chain {chain} meets {flop} of chain {on_chain[flop]} again")
                break
            on_chain[flop] = chain
            order.append(f"{chain} {length} {flop}")
            length += 1
            inverted ^= through ^ 1
            if "QN" not in flops[flop]:
                faults.append(f"chain {chain} stops at {flop}, whose QN is open")
                break
            net = flops[flop]["QN"]
        end = [flag for port, flag in ends if port == f"scan_out[{chain}]"]
        if length == 0:
            faults.append(f"chain {chain} has no scan flop")
        elif not end:
            faults.append(f"chain {chain} of {length} flops ends at {[port for port, flag in ends] or 'no port'}")
        lengths.append(length)
        inversions.append(inverted ^ end[0] if end else 0)
        print(f"SCAN chain {chain:2d}: {length:5d} flops, {'inverting' if inversions[-1] else 'upright'}, "
              f"ends at {', '.join(port for port, flag in ends) or 'no port'}")

    off_chain = len(flops) - len(on_chain)
    if off_chain:
        example = next(name for name in flops if name not in on_chain)
        faults.append(f"{off_chain} of {len(flops)} scan flops on no chain, such as {example}")
    print(f"SCAN {len(on_chain)} of {len(flops)} scan flops on the {CHAINS} chains")

    # One line a chain for the testbench: length and inversion
    with open(chains_file, "w") as handle:
        for length, inverted in zip(lengths, inversions):
            handle.write(f"{length:x} {inverted:x}\n")

    # Chain, position from scan_in and instance of each flop
    if order_file:
        with open(order_file, "w") as handle:
            handle.write("\n".join(order) + "\n")

    # Physical cells (taps, fillers, decaps) have no pins and no model.
    with open(stubs_file, "w") as handle:
        for cell in sorted(empty_cells - full_cells):
            handle.write(f"module {cell}; endmodule\n")

    for fault in faults:
        print(f"SCAN fault: {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:5]))
