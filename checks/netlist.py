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
