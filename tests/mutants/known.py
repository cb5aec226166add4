#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# known.py : the bench against a list of one-line changes of the RTL
# ----------------------------------------------------------------------------
"""Applies each row of a list of one-line RTL changes to its own copy of the
sources, builds the bench on that copy and runs the row's bench runs. A row
is caught when one of its runs ends with BENCH FAIL. The check fails when a
row survives (every run ends with BENCH PASS), when a row does not apply (its
line no longer holds the text given), when a build fails, when a run ends
with no verdict, or when a line of the list cannot be read.

    python3 tests/mutants/known.py LIST OUT_DIR
"""

import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COPIED = ("rtl", "tb", "tests/cases")
BUILD = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "2",
         "-Wno-fatal", "--top", "rx_steer_tb", "-Mdir", "obj", "-f", "tb/files.f"]
RUN_SECONDS = 600


def read_list(path):
    rows = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if len(fields) != 5 or not fields[1].isdigit() or not fields[4].strip():
                raise SystemExit(f"known: {path}:{number}: cannot read the row")
            rows.append({"place": f"{path}:{number}", "file": fields[0], "line": int(fields[1]),
                         "old": fields[2], "new": fields[3], "runs": fields[4].split()})
    if not rows:
        raise SystemExit(f"known: {path}: no row")
    return rows


def copy_sources(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for part in COPIED:
        shutil.copytree(os.path.join(ROOT, part), os.path.join(target, part))


def apply_row(target, row):
    path = os.path.join(target, row["file"])
    if not os.path.isfile(path):
        return f"{row['file']} not found"
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = row["line"] - 1
    if index >= len(lines) or lines[index].strip() != row["old"].strip():
        return f"{row['file']}:{row['line']} does not hold the row's text"
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["new"].strip()
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def run_bench(target, plusargs, log):
    args = [os.path.join(target, "obj", "Vrx_steer_tb")] + plusargs.split(",") + ["+period_ns=1.0"]
    try:
        result = subprocess.run(args, cwd=target, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=RUN_SECONDS)
        text = result.stdout
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        text += f"\nknown: time-out after {RUN_SECONDS} s\n"
    with open(log, "w") as handle:
        handle.write(text)
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if any(line.startswith("BENCH FAIL") for line in verdicts):
        return "caught", next(line for line in verdicts if line.startswith("BENCH FAIL"))
    if verdicts and verdicts[-1] == "BENCH PASS":
        return "passed", "BENCH PASS"
    return "error", "no verdict"


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    rows = read_list(sys.argv[1])
    out = sys.argv[2]
    os.makedirs(out, exist_ok=True)
    failed = 0
    for number, row in enumerate(rows, 1):
        target = os.path.abspath(os.path.join(out, f"row{number}"))
        copy_sources(target)
        problem = apply_row(target, row)
        if problem:
            print(f"row {number} ({row['place']}): FAIL, {problem}")
            failed += 1
            continue
        build = subprocess.run(BUILD, cwd=target, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
        with open(os.path.join(target, "build.log"), "w") as handle:
            handle.write(build.stdout)
        if build.returncode != 0:
            print(f"row {number} ({row['place']}): FAIL, the bench did not build")
            failed += 1
            continue
        outcome = "survived"
        for plusargs in row["runs"]:
            log = os.path.join(target, plusargs.replace("+", "").replace(",", "_").replace("=", "_") + ".log")
            verdict, line = run_bench(target, plusargs, log)
            print(f"row {number} {row['file']}:{row['line']} {plusargs}: {line}")
            if verdict == "error":
                outcome = "error"
                break
            if verdict == "caught":
                outcome = "caught"
                break
        if outcome == "caught":
            print(f"row {number} ({row['place']}): caught")
        elif outcome == "error":
            print(f"row {number} ({row['place']}): FAIL, a run ended with no verdict")
            failed += 1
        else:
            print(f"row {number} ({row['place']}): FAIL, survived every run")
            failed += 1
    print(f"known mutants: {len(rows) - failed} of {len(rows)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
