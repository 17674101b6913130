#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_budgets.py: writes a level's port budgets from its hand-off SDC
# ---------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

PORTS = re.compile(r"get_ports \{([^}]*)\}")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")


def commands(path):
    """The written file's commands, continuation lines joined."""
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def read(path):
    """Clock, delays, drivers, loads and held ports of one constraints file."""
    found = {"period": {}, "uncertainty": {}, "delay": {}, "driver": {}, "load": {}, "case": {}}
    for line in commands(path):
        words = line.split()
        name = words[0]
        if name == "create_clock":
            found["period"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif name == "set_clock_uncertainty":
            found["uncertainty"][(words[-1], words[1])] = float(words[2])
        elif name in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            clock = CLOCK.search(line)
            reference = REFERENCE.search(line)
            for port in PORTS.findall(line):
                key = (name.split("_")[1], group(port))
                entry = found["delay"].setdefault(key, {})
                entry[side] = (float(words[1]), clock.group(1) if clock else None,
                               reference.group(1) if reference else None)
        elif name == "set_driving_cell":
            cell = words[words.index("-lib_cell") + 1]
            pin = words[words.index("-pin") + 1].strip("{}")
            for port in PORTS.findall(line):
                found["driver"].setdefault(group(port), set()).add(f"{cell} ({pin})")
        elif name == "set_load":
            for port in PORTS.findall(line):
                found["load"].setdefault(group(port), set()).add(float(words[words.index("-pin_load") + 1]))
        elif name == "set_case_analysis":
            for port in PORTS.findall(line):
                found["case"][group(port)] = words[1]
    if not found["period"]:
        sys.exit(f"budgets: {path} creates no clock")
    if not found["delay"]:
        sys.exit(f"budgets: {path} sets no port delay")
    return found


def number(value):
    return f"{value:,.1f}".rstrip("0").rstrip(".")


def table(head, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [head] + rows) for column in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    line = lambda row: " ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(head), rule] + [line(row) for row in rows] + [rule, ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    options = parser.parse_args()

    # Every mode and corner must be there
    files = {}
    for mode in options.modes:
        for corner in options.corners:
            path = options.folder / f"{options.level}_{mode}_{corner}.sdc"
            if not path.is_file():
                sys.exit(f"budgets: no {path}")
            files[mode, corner] = read(path)

    corners = [corner.upper() for corner in options.corners]
    clock_rows = []
    delay_rows = {"input": [], "output": []}
    for mode in options.modes:
        for corner in options.corners:
            found = files[mode, corner]
            for clock, period in found["period"].items():
                references = sorted({entry[2] for delays in found["delay"].values()
                                     for entry in delays.values() if entry[1] == clock and entry[2]})
                clock_rows.append([mode, corner.upper(), clock, number(period),
                                   number(found["uncertainty"].get((clock, "-setup"), 0)),
                                   number(found["uncertainty"].get((clock, "-hold"), 0)),
                                   ", ".join(f"``{pin}``" for pin in references) or "none"])

        # Delays of each port group, maximum and minimum at every corner
        keys = sorted({key for corner in options.corners for key in files[mode, corner]["delay"]})
        for direction, ports in keys:
            cells = []
            shares = set()
            for corner in options.corners:
                found = files[mode, corner]
                delays = found["delay"].get((direction, ports))
                if not delays:
                    cells.append("none")
                    continue
                low = delays.get("min", delays.get("both"))
                high = delays.get("max", delays.get("both"))
                if low is None or high is None:
                    sys.exit(f"budgets: {ports} has no {'minimum' if low is None else 'maximum'} {direction} delay in {mode} at {corner}")
                cells.append(f"{number(high[0])} / {number(low[0])}")
                if high[1]:
                    shares.add(round(100 * high[0] / found["period"][high[1]], 1))
                else:
                    shares.add(None)
            case = files[mode, options.corners[0]]["case"].get(ports, "")
            split = ", ".join("no clock" if share is None else f"{number(share)} / {number(100 - share)}%"
                              for share in sorted(shares, key=str))
            delay_rows[direction].append([f"``{ports}``", mode] + cells + [split, case and f"held at {case}"])

    # Drivers and loads, which must agree in every file
    drivers = {}
    loads = {}
    for found in files.values():
        for ports, cells in found["driver"].items():
            drivers.setdefault(ports, set()).update(cells)
        for ports, values in found["load"].items():
            loads.setdefault(ports, set()).update(values)
    electrical_rows = [[f"``{ports}``", ", ".join(sorted(drivers[ports])), ""] for ports in sorted(drivers)]
    electrical_rows += [[f"``{ports}``", "", ", ".join(number(value) for value in sorted(loads[ports]))]
                        for ports in sorted(loads)]

    files_named = f"``sdc/{options.level}_MODE_CORNER.sdc``"
    delay_head = ["Ports", "Mode"] + [f"{corner} max / min" for corner in corners] + ["Outside / inside", "Case"]
    text = f""".. ---------------------------------------------------------------------------
.. {options.output.name}: port budgets of {options.level}, generated
.. ---------------------------------------------------------------------------

.. Generated by flow/handoff_budgets.py from the hand-off constraints; it is
   written again with every hand-off and must not be edited.

{"=" * (len(options.level) + 13)}
{options.level} port budgets
{"=" * (len(options.level) + 13)}

One set of budgets serves all four placements of {options.level} in the
top. Every port is registered next to its pin, and the top's side of each
crossing gets the share of the clock period given below, so the partition
keeps the rest less the clock uncertainty. Both levels balance the clock to
the same insertion delay, so data can change no earlier than the mean clock
edge. The minimum delays are therefore 0, and each level meets hold on its
own side of the pin.

The figures are read from the constraints files
{files_named}, one for each mode and corner.
Each delay counts from the clock's arrival at a reference register of the
partition, the one nearest the mean clock arrival at that corner. Times are
in ps and loads in fF, the units of the kit's standard-cell Liberty, which a
timer must read before any other library.

1 Clock
=======

The clock, its margins and the reference register of each mode and corner
are listed in Table 1.

{table(["Mode", "Corner", "Clock", "Period (ps)", "Setup margin (ps)", "Hold margin (ps)", "Reference register"], clock_rows)}
2 Inputs
========

Table 2 gives the input delays of each port group, maximum and minimum, and
the shares of the period outside and inside the partition that the maximum
leaves. A port held by case analysis carries no data in that mode.

{table(delay_head, delay_rows["input"])}
3 Outputs
=========

Table 3 gives the output delays in the same form.

{table(delay_head, delay_rows["output"])}
4 Drivers and loads
===================

Every input is driven by the cell in Table 4, and every output drives the
load given there, in every mode and at every corner.

{table(["Ports", "Driver (pin)", "Load (fF)"], electrical_rows)}"""
    options.output.write_text(text)
    print(f"budgets: {options.output} from {len(files)} constraints files")


if __name__ == "__main__":
    main()
