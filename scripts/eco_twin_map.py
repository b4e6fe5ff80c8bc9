#!/usr/bin/env python3
"""Carry the list of SLVT twins over to a new netlist of the slice.

A twin named by a register keeps its name. A synthesized or repaired cell has a
name of no meaning, so it is found in the new netlist as the cell of the same
function whose registers ahead and behind agree best with the old cell's.
"""
import argparse
import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|fake)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
DEPTH = 6


def function_of(master):
    name = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)
    return re.sub(r"x\d+(p\d+)?(_\w+)?$", "", name)


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        body = text.split(");", 1)[1] if text.lstrip().startswith("module") else text
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("input", "output", "wire", "assign", "endmodule")):
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                continue
            master, name, pins = match.groups()
            name = name.lstrip("\\")
            self.master[name] = master
            self.inputs[name] = []
            self.outputs[name] = []
            for pin, net in CONNECTION.findall(pins):
                net = net.strip()
                if not net:
                    continue
                if pin in OUTPUT_PINS or pin.startswith("rdata"):
                    self.outputs[name].append(net)
                    self.drivers[net] = name
                else:
                    self.inputs[name].append(net)
                    self.loads.setdefault(net, []).append(name)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.master[name]))

    def reach(self, start, forward):
        found = set()
        seen = {start}
        queue = deque([(start, 0)])
        while queue:
            name, depth = queue.popleft()
            nets = self.outputs[name] if forward else self.inputs[name]
            for net in nets:
                nexts = self.loads.get(net, []) if forward else [self.drivers.get(net)]
                if not nexts or nexts == [None]:
                    found.add("port:" + net)
                    continue
                for other in nexts:
                    if other is None or other in seen:
                        continue
                    seen.add(other)
                    if self.sequential(other):
                        found.add(register_key(other))
                    elif depth + 1 < DEPTH:
                        queue.append((other, depth + 1))
        return found


def similarity(a, b):
    if not a and not b:
        return 1.0
    return len(a & b) / len(a | b)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the list names")
    parser.add_argument("--new", required=True, help="netlist to carry the list to")
    parser.add_argument("--twins", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--header", default="")
    parser.add_argument("--min-score", type=float, default=1.0)
    parser.add_argument("--tie", type=float, default=0.02, help="scores this close to the best count as equal")
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    new_by_key = {register_key(name): name for name in new.master if new.sequential(name)}
    by_function = {}
    for name, master in new.master.items():
        if not new.sequential(name):
            by_function.setdefault(function_of(master), []).append(name)

    names = [line.strip() for line in open(args.twins) if line.strip() and not line.startswith("#")]
    mapped = []
    taken = set()
    groups = set()
    failed = 0
    dropped = 0
    for escaped in names:
        name = escaped.replace("\\", "")
        if name not in old.master:
            print(f"FAIL {escaped}: not in the old netlist")
            failed += 1
            continue
        if old.sequential(name):
            target = new_by_key.get(register_key(name))
            if target is None:
                print(f"FAIL {escaped}: register not in the new netlist")
                failed += 1
                continue
            mapped.append(target)
            print(f"keep {escaped}")
            continue
        ahead = old.reach(name, True)
        behind = old.reach(name, False)
        scores = []
        for candidate in by_function.get(function_of(old.master[name]), []):
            if candidate in taken:
                continue
            score = similarity(ahead, new.reach(candidate, True)) + similarity(behind, new.reach(candidate, False))
            scores.append((score, candidate))
        scores.sort(reverse=True)
        if not scores or scores[0][0] < args.min_score:
            print(f"drop {escaped} ({old.master[name]}): no match of score {args.min_score} or more, best {scores[:2]}")
            dropped += 1
            continue
        # Parallel bits have equal registers ahead and behind: every tied cell becomes a twin
        tied = [candidate for score, candidate in scores if score >= scores[0][0] - args.tie][:4]
        group = frozenset(tied)
        if group in groups:
            print(f"covered {escaped} ({old.master[name]}) by the tied cells {sorted(group)}")
            continue
        groups.add(group)
        for target in tied:
            taken.add(target)
            mapped.append(target)
        second = scores[len(tied)][0] if len(scores) > len(tied) else 0.0
        print(f"map {escaped} ({old.master[name]}) -> {tied} ({new.master[tied[0]]}) score {scores[0][0]:.2f}, next {second:.2f}")

    if failed:
        print(f"TWIN_MAP FAIL: {failed} of {len(names)} cells not carried over")
        return 1
    with open(args.out, "w") as out:
        if args.header:
            out.write(args.header.replace("\\n", "\n").rstrip("\n") + "\n")
        for target in mapped:
            out.write(re.sub(r"([\[\]])", r"\\\1", target) + "\n")
    print(f"TWIN_MAP PASS: {len(names)} cells read, {len(mapped)} twins written, {dropped} dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
