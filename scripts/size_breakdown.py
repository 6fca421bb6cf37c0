#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO = re.compile(r"^(fakeram7_|fakeregfile_|dbf_tile$)")

# UNITS
# Every unit instance of the level's own module must match exactly one row, and every row
# must find its instances. Leaf cells of the module itself form the last row.
TILE_UNITS = [
    ("u_input", r"u_input", 1, "input registers, window check, snapshot"),
    ("u_clear", r"u_clear", 1, "RAM clear counter"),
    ("u_write_port", r"u_write_port", 1, "transfer capture, shadow writes, bank swaps"),
    ("u_filter", r"u_filter", 1, "six tap products, branch sum, coefficient registers"),
    ("u_history_ram", r"u_history_ram", 1, "history macro"),
    ("u_coef_ram", r"u_coef_ram", 1, "coefficient macro"),
    ("u_fft", r"u_fft", 1, "twiddle products, 60 words of feedback delay"),
    ("u_reorder", r"u_reorder", 1, "reorder addresses, frame parity"),
    ("u_reorder_ram", r"u_reorder_ram", 1, "reorder macro"),
    ("u_weighting", r"u_weighting", 1, "complex multiply-accumulate, weight copies, operands"),
    ("u_weight_ram", r"u_weight_ram", 1, "two weight macros"),
    ("u_correlator", r"u_correlator", 1, "tone product, four 44-bit accumulators"),
    ("u_tx", r"u_tx", 1, "two stages of the 104-bit transmit bus"),
]

TOP_UNITS = [
    ("u_tile0 to u_tile7", r"u_tile[0-7]", 8, "tiles, black boxes here"),
    ("u_correction", r"u_correction", 1, "two 27x24 multipliers, result buffer, gain store"),
    ("u_update_engine", r"u_update_engine", 1, "four 16x16 multipliers, beat pipeline, write registers"),
    ("u_tone_ref", r"u_tone_ref", 1, "256-entry tone table in logic, phase accumulator"),
    ("u_steer_ram", r"u_steer_ram", 1, "steering macro, SECDED encode and correct, clear"),
    ("u_regfile", r"u_regfile", 1, "settings, status, counters, read multiplexer"),
    ("u_array_sum", r"u_array_sum", 1, "row captures, pair sums, carry-save chain"),
    ("u_row_drive0 to 3", r"u_row_drive[0-3]", 4, "row copies of the write port, tone and settings"),
    ("u_apb_slave", r"u_apb_slave", 1, "pclk half of the APB bridge"),
    ("u_bridge_clk", r"u_bridge_clk", 1, "clk half of the bridge, reset stretch"),
    ("synchronizers", r"u_(rst|preset_pclk|preset_clk)_sync", 3, "rst_n and presetn synchronizers"),
    ("lockup latches", r"u_lockup_tile[0-7]_[0-3]", 24, "latches at the scan joints"),
]

OWN_USE = {
    "dbf_tile": "scan_out tie-off",
    "dbf_top": "column-end bus stages, reset register, error capture",
}


def fail(message):
    print(f"size_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# HIERARCHICAL FIGURES
class Hierarchy:
    def __init__(self, stat_path):
        stat = read_json(stat_path)
        try:
            self.modules = {plain(name): figures for name, figures in stat["modules"].items()}
            self.design = stat["design"]
        except (KeyError, AttributeError):
            fail(f"{stat_path} has no modules or design section")
        self.cache = {}

    def number(self, module, key):
        try:
            value = self.modules[module][key]
        except KeyError:
            fail(f"module {module} has no figure {key}")
        if not isinstance(value, (int, float)):
            fail(f"module {module}: {key} is not a number")
        return value

    def leaf_counts(self, types):
        cells = flops = macros = 0
        for cell_type, count in types.items():
            if not isinstance(count, int):
                fail(f"count of {cell_type} is not a number")
            cells += count
            flops += count if FLOP.match(cell_type) else 0
            macros += count if MACRO.match(cell_type) else 0
        return cells, flops, macros

    def figures(self, module):
        """Cells, flops, macros and area of one module with everything below it."""
        if module not in self.cache:
            types = self.modules[module].get("num_cells_by_type")
            if not isinstance(types, dict):
                fail(f"module {module} has no cell types")
            leaves = {t: n for t, n in types.items() if t not in self.modules}
            cells, flops, macros = self.leaf_counts(leaves)
            for sub, count in types.items():
                if sub in self.modules:
                    sub_cells, sub_flops, sub_macros, _ = self.figures(sub)
                    cells += count * sub_cells
                    flops += count * sub_flops
                    macros += count * sub_macros
            self.cache[module] = (cells, flops, macros, self.number(module, "area"))
        return self.cache[module]


def breakdown(level, design, units):
    hierarchy = Hierarchy(Path(level) / "stat.json")
    netlist = read_json(Path(level) / "units.json")
    if design not in hierarchy.modules:
        fail(f"{design} is missing from {level}/stat.json")
    try:
        cells = netlist["modules"][design]["cells"]
    except KeyError:
        fail(f"{design} has no cells in {level}/units.json")

    matched = {label: [] for label, _, _, _ in units}
    unmatched = []
    own = {}
    for instance, cell in cells.items():
        cell_type = cell.get("type", "")
        if cell_type not in hierarchy.modules and not MACRO.match(cell_type):
            own[cell_type] = own.get(cell_type, 0) + 1
            continue
        rows = [label for label, pattern, _, _ in units if re.fullmatch(pattern, instance)]
        if len(rows) == 1:
            matched[rows[0]].append((instance, cell_type))
        else:
            unmatched.append(f"{instance} ({cell_type}, {len(rows)} rows)")

    for label, _, expected, _ in units:
        if not matched[label]:
            fail(f"{design}: unit {label} is missing")
        if len(matched[label]) != expected:
            names = ", ".join(instance for instance, _ in matched[label])
            fail(f"{design}: unit {label} should have {expected} instances, has {names}")
    if unmatched:
        fail(f"{design}: instances without exactly one row: {', '.join(unmatched)}")

    rows = []
    for label, _, _, use in units:
        found = matched[label]
        total = [0, 0, 0, 0.0]
        for instance, cell_type in found:
            if cell_type in hierarchy.modules:
                figures = hierarchy.figures(cell_type)
            else:
                figures = (1, 0, 1, 0.0)
            total = [a + b for a, b in zip(total, figures)]
        # A black box at this level has no area in synthesis.
        if not any(cell_type in hierarchy.modules for _, cell_type in found):
            total[3] = None
        rows.append((label, *total, use))

    # The module's area covers everything below it, so its own logic takes the remainder.
    own_cells, own_flops, own_macros = hierarchy.leaf_counts(own)
    design_cells, design_flops, design_macros, design_area = hierarchy.figures(design)
    own_area = design_area - sum(row[4] or 0.0 for row in rows)
    rows.append((f"{design} own logic", own_cells, own_flops, own_macros, own_area, OWN_USE[design]))

    summed = [sum(row[i] for row in rows) for i in (1, 2, 3)]
    if summed != [design_cells, design_flops, design_macros] or own_area < 0:
        fail(f"{design}: the rows sum to {summed}, the hierarchy to "
             f"{[design_cells, design_flops, design_macros]}")
    if hierarchy.design.get("num_cells") != design_cells:
        fail(f"{design}: design cell count {hierarchy.design.get('num_cells')} "
             f"against {design_cells} from the modules")
    return rows, (design_cells, design_flops, design_macros, design_area)


# FLAT REPORT
def flat_figures(path, design):
    """Cells, flops, macros and area from a flat synthesis report of ORFS."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the flat report {path}: {error}")
    start = next((i for i, line in enumerate(lines) if line.strip() == f"=== {design} ==="), None)
    if start is None:
        fail(f"{path} has no section for {design}")
    cells = None
    types = {}
    area = None
    for line in lines[start + 1:]:
        if match := re.fullmatch(r"\s*(\d+)\s+\S+\s+cells", line):
            cells = int(match.group(1))
        elif cells is not None and (match := re.fullmatch(r"\s*(\d+)\s+\S+\s+(\S+)", line)):
            types[match.group(2)] = int(match.group(1))
        elif match := re.fullmatch(rf"\s*Chip area for module '\\{design}': ([0-9.]+)", line):
            area = float(match.group(1))
            break
    if cells is None or area is None:
        fail(f"{path}: no cell count or chip area for {design}")
    if sum(types.values()) != cells:
        fail(f"{path}: the cell types sum to {sum(types.values())}, the report says {cells}")
    flops = sum(n for t, n in types.items() if FLOP.match(t))
    macros = sum(n for t, n in types.items() if MACRO.match(t))
    return cells, flops, macros, area


# TABLE
def table(rows, kept, flat):
    header = ("unit", "cells", "area um2", "flops", "macros", "use")
    body = [(label, f"{cells:,}", "-" if area is None else f"{area:,.0f}", f"{flops:,}", f"{macros}", use)
            for label, cells, flops, macros, area, use in rows]
    for label, (cells, flops, macros, area) in (("units kept, sum", kept), ("flat synthesis", flat)):
        body.append((label, f"{cells:,}", f"{area:,.0f}", f"{flops:,}", f"{macros}", ""))
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for line in body:
        out.append("  ".join(c.ljust(w) for c, w in zip(line, widths)).rstrip())
    out.append(rule)
    return out


def note(design, kept, flat):
    def change(amount, noun):
        word = "more" if amount >= 0 else "fewer"
        return f"{abs(amount):,} {word} {noun if abs(amount) != 1 else noun[:-1]}"

    cells = kept[0] - flat[0]
    area = kept[3] - flat[3]
    text = (f"With its units kept, {design} has {change(cells, 'cells')} "
            f"({100 * abs(cells) / flat[0]:.1f}%), {change(kept[1] - flat[1], 'flops')} and "
            f"{abs(area):,.0f} um2 {'more' if area >= 0 else 'less'} area than in the flat "
            f"synthesis. Each unit is then optimized alone, so registers with equal inputs in "
            f"two units are not merged and no logic is shared or restructured across a unit "
            f"boundary.")
    return textwrap.fill(text, width=76)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="folder of the tile with its units kept")
    parser.add_argument("--top", required=True, help="folder of the top with its units kept")
    parser.add_argument("--tile-flat", required=True, help="flat synthesis report of the tile")
    parser.add_argument("--top-flat", required=True, help="flat synthesis report of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [".. Written by make size-breakdown (scripts/size_breakdown.py).", ""]
    for design, level, units, flat_path in (("dbf_tile", args.tile, TILE_UNITS, args.tile_flat),
                                            ("dbf_top", args.top, TOP_UNITS, args.top_flat)):
        rows, kept = breakdown(level, design, units)
        flat = flat_figures(flat_path, design)
        lines += table(rows, kept, flat) + ["", note(design, kept, flat), ""]

    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
