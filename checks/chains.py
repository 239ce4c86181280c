import re
from pathlib import Path

# The chain order file traced in the routed database states the polarity at scan_out and at every member's
# scan input; the stitch's own file leaves it to be counted, one inversion a flop.
HEADER = re.compile(r"^chain (\d+) length (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]( output (true|inverted))?$")
FLOP = re.compile(r"^  (\S+) (\S+)( falling| (?:rising|falling|partition) (?:true|inverted))?$")
LOCKUP = re.compile(r"^  lockup (\d+|\S+ \S+)$")
# a partition chain in the top's file: instance/chain index
BLOCK = re.compile(r"^(.+)/(\d+)$")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index, length):
        self.index = index
        self.length = length
        self.cycles = 0
        self.inversions = 0
        self.flops = 0
        self.lockups = 0
        self.blocks = []
        self.members = []
        self.lockup_names = []
        # every member in shift order, as (kind, name, inverted), inverted None where the file gives no polarity
        self.entries = []
        self.output = None


def read(path, block_chains=None):
    """Reads a chain file. A partition chain inside a top chain takes its length and inversions from the
    partition's chains (block_chains). Every scan flop holds its output on QN, so it inverts; a lockup latch
    neither inverts nor adds a cycle. A stated length that disagrees with the members is an error."""
    path = Path(path)
    if not path.is_file():
        raise ChainError(f"no chain file {path}")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or (number == 1 and line.startswith("#")):
            continue
        header = HEADER.match(line)
        if header:
            index, length, scan_in, scan_out = map(int, header.groups()[:4])
            if index != len(chains) or scan_in != index or scan_out != index:
                raise ChainError(f"{path}:{number}: chain {index} out of order or on other ports")
            chains.append(Chain(index, length))
            if header.group(6):
                chains[-1].output = header.group(6) == "inverted"
            continue
        if not chains:
            raise ChainError(f"{path}:{number}: member before any chain: {line!r}")
        chain = chains[-1]
        if LOCKUP.match(line):
            chain.lockups += 1
            chain.lockup_names.append(LOCKUP.match(line).group(1).split()[0])
            chain.entries.append(("lockup", chain.lockup_names[-1], None))
            continue
        flop = FLOP.match(line)
        if not flop:
            raise ChainError(f"{path}:{number}: unparsed line {line!r}")
        words = (flop.group(3) or "").split()
        polarity = words[-1] == "inverted" if words and words[-1] in ("true", "inverted") else None
        block = BLOCK.match(flop.group(1))
        if block:
            if block_chains is None:
                raise ChainError(f"{path}:{number}: partition chain {flop.group(1)} but no partition chain file")
            inner = int(block.group(2))
            if inner >= len(block_chains):
                raise ChainError(f"{path}:{number}: partition chain {inner} not in the partition's chain file")
            chain.cycles += block_chains[inner].cycles
            chain.inversions += block_chains[inner].inversions
            chain.blocks.append(flop.group(1))
            chain.entries.append(("partition", flop.group(1), polarity))
        else:
            chain.cycles += 1
            chain.inversions += 1
            chain.flops += 1
            chain.members.append(flop.group(1).replace("\\", ""))
            chain.entries.append(("flop", chain.members[-1], polarity))
    if not chains:
        raise ChainError(f"{path}: no chain")
    for chain in chains:
        if chain.output is not None:
            chain.inversions = int(chain.output)
        if chain.cycles != chain.length:
            raise ChainError(f"{path}: chain {chain.index} states length {chain.length}, its members add up to "
                             f"{chain.cycles}")
    return chains
