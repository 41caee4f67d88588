#!/usr/bin/env python3
"""Flow stage stamps by content"""

import argparse
import hashlib
import json
import os
import sys
import time

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WORK = os.environ.get("FLOW_WORK", os.path.join(PROJECT, "build/flow"))
RESULTS = os.path.join(WORK, "results/ihp-sg13g2/wrench_duc/base")
LOGS = os.path.join(WORK, "logs/ihp-sg13g2/wrench_duc/base")
STAMPS = os.path.join(WORK, "stamps")

# Stages in flow order, each with its own inputs and the prefixes of its results
STAGES = [
    ("synth", ["flow/config.mk", "flow/grade.tcl", "constraints/wrench_duc_func.sdc"], ["1_", "clock_period.txt", "mem.json"]),
    ("floorplan", ["flow/floorplan.tcl", "flow/pins.tcl", "flow/pdn.tcl", "flow/scan.tcl",
                   "flow/density.tcl", "flow/tracks.tcl", "flow/fastroute.tcl"], ["2_"]),
    ("place", ["flow/scan_chains.tcl", "flow/scan_ports.tcl"], ["3_", "scan_chains.txt"]),
    ("cts", ["flow/cts.tcl", "flow/clock_sinks.tcl", "flow/sram_clock.tcl", "flow/sram_join.tcl",
             "flow/trunk.tcl"], ["4_"]),
    ("route", ["flow/global_route.tcl"], ["5_1_", "5_2_", "5_3_", "5_route.sdc", "route.guide"]),
    ("trunk", ["flow/trunk_reroute.tcl", "flow/trunk_others.tcl", "flow/trunk_check.tcl", "flow/trunk_log.tcl",
               "flow/fix_wire.tcl"], ["5_trunk"]),
    ("eco", ["flow/eco.tcl", "flow/eco_load.tcl", "flow/eco_repair.tcl", "flow/fix_wire.tcl", "flow/trunk_log.tcl"], ["5_4_", "5_route.odb"]),
    ("final", [], ["6_"]),
]


def design_files():
    with open(os.path.join(PROJECT, "design.json")) as handle:
        design = json.load(handle)
    return ["design.json"] + design["files"]


def stage_hashes():
    """Chain each stage's hash onto the one before it"""
    hashes = {}
    previous = os.environ.get("FLOW_HOME", "") + " " + os.environ.get("FLOW_SETTINGS", "")
    for name, inputs, _ in STAGES:
        digest = hashlib.sha256(previous.encode())
        files = inputs + (design_files() if name == "synth" else [])
        for path in files:
            with open(os.path.join(PROJECT, path), "rb") as handle:
                digest.update(path.encode())
                digest.update(handle.read())
        previous = digest.hexdigest()
        hashes[name] = previous
    return hashes


def results_of(prefixes):
    if not os.path.isdir(RESULTS):
        return []
    return sorted(entry for entry in os.listdir(RESULTS) if any(entry.startswith(prefix) for prefix in prefixes))


def read_stamp(name):
    path = os.path.join(STAMPS, name)
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return handle.read().strip()


def prepare():
    """Keep stages whose inputs are unchanged and drop the rest"""
    hashes = stage_hashes()
    # Date the kept results just before now, after every input of theirs,
    # since a fresh checkout dates its files at the checkout
    kept = sum(len(results_of(prefixes)) for _, _, prefixes in STAGES)
    kept += len(os.listdir(LOGS)) if os.path.isdir(LOGS) else 0
    moment = time.time() - kept - 2
    keep = True
    for name, _, prefixes in STAGES:
        files = results_of(prefixes)
        if keep and files and read_stamp(name) == hashes[name]:
            # Give the kept results increasing dates, so that make skips them
            # Date the stage's logs too, since the final stage's target is
            # its report log, and keep the order in which the files were made
            logs = [entry for entry in os.listdir(LOGS) if any(entry.startswith(prefix) for prefix in prefixes)] \
                if os.path.isdir(LOGS) else []
            paths = [os.path.join(RESULTS, entry) for entry in files] + [os.path.join(LOGS, entry) for entry in logs]
            for path in sorted(paths, key=os.path.getmtime):
                moment += 1
                os.utime(path, (moment, moment))
            print(f"flow_stamps: {name} kept, its inputs are unchanged")
            continue
        if keep:
            print(f"flow_stamps: {name} and later stages run again")
        keep = False
        for entry in files:
            os.remove(os.path.join(RESULTS, entry))
        stamp = os.path.join(STAMPS, name)
        if os.path.exists(stamp):
            os.remove(stamp)


def record(target):
    """Stamp every stage up to the target that has its results"""
    hashes = stage_hashes()
    os.makedirs(STAMPS, exist_ok=True)
    for name, _, prefixes in STAGES:
        if not results_of(prefixes):
            print(f"flow_stamps: {name} has no results, nothing stamped from here")
            return
        with open(os.path.join(STAMPS, name), "w") as handle:
            handle.write(hashes[name] + "\n")
        if name == target:
            print(f"flow_stamps: stamped up to {name}")
            return


def check(name):
    """Succeed when a stage's stamp matches its inputs and it has results"""
    hashes = stage_hashes()
    _, _, prefixes = next(stage for stage in STAGES if stage[0] == name)
    if results_of(prefixes) and read_stamp(name) == hashes[name]:
        print(f"flow_stamps: {name} kept, its inputs are unchanged")
        return 0
    print(f"flow_stamps: {name} runs")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "record", "check"])
    parser.add_argument("stage", nargs="?", choices=[name for name, _, _ in STAGES])
    arguments = parser.parse_args()
    if arguments.action == "prepare":
        prepare()
    elif arguments.stage is None:
        sys.exit(f"flow_stamps: {arguments.action} needs a stage")
    elif arguments.action == "check":
        sys.exit(check(arguments.stage))
    else:
        record(arguments.stage)


if __name__ == "__main__":
    main()
