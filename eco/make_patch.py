#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_patch.py: netlist patch of a functional ECO
# ---------------------------------------------------------------------------
"""Writes the patch that turns the old netlist's registers into the new one's.

The changes file names, register by register, how each changed register of
the old netlist gets its new next state: 'copy' takes the register's whole
fan-in cone from the new netlist, and 'mux' keeps the old cone and selects a
new source where a select register is 1. Registers that only the new netlist
has get their fan-in cones too. Cones end at registers, ports and macro
pins, which the patch names by query, so it holds no object of one layout.
"""

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def split_bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", text[1:-1]):
            parts.append(part.strip())
        return parts
    return [text]


class Netlist:
    def __init__(self, path, macro_pins):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.macro_pins = macro_pins
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self._ports(words[0], words[1])
                continue
            if words[0] in ("module", "endmodule", "wire", "assign") or len(words) < 2:
                if words[0] == "assign":
                    raise SystemExit(f"make_patch: assignments are not read: {statement[:60]}")
                continue
            match = re.match(r"(\\\S+|\w+)\s*\((.*)\)\s*$", words[1], re.S)
            if not match:
                continue
            name = match.group(1).lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", match.group(2)):
                pins[pin] = [bit.lstrip("\\") for bit in split_bits(net)]
            self.cells[name] = (words[0], pins)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                if self.is_output(master, pin):
                    for net in nets:
                        self.driver[net] = (name, pin)

    def _ports(self, direction, text):
        width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                for bit in range(low, high + 1):
                    self.ports[f"{name.strip()}[{bit}]"] = direction
        else:
            for name in text.split(","):
                self.ports[name.strip()] = direction

    def is_output(self, master, pin):
        if "_ASAP7_" in master:
            return pin in OUTPUT_PINS
        return self.macro_pins.get((master, pin)) == "OUTPUT"

    def registers(self):
        """RTL register name -> instance name."""
        found = {}
        for name, (master, _) in self.cells.items():
            if FLOP.match(master) and not master.startswith("ICG"):
                found[name.split("$")[0]] = name
        return found


def macro_directions(lef_files):
    pins = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                pins[(macro, pin)] = words[1]
    return pins


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
class Patch:
    def __init__(self, new, registers):
        self.new = new
        self.registers = registers
        self.copied = {}
        self.lines = []
        self.cells = 0

    def reference(self, net):
        """How the layout finds what drives a net of the new netlist."""
        if self.new.ports.get(net) == "input":
            return f"{{port {{{net}}}}}"
        if net not in self.new.driver:
            raise SystemExit(f"make_patch: nothing drives {net}")
        cell, pin = self.new.driver[net]
        master = self.new.cells[cell][0]
        if FLOP.match(master) and not master.startswith("ICG"):
            return f"{{register {{{cell.split('$')[0]}}}}}"
        if "_ASAP7_" not in master:
            return f"{{pin {{{cell}}} {pin}}}"
        self.copy_cell(cell)
        return f"{{new {{{net}}}}}"

    def copy_cell(self, cell):
        if cell in self.copied:
            return
        self.copied[cell] = True
        master, pins = self.new.cells[cell]
        connections = []
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                raise SystemExit(f"make_patch: {cell}/{pin} is a bus")
            if self.new.is_output(master, pin):
                connections.append(f"{pin} {{new {{{nets[0]}}}}}")
            else:
                connections.append(f"{pin} {self.reference(nets[0])}")
        self.lines.append(f"eco_cell {{{cell}}} {master} {{{' '.join(connections)}}}")
        self.cells += 1

    def next_state(self, register):
        instance = self.registers[register]
        return self.new.cells[instance][1]["D"][0]


def expand(pattern):
    """u_a.b[0..6] -> u_a.b[0] .. u_a.b[6]."""
    match = re.match(r"(.*)\[(\d+)\.\.(\d+)\](.*)$", pattern)
    if not match:
        return [pattern]
    head, low, high, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    return [f"{head}[{bit}]{tail}" for bit in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the start layout's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the new RTL, same script")
    parser.add_argument("--changes", required=True, help="changes file")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF views of the macros")
    parser.add_argument("--output", required=True, help="patch script for the layout")
    parser.add_argument("--report", required=True, help="summary")
    arguments = parser.parse_args()

    pins = macro_directions(arguments.lef)
    old = Netlist(arguments.old, pins)
    new = Netlist(arguments.new, pins)
    old_registers = old.registers()
    new_registers = new.registers()

    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        raise SystemExit(f"make_patch: registers only the old netlist has: {gone[:5]}")
    added = sorted(set(new_registers) - set(old_registers))

    patch = Patch(new, new_registers)
    report = []

    # New registers, first created and then given their next states, so
    # that cones may read any of them
    for register in added:
        instance = new_registers[register]
        master, register_pins = new.cells[instance]
        clock = register_pins["CLK"][0]
        if clock not in new.ports:
            raise SystemExit(f"make_patch: {register} has a clock from logic")
        output = register_pins["QN"][0]
        patch.lines.append(f"eco_register {{{instance}}} {master} {{{clock}}} {{new {{{output}}}}}")
    for register in added:
        data = patch.reference(patch.next_state(register))
        patch.lines.append(f"eco_next_state {{{register}}} {data}")
    report.append(f"new registers {len(added)}")

    # Changed registers
    changed = 0
    for line in open(arguments.changes):
        words = line.split("#")[0].split()
        if not words:
            continue
        kind, pattern = words[0], words[1]
        for register in expand(pattern):
            if register not in old_registers or register not in new_registers:
                raise SystemExit(f"make_patch: {register} is not a register of both netlists")
            if kind == "copy":
                data = patch.reference(patch.next_state(register))
                patch.lines.append(f"eco_next_state {{{register}}} {data}")
            elif kind == "mux":
                select, source = words[2], expand(words[3])
                if len(source) != len(expand(pattern)):
                    raise SystemExit(f"make_patch: {pattern} and {words[3]} differ in width")
                source = source[expand(pattern).index(register)]
                for name in (select, source):
                    if name not in new_registers:
                        raise SystemExit(f"make_patch: no register {name} in the new netlist")
                patch.lines.append(f"eco_select {{{register}}} {{{select}}} {{{source}}}")
            else:
                raise SystemExit(f"make_patch: unknown change '{kind}'")
            changed += 1
    report.append(f"changed registers {changed}")
    report.append(f"copied cells {patch.cells}")

    with open(arguments.output, "w") as file:
        file.write(f"# Patch generated by eco/make_patch.py from {arguments.new} and {arguments.changes}\n")
        file.write("\n".join(patch.lines) + "\n")
    with open(arguments.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(f"make_patch: {line}" for line in report))


if __name__ == "__main__":
    main()
