"""Per-layer wire RC of esf, fitted to an extracted layout."""

import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = ["VIA12", "VIA23", "VIA34", "VIA45", "VIA56", "VIA67"]


def read_def(path):
    """Return {net: (clock, lengths per layer in um, vias per cut)}."""
    nets = {}
    units = 1000.0
    in_nets = False
    name = None
    clock = False
    lengths = vias = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
                continue
            elif line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "-":
                name = words[1].replace("\\", "")
                lengths = dict.fromkeys(LAYERS, 0.0)
                vias = dict.fromkeys(VIAS, 0)
                clock = False
            if "USE" in words:
                clock = words[words.index("USE") + 1] == "CLOCK"
            if "ROUTED" in words or "NEW" in words:
                at = words.index("ROUTED") + 1 if "ROUTED" in words else words.index("NEW") + 1
                layer = words[at]
                tail = line.split(layer, 1)[1]
                if "RECT" in tail:
                    pass
                else:
                    points = point.findall(tail)
                    if len(points) == 2:
                        (x0, y0), (x1, y1) = points
                        x1 = x0 if x1 == "*" else x1
                        y1 = y0 if y1 == "*" else y1
                        if layer in lengths:
                            lengths[layer] += (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
                    via = tail.split(")")[-1].split()
                    if via and via[0] in vias:
                        vias[via[0]] += 1
            if line.rstrip().endswith(";") and name is not None:
                nets[name] = (clock, lengths, vias)
                name = None
    return nets


def read_spef(path):
    """Return {net: (total capacitance in fF, sum of resistors in ohm)}."""
    names = {}
    nets = {}
    name = None
    cap = 0.0
    res = 0.0
    section = None
    scale_c = 1e3
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                name = names.get(key, key).replace("\\", "")
                cap = float(words[2]) * scale_c
                res = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                nets[name] = (cap, res)
                section = None
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    res += float(words[3])
    return nets


def fit(rows, values):
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)
    return solution


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef")
    print(f"fit_layer_rc: reading {sys.argv[1]}", flush=True)
    layout = read_def(sys.argv[1])
    print(f"fit_layer_rc: reading {sys.argv[2]}", flush=True)
    extracted = read_spef(sys.argv[2])
    for clock in (False, True):
        rows_c, rows_r, caps, ress = [], [], [], []
        for name, (is_clock, lengths, vias) in layout.items():
            if is_clock != clock or name not in extracted:
                continue
            total = sum(lengths.values())
            if total < 5.0:
                continue
            cap, res = extracted[name]
            rows_c.append([lengths[layer] for layer in LAYERS[1:]] + [1.0])
            rows_r.append([lengths[layer] for layer in LAYERS[1:]] + [vias[via] for via in VIAS])
            caps.append(cap)
            ress.append(res)
        if len(caps) < 20:
            sys.exit(f"fit_layer_rc: only {len(caps)} {'clock' if clock else 'signal'} nets to fit")
        c = fit(rows_c, caps)
        r = fit(rows_r, ress)
        kind = "clock" if clock else "signal"
        print(f"fit_layer_rc: {kind} nets fitted: {len(caps)}")
        print(f"{'layer':6} {'kohm/um':>10} {'fF/um':>10} {'um':>12}")
        for at, layer in enumerate(LAYERS[1:]):
            used = sum(row[at] for row in rows_c)
            print(f"{layer:6} {r[at] / 1e3:10.5f} {c[at]:10.5f} {used:12.0f}")
        total = sum(sum(row[:len(LAYERS) - 1]) for row in rows_c)
        mean_r = sum(r[at] * sum(row[at] for row in rows_c) for at in range(len(LAYERS) - 1)) / total
        mean_c = sum(c[at] * sum(row[at] for row in rows_c) for at in range(len(LAYERS) - 1)) / total
        print(f"{kind} average over the routed layers: {mean_r / 1e3:.5f} kohm/um, {mean_c:.5f} fF/um")
        print(f"{kind} pin access: {c[-1]:.4f} fF a net")
        for at, via in enumerate(VIAS):
            print(f"{via:6} {r[len(LAYERS) - 1 + at]:8.2f} ohm")


if __name__ == "__main__":
    main()
