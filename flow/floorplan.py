# hard-block floorplan, run by nextpnr before placement
#
# the multipliers and block rams of the channelizers and the centre units are confined to
# their areas, and the logic follows them during placement. the engine is left free:
# confined to the lower ram rows, its logic was packed too densely to route.
#
# the four multipliers of a dsp block share its clock lines, and nextpnr times every
# multiplier register from CLK0 even after it has moved a second clock of the block to CLK1.
# sys and chan multipliers therefore get dsp blocks of their own, so that no block carries
# two clocks.

ram_regions = {
    "chan_a": (0, 0, 60, 59),
    "chan_b": (61, 0, 126, 59),
    "centre": (30, 0, 96, 59),
}

# dsp blocks by the column of their first multiplier and their row
sys_blocks = {(49, 34), (58, 34), (69, 34), (49, 58), (58, 58), (69, 58), (58, 10)}
left_limit = 49

# unit: block ram region, multiplier region
unit_region = {
    "u_fir_a": ("chan_a", "mult_chan_a"),
    "u_fft_a": ("chan_a", "mult_chan_a"),
    "u_fir_b": ("chan_b", "mult_chan_b"),
    "u_fft_b": ("chan_b", "mult_chan_b"),
    "u_coef": ("centre", None),
    "u_power": ("centre", "mult_chan"),
    "u_norm": ("centre", "mult_sys"),
    "u_boxcar": ("centre", "mult_sys"),
}

for name, box in ram_regions.items():
    ctx.createRectangularRegion(name, *box)

for name in ("mult_sys", "mult_chan", "mult_chan_a", "mult_chan_b"):
    ctx.createRectangularRegion(name, 0, 0, 0, 0)

sites = {"mult_sys": 0, "mult_chan_a": 0, "mult_chan_b": 0}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "MULT18X18D":
        continue
    loc = ctx.getBelLocation(bel)
    block = (loc.x - loc.z, loc.y)
    if block in sys_blocks:
        ctx.addBelToRegion("mult_sys", bel)
        sites["mult_sys"] += 1
        continue
    side = "mult_chan_a" if block[0] <= left_limit else "mult_chan_b"
    ctx.addBelToRegion(side, bel)
    ctx.addBelToRegion("mult_chan", bel)
    sites[side] += 1

counts = {}
for name, cell in ctx.cells:
    if cell.type not in ("MULT18X18D", "DP16KD"):
        continue
    unit = name.split(".")[0]
    if unit not in unit_region:
        continue
    ram_region, mult_region = unit_region[unit]
    region = ram_region if cell.type == "DP16KD" else mult_region
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[(unit, cell.type, region)] = counts.get((unit, cell.type, region), 0) + 1

for name, total in sorted(sites.items()):
    print("floorplan: %s has %d multiplier sites" % (name, total))
for (unit, kind, region), count in sorted(counts.items()):
    print("floorplan: %s %s %d -> %s" % (unit, kind, count, region))
