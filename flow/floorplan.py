#!/usr/bin/env python3
"""Outline, macro placement, pin placement and fences of prach, written as Tcl for the flow.

Data flows north to south. The stream enters on the north edge, the occasion
buffer band sits below it, then the pass-through corridor, the phase tables
and transform, and the detector with the ping-pong macros on the south edge.
All sizes are in microns. The outline was sized once, from the first
synthesis, for 53% utilization (see CORE_WIDTH below).
"""

import argparse
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MARGIN = 1.08

# Core outline, about 1.2:1 with the long side north-south. The floorplan of
# the scan-ready netlist holds 16,800 um2 of cells, taps and macros, so 53%
# needs 31,700 um2. The outline is derived again whenever the RTL moves the
# utilization by more than three points.
CORE_WIDTH = 3010 * SITE_WIDTH
CORE_HEIGHT = 722 * ROW_HEIGHT

# Macro sizes from the kit's LEF, width by height, pins on the west edge (M4)
MACRO_SIZE = {
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeram7_256x32": (8.36, 42.0),
    "fakeregfile_64x64": (8.36, 28.0),
    "fakeram7_128x64": (16.72, 21.6),
}
CHANNEL = 10.0

NORTH_BAND = 24.03
CORRIDOR_HEIGHT = 22.14
CORRIDOR_GAP = 2.16
FENCE_WIDTH = 150 * SITE_WIDTH

# Stage one's fence also holds each bit's input buffer and hold buffers. The
# pass_in ports need about 40 ps of hold at the fast corner in shift, where the
# clk_core tree lies later than scan_clk's mean, so every bit gets a port
# buffer and two or three hold buffers, about 0.33 um2 beside its 0.36 um2
# flop. At 150 sites the flops filled the fence, and in run 11 the buffers sat
# just east of it, so every bit's input ran east out of the fence and back to
# its flop, and global routing overflowed there. At 300 sites (16.2 um) the
# flop and its buffers fit at about half the fence's area.
WEST_FENCE_WIDTH = 300 * SITE_WIDTH

M6_PITCH = 0.064
M6_OFFSET = 0.016


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_x(value):
    return snap(value, SITE_WIDTH)


def snap_y(value):
    return snap(value, ROW_HEIGHT)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


class Plan:
    """Positions relative to the core's lower left corner."""

    def __init__(self):
        self.width = CORE_WIDTH
        self.height = CORE_HEIGHT

        # Occasion buffer band, two facing pairs flush with the west and east edges
        occasion_width, occasion_height = MACRO_SIZE["fakeregfile_128x64"]
        self.occasion_top = snap_y(self.height - NORTH_BAND)
        self.occasion_bottom = self.occasion_top - occasion_height
        pair_width = 2 * occasion_width + CHANNEL
        west_pair = 0.0
        east_pair = snap_x(self.width - pair_width)
        self.occasion = [
            (west_pair, "MY"),
            (snap_x(west_pair + occasion_width + CHANNEL), "R0"),
            (east_pair, "MY"),
            (snap_x(east_pair + occasion_width + CHANNEL), "R0"),
        ]

        # Pass-through corridor below the occasion band
        self.corridor_top = snap_y(self.occasion_bottom - CORRIDOR_GAP)
        self.corridor_bottom = snap_y(self.corridor_top - CORRIDOR_HEIGHT)

        # Phase tables, a facing pair on the west below the corridor
        phase_width, phase_height = MACRO_SIZE["fakeram7_256x32"]
        self.phase_top = snap_y(self.corridor_bottom - CORRIDOR_GAP)
        self.phase_bottom = self.phase_top - phase_height
        self.phase = [(0.0, "MY"), (snap_x(phase_width + CHANNEL), "R0")]

        # IFFT delay line east of the phase tables, pins facing the correlator
        self.delay = (snap_x(2 * phase_width + 2 * CHANNEL), snap_y(self.phase_bottom), "R0")

        # Ping-pong pair flush with the south edge, left of the report pins
        pingpong_width, _ = MACRO_SIZE["fakeram7_128x64"]
        self.pingpong_left = snap_x(0.25 * self.width)
        self.pingpong = [(self.pingpong_left, "MY"), (snap_x(self.pingpong_left + pingpong_width + CHANNEL), "R0")]
        self.pingpong_right = self.pingpong[1][0] + pingpong_width

    def macros(self):
        """(group, master, x, y, orientation) in core coordinates."""
        placed = []
        for x, orientation in self.occasion:
            placed.append(("occasion", "fakeregfile_128x64", x, self.occasion_bottom, orientation))
        for x, orientation in self.phase:
            placed.append(("phase", "fakeram7_256x32", x, self.phase_bottom, orientation))
        x, y, orientation = self.delay
        placed.append(("delay", "fakeregfile_64x64", x, y, orientation))
        for x, orientation in self.pingpong:
            placed.append(("pingpong", "fakeram7_128x64", x, 0.0, orientation))
        return placed

    def corridor_tracks(self, count):
        """M6 track heights for the pass-through bus, centred in the corridor."""
        middle = (self.corridor_top + self.corridor_bottom) / 2 + MARGIN
        first = middle - (count - 1) * M6_PITCH / 2
        first = round((first - M6_OFFSET) / M6_PITCH) * M6_PITCH + M6_OFFSET
        return [round(first + bit * M6_PITCH, 4) - MARGIN for bit in range(count)]


# Pin groups
NORTH_PINS = ["rst_rx_n", "rx_axis_tvalid", "rx_axis_tlast", *bus("rx_axis_tkeep", 16), *bus("rx_axis_tdata", 128)]
TEST_PINS = ["test_mode", "scan_en", "occ_core_en", "occ_rx_en", *bus("scan_in", 16), *bus("scan_out", 16)]
REPORT_PINS = ["rpt_valid", "rpt_ready", *bus("rpt_data", 64)]
CFG_PINS = ["rst_cfg_n", "cfg_req", "cfg_write", "cfg_ack", "cfg_err",
            *bus("cfg_addr", 12), *bus("cfg_wdata", 32), *bus("cfg_rdata", 32)]
WEST_CLOCK_PINS = ["clk_core", "rst_core_n"]

# Clock pins, as fractions of the core's width or height. Each sits on its
# edge where the trunk to its OCC or switch is shortest; the OCCs sit at their
# domains' centroids, which the tree step computes from the placement. The
# clk_rx centroid lies at about 0.60 of the width in the north band, and the
# clk_cfg one at about 0.86 of the width, 65 um above the south edge.
CLOCK_RX_X = 0.60
CLOCK_CFG_X = 0.86
CLOCK_CORE_Y = 0.45

# scan_clk feeds all three trees in shift. It enters the south edge just east
# of the ping-pong pair, so that its longest trunk, to the clk_rx OCC in the
# north band, is about 170 um (see the clock plan in the specification).
SCAN_CLOCK_GAP = 2.0

# North and south pins are on M5, where detailed routing reaches every one
# of them; M7 pins on these edges were unreachable (DRT-0255) in the first
# routed runs. West and east pins are on M4 and M6.
EDGE_LAYERS = ["M5"]


def spread(names, start, end, layers):
    """Evenly spaced pins between two positions, alternating over the layers."""
    step = (end - start) / len(names)
    return [(name, layers[index % len(layers)], start + (index + 0.5) * step) for index, name in enumerate(names)]


def spread_around(names, start, end, layers, clock, position, gap=1.0):
    """Pins spread over [start, end] with a clock pin at position and a gap either side."""
    share = round(len(names) * (position - start) / (end - start))
    placed = spread(names[:share], start, position - gap, layers)
    placed += spread(names[share:], position + gap, end, layers)
    placed.append((clock, layers[0], position))
    return placed


def pins(plan):
    """(name, edge, layer, position along the edge) in core coordinates."""
    placed = []
    width, height = plan.width, plan.height
    for name, layer, x in spread_around(NORTH_PINS, 0.3 * width, 0.7 * width, EDGE_LAYERS, "clk_rx", CLOCK_RX_X * width):
        placed.append((name, "north", layer, x))
    for name, layer, x in spread(TEST_PINS, 0.02 * width, 0.22 * width, EDGE_LAYERS):
        placed.append((name, "south", layer, x))
    scan_clock_x = plan.pingpong_right + SCAN_CLOCK_GAP
    placed.append(("scan_clk", "south", EDGE_LAYERS[0], scan_clock_x))
    for name, layer, x in spread(REPORT_PINS, scan_clock_x + SCAN_CLOCK_GAP, 0.78 * width, EDGE_LAYERS):
        placed.append((name, "south", layer, x))
    for name, layer, x in spread_around(CFG_PINS, 0.80 * width, 0.98 * width, EDGE_LAYERS, "clk_cfg", CLOCK_CFG_X * width):
        placed.append((name, "south", layer, x))

    # The two neighbours' buses meet bit for bit at one height on both edges
    tracks = plan.corridor_tracks(272)
    for bit, y in enumerate(tracks):
        placed.append((f"pass_in[{bit}]", "west", "M6", y))
        placed.append((f"pass_out[{bit}]", "east", "M6", y))

    # clk_core enters on the west at the height of its OCC
    for name, layer, y in spread(WEST_CLOCK_PINS, (CLOCK_CORE_Y - 0.01) * height, (CLOCK_CORE_Y + 0.01) * height, ["M4", "M6"]):
        placed.append((name, "west", layer, y))
    return placed


def die_box(plan):
    return (0.0, 0.0, round(plan.width + 2 * MARGIN, 4), round(plan.height + 2 * MARGIN, 4))


def core_box(plan):
    return (MARGIN, MARGIN, round(MARGIN + plan.width, 4), round(MARGIN + plan.height, 4))


def macro_tcl(plan):
    lines = [
        "# Macro placement, generated by flow/floorplan.py",
        "set block [ord::get_db_block]",
        "proc macros_of {master} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        "    if {[[$inst getMaster] getName] eq $master} {",
        "      lappend found [$inst getName]",
        "    }",
        "  }",
        "  return [lsort -dictionary $found]",
        "}",
    ]
    groups = {}
    for group, master, x, y, orientation in plan.macros():
        groups.setdefault((group, master), []).append((x + MARGIN, y + MARGIN, orientation))
    for (group, master), places in groups.items():
        lines.append("")
        lines.append(f"set names [macros_of {master}]")
        lines.append(f"if {{[llength $names] != {len(places)}}} {{")
        lines.append(f'  error "expected {len(places)} {group} macros ({master}), found [llength $names]"')
        lines.append("}")
        for index, (x, y, orientation) in enumerate(places):
            lines.append(f"place_macro -macro_name [lindex $names {index}] -location {{{x:.3f} {y:.3f}}} -orientation {orientation}")
    lines.append("")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }")
    lines.append("}")
    return "\n".join(lines) + "\n"


def pin_tcl(plan):
    x0, y0, x1, y1 = die_box(plan)
    lines = ["# Pin placement and fences, generated by flow/floorplan.py"]
    lines.append("set block [ord::get_db_block]")
    lines.append("")
    lines.append("# Pins")
    for name, edge, layer, position in pins(plan):
        width = 0.064 if layer in ("M6", "M7") else 0.048
        depth = 0.256
        if edge == "north":
            location, size = (position + MARGIN, y1 - depth / 2), (width / 2, depth)
        elif edge == "south":
            location, size = (position + MARGIN, y0 + depth / 2), (width / 2, depth)
        elif edge == "west":
            location, size = (x0 + depth / 2, position + MARGIN), (depth, width / 2)
        else:
            location, size = (x1 - depth / 2, position + MARGIN), (depth, width / 2)
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{location[0]:.3f} {location[1]:.3f}}} "
                     f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}}")

    # Pass-through stages fenced on their own edges. The corridor between them
    # gets no partial blockage, because the global placer counts every blockage
    # as fixed area inside each fence and then diverges (GPL-0305).
    bottom, top = plan.corridor_bottom + MARGIN, plan.corridor_top + MARGIN
    west = (MARGIN, bottom, MARGIN + WEST_FENCE_WIDTH, top)
    east = (MARGIN + plan.width - FENCE_WIDTH, bottom, MARGIN + plan.width, top)
    lines.append("")
    lines.append("# Pass-through fences")
    lines.append("proc fence {name box members} {")
    lines.append("  set block [ord::get_db_block]")
    lines.append("  set units [[$block getTech] getDbUnitsPerMicron]")
    lines.append("  lassign [lmap value $box { expr {round($value * $units)} }] x0 y0 x1 y1")
    lines.append("  set region [odb::dbRegion_create $block $name]")
    lines.append("  odb::dbBox_create $region $x0 $y0 $x1 $y1")
    lines.append("  set group [odb::dbGroup_create $region $name]")
    lines.append("  foreach inst $members {")
    lines.append("    $group addInst $inst")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.append("# Synthesis names the stage-two flops after pass_out, so they are found")
    lines.append("# as the pass-through's flops that are not stage one.")
    lines.append("set stage_one {}")
    lines.append("set stage_two {}")
    lines.append("set prefix {}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isSequential] && [regexp {^(.*\\.)stage_west} [$inst getName] -> prefix]} {")
    lines.append("    lappend stage_one $inst")
    lines.append("  }")
    lines.append("}")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  set name [$inst getName]")
    lines.append("  if {[[$inst getMaster] isSequential] && [string first $prefix $name] == 0 && [string first stage_west $name] < 0} {")
    lines.append("    lappend stage_two $inst")
    lines.append("  }")
    lines.append("}")
    lines.append("if {[llength $stage_one] != 272 || [llength $stage_two] != 272} {")
    lines.append('  error "pass-through: expected 272 flops a stage, found [llength $stage_one] and [llength $stage_two]"')
    lines.append("}")
    lines.append(f"fence pass_west {{{west[0]:.3f} {west[1]:.3f} {west[2]:.3f} {west[3]:.3f}}} $stage_one")
    lines.append(f"fence pass_east {{{east[0]:.3f} {east[1]:.3f} {east[2]:.3f} {east[3]:.3f}}} $stage_two")

    return "\n".join(lines) + "\n"




def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", action="store_true", help="print the die box")
    parser.add_argument("--core", action="store_true", help="print the core box")
    parser.add_argument("--tcl", metavar="FOLDER", help="write floorplan_macros.tcl and floorplan_pins.tcl there")
    options = parser.parse_args()
    plan = Plan()
    if options.die:
        print(" ".join(f"{value:.3f}" for value in die_box(plan)))
    if options.core:
        print(" ".join(f"{value:.3f}" for value in core_box(plan)))
    if options.tcl:
        folder = Path(options.tcl)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "floorplan_macros.tcl").write_text(macro_tcl(plan))
        (folder / "floorplan_pins.tcl").write_text(pin_tcl(plan))
    return 0


if __name__ == "__main__":
    sys.exit(main())
