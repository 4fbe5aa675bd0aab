#!/usr/bin/env python3
import csv
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TWO_PORT = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SINGLE_PORT = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CLOCK NETWORK
# The clock network is recognized by the names that the tree builder and the clock stage give their cells:
# tree buffers and inverters (clkbuf_*, clkload*), the trunk buffers of each clock (clk_trunk_*,
# axi_clk_trunk_*), and the delay buffers in front of the SRAM clock pins and on the AXI4-Lite clock
# (*_CLK_delay_*, *clock_delay_*, axi_clk_delay_*), together with every clock gate by its cell. The switching
# power of a clock net is reported on its driver, so the charge of the flop and SRAM clock pins counts here. The
# internal energy of those pins stays with the flops and SRAMs.
CLOCK_GATES = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
CLOCK_NAMES = re.compile(r"^clkbuf_|^clkload|(^|_)clk_trunk_\d+$|(_CLK|clock|^axi_clk)_delay_\d+$")

GROUPS = [
    ("two_port", "two-port SRAMs"),
    ("single_port", "single-port SRAMs"),
    ("clock", "clock network"),
    ("logic", "logic"),
]


def group_of(instance, cell):
    if cell == TWO_PORT:
        return "two_port"
    if cell == SINGLE_PORT:
        return "single_port"
    if cell in CLOCK_GATES or CLOCK_NAMES.search(instance):
        return "clock"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_split.py instances.tsv")
    path = sys.argv[1]
    power = {group: 0.0 for group, _ in GROUPS}
    cells = {group: 0 for group, _ in GROUPS}
    try:
        with open(path, newline="") as table:
            rows = csv.reader(table, delimiter="\t")
            header = next(rows, None)
            if header != COLUMNS:
                sys.exit(f"power_split.py: {path} does not start with the columns {' '.join(COLUMNS)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(COLUMNS):
                    sys.exit(f"power_split.py: {path} line {number} has {len(row)} columns")
                try:
                    total = float(row[5])
                except ValueError:
                    sys.exit(f"power_split.py: {path} line {number} has no number for total_w")
                group = group_of(row[0], row[1])
                power[group] += total
                cells[group] += 1
    except OSError as error:
        sys.exit(f"power_split.py: {error}")
    if sum(cells.values()) == 0:
        sys.exit(f"power_split.py: {path} lists no instance")

    print(path)
    print(f"  {'group':<20} {'mW':>8} {'cells':>8}")
    for group, label in GROUPS:
        print(f"  {label:<20} {power[group] * 1e3:8.2f} {cells[group]:8d}")
    print(f"  {'total':<20} {sum(power.values()) * 1e3:8.2f} {sum(cells.values()):8d}")


if __name__ == "__main__":
    main()
