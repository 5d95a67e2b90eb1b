#!/usr/bin/env python3
# Register fanout into the slice stack

# A select register outside the stack that reaches slices all along it needs a buffer tree 138 um long: in
# run route-2 that tree took 0.57 ns of the 937.5 ps period at SS. The stack is read in groups of 32 slices
# (34.6 um), because that is the reach of one register and one buffer in time at SS: a BUFx16 of that tree
# drove 43 to 47 loads (35 fF) over about a third of the stack in 100 ps, and a group has at most about
# 130 such loads. Each register listed here needs one copy for each group that it reaches.

import argparse
import collections
import glob
import os
import re
import sys

GROUP_SLICES = 32
SLICE_COUNT = 128

# A group counts where a register has 8 loads or more. The upper product bits of the multiplier
# (partial_high_upper_q) fold into 2 to 4 bits of the reduction, which the stack wires across slices.
GROUP_LOADS = 8


def fail(message):
    print(f"slice_fanout: error: {message}", file=sys.stderr)
    sys.exit(1)


# Read the register groups of the stack from the slice placer
# Each line of its 'set groups' table is a group, a brace-quoted pattern and a column.
def read_groups(path):
    if not os.path.isfile(path):
        fail(f"missing slice script {path}")
    text = open(path).read()
    block = re.search(r"^set groups \{\n(.*?)^\}", text, re.M | re.S)
    if not block:
        fail(f"no 'set groups' table in {path}")
    groups = []
    for line in block.group(1).splitlines():
        if not line.strip():
            continue
        fields = re.fullmatch(r"\s*(\w+)\s+\{(.+)\}\s+(\d+)\s*", line)
        if not fields:
            fail(f"unparsed line in the groups of {path}: {line.strip()}")
        groups.append((fields.group(1), re.compile(fields.group(2))))
    return groups


# Read pin directions from the kit's LEF files
def read_lefs(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = pin = None
    if not directions:
        fail("no cells in the LEF files")
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ_]+|[{},]")


# Read the flat netlist: declarations, then instances with named connections
def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"^module\s+(\S+)\s*\(.*?\);\n(.*?)^endmodule", text, re.M | re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    body = modules[0][1]
    widths = {}
    instances = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement)
        if declaration:
            if declaration.group(2) is not None:
                low = min(int(declaration.group(2)), int(declaration.group(3)))
                high = max(int(declaration.group(2)), int(declaration.group(3)))
                widths[declaration.group(4)] = range(low, high + 1)
            continue
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not instance:
            fail(f"unparsed statement in {path}: {statement[:120]}")
        pattern = r"\.(\w+)\(([^()]*)\)"
        if re.sub(pattern, "", instance.group(3)).replace(",", "").strip():
            fail(f"unparsed connections of {instance.group(2)} in {path}")
        connections = {}
        for pin, value in re.findall(pattern, instance.group(3)):
            if TOKEN.sub("", value).strip():
                fail(f"unparsed net {value.strip()} of {instance.group(2)} in {path}")
            nets = []
            for token in TOKEN.findall(value):
                if token in "{},":
                    continue
                if "'" in token:
                    continue
                if token in widths:
                    nets.extend(f"{token}[{bit}]" for bit in widths[token])
                else:
                    nets.append(token)
            connections[pin] = nets
        name = instance.group(2).lstrip("\\")
        instances.append((instance.group(1), name, connections))
    if not instances:
        fail(f"no instances in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slices", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    # Read the inputs
    print(f"slice_fanout: reading {arguments.netlist}", flush=True)
    groups = read_groups(arguments.slices)
    directions = read_lefs(sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))))
    instances = read_netlist(arguments.netlist)
    print(f"slice_fanout: {len(instances)} instances", flush=True)

    # Build the graph
    drivers = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    kinds = {}
    for master, name, connections in instances:
        if master not in directions:
            fail(f"cell {master} of {name} is in no LEF")
        for pin, nets in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"pin {pin} of {master} ({name}) is in no LEF")
            for net in nets:
                if direction == "OUTPUT":
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append(net)
        pins = set(connections)
        if "CLK" in pins and pins & {"Q", "QN"}:
            kinds[name] = "register"
        elif "GCLK" in pins or master.startswith("fakeram"):
            kinds[name] = "stop"
        elif re.match(r"(BUF|INV|HB)", master):
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"

    # Find the slice registers and their groups
    slice_group = {}
    for name, kind in kinds.items():
        if kind != "register":
            continue
        for group, pattern in groups:
            match = pattern.match(name)
            if match:
                bit = int(match.groups()[-1])
                if not 0 <= bit < SLICE_COUNT:
                    fail(f"slice register {name} has bit {bit}")
                slice_group[name] = bit // GROUP_SLICES
                break
    if not slice_group:
        fail("no slice register in the netlist")
    print(f"slice_fanout: {len(slice_group)} slice registers", flush=True)

    # Place each logic cell in a group
    # A cell belongs to a group when the slice registers that it reads through up to three cells, or feeds
    # through up to two, all lie in that group; the placer then pulls it there. Three cells back reach the
    # last level of the hold queue's 8:1 read mux. The register under study is left out of the search.
    def near_groups(cell, register):
        found = set()
        seen = {cell, register}
        for depth, step in ((3, "back"), (2, "forward")):
            frontier = [cell]
            for _ in range(depth):
                following = []
                for node in frontier:
                    if step == "back":
                        nodes = [drivers.get(net) for net in inputs[node]]
                    else:
                        nodes = [sink for net in outputs[node] for sink, pin in loads[net]]
                    for other in nodes:
                        if other and other not in seen:
                            seen.add(other)
                            following.append(other)
                frontier = []
                for node in following:
                    if node in slice_group:
                        found.add(slice_group[node])
                    elif kinds[node] in ("logic", "buffer"):
                        frontier.append(node)
        return found

    # Count each register's loads by group
    # Buffers and inverters are looked through, so that a load counts where it sits.
    report = []
    below = 0
    for name, kind in sorted(kinds.items()):
        if kind != "register" or name in slice_group:
            continue
        by_group = collections.Counter()
        frontier = list(outputs[name])
        while frontier:
            net = frontier.pop()
            for sink, pin in loads[net]:
                if kinds[sink] == "buffer":
                    frontier.extend(outputs[sink])
                    continue
                if sink in slice_group:
                    by_group[slice_group[sink]] += 1
                    continue
                if kinds[sink] != "logic":
                    continue
                near = near_groups(sink, name)
                if len(near) == 1:
                    by_group[near.pop()] += 1
        if sum(1 for count in by_group.values() if count >= GROUP_LOADS) > 1:
            report.append((name, by_group))
        elif len(by_group) > 1:
            below += 1

    # Write the report
    group_count = SLICE_COUNT // GROUP_SLICES
    lines = [f"# Generated by flow/slice_fanout.py from {os.path.basename(arguments.netlist)}",
             f"# Registers outside the stack with {GROUP_LOADS} loads or more in more than one group of {GROUP_SLICES} slices",
             "register " + " ".join(f"group{g}" for g in range(group_count))]
    for name, by_group in report:
        lines.append(name + " " + " ".join(str(by_group[g]) for g in range(group_count)))
    lines.append(f"registers_listed {len(report)}")
    lines.append(f"registers_below_{GROUP_LOADS}_loads {below}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"slice_fanout: {line}")


if __name__ == "__main__":
    main()
