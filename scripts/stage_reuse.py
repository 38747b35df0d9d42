#!/usr/bin/env python3
"""Flow stage reuse by input digest"""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import yaml

# Outputs are listed in the order that ORFS makes them, so that touching them
# in turn leaves every target newer than its prerequisites. A leading "?"
# marks an output that a run may leave out. The database of a stage is the
# pair of files that the next stage loads.
STAGES = {
    "synth": {
        "orfs": "synth",
        "previous": [],
        "files": ["rtl/*.sv", "flow/jbd_flow.sdc", "constraints/jbd_common.tcl", "/opt/signoff/sdc.tcl"],
        "tools": ["YOSYS_EXE -V", "OPENROAD_EXE -version"],
        "outputs": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
                    "1_synth.odb", "1_synth.sdc", "?mem.json"],
    },
    "floorplan": {
        "orfs": "floorplan",
        "previous": ["1_synth.odb", "1_synth.sdc"],
        "outputs": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb", "?2_2_floorplan_macro.tcl",
                    "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb", "2_floorplan.sdc"],
    },
    "place-global": {
        "orfs": "place",
        "ignore": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL",
                   "DETAIL_PLACEMENT_ARGS", "PRE_REPAIR_TIMING_POST_PLACE_TCL", "POST_REPAIR_TIMING_POST_PLACE_TCL"],
        "previous": ["2_floorplan.odb", "2_floorplan.sdc"],
        "outputs": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "?3_2_place_iop.tcl", "3_3_place_gp.odb",
                    "?scan_chains.txt"],
    },
    "place": {
        "orfs": "place",
        "previous": ["3_3_place_gp.odb", "2_floorplan.sdc"],
        "outputs": ["?3_4_place_before_repair.odb", "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb",
                    "3_place.sdc"],
    },
    "cts": {
        "orfs": "cts",
        "previous": ["3_place.odb", "3_place.sdc"],
        "files": ["flow/jbd_flow.sdc", "constraints/jbd_common.tcl", "/opt/signoff/sdc.tcl", "flow/port_clocks.tcl"],
        "outputs": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    },
    "grt": {
        "orfs": "grt",
        "previous": ["4_cts.odb", "4_cts.sdc"],
        "outputs": ["5_1_grt.odb", "5_1_grt.sdc", "?route.guide"],
    },
    "droute": {
        "orfs": "route",
        "previous": ["5_1_grt.odb", "5_1_grt.sdc"],
        "outputs": ["5_2_route_drt.odb"],
    },
    "route": {
        "orfs": "route",
        "previous": ["5_2_route_drt.odb", "5_1_grt.sdc"],
        "outputs": ["?5_2_eco_after.spef", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb", "5_route.sdc"],
    },
    # flow/eco_final.tcl: flavours, supply metal and listed wire edits on the
    # route stage's database, written over its copy 5_route.odb
    "eco-final": {
        "orfs": "route",
        "previous": ["5_3_fillcell.odb", "5_route.sdc", "5_2_eco_after.spef"],
        "files": ["flow/eco_final.tcl", "flow/eco_common.tcl", "flow/port_clocks.tcl"],
        "outputs": ["5_route.odb"],
    },
    "finish": {
        "orfs": "final",
        "previous": ["5_route.odb", "5_route.sdc"],
        "variables": ["KLAYOUT_VERSION"],
        "outputs": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "logs/6_report.log", "6_final.odb", "6_final.v",
                    "6_final.def", "?6_final.spef", "objects/klayout_tech.lef", "objects/klayout.lyt",
                    "6_1_merged.gds", "6_final.gds"],
    },
}

# every stage
COMMON_FILES = ["{flow}/Makefile", "{flow}/scripts/*", "{platform}/config.mk", "{platform}/*.tcl"]
COMMON_TOOLS = ["OPENROAD_EXE -version"]

# ORFS reads these without giving them a stage in its variables.yaml.
COMMON_VARIABLES = ["CORNERS", "SLOW_LIB_FILES", "FAST_LIB_FILES", "DFF_LIB_FILE", "LIB_MODEL", "PLATFORM_DIR",
                    "MIN_CLK_ROUTING_LAYER", "GPL_KEEP_OVERFLOW", "SYNTH_OPERATIONS_ARGS", "SIG_MAP_FILE"]

# The thread count is left out, so that a database made on more threads is
# reused on fewer. The run's own step names are no settings.
IGNORED_VARIABLES = {"NUM_CORES", "RUN_SCRIPT", "RUN_LOG_NAME_STEM"}

ENV_NAME = re.compile(r"::env\((\w+)\)")


def sha256_file(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def sha256_items(items):
    return hashlib.sha256(json.dumps(items, sort_keys=True).encode()).hexdigest()


def stage_variables(flow_home, stage):
    """ORFS erases the variables of other stages before each step, so a
    stage sees those of its own, those of every stage and those without one."""
    with open(Path(flow_home) / "scripts" / "variables.yaml") as stream:
        table = yaml.safe_load(stream)
    names = set(COMMON_VARIABLES) | set(stage.get("variables", []))
    for name, entry in table.items():
        stages = entry.get("stages") or []
        if not stages or "All stages" in stages or stage["orfs"] in stages:
            names.add(name)
    return names - IGNORED_VARIABLES - set(stage.get("ignore", []))


def make_values(make_args, names):
    # Keep only the command-line settings of the calling make, not its
    # jobserver, whose descriptors this process does not pass on.
    environment = dict(os.environ)
    _, separator, overrides = (" " + environment.get("MAKEFLAGS", "")).partition(" -- ")
    environment["MAKEFLAGS"] = f" -- {overrides}" if separator else ""
    command = ["make", "-s", "--no-print-directory", *make_args] + [f"print-{name}" for name in sorted(names)]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        sys.exit(f"stage_reuse: reading the ORFS settings failed:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, separator, value = line.partition(": ")
        if name in names and separator:
            values[name] = value.strip()
        elif line.rstrip(":") in names:
            values[line.rstrip(":")] = ""
    if set(values) != set(names):
        sys.exit(f"stage_reuse: no value printed for {sorted(set(names) - set(values))[:5]}")
    return values


def stage_items(name, root, results, make_args, inputs):
    stage = STAGES[name]
    flow_home = next(a.split("=", 1)[1] for a in make_args if a.startswith("FLOW_HOME="))
    names = stage_variables(flow_home, stage)

    # Print every name that a project hook reads as well, so that one make
    # call serves the whole search below.
    hooks = glob.glob(f"{root}/flow/*.tcl") + glob.glob(f"{root}/flow/*.sdc") + glob.glob(f"{root}/constraints/*.tcl")
    hook_names = {n for p in hooks for n in ENV_NAME.findall(Path(p).read_text())}
    tools = COMMON_TOOLS + stage.get("tools", [])
    printed = names | hook_names | {tool.split()[0] for tool in tools} | {"FLOW_HOME", "PLATFORM_DIR", "WORK_HOME"}
    values = make_values(make_args, printed)
    work = os.path.realpath(values["WORK_HOME"]) + os.sep

    # the stage's own file list, with the tools' launchers
    files = {values[tool.split()[0]] for tool in tools if os.path.isfile(values[tool.split()[0]])}
    for pattern in COMMON_FILES + stage.get("files", []) + inputs:
        pattern = pattern.format(flow=values["FLOW_HOME"], platform=values["PLATFORM_DIR"])
        matches = [p for p in glob.glob(pattern if os.path.isabs(pattern) else f"{root}/{pattern}")
                   if os.path.isfile(p)]
        if not matches:
            sys.exit(f"stage_reuse: {name}: no file matches {pattern}")
        files.update(matches)

    # Add the files that the settings name, and the settings that the
    # project's files among them read, until neither grows.
    used = set(names)
    while True:
        named = {token for n in used for token in values.get(n, "").split()
                 if os.path.isabs(token) and os.path.isfile(token) and not os.path.realpath(token).startswith(work)}
        read = {n for p in files | named if p.startswith(root + "/") and p.endswith((".tcl", ".sdc"))
                for n in ENV_NAME.findall(Path(p).read_text())} - IGNORED_VARIABLES
        if named <= files and read <= used:
            break
        files |= named
        used |= read

    # Paths inside the checkout are compared relative to it, so that a clone
    # elsewhere finds the same items.
    items = {f"variable {n}": values[n].replace(root, "$ROOT") for n in used if n in values}
    items.update({f"file {p.removeprefix(root + '/')}": sha256_file(p) for p in files})
    for tool in tools:
        executable, option = tool.split()
        run = subprocess.run([values[executable], option], capture_output=True, text=True)
        if run.returncode != 0:
            sys.exit(f"stage_reuse: {tool} failed")
        items[f"tool {executable}"] = run.stdout.strip()
    for database in stage["previous"]:
        path = results / database
        if not path.is_file():
            sys.exit(f"stage_reuse: {name}: {path} is missing, so the stage before has not run")
        items[f"database {database}"] = sha256_file(path)
    return items


def output_paths(name, results):
    """Results, with logs/ and objects/ for files in those folders of the same run."""
    relative = results.relative_to(results.parents[2])
    paths = []
    for output in STAGES[name]["outputs"]:
        optional = output.startswith("?")
        folder, _, file = output.lstrip("?").rpartition("/")
        base = results.parents[3] / folder / relative if folder else results
        paths.append((base / file, optional))
    return paths


def read_stamp(path, name):
    """The stamp's recorded items, or a reason why it cannot be used."""
    if not path.exists():
        return None, "no stamp"
    try:
        stamp = json.loads(path.read_text())
        items = stamp["items"]
        if stamp["stage"] != name or not isinstance(items, dict) or sha256_items(items) != stamp["digest"]:
            raise ValueError("stage, items or digest do not agree")
    except (ValueError, KeyError, TypeError) as error:
        print(f"{name}: WARNING: {path} cannot be read ({error}), so it is taken as a mismatch", file=sys.stderr)
        return None, "unreadable stamp"
    return items, None


def check(name, root, results, make_args, inputs, dry_run):
    stamp_path = results / f"{name}.stamp"
    pending_path = results / f"{name}.pending"
    items = stage_items(name, root, results, make_args, inputs)
    digest = sha256_items(items)
    recorded, reason = read_stamp(stamp_path, name)
    outputs = output_paths(name, results)

    # compare with the stamp
    if recorded is not None and recorded != items:
        changed = sorted(k for k in set(items) | set(recorded) if items.get(k) != recorded.get(k))
        reason = "changed " + ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
    missing = [p.name for p, optional in outputs if not optional and not p.exists()]
    if reason is None and missing:
        reason = "missing " + ", ".join(missing)

    if dry_run:
        print(f"{name}: {'reuse' if reason is None else 'redo, ' + reason}")
        return

    # reuse: make the results current for ORFS
    if reason is None:
        for path, _ in outputs:
            if path.exists():
                os.utime(path)
        pending_path.unlink(missing_ok=True)
        print(f"{name}: reused, inputs unchanged (digest {digest[:12]})")
        return

    # redo: remove the results, so that ORFS must make them again
    print(f"{name}: redo, {reason}")
    stamp_path.unlink(missing_ok=True)
    for path, _ in outputs:
        path.unlink(missing_ok=True)
    pending_path.write_text(json.dumps({"stage": name, "digest": digest, "items": items}, indent=1, sort_keys=True))


def record(name, results):
    pending_path = results / f"{name}.pending"
    if not pending_path.exists():
        return
    started = pending_path.stat().st_mtime
    stale = [p.name for p, optional in output_paths(name, results)
             if not optional and (not p.exists() or p.stat().st_mtime < started)]
    if stale:
        sys.exit(f"{name}: not recorded, the run did not write {', '.join(stale)}")
    stamp = json.loads(pending_path.read_text())
    stamp_path = results / f"{name}.stamp"
    temporary = stamp_path.with_suffix(".tmp")
    temporary.write_text(json.dumps(stamp, indent=1, sort_keys=True))
    os.replace(temporary, stamp_path)
    pending_path.unlink()
    print(f"{name}: recorded (digest {stamp['digest'][:12]})")


def adopt(name, root, results, make_args, inputs):
    """Stamp results that a run of these same inputs made without the stamps."""
    missing = [p.name for p, optional in output_paths(name, results) if not optional and not p.exists()]
    if missing:
        sys.exit(f"{name}: not adopted, missing {', '.join(missing)}")
    items = stage_items(name, root, results, make_args, inputs)
    stamp = {"stage": name, "digest": sha256_items(items), "items": items}
    (results / f"{name}.stamp").write_text(json.dumps(stamp, indent=1, sort_keys=True))
    print(f"{name}: adopted (digest {stamp['digest'][:12]})")


def main():
    parser = argparse.ArgumentParser(description="Reuse a flow stage whose inputs are unchanged")
    parser.add_argument("action", choices=["check", "status", "record", "adopt"],
                        help="status reports what check would do and changes nothing; adopt stamps results "
                             "that a run of the same inputs made before the stamps existed")
    parser.add_argument("stage", choices=list(STAGES))
    parser.add_argument("--results", required=True, type=Path, help="ORFS results folder")
    parser.add_argument("--input", action="append", default=[], help="further input file of the stage")
    parser.add_argument("make_args", nargs="*", help="the ORFS make arguments, after --")
    args = parser.parse_args()
    root = os.path.realpath(os.getcwd())
    if args.action == "record":
        record(args.stage, args.results)
    elif args.action == "adopt":
        adopt(args.stage, root, args.results, args.make_args, args.input)
    else:
        args.results.mkdir(parents=True, exist_ok=True)
        check(args.stage, root, args.results, args.make_args, args.input, args.action == "status")


if __name__ == "__main__":
    main()
