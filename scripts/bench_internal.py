#!/usr/bin/env python3
"""Testbench runs with the internal checks bound into the RTL."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

TAG = "bench-internal"
CHECKS = "tb/internal_checks.sv"


def log(message):
    print(f"{TAG}: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="testbench runs with the internal checks bound into the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--model", default="tests/cases/sram_macro_model.v")
    parser.add_argument("--rtl", default=None, help="folder that replaces rtl/, for a mutated copy")
    parser.add_argument("--work", default="build/checks/bench_internal")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    bench = design["bench"]
    rtl = [path if arguments.rtl is None else os.path.join(arguments.rtl, os.path.basename(path))
           for path in design["files"]]
    sources = [arguments.model] + rtl + bench["files"] + [CHECKS]
    for path in sources:
        if not os.path.isfile(path):
            log(f"FAIL: {path} does not exist")
            return 1
    period = design["clocks"][0]["period_ns"]
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # Model the kit cells that the RTL instantiates from their Liberty
    cells = os.path.join(work, "cells.v")
    netlist_sim.write_cell_models(cells)
    sources.insert(0, cells)

    # Build the bench with the checks
    log(f"building {bench['top']} with {CHECKS} from {len(rtl)} RTL files")
    build = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
             "--Mdir", os.path.join(work, "obj"), "--top-module", bench["top"], "-o", "bench",
             "-Irtl" if arguments.rtl is None else f"-I{arguments.rtl}"] + sources
    with open(os.path.join(work, "build.log"), "w") as stream:
        if subprocess.run(build, stdout=stream, stderr=subprocess.STDOUT).returncode != 0:
            log(f"FAIL: the build stopped, see {stream.name}")
            return 1

    # Run every entry of the bench with the checks bound
    failures = 0
    for entry in bench["plusargs"]:
        name = entry.split()[0].lstrip("+").replace("=", "_")
        if entry.count("+seed="):
            name += "_" + entry.split("+seed=")[1].split()[0]
        path = os.path.join(work, f"{name}.log")
        command = [os.path.join(work, "obj", "bench"), "+verilator+seed+1"] + shlex.split(entry) + [f"+period_ns={period}"]
        started = time.time()
        with open(path, "w") as stream:
            try:
                code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        lines = open(path).read().splitlines()
        bound = any("internal checks bound in" in line for line in lines)
        verdict = next((line for line in reversed(lines) if line.startswith("BENCH ")), "no verdict")
        passed = code == 0 and verdict == "BENCH PASS" and bound
        failures += not passed
        detail = verdict if bound else f"{verdict}, internal checks not bound"
        log(f"{'ok  ' if passed else 'FAIL'} {entry}: {detail} ({time.time() - started:.1f} s)")
    if failures:
        log(f"FAIL {failures} of {len(bench['plusargs'])} runs")
        return 1
    log(f"PASS all {len(bench['plusargs'])} runs pass with the internal checks bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
