# ============================================================================
# spare_layout.py  Spare cells, connectivity and clock domains of a layout
# ============================================================================

import fnmatch
import gzip
import re

TIE_CLASSES      = {"CORE TIEHIGH", "CORE TIELOW"}
EXCLUDED_CLASSES = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "tap"}
ROUTING          = re.compile(r"\+\s*(ROUTED|NOSHIELD|SHIELD)\b|\+\s*(FIXED|COVER)\s+[A-Z]")
SPARE_NAME       = re.compile(r"^spare_(g\d+)_(\w+?)(?:_(\d+))?$")
PLACED           = {"PLACED", "FIXED", "COVER"}
ROTATED          = {"E", "W", "FE", "FW"}


class LayoutError(ValueError):
    pass


def display(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name, kind, width, height, pins):
        self.name = name
        self.kind = kind
        self.width = width
        self.height = height
        self.area = width * height
        self.pins = pins

    def pins_of(self, direction, use=None):
        return [pin for pin, (pin_direction, pin_use) in self.pins.items()
                if pin_direction == direction and (use is None or pin_use == use)]

    def clock_pin(self):
        pins = self.pins_of("INPUT", "CLOCK")
        return pins[0] if len(pins) == 1 else None


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        site = macro = pin = None
        fields = {}
        with opener(path, "rt") as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif key == "MACRO":
                    macro, pin, fields = words[1], None, {"pins": {}}
                elif key == "PIN" and macro:
                    pin = words[1]
                    fields["pins"][pin] = ["INPUT", "SIGNAL"]
                elif key == "SIZE" and len(words) >= 4 and (site or macro and pin is None):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        fields["size"] = size
                    else:
                        sites[site] = size
                elif key == "CLASS" and macro and pin is None:
                    fields["class"] = " ".join(words[1:])
                elif key in ("DIRECTION", "USE") and macro and pin:
                    fields["pins"][pin][0 if key == "DIRECTION" else 1] = words[1]
                elif key == "END" and len(words) > 1:
                    if macro and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        if "class" not in fields or "size" not in fields:
                            raise LayoutError("%s: macro %s has no class or size" % (path, macro))
                        masters[macro] = Master(macro, fields["class"], fields["size"][0], fields["size"][1],
                                                {name: tuple(value) for name, value in fields["pins"].items()})
                        macro = None
                    elif site and words[1] == site:
                        site = None
    return masters, sites


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.label = display(name)
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.center = None


class Net:
    def __init__(self, name, use, pins, ports, special=False):
        self.name = name
        self.label = display(name)
        self.use = use
        self.pins = pins
        self.ports = ports
        self.special = special


def sections(text, path):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|SPECIALNETS|NETS)\s+(\d+)\s*;(.*?)^\s*END\s+\1\b",
                             text, re.M | re.S):
        found[match.group(1)] = (int(match.group(2)), match.group(3))
    for name in ("COMPONENTS", "NETS"):
        if name not in found:
            raise LayoutError("%s has no %s section" % (path, name))
    return found


def statements(expected, body, section, path):
    """Statements of a section, each cut before its routing"""
    result = []
    for statement in body.split(";"):
        head = statement.lstrip()
        if not head:
            continue
        cut = ROUTING.search(head)
        words = (head[:cut.start()] if cut else head).split()
        if words[0] != "-" or len(words) < 2:
            raise LayoutError("%s: unreadable %s statement %r" % (path, section, head[:80]))
        result.append(words)
    if len(result) != expected:
        raise LayoutError("%s: %d %s read, %d declared" % (path, len(result), section, expected))
    return result


def connections(words, path):
    """Pin pairs of a net statement, up to its first option"""
    pins = []
    ports = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise LayoutError("%s: net %s: unreadable connection at %r" % (path, words[1], words[index]))
        end = words.index(")", index)
        entry = words[index + 1:end]
        if len(entry) < 2:
            raise LayoutError("%s: net %s: short connection %r" % (path, words[1], entry))
        if entry[0] == "PIN":
            ports.append(entry[1])
        else:
            pins.append((entry[0], entry[1]))
        index = end + 1
    use = "SIGNAL"
    for position in range(index, len(words) - 1):
        if words[position] == "USE" and words[position - 1] == "+":
            use = words[position + 1]
            break
    return pins, ports, use


class Layout:
    def __init__(self, def_path, masters, sites):
        self.path = def_path
        self.masters = masters
        with open(def_path) as source:
            text = source.read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise LayoutError("%s has no distance units" % def_path)
        self.units = int(units.group(1))
        self.core = self.read_core(text, sites)
        found = sections(text, def_path)
        del text

        # Cells
        self.components = {}
        for words in statements(*found["COMPONENTS"], "components", def_path):
            name, master_name = words[1], words[2] if len(words) > 2 else None
            master = masters.get(master_name)
            if master is None:
                raise LayoutError("%s: %s is a %s, which no LEF given holds" % (def_path, display(name), master_name))
            status, x, y, orient = "UNPLACED", None, None, None
            for position, word in enumerate(words):
                if word in PLACED and position + 5 < len(words) and words[position + 1] == "(":
                    try:
                        x, y = int(words[position + 2]), int(words[position + 3])
                    except ValueError:
                        raise LayoutError("%s: unreadable location of %s" % (def_path, display(name)))
                    status, orient = word, words[position + 5]
            component = Component(name, master, status, x, y, orient)
            if x is not None:
                width, height = master.width, master.height
                if orient in ROTATED:
                    width, height = height, width
                component.center = (x / self.units + width / 2, y / self.units + height / 2)
            self.components[name] = component

        # Ports
        self.ports = {}
        if "PINS" in found:
            for words in statements(*found["PINS"], "pins", def_path):
                fields = {}
                for position in range(2, len(words) - 1):
                    if words[position - 1] == "+" and words[position] in ("NET", "DIRECTION", "USE"):
                        fields.setdefault(words[position], words[position + 1])
                self.ports[words[1]] = (fields.get("NET", words[1]), fields.get("DIRECTION", "INPUT"),
                                        fields.get("USE", "SIGNAL"))

        # Nets, with supply nets apart
        self.nets = {}
        self.supplies = {}
        self.net_of = {}
        self.supply_of = {}
        self.supply_wildcards = {}
        for section in ("SPECIALNETS", "NETS"):
            if section not in found:
                continue
            special = section == "SPECIALNETS"
            for words in statements(*found[section], section.lower(), def_path):
                pins, ports, use = connections(words, def_path)
                net = Net(words[1], use, pins, ports, special)
                (self.supplies if special else self.nets)[net.name] = net
                for pin in pins:
                    if pin[0] == "*":
                        if special:
                            self.supply_wildcards[pin[1]] = net.name
                        continue
                    if pin[0] not in self.components:
                        raise LayoutError("%s: net %s names no cell %s" % (def_path, net.label, display(pin[0])))
                    if special:
                        self.supply_of[pin] = net.name
                        continue
                    if pin in self.net_of:
                        raise LayoutError("%s: pin %s/%s is on nets %s and %s"
                                          % (def_path, display(pin[0]), pin[1],
                                             self.nets[self.net_of[pin]].label, net.label))
                    self.net_of[pin] = net.name
        self.drivers = {}
        self.clock_cache = {}

    def read_core(self, text, sites):
        boxes = []
        for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+"
                                 r"DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site = match.group(1)
            if site not in sites:
                raise LayoutError("site %s is in no LEF given" % site)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            width = (count_x - 1) * step_x / self.units + sites[site][0]
            height = (count_y - 1) * step_y / self.units + sites[site][1]
            boxes.append((x / self.units, y / self.units, x / self.units + width, y / self.units + height))
        if not boxes:
            raise LayoutError("%s has no rows" % self.path)
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    # ------------------------------------------------------------------------
    # Kinds of cell
    # ------------------------------------------------------------------------

    def is_standard(self, component):
        kind = component.master.kind
        return kind.startswith("CORE") and kind not in EXCLUDED_CLASSES

    def is_tie(self, component):
        return component.master.kind in TIE_CLASSES

    @staticmethod
    def is_spare(component):
        return component.label.startswith("spare_")

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def is_supply(self, net_name):
        net = self.nets.get(net_name)
        return net_name in self.supplies or (net is not None and net.use in ("POWER", "GROUND"))

    def supply_at(self, component, pin):
        """Supply net that a cell pin is tied to outside the signal nets"""
        if (component.name, pin) in self.supply_of:
            return self.supply_of[(component.name, pin)]
        if pin in self.supply_wildcards and component.master.pins[pin][1] not in ("POWER", "GROUND"):
            return self.supply_wildcards[pin]
        return None

    def driver(self, net_name):
        """The one output on a net: a cell pin, or an input port as ('PIN', name)"""
        if net_name in self.drivers:
            return self.drivers[net_name]
        net = self.nets[net_name]
        found = []
        for component_name, pin in net.pins:
            if component_name == "*":
                continue
            direction = self.components[component_name].master.pins.get(pin, ("INPUT", ""))[0]
            if direction == "OUTPUT":
                found.append((component_name, pin))
        for port in net.ports:
            if port in self.ports and self.ports[port][1] == "INPUT":
                found.append(("PIN", port))
        result = found[0] if len(found) == 1 else None
        self.drivers[net_name] = result
        return result

    def loads(self, net_name):
        net = self.nets[net_name]
        return [(name, pin) for name, pin in net.pins
                if name != "*" and self.components[name].master.pins.get(pin, ("INPUT", ""))[0] != "OUTPUT"]

    # ------------------------------------------------------------------------
    # Clock domains
    # ------------------------------------------------------------------------

    def clock_of(self, net_name, test_clock):
        """Clock port behind a clock net in functional mode.

        Returns (port or None, gates nearest first, reason). Buffers and
        inverters pass their input, a clock gate its CLK, and the test
        clock mux (AO22, clocks on A1 and B1) the input that does not come
        from the test clock."""
        if net_name in self.clock_cache:
            return self.clock_cache[net_name]
        self.clock_cache[net_name] = (None, [], "loop through net %s" % display(net_name))
        result = self._trace(net_name, test_clock)
        self.clock_cache[net_name] = result
        return result

    def _trace(self, net_name, test_clock):
        if net_name not in self.nets:
            return None, [], "no net"
        if self.is_supply(net_name):
            return None, [], "on supply net %s" % display(net_name)
        driver = self.driver(net_name)
        if driver is None:
            return None, [], "net %s has no single driver" % display(net_name)
        if driver[0] == "PIN":
            return driver[1], [], "port"
        component = self.components[driver[0]]
        master = component.master.name
        inputs = component.master.pins_of("INPUT")

        def follow(pin):
            net = self.net_of.get((driver[0], pin))
            if net is None:
                return None, [], "%s/%s is unconnected" % (component.label, pin)
            return self.clock_of(net, test_clock)

        if fnmatch.fnmatch(master, "ICG*"):
            port, gates, reason = follow("CLK")
            return port, [component.label] + gates, reason
        if len(inputs) == 1 and re.match(r"(CK)?(BUF|INV|HB)", master):
            return follow(inputs[0])
        if fnmatch.fnmatch(master, "AO22*"):
            branches = [follow(pin) for pin in ("A1", "B1")]
            kept = [branch for branch in branches if branch[0] is not None and branch[0] != test_clock]
            if len(kept) == 1:
                return kept[0]
            return None, [], "mux %s leads to %s" % (component.label,
                                                     " and ".join(str(branch[0]) for branch in branches))
        return None, [], "stops at %s (%s)" % (component.label, master)


def load(def_path, lef_paths):
    masters, sites = read_lefs(lef_paths)
    return Layout(def_path, masters, sites)


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def spare_parts(label):
    """Group and function of a spare cell's name, or None"""
    match = SPARE_NAME.match(label)
    if not match:
        return None
    return "spare_" + match.group(1), match.group(2)


def flops(layout, patterns):
    result = []
    for component in layout.components.values():
        if any(fnmatch.fnmatch(component.master.name, pattern) for pattern in patterns):
            if component.master.clock_pin() is None:
                raise LayoutError("%s (%s) has no single clock pin" % (component.label, component.master.name))
            result.append(component)
    return result


def flop_clock(layout, component, test_clock):
    """Leaf net, clock port, gates and reason of a flop"""
    pin = component.master.clock_pin()
    net = layout.net_of.get((component.name, pin))
    if net is None:
        return None, None, [], "clock pin %s unconnected" % pin
    port, gates, reason = layout.clock_of(net, test_clock)
    return net, port, gates, reason
