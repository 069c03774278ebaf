#!/usr/bin/env python3
# ============================================================================
# insertion_bound.py  Least insertion that sign-off's port window leaves
# ============================================================================
"""Read the clock tree records of one mode at SS and TT and give the least
insertion at TT for which every port register stays inside sign-off's port
window, measured against its clock's flop mean as the insertion scripts
measure: the late rising arrival without derates."""

import argparse
import statistics
import sys


def read_session(path):
    flops = {}
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit("INSERTION BOUND FAIL: cannot read %s (%s)" % (path, error))
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 7:
            if fields[1] == "flop":
                flops[fields[3]] = (fields[2], float(fields[4]))
        elif fields[0] == "port_register" and len(fields) >= 3:
            ports[fields[2]] = fields[1]
        elif fields[0] not in ("sink", "session", "tree"):
            sys.exit("INSERTION BOUND FAIL: %s line %d not understood" % (path, number))
    if not flops or not ports:
        sys.exit("INSERTION BOUND FAIL: %s has no flops or no port registers" % path)
    return flops, ports


def clock_means(flops, clocks):
    means = {}
    for clock in clocks:
        arrivals = [late for domain, late in flops.values() if domain == clock]
        if not arrivals:
            sys.exit("INSERTION BOUND FAIL: no flop of %s" % clock)
        means[clock] = statistics.fmean(arrivals)
    return means


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="clock tree record at SS")
    parser.add_argument("--typical", required=True, help="clock tree record at TT")
    parser.add_argument("--clocks", nargs="+", default=["iclk", "eclk"])
    parser.add_argument("--window", type=float, required=True, help="sign-off's port window at SS (ps)")
    parser.add_argument("--insertion", type=float, required=True, help="the pipes' insertion at TT (ps)")
    parser.add_argument("--least", type=float, help="the build's lower bound at TT, which must cover the result (ps)")
    arguments = parser.parse_args()

    slow_flops, ports = read_session(arguments.slow)
    typical_flops, _ = read_session(arguments.typical)
    slow_means = clock_means(slow_flops, arguments.clocks)
    typical_means = clock_means(typical_flops, arguments.clocks)

    # Farthest port register from its clock's mean at SS
    worst = None
    for pin, interface in ports.items():
        if pin not in slow_flops:
            sys.exit("INSERTION BOUND FAIL: port register %s of %s has no arrival" % (pin, interface))
        clock, late = slow_flops[pin]
        if clock not in slow_means:
            continue
        offset = abs(late - slow_means[clock])
        if worst is None or offset > worst[0]:
            worst = (offset, pin, interface, clock)
    if worst is None:
        sys.exit("INSERTION BOUND FAIL: no port register on %s" % " ".join(arguments.clocks))

    offset, pin, interface, clock = worst
    ratio = slow_means[clock] / typical_means[clock]
    lead_slow = arguments.window - offset
    lead_typical = lead_slow / ratio
    least = arguments.insertion - lead_typical

    print("clock means at SS    " + "  ".join("%s %.1f ps" % (name, value) for name, value in slow_means.items()))
    print("clock means at TT    " + "  ".join("%s %.1f ps" % (name, value) for name, value in typical_means.items()))
    print("farthest register    %s (%s, %s), %.1f ps from the mean at SS" % (pin, interface, clock, offset))
    print("lead left at SS      %.1f ps of the %.2f ps window" % (lead_slow, arguments.window))
    print("SS to TT ratio       %.4f" % ratio)
    print("lead left at TT      %.1f ps" % lead_typical)
    print("least insertion      %.1f ps at TT" % least)
    if lead_slow <= 0:
        sys.exit("INSERTION BOUND FAIL: the port register already lies outside the window")
    if arguments.least is not None and arguments.least < least:
        sys.exit("INSERTION BOUND FAIL: the build's bound of %.1f ps lies below %.1f ps" % (arguments.least, least))
    print("INSERTION BOUND PASS")


if __name__ == "__main__":
    main()
