# ============================================================================
# scan_chains.py  Reader of the layout's scan chain description
# ============================================================================

import json
import re

from netlist_cells import plain_name


def read_chains(path):
    """Chains by index, each with its elements in shift order from scan_in"""
    description = json.load(open(path))
    if isinstance(description, dict):
        entries = description.get("chains")
    else:
        entries = description
    if not isinstance(entries, list) or not entries:
        raise ValueError("%s holds no list of chains" % path)

    chains = {}
    for position, entry in enumerate(entries):
        index = entry.get("index", entry.get("chain", position))
        if not isinstance(index, int) or index in chains:
            raise ValueError("%s: chain index %r missing or repeated" % (path, index))

        # Port names, where given, must agree with the index
        for key, port in (("scan_in", "scan_in"), ("scan_out", "scan_out")):
            name = entry.get(key)
            if name is not None and plain_name(name) != "%s[%d]" % (port, index):
                raise ValueError("%s: chain %d names %s %s" % (path, index, key, name))

        elements = []
        kinds    = []
        for item in entry.get("elements", entry.get("instances", [])):
            kind = None
            if isinstance(item, dict):
                kind = item.get("kind")
                item = item.get("instance", item.get("name"))
            if not isinstance(item, str) or not item:
                raise ValueError("%s: chain %d has an element without a name" % (path, index))
            elements.append(plain_name(item))
            kinds.append(kind)
        if not elements:
            raise ValueError("%s: chain %d has no elements" % (path, index))

        # The inversion count covers the port's buffers too, which are no
        # elements, so it sets the expected polarity where it is given.
        inversions = entry.get("inversions")
        parity     = entry.get("parity")
        if parity is not None and inversions is not None \
                and parity != ("inverting" if inversions % 2 else "true"):
            raise ValueError("%s: chain %d has %d inversions and parity %s"
                             % (path, index, inversions, parity))

        chains[index] = {"elements": elements,
                         "kinds": kinds,
                         "length": entry.get("length"),
                         "inversions": inversions}
    return chains


# Element kinds by master name, with the inversion each adds
FLOP    = re.compile(r"^SDFH")
LOCKUP  = re.compile(r"^DLL")
BUFFER  = re.compile(r"^(BUF|HB)")
INVERT  = re.compile(r"^INV")


def element_kind(master):
    """Kind of a chain element and whether it inverts"""
    if FLOP.match(master):
        return "flop", True
    if LOCKUP.match(master):
        return "lockup", False
    if BUFFER.match(master):
        return "buffer", False
    if INVERT.match(master):
        return "inverter", True
    return None, False
