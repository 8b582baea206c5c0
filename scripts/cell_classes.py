#!/usr/bin/env python3
"""Standard-cell area of a layout by class, against its synthesis netlist.

Usage: cell_classes.py DEF NETLIST LEF... [--core-area UM2]

Classes, by the name that the flow gives an instance and by its cell:
  scan flops and clock gates  every sequential cell and clock gate
  logic                       combinational cells of the synthesis netlist at
                              their synthesized size, ties and port diodes
  setup repair and resizing   buffers and cells that placement and routed
                              repair add for slew, load, fan-out and setup,
                              and the area that resizing adds to the cells
                              of the synthesis netlist (negative if it saves)
  hold buffers                the hold repair's buffers and every delay cell
  clock tree                  the tree builder's buffers and our own trunk
                              and SRAM clock buffers
  spares                      the spare clusters
Fill and decap cells and the macros are counted apart. Every instance falls
in exactly one class; a cell type that no rule knows fails the script.
"""
import re
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    name = fields[1]
                elif name and len(fields) >= 4 and fields[0] == "SIZE":
                    sizes[name] = float(fields[1]) * float(fields[3])
                    name = None
    return sizes


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def def_components(path):
    comps = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    comps.append((plain(fields[1]), fields[2]))
    if not inside:
        sys.exit("FAIL: no COMPONENTS section in " + path)
    return comps


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        sys.exit("FAIL: no cells in " + path)
    return cells


SEQUENTIAL = re.compile(r"sg13g2_(s?dfrbp\w*|dfrbpq\w*|sdfbbp\w*|dllr\w*|dlh\w*|dll\w*|s?lgcp\w*|sdfrbpq\w*)$")
CLOCK_NAMES = ("clkbuf_", "clkload", "clock_trunk", "sram_clock", "cts_")
SETUP_NAMES = ("rebuffer", "fanout", "load_slew", "max_cap", "max_length", "split", "wire", "input",
               "output", "remap", "gate_clone", "place_repair")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")


def classify(name, master, synth):
    """Class of one instance, and the resize delta's base master (or None)."""
    if master.startswith("RM_IHPSG13_"):
        return "macros", None
    if FILL.match(master):
        return "fill", None
    if name.startswith("spare_"):
        return "spares", None
    if name.startswith(CLOCK_NAMES):
        return "clock tree", None
    if name.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold buffers", None
    if SEQUENTIAL.match(master):
        return "scan flops and clock gates", None
    if name.startswith(SETUP_NAMES):
        return "setup repair and resizing", None
    if master.startswith("sg13g2_antennanp") or master.startswith("sg13g2_tie"):
        return "logic", None
    if name in synth:
        return "logic", synth[name]
    return None, None


def main(argv):
    args = list(argv)
    core_area = None
    if "--core-area" in args:
        at = args.index("--core-area")
        core_area = float(args[at + 1])
        del args[at:at + 2]
    if len(args) < 3:
        sys.exit(__doc__)
    def_path, netlist_path, lefs = args[0], args[1], args[2:]
    sizes = lef_sizes(lefs)
    synth = netlist_cells(netlist_path)
    totals = {}
    counts = {}
    resized_delta = 0.0
    resized_count = 0
    unknown = []
    for name, master in def_components(def_path):
        if master not in sizes:
            sys.exit("FAIL: no LEF size for " + master)
        cls, base = classify(name, master, synth)
        if cls is None:
            unknown.append((name, master))
            continue
        area = sizes[master]
        if base is not None and base != master:
            if base not in sizes:
                sys.exit("FAIL: no LEF size for " + base)
            delta = area - sizes[base]
            area = sizes[base]
            resized_delta += delta
            resized_count += 1
        totals[cls] = totals.get(cls, 0.0) + area
        counts[cls] = counts.get(cls, 0) + 1
    if unknown:
        for name, master in unknown[:20]:
            print("unclassified: %s %s" % (name, master))
        sys.exit("FAIL: %d instances in no class" % len(unknown))
    key = "setup repair and resizing"
    totals[key] = totals.get(key, 0.0) + resized_delta
    order = ["scan flops and clock gates", "logic", "setup repair and resizing", "hold buffers",
             "clock tree", "spares"]
    cells = sum(totals.get(cls, 0.0) for cls in order)
    print("class,instances,area_um2,share_pct")
    for cls in order:
        note = counts.get(cls, 0)
        print("%s,%d,%.0f,%.1f" % (cls, note, totals.get(cls, 0.0), 100.0 * totals.get(cls, 0.0) / cells))
    print("resized cells of the synthesis netlist,%d,%.0f," % (resized_count, resized_delta))
    print("standard cells,%d,%.0f,100.0" % (sum(counts.get(cls, 0) for cls in order), cells))
    print("macros,%d,%.0f," % (counts.get("macros", 0), totals.get("macros", 0.0)))
    print("fill and decap,%d,%.0f," % (counts.get("fill", 0), totals.get("fill", 0.0)))
    if core_area:
        print("utilization_pct,,%.2f," % (100.0 * (cells + totals.get("macros", 0.0)) / core_area))


if __name__ == "__main__":
    main(sys.argv[1:])
