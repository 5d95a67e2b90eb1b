# GDS read-back of the hand-off layout
import re
import sys

import klayout.db as db


def result(item, ok, detail):
    print(f"CHECK {item} {'PASS' if ok else 'FAIL'} {detail}")
    return 0 if ok else 1


def main():
    gds_path, lef_path = sys.argv[1:3]

    # Read the macro size and the pin names of the LEF
    with open(lef_path) as handle:
        lef = handle.read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.M)
    if not size:
        return result("gds", False, f"no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))

    # Read the layout
    print(f"handoff_gds: reading {gds_path}")
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    failed = result("gds_top", tops == ["esf"], f"top cells {tops}")
    if "esf" not in tops:
        return 1
    top = layout.cell("esf")
    box = top.bbox().to_dtype(layout.dbu)
    fits = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - width) < 1e-3 \
        and abs(box.top - height) < 1e-3
    failed += result("gds_outline", fits, f"outline {box}, LEF {width} x {height} um")

    # Match the pin labels of the top cell with the LEF pins
    labels = set()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    missing = sorted(pins - labels)
    extra = sorted(labels - pins)
    failed += result("gds_labels", not missing and not extra,
                     f"{len(labels)} labels, {len(pins)} LEF pins; without a label: {len(missing)} {missing[:5]}; "
                     f"label without a pin: {len(extra)} {extra[:5]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
