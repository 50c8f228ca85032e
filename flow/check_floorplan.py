import argparse
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("level", choices=["engine", "top"])
parser.add_argument("--perturb", choices=["macro", "pin"],
                    help="move one macro or pin before checking, to see the check fail")
parser.add_argument("--legal", action="store_true",
                    help="the placement is legal, so no cell may enter a halo")
options = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(options.odb)
block = design.getBlock()
um = block.getDbUnitsPerMicron()

# SETTINGS
# Targets from the floorplan note and the specification.
UTILIZATION = 0.52
HALO = 0.54
CHAIN_COUNT = {"engine": 7, "top": 28}
TOP_LAYER = {"engine": "M5", "top": "M7"}
ENGINE_ORIENT = {"u_engine_sw": "R0", "u_engine_nw": "R0", "u_engine_se": "MY", "u_engine_ne": "MY"}

if options.perturb == "macro":
    for inst in block.getInsts():
        if re.search(r"g_post\\?\[1\\?\]", inst.getName()):
            inst.setPlacementStatus("PLACED")
            inst.setOrient("R180")
elif options.perturb == "pin":
    term = block.findBTerm("ld_valid" if options.level == "engine" else "dec_valid")
    for pin in term.getBPins():
        pin.setPlacementStatus("NONE")
        for box in pin.getBoxes():
            odb.dbBox.destroy(box)
        die = block.getDieArea()
        layer = tech.getDB().getTech().findLayer("M5")
        odb.dbBox_create(pin, layer, die.xMax() // 2, die.yMax() - 96, die.xMax() // 2 + 24, die.yMax())
        pin.setPlacementStatus("PLACED")

pending = set()
try:
    with open("signoff/pending") as rows:
        for row in rows:
            fields = row.split()
            if fields and ":" not in fields[0]:
                pending.add(fields[0])
except FileNotFoundError:
    pass

results = []


def report(item, failures):
    key = f"floorplan-{options.level}-{item}"
    if not failures:
        verdict = "PASS"
    elif key in pending:
        verdict = "PENDING"
    else:
        verdict = "FAIL"
    results.append(verdict)
    print(f"{verdict:8} {key}")
    for failure in failures[:10]:
        print(f"         {failure}")
    if len(failures) > 10:
        print(f"         and {len(failures) - 10} more")


def microns(value):
    return value / um


def pin_box(term):
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def edge_of(box, die):
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


die = block.getDieArea()
core = block.getCoreArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# UTILIZATION
if options.level == "engine":
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = used / (core.dx() * core.dy())
    failures = []
    if utilization > UTILIZATION:
        failures.append(f"{utilization:.1%} of the core, target {UTILIZATION:.0%}")
    print(f"         utilization {utilization:.1%}")
    report("utilization", failures)

# KEEP-OUTS
# No cell within the halo of a macro, and every macro inside the die.
failures = []
margin = round(HALO * um) - 1
boxes = []
for macro in macros:
    box = macro.getBBox()
    if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
        failures.append(f"{macro.getName()} leaves the die")
    boxes.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin, macro.getName()))
for index, first in enumerate(boxes):
    for second in boxes[index + 1:]:
        if first[0] + margin < second[2] - margin and second[0] + margin < first[2] - margin \
                and first[1] + margin < second[3] - margin and second[1] + margin < first[3] - margin:
            failures.append(f"{first[4]} overlaps {second[4]}")
# Global placement is not yet legal, so there a cell counts by its centre,
# and only one inside a memory is an error. Halo intrusions are counted, and
# after legalization they fail too.
intrusions = 0
for cell in cells:
    box = cell.getBBox()
    x = (box.xMin() + box.xMax()) // 2
    y = (box.yMin() + box.yMax()) // 2
    for x0, y0, x1, y1, name in boxes:
        if x0 < x < x1 and y0 < y < y1:
            if options.legal:
                failures.append(f"{cell.getName()} within the halo of {name}")
            elif x0 + margin < x < x1 - margin and y0 + margin < y < y1 - margin:
                failures.append(f"{cell.getName()} on {name}")
            else:
                intrusions += 1
if intrusions:
    print(f"         {intrusions} cells reach into a halo before legalization")
report("keepouts", failures)

# MACROS
failures = []
grid = block.getDataBase().getTech().getManufacturingGrid()
for macro in macros:
    x, y = macro.getLocation()
    if x % grid or y % grid:
        failures.append(f"{macro.getName()} is off the manufacturing grid")
    if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER", "PLACED"):
        failures.append(f"{macro.getName()} is not placed")
if options.level == "engine":
    # Twelve memories in each edge row, three in the west column facing east.
    ROWS = {
        "south": ["msg0", "msg1", "msg2"] + [f"post{k}" for k in range(9)],
        "north": ["msg6", "msg7", "msg8"] + [f"post{k}" for k in range(9, 18)],
    }
    COLUMN = ["msg3", "msg4", "msg5"]
    row_y = {}
    column_x = set()
    for macro in macros:
        match = re.search(r"g_(post|msg)\\?\[(\d+)\\?\]", macro.getName())
        if not match:
            failures.append(f"{macro.getName()} is no column memory")
            continue
        key = match.group(1) + match.group(2)
        box = macro.getBBox()
        if key in COLUMN:
            column_x.add(box.xMin())
            expected = "MY"
            row = None
        else:
            row = "south" if key in ROWS["south"] else "north"
            slot = ROWS[row].index(key)
            expected = "R0" if slot % 2 else "MY"
            row_y.setdefault(row, set()).add(box.yMin())
        if macro.getOrient() != expected:
            failures.append(f"{macro.getName()} is {macro.getOrient()}, expected {expected}")
    if len(macros) != 27:
        failures.append(f"{len(macros)} memories, expected 27")
    if any(len(values) != 1 for values in row_y.values()) or len(column_x) != 1:
        failures.append("a memory row or the column is not aligned")
    if len(row_y) == 2 and not (microns(min(row_y["south"])) < 1 and microns(die.yMax() - max(row_y["north"])) < 35):
        failures.append("memory rows are not at the south and north edges")
    if column_x and microns(min(column_x)) > 1:
        failures.append("the memory column is not at the west edge")
else:
    places = {}
    for macro in macros:
        name = macro.getName()
        if name not in ENGINE_ORIENT:
            failures.append(f"unexpected block {name}")
            continue
        if macro.getOrient() != ENGINE_ORIENT[name]:
            failures.append(f"{name} is {macro.getOrient()}, expected {ENGINE_ORIENT[name]}")
        places[name] = macro.getBBox()
    if len(places) == 4:
        spine = microns(places["u_engine_se"].xMin() - places["u_engine_sw"].xMax())
        gap = microns(places["u_engine_nw"].yMin() - places["u_engine_sw"].yMax())
        channels = [
            microns(places["u_engine_sw"].xMin() - die.xMin()),
            microns(die.xMax() - places["u_engine_se"].xMax()),
            microns(places["u_engine_sw"].yMin() - die.yMin()),
            microns(die.yMax() - places["u_engine_nw"].yMax()),
            gap,
        ]
        print(f"         spine {spine:.2f} um, gap {gap:.2f} um")
        if not 35 <= spine <= 45:
            failures.append(f"spine {spine:.2f} um")
        if any(channel > 12 for channel in channels):
            failures.append(f"channel over 12 um: {channels}")
    else:
        failures.append(f"{len(places)} engines placed")
report("macros", failures)

# PINS
failures = []
placed = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_box(term)
    if box is None:
        failures.append(f"{term.getName()} is not placed")
        continue
    placed[term.getName()] = (edge_of(box, die), box)
if options.level == "engine":
    groups = [("ring", r"ring_(in|out)_"), ("load", r"ld_"), ("clocks", r"(clk|rst_n|ring_clk|engine_id)"),
              ("return", r"rt_"), ("test", r"(scan_|test_mode)")]
    spans = []
    for label, pattern in groups:
        members = [box for name, (edge, box) in placed.items() if re.match(pattern + r"(\[|$|\w)", name)
                   and (label != "clocks" or re.fullmatch(r"(clk|rst_n|ring_clk|engine_id\[\d\])", name))]
        if not members:
            failures.append(f"no {label} pins")
            continue
        spans.append((label, min(box.yMin() for box in members), max(box.yMax() for box in members)))
    for (label, low, high), (next_label, next_low, _) in zip(spans, spans[1:]):
        if high >= next_low:
            failures.append(f"{label} pins reach past the {next_label} pins")
    for name, (edge, box) in placed.items():
        if edge != "east":
            failures.append(f"{name} on the {edge} edge")
    if "clk" in placed:
        offset = abs(microns((placed["clk"][1].yMin() + placed["clk"][1].yMax()) / 2 - die.yMax() / 2))
        if offset > 2:
            failures.append(f"clk {offset:.1f} um from mid-edge")
else:
    sides = [(r"(chan|bm_wr_in|clk$)", "south"), (r"(dec_|bm_wr_out)", "north"),
             (r"(ring_|scan_|rst_n|test_mode)", "west")]
    for name, (edge, box) in placed.items():
        for pattern, side in sides:
            if re.match(pattern, name):
                if edge != side:
                    failures.append(f"{name} on the {edge} edge, expected {side}")
                break
    for bus in ("bm_wr_in", "bm_wr_out"):
        xs = [placed[f"{bus}[{bit}]"][1].xMin() for bit in range(288) if f"{bus}[{bit}]" in placed]
        if xs != sorted(xs):
            failures.append(f"{bus} is not in bit order from west to east")
report("pins", failures)

# SUPPLIES
# Every supply pin on its net, and each net one connected grid.
failures = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            expected = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != expected:
                failures.append(f"{inst.getName()}/{iterm.getMTerm().getName()} not on {expected}")
# Cells are not yet on their rows after global placement, so only the
# grid's own shapes are traced here.
for net in ("VDD", "VSS"):
    if design.evalTclString(f"catch {{check_power_grid -net {net} -floorplanning}} message") != "0":
        failures.append(f"{net} grid is not connected")
report("supplies", failures)

# ROUTING LAYERS
failures = []
top = TOP_LAYER[options.level]
top_number = int(top[1:])
level = block.getMaxRoutingLayer()
expected = block.getDataBase().getTech().findLayer(top).getRoutingLevel()
if level != expected:
    failures.append(f"routing stops at level {level}, expected {top}")
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            name = box.getTechLayer().getName()
            if int(name[1:]) > top_number and term.getSigType() not in ("POWER", "GROUND"):
                failures.append(f"{term.getName()} on {name}")
report("layers", failures)

# SCAN CHAINS
# Each chain is followed from its scan input through the SI pins, lockup
# latches and, at the top, one engine to its scan output. An engine chain
# may hold 1,230 flops, and a top chain's own flops the 170 that the limit
# of 1,400 then leaves.
def next_stage(net):
    # The next scan input on a net, also behind repair buffers and inverters.
    queue = [net]
    visited = {net.getName()}
    while queue:
        current = queue.pop(0)
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")) \
                    or (pin.startswith("scan_in[") and inst.getMaster().isBlock()):
                return inst, pin
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "INV")):
                output = iterm.getInst().findITerm("Y").getNet()
                if output is not None and output.getName() not in visited:
                    visited.add(output.getName())
                    queue.append(output)
    return None


failures = []
flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
limit = {"engine": 1230, "top": 170}[options.level]
seen = set()
for k in range(CHAIN_COUNT[options.level]):
    net = block.findBTerm(f"scan_in[{k}]").getNet()
    length = 0
    latches = 0
    engines = 0
    last = None
    while net is not None:
        step = next_stage(net)
        if step is None:
            break
        inst, pin = step
        if (inst.getName(), pin) in seen:
            failures.append(f"chain {k} loops at {inst.getName()}")
            break
        seen.add((inst.getName(), pin))
        if inst.getMaster().isBlock():
            engines += 1
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            last = None
        elif inst.getMaster().getName().startswith("DLL"):
            latches += 1
            net = inst.findITerm("Q").getNet()
        else:
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
    # A port may sit behind buffers on a feed-through or a long wire.
    out = block.findBTerm(f"scan_out[{k}]").getNet()
    ends = set()
    pending_nets = [net] if net is not None else []
    while pending_nets:
        end = pending_nets.pop()
        ends.add(end.getName())
        for iterm in end.getITerms():
            if iterm.getInst().getMaster().getName().startswith(("BUF", "INV")) and iterm.isInputSignal():
                buffered = iterm.getInst().findITerm("Y").getNet()
                if buffered is not None and buffered.getName() not in ends:
                    pending_nets.append(buffered)
    if out is None or out.getName() not in ends:
        failures.append(f"chain {k} does not reach scan_out[{k}]")
    if length > limit:
        failures.append(f"chain {k} holds {length} flops of this level, limit {limit}")
    if options.level == "engine" and latches > 1:
        failures.append(f"chain {k} changes clock {latches} times")
    if options.level == "top" and engines != 1:
        failures.append(f"chain {k} passes {engines} engines")
    if last is not None and last.getName().endswith("stage1_reg"):
        failures.append(f"chain {k} ends on the synchronizer stage {last.getName()}")
    print(f"         chain {k}: {length} flops, {latches} lockup latches")
missing = flops - {name for name, pin in seen}
if missing:
    failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
# Only the engine's read capture registers may stay plain flops.
plain = sorted(inst.getName() for inst in cells
               if inst.getMaster().getName().startswith("DFFHQN") and not inst.getName().startswith("capture"))
if plain:
    failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
report("chains", failures)

failed = results.count("FAIL")
print(f"{results.count('PASS')} passed, {failed} failed")
sys.exit(1 if failed else 0)
