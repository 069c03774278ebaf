# ============================================================================
# metal_bad_netlist.py  Cell pins of a netlist moved to other nets
# ============================================================================

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--move", nargs=3, action="append", required=True,
                        metavar=("INSTANCE", "PIN", "NET"), help="pin that takes another existing net")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    for instance, pin, net in arguments.move:
        cell = re.search(r"^\s*\w+\s+%s\s*\((.*?)\);" % re.escape(instance), text, re.M | re.S)
        if cell is None:
            raise SystemExit("metal_bad_netlist: no instance %s in %s" % (instance, arguments.netlist))
        if not re.search(r"\b%s\b" % re.escape(net), text[:cell.start()] + text[cell.end():]):
            raise SystemExit("metal_bad_netlist: no net %s outside %s" % (net, instance))
        connection = re.search(r"\.%s\(([^()]*)\)" % re.escape(pin), cell.group(0))
        if connection is None:
            raise SystemExit("metal_bad_netlist: %s has no pin %s" % (instance, pin))
        if connection.group(1).strip() == net:
            raise SystemExit("metal_bad_netlist: %s/%s is already on %s" % (instance, pin, net))
        moved = cell.group(0)[:connection.start()] + ".%s(%s)" % (pin, net) + cell.group(0)[connection.end():]
        text = text[:cell.start()] + moved + text[cell.end():]
        print("%s/%s moved from %s to %s" % (instance, pin, connection.group(1).strip(), net))

    with open(arguments.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
