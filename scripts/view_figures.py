#!/usr/bin/env python3
# ============================================================================
# view_figures.py : clock and output figures of a stepping's timing models
# ============================================================================
#
#   python3 scripts/view_figures.py build/views/<stepping>
#
# Reads mme_SS.lib, mme_TT.lib and mme_FF.lib as written by `make views` and
# prints, for each corner, the insertion delay of a rising edge of each clock
# (min_clock_tree_path to max_clock_tree_path) and the range of the
# clock-to-output delays at the smallest load of the tables (the first entry
# of cell_rise and cell_fall), per related clock. A missing file, clock or
# arc is an error, never an empty row.

import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("core_clk", "ctrl_clk")


def fail(message):
    print(f"view_figures: {message}", file=sys.stderr)
    sys.exit(1)


def figures(path):
    """Insertion (min, max) and clock-to-output (min, max) per clock."""
    text = path.read_text()
    insertion = {}
    outputs = {}
    pin = None
    # Each pin group, then each timing group within it, in file order.
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        pin, body = pin_match.group(1), pin_match.group(2)
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            group = timing.group(1)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else ""
            rise = re.search(r'cell_rise\([^)]*\)\s*\{.*?values\("\s*([-0-9.eE]+)', group, re.S)
            fall = re.search(r'cell_fall\([^)]*\)\s*\{.*?values\("\s*([-0-9.eE]+)', group, re.S)
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if not rise:
                    fail(f"{path}: {pin} {kind} has no cell_rise")
                insertion.setdefault(pin, {})[kind] = float(rise.group(1))
            elif kind in ("rising_edge", "falling_edge"):
                related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
                if not related or not rise or not fall:
                    fail(f"{path}: output {pin} has an arc without related pin or delays")
                values = outputs.setdefault(related.group(1), [])
                values += [float(rise.group(1)), float(fall.group(1))]
    return insertion, outputs


def main():
    if len(sys.argv) != 2:
        fail("usage: view_figures.py <views folder>")
    views = Path(sys.argv[1])
    print(f"{'corner':6} {'clock':9} {'insertion (ps)':>16} {'clock to output (ps)':>22} outputs")
    for corner in CORNERS:
        lib = views / f"mme_{corner}.lib"
        if not lib.is_file():
            fail(f"{lib} is missing")
        insertion, outputs = figures(lib)
        for clock in CLOCKS:
            arcs = insertion.get(clock, {})
            if set(arcs) != {"min_clock_tree_path", "max_clock_tree_path"}:
                fail(f"{lib}: {clock} lacks a clock tree path")
            if clock not in outputs:
                fail(f"{lib}: no output is timed from {clock}")
            delays = outputs[clock]
            print(f"{corner:6} {clock:9} "
                  f"{arcs['min_clock_tree_path']:7.1f}-{arcs['max_clock_tree_path']:<7.1f} "
                  f"{min(delays):11.1f}-{max(delays):<9.1f} {len(delays) // 2}")


if __name__ == "__main__":
    main()
