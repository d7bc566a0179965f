"""Compares the routing of two DEF files of one design, before and after an incremental detailed route."""
import re
import sys
from collections import defaultdict

VIA_LAYERS = re.compile(r"VIA(\d)(\d)")
TOKEN = re.compile(r"\(|\)|[^\s()]+")
SKIP_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE", "SHAPE"}


def route_geometry(route, net):
    """Merged wire segments, vias and patches of one net's ROUTED statement."""
    segments = defaultdict(list)
    vias = set()
    patches = set()
    for path in re.split(r"\bNEW\b", route):
        tokens = TOKEN.findall(path)
        if not tokens:
            continue
        layer = tokens[0]
        index = 1
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = previous[0] if previous and values[0] == "*" else int(values[0])
                y = previous[1] if previous and values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    if x == previous[0]:
                        segments[(layer, "v", x)].append(tuple(sorted((previous[1], y))))
                    elif y == previous[1]:
                        segments[(layer, "h", y)].append(tuple(sorted((previous[0], x))))
                    else:
                        raise ValueError(f"diagonal segment in net {net}")
                previous = (x, y)
            elif token == "RECT":
                close = tokens.index(")", index + 1)
                offsets = tuple(int(value) for value in tokens[index + 2:close])
                if previous is None or len(offsets) != 4:
                    raise ValueError(f"patch without a point in net {net}")
                patches.add((layer, previous[0], previous[1]) + offsets)
                index = close + 1
            elif token in SKIP_WITH_VALUE:
                index += 2
            elif token in ("VIRTUAL", "TAPER"):
                index += 1
            elif token.isdigit():
                raise ValueError(f"unexpected number {token} in net {net}")
            else:
                if previous is None:
                    raise ValueError(f"via {token} without a point in net {net}")
                vias.add((token, previous[0], previous[1]))
                match = VIA_LAYERS.fullmatch(token)
                if match:
                    lower, upper = "M" + match.group(1), "M" + match.group(2)
                    layer = upper if layer == lower else lower
                index += 1
    merged = set()
    for key, intervals in segments.items():
        intervals.sort()
        current = None
        for low, high in intervals:
            if current and low <= current[1]:
                current = (current[0], max(current[1], high))
            else:
                if current:
                    merged.add(key + current)
                current = (low, high)
        merged.add(key + current)
    return frozenset(merged | vias), patches


def on_segment(segment, point):
    """Whether a point lies on a merged wire segment (layer, direction, coordinate, low, high)."""
    _, direction, coordinate, low, high = segment
    x, y = point
    if direction == "h":
        return y == coordinate and low <= x <= high
    return x == coordinate and low <= y <= high


def segments_touch(first, second):
    if first[1] == second[1]:
        return first[2] == second[2] and first[3] <= second[4] and second[3] <= first[4]
    horizontal, vertical = (first, second) if first[1] == "h" else (second, first)
    return horizontal[3] <= vertical[2] <= horizontal[4] and vertical[3] <= horizontal[2] <= vertical[4]


def repatched(geometry, patches, lost):
    """Whether the router patched, on the lost patch's layer, the piece of metal that the lost patch sat on.

    The piece is the lost patch's anchor and the net's wire segments on that layer joined to it, taken as centre
    lines. The router can move a patch to the other end of a short piece, or keep the shorter of two overlapping
    patches; writing the old one back then puts metal where the router has since routed another net (run 23's
    repair route: two restored M4 patches made eight spacing and end-of-line markers against rerouted neighbours).
    """
    layer, x, y = lost[0], lost[1], lost[2]
    segments = [item for item in geometry if len(item) == 5 and item[0] == layer]
    piece = [segment for segment in segments if on_segment(segment, (x, y))]
    grown = True
    while grown:
        grown = False
        for segment in segments:
            if segment not in piece and any(segments_touch(segment, member) for member in piece):
                piece.append(segment)
                grown = True
    for patch in patches:
        if patch[0] != layer:
            continue
        anchor = (patch[1], patch[2])
        if anchor == (x, y) or any(on_segment(segment, anchor) for segment in piece):
            return True
    return False


def read_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            if statement:
                raise ValueError(f"unparsed text in {path}: {statement[:80]}")
            continue
        name = statement.split()[1]
        pins = statement.split("+")[0]
        routed = re.search(r"\+ (?:ROUTED|FIXED)(.*?)(?=\+ (?:USE|SOURCE|WEIGHT|PROPERTY)|\Z)", statement, re.S)
        geometry, patches = route_geometry(routed.group(1), name) if routed else (frozenset(), set())
        nets[name] = (sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)), geometry, patches)
    return nets


def main():
    before_path, after_path, restore_path = sys.argv[1:4]
    before = read_nets(before_path)
    after = read_nets(after_path)
    counts = defaultdict(int)
    restore = []
    for name, (pins, geometry, patches) in after.items():
        if name not in before or before[name][0] != pins:
            raise ValueError(f"net {name} differs in its pins between the two files")
        old_geometry, old_patches = before[name][1], before[name][2]
        if not old_geometry:
            counts["routed anew"] += 1 if geometry else 0
            counts["left unrouted"] += 0 if geometry else 1
        elif old_geometry == geometry:
            counts["kept"] += 1
            for patch in sorted(old_patches - patches):
                if repatched(geometry, patches, patch):
                    counts["patches the router replaced"] += 1
                else:
                    restore.append((name,) + patch)
        else:
            counts["kept wire changed by the router"] += 1
    with open(restore_path, "w") as handle:
        for entry in restore:
            handle.write(" ".join(str(item) for item in entry) + "\n")
    summary = ", ".join(f"{key} {value}" for key, value in sorted(counts.items()))
    print(f"Nets: {summary}; patches to restore {len(restore)}")


if __name__ == "__main__":
    main()
