import re
import sys

# The kit ships simulation models for RVT cells only. LVT and SLVT cells have
# the same function, so they are simulated with the RVT model.
THRESHOLD = re.compile(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\(")
FLOP_OUTPUT = re.compile(r"\.QN\((.*?)\)(,|\);)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().split("\n")

    # Flop outputs change 100 ps after the clock edge. The cell models have
    # no delay, so without it a flop deeper in the clock tree or behind a
    # clock gate would capture its neighbour's new value in the same step.
    delayed = []
    master = ""
    header_end = None
    in_header = False
    result = ["`timescale 1ns/10ps"]
    for line in lines:
        line = THRESHOLD.sub(r"\1_ASAP7_75t_R", line)
        if line.startswith("module "):
            in_header = True
        if in_header:
            result.append(line)
            if line.rstrip().endswith(");"):
                in_header = False
                header_end = len(result)
            continue

        match = INSTANCE.match(line)
        if match:
            master = match.group(1)
        if master.startswith(("SDF", "DFF")):
            found = FLOP_OUTPUT.search(line)
            if found and found.group(1).strip():
                wire = f"scan_delay_{len(delayed)}"
                delayed.append((wire, found.group(1)))
                line = line[:found.start(1)] + wire + line[found.end(1):]
        if line.rstrip().endswith(");"):
            master = ""

        if line.strip() == "endmodule":
            for wire, net in delayed:
                result.append(f" assign #0.1 {net} = {wire};")
            result[header_end:header_end] = [f" wire {wire};" for wire, _ in delayed]
            delayed = []
        result.append(line)

    with open(target, "w") as output:
        output.write("\n".join(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
