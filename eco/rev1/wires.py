#!/usr/bin/env python3
"""Wiring of release 1.4's metal edit, on DEF text.

prune EDIT_DEF MOVED_PINS NET_PINS TECH_LEF OUT_DEF PLAN
    cuts from every net that lost a pin the wires on it or leading only to it, and plans the new wiring
splice PRUNED_DEF BRANCH_DEF BRANCHES TECH_LEF OUT_DEF [SKIP]
    adds the wires of the routed branches to the nets that they join
repair PLAN BRANCHES DRC_REPORT CHANGED_NETS OUT_PLAN SKIP
    plans the nets that the check names again
compare START_DEF FINAL_DEF CHANGED_NETS TECH_LEF
    counts the rerouted nets and the layers of the changed wires
"""
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"WIRES FAIL {text}")
    sys.exit(1)


# DEF NETS
NET_START = re.compile(r"^    - (\S+) ")


def net_blocks(lines):
    """Line ranges of each net in the NETS section, by name."""
    blocks = {}
    inside = False
    start = None
    name = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = NET_START.match(line)
        if match:
            name = match.group(1)
            start = number
        if name is not None and line.rstrip().endswith(";"):
            blocks[name] = (start, number + 1)
            name = None
    if not inside:
        fail("no NETS section")
    return blocks


def split_block(text):
    """The connection part of a net and its list of paths, each a list of tokens."""
    if "+ ROUTED" not in text:
        return text.rstrip().rstrip(";").rstrip(), []
    head, routing = text.split("+ ROUTED", 1)
    routing = routing.rstrip().rstrip(";")
    paths = [path.split() for path in re.split(r"\bNEW\b", routing)]
    return head.rstrip(), paths


def join_block(head, paths):
    if not paths:
        return head + " ;\n"
    text = head + "\n      + ROUTED " + " ".join(paths[0])
    for path in paths[1:]:
        text += "\n      NEW " + " ".join(path)
    return text + " ;\n"


# ELEMENTS OF A PATH
# Each path of the router's DEF holds one segment, one via or one patch, which is all that pruning handles.
def element(path, vias):
    layer = path[0]
    tokens = path[1:]
    points = []
    rest = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            close = tokens.index(")", index)
            rest.append("RECT")
            index = close + 1
        elif tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) != 2:
                fail(f"unread point in {' '.join(path)}")
            previous = points[-1] if points else None
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = close + 1
        else:
            rest.append(tokens[index])
            index += 1
    if len(points) == 2 and not rest:
        return {"kind": "segment", "layer": layer, "points": points}
    if len(points) == 1 and len(rest) == 1 and rest[0] in vias:
        bottom, top = vias[rest[0]]
        if bottom != layer:
            fail(f"via {rest[0]} does not start on {layer}")
        return {"kind": "via", "layer": layer, "top": top, "points": points}
    if len(points) == 1 and rest[:1] == ["RECT"]:
        return {"kind": "patch", "layer": layer, "points": points}
    fail(f"unread path {' '.join(path)}")


def on_segment(point, segment, tolerance):
    (x1, y1), (x2, y2) = segment["points"]
    x, y = point
    return (min(x1, x2) - tolerance <= x <= max(x1, x2) + tolerance
            and min(y1, y2) - tolerance <= y <= max(y1, y2) + tolerance)


def in_box(point, box, tolerance):
    x, y = point
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


# LEF
def read_tech(path, defs=()):
    widths = {}
    vias = {}
    layer = None
    via = None
    via_layers = []
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        if via is None and keyword == "LAYER" and len(words) == 2:
            layer = words[1]
            routing = False
        elif layer is not None and keyword == "TYPE":
            routing = words[1] == "ROUTING"
        elif layer is not None and routing and keyword == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif layer is not None and keyword == "END" and words[1:] == [layer]:
            layer = None
        elif layer is None and keyword == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers = []
        elif via is not None and keyword == "LAYER":
            via_layers.append(words[1])
        elif via is not None and keyword == "END" and words[1:] == [via]:
            vias[via] = via_layers
            via = None
    # Vias that a DEF defines name their layers in order
    for def_path in defs:
        inside = False
        for line in open(def_path):
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and "+ LAYERS" in line:
                words = line.split()
                vias[words[1]] = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
    order = list(widths)
    metal = {}
    for name, names in vias.items():
        metals = sorted((layer for layer in names if layer in widths), key=order.index)
        if len(metals) == 2:
            metal[name] = tuple(metals)
    return widths, metal


# PRUNING
def layers_of(item):
    return [item["layer"], item["top"]] if item["kind"] == "via" else [item["layer"]]


def crosses(item, box):
    """A Metal1 element that lies on a pin's box."""
    if item["layer"] != "Metal1":
        return False
    if item["kind"] == "segment":
        (x1, y1), (x2, y2) = item["points"]
        return min(x1, x2) <= box[2] and max(x1, x2) >= box[0] and min(y1, y2) <= box[3] and max(y1, y2) >= box[1]
    return in_box(item["points"][0], box, 0)


def over_pin(item, box):
    """A Metal2 wire or via over a pin, which would leave the pin's new net no room for a via."""
    if item["kind"] == "via":
        return item["top"] == "Metal2" and in_box(item["points"][0], box, 100)
    if item["layer"] != "Metal2" or item["kind"] != "segment":
        return False
    (x1, y1), (x2, y2) = item["points"]
    return (min(x1, x2) - 100 <= box[2] and max(x1, x2) + 100 >= box[0] and min(y1, y2) - 100 <= box[3]
            and max(y1, y2) + 100 >= box[1])


def cut_segments(elements):
    """Segments cut where another element meets them inside, so that every end is a junction."""
    pieces = []
    for number, item in enumerate(elements):
        if item["kind"] != "segment":
            pieces.append(dict(item, origin=number))
            continue
        (x1, y1), (x2, y2) = item["points"]
        cuts = {(x1, y1), (x2, y2)}
        for other in elements:
            if other is item or other["kind"] == "patch" or item["layer"] not in layers_of(other):
                continue
            for point in other["points"]:
                if on_segment(point, item, 0):
                    cuts.add((x1, point[1]) if x1 == x2 else (point[0], y1))
        ordered = sorted(cuts)
        for begin, end in zip(ordered, ordered[1:]):
            pieces.append({"kind": "segment", "layer": item["layer"], "points": [begin, end], "origin": number})
    return pieces


def meets(point, layer, other, tolerance):
    if layer not in layers_of(other) or other["kind"] == "patch":
        return False
    if other["kind"] == "segment":
        return on_segment(point, other, tolerance.get(layer, 0))
    return other["points"][0] == point


def ends_of(item):
    if item["kind"] == "segment":
        return [(point, item["layer"]) for point in item["points"]]
    return [(item["points"][0], layer) for layer in layers_of(item)]


def prune(paths, pins, left, widths, vias):
    """Cuts every element on or over a pin that left the net, then every segment or via with an end that meets
    nothing."""
    elements = [element(path, vias) for path in paths]
    tolerance = {layer: width // 2 for layer, width in widths.items()}
    pieces = cut_segments(elements)
    alive = [not any(crosses(piece, box) or over_pin(piece, box) for box in left) for piece in pieces]

    # Pieces of one segment meet only at their shared ends, or each would hold up the other
    def touched(point, layer, own):
        if layer == "Metal1" and any(in_box(point, box, 0) for _, box in pins):
            return True
        for index, other in enumerate(pieces):
            if not alive[index] or index == own:
                continue
            if other["origin"] == pieces[own]["origin"]:
                if point in other["points"]:
                    return True
            elif meets(point, layer, other, tolerance):
                return True
        return False

    changed = True
    while changed:
        changed = False
        for index, item in enumerate(pieces):
            if alive[index] and item["kind"] != "patch":
                if not all(touched(point, layer, index) for point, layer in ends_of(item)):
                    alive[index] = False
                    changed = True

    # Patches stay where a kept element still lands
    for index, item in enumerate(pieces):
        if item["kind"] == "patch":
            alive[index] = alive[index] and touched(item["points"][0], item["layer"], index)

    # Untouched paths are written as they were, and the kept pieces of a cut segment are joined again
    kept = []
    removed = 0
    for number, (item, path) in enumerate(zip(elements, paths)):
        own = [index for index, piece in enumerate(pieces) if piece["origin"] == number]
        if all(alive[index] for index in own):
            kept.append(path)
            continue
        removed += 1
        if item["kind"] != "segment":
            continue
        runs = []
        for index in own:
            if alive[index]:
                begin, end = pieces[index]["points"]
                if runs and runs[-1][1] == begin:
                    runs[-1][1] = end
                else:
                    runs.append([begin, end])
        for begin, end in runs:
            kept.append([item["layer"], "(", str(begin[0]), str(begin[1]), ")", "(", str(end[0]), str(end[1]), ")"])
    return kept, removed


def components(paths, pins, widths, vias):
    """The groups of a net's pins that its wires join."""
    elements = [element(path, vias) for path in paths]
    tolerance = {layer: width // 2 for layer, width in widths.items()}
    pieces = [piece for piece in cut_segments(elements) if piece["kind"] != "patch"]
    parent = list(range(len(pieces) + len(pins)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, item in enumerate(pieces):
        for point, layer in ends_of(item):
            for other_index, other in enumerate(pieces):
                if other_index != index and meets(point, layer, other, tolerance):
                    parent[root(index)] = root(other_index)
        for pin_index, (_, box) in enumerate(pins):
            if crosses(item, box):
                parent[root(index)] = root(len(pieces) + pin_index)
    groups = defaultdict(list)
    for pin_index, (name, _) in enumerate(pins):
        groups[root(len(pieces) + pin_index)].append(name)
    return sorted(groups.values(), key=len, reverse=True)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def command_prune(edit_def, moved_pins, net_pins, tech_lef, out_def, plan):
    widths, vias = read_tech(tech_lef, [edit_def])
    boxes = {}
    pins = defaultdict(list)
    for line in open(net_pins):
        words = line.split()
        name = f"{words[1]}/{words[2]}"
        boxes[name] = tuple(int(value) for value in words[3:7])
        pins[words[0]].append((name, boxes[name]))
    left = defaultdict(list)
    for line in open(moved_pins):
        inst, pin, old, new = line.split()
        if old != "-":
            left[old].append(f"{inst}/{pin}")

    lines = open(edit_def).readlines()
    blocks = net_blocks(lines)
    for net in sorted(left):
        if net not in blocks:
            fail(f"{net} is not in {edit_def}")
        start, end = blocks[net]
        head, paths = split_block("".join(lines[start:end]))
        kept, removed = prune(paths, pins[net], [boxes[name] for name in left[net]], widths, vias)
        lines[start:end] = [join_block(head, kept)] + [""] * (end - start - 1)
        print(f"WIRES pruned {net}: {len(paths)} paths, {removed} cut, {len(kept)} kept, "
              f"for {len(left[net])} pins that left ({', '.join(left[net])})")
    open(out_def, "w").writelines(lines)

    # BRANCHES
    # A net with no wires left is routed whole. Otherwise each group of pins that its wires do not join gets a
    # branch from the pin nearest the largest group to that group's nearest pin.
    blocks = net_blocks(lines)
    routed = branches = 0
    with open(plan, "w") as out:
        for net in sorted(pins):
            if net not in blocks:
                fail(f"{net} is not in {edit_def}")
            start, end = blocks[net]
            head, paths = split_block("".join(lines[start:end]))
            if len(pins[net]) < 2:
                continue
            if not paths:
                out.write(f"route {net}\n")
                routed += 1
                continue
            groups = components(paths, pins[net], widths, vias)
            for group in groups[1:]:
                pairs = sorted((abs(centre(boxes[a])[0] - centre(boxes[b])[0])
                                + abs(centre(boxes[a])[1] - centre(boxes[b])[1]), a, b)
                               for a in group for b in groups[0])
                gap, source, target = pairs[0]
                others = [b for _, a, b in pairs[1:] if a == source][:4]
                out.write(f"branch {net} {source} {target} {gap / 1000:.1f} {' '.join(others)}\n")
                branches += 1
    print(f"WIRES {len(left)} nets pruned into {out_def}; {routed} nets to route whole and {branches} branches in {plan}")


# SPLICE
def command_splice(pruned_def, branch_def, branches, tech_lef, out_def, skip="-"):
    _, vias = read_tech(tech_lef, [pruned_def])
    left_out = set(open(skip).read().split()) if skip != "-" else set()
    joins = {}
    for line in open(branches):
        words = line.split()
        if words and words[0] not in left_out:
            joins[words[0]] = words[1]
    branch_lines = open(branch_def).readlines()
    branch_blocks = net_blocks(branch_lines)
    lines = open(pruned_def).readlines()
    blocks = net_blocks(lines)
    for net in sorted(left_out & set(blocks)):
        start, end = blocks[net]
        head, _ = split_block("".join(lines[start:end]))
        lines[start:end] = [join_block(head, [])] + [""] * (end - start - 1)
        print(f"WIRES {net} loses its wires, to be routed again whole")
    added = defaultdict(list)
    for branch, net in joins.items():
        if branch not in branch_blocks:
            fail(f"the routed branches have no net {branch}")
        start, end = branch_blocks[branch]
        head, paths = split_block("".join(branch_lines[start:end]))
        if not paths:
            fail(f"{branch} was not routed")
        added[net].extend(paths)
    for net, paths in sorted(added.items()):
        if net not in blocks:
            fail(f"{net} is not in {pruned_def}")
        start, end = blocks[net]
        head, old = split_block("".join(lines[start:end]))
        # A branch that lands on its net's own via at a pin would put a second via of another shape on it, so
        # such a via is left out: the one there already joins the layers
        landed = {(path[0],) + tuple(path[2:4]) for path in old if len(path) == 6 and path[-1] in vias}
        new = [path for path in paths if not (len(path) == 6 and path[-1] in vias and (path[0],) + tuple(path[2:4]) in landed)]
        dropped = len(paths) - len(new)
        lines[start:end] = [join_block(head, old + new)] + [""] * (end - start - 1)
        print(f"WIRES spliced {net}: {len(old)} paths kept, {len(new)} added"
              + (f", {dropped} vias left out on its own vias" if dropped else ""))
    open(out_def, "w").writelines(lines)
    print(f"WIRES {len(joins)} branches on {len(added)} nets spliced into {out_def}")


# REPAIR
# The nets of the branches that a violation names are routed again: a branch to the next pin of its net, a whole
# net as it was, and the routed wires of both are left out of the next splice.
def command_repair(plan, branches, report, changed_nets, out_plan, skip):
    text = open(report).read()
    named = set()
    alone = set()
    for sources in re.findall(r"srcs: (.*)", text):
        nets = [source.split(":", 1)[1] for source in sources.split() if source.startswith("net:")]
        named.update(nets)
        if len(sources.split()) == 1:
            alone.update(nets)
    by_net = {}
    for line in open(branches):
        words = line.split()
        if words:
            by_net.setdefault(words[1], []).append(words[0])
    # A changed net that the edit left wired, such as a spare tie beside a new pin, is routed again whole
    changed = set(open(changed_nets).read().split())
    planned = {line.split()[1] for line in open(plan) if line.strip()}
    again = [f"route {net}" for net in sorted(named & changed - planned)]
    left_out = sorted(named & changed - planned)
    for line in open(plan):
        words = line.split()
        if not words or words[1] not in named:
            continue
        left_out.extend(by_net.get(words[1], []))
        # A fault of the net's own wires alone, or a branch with no other pin to go to, has the net routed whole
        if words[0] == "branch" and words[5:] and words[1] not in alone:
            again.append(" ".join(words[:3] + [words[5], "0.0"] + words[6:]))
        elif words[0] == "branch":
            again.append(f"route {words[1]}")
            left_out.append(words[1])
        else:
            again.append(line.strip())
    open(out_plan, "w").write("".join(f"{line}\n" for line in again))
    open(skip, "w").write("".join(f"{name}\n" for name in left_out))
    print(f"WIRES {len(again)} nets to route again, {len(left_out)} routed branches left out")


# COMPARISON
# Nets whose wires differ between the start and the final layout, against the edit's list, and the layers of the
# wires that were added or taken away
HELD = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def command_compare(start_def, final_def, changed, tech_lef):
    _, vias = read_tech(tech_lef, [start_def])
    cut = {name: f"Via{pair[0][-1]}" for name, pair in vias.items() if pair[0].startswith("Metal")}
    listed = set(open(changed).read().split())
    start_lines = open(start_def).readlines()
    final_lines = open(final_def).readlines()
    start_blocks = net_blocks(start_lines)
    final_blocks = net_blocks(final_lines)
    rerouted = []
    layers = defaultdict(lambda: [0, 0])
    faults = 0
    for net in sorted(set(start_blocks) | set(final_blocks)):
        before = split_block("".join(start_lines[slice(*start_blocks[net])]))[1] if net in start_blocks else []
        after = split_block("".join(final_lines[slice(*final_blocks[net])]))[1] if net in final_blocks else []
        old = sorted(" ".join(path) for path in before)
        new = sorted(" ".join(path) for path in after)
        if old == new:
            continue
        rerouted.append(net)
        if net not in listed:
            print(f"WIRES FAIL {net} was rerouted, but the edit did not change it")
            faults += 1
        for sign, paths in ((0, set(new) - set(old)), (1, set(old) - set(new))):
            for path in paths:
                words = path.split()
                layer = cut.get(words[-1], words[0]) if words[-1] in vias else words[0]
                layers[layer][sign] += 1
                if sign == 0 and layer in HELD:
                    print(f"WIRES FAIL {net} has a new wire on the held layer {layer}")
                    faults += 1
    for layer, (added, removed) in sorted(layers.items()):
        print(f"WIRES layer {layer}: {added} paths added, {removed} removed")
    print(f"FIGURE nets_changed {len(listed)}")
    print(f"FIGURE nets_rerouted {len(rerouted)}")
    print(f"FIGURE layers_changed {' '.join(sorted(layers))}")
    if faults:
        print(f"WIRES FAILED with {faults} faults")
        sys.exit(1)
    print("WIRES PASSED")


if __name__ == "__main__":
    commands = {"prune": (command_prune, [6]), "splice": (command_splice, [5, 6]), "repair": (command_repair, [6]),
                "compare": (command_compare, [4])}
    if len(sys.argv) < 2 or sys.argv[1] not in commands or len(sys.argv) - 2 not in commands[sys.argv[1]][1]:
        fail(f"usage: {sys.argv[0]} prune|splice FILES...")
    command, _ = commands[sys.argv[1]]
    command(*sys.argv[2:])
