#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CONFIG = PROJECT / "flow" / "config.mk"
PLATFORM = "asap7"
DESIGN = f"{PLATFORM}/pwl/base"

STAGES = ("synth", "floorplan", "place", "cts", "route", "final")

# CONFIG.MK VARIABLES THAT HAND A PROJECT FILE TO ONE STAGE
# A file sourced by one of these scripts belongs to the same stage. A variable that names a project file and is
# missing here stops the run, so that no hook is left out of its stage.
STAGE_VARIABLES = {
    "VERILOG_FILES": "synth",
    "SDC_FILE": "synth",
    "PIN_ORDER_FILE": "floorplan",
    "FOOTPRINT_TCL": "floorplan",
    "POST_FLOORPLAN_TCL": "floorplan",
    "MACRO_PLACEMENT_TCL": "floorplan",
    "PDN_TCL": "floorplan",
    "PRE_GLOBAL_PLACE_TCL": "place",
    "POST_GLOBAL_PLACE_TCL": "place",
    "POST_DETAIL_PLACE_TCL": "place",
    "PRE_CTS_TCL": "cts",
    "POST_CTS_TCL": "cts",
    "PWL_SDC": "cts",
    "PRE_GLOBAL_ROUTE_TCL": "route",
    "POST_GLOBAL_ROUTE_TCL": "route",
    "PRE_DETAIL_ROUTE_TCL": "route",
    "PRE_FINAL_REPORT_TCL": "final",
}

# MAKE VARIABLES PASSED TO ORFS
# NUM_CORES is left out. It only sets OpenROAD's thread count, and the detailed router, whose result does depend
# on it, runs on ROUTE_CORES instead.
MAKE_VARIABLES = {
    "DONT_USE": STAGES,
    "FLOW_ARGS": STAGES,
    "SETUP_LANES": ("synth",),
    "ROUTE_CORES": ("route",),
}

TOOLS = {
    "openroad": ("-version", STAGES),
    "yosys": ("-V", ("synth",)),
    "klayout": ("-v", ("final",)),
}

# Platform files that only the GDS merge and the final report read
FINAL_PLATFORM = ("gds", "KLayout", "rcx_patterns.rules")

# STAGE OUTPUTS
# Folder and name patterns, after ORFS's own clean targets. The hooks of placement write the slice sites and the
# scan chains.
OUTPUTS = {
    "synth": [("results", "1_*"), ("results", "clock_period.txt"), ("results", "mem*.json"), ("logs", "1_*"),
              ("reports", "synth_*"), ("", "outline.mk")],
    "floorplan": [("results", "2_*"), ("logs", "2_*"), ("reports", "2_*")],
    "place": [("results", "3_*"), ("results", "slice_sites.tsv"), ("results", "scan_chains.txt"), ("logs", "3_*"),
              ("reports", "3_*")],
    "cts": [("results", "4_*"), ("logs", "4_*"), ("reports", "4_*")],
    "route": [("results", "5_*"), ("results", "route.guide"), ("results", "output_guide.mod"),
              ("results", "updated_clks.sdc"), ("logs", "5_*"), ("reports", "5_*")],
    "final": [("results", "6_*"), ("logs", "6_*"), ("reports", "6_*")],
}

# Results that the next stage reads, and that must exist for a stage to count as built
HANDOFF = {
    "synth": ["1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc", "slice_sites.tsv"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "route": ["5_route.odb", "5_route.sdc"],
    "final": ["6_final.odb", "6_final.sdc", "6_final.v", "6_final.gds"],
}

SOURCE = re.compile(r"^\s*source\s+(.*?)\s*$")
SIBLING = re.compile(r"\[file join \[file dirname \[info script\]\] ([\w.-]+)\]")
FROM_ENVIRONMENT = re.compile(r"\$::env\((SCRIPTS_DIR|PLATFORM_DIR|UTILS_DIR)\)/([\w./-]+)")
ABSOLUTE = re.compile(r"/[\w./-]+")

PRINT_VARIABLES = """
$(foreach name,$(sort $(.VARIABLES)),$(if $(filter file,$(origin $(name))),$(info $(name)=$($(name)))))
none: ;
"""


class StageError(Exception):
    pass


class Flow:
    def __init__(self, work, flow_home, variables):
        self.work = Path(work)
        self.flow_home = Path(flow_home)
        self.platform = self.flow_home / "platforms" / PLATFORM
        self.variables = variables
        self.stamps = self.work / "stamps"
        self._config = None

    def folder(self, name):
        return self.work / name / DESIGN if name else self.work

    def outputs(self, stage):
        found = []
        for name, pattern in OUTPUTS[stage]:
            folder = self.folder(name)
            if folder.is_dir():
                found += sorted(path for path in folder.glob(pattern) if path.is_file())
        return found

    def handoff(self, stage):
        return [self.folder("results") / name for name in HANDOFF[stage]]

    def stamp(self, stage):
        return self.stamps / f"{stage}.json"

    def label(self, path):
        for root, name in ((self.work, "$WORK"), (PROJECT, None), (self.flow_home, "$FLOW_HOME")):
            try:
                relative = path.relative_to(root)
            except ValueError:
                continue
            return f"{name}/{relative}" if name else str(relative)
        return str(path)

    # CONFIG.MK
    # make itself evaluates the file, so functions such as wildcard give the lists that ORFS sees.
    def config(self):
        if self._config is None:
            environment = {key: value for key, value in os.environ.items()
                           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
            result = subprocess.run(["make", "--no-print-directory", "-s", "-f", str(CONFIG), "-f", "-", "none"],
                                    input=PRINT_VARIABLES, capture_output=True, text=True, cwd=PROJECT,
                                    env=environment)
            if result.returncode != 0:
                raise StageError(f"make could not evaluate {CONFIG}:\n{result.stderr}")
            self._config = {}
            for line in result.stdout.splitlines():
                name, _, value = line.partition("=")
                self._config[name] = value
            if "SDC_FILE" not in self._config:
                raise StageError(f"{CONFIG} sets no SDC_FILE")
        return self._config

    def project_files(self, stage):
        found = []
        for name, value in self.config().items():
            for word in value.split():
                path = Path(word)
                if not path.is_absolute() or PROJECT not in path.parents or path.is_dir() or path == CONFIG:
                    continue
                if name not in STAGE_VARIABLES:
                    raise StageError(f"{self.label(CONFIG)} names {self.label(path)} in {name}, which no stage "
                                     f"lists in {self.label(Path(__file__).resolve())}")
                if not path.is_file():
                    raise StageError(f"{name} names {self.label(path)}, which does not exist")
                if STAGE_VARIABLES[name] == stage:
                    found.append(path)
        return found

    # SOURCED SCRIPTS
    # Only the forms below are followed. Any other source line stops the run rather than leave a file out.
    def sourced(self, path):
        roots = {"SCRIPTS_DIR": self.flow_home / "scripts", "PLATFORM_DIR": self.platform,
                 "UTILS_DIR": self.flow_home / "util"}
        found = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = SOURCE.match(line)
            if not match:
                continue
            target = match.group(1)
            sibling = SIBLING.fullmatch(target)
            environment = FROM_ENVIRONMENT.fullmatch(target)
            if sibling:
                found.append(path.parent / sibling.group(1))
            elif environment:
                found.append(roots[environment.group(1)] / environment.group(2))
            elif ABSOLUTE.fullmatch(target):
                found.append(Path(target))
            else:
                raise StageError(f"{self.label(path)}:{number}: cannot follow 'source {target}'")
        for other in found:
            if not other.is_file():
                raise StageError(f"{self.label(path)} sources {other}, which does not exist")
        return found

    def closure(self, paths):
        seen = []
        pending = list(paths)
        while pending:
            path = pending.pop(0)
            if path in seen:
                continue
            seen.append(path)
            if path.suffix in (".tcl", ".sdc") and self.flow_home not in path.parents:
                pending += self.sourced(path)
        return seen

    # INPUT LIST
    def inputs(self, stage):
        files = [CONFIG]
        files += [path for path in (self.flow_home / "Makefile", self.flow_home / "settings.mk") if path.is_file()]
        files += tree(self.flow_home / "scripts") + tree(self.flow_home / "util")
        skip = () if stage == "final" else FINAL_PLATFORM
        files += tree(self.platform, skip)

        # The results' copies of the SDC still source the same files in every stage.
        sdc = Path(self.config()["SDC_FILE"])
        files += [path for path in self.closure([sdc]) if path != sdc]
        files += self.closure(self.project_files(stage))
        if stage == "floorplan":
            files.append(self.work / "outline.mk")

        index = STAGES.index(stage)
        if index > 0:
            files += self.handoff(STAGES[index - 1])

        found = {}
        for path in files:
            if not path.is_file():
                raise StageError(f"{stage}: input {self.label(path)} does not exist")
            found[f"file {self.label(path)}"] = digest(path)

        for tool, (flag, stages) in TOOLS.items():
            if stage in stages:
                found[f"tool {tool}"] = version(tool, flag)
        for name, stages in MAKE_VARIABLES.items():
            if stage in stages:
                found[f"make {name}"] = self.variables[name]
        return found, files


def tree(root, skip=()):
    if not root.is_dir():
        raise StageError(f"{root} is not a folder")
    found = []
    for folder, folders, names in os.walk(root):
        here = Path(folder)
        folders[:] = sorted(name for name in folders if name != "__pycache__" and
                            not (here == root and name in skip))
        found += [here / name for name in sorted(names)
                  if not name.endswith(".pyc") and not (here == root and name in skip)]
    return found


def digest(path):
    sha = hashlib.sha256()
    if path == CONFIG or path.name == "outline.mk":
        sha.update(make_text(path).encode())
        return sha.hexdigest()
    with open(path, "rb") as stream:
        while block := stream.read(1 << 20):
            sha.update(block)
    return sha.hexdigest()


def make_text(path):
    # Comment lines are dropped, since outline.mk names the netlist by its absolute path and so differs between
    # two checkouts. A comment after a continued line is kept, because make would join it to the value.
    kept = []
    for line in path.read_text().splitlines():
        continued = bool(kept) and kept[-1].endswith("\\")
        if line.lstrip().startswith("#") and not continued:
            continue
        kept.append(line)
    return "\n".join(kept)


def version(tool, flag):
    executable = shutil.which(tool)
    if executable is None:
        raise StageError(f"{tool} is not on PATH")
    result = subprocess.run([executable, flag], capture_output=True, text=True)
    text = " ".join((result.stdout + result.stderr).split())
    if result.returncode != 0 or not text:
        raise StageError(f"'{tool} {flag}' failed: {text}")
    return text


def differences(recorded, current):
    names = sorted(set(recorded) | set(current))
    changed = [name for name in names if recorded.get(name) != current.get(name)]
    shown = ", ".join(name.split(" ", 1)[1] for name in changed[:6])
    if len(changed) > 6:
        shown += f" and {len(changed) - 6} more"
    return shown


def keep(flow, stage, files):
    # Equal dates count as up to date in make, so the stage's files all get one date, later than every input's.
    now = time.time_ns()
    newest = max(path.stat().st_mtime_ns for path in files)
    moment = max(now, newest + 1)
    for path in flow.outputs(stage):
        os.utime(path, ns=(moment, moment))


def earlier_results(flow, stage):
    dates = {}
    results = flow.folder("results")
    for number, _ in enumerate(STAGES[:STAGES.index(stage)], 1):
        for path in results.glob(f"{number}_*"):
            dates[path] = path.stat().st_mtime_ns
    return dates


def record(flow, stage, inputs):
    flow.stamps.mkdir(parents=True, exist_ok=True)
    flow.stamp(stage).write_text(json.dumps(inputs, indent=1, sort_keys=True) + "\n")


def run(flow, stage, command, adopt):
    current, files = flow.inputs(stage)
    stamp = flow.stamp(stage)
    recorded = json.loads(stamp.read_text()) if stamp.is_file() else None
    built = all(path.is_file() for path in flow.handoff(stage))
    unchanged = built and (recorded == current or (recorded is None and adopt))

    if unchanged:
        keep(flow, stage, files)
        if recorded is None:
            record(flow, stage, current)
            print(f"{stage}: existing results adopted for the current {len(current)} inputs")
        else:
            print(f"{stage}: {len(current)} inputs unchanged, results kept")
        return 0

    if recorded is None:
        print(f"{stage}: no record of an earlier run, rebuilding")
    elif not built:
        print(f"{stage}: results missing, rebuilding")
    else:
        print(f"{stage}: rebuilding, changed: {differences(recorded, current)}")
    for later in STAGES[STAGES.index(stage):]:
        flow.stamp(later).unlink(missing_ok=True)
        for path in flow.outputs(later):
            path.unlink()

    before = earlier_results(flow, stage)
    status = subprocess.run(command, close_fds=False).returncode
    if status != 0:
        return status

    # ORFS decides by date, so a date missed by keep() would make it redo an earlier stage here.
    redone = [path for path, date in before.items() if not path.is_file() or path.stat().st_mtime_ns != date]
    if redone:
        names = ", ".join(sorted(path.name for path in redone))
        raise StageError(f"{stage}: ORFS remade earlier results whose inputs had not changed: {names}")
    missing = [path.name for path in flow.handoff(stage) if not path.is_file()]
    if missing:
        raise StageError(f"{stage}: the run left no {', '.join(missing)}")
    record(flow, stage, current)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="ORFS WORK_HOME")
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--var", action="append", default=[], metavar="NAME=VALUE",
                        help="a make variable that reaches ORFS")
    parser.add_argument("--adopt", action="store_true",
                        help="take existing results without a record as built from the current inputs")
    commands = parser.add_subparsers(dest="action", required=True)
    run_parser = commands.add_parser("run", help="rebuild a stage with COMMAND if its inputs changed")
    run_parser.add_argument("stage", choices=STAGES)
    run_parser.add_argument("command", nargs=argparse.REMAINDER)
    list_parser = commands.add_parser("list", help="print a stage's inputs")
    list_parser.add_argument("stage", choices=STAGES)
    args = parser.parse_args()

    variables = {}
    for item in args.var:
        name, equals, value = item.partition("=")
        if not equals or name not in MAKE_VARIABLES:
            parser.error(f"unknown --var {item}")
        variables[name] = " ".join(value.split())
    absent = sorted(set(MAKE_VARIABLES) - set(variables))
    if absent:
        parser.error(f"no --var for {', '.join(absent)}")

    flow = Flow(args.work, args.flow_home, variables)
    try:
        if args.action == "list":
            current, _ = flow.inputs(args.stage)
            for name, value in sorted(current.items()):
                print(f"{value[:16] if name.startswith('file ') else value}  {name}")
            return 0
        command = args.command[1:] if args.command[:1] == ["--"] else args.command
        if not command:
            parser.error("run needs a command")
        return run(flow, args.stage, command, args.adopt)
    except StageError as error:
        print(f"stage_inputs: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
