"""Sorts the router's markers at the SRAM pin columns by the shapes that they join.

Usage: openroad -python -exit scripts/pin_column_markers.py ROUTED_ODB DRC_REPORT [MACRO]
"""
import collections
import os
import re
import sys

import odb

# Marker distance from a macro in um, the rest in database units (nm)
MARGIN = 2.0
TOUCH = 1
COLUMN = 60
NEAREST = 100


def fail(message):
    print(f"pin_column_markers: FAIL: {message}")
    sys.exit(1)


def read_markers(path):
    markers = []
    kind = sources = None
    box = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                kind = text.split(":", 1)[1].strip()
                sources = []
            elif text.startswith("srcs:") and kind is not None:
                sources = text.split()[1:]
            elif text.startswith("bbox") and kind is not None:
                match = box.match(text)
                if not match:
                    fail(f"{path}:{number}: cannot parse '{text}'")
                corners = [round(float(value) * 1000) for value in match.groups()[:4]]
                markers.append({"kind": kind, "layer": match.group(5), "box": corners,
                                "sources": sources, "text": text, "line": number})
                kind = None
            elif not text.startswith("comment:"):
                fail(f"{path}:{number}: unexpected line '{text}'")
    if kind is not None:
        fail(f"{path}: the last marker has no bbox line")
    return markers


def touches(box, rect, margin=TOUCH):
    return (rect[0] <= box[2] + margin and rect[2] >= box[0] - margin
            and rect[1] <= box[3] + margin and rect[3] >= box[1] - margin)


def distance(box, rect):
    dx = max(rect[0] - box[2], box[0] - rect[2], 0)
    dy = max(rect[1] - box[3], box[1] - rect[3], 0)
    return max(dx, dy)


def rect_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


FLIPS = {"R0": (1, 1), "MY": (-1, 1), "MX": (1, -1), "R180": (-1, -1)}


def transformed(inst, box):
    orient = inst.getOrient()
    if orient not in FLIPS:
        fail(f"{inst.getName()} stands {orient}, which this script does not handle")
    sx, sy = FLIPS[orient]
    ox, oy = inst.getOrigin()
    xs = sorted((ox + sx * box.xMin(), ox + sx * box.xMax()))
    ys = sorted((oy + sy * box.yMin(), oy + sy * box.yMax()))
    return (xs[0], ys[0], xs[1], ys[1])


class Column:
    """One macro's shapes and the position of its pin edge."""

    def __init__(self, inst):
        self.inst = inst
        self.name = inst.getName()
        box = inst.getBBox()
        self.outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        self.shapes = []
        for obstruction in inst.getMaster().getObstructions():
            self.shapes.append((obstruction.getTechLayer().getName(), transformed(inst, obstruction),
                                "SRAM obstruction"))
        pin_xs = []
        self.pins = collections.defaultdict(list)
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            supply = mterm.getSigType() in ("POWER", "GROUND")
            net = iterm.getNet()
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    rect = transformed(inst, geometry)
                    layer = geometry.getTechLayer().getName()
                    if supply:
                        self.shapes.append((layer, rect, f"SRAM {mterm.getName()} stripe"))
                    else:
                        self.shapes.append((layer, rect, f"SRAM pin {mterm.getName()}"))
                        pin_xs.append((rect[0], rect[2]))
                        if net:
                            self.pins[net.getName()].append((layer, rect))
        self.edge = None
        if pin_xs:
            x0 = min(x for x, _ in pin_xs)
            x1 = max(x for _, x in pin_xs)
            self.edge = self.outline[0] if abs(x0 - self.outline[0]) <= abs(x1 - self.outline[2]) else self.outline[2]

    def near(self, box, margin):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return (self.outline[0] - margin <= x <= self.outline[2] + margin
                and self.outline[1] - margin <= y <= self.outline[3] + margin)

    def at_edge(self, rect):
        return self.edge is not None and rect[0] <= self.edge + COLUMN and rect[2] >= self.edge - COLUMN

    def inside(self, rect):
        o = self.outline
        return rect[0] < o[2] and rect[2] > o[0] and rect[1] < o[3] and rect[3] > o[1]


def via_boxes(via, origin_shape):
    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in via.getBoxes()]
    dx = origin_shape.xMin() - min(box[1] for box in boxes)
    dy = origin_shape.yMin() - min(box[2] for box in boxes)
    return [(layer, (x0 + dx, y0 + dy, x1 + dx, y1 + dy)) for layer, x0, y0, x1, y1 in boxes]


def net_shapes(net):
    wire = net.getWire()
    shapes = []
    if not wire:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for layer, rect in via_boxes(via, shape):
                    shapes.append((layer, rect, via.getName()))
            else:
                shapes.append((shape.getTechLayer().getName(), rect_of(shape), None))
    return shapes


def special_shapes(block, window):
    shapes = []
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if not net:
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not touches(window, rect_of(box), 0):
                    continue
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    for layer, rect in via_boxes(via, box):
                        shapes.append((layer, rect, f"grid via {net_name}"))
                else:
                    shapes.append((box.getTechLayer().getName(), rect_of(box), f"grid {net_name} strap or rail"))
    return shapes


def describe_wire(column, net_name, layer, rect, via_name):
    if column.inside(rect) and layer == "M4":
        own = any(pin_layer == layer and rect[1] < pin[3] and rect[3] > pin[1]
                  for pin_layer, pin in column.pins.get(net_name, []))
        where = "on own pin" if own else "off pin"
    else:
        where = None
    if via_name:
        if column.at_edge(rect):
            return f"{via_name} at column" + (f", {where}" if where else "")
        return f"{via_name}"
    if column.at_edge(rect):
        if layer == "M4":
            return "M4 stub at column" + (f", {where}" if where else "")
        return f"{layer} wire at column"
    return f"{layer} wire"


def classify(block, column, marker, cache):
    box = marker["box"]
    layer = marker["layer"]
    joined = []
    named = f"inst:{column.name}" in marker["sources"]
    for shape_layer, rect, label in column.shapes:
        if label == "SRAM obstruction" and not named:
            continue
        if shape_layer == layer and touches(box, rect):
            joined.append(label)
    for shape_layer, rect, label in cache["special"]:
        if shape_layer == layer and touches(box, rect):
            joined.append(label)
    for source in marker["sources"]:
        kind, _, name = source.partition(":")
        if kind == "net" and name not in ("VDD", "VSS"):
            if name not in cache["nets"]:
                net = block.findNet(name)
                if not net:
                    fail(f"report line {marker['line']}: no net {name} in the database")
                cache["nets"][name] = net_shapes(net)
            found = [shape for shape in cache["nets"][name] if shape[0] == layer and touches(box, shape[1])]
            note = ""
            if not found:
                # The router's box can stand a few tens of nm off the database's wire
                gaps = [(distance(box, shape[1]), shape) for shape in cache["nets"][name] if shape[0] == layer]
                gaps = [gap for gap in gaps if gap[0] <= NEAREST]
                if gaps:
                    gap, shape = min(gaps, key=lambda gap: gap[0])
                    found = [shape]
                    note = f", {gap} nm off the box"
            for shape_layer, rect, via_name in found:
                joined.append(f"{describe_wire(column, name, shape_layer, rect, via_name)} ({name}{note})")
        elif kind == "inst" and name != column.name:
            other = block.findInst(name)
            if not other:
                fail(f"report line {marker['line']}: no instance {name} in the database")
            joined.append(f"instance {other.getMaster().getName()} ({name})")
    return sorted(set(joined))


def cause_of(joined):
    words = set()
    for label in joined:
        label = re.sub(r" \(.*\)$", "", label)
        label = re.sub(r"SRAM pin \S+", "SRAM signal pin", label)
        label = re.sub(r"SRAM (VDD|VSS) stripe", "SRAM supply stripe", label)
        words.add(label)
    return " + ".join(sorted(words)) if words else "no shape found"


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: pin_column_markers.py ROUTED_ODB DRC_REPORT [MACRO]")
    database_path, report_path = sys.argv[1:3]
    for path in (database_path, report_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    markers = read_markers(report_path)

    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    if database.getChip() is None:
        fail(f"{database_path} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    columns = [Column(inst) for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not columns:
        fail(f"{database_path} holds no macro")
    chosen = sys.argv[3] if len(sys.argv) == 4 else None
    if chosen and chosen not in [column.name for column in columns]:
        fail(f"no macro {chosen} in {database_path}")

    margin = round(MARGIN * dbu)
    by_cause = collections.Counter()
    by_macro = collections.Counter()
    elsewhere = 0
    cache = {"nets": {}}
    for column in columns:
        window = (column.outline[0] - 2 * margin, column.outline[1] - 2 * margin,
                  column.outline[2] + 2 * margin, column.outline[3] + 2 * margin)
        cache["special"] = special_shapes(block, window)
        mine = [marker for marker in markers if column.near(marker["box"], margin)]
        show = chosen is None or chosen == column.name
        if show and mine:
            print(f"\n{column.name} ({column.outline[0] / dbu:.3f} {column.outline[1] / dbu:.3f}) - "
                  f"({column.outline[2] / dbu:.3f} {column.outline[3] / dbu:.3f}), pin edge x "
                  f"{column.edge / dbu:.3f}")
        for marker in mine:
            marker["column"] = column.name
            joined = classify(block, column, marker, cache)
            cause = f"{marker['kind']} {marker['layer']}: {cause_of(joined)}"
            by_cause[cause] += 1
            by_macro[column.name] += 1
            if show:
                x0, y0, x1, y1 = (value / dbu for value in marker["box"])
                print(f"  {marker['kind']:<22} {marker['layer']:<3} ({x0:.3f} {y0:.3f})-({x1:.3f} {y1:.3f})"
                      f"  dx {(marker['box'][0] - column.edge) / dbu:+.3f}")
                for label in joined or ["no shape found"]:
                    print(f"      {label}")
    elsewhere = sum(1 for marker in markers if "column" not in marker)

    print(f"\n{len(markers)} markers in {os.path.basename(report_path)}, {elsewhere} farther than "
          f"{MARGIN} um from every macro")
    print("\nBy macro")
    for column in columns:
        print(f"  {column.name:<44} {by_macro[column.name]:>4}")
    print("\nBy cause (all macros)")
    for cause, count in by_cause.most_common():
        print(f"  {count:>4}  {cause}")


if __name__ == "__main__":
    main()
