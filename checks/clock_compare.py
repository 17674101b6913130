# ---------------------------------------------------------------------------
# clock_compare.py: clock arrivals of two layouts, register by register
# ---------------------------------------------------------------------------
# Reads the arrival files that flow/xeng_top/clock_report.tcl writes with
# CLOCK_ARRIVALS ("KIND PIN PS" a line) for a reference layout and a new one
# at each corner, and prints every PHY-facing and tu_sync capture register
# and the PHY's clock pin with both arrivals and the change, a summary of
# every kind (registers in both, only in one, the largest change), and the
# registers whose arrival changed most.
# Fails on a file that is missing or empty, on a line it cannot read, and on
# a PHY-facing, tu_sync or PHY pin that is missing from either layout.

import argparse
import sys


def read(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        sys.exit("clock compare: FAIL no file %s" % path)
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit("clock compare: FAIL %s line %d is not KIND PIN PS: %r" % (path, number, line))
        kind, pin, value = fields
        try:
            arrivals[pin] = (kind, float(value))
        except ValueError:
            sys.exit("clock compare: FAIL %s line %d has no number: %r" % (path, number, line))
    if not arrivals:
        sys.exit("clock compare: FAIL %s is empty" % path)
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--reference", default="release13", help="stem of the reference files")
    parser.add_argument("--new", default="final", help="stem of the new layout's files")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--largest", type=int, default=10, help="registers with the largest changes to list")
    options = parser.parse_args()
    faults = []
    for corner in options.corners:
        old = read("%s/%s_%s.txt" % (options.folder, options.reference, corner))
        new = read("%s/%s_%s.txt" % (options.folder, options.new, corner))
        print("corner %s: %s against %s, ps" % (corner, options.new, options.reference))
        for pin in sorted(old, key=lambda name: (old[name][0], name)):
            kind = old[pin][0]
            if kind not in ("phy", "facing", "tu_sync"):
                continue
            if pin not in new:
                faults.append("%s %s %s: not in the new layout" % (corner, kind, pin))
                continue
            print("  %-7s %-48s %8.2f %8.2f %+6.2f" % (kind, pin, old[pin][1], new[pin][1], new[pin][1] - old[pin][1]))
        for pin in new:
            if new[pin][0] in ("phy", "facing", "tu_sync") and pin not in old:
                faults.append("%s %s %s: not in the reference" % (corner, new[pin][0], pin))
        for kind in ("phy", "facing", "tu_sync", "partition", "bank", "clk", "pclk"):
            common = [pin for pin in old if old[pin][0] == kind and pin in new]
            only_new = [pin for pin in new if new[pin][0] == kind and pin not in old]
            only_old = [pin for pin in old if old[pin][0] == kind and pin not in new]
            if not common and not only_new and not only_old:
                continue
            changes = [new[pin][1] - old[pin][1] for pin in common]
            worst = max(changes, key=abs) if changes else 0.0
            changed = sum(1 for change in changes if abs(change) >= 0.005)
            print("  summary %-7s %5d in both, %d changed, largest change %+.2f; %d only in the new layout, %d only in the reference"
                  % (kind, len(common), changed, worst, len(only_new), len(only_old)))
        moved = sorted(((new[pin][1] - old[pin][1], pin) for pin in old if pin in new), key=lambda item: -abs(item[0]))
        for change, pin in moved[:options.largest]:
            print("  largest %-9s %-48s %8.2f %8.2f %+6.2f" % (old[pin][0], pin, old[pin][1], new[pin][1], change))
    for fault in faults:
        print("FAIL " + fault)
    print("clock compare: %s" % ("FAIL" if faults else "done"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
