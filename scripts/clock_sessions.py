# ============================================================================
# clock_sessions.py  Reader of the clock tree sessions' records
# ============================================================================

import os


class Session:
    """Arrivals, slews and limits of one corner and mode"""

    def __init__(self, path):
        self.path = path
        self.corner = None
        self.mode = None
        self.parasitics = None
        self.database = None
        self.sinks = []
        self.tree = []
        self.limits = []
        self.port_registers = {}
        self.unreached = []
        self.data_loads = []
        self._read()

    def _read(self):
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "session":
                        self.corner, self.mode, self.parasitics, self.database = fields[1:5]
                    elif kind == "sink":
                        sink_kind, domain, name, late, early = fields[1:6]
                        clocks = fields[6].split(",") if len(fields) > 6 and fields[6] else []
                        self.sinks.append({"kind": sink_kind, "domain": domain, "name": name,
                                           "late": _number(late), "early": _number(early),
                                           "clocks": clocks})
                    elif kind == "tree":
                        name, slew = fields[1:3]
                        clocks = fields[3].split(",") if len(fields) > 3 and fields[3] else []
                        self.tree.append({"name": name, "slew": _number(slew), "clocks": clocks})
                    elif kind == "limit":
                        value = float(fields[1])
                        clocks = fields[2].split(",") if len(fields) > 2 and fields[2] else []
                        self.limits.append({"value": value, "clocks": clocks})
                    elif kind == "port_register":
                        self.port_registers.setdefault(fields[1], []).append(fields[2])
                    elif kind == "unreached":
                        self.unreached.append(fields[1])
                    elif kind == "data_load":
                        self.data_loads.append((fields[1], fields[2]))
                    else:
                        raise ValueError("unknown record %r" % kind)
                except (ValueError, IndexError) as error:
                    raise ValueError("%s:%d: unreadable line (%s)" % (self.path, number, error))
        if self.corner is None:
            raise ValueError("%s has no session line" % self.path)

    def arrivals(self, kind, domain=None):
        """Late arrival by pin name of one kind of sink, optionally one domain"""
        return {sink["name"]: sink["late"] for sink in self.sinks
                if sink["kind"] == kind and (domain is None or sink["domain"] == domain)}


def _number(text):
    return None if text == "none" else float(text)


def session_path(folder, mode, corner):
    return os.path.join(folder, "clock_tree_%s_%s.txt" % (mode, corner))


def read_sessions(folder, modes, corners, database, measurement):
    """Every session that the arguments name, of the layout named; a
    missing one or one of another layout fails"""
    sessions = []
    for mode in modes:
        for corner in corners:
            path = session_path(folder, mode, corner)
            if not os.path.isfile(path):
                measurement.fail("no record of %s %s (%s)" % (mode, corner, path))
                continue
            try:
                session = Session(path)
            except (OSError, ValueError) as error:
                measurement.fail(str(error))
                continue
            if (session.mode, session.corner) != (mode, corner):
                measurement.fail("%s holds %s %s" % (path, session.mode, session.corner))
                continue
            if session.database != database:
                measurement.fail("%s measured %s, not %s" % (path, session.database, database))
                continue
            sessions.append(session)
    return sessions
