#!/usr/bin/env python3
# every PULLMODE of the LPF must be set on its pin in the routed configuration that ecppack packs
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_pins  # noqa: E402


def pulls_by_tile(config):
    tile = None
    settings = {}
    for line in config.read_text().splitlines():
        if line.startswith(".tile "):
            tile = line.split()[1]
        elif m := re.match(r"enum: PIO([A-D])\.PULLMODE (\w+)$", line.strip()):
            if tile is None:
                sys.exit(f"check_pulls: PULLMODE outside a tile in {config}")
            settings[(tile, m.group(1))] = m.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="textual configuration written by nextpnr --textcfg")
    parser.add_argument("--lpf", default=str(pathlib.Path(__file__).resolve().parent.parent / "constraints" / "frb.lpf"))
    parser.add_argument("--iodb")
    parser.add_argument("--package", default="CABGA756")
    args = parser.parse_args()

    config = pathlib.Path(args.config)
    if not config.is_file():
        sys.exit(f"check_pulls: no configuration {config}")
    locate, iobuf, _, _ = check_pins.parse_lpf(pathlib.Path(args.lpf))
    pins, _ = check_pins.load_pins(args.iodb or check_pins.default_iodb(), args.package)
    settings = pulls_by_tile(config)

    wanted = [(port, attrs["PULLMODE"]) for port, entries in iobuf.items() for attrs in entries
              if "PULLMODE" in attrs]
    if not wanted:
        sys.exit("check_pulls: the LPF sets no PULLMODE")
    failed = 0
    for port, mode in wanted:
        for site in locate.get(port, []):
            pin = pins.get(site)
            if pin is None:
                print(f"ERROR {port}: site {site} is not a pin of {args.package}")
                failed += 1
                continue
            suffix = f"R{pin['row']}C{pin['col']}:"
            found = [value for (tile, pio), value in settings.items()
                     if pio == pin["pio"] and re.search(rf"_{suffix}", tile)]
            if found != [mode]:
                print(f"ERROR {port} on {site}: PULLMODE {mode} in the LPF, {found or 'none'} in the configuration")
                failed += 1
            else:
                print(f"{port} on {site}: PULLMODE {mode}")
    if failed:
        print(f"FAIL pulls: {failed} of {len(wanted)}")
        return 1
    print(f"PASS pulls: {len(wanted)} set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
