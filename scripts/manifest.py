import argparse
import hashlib
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift", "capture", "mbist"]
# cells that the netlist leaves out, since they have no logic
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(?!module\s)\w+\s+\\?(\S+)\s*\(", re.M)


class HandoffError(Exception):
    pass


def views(build, level):
    """Each hand-off file of a level: its path in the build, its name in the hand-off and the stage that wrote it."""
    final = build / level / "final"
    found = [(final / f"{level}.gds", f"{level}.gds", "final"),
             (final / f"{level}.def", f"{level}.def", "final"),
             (build / level / f"{level}.lef", f"{level}.lef", "abstract")]
    found += [(build / level / f"{level}_{corner}.lib", f"{level}_{corner}.lib", "abstract") for corner in CORNERS]
    found += [(final / f"{level}.v", f"{level}.v", "handoff")]
    found += [(final / f"{level}_{corner}.spef", f"{level}_{corner}.spef", "handoff") for corner in CORNERS]
    found += [(final / "sdc" / f"{mode}.sdc", f"sdc/{mode}.sdc", "handoff") for mode in MODES]
    found += [(final / f"{level}_chains.txt", f"{level}_chains.txt", "handoff")]
    return found


def sha256(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True,
                          check=True).stdout.strip()


def same_cells(netlist, def_file):
    """The netlist and the DEF must hold the same instances, apart from the physical-only cells, or they were
    not written from one database."""
    components = {}
    inside = False
    for line in def_file.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and COMPONENT.match(line):
            name, master = COMPONENT.match(line).groups()
            components[name.replace("\\", "")] = master
    instances = set(INSTANCE.findall(netlist.read_text()))
    if not components:
        raise HandoffError(f"{def_file}: no components")
    missing = instances - components.keys()
    extra = [name for name, master in components.items() if name not in instances and not PHYSICAL.match(master)]
    if missing or extra:
        raise HandoffError(f"{netlist} and {def_file} differ: {len(missing)} instances only in the netlist, "
                           f"{len(extra)} logic cells only in the DEF (first {sorted(missing or extra)[0]})")
    return len(instances)


def main():
    parser = argparse.ArgumentParser(description="Collects the hand-off views and writes their manifest.")
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", required=True)
    arguments = parser.parse_args()
    build = Path(arguments.build)
    out = Path(arguments.out)
    try:
        head = git("rev-parse", "HEAD")
        tree = "modified" if git("status", "--porcelain") else "clean"
        lines = [f"# hand-off views, collected at {head} ({tree} tree)",
                 "# sha256, file, stage that wrote it, commit and tree when that stage ran"]
        for level in arguments.level:
            database = build / level / "route.odb"
            if not database.is_file():
                raise HandoffError(f"no routed database {database}")
            cells = same_cells(build / level / "final" / f"{level}.v", build / level / "final" / f"{level}.def")
            lines.append(f"# {level}: every view from {database.relative_to(build)} (sha256 {sha256(database)}), "
                         f"netlist and DEF agree on {cells} instances")
            shutil.rmtree(out / level, ignore_errors=True)
            (out / level / "sdc").mkdir(parents=True)
            for source, name, stage in views(build, level):
                record = build / level / "keys" / f"{stage}.commit"
                if not source.is_file():
                    raise HandoffError(f"no {source}")
                if not record.is_file():
                    raise HandoffError(f"no commit record {record}: the {stage} stage ran before commits were "
                                       f"recorded, so run it again")
                shutil.copyfile(source, out / level / name)
                lines.append(f"{sha256(out / level / name)}  {level}/{name}  {stage}  {record.read_text().strip()}")
    except (HandoffError, subprocess.CalledProcessError, OSError) as error:
        print(f"handoff: FAIL {error}")
        return 1
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(lines) - 2 - len(arguments.level)} files in {out}, manifest {out / 'manifest.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
