import argparse
import re
import sys
from pathlib import Path

from check_flow import read_pending

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
CLASSES = ("engine", "top", "edge")

NUMBER = r"-?\d+(?:\.\d+)?"
FIELDS = {
    "corner": r"\w+",
    "mode": r"\w+",
    "top_parasitics": r"\S+",
    "unannotated_drivers": r"\d+",
    "partially_annotated_drivers": r"\d+",
    "loaded_drivers_without_parasitics": r"\d+",
}
for check in CHECKS:
    FIELDS[f"{check}_wns_ps"] = NUMBER
    FIELDS[f"{check}_tns_ps"] = NUMBER
    FIELDS[f"{check}_failing_endpoints"] = r"\d+"
    for level in CLASSES:
        FIELDS[f"{check}_failing_{level}"] = r"\d+"
PATH = re.compile(rf"path ({'|'.join(CHECKS)}) ({NUMBER}) (top|edge|u_engine\d+) (\S+) (\S+)")


def read_summary(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError("no end line, the session did not finish")
    found = {}
    paths = []
    for number, line in enumerate(lines[:-1], 1):
        matched = PATH.fullmatch(line)
        if matched:
            check, slack, level, start, end = matched.groups()
            paths.append((check, float(slack), level, start, end))
            continue
        name, _, value = line.partition(" ")
        if name not in FIELDS or name in found or not re.fullmatch(FIELDS[name], value):
            raise ValueError(f"line {number} not understood: {line}")
        found[name] = value
    missing = sorted(set(FIELDS) - set(found))
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    return found, paths


class Gate:
    def __init__(self, pending):
        self.pending = pending
        self.failed = 0

    def fail(self, message):
        print(f"FAIL    {message}")
        self.failed += 1

    def judge(self, key, bad, value):
        if not bad:
            verdict = "pass"
        elif key in self.pending:
            verdict = "pending"
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict:8}{key} {value}")


def judge_summary(gate, name, found, paths, development):
    if found["top_parasitics"] == "none":
        if development:
            print(f"note    {name}: the top has no parasitics, development figures only")
        else:
            gate.fail(f"{name}: the top has no parasitics")
    else:
        missing = int(found["loaded_drivers_without_parasitics"])
        gate.judge(f"{name}.parasitics", missing != 0, f"{missing} loaded drivers without parasitics")

    for check in CHECKS:
        wns = float(found[f"{check}_wns_ps"])
        tns = float(found[f"{check}_tns_ps"]) / 1000
        failing = int(found[f"{check}_failing_endpoints"])
        counts = {level: int(found[f"{check}_failing_{level}"]) for level in CLASSES}
        print(f"        {name}.{check} WNS {wns:.1f} ps, TNS {tns:.2f} ns, {failing} failing endpoints")

        # Slack printed to 0.01 ps can round either way of zero
        if (wns < -0.01 and not failing) or (wns > 0.01 and failing) or sum(counts.values()) != failing:
            gate.fail(f"{name}.{check}: slack and failing endpoints disagree")
        for level, count in counts.items():
            gate.judge(f"{name}.{check}.{level}", count > 0, f"{count} failing endpoints")
        for _, slack, level, start, end in (row for row in paths if row[0] == check):
            print(f"        {slack:9.1f}  {level:10} {start} -> {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--development", action="store_true",
                        help="accept a top without parasitics; the figures are then no verdict")
    options = parser.parse_args()

    gate = Gate(read_pending(Path(options.pending)))
    for corner in CORNERS:
        for mode in MODES:
            name = f"flat.{corner}.{mode}"
            summary = Path(options.results) / f"{corner}_{mode}.summary"
            try:
                found, paths = read_summary(summary)
            except (OSError, ValueError) as error:
                gate.fail(f"{name}: {summary} unreadable ({error})")
                continue
            if (found["corner"], found["mode"]) != (corner, mode):
                gate.fail(f"{name}: {summary} holds {found['corner']} {found['mode']}")
                continue
            judge_summary(gate, name, found, paths, options.development)

    print(f"flat timing: {gate.failed} failed")
    return 1 if gate.failed else 0


if __name__ == "__main__":
    sys.exit(main())
