#!/usr/bin/env python3
import os
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TIMEOUT = 300                 # seconds for each simulator step
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {TIMEOUT} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    if len(sys.argv) > 3:
        sys.exit("usage: check_reset.py [RTL_DIR] [WORK_DIR]")
    rtl = Path(sys.argv[1] if len(sys.argv) > 1 else PROJECT / "rtl").resolve()
    work = Path(sys.argv[2] if len(sys.argv) > 2 else PROJECT / "build" / "checks" / "reset").resolve()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    package = rtl / "fdps_pkg.sv"
    models = [
        kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    for path in [package, *models]:
        if not path.is_file():
            fail(f"missing {path}")
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)
    work.mkdir(parents=True, exist_ok=True)

    # COMPILE
    program = work / "reset.vvp"
    compiled = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", "check_reset_tb",
                    str(PROJECT / "scripts" / "check_reset_tb.sv"), *map(str, sources), *map(str, models)],
                   work / "iverilog.log")
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                  if "error" in line.lower() and "$error" not in line]
        print("\n".join(errors))
        fail(f"Icarus could not build the RTL (status {compiled.returncode}, {len(errors)} error lines),"
             f" see {work / 'iverilog.log'}")

    # SIMULATE
    simulated = run(["vvp", "-n", str(program)], work / "vvp.log")
    output = simulated.stdout + simulated.stderr
    report = [line for line in output.splitlines() if line.startswith("RESET")]
    assertions = [line for line in output.splitlines() if line.startswith("ERROR")]
    print("\n".join(report + assertions[:20]))
    if simulated.returncode != 0 or "RESET SAMPLES" not in output:
        fail(f"the simulation stopped early (status {simulated.returncode}), see {work / 'vvp.log'}")
    passed = "RESET PASS" in report and not assertions
    if assertions:
        print(f"FAIL {len(assertions)} assertions fired")
    print("reset check " + ("passed" if passed else "failed"))
    sys.exit(0 if passed else 1)


main()
