# ---------------------------------------------------------------------------
# handoff_compare.py: hand-off slacks against sign-off and flat figures
# ---------------------------------------------------------------------------
# Fails on a hand-off with a cut period, a deleted input delay or a missing
# SPEF: see check-handoff-bad in checks.mk.

import argparse
import json
import pathlib
import re
import sys

RESULT = re.compile(r"^handoff timing: (\S+) (\S+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$", re.M)
APART = re.compile(r"^handoff timing apart from tu_sync: (\S+) (\S+) (\S+) setup (-?[\d.]+) ps hold (-?[\d.]+) ps$", re.M)
FLAT = {"setup": re.compile(r"^setup wns apart from tu_sync\s+(-?[\d.]+) ps$", re.M),
        "hold": re.compile(r"^hold  wns apart from tu_sync\s+(-?[\d.]+) ps$", re.M)}


def handoff_figures(path, label, mode, corner):
    """Setup and hold slack of one session's log, or None. Flat figures
    leave tu_sync apart, since check-flat launches it at the chip's
    insertion and the hand-off at the top's mean arrival."""
    if not path.is_file():
        return None
    pattern = APART if label == "flat" else RESULT
    for found in pattern.finditer(path.read_text()):
        if found.groups()[:3] == (label, mode, corner):
            return {"setup": float(found.group(4)), "hold": float(found.group(5))}
    return None


def signoff_figures(path, mode, corner):
    """Sign-off's worst slacks of one mode and corner, in ps."""
    figures = json.loads(path.read_text())["figures"]
    found = {}
    for kind in ("setup", "hold"):
        key = f"{kind}_slack_{mode}_{corner.upper()}_ns"
        if key in figures:
            found[kind] = 1000 * figures[key]
    return found


def flat_figures(path):
    """check-flat's worst slacks with tu_sync apart, given there to 0.1 ps."""
    if not path.is_file():
        return {}
    text = path.read_text()
    return {kind: float(match.group(1)) for kind, pattern in FLAT.items() if (match := pattern.search(text))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=pathlib.Path, help="folder of the timing sessions' logs")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--flat", type=pathlib.Path, required=True, help="check-flat's log folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="each level against sign-off, ps")
    parser.add_argument("--flat-tolerance", type=float, required=True, help="flat against check-flat, ps")
    parser.add_argument("--baseline", type=pathlib.Path,
                        help="logs of another hand-off run, compared with in place of sign-off and check-flat")
    options = parser.parse_args()

    references = {}
    for item in options.signoff:
        level, report = item.split("=", 1)
        references[level] = pathlib.Path(report)
    rows = []
    faults = 0
    for label in list(references) + ["flat"]:
        for mode in options.modes:
            for corner in options.corners:
                ours = handoff_figures(options.logs / f"{label}_{mode}_{corner}.log", label, mode, corner)
                if options.baseline:
                    source = options.baseline / f"{label}_{mode}_{corner}.log"
                    theirs = handoff_figures(source, label, mode, corner) or {}
                elif label == "flat":
                    source = options.flat / f"flat_{mode}_{corner}.log"
                    theirs = flat_figures(source)
                else:
                    source = references[label]
                    theirs = signoff_figures(source, mode, corner) if source.is_file() else {}
                tolerance = options.flat_tolerance if label == "flat" else options.tolerance
                for kind in ("setup", "hold"):
                    if ours is None:
                        rows.append((label, mode, corner, kind, "missing", "", "", "FAIL"))
                        faults += 1
                        continue
                    if kind not in theirs:
                        rows.append((label, mode, corner, kind, f"{ours[kind]:.2f}", f"missing in {source}", "", "FAIL"))
                        faults += 1
                        continue
                    difference = ours[kind] - theirs[kind]
                    verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
                    faults += verdict == "FAIL"
                    rows.append((label, mode, corner, kind, f"{ours[kind]:.2f}", f"{theirs[kind]:.2f}",
                                 f"{difference:+.2f}", verdict))

    print(f"{'level':10} {'mode':5} {'corner':6} {'check':5} {'hand-off':>9} {'reference':>9} {'diff':>7}")
    for row in rows:
        print(f"{row[0]:10} {row[1]:5} {row[2]:6} {row[3]:5} {row[4]:>9} {row[5]:>9} {row[6]:>7}  {row[7]}")
    limits = f"{options.tolerance} ps for each level, {options.flat_tolerance} ps flat"
    if options.baseline:
        print(f"reference: the hand-off run in {options.baseline}; tolerance {limits}")
    else:
        print(f"references: sign-off's report for each level, check-flat's logs for flat; tolerance {limits}")
    if faults:
        print(f"handoff timing: FAIL, {faults} of {len(rows)} figures missing or off by more than {limits}")
        sys.exit(1)
    print(f"handoff timing: PASS, {len(rows)} figures within {limits}")


if __name__ == "__main__":
    main()
