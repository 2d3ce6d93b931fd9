#!/usr/bin/env python3
"""Port figures of the hand-off timing models, one column per corner.

Run as: scripts/handoff_figures.py HANDOFF_DIR, where HANDOFF_DIR holds the xpic_tx_CORNER.lib
models that 'make handoff' writes. It prints, for each corner:

- the insertion of each clock, the least min_clock_tree_path and the largest
  max_clock_tree_path value of its pin;
- for each input group, the largest setup and the largest hold value over every pin and
  every entry of its tables;
- for each output group, the least and the largest clock to output over every pin, read
  at the first clock slew of each table and interpolated to the load given (20 fF).

It fails on a missing model, a group with no pins, or a table that it cannot read.
"""

import re
import sys
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
LOAD_PF = 0.020
INPUT_GROUPS = [("modulator inputs", "mod_"), ("observation inputs", "obs_"), ("register port inputs", "reg_")]
OUTPUT_GROUPS = [("DAC outputs", "dac_"), ("register port outputs", "reg_")]
CLOCKS = ["clk_dsp", "clk_reg"]


def fail(text):
    print(f"handoff_figures: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def parse_groups(text):
    """A Liberty text as nested (kind, name, attributes, children) tuples."""
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{};]|[^\s{};]+(?:\s*\([^)]*\))?', re.sub(r"\\\n", " ", text))
    root = ("root", "", {}, [])
    stack = [root]
    statement = []
    for token in tokens:
        if token == "{":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*\((.*)\)\s*$", head, re.S)
            if not match:
                fail(f"unread group head '{head[:60]}'")
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            if len(stack) == 1:
                fail("unbalanced braces")
            stack.pop()
            statement = []
        elif token == ";":
            head = " ".join(statement)
            match = re.match(r"(\w+)\s*:\s*(.*)$", head, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2).strip().strip('"')
            else:
                match = re.match(r"(\w+)\s*\((.*)\)\s*$", head, re.S)
                if match:
                    stack[-1][2][match.group(1)] = match.group(2)
            statement = []
        else:
            statement.append(token)
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def table_rows(group):
    """The values of a table as rows, with index_1 and index_2 (empty for a scalar)."""
    values = group[2].get("values")
    if values is None:
        fail(f"table {group[0]} without values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
    if not rows or not all(rows):
        fail(f"table {group[0]} with unread values '{values[:60]}'")
    return rows, numbers(group[2].get("index_1", "")), numbers(group[2].get("index_2", ""))


def at_load(group):
    """Clock to output at the first clock slew, interpolated to LOAD_PF over index_2."""
    rows, index_1, index_2 = table_rows(group)
    row = rows[0]
    if len(row) == 1:
        return row[0]
    loads = index_2 if len(index_2) == len(row) else index_1
    if len(loads) != len(row):
        fail(f"table {group[0]} whose indices do not match its values")
    for k in range(len(loads) - 1):
        if loads[k] <= LOAD_PF <= loads[k + 1] or k == len(loads) - 2:
            span = loads[k + 1] - loads[k]
            return row[k] + (row[k + 1] - row[k]) * (LOAD_PF - loads[k]) / span
    return row[0]


def figures(path):
    root = parse_groups(path.read_text())
    cells = [group for library in root[3] for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells, expected one")
    pins = {}
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1]] = group
        elif group[0] == "bus":
            for pin in group[3]:
                if pin[0] == "pin":
                    pins[pin[1]] = pin
    result = {}
    for clock in CLOCKS:
        if clock not in pins:
            fail(f"{path}: no pin {clock}")
        low, high = [], []
        for timing in pins[clock][3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "")
            for table in timing[3]:
                values = [value for row in table_rows(table)[0] for value in row]
                if kind == "min_clock_tree_path":
                    low.extend(values)
                elif kind == "max_clock_tree_path":
                    high.extend(values)
        if not low or not high:
            fail(f"{path}: no clock tree arcs on {clock}")
        result[f"``{clock}`` insertion, min to max"] = f"{min(low):.3f} to {max(high):.3f}"
    for label, prefix in INPUT_GROUPS:
        setup, hold = [], []
        for name, pin in pins.items():
            if not name.startswith(prefix) or pin[2].get("direction") != "input":
                continue
            for timing in pin[3]:
                if timing[0] != "timing":
                    continue
                kind = timing[2].get("timing_type", "")
                values = [value for table in timing[3] for row in table_rows(table)[0] for value in row]
                if kind.startswith("setup"):
                    setup.extend(values)
                elif kind.startswith("hold"):
                    hold.extend(values)
        if not setup or not hold:
            fail(f"{path}: no setup or hold arcs on the {label}")
        result[f"{label}, worst setup and hold"] = f"{max(setup):.3f}, {max(hold):.3f}"
    for label, prefix in OUTPUT_GROUPS:
        delays = []
        for name, pin in pins.items():
            if not name.startswith(prefix) or pin[2].get("direction") != "output":
                continue
            for timing in pin[3]:
                if timing[0] != "timing" or timing[2].get("timing_type", "combinational").startswith(("setup", "hold")):
                    continue
                for table in timing[3]:
                    if table[0] in ("cell_rise", "cell_fall"):
                        delays.append(at_load(table))
        if not delays:
            fail(f"{path}: no clock to output arcs on the {label}")
        result[f"{label}, clock to output"] = f"{min(delays):.3f} to {max(delays):.3f}"
    return result


def main():
    if len(sys.argv) != 2:
        fail("usage: handoff_figures.py HANDOFF_DIR")
    folder = Path(sys.argv[1])
    columns = {}
    for corner in CORNERS:
        path = folder / f"xpic_tx_{corner}.lib"
        if not path.is_file():
            fail(f"no model {path}")
        columns[corner] = figures(path)
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - figure, ns")
    for corner in CORNERS:
        print(f"     - {corner}")
    for row in columns[CORNERS[0]]:
        print(f"   * - {row}")
        for corner in CORNERS:
            print(f"     - {columns[corner][row]}")


if __name__ == "__main__":
    main()
