"""Compares two abstract views (LEF) of a block statement by statement, in any order.

Usage: compare_lef.py [--list-layout] REFERENCE.lef VIEW.lef

Each statement is read with the place it stands in: the macro, the pin or the obstruction, and the layer that its
shapes are on, so a shape that moves to another pin or layer is a difference even where the line itself is kept.
The statements are compared as multisets, since the view writer may order pins and shapes differently from one
database to the next. Prints LEF SAME with the counts, or LEF FAIL with the first differences, and exits 1 on a
difference, on a file that can't be read, or on a view with no macro. With --list-layout, for a block laid out
afresh, the statements that follow its wiring (the obstructions and the pins' antenna figures) may differ: their
differences are listed as LEF LAYOUT lines, counted by kind, and the rest (outline, pins, their shapes and layers)
must be the same.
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


def main():
    args = sys.argv[1:]
    layout = args[:1] == ["--list-layout"]
    args = args[1:] if layout else args
    if len(args) != 2:
        print("LEF FAIL usage: compare_lef.py [--list-layout] REFERENCE.lef VIEW.lef")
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
