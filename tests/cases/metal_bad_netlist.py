# ============================================================================
# metal_bad_netlist.py  One cell pin of a netlist moved to another net
# ============================================================================

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True, help="existing net that the pin takes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    cell = re.search(r"^\s*\w+\s+%s\s*\((.*?)\);" % re.escape(arguments.instance), text, re.M | re.S)
    if cell is None:
        raise SystemExit("metal_bad_netlist: no instance %s in %s" % (arguments.instance, arguments.netlist))
    if not re.search(r"\b%s\b" % re.escape(arguments.net), text[:cell.start()] + text[cell.end():]):
        raise SystemExit("metal_bad_netlist: no net %s outside %s" % (arguments.net, arguments.instance))
    connection = re.search(r"\.%s\(([^()]*)\)" % re.escape(arguments.pin), cell.group(0))
    if connection is None:
        raise SystemExit("metal_bad_netlist: %s has no pin %s" % (arguments.instance, arguments.pin))
    if connection.group(1).strip() == arguments.net:
        raise SystemExit("metal_bad_netlist: %s/%s is already on %s" % (arguments.instance, arguments.pin, arguments.net))

    moved = cell.group(0)[:connection.start()] + ".%s(%s)" % (arguments.pin, arguments.net) + cell.group(0)[connection.end():]
    text = text[:cell.start()] + moved + text[cell.end():]

    with open(arguments.out, "w") as out:
        out.write(text)
    print("%s/%s moved from %s to %s" % (arguments.instance, arguments.pin, connection.group(1).strip(), arguments.net))


if __name__ == "__main__":
    main()
