#!/usr/bin/env python3
# ==============================================================================
# compare_netlists.py  Changed logic between two synthesized netlists
# ==============================================================================
"""usage: compare_netlists.py FROZEN.v PATCHED.v TOP"""

import hashlib
import re
import sys
from collections import Counter

# Register, latch, clock gate, macro and tie cells end the cones
LEAF_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|TIE|ASYNC|crosspoint|fakeregfile)")
OUTPUT_PINS = {"Y", "YN", "CON", "SN", "CO", "S", "Q", "QN", "H", "L", "GCLK", "IQ", "IQN"}


def parse(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"compare_netlists: module {top} is not in {path}")
    body = text[start.end():text.index("endmodule", start.end())]

    ports = {"input": set(), "output": set()}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            else:
                ports[direction].add(name)

    assigns = dict((left.strip(), right.strip())
                   for left, right in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+);", body))

    cells = {}
    for cell_type, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$",
                                             body, re.MULTILINE | re.DOTALL):
        if cell_type in ("input", "output", "wire", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.DOTALL):
            connections[pin] = net.strip()
        cells[name.lstrip("\\").strip()] = (cell_type, connections)
    if not cells:
        sys.exit(f"compare_netlists: no cell was read from {path}")
    return ports, assigns, cells


# A net's signature names the register or port that drives it, or hashes
# the driving gate's type with the signatures of its inputs. Gates of the
# patched netlist whose signature the frozen one lacks are the logic that a
# copy of the patched synthesis would add, and the nets on their pins the
# nets that it would route.
class Netlist:
    def __init__(self, path, top):
        self.ports, self.assigns, self.cells = parse(path, top)
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def alias(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        return net

    def signature(self, net, depth=0):
        net = self.alias(net)
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net) or net == "":
            result = "const:" + net
        elif net in self.ports["input"]:
            result = "port:" + net
        elif net not in self.driver:
            result = "undriven:" + net
        else:
            name, pin = self.driver[net]
            cell_type, pins = self.cells[name]
            if cell_type.startswith("TIE"):
                result = "const:" + cell_type
            elif re.fullmatch(r"_\d+_", name):
                # Unnamed registers are numbered afresh by each synthesis
                result = f"register:unnamed:{cell_type}:{pin}"
            elif LEAF_CELLS.match(cell_type):
                result = f"register:{name}:{pin}"
            else:
                inputs = sorted((p, self.signature(n, depth + 1)) for p, n in pins.items() if p not in OUTPUT_PINS)
                result = "gate:" + hashlib.sha1(repr((cell_type, pin, inputs)).encode()).hexdigest()
        self.memo[net] = result
        return result

    def endpoints(self):
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            if LEAF_CELLS.match(cell_type):
                result["register " + name] = tuple(sorted((p, self.signature(n)) for p, n in pins.items()
                                                          if p not in OUTPUT_PINS))
        for port in self.ports["output"]:
            result["output " + port] = self.signature(port)
        return result

    def gates(self):
        result = {}
        for name, (cell_type, pins) in self.cells.items():
            if LEAF_CELLS.match(cell_type):
                continue
            outputs = [(p, n) for p, n in pins.items() if p in OUTPUT_PINS]
            if outputs:
                result[name] = self.signature(outputs[0][1])
        return result


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.setrecursionlimit(100000)
    frozen = Netlist(sys.argv[1], sys.argv[3])
    patched = Netlist(sys.argv[2], sys.argv[3])

    frozen_endpoints = frozen.endpoints()
    patched_endpoints = patched.endpoints()
    changed = sorted(name for name in set(frozen_endpoints) | set(patched_endpoints)
                     if frozen_endpoints.get(name) != patched_endpoints.get(name))

    frozen_gates = Counter(frozen.gates().values())
    new_gates = []
    for name, signature in sorted(patched.gates().items()):
        if frozen_gates[signature]:
            frozen_gates[signature] -= 1
        else:
            new_gates.append(name)
    new_nets = set()
    for name in new_gates:
        for pin, net in patched.cells[name][1].items():
            new_nets.add(patched.alias(net))
    for name in changed:
        if name.startswith("output "):
            new_nets.add(name.split(" ", 1)[1])

    print(f"frozen netlist     {sys.argv[1]}")
    print(f"patched netlist    {sys.argv[2]}")
    print(f"frozen cells       {len(frozen.cells)}")
    print(f"patched cells      {len(patched.cells)}")
    print(f"changed endpoints  {len(changed)}")
    print(f"predicted cells    {len(new_gates)}")
    print(f"predicted nets     {len(new_nets)}")
    for name in changed:
        print(f"changed            {name}")
    for name in new_gates:
        print(f"new gate           {name} {patched.cells[name][0]}")


if __name__ == "__main__":
    main()
