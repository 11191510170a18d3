#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
    from openroad import Design, Tech
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", __file__, *sys.argv[1:]])

PROJECT = Path(__file__).resolve().parent.parent
CHAINS = 8
MARGIN = 96                   # cycles shifted beyond the longest chain
TIMEOUT = 600                 # seconds for each simulator step
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pass_kind(master):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return 0
    if re.match(r"sg13g2_inv_", master):
        return 1
    return None


def output_of(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def reach(net, parity=0):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        kind = pass_kind(inst.getMaster().getName())
        if kind is not None:
            output = output_of(inst)
            if output is not None and output.getNet() is not None:
                found += reach(output.getNet(), parity ^ kind)
        elif iterm.getMTerm().getName() == "SCD":
            found.append((inst, parity))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append((bterm, parity))
    return found


def trace(block):
    """Flops of each chain in shift order, and the inversions along it."""
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{chain}] is not connected")
        flops = []
        parity = 0
        targets = reach(port.getNet())
        while True:
            flop_targets = [(target, odd) for target, odd in targets if isinstance(target, odb.dbInst)]
            ports = [(target, odd) for target, odd in targets
                     if isinstance(target, odb.dbBTerm) and target.getName().startswith("scan_out")]
            if ports and not flop_targets:
                names = [target.getName() for target, _ in ports]
                if names != [f"scan_out[{chain}]"]:
                    fail(f"chain {chain} ends on {', '.join(names)}")
                parity ^= ports[0][1]
                break
            where = flops[-1].getName() if flops else f"scan_in[{chain}]"
            if len(flop_targets) != 1 or ports:
                fail(f"chain {chain} forks or stops after {where} ({len(flop_targets)} scan inputs,"
                     f" {len(ports)} ports)")
            flop, odd = flop_targets[0]
            if flop.getName() in on_chain:
                fail(f"chain {chain} meets {flop.getName()} a second time")
            on_chain.add(flop.getName())
            flops.append(flop)
            parity ^= odd
            q = flop.findITerm("Q")
            if q is None or q.getNet() is None:
                fail(f"chain {chain} stops at {flop.getName()}, whose Q is open")
            targets = reach(q.getNet())
        chains.append((flops, parity))
    # Spare flops have SCD and SCE tied low and stay off the chains.
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SCD") and not inst.getName().startswith("spare_")}
    return chains, scan_flops - on_chain


def write_stubs(block, path):
    """Macros as modules with their ports alone, so their outputs float during the shift."""
    lines = []
    for master in sorted({inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()},
                         key=lambda master: master.getName()):
        buses = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            match = re.match(r"(.+)\[(\d+)\]$", mterm.getName())
            name, bit = (match.group(1), int(match.group(2))) if match else (mterm.getName(), None)
            direction = "output" if mterm.getIoType() == "OUTPUT" else "input"
            width = buses.setdefault(name, [direction, -1])
            if bit is not None:
                width[1] = max(width[1], bit)
        lines.append(f"module {master.getName()} ({', '.join(buses)});")
        for name, (direction, top) in buses.items():
            lines.append(f"  {direction} {f'[{top}:0] ' if top >= 0 else ''}{name};")
        lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIMEOUT} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{Path(command[0]).name} stopped with status {result.returncode}, see {log}")
    return result.stdout


def measure(lines, chain):
    """Shift delay at which scan_out matches scan_in, with its inversion, and the leading unknown cycles."""
    entering = [line[0][7 - chain] for line in lines]
    leaving = [line[1][7 - chain] for line in lines]
    unknown = next((cycle for cycle, bit in enumerate(leaving) if bit in "01"), len(leaving))
    for delay in range(len(lines) - MARGIN // 2):
        for inverted in (0, 1):
            if all(leaving[cycle] in "01" and int(leaving[cycle]) ^ inverted == int(entering[cycle - delay])
                   for cycle in range(delay, len(lines))):
                return delay, inverted, unknown
    return None, None, unknown


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_scan.py DESIGN.odb [WORK_DIR]")
    database = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2] if len(sys.argv) == 3 else PROJECT / "build" / "checks" / "scan").resolve()
    if not database.is_file():
        fail(f"missing database {database}")
    liberty = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / LIBERTY
    if not liberty.is_file():
        fail(f"missing Liberty {liberty}")
    work.mkdir(parents=True, exist_ok=True)

    # NETLIST AND TRACE
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    chains, stray = trace(block)
    netlist = work / "netlist.v"
    design.evalTclString(f"write_verilog {netlist}")
    write_stubs(block, work / "macros.v")
    print(f"{database.name}: {sum(len(flops) for flops, _ in chains)} flops on {CHAINS} chains")
    if stray:
        fail(f"{len(stray)} scan flops on no chain, for example {sorted(stray)[0]}")

    # CELL MODELS
    # Flops and latches come from the Liberty functions, which update at the clock edge like RTL. The
    # kit's own models change Q at once, so a flop behind a deeper clock branch would take the new value.
    cells = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
        work / "yosys.log")

    # SIMULATION
    cycles = max(len(flops) for flops, _ in chains) + MARGIN
    program = work / "shift.vvp"
    run(["iverilog", "-g2005", "-o", str(program), "-s", "check_scan_tb",
         str(PROJECT / "scripts" / "check_scan_tb.v"), str(PROJECT / "scripts" / "check_scan_cells.v"),
         str(cells), str(work / "macros.v"), str(netlist)], work / "iverilog.log")
    output = run(["vvp", "-n", str(program), f"+cycles={cycles}"], work / "vvp.log")
    lines = [line.split() for line in output.splitlines() if re.fullmatch(r"[01xz]{8} [01xz]{8}", line)]
    if "SHIFT DONE" not in output or len(lines) != cycles:
        fail(f"simulation gave {len(lines)} of {cycles} cycles")

    # COMPARISON
    print(f"shifted {cycles} cycles at 25 MHz with test_mode, scan_en and rst_n high")
    print(f"{'chain':>5} {'traced':>7} {'measured':>9} {'unknown':>8} {'inverted':>9}")
    failed = False
    for chain, (flops, parity) in enumerate(chains):
        delay, inverted, unknown = measure(lines, chain)
        good = delay == len(flops) and inverted == parity and unknown == len(flops)
        failed |= not good
        measured = "-" if delay is None else str(delay)
        flipped = "-" if delay is None else ("yes" if inverted else "no")
        print(f"{chain:5d} {len(flops):7d} {measured:>9} {unknown:8d} {flipped:>9}  {'PASS' if good else 'FAIL'}")
    print("scan check " + ("failed" if failed else "passed"))
    sys.exit(1 if failed else 0)


main()
