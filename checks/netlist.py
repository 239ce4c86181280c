import re
from pathlib import Path

# The kit's models come in the regular threshold only; the other thresholds have the same function.
THRESHOLD = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MODULE_BODY = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
PORT = re.compile(r"^\s*(input|output)\s+(\[[^\]]+\])?\s*([\w\s,]+);", re.M)
# flops and latches; the clock gates stay as they are, since their output is a clock
STORING = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R$")
DELAYED = "__delayed"
DELAY_NS = 0.1


class NetlistError(Exception):
    pass


INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(", re.M)


def instances(text):
    """Instance names, without the escape of an escaped identifier."""
    return set(INSTANCE.findall(text))


def modules(text):
    return MODULE.findall(text)


def ports(body):
    found = []
    for direction, width, names in PORT.findall(body):
        for name in names.replace("\n", " ").split(","):
            if name.strip():
                found.append((direction, width, name.strip()))
    return found


def delayed_models(model_files, macros):
    """Wrappers that give every flop, latch and memory macro output a small delay. In a netlist without
    delays the clock tree's buffers order the clock edges by evaluation steps, and a value could pass two flops
    at one edge; the delay behind each storing cell keeps its new output from the flops that the same edge
    reaches later. Returns the wrapper text and the names that it wraps."""
    wrappers = ["`timescale 1ns/1ps"]
    wrapped = set()
    for path in model_files:
        text = Path(path).read_text()
        for name, port_list, body in MODULE_BODY.findall(text):
            if not (STORING.match(name) or name in macros):
                continue
            pins = ports(body)
            if not pins or not any(direction == "output" for direction, _, _ in pins):
                raise NetlistError(f"no ports found for {name} in {path}")
            lines = [f"module {name}{DELAYED} ({', '.join(pin for _, _, pin in pins)});"]
            connections = []
            for direction, width, pin in pins:
                lines.append(f"  {direction} {width} {pin};".replace("  ;", ";"))
                if direction == "output":
                    lines.append(f"  wire {width} {pin}_undelayed;")
                    lines.append(f"  assign #{DELAY_NS} {pin} = {pin}_undelayed;")
                    connections.append(f".{pin}({pin}_undelayed)")
                else:
                    connections.append(f".{pin}({pin})")
            lines.append(f"  {name} inner ({', '.join(connections)});")
            lines.append("endmodule")
            wrappers.append("\n".join(lines))
            wrapped.add(name)
    missing = set(macros) - wrapped
    if missing:
        raise NetlistError(f"no model for {', '.join(sorted(missing))}")
    return "\n\n".join(wrappers) + "\n", wrapped


def assemble(netlists, top, out, model_files, macros):
    """Writes the netlists as one file, every cell on its regular threshold model and every storing cell on
    its delayed wrapper, with the wrappers beside it (out.wrappers.v). The top module must be among them and
    no module may come twice. Returns the count of instances of each wrapped cell."""
    wrappers, wrapped = delayed_models(model_files, macros)
    instance = re.compile(r"^(\s*)(" + "|".join(sorted(wrapped)) + r")(\s)", re.M)
    seen = {}
    parts = []
    counts = {}
    for netlist in netlists:
        path = Path(netlist)
        if not path.is_file():
            raise NetlistError(f"no netlist {path}")
        text = path.read_text()
        names = modules(text)
        if not names:
            raise NetlistError(f"{path} holds no module")
        for name in names:
            if name in seen:
                raise NetlistError(f"module {name} in both {seen[name]} and {path}")
            seen[name] = path

        def rename(match):
            counts[match.group(2)] = counts.get(match.group(2), 0) + 1
            return f"{match.group(1)}{match.group(2)}{DELAYED}{match.group(3)}"

        parts.append(instance.sub(rename, THRESHOLD.sub(r"\1_ASAP7_75t_R", text)))
    if top not in seen:
        raise NetlistError(f"no module {top} in {', '.join(map(str, netlists))}")
    Path(out).write_text("\n".join(parts))
    Path(str(out) + ".wrappers.v").write_text(wrappers)
    return counts


CELL_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def net_name(text):
    return text.strip().lstrip("\\").strip()


def connections(text):
    """Pin to the list of nets it connects, a concatenation most significant bit first."""
    found = {}
    for match in CONNECTION.finditer(text):
        depth = 1
        end = match.end()
        while depth and end < len(text):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        value = text[match.end():end - 1].strip()
        if value.startswith("{"):
            found[match.group(1)] = [net_name(part) for part in value.strip("{}").split(",")]
        else:
            found[match.group(1)] = [net_name(value)]
    return found


def directions(model_files):
    """Cell to its pins and their directions, from the cell models."""
    found = {}
    for path in model_files:
        for name, _, body in MODULE_BODY.findall(Path(path).read_text()):
            found[name] = {pin: direction for direction, _, pin in ports(body)}
    return found


def trace_chains(text, module, cell_pins, blocks, block_inversions=None):
    """Follows every chain of a module of a final netlist from scan_in[i] to scan_out, through buffers and
    inverters, and returns for each chain its members in shift order and whether scan_out inverts. A member is
    (kind, name, inverted): a flop, a lockup latch or a chain of a partition module in blocks (instance/index),
    with the polarity of the bit at its scan input. A partition chain continues from its scan_out pin of the
    same index, inverting as block_inversions says. A flop behind a scan mux is found by the mux's name, as the
    scan swap gives it."""
    block_inversions = block_inversions or {}
    bodies = {name: body for name, _, body in MODULE_BODY.findall(text)}
    if module not in bodies:
        raise NetlistError(f"no module {module}")
    body = bodies[module]
    aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
    sinks = {}
    outputs = {}
    for cell, name, pins in CELL_INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        cell = THRESHOLD.sub(r"\1_ASAP7_75t_R", cell)
        name = net_name(name)
        for pin, nets in connections(pins).items():
            if cell in blocks:
                for position, net in enumerate(nets):
                    bit = len(nets) - 1 - position
                    if pin == "scan_in":
                        sinks.setdefault(net, []).append((cell, name, pin, bit))
                    elif pin == "scan_out":
                        outputs[name, pin, bit] = net
                continue
            direction = cell_pins.get(cell, {}).get(pin)
            for net in nets:
                if direction == "input":
                    sinks.setdefault(net, []).append((cell, name, pin, 0))
                elif direction == "output":
                    outputs[name, pin, 0] = net
    for left, right in aliases.items():
        sinks.setdefault(right, []).append(("assign", left, "", 0))

    def scan_sink(net, seen, inverted):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for cell, name, pin, bit in sinks.get(net, []):
            if cell == "assign":
                found += scan_sink(name, seen, inverted)
            elif cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif name.endswith("_scan_mux") and pin in ("A1", "A2"):
                found.append(("flop", name[:-len("_scan_mux")], inverted))
            elif re.match(r"(DLL|DHL)", cell) and pin == "D":
                found.append(("lockup", name, inverted))
            elif cell in blocks and pin == "scan_in":
                found.append(("partition", f"{name}/{bit}", inverted))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A" and (name, "Y", 0) in outputs:
                found += scan_sink(outputs[name, "Y", 0], seen, inverted != cell.startswith("INV"))
        return found

    widths = {name: width for direction, width, name in ports(body)}
    if "scan_in" not in widths:
        raise NetlistError(f"{module} has no scan_in port")
    high, low = map(int, re.match(r"\[(\d+):(\d+)\]", widths["scan_in"]).groups()) if widths["scan_in"] else (0, 0)
    chains = []
    for index in range(low, high + 1):
        net = aliases.get(f"scan_in[{index}]", f"scan_in[{index}]")
        inverted = False
        members = []
        while True:
            found = scan_sink(net, set(), inverted)
            if len(found) != 1:
                raise NetlistError(f"chain {index}: {len(found)} scan inputs on net {net} after "
                                   f"{len(members)} members")
            kind, name, inverted = found[0]
            if kind == "port":
                break
            members.append((kind, name, inverted))
            if len(members) > 100000:
                raise NetlistError(f"chain {index} does not end")
            if kind == "flop":
                net = outputs.get((name, "QN", 0))
                inverted = not inverted
            elif kind == "lockup":
                net = outputs.get((name, "Q", 0))
            else:
                instance, bit = name.rsplit("/", 1)
                net = outputs.get((instance, "scan_out", int(bit)))
                inverted = inverted != block_inversions.get(int(bit), False)
            if net is None:
                raise NetlistError(f"chain {index}: {name} drives no net")
        chains.append((members, inverted))
    return chains
