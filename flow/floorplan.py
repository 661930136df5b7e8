# hard-block floorplan, run by nextpnr before placement
#
# the multipliers are nearly all used, so without regions each channelizer takes whatever
# multiplier sites are left anywhere on the die. the multipliers and block rams of the
# channelizers and the centre units are confined to their areas, and the logic follows them
# during placement. the engine is left free: confined to the lower ram rows, its logic was
# packed too densely to route.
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

# dsp blocks by the column of their first multiplier, and the rows they are taken in
sys_blocks = {(49, 34), (58, 34), (69, 34), (49, 58), (58, 58), (69, 58), (58, 10)}
left_limit = 49

# the power unit squares and integrates each polarization next to its fft, and only its
# pairing and read-out sit between the channelizers
part_region = {
    "u_power.g_pol[0].": ("chan_a", "mult_chan_a"),
    "u_power.g_pol[1].": ("chan_b", "mult_chan_b"),
}

# unit: block ram region, multiplier region
unit_region = {
    "u_fir_a": ("chan_a", "mult_chan_a"),
    "u_fft_a": ("chan_a", "mult_chan_a"),
    "u_fir_b": ("chan_b", "mult_chan_b"),
    "u_fft_b": ("chan_b", "mult_chan_b"),
    "u_coef_a": ("chan_a", None),
    "u_coef_b": ("chan_b", None),
    "u_power": ("centre", "mult_chan"),
    "u_norm": ("centre", "mult_sys"),
    "u_boxcar": ("centre", "mult_sys"),
}

for name, box in ram_regions.items():
    ctx.createRectangularRegion(name, *box)

for name in ("mult_sys", "mult_chan", "mult_chan_a", "mult_chan_b"):
    ctx.createRectangularRegion(name, 0, 0, 0, 0)

# multiplier sites by dsp block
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
    part = [prefix for prefix in part_region if name.startswith(prefix)]
    if part:
        unit = part[0].rstrip(".")
        ram_region, mult_region = part_region[part[0]]
    elif unit in unit_region:
        ram_region, mult_region = unit_region[unit]
    else:
        continue
    region = ram_region if cell.type == "DP16KD" else mult_region
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[(unit, cell.type, region)] = counts.get((unit, cell.type, region), 0) + 1

for prefix in part_region:
    if not any(unit == prefix.rstrip(".") for unit, _, _ in counts):
        raise RuntimeError("floorplan: no hard block matches %s" % prefix)

for name, total in sorted(sites.items()):
    print("floorplan: %s has %d multiplier sites" % (name, total))
for (unit, kind, region), count in sorted(counts.items()):
    print("floorplan: %s %s %d -> %s" % (unit, kind, count, region))
