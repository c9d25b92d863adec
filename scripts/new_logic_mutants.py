#!/usr/bin/env python3
"""Hand-chosen mutants of the launch path's new logic, each built and run through every bench run."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import gate_sim

ROOT = Path(__file__).resolve().parent.parent
COPIED_FOLDERS = ["rtl", "tb", "tests"]
KIT_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(", re.MULTILINE)

# The same build and run settings as the sign-off command's bench check
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
                   "--x-initial", "unique", "--x-assign", "unique"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000", "--"]


class SetupError(Exception):
    pass


@dataclass
class Mutant:
    name: str
    file: str
    text: str
    replace: str
    survives: str = ""
    line: int = 0


@dataclass
class Bench:
    top: str
    files: list
    include: list
    defines: list
    timescale: str
    runs: list = field(default_factory=list)


@dataclass
class Run:
    name: str
    plusargs: list


# INPUTS
def read_toml(path):
    try:
        return tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SetupError(f"{path}: {error}")


def read_config(path):
    """The sign-off configuration with its included files, as a list of tables."""
    tables = [read_toml(path)]
    included = tables[0].get("include", [])
    for name in [included] if isinstance(included, str) else included:
        tables.append(read_toml(ROOT / name))
    return tables


def define_flags(defines):
    if not defines:
        return []
    if isinstance(defines, dict):
        return [f"-D{name}" if value is True else f"-D{name}={value}" for name, value in defines.items()]
    return [f"-D{name}" for name in defines]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs)


def read_benches(design, config):
    bench = design.get("bench")
    if not bench or not bench.get("plusargs"):
        raise SetupError("design.json has no bench runs")
    design_defines = define_flags(design.get("defines"))
    benches = [Bench(bench["top"], bench["files"], bench.get("inc") or [],
                     design_defines + define_flags(bench.get("defines")), bench.get("timescale") or "1ns/1ps")]
    benches[0].runs = [Run(run_name(entry.split()), entry.split()) for entry in bench["plusargs"]]

    for table in config:
        for extra in table.get("extra_bench", []):
            if not extra.get("plusargs"):
                raise SetupError(f"extra bench {extra.get('top')} has no runs")
            added = Bench(extra["top"], extra["files"], extra.get("inc") or [],
                          design_defines + define_flags(extra.get("defines")), extra.get("timescale") or "1ns/1ps")
            added.runs = [Run(f"{extra['top']}:{run_name(entry.split())}", entry.split())
                          for entry in extra["plusargs"]]
            benches.append(added)
    return benches


def read_mutants(path, only):
    entries = read_toml(path).get("mutant", [])
    mutants = []
    keys = {"name", "file", "text", "replace"}
    for number, entry in enumerate(entries, 1):
        if not keys <= set(entry) <= keys | {"survives"}:
            raise SetupError(f"{path}: mutant {number} has keys {sorted(entry)}, expected {sorted(keys)} "
                             f"and optionally survives")
        reason = entry.get("survives", "")
        if "survives" in entry and (not isinstance(reason, str) or not reason.strip()):
            raise SetupError(f"{path}: mutant {number} has survives = {reason!r}, expected the reason as text")
        mutants.append(Mutant(entry["name"], entry["file"], entry["text"], entry["replace"], reason.strip()))

    names = [mutant.name for mutant in mutants]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise SetupError(f"{path}: mutant names used twice: {', '.join(repeated)}")
    unknown = sorted(set(only) - set(names))
    if unknown:
        raise SetupError(f"{path}: no mutant named {', '.join(unknown)}")
    if only:
        mutants = [mutant for mutant in mutants if mutant.name in only]
    if not mutants:
        raise SetupError(f"{path}: no mutant to run")
    return mutants


def check_mutants(mutants, source):
    """Every text must occur exactly once in its RTL file, and every replacement must change it."""
    for mutant in mutants:
        if not mutant.file.startswith("rtl/"):
            raise SetupError(f"{mutant.name}: {mutant.file} is not under rtl/")
        if mutant.text == mutant.replace:
            raise SetupError(f"{mutant.name}: the replacement equals the text")
        path = source / mutant.file
        if not path.is_file():
            raise SetupError(f"{mutant.name}: no file {mutant.file}")
        text = path.read_text()
        count = text.count(mutant.text)
        if count != 1:
            raise SetupError(f"{mutant.name}: {mutant.file} holds the text {count} times, not once: {mutant.text!r}")
        mutant.line = text[:text.index(mutant.text)].count("\n") + 1


# SOURCE COPY
def copy_sources(work, listed):
    """A copy of the project's RTL, benches and test data, so that edits in the checkout during a run do not mix."""
    source = work / "source"
    shutil.rmtree(source, ignore_errors=True)
    for folder in COPIED_FOLDERS:
        shutil.copytree(ROOT / folder, source / folder)
    for name in listed:
        target = source / name
        if target.is_file():
            continue
        if not (ROOT / name).is_file():
            raise SetupError(f"{name} is named in the configuration but is not a file")
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    return source


def write_cell_models(design, source, work):
    """Models of the kit cells that the RTL instantiates. Only the clock gate is expected."""
    cells = set()
    for name in design["files"]:
        cells.update(KIT_CELL.findall((source / name).read_text()))
    unmodelled = sorted(cell for cell in cells if not cell.startswith("ICG"))
    if unmodelled:
        raise SetupError(f"no model for the kit cells {', '.join(unmodelled)}")
    models = work / "kit_cells.sv"
    models.write_text("\n".join(gate_sim.ICG_MODEL.format(name=cell) for cell in sorted(cells)))
    return models


# BUILD AND RUN
# Every tool runs in a process group of its own, so that a time-out or an interrupt also ends the compilers and
# simulators below it.
live_groups = set()
live_lock = threading.Lock()


def child_environment():
    # A parallel make above us must not hand its job slots to the C++ build.
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def call(command, log, cwd, timeout):
    """The exit status of command, with its output in log, or None after a time-out."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   env=child_environment(), start_new_session=True)
        with live_lock:
            live_groups.add(process.pid)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
        finally:
            with live_lock:
                live_groups.discard(process.pid)


def stop(signal_number, frame):
    with live_lock:
        for group in live_groups:
            try:
                os.killpg(group, signal.SIGKILL)
            except ProcessLookupError:
                pass
    print(f"new_logic_mutants: ERROR stopped by signal {signal_number}", flush=True)
    os._exit(1)


def build(bench, design, tree, source, models, folder, timeout):
    def place(name):
        return (tree if name.startswith("rtl/") else source) / name

    folder.mkdir(parents=True, exist_ok=True)
    obj = folder / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    include = [place(name) for name in design.get("inc") or []] + [place(name) for name in bench.include]
    include += [tree / "rtl", source / "tb", source]
    command = (["verilator"] + VERILATOR_FLAGS + ["--timescale", bench.timescale] + bench.defines
               + ["-j", "1", "--Mdir", str(obj), "--top-module", bench.top, "-o", "bench"]
               + [f"-I{path}" for path in include] + [str(path) for path in models]
               + [str(place(name)) for name in design["files"]] + [str(place(name)) for name in bench.files])
    log = folder / "build.log"
    (folder / "build.log.cmd").write_text(f"cd {source} && {' '.join(command)}\n")
    status = call(command, log, source, timeout)
    if status is None:
        raise SetupError(f"the build of {bench.top} took longer than {timeout} s, see {log}")
    binary = obj / "bench"
    if status != 0 or not binary.is_file():
        tail = "".join(log.read_text(errors="replace").splitlines(keepends=True)[-10:])
        raise SetupError(f"the build of {bench.top} failed (exit {status}), see {log}\n{tail}")
    return binary


def judge(text, status):
    """None for a passing run, else why it failed."""
    lines = [line.strip() for line in text.splitlines()]
    detail = next((line for line in lines if line.startswith("BENCH ERROR")), "")
    if any("BENCH FAIL" in line for line in lines):
        reason = "BENCH FAIL"
    elif any("%Error" in line for line in lines):
        # Verilator reports $error and failed assertions alike, as "Assertion failed".
        reason = "$error or assertion"
        detail = next(line for line in lines if "%Error" in line)
    elif status < 0:
        reason = f"crash (signal {-status})"
    elif status != 0:
        reason = f"crash (exit {status})"
    else:
        # Verilator's own closing lines start with "- ".
        printed = [line for line in lines if line and not line.startswith("- ")]
        if printed and printed[-1] == "BENCH PASS":
            return None
        reason = "no BENCH PASS at the end"
    return f"{reason}: {detail}" if detail else reason


def simulate(binary, run, period, source, folder, timeout):
    command = RUN_LIMITS + [str(binary), "+verilator+seed+1"] + run.plusargs + [f"+period_ns={period}"]
    log = folder / f"run.{run.name.replace(':', '.')}.log"
    (folder / f"{log.name}.cmd").write_text(f"cd {source} && {' '.join(command)}\n")
    status = call(command, log, source, timeout)
    if status is None:
        return f"time-out after {timeout} s"
    return judge(log.read_text(errors="replace"), status)


def named_runs(top, plusargs, benches, context):
    """Runs of one bench on the unchanged RTL, each printed with its verdict; 1 when any fails."""
    bench = next((bench for bench in benches if bench.top == top), None)
    if bench is None:
        raise SetupError(f"no bench {top} in design.json or an [[extra_bench]]")
    if not plusargs:
        raise SetupError(f"--bench {top} has no --plusargs run")
    runs = [Run(f"{top}:{run_name(entry.split())}", entry.split()) for entry in plusargs]
    folder = context["work"] / "bench" / top
    binary = build(bench, context["design"], context["source"], context["source"], context["models"], folder,
                   context["build_timeout"])

    failed = 0
    for run in runs:
        start = time.time()
        reason = simulate(binary, run, context["period"], context["source"], folder, context["timeout"])
        failed += bool(reason)
        print(f"{run.name}: {'FAIL ' + reason if reason else 'PASS'} ({time.time() - start:.0f} s)", flush=True)
    print(f"new_logic_mutants: {len(runs) - failed} of {len(runs)} runs of {top} pass (logs in {folder})")
    return 1 if failed else 0


# MUTANTS
def try_mutant(number, mutant, context):
    """The runs that caught the mutant, as (run, reason) pairs; empty when it survived."""
    folder = context["work"] / "mutants" / f"{number:02d}-{mutant.name}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(context["source"] / "rtl", folder / "rtl")
    path = folder / mutant.file
    text = path.read_text()
    path.write_text(text.replace(mutant.text, mutant.replace, 1))

    caught = []
    for bench in context["benches"]:
        bench_folder = folder / bench.top
        binary = build(bench, context["design"], folder, context["source"], context["models"], bench_folder,
                       context["build_timeout"])
        for run in bench.runs:
            reason = simulate(binary, run, context["period"], context["source"], bench_folder, context["timeout"])
            if reason:
                caught.append((run.name, reason))
                if not context["all_runs"]:
                    break
        if not context["keep"]:
            shutil.rmtree(bench_folder / "obj", ignore_errors=True)
        if caught and not context["all_runs"]:
            break
    return caught


def verdict(caught, total):
    if not caught:
        return "SURVIVED"
    first, reason = caught[0]
    others = f" and {len(caught) - 1} more of {total} runs" if len(caught) > 1 else ""
    reason = re.sub(r"BENCH ERROR t=[0-9.]+ (cycle [0-9]+)?:? ?", "", reason)
    if len(reason) > 90:
        reason = reason[:87] + "..."
    return f"caught by {first}{others}: {reason}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", type=Path, default=ROOT / "tests/cases/new_logic_mutants.toml")
    parser.add_argument("--config", type=Path, default=ROOT / "signoff/pwl.toml", help="for its [[extra_bench]]")
    parser.add_argument("--only", action="append", default=[], metavar="NAME", help="run this mutant (repeatable)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/new_logic_mutants")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="mutants built and run at once, one thread each")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per bench run")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--first-catch", action="store_true", help="stop each mutant at the first failing run")
    parser.add_argument("--keep", action="store_true", help="keep the mutants' Verilator builds")
    parser.add_argument("--bench", metavar="TOP", help="run this bench with no mutant, once per --plusargs")
    parser.add_argument("--plusargs", action="append", default=[], metavar="ARGS",
                        help="the plusargs of one --bench run, e.g. '+seed=1 +test=age_span' (repeatable)")
    args = parser.parse_args()
    if args.plusargs and not args.bench:
        parser.error("--plusargs needs --bench")
    start = time.time()

    # SETUP
    design = json.loads((ROOT / "design.json").read_text())
    config = read_config(args.config.resolve())
    benches = read_benches(design, config)
    mutants = [] if args.bench else read_mutants(args.list.resolve(), args.only)
    macro_models = [name for table in config for macro in table.get("macro", []) for name in macro.get("model", [])]
    macro_models += [name for table in config for name in table.get("sim", {}).get("models", [])]
    listed = list(design["files"]) + list(bench_file for bench in benches for bench_file in bench.files)
    listed += list(design["bench"].get("data") or []) + macro_models

    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    source = copy_sources(work, listed)
    check_mutants(mutants, source)
    models = [write_cell_models(design, source, work)] + [source / name for name in macro_models]
    period = design["clocks"][0]["period_ns"]
    if args.bench:
        return named_runs(args.bench, args.plusargs, benches,
                          {"work": work, "source": source, "design": design, "models": models, "period": period,
                           "timeout": args.timeout, "build_timeout": args.build_timeout})
    total_runs = sum(len(bench.runs) for bench in benches)
    head = subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%h"], capture_output=True, text=True)
    print(f"new_logic_mutants: {len(mutants)} mutants of {args.list.name}, source {ROOT} at {head.stdout.strip()}, "
          f"{total_runs} runs on {', '.join(bench.top for bench in benches)}, {args.jobs} jobs", flush=True)

    context = {"work": work, "source": source, "design": design, "benches": benches, "models": models,
               "period": period, "timeout": args.timeout, "build_timeout": args.build_timeout,
               "all_runs": not args.first_catch, "keep": args.keep}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # BASELINE
        folders = [work / "baseline" / bench.top for bench in benches]
        builds = [pool.submit(build, bench, design, source, source, models, folder, args.build_timeout)
                  for bench, folder in zip(benches, folders)]
        jobs = {run.name: pool.submit(simulate, binary.result(), run, period, source, folder, args.timeout)
                for bench, folder, binary in zip(benches, folders, builds) for run in bench.runs}
        failed = [(name, job.result()) for name, job in jobs.items() if job.result()]
        if failed:
            for name, reason in failed:
                print(f"baseline {name}: {reason}")
            print(f"new_logic_mutants: FAIL, {len(failed)} of {total_runs} runs fail with no mutant "
                  f"(logs in {work / 'baseline'})")
            return 1
        print(f"baseline: {total_runs} of {total_runs} runs pass ({time.time() - start:.0f} s)", flush=True)

        # MUTANT RUNS
        jobs = [pool.submit(try_mutant, number, mutant, context) for number, mutant in enumerate(mutants, 1)]
        survivors = []
        listed = []
        wrongly_listed = []
        errors = []
        width = max(len(mutant.name) for mutant in mutants)
        for number, (mutant, job) in enumerate(zip(mutants, jobs), 1):
            place = f"{mutant.file.removeprefix('rtl/')}:{mutant.line}"
            try:
                caught = job.result()
            except (SetupError, OSError, subprocess.SubprocessError) as error:
                errors.append(mutant.name)
                print(f"{number:2d} {mutant.name:<{width}} {place:<24} ERROR {error}", flush=True)
                continue
            # A listed survivor was shown to be equivalent to the design, so a run that catches it means the
            # listing is wrong.
            if mutant.survives and caught:
                wrongly_listed.append(mutant.name)
                result = f"ERROR listed as a survivor but {verdict(caught, total_runs)}"
            elif mutant.survives:
                listed.append(mutant.name)
                result = f"survived as listed: {mutant.survives}"
            else:
                if not caught:
                    survivors.append(mutant.name)
                result = verdict(caught, total_runs)
            print(f"{number:2d} {mutant.name:<{width}} {place:<24} {result}", flush=True)

    caught_count = len(mutants) - len(survivors) - len(listed) - len(wrongly_listed) - len(errors)
    summary = (f"{caught_count} of {len(mutants)} caught, {len(listed)} listed survivors, {len(survivors)} survived, "
               f"{len(wrongly_listed)} listed but caught, {len(errors)} could not run")
    if survivors:
        summary += f"; survivors: {', '.join(survivors)}"
    if wrongly_listed:
        summary += f"; listed but caught: {', '.join(wrongly_listed)}"
    failed = survivors or wrongly_listed or errors
    print(f"new_logic_mutants: {'FAIL' if failed else 'PASS'}, {summary} "
          f"({(time.time() - start) / 60:.1f} min, logs in {work})")
    return 1 if failed else 0


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    try:
        sys.exit(main())
    except (SetupError, OSError, KeyError, ValueError, subprocess.SubprocessError) as error:
        print(f"new_logic_mutants: ERROR {error}")
        sys.exit(1)
