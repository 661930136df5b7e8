#!/usr/bin/env python3
import collections
import json
import re
import sys

CLIENT_INSTANCE = re.compile(r"(port|return|reset_port)\d$")
CLIENT_PORT = re.compile(r"c\d_")

# inputs that a cell samples at the clock edge, and outputs that start a path
SAMPLED = {
    "TRELLIS_FF": {"DI", "CE", "LSR", "M"},
    "TRELLIS_DPR16X4": {"DI", "WAD", "WRE"},
}
STARTS = {"TRELLIS_FF": {"Q"}}
IGNORED = {"CLK", "WCK"}
LOGIC = {"LUT4", "CCU2C", "TRELLIS_DPR16X4"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_hops.py NETLIST.json")
    modules = json.load(open(sys.argv[1]))["modules"]
    if "sram_ctrl" not in modules:
        sys.exit("check_hops: no sram_ctrl in the netlist")
    top = modules["sram_ctrl"]

    # the hierarchy flattened into leaf cells named by instance path, nets numbered anew
    cells = {}
    counter = [0]

    def fresh():
        counter[0] += 1
        return ("net", counter[0])

    def expand(module, path, bound):
        local = dict(bound)

        def net(bit):
            if isinstance(bit, str):
                return None
            if bit not in local:
                local[bit] = fresh()
            return local[bit]

        for name, cell in module["cells"].items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                continue
            if kind.startswith("$paramod") and kind.split("\\")[-1] in LOGIC | set(SAMPLED):
                kind = kind.split("\\")[-1]
            if kind in modules and kind not in LOGIC and kind not in SAMPLED:
                child = modules[kind]
                child_bound = {}
                for pin, bits in cell["connections"].items():
                    for child_bit, bit in zip(child["ports"][pin]["bits"], bits):
                        if not isinstance(child_bit, str) and net(bit) is not None:
                            child_bound[child_bit] = net(bit)
                expand(child, path + [name], child_bound)
                continue
            if kind not in LOGIC and kind not in SAMPLED:
                sys.exit(f"check_hops: cell {'.'.join(path + [name])} of type {kind} is not handled")
            cells[".".join(path + [name])] = {
                "type": kind,
                "client": bool(path) and CLIENT_INSTANCE.match(path[0]) is not None,
                "pins": [(pin, cell["port_directions"][pin], [net(b) for b in bits])
                         for pin, bits in cell["connections"].items()],
            }

    top_bound = {}
    drivers = {}
    loads = collections.defaultdict(list)
    port_side = {}
    skipped = set()
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, str):
                continue
            top_bound[bit] = ("port", bit)
            port_side[("port", bit)] = bool(CLIENT_PORT.match(name))
            if name in ("clk", "rst"):
                skipped.add(("port", bit))
                continue
            if port["direction"] == "input":
                drivers[("port", bit)] = (None, name)
            else:
                loads[("port", bit)].append((None, name))
    expand(top, [], top_bound)

    kinds = collections.Counter(cell["type"] for cell in cells.values())
    if not any(cell["client"] for cell in cells.values()):
        sys.exit("check_hops: no client port cells (port0 to port2, return1 and return2) in the netlist")
    for name, cell in cells.items():
        for pin, direction, nets in cell["pins"]:
            if pin.rstrip("0123456789") in IGNORED:
                continue
            for n in nets:
                if n is None or n in skipped:
                    continue
                if direction == "output":
                    drivers[n] = (name, pin)
                else:
                    loads[n].append((name, pin))

    def is_logic_input(cell, pin):
        if cell is None:
            return False
        return pin.rstrip("0123456789") not in SAMPLED.get(cells[cell]["type"], set())

    def is_logic_output(cell, pin):
        if cell is None:
            return False
        return pin not in STARTS.get(cells[cell]["type"], set())

    # logic cells on the longest way from a register or port to each net, and from each
    # net to a register or port
    cell_inputs = collections.defaultdict(list)
    cell_outputs = collections.defaultdict(list)
    for n, (cell, pin) in drivers.items():
        if is_logic_output(cell, pin):
            cell_outputs[cell].append(n)
    for n, sinks in loads.items():
        for cell, pin in sinks:
            if is_logic_input(cell, pin):
                cell_inputs[cell].append(n)

    before = {}
    after = {}
    sys.setrecursionlimit(100000)

    def depth_before(n):
        if n not in before:
            before[n] = 0
            cell, pin = drivers.get(n, (None, None))
            if is_logic_output(cell, pin):
                before[n] = 1 + max((depth_before(b) for b in cell_inputs[cell]), default=0)
        return before[n]

    def depth_after(n):
        if n not in after:
            after[n] = 0
            for cell, pin in loads.get(n, []):
                if is_logic_input(cell, pin):
                    after[n] = max(after[n],
                                   1 + max((depth_after(b) for b in cell_outputs[cell]), default=0))
        return after[n]

    def client_side(cell, n):
        return port_side.get(n, False) if cell is None else cells[cell]["client"]

    crossings = 0
    failures = []
    depths = collections.Counter()
    for n, (cell, pin) in drivers.items():
        source = client_side(cell, n)
        if all(client_side(c, n) == source for c, _ in loads.get(n, [])):
            continue
        crossings += 1
        far = 0
        for load, load_pin in loads[n]:
            if client_side(load, n) != source and is_logic_input(load, load_pin):
                far = max(far, 1 + max((depth_after(b) for b in cell_outputs[load]), default=0))
        depth = depth_before(n) + far
        depths[depth] += 1
        if depth > 1:
            where = "client port" if source else "controller"
            failures.append(f"{cell or 'input'} {pin}: from the {where}, {depth} logic cells")

    print(f"check_hops: {sum(kinds.values())} cells, {crossings} nets between the ports and the "
          f"controller, by logic cells on their paths: "
          + ", ".join(f"{d}: {count}" for d, count in sorted(depths.items())))
    if crossings == 0:
        sys.exit("check_hops: no net between the ports and the controller")
    if failures:
        for line in failures[:40]:
            print("  " + line)
        sys.exit(f"check_hops: {len(failures)} nets pass more than one logic cell")
    print("check_hops: every way between a port and the controller passes at most one logic cell")


if __name__ == "__main__":
    main()
