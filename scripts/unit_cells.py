#!/usr/bin/env python3
"""Flops and cells of each RTL unit in the synthesized netlist (doc/plan.rst, Size)."""

import argparse
import collections
import glob
import os
import re
import sys

# Cells that synthesis named anew carry no hierarchy. Like the floorplan stage, we walk back
# from every named cell and every output port through these gates, and a gate takes the unit
# of what it drives. A gate that drives several units is counted apart, by region.

ANONYMOUS = re.compile(r"^_\d+_$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\((.*)\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def pin_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and words[1] in ("POWER", "GROUND") and macro and pin:
                    directions[macro].pop(pin, None)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path):
    instances = {}
    outputs = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                declared = DECLARATION.match(line)
                if declared:
                    kind, msb, lsb, name = declared.groups()
                    if kind == "output":
                        if msb is None:
                            outputs.append(name)
                        else:
                            low, high = sorted((int(msb), int(lsb)))
                            outputs.extend(f"{name}[{bit}]" for bit in range(low, high + 1))
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in ("module", "wire", "input", "output"):
                    master, name = found.groups()
                    current = name.lstrip("\\")
                    instances[current] = (master, {})
                continue
            if line.strip() == ");":
                current = None
                continue
            connected = CONNECTION.search(line)
            if not connected:
                continue
            pin, net = connected.groups()
            net = net.strip()
            # SRAM buses come as one concatenation, most significant bit first
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{} ").split(",")]
                for position, bit in enumerate(bits):
                    if "'" not in bit:
                        instances[current][1][f"{pin}[{len(bits) - 1 - position}]"] = bit
            elif "'" not in net:
                instances[current][1][pin] = net.lstrip("\\").strip()
    return instances, outputs


def unit_of(name):
    port = re.match(r"^g_port\[(\d)\]\.(\w+)(?:\.(\w+))?", name)
    if port:
        region = f"port{port.group(1)}"
        if port.group(2) == "u_port_gate":
            return region, "clock gate"
        part = port.group(3) or ""
        if part.startswith("u_queue"):
            return region, "queues and head caches"
        if part.startswith("g_shaper"):
            return region, "shapers"
        if part == "u_output":
            return region, "output stage"
        if part == "u_registers":
            return region, "registers and counters"
        return region, "control"
    first = name.split(".")[0]
    if first == "u_gcl":
        if name.startswith("u_gcl.g_tracker"):
            return "shared", "list trackers"
        return "shared", "list fetch and search"
    if first.endswith("_reset_sync"):
        return "shared", "reset synchronizers"
    if first == "u_shared_gate":
        return "shared", "clock gate"
    return "shared", first


def output_unit(port_name):
    transmit = re.match(r"^tx_data\[(\d+)\]$", port_name)
    if transmit:
        return f"port{int(transmit.group(1)) // 32}", "output stage"
    transmit = re.match(r"^tx_(valid|ready)\[(\d)\]$", port_name)
    if transmit:
        return f"port{transmit.group(2)}", "output stage"
    for prefix, unit in (("desc_", "u_ingress"), ("drop_", "u_drop"), ("cfg_", "u_cfg_front")):
        if port_name.startswith(prefix):
            return "shared", unit
    return "shared", "top-level ports"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/flow/1_synth.v")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.join(arguments.lef_dir, f"{sram}.lef")
                  for sram in ("fakeram_256x64", "fakeram7_256x34", "fakeram7_256x32")]
    missing = [path for path in lef_files if not os.path.exists(path)]
    if not os.path.exists(arguments.netlist) or missing or len(lef_files) < 6:
        print(f"FAIL: netlist or LEF missing: {arguments.netlist} {missing}")
        return 1
    directions = pin_directions(lef_files)
    instances, outputs = read_netlist(arguments.netlist)
    if not instances or not outputs:
        print(f"FAIL: no cells or no output ports read from {arguments.netlist}")
        return 1

    # Drivers of every net
    drivers = collections.defaultdict(list)
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                drivers[net].append(name)
    if unknown:
        print(f"FAIL: cells without a LEF view: {' '.join(sorted(unknown))}")
        return 1

    # Walk back from each named cell and each output port through anonymous drivers
    work = [(name, unit_of(name)) for name in instances if not ANONYMOUS.match(name)]
    for port_name in outputs:
        for driver in drivers.get(port_name, []):
            work.append((driver, output_unit(port_name)))
    labels = collections.defaultdict(set)
    seen = set()
    while work:
        name, label = work.pop()
        if ANONYMOUS.match(name):
            if label in labels[name]:
                continue
            labels[name].add(label)
        elif name in seen:
            continue
        else:
            seen.add(name)
        master, pins = instances[name]
        for pin, net in pins.items():
            if directions[master].get(pin) != "INPUT":
                continue
            for driver in drivers.get(net, []):
                if ANONYMOUS.match(driver):
                    work.append((driver, label))

    # Count by unit
    counts = collections.defaultdict(collections.Counter)
    for name, (master, pins) in instances.items():
        if master.startswith("fakeram"):
            continue
        if not ANONYMOUS.match(name):
            key = unit_of(name)
        elif len(labels[name]) == 1:
            key = next(iter(labels[name]))
        elif not labels[name]:
            key = ("shared", "driving no flop, SRAM or port")
        elif len({region for region, unit in labels[name]}) == 1:
            key = (next(iter(labels[name]))[0], "between units")
        else:
            key = ("shared", "between regions")
        counts[key]["cells"] += 1
        if re.match(r"^(DFF|SDF|ASYNC)", master):
            counts[key]["flops"] += 1
        if re.match(r"^(BUF|HB)", master):
            counts[key]["buffers"] += 1

    def row(label, counter):
        cells = counter["cells"]
        flops = counter["flops"]
        ratio = f"{cells / flops:5.1f}" if flops else "    -"
        return f"{label:40s} {flops:7,d} {cells:9,d} {cells - counter['buffers']:10,d}  {ratio}"

    print(f"# scripts/unit_cells.py {arguments.netlist}")
    print(f"{'unit':40s} {'flops':>7s} {'cells':>9s} {'no buffers':>10s}  {'cells/flop':>5s}")
    port_units = sorted({unit for region, unit in counts if region != "shared"})
    port_total = collections.Counter()
    for unit in port_units:
        total = collections.Counter()
        for port in range(8):
            total.update(counts[(f"port{port}", unit)])
        port_total.update(total)
        print(row(f"ports, {unit}", total))
    for port in range(8):
        one = collections.Counter()
        for unit in port_units:
            one.update(counts[(f"port{port}", unit)])
        print(row(f"  port {port}", one))
    print(row("eight ports", port_total))
    shared_total = collections.Counter()
    for (region, unit), counter in sorted(counts.items(), key=lambda item: -item[1]["cells"]):
        if region == "shared":
            shared_total.update(counter)
            print(row(f"shared, {unit}", counter))
    print(row("shared region", shared_total))
    print(row("block", port_total + shared_total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
