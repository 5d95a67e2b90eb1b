#!/usr/bin/env python3
"""Derated wire delays from an SDF file"""

import argparse
import re
import sys

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")
PIN = re.compile(r"(?<!\\)/")
TRIPLE = re.compile(r"\(\s*([^():\s]+)\s*:\s*([^():\s]*)\s*:\s*([^():\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Write the INTERCONNECT delays of an SDF file, derated.")
    parser.add_argument("early", type=float, help="factor on the minimum delays")
    parser.add_argument("late", type=float, help="factor on the maximum delays")
    parser.add_argument("source", help="SDF file as OpenSTA writes it")
    parser.add_argument("target", help="SDF file with the derated wire delays only")
    parser.add_argument("--early-only", action="store_true",
                        help="write the derated minimum delay in both places, for a session that times early only")
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.read().split("\n")

    # Keep the header up to the first cell
    header = []
    for line in lines:
        if line.strip().startswith("(CELL"):
            break
        header.append(line)
    design = [line for line in header if line.strip().startswith("(DESIGN")]
    if not design:
        sys.exit("derate_wires: %s: no DESIGN line before the first CELL" % options.source)

    # Scale every wire but those to an output port
    # The timing model tabulates the clock-to-output against the load, so the wire to an output port must stay
    # computed: an annotated delay would hold it at the load of the session.
    wires = []
    ports = 0
    for number, line in enumerate(lines, 1):
        if "INTERCONNECT" not in line:
            continue
        match = INTERCONNECT.match(line)
        triples = TRIPLE.findall(match.group(3)) if match else []
        if not triples or len(triples) > 2 or TRIPLE.sub("", match.group(3)).strip():
            sys.exit("derate_wires: %s line %d: unparsed INTERCONNECT: %s" % (options.source, number, line.strip()))
        if not PIN.search(match.group(2)):
            ports += 1
            continue
        scaled = []
        for minimum, typical, maximum in triples:
            early = float(minimum) * options.early
            late = early if options.early_only else float(maximum) * options.late
            scaled.append("(%.6f::%.6f)" % (early, late))
        wires.append("    (INTERCONNECT %s %s %s)" % (match.group(1), match.group(2), " ".join(scaled)))
    if not wires:
        sys.exit("derate_wires: %s: no INTERCONNECT delay" % options.source)

    with open(options.target, "w") as target:
        target.write("\n".join(header) + "\n")
        target.write(" (CELL\n  (CELLTYPE %s)\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n"
                     % design[0].strip()[len("(DESIGN"):-1].strip())
        target.write("\n".join(wires) + "\n")
        target.write("   )\n  )\n )\n)\n")
    bounds = "early in both places" if options.early_only else "early %g, late %g" % (options.early, options.late)
    print("derate_wires: %s, %d wires, %s; %d wires to output ports left out" % (options.target, len(wires), bounds, ports))


if __name__ == "__main__":
    main()
