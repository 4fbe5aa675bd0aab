#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "L_HI", "L_LO"}

CLASSES = [
    ("logic", "synthesized logic"),
    ("synth_buffer", "synthesis buffers"),
    ("scan_stitch", "scan stitching (port buffers, lockup latch)"),
    ("scan_enable", "scan-enable tree"),
    ("port", "port buffers"),
    ("tie", "tie cells"),
    ("repair_design", "design repair buffers (fanout, load, slew)"),
    ("repair_timing", "timing repair (buffers, rebuilt logic)"),
    ("clock_tree", "clock tree"),
    ("clock_trunk", "clock trunks and balance buffers"),
    ("sram_clock", "SRAM clock delay buffers"),
    ("hold_sram", "hold cells, SRAM inputs"),
    ("hold_other", "hold cells, other inputs"),
    ("antenna", "antenna diodes"),
    ("other", "other"),
]


def name_key(name):
    return name.replace("\\", "")


def synthesized(path):
    cells = {}
    for line in open(path):
        match = re.match(r"\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", line)
        if match:
            cells[name_key(match.group(2))] = match.group(1)
    return cells


def read_def(path):
    text = open(path).read()
    components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    cells = {name_key(name): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
    loads = defaultdict(list)
    if "\nNETS" in text:
        nets = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
        for block in nets.split(";"):
            pins = [(name_key(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0])]
            drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst in cells]
            for driver in drivers:
                loads[driver] += [(inst, pin) for inst, pin in pins if inst != driver and inst in cells]
    return cells, loads


def hold_target(name, cells, loads, seen=None):
    seen = seen or set()
    for inst, pin in loads.get(name, []):
        if inst in seen:
            continue
        seen.add(inst)
        if inst.startswith("hold"):
            if hold_target(inst, cells, loads, seen) == "hold_sram":
                return "hold_sram"
        elif cells[inst].startswith("RM_"):
            return "hold_sram"
    return "hold_other"


def classify(name, master, synth, cells, loads):
    if master.startswith("RM_") or master.startswith("sg13g2_fill") or name.startswith("FILLER"):
        return None
    if name in synth:
        if master.startswith("sg13g2_buf"):
            return "synth_buffer"
        return "logic"
    prefixes = [
        ("scan_enable_", "scan_enable"),
        ("scan_in_buffer", "scan_stitch"),
        ("scan_out_buffer", "scan_stitch"),
        ("scan_lockup", "scan_stitch"),
        ("clkbuf", "clock_tree"),
        ("clkload", "clock_tree"),
        ("clk_trunk", "clock_trunk"),
        ("axi_clk_trunk", "clock_trunk"),
        ("axi_clk_delay", "clock_trunk"),
        ("input", "port"),
        ("output", "port"),
        ("fanout", "repair_design"),
        ("load", "repair_design"),
        ("max_", "repair_design"),
        ("wire", "repair_design"),
        ("split", "repair_design"),
        ("rebuffer", "repair_timing"),
        ("remap", "repair_timing"),
        ("clone", "repair_timing"),
        ("gate_clone", "repair_timing"),
        ("ANTENNA", "antenna"),
    ]
    if name.startswith("hold"):
        return hold_target(name, cells, loads)
    if "_CLK_delay_" in name:
        return "sram_clock"
    if master in ("sg13g2_tielo", "sg13g2_tiehi"):
        return "tie"
    if master == "sg13g2_antennanp":
        return "antenna"
    for prefix, kind in prefixes:
        if name.startswith(prefix):
            return kind
    return "other"


USAGE = "usage: cell_growth.py SYNTHESIZED_NETLIST STAGE_DEF [STAGE_DEF ...]"


def main():
    if len(sys.argv) < 3:
        sys.exit(USAGE)
    synth = synthesized(sys.argv[1])
    if not synth:
        sys.exit("cell_growth: no cells read from %s" % sys.argv[1])
    columns = [("synthesis", Counter())]
    for name, master in synth.items():
        kind = classify(name, master, synth, {}, {})
        if kind:
            columns[0][1][kind] += 1
    unread = []
    for path in sys.argv[2:]:
        cells, loads = read_def(path)
        if not cells:
            sys.exit("cell_growth: no components in %s" % path)
        counts = Counter()
        for name, master in cells.items():
            kind = classify(name, master, synth, cells, loads)
            if kind:
                counts[kind] += 1
                if kind == "other":
                    unread.append(name)
        stage = re.sub(r"^.*\.(\w+)\.def$", r"\1", path)
        columns.append((stage, counts))

    width = max(len(label) for _, label in CLASSES) + 2
    rule = "=" * width + "".join("  " + "=" * 11 for _ in columns)
    print(rule)
    print("Class".ljust(width) + "".join("  " + stage.rjust(11) for stage, _ in columns))
    print(rule)
    for kind, label in CLASSES:
        values = [counts[kind] for _, counts in columns]
        if any(values):
            print(label.ljust(width) + "".join("  " + str(value).rjust(11) for value in values))
    print("Total".ljust(width) + "".join("  " + str(sum(counts.values())).rjust(11) for _, counts in columns))
    print(rule)
    if unread:
        print("\nCells of no class: %d, such as %s" % (len(unread), ", ".join(sorted(unread)[:5])))


if __name__ == "__main__":
    main()
