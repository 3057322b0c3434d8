#!/usr/bin/env python3
"""Write small DEFs for scripts/check_cells.py into a folder: one good and one bad for each check."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_cases import ROW_HEIGHT, Def  # noqa: E402

SIZE = (60.0, 60.0)
FLOP = "SDFHx1_ASAP7_75t_R"
GRID = 20
PITCH = 2.0
GROUP_SITES = ((10.0, 10.0), (30.0, 10.0), (10.0, 30.0), (30.0, 30.0))


def on_row(y):
    return round(y / ROW_HEIGHT) * ROW_HEIGHT


def layout(slvt=False, small_groups=False, far_flop=False, spare_off_clock=False, spare_untied=False,
           spare_used=False):
    cells = Def("cells_case", SIZE)
    clock = [("PIN", "clk")]
    cells.pin("clk", "INPUT", "south", SIZE[0] / 2)
    used = "spare_grid_0_sdfhx1_0"

    # working flops, each with an inverter from QN back to D
    positions = [(2.0 + column * PITCH, 2.0 + row * PITCH) for row in range(GRID) for column in range(GRID)]
    if far_flop:
        positions.append((55.0, 55.0))
    inverter = "INVx1_ASAP7_75t_SL" if slvt else "INVx1_ASAP7_75t_R"
    for index, (x, y) in enumerate(positions):
        flop = "flop_%d" % index
        gate = "gate_%d" % index
        cells.place(flop, FLOP, x, on_row(y))
        cells.place(gate, inverter, x + 1.4, on_row(y))
        clock.append((flop, "CLK"))
        state = [(flop, "QN"), (gate, "A")]
        if spare_used and index == 1:
            state.append((used, "SI"))
        cells.net("state_%d" % index, state)
        if spare_used and index == 0:
            cells.net("next_0", [(gate, "Y"), (used, "D")])
            cells.net("flag", [(used, "QN"), (flop, "D")])
        elif not (spare_untied and index == 0):
            cells.net("next_%d" % index, [(gate, "Y"), (flop, "D")])

    # spare groups, inputs on a tie cell
    recipe = [("INVx1_ASAP7_75t_R", "inv")] if small_groups else \
        [(FLOP, "sdfhx1")] * 3 + [("NAND2x1_ASAP7_75t_R", "nand2x1"), ("INVx1_ASAP7_75t_R", "invx1")]
    orphan_clock = []
    for number, (x, y) in enumerate(GROUP_SITES):
        label = "spare_grid_%d" % number
        tie = "%s_tie" % label
        cells.place(tie, "TIELOx1_ASAP7_75t_R", x, on_row(y) + ROW_HEIGHT)
        low = [(tie, "L")]
        cursor = x + 0.2
        for index, (master, short) in enumerate(recipe):
            name = "%s_%s_%d" % (label, short, index)
            cells.place(name, master, cursor, on_row(y) + ROW_HEIGHT)
            cursor += 1.4 if master == FLOP else 0.4
            if master == FLOP:
                if spare_off_clock and number == 0:
                    orphan_clock.append((name, "CLK"))
                else:
                    clock.append((name, "CLK"))
                data = (name, "D")
                if spare_used and name == used:
                    cells.pin("scan_enable", "INPUT", "south", 10.0)
                    cells.net("scan_enable", [("PIN", "scan_enable"), (name, "SE")])
                    continue
                if spare_untied and number == 0 and index == 0:
                    cells.net("next_0", [("gate_0", "Y"), data])
                else:
                    low.append(data)
                low += [(name, "SE"), (name, "SI")]
            elif master.startswith("NAND"):
                low += [(name, "A"), (name, "B")]
            else:
                low.append((name, "A"))
        cells.net("%s_low" % label, low)
    cells.net("clk", clock)
    if orphan_clock:
        cells.net("spare_clock", orphan_clock)
    return cells


# name: layout options, the check that must fail (none for a good case)
CASES = {
    "cells_good": ({}, "none"),
    "cells_slvt": ({"slvt": True}, "slvt_share"),
    "cells_small_groups": ({"small_groups": True}, "spare_area"),
    "cells_far_flop": ({"far_flop": True}, "spare_reach"),
    "cells_spare_off_clock": ({"spare_off_clock": True}, "spare_clock"),
    "cells_spare_untied": ({"spare_untied": True}, "spare_inputs"),
    "cells_spare_used": ({"spare_used": True}, "none"),
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cases.txt"), "w") as listing:
        for name, (options, failing) in CASES.items():
            layout(**options).write(os.path.join(folder, name + ".def"))
            listing.write("%s %s\n" % (name, failing))


if __name__ == "__main__":
    main()
