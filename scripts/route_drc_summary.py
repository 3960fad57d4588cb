#!/usr/bin/env python3
"""Summarize the detailed router's violation report.

Usage: route_drc_summary.py DRC_REPORT DEF [LEF ...]

Reads the report that detailed_route -output_drc writes and the placed DEF, and
prints the violations by kind and layer, how many lie within MARGIN um of each
macro named in the LEF files (by its placed outline), and the ten busiest 10 um
squares of the rest. Exits 1 when a file is missing, when a violation block
cannot be parsed, or when the report holds no violation blocks but is not empty.
"""
import collections
import os
import re
import sys

MARGIN = 2.0
BIN = 10.0


def fail(message):
    print(f"route_drc_summary: FAIL: {message}")
    sys.exit(1)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no MACRO with a SIZE in the LEF files")
    return sizes


def read_macros(def_path, sizes):
    units = None
    macros = []
    in_components = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    statement = ""
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = pattern.search(statement)
            statement = ""
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                macros.append((name, x0, y0, x0 + width, y0 + height))
    if units is None:
        fail(f"no UNITS line in {def_path}")
    if not macros:
        fail(f"no placed macro of the LEF files in {def_path}")
    return macros


def read_violations(report_path):
    violations = []
    kind = None
    box = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)")
    with open(report_path) as report:
        lines = [line.rstrip("\n") for line in report]
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            kind = text.split(":", 1)[1].strip()
        elif text.startswith("srcs:") or text.startswith("cons:") or text.startswith("comment:"):
            continue
        elif text.startswith("bbox"):
            match = box.search(text)
            if not match or kind is None:
                fail(f"{report_path}:{number}: cannot parse '{text}'")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            violations.append((kind, match.group(5), x0, y0, x1, y1))
            kind = None
        else:
            fail(f"{report_path}:{number}: unexpected line '{text}'")
    if not violations and any(line.strip() for line in lines):
        fail(f"{report_path}: no violation parsed from a report that is not empty")
    return violations


def main():
    if len(sys.argv) < 4:
        fail("usage: route_drc_summary.py DRC_REPORT DEF LEF [LEF ...]")
    for path in sys.argv[1:]:
        try:
            open(path).close()
        except OSError as error:
            fail(str(error))
    sizes = read_sizes(sys.argv[3:])
    macros = read_macros(sys.argv[2], sizes)
    violations = read_violations(sys.argv[1])

    print(f"{len(violations)} violations in {os.path.basename(sys.argv[1])}")
    by_kind = collections.Counter((kind, layer) for kind, layer, *_ in violations)
    print("\nBy kind and layer")
    for (kind, layer), count in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"  {kind:<24} {layer:<4} {count:>6}")

    near = collections.Counter()
    rest = []
    for violation in violations:
        x = (violation[2] + violation[4]) / 2
        y = (violation[3] + violation[5]) / 2
        for name, x0, y0, x1, y1 in macros:
            if x0 - MARGIN <= x <= x1 + MARGIN and y0 - MARGIN <= y <= y1 + MARGIN:
                near[name] += 1
                break
        else:
            rest.append((x, y))
    print(f"\nWithin {MARGIN} um of a macro's outline")
    for name, *box in macros:
        print(f"  {name:<48} ({box[0]:.2f} {box[1]:.2f}) - ({box[2]:.2f} {box[3]:.2f})  {near[name]:>6}")
    print(f"  {'elsewhere':<48} {'':<33}  {len(rest):>6}")

    squares = collections.Counter((int(x // BIN), int(y // BIN)) for x, y in rest)
    print(f"\nBusiest {BIN:.0f} um squares elsewhere")
    for (i, j), count in squares.most_common(10):
        print(f"  x {i * BIN:6.0f}-{(i + 1) * BIN:<6.0f} y {j * BIN:6.0f}-{(j + 1) * BIN:<6.0f} {count:>6}")


if __name__ == "__main__":
    main()
