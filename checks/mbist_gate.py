import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim  # noqa: E402
from verdict import CheckError, finish, guard, run  # noqa: E402

# start, done and fail print with the last controller first
RESULT = re.compile(r"^MBIST cycles (\d+) polls (\d+) start ([01]+) done ([01]+) fail ([01]+)$")
READY = re.compile(r"^MBIST READY after (\d+) cycles$")
FAILED = re.compile(r"^MBIST FAIL (.*)$")


def macro_instances(text, top, macros):
    """Memory macros under the top module, each partition module counted once per instance."""
    bodies = dict(re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S))
    if top not in bodies:
        raise CheckError(f"no module {top} in the assembled netlist")

    def count(module):
        body = bodies[module]
        total = sum(len(re.findall(rf"^\s*{macro}__delayed\s", body, re.M)) for macro in macros)
        for inner in bodies:
            copies = len(re.findall(rf"^\s*{inner}\s", body, re.M)) if inner != module else 0
            if copies:
                total += copies * count(inner)
        return total

    return count(top)


def main():
    parser = argparse.ArgumentParser(
        description="Memory test of all controllers through the TAP on the assembled final netlists.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--macro-count", type=int, required=True, help="memory macros in the assembled design")
    parser.add_argument("--cycle-limit", type=int, required=True, help="core cycles, exclusive")
    gate_sim.add_arguments(parser)
    arguments = parser.parse_args()
    name = f"mbist {arguments.level}"
    return guard(name, lambda: check(name, arguments))


def check(name, arguments):
    work, counts, macros = gate_sim.build(arguments)
    log = work / "mbist.log"
    seconds = run(arguments.execute, log, arguments.timeout)
    result = ready = None
    for line in log.read_text(errors="replace").splitlines():
        if FAILED.match(line):
            raise CheckError(FAILED.match(line).group(1))
        if READY.match(line):
            ready = int(READY.match(line).group(1))
        elif RESULT.match(line):
            result = RESULT.match(line)
        elif line.startswith("MBIST"):
            raise CheckError(f"unparsed bench line {line!r}")
    if ready is None or result is None:
        raise CheckError(f"the bench gave no result (log {log})")

    instances = macro_instances((work / "netlist.v").read_text(), arguments.top, macros)
    cycles, polls, start, done, fail = result.groups()
    cycles = int(cycles)
    details = [f"reset cleared after {ready} cycles; start {start}, done {done}, fail {fail} after {polls} polls"]
    if not len(start) == len(done) == len(fail):
        raise CheckError(f"start {start}, done {done} and fail {fail} differ in width")
    failing = [str(bit) for bit, value in enumerate(reversed(fail)) if value == "1"]
    if failing:
        details.append(f"fail raised by controller {', '.join(failing)} of 0 to {len(fail) - 1}")
    if instances != arguments.macro_count:
        details.append(f"{instances} memory macros in the design, {arguments.macro_count} expected")
    passed = (set(done) == {"1"} and set(fail) == {"0"} and set(start) == {"1"} and cycles < arguments.cycle_limit
              and instances == arguments.macro_count)
    figure = (f"{cycles} core cycles (under {arguments.cycle_limit}), done {done}, fail {fail}, {instances} macros, "
              f"{seconds:.0f} s")
    return finish(name, passed, figure, details)


if __name__ == "__main__":
    sys.exit(main())
