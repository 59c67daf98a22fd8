#!/usr/bin/env python3
# Window entry reset mutant proof

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SBY_FILE = "tests/cases/mutant_proof/mutant_proof.sby"
MUTANT_NAME = "mtr_meter_entry_mutant.sv"

# Rename the module and reset countdown to 2
MUTATION = [
    ("module mtr_meter_entry #(", "module mtr_meter_entry_mutant #("),
    ("countdown <= '0;", "countdown <= COUNT_WIDTH'(2);"),
]

TASKS = {
    "match_allocate": ("window", "match | allocate"),
    "match": ("match_only", "match"),
}
STAGES = {"basecase": "base case", "induction": "induction step"}
RESULTS = {"pass": "passed", "FAIL": "failed"}


class ProofError(Exception):
    pass


def mutate(entry, out):
    try:
        text = (ROOT / entry).read_text()
    except OSError as error:
        raise ProofError(f"cannot read {entry}: {error.strerror}")
    for pattern, replacement in MUTATION:
        found = text.count(pattern)
        if found != 1:
            raise ProofError(f"pattern \"{pattern}\" found {found} times in {entry}, expected once")
        text = text.replace(pattern, replacement)
    path = out / MUTANT_NAME
    path.write_text(text)
    return path


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def depth_of(sby_file):
    match = re.search(r"^depth\s+(\d+)\s*$", (ROOT / sby_file).read_text(), re.MULTILINE)
    if not match:
        raise ProofError(f"{sby_file} sets no depth")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Prove the window entry equal to its countdown reset mutant.")
    parser.add_argument("--refer", choices=sorted(TASKS), default="match_allocate",
                        help="how the miter drives refer")
    parser.add_argument("--entry", default="rtl/mtr_meter_entry.sv")
    parser.add_argument("--out", default="build/mutant_proof")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    arguments = parser.parse_args()
    started = time.time()
    tag = "[mutant-proof]"
    task, refer = TASKS[arguments.refer]
    out = ROOT / arguments.out

    try:
        # Apply the mutation to a copy
        out.mkdir(parents=True, exist_ok=True)
        mutant = mutate(arguments.entry, out)
        changes = ", ".join(f"\"{pattern}\" to \"{replacement}\"" for pattern, replacement in MUTATION)
        print(f"{tag} mutant {shown(mutant)}: {changes}, each once")

        # Run the proof
        depth = depth_of(SBY_FILE)
        workdir = out / task
        (workdir / "status").unlink(missing_ok=True)
        print(f"{tag} {task}: refer = {refer}, k-induction at depth {depth} in {shown(workdir)}")
        command = ["sby", "-f", "-j", "2", "-d", str(workdir), SBY_FILE, task]
        environment = dict(os.environ, MUTANT_PROOF_OUT=str(out))
        try:
            run = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=arguments.timeout)
        except FileNotFoundError:
            raise ProofError("sby not found")
        except subprocess.TimeoutExpired:
            raise ProofError(f"sby did not finish in {arguments.timeout} s")
        (out / f"{task}.sby.log").write_text(run.stdout)

        # Read the verdict
        status = (workdir / "status").read_text().split()[0] if (workdir / "status").is_file() else None
        if status is None:
            raise ProofError(f"sby left no status (exit {run.returncode}), see {shown(out / (task + '.sby.log'))}")
        results = re.findall(r"returned (\w+) for (basecase|induction)", run.stdout)
        for result, stage in results:
            print(f"{tag} {task}: {STAGES[stage]} {RESULTS.get(result, result.lower())}")

        # Keep one line per failed assertion, with its step where sby gives one
        failures = {}
        for name, step in re.findall(r"summary:\s+failed assertion (\S+) at \S+(?: step (\d+))?", run.stdout):
            failures[name] = failures.get(name) or step
        traces = re.findall(r"counterexample trace \[(\w+)\]: (\S+)", run.stdout)
    except ProofError as error:
        print(f"FAIL input: {error}")
        print(f"mutant-proof: FAIL, the proof could not be run ({time.time() - started:.1f} s)")
        return 1

    seconds = time.time() - started
    if status == "PASS" and run.returncode == 0:
        print(f"mutant-proof: PASS, the entry and its mutant agree on every output with refer = {refer} "
              f"(k-induction at depth {depth}, {seconds:.1f} s)")
        return 0
    if status == "FAIL":
        trace = next((path for stage, path in traces if stage == "basecase"), None)
        for name, step in failures.items():
            where = f"at step {step} of the base case" if step else "in the base case"
            print(f"FAIL {name}: counterexample {where} ({shown(trace) if trace else 'no trace'})")
        print(f"mutant-proof: FAIL, the mutant differs from the entry with refer = {refer} ({seconds:.1f} s)")
        return 1
    if status == "UNKNOWN":
        for name in failures:
            print(f"FAIL {name}: induction at depth {depth} not closed")
        print(f"mutant-proof: FAIL, the proof is undecided at depth {depth} with refer = {refer} ({seconds:.1f} s)")
        return 1
    for line in run.stdout.splitlines()[-5:]:
        print(line)
    print(f"mutant-proof: FAIL, sby ended with {status} (exit {run.returncode}) ({seconds:.1f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
