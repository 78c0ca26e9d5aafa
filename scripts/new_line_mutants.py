#!/usr/bin/env python3
# ============================================================================
# new_line_mutants.py  Testbench catch of mutants of new RTL lines
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor

# What tb/run_tests.sh reads, the model test's case file among it
COPIED = ["rtl", "sim", "tb", "tests/cases/model_case.hex"]
SEPARATOR = " | "
RUN_LINE = re.compile(r"^(\S+)\s+(PASS|FAIL)\s+\d+\.\d+ s")
TOTAL_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")
REASON_LINE = re.compile(r"^    (\S.*)$")
EQUIVALENT = re.compile(r"^equivalent:\s+(\S.*)$")

Mutant = namedtuple("Mutant", "number file original replacement description proof")
Result = namedtuple("Result", "number description verdict runs reason seconds")


class ListError(Exception):
    pass


# ----------------------------------------------------------------------------
# Mutant list
# ----------------------------------------------------------------------------
def read_list(path, root):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ListError(f"cannot read {path} ({error})")

    mutants = []
    for line_number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(SEPARATOR)]
        if len(fields) not in (4, 5):
            raise ListError(f"{path}:{line_number}: {len(fields)} fields, not 4 or 5")
        file, original, replacement, description = fields[:4]
        proof = None
        if len(fields) == 5:
            proof = read_proof(path, line_number, fields[4], root)
        if not original or original == replacement:
            raise ListError(f"{path}:{line_number}: the replacement must differ from a non-empty original")
        try:
            with open(os.path.join(root, file)) as handle:
                count = handle.read().count(original)
        except OSError as error:
            raise ListError(f"{path}:{line_number}: cannot read {file} ({error})")
        if count != 1:
            raise ListError(f"{path}:{line_number}: '{original}' occurs {count} times in {file}, not once")
        mutants.append(Mutant(len(mutants) + 1, file, original, replacement, description, proof))
    if not mutants:
        raise ListError(f"{path}: no mutants")
    return mutants


# A survivor marked "equivalent: COMMAND" counts only once COMMAND passes on
# its copy. The command gets the mutated file and a work folder as its last
# two arguments.
def read_proof(path, line_number, field, root):
    match = EQUIVALENT.match(field)
    if not match:
        raise ListError(f"{path}:{line_number}: fifth field '{field}' is not 'equivalent: COMMAND'")
    command = match.group(1)
    try:
        program = shlex.split(command)[0]
    except ValueError as error:
        raise ListError(f"{path}:{line_number}: proof command '{command}' ({error})")
    if not os.access(os.path.join(root, program), os.X_OK):
        raise ListError(f"{path}:{line_number}: proof {program} is not an executable file of the repository")
    return command


# ----------------------------------------------------------------------------
# Scratch copy
# ----------------------------------------------------------------------------
def make_copy(root, folder, mutant):
    if os.path.exists(folder):
        shutil.rmtree(folder)
    for path in COPIED:
        source = os.path.join(root, path)
        target = os.path.join(folder, path)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)

    if mutant is None:
        return
    target = os.path.join(folder, mutant.file)
    with open(target) as handle:
        text = handle.read()
    if text.count(mutant.original) != 1:
        raise ListError(f"mutant {mutant.number}: original text not found once in the copy of {mutant.file}")
    with open(target, "w") as handle:
        handle.write(text.replace(mutant.original, mutant.replacement))


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------
def run_bench(folder, limit):
    environment = dict(os.environ)
    environment["CIDR_TB_PROBE"] = "0"
    environment.pop("CIDR_RTL_FILES", None)
    log_path = os.path.join(folder, "run_tests.log")

    # The runner starts the compiler and the bench, so a time-out ends its
    # whole process group and not the shell alone
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", "tb/run_tests.sh"], cwd=folder, env=environment, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    with open(log_path) as log:
        return status, log.read().splitlines()


def run_proof(root, folder, mutant, limit):
    """Verdict and first failure of the proof named for an equivalent mutant."""
    log_path = os.path.join(folder, "proof.log")
    command = shlex.split(mutant.proof) + [os.path.join(folder, mutant.file), os.path.join(folder, "proof")]
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    with open(log_path) as log:
        lines = log.read().splitlines()

    if status is None:
        return False, f"time-out of the proof {mutant.proof}"
    filled = [line for line in lines if line.strip()]
    total = TOTAL_LINE.match(filled[-1]) if filled else None
    if status == 0 and total and int(total.group(1)) > 0 and int(total.group(2)) == 0:
        return True, f"{mutant.proof}: {filled[-1]}"
    first = next((line for line in lines if line.startswith("FAIL")), filled[-1] if filled else "no output")
    return False, f"proof {mutant.proof} failed, exit status {status}: {first}"


def judge(status, lines):
    """Verdict, failed runs and first reason from the runner's output."""
    if status is None:
        return "ERROR", [], "time-out of the runner"
    if "build failed" in lines:
        return "ERROR", [], "build failed"
    filled = [line for line in lines if line.strip()]
    total = TOTAL_LINE.match(filled[-1]) if filled else None
    if not total:
        return "ERROR", [], "no 'N passed, M failed' line at the end of the runner's output"

    passed, failed = int(total.group(1)), int(total.group(2))
    runs = []
    reason = ""
    for line in lines:
        match = RUN_LINE.match(line)
        if match:
            runs.append((match.group(1), match.group(2)))
        elif not reason and runs and runs[-1][1] == "FAIL" and REASON_LINE.match(line):
            reason = REASON_LINE.match(line).group(1)
    failed_runs = [name for name, verdict in runs if verdict == "FAIL"]
    if not runs or len(runs) != passed + failed or len(failed_runs) != failed:
        return "ERROR", [], f"{len(runs)} run lines for '{filled[-1]}'"
    if (status == 0) != (failed == 0):
        return "ERROR", [], f"runner exit status {status} with {failed} failed"
    if failed:
        return "CAUGHT", failed_runs, reason
    return "PASS", [], ""


def check_one(root, work, mutant, limit, printer):
    number = 0 if mutant is None else mutant.number
    description = "sources as they stand" if mutant is None else mutant.description
    folder = os.path.join(work, f"{number:02d}")
    started = time.monotonic()
    try:
        make_copy(root, folder, mutant)
        status, lines = run_bench(folder, limit)
        verdict, runs, reason = judge(status, lines)
        if mutant is not None and mutant.proof and verdict == "CAUGHT":
            verdict, reason = "ERROR", "marked equivalent, but caught by " + ", ".join(runs)
            runs = []
        elif mutant is not None and mutant.proof and verdict == "PASS":
            proven, reason = run_proof(root, folder, mutant, limit)
            verdict = "EQUIVALENT" if proven else "PASS"
    except (OSError, ListError) as error:
        verdict, runs, reason = "ERROR", [], str(error)
    seconds = time.monotonic() - started

    # The compiled bench is the bulk of each copy, the logs are kept
    shutil.rmtree(os.path.join(folder, "build", "tb_pins", "verilator"), ignore_errors=True)

    if mutant is not None and verdict == "PASS":
        verdict = "SURVIVED"
    elif mutant is None and verdict == "CAUGHT":
        verdict = "ERROR"
        reason = "the unchanged sources fail " + ", ".join(runs)
    result = Result(number, description, verdict, runs, reason, seconds)
    printer(result_line(result))
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def result_line(result):
    if result.verdict == "CAUGHT":
        outcome = "caught by " + ", ".join(result.runs)
    elif result.verdict == "ERROR":
        outcome = f"ERROR {result.reason}"
    elif result.verdict == "EQUIVALENT":
        outcome = "EQUIVALENT, proven"
    elif result.verdict == "SURVIVED" and result.reason:
        outcome = "SURVIVED, proof failed"
    else:
        outcome = result.verdict
    return f"{result.number:3d}  {result.description:<46} {result.seconds:6.0f} s  {outcome}"


def write_report(path, args, mutants, results, seconds):
    survived = [result for result in results if result.verdict == "SURVIVED"]
    errors = [result for result in results if result.verdict == "ERROR"]
    lines = [
        f"Mutant check of {args.list}",
        f"Copies   {args.work}",
        f"Bench    tb/run_tests.sh with CIDR_TB_PROBE=0, {args.jobs} at a time",
        "",
        f"{'No.':>3}  {'Mutant':<46} {'Time':>8}  Result",
    ]
    lines.extend(result_line(result) for result in results)
    lines.append("")

    # Where each mutant was applied and the first message of a caught one
    for mutant, result in zip(mutants, results[1:]):
        lines.append(f"{mutant.number:3d}  {mutant.file}")
        lines.append(f"     - {mutant.original}")
        lines.append(f"     + {mutant.replacement}")
        if mutant.proof:
            lines.append(f"     = equivalent: {mutant.proof}")
        if result.reason:
            lines.append(f"     {result.reason}")
    lines.append("")

    caught = sum(1 for result in results if result.verdict == "CAUGHT")
    proven = sum(1 for result in results if result.verdict == "EQUIVALENT")
    lines.append(f"{len(mutants)} mutants, {caught} caught, {proven} proven equivalent, {len(survived)} survived, "
                 f"{len(errors)} errors, {seconds:.0f} s")
    if survived or errors:
        lines.append(f"Result: FAIL, {len(survived)} survived, {len(errors)} errors")
    elif proven:
        lines.append("Result: PASS, every mutant caught or proven equivalent")
    else:
        lines.append("Result: PASS, every mutant caught")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines[-2:]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Apply each mutant of a list to a copy of the RTL and run the "
                                                 "pin-only testbench on it")
    parser.add_argument("--list", required=True,
                        help="mutant list, file | original | replacement | description [| equivalent: proof]")
    parser.add_argument("--work", required=True, help="folder of the copies, one for each mutant by number")
    parser.add_argument("--report", help="report file, by default report.txt in the folder of the copies")
    parser.add_argument("--jobs", type=int, default=4, help="testbench builds at a time")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the runner or the proof of one copy")
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    report = args.report or os.path.join(args.work, "report.txt")

    try:
        mutants = read_list(args.list, root)
    except ListError as error:
        print(f"FAIL {error}", file=sys.stderr)
        print("Result: FAIL, mutant list not usable")
        return 1
    os.makedirs(args.work, exist_ok=True)

    lock = threading.Lock()

    def printer(line):
        with lock:
            print(line, flush=True)

    # Copy 0 holds the sources unchanged and must pass, so that a failing
    # bench cannot pass for a catch
    started = time.monotonic()
    print(f"{len(mutants)} mutants of {args.list}, {args.jobs} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(check_one, root, args.work, mutant, args.timeout, printer)
                   for mutant in [None] + mutants]
        results = [future.result() for future in futures]
    seconds = time.monotonic() - started

    summary = write_report(report, args, mutants, results, seconds)
    print("")
    for result in results:
        if result.verdict in ("SURVIVED", "ERROR"):
            print(result_line(result))
    print("\n".join(summary))
    print(f"Wrote {report}")
    return 1 if summary[-1].startswith("Result: FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
