#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0      # the specification's limit on SLVT cells
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "assign", "tri0", "tri1", "wand", "wor"}

TOKEN = re.compile(
    r"""\s+
    |//[^\n]*
    |/\*.*?\*/
    |(?P<escaped>\\\S+)
    |(?P<word>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<string>"(?:[^"\\]|\\.)*")
    |(?P<number>[0-9][0-9_]*(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    |(?P<symbol>[()\[\]{},;.:#=+\-*/'`])""",
    re.S | re.X,
)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"line {line}: unexpected text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind:
            yield kind, match.group(kind), line
        else:
            line += match.group().count("\n")


def statements(text):
    statement = []
    for kind, value, line in tokens(text):
        if kind == "word" and value == "endmodule":
            if statement:
                raise NetlistError(f"line {line}: statement without ';' before endmodule")
            yield [(kind, value, line)]
            continue
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
        else:
            statement.append((kind, value, line))
    if statement:
        raise NetlistError(f"line {statement[0][2]}: statement without ';' at the end of the file")


def skip_group(statement, index):
    """Index just past the bracket group that opens at index."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    while index < len(statement):
        value = statement[index][1]
        if statement[index][0] == "symbol" and value in pairs:
            stack.append(pairs[value])
        elif statement[index][0] == "symbol" and stack and value == stack[-1]:
            stack.pop()
            if not stack:
                return index + 1
        index += 1
    raise NetlistError(f"line {statement[0][2]}: unbalanced brackets")


def instances(statement):
    """Cell type and instance count of one instance statement."""
    line = statement[0][2]
    if statement[0][0] not in ("word", "escaped"):
        raise NetlistError(f"line {line}: cannot read statement starting {statement[0][1]!r}")
    cell = statement[0][1]
    index = 1
    if index < len(statement) and statement[index][1] == "#":
        index = skip_group(statement, index + 1)
    count = 0
    while True:
        if index >= len(statement) or statement[index][0] not in ("word", "escaped"):
            raise NetlistError(f"line {line}: cannot read instance of {cell}")
        index += 1
        if index < len(statement) and statement[index][1] == "[":
            raise NetlistError(f"line {line}: instance arrays are not read ({cell})")
        if index >= len(statement) or statement[index][1] != "(":
            raise NetlistError(f"line {line}: instance of {cell} has no connection list")
        index = skip_group(statement, index)
        count += 1
        if index == len(statement):
            return cell, count
        if statement[index][1] != ",":
            raise NetlistError(f"line {line}: unexpected {statement[index][1]!r} after instance of {cell}")
        index += 1


def read_modules(path):
    """Cell counts of every module in a structural netlist."""
    with open(path, encoding="utf-8", errors="strict") as handle:
        text = handle.read()
    modules = {}
    current = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0]
        if head[0] == "word" and head[1] == "module":
            if current is not None:
                raise NetlistError(f"line {head[2]}: module inside module {current}")
            if len(statement) < 2:
                raise NetlistError(f"line {head[2]}: module without a name")
            current = statement[1][1]
            modules[current] = Counter()
        elif head[0] == "word" and head[1] == "endmodule":
            if current is None:
                raise NetlistError(f"line {head[2]}: endmodule without module")
            current = None
        elif current is None:
            raise NetlistError(f"line {head[2]}: statement outside a module")
        elif head[0] == "word" and head[1] in KEYWORDS:
            continue
        else:
            cell, count = instances(statement)
            modules[current][cell] += count
    if current is not None:
        raise NetlistError(f"module {current} has no endmodule")
    if not modules:
        raise NetlistError("no module found")
    return modules


def flatten(modules, name, stack=()):
    """Leaf cell counts under one module, with submodules expanded."""
    if name in stack:
        raise NetlistError(f"module {name} instantiates itself")
    leaves = Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            for leaf, leaf_count in flatten(modules, cell, stack + (name,)).items():
                leaves[leaf] += count * leaf_count
        else:
            leaves[cell] += count
    return leaves


def top_module(modules):
    used = {cell for cells in modules.values() for cell in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {len(tops)}: {' '.join(tops)}")
    return tops[0]


def share(path, limit):
    modules = read_modules(path)
    top = top_module(modules)
    leaves = flatten(modules, top)

    flavours = Counter()
    physical = 0
    excluded = Counter()
    for cell, count in leaves.items():
        match = STD_CELL.search(cell)
        if match and PHYSICAL_ONLY.match(cell):
            physical += count
        elif match:
            flavours[FLAVOURS[match.group(1)]] += count
        elif "_ASAP7_" in cell:
            raise NetlistError(f"cell {cell} has no known threshold-voltage suffix")
        else:
            excluded[cell] += count

    counted = sum(flavours.values())
    print(f"{path} ({top})")
    if counted == 0:
        print("  no standard cells counted")
        return False
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"  {flavour:5} {flavours[flavour]:8d}  {100.0 * flavours[flavour] / counted:6.2f}%")
    print(f"  total {counted:8d}")
    if physical:
        print(f"  not counted: {physical} tap, filler and decap cells")
    for cell, count in sorted(excluded.items()):
        print(f"  not counted: {count} x {cell}")
    slvt_pct = 100.0 * flavours["SLVT"] / counted
    passed = slvt_pct <= limit
    print(f"  SLVT share {slvt_pct:.2f}% (limit {limit:g}%) {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Standard cells of a netlist by threshold-voltage flavour.")
    parser.add_argument("netlists", nargs="+", metavar="NETLIST")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.netlists:
        try:
            passed = share(path, arguments.limit)
        except (OSError, UnicodeDecodeError, NetlistError) as error:
            print(f"{path}: cannot read netlist: {error}")
            passed = False
        failures += not passed

    print(f"VT SHARE {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
