#!/usr/bin/env python3
import os
import re
import subprocess
import sys

RUNS = ["reset_mclk", "reset_pmc", "reset_ring"]
BENCH = ["tb/avs_model.sv", "tb/bourne_avs_tb.sv"]


def fail(message):
    print(f"reset_xcheck: FAIL {message}")
    sys.exit(1)


netlist_path = os.environ.get("NETLIST", "")
work = os.environ.get("WORK_DIR", "build/scripts/reset_xcheck")
models = os.environ.get("CELL_MODELS", "").split()
for path in [netlist_path] + models + BENCH:
    if not os.path.isfile(path):
        fail(f"no such file '{path}'")
os.makedirs(work, exist_ok=True)

designs = {
    "rtl": ["-f", "tb/files.f"],
    "netlist": BENCH + [netlist_path] + models,
}
unknown_total = 0
for design, sources in designs.items():
    for run in RUNS:
        log_path = os.path.join(work, f"{design}_{run}.log")
        command = os.environ["SIMULATE"].split() + ["bourne_avs_tb"] + sources + [f"+test={run}"]
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()

        # the bench prints its first 30 errors, so more than that may hide an unknown output
        summary = re.search(r"^run \S+: (\d+) mclk cycles.* (\d+) model errors, (\d+) bench errors$", text, re.M)
        unknown = re.findall(r"^ERROR .*unknown.*$", text, re.M)
        if status != 0 or not summary:
            fail(f"{design} +test={run} did not finish (status {status}, {log_path})")
        cycles, model_errors, bench_errors = (int(value) for value in summary.groups())
        unknown_total += len(unknown)
        verdict = "unknown outputs" if unknown else ("X check incomplete" if bench_errors > 30 else "no unknown output")
        print(f"{design:8s} {run:11s} {cycles:6d} mclk cycles  {verdict}")
        for line in unknown[:5]:
            print(f"  {line}")
        if bench_errors > 30 and not unknown:
            fail(f"{design} +test={run}: {bench_errors} bench errors, more than the bench prints")
        if model_errors or bench_errors > len(unknown):
            print(f"  note: {model_errors} model and {bench_errors - len(unknown)} other bench errors, "
                  "judged by the gate simulation of sign-off")

if unknown_total:
    fail(f"{unknown_total} unknown control outputs after reset (target: none)")
print(f"reset_xcheck: PASS 0 unknown control outputs after reset in {len(RUNS)} runs on the RTL and the netlist (target: none)")
