"""Split the detailed router's ext-0 stubs into paths of their own ahead of streaming.

The router ends some wires with a point a few nm from the one before it and
an explicit extension of 0, as in ( 142500 * ) ( 142497 * 0 ). OpenDB takes
such a point as a new segment, the one before it ending with the default
extension; KLayout's DEF reader joins it into the path before instead, and
the GDS then lacks a few nm of metal that the database has (sign-off's
gds/wires item, run engine_eco). Each point with an explicit extension
therefore starts a new path, on the same layer, from the point before it.
"""
import re
import sys

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|[^\s()]+")


VIA_LAYERS = re.compile(r"VIA(\d)(\d)")


def next_point(tokens, index, current):
    """The point right after tokens[index], with '*' resolved, or None past a via or keyword."""
    if index + 1 >= len(tokens) or tokens[index + 1].group(1) is None or tokens[index + 1].group(3) is not None:
        return None
    match = tokens[index + 1]
    x = current[0] if match.group(1) == "*" else match.group(1)
    y = current[1] if match.group(2) == "*" else match.group(2)
    return (x, y), index + 1


def distance(first, second):
    return abs(int(first[0]) - int(second[0])) + abs(int(first[1]) - int(second[1]))


def collinear(first, middle, last):
    return (first[0] == middle[0] == last[0]) or (first[1] == middle[1] == last[1])


def tidy_route(text, counter):
    """Rewrite one net's routing, given from its ROUTED keyword on."""
    out = []
    layer = None
    point = None
    fresh = False
    tokens = list(TOKEN.finditer(text))
    index = 0
    while index < len(tokens):
        match = tokens[index]
        word = match.group(0)
        if match.group(1) is None:
            out.append(word)
            if word in ("NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD") and index + 1 < len(tokens):
                layer = tokens[index + 1].group(0)
                out.append(layer)
                index += 1
                point = None
                fresh = True
            else:
                vias = VIA_LAYERS.match(word)
                if vias and layer is not None:
                    lower, upper = f"M{vias.group(1)}", f"M{vias.group(2)}"
                    layer = upper if layer == lower else lower
            index += 1
            continue
        x, y, ext = match.group(1), match.group(2), match.group(3)
        if point is not None:
            x = point[0] if x == "*" else x
            y = point[1] if y == "*" else y
        if ext is not None and point is not None and not fresh:
            length = distance((x, y), point)
            follower = next_point(tokens, index, (x, y))
            if length == 0 and follower is not None and 0 < distance((x, y), follower[0]) <= 20:
                # a zero-length start before a short segment: the new path
                # starts here and the short segment's end is dropped when the
                # wire goes straight on beyond it
                out.append(f"NEW {layer} ( {x} {y} {ext} )")
                counter[0] += 1
                after = next_point(tokens, follower[1], follower[0])
                if after is not None and collinear((x, y), follower[0], after[0]):
                    point = (x, y)
                    fresh = False
                    index = follower[1] + 1
                    continue
            elif 0 < length <= 20:
                out.append(f"NEW {layer} ( {point[0]} {point[1]} ) ( {x} {y} {ext} )")
                counter[0] += 1
            else:
                out.append(f"( {x} {y} {ext} )")
        else:
            out.append(f"( {x} {y}{' ' + ext if ext is not None else ''} )")
        point = (x, y)
        fresh = False
        index += 1
    return " ".join(out)


def main():
    source, target = sys.argv[1], sys.argv[2]
    counter = [0]
    in_nets = False
    net_lines = []
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                writer.write(line)
                continue
            if stripped.startswith("END NETS"):
                in_nets = False
                writer.write(line)
                continue
            if not in_nets:
                writer.write(line)
                continue
            net_lines.append(line)
            if not stripped.endswith(";"):
                continue
            net = "".join(net_lines)
            net_lines = []
            if " 0 )" not in net or "ROUTED" not in net or re.search(r"\b(RECT|MASK|VIRTUAL|SHAPE)\b", net):
                writer.write(net)
                continue
            head, routed = net.split("+ ROUTED", 1)
            body = routed.rstrip().rstrip(";")
            tail = ""
            # properties after the routing, such as + USE, stay as they are
            plus = re.search(r"\s\+\s(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", body)
            if plus:
                body, tail = body[:plus.start()], body[plus.start():]
            before = counter[0]
            new_body = tidy_route("ROUTED" + body, counter)
            if counter[0] == before:
                writer.write(net)
                continue
            writer.write(head + "+ " + new_body + tail + " ;\n")
    print(f"stubs split: {counter[0]}")


if __name__ == "__main__":
    main()
