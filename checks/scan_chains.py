# ---------------------------------------------------------------------------
# scan_chains.py: traces scan chains through a gate netlist
# ---------------------------------------------------------------------------
# Fails on a cut chain (one SI pin of the partition left open), on a scan
# flop outside every chain, and on a chain whose length differs from the
# stitch step's record (SI pins of two flops in different chains exchanged):
# see check-scan-bad in checks.mk.

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("scan chains: module %s is not in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]

    instances = {}
    loads = {}
    for match in INSTANCE.finditer(body):
        cell, name, connections = match.groups()
        if cell in KEYWORDS:
            continue
        name = name.strip()
        pins = {}
        for pin, net in PIN.findall(connections):
            # A bus pin joined to a concatenation lists its bits from the top.
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pins[pin] = net.strip()
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # An assign joins two names of one net, as a buffer would.
    aliases = {}
    for left, right in ASSIGN.findall(body):
        aliases.setdefault(right.strip(), []).append(left.strip())
    return instances, loads, aliases


def is_flop(cell):
    return cell.startswith("SDFH")


def follow(net, netlist, ports, blocks):
    """Next stops of a chain from a net: (kind, name, inversions)."""
    instances, loads, aliases = netlist
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        if net in ports:
            stops.append(("port", net, inversions))
        for alias in aliases.get(net, []):
            pending.append((alias, inversions))
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if is_flop(cell) and pin == "SI":
                stops.append(("flop", name, inversions))
            elif cell in blocks and re.match(r"^scan_in\[\d+\]$", pin):
                stops.append(("block", (name, pin), inversions))
            elif re.match(r"^(BUF|HB)", cell) and pin == "A":
                pending.append((pins.get("Y"), inversions))
            elif cell.startswith("INV") and pin == "A":
                pending.append((pins.get("Y"), inversions + 1))
    return stops


def trace(netlist, chains, blocks=None):
    """Each chain's stages in order (flops, and block chains as
    (instance, chain)), its length and inversions, whether it ends at its
    scan_out, and the faults met on the way. blocks gives each hardened
    block's chains as {chain: (length, inversions)}."""
    instances = netlist[0]
    blocks = blocks or {}
    outputs = {"scan_out[%d]" % chain for chain in range(chains)}
    order, length, polarity, ended = {}, {}, {}, {}
    placed = {}
    faults = []
    for chain in range(chains):
        net = "scan_in[%d]" % chain
        order[chain] = []
        length[chain] = 0
        inversions = 0
        ended[chain] = False
        while True:
            stops = follow(net, netlist, outputs, blocks)
            if len(stops) != 1:
                faults.append("chain %d: %d stops after %d flops (%s)" % (
                    chain, len(stops), length[chain], ", ".join(str(stop[1]) for stop in stops) or "none"))
                break
            kind, name, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                if name != "scan_out[%d]" % chain:
                    faults.append("chain %d: ends at %s" % (chain, name))
                ended[chain] = True
                break
            if name in placed:
                faults.append("chain %d: %s is already on chain %d" % (chain, name, placed[name]))
                break
            placed[name] = chain
            order[chain].append(name)
            if kind == "flop":
                # The scan flop's only output is QN, so each stage inverts.
                length[chain] += 1
                inversions += 1
                net = instances[name][1].get("QN")
            else:
                instance, pin = name
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner_length, inner_inversions = blocks[instances[instance][0]][inner]
                length[chain] += inner_length
                inversions += inner_inversions
                net = instances[instance][1].get("scan_out[%d]" % inner)
        polarity[chain] = inversions % 2
    return order, length, polarity, ended, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--max-flops", type=int, default=1500)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME:CHAINS=NETLIST of a hardened block whose chains pass through")
    parser.add_argument("--stitch-log", required=True, help="layout log with the chain lengths: the stitch step's, or the spare stage's with its spare flops")
    parser.add_argument("--plusargs", help="file for the simulation's expected lengths")
    options = parser.parse_args()
    faults = []

    # Chains of the hardened blocks
    blocks = {}
    for entry in options.block:
        name, rest = entry.split(":", 1)
        count, path = rest.split("=", 1)
        _, length, polarity, ended, block_faults = trace(read_netlist(path, name), int(count))
        faults += ["%s %s" % (name, fault) for fault in block_faults]
        blocks[name] = {chain: (length[chain], polarity[chain]) for chain in length}
        print("%s: chains of %s flops" % (name, ", ".join(str(length[chain]) for chain in sorted(length))))

    # Walk each chain from its input port
    netlist = read_netlist(options.netlist, options.top)
    order, length, polarity, ended, trace_faults = trace(netlist, options.chains, blocks)
    faults += trace_faults
    own = {chain: sum(1 for stage in order[chain] if isinstance(stage, str)) for chain in order}
    passes = {chain: len(order[chain]) - own[chain] for chain in order}
    for chain in range(options.chains):
        print("chain %d: %d flops%s, %s, %s" % (
            chain, length[chain], " (%d through blocks)" % (length[chain] - own[chain]) if passes[chain] else "",
            "inverting" if polarity[chain] else "non-inverting",
            "ends at its scan_out" if ended[chain] else "BROKEN"))
        if length[chain] > options.max_flops:
            faults.append("chain %d: %d flops, over %d" % (chain, length[chain], options.max_flops))

    # Every scan flop of this level on exactly one chain
    flops = {name for name, (cell, _) in netlist[0].items() if is_flop(cell)}
    placed = {stage for stages in order.values() for stage in stages if isinstance(stage, str)}
    missing = sorted(flops - placed)
    if missing:
        faults.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))
    print("scan flops: %d, on chains: %d" % (len(flops), len(placed)))
    # Flops with a scan twin must have been swapped. Others, such as the
    # reset synchronizers' flops with asynchronous reset, are only listed.
    plain = sorted(name for name, (cell, _) in netlist[0].items() if re.match(r"^DFF[HL]QN", cell))
    if plain:
        faults.append("%d flops are no scan flops, first %s" % (len(plain), plain[0]))
    others = sorted("%s (%s)" % (name, cell) for name, (cell, _) in netlist[0].items()
                    if re.match(r"^(DFF|DHL|DLL)", cell) and not re.match(r"^DFF[HL]QN", cell))
    if others:
        print("sequential cells without a scan twin, off the chains: %d" % len(others))
        for name in others:
            print("  off the chains: %s" % name)

    # Every block chain passed through once
    for instance, (cell, _) in sorted(netlist[0].items()):
        for inner in blocks.get(cell, {}):
            if not any((instance, "scan_in[%d]" % inner) in order[chain] for chain in order):
                faults.append("%s: chain %d is on no chain of %s" % (instance, inner, options.top))

    # Lengths that the stitch step wrote, for the chains of this level's own
    # flops; a chain through blocks alone is not stitched.
    recorded = {}
    try:
        for line in open(options.stitch_log):
            match = re.search(r"scan stitch: chain (\d+) \(\S+\) holds (\d+) flops", line)
            if match:
                recorded[int(match.group(1))] = int(match.group(2))
    except OSError:
        faults.append("no stitch log at %s" % options.stitch_log)
    for chain in range(options.chains):
        if chain in recorded and own[chain] != recorded[chain]:
            faults.append("chain %d: %d flops of its own, stitched with %d" % (chain, own[chain], recorded[chain]))
        elif chain not in recorded and not passes[chain]:
            faults.append("chain %d: not in the stitch log, and through no block" % chain)

    if options.plusargs:
        with open(options.plusargs, "w") as file:
            for chain in range(options.chains):
                file.write("+length%d=%d +inverting%d=%d\n" % (chain, length[chain], chain, polarity[chain]))

    for fault in faults:
        print("FAIL " + fault)
    print("scan chains: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
