#!/usr/bin/env python3
"""Compare the flow's hold slack at the fast corner with a sign-off hold report."""

import argparse
import os
import re
import statistics
import sys

PATH_POINT = re.compile(r"\s[v^] (\S+)(?: \(|$)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)")
MONITOR_END = re.compile(r"^u_input\.g_core\[\d+\]\.code_q\[\d+\]\S*/D$")


def fail(message):
    print(f"hold_correlation: FAIL {message}")
    sys.exit(1)


def read_signoff_report(path):
    """Endpoint pin and slack in ps of each path in a sign-off hold report (times in ns)."""
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    slacks = {}
    endpoint = None
    arrival_seen = False
    with open(path) as report:
        for line in report:
            if line.startswith("Startpoint:"):
                endpoint = None
                arrival_seen = False
            elif "data arrival time" in line:
                arrival_seen = True
            elif not arrival_seen:
                point = PATH_POINT.search(line)
                if point:
                    endpoint = point.group(1)
            match = SLACK.match(line)
            if match and endpoint:
                slacks[endpoint] = min(float(match.group(1)) * 1000, slacks.get(endpoint, float("inf")))
                endpoint = None
    if not slacks:
        fail(f"no hold paths could be read from {path}")
    return slacks


def read_signoff_table(path):
    """Every hold endpoint of the sign-off run's table beside the report, in ps."""
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "min":
                try:
                    slack = float(fields[4]) * 1000
                except ValueError:
                    fail(f"unreadable slack in {path}: {line.strip()}")
                slacks[fields[5]] = min(slack, slacks.get(fields[5], float("inf")))
    return slacks


def read_flow(path):
    if not os.path.isfile(path):
        fail(f"no flow table {path}")
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            try:
                slacks[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                fail(f"unreadable line in {path}: {line.strip()}")
    if not slacks:
        fail(f"no endpoints in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off hold.rpt at the fast corner")
    parser.add_argument("--flow", required=True, help="flow_hold.tsv of scripts/hold_correlation.tcl")
    parser.add_argument("--table", required=True, help="table to write")
    parser.add_argument("--count", type=int, default=50, help="worst endpoints at sign-off that must agree")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference allowed there, in ps")
    parser.add_argument("--sample", type=int, default=20, help="endpoints listed for each sign of the difference")
    arguments = parser.parse_args()

    reported = read_signoff_report(arguments.signoff)
    flow = read_flow(arguments.flow)

    # sign-off writes every endpoint's slack into sta.tsv beside the report
    signoff = dict(reported)
    table_path = os.path.join(os.path.dirname(os.path.abspath(arguments.signoff)), "sta.tsv")
    if os.path.isfile(table_path):
        signoff.update(read_signoff_table(table_path))
        source = f"{len(signoff)} endpoints of {table_path}"
    else:
        source = f"the {len(signoff)} endpoints of the report alone"

    missing = [pin for pin in reported if pin not in flow]
    if missing:
        fail(f"{len(missing)} endpoints of the report are not in the flow's table, first {missing[0]}")
    common = [pin for pin in signoff if pin in flow]
    difference = {pin: flow[pin] - signoff[pin] for pin in common}

    by_slack = sorted(common, key=lambda pin: signoff[pin])
    worst = by_slack[:arguments.count]
    by_difference = sorted(common, key=lambda pin: difference[pin])
    monitors = [pin for pin in common if MONITOR_END.match(pin)]

    rows = {}
    for pin in by_difference[:arguments.sample]:
        rows.setdefault(pin, []).append("flow lower")
    for pin in reversed(by_difference[-arguments.sample:]):
        rows.setdefault(pin, []).append("flow higher")
    for pin in worst:
        rows.setdefault(pin, []).append(f"worst {arguments.count}")
    for pin in reported:
        rows.setdefault(pin, []).append("in report")
    with open(arguments.table, "w") as table:
        table.write("endpoint\tsignoff_ps\tflow_ps\tflow_minus_signoff_ps\tsampled\n")
        for pin, reasons in rows.items():
            table.write(f"{pin}\t{signoff[pin]:.3f}\t{flow[pin]:.3f}\t{difference[pin]:.3f}\t{', '.join(reasons)}\n")

    largest = max(worst, key=lambda pin: abs(difference[pin]))
    print(f"hold_correlation: sign-off {source}, flow {len(flow)}, common {len(common)}")
    print(f"hold_correlation: sign-off worst {by_slack[0]} {signoff[by_slack[0]]:.2f} ps, flow {flow[by_slack[0]]:.2f} ps;"
          f" flow worst {min(flow, key=flow.get)} {min(flow.values()):.2f} ps")
    print(f"hold_correlation: all endpoints, flow minus sign-off median {statistics.median(difference.values()):.2f} ps,"
          f" from {difference[by_difference[0]]:.2f} ({by_difference[0]}) to {difference[by_difference[-1]]:.2f} ps"
          f" ({by_difference[-1]})")
    if monitors:
        values = [difference[pin] for pin in monitors]
        print(f"hold_correlation: {len(monitors)} monitor-input endpoints, flow minus sign-off from {min(values):.2f}"
              f" to {max(values):.2f} ps, mean {statistics.mean(values):.2f} ps")
    verdict = "ok" if abs(difference[largest]) <= arguments.tolerance else "FAIL"
    print(f"hold_correlation: {verdict} worst {len(worst)} at sign-off, largest difference {difference[largest]:.2f} ps"
          f" at {largest} (tolerance {arguments.tolerance} ps), mean"
          f" {statistics.mean(difference[pin] for pin in worst):.2f} ps; table {arguments.table}")
    sys.exit(0 if verdict == "ok" else 1)


if __name__ == "__main__":
    main()
