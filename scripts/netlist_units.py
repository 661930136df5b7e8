import collections
import re

cell_types = re.compile(r"_(?:LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")
output_pins = re.compile(r"Z|Q|S[01]|COUT|DO[AB]?\d*|P\d+")


def top_module(design):
    tops = [name for name, module in design.get("modules", {}).items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise ValueError("%d top modules" % len(tops))
    return tops[0]


def source_units(design):
    # synthesis keeps a scope cell for every flattened instance, naming its source file; kept
    # modules are walked into. a file that only one top-level instance uses names that unit.
    modules = design["modules"]
    inside = {}

    def files_in(name):
        if name not in inside:
            module = modules[name]
            found = {module.get("attributes", {}).get("src", "").split(":", 1)[0]}
            for cell in module.get("cells", {}).values():
                if cell["type"] == "$scopeinfo":
                    found.add(cell["attributes"].get("module_src", "").split(":", 1)[0])
                elif cell["type"] in modules and modules[cell["type"]].get("cells"):
                    found |= files_in(cell["type"])
            inside[name] = found
        return inside[name]

    units = collections.defaultdict(set)
    for cell_name, cell in modules[top_module(design)]["cells"].items():
        unit = cell_name.split(".", 1)[0]
        if cell["type"] == "$scopeinfo":
            units[cell["attributes"].get("module_src", "").split(":", 1)[0]].add(unit)
        elif cell["type"] in modules and modules[cell["type"]].get("cells"):
            for source in files_in(cell["type"]):
                units[source].add(unit)
    return {source: found.pop() for source, found in units.items() if len(found) == 1 and source}


def unit_by_name(name):
    # synthesis names a cell after a wire that one of its pins is on. only a cell named after
    # the wire it drives is taken by its name, because a wire read by a cell may come from the
    # next unit.
    if name.startswith("$"):
        return None
    parts = cell_types.split(name.split("$", 1)[0])
    if len(parts) > 2 or (len(parts) == 2 and not output_pins.fullmatch(parts[1].split("_", 1)[0])):
        return None
    return parts[0].split(".", 1)[0] if "." in parts[0] else None


def spread(unit_of, nets, candidates, largest=32):
    # cells with neither a unit name nor a unit source file take the unit of most of their
    # neighbours, through nets of up to 32 cells so that clocks and resets do not vote
    neighbours = collections.defaultdict(list)
    for members in nets:
        if len(members) <= largest:
            for name in members:
                neighbours[name].extend(members)
    free = [name for name in candidates if name not in unit_of]
    for _ in range(20):
        found = {}
        for name in free:
            votes = collections.Counter(unit_of[other] for other in neighbours[name] if other in unit_of)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
        free = [name for name in free if name not in found]
    return free
