#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

# nextpnr prints no path report before routing, so the paths of a placed netlist are
# estimated here with the placer's own wire model for speed grade 8 and round cell delays.
# the figures rank paths; they are not a timing sign-off.
WIRE_UNIT = 0.076
LUT = 0.4
CARRY = 0.05
CLOCK_TO_Q = {"TRELLIS_FF": 0.5, "MULT18X18D": 0.8, "IOLOGIC": 0.5, "SIOLOGIC": 0.5}
EBR_NOREG, EBR_REG = 4.1, 1.0
SETUP = 0.2
COMB_INPUTS = ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB")
ENDPOINTS = {
    "TRELLIS_FF": ("DI", "CE", "LSR", "M"),
    "TRELLIS_COMB": ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"),
    "IOLOGIC": ("TXDATA0", "TXDATA1", "TSDATA0", "DI", "CE", "LSR"),
    "SIOLOGIC": ("TXDATA0", "TXDATA1", "TSDATA0", "DI", "CE", "LSR"),
}
CONTROL = re.compile(r"^(CLK.*|CE[0-3AB]?|RST[0-3AB]?|OCE[AB]|SIGNED.*|SOURCE.*)$")


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def wire_delay(a, b):
    if a is None or b is None:
        return 6 * WIRE_UNIT
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    return WIRE_UNIT * (6 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="netlist written by nextpnr --write after placement")
    parser.add_argument("--clock", default="", help="show only clocks whose net contains this")
    parser.add_argument("--paths", type=int, default=5, help="paths per clock, one per endpoint unit pair")
    parser.add_argument("--trace", action="store_true", help="print the nets of each path")
    args = parser.parse_args()

    design = json.load(open(args.placed))
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    if not any(location(c) for c in cells.values()):
        sys.exit("placed_paths: the netlist has no placement")

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    # arrival of every net, as the latest of its inputs through the comb cells
    sys.setrecursionlimit(200000)
    arrival = {}

    def arrive(bit):
        if bit in arrival:
            return arrival[bit]
        arrival[bit] = (float("-inf"), None)
        if bit not in driver:
            return arrival[bit]
        name, port = driver[bit]
        cell = cells[name]
        kind = cell["type"]
        if name.startswith("$PACKER") or kind == "DCCA":
            return arrival[bit]
        if kind == "TRELLIS_COMB" and port in ("F", "FCO", "OFX"):
            best = (float("-inf"), None)
            for pin in COMB_INPUTS:
                for source in cell["connections"].get(pin, []):
                    if not isinstance(source, int):
                        continue
                    time, _ = arrive(source)
                    if pin == "FCI":
                        time += CARRY if port == "FCO" else LUT
                    else:
                        origin = driver.get(source)
                        time += wire_delay(location(cells[origin[0]]) if origin else None, location(cell)) + LUT
                    if time > best[0]:
                        best = (time, source)
            arrival[bit] = best
        elif kind == "DP16KD":
            mode = cell["parameters"].get("REGMODE_B" if "B" in port[:3] else "REGMODE_A", "NOREG")
            arrival[bit] = (EBR_NOREG if mode == "NOREG" else EBR_REG, None)
        else:
            arrival[bit] = (CLOCK_TO_Q.get(kind, 0.5), None)
        return arrival[bit]

    def clock_of(cell, port):
        pin = {"TRELLIS_FF": "CLK", "MULT18X18D": "CLK0", "TRELLIS_COMB": "WCK",
               "IOLOGIC": "CLK", "SIOLOGIC": "CLK"}.get(cell["type"])
        if cell["type"] == "DP16KD":
            pin = "CLKB" if port.endswith("B") or re.match(r"^(DIB|ADB|CSB|WEB)", port) else "CLKA"
        bits = cell["connections"].get(pin, []) if pin else []
        return names.get(bits[0], "?") if bits and isinstance(bits[0], int) else "?"

    ends = collections.defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in ENDPOINTS and kind not in ("DP16KD", "MULT18X18D"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            if kind in ENDPOINTS and port not in ENDPOINTS[kind]:
                continue
            if kind not in ENDPOINTS and CONTROL.match(port):
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driver:
                    continue
                time, _ = arrive(bit)
                if time == float("-inf"):
                    continue
                total = time + wire_delay(location(cells[driver[bit][0]]), location(cell)) + SETUP
                ends[clock_of(cell, port)].append((total, name, port, bit))

    def trace(bit):
        steps = []
        while bit is not None:
            time, previous = arrival[bit]
            steps.append((time, names.get(bit, "?"), driver[bit][0]))
            bit = previous
        return steps[::-1]

    for clock in sorted(ends):
        if args.clock not in clock:
            continue
        paths = sorted(ends[clock], reverse=True)
        print(f"clock {clock}: {len(paths)} endpoints, worst {paths[0][0]:.2f} ns")
        shown = set()
        for total, name, port, bit in paths:
            steps = trace(bit)
            pair = (steps[0][2].split(".")[0], name.split(".")[0])
            if pair in shown:
                continue
            shown.add(pair)
            print(f"  {total:6.2f} ns  {steps[0][2]} {location(cells[steps[0][2]])} -> "
                  f"{name}.{port} {location(cells[name])}, {len(steps)} nets")
            if args.trace:
                for time, net, cell in steps:
                    print(f"      {time:6.2f}  {net}  {location(cells[cell])}")
            if len(shown) >= args.paths:
                break


if __name__ == "__main__":
    main()
