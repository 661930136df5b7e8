#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

from clock_plan import PlanError, list_tables, read_clocks, section

root = pathlib.Path(__file__).resolve().parent.parent

route_end = re.compile(r"^Info: (Routing complete\.|Router[12] time)")
max_delay = re.compile(r"^Info: Max delay (<async>|(?:pos|neg)edge \S+)\s+-> (<async>|(?:pos|neg)edge \S+)\s*: ([\d.]+) ns")
lpf_clock = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
derived_clock = re.compile(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)")
dsp_remap = re.compile(r"^Info: DSP: MULT18X18D '([^']+)': Connection to (CLK\d) remapped to (CLK\d)")
path_head = re.compile(r"^Info: Critical path report for cross-domain path '([^']+)' -> '([^']+)':")
path_start = re.compile(r"^Info:\s+clk-to-q\s+[-\d.]+\s+[-\d.]+ Source (\S+)$")
path_end = re.compile(r"^Info:\s+setup\s+[-\d.]+\s+[-\d.]+ Source (\S+)$")

# these synchronizers send a pointer, an acknowledge or a clear back, so they cross both ways
two_way = re.compile(r"async_fifo|cdc_bus|each way|acknowledge")

errors = []


def error(tag, text):
    errors.append(f"ERROR [{tag}] {text}")


def listed_crossings(path, domains):
    text = open(path).read()
    rows = list_tables(section(text, "Clock-domain crossings"))
    if not rows or len(rows[0]) < 4:
        raise PlanError(f"{path}: no crossing table")
    pairs = {}
    for row in rows[0][1:]:
        number, route, _, synchronizer = row[:4]
        if " to " not in route:
            raise PlanError(f"{path}: crossing {number} has no direction: {route}")
        left, right = route.split(" to ", 1)

        def names(part):
            if "every domain" in part:
                return set(domains)
            found = set()
            for name in re.findall(r"``(\w+)``", part):
                found |= {d for d in domains if d == name or d.startswith(name + "_")}
            return found

        for source in names(left):
            for sink in names(right):
                if source == sink:
                    continue
                pairs.setdefault((source, sink), []).append(number)
                if two_way.search(synchronizer):
                    pairs.setdefault((sink, source), []).append(number)
    return pairs


# the routed design that nextpnr writes with --write
class Netlist:
    def __init__(self, path):
        data = json.loads(pathlib.Path(path).read_text())
        modules = data.get("modules", {})
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
        if len(tops) != 1:
            raise ValueError(f"{path}: expected one top module, found {len(tops)}")
        top = tops[0]
        self.cells = top["cells"]
        self.net_name = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or self.net_name[bit].startswith("$")):
                    self.net_name[bit] = name
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell["port_directions"].get(port)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_name(self, cell, port):
        bit = self.net(cell, port)
        return self.net_name.get(bit) if bit is not None else None


# clock pin named by each register group of a MULT18X18D
def multiplier_clock_pins(cell):
    params = cell["parameters"]
    pins = {}
    for group in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"):
        value = str(params.get(group, "NONE")).strip()
        if value != "NONE":
            pins[group] = value
    return pins


# nextpnr 0.11.1 times every register of a MULT18X18D from CLK0, also after it has moved the
# clock to CLK1..3 to share a DSP block, so these registers are timed against whatever net
# the block has left on CLK0
def mistimed_multipliers(netlist):
    found = {}
    for name, cell in netlist.cells.items():
        if cell["type"] != "MULT18X18D":
            continue
        pins = multiplier_clock_pins(cell)
        if not pins:
            continue
        nets = {netlist.clock_name(name, pin) for pin in pins.values()}
        if len(nets) != 1:
            raise ValueError(f"multiplier {name} clocks its registers from {len(nets)} nets, which is not supported")
        true_net = nets.pop()
        timed_net = netlist.clock_name(name, "CLK0")
        if true_net != timed_net:
            found[name] = {"true": true_net, "timed": timed_net}
    return found


# clock net of the register behind a port, "" for a device pin or an unclocked register,
# None for logic
def sequential_clock(netlist, cell_name, port, mistimed):
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        return netlist.clock_name(cell_name, "CLK") or ""
    if kind == "TRELLIS_COMB":
        if port in ("WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return netlist.clock_name(cell_name, "WCK") or ""
        return None
    if kind in ("TRELLIS_RAMW", "DCCA"):
        return None
    if kind == "MULT18X18D":
        pins = multiplier_clock_pins(cell)
        if not pins:
            return None
        if cell_name in mistimed:
            return mistimed[cell_name]["true"] or ""
        return netlist.clock_name(cell_name, "CLK0") or ""
    if kind == "DP16KD":
        width = str(cell["parameters"].get("DATA_WIDTH_A", "0")).strip()
        wide = (int(width, 2) if re.fullmatch(r"[01]{32}", width) else int(width)) == 36
        output = cell["port_directions"].get(port) == "output"
        if wide:
            side = "B" if output or re.fullmatch(r"(OCEB|CEB|ADB\d+)", port) else "A"
        else:
            side = "A" if re.search(r"A\d*$", port) else "B"
        return netlist.clock_name(cell_name, "CLK" + side) or ""
    if kind in ("IOLOGIC", "SIOLOGIC"):
        return netlist.clock_name(cell_name, "CLK") or ""
    if kind in ("TRELLIS_IO", "EHXPLLL"):
        return ""
    raise ValueError(f"cannot trace through {kind} cell {cell_name}")


# registers reached from the given nets through logic, with their clock nets
def cone(netlist, start_bits, backward, mistimed):
    reached = {}
    seen = set()
    work = list(start_bits)
    wanted = "input" if backward else "output"
    while work:
        bit = work.pop()
        if bit in seen:
            continue
        seen.add(bit)
        ends = ([netlist.driver[bit]] if bit in netlist.driver else []) if backward else netlist.users.get(bit, [])
        for cell_name, port in ends:
            cell = netlist.cells[cell_name]
            clock = sequential_clock(netlist, cell_name, port, mistimed)
            if clock == "":
                continue
            if clock is not None:
                reached[(cell_name, port)] = clock
                continue
            skip = {"WCK", "CLK"}
            if cell["type"] == "TRELLIS_COMB" and netlist.net(cell_name, "WCK") is not None:
                # a distributed RAM reads its contents as a register written on WCK
                skip |= {"WD", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}
                if backward:
                    reached[(cell_name, "WCK")] = netlist.clock_name(cell_name, "WCK")
            for other, bits in cell["connections"].items():
                if cell["port_directions"].get(other) == wanted and other not in skip:
                    work.extend(b for b in bits if isinstance(b, int))
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a routed run")
    parser.add_argument("--clocks", default=str(root / "doc" / "clocks_resets.rst"))
    parser.add_argument("--netlist", help="routed design written by nextpnr --write (placed.json next to the log by default)")
    args = parser.parse_args()

    try:
        plan = read_clocks(args.clocks)
        domains = {row["domain"]: row for row in plan}
        listed = listed_crossings(args.clocks, domains)
    except PlanError as err:
        print(f"ERROR [plan] {err}\nFAIL")
        return 1
    try:
        lines = pathlib.Path(args.log).read_text().splitlines()
    except OSError as err:
        print(f"ERROR [log] cannot read {args.log}: {err}\nFAIL")
        return 1

    # clock nets named in the log, traced to the domains of the plan
    base_nets = {}
    for line in lines:
        match = lpf_clock.search(line)
        if match:
            rows = [r for r in plan if r["port"] == match.group(1)]
            if not rows:
                error("plan", f"clock net {match.group(1)} is constrained but is no source in the clock plan")
                continue
            base_nets[match.group(1)] = rows[0]["domain"]
        match = derived_clock.search(line)
        if match:
            mhz = float(match.group(1))
            rows = [r for r in plan if r["pll_output"] and abs(r["mhz"] - mhz) < 0.1]
            if len(rows) != 1:
                error("plan", f"PLL clock {match.group(2)} at {mhz} MHz matches {len(rows)} PLL clocks of the plan")
                continue
            base_nets[match.group(2)] = rows[0]["domain"]

    def domain_of_net(net):
        net = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
        candidates = [b for b in base_nets if net == b or net.startswith(b + "$")]
        return base_nets[max(candidates, key=len)] if candidates else None

    def domain_of(event):
        return domain_of_net(event.split(" ", 1)[1])

    def period(domain):
        return 1e3 / domains[domain]["mhz"]

    # delays after routing only, because the placer prints its own estimates earlier
    ends = [i for i, line in enumerate(lines) if route_end.search(line)]
    if not ends:
        print(f"ERROR [log] {args.log} has no end of routing\nFAIL")
        return 1
    routed = lines[ends[-1]:]
    delays = [m.groups() for m in map(max_delay.search, routed) if m]
    if not any(line.startswith("Info: Max frequency for clock") for line in routed):
        error("log", "no timing analysis after routing")
    if not delays:
        error("log", "no delays between clocks after routing")

    # start and end register of the worst path that nextpnr reports for each pair
    reported = {}
    heading = None
    for line in routed:
        match = path_head.search(line)
        if match:
            heading = match.groups()
            reported[heading] = [None, None]
            continue
        if heading is None:
            continue
        match = path_start.search(line)
        if match and reported[heading][0] is None:
            reported[heading][0] = match.group(1)
        match = path_end.search(line)
        if match:
            reported[heading][1] = match.group(1)
        if not line.startswith("Info:") or line.strip() == "Info:":
            heading = None

    # multipliers whose clock nextpnr moved inside a DSP block are timed against the wrong clock
    remapped = sorted({m.group(1) for m in map(dsp_remap.search, lines) if m})
    mistimed = {}
    netlist = None
    netlist_path = pathlib.Path(args.netlist) if args.netlist else pathlib.Path(args.log).with_name("placed.json")
    if args.netlist or remapped:
        try:
            netlist = Netlist(netlist_path)
            mistimed = mistimed_multipliers(netlist)
        except (OSError, ValueError, KeyError) as err:
            error("netlist", f"{len(remapped)} multiplier clocks were moved in DSP blocks, and the routed "
                  f"netlist that tells their real clocks cannot be read: {err}")
            netlist = None
    if netlist is not None:
        for name in sorted(set(remapped) ^ set(mistimed)):
            error("netlist", f"multiplier {name} is moved in only one of the log and {netlist_path}, "
                  f"so the netlist is not of this run")
        for name, clocks in sorted(mistimed.items()):
            true_domain, timed_domain = domain_of_net(clocks["true"] or ""), domain_of_net(clocks["timed"] or "")
            if true_domain is None:
                error("clock", f"clock {clocks['true']} of multiplier {name} is not traced to a domain of the clock plan")
                continue
            if timed_domain is None:
                error("untimed", f"multiplier {name} is clocked by {true_domain} on a pin that nextpnr does not "
                      f"time, and no clock of the plan is left on its CLK0")
                continue
            clocks.update(true_domain=true_domain, timed_domain=timed_domain)
            print(f"multiplier {name}: registers on {true_domain}, timed by nextpnr as {timed_domain}")

        # worst delay inside each clock after routing, as nextpnr prints it
        achieved = {}
        for line in routed:
            match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", line)
            if match and domain_of_net(match.group(1)):
                achieved[domain_of_net(match.group(1))] = 1e3 / float(match.group(2))

        for name, clocks in sorted(mistimed.items()):
            if "true_domain" not in clocks:
                continue
            true_domain, timed_domain = clocks["true_domain"], clocks["timed_domain"]
            cell = netlist.cells[name]
            inputs = [b for port, bits in cell["connections"].items()
                      if re.fullmatch(r"[AB]\d+", port) for b in bits if isinstance(b, int)]
            outputs = [b for port, bits in cell["connections"].items()
                       if re.fullmatch(r"P\d+", port) for b in bits if isinstance(b, int)]
            try:
                neighbours = list(cone(netlist, inputs, True, mistimed).items())
                neighbours += list(cone(netlist, outputs, False, mistimed).items())
            except ValueError as err:
                error("netlist", f"around multiplier {name}: {err}")
                continue

            # a register of another domain next to it makes a crossing that nextpnr times as one clock
            for (other, port), clock in sorted(neighbours):
                other_domain = domain_of_net(clock or "")
                if other_domain != true_domain:
                    error("hidden", f"{other}.{port} on {other_domain or clock} and multiplier {name} on "
                          f"{true_domain} form a crossing that nextpnr times as {timed_domain} alone")

            # paths between two multipliers moved off the same clock are timed as that clock, so
            # they are bounded only by its worst path
            pairs = sorted({other for (other, _), _ in neighbours
                            if mistimed.get(other, {}).get("timed_domain") == timed_domain != true_domain})
            for other in pairs:
                if other < name:
                    continue
                limit = achieved.get(timed_domain)
                if limit is None or limit > period(true_domain):
                    bound_text = f"{limit:.2f} ns" if limit is not None else "no figure in the log"
                    error("intra", f"paths between multipliers {name} and {other} are in {true_domain} but are "
                          f"timed as {timed_domain}, whose worst path ({bound_text}) is over the "
                          f"{true_domain} period of {period(true_domain):.2f} ns")

    mistimed_by_timed = {}
    for name, clocks in mistimed.items():
        if "timed_domain" in clocks:
            mistimed_by_timed.setdefault(clocks["timed_domain"], set()).add(name)

    def cell_of(pin):
        return pin.rsplit(".", 1)[0] if pin else None

    print(f"{'from':8} {'to':8} {'delay ns':>9} {'bound ns':>9}  {'listed':16} launch -> capture")
    worst = {}
    for launch, capture, value in delays:
        delay = float(value)
        if "<async>" in (launch, capture):
            print(f"{'-':8} {'-':8} {delay:9.2f} {'-':>9}  {'-':16} {launch} -> {capture} (port or unclocked path, not checked)")
            continue
        source, sink = domain_of(launch), domain_of(capture)
        for event, domain in ((launch, source), (capture, sink)):
            if domain is None:
                error("clock", f"clock {event.split(' ', 1)[1]} is not traced to a domain of the clock plan")
        if source is None or sink is None:
            continue

        # real clocks of the reported path where an end of it is a mistimed multiplier
        note = ""
        timed_source, timed_sink = source, sink
        if source in mistimed_by_timed or sink in mistimed_by_timed:
            start, end = reported.get((launch, capture), [None, None])
            if start is None or end is None:
                error("log", f"{source} -> {sink}: no report of the worst path, so mistimed multipliers "
                      f"cannot be told apart from it")
                continue
            if cell_of(start) in mistimed_by_timed.get(source, ()):
                source = mistimed[cell_of(start)]["true_domain"]
            if cell_of(end) in mistimed_by_timed.get(sink, ()):
                sink = mistimed[cell_of(end)]["true_domain"]
            if (source, sink) != (timed_source, timed_sink):
                note = f" (timed by nextpnr as {timed_source} -> {timed_sink}, {start} -> {end})"

        if source == sink and not note:
            print(f"{source:8} {sink:8} {delay:9.2f} {'-':>9}  {'-':16} {launch} -> {capture} (one domain)")
            continue
        if source == sink:
            verdict = "PASS" if delay <= period(source) else "FAIL"
            print(f"{source:8} {sink:8} {delay:9.2f} {period(source):9.2f}  {'one domain':16} "
                  f"{launch} -> {capture}{note} {verdict}")
            if verdict == "FAIL":
                error("intra", f"{source}: {delay:.2f} ns from {start} to {end}, over its own period of "
                      f"{period(source):.2f} ns")
        else:
            bound = min(period(source), period(sink))
            rows = listed.get((source, sink))
            verdict = "PASS" if delay < bound else "FAIL"
            print(f"{source:8} {sink:8} {delay:9.2f} {bound:9.2f}  {','.join(rows) if rows else 'no':16} "
                  f"{launch} -> {capture}{note} {verdict}")
            if delay >= bound:
                error("bound", f"{source} -> {sink}: {delay:.2f} ns, bound {bound:.2f} ns")
            if not rows:
                error("unlisted", f"{source} -> {sink}: a routed path between the domains, but no row of the crossing table")
            worst[(source, sink)] = max(delay, worst.get((source, sink), 0.0))

        # nextpnr prints one path per pair, so when that one is not a crossing of the pair, the
        # crossings behind it are known only to be no longer than it
        if note and timed_source != timed_sink:
            bound = min(period(timed_source), period(timed_sink))
            if delay >= bound:
                error("masked", f"{timed_source} -> {timed_sink}: the worst path is not a crossing of the pair, so "
                      f"its crossings are bounded only by {delay:.2f} ns, over {bound:.2f} ns")

    print(f"\n{len(worst)} domain pairs with routed crossings")
    for line in errors:
        print(line)
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
