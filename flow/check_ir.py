import argparse
import re
import sys

RAILS = ("VDD", "VSS")

# Share of the supply for each level's own drop, and for the two added up, in percent.
ENGINE_LIMIT = 0.5
TOP_LIMIT = 2.0
TOTAL_LIMIT = 2.5

NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
FIELDS = {
    "Net": r"(\S+)",
    "Supply voltage": NUMBER + " V",
    "Total power": NUMBER + " W",
    "Worstcase IR drop": NUMBER + " V",
}


def read_report(path):
    """Return {rail: fields} from the analysis reports of one level, and the faults found."""
    faults = []
    try:
        text = open(path).read()
    except OSError as error:
        return {}, [f"{path}: {error.strerror}"]

    rails = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        label, colon, value = line.partition(":")
        label = label.strip()
        if not colon or label not in FIELDS:
            continue
        match = re.fullmatch(FIELDS[label], value.strip())
        if not match:
            faults.append(f"{path}:{number}: cannot read '{line.strip()}'")
            continue
        if label == "Net":
            current = rails.setdefault(match.group(1), {})
        elif current is None:
            faults.append(f"{path}:{number}: '{label}' before any 'Net' line")
        else:
            current[label] = float(match.group(1))

    for rail in RAILS:
        missing = [label for label in FIELDS if label != "Net" and label not in rails.get(rail, {})]
        if missing:
            faults.append(f"{path}: {rail}: no {', '.join(missing)}")
    return rails, faults


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the engine and the top, added rail by rail")
    parser.add_argument("--engine", help="analysis report of the engine; without it only the top's share is judged")
    parser.add_argument("--top", required=True, help="analysis report of the top")
    parser.add_argument("--engine-limit", type=float, default=ENGINE_LIMIT)
    parser.add_argument("--top-limit", type=float, default=TOP_LIMIT)
    parser.add_argument("--total-limit", type=float, default=TOTAL_LIMIT)
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--name", default="ir-split", help="name of the check on its verdict line")
    args = parser.parse_args()

    engine, faults = read_report(args.engine) if args.engine else ({}, [])
    top, top_faults = read_report(args.top)
    faults += top_faults
    levels = (("engine", engine), ("top", top)) if args.engine else (("top", top),)

    # Both levels must have been analysed at one supply, taken from VDD's report.
    supplies = {level: rails.get("VDD", {}).get("Supply voltage") for level, rails in levels}
    if None not in supplies.values():
        if len(set(supplies.values())) > 1 and abs(supplies["engine"] - supplies["top"]) > 1e-6:
            faults.append(f"supplies differ: engine {supplies['engine']} V, top {supplies['top']} V")
        elif supplies["top"] <= 0:
            faults.append(f"supply of {supplies['top']} V")
    supply = supplies["top"]

    lines = [f"{'rail':<6}{'engine %':>10}{'top %':>10}{'sum %':>10}  verdict"]
    over = []
    for rail in RAILS:
        try:
            top_pct = 100 * top[rail]["Worstcase IR drop"] / supply
            engine_pct = 100 * engine[rail]["Worstcase IR drop"] / supply if args.engine else None
        except (KeyError, TypeError, ZeroDivisionError):
            lines.append(f"{rail:<6}{'-':>10}{'-':>10}{'-':>10}  missing")
            continue
        total_pct = engine_pct + top_pct if args.engine else None
        misses = [
            f"{name} {value:.2f} % > {limit} %"
            for name, value, limit in (
                ("engine", engine_pct, args.engine_limit),
                ("top", top_pct, args.top_limit),
                ("sum", total_pct, args.total_limit),
            )
            if value is not None and value > limit
        ]
        over += [f"{rail} {miss}" for miss in misses]
        cells = [f"{value:>10.2f}" if value is not None else f"{'-':>10}" for value in (engine_pct, top_pct, total_pct)]
        lines.append(f"{rail:<6}{''.join(cells)}  {'over' if misses else 'pass'}")
    if args.engine:
        lines.append(f"limits: engine {args.engine_limit} %, top {args.top_limit} %, sum {args.total_limit} % of {supply if supply else '-'} V")
    else:
        lines.append(f"limit: top {args.top_limit} % of {supply if supply else '-'} V (the engines' own drop not judged)")
    if top.get("VDD", {}).get("Total power") is not None and not args.engine:
        lines.append(f"power: top with engines {1000 * top['VDD']['Total power']:.1f} mW")
    if engine.get("VDD", {}).get("Total power") is not None and top.get("VDD", {}).get("Total power") is not None:
        lines.append(f"power: engine {1000 * engine['VDD']['Total power']:.1f} mW, top with engines {1000 * top['VDD']['Total power']:.1f} mW")

    lines += faults + over
    lines.append(f"{args.name}: " + ("FAIL" if faults or over else "pass"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    return 1 if faults or over else 0


if __name__ == "__main__":
    sys.exit(main())
