#!/usr/bin/env python3
import argparse
import collections
import json
import sys

from netlist_units import source_units, top_module, unit_by_name

clock_pins = {"CLK", "CLK0", "CLK1", "CLK2", "CLK3", "CLKA", "CLKB", "WCK", "ECLK", "SCLK"}
reset_pins = {"LSR", "RST", "RST0", "RST1", "RST2", "RST3", "RSTA", "RSTB"}
enable_pins = {"CE", "CE0", "CE1", "CE2", "CE3", "CEA", "CEB", "WRE", "OCEA", "OCEB"}


def flatten(modules, top):
    # every bit gets one key for the whole design; bits of a kept module join the bits of its
    # instance port
    loads = collections.defaultdict(list)
    drivers = {}
    names = {}
    sources = {}
    fresh = iter(range(1 << 62))

    def expand(module_name, path, bitmap):
        module = modules[module_name]

        def key(bit):
            if isinstance(bit, str):
                return None
            if bit not in bitmap:
                bitmap[bit] = next(fresh)
            return bitmap[bit]

        for net_name, net in module["netnames"].items():
            full = path + net_name
            for index, bit in enumerate(net["bits"]):
                found = key(bit)
                if found is None:
                    continue
                label = full if len(net["bits"]) == 1 else "%s[%d]" % (full, index)
                hidden = net.get("hide_name", 0) or net_name.startswith("$")
                rank = (hidden, path.count("."), len(label))
                if found not in names or rank < names[found][0]:
                    names[found] = (rank, label)

        for cell_name, cell in module["cells"].items():
            child = modules.get(cell["type"])
            if child is not None and child.get("cells") and not child.get("attributes", {}).get("blackbox"):
                inner = {}
                for port, bits in cell["connections"].items():
                    for inner_bit, outer_bit in zip(child["ports"][port]["bits"], bits):
                        outer = key(outer_bit)
                        if outer is not None and not isinstance(inner_bit, str):
                            inner[inner_bit] = outer
                expand(cell["type"], path + cell_name + ".", inner)
                continue
            sources[path + cell_name] = cell.get("attributes", {}).get("src", "").split(":", 1)[0]
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    found = key(bit)
                    if found is None:
                        continue
                    if directions.get(port) == "output":
                        drivers[found] = (path + cell_name, cell["type"], port)
                    else:
                        loads[found].append((path + cell_name, cell["type"], port))

        if path == "":
            for port_name, port in module["ports"].items():
                for bit in port["bits"]:
                    found = key(bit)
                    if found is not None and port["direction"] == "input":
                        drivers[found] = ("port " + port_name, "", "")

    expand(top, "", {})
    return loads, drivers, names, sources


def units_of(sources, by_file):
    # cells are named after a wire next to them, which may belong to the next unit, so the
    # source file names the unit wherever only one unit uses the file
    units = {}
    for cell, source in sources.items():
        units[cell] = by_file.get(source) or unit_by_name(cell) or "top"
    return units


def kinds(pins):
    counts = collections.Counter()
    for _, _, port in pins:
        if port in clock_pins:
            counts["clock"] += 1
        elif port in reset_pins:
            counts["reset"] += 1
        elif port in enable_pins:
            counts["enable"] += 1
        else:
            counts["data"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist written by synth_ecp5 -json")
    parser.add_argument("--top", type=int, default=30)
    args = parser.parse_args()

    try:
        design = json.load(open(args.netlist))
    except (OSError, ValueError) as err:
        sys.exit(f"fanout_report: cannot read {args.netlist}: {err}")
    try:
        top = top_module(design)
    except ValueError as err:
        sys.exit(f"fanout_report: {args.netlist}: {err}")
    loads, drivers, names, sources = flatten(design["modules"], top)
    unit = units_of(sources, source_units(design))
    if not loads:
        sys.exit(f"fanout_report: no loads in {args.netlist}")

    clocks, others = [], []
    for bit, pins in loads.items():
        counted = kinds(pins)
        (clocks if counted["clock"] * 2 > len(pins) else others).append((len(pins), bit, counted))
    clocks.sort(reverse=True)
    others.sort(reverse=True)

    def line(count, bit, counted):
        driver = drivers.get(bit)
        source = "%s (%s %s)" % driver if driver and driver[1] else (driver[0] if driver else "undriven")
        units = {unit.get(cell, "top") for cell, _, _ in loads[bit]} - {"top"}
        split = ", ".join("%s %d" % (kind, counted[kind]) for kind in ("clock", "reset", "enable", "data")
                          if counted[kind])
        return "%7d %6d  %-50s %-34s %s" % (count, len(units), names.get(bit, (0, "?"))[1], split, source)

    print("%d nets, the %d with the most loads (clock nets listed apart); units counts the" % (len(loads), args.top))
    print("top-level instances that the loads can be traced to")
    print("%7s %6s  %-50s %-34s %s" % ("loads", "units", "net", "load pins", "driver"))
    for entry in others[:args.top]:
        print(line(*entry))
    print()
    print("clock nets")
    for entry in clocks:
        if entry[0] >= 8:
            print(line(*entry))


if __name__ == "__main__":
    main()
