#!/usr/bin/env python3
"""Chain description, bench figures and keep-out report read back"""

import hashlib
import re
import sys

# Keep-out of the floorplan (Window buffer plan, Floorplan): centred one third of the 237.60 um width from the west edge, at mid-height; um from the die origin
KEEPOUT = "x 69.200 to 89.200, y 89.360 to 109.360"
CHAINS = 16
FIGURES = ("tile_cycles", "tap_latency_cycles", "writeback_latency_cycles")

failures = 0


def result(name, passed, detail):
    global failures
    print(f"check_handoff_files: {'ok   ' if passed else 'FAIL '} {name}: {detail}")
    if not passed:
        failures += 1


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        print(f"check_handoff_files: FAIL  {error}")
        sys.exit(1)


views = sys.argv[1]
manifest = read(f"{views}/manifest.txt")
netlist = read(f"{views}/window_buffer.v")
run = re.search(r"^run (.*)$", manifest, re.M)
run = run.group(1) if run else None

# Scan flops of the netlist, by instance name
scan_flops = set()
for name in re.findall(r"^\s*SDFH\S*\s+\\?(\S+)\s", netlist, re.M):
    scan_flops.add(name)

# Chains: headers, lengths, and every flop a scan flop of the netlist, once
chains = {}
current = None
unreadable = []
for number, line in enumerate(read(f"{views}/window_buffer_scan_chains.txt").splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    words = line.split()
    if words[0] == "chain":
        if len(words) != 6 or words[3] != f"scan_in[{words[1]}]" or words[4] != f"scan_out[{words[1]}]":
            unreadable.append(number)
            current = None
            continue
        current = int(words[1])
        chains[current] = {"clock": words[2], "length": int(words[5]), "flops": []}
    elif current is not None and len(words) == 1:
        chains[current]["flops"].append(words[0])
    else:
        unreadable.append(number)
result("chain_lines", not unreadable, f"{len(unreadable)} unreadable lines {unreadable[:5]}")
result("chain_count", sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
wrong_length = [index for index, chain in chains.items() if len(chain["flops"]) != chain["length"]]
result("chain_lengths", not wrong_length, f"{len(wrong_length)} chains whose flop list differs from the length in their header {wrong_length}")
listed = [flop for chain in chains.values() for flop in chain["flops"]]
missing = [flop for flop in listed if flop not in scan_flops]
result("chain_flops", not missing and len(listed) == len(set(listed)),
       f"{len(listed)} flops listed, {len(set(listed))} distinct, {len(missing)} not a scan flop of the netlist {missing[:3]}")
result("chain_cover", len(set(listed)) == len(scan_flops), f"{len(scan_flops)} scan flops in the netlist, {len(set(listed))} on chains")
clocks = {index: chain["clock"] for index, chain in chains.items()}
clocks_right = bool(clocks) and all(clock == ("ring_clk" if index == CHAINS - 1 else "clk") for index, clock in clocks.items())
result("chain_clocks", clocks_right, "chains 0 to 14 on clk and chain 15 on ring_clk" if clocks_right else f"clocks {clocks}")

# Bench figures: the run of the manifest, the views' netlist, and every figure within its bound
bench = read(f"{views}/window_buffer_bench.txt")
bench_run = re.search(r"^run (.*)$", bench, re.M)
result("bench_run", bench_run is not None and bench_run.group(1) == run, f"bench run {bench_run.group(1) if bench_run else None}, manifest run {run}")
bench_hash = re.search(r"^netlist window_buffer\.v sha256 (\w+)$", bench, re.M)
netlist_hash = hashlib.sha256(netlist.encode()).hexdigest()
result("bench_netlist", bench_hash is not None and bench_hash.group(1) == netlist_hash, "the bench ran on the views' netlist")
for figure in FIGURES:
    found = re.search(rf"^{figure} (\d+) bound (\d+)$", bench, re.M)
    result(f"bench_{figure}", found is not None and int(found.group(1)) <= int(found.group(2)),
           f"{found.group(1)} against {found.group(2)}" if found else "missing")
verdict = re.search(r"^verdict (.*)$", bench, re.M)
result("bench_verdict", verdict is not None and verdict.group(1) == "PASS", f"verdict {verdict.group(1) if verdict else None}")

# Keep-out report: the planned place, clear of cells and of M1 to M4 supply shapes
keepout = read(f"{views}/window_buffer_keepout.txt")
result("keepout_place", f"keep-out {KEEPOUT} um" in keepout, "at the planned place" if f"keep-out {KEEPOUT} um" in keepout else "not at x 69.20 to 89.20, y 89.36 to 109.36")
result("keepout_clear", "cells inside 0\n" in keepout and "supply shapes inside on M1 to M4 0\n" in keepout, "no cells and no M1 to M4 supply shapes inside")

if failures:
    print(f"check_handoff_files: {failures} checks failed")
    sys.exit(1)
print("check_handoff_files: PASS")
