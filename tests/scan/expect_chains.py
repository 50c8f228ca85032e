import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+) flops (\d+) latches (\d+) invert (\d) end \{(.*)\} clocks \{(.*)\}$")
RETURN = re.compile(r"^return \{(\S+) (\S+)\} flops (\d+) latches (\d+) invert (\d) end \{(.*)\} clocks \{(.*)\}$")


def read_trace(path):
    chains = {}
    returns = {}
    for line in open(path):
        line = line.strip()
        chain = CHAIN.match(line)
        back = RETURN.match(line)
        if chain:
            k, flops, latches, invert, end, clocks = chain.groups()
            chains[int(k)] = {
                "flops": int(flops),
                "latches": int(latches),
                "invert": int(invert),
                "end": end,
                "clocks": clocks.split(),
            }
        elif back:
            instance, pin, flops, latches, invert, end, clocks = back.groups()
            returns[(instance, pin)] = {
                "flops": int(flops),
                "latches": int(latches),
                "invert": int(invert),
                "end": end,
                "clocks": clocks.split(),
            }
        elif line:
            raise SystemExit(f"unparsed trace line in {path}: {line}")
    return chains, returns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--engine-trace")
    parser.add_argument("--expect", required=True)
    parser.add_argument("--limit", type=int, default=1400)
    args = parser.parse_args()

    chains, returns = read_trace(args.trace)
    engine_chains = {}
    if args.engine_trace:
        engine_chains, _ = read_trace(args.engine_trace)

    # CHAIN TOTALS
    # A top chain is its top segment, the engine chain it enters and the tail
    # flops after that engine, and must leave at the port of the same number.
    rows = []
    errors = []
    used = set()
    for k in range(args.chains):
        if k not in chains:
            errors.append(f"chain {k} is missing")
            continue
        chain = chains[k]
        row = {
            "chain": k,
            "top": chain["flops"],
            "engine": 0,
            "tail": 0,
            "latches": chain["latches"],
            "invert": chain["invert"],
            "clocks": list(chain["clocks"]),
        }
        port = f"scan_out[{k}]"
        if args.engine_trace:
            parts = chain["end"].split()
            if len(parts) != 2:
                errors.append(f"chain {k} ends at {chain['end']}, not in an engine")
                continue
            instance, pin = parts
            index = int(re.match(r"scan_in\[(\d+)\]", pin).group(1))
            inner = engine_chains.get(index)
            back = returns.get((instance, f"scan_out[{index}]"))
            if inner is None or back is None:
                errors.append(f"chain {k} enters {instance} chain {index}, which has no trace")
                continue
            if inner["end"] != f"scan_out[{index}]":
                errors.append(f"engine chain {index} leaves at {inner['end']}")
                continue
            if back["end"] != port:
                errors.append(f"chain {k} enters {instance} chain {index}, which leaves at {back['end']}")
                continue
            # The engine's last flop is too far from the port for its budget,
            # so at least one top flop must follow it.
            if back["flops"] < 1:
                errors.append(f"chain {k} leaves {instance} chain {index} for {port} without a tail flop")
                continue
            used.add((instance, index))
            row["engine"] = inner["flops"]
            row["tail"] = back["flops"]
            row["latches"] += inner["latches"] + back["latches"]
            row["invert"] ^= inner["invert"] ^ back["invert"]
            row["clocks"] += inner["clocks"] + back["clocks"]
            row["end"] = f"{instance} {index}"
        elif chain["end"] != port:
            errors.append(f"chain {k} leaves at {chain['end']}")
            continue
        row["flops"] = row["top"] + row["engine"] + row["tail"]
        changes = sum(1 for a, b in zip(row["clocks"], row["clocks"][1:]) if a != b)
        row["changes"] = changes
        rows.append(row)

    for instance, pin in sorted(returns):
        index = int(re.match(r"scan_out\[(\d+)\]", pin).group(1))
        if (instance, index) not in used:
            errors.append(f"{instance} chain {index} is entered by no top chain")

    # REPORT
    print(f"{'chain':>5} {'flops':>6} {'top':>5} {'engine':>6} {'tail':>4} {'latches':>7} {'clock changes':>13}  {'limit'}")
    over = 0
    for row in rows:
        verdict = "ok"
        if row["flops"] > args.limit:
            verdict = "OVER"
            over += 1
        print(f"{row['chain']:>5} {row['flops']:>6} {row['top']:>5} {row['engine']:>6} {row['tail']:>4} "
              f"{row['latches']:>7} {row['changes']:>13}  {verdict}")
        if row["changes"] > row["latches"]:
            errors.append(f"chain {row['chain']} changes clock {row['changes']} times with {row['latches']} lockup latches")
    total = sum(row["flops"] for row in rows)
    lengths = [row["flops"] for row in rows]
    print(f"{len(rows)} chains, {total} flops, shortest {min(lengths, default=0)}, longest {max(lengths, default=0)}")

    with open(args.expect, "w") as expect:
        for row in rows:
            expect.write(f"@{row['chain']:x} {row['flops'] * 2 + row['invert']:08x}\n")

    for error in errors:
        print(f"ERROR: {error}")
    if over:
        print(f"LIMIT FAIL: {over} chains over {args.limit} flops")
    else:
        print(f"LIMIT PASS: no chain over {args.limit} flops")
    if errors:
        return 2
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
