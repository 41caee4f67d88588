#!/usr/bin/env python3
# Four-state start-up simulation

import argparse
import json
import os
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
VERDICT = "fourstate: PASS"


def main():
    parser = argparse.ArgumentParser(description="Icarus run in which no output may be unknown after reset")
    parser.add_argument("--source", default=PROJECT,
                        help="tree that holds the RTL files named in design.json (default: this checkout)")
    parser.add_argument("--design", default=os.path.join(PROJECT, "design.json"),
                        help="design description that names the RTL files")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "fourstate"),
                        help="folder for the compiled model and the logs")
    args = parser.parse_args()

    # Collect the RTL, the kit's SRAM model and the clock gate cell
    with open(args.design) as handle:
        design = json.load(handle)
    rtl = [os.path.join(os.path.abspath(args.source), name) for name in design["files"]]
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    bench = os.path.join(PROJECT, "tests", "fourstate", "fourstate_tb.sv")
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)

    # Compile, with unwritten SRAM entries reading X
    # The cell files are libraries, so that only sg13g2_slgcp_1 and its latch
    # primitive are taken from them.
    model = os.path.join(args.work, "fourstate.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", model,
               *rtl,
               os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               "-l", os.path.join(cells, "sg13g2_udp.v"),
               "-l", os.path.join(cells, "sg13g2_stdcell.v"),
               bench]
    print(f"fourstate: compiling {len(rtl)} RTL files from {args.source}", flush=True)
    start = time.monotonic()
    compile_log = os.path.join(args.work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        for line in open(compile_log):
            if "error" in line:
                print(line, end="")
        print(f"fourstate: FAIL iverilog exited with {result.returncode}, see {compile_log}")
        return 1
    print(f"fourstate: compiled in {time.monotonic() - start:.1f} s, log {compile_log}", flush=True)

    # Simulate and keep the verdict line
    start = time.monotonic()
    run_log = os.path.join(args.work, "run.log")
    verdict = None
    assertion_errors = 0
    with open(run_log, "w") as log:
        process = subprocess.Popen(["vvp", "-n", model], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=args.work)
        for line in process.stdout:
            log.write(line)
            if line.startswith("fourstate: PASS") or line.startswith("fourstate: FAIL"):
                verdict = line.strip()
            else:
                print(line, end="", flush=True)
            if line.startswith("ERROR:"):
                assertion_errors += 1
        process.wait()
    print(f"fourstate: simulated in {time.monotonic() - start:.1f} s, log {run_log}", flush=True)

    # Pass only on the bench's own verdict, printed last
    if verdict is None:
        verdict = f"fourstate: FAIL no verdict from the bench, vvp exited with {process.returncode}"
    elif process.returncode != 0:
        verdict = f"fourstate: FAIL vvp exited with {process.returncode}"
    elif assertion_errors > 0:
        verdict = f"fourstate: FAIL {assertion_errors} RTL assertion errors"
    print(verdict)
    return 0 if verdict == VERDICT else 1


if __name__ == "__main__":
    sys.exit(main())
