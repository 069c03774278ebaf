# ============================================================================
# liberty_corner.py  Nominal supply and temperature of a Liberty file
# ============================================================================

import gzip
import re


def nominal_corner(library, name):
    """The corner's name with the library's nominal supply and temperature,
    or None where the header gives neither."""
    opener = gzip.open if library.endswith(".gz") else open
    with opener(library, "rt", errors="replace") as handle:
        header = handle.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
    if not voltage or not temperature:
        return None
    return "%s, %.2f V, %g C" % (name, float(voltage.group(1)), float(temperature.group(1)))
