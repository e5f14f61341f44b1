#!/usr/bin/env python3
import os
import re
import subprocess
import sys

import netlist

CHAINS = 18
PATTERN = 256


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


netlist_path = os.environ.get("NETLIST", "")
record_path = os.environ.get("SCAN_RECORD", "")
work = os.environ.get("WORK_DIR", "build/scripts/scan_shift")
for path in (netlist_path, record_path):
    if not os.path.isfile(path):
        fail(f"no such file '{path}'")

# chain order from the stitching record
chains = []
with open(record_path) as record:
    for line in record:
        header = re.match(r"chain (\d+) (\w+) (\d+)$", line.strip())
        if header:
            chains.append({"index": int(header[1]), "clock": header[2], "flops": []})
        elif line.strip() and chains:
            chains[-1]["flops"].append(netlist.plain(line))
if [chain["index"] for chain in chains] != list(range(CHAINS)):
    fail(f"{record_path} holds chains {[chain['index'] for chain in chains]}, not 0 to {CHAINS - 1}")

# links between the flops through buffers and inverters
instances = netlist.read(netlist_path)
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
            loads.setdefault(net, []).append((name, pin))


def follow(net, inversions=0, depth=0):
    """Scan inputs and output ports reached from a net, with the inversions on the way."""
    reached = []
    if re.fullmatch(r"scan_out\[\d+\]", net):
        reached.append((net, inversions))
    for name, pin in loads.get(net, []):
        cell = instances[name][0]
        if pin == "SI":
            reached.append((name, inversions))
        elif re.match(r"(BUF|HB|INV|CKINV)", cell) and depth < 16:
            inverting = 1 if cell.startswith(("INV", "CKINV")) else 0
            reached += follow(instances[name][1]["Y"], inversions + inverting, depth + 1)
    return reached


broken = []
for chain in chains:
    net = f"scan_in[{chain['index']}]"
    inversions = 0
    for stop in chain["flops"] + [f"scan_out[{chain['index']}]"]:
        reached = {target: count for target, count in follow(net)}
        if stop not in reached:
            broken.append(f"chain {chain['index']}: no path from {net} to {stop}")
            break
        inversions += reached[stop] + (stop in instances)
        if stop in instances:
            net = instances[stop][1].get("QN", "")
    chain["invert"] = inversions % 2
    print(f"chain {chain['index']:2d} {chain['clock']:8s} {len(chain['flops']):5d} flops, "
          f"{'inverting' if chain['invert'] else 'non-inverting'}")
for line in broken:
    print(f"scan_shift: {line}")

# simulation in shift mode
os.makedirs(work, exist_ok=True)
with open(os.path.join(work, "scan_chains.svh"), "w") as header:
    header.write("localparam int LENGTH [18] = '{%s};\n" % ", ".join(str(len(c["flops"])) for c in chains))
    header.write("localparam bit INVERT [18] = '{%s};\n" % ", ".join(str(c["invert"]) for c in chains))
log_path = os.path.join(work, "scan_shift.log")
command = os.environ["SIMULATE"].split() + [
    "scan_shift_tb", f"+incdir+{work}", "scripts/scan_shift_tb.sv", netlist_path,
] + os.environ.get("CELL_MODELS", "").split()
with open(log_path, "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
with open(log_path) as log:
    text = log.read()
results = {int(c): (int(n), int(m)) for c, n, m in re.findall(r"^CHAIN (\d+) length \d+ invert \d compared (\d+) mismatches (\d+)", text, re.M)}
for line in re.findall(r"^chain \d+: scan_out.*$", text, re.M)[:20]:
    print(line)
if status != 0 or len(results) != CHAINS:
    print("\n".join(text.splitlines()[-15:]))
    fail(f"the simulation ended with status {status} and reported {len(results)} of {CHAINS} chains ({log_path})")

failed = [c for c, (compared, mismatches) in results.items() if mismatches or compared != PATTERN]
bits = sum(compared for compared, _ in results.values())
flops = sum(len(c["flops"]) for c in chains)
if failed or broken:
    print(f"scan_shift: FAIL chains {failed} mismatch, {len(broken)} broken links; {flops} flops in {CHAINS} chains (target: no mismatch)")
    sys.exit(1)
print(f"scan_shift: PASS {bits} bits through {CHAINS} chains of {flops} flops, 0 mismatches (target: no mismatch)")
