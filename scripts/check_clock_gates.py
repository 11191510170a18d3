#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TIMEOUT = 300                 # seconds for each simulator step
SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CASE = PROJECT / "tests" / "cases" / "after_bist"

# MUTATIONS
# Each is a list of exact substitutions in one file, and every old text must occur exactly once.
# They repeat the two control mutants of the engine's clock request that sign-off's mutant check
# reports as survivors.
MUTATIONS = {
    "103": ("fdps_engine.sv", "engine_active without its reset", [
        ("      tail_count <= '0;\n"
         "      engine_active <= 1'b0;\n",
         "      tail_count <= '0;\n"),
        ("      engine_active <= block_start || busy || (tail_count > 4'd1);\n"
         "    end\n"
         "  end\n",
         "    end\n"
         "  end\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    engine_active <= block_start || busy || (tail_count > 4'd1);\n"
         "  end\n"),
    ]),
    "107": ("fdps_engine.sv", "tail_count[3] stuck at 1", [
        ("      end else if (tail_count != '0) begin\n"
         "        tail_count <= tail_count - 4'd1;\n",
         "      end else if ({1'b1, tail_count[2:0]} != '0) begin\n"
         "        tail_count <= {1'b1, tail_count[2:0]} - 4'd1;\n"),
        ("      engine_active <= block_start || busy || (tail_count > 4'd1);\n",
         "      engine_active <= block_start || busy || ({1'b1, tail_count[2:0]} > 4'd1);\n"),
    ]),
}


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


def mutate(rtl, work, name):
    file_name, description, substitutions = MUTATIONS[name]
    copy = work / "rtl"
    if copy == rtl:
        fail(f"the mutated copy would replace {rtl}")
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl, copy)
    path = copy / file_name
    text = path.read_text()
    for old, new in substitutions:
        count = text.count(old)
        if count != 1:
            fail(f"mutation {name}: the text to replace occurs {count} times in {file_name}:\n{old}")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"GATE MUTATION {name}: {description} in {file_name}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path, help="build folder")
    parser.add_argument("--rtl", type=Path, default=PROJECT / "rtl")
    parser.add_argument("--mutate", choices=sorted(MUTATIONS))
    arguments = parser.parse_args()
    start = time.monotonic()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    rtl = arguments.rtl.resolve()
    if arguments.mutate:
        rtl = mutate(rtl, work, arguments.mutate)

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    package = rtl / "fdps_pkg.sv"
    models = [
        kit / "sg13g2_sram" / "verilog" / f"{SRAM}.v",
        kit / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    for path in [package, *models, CASE / "info.hex", CASE / "stimulus.hex"]:
        if not path.is_file():
            fail(f"missing {path}")
    sources = [package] + sorted(path for path in rtl.glob("*.sv") if path != package)

    # COMPILE
    program = work / "gates.vvp"
    compiled = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(program), "-s", "check_clock_gates_tb",
                    str(PROJECT / "scripts" / "check_clock_gates_tb.sv"), *map(str, sources), *map(str, models)],
                   work / "iverilog.log")
    if compiled.returncode != 0:
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                  if "error" in line.lower() and "$error" not in line]
        print("\n".join(errors))
        fail(f"Icarus could not build the RTL (status {compiled.returncode}, {len(errors)} error lines),"
             f" see {work / 'iverilog.log'}")

    # SIMULATE
    simulated = run(["vvp", "-n", str(program), f"+case={CASE}"], work / "vvp.log")
    output = simulated.stdout + simulated.stderr
    report = [line for line in output.splitlines() if line.startswith("GATE")]
    assertions = [line for line in output.splitlines() if line.startswith("ERROR")]
    print("\n".join(report + assertions[:20]))
    passed = simulated.returncode == 0 and report[-1:] == ["GATE PASS"] and not assertions
    if not report or report[-1] != "GATE PASS" and not report[-1].startswith("GATE FAIL"):
        print(f"FAIL the simulation stopped early (status {simulated.returncode}), see {work / 'vvp.log'}")
    if assertions:
        print(f"FAIL {len(assertions)} assertions fired")
    print(f"clock gate check {'passed' if passed else 'failed'} in {time.monotonic() - start:.1f} s")
    sys.exit(0 if passed else 1)


main()
