"""Compares two abstract views (LEF) of a block statement by statement, in any order.

Usage: compare_lef.py [--list-layout | --pin-order] REFERENCE.lef VIEW.lef

Each statement is read with the place it stands in: the macro, the pin or the obstruction, and the layer that its
shapes are on, so a shape that moves to another pin or layer is a difference even where the line itself is kept.
The statements are compared as multisets, since the view writer may order pins and shapes differently from one
database to the next. Prints LEF SAME with the counts, or LEF FAIL with the first differences, and exits 1 on a
difference, on a file that can't be read, or on a view with no macro. With --list-layout, for a block laid out
afresh, the statements that follow its wiring (the obstructions and the pins' antenna figures) may differ: their
differences are listed as LEF LAYOUT lines, counted by kind, and the rest (outline, pins, their shapes and layers)
must be the same.

With --pin-order, for a block of its own outline that keeps the reference's pins, only the signal pins are compared:
the same names, directions, layers and shape sizes, each on the same edge, and in the same order along each edge.
Prints LEF ORDER SAME with the counts by edge, or LEF FAIL with the first differences.
"""
import collections
import sys

BLOCKS = {"MACRO", "PIN", "PORT", "OBS"}


def statements(path):
    """The multiset of (macro, pin or OBS, layer, statement) of a LEF file, and the counts of pins and shapes."""
    found = collections.Counter()
    macro = pin = layer = None
    pins = shapes = 0
    with open(path) as lef:
        text = lef.read()
    for raw in text.replace(";", " ;\n").splitlines():
        words = raw.split()
        if not words or words[0] == "#":
            continue
        line = " ".join(words)
        head = words[0]
        if head == "MACRO":
            macro, pin, layer = words[1], None, None
        elif head == "PIN" and macro:
            pin, layer = words[1], None
            pins += 1
        elif head == "OBS" and macro:
            pin, layer = "OBS", None
        elif head == "LAYER" and pin:
            layer = words[1]
        elif head == "END" and len(words) > 1 and words[1] == macro:
            macro = pin = layer = None
        elif head == "END" and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif head == "END" and pin == "OBS":
            pin = layer = None
        elif head in ("RECT", "POLYGON"):
            shapes += 1
        found[(macro or "", pin or "", layer or "", line)] += 1
    if pins == 0 and not any(key[0] for key in found):
        raise ValueError(f"{path} holds no macro")
    return found, pins, shapes


def follows_layout(key):
    """A statement that a block laid out afresh may change: an obstruction, or a pin's antenna figure."""
    return key[1] == "OBS" or key[3].startswith("ANTENNA")


def signal_pins(path):
    """Each signal pin's direction, layer, shape size, edge and place along it, and the macro's size."""
    with open(path) as lef:
        text = lef.read()
    size = None
    pins = {}
    pin = None
    for raw in text.replace(";", " ;\n").splitlines():
        words = raw.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            pin["shapes"].append((layer, x1, y1, x2, y2))
        elif pin and words[0] == "END" and words[1:2] == [pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                pins[pin["name"]] = pin
            pin = None
    if size is None or not pins:
        raise ValueError(f"{path} holds no macro size or no signal pin")
    width, height = size
    for pin in pins.values():
        if len(pin["shapes"]) != 1:
            raise ValueError(f"{path}: pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        edges = {"left": x1, "right": width - x2, "bottom": y1, "top": height - y2}
        edge = min(edges, key=edges.get)
        if edges[edge] > 0.01:
            raise ValueError(f"{path}: pin {pin['name']} does not touch an edge")
        along = (y1 + y2) / 2 if edge in ("left", "right") else (x1 + x2) / 2
        pin.update(layer=layer, edge=edge, along=along, size=(round(x2 - x1, 3), round(y2 - y1, 3)))
    return pins


def compare_pin_order(reference_path, view_path):
    """Same signal pins on the same edges in the same order; prints the result and returns the exit status."""
    try:
        reference = signal_pins(reference_path)
        view = signal_pins(view_path)
    except (OSError, ValueError, IndexError) as error:
        print(f"LEF FAIL cannot read the views: {error}")
        return 1
    faults = []
    for name in sorted(set(reference) ^ set(view)):
        faults.append(f"pin {name} only in {reference_path if name in reference else view_path}")
    for name in sorted(set(reference) & set(view)):
        for key in ("direction", "layer", "edge", "size"):
            if reference[name][key] != view[name][key]:
                faults.append(f"pin {name}: {key} {reference[name][key]} in the reference, {view[name][key]} in the view")
    counts = {}
    for edge in ("left", "right", "bottom", "top"):
        order = {}
        for label, pins in (("reference", reference), ("view", view)):
            on_edge = [pin for pin in pins.values() if pin["edge"] == edge]
            order[label] = [pin["name"] for pin in sorted(on_edge, key=lambda pin: pin["along"])]
        counts[edge] = len(order["view"])
        if order["reference"] != order["view"]:
            first = next((index for index, (a, b) in enumerate(zip(order["reference"], order["view"])) if a != b),
                         min(len(order["reference"]), len(order["view"])))
            faults.append(f"{edge} edge: order differs from place {first + 1}")
    if faults:
        for fault in faults[:10]:
            print(f"LEF FAIL {fault}")
        print(f"LEF FAIL {len(faults)} differences in the pins of {view_path} against {reference_path}")
        return 1
    print("LEF ORDER SAME " + ", ".join(f"{count} pins {edge}" for edge, count in counts.items())
          + f", as {reference_path}")
    return 0


def main():
    args = sys.argv[1:]
    if args[:1] == ["--pin-order"] and len(args) == 3:
        return compare_pin_order(args[1], args[2])
    layout = args[:1] == ["--list-layout"]
    args = args[1:] if layout else args
    if len(args) != 2:
        print("LEF FAIL usage: compare_lef.py [--list-layout | --pin-order] REFERENCE.lef VIEW.lef")
        return 1
    try:
        reference, ref_pins, ref_shapes = statements(args[0])
        view, pins, shapes = statements(args[1])
    except (OSError, ValueError, IndexError) as error:
        print(f"LEF FAIL cannot read the views: {error}")
        return 1
    missing = reference - view
    extra = view - reference
    if layout:
        listed = collections.Counter()
        for label, diff in (("only in the reference", missing), ("only in the view", extra)):
            for key, count in diff.items():
                if follows_layout(key):
                    kind = "obstruction" if key[1] == "OBS" else key[3].split()[0]
                    listed[(label, kind)] += count
        for (label, kind), count in sorted(listed.items()):
            print(f"LEF LAYOUT {count} {kind} statements {label}")
        missing = collections.Counter({key: count for key, count in missing.items() if not follows_layout(key)})
        extra = collections.Counter({key: count for key, count in extra.items() if not follows_layout(key)})
    if missing or extra:
        for label, diff in (("only in the reference", missing), ("only in the view", extra)):
            for (macro, pin, layer, line), count in sorted(diff.items())[:10]:
                print(f"LEF FAIL {label}: {macro} {pin} {layer}: {line}" + (f" (x{count})" if count > 1 else ""))
        print(f"LEF FAIL {sum(missing.values())} statements only in {args[0]}, "
              f"{sum(extra.values())} only in {args[1]}")
        return 1
    if layout:
        kept = sum(count for key, count in view.items() if not follows_layout(key))
        print(f"LEF SAME outline and pins: {kept} statements, {pins} pins, as {args[0]}")
        return 0
    print(f"LEF SAME {sum(view.values())} statements, {pins} pins and {shapes} shapes, as {args[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
