#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TEST_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out")


class Failed(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and masters[name]["class"] is None:
                    masters[name]["class"] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def statements(text):
    """Statements of a DEF section, split at ';', as lists of words."""
    return [part.split() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    return statements(match.group(1))


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Failed("the DEF has no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, across, step = (int(value) for value in match.groups())
        rows.append((x / scale, y / scale, (x + across * step) / scale))
    if not rows:
        raise Failed("the DEF has no rows")
    height = min(b - a for a, b in zip(*[sorted({row[1] for row in rows})[i:] for i in (0, 1)]))
    design["rows"] = [(x1, y, x2, y + height) for x1, y, x2 in rows]

    components = []
    for words in section(text, "COMPONENTS"):
        if words[0] != "-":
            raise Failed(f"unread component statement: {' '.join(words[:6])}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5], word)
        components.append({"name": words[1], "master": words[2], "place": place})
    design["components"] = components

    pins = []
    for words in section(text, "PINS"):
        pin = {"name": words[1], "use": "SIGNAL", "shapes": [], "place": None}
        layer = None
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) / scale for value in words[index + 3:index + 10] if re.match(r"-?\d+$", value)]
                pin["shapes"].append((layer, numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        if pin["place"] is None or not pin["shapes"]:
            raise Failed(f"pin {pin['name']} is not placed")
        pins.append(pin)
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
        for words in section(text, "BLOCKAGES"):
            numbers = [int(value) / scale for value in words if re.match(r"-?\d+$", value)]
            kind = "layer" if words[1] == "LAYER" else "placement"
            blockages.append({"kind": kind, "layer": words[2] if kind == "layer" else None,
                              "partial": "PARTIAL" in words, "box": tuple(numbers[-4:])})
    design["blockages"] = blockages

    vias = {}
    for words in section(text, "VIAS") if re.search(r"^VIAS \d+ ;", text, re.M) else []:
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[words[1]] = (words[index + 1], words[index + 3])
    design["supply_vias"] = {}
    design["supply_wires"] = []
    for words in section(text, "SPECIALNETS") if re.search(r"^SPECIALNETS \d+ ;", text, re.M) else []:
        points = []
        for index, word in enumerate(words):
            if word in vias and words[index - 1] == ")":
                points.append((int(words[index - 3]) / scale, int(words[index - 2]) / scale, vias[word]))
            if word in ("ROUTED", "NEW") and words[index + 1] in LAYERS:
                half = int(words[index + 2]) / scale / 2
                corners = []
                position = index + 3
                while position < len(words) and words[position] not in ("NEW", ";") and words[position] not in vias:
                    if words[position] == "(":
                        x, y = words[position + 1], words[position + 2]
                        last = corners[-1] if corners else (None, None)
                        corners.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
                        position += 3
                    position += 1
                if len(corners) >= 2 and half > 0:
                    (x1, y1), (x2, y2) = corners[:2]
                    design["supply_wires"].append((words[index + 1], (min(x1, x2) - half, min(y1, y2) - half,
                                                                      max(x1, x2) + half, max(y1, y2) + half)))
        design["supply_vias"][words[1]] = points
    return design


def pin_boxes(pin):
    """The pin's shapes on the die, with their layers."""
    x, y, orientation = pin["place"]
    boxes = []
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        if orientation in ("N", "FN"):
            sign = -1 if orientation == "FN" else 1
            xs = sorted((x + sign * x1, x + sign * x2))
            boxes.append((layer, (xs[0], y + y1, xs[1], y + y2)))
        elif orientation in ("S", "FS"):
            sign = 1 if orientation == "FS" else -1
            xs = sorted((x + sign * x1, x + sign * x2))
            boxes.append((layer, (xs[0], y - y2, xs[1], y - y1)))
        else:
            boxes.append((layer, (x - max(abs(y1), abs(y2)), y - max(abs(x1), abs(x2)),
                                  x + max(abs(y1), abs(y2)), y + max(abs(x1), abs(x2)))))
    return boxes


def edge_of(pin, die):
    x, y, _ = pin["place"]
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def read_chains(path):
    """Each chain's length and members, in shift order; lockup latches left out."""
    chains = []
    with open(path) as file:
        for line in file:
            match = re.match(r"chain (\d+) length (\d+) ", line)
            if match:
                chains.append({"index": int(match.group(1)), "length": int(match.group(2)), "members": []})
            elif line.startswith("  ") and chains and not line.split()[0] == "lockup":
                chains[-1]["members"].append(line.split()[0].replace("\\", ""))
            elif line.strip() and not line.startswith(("#", "  ")):
                raise Failed(f"unread line in {path}: {line.strip()[:60]}")
    if not chains:
        raise Failed(f"{path} lists no chains")
    return chains


class Check:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def expect(self, passed, text):
        self.lines.append(("pass " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def check_qgroup(design, masters, settings, check):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["CORE_ASPECT"])
    check.expect(abs(height / width - aspect) < 0.1 * aspect,
                 f"die {width:.2f} x {height:.2f} um, taller than wide by {height / width:.2f}, about {aspect}")

    margin = float(settings["CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None:
            raise Failed(f"no LEF for {component['master']}")
        if component["place"] is None:
            check.expect(False, f"{component['name']} is placed")
            continue
        area += master["size"][0] * master["size"][1]
    utilization = area / core_area
    check.expect(abs(float(settings["CORE_UTILIZATION"]) - 0.52) < 0.005,
                 f"floorplan setting CORE_UTILIZATION {settings['CORE_UTILIZATION']} is 0.52")
    check.expect(0.48 <= utilization <= 0.58, f"placed utilization {100 * utilization:.1f}% is about 52%")

    macros = [c for c in design["components"] if masters[c["master"]]["class"] == "BLOCK"]
    check.expect(len(macros) == 5, f"{len(macros)} macros, 5 expected")
    strips = [b["box"] for b in design["blockages"] if b["kind"] == "placement" and b["partial"]]
    for macro in macros:
        x, y, orientation, status = macro["place"]
        size = masters[macro["master"]]["size"]
        box = (x, y, x + size[0], y + size[1])
        check.expect(orientation == "FN", f"macro {macro['name']} is {ORIENTATIONS.get(orientation)}, MY expected (pins east)")
        check.expect(status == "FIXED", f"macro {macro['name']} is fixed")
        check.expect(die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3],
                     f"macro {macro['name']} lies inside the die")
        check.expect(any(abs(s[1] - box[1]) < 0.5 and abs(s[3] - box[3]) < 0.5 and 0 < s[0] - box[2] < 3
                         for s in strips), f"macro {macro['name']} has a keep-out strip in front of its pins")
        check.expect(not any(overlap(row, box) for row in design["rows"]), f"no rows under macro {macro['name']}")

    bands = [b["box"] for b in design["blockages"] if b["kind"] == "layer" and b["layer"] == "M6"]
    share = sum(b[3] - b[1] for b in bands if b[0] <= die[0] and b[2] >= die[2]) / height
    check.expect(len(bands) >= 2 and share >= 0.32, f"{len(bands)} M6 bands across the block cover {100 * share:.1f}%"
                 " of its height, a third or more")
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            boxes = pin_boxes(pin)
            layers = {layer for layer, _ in boxes}
            check.expect(layers == {"M6"}, f"supply pin {pin['name']} on M6 (found {sorted(layers)})")
            clear = not any(overlap(box, band) for _, box in boxes for band in bands)
            check.expect(clear, f"supply pin {pin['name']} clear of the M6 bands")

    signals = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    off = [p["name"] for p in signals if edge_of(p, die) != "east"]
    check.expect(signals and not off, f"{len(signals)} signal pins on the east edge" + (f", not: {off[:5]}" if off else ""))
    check.expect(settings["MAX_ROUTING_LAYER"] == "M6", f"routing layers up to {settings['MAX_ROUTING_LAYER']}, M6 expected")
    high = [p["name"] for p in signals for layer, _ in pin_boxes(p) if LAYERS.index(layer) > LAYERS.index("M6")]
    check.expect(not high, "no signal pin above M6")


def check_evsched(design, masters, settings, check):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(width <= 2 * height, f"die {width:.2f} x {height:.2f} um, no wider than twice its height")
    block = masters[settings["BLOCK"]]["size"]
    channel = float(settings["CHANNEL"])
    expected = (2 * block[0] + 3 * channel, 2 * block[1] + 3 * channel)
    # the north row may stand up to one M4 pitch lower, on the M4 grid
    check.expect(abs(width - expected[0]) < 0.01 and -0.05 < height - expected[1] < 0.01,
                 f"die {width:.2f} x {height:.2f} um, two partitions and three channels each way")

    partitions = [c for c in design["components"] if c["master"] == settings["BLOCK"]]
    check.expect(len(partitions) == 4, f"{len(partitions)} partitions, 4 expected")
    if len(partitions) != 4:
        return
    boxes = []
    for partition in partitions:
        x, y, orientation, status = partition["place"]
        size = masters[partition["master"]]["size"]
        boxes.append((x, y, x + size[0], y + size[1], orientation, partition["name"]))
    west = sorted((b for b in boxes if b[0] < (die[0] + die[2]) / 2), key=lambda b: b[1])
    east = sorted((b for b in boxes if b[0] >= (die[0] + die[2]) / 2), key=lambda b: b[1])
    check.expect(len(west) == 2 and len(east) == 2, "two partitions in each column")
    if len(west) != 2 or len(east) != 2:
        return
    for box in west:
        check.expect(box[4] == "N", f"west partition {box[5]} is {ORIENTATIONS.get(box[4])}, R0 expected")
    for box in east:
        check.expect(box[4] == "FN", f"east partition {box[5]} is {ORIENTATIONS.get(box[4])}, MY expected")
    limit = float(settings["CHANNEL"])
    # each channel at its widest: per row across, per column up
    channels = {
        "west": max(b[0] for b in west) - die[0],
        "centre": max(e[0] - w[2] for w, e in zip(west, east)),
        "east": die[2] - min(b[2] for b in east),
        "south": max(west[0][1], east[0][1]) - die[1],
        "middle": max(column[1][1] - column[0][3] for column in (west, east)),
        "north": die[3] - min(west[1][3], east[1][3]),
    }
    for name, value in channels.items():
        check.expect(0 < value <= 12.0 + 1e-6, f"{name} channel {value:.3f} um, at most 12")
    check.expect(limit <= 12.0, f"setting CHANNEL {limit} at most 12")

    macros = [c for c in design["components"] if masters[c["master"]]["class"] == "BLOCK" and c["master"] != settings["BLOCK"]]
    check.expect(len(macros) == 8, f"{len(macros)} ingress macros, 8 expected")
    for macro in macros:
        x, y, orientation, status = macro["place"]
        size = masters[macro["master"]]["size"]
        check.expect(orientation == "FN", f"ingress macro {macro['name']} is {ORIENTATIONS.get(orientation)}, MY expected")
        check.expect(x + size[0] <= min(b[0] for b in west) + 1e-6, f"ingress macro {macro['name']} in the west channel")
        for box in boxes:
            check.expect(not overlap((x, y, x + size[0], y + size[1]), box[:4]),
                         f"ingress macro {macro['name']} clear of {box[5]}")
        check.expect(not any(overlap(row, (x, y, x + size[0], y + size[1])) for row in design["rows"]),
                     f"no rows under ingress macro {macro['name']}")
    for box in boxes:
        check.expect(not any(overlap(row, box[:4]) for row in design["rows"]), f"no rows under partition {box[5]}")
        for net in ("VDD", "VSS"):
            count = sum(1 for x, y, layers in design["supply_vias"].get(net, [])
                        if set(layers) == {"M6", "M7"} and box[0] <= x <= box[2] and box[1] <= y <= box[3])
            check.expect(count > 0, f"{count} {net} vias from M7 onto the M6 supply pins of {box[5]}")

    # cell fill of each channel at placement, outside the macros and their halos; the crossings of the
    # vertical channels with the horizontal ones count with the vertical ones
    fill_limit = 0.50
    halo = float(settings["MACRO_HALO"])
    rows_of = (lambda box: [(box[0], die[1], box[2], die[3])])
    spans = [(w[0], w[2]) for w in west[:1]] + [(e[0], e[2]) for e in east[:1]]
    regions = {
        "west": rows_of((die[0], 0, min(b[0] for b in west), 0)),
        "centre": rows_of((max(w[2] for w in west), 0, min(e[0] for e in east), 0)),
        "east": rows_of((max(e[2] for e in east), 0, die[2], 0)),
        "south": [(x1, die[1], x2, min(b[1] for b in boxes)) for x1, x2 in spans],
        "middle": [(x1, min(b[3] for b in boxes), x2, max(b[1] for b in boxes)) for x1, x2 in spans],
        "north": [(x1, max(b[3] for b in boxes), x2, die[3]) for x1, x2 in spans],
    }
    def overlap_area(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))
    halos = []
    for macro in macros:
        x, y, _, _ = macro["place"]
        size = masters[macro["master"]]["size"]
        halos.append((x - halo, y - halo, x + size[0] + halo, y + size[1] + halo))
    cells = []
    for component in design["components"]:
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["place"] is None:
            continue
        x, y, orientation, _ = component["place"]
        w, h = master["size"]
        if orientation in ("W", "E", "FW", "FE"):
            w, h = h, w
        cells.append((x, y, x + w, y + h))
    for name, parts in regions.items():
        free = sum((r[2] - r[0]) * (r[3] - r[1]) - sum(overlap_area(r, m) for m in halos) for r in parts)
        used = sum(overlap_area(r, c) for r in parts for c in cells)
        fill = used / free if free > 0 else float("inf")
        check.expect(fill <= fill_limit, f"{name} channel {100 * fill:.1f}% filled with cells ({used:.0f} of "
                     f"{free:.0f} um2 outside macros and halos), at most {100 * fill_limit:.0f}%")

    sides = {"west": [], "east": [], "south": [], "north": []}
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            sides[edge_of(pin, die)].append(pin)
    def bus(pin):
        return pin["name"].split("[")[0]
    wrong = [p["name"] for p in sides["east"] + sides["south"] + sides["north"] if bus(p).startswith("prod_")]
    wrong += [p["name"] for p in sides["west"] + sides["south"] + sides["north"] if bus(p).startswith("cons_")]
    wrong += [p["name"] for p in sides["west"] + sides["east"] + sides["north"] if bus(p) in TEST_PORTS]
    wrong += [p["name"] for p in sides["west"] + sides["east"] + sides["south"] if bus(p) in ("clk", "rst_n")]
    check.expect(not wrong, "producer pins west, consumer east, test south, clock and reset north" +
                 (f", not: {wrong[:5]}" if wrong else ""))
    centre = (die[0] + die[2]) / 2
    for pin in sides["north"]:
        check.expect(abs(pin["place"][0] - centre) <= 0.1 * width, f"{pin['name']} at the centre of the north edge")
    check.expect(settings["MAX_ROUTING_LAYER"] == "M7", f"routing layers up to {settings['MAX_ROUTING_LAYER']}, M7 expected")
    high = [p["name"] for side in sides.values() for p in side for layer, _ in pin_boxes(p)
            if LAYERS.index(layer) > LAYERS.index("M7")]
    check.expect(not high, "no signal pin above M7")


def check_pins_clear(design, check):
    signals = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    hits = [p["name"] for p in signals for layer, box in pin_boxes(p)
            for wire_layer, wire in design["supply_wires"] if wire_layer == layer and overlap(box, wire)]
    check.expect(len(design["supply_wires"]) > 0, f"{len(design['supply_wires'])} supply wires read")
    check.expect(not hits, "signal pins clear of the supply wires" + (f", not: {hits[:5]}" if hits else ""))


def check_chains(chains, design, settings, check, level):
    lengths = [chain["length"] for chain in chains]
    ports = [p for p in design["pins"] if re.match(r"scan_in\[\d+\]$", p["name"])]
    expected = int(settings["SCAN_CHAINS"])
    check.expect(len(chains) == expected, f"{len(chains)} chains, {expected} expected")
    check.expect(len(chains) == len(ports), f"{len(chains)} chains for {len(ports)} scan_in ports")
    limit = int(settings["SCAN_CHAIN_MAX"])
    check.expect(limit <= 1000, f"setting SCAN_CHAIN_MAX {limit} at most 1000")
    check.expect(max(lengths) <= 1000, f"longest chain {max(lengths)} flops, at most 1000")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    check.expect(spread <= 0.05, f"chains {min(lengths)} to {max(lengths)} flops, within {100 * spread:.1f}%, at most 5%")
    if level != "evsched":
        return

    # at the top, each partition chain is continued by one top chain, and the other top chains hold top flops only
    partitions = {c["name"].replace("\\", "") for c in design["components"] if c["master"] == settings["BLOCK"]}
    block_chains = int(settings["BLOCK_SCAN_CHAINS_EACH"])
    seen = {}
    crowded = []
    for chain in chains:
        inside = [m for m in chain["members"] if m.rsplit("/", 1)[0] in partitions]
        if len(inside) > 1:
            crowded.append(chain["index"])
        for member in inside:
            seen[member] = seen.get(member, 0) + 1
    check.expect(not crowded, "every chain passes through one partition chain at most"
                 + (f", not chains {crowded[:5]}" if crowded else ""))
    wanted = {f"{name}/{index}" for name in partitions for index in range(block_chains)}
    missing = sorted(wanted - set(seen))
    twice = sorted(member for member, count in seen.items() if count > 1)
    check.expect(not missing and not twice and set(seen) == wanted,
                 f"{len(seen)} of {len(wanted)} partition chains each continued by one top chain"
                 + (f", missing {missing[:3]}" if missing else "") + (f", twice {twice[:3]}" if twice else ""))
    top_only = sum(1 for chain in chains if not any(m.rsplit("/", 1)[0] in partitions for m in chain["members"]))
    check.expect(top_only == expected - len(wanted), f"{top_only} chains of top flops only, {expected - len(wanted)} expected")


def main():
    parser = argparse.ArgumentParser(description="hold a placed design and the flow's settings to the floorplan and scan targets")
    parser.add_argument("--level", required=True, choices=["qgroup", "evsched"])
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_config(args.config)
        masters = read_lefs(args.lef)
        design = read_def(args.design)
        missing = {c["master"] for c in design["components"]} - set(masters)
        if missing:
            raise Failed(f"no LEF for {sorted(missing)[:5]}")
        if args.level == "qgroup":
            check_qgroup(design, masters, settings, check)
        else:
            check_evsched(design, masters, settings, check)
        check_pins_clear(design, check)
        check_chains(read_chains(args.chains), design, settings, check, args.level)
    except (Failed, OSError, KeyError, ValueError, IndexError) as error:
        check.expect(False, f"check could not run: {error!r}")
    verdict = "FAIL" if check.failures else "PASS"
    text = "\n".join(check.lines + [f"{verdict}: {check.failures} of {len(check.lines)} checks failed"]) + "\n"
    sys.stdout.write(text)
    if args.out and not check.failures:
        with open(args.out, "w") as file:
            file.write(text)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
