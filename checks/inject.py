import argparse
import glob
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import chains as chain_files  # noqa: E402

MODULE_BODY = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\()", re.M)
FAULT = "_fault"


class InjectError(Exception):
    pass


def modules(text):
    return {match.group(1): match for match in MODULE_BODY.finditer(text)}


def instances(body):
    """(cell, name) of every instance in a module body, names without their escape."""
    return [(match.group(2), match.group(4).lstrip("\\")) for match in INSTANCE.finditer(body)
            if match.group(2) not in ("module", "input", "output", "inout", "wire", "assign")]


def break_chain(arguments):
    """Ties the scan input of the middle scan flop of one chain to 0 in a copy of the netlist."""
    chains = chain_files.read(arguments.chains, chain_files.read(arguments.block_chains)
                              if arguments.block_chains else None)
    if arguments.chain >= len(chains):
        raise InjectError(f"chain {arguments.chain} not in {arguments.chains} ({len(chains)} chains)")
    members = chains[arguments.chain].members
    if not members:
        raise InjectError(f"chain {arguments.chain} holds no flop of this level")
    text = Path(arguments.netlist).read_text()
    for name in members[len(members) // 2:] + members[:len(members) // 2]:
        pattern = re.compile(r"^(\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\.SI\()([^)]*)(\))", re.M | re.S)
        match = pattern.search(text)
        if match:
            Path(arguments.out).write_text(text[:match.start(2)] + "1'b0" + text[match.end(2):])
            print(f"inject: chain {arguments.chain}, flop {name}: SI disconnected from {match.group(2).strip()} "
                  f"and tied to 0 in {arguments.out}")
            return
    raise InjectError(f"no scan flop of chain {arguments.chain} found in {arguments.netlist}")


def swap_members(arguments):
    """Swaps two neighbouring flops in the middle of one chain of a copy of a chain file."""
    lines = Path(arguments.chains).read_text().splitlines(keepends=True)
    heads = [number for number, line in enumerate(lines) if line.startswith(f"chain {arguments.chain} ")]
    if not heads:
        raise InjectError(f"no chain {arguments.chain} in {arguments.chains}")
    flops = []
    for number in range(heads[0] + 1, len(lines)):
        if lines[number].startswith("chain "):
            break
        if not lines[number].startswith("  lockup ") and "/" not in lines[number].split()[0]:
            flops.append(number)
    if len(flops) < 2:
        raise InjectError(f"chain {arguments.chain} has fewer than two flops")
    first, second = flops[len(flops) // 2 - 1], flops[len(flops) // 2]
    lines[first], lines[second] = lines[second], lines[first]
    Path(arguments.out).write_text("".join(lines))
    print(f"inject: chain {arguments.chain}: {lines[second].split()[0]} and {lines[first].split()[0]} swapped "
          f"in {arguments.out}")


def fault_model(text, module, kind, word, bit, value, victim):
    """A copy of a register-file model under another name, with one fault in one bit."""
    if not re.search(rf"^\s*module\s+{module}\b", text, re.M):
        raise InjectError(f"no module {module} in the models")
    body = modules(text)[module].group(0)
    faulty = re.sub(rf"^(\s*module\s+){module}\b", rf"\g<1>{module}{FAULT}", body, count=1, flags=re.M)
    if kind == "stuck":
        read = re.compile(r"^(\s*)(rdata_out\s*<=\s*memory\[raddr_in\];)$", re.M)
        if not read.search(faulty):
            raise InjectError(f"no read of the memory array in {module}")
        faulty = read.sub(rf"\1\2\n\1if (raddr_in == {word}) rdata_out[{bit}] <= 1'b{value};", faulty, count=1)
    else:
        write = re.compile(r"^(\s*)(memory\[waddr_in\]\s*<=.*;)$", re.M)
        if not write.search(faulty):
            raise InjectError(f"no write of the memory array in {module}")
        # a rising write of the aggressor bit sets the same bit of the victim word
        faulty = write.sub(rf"\1\2\n\1if (waddr_in == {word} && wmask_in[{bit}] && wdata_in[{bit}] && "
                           rf"!memory[{word}][{bit}]) memory[{victim}][{bit}] <= 1'b1;", faulty, count=1)
    return faulty + "\n"


def memory_fault(arguments):
    """Writes the models with a faulty copy of one register file beside them, and copies of the netlists in
    which exactly one instance of that register file uses the copy. A partition on the way gets a faulty copy
    of its module too, used by the one partition instance."""
    out = Path(arguments.out)
    (out / "models").mkdir(parents=True, exist_ok=True)
    models = sorted(glob.glob(arguments.models))
    if not models:
        raise InjectError(f"no models at {arguments.models}")
    for model in models:
        shutil.copyfile(model, out / "models" / Path(model).name)
    if arguments.kind == "coupling" and (arguments.victim < 0 or arguments.victim == arguments.word):
        raise InjectError("a coupling fault needs a victim word other than the aggressor")
    model_text = "\n".join(Path(model).read_text() for model in models)
    faulty = fault_model(model_text, arguments.module, arguments.kind, arguments.word, arguments.bit,
                         arguments.value, arguments.victim)
    (out / "models" / f"{arguments.module}{FAULT}.v").write_text(faulty)

    texts = [Path(path).read_text() for path in arguments.netlist]
    owner = {name: index for index, text in enumerate(texts) for name in modules(text)}
    if arguments.top not in owner:
        raise InjectError(f"no module {arguments.top} in the netlists")

    # the path from the top down to the register file
    path = [arguments.top]
    if arguments.within:
        cells = dict((name, cell) for cell, name in instances(modules(texts[owner[arguments.top]])[arguments.top]
                                                                   .group(0)))
        if arguments.within not in cells:
            raise InjectError(f"no instance {arguments.within} in {arguments.top}")
        path.append(cells[arguments.within])
    holder = path[-1]
    if holder not in owner:
        raise InjectError(f"no module {holder} in the netlists")
    body = modules(texts[owner[holder]])[holder].group(0)
    targets = sorted(name for cell, name in instances(body) if cell == arguments.module)
    if not targets:
        raise InjectError(f"no instance of {arguments.module} in {holder}")
    target = targets[0]

    # the holder's copy with the one register file on the faulty model
    def retarget(match):
        if match.group(2) == arguments.module and match.group(4).lstrip("\\") == target:
            return f"{match.group(1)}{arguments.module}{FAULT}{match.group(3)}{match.group(4)}{match.group(5)}"
        return match.group(0)

    changed = INSTANCE.sub(retarget, body)
    if arguments.within:
        copy = re.sub(rf"^(\s*module\s+){holder}\b", rf"\g<1>{holder}{FAULT}", changed, count=1, flags=re.M)
        texts[owner[holder]] += "\n" + copy + "\n"
        top_body = modules(texts[owner[arguments.top]])[arguments.top]

        def partition(match):
            if match.group(2) == holder and match.group(4).lstrip("\\") == arguments.within:
                return f"{match.group(1)}{holder}{FAULT}{match.group(3)}{match.group(4)}{match.group(5)}"
            return match.group(0)

        text = texts[owner[arguments.top]]
        texts[owner[arguments.top]] = (text[:top_body.start()] + INSTANCE.sub(partition, top_body.group(0))
                                       + text[top_body.end():])
    else:
        text = texts[owner[holder]]
        match = modules(text)[holder]
        texts[owner[holder]] = text[:match.start()] + changed + text[match.end():]

    for index, text in enumerate(texts):
        (out / f"netlist_{index}.v").write_text(text)
    where = f"{arguments.within}/{target}" if arguments.within else target
    fault = (f"word {arguments.word} bit {arguments.bit} stuck at {arguments.value}" if arguments.kind == "stuck"
             else f"a rising write of word {arguments.word} bit {arguments.bit} sets word {arguments.victim} "
                  f"bit {arguments.bit}")
    print(f"inject: {arguments.module} {where} in {arguments.top}: {fault}; models in {out / 'models'}, "
          f"netlists {' '.join(f'netlist_{index}.v' for index in range(len(texts)))} in {out}")


def remove_reset(arguments):
    """Copies an RTL file without the reset value of one register."""
    lines = Path(arguments.file).read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(arguments.register)}\s*<=")
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*\w*rst_n", line):
            in_reset = True
        elif re.search(r"\bend\s+else\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.out).write_text("".join(lines[:number] + lines[number + 1:]))
            print(f"inject: {arguments.file}:{number + 1}: reset of {arguments.register} removed "
                  f"({line.strip()}) in {arguments.out}")
            return
    raise InjectError(f"no reset of {arguments.register} in {arguments.file}")


def main():
    parser = argparse.ArgumentParser(description="Bad inputs for the project's test checks, made on copies.")
    commands = parser.add_subparsers(dest="command", required=True)

    chain = commands.add_parser("break-chain")
    chain.add_argument("--netlist", required=True)
    chain.add_argument("--chains", required=True)
    chain.add_argument("--block-chains")
    chain.add_argument("--chain", type=int, required=True)
    chain.add_argument("--out", required=True)

    swap = commands.add_parser("swap-members")
    swap.add_argument("--chains", required=True)
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--out", required=True)

    memory = commands.add_parser("memory-fault")
    memory.add_argument("--netlist", action="append", required=True)
    memory.add_argument("--top", required=True)
    memory.add_argument("--within", help="partition instance of the top that holds the register file")
    memory.add_argument("--models", required=True, help="glob of the register-file models")
    memory.add_argument("--module", required=True)
    memory.add_argument("--kind", choices=["stuck", "coupling"], required=True)
    memory.add_argument("--word", type=int, required=True)
    memory.add_argument("--bit", type=int, required=True)
    memory.add_argument("--value", type=int, choices=[0, 1], default=1)
    memory.add_argument("--victim", type=int, default=-1, help="victim word of a coupling fault")
    memory.add_argument("--out", required=True)

    reset = commands.add_parser("remove-reset")
    reset.add_argument("--file", required=True)
    reset.add_argument("--register", required=True)
    reset.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        commands = {"break-chain": break_chain, "swap-members": swap_members, "memory-fault": memory_fault,
                    "remove-reset": remove_reset}
        commands[arguments.command](arguments)
    except (InjectError, chain_files.ChainError, OSError) as error:
        print(f"inject: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
