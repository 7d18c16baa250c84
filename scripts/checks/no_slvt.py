#!/usr/bin/env python3
"""No SLVT cell in the final netlist or GDS of rob, held against the technology set-up.

Usage: no_slvt.py TECH_DIR NETLIST GDS

Every cell that the netlist instantiates must be a Liberty cell of the set-up (or one
of its macros), and every cell of the GDS must come from the set-up's GDS files, be a
macro, the top cell or a via. A name of the SLVT flavour (*_ASAP7_75t_SL) fails on
sight, and so does an SLVT file in the set-up itself.
"""

import pathlib
import re
import sys

SLVT_NAME = re.compile(r"_ASAP7_75t_SL$")


def fail(message):
    print(f"no_slvt: FAIL: {message}")
    sys.exit(1)


def tech_lists(tech_dir):
    """The set-up's Liberty cells, GDS files and macros, from its tech.tcl."""
    text = (tech_dir / "tech.tcl").read_text()
    entries = dict(re.findall(r"^set tech\((\w+)\) (.*)$", text, re.M))
    for key in ("libs_ss", "libs_tt", "libs_ff", "gds", "macros"):
        if key not in entries:
            fail(f"{tech_dir}/tech.tcl has no tech({key})")
    words = {key: entries[key].strip("{}").split() for key in entries}
    files = words["libs_ss"] + words["libs_tt"] + words["libs_ff"] + words["gds"]
    if slvt := [name for name in files if "SLVT" in name or "_SL_" in name]:
        fail(f"the set-up names SLVT views: {slvt[:3]}")
    cells = set()
    for lib in set(words["libs_ss"] + words["libs_tt"] + words["libs_ff"]):
        cells |= set(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", pathlib.Path(lib).read_text(), re.M))
    return cells, words["gds"], set(words["macros"])


def netlist_cells(path):
    """Cell types instantiated in a flat Verilog netlist."""
    text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
    body = text.split("endmodule")[0]
    return set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?\\?[\w$.\[\]\\]+\s*\(", body, re.M)) - {"module", "input", "output", "wire", "inout", "assign"}


def main():
    if len(sys.argv) != 4:
        fail("usage: no_slvt.py TECH_DIR NETLIST GDS")
    tech_dir, netlist, gds = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    for path in (tech_dir / "tech.tcl", netlist, gds):
        if not path.exists():
            fail(f"missing {path}")
    library, gds_files, macros = tech_lists(tech_dir)

    used = netlist_cells(netlist)
    if not used:
        fail(f"no cell instances read from {netlist}")
    misses = sorted(cell for cell in used if SLVT_NAME.search(cell) or (cell not in library and cell not in macros))
    if misses:
        fail(f"{netlist}: {len(misses)} cell types outside the set-up, first {misses[:5]}")

    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing")
    allowed = set(macros)
    for path in gds_files:
        kit = db.Layout()
        kit.read(path)
        allowed |= {cell.name for cell in kit.each_cell()}
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{gds}: {len(tops)} top cells")
    names = {re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell()} - set(tops)
    misses = sorted(name for name in names if SLVT_NAME.search(name) or (name not in allowed and not name.startswith("VIA")))
    if misses:
        fail(f"{gds}: {len(misses)} cells outside the set-up, first {misses[:5]}")
    print(f"no_slvt: PASS: {len(used)} cell types in the netlist and {len(names)} GDS cells, none SLVT, all of the set-up")


main()
