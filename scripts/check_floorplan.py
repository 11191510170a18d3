#!/usr/bin/env python3
import fnmatch
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

PROJECT = Path(__file__).resolve().parent.parent
UTILIZATION_TOLERANCE = 1.0  # percentage points around the target
RATIO_TOLERANCE = 0.005
CHANNEL_TOLERANCE = 0.1
CORRIDOR_ROWS = 6

NORTH_ORDER = (
    [f"s_axis_tdata[{bit}]" for bit in range(48)]
    + ["s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]
    + [f"m_axis_tdata[{bit}]" for bit in range(64)]
    + ["m_axis_tlast", "m_axis_tvalid", "m_axis_tready"]
)
SOUTH_PORTS = ["test_mode", "scan_en", "scan_in", "scan_out", "rst_n"]
WEST_PORTS = ["clk_core"]
EDGE_LAYERS = {"north": "Metal4", "south": "Metal4", "west": "Metal3"}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda name: settings.get(name.group(1), ""), match.group(2))
            settings[match.group(1)] = value
    return settings


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def area_um2(box, dbu):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu


def overlaps(box, area):
    return box.xMax() > area[0] and box.xMin() < area[2] and box.yMax() > area[1] and box.yMin() < area[3]


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


def is_pass_through(inst):
    name = inst.getMaster().getName()
    return "buf" in name or "dlygate" in name


def sinks(net):
    """Instance pins that a net reaches, through buffers and delay cells."""
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_pass_through(inst):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += sinks(output.getNet())
        else:
            found.append(iterm)
    return found


def source(net):
    """Instance pin that drives a net, through buffers and delay cells."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if is_pass_through(inst):
                inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet()]
                return source(inputs[0].getNet()) if inputs else None
            return iterm
    return None


def check_utilization(floorplan, target):
    _, block = load(floorplan)
    dbu = block.getDbUnitsPerMicron()
    used = sum(area_um2(inst.getBBox(), dbu) for inst in block.getInsts())
    core = area_um2(block.getCoreArea(), dbu)
    utilization = 100.0 * used / core
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilisation at the floorplan {utilization:.2f}% (target {target}% +- {UTILIZATION_TOLERANCE})")


def check_outline(block, ratio):
    die = block.getDieArea()
    actual = die.dx() / die.dy()
    check(abs(actual / ratio - 1.0) <= RATIO_TOLERANCE, f"die ratio {actual:.4f} (target {ratio}, long side north)")


def is_clock_cell(inst):
    """Fill, or a cell whose every connected signal pin is on a clock net."""
    if inst.getMaster().getName().startswith("sg13g2_fill"):
        return True
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() and not iterm.getSigType() in ("POWER", "GROUND")]
    return bool(nets) and all(net.getSigType() == "CLOCK" for net in nets)


def check_between_pairs(block, upper, lower, corridor):
    dbu = block.getDbUnitsPerMicron()
    area = (upper.xMin(), lower.yMax(), upper.xMax(), upper.yMin())
    spans = [area]
    if corridor:
        spans = [(area[0], area[1], area[2], corridor[1]), (area[0], corridor[3], area[2], area[3])]
        def covered(box):
            width = min(box.xMax(), corridor[2]) - max(box.xMin(), corridor[0])
            height = min(box.yMax(), corridor[3]) - max(box.yMin(), corridor[1])
            return max(width, 0) * max(height, 0)

        blocked = sum(covered(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft())
        inside = [inst for inst in block.getInsts()
                  if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(inst.getBBox(), corridor)]
        others = [inst.getName() for inst in inside if not is_clock_cell(inst)]
        tree = sum(covered(inst.getBBox()) for inst in inside if is_clock_cell(inst) and inst.isFixed())
        closed = blocked + tree >= (corridor[2] - corridor[0]) * (corridor[3] - corridor[1])
        check(closed and not others,
              f"clock corridor {corridor[1] / dbu:.2f} to {corridor[3] / dbu:.2f} um at x = {area[0] / dbu:.2f} um "
              f"({'closed' if closed else 'not closed'} by blockages and fixed tree cells, {len(inside) - len(others)} clock and fill cells, "
              f"{len(others)} other cells{': ' + ', '.join(others[:3]) if others else ''})")
    for span in spans:
        blocked = any(not blockage.isSoft() and covers(blockage.getBBox(), span) for blockage in block.getBlockages())
        cells = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced() and overlaps(inst.getBBox(), span)]
        check(blocked and not cells,
              f"no cells between the pairs at x = {span[0] / dbu:.2f} um, y = {span[1] / dbu:.2f} to {span[3] / dbu:.2f} um "
              f"({'blocked' if blocked else 'no blockage'}, {len(cells)} cells inside)")


def clock_corridor(block, upper, lower):
    """The rows between a west pair and the one below it that the clock pin faces, six rows high."""
    clock = block.findBTerm("clk_core")
    if not clock or not clock.getBPins():
        return None
    box = clock.getBPins()[0].getBBox()
    if pin_side(block, box) != "west" or not lower.yMax() < box.yMin() < upper.yMin():
        return None
    middle = (box.yMin() + box.yMax()) // 2
    height = block.getRows()[0].getSite().getHeight()
    core = block.getCoreArea()
    bottom = core.yMin() + round((middle - core.yMin()) / height - CORRIDOR_ROWS // 2) * height
    return (upper.xMin(), bottom, upper.xMax(), bottom + CORRIDOR_ROWS * height)


def check_macros(block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(float(settings["MACRO_HALO"]) * dbu)
    channel = float(settings["MACRO_CHANNEL"])
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != settings["SRAM_MASTER"]:
            continue
        name = inst.getName()
        bank = re.search(r"(?:pair|bank)[^0-9./]*(\d+)", name)
        memory_set = re.search(r"set[^0-9./]*(\d+)", name)
        if not bank or not memory_set:
            check(False, f"macro {name} names no bank and set")
            continue
        macros[int(bank.group(1)), int(memory_set.group(1))] = inst
    check(sorted(macros) == [(bank, memory_set) for bank in range(4) for memory_set in range(2)],
          f"eight macros, one per bank and set ({len(macros)} found)")

    for (bank, memory_set), inst in sorted(macros.items()):
        box = inst.getBBox()
        west = bank in (0, 1)
        flush = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
        orientation = "R0" if memory_set == 0 else "MX"
        check(flush, f"bank {bank} set {memory_set} flush with the {'west' if west else 'east'} core edge")
        check(inst.getOrient() == orientation, f"bank {bank} set {memory_set} is {inst.getOrient()} (wanted {orientation})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"bank {bank} set {memory_set} fixed")

    for bank in range(4):
        if (bank, 0) in macros and (bank, 1) in macros:
            top = macros[bank, 0].getBBox()
            bottom = macros[bank, 1].getBBox()
            gap = (top.yMin() - bottom.yMax()) / dbu
            check(abs(gap / channel - 1.0) <= CHANNEL_TOLERANCE,
                  f"bank {bank} channel {gap:.1f} um, set 0 above set 1 (planned {channel} um)")
    for upper, lower in ((0, 1), (2, 3)):
        if (upper, 1) in macros and (lower, 0) in macros:
            check(macros[upper, 1].getBBox().yMin() > macros[lower, 0].getBBox().yMax(),
                  f"bank pair {upper} above bank pair {lower}")
            west = upper == 0
            corridor = clock_corridor(block, macros[upper, 1].getBBox(), macros[lower, 0].getBBox()) if west else None
            if west:
                check(corridor is not None, "clock pin on the west edge between the west pairs, with its corridor")
            check_between_pairs(block, macros[upper, 1].getBBox(), macros[lower, 0].getBBox(), corridor)

    for inst in macros.values():
        box = inst.getBBox()
        keepout = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        rows = [row for row in block.getRows() if overlaps(row.getBBox(), keepout)]
        cells = [other for other in block.getInsts()
                 if not other.getMaster().isBlock() and other.isPlaced() and overlaps(other.getBBox(), keepout)]
        check(not rows and not cells,
              f"keep-out of {halo / dbu} um around {inst.getName()} ({len(rows)} rows, {len(cells)} cells inside)")


def pin_side(block, pin_box):
    die = block.getDieArea()
    distances = {
        "north": die.yMax() - pin_box.yMax(),
        "south": pin_box.yMin() - die.yMin(),
        "west": pin_box.xMin() - die.xMin(),
        "east": die.xMax() - pin_box.xMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block):
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = bterm.getBPins()
        if not bpins:
            check(False, f"port {bterm.getName()} has a pin")
            continue
        box = bpins[0].getBBox()
        layer = bpins[0].getBoxes()[0].getTechLayer().getName()
        pins[bterm.getName()] = (pin_side(block, box), layer, (box.xMin() + box.xMax()) / 2)

    for name, (side, layer, _) in pins.items():
        if name in NORTH_ORDER:
            wanted = "north"
        elif name.startswith("bist_") or re.sub(r"\[\d+\]$", "", name) in SOUTH_PORTS:
            wanted = "south"
        elif name in WEST_PORTS:
            wanted = "west"
        else:
            wanted = "none"
        if side != wanted or layer != EDGE_LAYERS.get(wanted):
            check(False, f"port {name} on the {side} edge in {layer} (wanted {wanted}, {EDGE_LAYERS.get(wanted)})")
    north = sorted((x, name) for name, (side, _, x) in pins.items() if side == "north")
    check([name for _, name in north] == NORTH_ORDER, "north pins in the written order, bits ascending west to east")
    check(all(x < middle for x, name in north if name.startswith("s_axis"))
          and all(x > middle for x, name in north if name.startswith("m_axis")),
          "input stream on the west half, output stream on the east half")
    placed = sum(1 for name, (side, _, _) in pins.items() if side in EDGE_LAYERS)
    check(placed == len(pins), f"every port on its edge ({placed} of {len(pins)})")


def check_scan(block, settings):
    chains = int(settings["SCAN_CHAINS"])
    twins = settings["SCAN_TWINS"].split()[1::2]
    # Spare flops have SCD and SCE tied low and stay off the chains.
    flops = {inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName() in twins and not inst.getName().startswith("spare_")}
    visited = set()
    for chain in range(chains):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if not port_in or not port_out or not port_in.getNet() or not port_out.getNet():
            check(False, f"scan chain {chain} has its ports")
            continue
        loads = [iterm for iterm in sinks(port_in.getNet()) if iterm.getMTerm().getName() == "SCD"]
        driver = source(port_out.getNet())
        if len(loads) != 1 or driver is None or driver.getMTerm().getName() != "Q":
            check(False, f"scan chain {chain} starts on one SCD and ends on a flop Q")
            continue
        inst = loads[0].getInst()
        last = None
        length = 0
        while inst is not None and inst.getName() not in visited:
            visited.add(inst.getName())
            length += 1
            last = inst.getName()
            if last == driver.getInst().getName():
                break
            net = inst.findITerm("Q").getNet()
            following = [iterm for iterm in sinks(net) if iterm.getMTerm().getName() == "SCD"] if net else []
            inst = following[0].getInst() if len(following) == 1 else None
        ended = last == driver.getInst().getName()
        synchroniser = fnmatch.fnmatchcase(last or "", settings["SCAN_SYNC_PATTERN"])
        check(ended and not synchroniser,
              f"scan chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}], last {last}")
    check(visited == flops, f"every scan flop on a chain ({len(visited)} of {len(flops)})")

    enable = block.findBTerm("scan_en")
    reached = {iterm.getInst().getName() for iterm in sinks(enable.getNet())
               if iterm.getMTerm().getName() == "SCE"} if enable and enable.getNet() else set()
    check(flops <= reached, f"scan_en reaches every SCE ({len(reached & flops)} of {len(flops)})")


def check_layers(block, settings):
    check(settings.get("MAX_ROUTING_LAYER") == "Metal5", f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += sum(1 for box in swire.getWires()
                          if not box.isVia() and box.getTechLayer().getName() == "TopMetal2")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            shapes += sum(1 for box in bpin.getBoxes() if box.getTechLayer().getName() == "TopMetal2")
    check(shapes == 0, f"no shape on TopMetal2 ({shapes} found)")
    signal_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()
                   if box.getTechLayer().getRoutingLevel() > 6]
    check(not signal_pins, "signal pins at or below Metal5")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_floorplan.py PLACED.odb [FLOORPLAN.odb]")
    placed = Path(sys.argv[1])
    floorplan = Path(sys.argv[2]) if len(sys.argv) > 2 else placed.with_name("2_floorplan.odb")
    settings = read_settings(PROJECT / "flow" / "config.mk")
    for path in (placed, floorplan):
        if not path.is_file():
            sys.exit(f"FAIL missing database {path}")

    _, block = load(placed)
    check_utilization(floorplan, float(settings["UTILIZATION_TARGET"]))
    check_outline(block, float(settings["ASPECT_RATIO"]))
    check_macros(block, settings)
    check_pins(block)
    check_scan(block, settings)
    check_layers(block, settings)

    print(f"{len(failures)} failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


main()
