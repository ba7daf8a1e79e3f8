#!/usr/bin/env python3
"""Initial values of the asynchronous-reset flops that a flop without reset samples."""
import argparse
import json
import sys
from collections import defaultdict

# An asynchronous-reset flop holds its power-up value until its reset acts at its first clock edge,
# and a flop without reset, a memory write port or a primitive's input register samples that value
# in the same edge. The device starts every flop at its reset value, so such a flop needs an initial
# value equal to its reset value, or a simulation from random initial values sees states that the
# device never has. Other reset flops may go without one, but a value that is given must match.
# The input is the flattened design after proc, so every flop is still a coarse cell.

COMBINATIONAL_PRIMITIVES = {"CCU2C"}
PLAIN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff"}
RESET_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}


def lsb_first(text):
    return list(reversed(text))


def net_names(module):
    """Initial value and a readable name for every bit."""
    initial = {}
    names = {}
    for name, net in module["netnames"].items():
        init = net["attributes"].get("init")
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            if not net.get("hide_name") and (bit not in names or names[bit][0].startswith("$")):
                names[bit] = (name, index)
            if init is not None:
                values = lsb_first(init)
                initial[bit] = values[index] if index < len(values) else "x"
    return initial, names


def reset_values(cell):
    if cell["type"] in ("$adff", "$adffe"):
        return lsb_first(cell["parameters"]["ARST_VALUE"])
    if cell["type"] in ("$aldff", "$aldffe"):
        return [bit if isinstance(bit, str) else "?" for bit in cell["connections"]["AD"]]
    return ["?"] * len(cell["connections"]["Q"])


def bits_of(cell, ports):
    return [bit for port in ports for bit in cell["connections"][port] if isinstance(bit, int)]


def netlist_graph(module):
    """Reset flops' bits, the combinational inputs of every other bit, and the sampled inputs."""
    reset_bits = {}
    driven_by = {}
    sampled = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        inputs = [port for port in cell["connections"] if directions.get(port) == "input"]
        outputs = [port for port in cell["connections"] if directions.get(port) == "output"]
        where = f"{name} ({cell['attributes'].get('src', 'no source')})"

        if kind in RESET_FLOPS:
            for bit, value in zip(cell["connections"]["Q"], reset_values(cell)):
                if isinstance(bit, int):
                    reset_bits[bit] = value
        elif kind == "$meminit_v2":
            continue
        elif kind in PLAIN_FLOPS:
            sampled.append((where, bits_of(cell, [port for port in inputs if port != "CLK"])))
        elif kind == "$memwr_v2" or (kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2)):
            sampled.append((where, bits_of(cell, [port for port in inputs if port != "CLK"])))
        elif not kind.startswith("$") and kind not in COMBINATIONAL_PRIMITIVES:
            sampled.append((where, bits_of(cell, inputs)))
        else:
            # an asynchronous memory read depends on its address, not on the memory's writers
            sources = bits_of(cell, ["ADDR", "EN"] if kind == "$memrd_v2" else inputs)
            for bit in bits_of(cell, outputs):
                driven_by[bit] = sources
    return reset_bits, driven_by, sampled


def sampled_reset_bits(reset_bits, driven_by, sampled):
    """Reset flops' bits in the combinational fan-in of a sampled input, each with one sampler."""
    reached = {}
    visited = set()
    for where, inputs in sampled:
        stack = list(inputs)
        while stack:
            bit = stack.pop()
            if bit in reset_bits:
                reached.setdefault(bit, where)
            elif bit not in visited:
                visited.add(bit)
                stack.extend(driven_by.get(bit, ()))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON of the flattened design after proc")
    parser.add_argument("--top", default="qrd_top")
    parser.add_argument("--list", action="store_true", help="also list every sampled reset flop")
    args = parser.parse_args()

    module = json.load(open(args.netlist))["modules"][args.top]
    initial, names = net_names(module)
    reset_bits, driven_by, sampled = netlist_graph(module)
    reached = sampled_reset_bits(reset_bits, driven_by, sampled)

    faults = defaultdict(list)
    listing = defaultdict(list)
    for bit, value in reset_bits.items():
        name, index = names.get(bit, (f"bit {bit}", 0))
        given = initial.get(bit)
        if given is not None and given != value:
            faults[name].append(f"[{index}] initial value {given}, reset value {value}")
        elif bit in reached:
            listing[name].append(index)
            if given is None:
                faults[name].append(f"[{index}] no initial value, sampled by {reached[bit]}")

    if args.list:
        for name, indices in sorted(listing.items()):
            print(f"sampled {name} [{min(indices)}:{max(indices)}]")
    for name, lines in sorted(faults.items()):
        print(f"{name}:")
        for line in lines[:4]:
            print(f"  {line}")
        if len(lines) > 4:
            print(f"  and {len(lines) - 4} more bits")
    print(f"initial values: {len(reset_bits)} reset flop bits, {len(reached)} of them sampled by flops "
          f"without reset, {sum(map(len, faults.values()))} faulty bits in {len(faults)} signals")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
