"""Insertion budget of the clk_dsp tree at SS, level by level.

Prints the budget table of the plan's clock section (doc/plan.rst), which is generated
by this script: python3 scripts/clock_budget.py PLATFORM_DIR

Each cell delay is the rising delay of the kit's SS Liberty table at the level's input
slew and load, with the late derate of the constraints (5%); each wire delay is the
Elmore delay of the level's longest branch from the layer's resistance and capacitance
in the platform's RC settings, at the width that the level uses, also derated. A level's
output slew, from the same table, is the next level's input slew.
"""

import gzip
import re
import sys

LATE_DERATE = 1.05
PORT_ARRIVAL = 16.2


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_text(text, cell):
    start = text.index("cell (%s)" % cell)
    end = text.find("\n  cell (", start + 1)
    return text[start:end if end > 0 else len(text)]


def table(text, name):
    """The first table of the given kind on the output pin: index lists and values."""
    match = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);"
                      r"\s*values \(([^;]+)\);", text)
    if not match:
        raise SystemExit("no %s table" % name)
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")]
            for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise SystemExit("malformed %s table" % name)
    return slews, loads, rows


def interpolate(tab, slew, load):
    slews, loads, rows = tab

    def bracket(axis, value):
        for index in range(len(axis) - 1):
            if value <= axis[index + 1]:
                return index
        return len(axis) - 2

    i = bracket(slews, slew)
    j = bracket(loads, load)
    s = (slew - slews[i]) / (slews[i + 1] - slews[i])
    t = (load - loads[j]) / (loads[j + 1] - loads[j])
    return ((1 - s) * (1 - t) * rows[i][j] + s * (1 - t) * rows[i + 1][j]
            + (1 - s) * t * rows[i][j + 1] + s * t * rows[i + 1][j + 1])


def layer_rc(set_rc):
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", set_rc):
        values[layer] = (float(resistance) * 1e3, float(capacitance))  # ohm/um, fF/um
    return values


def main():
    platform = sys.argv[1]
    lib = platform + "/lib/NLDM/"
    buffers = read(lib + "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz")
    port_buffers = read(lib + "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
    gates = read(lib + "asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib")
    registers = read(lib + "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")
    rc = layer_rc(read(platform + "/setRC.tcl"))

    def cell(text, name):
        body = cell_text(text, name)
        pin = re.search(r"pin \((A|CLK)\) \{[^}]*?capacitance : ([\d.]+)", body)
        return {"name": name, "cap": float(pin.group(2)),
                "delay": table(body, "cell_rise"), "slew": table(body, "rise_transition")}

    cells = {
        "BUFx4 R": cell(port_buffers, "BUFx4_ASAP7_75t_R"),
        "BUFx24": cell(buffers, "BUFx24_ASAP7_75t_SL"),
        "BUFx16f": cell(buffers, "BUFx16f_ASAP7_75t_SL"),
        "ICGx8DC": cell(gates, "ICGx8DC_ASAP7_75t_SL"),
    }
    register_cap = float(re.search(r"pin \(CLK\) \{[^}]*?capacitance : ([\d.]+)",
                                   cell_text(registers, "SDFHx1_ASAP7_75t_R")).group(1))

    # Double width on M6 and M7 halves the resistance; the capacitance is taken as the
    # single-width value plus a tenth for the wider plate.
    def wire(layer, double):
        resistance, capacitance = rc[layer]
        return (resistance / 2, capacitance * 1.1) if double else (resistance, capacitance)

    # level: name, driver, branches, branch length (um), layer, double, load pin cap,
    # loads per branch
    levels = [
        ("root at the port, trunk to the macro field's centre (129 um)", "BUFx24", 1, 129.0,
         "M7", True, cells["BUFx24"]["cap"]),
        ("H-tree level 1: 2 branches of 88 um, east and west", "BUFx24", 2, 88.0, "M6", True,
         cells["BUFx24"]["cap"]),
        ("H-tree level 2: 2 branches of 64.5 um, north and south", "BUFx24", 2, 64.5, "M7",
         True, cells["BUFx24"]["cap"]),
        ("H-tree level 3: 4 branches of 44 + 32 um", "BUFx24", 4, 76.0, "M6", True,
         cells["BUFx16f"]["cap"]),
        ("H-tree level 4: 4 branches of 22 + 16 um", "BUFx16f", 4, 38.0, "M5", False,
         cells["BUFx16f"]["cap"]),
        ("leaf-driver level: 8 gates or leaf buffers within 22 x 16 um", "BUFx16f", 8, 19.0,
         "M4", False, cells["ICGx8DC"]["cap"]),
        ("gate level: a leaf gate over 32 registers within 50 um", "ICGx8DC", 32, 5.0, "M3",
         False, register_cap),
    ]
    # The port level is the timer's arrival at the root buffer's input with the SDC's
    # driving cell (BUFx4, RVT) at the port, as read on the placed design (run r19).
    slew = 20.0
    total = PORT_ARRIVAL
    print(".. list-table:: Insertion budget of clk_dsp at SS, late derate 1.05 "
          "(generated by scripts/clock_budget.py)")
    print("   :header-rows: 1")
    print()
    for title in ("Level", "Driver", "Load (fF)", "In slew (ps)", "Cell (ps)", "Wire (ps)",
                  "Arrival (ps)"):
        print("   * - " + title if title == "Level" else "     - " + title)
    print("   * - port to the root buffer, the SDC's driving cell")
    print("     - BUFx4 R")
    for value in ("", "", "", "", "%.1f" % PORT_ARRIVAL):
        print("     - %s" % value)
    for name, driver, branches, length, layer, double, pin_cap in levels:
        resistance, capacitance = wire(layer, double)
        branch_cap = length * capacitance
        load = branches * (branch_cap + pin_cap)
        data = cells[driver]
        delay = interpolate(data["delay"], slew, load) * LATE_DERATE
        out_slew = interpolate(data["slew"], slew, load)
        wire_delay = (0.5 * resistance * length * branch_cap + resistance * length * pin_cap) \
            * 1e-3 * LATE_DERATE
        total += delay + wire_delay
        print("   * - %s" % name)
        print("     - %s" % driver)
        print("     - %.1f" % load)
        print("     - %.1f" % slew)
        print("     - %.1f" % delay)
        print("     - %.1f" % wire_delay)
        print("     - %.1f" % total)
        slew = out_slew
    print()
    print("total %.1f ps, last slew %.1f ps" % (total, slew))
    if total > 335.0:
        raise SystemExit("budget over 335 ps")


if __name__ == "__main__":
    main()
