#!/usr/bin/env python3
"""Structural proof behind the top's setup exception on its scan lockups.

In func and bist the top holds scan_en at 0, and its SDC cuts setup from the
core lockup latches (scan_lockup_0 to scan_lockup_27, clocked by clk) to clk.
That path is false only if nothing that those latches drive can reach a
register's state while scan_en is 0. This script proves it on the final
netlists, through buffers and inverters only:

  top     each core lockup latch reaches only engine scan_in pins, and each
          engine's scan_en pin is the top's scan_en port (even inversions);
  engine  each scan_in port reaches only SI pins of scan flops, and each
          such flop's SE pin is the engine's scan_en port (even inversions),
          so with SE at 0 the flop loads D and ignores SI.

Pin directions come from the Liberty files given. Anything that the parser
does not read, and any other cell on the way, fails the proof.

  scan_in_proof.py --engine ENGINE.v [--top TOP.v] --lib FILE ...
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")


def fail(message):
    print(f"PROOF FAIL: {message}")
    sys.exit(1)


def read_directions(paths):
    """Cell name -> {pin or bus name: direction} from Liberty files."""
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cell = None
        pin = None
        for match in re.finditer(
                r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)", text):
            if match.group(1) == "cell":
                cell = match.group(2).strip()
                pin = None
                directions.setdefault(cell, {})
            elif match.group(1) in ("pin", "bus"):
                pin = match.group(2).strip()
            elif cell is not None and pin is not None:
                directions[cell].setdefault(pin, match.group(3))
    if not directions:
        fail("no Liberty cell read")
    return directions


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Netlist:
    """One flat module: ports, instances with pin nets, and assigns."""

    def __init__(self, path, top):
        with open(path) as stream:
            stream_tokens = list(tokens(stream.read()))
        self.inputs = set()
        self.instances = {}
        self.assigns = []
        position = 0
        module = None
        while position < len(stream_tokens):
            token = stream_tokens[position]
            if token == "module":
                module = stream_tokens[position + 1]
                position = stream_tokens.index(";", position) + 1
                continue
            if module != top:
                position += 1
                continue
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                end = stream_tokens.index(";", position)
                words = stream_tokens[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = int(words[1]) - int(words[3]) + 1
                    words = words[5:]
                for name in [w for w in words if w != ","]:
                    if token == "input":
                        if width:
                            self.inputs.update(f"{name}[{bit}]" for bit in range(width))
                        else:
                            self.inputs.add(name)
                position = end + 1
                continue
            if token == "assign":
                end = stream_tokens.index(";", position)
                words = stream_tokens[position + 1:end]
                if len(words) != 3 or words[1] != "=":
                    fail(f"unread assign: {' '.join(words)}")
                self.assigns.append((words[0], words[2]))
                position = end + 1
                continue
            # An instance: CELL NAME ( .PIN(NET), ... );
            cell, name = token, stream_tokens[position + 1]
            if stream_tokens[position + 2] != "(":
                fail(f"unread statement at {cell} {name}")
            end = stream_tokens.index(";", position)
            body = stream_tokens[position + 3:end - 1]
            pins = {}
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"unread connection in {name}: {' '.join(body[index:index + 4])}")
                pin = body[index + 1]
                depth = 0
                index += 2
                start = index
                while True:
                    if body[index] == "(":
                        depth += 1
                    elif body[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                inner = [w for w in body[start + 1:index] if w not in ",{}"]
                index += 1
                if len(inner) == 1:
                    pins[pin] = inner[0]
                elif len(inner) > 1:
                    for offset, net in enumerate(inner):
                        pins[f"{pin}[{len(inner) - 1 - offset}]"] = net
            self.instances[name] = (cell, pins)
            position = end + 1
        if module is None or not self.instances:
            fail(f"module {top} not found in {path}")

    def build(self, directions):
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue  # fillers, taps and decaps connect nothing
            if cell not in directions:
                fail(f"cell {cell} of {name} has no Liberty")
            for pin, net in pins.items():
                direction = directions[cell].get(pin) or directions[cell].get(pin.split("[")[0])
                if direction is None:
                    fail(f"pin {cell}/{pin} of {name} has no direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.assigns:
            self.loads[source].append(("assign", target))

    def forward(self, net):
        """Loads reached from net through buffers and inverters, with inversions."""
        reached = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            net, inversions = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    queue.append((pin, inversions))
                    continue
                cell, pins = self.instances[name]
                if PASS_THROUGH.match(cell):
                    queue.append((pins["Y"], inversions + bool(INVERTING.match(cell))))
                else:
                    reached.append((name, pin, inversions))
        return reached

    def source(self, net):
        """The port or pin behind net through buffers and inverters."""
        inversions = 0
        assigned = {target: source for target, source in self.assigns}
        while True:
            if net in self.inputs:
                return net, inversions
            if net in assigned:
                net = assigned[net]
                continue
            if net not in self.driver:
                return f"undriven {net}", inversions
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if not PASS_THROUGH.match(cell):
                return f"{name}/{pin} ({cell})", inversions
            inversions += bool(INVERTING.match(cell))
            net = pins["A"]


def prove_engine(engine):
    chains = sorted(port for port in engine.inputs if port.startswith("scan_in["))
    if not chains:
        fail("the engine has no scan_in port")
    flops = 0
    for port in chains:
        reached = engine.forward(port)
        if not reached:
            fail(f"engine {port} reaches nothing")
        for name, pin, _ in reached:
            cell, pins = engine.instances[name]
            if not cell.startswith("SDF") or pin != "SI":
                fail(f"engine {port} reaches {name}/{pin} ({cell}), not a scan flop's SI")
            origin, inversions = engine.source(pins["SE"])
            if origin != "scan_en" or inversions % 2:
                fail(f"engine {name}/SE comes from {origin} with {inversions} inversions, not scan_en")
            flops += 1
        print(f"engine {port}: {len(reached)} scan flop SI pin(s), SE from scan_en")
    print(f"engine: {len(chains)} scan inputs reach only SI pins of {flops} scan flops held by scan_en")


def prove_top(top, engine_cell):
    lockups = sorted(name for name, (cell, _) in top.instances.items()
                     if cell.startswith("DLL") and re.fullmatch(r"scan_lockup_\d+", name))
    if not lockups:
        fail("the top has no core lockup latch scan_lockup_N")
    for name in lockups:
        cell, pins = top.instances[name]
        reached = top.forward(pins["Q"])
        if not reached:
            fail(f"{name} drives nothing")
        for load, pin, _ in reached:
            load_cell = top.instances[load][0]
            if load_cell != engine_cell or not pin.startswith("scan_in["):
                fail(f"{name} reaches {load}/{pin} ({load_cell}), not an engine scan input")
    engines = sorted(name for name, (cell, _) in top.instances.items() if cell == engine_cell)
    if not engines:
        fail("the top has no engine instance")
    for name in engines:
        origin, inversions = top.source(top.instances[name][1]["scan_en"])
        if origin != "scan_en" or inversions % 2:
            fail(f"{name}/scan_en comes from {origin} with {inversions} inversions, not scan_en")
    print(f"top: {len(lockups)} core lockup latches reach only engine scan inputs; "
          f"scan_en of {len(engines)} engines is the top's scan_en")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--engine", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lib", nargs="+", required=True)
    args = parser.parse_args()
    directions = read_directions(args.lib)
    engine = Netlist(args.engine, "ldpc_engine")
    engine.build(directions)
    prove_engine(engine)
    if args.top:
        top = Netlist(args.top, "ldpc_decoder")
        top.build(directions)
        prove_top(top, "ldpc_engine")
    print("PROOF PASS")


if __name__ == "__main__":
    main()
