# ---------------------------------------------------------------------------
# scan_faults.py: writes netlists with a cut or crossed chain
# ---------------------------------------------------------------------------

import argparse
import re
import sys

from scan_chains import read_netlist, trace


def set_scan_input(text, instance, net):
    pattern = re.compile(r"(%s\s*\((?:(?!\);).)*?\.SI\()([^()]*)(\))" % re.escape(instance), re.S)
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        sys.exit("scan faults: no SI pin on %s" % instance)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cut", help="netlist with chain 2 open at its 300th flop")
    parser.add_argument("--crossed", help="netlist with the 100th flop of chain 0 and the 400th of chain 1 exchanged")
    options = parser.parse_args()
    if not options.cut and not options.crossed:
        parser.error("give --cut, --crossed or both")

    text = open(options.netlist).read()
    netlist = read_netlist(options.netlist, options.top)
    instances = netlist[0]
    order, _, _, _, faults = trace(netlist, options.chains)
    if faults:
        sys.exit("scan faults: the netlist's own chains are broken")

    # Cut: the SI pin is left open, as a lost via would leave it
    if options.cut:
        victim = order[2][299]
        open(options.cut, "w").write(set_scan_input(text, victim, ""))
        print("cut: chain 2 open at %s" % victim)

    # Crossed: two SI pins exchange their nets
    if options.crossed:
        first = order[0][99]
        second = order[1][399]
        first_net = instances[first][1]["SI"]
        second_net = instances[second][1]["SI"]
        crossed = set_scan_input(set_scan_input(text, first, second_net), second, first_net)
        open(options.crossed, "w").write(crossed)
        print("crossed: %s (chain 0) and %s (chain 1)" % (first, second))
    return 0


if __name__ == "__main__":
    sys.exit(main())
