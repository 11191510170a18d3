#!/usr/bin/env python3
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

TIE_MASTER = "sg13g2_tielo"
TIE_LOADS = 8                 # the kit's fanout limit
REACH = 150.0                 # um from a cell's centre to the centre of a complete cluster
AREA_LOW = 1.0                # percent of the standard-cell area, fill and taps aside
AREA_HIGH = 2.5
EXAMPLES = 3
SPARE_NAME = re.compile(r"spare_(\d{3})_(\d+)")
TIE_NAME = re.compile(r"spare_(\d{3})_tie(\d+)")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
USAGE = """usage: check_spares.py DESIGN.odb SPARE_LIST CSV
       check_spares.py --list DESIGN.odb CSV
       check_spares.py --drop DESIGN.odb SPARE_LIST"""

failures = []


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def check(problems, message):
    """One line per rule, with the count of offenders and a few of them."""
    if problems:
        examples = "; ".join(problems[:EXAMPLES]) + ("; ..." if len(problems) > EXAMPLES else "")
        print(f"FAIL {message}: {len(problems)} ({examples})")
        failures.append(message)
    else:
        print(f"PASS {message}")


# LIST AND LAYOUT
def read_mix(path, database):
    if not path.is_file():
        stop(f"missing spare list {path}")
    mix = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        match = re.fullmatch(r"(\S+)\s+(\d+)", text)
        if not match or int(match.group(2)) == 0:
            stop(f"{path} line {number} is not a cell and a count: {line.strip()}")
        if database.findMaster(match.group(1)) is None:
            stop(f"{path} line {number} names {match.group(1)}, which no library of the layout holds")
        mix += [match.group(1)] * int(match.group(2))
    if not mix:
        stop(f"{path} names no cell")
    return mix


def load(path):
    if not path.is_file():
        stop(f"missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        stop(f"{path} holds no block")
    return database, block


def collect(block):
    """Spare cells and tie cells by cluster, keyed by their index within it."""
    spares = defaultdict(dict)
    ties = defaultdict(dict)
    strays = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        spare = SPARE_NAME.fullmatch(name)
        tie = TIE_NAME.fullmatch(name)
        if spare:
            spares[int(spare.group(1))][int(spare.group(2))] = inst
        elif tie:
            ties[int(tie.group(1))][int(tie.group(2))] = inst
        else:
            strays.append(name)
    return spares, ties, strays


def members(spares, ties, cluster):
    return list(spares[cluster].values()) + list(ties[cluster].values())


def complete_clusters(spares, mix):
    return [cluster for cluster, cells in spares.items()
            if all(index in cells and cells[index].getMaster().getName() == cell for index, cell in enumerate(mix))]


def is_standard(master):
    return not master.isBlock() and master.getType().startswith(("CORE", "ENDCAP"))


def is_filler(master):
    """Fill, decap and tap cells, which the area and the coverage leave out."""
    return (master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP")
            or re.search(r"fill|decap", master.getName()) is not None)


def centre(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def signal_pins(inst, direction):
    return [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getIoType() == direction]


def is_flop(inst):
    return any(mterm.getSigType() == "CLOCK" for mterm in inst.getMaster().getMTerms())


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# COVERAGE
def clock_only(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
    return all(net.getSigType() in ("CLOCK", "POWER", "GROUND") for net in nets)


def clock_corridor(block, dbu):
    """The gap between the west bank pairs that clk_core enters, west of the central band, in um.

    Its rows hold the clock tree alone, so its cells are no logic that a spare would serve."""
    core = block.getCoreArea()
    west = [inst.getBBox() for inst in block.getInsts()
            if inst.getMaster().isBlock() and inst.getBBox().xMin() == core.xMin()]
    pins = block.findBTerm("clk_core").getBPins() if block.findBTerm("clk_core") else []
    if not west or not pins:
        stop("no west bank pair or no clk_core pin to find the clock corridor by")
    clock_y = (pins[0].getBBox().yMin() + pins[0].getBBox().yMax()) / 2
    south = max((box.yMax() for box in west if box.yMax() <= clock_y), default=None)
    north = min((box.yMin() for box in west if box.yMin() >= clock_y), default=None)
    if south is None or north is None:
        stop("clk_core does not enter between two west macros")
    east = max(box.xMax() for box in west)
    return (core.xMin() / dbu, south / dbu, east / dbu, north / dbu)


def distances(block, spares, ties, clusters):
    """Each covered cell with its distance to the nearest complete cluster and the clusters within reach."""
    dbu = block.getDbUnitsPerMicron()
    centres = {}
    for cluster in clusters:
        points = [centre(inst, dbu) for inst in members(spares, ties, cluster)]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    corridor = clock_corridor(block, dbu)
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if (not is_standard(master) or is_filler(master) or master.getType() == "CORE_ANTENNACELL"
                or inst.getName().startswith("spare_")):
            continue
        x, y = centre(inst, dbu)
        if clock_only(inst) and corridor[0] <= x <= corridor[2] and corridor[1] <= y <= corridor[3]:
            continue
        reach = {cluster: math.hypot(x - cx, y - cy) for cluster, (cx, cy) in centres.items()}
        nearest = min(reach.values(), default=math.inf)
        cells.append((inst, x, y, nearest, [cluster for cluster, distance in reach.items() if distance <= REACH]))
    return cells


# SCAN PATHS
def scan_reach(block):
    """Flops whose SCD a chain reaches and flops whose SCE scan_en reaches, through buffers and inverters."""
    def walk(starts, pin, follow_q):
        found = set()
        seen = set()
        nets = [net for net in starts if net is not None]
        while nets:
            net = nets.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                if PASS_THROUGH.match(inst.getMaster().getName()):
                    nets += [output.getNet() for output in signal_pins(inst, "OUTPUT") if output.getNet()]
                elif iterm.getMTerm().getName() == pin:
                    found.add(inst.getName())
                    q = inst.findITerm("Q")
                    if follow_q and q is not None and q.getNet() is not None:
                        nets.append(q.getNet())
        return found

    scan_in = [bterm.getNet() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
    scan_en = block.findBTerm("scan_en")
    return walk(scan_in, "SCD", True), walk([scan_en.getNet()] if scan_en else [], "SCE", False)


# RULES
def check_cells(spares, ties, strays, mix):
    last = max(set(spares) | set(ties))
    incomplete = [f"cluster {cluster:03d} absent" for cluster in range(last + 1)
                  if cluster not in spares and cluster not in ties]
    wrong = []
    for cluster in sorted(spares):
        cells = spares[cluster]
        for index, cell in enumerate(mix):
            inst = cells.get(index)
            if inst is None:
                incomplete.append(f"spare_{cluster:03d}_{index} ({cell}) missing")
            elif inst.getMaster().getName() != cell:
                wrong.append(f"spare_{cluster:03d}_{index} is {inst.getMaster().getName()}, listed {cell}")
        wrong += [f"{cells[index].getName()} beyond the list of {len(mix)}" for index in sorted(cells)
                  if index >= len(mix)]
    incomplete += [f"ties of cluster {cluster:03d} without spare cells" for cluster in sorted(ties)
                   if cluster not in spares]
    wrong += [f"{inst.getName()} is {inst.getMaster().getName()}" for cluster in sorted(ties)
              for inst in ties[cluster].values() if inst.getMaster().getName() != TIE_MASTER]
    wrong += [f"{name} is named like no spare or tie cell" for name in sorted(strays)]
    check(incomplete, f"every cluster holds the {len(mix)} listed cells")
    check(wrong, "every spare and tie cell of its listed type")


def check_ties(spares, ties):
    tie_nets = {}
    problems = []
    for cluster in sorted(ties):
        own = {inst.getName() for inst in spares[cluster].values()}
        for inst in ties[cluster].values():
            outputs = signal_pins(inst, "OUTPUT")
            net = outputs[0].getNet() if len(outputs) == 1 else None
            if net is None:
                problems.append(f"{inst.getName()} drives no net")
                continue
            tie_nets[net.getName()] = cluster
            drivers = [pin_name(iterm) for iterm in net.getITerms()
                       if iterm.getIoType() != "INPUT" and iterm.getInst() != inst]
            loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
            others = [pin_name(iterm) for iterm in loads if iterm.getInst().getName() not in own]
            others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
            if drivers:
                problems.append(f"{net.getName()} also driven by {', '.join(drivers)}")
            if others:
                problems.append(f"{net.getName()} also reaches {', '.join(others)}")
            if len(loads) > TIE_LOADS:
                problems.append(f"{net.getName()} has {len(loads)} loads")
    check(problems, f"each tie net driven by its own tie cell alone, with at most {TIE_LOADS} loads of its cluster")
    return tie_nets


def check_pins(spares, tie_nets):
    untied = []
    connected = []
    for cluster in sorted(spares):
        for inst in spares[cluster].values():
            for iterm in signal_pins(inst, "INPUT"):
                net = iterm.getNet()
                if net is None:
                    untied.append(f"{pin_name(iterm)} open")
                elif tie_nets.get(net.getName()) != cluster:
                    untied.append(f"{pin_name(iterm)} on {net.getName()}")
            for iterm in signal_pins(inst, "OUTPUT") + signal_pins(inst, "INOUT"):
                net = iterm.getNet()
                if net is None:
                    continue
                others = [pin_name(other) for other in net.getITerms() if other.getInst() != inst]
                others += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                if others:
                    connected.append(f"{pin_name(iterm)} reaches {', '.join(others[:2])}")
    check(untied, "every spare input on a tie net of its own cluster")
    check(connected, "every spare output open")


def check_protection(spares, ties):
    touchable = [inst.getName() for cluster in sorted(spares) for inst in spares[cluster].values()
                 if not is_flop(inst) and not inst.isDoNotTouch()]
    touchable += [inst.getName() for cluster in sorted(ties) for inst in ties[cluster].values()
                  if not inst.isDoNotTouch()]
    touchable += [f"net {iterm.getNet().getName()}" for cluster in sorted(ties) for inst in ties[cluster].values()
                  for iterm in signal_pins(inst, "OUTPUT") if iterm.getNet() and not iterm.getNet().isDoNotTouch()]
    check(touchable, "dont_touch on every spare cell but the flops, on every tie cell and on every tie net")
    loose = [f"{inst.getName()} {inst.getPlacementStatus()}" for cluster in sorted(set(spares) | set(ties))
             for inst in members(spares, ties, cluster) if inst.getPlacementStatus() != "FIRM"]
    check(loose, "every spare and tie cell placed FIRM")


def check_scan(spares, block):
    chained, enabled = scan_reach(block)
    flops = {inst.getName() for cluster in spares for inst in spares[cluster].values() if is_flop(inst)}
    reached = [f"{name} on a chain" for name in sorted(flops & chained)]
    reached += [f"{name} SCE from scan_en" for name in sorted(flops & enabled)]
    check(reached, f"no scan chain or scan_en reaches a spare flop ({len(flops)} spare flops)")


def check_coverage(cells):
    far = [cell for cell in cells if cell[3] > REACH]
    if far:
        inst, x, y, distance, _ = max(far, key=lambda cell: cell[3])
        where = "no complete cluster" if math.isinf(distance) else f"{distance:.1f} um"
        print(f"FAIL {len(far)} of {len(cells)} cells over {REACH:.0f} um from a complete cluster, the worst"
              f" {inst.getName()} ({inst.getMaster().getName()}) at {where} from one, at ({x:.2f}, {y:.2f}) um")
        failures.append("coverage")
    else:
        print(f"PASS every one of {len(cells)} cells within {REACH:.0f} um of a complete cluster")


def check_area(block, spares, ties):
    dbu = block.getDbUnitsPerMicron()
    standard = sum(area_um2(inst.getMaster(), dbu) for inst in block.getInsts()
                   if is_standard(inst.getMaster()) and not is_filler(inst.getMaster()))
    spare = sum(area_um2(inst.getMaster(), dbu) for cluster in set(spares) | set(ties)
                for inst in members(spares, ties, cluster))
    share = 100 * spare / standard if standard else 0.0
    good = AREA_LOW <= share <= AREA_HIGH
    print(f"{'PASS' if good else 'FAIL'} spare area {spare:.0f} um2, {share:.2f}% of {standard:.0f} um2 of standard"
          f" cells without fill and taps (limits {AREA_LOW}% to {AREA_HIGH}%)")
    if not good:
        failures.append("area")


# SPARE LIST
def write_list(block, spares, ties, source, path):
    dbu = block.getDbUnitsPerMicron()
    lines = [f"# Generated by scripts/check_spares.py from the final layout {source.name}, x and y at cell centres",
             "instance,cell,x_um,y_um,cluster"]
    for cluster in sorted(set(spares) | set(ties)):
        for index in sorted(spares[cluster]):
            inst = spares[cluster][index]
            x, y = centre(inst, dbu)
            lines.append(f"{inst.getName()},{inst.getMaster().getName()},{x:.3f},{y:.3f},{cluster:03d}")
        for index in sorted(ties[cluster]):
            inst = ties[cluster][index]
            x, y = centre(inst, dbu)
            lines.append(f"{inst.getName()},{inst.getMaster().getName()},{x:.3f},{y:.3f},{cluster:03d}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def summary(block, spares, ties, mix, cells):
    clusters = complete_clusters(spares, mix)
    count = Counter(inst.getMaster().getName() for cluster in set(spares) | set(ties)
                    for inst in members(spares, ties, cluster))
    print(f"{len(set(spares) | set(ties))} clusters, {len(clusters)} complete with {len(mix)} spare cells each,"
          f" {sum(len(cells) for cells in ties.values())} tie cells in all")
    print("cells: " + ", ".join(f"{number} {name}" for name, number in sorted(count.items())))
    if cells:
        inst, x, y, distance, _ = max(cells, key=lambda cell: cell[3])
        print(f"farthest cell {inst.getName()} at {distance:.1f} um from a complete cluster, at ({x:.2f}, {y:.2f}) um")


# CLUSTER REMOVAL
def drop_cluster(database, block, spares, ties, mix, path):
    """Removes the complete cluster that the most cells depend on, for the check to fail on."""
    clusters = complete_clusters(spares, mix)
    if not clusters:
        stop("no complete cluster to remove")
    cells = distances(block, spares, ties, clusters)
    alone = Counter(reach[0] for *_, reach in cells if len(reach) == 1)
    within = Counter(cluster for *_, reach in cells for cluster in reach)
    cluster = max(clusters, key=lambda cluster: (alone[cluster], within[cluster]))

    # The database refuses to disconnect a pin of a dont_touch cell or net.
    removed = members(spares, ties, cluster)
    nets = {iterm.getNet().getName() for inst in removed for iterm in inst.getITerms()
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")}
    for name in nets:
        block.findNet(name).setDoNotTouch(False)
    for inst in removed:
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)
    for name in nets:
        net = block.findNet(name)
        if not net.getITerms() and not net.getBTerms():
            odb.dbNet.destroy(net)
    odb.write_db(database, str(path))
    print(f"removed cluster {cluster:03d} ({len(removed)} cells), the only complete cluster within {REACH:.0f} um"
          f" of {alone[cluster]} cells")


def main():
    arguments = sys.argv[1:]
    mode = arguments.pop(0) if arguments and arguments[0] in ("--list", "--drop") else "--check"
    if len(arguments) != (2 if mode != "--check" else 3):
        sys.exit(USAGE)
    path = Path(arguments[0])
    database, block = load(path)
    spares, ties, strays = collect(block)
    if not spares:
        stop(f"no spare cells in {path}")

    if mode == "--list":
        write_list(block, spares, ties, path, Path(arguments[1]))
        return
    mix = read_mix(Path(arguments[1]), database)
    if mode == "--drop":
        drop_cluster(database, block, spares, ties, mix, path)
        return

    # CELLS, NETS AND PROTECTION
    check_cells(spares, ties, strays, mix)
    tie_nets = check_ties(spares, ties)
    check_pins(spares, tie_nets)
    check_protection(spares, ties)
    check_scan(spares, block)

    # COVERAGE AND AREA
    cells = distances(block, spares, ties, complete_clusters(spares, mix))
    check_coverage(cells)
    check_area(block, spares, ties)

    summary(block, spares, ties, mix, cells)
    write_list(block, spares, ties, path, Path(arguments[2]))
    print(f"{len(failures)} failed" if failures else "spare check passed")
    sys.exit(1 if failures else 0)


main()
