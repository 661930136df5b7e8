# hard-block floorplan, run by nextpnr before placement
#
# the multipliers are nearly all used, so without regions each channelizer takes whatever
# multiplier sites are left anywhere on the die. the multipliers and block rams of the
# channelizers and the centre units are confined to their areas, and the logic follows them
# during placement. the engine is left free: confined to the lower ram rows, its logic was
# packed too densely to route.

regions = {
    "chan_a": (0, 0, 60, 59),
    "chan_b": (61, 0, 126, 59),
    "centre": (30, 0, 96, 59),
}

unit_region = {
    "u_fir_a": "chan_a",
    "u_fft_a": "chan_a",
    "u_fir_b": "chan_b",
    "u_fft_b": "chan_b",
    "u_coef": "centre",
    "u_power": "centre",
    "u_norm": "centre",
    "u_boxcar": "centre",
}

for name, box in regions.items():
    ctx.createRectangularRegion(name, *box)

counts = {}
for name, cell in ctx.cells:
    if cell.type not in ("MULT18X18D", "DP16KD"):
        continue
    unit = name.split(".")[0]
    region = unit_region.get(unit)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[(unit, cell.type)] = counts.get((unit, cell.type), 0) + 1

for (unit, kind), count in sorted(counts.items()):
    print("floorplan: %s %s %d -> %s" % (unit, kind, count, unit_region[unit]))
