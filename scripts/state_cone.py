#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys


def read_design(files, top, models, work):
    netlist = os.path.join(work, "state_cone.json")
    script = "\n".join([
        f"read_slang --top {top} -j 1 --single-unit --timescale 1ns/1ps --ignore-timing "
        f"--ignore-assertions --unroll-limit 100000 {' '.join(models + files)}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "techmap",
        f"write_json {netlist}",
    ])
    log = os.path.join(work, "state_cone.yosys.log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL: the design could not be read, see {log}")
    with open(netlist) as handle:
        design = json.load(handle)
    return design["modules"][top]


def start_bits(module, signal):
    match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", signal)
    name, index = match.group(1), match.group(2)
    net = module["netnames"].get(name)
    if net is None:
        sys.exit(f"FAIL: no net {name} in the flattened design")
    bits = net["bits"]
    if index is not None:
        offset = int(index) - net.get("offset", 0)
        bits = [bits[offset]]
    return [bit for bit in bits if isinstance(bit, int)]


def follow(module, seeds):
    # Every cell is followed from all its inputs to all its outputs. The register files come in
    # as their models, mapped to flops, so a stored bit is followed through the word it lands in.
    readers = {}
    for cell in module["cells"].values():
        directions = cell["port_directions"]
        outputs = [bit for port, bits in cell["connections"].items()
                   if directions[port] == "output" for bit in bits]
        for port, bits in cell["connections"].items():
            if directions[port] == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append(outputs)

    ports = {}
    for port, info in module["ports"].items():
        if info["direction"] == "output":
            for bit in info["bits"]:
                ports[bit] = port

    reached = set()
    leaks = set()
    todo = list(seeds)
    while todo:
        bit = todo.pop()
        if bit in reached or not isinstance(bit, int):
            continue
        reached.add(bit)
        if bit in ports:
            leaks.add(ports[bit])
        for outputs in readers.get(bit, []):
            todo.extend(outputs)
    return reached, leaks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="file list of the slice")
    parser.add_argument("--top", default="ldr_slice")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--signal", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    base = os.path.dirname(args.list)
    files = []
    with open(args.list) as handle:
        for line in handle:
            word = line.split("//")[0].strip()
            if word and not word.startswith(("-", "+")):
                files.append(word if os.path.exists(word) else os.path.join(base, word))
    os.makedirs(args.work, exist_ok=True)
    module = read_design(files, args.top, args.models, args.work)

    failed = False
    for signal in args.signal:
        reached, leaks = follow(module, start_bits(module, signal))
        if leaks:
            failed = True
            print(f"FAIL {signal}: {len(reached)} bits in its cone, which reaches {', '.join(sorted(leaks))}")
        else:
            print(f"PASS {signal}: {len(reached)} bits in its cone, which reaches no output port")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
