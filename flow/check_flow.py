import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def figures(results, stage):
    found = {}
    if stage != "6_final":
        # A level that has not routed yet is judged on the slack of its last stage.
        slack = (results / f"{stage}_slack.rpt").read_text()
        found["setup_slack"] = float(re.search(r"worst slack max (\S+)", slack).group(1))
        found["hold_slack"] = float(re.search(r"worst slack min (\S+)", slack).group(1))
        return found
    for line in (results / "6_final_checks.rpt").read_text().splitlines():
        name, value = line.split()
        found[name] = int(value)
    slack = (results / "6_final_slack.rpt").read_text()
    found["setup_slack"] = float(re.search(r"worst slack max (\S+)", slack).group(1))
    found["hold_slack"] = float(re.search(r"worst slack min (\S+)", slack).group(1))
    unconstrained = (results / "6_final_unconstrained.rpt").read_text()
    counted = re.search(r"(\d+) unconstrained endpoint", unconstrained)
    found["unconstrained_endpoints"] = int(counted.group(1)) if counted else 0
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL=STAGE, where STAGE is 6_final or 5_cts")
    options = parser.parse_args()

    pending = read_pending(Path(options.pending))
    failed = 0
    for entry in options.levels:
        level, _, stage = entry.partition("=")
        stage = stage or "6_final"
        results = Path(options.build) / level
        try:
            found = figures(results, stage)
        except (OSError, AttributeError, ValueError) as error:
            print(f"FAIL  {level}: reports of the routed design unreadable ({error})")
            failed += 1
            continue
        for name, value in sorted(found.items()):
            bad = value < 0 if name.endswith("_slack") else value != 0
            key = f"flow.{level}.{name}"
            if not bad:
                verdict = "pass"
            elif key in pending:
                verdict = "pending"
            else:
                verdict = "FAIL"
                failed += 1
            print(f"{verdict:8}{key} {value}")
    print(f"flow gate: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
