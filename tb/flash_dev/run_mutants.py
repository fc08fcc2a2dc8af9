#!/usr/bin/env python3
# Flash bench against faulty windows

import os
import subprocess
import sys

SOURCE = "rtl/host/flash_window.sv"
BENCH = ["tb/flash_dev/spi_nor_model.sv", "tb/flash_dev/flash_bench.sv"]
WAIVERS = "tb/flash_dev/lint.vlt"

# name, text in the window, faulty text
MUTANTS = [
    ("golden_bit_22",
     "|| flash_address[23] ||",
     "|| flash_address[22] ||"),
    ("erase_without_address",
     "(!new_with_address || flash_address[23]",
     "(flash_address[23]"),
    ("write_status_passed",
     "OP_READ, OP_READ_STATUS1, OP_READ_STATUS2, OP_WRITE_ENABLE, OP_READ_ID:",
     "8'h01, OP_READ, OP_READ_STATUS1, OP_READ_STATUS2, OP_WRITE_ENABLE, OP_READ_ID:"),
    ("sixty_five_words",
     "new_words <= MAX_WORDS",
     "new_words <= MAX_WORDS + 1'b1"),
    ("protection_not_required",
     " || !protection_confirmed)",
     ")"),
    ("top_bottom_ignored",
     "status1_ok <= received[6:2] == STATUS1_PROTECTED;",
     "status1_ok <= received[4:2] == STATUS1_PROTECTED[2:0];"),
    ("complement_ignored",
     "status2_ok <= !received[6];",
     "status2_ok <= 1'b1;"),
    ("sample_after_falling_edge",
     "always_ff @(posedge clk) input_bit <= flash_io_in[1];",
     "always_ff @(posedge clk) if (phase == 2'd0) input_bit <= flash_io_in[1];"),
    ("bytes_not_swapped",
     "transmit <= to_flash ? swap_bytes(buffer_q) : '1;",
     "transmit <= to_flash ? buffer_q : '1;"),
    ("address_written_while_busy",
     "if (write_address_reg && !busy)",
     "if (write_address_reg)"),
    ("buffer_readable_while_busy",
     "read_from_buffer <= read_buffer && !busy;",
     "read_from_buffer <= read_buffer;"),
    ("buffer_written_in_reset",
     "assign write_buffer      = write_en && !rst &&",
     "assign write_buffer      = write_en &&"),
    ("confirmation_kept_over_reset",
     "      status1_ok  <= 1'b0;\n      status2_ok  <= 1'b0;\n",
     ""),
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
        window = os.path.join(folder, "flash_window.sv")
        with open(window, "w") as out:
            out.write(original.replace(text, faulty))
        print(f"run_mutants: {name}: building", flush=True)
        build = subprocess.run(
            ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-j", "2", "-Wall", "-Wno-fatal",
             os.path.join(root, WAIVERS), window] + [os.path.join(root, path) for path in BENCH]
            + ["--top-module", "flash_bench", "-Mdir", folder, "-o", "flash_bench"],
            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if build.returncode != 0:
            print(f"run_mutants: {name}: does not build", flush=True)
            escaped.append(name)
            continue
        try:
            run = subprocess.run([os.path.join(folder, "flash_bench"), "+seed=1"], capture_output=True, text=True,
                                 timeout=600)
        except subprocess.TimeoutExpired:
            print(f"run_mutants: {name}: the bench timed out", flush=True)
            escaped.append(name)
            continue
        errors = [line for line in (run.stdout + run.stderr).splitlines()
                  if line.startswith("ERROR") or line.startswith("%Error")]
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
