#!/usr/bin/env python3
# Statistics bench against faulty units

import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SOURCE = "rtl/core/statistics.sv"
OTHER_SOURCES = ["rtl/pkg/policer_pkg.sv", "rtl/common/reset_sync.sv", "rtl/common/sync_bits.sv",
                 "rtl/link/link_mailbox.sv"]
BENCH = "tb/stats_dev/stats_bench.sv"
WAIVERS = "tb/stats_dev/lint.vlt"

# name, text in the unit, faulty text
MUTANTS = [
    ("no_forward_one_back",
     "forward_2[0] <= op2.valid && op2.index == op1.index;",
     "forward_2[0] <= 1'b0;"),
    ("no_forward_two_back",
     "forward_2[1] <= op3.valid && op3.index == op1.index;",
     "forward_2[1] <= 1'b0;"),
    ("no_forward_three_back",
     "forward_2[2] <= op4_valid && op4_index == op1.index;",
     "forward_2[2] <= 1'b0;"),
    ("lanes_in_one_cycle_counted_once",
     "lane_sum[kind] += 4'(events_q[lane][kind]);",
     "lane_sum[kind] |= 4'(events_q[lane][kind]);"),
    ("second_result_lost",
     "results_q  <= 2'(taken_q[0]) + 2'(taken_q[1]);",
     "results_q  <= 2'(taken_q[0] | taken_q[1]);"),
    ("data_words_counted",
     "word_table[w]   = taken_q[w] && word_start[w] && word_result[w].status == ST_TABLE;",
     "word_table[w]   = taken_q[w] && word_result[w].status == ST_TABLE;"),
    ("flush_keeps_old_base",
     "      flushed[op0.index] <= running[op0.index];\n",
     ""),
    ("sum_of_32_bits",
     "sum_3     <= base + 64'(gain_2);",
     "sum_3     <= 64'(base[31:0] + 32'(gain_2));"),
    ("peak_restarts_from_level_at_done",
     "if (restart)               highest <= since_top;",
     "if (restart)               highest <= level;"),
    ("peak_restarts_at_read",
     "assign restart   = done_peak && rd_done_address[3:0] == 4'(k) && open;",
     "assign restart   = reading;"),
    ("peak_done_address_ignored",
     "assign restart   = done_peak && rd_done_address[3:0] == 4'(k) && open;",
     "assign restart   = done_peak && open;"),
    ("second_maximum_not_restarted_by_read",
     "since <= reading ? level : since_top;",
     "since <= since_top;"),
    ("commands_counted_as_words",
     "rx_commands <= rx_commands + 16'(accepted_count_q[4:1]);",
     "rx_commands <= rx_commands + 16'(accepted_count_q);"),
    ("stale_ram_before_first_write",
     "use_ram_1    <= cleared[op0.index];",
     "use_ram_1    <= 1'b1;"),
]


def run_mutant(work, root, original, mutant):
    name, text, faulty = mutant
    if original.count(text) != 1:
        return name, False, "the text to change is not found exactly once"
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    unit = os.path.join(folder, "statistics.sv")
    with open(unit, "w") as out:
        out.write(original.replace(text, faulty))
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wall", "-Wno-fatal",
         os.path.join(root, WAIVERS)] + [os.path.join(root, path) for path in OTHER_SOURCES]
        + [unit, os.path.join(root, BENCH), "--top-module", "stats_bench", "-Mdir", folder,
           "-o", "stats_bench"],
        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if build.returncode != 0:
        return name, False, "does not build"
    run = subprocess.run([os.path.join(folder, "stats_bench"), "+seed=1"], capture_output=True, text=True,
                         timeout=600)
    errors = [line for line in run.stdout.splitlines() if line.startswith("ERROR")]
    if run.returncode == 0 or not errors:
        return name, False, "ESCAPED, the bench passed"
    return name, True, errors[0]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: run_mutants.py <work folder> [mutant name]...")
    work = os.path.abspath(sys.argv[1])
    root = os.getcwd()
    original = open(SOURCE).read()
    chosen = [mutant for mutant in MUTANTS if len(sys.argv) == 2 or mutant[0] in sys.argv[2:]]
    escaped = []

    # build and run three at a time
    with ThreadPoolExecutor(max_workers=3) as pool:
        jobs = [pool.submit(run_mutant, work, root, original, mutant) for mutant in chosen]
        for job in jobs:
            name, caught, detail = job.result()
            print(f"run_mutants: {name}: {'caught, ' if caught else ''}{detail}", flush=True)
            if not caught:
                escaped.append(name)

    print(f"run_mutants: {len(chosen) - len(escaped)} of {len(chosen)} caught", flush=True)
    if escaped:
        print(f"run_mutants: FAIL, not caught: {' '.join(escaped)}", flush=True)
        return 1
    print("run_mutants: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
