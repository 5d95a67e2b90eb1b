#!/usr/bin/env python3
"""Early timing model from a late one"""

import argparse
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){};:"]+|\\\r?\n|\s+|.', re.S)
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
CLOCK_TO_OUTPUT = {"rising_edge": "rise", "falling_edge": "fall"}


class Group:
    def __init__(self, name, arguments, start):
        self.name = name
        self.arguments = arguments
        self.start = start
        self.end = None
        self.attributes = {}
        self.children = []


def fail(message):
    sys.exit("early_model: " + message)


def parse(text, path):
    """Return the top groups of a Liberty text, each with its span, simple attributes and children."""
    root = Group(None, [], 0)
    stack = [root]
    words = []
    start = None
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        if start is None:
            start = match.start()
        if token == "{":
            name = words[0] if words else ""
            arguments = [word.strip('"') for word in words[1:] if word not in ("(", ")", ",")]
            group = Group(name, arguments, start)
            stack[-1].children.append(group)
            stack.append(group)
            words = []
            start = None
        elif token == "}":
            if len(stack) == 1:
                fail("%s: closing brace without a group at offset %d" % (path, match.start()))
            stack.pop().end = match.end()
            words = []
            start = None
        elif token == ";":
            if len(words) >= 3 and words[1] == ":":
                stack[-1].attributes[words[0]] = " ".join(words[2:]).strip('"')
            words = []
            start = None
        else:
            words.append(token)
    if len(stack) != 1:
        fail("%s: %d groups left open" % (path, len(stack) - 1))
    return root.children


def pins(cell):
    """Yield every pin group of a cell, including those inside bus groups."""
    for group in cell.children:
        if group.name == "pin":
            yield group
        elif group.name == "bus":
            for child in group.children:
                if child.name == "pin":
                    yield child


def read_model(path):
    """Return the text, library group, templates and delay arcs by key of a model."""
    with open(path) as source:
        text = source.read()
    groups = parse(text, path)
    if len(groups) != 1 or groups[0].name != "library":
        fail("%s: not one library group" % path)
    library = groups[0]
    cells = [group for group in library.children if group.name == "cell"]
    if len(cells) != 1:
        fail("%s: %d cells, not one" % (path, len(cells)))
    templates = {group.arguments[0]: text[group.start:group.end]
                 for group in library.children if group.name == "lu_table_template"}
    arcs = {}
    for pin in pins(cells[0]):
        for timing in pin.children:
            if timing.name != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            tables = {table.name for table in timing.children}
            if kind.endswith("clock_tree_path") or not tables & {"cell_rise", "cell_fall"}:
                continue
            key = (pin.arguments[0], timing.attributes.get("related_pin", ""), kind,
                   timing.attributes.get("timing_sense", ""))
            if key in arcs:
                fail("%s: two delay arcs %s" % (path, " ".join(key)))
            arcs[key] = timing
    return text, library, cells[0], templates, arcs


def read_offsets(path):
    """Return the offsets (ps) by port, clock pin, launch edge and output edge."""
    offsets = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("rise", "fall"):
                fail("%s line %d: unparsed: %s" % (path, number, line.strip()))
            offsets[tuple(fields[:4])] = float(fields[4])
    return offsets


def main():
    parser = argparse.ArgumentParser(
        description="Write the early model: the late model with the delay arcs of a model timed early.")
    parser.add_argument("late", help="model written from the session with late and early libraries")
    parser.add_argument("early", help="model written from the session with early libraries only")
    parser.add_argument("offsets", help="late minus early arrival of each clock-to-output in that session (ps)")
    parser.add_argument("target", help="early model")
    options = parser.parse_args()

    late_text, late_library, late_cell, late_templates, late_arcs = read_model(options.late)
    early_text, early_library, early_cell, early_templates, early_arcs = read_model(options.early)
    offsets = read_offsets(options.offsets)

    # Match the arcs one to one
    if late_cell.arguments != early_cell.arguments:
        fail("cell %s in %s, %s in %s" % (late_cell.arguments, options.late, early_cell.arguments, options.early))
    if not late_arcs:
        fail("%s: no delay arc" % options.late)
    unmatched = sorted(set(late_arcs) ^ set(early_arcs))
    if unmatched:
        fail("%d delay arcs in one model only, first %s" % (len(unmatched), " ".join(unmatched[0])))
    for key, timing in early_arcs.items():
        for table in timing.children:
            template = table.arguments[0] if table.arguments else "scalar"
            if template != "scalar" and early_templates.get(template) != late_templates.get(template):
                fail("template %s of %s differs between the models" % (template, " ".join(key)))
    unit = early_library.attributes.get("time_unit", "")
    if unit not in ("1ps", "1ns"):
        fail("%s: time unit %s, not 1ps or 1ns" % (options.early, unit or "missing"))
    scale = 1.0 if unit == "1ps" else 0.001

    # Move each clock-to-output table to the earliest path
    arcs = {}
    largest = (0.0, "")
    for key, timing in early_arcs.items():
        pin, clock, kind, sense = key
        pieces = []
        position = timing.start
        for table in timing.children:
            if kind not in CLOCK_TO_OUTPUT or table.name not in ("cell_rise", "cell_fall"):
                continue
            edge = table.name[len("cell_"):]
            offset = offsets.get((pin, clock, CLOCK_TO_OUTPUT[kind], edge))
            if offset is None:
                fail("no offset for %s from %s (%s launch, %s output)" % (pin, clock, CLOCK_TO_OUTPUT[kind], edge))
            if abs(offset) > abs(largest[0]):
                largest = (offset, "%s %s" % (pin, edge))
            values = early_text.index("values", table.start)
            pieces.append(early_text[position:values])
            pieces.append(NUMBER.sub(lambda match: "%.5f" % (float(match.group(0)) - offset * scale),
                                     early_text[values:table.end]))
            position = table.end
        pieces.append(early_text[position:timing.end])
        arcs[key] = "".join(pieces)

    # Replace the delay arcs and the library name
    name = early_library.arguments[0]
    pieces = [late_text[:late_library.start], "library (%s) " % name]
    position = late_text.index("{", late_library.start)
    for key, timing in sorted(late_arcs.items(), key=lambda item: item[1].start):
        pieces.append(late_text[position:timing.start])
        pieces.append(arcs[key])
        position = timing.end
    pieces.append(late_text[position:])

    with open(options.target, "w") as target:
        target.write("/* Generated by flow/early_model.py: %s with the delay arcs of %s */\n"
                     % (options.late.split("/")[-1], options.early.split("/")[-1]))
        target.write("".join(pieces))
    print("early_model: %s, library %s, %d delay arcs from %s, largest offset %.2f ps%s"
          % (options.target, name, len(late_arcs), options.early, largest[0],
             " at " + largest[1] if largest[1] else ""))


if __name__ == "__main__":
    main()
