# ---------------------------------------------------------------------------
# cell_share.py: cell counts and SLVT share of a netlist
# ---------------------------------------------------------------------------
# Fails on the partition netlist with every RVT cell turned into SLVT: see
# check-cells-bad in checks.mk.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def module_body(text, name, path):
    start = re.search(r"^\s*module\s+%s\b" % re.escape(name), text, re.M)
    if not start:
        sys.exit("cell share: module %s is not in %s" % (name, path))
    return text[start.end():text.index("endmodule", start.end())]


def count(path, top, macros, blocks):
    """Cells of one netlist by threshold, with macros and hardened blocks."""
    body = module_body(open(path).read(), top, path)
    counts = {name: 0 for name in THRESHOLDS.values()}
    counts.update(macro=0, block=0, physical=0, flops=0)
    unknown = set()
    for cell, _ in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if match:
            if PHYSICAL.match(match.group(1)):
                counts["physical"] += 1
                continue
            counts[THRESHOLDS[match.group(2)]] += 1
            if re.match(r"^(DFF|SDF)", match.group(1)):
                counts["flops"] += 1
        elif cell in blocks:
            counts["block"] += 1
            counts.setdefault("block:" + cell, 0)
            counts["block:" + cell] += 1
        elif cell in macros:
            counts["macro"] += 1
        else:
            unknown.add(cell)
    return counts, unknown


def report(label, counts, limit):
    cells = sum(counts[name] for name in THRESHOLDS.values())
    share = 100.0 * counts["SLVT"] / cells if cells else 0.0
    print("%-28s %7d cells  RVT %6d  LVT %6d  SLVT %6d (%5.2f%%)  flops %6d  macros %3d" % (
        label, cells, counts["RVT"], counts["LVT"], counts["SLVT"], share, counts["flops"], counts["macro"]))
    faults = []
    if cells == 0:
        faults.append("%s: no standard cell found" % label)
    elif share > limit:
        faults.append("%s: SLVT %.2f%% of cells, over %.0f%%" % (label, share, limit))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", default="", help="macro cell names, separated by commas")
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST of a hardened block, counted in each of its instances")
    parser.add_argument("--limit", type=float, default=28.0, help="SLVT share allowed, in percent")
    options = parser.parse_args()

    macros = set(filter(None, options.macros.split(",")))
    blocks = dict(entry.split("=", 1) for entry in options.block)
    faults = []

    # Each hardened block on its own
    block_counts = {}
    for name, path in blocks.items():
        counts, unknown = count(path, name, macros, {})
        if unknown:
            faults.append("%s: unknown cells %s" % (name, ", ".join(sorted(unknown))))
        block_counts[name] = counts
        faults += report(name, counts, options.limit)

    # The level itself, then flat with every block instance
    counts, unknown = count(options.netlist, options.top, macros, blocks)
    if unknown:
        faults.append("%s: unknown cells %s" % (options.top, ", ".join(sorted(unknown))))
    faults += report(options.top + (" (own cells)" if blocks else ""), counts, options.limit)
    if blocks:
        flat = dict(counts)
        for name, inner in block_counts.items():
            copies = counts.get("block:" + name, 0)
            if copies == 0:
                faults.append("%s: no instance of %s" % (options.top, name))
            for key in list(THRESHOLDS.values()) + ["flops", "macro"]:
                flat[key] += copies * inner[key]
        faults += report(options.top + " (flat)", flat, options.limit)

    for fault in faults:
        print("FAIL " + fault)
    print("cell share: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
