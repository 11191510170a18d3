#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "4", __file__, *sys.argv[1:]])

PROJECT = Path(__file__).resolve().parent.parent
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
FULL = 0.9                    # share of a gcell's tracks that counts as full
LIMIT = 0.01                  # share of gcells allowed above FULL


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_grid(block, tech):
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        sys.exit("FAIL the database holds no global-route grid")
    table = {}
    for name in LAYERS:
        layer = tech.findLayer(name)
        table[name] = [[(grid.getCapacity(layer, x, y), grid.getUsage(layer, x, y))
                        for y in range(len(grid.getGridY()))] for x in range(len(grid.getGridX()))]
    return list(grid.getGridX()), list(grid.getGridY()), table


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_congestion.py ROUTED.odb")
    path = Path(sys.argv[1])
    if not path.is_file():
        sys.exit(f"FAIL missing database {path}")

    tech = Tech()
    design = Design(tech)
    design.readDb(str(path))
    block = design.getBlock()
    technology = block.getDataBase().getTech()
    die = block.getDieArea()
    grid_x, grid_y, routed = read_grid(block, technology)

    # WITHHELD TRACKS
    # The router's usage includes the tracks that blockages and layer adjustments withhold. Routing the
    # database again with no signal net leaves only those. Each macro pin keeps a net of its own, because
    # the router gives a track back at every connected macro pin.
    signal = [net for net in block.getNets() if not net.isSpecial()]
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and not iterm.getNet().isSpecial():
                iterm.disconnect()
                iterm.connect(odb.dbNet_create(block, f"reserve_{inst.getId()}_{iterm.getMTerm().getName()}"))
    # The spare cells and their tie nets are dont_touch, and the database refuses to destroy such a net or
    # one on such a cell. This copy is never written.
    for inst in block.getInsts():
        inst.setDoNotTouch(False)
    for net in signal:
        net.setDoNotTouch(False)
        odb.dbNet_destroy(net)
    settings = read_settings(PROJECT / "flow" / "config.mk")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        os.environ.setdefault(key, settings[key])
    design.evalTclString(f"source {PROJECT / 'flow' / 'global_route.tcl'}")
    design.evalTclString("global_route -allow_congestion")
    withheld_x, withheld_y, withheld = read_grid(block, technology)
    if (withheld_x, withheld_y) != (grid_x, grid_y):
        sys.exit("FAIL the router's grid differs from the one in the database")

    # Without the layer adjustments only the blockages remain.
    design.evalTclString(f"set_global_routing_layer_adjustment {LAYERS[0]}-{LAYERS[-1]} 0")
    design.evalTclString("global_route -allow_congestion")
    _, _, blocked = read_grid(block, technology)

    # GCELLS OVER MACROS
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    xs = grid_x + [die.xMax()]
    ys = grid_y + [die.yMax()]

    def over_macro(x, y):
        return any(xs[x] < box.xMax() and xs[x + 1] > box.xMin() and ys[y] < box.yMax() and ys[y + 1] > box.yMin()
                   for box in macros)

    free = [(x, y) for x in range(len(grid_x)) for y in range(len(grid_y)) if not over_macro(x, y)]
    print(f"{len(grid_x)} x {len(grid_y)} gcells, {len(free)} outside the {len(macros)} macros")

    # USAGE
    print(f"{'layer':8} {'gcells':>7} {'tracks':>8} {'capacity':>9} {'wires':>8} "
          f"{'>90% of tracks':>15} {'>90% of capacity':>17}")
    total = 0
    total_tracks = 0
    total_capacity = 0
    for name in LAYERS:
        track_sum = 0
        capacity_sum = 0
        wire_sum = 0
        over_tracks = 0
        over_capacity = 0
        for x, y in free:
            tracks, usage = routed[name][x][y]
            reserve = withheld[name][x][y][1]
            wires = usage - reserve
            if wires < 0:
                sys.exit(f"FAIL {name} gcell ({x}, {y}) holds {usage:.0f} tracks where the router withholds"
                         f" {reserve:.0f}, so the database was routed under other settings")
            capacity = tracks - reserve
            track_sum += tracks
            capacity_sum += capacity
            wire_sum += wires
            over_tracks += wires + blocked[name][x][y][1] > FULL * tracks
            over_capacity += wires > FULL * capacity
        total += len(free)
        total_tracks += over_tracks
        total_capacity += over_capacity
        print(f"{name:8} {len(free):7d} {track_sum:8.0f} {capacity_sum:9.0f} {wire_sum:8.0f} "
              f"{over_tracks:7d} {100 * over_tracks / len(free):6.2f}% "
              f"{over_capacity:8d} {100 * over_capacity / len(free):6.2f}%")
    share = total_tracks / total
    print(f"{'all':8} {total:7d} {'':8} {'':9} {'':8} {total_tracks:7d} {100 * share:6.2f}% "
          f"{total_capacity:8d} {100 * total_capacity / total:6.2f}%")

    passed = share <= LIMIT
    print(f"{'PASS' if passed else 'FAIL'} {100 * share:.2f}% of gcells on {LAYERS[0]} to {LAYERS[-1]} outside"
          f" the macros above {100 * FULL:.0f}% of their tracks (limit {100 * LIMIT:.0f}%)")
    print("congestion check " + ("passed" if passed else "failed"))
    sys.exit(0 if passed else 1)


main()
