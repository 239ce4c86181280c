import argparse
import glob
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains as chain_files  # noqa: E402
import gate_sim  # noqa: E402
import netlist  # noqa: E402
from verdict import CheckError, finish, guard, run  # noqa: E402

WALK = 64
RANDOM = 64
# an unknown or floating output never matches a driven bit
LEVELS = {"0": 0, "1": 1, "x": None, "X": None, "z": None, "Z": None}


def patterns(chains):
    """Per chain: alternating bits over the whole chain, then a one walking through zeros at an offset of its
    own, then bits of its own seed, so that no two chains and no two offsets look alike."""
    longest = max(chain.length for chain in chains)
    bits = []
    for chain in chains:
        own = random.Random(1000 + chain.index)
        alternating = [(cycle + chain.index) % 2 for cycle in range(longest + 2)]
        walking = [int(cycle == chain.index % WALK) for cycle in range(WALK)]
        seeded = [own.randint(0, 1) for _ in range(RANDOM)]
        bits.append(alternating + walking + seeded)
    return bits


def best_delay(bits, outputs):
    """The delay and inversion at which the outputs match the pattern best, for the report of a failing chain."""
    scores = []
    for delay in range(len(outputs) - len(bits) + 1):
        for flip in (0, 1):
            scores.append((sum(outputs[cycle + delay] != bit ^ flip for cycle, bit in enumerate(bits)), delay, flip))
    return min(scores)[1:]


def judge(chains, driven, trace_path, cycles):
    lines = Path(trace_path).read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"trace has {len(lines)} cycles, {cycles} driven")
    width = len(chains)
    for number, line in enumerate(lines):
        if len(line) != width or set(line) - set(LEVELS):
            raise CheckError(f"unparsed trace line {number + 1}: {line!r}")
    # the trace prints scan_out[width-1] first
    seen = [[LEVELS[line[width - 1 - chain.index]] for line in lines] for chain in chains]
    results = []
    for chain, bits, outputs in zip(chains, driven, seen):
        flip = chain.inversions % 2
        misses = [cycle for cycle, bit in enumerate(bits) if outputs[cycle + chain.length] != bit ^ flip]
        unknown = sum(1 for cycle in misses if outputs[cycle + chain.length] is None)
        results.append((chain, misses, unknown, best_delay(bits, outputs) if misses else (chain.length, flip)))
    return results


def compare_order(chains, block, arguments):
    """The chains as the netlist that is simulated connects them, against the chain file, member by member with
    the polarity of each. Lockup latches and polarities count only where the file gives them. Returns the lines
    that tell each difference."""
    texts = [Path(path).read_text() for path in arguments.netlist]
    blocks = {name for text in texts[1:] for name in netlist.modules(text)}
    inversions = {chain.index: bool(chain.inversions % 2) for chain in block or []}
    models = sorted(glob.glob(arguments.cell_models))
    try:
        traced = netlist.trace_chains("\n".join(texts), arguments.top, netlist.directions(models), blocks,
                                      inversions)
    except netlist.NetlistError as error:
        return [f"chain order: the netlist's chains can't be traced: {error}"]
    if len(traced) != len(chains):
        return [f"chain order: the netlist has {len(traced)} chains, the chain file {len(chains)}"]
    differences = []
    for chain, (members, output) in zip(chains, traced):
        named = all(not name.isdigit() for name in chain.lockup_names)
        stated = [entry for entry in chain.entries if named or entry[0] != "lockup"]
        found = [entry for entry in members if named or entry[0] != "lockup"]
        found = [(kind, name, inverted if known is not None else None)
                 for (kind, name, inverted), (_, _, known) in zip(found, stated)] + found[len(stated):]
        if stated != found:
            at = next((number for number, (one, other) in enumerate(zip(stated, found)) if one != other),
                      min(len(stated), len(found)))
            differences.append(f"chain order: chain {chain.index} differs from the netlist at member {at}: file "
                               f"{stated[at] if at < len(stated) else 'ends'}, netlist "
                               f"{found[at] if at < len(found) else 'ends'}")
        elif chain.output is not None and chain.output != output:
            polarity = {False: "true", True: "inverted"}
            differences.append(f"chain order: chain {chain.index} states scan_out {polarity[chain.output]}, the "
                               f"netlist gives {polarity[output]}")
    return differences


def main():
    parser = argparse.ArgumentParser(
        description="Scan shift through every chain of a final netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain order file")
    parser.add_argument("--block-chains", help="the partition's chain order file (top level)")
    gate_sim.add_arguments(parser)
    arguments = parser.parse_args()
    name = f"scan shift {arguments.level}"
    return guard(name, lambda: check(name, arguments))


def check(name, arguments):
    try:
        block = chain_files.read(arguments.block_chains) if arguments.block_chains else None
        chains = chain_files.read(arguments.chains, block)
    except chain_files.ChainError as error:
        raise CheckError(str(error))

    present = set()
    for path in arguments.netlist:
        if not Path(path).is_file():
            raise CheckError(f"no netlist {path}")
        present |= netlist.instances(Path(path).read_text())
    absent = [member for chain in chains for member in chain.members if member not in present]
    if absent:
        raise CheckError(f"{len(absent)} flops of the chain file are not in the netlist, first {absent[0]}; "
                         "the chain file and the netlist come from different layouts")

    work, counts, macros = gate_sim.build(arguments)
    storing = sum(count for cell, count in counts.items() if cell not in macros)
    order = compare_order(chains, block, arguments)

    # shift
    driven = patterns(chains)
    cycles = max(chain.length + len(bits) for chain, bits in zip(chains, driven))
    pattern = work / "pattern.txt"
    with open(pattern, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(bits[cycle]) if cycle < len(bits) else "0"
                                 for bits in reversed(driven)) + "\n")
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    log = work / "shift.log"
    seconds = run(f"{arguments.execute} +pattern={pattern} +trace={trace} +cycles={cycles}", log,
                  arguments.timeout)
    if f"SCAN DONE {cycles} cycles" not in log.read_text(errors="replace"):
        raise CheckError(f"the bench did not finish (log {log})")

    results = judge(chains, driven, trace, cycles)
    details = []
    for chain, misses, unknown, delay in results:
        if misses:
            details.append(f"chain {chain.index}: length {chain.length}, {len(misses)} of {len(driven[0])} bits "
                           f"wrong ({unknown} unknown), first driven in cycle {misses[0]}; best match {delay[0]} "
                           f"cycles after scan_in, {'inverted' if delay[1] else 'not inverted'}")
    failed = sum(1 for _, misses, _, _ in results if misses)
    lengths = sorted({chain.length for chain in chains})
    flops = sum(chain.flops for chain in chains)
    blocks = sum(len(chain.blocks) for chain in chains)
    through = f", {blocks} partition chains" if blocks else ""
    if storing < flops:
        details.append(f"netlist has {storing} flops and latches, the chain file {flops} scan flops")
    details.extend(order)
    passed = failed == 0 and storing >= flops and not order
    figure = (f"{len(chains) - failed}/{len(chains)} chains shift exactly their length, "
              f"{'order as in the netlist' if not order else 'order differs from the netlist'} "
              f"({lengths[0]}..{lengths[-1]} cycles, {flops} scan flops{through}, {cycles} cycles in {seconds:.0f} s)")
    return finish(name, passed, figure, details)


if __name__ == "__main__":
    sys.exit(main())
