#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)\b")

IDENTIFIER = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONNECTION = re.compile(r"\.(\w+)\s*\(")


class ChainError(Exception):
    pass


# NETLIST READING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, list of bit names, MSB first)
        self.buses = {}        # wire or port name -> bit names, MSB first
        self.instances = {}    # name -> (cell, {pin bit: net})
        self.alias = {}        # union-find over nets joined by assign
        self.loads = None

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            net, self.alias[net] = self.alias[net], root
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right

    def bits(self, text):
        """Net names of one connection, MSB first."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for part in split_top_level(text[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxzXZ_]+)", text)
        if constant:
            width = int(constant.group(1))
            return [f"const_{constant.group(3)}"] * width
        match = IDENTIFIER.match(text)
        if not match:
            raise ChainError(f"{self.name}: cannot read connection '{text}'")
        name = match.group(1) or match.group(2)
        rest = text[match.end():].strip()
        if match.group(1):
            return [name]
        if not rest:
            return list(self.buses.get(name, [name]))
        index = re.fullmatch(r"\[\s*(\d+)\s*\]", rest)
        if index:
            return [f"{name}[{index.group(1)}]"]
        part = RANGE.fullmatch(rest)
        if part:
            high, low = int(part.group(1)), int(part.group(2))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        raise ChainError(f"{self.name}: cannot read connection '{text}'")

    def build_loads(self):
        self.loads = {}
        for inst, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((inst, pin))


def split_top_level(text):
    parts, depth, start = [], 0, 0
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\":
            position = text.find(" ", position)
            if position < 0:
                break
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
        position += 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def declared_bits(name, width):
    if not width:
        return [name]
    high, low = int(width.group(1)), int(width.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        module = None
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                module = None
                if not statement:
                    continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword == "module":
                module = Module(IDENTIFIER.match(words[1]).group(2))
                modules[module.name] = module
            elif module is None:
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                body = words[1]
                width = RANGE.match(body)
                if width:
                    body = body[width.end():]
                for item in body.split(","):
                    found = IDENTIFIER.search(item)
                    name = found.group(1) or found.group(2)
                    bits = declared_bits(name, width)
                    if width:
                        module.buses[name] = bits
                    if keyword != "wire":
                        module.ports[name] = (keyword, bits)
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                for left_bit, right_bit in zip(module.bits(left), module.bits(right)):
                    module.join(left_bit, right_bit)
            else:
                read_instance(module, statement)
    return modules


def read_instance(module, statement):
    head = IDENTIFIER.match(statement)
    cell = head.group(1) or head.group(2)
    rest = statement[head.end():].lstrip()
    if rest.startswith("#"):
        raise ChainError(f"{module.name}: parameters on instance of {cell} are not expected")
    found = IDENTIFIER.match(rest)
    inst = found.group(1) or found.group(2)
    body = rest[found.end():].strip()
    if not (body.startswith("(") and body.endswith(")")):
        raise ChainError(f"{module.name}: cannot read instance {inst}")
    body = body[1:-1]
    pins = {}
    position = 0
    while True:
        match = CONNECTION.search(body, position)
        if not match:
            break
        depth, end = 1, match.end()
        while depth:
            char = body[end]
            if char == "\\":
                end = body.index(" ", end)
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            end += 1
        pins[match.group(1)] = body[match.end():end - 1]
        position = end
    module.instances[inst] = (cell, pins)


def expand_pins(modules, module):
    """Turn each instance's connections into one net per pin bit."""
    for inst, (cell, pins) in module.instances.items():
        expanded = {}
        child = modules.get(cell)
        for pin, text in pins.items():
            nets = module.bits(text)
            if child and pin in child.ports:
                names = child.ports[pin][1]
                if len(nets) != len(names):
                    raise ChainError(f"{module.name}: {inst}.{pin} has {len(nets)} bits for {len(names)}")
                expanded.update(zip(names, nets))
            elif len(nets) == 1:
                expanded[pin] = nets[0]
            else:
                top = len(nets) - 1
                expanded.update((f"{pin}[{top - k}]", net) for k, net in enumerate(nets))
        module.instances[inst] = (cell, expanded)
    module.build_loads()


# TRACING
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.ready = set()
        self.traced = {}

    def prepare(self, name):
        if name not in self.ready:
            expand_pins(self.modules, self.modules[name])
            self.ready.add(name)

    def next_stage(self, module, net, outputs):
        """Follow buffers and inverters from a net to the one scan element that it feeds."""
        found = []
        pending = [(module.find(net), 0, 0)]
        seen = set()
        while pending:
            net, inversions, buffers = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], inversions, buffers))
            for inst, pin in module.loads.get(net, []):
                cell, pins = module.instances[inst]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", inst, inversions, buffers))
                elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and "Y" in pins:
                    step = 1 if INVERTER.match(cell) else 0
                    pending.append((module.find(pins["Y"]), inversions + step, buffers + 1 - step))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (inst, pin), inversions, buffers))
        return found

    def trace_module(self, name):
        """Every chain of a module, keyed by the scan_in bit that starts it."""
        if name in self.traced:
            return self.traced[name]
        self.prepare(name)
        module = self.modules[name]
        for port in ("scan_in", "scan_out"):
            if port not in module.ports:
                raise ChainError(f"{name}: no port {port}")
        outputs = {module.find(bit): bit for bit in module.ports["scan_out"][1]}

        chains = {}
        on_chain = {}
        blocks_used = {}
        for start in reversed(module.ports["scan_in"][1]):
            chain = {"flops": 0, "buffers": 0, "inverters": 0, "inversions": 0, "members": [], "end": None}
            net = start
            where = f"port {start}"
            while True:
                found = self.next_stage(module, net, outputs)
                if not found:
                    raise ChainError(f"{name}: chain from {start} is cut after {where} "
                                     f"({chain['flops']} flops traced)")
                if len(found) > 1:
                    targets = ", ".join(str(item[1]) for item in found[:4])
                    raise ChainError(f"{name}: chain from {start} forks after {where} to {targets}")
                kind, target, inversions, buffers = found[0]
                chain["buffers"] += buffers
                chain["inverters"] += inversions
                chain["inversions"] += inversions
                if kind == "port":
                    chain["end"] = target
                    break
                if kind == "flop":
                    if target in on_chain:
                        raise ChainError(f"{name}: flop {target} is reached again from {start}, "
                                         f"already on the chain from {on_chain[target]}")
                    on_chain[target] = start
                    chain["flops"] += 1
                    chain["inversions"] += 1
                    chain["members"].append(target)
                    net = module.instances[target][1].get("QN")
                    if net is None:
                        raise ChainError(f"{name}: flop {target} has no QN connection")
                    where = f"flop {target}"
                else:
                    inst, pin = target
                    cell = module.instances[inst][0]
                    inner = self.trace_module(cell)
                    if pin not in inner:
                        raise ChainError(f"{name}: {inst}.{pin} starts no chain of {cell}")
                    if (inst, pin) in blocks_used:
                        raise ChainError(f"{name}: {inst}.{pin} is reached twice")
                    blocks_used[(inst, pin)] = start
                    part = inner[pin]
                    chain["flops"] += part["flops"]
                    chain["buffers"] += part["buffers"]
                    chain["inverters"] += part["inverters"]
                    chain["inversions"] += part["inversions"]
                    chain["members"].append(f"{inst}/{pin}")
                    net = module.instances[inst][1].get(part["end"])
                    if net is None:
                        raise ChainError(f"{name}: {inst}.{part['end']} is not connected")
                    where = f"{inst}.{part['end']}"
            chains[start] = chain

        flops = [inst for inst, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)]
        left = [inst for inst in flops if inst not in on_chain]
        if left:
            raise ChainError(f"{name}: {len(left)} scan flops are on no chain, such as {left[0]}")
        for inst, (cell, _) in module.instances.items():
            if cell in self.modules:
                for pin in self.trace_module(cell):
                    if (inst, pin) not in blocks_used:
                        raise ChainError(f"{name}: chain {inst}.{pin} is reached from no scan input")
        self.traced[name] = chains
        return chains


def index_of(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def trace(args):
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise ChainError(f"no module {args.top} in {' '.join(args.netlist)}")
    chains = Tracer(modules).trace_module(args.top)

    lines = []
    order = {}
    for start in sorted(chains, key=index_of):
        chain = chains[start]
        index = index_of(start)
        if index_of(chain["end"]) != index:
            raise ChainError(f"{args.top}: chain from {start} ends at {chain['end']}")
        parity = chain["inversions"] % 2
        print(f"chain {index:2d}: {chain['flops']:6d} flops, {chain['buffers']:5d} buffers, "
              f"{chain['inverters']:3d} inverters, {chain['inversions']:6d} inversions "
              f"({'inverting' if parity else 'true'})")
        lines.append(f"+length_{index}={chain['flops']}")
        lines.append(f"+invert_{index}={parity}")
        order[index] = chain["members"]
    total = sum(chain["flops"] for chain in chains.values())
    print(f"{len(chains)} chains, {total} scan flops, longest {max(c['flops'] for c in chains.values())}")

    Path(args.plusargs).write_text("\n".join(lines) + "\n")
    if args.order:
        Path(args.order).write_text(json.dumps(order, indent=1) + "\n")


# CUT
def cut(args):
    order = json.loads(Path(args.order).read_text())
    members = [m for m in order[str(args.chain)] if "/" not in m]
    if not members:
        raise ChainError(f"chain {args.chain} has no flop of its own in this netlist")
    flop = members[len(members) // 2]
    if re.fullmatch(r"[A-Za-z_][\w$]*", flop):
        name = re.escape(flop) + r"\s"
    else:
        name = re.escape(f"\\{flop} ")
    text = Path(args.netlist).read_text()
    found = re.search(r"\s" + name + r"\s*\(", text)
    if not found:
        raise ChainError(f"instance {flop} not found in {args.netlist}")
    end = text.index(";", found.end())
    body = text[found.end():end]
    cut_body, count = re.subn(r"\.SI\((\\\S+\s|[^()]*)\)", ".SI()", body)
    if count != 1:
        raise ChainError(f"instance {flop} has {count} SI connections")
    Path(args.out).write_text(text[:found.end()] + cut_body + text[end:])
    print(f"cut: chain {args.chain}, SI of flop {members.index(flop) + 1} of {len(members)} ({flop}) left open")


# CELL MODELS
def models(args):
    flavours = set()
    for path in args.netlist:
        flavours.update(FLAVOUR.findall(Path(path).read_text()))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    # The platform's dff.v replaces the kit's flops with plain ones, so it is left out.
    sources = sorted(Path(args.kit).glob("asap7sc7p5t_*.v")) + [Path(args.kit) / "empty.v"]
    for source in sources:
        text = source.read_text()
        files.append(str(source))
        # The kit models only the R flavour. The other flavours share its function.
        for flavour in sorted(flavours - {"R"}):
            copy = out / f"{source.stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(str(copy))
    print("\n".join(files))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("--top", required=True)
    command.add_argument("--plusargs", required=True)
    command.add_argument("--order")
    command.add_argument("netlist", nargs="+")

    command = commands.add_parser("cut")
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlist")

    command = commands.add_parser("models")
    command.add_argument("--kit", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlist", nargs="+")

    args = parser.parse_args()
    try:
        {"trace": trace, "cut": cut, "models": models}[args.command](args)
    except ChainError as error:
        print(f"scan chains: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
