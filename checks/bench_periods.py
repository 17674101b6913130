# ---------------------------------------------------------------------------
# bench_periods.py: every run of the top's bench at several core periods
# ---------------------------------------------------------------------------
# Runs each plusargs entry of designs/xeng_top.json on the RTL at each period
# given (make bench-sim, the four-state simulator), side by side, and prints
# a table of verdicts with the STATION runs' load offsets. A run passes only
# when its log ends in BENCH PASS with no BENCH FAIL; a run with no verdict,
# a crash or a time-out fails. The check fails if any run fails.
#
#   python3 checks/bench_periods.py --periods 0.80 0.833 0.941 1.00 --out build/bench-periods
#
# make bench-periods-bad runs it on a bench whose STATION goal is out of
# reach at every period, and must see it fail.

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

OFFSETS = re.compile(r"^station: copy loaded at these edges from a header's tx_sop rise \(offset:count\):(.*)$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$", re.M)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(entry, period, folder, bench, timeout):
    log = os.path.join(folder, "%s_%s.log" % (period, run_name(entry).replace("=", "-").replace(",", "_")))
    command = ["make", "-s", "--no-print-directory", "bench-sim", "BENCH_RUN=%s" % entry, "BENCH_PERIOD=%s" % period]
    if bench:
        command.append("BENCH_TB=%s" % bench)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        text = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += "\ntime-out after %d s\n" % timeout
        code = -1
    with open(log, "w") as handle:
        handle.write(text)
    verdicts = VERDICT.findall(text)
    if not verdicts:
        verdict = "FAIL (no verdict, exit %d)" % code
    elif any(kind == "FAIL" for kind, _ in verdicts):
        verdict = "FAIL" + next(rest for kind, rest in verdicts if kind == "FAIL")
    elif verdicts[-1][0] == "PASS" and code == 0:
        verdict = "PASS"
    else:
        verdict = "FAIL (BENCH PASS, exit %d)" % code
    offsets = OFFSETS.findall(text)
    return entry, period, verdict, offsets[-1].strip() if offsets else "", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/xeng_top.json")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="a substring of the runs to take")
    parser.add_argument("--bench", default="", help="another copy of the bench's top file")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    entries = [entry for entry in json.load(open(args.design))["bench"]["plusargs"] if args.only in entry]
    if not entries:
        sys.exit("bench periods: no run matches '%s'" % args.only)
    os.makedirs(args.out, exist_ok=True)
    jobs = [(entry, period) for period in args.periods for entry in entries]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job[0], job[1], args.out, args.bench, args.timeout), jobs))

    lines = ["%-8s %-40s %s" % ("period", "run", "verdict")]
    failed = 0
    for entry, period, verdict, offsets, _ in results:
        failed += verdict != "PASS"
        lines.append("%-8s %-40s %s" % (period, run_name(entry), verdict))
        if offsets:
            lines.append("%-8s %-40s offsets (offset:count) %s" % ("", "", offsets))
    lines.append("%d of %d runs passed" % (len(results) - failed, len(results)))
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "table.txt"), "w") as handle:
        handle.write(table)
    sys.stdout.write(table)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
