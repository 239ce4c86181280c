import argparse
import os
import re
import shlex
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from verdict import CheckError, finish, guard, run  # noqa: E402

BOX = r"(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)"
LINES = {
    "design": re.compile(r"^design (\S+)$"),
    "macro": re.compile(r"^macro (\S+) (\S+) " + BOX + r" (\S+)$"),
    "cells": re.compile(r"^cells (R|L|SL) (\d+)$"),
    "area": re.compile(r"^area cells ([\d.]+) macros ([\d.]+)$"),
    "die": re.compile(r"^die " + BOX + "$"),
    "core": re.compile(r"^core " + BOX + "$"),
}
NETLIST_CELL = re.compile(r"^\s*\w+_ASAP7_75t_(?:R|L|SL)\s", re.M)
PIN = re.compile(r"^pin (\S+) (rise|fall) (register|macro) (\S+) (\S+) (\S+)$")
BLOCK = re.compile(r"^block (\S+)$")
# lengths in the database are on a 1 nm grid
GRID = 0.001


def read_layout(path):
    if not path.is_file():
        raise CheckError(f"no results in {path}")
    layout = {"macros": [], "cells": {}}
    for line in path.read_text().splitlines():
        for key, pattern in LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"{path}: unparsed line {line!r}")
        if key == "design":
            layout["design"] = match.group(1)
        elif key == "macro":
            master, name = match.group(1), match.group(2)
            layout["macros"].append((master, name, tuple(map(float, match.groups()[2:6]))))
        elif key == "cells":
            layout["cells"][match.group(1)] = int(match.group(2))
        elif key == "area":
            layout["cell_area"], layout["macro_area"] = map(float, match.groups())
        else:
            layout[key] = tuple(map(float, match.groups()))
    for key in ("design", "cell_area", "die", "core"):
        if key not in layout:
            raise CheckError(f"{path}: no {key}")
    if set(layout["cells"]) != {"R", "L", "SL"}:
        raise CheckError(f"{path}: cell counts incomplete")
    return layout


def layout_session(arguments, database, work, tag):
    if not Path(database).is_file():
        raise CheckError(f"no database {database}")
    out = work / f"layout_{tag}.txt"
    out.unlink(missing_ok=True)
    os.environ.update({"DATABASE": str(database), "OUT": str(out), "LEFS": " ".join(arguments.lef)})
    run(f"{arguments.timer} {shlex.quote(str(Path(arguments.scripts) / 'small_targets.tcl'))}",
        work / f"layout_{tag}.log", arguments.timeout)
    return read_layout(out)


def utilization(layout):
    core = layout["core"]
    area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (layout["cell_area"] + layout["macro_area"]) / area


def slvt_share(counts):
    total = sum(counts.values())
    if total == 0:
        raise CheckError("no logic cells")
    return 100.0 * counts["SL"] / total, total


def channels(layout, block, count):
    """Gaps between the partitions of the 2x2 array, and between them and the die's edges."""
    boxes = [box for master, _, box in layout["macros"] if master == block]
    if len(boxes) != count or count != 4:
        raise CheckError(f"{len(boxes)} partitions {block} in the top's layout, a 2x2 array of 4 expected")
    die = layout["die"]
    columns = sorted({round(box[0], 3) for box in boxes})
    rows = sorted({round(box[1], 3) for box in boxes})
    if len(columns) != 2 or len(rows) != 2:
        raise CheckError(f"partitions not in a 2x2 array: columns at {columns}, rows at {rows}")
    west = [box for box in boxes if round(box[0], 3) == columns[0]]
    east = [box for box in boxes if round(box[0], 3) == columns[1]]
    south = [box for box in boxes if round(box[1], 3) == rows[0]]
    north = [box for box in boxes if round(box[1], 3) == rows[1]]
    gaps = {
        "west edge": min(box[0] for box in west) - die[0],
        "central vertical": min(box[0] for box in east) - max(box[2] for box in west),
        "east edge": die[2] - max(box[2] for box in east),
        "south edge": min(box[1] for box in south) - die[1],
        "central horizontal": min(box[1] for box in north) - max(box[3] for box in south),
        "north edge": die[3] - max(box[3] for box in north),
    }
    return gaps


def clock_session(arguments, work, corner):
    code = {"slow": "SS", "fast": "FF"}[corner]
    spef = Path(arguments.parasitics) / f"{code}.spef"
    block_spef = Path(arguments.block_parasitics) / f"{code}.spef" if arguments.block else ""
    for path in [spef, Path(arguments.sdc)] + arguments.netlist + ([block_spef] if arguments.block else []):
        if not Path(path).is_file():
            raise CheckError(f"no {path}")
    out = work / f"clock_{corner}.txt"
    out.unlink(missing_ok=True)
    os.environ.update({"CORNER": corner, "TOP": arguments.top, "NETLISTS": " ".join(arguments.netlist),
                       "SPEF": str(spef), "BLOCK": arguments.block, "BLOCK_COUNT": str(arguments.block_count),
                       "BLOCK_SPEF": str(block_spef), "MODE_SDC": arguments.sdc, "MACROS": arguments.macros,
                       "OUT": str(out)})
    run(f"{arguments.timer} {shlex.quote(str(Path(arguments.scripts) / 'clock_tree.tcl'))}",
        work / f"clock_{corner}.log", arguments.timeout)
    if not out.is_file():
        raise CheckError(f"no results in {out}")
    blocks = []
    pins = []
    for line in out.read_text().splitlines():
        block = BLOCK.match(line)
        pin = PIN.match(line)
        if block:
            blocks.append(block.group(1))
        elif pin:
            clock, edge, kind, late, early, name = pin.groups()
            try:
                pins.append((clock, edge, kind, float(late), float(early), name))
            except ValueError:
                raise CheckError(f"{out}: no arrival at {name} ({line!r})")
        else:
            raise CheckError(f"{out}: unparsed line {line!r}")
    if len(blocks) != arguments.block_count:
        raise CheckError(f"{len(blocks)} partitions linked, {arguments.block_count} expected")
    return blocks, pins


def spread(times):
    return (f"{len(times)} pins, insertion {min(times):.1f} to {max(times):.1f} ps "
            f"(mean {statistics.mean(times):.1f}), skew {max(times) - min(times):.1f} ps")


def clock_figures(blocks, pins, corner):
    """Per clock: the level's own registers, each partition's registers and all registers together, by the
    late arrival of their active edge; the register files apart."""
    lines = []
    worst_skew = 0.0
    for clock in sorted({pin[0] for pin in pins}):
        groups = {}
        for _, edge, kind, late, _, name in (pin for pin in pins if pin[0] == clock):
            owner = next((block for block in blocks if name.startswith(block + "/")), None)
            if kind == "macro":
                groups.setdefault("register files", []).append(late)
                continue
            groups.setdefault("own registers" if owner is None else f"{owner} registers", []).append(late)
            groups.setdefault("all registers", []).append(late)
        register_groups = set(groups) - {"all registers", "register files"}
        for group, times in sorted(groups.items()):
            if group == "all registers" and len(register_groups) == 1:
                continue
            lines.append(f"{corner} {clock} {group}: {spread(times)}")
        times = groups.get("all registers", [])
        if times:
            worst_skew = max(worst_skew, max(times) - min(times))
    return lines, worst_skew


def main():
    parser = argparse.ArgumentParser(
        description="SLVT share, partition utilization, top channels and clock trees of the final layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--database", required=True, help="the level's final database or DEF")
    parser.add_argument("--lef", action="append", default=[], help="views for a DEF")
    parser.add_argument("--block", default="")
    parser.add_argument("--block-count", type=int, default=0)
    parser.add_argument("--block-database", help="the partition's final database")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--block-parasitics")
    parser.add_argument("--sdc", required=True, help="the mode whose clocks are measured")
    parser.add_argument("--macros", required=True)
    parser.add_argument("--slvt-max", type=float, required=True, help="percent of the logic cells")
    parser.add_argument("--utilization", type=float, required=True, help="partition target, percent")
    parser.add_argument("--utilization-tolerance", type=float, required=True, help="percentage points")
    parser.add_argument("--channel-max", type=float, required=True, help="um")
    parser.add_argument("--scripts", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    name = f"small targets {arguments.level}"
    return guard(name, lambda: check(name, arguments))


def check(name, arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if arguments.block and not (arguments.block_database and arguments.block_parasitics):
        raise CheckError("a partition needs its database and parasitics")
    lines = []
    misses = []

    layout = layout_session(arguments, arguments.database, work, arguments.level)
    if layout["design"] != arguments.top:
        raise CheckError(f"the database holds {layout['design']}, not {arguments.top}")
    partition = layout_session(arguments, arguments.block_database, work, arguments.block) if arguments.block \
        else layout

    # the clock figures come from the final netlists, which must be of these layouts
    pairs = [(layout, arguments.netlist[0])] + ([(partition, arguments.netlist[1])] if arguments.block else [])
    for database, path in pairs:
        if not Path(path).is_file():
            raise CheckError(f"no netlist {path}")
        in_netlist = len(NETLIST_CELL.findall(Path(path).read_text()))
        in_database = sum(database["cells"].values())
        if in_netlist != in_database:
            raise CheckError(f"{path} has {in_netlist} cells, the {database['design']} database {in_database}; "
                             "the netlist comes from another layout")

    # SLVT share, over the whole block at the top
    counts = dict(layout["cells"])
    if arguments.block:
        for flavor, count in partition["cells"].items():
            counts[flavor] += arguments.block_count * count
    share, total = slvt_share(counts)
    lines.append(f"SLVT {counts['SL']} of {total} cells, {share:.1f}% (at most {arguments.slvt_max:g}%)")
    if share > arguments.slvt_max:
        misses.append(f"SLVT {share:.1f}%")

    # partition utilization
    used = utilization(partition)
    lines.append(f"partition utilization {used:.1f}% (cells {partition['cell_area']:.0f} um2 and macros "
                 f"{partition['macro_area']:.0f} um2 over the core; target {arguments.utilization:g}% "
                 f"+-{arguments.utilization_tolerance:g})")
    if abs(used - arguments.utilization) > arguments.utilization_tolerance:
        misses.append(f"utilization {used:.1f}%")

    # channels
    widest = None
    if arguments.block:
        gaps = channels(layout, arguments.block, arguments.block_count)
        widest = max(gaps.values())
        lines.append("channels " + ", ".join(f"{where} {width:.3f} um" for where, width in gaps.items())
                     + f" (at most {arguments.channel_max:g} um)")
        if widest > arguments.channel_max + GRID:
            misses.append(f"channel {widest:.3f} um")
        if min(gaps.values()) < 0:
            misses.append("partitions overlap or leave the die")

    # clock insertion delay and skew
    worst_skew = 0.0
    for corner in ("slow", "fast"):
        blocks, pins = clock_session(arguments, work, corner)
        if not any(pin[2] == "register" for pin in pins):
            raise CheckError(f"no registers clocked at the {corner} corner")
        if arguments.block and not any(any(pin[5].startswith(block + "/") for block in blocks) for pin in pins):
            raise CheckError("no partition register found through the hierarchy")
        clock_lines, skew = clock_figures(blocks, pins, corner)
        lines.extend(clock_lines)
        worst_skew = max(worst_skew, skew)

    figure = f"SLVT {share:.1f}%, partition utilization {used:.1f}%"
    if widest is not None:
        figure += f", widest channel {widest:.3f} um"
    figure += f", clock skew over all registers {worst_skew:.1f} ps"
    if misses:
        figure += " (missed: " + ", ".join(misses) + ")"
    return finish(name, not misses, figure, lines)


if __name__ == "__main__":
    sys.exit(main())
