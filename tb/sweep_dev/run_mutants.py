#!/usr/bin/env python3
# Sweep bench against faulty engines

import os
import subprocess
import sys

SOURCE = "rtl/core/sweep_engine.sv"
OTHER_SOURCES = ["rtl/pkg/policer_pkg.sv", "rtl/common/reset_sync.sv"]
BENCH = "tb/sweep_dev/sweep_bench.sv"
WAIVERS = "tb/sweep_dev/lint.vlt"

# name, text in the engine, faulty text
MUTANTS = [
    ("early_wrap",
     "assign sweep_last = sweep_cursor == LAST_INDEX;",
     "assign sweep_last = sweep_cursor == LAST_INDEX - 1'b1;"),
    ("short_interval",
     "assign tick = tick_count == TICK_BITS'(VISIT_INTERVAL - 1);",
     "assign tick = tick_count == TICK_BITS'(VISIT_INTERVAL - 2);"),
    ("index_cleared_by_core_reset",
     "    if (por_sync) begin\n      sweep_cursor  <= '0;",
     "    if (por_sync || rst) begin\n      sweep_cursor  <= '0;"),
    ("busy_lane_overwritten",
     "assign open  = !rst && !pause && !slot_valid[place.lane];",
     "assign open  = !rst && !pause;"),
    ("sweep_during_init",
     "assign sweeping = table_valid && !init_busy;",
     "assign sweeping = table_valid;"),
    ("sweep_while_invalid",
     "assign sweeping = table_valid && !init_busy;",
     "assign sweeping = !init_busy;"),
    ("done_before_last_write_taken",
     "if (!preparing && !writes_left && !(|(slot_valid & slot_write))) begin",
     "if (!preparing && !writes_left) begin"),
    ("start_keeps_table_valid",
     "      if (init_count[INDEX_BITS]) table_valid <= 1'b0;",
     ""),
    ("range_marks_valid",
     "        if (whole_table) table_valid <= 1'b1;",
     "        table_valid <= 1'b1;"),
    ("range_starts_at_zero",
     "      write_cursor  <= init_first;",
     "      write_cursor  <= '0;"),
    ("range_product_one_bit_short",
     "      prepare_steps <= STEP_BITS'(INDEX_BITS);",
     "      prepare_steps <= STEP_BITS'(INDEX_BITS - 1);"),
    ("start_with_visits_waiting",
     "assign start     = start_request && !rst && !(|slot_valid);",
     "assign start     = start_request && !rst && !(|(slot_valid & slot_write));"),
    ("passes_counted_on_writes",
     "assign pass_end = |(taken & slot_last & ~slot_write);",
     "assign pass_end = |(taken & (slot_last | slot_write));"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: run_mutants.py <work folder>")
    work = os.path.abspath(sys.argv[1])
    root = os.getcwd()
    original = open(SOURCE).read()
    escaped = []
    for name, text, faulty in MUTANTS:
        if original.count(text) != 1:
            print(f"run_mutants: {name}: the text to change is not found exactly once", flush=True)
            escaped.append(name)
            continue
        folder = os.path.join(work, name)
        os.makedirs(folder, exist_ok=True)
        engine = os.path.join(folder, "sweep_engine.sv")
        with open(engine, "w") as out:
            out.write(original.replace(text, faulty))
        print(f"run_mutants: {name}: building", flush=True)
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "-j", "2", "-Wall", "-Wno-fatal",
             os.path.join(root, WAIVERS)] + [os.path.join(root, path) for path in OTHER_SOURCES]
            + [engine, os.path.join(root, BENCH), "--top-module", "sweep_bench", "-Mdir", folder,
               "-o", "sweep_bench"],
            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if build.returncode != 0:
            print(f"run_mutants: {name}: does not build", flush=True)
            escaped.append(name)
            continue
        run = subprocess.run([os.path.join(folder, "sweep_bench"), "+seed=1"], capture_output=True, text=True,
                             timeout=600)
        errors = [line for line in run.stdout.splitlines() if line.startswith("ERROR")]
        if run.returncode == 0 or not errors:
            print(f"run_mutants: {name}: ESCAPED, the bench passed", flush=True)
            escaped.append(name)
        else:
            print(f"run_mutants: {name}: caught, {errors[0]}", flush=True)
    print(f"run_mutants: {len(MUTANTS) - len(escaped)} of {len(MUTANTS)} caught", flush=True)
    if escaped:
        print(f"run_mutants: FAIL, not caught: {' '.join(escaped)}", flush=True)
        return 1
    print("run_mutants: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
