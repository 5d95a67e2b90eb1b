#!/usr/bin/env python3
"""Four-state cell models from Liberty"""

import gzip
import re
import sys

# Flops and latches change their outputs 50 ps after the clock edge. The clock tree of a netlist has no
# delay in this simulation, so a flop at the end of a deeper tree would otherwise sample its neighbour's
# new value.
DELAY_NS = 0.05

# Own primitives for one state bit
# An unknown clock edge or enable keeps the state only where the data equals it, else the state is X.
PRIMITIVES = """\
primitive fourstate_flop (q, clock, data);
  output q;
  reg q;
  input clock, data;
  table
    (01) 0 : ? : 0;
    (01) 1 : ? : 1;
    (0x) 0 : 0 : 0;
    (0x) 1 : 1 : 1;
    (x1) 0 : 0 : 0;
    (x1) 1 : 1 : 1;
    (?0) ? : ? : -;
    (1x) ? : ? : -;
    ? * : ? : -;
  endtable
endprimitive

primitive fourstate_latch (q, enable, data);
  output q;
  reg q;
  input enable, data;
  table
    1 0 : ? : 0;
    1 1 : ? : 1;
    0 ? : ? : -;
    x 0 : 0 : 0;
    x 1 : 1 : 1;
  endtable
endprimitive
"""


class Expression:
    """Liberty Boolean function, written as a fully bracketed Verilog expression"""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise ValueError(f"cannot read function '{self.text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def verilog(self):
        result = self.sum()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}' in function '{self.text}'")
        return result

    # Liberty binds inversion first, then XOR, then AND, then OR
    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.unary() + ")"
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.sum()
            if self.take() != ")":
                raise ValueError(f"unbalanced brackets in function '{self.text}'")
            return result
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}' in function '{self.text}'")
        return token


def verilog(text):
    return Expression(text).verilog()


def read_cells(path):
    """Pins, functions, flops, latches and clock-gate type of every cell in one Liberty file"""
    opener = gzip.open if path.endswith(".gz") else open
    cells = []
    stack = []
    cell = None
    with opener(path, "rt") as library:
        for line in library:
            code = line.split("/*")[0]
            group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", code)
            attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;\s*$", code)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": [], "functions": {}, "states": [], "gate": None}
                    cells.append(cell)
                elif cell and kind in ("pin", "ff", "latch") and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"].append({"name": name, "direction": None, "gate": None})
                    else:
                        cell["states"].append({"kind": kind, "nodes": [n.strip() for n in name.split(",")]})
            elif attribute and cell and len(stack) == 3:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                kind = stack[-1][0]
                if kind == "pin":
                    pin = cell["pins"][-1]
                    if key == "direction":
                        pin["direction"] = value
                    elif key in ("function", "state_function"):
                        cell["functions"][pin["name"]] = value
                    elif key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                        pin["gate"] = key
                elif kind in ("ff", "latch"):
                    cell["states"][-1][key] = value
            elif attribute and cell and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
                cell["gate"] = attribute.group(2).strip('"')
            for _ in range(code.count("{") - (1 if group else 0)):
                stack.append(("", ""))
            for _ in range(code.count("}")):
                if stack:
                    stack.pop()
            if len(stack) < 2:
                cell = None
    return cells


def model(cell):
    """Verilog module of one cell, or None with the reason"""
    pins = [pin for pin in cell["pins"] if pin["direction"] in ("input", "output")]
    lines = [f"module {cell['name']} ({', '.join(pin['name'] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin['direction']} {pin['name']};")

    # State bits
    for number, state in enumerate(cell["states"]):
        first = state["nodes"][0]
        if "clear" in state or "preset" in state:
            return None, "asynchronous clear or preset"
        if state["kind"] == "ff":
            lines.append(f"  wire clock_{number} = {verilog(state['clocked_on'])};")
            lines.append(f"  wire data_{number} = {verilog(state['next_state'])};")
            lines.append(f"  fourstate_flop #({DELAY_NS}) state_{number} ({first}, clock_{number}, data_{number});")
        else:
            lines.append(f"  wire enable_{number} = {verilog(state['enable'])};")
            lines.append(f"  wire data_{number} = {verilog(state['data_in'])};")
            lines.append(f"  fourstate_latch #({DELAY_NS}) state_{number} ({first}, enable_{number}, data_{number});")
        lines.insert(len(pins) + 1, f"  wire {first};")
        if len(state["nodes"]) > 1:
            lines.append(f"  wire {state['nodes'][1]} = ~{first};")

    # Clock gate: a latch of enable or test, open while the clock is low
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol":
            return None, f"clock gate of type {cell['gate']}"
        role = {pin["gate"]: pin["name"] for pin in pins}
        clock = role.get("clock_gate_clock_pin")
        enable = role.get("clock_gate_enable_pin")
        test = role.get("clock_gate_test_pin")
        if not (clock and enable and test):
            return None, "clock gate without clock, enable and test pins"
        lines.insert(len(pins) + 1, "  wire IQ;")
        lines.append(f"  fourstate_latch #({DELAY_NS}) state_gate (IQ, ~{clock}, {enable} | {test});")

    # Outputs
    for pin in pins:
        if pin["direction"] != "output":
            continue
        function = cell["functions"].get(pin["name"])
        if function is None:
            return None, f"output {pin['name']} without a function"
        lines.append(f"  assign {pin['name']} = {verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines), None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUTPUT LIBERTY...")
    output, libraries = sys.argv[1], sys.argv[2:]
    written = 0
    skipped = []
    seen = set()
    with open(output, "w") as models:
        models.write("// Generated by tests/fourstate/cell_models.py from the kit's Liberty files\n")
        models.write("`timescale 1ns/1ps\n\n")
        models.write(PRIMITIVES)
        for path in libraries:
            for cell in read_cells(path):
                if cell["name"] in seen:
                    continue
                seen.add(cell["name"])
                text, reason = model(cell)
                if text is None:
                    skipped.append(f"{cell['name']} ({reason})")
                    continue
                models.write("\n" + text + "\n")
                written += 1
    print(f"cell_models: {written} cells from {len(libraries)} Liberty files into {output}")
    for name in skipped:
        print(f"cell_models: left out {name}")
    if written == 0:
        sys.exit("cell_models: no cell written")


if __name__ == "__main__":
    main()
