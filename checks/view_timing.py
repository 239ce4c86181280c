import argparse
import os
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import CheckError, finish, guard, run  # noqa: E402

MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["slow", "typical", "fast"]
LINE = re.compile(r"^(inputs|outputs) (max|min) (\S+) (\d+)$")
COUNT = re.compile(r"^(blocks|view) (\d+)$")
NONE = 1e29


def parse(path, block_count, by_view):
    if not path.is_file():
        raise CheckError(f"no results in {path}")
    found = {}
    counts = {}
    for line in path.read_text().splitlines():
        match = LINE.match(line)
        count = COUNT.match(line)
        if match:
            kind, side, slack, paths = match.groups()
            try:
                found[kind, side] = (float(slack), int(paths))
            except ValueError:
                raise CheckError(f"{path}: unparsed figure in {line!r}")
        elif count:
            counts[count.group(1)] = int(count.group(2))
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
    missing = {(kind, side) for kind in ("inputs", "outputs") for side in ("max", "min")} - found.keys()
    if missing or counts.get("blocks") != block_count or counts.get("view") != int(by_view):
        raise CheckError(f"{path}: incomplete, {len(missing)} figures missing, {counts.get('blocks')} partitions "
                         f"of {block_count}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Timing of a level with its partitions by their views, against the same level timed flat.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--parasitics", required=True, help="the level's SPEF, with {corner} in the name")
    parser.add_argument("--block-parasitics", required=True, help="the partition's SPEF, with {corner}")
    parser.add_argument("--block-lib", required=True, help="the partition's timing view, with {corner}")
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-count", type=int, required=True)
    parser.add_argument("--block-clocks", default="clk")
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--timer", required=True, help="timer command; the script is appended")
    parser.add_argument("--margin", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modes", default=" ".join(MODES))
    parser.add_argument("--corners", default=" ".join(CORNERS))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    name = f"view timing {arguments.level}"
    return guard(name, lambda: check(name, arguments))


def check(name, arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    rows = []
    over = []
    worst = 0.0
    for corner in arguments.corners.split():
        files = {"spef": arguments.parasitics.format(corner=corner),
                 "block spef": arguments.block_parasitics.format(corner=corner),
                 "view": arguments.block_lib.format(corner=corner),
                 "netlist": arguments.netlist, "partition netlist": arguments.block_netlist}
        for kind, path in files.items():
            if not Path(path).is_file():
                raise CheckError(f"no {kind} {path}")
        for mode in arguments.modes.split():
            sdc = Path(arguments.sdc_dir) / f"{mode}.sdc"
            if not sdc.is_file():
                raise CheckError(f"no constraints {sdc}")
            results = {}
            for by_view in (False, True):
                label = "view" if by_view else "flat"
                out = work / f"{mode}_{corner}_{label}.txt"
                out.unlink(missing_ok=True)
                netlists = [arguments.netlist] if by_view else [arguments.netlist, arguments.block_netlist]
                os.environ.update({"CORNER": corner, "TOP": arguments.top, "NETLISTS": " ".join(netlists),
                                   "SPEF": files["spef"], "BLOCK": arguments.block,
                                   "BLOCK_COUNT": str(arguments.block_count), "BLOCK_SPEF": files["block spef"],
                                   "BLOCK_LIB": files["view"] if by_view else "",
                                   "BLOCK_CLOCKS": arguments.block_clocks, "MODE_SDC": str(sdc),
                                   "MACROS": arguments.macros, "OUT": str(out)})
                run(f"{arguments.timer} {shlex.quote(arguments.script)}", work / f"{mode}_{corner}_{label}.log",
                    arguments.timeout)
                results[label] = parse(out, arguments.block_count, by_view)
            for kind in ("inputs", "outputs"):
                for side, check_name in (("max", "setup"), ("min", "hold")):
                    flat, flat_paths = results["flat"][kind, side]
                    view, view_paths = results["view"][kind, side]
                    if flat >= NONE and view >= NONE:
                        rows.append(f"{mode:8} {corner:8} {kind:9} {check_name:6} no paths on either side")
                        continue
                    if flat >= NONE or view >= NONE:
                        over.append(f"{mode} {corner} {kind} {check_name}: paths on one side only "
                                    f"(flat {flat_paths}, view {view_paths})")
                        continue
                    difference = view - flat
                    worst = max(worst, abs(difference))
                    rows.append(f"{mode:8} {corner:8} {kind:9} {check_name:6} flat {flat:9.1f}  view {view:9.1f}  "
                                f"difference {difference:+7.1f} ps  ends {flat_paths}/{view_paths}")
                    if abs(difference) > arguments.margin:
                        over.append(f"{mode} {corner} {kind} {check_name}: view {view:.1f} ps against flat "
                                    f"{flat:.1f} ps, {difference:+.1f} ps beyond {arguments.margin:g} ps")
    header = (f"# {arguments.level} with {arguments.block_count} x {arguments.block} by view against flat, "
              f"worst slack per mode, corner and partition pins; margin {arguments.margin:g} ps")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join([header] + rows + over) + "\n")
    figure = (f"largest difference {worst:.1f} ps over {len(rows)} comparisons (margin {arguments.margin:g} ps), "
              f"report {arguments.report}")
    return finish(name, not over, figure, over)


if __name__ == "__main__":
    sys.exit(main())
