#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

START_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
MAX_PARTITION_CHANNEL = 12.0
KEEPOUT_SIZE = 30.0
KEEPOUT_HALO = 5.0
KEEPOUT_CLEARANCE = 10.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")
TOP_LAYER = {"engine": "M6", "top": "M7"}
SUPPLY_PIN_LAYER = {"engine": "M6", "top": "M9"}
SIGNAL_PIN_LAYERS = {"engine": {"M4", "M6"}, "top": {"M4", "M5", "M6", "M7"}}
ENGINE_BUS_ORDER = ["job_", "rec_", "out_", "done_", "rst_n|scan_", "clk", "mrd_", "fill_"]
FACING_GAP = {"engine": 12.0, "top": 40.0}
SCAN_CHAINS = {"engine": [0, 1, 2, 3], "top": [16, 17]}
PASSED_CHAINS = {"top": [(4 * engine + chain, f"u_engine{engine}", chain) for engine in range(4) for chain in range(4)]}
UNSCANNED = re.compile(r"sync\w*\.stage[12]")
BUFFER_DEPTH = 64


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.scale for value in die.groups()]
        self.rows = [self.um(match) for match in re.finditer(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]
        self.components = {}
        body = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", body, re.M | re.S):
            name, cell, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale, place.group(4))
            self.components[unescape(name)] = (cell, location)
        self.pins = {}
        body = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", body, re.M | re.S):
            name, net, rest = match.groups()
            layers = re.findall(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
            location = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None
            self.pins[unescape(name)] = (unescape(net), layers, location, "USE POWER" in rest or "USE GROUND" in rest)
        self.blockages = []
        body = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)(.*?);", body, re.M | re.S):
            layer = match.group(2) or "PLACEMENT"
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3)):
                self.blockages.append((layer, [int(value) / self.scale for value in rect.groups()]))
        self.special = []
        body = self.section(text, "SPECIALNETS")
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+)(?: \S+)? \) (?:\( (\S+) (\S+)(?: \S+)? \))?", body):
            layer, width = match.group(1), int(match.group(2)) / self.scale
            x1, y1 = int(match.group(3)) / self.scale, int(match.group(4)) / self.scale
            x2 = x1 if match.group(5) in (None, "*") else int(match.group(5)) / self.scale
            y2 = y1 if match.group(6) in (None, "*") else int(match.group(6)) / self.scale
            self.special.append((layer, [min(x1, x2) - width / 2, min(y1, y2) - width / 2,
                                         max(x1, x2) + width / 2, max(y1, y2) + width / 2]))
        self.nets = {}
        body = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", body, re.M | re.S):
            pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
            self.nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in pins]

    def um(self, match):
        x, y, count, step = (int(value) for value in match.groups())
        return [x / self.scale, y / self.scale, (x + count * step) / self.scale, y / self.scale]

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = 0

    def expect(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {self.level}: {text}")
        if not ok:
            self.failures += 1


def boxes(design, sizes, blocks_only):
    found = {}
    for name, (cell, location) in design.components.items():
        if location is None or cell not in sizes:
            continue
        is_block = cell.startswith("fakeram") or cell == "zdec_engine"
        if blocks_only and not is_block:
            continue
        width, height = sizes[cell]
        if location[2] in ("W", "E", "FW", "FE"):
            width, height = height, width
        found[name] = (cell, location[2], [location[0], location[1], location[0] + width, location[1] + height])
    return found


def check_utilization(check, floorplan, sizes):
    core = [min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[3] for row in floorplan.rows) + 0.27]
    area = 0.0
    for cell, location in floorplan.components.values():
        if cell.startswith("TAPCELL") or cell not in sizes:
            continue
        area += sizes[cell][0] * sizes[cell][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    check.expect(abs(utilization - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"start utilization {100 * utilization:.1f}% (target {100 * START_UTILIZATION:.0f}%)")


def check_macros(check, design, sizes):
    macros = boxes(design, sizes, True)
    die = design.die
    outside = [name for name, (_, _, box) in macros.items() if not covers(die, box)]
    check.expect(not outside, f"{len(macros)} macros inside the die" + (f", outside: {outside[:4]}" if outside else ""))
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(macros[a][2], macros[b][2])]
    check.expect(not clashes, "no macro overlaps another" + (f": {clashes[:3]}" if clashes else ""))
    turned = [name for name, (_, orient, _) in macros.items() if orient not in ("N", "FN", "S", "FS")]
    check.expect(not turned, "macro orientations keep the pins on a side edge" + (f": {turned[:4]}" if turned else ""))

    # Facing pairs: each mirrored macro (pins east) has an upright one (pins west) of the
    # same cell just east of it, and each upright one a mirrored one just west. In the
    # engine the two stand side by side; at the top a bank faces the other column of its
    # pair at any height, since the keep-out splits the west column.
    limit = FACING_GAP[check.level]
    same_row = check.level == "engine"
    lonely = []
    for name, (cell, orient, box) in macros.items():
        if cell == "zdec_engine" or orient not in ("FN", "N"):
            continue
        wanted = "N" if orient == "FN" else "FN"
        partner = []
        for other, (other_cell, other_orient, other_box) in macros.items():
            if other_cell != cell or other_orient != wanted:
                continue
            if same_row and abs(other_box[1] - box[1]) >= 1.0:
                continue
            gap = other_box[0] - box[2] if orient == "FN" else box[0] - other_box[2]
            if 0.0 <= gap <= limit:
                partner.append(other)
        if not partner:
            lonely.append(name)
    check.expect(not lonely, f"every macro faces its partner's pin edge across a channel of at most {limit:.0f} um"
                 + (f": {lonely[:4]}" if lonely else ""))
    return macros


def check_engine_pins(check, design):
    signals = {name: pin for name, pin in design.pins.items() if not pin[3]}
    die = design.die
    west = [name for name, (_, _, location, _) in signals.items() if location is None or location[0] > die[0] + 0.5]
    check.expect(not west, f"{len(signals)} signal pins on the west edge" + (f", elsewhere: {west[:4]}" if west else ""))
    layers = {layer for _, pin_layers, _, _ in signals.values() for layer in pin_layers}
    check.expect(layers <= SIGNAL_PIN_LAYERS["engine"], f"signal pin layers {sorted(layers)} within M4 and M6")
    clock = signals["clk"][2][1]
    middle = (die[1] + die[3]) / 2
    check.expect(abs(clock - middle) <= 2.0, f"clock pin at {clock:.1f} um, mid-height {middle:.1f} um")
    spans = []
    for group in ENGINE_BUS_ORDER:
        heights = [pin[2][1] for name, pin in signals.items() if re.match(rf"({group})", name) and pin[2]]
        spans.append((group, min(heights), max(heights)))
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    check.expect(ordered, "buses in the spine's order from south to north: " + " ".join(g for g, _, _ in spans))


def check_top_pins(check, design):
    die = design.die
    misplaced = []
    for name, (_, _, location, power) in design.pins.items():
        if power:
            continue
        if re.match(r"(axi_|desc_|cpl_|clk$|rst_n$)", name):
            if location is None or location[1] > die[1] + 0.5:
                misplaced.append(name)
        elif re.match(r"(reg_|scan_)", name):
            if location is None or location[0] > die[0] + 0.5:
                misplaced.append(name)
        else:
            misplaced.append(name)
    check.expect(not misplaced, "memory, descriptor, completion, clock and reset pins south, register and scan pins west"
                 + (f": {misplaced[:4]}" if misplaced else ""))


def check_top_partitions(check, design, macros):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    check.expect(abs(width / height - 1.25) <= 0.01, f"die {width:.1f} x {height:.1f} um, ratio {width / height:.3f} (5:4)")
    engines = {name: macros.get(name) for name in ("u_engine0", "u_engine1", "u_engine2", "u_engine3")}
    check.expect(all(engines.values()), "four partitions placed")
    if not all(engines.values()):
        return
    orients = {name: value[1] for name, value in engines.items()}
    check.expect(orients["u_engine0"] == "FN" and orients["u_engine1"] == "FN" and orients["u_engine2"] == "N"
                 and orients["u_engine3"] == "N", f"west column mirrored, east column upright: {orients}")
    for south, north in (("u_engine0", "u_engine1"), ("u_engine2", "u_engine3")):
        channel = engines[north][2][1] - engines[south][2][3]
        check.expect(0.0 <= channel <= MAX_PARTITION_CHANNEL, f"channel {south}-{north} {channel:.2f} um")

    # Keep-out
    reach = KEEPOUT_SIZE / 2 + KEEPOUT_HALO
    centre = (design.die[0] + 0.4 * width, design.die[1] + 0.7 * height)
    keepout = [centre[0] - reach, centre[1] - reach, centre[0] + reach, centre[1] + reach]
    inside = [name for name, (_, _, box) in boxes(design, SIZES, False).items() if overlaps(box, keepout)]
    check.expect(not inside, "no cell or macro in the keep-out" + (f": {inside[:4]}" if inside else ""))
    near = [name for name, (_, _, box) in engines.items()
            if overlaps([box[0] - KEEPOUT_CLEARANCE, box[1] - KEEPOUT_CLEARANCE,
                         box[2] + KEEPOUT_CLEARANCE, box[3] + KEEPOUT_CLEARANCE], keepout)]
    check.expect(not near, f"keep-out at least {KEEPOUT_CLEARANCE:.0f} um from every partition")
    for layer in KEEPOUT_LAYERS:
        blocked = any(covers(box, keepout) for kind, box in design.blockages if kind == layer)
        check.expect(blocked, f"routing blockage on {layer} over the keep-out")
    placement = any(covers(box, keepout) for kind, box in design.blockages if kind == "PLACEMENT")
    check.expect(placement, "placement blockage over the keep-out")
    wires = [layer for layer, box in design.special if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    check.expect(not wires, "no M1-M4 supply wiring in the keep-out" + (f": {len(wires)} shapes" if wires else ""))
    rows = [row for row in design.rows if overlaps([row[0], row[1], row[2], row[1] + 0.27], keepout)]
    check.expect(not rows, "no placement row in the keep-out")


def check_layers(check, design, settings):
    top = TOP_LAYER[check.level]
    found = re.search(r"set_routing_layers -signal (M\d)-(M\d)", settings)
    check.expect(found is not None and found.group(2) == top, f"router's signal layers end at {top}"
                 + (f" (set to {found.group(1)}-{found.group(2)})" if found else " (no setting)"))
    number = int(top[1:])
    high = sorted({layer for _, layers, _, power in design.pins.values() if not power for layer in layers
                   if int(layer[1:]) > number})
    check.expect(not high, f"no signal pin above {top}" + (f": {high}" if high else ""))
    supply = {layer for _, layers, _, power in design.pins.values() if power for layer in layers}
    check.expect(supply == {SUPPLY_PIN_LAYER[check.level]}, f"supply pins on {sorted(supply)}")


def check_scan(check, design):
    flops = {name for name, (cell, _) in design.components.items() if re.match(r"(SDFH|DFFHQN)", cell)}
    scan = {name for name in flops if design.components[name][0].startswith("SDFH")}
    plain = sorted(name for name in flops - scan if not UNSCANNED.search(name))
    check.expect(not plain, f"{len(scan)} scan flops, no plain flop outside the synchronizers"
                 + (f": {plain[:4]}" if plain else ""))
    loads = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    seen = set()
    lengths = []

    # Next stage of a chain: the unseen SI or scan output that a net reaches, through the
    # buffers and inverters that repair may have put on it.
    def next_stage(net, index):
        frontier = [net]
        for _ in range(BUFFER_DEPTH):
            found = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if (inst, pin) == ("PIN", f"scan_out[{index}]"):
                        return "end"
                    if pin == "SI" and inst in scan and inst not in seen:
                        return inst
                    cell = design.components.get(inst, ("",))[0]
                    if pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", cell):
                        found.append(net_of.get((inst, "Y")))
            frontier = [item for item in found if item]
            if not frontier:
                return None
        return None

    for index in SCAN_CHAINS[check.level]:
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        reached = False
        while net is not None:
            stage = next_stage(net, index)
            if stage == "end":
                reached = True
                break
            if stage is None:
                break
            seen.add(stage)
            length += 1
            net = net_of.get((stage, "QN"))
        lengths.append(length)
        check.expect(reached and length > 0, f"chain {index} runs from scan_in to scan_out through {length} flops")
    check.expect(len(seen) == len(scan), f"{len(seen)} of {len(scan)} scan flops on a chain")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= 1 or check.level == "top",
                     f"chain lengths {min(lengths)} to {max(lengths)}")
    # Chains 0 to 15 only pass through the top, possibly behind buffers.
    def reaches(net, target):
        frontier = [net]
        for _ in range(BUFFER_DEPTH):
            found = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if (inst, pin) == target:
                        return True
                    cell = design.components.get(inst, ("",))[0]
                    if pin == "A" and re.match(r"(CK)?(BUF|INV)|HB", cell):
                        found.append(net_of.get((inst, "Y")))
            frontier = [item for item in found if item]
            if not frontier:
                return False
        return False

    for index, engine, chain in PASSED_CHAINS.get(check.level, []):
        into = net_of.get(("PIN", f"scan_in[{index}]"))
        out = net_of.get((engine, f"scan_out[{chain}]"))
        joined = into is not None and reaches(into, (engine, f"scan_in[{chain}]")) and \
            out is not None and reaches(out, ("PIN", f"scan_out[{index}]"))
        if not joined:
            check.expect(False, f"chain {index} passes through {engine} chain {chain}")
    if check.level == "top":
        check.expect(True, "chains 0 to 15 checked through the partitions")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("--level", choices=("engine", "top"), required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set the routing layers")
    args = parser.parse_args()

    global SIZES
    SIZES = read_lef_sizes(args.lef)
    check = Check(args.level)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    settings = "\n".join(Path(path).read_text() for path in args.settings)

    if args.level == "engine":
        check_utilization(check, floorplan, SIZES)
    macros = check_macros(check, placed, SIZES)
    if args.level == "engine":
        check_engine_pins(check, placed)
    else:
        check_top_pins(check, placed)
        check_top_partitions(check, placed, macros)
    check_layers(check, placed, settings)
    check_scan(check, placed)

    print(f"{check.level}: {check.failures} failed")
    return 1 if check.failures else 0


SIZES = {}

if __name__ == "__main__":
    sys.exit(main())
