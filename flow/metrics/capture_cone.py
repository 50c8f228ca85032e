import argparse
import gzip
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default="build/engine/final.v")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
parser.add_argument("--top", default="ldpc_engine")
options = parser.parse_args()

CAPTURE = re.compile(r"^capture\[\d+\]_reg$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")


def fail(message):
    sys.exit(f"error: {message}")


# LIBERTY
# Pin directions and sequential cells of every cell the netlist can use, from
# the typical corner of the three thresholds and the register file.
def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    cell = pin = None
    with opener(path, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = {"pins": {}, "sequential": False}
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                cells[cell]["pins"].setdefault(pin, match.group(1))
                continue
            if re.match(r"\s*(ff|latch|ff_bank|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                cells[cell]["sequential"] = True
    return cells


library_dir = Path(options.platform) / "lib" / "NLDM"
library_files = [library_dir / "fakeregfile_128x64.lib"]
for vt in ("RVT", "LVT", "SLVT"):
    library_files.append(library_dir / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    for group in ("AO", "OA", "SIMPLE"):
        library_files.append(library_dir / f"asap7sc7p5t_{group}_{vt}_TT_nldm_211120.lib.gz")
    library_files.append(library_dir / f"asap7sc7p5t_INVBUF_{vt}_TT_nldm_220122.lib.gz")
library = {}
for path in library_files:
    if not path.is_file():
        fail(f"Liberty file {path} not found")
    library.update(read_liberty(path))
if "fakeregfile_128x64" not in library or "DFFHQNx1_ASAP7_75t_R" not in library:
    fail("Liberty files hold no register file or flop")

# NETLIST
# One flat module, one instance or declaration per statement.
netlist = Path(options.netlist)
if not netlist.is_file():
    fail(f"netlist {netlist} not found")
text = netlist.read_text()
module = re.search(rf"\bmodule\s+{re.escape(options.top)}\b(.*?)\bendmodule\b", text, re.S)
if module is None:
    fail(f"module {options.top} not found in {netlist}")
body = module.group(1)
statements = body.split(";")[1:]


def net_name(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",") if part.strip()]
    return [net_name(expression)] if expression else []


input_ports = set()
output_ports = set()
instances = {}
driver = {}
loads = defaultdict(list)
aliases = []
physical = 0
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", re.S)
for statement in statements:
    words = statement.split()
    if not words:
        continue
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire"):
        match = re.match(r"\s*\w+\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        name = net_name(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            bits = [f"{name}[{k}]" for k in range(min(high, low), max(high, low) + 1)]
        else:
            bits = [name]
        if keyword == "input":
            input_ports.update(bits)
        elif keyword == "output":
            output_ports.update(bits)
        continue
    if keyword == "assign":
        match = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", statement, re.S)
        aliases.append((net_name(match.group(1)), net_name(match.group(2))))
        continue
    match = INSTANCE.match(statement)
    if match is None:
        fail(f"unparsed statement in {netlist}: {statement.strip()[:80]}")
    cell, name = match.group(1), net_name(match.group(2))
    if PHYSICAL.match(cell):
        physical += 1
        continue
    if cell not in library:
        fail(f"cell {cell} of {name} is in no Liberty file read")
    pins = library[cell]["pins"]
    inputs = []
    data = None
    for pin, expression in CONNECTION.findall(match.group(3)):
        direction = pins.get(pin)
        if direction is None:
            fail(f"pin {pin} of {cell} has no direction")
        for net in split_nets(expression):
            if re.match(r"^\d+'[bh]", net):
                continue
            if direction == "output":
                driver[net] = name
            else:
                inputs.append(net)
                loads[net].append(name)
                if pin == "D":
                    data = net
    instances[name] = {"cell": cell, "inputs": inputs, "sequential": library[cell]["sequential"], "data": data}

for target, source in aliases:
    loads[source].append(f"port {target}")
if not input_ports or not instances:
    fail(f"no ports or instances read from {netlist}")

# SOURCE CLASSES
# Every net is classed by the start points of its fan-in cone. Memory read
# data counts as uncontrollable because scan capture cannot write the macros.
CONTROLLED, POSTERIOR, MESSAGE, MEMORY_SOURCE, CONSTANT = 1, 2, 4, 8, 16
CAPTURE_SOURCE = POSTERIOR | MESSAGE


def start_class(name):
    record = instances[name]
    if record["cell"] == "fakeregfile_128x64":
        return MEMORY_SOURCE
    if CAPTURE.match(name):
        memory = record["data"] or ""
        if memory.startswith("g_post["):
            return POSTERIOR
        if memory.startswith("g_msg["):
            return MESSAGE
        fail(f"capture register {name} is not fed by a posterior or message memory")
    if TIE.match(record["cell"]):
        return CONSTANT
    return CONTROLLED


cone = {}


def instance_class(name):
    if name in cone:
        return cone[name]
    record = instances[name]
    if record["sequential"] or record["cell"] == "fakeregfile_128x64" or TIE.match(record["cell"]):
        cone[name] = start_class(name)
        return cone[name]
    stack = [(name, iter(record["inputs"]), 0)]
    cone[name] = None
    while stack:
        current, pending, flags = stack[-1]
        for net in pending:
            source = None if net in input_ports else driver.get(net)
            if net in input_ports:
                flags |= CONTROLLED
                continue
            if source is None:
                fail(f"net {net} has no driver")
            record = instances[source]
            if source in cone:
                if cone[source] is None:
                    fail(f"combinational loop through {source}")
                flags |= cone[source]
                continue
            if record["sequential"] or record["cell"] == "fakeregfile_128x64" or TIE.match(record["cell"]):
                cone[source] = start_class(source)
                flags |= cone[source]
                continue
            stack[-1] = (current, pending, flags)
            cone[source] = None
            stack.append((source, iter(record["inputs"]), 0))
            break
        else:
            stack.pop()
            cone[current] = flags if flags else CONSTANT
            if stack:
                parent, parent_pending, parent_flags = stack[-1]
                stack[-1] = (parent, parent_pending, parent_flags | cone[current])
    return cone[name]


logic = [name for name, record in instances.items()
         if not record["sequential"] and not PHYSICAL.match(record["cell"])
         and not TIE.match(record["cell"]) and record["cell"] != "fakeregfile_128x64"]
for name in logic:
    instance_class(name)

counted = [name for name, record in instances.items() if record["cell"] != "fakeregfile_128x64"]
captures = [name for name in instances if CAPTURE.match(name)]
if not captures:
    fail(f"no capture registers in {netlist}")
capture_only = [name for name in logic if cone[name] & CAPTURE_SOURCE and not cone[name] & (CONTROLLED | MEMORY_SOURCE)]
uncontrolled = [name for name in logic if cone[name] & (CAPTURE_SOURCE | MEMORY_SOURCE) and not cone[name] & CONTROLLED]
memory_only = [name for name in uncontrolled if not cone[name] & CAPTURE_SOURCE]

# RTL ORIGIN
# Cells are grouped by the units of the registers and ports that their
# outputs reach, with indices and the register suffix stripped.
def origin(name):
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def unit(name):
    name = origin(name)
    return name.rsplit(".", 1)[0] if "." in name else name


output_nets = defaultdict(list)
for net, source in driver.items():
    output_nets[source].append(net)
endpoints = {}


def endpoints_of(name):
    if name in endpoints:
        return endpoints[name]
    result = set()
    endpoints[name] = result
    for net in output_nets[name]:
        if net in output_ports:
            result.add("ports")
        for load in loads[net]:
            if load.startswith("port "):
                result.add("ports")
            elif instances[load]["sequential"] or instances[load]["cell"] == "fakeregfile_128x64":
                result.add(unit(load))
            else:
                result |= endpoints_of(load)
    return result


sys.setrecursionlimit(100000)
groups = Counter()
kinds = Counter()
SOURCE_NAMES = {POSTERIOR: "posterior", MESSAGE: "message", POSTERIOR | MESSAGE: "posterior and message"}
for name in uncontrolled:
    targets = sorted(endpoints_of(name))
    source = SOURCE_NAMES[cone[name] & CAPTURE_SOURCE]
    groups[(source, ", ".join(targets) if len(targets) <= 4 else f"{len(targets)} units")] += 1
    kinds[re.sub(r"x[0-9p]+f?_ASAP7.*$", "", instances[name]["cell"])] += 1

# REPORT
share = 100.0 * len(uncontrolled) / len(counted)
print(f"netlist {netlist}")
print(f"standard cells {len(counted)} (memories and {physical} filler, tap and decap cells left out)")
print(f"combinational cells {len(logic)}")
print(f"capture registers {len(captures)}")
print(f"cells fed only by capture registers and constants {len(capture_only)}")
print(f"cells fed only by memory read data and constants {len(memory_only)}")
print(f"cells fed only by capture registers, memory read data and constants {len(uncontrolled)}"
      f" ({share:.2f} % of standard cells, {100.0 * len(uncontrolled) / len(logic):.2f} % of combinational cells)")
print("by cell function: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
print("by capture source and the units whose registers and ports they reach:")
for (source, targets), count in groups.most_common():
    print(f"  {count:6d}  {source:22s}  {targets}")
