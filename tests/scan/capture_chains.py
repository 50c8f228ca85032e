import argparse
import json
import random
import re
import sys

from expect_chains import read_trace

# Ports that the testbenches drive themselves.
TEST_PORTS = {"clk", "ring_clk", "scan_en", "test_mode", "scan_in"}
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?([\w\\\[\]$.]+)\s*;")


def read_flops(path):
    groups = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 5:
            key = ("chain", words[1])
            position, parity, name = words[2:]
        elif words[0] == "return" and len(words) == 6:
            key = ("return", words[1], words[2])
            position, parity, name = words[3:]
        else:
            raise SystemExit(f"unparsed flop line in {path}: {line.strip()}")
        groups.setdefault(key, []).append((int(position), int(parity), name.replace("\\", "")))
    for key, flops in groups.items():
        if [position for position, _, _ in flops] != list(range(1, len(flops) + 1)):
            raise SystemExit(f"flop positions of {' '.join(key)} in {path} are not 1 to {len(flops)}")
    return groups


def escaped(name):
    return f"\\{name} "


def chain_plan(args):
    chains, returns = read_trace(args.trace)
    flops = read_flops(args.flops)
    engine_chains, engine_flops = {}, {}
    if args.engine_trace:
        engine_chains, _ = read_trace(args.engine_trace)
        engine_flops = read_flops(args.engine_flops)

    # A flop's parity is counted from scan_in[k] to its scan input, across
    # the top segment, the engine chain and the tail.
    plan = []
    for k in range(args.chains):
        if k not in chains:
            raise SystemExit(f"chain {k} is missing from {args.trace}")
        members = []
        for _, flop_parity, name in flops.get(("chain", str(k)), []):
            members.append({"name": name, "path": escaped(name), "parity": flop_parity})
        parity = chains[k]["invert"]
        length = chains[k]["flops"]
        if args.engine_trace:
            instance, pin = chains[k]["end"].split()
            index = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            for _, flop_parity, name in engine_flops.get(("chain", str(index)), []):
                members.append({"name": f"{instance}/{name}", "path": f"{instance}.{escaped(name)}",
                                "parity": parity ^ flop_parity})
            parity ^= engine_chains[index]["invert"]
            tail = ("return", instance, f"scan_out[{index}]")
            for _, flop_parity, name in flops.get(tail, []):
                members.append({"name": name, "path": escaped(name), "parity": parity ^ flop_parity})
            parity ^= returns[(instance, f"scan_out[{index}]")]["invert"]
            length += engine_chains[index]["flops"] + returns[(instance, f"scan_out[{index}]")]["flops"]
        if len(members) != length:
            raise SystemExit(f"chain {k} lists {len(members)} flops, its trace {length}")
        plan.append({"chain": k, "invert": parity, "flops": members})
    return plan


def read_inputs(path, top):
    inputs = []
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if inside and line.startswith("endmodule"):
            break
        found = INPUT.match(line) if inside else None
        if found:
            high, low, name = found.groups()
            width = abs(int(high) - int(low)) + 1 if high is not None else 1
            inputs.append((name, width))
    if not inputs:
        raise SystemExit(f"no inputs of {top} found in {path}")
    return inputs


def load(args):
    plan = chain_plan(args)
    generator = random.Random(args.seed)
    edges = max(len(chain["flops"]) for chain in plan)

    # LOAD PATTERN
    # Bit e of chain k enters before shift edge e + 1. After the last edge
    # flop j holds the bit that entered j - 1 edges before the end, with the
    # parity in front of its scan input.
    bits = [[generator.getrandbits(1) for _ in range(edges)] for _ in plan]
    with open(f"{args.out}/load.bin", "w") as pattern:
        for edge in range(edges):
            pattern.write("".join(str(bits[chain["chain"]][edge]) for chain in reversed(plan)) + "\n")
    for chain in plan:
        for position, flop in enumerate(chain["flops"], start=1):
            flop["load"] = bits[chain["chain"]][edges - position] ^ flop["parity"]

    # PRIMARY INPUTS
    # Resets are held inactive and every other functional input at a fixed
    # random value, the same in the design and in the reference.
    connections = []
    for name, width in read_inputs(args.netlist, args.top):
        if name in TEST_PORTS:
            continue
        value = (1 << width) - 1 if name.endswith("rst_n") else generator.getrandbits(width)
        connections.append(f"  , .{name} ({width}'h{value:x})\n")
    with open(f"{args.out}/scan_inputs.svh", "w") as include:
        include.writelines(connections)

    # REFERENCE PRESET
    # Every chain flop of the reference netlist takes its load value on one
    # clock edge with its data forced. The force goes on int_fwire_d, the
    # inverted D inside the DFFHQN model, because Icarus merges an input port
    # with the net outside it, so flops that share a data net would all take
    # the last value forced.
    everything = [flop for chain in plan for flop in chain["flops"]]
    with open(f"{args.out}/preset_force.svh", "w") as include:
        for flop in everything:
            include.write(f"force dut.{flop['path']}.int_fwire_d = 1'b{1 - flop['load']};\n")
    with open(f"{args.out}/preset_release.svh", "w") as include:
        for flop in everything:
            include.write(f"release dut.{flop['path']}.int_fwire_d;\n")
    with open(f"{args.out}/reference_dump.svh", "w") as include:
        for flop in everything:
            include.write(f"$fdisplay(dump, \"{flop['name']} %b\", dut.{flop['path']}.QN);\n")

    with open(f"{args.out}/plan.json", "w") as output:
        json.dump({"edges": edges, "chains": plan}, output)
    print(f"capture load: {len(plan)} chains, {len(everything)} flops, {edges} shift edges, {len(connections)} inputs driven")
    return 0


def read_dump(path):
    values = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2 or words[1] not in ("0", "1", "x", "z"):
            raise SystemExit(f"unparsed reference line in {path}: {line.strip()}")
        values[words[0]] = words[1]
    return values


def state(value):
    # The dump holds QN, the flop's inverted state.
    return {"0": 1, "1": 0}.get(value)


def compare(args):
    plan = json.load(open(args.plan))
    edges = plan["edges"]
    chains = plan["chains"]
    preset = read_dump(args.preset)
    captured = read_dump(args.reference)

    missing = [flop["name"] for chain in chains for flop in chain["flops"] if flop["name"] not in captured]
    if missing:
        print(f"FAIL: {len(missing)} chain flops have no line in {args.reference}, first {missing[0]}")
        print("SCAN CAPTURE FAIL")
        return 1

    # PRESET CHECK
    # A flop that did not take its load value makes the reference wrong.
    wrong_preset = [flop["name"] for chain in chains for flop in chain["flops"]
                    if state(preset.get(flop["name"], "x")) != flop["load"]]
    if wrong_preset:
        print(f"FAIL: {len(wrong_preset)} reference flops did not take their load value, first {wrong_preset[0]}")
        print("SCAN CAPTURE FAIL")
        return 1

    try:
        samples = [line.strip() for line in open(args.unload) if line.strip()]
    except OSError as error:
        print(f"FAIL: {error}")
        print("SCAN CAPTURE FAIL")
        return 1
    if len(samples) != edges or any(len(sample) != len(chains) for sample in samples):
        print(f"FAIL: {args.unload} holds {len(samples)} samples, {edges} of {len(chains)} bits expected")
        print("SCAN CAPTURE FAIL")
        return 1

    # COMPARE
    # Sample p of chain k is flop L - p, seen through the inversions from its
    # scan input to scan_out[k].
    failed = 0
    totals = [0, 0]
    for chain in chains:
        k = chain["chain"]
        length = len(chain["flops"])
        known = unknown = 0
        wrong = []
        for p in range(length):
            flop = chain["flops"][length - 1 - p]
            expected = state(captured[flop["name"]])
            if expected is None:
                unknown += 1
                continue
            known += 1
            seen = samples[p][len(chains) - 1 - k]
            if seen not in "01" or int(seen) != expected ^ chain["invert"] ^ flop["parity"]:
                wrong.append(flop["name"])
        totals[0] += known
        totals[1] += unknown
        if wrong:
            failed += 1
            print(f"chain {k} length {length} known {known} unknown {unknown} FAIL {len(wrong)} bits wrong, first {wrong[0]}")
        else:
            print(f"chain {k} length {length} known {known} unknown {unknown} PASS")
    print(f"{len(chains) - failed} passed, {failed} failed, {totals[0]} bits compared, {totals[1]} unknown in the reference")
    print("SCAN CAPTURE PASS" if failed == 0 else "SCAN CAPTURE FAIL")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    setup = steps.add_parser("load")
    setup.add_argument("--chains", type=int, required=True)
    setup.add_argument("--trace", required=True)
    setup.add_argument("--flops", required=True)
    setup.add_argument("--engine-trace")
    setup.add_argument("--engine-flops")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    check = steps.add_parser("compare")
    check.add_argument("--plan", required=True)
    check.add_argument("--preset", required=True)
    check.add_argument("--reference", required=True)
    check.add_argument("--unload", required=True)
    args = parser.parse_args()
    return load(args) if args.step == "load" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
