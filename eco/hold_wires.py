#!/usr/bin/env python3
"""DEF for routing the ECO nets alone, and the routed nets spliced back.

hold:   every routed net that the ECO did not touch becomes a special net with
        the same shapes, so that the router keeps it as it is, except the nets
        with low wires over a new cell, which are routed again with the ECO
        nets
splice: the wiring of every net that the router had, from its DEF, goes into
        the patched DEF; with --only-listed, that of the listed nets alone
        (the router's DEF of a whole database, eco/close.tcl)

A clock net that only gained sinks is held too. Its new sinks go to the
router as a net of their own (a branch) with the old sink nearest to them,
and the branch's wiring is added to the clock net's own on splicing.
"""
import argparse
import os
import re
import sys


def layer_widths(tech_lef):
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1", open(tech_lef).read(), re.M | re.S):
        if re.search(r"TYPE ROUTING", body):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            widths[name] = round(float(width[1]) * 1000)
    return widths


def sections(text):
    # OpenROAD writes soft partial blockages that its own DEF reader refuses.
    # They lose SOFT here, and eco/routed.tcl gives it back.
    text = text.replace("+ SOFT + PARTIAL", "+ PARTIAL")
    head = text[:text.index("\nNETS ")]
    nets_start = text.index("\nNETS ")
    nets_end = text.index("\nEND NETS", nets_start)
    return head, text[nets_start:nets_end], text[nets_end:]


def statements(block):
    body = block[block.index(";") + 1:]
    return [part.strip() + " ;" for part in re.split(r" ;\s*(?:\n|$)", body) if part.strip().startswith("-")]


def net_name(statement):
    return statement.split()[1]


def special_wiring(routing, widths):
    """Regular DEF wiring as special paths, one segment or via each."""
    tokens = re.findall(r"\(|\)|\*|-?\d+|[A-Za-z_][\w\[\]/.$]*", routing)
    paths = []
    layer = None
    point = None
    index = 0

    def read_point():
        nonlocal index
        values = []
        index += 1
        while tokens[index] != ")":
            values.append(tokens[index])
            index += 1
        index += 1
        x = point[0] if values[0] == "*" else int(values[0])
        y = point[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) > 2 else None
        return x, y, extension

    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            index += 2
            point = None
            while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                index += 1 if tokens[index] == "TAPER" else 2
        elif token == "(":
            x, y, extension = read_point()
            if point is not None:
                half = widths[layer] // 2
                first = half if point[2] is None else point[2]
                second = half if extension is None else extension
                paths.append(f"{layer} {widths[layer]} ( {point[0]} {point[1]} {first} ) ( {x} {y} {second} )")
            point = (x, y, extension)
        elif token == "VIRTUAL":
            index += 1
            x, y, extension = read_point()
            point = (x, y, extension)
        elif token == "RECT":
            index += 2
            dx1, dy1, dx2, dy2 = (int(tokens[index + k]) for k in range(4))
            index += 5
            x1, y1, x2, y2 = point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2
            # A patch as a wire along its longer side, rounded outwards to an even width
            if x2 - x1 >= y2 - y1:
                width = (y2 - y1) + (y2 - y1) % 2
                middle = (y1 + y2 + 1) // 2
                paths.append(f"{layer} {width} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
            else:
                width = (x2 - x1) + (x2 - x1) % 2
                middle = (x1 + x2 + 1) // 2
                paths.append(f"{layer} {width} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
        elif token == "MASK":
            index += 2
        else:
            via = re.match(r"VIA(\d)(\d)", token)
            if not via:
                raise ValueError(f"cannot read wiring token {token}")
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {token}")
            bottom, top = f"M{via[1]}", f"M{via[2]}"
            layer = top if layer == bottom else bottom
            point = (point[0], point[1], None)
            index += 1
    return paths


def cell_boxes(text, lefs):
    """Placed box of every component, from the LEF sizes."""
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.M | re.S):
            sizes[match[1]] = (round(float(match[2]) * 1000), round(float(match[3]) * 1000))
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    boxes = {}
    # Cells that the resizer added carry "+ SOURCE TIMING" before their place
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        name, master, x, y, orient = match[1], match[2], int(match[3]), int(match[4]), match[5]
        width, height = sizes.get(master, (0, 0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def path_boxes(paths):
    """Bounding box of each special path written by special_wiring."""
    for path in paths:
        points = [tuple(map(int, point.split()[:2])) for point in re.findall(r"\( ([^)]*) \)", path)]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        yield min(xs), min(ys), max(xs), max(ys)


GRID = 5000


def zone_grid(boxes):
    grid = {}
    for box in boxes:
        for i in range(box[0] // GRID, box[2] // GRID + 1):
            for j in range(box[1] // GRID, box[3] // GRID + 1):
                grid.setdefault((i, j), []).append(box)
    return grid


def in_zone(paths, grid):
    for x1, y1, x2, y2 in path_boxes(paths):
        for i in range(x1 // GRID, x2 // GRID + 1):
            for j in range(y1 // GRID, y2 // GRID + 1):
                for box in grid.get((i, j), ()):
                    if x1 <= box[2] and x2 >= box[0] and y1 <= box[3] and y2 >= box[1]:
                        return True
    return False


def read_branches(path):
    """Clock net: (branch name, its pins as (instance, pin), the first being the old sink)."""
    branches = {}
    if path:
        for index, line in enumerate(open(path)):
            words = line.split()
            if words:
                branches[words[0]] = (f"eco_clock_branch_{index}", list(zip(words[1::2], words[2::2])))
    return branches


def hold(patched, routed_nets, branches, added, lefs, margin, output):
    widths = layer_widths(lefs[0])
    text = open(patched).read()
    head, nets, tail = sections(text)

    # New cells, widened by the margin. Nets with wires on M1 to M3 there are
    # routed again with the ECO nets, so that the router can reach the new
    # cells' pins. The new cells stand where filler was, under wires that
    # left no free M2 track over many of their pins, and with all those
    # wires held the router was stuck at 26,540 violations, most of them M2
    # shorts. The changed pins of old cells lost their old wires with their
    # nets, so they need no room made.
    boxes = cell_boxes(text, lefs[1:])
    zone = []
    for instance in added:
        x1, y1, x2, y2 = boxes[instance]
        zone.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    grid = zone_grid(zone)

    regular, special = [], []
    released = 0
    for statement in statements(nets):
        name = net_name(statement)
        match = re.search(r"\+ (ROUTED|FIXED|COVER) ", statement)
        if (name in routed_nets and name not in branches) or not match:
            regular.append(statement)
            continue
        paths = special_wiring(statement[match.start():-1], widths)
        connections = statement[:match.start()]
        lower = [path for path in paths if re.match(r"M[123] ", path) or re.search(r" VIA[123]", path)]
        if name not in branches and "+ USE CLOCK" not in statement and in_zone(lower, grid):
            regular.append(connections.rstrip() + " ;")
            released += 1
            continue
        connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", connections).rstrip()
        if name in branches:
            branch, pins = branches[name]
            for instance, pin in pins:
                if f"( {instance} {pin} )" not in connections:
                    raise ValueError(f"{instance}/{pin} is not on clock net {name}")
                connections = connections.replace(f"( {instance} {pin} )", "")
            regular.append(f"- {branch} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " + USE CLOCK ;")
        if paths:
            special.append(connections + "\n      + ROUTED " + "\n      NEW ".join(paths) + " ;")
        else:
            special.append(connections + " ;")
    count = int(re.search(r"^SPECIALNETS (\d+) ;", head, re.M)[1])
    head = re.sub(r"^SPECIALNETS \d+ ;", f"SPECIALNETS {count + len(special)} ;", head, flags=re.M)
    head = head.replace("\nEND SPECIALNETS", "\n" + "\n".join(special) + "\nEND SPECIALNETS")
    with open(output, "w") as handle:
        handle.write(head + f"\nNETS {len(regular)} ;\n" + "\n".join(regular) + tail)
    print(f"ECO {len(special)} nets held as special wiring, {len(regular)} left to the router, "
          f"{released} of them because they have M1 to M3 wires within {margin / 1000:g} um of a new cell")


def splice(patched, routed, routed_nets, branches, output, only_listed=False):
    branch_names = {branch: name for name, (branch, pins) in branches.items()}
    wiring = {}
    for statement in statements(sections(open(routed).read())[1]):
        name = branch_names.get(net_name(statement), net_name(statement))
        if not only_listed or name in routed_nets or name in branches:
            wiring[name] = statement
    missing = sorted(routed_nets - set(wiring))
    text = open(patched).read()
    head, nets, tail = sections(text)
    result = []
    for statement in statements(nets):
        name = net_name(statement)
        if name in branches:
            # The branch's wires continue the clock net's own
            routing = re.search(r"\+ ROUTED (.*) ;$", wiring.get(name, ""), re.S)
            if routing:
                statement = statement[:-2] + "\n      NEW " + routing[1] + " ;"
            else:
                missing.append(name)
        elif name in wiring:
            statement = wiring[name]
        result.append(statement)
    unrouted = [net_name(s) for s in result if net_name(s) in routed_nets and "+ ROUTED" not in s]
    with open(output, "w") as handle:
        handle.write(head + f"\nNETS {len(result)} ;\n" + "\n".join(result) + tail)
    print(f"ECO {len(wiring)} routed nets spliced into the patched DEF, {len(unrouted)} without wires")
    if missing:
        print(f"ECO FAIL {len(missing)} ECO nets are not in the router's DEF: {' '.join(missing[:5])}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["hold", "splice"])
    parser.add_argument("--patched", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--branches")
    parser.add_argument("--patch", help="the patch step's commands, for the names of the new cells")
    parser.add_argument("--margin", type=float, default=0.3, help="um around each new cell in which other nets are routed again")
    parser.add_argument("--only-listed", action="store_true", help="splice the listed nets' wiring alone")
    arguments = parser.parse_args()
    nets = set(open(arguments.nets).read().split())
    branches = read_branches(arguments.branches)
    if arguments.mode == "hold":
        lef = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
        lefs = [f"{lef}/asap7_tech_1x_201209.lef", f"{lef}/asap7sc7p5t_28_L_1x_220121a.lef", f"{lef}/asap7sc7p5t_28_SL_1x_220121a.lef"]
        added = re.findall(r"^eco_add \{(\S+)\}", open(arguments.patch).read(), re.M) if arguments.patch else []
        hold(arguments.patched, nets, branches, added, lefs, round(arguments.margin * 1000), arguments.out)
    else:
        splice(arguments.patched, arguments.routed, nets, branches, arguments.out, arguments.only_listed)


if __name__ == "__main__":
    main()
