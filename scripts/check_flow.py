#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import sys

from clock_plan import PlanError, read_clocks

root = pathlib.Path(__file__).resolve().parent.parent

device = {"--85k": None, "--package": "CABGA756", "--speed": "8"}
forbidden = re.compile(r"--[\w-]*allow[\w-]*|--force\b")

errors = []


def error(tag, text):
    errors.append(f"ERROR [{tag}] {text}")


def commands(path):
    # join continuation lines, then split on the shell separators that matter here
    number, pending = 0, None
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if pending is None:
            number, pending = index, ""
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        for part in re.split(r"\|\||&&|;|\|", pending + line):
            yield number, part
        pending = None


def tokens(part):
    try:
        words = shlex.split(part, comments=True)
    except ValueError:
        words = part.split()
    split = []
    for word in words:
        split.extend(word.split("=", 1) if word.startswith("--") and "=" in word else [word])
    return split


def option(words, name):
    if name not in words:
        return None
    index = words.index(name)
    return words[index + 1] if index + 1 < len(words) else ""


def check_nextpnr(path, number, words, committed_seed):
    where = f"{path.name}:{number}"
    for name, value in device.items():
        tag = name.strip("-").replace("85k", "device")
        if name not in words:
            error(tag, f"{where}: nextpnr without {name}{' ' + value if value else ''}")
        elif value is not None and option(words, name) != value:
            error(tag, f"{where}: nextpnr with {name} {option(words, name)}, the device needs {value}")
    other_devices = [w for w in words if re.fullmatch(r"--(um5g-|um-|)(12|25|45|85)k", w) and w != "--85k"]
    if other_devices:
        error("device", f"{where}: nextpnr with {' '.join(other_devices)}")
    if "--pack-only" in words or "--run" in words:
        return
    if option(words, "--placer") != "static":
        error("placer", f"{where}: nextpnr with placer {option(words, '--placer') or 'default'}, not static")
    seed = option(words, "--seed")
    if seed is None:
        error("seed", f"{where}: nextpnr without --seed")
    elif seed.isdigit() and seed != committed_seed:
        error("seed", f"{where}: nextpnr with fixed seed {seed}, the committed seed is {committed_seed}")


def check_floorplan(pnr, top):
    runs = [tokens(p) for _, p in commands(pnr) if "nextpnr-ecp5" in [pathlib.PurePath(w).name for w in tokens(p)]]
    scripts = [option(words, "--pre-place") for words in runs]
    if not runs or not all(scripts):
        error("floorplan", f"{pnr.name}: nextpnr without --pre-place")
        return
    for script in set(scripts):
        path = root / script
        if not path.is_file():
            error("floorplan", f"{pnr.name}: floorplan {script} not found")
            continue
        units = sorted(set(re.findall(r'"(u_\w+)"', re.sub(r"#.*", "", path.read_text()))))
        if not units:
            error("floorplan", f"{script}: no unit is assigned a region")
        try:
            instances = set(re.findall(r"^\s*(?:\w+\s+)(?:#\(.*\)\s*)?(u_\w+)\s*\(", top.read_text(), re.M))
            instances |= set(re.findall(r"^\s*\)\s*(u_\w+)\s*\(", top.read_text(), re.M))
        except OSError as err:
            error("missing", f"cannot read {top}: {err}")
            return
        for unit in units:
            if unit not in instances:
                error("floorplan", f"{script}: unit {unit} is not an instance of {top.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scripts", default=str(root / "flow"), help="folder of the flow scripts")
    parser.add_argument("--make", default=str(root / "mk" / "flow.mk"))
    parser.add_argument("--lpf", default=str(root / "constraints" / "frb.lpf"))
    parser.add_argument("--clocks", default=str(root / "doc" / "clocks_resets.rst"))
    parser.add_argument("--flow-doc", default=str(root / "doc" / "flow.rst"))
    parser.add_argument("--top", default=str(root / "rtl" / "top" / "frb_top.v"))
    args = parser.parse_args()

    scripts = pathlib.Path(args.scripts)
    make = pathlib.Path(args.make)
    for needed in ("synth.sh", "pnr.sh", "pack.sh"):
        if not (scripts / needed).is_file():
            error("missing", f"no {scripts / needed}")
    if not make.is_file():
        error("missing", f"no {make}")
        make = None

    # committed seed
    committed_seed = None
    try:
        stated = re.findall(r"seed (\d+), the committed seed", pathlib.Path(args.flow_doc).read_text())
    except OSError as err:
        stated = []
        error("missing", f"cannot read {args.flow_doc}: {err}")
    if len(set(stated)) != 1:
        error("seed", f"{args.flow_doc} names the committed seed {len(set(stated))} times, expected once")
    if make:
        text = make.read_text()
        defined = re.findall(r"^COMMITTED_SEED\s*:?=\s*(\S+)", text, re.M)
        full = re.search(r"^FULL_SEEDS\s*:?=\s*(.*)$", text, re.M)
        default = re.search(r"^SEED\s*\?=\s*(\S+)", text, re.M)
        if len(defined) != 1:
            error("seed", f"{make.name}: COMMITTED_SEED set {len(defined)} times")
        else:
            committed_seed = defined[0]
            if stated and committed_seed not in stated:
                error("seed", f"{make.name}: committed seed {committed_seed}, the flow document says {stated[0]}")
            if not full or committed_seed not in full.group(1).split():
                error("seed", f"{make.name}: committed seed {committed_seed} is not among FULL_SEEDS")
            if not default or default.group(1) not in ("$(COMMITTED_SEED)", committed_seed):
                error("seed", f"{make.name}: SEED defaults to {default.group(1) if default else 'nothing'}")
            if "seed$(COMMITTED_SEED).rc" not in text:
                error("seed", f"{make.name}: the full run does not require the committed seed to pass")

    # tool options
    files = sorted(scripts.glob("*.sh")) + ([make] if make else [])
    if args.make == parser.get_default("make"):
        files += [p for p in sorted((root / "mk").glob("*.mk")) if p != make]
    nextpnr_runs = synth_runs = 0
    for path in files:
        for number, part in commands(path):
            words = tokens(part)
            for word in forbidden.findall(re.sub(r"(^|\s)#.*", "", part)):
                error("allow", f"{path.name}:{number}: {word}")
            programs = [pathlib.PurePath(w).name for w in words]
            if "nextpnr-ecp5" in programs:
                nextpnr_runs += 1
                check_nextpnr(path, number, words[programs.index("nextpnr-ecp5"):], committed_seed)
            if "synth_ecp5" in words:
                synth_runs += 1
                if "-nowidelut" not in words:
                    error("widelut", f"{path.name}:{number}: synth_ecp5 without -nowidelut")
    if scripts.is_dir() and (scripts / "pnr.sh").is_file():
        if not any("nextpnr-ecp5" in [pathlib.PurePath(w).name for w in tokens(p)]
                   for _, p in commands(scripts / "pnr.sh")):
            error("missing", "pnr.sh runs no nextpnr-ecp5")
    # the full run places the hard blocks by the floorplan, whose units must exist in the top level
    if (scripts / "pnr.sh").is_file():
        check_floorplan(scripts / "pnr.sh", pathlib.Path(args.top))
    if (scripts / "synth.sh").is_file() and "synth_ecp5" not in (scripts / "synth.sh").read_text():
        error("missing", "synth.sh runs no synth_ecp5")

    # lpf frequencies against the clock plan
    try:
        plan = read_clocks(args.clocks)
    except PlanError as err:
        error("missing", str(err))
        plan = []
    by_port = {row["port"]: row for row in plan if row["port"]}
    constrained = {}
    try:
        lpf = pathlib.Path(args.lpf).read_text()
    except OSError as err:
        error("missing", f"cannot read {args.lpf}: {err}")
        lpf = ""
    for statement in re.findall(r"^\s*(FREQUENCY\b[^;]*);", lpf, re.M):
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', statement.strip())
        if not match:
            error("frequency", f"unreadable: {statement.strip()}")
            continue
        port, mhz = match.group(2), float(match.group(3))
        if port in constrained:
            error("frequency", f"{port} has more than one FREQUENCY")
        constrained[port] = mhz
        if port not in by_port:
            error("unplanned", f"FREQUENCY on {port}, which is no clock source in the clock plan")
        elif abs(mhz - by_port[port]["mhz"]) > 1e-6 * by_port[port]["mhz"]:
            error("frequency", f"{port} at {mhz:g} MHz, the clock plan gives {by_port[port]['mhz']:g} MHz "
                               f"({by_port[port]['domain']})")
    for port, row in by_port.items():
        if port not in constrained:
            error("unclocked", f"{port} ({row['domain']}, {row['mhz']:g} MHz) has no FREQUENCY")

    print(f"flow scripts: {len(files)} files, {nextpnr_runs} nextpnr runs, {synth_runs} synth_ecp5 runs")
    print(f"committed seed: {committed_seed}")
    for port, mhz in sorted(constrained.items()):
        print(f"FREQUENCY {port} {mhz:g} MHz")
    for line in errors:
        print(line)
    if nextpnr_runs == 0 or synth_runs == 0:
        print("ERROR [missing] no nextpnr or no synth_ecp5 run found")
        errors.append("none")
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
