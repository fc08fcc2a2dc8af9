#!/usr/bin/env python3
# Planted fault run

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import plant_faults  # noqa: E402

TIMEOUT = 600
BUILD_TIMEOUT = 2400
TB_LIST = "tb/tests/tests.txt"
RUNNING = set()


def say(message):
    print(f"run_planted_faults: {message}", flush=True)


def tree_files(root):
    run = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"], cwd=root,
                         capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"run_planted_faults: error: git ls-files failed: {run.stderr.strip()}")
    return [path for path in run.stdout.split("\0") if path and os.path.isfile(os.path.join(root, path))
            and not os.path.islink(os.path.join(root, path))]


def copy_tree(root, files, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for path in files:
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, path), destination)


def run_logged(command, cwd, build, log, cache=None, timeout=TIMEOUT):
    """Run one command in a copy with its own build folder; return the exit code, or None on a time-out."""
    environment = dict(os.environ, BUILD=build)
    environment.pop("MAKEFLAGS", None)
    environment.pop("MFLAGS", None)
    environment.pop("MAKELEVEL", None)
    if cache:
        environment["OBJCACHE"] = f"{sys.executable} {os.path.abspath(__file__)} --object-cache {cache} {cwd}"
    with open(log, "a") as handle:
        handle.write(f"$ {' '.join(command)}\n")
        handle.flush()

        # A time-out stops the whole process group, because make leaves its simulators behind.
        process = subprocess.Popen(command, cwd=cwd, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        RUNNING.add(process.pid)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f"time-out after {timeout} s\n")
            return None
        finally:
            RUNNING.discard(process.pid)


def stop(number, frame):
    """Stop every command still running, each in its own process group, and leave."""
    for pid in list(RUNNING):
        try:
            os.killpg(pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    say(f"stopped by signal {number}")
    os._exit(1)


def tail(log, lines=15):
    with open(log) as handle:
        return "".join(handle.readlines()[-lines:])


def locate(lines, row):
    """Find the row's line, allowing it to have moved; return its index or None if it is gone."""
    recorded = int(row["line"]) - 1
    hits = [index for index, line in enumerate(lines) if line == row["original"]]
    if not hits:
        return None
    return min(hits, key=lambda index: abs(index - recorded))


def mutate(target, row):
    path = os.path.join(target, row["file"])
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = locate(lines, row)
    if index is None:
        return None
    if row["operator"] == "delete a line":
        del lines[index]
    else:
        lines[index] = row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return index + 1


def check_steps(check):
    """Split a check into the make commands that run in turn. A test-tb check with a test list runs
    one test per command, so that a fault costs only the tests up to the first that catches it."""
    words = shlex.split(check)
    tests = [word for word in words if word.startswith("TEST=")]
    if words[:1] != ["test-tb"] or not tests:
        return [["make"] + words]
    rest = [word for word in words if not word.startswith("TEST=")]
    return [["make"] + rest + [f"TEST={name}"] for name in tests[0][len("TEST="):].split(",") if name]


def step_tests(step):
    return [word[len("TEST="):] for word in step if word.startswith("TEST=")]


def listed_tests(root):
    """Names of the top-level tests that must pass, from the first entry that runs each alone."""
    names = set()
    with open(os.path.join(root, TB_LIST)) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if len(fields) >= 3 and fields[2] == "pass" and re.fullmatch(r"\+test=\w+", fields[1]):
                names.add(fields[1][len("+test="):])
    return names


def step_outcome(step, code, log, start):
    """Judge one step: 'passed', 'caught', or why it could not be judged. A top-level test counts as
    failing only when the runner printed its FAIL line, so a broken make or runner never catches a fault."""
    if code is None:
        return "check time-out"
    if code == 0:
        return "passed"
    tests = step_tests(step)
    if not tests:
        return "caught"
    with open(log) as handle:
        handle.seek(start)
        text = handle.read()
    if any(re.search(rf"^FAIL top \+test={re.escape(name)}\s", text, re.M) for name in tests):
        return "caught"
    return "check error"


def failure_line(log, start):
    with open(log) as handle:
        handle.seek(start)
        lines = [line.strip() for line in handle if line.startswith("FAIL top ")]
    return lines[0] if lines else ""


def run_fault(row, root, files, work, cache):
    folder = os.path.join(work, row["id"])
    tree = os.path.join(folder, "tree")
    build = os.path.join(folder, "build")
    log = os.path.join(folder, "check.log")
    started = time.time()
    result = {"id": row["id"], "file": row["file"], "outcome": "", "step": "", "detail": "", "build_s": 0.0,
              "check_s": 0.0, "objects": "", "log": log}

    # start from an empty folder, because make would trust the objects of an earlier run
    shutil.rmtree(folder, ignore_errors=True)
    copy_tree(root, files, tree)
    open(log, "w").close()

    line = mutate(tree, row)
    if line is None:
        result["outcome"] = "line gone"
        return row, result
    if line != int(row["line"]):
        with open(log, "a") as handle:
            handle.write(f"the line moved from {row['line']} to {line}\n")

    # build the mutant
    source = plant_faults.source_of(row["file"])
    if source["build"]:
        code = run_logged(source["build"], tree, build, log, cache, BUILD_TIMEOUT)
        if code != 0:
            result["outcome"] = "does not build" if code is not None else "build time-out"
            return row, result
    result["build_s"] = time.time() - started
    with open(log) as handle:
        text = handle.read()
    reused, compiled = text.count("object cache: reused"), text.count("object cache: compiling")
    if reused + compiled:
        result["objects"] = f"{reused} reused, {compiled} compiled"

    # run the steps of its check until one fails
    result["outcome"] = "missed"
    for step in check_steps(row["check"]):
        start = os.path.getsize(log)
        outcome = step_outcome(step, run_logged(step, tree, build, log, cache), log, start)
        if outcome == "passed":
            continue
        result["outcome"] = outcome
        result["step"] = " ".join(step[1:])
        result["detail"] = failure_line(log, start)
        break
    result["check_s"] = time.time() - started - result["build_s"]
    return row, result


def clean_checks(rows, root, files, work, cache, jobs):
    """Run every step of every check once on the unchanged tree, the top-level tests together."""
    clean = os.path.join(work, "clean")
    tree, build = os.path.join(clean, "tree"), os.path.join(clean, "build")
    shutil.rmtree(clean, ignore_errors=True)
    copy_tree(root, files, tree)
    commands, tests = [], []
    for row in rows:
        for step in check_steps(row["check"]):
            names = step_tests(step)
            if names:
                tests += [name for name in names if name not in tests]
            elif step not in commands:
                commands.append(step)
    if tests:
        commands.append(["make", "test-tb", "TEST=" + ",".join(tests)])

    # Each command has its own log, and they run side by side. The top-level build runs before them,
    # so that it fills the object cache once.
    if tests:
        say("clean tree: make tb-build")
        code = run_logged(["make", "tb-build"], tree, build, os.path.join(clean, "tb-build.log"), cache,
                          BUILD_TIMEOUT)
        if code != 0:
            sys.stdout.write(tail(os.path.join(clean, "tb-build.log")))
            say("FAIL: tb_top does not build on the clean tree")
            return False

    def run(command):
        log = os.path.join(clean, re.sub(r"\W+", "_", " ".join(command[1:]))[:80] + ".log")
        open(log, "w").close()
        say(f"clean tree: {' '.join(command)}")
        return command, log, run_logged(command, tree, build, log, cache)

    good = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for command, log, code in pool.map(run, commands):
            if code != 0:
                sys.stdout.write(tail(log))
                say(f"FAIL: {' '.join(command)} does not pass on the clean tree, so no fault can be judged")
                good = False
            elif step_tests(command):
                with open(log) as handle:
                    text = handle.read()
                absent = [name for name in tests if not re.search(rf"^PASS top \+test={name}\s", text, re.M)]
                if absent:
                    say(f"FAIL: no PASS line on the clean tree for {', '.join(absent)}")
                    good = False
    return good


def table_problems(rows, root):
    problems = []
    tests = listed_tests(root)
    for row in rows:
        source = plant_faults.source_of(row["file"])
        if source is None:
            problems.append(f"{row['id']}: {row['file']} is not in the source list")
        if row["operator"] not in plant_faults.OPERATORS:
            problems.append(f"{row['id']}: unknown operator '{row['operator']}'")
        if row["equivalent"] != "no" and not row["equivalent"].startswith("yes:"):
            problems.append(f"{row['id']}: equivalent must be 'no' or 'yes: reason'")
        for step in check_steps(row["check"]):
            for name in step_tests(step):
                if name not in tests:
                    problems.append(f"{row['id']}: test {name} is not a passing test of {TB_LIST}")
    active = [row for row in rows if row["equivalent"] == "no"]
    groups = {plant_faults.source_of(row["file"])["group"] for row in active if plant_faults.source_of(row["file"])}
    if len(active) < 3:
        problems.append(f"only {len(active)} non-equivalent faults, at least 3 are needed")
    if "constraints" not in groups:
        problems.append("no non-equivalent fault in the constraints or the flow settings")
    return problems


def object_cache(cache, tree, command):
    """Compile through a cache of objects keyed by the command and by the content of every file that
    the compiler's dependency list names, so that a mutant recompiles only what its change touched."""
    def normal(text):
        return text.replace(tree, "<tree>")

    output = command[command.index("-o") + 1] if "-o" in command else None
    if output is None or "-MMD" not in command:
        return subprocess.call(command)
    depfile = os.path.splitext(output)[0] + ".d"
    key = hashlib.sha256(normal("\0".join(command)).encode()).hexdigest()
    folder = os.path.join(cache, key)

    def digest(path):
        with open(path.replace("<tree>", tree), "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()

    # reuse an object whose every input is unchanged
    for entry in sorted(os.listdir(folder)) if os.path.isdir(folder) else []:
        entry = os.path.join(folder, entry)
        with open(os.path.join(entry, "inputs.json")) as handle:
            inputs = json.load(handle)
        try:
            if all(digest(path) == hashed for path, hashed in inputs):
                shutil.copyfile(os.path.join(entry, "object"), output)
                with open(os.path.join(entry, "depfile")) as handle:
                    text = handle.read().replace("<tree>", tree)
                with open(depfile, "w") as handle:
                    handle.write(text)
                print(f"object cache: reused {output}", flush=True)
                return 0
        except OSError:
            continue

    # compile, then store the object with the digests of its inputs
    print(f"object cache: compiling {output}", flush=True)
    code = subprocess.call(command)
    if code != 0 or not os.path.exists(depfile):
        return code
    with open(depfile) as handle:
        text = handle.read()
    paths = [normal(path) for path in text.replace("\\\n", " ").split(":", 1)[1].split()]

    # The dependency list names a precompiled header's source but not the headers inside it, so the
    # compiled header itself counts as an input.
    paths += [command[index + 1] + ".gch" for index, word in enumerate(command[:-1])
              if word == "-include" and os.path.exists(command[index + 1] + ".gch")]
    inputs = [(path, digest(path)) for path in paths]
    entry = os.path.join(folder, hashlib.sha256(json.dumps(inputs).encode()).hexdigest()[:16])
    if not os.path.exists(entry):
        staging = f"{entry}.{os.getpid()}"
        os.makedirs(staging)
        shutil.copyfile(output, os.path.join(staging, "object"))
        with open(os.path.join(staging, "depfile"), "w") as handle:
            handle.write(normal(text))
        with open(os.path.join(staging, "inputs.json"), "w") as handle:
            json.dump(inputs, handle)
        try:
            os.rename(staging, entry)
        except OSError:
            shutil.rmtree(staging, ignore_errors=True)
    return code


def main():
    parser = argparse.ArgumentParser(description="Apply each planted fault to a copy of the tree and run its check.")
    parser.add_argument("--table", default=plant_faults.TABLE)
    parser.add_argument("--work", default=os.path.join(os.environ.get("BUILD", "build"), "faults"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", default="", help="comma-separated fault ids to run")
    parser.add_argument("--rtl", choices=["all", "only", "none"], default="all",
                        help="run every row, only the rows of the RTL groups, or none of them")
    args = parser.parse_args()

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)
    root = os.getcwd()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.exists(args.table):
        sys.exit(f"run_planted_faults: error: fault table {args.table} is missing")
    rows = plant_faults.read_table(args.table)

    # check the table itself
    problems = table_problems(rows, root)
    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        say(f"0 passed, {len(problems)} failed")
        return 1
    active = [row for row in rows if row["equivalent"] == "no"]
    say(f"{len(rows)} faults in {args.table}, {len(rows) - len(active)} marked equivalent")
    # The RTL rows each build a testbench, so CI runs the others and make full runs these.
    if args.rtl != "all":
        active = [row for row in active
                  if (plant_faults.source_of(row["file"])["build"] == plant_faults.TB_BUILD) == (args.rtl == "only")]
        say(f"running the {len(active)} rows {'of' if args.rtl == 'only' else 'outside'} the RTL groups")
        if not active:
            sys.exit("run_planted_faults: error: no row left to run")
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in {row["id"] for row in active}]
        if unknown:
            sys.exit(f"run_planted_faults: error: no active row {', '.join(unknown)}")
        active = [row for row in active if row["id"] in wanted]
        say(f"running only {', '.join(wanted)}")

    # A fresh object cache for each run, so that no object outlives its compiler or flags.
    cache = os.path.join(work, "objects")
    shutil.rmtree(cache, ignore_errors=True)
    os.makedirs(cache)

    # every check must pass on the clean tree first
    started = time.time()
    files = tree_files(root)
    if not clean_checks(active, root, files, work, cache, args.jobs):
        say(f"0 passed, {len(active)} failed")
        return 1
    say(f"clean tree passes every check in {time.time() - started:.0f} s")

    # apply each fault in its own copy, side by side
    passed, failed, results = 0, 0, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_fault, row, root, files, work, cache) for row in active]
        for job in concurrent.futures.as_completed(jobs):
            row, result = job.result()
            results.append(result)
            outcome, log = result["outcome"], result["log"]
            where = f"{row['id']} {row['file']}:{row['line']} ({row['operator']})"
            timing = f"build {result['build_s']:.0f} s, check {result['check_s']:.0f} s"
            if result["objects"]:
                timing += f", objects {result['objects']}"
            if outcome == "caught":
                passed += 1
                say(f"{where}: caught by {result['step'] or row['check']} ({timing})")
                if result["detail"]:
                    say(f"  {result['detail']}")
                continue
            failed += 1
            say(f"{where}: FAIL, {outcome}")
            if outcome == "missed":
                say(f"  {row['check']} passes with the fault planted, see {log}")
            elif outcome == "line gone":
                say("  the line no longer exists, so the row leaves the table and another is drawn")
            elif outcome == "does not build":
                say("  the mutant does not build, so the row leaves the table and another is drawn")
                sys.stdout.write(tail(log, 5))
            else:
                say(f"  {result['step']} could not be judged, see {log}")
                sys.stdout.write(tail(log, 5))

    # keep the outcome of every row beside the logs
    with open(os.path.join(work, "results.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(results[0]) if results else ["id"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(sorted(results, key=lambda result: result["id"]))
    say(f"all rows in {time.time() - started:.0f} s")
    say(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["--object-cache"]:
        sys.exit(object_cache(sys.argv[2], sys.argv[3], sys.argv[4:]))
    sys.exit(main())
