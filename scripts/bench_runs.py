#!/usr/bin/env python3
"""Runs of the testbench in Verilator beside sign-off's twelve.

--search   runs the seed search: every reset test from 50 Verilator seeds and the
           random and ordering tests from 25, each from a zero start and from a
           random start of the design, for release 1.0 at 909 ps and the ECO's
           sources at 909 ps (release 1.1) and 833 ps (the grade), and writes
           one row a run to --out
--list F   runs the fixed runs that F names, one a line: CONFIG TEST START SEED
--model    runs the model's unit test (tests/unit/model_tb.sv) on the model and
           on three damaged copies of it, which must fail
--signoff  runs the twelve plusargs of each configuration's design.json as
           sign-off does (+verilator+seed+1), from the start given by --start
--rate     runs the bench's rate_sweep test at every width from 1 to 128 over
           2, 4 and 8 banks, backdoor write and read bursts with the design
           side idle, each of which fails below 97% of its bound, and writes
           one row a direction to --out

--config NAME=PATH adds a configuration or points one at other sources (a
scratch copy with a mutant, say), and --configs limits a run to some of them.
--seeds N takes the first N seeds of each test of the search.

The bench is built as sign-off builds it. A run passes when one of its last 20
lines is BENCH PASS and no line says BENCH FAIL, %Error or Assertion failed; a
run that cannot be built, crashes or times out fails. The exit status is 1 when
any run failed or could not run.
"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# Sources of each configuration: the design.json that names its RTL and bench
CONFIGS = {
    "1.0": "design.json",
    "1.1": "build/bae_eco1/src/design.json",
    "1.2": "build/bae_1200/src/design.json",
    "1.3": "build/bae_s2/src/design.json",
}
MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeregfile_64x64.v", "tb/models/asap7_cells.v"]
RESET_TESTS = ["reset_emu", "reset_core", "reset_host", "reset_ring", "reset_all"]
TRAFFIC_TESTS = ["random", "ordering"]
TIMEOUT_S = 300


def design(config):
    path = CONFIGS[config]
    if not os.path.isfile(path):
        sys.exit(f"bench_runs: {path} is missing (make eco1-source grade-source builds it)")
    with open(path) as source:
        return json.load(source)


def period_ns(config):
    return design(config)["clocks"][0]["period_ns"]


def build(config, folder):
    """Builds the bench of one configuration; returns the binary or None"""
    entry = design(config)
    out = os.path.join(folder, config)
    os.makedirs(out, exist_ok=True)
    files = MODELS + entry["files"] + entry["bench"]["files"]
    for name in files:
        if not os.path.isfile(name):
            print(f"bench_runs: {name} is missing")
            return None
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", entry["bench"]["top"], "-Mdir", os.path.join(out, "obj"), "-j", "4",
               "-o", "bench"] + files
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    binary = os.path.join(out, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        print(f"bench_runs: the bench of {config} did not build, see {out}/build.log")
        return None
    return binary


def verdict(log_path, returncode):
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    if returncode is None:
        return "FAIL", "timed out"
    if any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        first = next((line.strip() for line in lines if " ERROR " in line or "%Error" in line), "BENCH FAIL")
        return "FAIL", first[:160]
    if not any(line.startswith("BENCH PASS") for line in lines[-20:]):
        return "FAIL", f"no BENCH PASS (exit {returncode})"
    return "pass", ""


STARTS = {"zero": [], "ones": ["+verilator+rand+reset+1"], "random": ["+verilator+rand+reset+2"]}


def run_one(binary, folder, config, test, start, seed):
    """test is a test name, or a sign-off run's plusargs with seed 1"""
    plusargs = test.split() if test.startswith("+") else [f"+test={test}"]
    label = "".join(arg.lstrip("+").replace("=", "") for arg in plusargs) if test.startswith("+") else test
    name = f"{config}.{label}.{start}.{seed}"
    log_path = os.path.join(folder, config, "runs", name + ".log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    command = [binary] + STARTS[start] + [f"+verilator+seed+{seed}"] + plusargs + [f"+period_ns={period_ns(config)}"]
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    status, reason = verdict(log_path, code)
    return (config, test, start, seed, status, reason)


def search_runs(configs, limit):
    runs = []
    for config in configs:
        for test in RESET_TESTS + TRAFFIC_TESTS:
            seeds = 50 if test in RESET_TESTS else 25
            for seed in range(1, min(seeds, limit) + 1):
                for start in ("zero", "random"):
                    runs.append((config, test, start, seed))
    return runs


def list_runs(path):
    runs = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if (len(fields) != 4 or fields[0] not in CONFIGS or fields[2] not in STARTS
                    or not fields[3].isdigit()):
                sys.exit(f"bench_runs: {path}:{number} is not CONFIG TEST START SEED: {line}")
            runs.append((fields[0], fields[1], fields[2], int(fields[3])))
    if not runs:
        sys.exit(f"bench_runs: {path} names no run")
    return runs


def run_all(runs, folder, jobs):
    binaries = {}
    # Each build compiles on 4 threads, so builds share the --jobs budget
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs // 4)) as pool:
        futures = {config: pool.submit(build, config, folder) for config in sorted({run[0] for run in runs})}
        for config, future in futures.items():
            binaries[config] = future.result()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = []
        for config, test, start, seed in runs:
            if binaries[config] is None:
                results.append((config, test, start, seed, "FAIL", "bench did not build"))
                continue
            futures.append(pool.submit(run_one, binaries[config], folder, config, test, start, seed))
        for future in futures:
            results.append(future.result())
    results.sort(key=lambda row: (row[0], row[1], row[2], row[3]))
    return results


def rate_runs(configs):
    return [(config, f"+test=rate_sweep +rate_width={width} +rate_fold={fold}", "zero", 1)
            for config in configs for fold in (1, 2, 3) for width in range(1, 129)]


RATE_LINE = re.compile(r"^RATE +(write|read) slices (\d+) banks (\d+) width (\d+) depth (\d+) per_kslot (\d+) "
                       r"bound (\d+)$")


def rate_rows(results, folder):
    """The RATE lines of each run; a passing run without both of them fails"""
    rows = []
    checked = []
    for config, test, start, seed, status, reason in results:
        label = "".join(arg.lstrip("+").replace("=", "") for arg in test.split())
        found = []
        with open(os.path.join(folder, config, "runs", f"{config}.{label}.{start}.{seed}.log"), errors="replace") as log:
            for line in log:
                match = RATE_LINE.match(line.strip())
                if match:
                    found.append((config,) + match.groups())
        if status == "pass" and sorted(row[1] for row in found) != ["read", "write"]:
            status, reason = "FAIL", "no RATE line for each direction"
        rows += found
        checked.append((config, test, start, seed, status, reason))
    return rows, checked


def rate_summary(rows, results):
    worst = {}
    for config, kind, slices, banks, width, depth, rate, bound in rows:
        key = (config, kind, int(banks))
        share = int(rate) / int(bound)
        if key not in worst or share < worst[key][0]:
            worst[key] = (share, width, rate, bound, slices)
    for (config, kind, banks), (share, width, rate, bound, slices) in sorted(worst.items()):
        print(f"{config} SLICES={slices} {kind:<5} {banks} banks: lowest {share:.3f} of the bound, "
              f"{rate} of {bound} at W = {width}")
    failed = [row for row in results if row[4] != "pass"]
    for config, test, start, seed, status, reason in failed:
        print(f"{config} {test}: {reason}")
    print(f"bench_runs: {len(results)} rate runs, {len(results) - len(failed)} passed, {len(failed)} failed")
    return len(failed)


def signoff_runs(configs, start):
    return [(config, plusargs, start, 1) for config in configs for plusargs in design(config)["bench"]["plusargs"]]


def summary(results):
    groups = {}
    for config, test, start, seed, status, reason in results:
        key = (config, test, start)
        groups.setdefault(key, [0, 0, []])
        groups[key][0 if status == "pass" else 1] += 1
        if status != "pass":
            groups[key][2].append(seed)
    for (config, test, start), (passed, failed, seeds) in sorted(groups.items()):
        tail = f"  failed seeds {' '.join(str(s) for s in seeds)}" if seeds else ""
        print(f"{config} {test:<22} {start:<6} {passed:>3} pass {failed:>3} FAIL{tail}")
    failed = sum(1 for row in results if row[4] != "pass")
    print(f"bench_runs: {len(results)} runs, {len(results) - failed} passed, {failed} failed")
    return failed


def model_test(folder):
    """The model's unit test on the model, then on three damaged copies that must fail"""
    out = os.path.join(folder, "model")
    os.makedirs(out, exist_ok=True)
    with open("tb/bae_model.sv") as source:
        model = source.read()
    damages = {
        "good": None,
        "drops_earlier_values": ("if (saved.exists(ticket)) candidates[key] = saved[ticket];",
                                 "if (1'b0) candidates[key] = saved[ticket];"),
        "accepts_any_candidate_word": ("return among(data, met, mask);", "return 1'b1;"),
        "accepts_later_writes_of_its_port": (
            "if (port == PORT_ANY || values[c].port != port || values[c].ticket < read_ticket) kept.push_back(values[c]);",
            "kept.push_back(values[c]);"),
    }
    status = 0
    for name, damage in damages.items():
        text = model
        if damage is not None:
            if text.count(damage[0]) != 1:
                print(f"model-test: the line to damage for {name} is not in tb/bae_model.sv once")
                status = 1
                continue
            text = text.replace(damage[0], damage[1])
        model_path = os.path.join(out, f"{name}_model.sv")
        with open(model_path, "w") as target:
            target.write(text)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--top-module", "model_tb", "-Mdir",
                   os.path.join(out, name), "-o", "model", model_path, "tests/unit/model_tb.sv"]
        with open(os.path.join(out, f"{name}.build.log"), "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
        binary = os.path.join(out, name, "model")
        if not built or not os.path.isfile(binary):
            print(f"model-test: {name}: the unit test did not build")
            status = 1
            continue
        try:
            result = subprocess.run([binary], capture_output=True, text=True, timeout=60)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = ""
        verdicts = re.findall(r"^MODEL (PASS|FAIL).*$", output, re.M)
        line = next((l for l in output.splitlines() if l.startswith("MODEL ")), "no verdict")
        if name == "good":
            ok = verdicts == ["PASS"]
            print(f"model-test: model: {line}")
        else:
            ok = verdicts == ["FAIL"]
            print(f"model-test: damaged model {name}: {line}" + ("" if ok else " (it must fail)"))
        if not ok:
            status = 1
    return status


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--search", action="store_true")
    group.add_argument("--list")
    group.add_argument("--model", action="store_true")
    group.add_argument("--signoff", action="store_true")
    group.add_argument("--rate", action="store_true")
    parser.add_argument("--build", required=True)
    parser.add_argument("--config", action="append", default=[], metavar="NAME=PATH")
    parser.add_argument("--configs", help="comma-separated configurations to run")
    parser.add_argument("--start", choices=sorted(STARTS), default="zero")
    parser.add_argument("--seeds", type=int, default=50)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.model:
        sys.exit(model_test(arguments.build))
    for entry in arguments.config:
        name, _, path = entry.partition("=")
        if not name or not path:
            sys.exit(f"bench_runs: --config {entry} is not NAME=PATH")
        CONFIGS[name] = path
    configs = arguments.configs.split(",") if arguments.configs else ["1.0", "1.1", "1.2"]
    for config in configs:
        if config not in CONFIGS:
            sys.exit(f"bench_runs: no configuration {config}")
    if arguments.search:
        runs = search_runs(configs, arguments.seeds)
    elif arguments.signoff:
        runs = signoff_runs(configs, arguments.start)
    elif arguments.rate:
        runs = rate_runs(configs)
    else:
        runs = list_runs(arguments.list)
    results = run_all(runs, arguments.build, arguments.jobs)
    if arguments.rate:
        rows, results = rate_rows(results, arguments.build)
        if arguments.out:
            with open(arguments.out, "w") as target:
                target.write("config,direction,slices,banks,width,depth,per_kslot,bound\n")
                for row in rows:
                    target.write(",".join(row) + "\n")
        sys.exit(1 if rate_summary(rows, results) else 0)
    if arguments.out:
        with open(arguments.out, "w") as target:
            target.write("config,test,start,seed,verdict,first_error\n")
            for row in results:
                target.write(",".join(str(field).replace(",", ";") for field in row) + "\n")
    failed = summary(results)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
