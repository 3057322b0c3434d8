#!/usr/bin/env python3
"""Write small DEFs for scripts/check_floorplan.py into a folder: one good and several bad for each level."""

import os
import sys

UNITS = 1000
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
FLOP = ("SDFHx1_ASAP7_75t_R", 1.35)
RAM = ("fakeram_256x64", 16.72, 42.0)
REGFILE = ("fakeregfile_128x64", 8.36, 33.6)

ENGINE_SIZE = (88.0, 149.5)
ENGINE_CHAINS = 8
ENGINE_CHAIN_FLOPS = 1235
CLUSTER_SIZE = (388.0, 349.0)
SPINE = (149.5, 199.5)
KEEPOUT = (77.0, 157.0, 102.0, 192.0)


def dbu(value):
    return int(round(value * UNITS))


class Def:
    def __init__(self, design, size):
        self.design = design
        self.size = size
        self.components = []
        self.pins = []
        self.nets = []
        self.blockages = []

    def place(self, name, master, x, y, orient="N"):
        self.components.append("- %s %s + PLACED ( %d %d ) %s ;" % (name, master, dbu(x), dbu(y), orient))

    def pin(self, name, direction, side, position, layer="M5"):
        width, height = self.size
        half = 0.012
        if side in ("south", "north"):
            rect = (-half, 0, half, 0.048) if side == "south" else (-half, -0.048, half, 0)
            x, y = position, 0.0 if side == "south" else height
        else:
            rect = (0, -half, 0.048, half) if side == "west" else (-0.048, -half, 0, half)
            x, y = 0.0 if side == "west" else width, position
        self.pins.append("- %s + NET %s + DIRECTION %s + USE SIGNAL\n  + LAYER %s ( %d %d ) ( %d %d ) + PLACED ( %d %d ) N ;"
                         % (name, name, direction, layer, dbu(rect[0]), dbu(rect[1]), dbu(rect[2]), dbu(rect[3]),
                            dbu(x), dbu(y)))

    def net(self, name, connections, wire=None):
        text = "- %s %s" % (name, " ".join("( %s %s )" % pair for pair in connections))
        if wire:
            layer, (x1, y1), (x2, y2) = wire
            text += "\n  + ROUTED %s ( %d %d ) ( %d %d )" % (layer, dbu(x1), dbu(y1), dbu(x2), dbu(y2))
        self.nets.append(text + " ;")

    def write(self, path):
        width, height = self.size
        rows = int(height / ROW_HEIGHT)
        sites = int(width / SITE_WIDTH)
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % self.design,
                 "UNITS DISTANCE MICRONS %d ;" % UNITS, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (dbu(width), dbu(height))]
        for row in range(rows):
            lines.append("ROW ROW_%d asap7sc7p5t 0 %d %s DO %d BY 1 STEP %d 0 ;"
                         % (row, dbu(row * ROW_HEIGHT), "FS" if row % 2 else "N", sites, dbu(SITE_WIDTH)))
        for title, items in (("COMPONENTS", self.components), ("PINS", self.pins),
                             ("BLOCKAGES", self.blockages), ("NETS", self.nets)):
            if items:
                lines.append("%s %d ;" % (title, len(items)))
                lines += items
                lines.append("END %s" % title)
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def engine(north_pin=False, outward_macro=False, high_wire=False, short_chains=False, tied_gate=False):
    layout = Def("sequencer_engine", ENGINE_SIZE)
    width, height = ENGINE_SIZE

    # macros in two columns, pin edges facing the centre
    for column, x, orient in (("west", 0.0, "FN"), ("east", width - RAM[1], "N")):
        if column == "east" and outward_macro:
            orient = "FN"
        y = 12.0
        for name, master in (("u_header_%s" % column, REGFILE), ("u_action_%s_0" % column, RAM),
                             ("u_action_%s_1" % column, RAM)):
            left = x if master is RAM or column == "west" else width - REGFILE[1]
            layout.place(name, master[0], left, y, orient)
            y += master[2] + 2.0

    # chains of scan flops in the centre column
    per_row = int((width - 2 * RAM[1] - 4.0) / FLOP[1])
    slot = 0
    for chain in range(ENGINE_CHAINS):
        previous = ("PIN", "scan_in[%d]" % chain)
        layout.pin("scan_in[%d]" % chain, "INPUT", "south", 20.0 + chain * 2.0)
        count = ENGINE_CHAIN_FLOPS - (100 if short_chains and chain == 0 else 0)
        for index in range(count):
            name = "chain_%d_flop_%d" % (chain, index)
            row, column = divmod(slot, per_row)
            layout.place(name, FLOP[0], RAM[1] + 2.0 + column * FLOP[1], row * ROW_HEIGHT,
                         "FS" if row % 2 else "N")
            layout.net("scan_in[%d]" % chain if index == 0 else "%s_si" % name, [previous, (name, "SI")])
            previous = (name, "QN")
            slot += 1
        layout.pin("scan_out[%d]" % chain, "OUTPUT", "south", 50.0 + chain * 2.0)
        layout.net("scan_out[%d]" % chain, [previous, ("PIN", "scan_out[%d]" % chain)])

    layout.pin("clk", "INPUT", "south", width / 2)
    layout.net("clk", [("PIN", "clk")], ("M7" if high_wire else "M6", (width / 2, 0.5), (width / 2, 20.0)))
    layout.pin("load_valid", "INPUT", "north" if north_pin else "south", 30.0, "M3")
    layout.net("load_valid", [("PIN", "load_valid")])

    # a clock gate whose test enable comes from scan_en through a buffer, or from a tie cell
    layout.pin("scan_en", "INPUT", "south", 60.0, "M3")
    layout.place("scan_en_buffer", "BUFx2_ASAP7_75t_R", 40.0, 30 * ROW_HEIGHT)
    layout.place("u_gate", "ICGx1_ASAP7_75t_R", 44.0, 30 * ROW_HEIGHT)
    layout.place("u_tie", "TIELOx1_ASAP7_75t_R", 48.0, 30 * ROW_HEIGHT)
    layout.net("scan_en", [("PIN", "scan_en"), ("scan_en_buffer", "A")])
    if tied_gate:
        layout.net("scan_en_buffered", [("scan_en_buffer", "Y")])
        layout.net("tie_low", [("u_tie", "L"), ("u_gate", "SE")])
    else:
        layout.net("scan_en_buffered", [("scan_en_buffer", "Y"), ("u_gate", "SE")])
    return layout


def engine_lef(path):
    width, height = ENGINE_SIZE
    pins = ["clk"] + ["scan_in[%d]" % i for i in range(ENGINE_CHAINS)] + ["scan_out[%d]" % i for i in range(ENGINE_CHAINS)]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "MACRO sequencer_engine", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  SIZE %.3f BY %.3f ;" % (width, height), "  SYMMETRY X Y ;"]
    for index, name in enumerate(pins):
        x = 10.0 + index * 2.0
        direction = "OUTPUT" if name.startswith("scan_out") else "INPUT"
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", "        RECT %.3f 0.000 %.3f 0.048 ;" % (x - 0.012, x + 0.012), "    END",
                  "  END %s" % name]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0 0 %.3f %.3f ;" % (width, height), "  END", "END sequencer_engine",
              "END LIBRARY"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def cluster(cell_in_keepout=False, unflipped=False, wide_channel=False, low_wire=False):
    layout = Def("sequencer_cluster", CLUSTER_SIZE)
    width, height = CLUSTER_SIZE
    engine_width, engine_height = ENGINE_SIZE
    channel = 20.0 if wide_channel else 12.0

    # engines in two rows along the spine
    names = {}
    for index in range(8):
        column, south = divmod(index, 2)
        x = column * (engine_width + channel) if column < 3 or not wide_channel else width - engine_width
        y = 0.0 if south else SPINE[1]
        orient = "N" if not south or unflipped else "FS"
        names[index] = "u_engine_%d" % index
        layout.place(names[index], "sequencer_engine", x, y, orient)
    layout.blockages.append("- PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % tuple(dbu(v) for v in KEEPOUT))
    for layer in ("M1", "M2", "M3", "M4"):
        layout.blockages.append("- LAYER %s RECT ( %d %d ) ( %d %d ) ;" % ((layer,) + tuple(dbu(v) for v in KEEPOUT)))

    # sixteen core chains through one row each, one chain on hclk
    spot = [120.0]

    def top_flop(name):
        layout.place(name, FLOP[0], spot[0], 170.0)
        spot[0] += 2.0
        return name

    for chain in range(17):
        layout.pin("scan_in[%d]" % chain, "INPUT", "north", 150.0 + chain * 2.0)
        layout.pin("scan_out[%d]" % chain, "OUTPUT", "north", 200.0 + chain * 2.0)
        head = top_flop("top_chain_%d_head" % chain)
        layout.net("scan_in[%d]" % chain, [("PIN", "scan_in[%d]" % chain), (head, "SI")])
        previous = (head, "QN")
        if chain < 16:
            row, link = divmod(chain, 8)
            for column in range(4):
                engine_name = names[2 * column + row]
                layout.net("chain_%d_to_%s" % (chain, engine_name), [previous, (engine_name, "scan_in[%d]" % link)])
                previous = (engine_name, "scan_out[%d]" % link)
        tail = top_flop("top_chain_%d_tail" % chain)
        layout.net("chain_%d_tail" % chain, [previous, (tail, "SI")])
        layout.net("scan_out[%d]" % chain, [(tail, "QN"), ("PIN", "scan_out[%d]" % chain)])

    if cell_in_keepout:
        layout.place("stray_flop", FLOP[0], 85.0, 170.0)

    # pins
    for name, direction, side, position in (("clk", "INPUT", "north", 190.0), ("hclk", "INPUT", "north", 196.0),
                                            ("rst_n", "INPUT", "north", 192.0), ("hresetn", "INPUT", "north", 198.0),
                                            ("in_valid", "INPUT", "west", 170.0), ("in_ready", "OUTPUT", "west", 172.0),
                                            ("out_valid", "OUTPUT", "east", 170.0), ("out_ready", "INPUT", "east", 172.0),
                                            ("ahb_hsel", "INPUT", "north", 240.0)):
        layout.pin(name, direction, side, position)
    layout.net("in_valid", [("PIN", "in_valid")], ("M3" if low_wire else "M5", (90.0, 150.0), (90.0, 198.0)))
    return layout


# name: level, layout, options, the check that must fail (none for a good case)
CASES = {
    "engine_good": ("sequencer_engine", engine, {}, "none"),
    "engine_flow_m7": ("sequencer_engine", engine, {}, "flow_top_layer"),
    "engine_pin_north": ("sequencer_engine", engine, {"north_pin": True}, "pin_sides"),
    "engine_macro_outward": ("sequencer_engine", engine, {"outward_macro": True}, "macro_orientation"),
    "engine_wire_m7": ("sequencer_engine", engine, {"high_wire": True}, "routing_layers"),
    "engine_short_chain": ("sequencer_engine", engine, {"short_chains": True}, "chain_lengths"),
    "engine_tied_gate": ("sequencer_engine", engine, {"tied_gate": True}, "clock_gate_test_enables"),
    "cluster_good": ("sequencer_cluster", cluster, {}, "none"),
    "cluster_cell_in_keepout": ("sequencer_cluster", cluster, {"cell_in_keepout": True}, "keepout_cells"),
    "cluster_engine_unflipped": ("sequencer_cluster", cluster, {"unflipped": True}, "macro_orientation"),
    "cluster_wide_channel": ("sequencer_cluster", cluster, {"wide_channel": True}, "channels"),
    "cluster_wire_over_keepout": ("sequencer_cluster", cluster, {"low_wire": True}, "keepout_wires"),
}


# flow settings given with a case
SETTINGS = {
    "engine_good": "export MAX_ROUTING_LAYER = M6\n",
    "engine_flow_m7": "export MAX_ROUTING_LAYER = M7\n",
    "cluster_good": "export MAX_ROUTING_LAYER = M7\n",
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    engine_lef(os.path.join(folder, "sequencer_engine.lef"))
    with open(os.path.join(folder, "cases.txt"), "w") as listing:
        for name, (level, build, options, failing) in CASES.items():
            build(**options).write(os.path.join(folder, name + ".def"))
            config = "-"
            if name in SETTINGS:
                config = name + ".mk"
                with open(os.path.join(folder, config), "w") as handle:
                    handle.write(SETTINGS[name])
            listing.write("%s %s %s %s\n" % (name, level, failing, config))


if __name__ == "__main__":
    main()
