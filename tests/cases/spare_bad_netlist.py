# ============================================================================
# spare_bad_netlist.py  Spare inverter spliced before an output port
# ============================================================================

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="output port whose driver is inverted")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()

    # The spare inverter's input comes off its tie and takes the port's net
    spare = re.search(r"^\s*INV\w+\s+(spare_\w+)\s*\(\s*\.A\((\w+)\)\s*\);", text, re.M)
    if spare is None:
        raise SystemExit("spare_bad_netlist: no spare inverter with its output open in %s" % arguments.netlist)
    driver = re.search(r"\.Y\(%s\)" % re.escape(arguments.port), text)
    if driver is None:
        raise SystemExit("spare_bad_netlist: no cell output drives %s" % arguments.port)
    spliced = "%s_spliced" % spare.group(1)
    edits = [(driver.start(), driver.end(), ".Y(%s)" % spliced),
             (spare.start(), spare.end(),
              spare.group(0).replace(".A(%s)" % spare.group(2), ".A(%s), .Y(%s)" % (spliced, arguments.port)))]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + " wire %s;\n" % spliced + text[first_wire.start():]

    with open(arguments.out, "w") as out:
        out.write(text)
    print("%s inverts %s" % (spare.group(1), arguments.port))


if __name__ == "__main__":
    main()
