import argparse
import os
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import CheckError, finish, guard, run  # noqa: E402

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = {"slow": "SS", "fast": "FF"}
SLACK = re.compile(r"^(max|min) worst (\S+) tns (\S+) ends (\d+) failing (\d+)$")
UNANNOTATED = re.compile(r"^annotation Found (\d+) unannotated drivers\.$")
PARTIAL = re.compile(r"^annotation Found (\d+) partially unannotated drivers\.$")
COUNT = re.compile(r"^(blocks|cells|registers) (\d+)$")
# drivers without parasitics, mostly inputs that drive nothing, as a share of the cells
UNANNOTATED_SHARE = 0.01


def parse(path, block_count):
    if not path.is_file():
        raise CheckError(f"no results in {path}")
    found = {}
    unannotated = partial = None
    in_report = False
    for line in path.read_text().splitlines():
        if in_report:
            continue
        if line.startswith("report "):
            in_report = True
            continue
        slack = SLACK.match(line)
        count = COUNT.match(line)
        if slack:
            side, worst, total, ends, failing = slack.groups()
            try:
                found[side] = (float(worst), float(total), int(ends), int(failing))
            except ValueError:
                raise CheckError(f"{path}: unparsed figure in {line!r}")
        elif count:
            found[count.group(1)] = int(count.group(2))
        elif UNANNOTATED.match(line):
            unannotated = int(UNANNOTATED.match(line).group(1))
        elif PARTIAL.match(line):
            partial = int(PARTIAL.match(line).group(1))
        elif line.startswith("annotation ") and not line[len("annotation "):].strip():
            continue
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    missing = {"max", "min", "blocks", "cells", "registers"} - found.keys()
    if missing or unannotated is None or partial is None:
        raise CheckError(f"{path}: no {', '.join(sorted(missing)) or 'annotation count'}")
    problems = []
    if found["blocks"] != block_count:
        problems.append(f"{found['blocks']} partitions linked, {block_count} expected")
    if unannotated + partial > UNANNOTATED_SHARE * found["cells"]:
        problems.append(f"{unannotated} drivers without parasitics and {partial} in part, of {found['cells']} cells")
    for side in ("max", "min"):
        if found[side][2] == 0:
            problems.append(f"no timed ends ({side})")
    return found, unannotated, problems


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing of a level with its partitions, every mode at both corners.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--parasitics", required=True, help="the level's parasitics folder (SS.spef, FF.spef)")
    parser.add_argument("--block", default="", help="partition module, timed flat inside the level")
    parser.add_argument("--block-count", type=int, default=0)
    parser.add_argument("--block-parasitics", help="the partition's parasitics folder")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--timer", required=True, help="timer command; the script is appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    name = f"flat timing {arguments.level}"
    return guard(name, lambda: check(name, arguments))


def check(name, arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            raise CheckError(f"no netlist {netlist}")
    if arguments.block and not arguments.block_parasitics:
        raise CheckError("a partition needs its parasitics")
    rows = []
    details = []
    failed = False
    worst_setup = worst_hold = float("inf")
    for corner, code in CORNERS.items():
        spef = Path(arguments.parasitics) / f"{code}.spef"
        block_spef = Path(arguments.block_parasitics) / f"{code}.spef" if arguments.block else ""
        for path in [spef] + ([block_spef] if arguments.block else []):
            if not Path(path).is_file():
                raise CheckError(f"no parasitics {path}")
        for mode in arguments.modes.split():
            sdc = Path(arguments.sdc_dir) / f"{mode}.sdc"
            if not sdc.is_file():
                raise CheckError(f"no constraints {sdc}")
            out = work / f"{mode}_{corner}.txt"
            out.unlink(missing_ok=True)
            environment = {"CORNER": corner, "TOP": arguments.top, "NETLISTS": " ".join(arguments.netlist),
                           "SPEF": str(spef), "BLOCK": arguments.block, "BLOCK_COUNT": str(arguments.block_count),
                           "BLOCK_SPEF": str(block_spef), "MODE_SDC": str(sdc), "MACROS": arguments.macros,
                           "OUT": str(out)}
            os.environ.update(environment)
            seconds = run(f"{arguments.timer} {shlex.quote(arguments.script)}", work / f"{mode}_{corner}.log",
                          arguments.timeout)
            found, unannotated, problems = parse(out, arguments.block_count)
            setup, hold = found["max"], found["min"]
            missed = setup[0] < 0 or hold[0] < 0
            failed |= missed or bool(problems)
            rows.append(f"{mode:8} {corner:5} setup {setup[0]:8.1f} ps ({setup[3]} failing of {setup[2]})  "
                        f"hold {hold[0]:8.1f} ps ({hold[3]} failing)  {seconds:.0f} s")
            details.extend(f"{mode} {corner}: {problem}" for problem in problems)
            worst_setup = min(worst_setup, setup[0])
            worst_hold = min(worst_hold, hold[0])
    through = f", {arguments.block_count} x {arguments.block} flat" if arguments.block else ""
    figure = f"worst setup {worst_setup:.1f} ps, worst hold {worst_hold:.1f} ps over {len(rows)} mode-corners{through}"
    return finish(name, not failed, figure, rows + details)


if __name__ == "__main__":
    sys.exit(main())
