#!/usr/bin/env python3
# Sign-off of every level

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from dataclasses import dataclass, field

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOGS = "build/signoff/logs"
SUMMARY = "build/signoff/summary.txt"
LEVELS = ("mtr_meter", "mtr_lookup", "mtr_top")
SIGNOFF_THREADS = 4
HOUR = 3600

# Make variables that would override the flow's own thread counts or job slots
UNSET = ("MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES", "FLOW_METER_THREADS", "FLOW_LOOKUP_THREADS",
         "TOP_THREADS", "FLAT_THREADS")

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b")


@dataclass
class Step:
    name: str
    kind: str
    command: list
    timeout: int
    after: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    side_by_side: bool = False


def signoff_outputs(level):
    folder = f"build/signoff/{level}"
    return [f"{folder}/layout/final.v", f"{folder}/parasitics/SS.spef", f"{folder}/parasitics/FF.spef"]


# Steps in the order they run. The two partitions build side by side, at 8 and 4 threads,
# once the kit's Liberty that both read is unzipped.
STEPS = [
    Step("kit", "script", ["make", "build/kit/stamps/libs"], HOUR),
    Step("build-mtr_meter", "build", ["make", "meter-final"], 8 * HOUR, ["kit"], side_by_side=True),
    Step("build-mtr_lookup", "build", ["make", "lookup-final"], 8 * HOUR, ["kit"], side_by_side=True),
    Step("build-mtr_top", "build", ["make", "top-final"], 10 * HOUR,
         ["build-mtr_meter", "build-mtr_lookup"]),
]
for level in LEVELS:
    STEPS.append(Step(f"signoff-{level}", "signoff",
                      ["signoff", "run", f"signoff/{level}.toml", "--record", "--out", f"build/signoff/{level}",
                       "-j", str(SIGNOFF_THREADS)], 6 * HOUR, [f"build-{level}"]))
STEPS += [
    Step("scan-shift", "script", ["make", "scan-shift"], 2 * HOUR,
         after=[f"build-{level}" for level in LEVELS], reads=["build/mtr_top/8_stitch.chains"]),
    Step("scan-in-proof", "script", ["make", "scan-in-proof"], HOUR,
         after=[f"build-{level}" for level in LEVELS], reads=[f"build/{level}/12_final.v" for level in LEVELS]),
    Step("reset-sim", "script", ["make", "reset-sim"], HOUR),
    Step("flat-timing", "script", ["make", "flat-timing"], 3 * HOUR,
         after=[f"signoff-{level}" for level in LEVELS], reads=sum(map(signoff_outputs, LEVELS), [])),
    Step("clock-insertion", "script", ["make", "clock-insertion"], 3 * HOUR,
         after=[f"signoff-{level}" for level in LEVELS], reads=sum(map(signoff_outputs, LEVELS), [])),
]
for level in LEVELS:
    database = f"build/{level}/12_final.odb"
    STEPS.append(Step(f"targets-{level}", "script", ["make", "targets", f"LEVEL={level}", f"DB={database}"],
                      HOUR, [f"build-{level}"], [database]))
STEPS.append(Step("htree-layers", "script", ["make", "top-htree-layers"], HOUR, after=["build-mtr_top"],
                  reads=["build/mtr_top/htree_nets_final.txt", "build/mtr_top/12_final.def"]))

# Checks without a target of their own
NOT_RUN = [
    "H-tree tap report: no make target of its own. The top's clock tree stage (make top-cts, part of "
    "make top-final) writes build/mtr_top/reports/htree_taps.rpt and stops when the taps spread over "
    "30 ps at SS.",
]


def say(message):
    print(f"[signoff-all] {message}", flush=True)


def minutes(seconds):
    return "-" if seconds is None else f"{seconds / 60:.1f}"


def last_line(path):
    try:
        with open(path, errors="replace") as log:
            lines = [line.strip() for line in log if line.strip()]
    except OSError:
        return None
    return lines[-1] if lines else ""


# Read the verdict from the last line of a sign-off run's output
def read_verdict(path):
    line = last_line(path)
    if line is None:
        return None, "log missing"
    match = VERDICT.match(line)
    if not match:
        return None, "no verdict line"
    return match.group(1), ""


def load_record(folder):
    path = os.path.join(folder, "record.json")
    try:
        with open(path) as file:
            record = json.load(file)
    except (OSError, ValueError) as error:
        return {}, f"{path} unreadable ({error})"
    if not isinstance(record, dict):
        return {}, f"{path} holds no steps"
    unreadable = [name for name, entry in record.items() if not isinstance(entry, dict)]
    for name in unreadable:
        del record[name]
    return record, f"unreadable entries in {path}: {', '.join(unreadable)}" if unreadable else ""


def save_record(folder, record):
    path = os.path.join(folder, "record.json")
    with open(path + ".part", "w") as file:
        json.dump(record, file, indent=1)
    os.replace(path + ".part", path)


# Judge one step from its record entry
def judge_run(entry):
    if entry is None:
        return False, "no record of this step"
    if entry.get("not_run"):
        return False, f"not run: {entry['not_run']}"
    if entry.get("timed_out"):
        return False, f"timed out after {minutes(entry.get('seconds'))} min"
    if entry.get("exit") != 0:
        return False, f"exit {entry.get('exit')}"
    return True, ""


def summarize(folder, summary_path):
    record, problem = load_record(folder)
    steps = {step.name: step for step in STEPS}
    failures = 0
    lines = [f"Sign-off of every level, logs in {folder}", ""]

    # Level rows
    lines.append(f"{'level':<12}{'build':<7}{'build min':>10}  {'verdict':<15}{'sign-off min':>13}  {'result':<7}note")
    for level in LEVELS:
        build = record.get(f"build-{level}")
        run = record.get(f"signoff-{level}")
        built, note = judge_run(build)
        notes = [f"build {note}"] if note else []
        verdict = None
        if run is None or run.get("not_run") or run.get("timed_out"):
            notes.append(f"sign-off {judge_run(run)[1]}")
        else:
            verdict, note = read_verdict(os.path.join(folder, f"signoff-{level}.log"))
            if not verdict:
                notes.append(f"sign-off {note} (exit {run.get('exit')})")
            elif verdict == "PASS" and run.get("exit") != 0:
                notes.append(f"sign-off exit {run.get('exit')} after its verdict line")
        passed = built and verdict == "PASS" and run.get("exit") == 0
        if not passed:
            failures += 1
        lines.append(f"{level:<12}{'PASS' if built else 'FAIL':<7}{minutes(build and build.get('seconds')):>10}  "
                     f"{'SIGNOFF ' + verdict if verdict else '-':<15}{minutes(run and run.get('seconds')):>13}  "
                     f"{'PASS' if passed else 'FAIL':<7}{'; '.join(notes)}".rstrip())
    lines.append("")

    # Script rows
    lines.append(f"{'script':<19}{'result':<7}{'min':>6}  note")
    scripts = [step for step in STEPS if step.kind == "script"]
    for step in scripts:
        entry = record.get(step.name)
        passed, note = judge_run(entry)
        if not passed and note.startswith("exit"):
            tail = last_line(os.path.join(folder, f"{step.name}.log"))
            if tail:
                note += f", last line: {tail[:100]}"
        if not passed:
            failures += 1
        lines.append(f"{step.name:<19}{'PASS' if passed else 'FAIL':<7}{minutes(entry and entry.get('seconds')):>6}  "
                     f"{note}".rstrip())
    lines.append("")
    for note in NOT_RUN:
        lines.append(f"not run: {note}")
    if problem:
        lines.append(f"record: {problem}")
    unknown = sorted(set(record) - set(steps))
    if unknown:
        lines.append(f"record: steps not known to this script, not judged: {', '.join(unknown)}")
    lines.append("")
    if failures:
        lines.append(f"signoff: FAIL, {failures} of {len(LEVELS) + len(scripts)} rows failed")
    else:
        lines.append(f"signoff: PASS, {len(LEVELS)} levels signed off and {len(scripts)} scripts passed")

    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if summary_path:
        os.makedirs(os.path.dirname(summary_path) or ".", exist_ok=True)
        with open(summary_path, "w") as file:
            file.write(text)
    return 1 if failures else 0


def child_environment():
    environment = {name: value for name, value in os.environ.items() if name not in UNSET}
    environment["TMPDIR"] = "/tmp"
    return environment


# Start a step in a process group of its own, so that a time-out stops every tool under it
def start(step, folder):
    log = os.path.join(folder, f"{step.name}.log")
    with open(log, "w") as output:
        process = subprocess.Popen(step.command, cwd=ROOT, stdin=subprocess.DEVNULL, stdout=output,
                                   stderr=subprocess.STDOUT, env=child_environment(), start_new_session=True)
    say(f"{step.name}: running {' '.join(step.command)}, log in {log}")
    return process, time.monotonic()


def stop(process):
    for sent, grace in ((signal.SIGTERM, 60), (signal.SIGKILL, 30)):
        try:
            os.killpg(process.pid, sent)
        except ProcessLookupError:
            return
        try:
            process.wait(timeout=grace)
            return
        except subprocess.TimeoutExpired:
            pass


def finish(step, process, started, folder):
    timed_out = False
    try:
        process.wait(timeout=max(1, step.timeout - (time.monotonic() - started)))
    except subprocess.TimeoutExpired:
        timed_out = True
        stop(process)
    entry = {"command": step.command, "seconds": round(time.monotonic() - started, 1),
             "exit": process.returncode, "timed_out": timed_out}
    passed, note = judge_run(entry)
    log = os.path.join(folder, f"{step.name}.log")
    if step.kind == "signoff":
        verdict, verdict_note = read_verdict(log)
        say(f"{step.name}: {'SIGNOFF ' + verdict if verdict else verdict_note}, "
            f"{minutes(entry['seconds'])} min{', ' + note if note else ''}")
    else:
        say(f"{step.name}: {'PASS' if passed else 'FAIL'} in {minutes(entry['seconds'])} min"
            f"{', ' + note if note else ''}")
    if not passed:
        with open(log, errors="replace") as file:
            for line in file.readlines()[-10:]:
                print(f"  {line.rstrip()}")
    return entry


# Name what a step lacks: an earlier step that failed or was not run, or a file
def missing(step, record):
    for name in step.after:
        entry = record.get(name)
        kind = next(other.kind for other in STEPS if other.name == name)
        if entry is None or entry.get("not_run"):
            return f"{name} was not run"
        if kind != "signoff" and not judge_run(entry)[0]:
            return f"{name} failed"
    for path in step.reads:
        if not os.path.exists(path):
            return f"{path} is missing"
    return ""


def run_all(folder, summary_path):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".log") or name.startswith("record.json"):
            os.remove(os.path.join(folder, name))
    record = {}
    save_record(folder, record)
    running = []
    try:
        index = 0
        while index < len(STEPS):
            group = [STEPS[index]]
            while group[-1].side_by_side and index + len(group) < len(STEPS) \
                    and STEPS[index + len(group)].side_by_side:
                group.append(STEPS[index + len(group)])
            index += len(group)
            for step in group:
                reason = missing(step, record)
                if not reason:
                    try:
                        running.append((step, *start(step, folder)))
                    except OSError as error:
                        reason = f"could not start ({error})"
                if reason:
                    say(f"{step.name}: FAIL, not run: {reason}")
                    record[step.name] = {"command": step.command, "seconds": None, "exit": None,
                                         "timed_out": False, "not_run": reason}
            for step, process, started in running:
                record[step.name] = finish(step, process, started, folder)
            running = []
            save_record(folder, record)
    finally:
        for step, process, started in running:
            say(f"{step.name}: stopping")
            stop(process)
    return summarize(folder, summary_path)


def main():
    parser = argparse.ArgumentParser(description="Rebuild every level, sign each off and run the project's checks")
    parser.add_argument("--summarize-only", metavar="DIR",
                        help="judge the record and logs in DIR (as written in build/signoff/logs) and run nothing")
    parser.add_argument("--summary", metavar="FILE",
                        help=f"summary file (default {SUMMARY}; none with --summarize-only unless given)")
    parser.add_argument("--list", action="store_true", help="print the steps in order and run nothing")
    args = parser.parse_args()

    if args.list:
        for step in STEPS:
            needs = step.after + step.reads
            print(f"{step.name:<19}{' '.join(step.command)}"
                  f"{'  (side by side)' if step.side_by_side else ''}"
                  f"{'  needs ' + ', '.join(needs) if needs else ''}")
        return 0
    if args.summarize_only:
        return summarize(args.summarize_only, args.summary)
    os.chdir(ROOT)
    return run_all(LOGS, args.summary or SUMMARY)


if __name__ == "__main__":
    sys.exit(main())
