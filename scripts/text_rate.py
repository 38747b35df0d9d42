#!/usr/bin/env python3
# Text-region rate at the ports

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# label, lowest and highest read latency in cycles
LATENCIES = (("2", 2, 2), ("20", 20, 20), ("150 to 200", 150, 200))

GLYPH_SETS = (("h30_arithmetic", "30 high, arithmetic"), ("h60_arithmetic", "60 high, arithmetic"),
              ("h30_huffman", "30 high, SBHUFF 1"))

TESTBENCH = ["tb/jbd_tb_handshake_check.sv", "tb/jbd_tb_page_memory.sv", "tb/jbd_tb_register_host.sv",
             "tb/jbd_tb_stream_source.sv", "tb/jbd_tb_text_rate.sv"]

# Behavioural models of the two kit cells in the RTL, because the kit's own
# models need timing-check delayed nets that Verilator does not drive.
CELL_MODELS = """\
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module BUFx4_ASAP7_75t_R (output logic Y, input logic A);
  assign Y = A;
endmodule
"""

RUN_SECONDS = 600
REGION_LINE = re.compile(r"region (\d+) \(text\) (\d+) cycles from START to the last page write")


def fail(message):
    print("text_rate: FAIL: %s" % message, flush=True)
    sys.exit(1)


def run_logged(command, log, cwd=ROOT, timeout=None):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def build(work, jobs):
    with open(os.path.join(ROOT, "design.json")) as handle:
        rtl = json.load(handle)["files"]
    models = sorted(os.path.join("tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models"))
                    if name.startswith("fakeram"))
    cells = os.path.join(work, "cells.sv")
    with open(cells, "w") as handle:
        handle.write(CELL_MODELS)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--cc", "--main", "--exe", "--build", "-j", str(jobs),
               "--Mdir", os.path.join(work, "obj"), "--top-module", "jbd_tb_text_rate", "-o", "text_rate",
               "-Itb", "-Irtl", cells] + models + rtl + TESTBENCH
    print("Building with %s" % subprocess.run(["verilator", "--version"], capture_output=True,
                                              text=True).stdout.strip(), flush=True)
    log = os.path.join(work, "build.log")
    if run_logged(command, log) != 0:
        fail("build failed (see %s)" % log)
    return os.path.join(work, "obj", "text_rate")


def run_case(binary, cases, logs, name, latency):
    """Run one case at one latency and return its two regions' cycles."""
    label, low, high = latency
    with open(os.path.join(cases, name, "case.json")) as handle:
        case = json.load(handle)
    log = os.path.join(logs, "%s_latency_%d.log" % (name, low))
    command = [binary, "+verilator+seed+1", "+case=%s" % os.path.join(cases, name), "+latency=%d" % low,
               "+latency_max=%d" % high, "+seed=%d" % case["seed"]]
    code = run_logged(command, log, timeout=RUN_SECONDS)
    with open(log) as handle:
        text = handle.read()
    problem = None
    if code is None:
        problem = "no finish within %d s" % RUN_SECONDS
    elif "BENCH FAIL" in text:
        problem = re.search(r"BENCH FAIL: (.*)", text).group(1)
    elif code != 0 or "BENCH PASS" not in text:
        problem = "run did not finish (exit %s)" % code
    cycles = {int(index): int(count) for index, count in REGION_LINE.findall(text)}
    if problem is None and any(region["region"] not in cycles for region in case["regions"]):
        problem = "a text region gave no cycle count"
    return "%s at latency %s" % (name, label), case, label, log, problem, cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "text_rate"))
    parser.add_argument("--cases", help="case folder to run instead of generating the cases")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()
    start = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail("%s is not on PATH" % tool)

    # generate the cases
    if arguments.cases:
        cases = os.path.abspath(arguments.cases)
    else:
        cases = os.path.join(work, "cases")
        print("Generating the cases in %s" % cases, flush=True)
        shutil.rmtree(cases, ignore_errors=True)
        if subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_text_rate.py"),
                           "--output", cases, "-j", str(arguments.jobs)]).returncode != 0:
            fail("case generation failed")
    names = sorted(name for name in os.listdir(cases) if os.path.isfile(os.path.join(cases, name, "case.json")))
    if not names:
        fail("no cases in %s" % cases)

    # build and run every case at every latency
    binary = build(work, arguments.jobs)
    logs = os.path.join(work, "logs")
    os.makedirs(logs, exist_ok=True)
    runs = [(name, latency) for latency in LATENCIES for name in names]
    print("Running %d cases at %d latencies, %d at a time" % (len(names), len(LATENCIES), arguments.jobs),
          flush=True)
    rates = {}
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_case, binary, cases, logs, name, latency) for name, latency in runs]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            name, case, label, log, problem, cycles = future.result()
            if problem:
                failures += 1
                print("[%d/%d] %s: FAIL: %s (see %s)" % (done, len(runs), name, problem, log), flush=True)
                continue
            short, long = case["regions"]
            segments = long["segments"] - short["segments"]
            spent = cycles[long["region"]] - cycles[short["region"]]
            rate = segments / spent if spent > 0 else float("inf")
            rates.setdefault((label, case["glyph_set"], case["layout"]), []).append(rate)
            print("[%d/%d] %s: %.3f segments a cycle (%d and %d instances, %d and %d segments, %d and %d cycles)"
                  % (done, len(runs), name, rate, short["instances"], long["instances"], short["segments"],
                     long["segments"], cycles[short["region"]], cycles[long["region"]]), flush=True)

    # print the tables: each layout, then the lowest over both
    layouts = sorted({layout for _, _, layout in rates})
    for title, chosen in [("%s lines" % layout, [layout]) for layout in layouts] + [("lowest over both layouts",
                                                                                      layouts)]:
        print()
        print("Segments a cycle, %s" % (title if len(chosen) > 1 else
                                          title + ", lowest to highest over the seeds"))
        header = ["Read latency"] + [name for _, name in GLYPH_SETS]
        rows = [header]
        for label, _, _ in LATENCIES:
            row = [label]
            for glyph_set, _ in GLYPH_SETS:
                values = [rate for layout in chosen for rate in rates.get((label, glyph_set, layout), [])]
                if not values:
                    row.append("none")
                elif len(chosen) > 1:
                    row.append("%.3f (of %d)" % (min(values), len(values)))
                else:
                    row.append("%.3f to %.3f" % (min(values), max(values)))
            rows.append(row)
        widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
        for row in rows:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print("Elapsed %.0f s" % (time.time() - start))
    if failures:
        fail("%d of %d runs failed" % (failures, len(runs)))
    print("text_rate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
