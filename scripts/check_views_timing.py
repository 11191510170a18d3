#!/usr/bin/env python3
import os
import re
import subprocess
import sys
from pathlib import Path

# Ports of the one-instance top may differ from the block's own timing by this much, in ns, at each corner,
# as the integration notes state (section Timing models).
TOLERANCE_NS = {"slow": 0.100, "fast": 0.040}
# rst_n's bound is a set_max_delay -ignore_clock_latency, which a Liberty model can only hold as a setup arc
# against the clock, insertion delay included: its slack is not compared, and the integration notes give the
# top the bound to keep instead. Its arc must still be in the model.
NOT_COMPARED = {"rst_n": "set_max_delay -ignore_clock_latency becomes a setup arc with the insertion delay"}

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT_LIB = FLOW_HOME / "platforms/ihp-sg13g2/lib"
SRAM_LIB = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
CORNERS = {
    "slow": [KIT_LIB / "sg13g2_stdcell_slow_1p08V_125C.lib", SRAM_LIB / f"{SRAM}_slow_1p08V_125C.lib"],
    "fast": [KIT_LIB / "sg13g2_stdcell_fast_1p32V_m40C.lib", SRAM_LIB / f"{SRAM}_fast_1p32V_m55C.lib"],
}
SESSION = Path(__file__).resolve().parent / "check_views_timing.tcl"

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def lef_ports(lef):
    ports = []
    name = direction = use = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name, direction, use = words[1], None, "SIGNAL"
        elif words[:1] == ["DIRECTION"] and name:
            direction = words[1]
        elif words[:1] == ["USE"] and name:
            use = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            if use == "SIGNAL":
                ports.append((name, direction))
            name = None
    return ports


def top_verilog(ports):
    widths = {}
    directions = {}
    for name, direction in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        directions[base] = {"INPUT": "input", "OUTPUT": "output"}[direction]
        if bit is not None:
            widths[base] = max(widths.get(base, 0), bit + 1)
        else:
            widths.setdefault(base, 0)
    declarations = []
    connections = []
    for base in sorted(directions):
        width = f"[{widths[base] - 1}:0] " if widths[base] else ""
        declarations.append(f"  {directions[base]} {width}{base};")
        connections.append(f"    .{base}({base})")
    names = ", ".join(sorted(directions))
    return (f"module fdps_top ({names});\n" + "\n".join(declarations)
            + "\n  fdps u_fdps (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def top_sdc(sdc_text, arrivals):
    """The hand-off constraints for the top: budgets counted from the clock port, and no derates but one on
    the block's instance. The model's delays hold the block's derates, late ones in its arcs; at the top its
    early arcs take the ratio of the early to the late cell derate (integration notes, Timing models)."""
    lines = []
    derates = {}
    for line in sdc_text.splitlines():
        if line.startswith("set_timing_derate"):
            # write_sdc joins equal cell and net derates into one line without -cell_delay
            match = re.fullmatch(r"set_timing_derate -(early|late)( -cell_delay)? ([\d.]+)", line.strip())
            if match:
                derates[match.group(1)] = float(match.group(3))
            elif not re.fullmatch(r"set_timing_derate -(early|late) -net_delay ([\d.]+)", line.strip()):
                sys.exit(f"FAIL unparsed derate: {line}")
            continue
        match = re.match(r"(set_(input|output)_delay) ([-\d.]+) (.*) -reference_pin \[get_pins \{([^}]*)\}\] (.*)$", line)
        if match:
            command, kind, value, middle, pin, rest = match.groups()
            side = "max" if " -max" in middle else "min"
            # The budget starts at the reference register's clock, late for -max and early for -min on both
            # inputs and outputs, as OpenSTA times a reference pin.
            if kind == "input":
                delay = float(value) + arrivals[(pin, side)]
            else:
                delay = float(value) - arrivals[(pin, side)]
            line = f"{command} {delay:.4f} {middle} {rest}"
        elif "reference_pin" in line:
            sys.exit(f"FAIL unparsed constraint: {line}")
        lines.append(line)
    if set(derates) != {"early", "late"}:
        sys.exit("FAIL the hand-off SDC has no early and late cell derates")
    lines.append(f"set_timing_derate -early -cell_delay {derates['early'] / derates['late']:.6f} [get_cells u_fdps]")
    return "\n".join(lines) + "\n"


def run_session(role, corner, views, work, extra):
    out = work / f"{role}_{corner}.tsv"
    environment = dict(os.environ, CHECK_ROLE=role, CHECK_CORNER=corner, CHECK_VIEWS=str(views),
                       CHECK_OUT=str(out), CHECK_LIBS=" ".join(str(path) for path in CORNERS[corner]), **extra)
    log = work / f"{role}_{corner}.log"
    with log.open("w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", str(SESSION)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not out.is_file():
        sys.exit(f"FAIL {role} session at {corner} ended with {result.returncode}, see {log}")
    table = {"reference": {}, "arcs": {}, "slack": {}}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) == 4:
            table["reference"][(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "arcs" and len(fields) == 3:
            table["arcs"][fields[1]] = int(fields[2])
        elif fields[0] == "slack" and len(fields) == 4:
            table["slack"][fields[1]] = [None if value == "none" else float(value) for value in fields[2:]]
        else:
            sys.exit(f"FAIL unparsed line in {out}: {line}")
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_views_timing.py VIEWS_DIR FINAL.odb WORK_DIR")
    views, odb, work = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    needed = [views / name for name in ("fdps.lef", "fdps_func.sdc", "fdps_slow.lib", "fdps_fast.lib",
                                        "fdps_slow.spef", "fdps_fast.spef")]
    needed += [odb, TECH_LEF] + [path for paths in CORNERS.values() for path in paths]
    for path in needed:
        if not path.is_file():
            sys.exit(f"FAIL missing {path}")
    work.mkdir(parents=True, exist_ok=True)

    ports = lef_ports(views / "fdps.lef")
    check(len(ports) > 0, f"{len(ports)} signal pins in the LEF")
    verilog = work / "fdps_top.v"
    verilog.write_text(top_verilog(ports))
    sdc_text = (views / "fdps_func.sdc").read_text()

    for corner in CORNERS:
        block = run_session("block", corner, views, work, {"CHECK_ODB": str(odb)})
        check(len(block["reference"]) > 0, f"{corner}: reference registers of the port budgets found")
        sdc = work / f"fdps_top_{corner}.sdc"
        sdc.write_text(top_sdc(sdc_text, block["reference"]))
        top = run_session("top", corner, views, work, {"CHECK_TECH_LEF": str(TECH_LEF),
                                                       "CHECK_TOP_VERILOG": str(verilog),
                                                       "CHECK_TOP_SDC": str(sdc)})

        # ARCS
        names = {name for name, _ in ports}
        model_pins = {re.sub(r"^.*/", "", name) for name in top["arcs"]}
        check(model_pins == names, f"{corner}: the model's pins are the LEF's signal pins "
                                   f"({len(model_pins)} and {len(names)})")
        bare = sorted(name for name, count in top["arcs"].items() if count == 0)
        check(not bare, f"{corner}: every pin of the model has a timing arc ({len(bare)} without: {bare[:8]})")

        # PORT SLACK
        compared = 0
        worst = (0.0, "")
        for name in sorted(block["slack"]):
            if name in NOT_COMPARED:
                print(f"NOTE {corner}: {name} not compared: {NOT_COMPARED[name]}")
                continue
            block_slacks = block["slack"][name]
            top_slacks = top["slack"].get(name, [None, None])
            for side, block_slack, top_slack in zip(("setup", "hold"), block_slacks, top_slacks):
                if block_slack is None and top_slack is None:
                    continue
                if block_slack is None or top_slack is None:
                    check(False, f"{corner}: {side} of {name} timed only in the "
                                 f"{'top' if block_slack is None else 'block'} ({block_slack}, {top_slack})")
                    continue
                compared += 1
                difference = top_slack - block_slack
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{side} {name}: block {block_slack:+.4f}, top {top_slack:+.4f}")
                if abs(difference) > TOLERANCE_NS[corner]:
                    check(False, f"{corner}: {side} of {name} differs by {difference:+.4f} ns "
                                 f"(block {block_slack:+.4f}, top {top_slack:+.4f})")
        check(compared > 0 and set(block["slack"]) == set(top["slack"]),
              f"{corner}: {compared} port slacks compared over {len(block['slack'])} ports")
        for name in NOT_COMPARED:
            arcs = top["arcs"].get(f"u_fdps/{name}", top["arcs"].get(name, 0))
            check(arcs > 0, f"{corner}: {name}, not compared, has {arcs} arcs in the model")
        print(f"     {corner}: largest difference {worst[0]:+.4f} ns, {worst[1]}")
        check(abs(worst[0]) <= TOLERANCE_NS[corner], f"{corner}: every compared port slack of the top within "
                                                      f"{TOLERANCE_NS[corner]} ns of the block's")

    print("view timing check " + ("failed" if failures else "passed"))
    sys.exit(1 if failures else 0)


main()
