#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_flow.py : flow results against the CI flow checks
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

CHECKS = [
    "constraints",
    "unconstrained",
    "macros",
    "supply",
    "unrouted",
    "overflow",
    "drc",
    "setup",
    "hold",
    "placed",
]

# Placed setup slack at the slow corner may miss by this share of the period
PLACED_SHARE = 0.05


def read_facts(path):
    facts = {}
    items = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] == "item":
            items.setdefault(words[1], []).append(words[2])
        elif len(words) == 2:
            facts[words[0]] = words[1]
    return facts, items


def read_pending(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(maxsplit=1)
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key.startswith("flow:"):
            rows[key] = words[1] if len(words) > 1 else ""
    return rows


# Overflow of the last global route, from the Total row of its congestion
# table; a log without that table counts as a route that did not finish
def read_overflow(path):
    total = None
    for line in path.read_text().splitlines():
        match = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)", line)
        if match:
            total = int(match.group(1))
    return total


def read_violations(path):
    return sum(1 for line in path.read_text().splitlines() if line.startswith("violation type:"))


def judge(args):
    results = {}
    facts_file = args.reports / "flow_checks.rpt"
    if facts_file.is_file():
        facts, items = read_facts(facts_file)
    else:
        facts, items = {}, {}
    stage = facts.get("stage", "none")

    def count(name):
        return int(facts[name]) if name in facts else None

    def from_facts(check, names, what):
        values = [count(name) for name in names]
        if None in values:
            return (False, f"no figure in {facts_file}", [])
        found = [item for name in names for item in items.get(name, [])]
        total = sum(values)
        return (total == 0, f"{total} {what} at {stage}", found)

    results["constraints"] = from_facts("constraints", ["constraints"], "constraints that match nothing")
    results["unconstrained"] = from_facts(
        "unconstrained", ["unconstrained", "unclocked"], "unconstrained endpoints or unclocked register pins"
    )
    results["macros"] = from_facts("macros", ["macros"], "illegal macros or cells on macros")
    results["supply"] = from_facts("supply", ["supply"], "unconnected supply pins or grids")
    results["unrouted"] = from_facts("unrouted", ["unrouted"], "unrouted nets")

    route_log = args.logs / "5_1_grt.log"
    if route_log.is_file() and read_overflow(route_log) is not None:
        overflow = read_overflow(route_log)
        results["overflow"] = (overflow == 0, f"{overflow} tracks of global route overflow", [])
    else:
        results["overflow"] = (False, f"no finished global route in {route_log}", [])

    drc_report = args.reports / "5_route_drc.rpt"
    if drc_report.is_file():
        violations = read_violations(drc_report)
        results["drc"] = (violations == 0, f"{violations} router DRC violations", [])
    else:
        results["drc"] = (False, f"no detailed route report {drc_report}", [])

    metrics, source = read_metrics(args.logs, stage)
    for check in ("setup", "hold"):
        slack = metrics.get(f"{check}__ws")
        if slack is None:
            results[check] = (False, f"no {check} slack of {stage} in {args.logs}", [])
        else:
            detail = f"worst {check} slack {slack:.3f} ns ({source})"
            if metrics.get(f"{check}__tns") is not None:
                detail += f", total {metrics[f'{check}__tns']:.1f} ns"
            results[check] = (slack >= 0, detail, [])

    # Placed timing, before the clock tree, against a share of the clock's
    # period from design.json
    placed, source = read_metrics(args.logs, "3_place")
    period = read_period(args.design)
    if period is None:
        results["placed"] = (False, f"no clock period in {args.design}", [])
    elif placed.get("setup__ws") is None:
        results["placed"] = (False, f"no placed setup slack in {args.logs}", [])
    else:
        bar = -PLACED_SHARE * period
        slack = placed["setup__ws"]
        results["placed"] = (slack >= bar, f"placed setup slack {slack:.3f} ns ({source}), bar {bar:.2f} ns", [])
    return results


def read_period(path):
    if not path.is_file():
        return None
    clocks = json.loads(path.read_text()).get("clocks") or []
    if not clocks or not isinstance(clocks[0].get("period_ns"), (int, float)):
        return None
    return float(clocks[0]["period_ns"])


# Slack figures that the flow wrote for the stage, from its metrics file;
# a routed stage without figures of its own takes those of global routing
METRICS = {
    "6_final": ["6_report.json", "5_1_grt.json"],
    "5_route": ["5_2_route.json", "5_1_grt.json"],
    "5_1_grt": ["5_1_grt.json"],
    "4_cts": ["4_1_cts.json"],
    "3_place": ["3_5_place_dp.json"],
}


def read_metrics(logs, stage):
    for name in METRICS.get(stage, []):
        path = logs / name
        if not path.is_file():
            continue
        figures = {}
        for key, value in json.loads(path.read_text()).items():
            match = re.search(r"__timing__(setup|hold)__(ws|tns)$", key)
            if match and isinstance(value, (int, float)):
                figures[f"{match.group(1)}__{match.group(2)}"] = float(value)
        if "setup__ws" in figures:
            return figures, name
    return {}, ""


def main():
    parser = argparse.ArgumentParser(description="Judge the flow's reports for CI.")
    parser.add_argument("--reports", type=Path, required=True, help="the flow's reports folder")
    parser.add_argument("--logs", type=Path, required=True, help="the flow's logs folder")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--items", type=int, default=5, help="faults listed per check")
    args = parser.parse_args()

    pending = read_pending(args.pending) if args.pending.is_file() else {}
    if not args.pending.is_file():
        print(f"FAIL pending       no open-items list {args.pending}")
        return 1

    results = judge(args)
    failed = 0
    passed = 0
    covered = set()
    for check in CHECKS:
        ok, detail, found = results[check]
        key = f"flow:{check}"
        rows = [row for row in pending if fnmatch.fnmatchcase(key, row)]
        if ok:
            print(f"PASS {check:<13} {detail}")
            passed += 1
        elif rows:
            print(f"OPEN {check:<13} {detail} (pending: {pending[rows[0]]})")
            covered.update(rows)
        else:
            print(f"FAIL {check:<13} {detail}")
            failed += 1
        if not ok:
            for item in found[: args.items]:
                print(f"     {item}")

    unused = read_facts(args.reports / "flow_checks.rpt")[1].get("unused_input", []) \
        if (args.reports / "flow_checks.rpt").is_file() else []
    if unused:
        print(f"note: {len(unused)} input ports drive nothing, such as {', '.join(unused[:4])}")

    # A row under which nothing fails must go
    for row in sorted(set(pending) - covered):
        print(f"FAIL pending       {row} covers no failing check")
        failed += 1

    print(f"check_flow: {passed} passed, {len(covered)} open, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
