#!/usr/bin/env python3
import argparse
import sys
import textwrap

EDGES = ("north", "east", "south", "west")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")

# Under MY the east and west edges swap and a north or south offset is
# measured from the other corner.
MIRROR_EDGE = {"north": "north", "east": "west", "south": "south", "west": "east"}


class DefError(Exception):
    pass


# DEF READING
def read_pins(path):
    units = None
    die_points = None
    pin_count = None
    tokens = []
    in_pins = False
    closed = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    closed = True
                    break
                tokens.extend(words)
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = whole_number(words, 3, path)
            elif words[0] == "DIEAREA":
                die_points = parse_points(words[1:], "DIEAREA")
            elif words[0] == "PINS":
                pin_count = whole_number(words, 1, path)
                in_pins = True

    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die_points is None:
        raise DefError(f"{path}: no DIEAREA line")
    if pin_count is None:
        raise DefError(f"{path}: no PINS section")
    if not closed:
        raise DefError(f"{path}: PINS section has no END PINS (truncated file?)")

    statements = split_statements(tokens, path)
    pins = [parse_pin(statement, path) for statement in statements]
    if len(pins) != pin_count:
        raise DefError(f"{path}: PINS {pin_count} declared, {len(pins)} entries read")

    xs = [x for x, _ in die_points]
    ys = [y for _, y in die_points]
    die = (min(xs), min(ys), max(xs), max(ys))
    return units, die, pins


def whole_number(words, index, path):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        raise DefError(f"{path}: cannot parse '{' '.join(words)}'")


def parse_points(words, what):
    points = []
    index = 0
    while index < len(words) and words[index] != ";":
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"cannot parse {what}: {' '.join(words)}")
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise DefError(f"cannot parse {what}: {' '.join(words)}")
        index += 4
    if len(points) < 2:
        raise DefError(f"cannot parse {what}: {' '.join(words)}")
    return points


def split_statements(tokens, path):
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise DefError(f"{path}: PIN entry without closing ';': {' '.join(current[:12])}")
    return statements


# PIN ENTRY
# Every keyword that is not understood fails the entry, so that a pin is
# never listed at a position that was guessed.
def parse_pin(words, path):
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"{path}: unparsed PIN entry: {' '.join(words[:12])}")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def fail(reason):
        raise DefError(f"{path}: unparsed PIN entry {pin['name']}: {reason}")

    def take(count):
        nonlocal index
        if index + count > len(words):
            fail("entry ends early")
        values = words[index:index + count]
        index += count
        return values

    def take_point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            fail(f"expected a point, found {opening} {x} {y} {closing}")
        try:
            return int(x), int(y)
        except ValueError:
            fail(f"point ( {x} {y} ) is not integer")

    def current_port():
        nonlocal port
        if port is None:
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        return port

    while index < len(words):
        if take(1)[0] != "+":
            fail(f"expected '+' before {words[index - 1]}")
        keyword = take(1)[0]
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            port = None
            current_port()
        elif keyword == "LAYER":
            layer = take(1)[0]
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            low = take_point()
            high = take_point()
            current_port()["shapes"].append((layer, low, high))
        elif keyword == "POLYGON":
            layer = take(1)[0]
            points = []
            while index < len(words) and words[index] == "(":
                points.append(take_point())
            if len(points) < 3:
                fail("polygon with fewer than three points")
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            current_port()["shapes"].append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point = take_point()
            orientation = take(1)[0]
            if orientation not in ORIENTATIONS:
                fail(f"orientation {orientation}")
            current_port()["placement"] = (point, orientation)
        else:
            fail(f"keyword {keyword}")

    if pin["direction"] is None:
        fail("no DIRECTION")
    if not pin["ports"]:
        fail("no PORT or LAYER shape")
    for entry in pin["ports"]:
        if entry["placement"] is None:
            fail("port is not placed")
        if not entry["shapes"]:
            fail("port has no LAYER or POLYGON shape")
    return pin


# GEOMETRY
def orient_point(point, orientation):
    x, y = point
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orientation]


def pin_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        (origin_x, origin_y), orientation = port["placement"]
        for layer, low, high in port["shapes"]:
            corners = [orient_point(low, orientation), orient_point(high, orientation)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def mirror_y(shapes, die):
    left, _, right, _ = die
    return [(layer, (left + right - x1, y0, left + right - x0, y1)) for layer, (x0, y0, x1, y1) in shapes]


def edge_of(box, die):
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    touched = []
    if y1 == top:
        touched.append("north")
    if x1 == right:
        touched.append("east")
    if y0 == bottom:
        touched.append("south")
    if x0 == left:
        touched.append("west")
    return touched


def bounding_box(shapes):
    boxes = [box for _, box in shapes]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def place_signal(pin, shapes, die, units):
    box = bounding_box(shapes)
    touched = edge_of(box, die)
    if len(touched) != 1:
        where = ", ".join(touched) if touched else "no edge"
        raise DefError(f"signal pin {pin['name']} touches {where}, expected exactly one edge")
    edge = touched[0]
    left, bottom, _, _ = die
    if edge in ("east", "west"):
        offset = (box[1] + box[3]) / 2 - bottom
    else:
        offset = (box[0] + box[2]) / 2 - left
    layers = sorted({layer for layer, _ in shapes})
    return edge, offset / units, ", ".join(layers)


# LISTING
def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def literal(name):
    return f"``{name}``"


def supply_section(supplies, die):
    rows = []
    for pin, shapes in supplies:
        layers = sorted({layer for layer, _ in shapes})
        edges = sorted({edge for _, box in shapes for edge in edge_of(box, die)}, key=EDGES.index)
        rows.append([literal(pin["name"]), pin["use"].lower(), ", ".join(layers),
                     str(len(shapes)), ", ".join(edges) if edges else "none"])
    lines = heading("Supply pins", "=")
    lines += paragraph("The supply pins are straps over the core, not edge pins. "
                       "The last column gives the edges that any of their shapes reach.")
    lines += table(["pin", "use", "layers", "shapes", "edges reached"], rows)
    return lines


def source(def_path, run):
    if run:
        return f"the final DEF of run ``{run}``"
    return f"``{def_path}``"


def title_lines(def_path, title, top_def=""):
    also = f" and {top_def}" if top_def else ""
    return [f".. Generated by flow/metrics/pin_order.py from {def_path}{also}. Do not edit by hand.", "",
            "=" * len(title), title, "=" * len(title), ""]


def sort_entries(entries):
    return sorted(entries, key=lambda entry: (entry[0], entry[1]["name"]))


def pin_rows(entries):
    return [[str(number), literal(pin["name"]), pin["direction"].lower(), layers, f"{offset:.3f}"]
            for number, (offset, pin, layers) in enumerate(entries, 1)]


def split_pins(pins, die, units, transform=None):
    signals = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        shapes = pin_shapes(pin)
        if transform:
            shapes = transform(shapes)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin, shapes))
            continue
        edge, offset, layers = place_signal(pin, shapes, die, units)
        signals[edge].append((offset, pin, layers))
    return signals, supplies


# Instances of the engine in the top DEF, for the orientation table.
def read_instances(path, master):
    instances = []
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2 and words[2] == master:
                try:
                    place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
                    x, y = int(words[place + 2]), int(words[place + 3])
                    orientation = words[place + 5]
                except (ValueError, IndexError):
                    raise DefError(f"{path}: unparsed component {words[1]}")
                instances.append((words[1], x, y, orientation))
    if not instances:
        raise DefError(f"{path}: no placed instance of {master}")
    return instances


def engine_listing(def_path, run, units, die, pins, top_def):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signals, supplies = split_pins(pins, die, units)
    mirrored, _ = split_pins(pins, die, units, lambda shapes: mirror_y(shapes, die))

    # Cross-check the MY view against the R0 one before stating it.
    for edge in EDGES:
        expected = {(pin["name"], f"{offset:.3f}") for offset, pin, _ in signals[edge]}
        if edge in ("north", "south"):
            expected = {(name, f"{width - float(offset):.3f}") for name, offset in expected}
        found = {(pin["name"], f"{offset:.3f}") for offset, pin, _ in mirrored[MIRROR_EDGE[edge]]}
        if expected != found:
            raise DefError(f"MY view of the {edge} edge does not match the R0 view")

    lines = title_lines(def_path, "Engine pin order", top_def)
    count = sum(len(entries) for entries in signals.values())
    lines += paragraph(f"The ``ldpc_engine`` die is {width:.3f} um wide and {height:.3f} um high. "
                       f"It has {count} signal pins and {len(supplies)} supply pins, read from "
                       f"{source(def_path, run)}. An offset is the pin centre in um, measured "
                       "from the south end of the east and west edges and from the west end of "
                       "the north and south edges, in the instance's own frame.")

    if top_def:
        instances = read_instances(top_def, "ldpc_engine")
        names = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
        rows = [[literal(name), f"{x / units:.3f}", f"{y / units:.3f}", orientation,
                 names.get(orientation, orientation)]
                for name, x, y, orientation in sorted(instances)]
        lines += paragraph(f"The top ({top_def}) places these engine instances:")
        lines += table(["instance", "x (um)", "y (um)", "DEF orientation", "orientation"], rows)

    lines += paragraph("At MY the engine is mirrored about the y axis, so its east-edge pins "
                       "appear on the west edge of the instance. They keep their order, offsets "
                       "and layers along that edge, because the mirror leaves every y "
                       "coordinate unchanged. Any north or south pin at MY is offset from the "
                       "other end of its edge, and both offsets are then listed.")

    for edge in EDGES:
        entries = sort_entries(signals[edge])
        if not entries:
            continue
        lines += heading(f"{edge.capitalize()} edge at R0, {MIRROR_EDGE[edge]} edge at MY", "=")
        rows = pin_rows(entries)
        header = ["order", "pin", "direction", "layer", "offset (um)"]
        if edge in ("north", "south"):
            header = header[:-1] + ["offset at R0 (um)", "offset at MY (um)"]
            rows = [row + [f"{width - offset:.3f}"] for row, (offset, _, _) in zip(rows, entries)]
        lines += table(header, rows)

    empty = [edge for edge in EDGES if not signals[edge]]
    if empty:
        listed = ", ".join(empty[:-1]) + " or " + empty[-1] if len(empty) > 1 else empty[0]
        lines += paragraph(f"No signal pin is placed on the {listed} edge at R0.")

    lines += supply_section(supplies, die)
    return lines


def top_listing(def_path, run, units, die, pins):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signals, supplies = split_pins(pins, die, units)

    lines = title_lines(def_path, "Decoder pin order")
    count = sum(len(entries) for entries in signals.values())
    lines += paragraph(f"The ``ldpc_decoder`` die is {width:.3f} um wide and {height:.3f} um high. "
                       f"It has {count} signal pins and {len(supplies)} supply pins, read from "
                       f"{source(def_path, run)}. An offset is the pin centre in um, measured "
                       "from the south end of the east and west edges and from the west end of "
                       "the north and south edges.")
    lines += table(["edge", "signal pins"], [[edge, str(len(signals[edge]))] for edge in EDGES])

    for edge in EDGES:
        lines += heading(f"{edge.capitalize()} edge", "=")
        entries = sort_entries(signals[edge])
        if entries:
            lines += table(["order", "pin", "direction", "layer", "offset (um)"], pin_rows(entries))
        else:
            lines += paragraph("No signal pin is placed on this edge.")

    lines += supply_section(supplies, die)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a DEF as reStructuredText.")
    parser.add_argument("level", choices=("engine", "top"))
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--run", default="", help="run that wrote the DEF, named in the listing")
    parser.add_argument("--top-def", default="", help="top DEF whose engine instances are listed")
    arguments = parser.parse_args()

    try:
        units, die, pins = read_pins(arguments.def_file)
        if arguments.level == "engine":
            lines = engine_listing(arguments.def_file, arguments.run, units, die, pins, arguments.top_def)
        else:
            lines = top_listing(arguments.def_file, arguments.run, units, die, pins)
    except (DefError, ValueError) as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1

    while lines and lines[-1] == "":
        lines.pop()
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.output}: {len(pins)} pins from {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
