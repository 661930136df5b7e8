# unit floorplan, run by nextpnr before placement. run alone (make floorplan) it packs the
# netlist itself and prints the regions without constraining anything.

import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, "scripts")
from netlist_units import source_units, spread, unit_by_name  # noqa: E402

fill_limit = 0.85
block_margin = 1.25
shared_margin = 1.1
logic_types = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
block_types = ("DP16KD", "MULT18X18D")

# a band is split into columns from left to right, a stack into rows from top to bottom,
# each in proportion to the logic it holds. a region is named first, then its units.
upper = ("columns", [
    ("cap_a", "u_cap_a"),
    ("chan_a", "u_fir_a", "u_fft_a"),
    ("stack", [
        ("columns", [("sram_t", "u_sram_t"), ("eth", "u_eth")]),
        ("centre", "u_coef", "u_join", "u_time", "u_mon"),
        ("power", "u_power"),
    ]),
    ("chan_b", "u_fir_b", "u_fft_b"),
    ("cap_b", "u_cap_b"),
])
lower = ("columns", [
    ("engine", "u_engine"),
    ("stack", [("norm", "u_norm", "u_ring"), ("boxcar", "u_boxcar")]),
    ("stack", [("sifter", "u_sifter"), ("cutout", "u_cutout"), ("sram_b", "u_sram_b")]),
])

# hard blocks actually confined: unit -> (block ram region, multiplier region). the sys
# multipliers take seven dsp blocks (column of the first multiplier, row) in the middle of
# the die, and each channelizer keeps 64 multiplier sites on its side.
hard_regions = {
    "u_fir_a": ("chan_a", "mult_chan_a"),
    "u_fft_a": ("chan_a", "mult_chan_a"),
    "u_fir_b": ("chan_b", "mult_chan_b"),
    "u_fft_b": ("chan_b", "mult_chan_b"),
    "u_coef": ("centre", None),
    "u_power": ("centre", "mult_chan"),
    "u_norm": ("centre", "mult_sys"),
    "u_boxcar": ("centre", "mult_sys"),
}
sys_blocks = {(49, 34), (58, 34), (69, 34), (49, 58), (58, 58), (69, 58), (58, 10)}
left_limit = 49

pins = {
    "u_cap_a": "adc_a_",
    "u_cap_b": "adc_b_",
    "u_sram_t": "sram_t_",
    "u_sram_b": "sram_b_",
    "u_eth": "rgmii_",
}


def groups(node):
    if node[0] in ("columns", "stack"):
        return [group for child in node[1] for group in groups(child)]
    return [node]


units = [unit for band in (upper, lower) for group in groups(band) for unit in group[1:]]


def all_cells():
    found = []
    for name, cell in ctx.cells:
        found.append((name, cell))
    return found


def unit_of_name(name):
    head = unit_by_name(name)
    if head in units:
        return head

    # reset and pipeline copies sit with the unit they feed
    match = re.fullmatch(r"u_(?:sys_rst|chan_rst|pipe)_(\w+)", head or "")
    if match and "u_" + match.group(1) in units:
        return "u_" + match.group(1)
    return None


def read_device():
    sites = set()
    blocks = {kind: [] for kind in block_types}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        loc = ctx.getBelLocation(bel)
        if kind == "TRELLIS_COMB":
            sites.add((loc.x, loc.y))
        elif kind in block_types:
            blocks[kind].append((loc.x, loc.y, bel))
    return sites, blocks


def attribute_cells(cells, by_file):
    unit_of = {}
    on_net = collections.defaultdict(list)
    source = {}
    for name, cell in cells:
        if cell.type not in logic_types + block_types:
            continue
        unit = unit_of_name(name)
        if unit:
            unit_of[name] = unit
        try:
            source[name] = str(cell.attrs["src"]).split(":", 1)[0]
        except (KeyError, IndexError):
            pass
        for port_name, port in cell.ports:
            if port.net is not None:
                on_net[port.net.name].append((name, port_name))

    # cells are named after a wire next to them, which may belong to the next unit, so the
    # source file names the unit wherever only one unit uses the file
    for name, found in source.items():
        unit = by_file.get(found)
        if unit in units:
            unit_of[name] = unit
        elif unit:
            unit_of.pop(name, None)

    logic = [name for name, cell in cells if cell.type in logic_types + block_types]
    free = spread(unit_of, [[name for name, _ in members] for members in on_net.values()], logic)

    # a carry chain or a distributed ram is placed as one cluster, so all of its cells must
    # share one region
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    chained = set()
    for members in on_net.values():
        if any(port == "FCO" for _, port in members):
            chained.update(name for name, _ in members)
        if any(re.fullmatch(r"FCO|WDO\d|WADO\d", port) for _, port in members):
            first = root(members[0][0])
            for name, _ in members[1:]:
                if root(name) != first:
                    parent[root(name)] = first
    clusters = collections.defaultdict(set)
    for name in parent:
        clusters[root(name)].update((name, root(name)))
    chains = collections.defaultdict(int)
    for members in clusters.values():
        votes = collections.Counter(unit_of[name] for name in members if name in unit_of)
        for name in members:
            if votes:
                unit_of[name] = votes.most_common(1)[0][0]
            else:
                unit_of.pop(name, None)

        # a carry chain runs along a row, eight lut sites to a tile
        if votes and members & chained:
            unit = votes.most_common(1)[0][0]
            chains[unit] = max(chains[unit], math.ceil(len(members & chained) / 8))
    return unit_of, len(free), chains


def count_units(cells, unit_of):
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells:
        if name in unit_of:
            counts[unit_of[name]][cell.type] += 1
    return counts


def need(count):
    # tiles of 8 lut and 8 ff sites; a ram write port takes the place of two lut sites
    return max(count["TRELLIS_COMB"] + 2 * count["TRELLIS_RAMW"], count["TRELLIS_FF"]) / 8.0


def split(items, weights):
    # round down to at least one each, then move single items from the emptiest part to the
    # fullest until the parts add up
    whole = sum(weights)
    sizes = [max(1, int(len(items) * weight / whole)) for weight in weights]
    while sum(sizes) > len(items):
        emptiest = min((i for i in range(len(sizes)) if sizes[i] > 1), key=lambda i: weights[i] / sizes[i])
        sizes[emptiest] -= 1
    while sum(sizes) < len(items):
        fullest = max(range(len(sizes)), key=lambda i: weights[i] / sizes[i])
        sizes[fullest] += 1
    edges = [sum(sizes[:i]) for i in range(len(sizes) + 1)]
    return [items[edges[i]:edges[i + 1]] for i in range(len(weights))]


def slice_node(node, columns, rows, counts, regions):
    if node[0] not in ("columns", "stack"):
        box = (columns[0], rows[0], columns[-1], rows[-1])
        for unit in node[1:]:
            regions[unit] = (node[0], box)
        return
    weights = [sum(need(counts[u]) for group in groups(child) for u in group[1:]) for child in node[1]]
    if node[0] == "columns":
        for part, child in zip(split(columns, weights), node[1]):
            slice_node(child, part, rows, counts, regions)
    else:
        for part, child in zip(split(rows, weights), node[1]):
            slice_node(child, columns, part, counts, regions)


def plan_regions(counts, sites, blocks):
    # the upper band ends at the first ebr row below the second dsp row
    dsp_rows = sorted({y for _, y, _ in blocks["MULT18X18D"]})
    ebr_rows = sorted({y for _, y, _ in blocks["DP16KD"]})
    boundary = min(y for y in ebr_rows if y > dsp_rows[1])
    columns = sorted({x for x, _ in sites})
    rows = sorted({y for _, y in sites})
    regions = {}
    slice_node(upper, columns, [y for y in rows if y < boundary], counts, regions)
    slice_node(lower, columns, [y for y in rows if y > boundary], counts, regions)
    return regions


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def sites_in(box, found):
    return sum(1 for x, y, _ in found if inside(box, x, y))


def grow(box, found, wanted, edge):
    # grow evenly on every side until the box holds the wanted number of sites
    x0, y0, x1, y1 = box
    while sites_in((x0, y0, x1, y1), found) < wanted:
        if (x0, y0, x1, y1) == (0, 0) + edge:
            return None
        x0, y0, x1, y1 = max(x0 - 1, 0), max(y0 - 1, 0), min(x1 + 1, edge[0]), min(y1 + 1, edge[1])
    return (x0, y0, x1, y1)


def unmatched(wanted, grown, kind, found):
    owners = {}
    cells = [region for region, total in sorted(wanted.items()) for _ in range(total)]

    def assign(index, seen):
        box = grown[(cells[index], kind)]
        for x, y, _ in found:
            if (x, y) in seen or not inside(box, x, y):
                continue
            seen.add((x, y))
            if (x, y) not in owners or assign(owners[(x, y)], seen):
                owners[(x, y)] = index
                return True
        return False

    for index in range(len(cells)):
        if not assign(index, set()):
            return cells[index]
    return None


def place_blocks(counts, regions, blocks):
    edge = (max(x for found in blocks.values() for x, _, _ in found),
            max(y for found in blocks.values() for _, y, _ in found))
    boxes = {region: box for region, box in regions.values()}
    grown = {}
    for kind in block_types:
        wanted = {}
        for region, box in boxes.items():
            total = sum(counts[u][kind] for u, (r, _) in regions.items() if r == region)
            if total:
                wanted[region] = math.ceil(shared_margin * total)
                grown[(region, kind)] = grow(box, blocks[kind], math.ceil(block_margin * total), edge)
                if grown[(region, kind)] is None:
                    return grown, "%s needs %d %s sites, the device has fewer" % (region, total, kind)

        # where neighbours compete for the same sites, the region that cannot be served grows
        # by one more site until every region has a tenth more sites than blocks with all
        # regions filled at once
        for _ in range(len(blocks[kind])):
            short = unmatched(wanted, grown, kind, blocks[kind])
            if short is None:
                break
            box = grown[(short, kind)]
            grown[(short, kind)] = grow(box, blocks[kind], sites_in(box, blocks[kind]) + 1, edge)
            if grown[(short, kind)] is None:
                return grown, "the %s of %s cannot all be placed" % (kind, short)
    return grown, None


def pin_locations(cells):
    found = collections.defaultdict(list)
    for name, cell in cells:
        if cell.type != "TRELLIS_IO":
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", str(cell.bel or cell.attrs["BEL"]))
        for unit, prefix in pins.items():
            if name.startswith(prefix) and match:
                found[unit].append((int(match.group(1)), int(match.group(2))))
    return found


def distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def report(regions, counts, sites, blocks, grown, pin_at):
    print("floorplan: %-10s %-15s %5s %6s %6s %6s %4s %-22s %4s %-22s %s" % (
        "region", "box", "tiles", "LUT", "FF", "filled", "EBR", "EBR sites", "MULT", "MULT sites", "pins, tiles away"))
    overfull = []
    for region in dict.fromkeys(r for r, _ in regions.values()):
        members = [u for u, (r, _) in regions.items() if r == region]
        box = regions[members[0]][1]
        tiles = sum(1 for xy in sites if inside(box, *xy))
        total = collections.Counter()
        for unit in members:
            total.update(counts[unit])
        filled = sum(need(counts[u]) for u in members) / tiles
        if filled > fill_limit:
            overfull.append(region)
        columns = []
        for kind in block_types:
            area = grown.get((region, kind))
            if total[kind] and area:
                where = "%d in x%d-%d y%d-%d" % (sites_in(area, blocks[kind]), area[0], area[2], area[1], area[3])
                columns.append("%4d %-22s" % (total[kind], where))
            else:
                columns.append("%4s %-22s" % ("", ""))
        near = []
        for unit in members:
            if pin_at.get(unit):
                away = sorted(distance(box, x, y) for x, y in pin_at[unit])
                near.append("%d to %d" % (away[0], away[-1]))
        print("floorplan: %-10s %-15s %5d %6d %6d %5.1f%% %s %s %s" % (
            region, "x%d-%d y%d-%d" % (box[0], box[2], box[1], box[3]), tiles,
            total["TRELLIS_COMB"] + 2 * total["TRELLIS_RAMW"], total["TRELLIS_FF"], 100 * filled,
            columns[0], columns[1], ", ".join(near)))
    for unit in units:
        count = counts[unit]
        print("floorplan: unit %-10s LUT %6d RAMW %4d FF %6d EBR %3d MULT %3d in %s" % (
            unit, count["TRELLIS_COMB"], count["TRELLIS_RAMW"], count["TRELLIS_FF"], count["DP16KD"],
            count["MULT18X18D"], regions[unit][0]))
    return overfull


def main():
    cells = all_cells()
    packed = not any(cell.type == "LUT4" for _, cell in cells)
    if not packed:
        ctx.pack()
        cells = all_cells()
    sites, blocks = read_device()
    netlist = os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "frb_top.json")
    with open(netlist) as text:
        by_file = source_units(json.load(text))
    unit_of, left_free, chains = attribute_cells(cells, by_file)
    print("floorplan: longest carry chain, tiles:", ", ".join("%s %d" % (u, chains[u]) for u in units))
    counts = count_units(cells, unit_of)
    faults = []
    for unit in units:
        if not counts[unit]:
            faults.append("[missing] %s has no cells in the netlist" % unit)
            counts[unit]["TRELLIS_FF"] = 8
    regions = plan_regions(counts, sites, blocks)
    grown, blocked = place_blocks(counts, regions, blocks)
    print("floorplan: %d cells in units, %d left free" % (len(unit_of), left_free))
    overfull = report(regions, counts, sites, blocks, grown, pin_locations(cells))
    if blocked:
        faults.append("[blocks] " + blocked)
    for unit in units:
        width = regions[unit][1][2] - regions[unit][1][0] + 1
        if width < chains[unit]:
            faults.append("[chain] a carry chain of %s takes %d tiles, its region is %d wide" % (unit, chains[unit], width))
    for region in overfull:
        faults.append("[fill] less than %d%% of the logic sites of %s are free" % (round(100 * (1 - fill_limit)), region))
    # the plan is a check of its own (make floorplan); while nextpnr places, only the regions
    # below are applied, so a fault of the plan is reported and does not stop the run
    for fault in faults:
        print(("ERROR " if not packed else "floorplan: plan fault ") + fault)
    if faults and not packed:
        raise RuntimeError("floorplan: %d faults" % len(faults))
    boxes = {region: box for region, box in regions.values()}
    written = os.path.join(os.environ.get("FLOW_DIR", "build/flow"), "regions.json")
    with open(written + ".part", "w") as text:
        json.dump(boxes, text)
    os.replace(written + ".part", written)
    if not packed:
        return

    # the plan above is not applied. confined logic did not legalize, and the hard-block
    # rectangles of the plan doubled the overused wires against the regions below, so the
    # multipliers and block rams of the channelizers and centre units keep those regions.
    applied = {"chan_a": (0, 0, 60, 59), "chan_b": (61, 0, 126, 59), "centre": (30, 0, 96, 59)}
    for region, box in applied.items():
        ctx.createRectangularRegion(region, *box)

    # the four multipliers of a dsp block share its clock lines, and nextpnr times every
    # multiplier register from CLK0 even after it has moved a second clock of the block to
    # CLK1, so sys and chan multipliers get dsp blocks of their own
    for region in ("mult_sys", "mult_chan", "mult_chan_a", "mult_chan_b"):
        ctx.createRectangularRegion(region, 0, 0, 0, 0)
    mult_sites = collections.Counter()
    for bel in ctx.getBels():
        if ctx.getBelType(bel) != "MULT18X18D":
            continue
        loc = ctx.getBelLocation(bel)
        block = (loc.x - loc.z, loc.y)
        if block in sys_blocks:
            side = "mult_sys"
        else:
            side = "mult_chan_a" if block[0] <= left_limit else "mult_chan_b"
            ctx.addBelToRegion("mult_chan", bel)
        ctx.addBelToRegion(side, bel)
        mult_sites[side] += 1

    confined = collections.Counter()
    for name, cell in cells:
        if cell.type not in block_types or unit_of.get(name) not in hard_regions:
            continue
        ram_region, mult_region = hard_regions[unit_of[name]]
        region = ram_region if cell.type == "DP16KD" else mult_region
        if region is None:
            continue
        ctx.constrainCellToRegion(name, region)
        confined[(unit_of[name], cell.type, region)] += 1
    for region, total in sorted(mult_sites.items()):
        print("floorplan: %s has %d multiplier sites" % (region, total))
    for (unit, kind, region), count in sorted(confined.items()):
        print("floorplan: %s %s %d -> %s" % (unit, kind, count, region))
        if kind == "MULT18X18D" and count > mult_sites[region] and region != "mult_chan":
            raise RuntimeError("floorplan: %s has more multipliers than %s has sites" % (unit, region))

main()
