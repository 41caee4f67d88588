#!/usr/bin/env python3
# Scan shift simulation of the placed netlist

import argparse
import collections
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
RESULTS = os.path.join(PROJECT, "build", "flow", "results", "ihp-sg13g2", "wrench_duc", "base")
CHAINS = 8
VERDICT = "scan_shift: PASS"


def run_logged(command, log_path, cwd=None):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd).returncode


def fail(message):
    print(f"scan_shift: FAIL {message}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the placed netlist")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "3_place.odb"), help="placed database")
    parser.add_argument("--netlist", help="simulate this netlist instead of writing one from the database")
    parser.add_argument("--chains", default=os.path.join(RESULTS, "scan_chains.txt"),
                        help="chain list written by the stitching step")
    parser.add_argument("--work", default=os.path.join(PROJECT, "build", "scan"), help="folder for outputs")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    start = time.monotonic()

    # Write the netlist without supply pins
    netlist = args.netlist
    if netlist is None:
        stem = os.path.splitext(os.path.basename(args.odb))[0]
        netlist = os.path.join(work, f"wrench_duc_{stem}.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write(f"read_db {args.odb}\nwrite_verilog {netlist}\n")
        print(f"scan_shift: writing the netlist of {args.odb}", flush=True)
        log = os.path.join(work, "write_netlist.log")
        if run_logged(["openroad", "-exit", "-no_splash", "-threads", "4", script], log) != 0:
            return fail(f"openroad could not write the netlist, see {log}")
    netlist = os.path.abspath(netlist)
    print(f"scan_shift: netlist {netlist}", flush=True)

    # Read the chain lengths that stitching recorded
    lengths = collections.Counter()
    with open(args.chains) as handle:
        for line in handle:
            if line.strip():
                lengths[int(line.split()[0])] += 1
    if sorted(lengths) != list(range(CHAINS)):
        return fail(f"{args.chains} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    print(f"scan_shift: chain lengths from {args.chains}: "
          + " ".join(str(lengths[chain]) for chain in range(CHAINS)), flush=True)

    # Check that every scan flop of the netlist is in a chain
    # Spare flops (spare_*) sit outside the chains with their inputs tied
    with open(netlist) as handle:
        text = handle.read()
    spare_flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s+\\?spare_\w+", text, re.MULTILINE))
    scan_flops = len(re.findall(r"\.SCD\(", text)) - spare_flops
    print(f"scan_shift: {scan_flops} scan flops in the netlist, {sum(lengths.values())} in the chains, "
          f"{spare_flops} spare flops apart", flush=True)
    if scan_flops != sum(lengths.values()):
        return fail("the netlist and the chain list disagree on the number of scan flops")

    # Model the cells from the Liberty functions
    cells = os.path.join(work, "cells.v")
    liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    generator = os.path.join(PROJECT, "tests", "scan", "gen_cells.py")
    if subprocess.run([sys.executable, generator, "--liberty", liberty, "--netlist", netlist,
                       "--output", cells]).returncode != 0:
        return fail("no cell models")

    # Build the simulation with Verilator
    # The kit's SRAM model is used in its functional form, without timing.
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "-j", "4", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", build,
               "-o", "scan_shift_sim", cells,
               os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
               os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
               netlist, os.path.join(PROJECT, "tests", "scan", "scan_shift_tb.sv")]
    print("scan_shift: building with Verilator", flush=True)
    log = os.path.join(work, "verilator.log")
    build_start = time.monotonic()
    if run_logged(command, log) != 0:
        return fail(f"Verilator build failed, see {log}")
    print(f"scan_shift: built in {time.monotonic() - build_start:.0f} s", flush=True)

    # Shift and keep the verdict for the last line
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    verdict = None
    log = os.path.join(work, "run.log")
    run_start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen([os.path.join(build, "scan_shift_sim"), *plusargs], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=work)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("scan_shift: PASS") or line.startswith("scan_shift: FAIL"):
                verdict = line.strip()
            else:
                print(line, end="", flush=True)
        process.wait()
    print(f"scan_shift: simulated in {time.monotonic() - run_start:.1f} s, "
          f"{time.monotonic() - start:.0f} s in all, log {log}", flush=True)
    if verdict is None:
        verdict = f"scan_shift: FAIL no verdict from the bench, exit code {process.returncode}"
    print(verdict)
    return 0 if verdict == VERDICT else 1


if __name__ == "__main__":
    sys.exit(main())
