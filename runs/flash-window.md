# Flash window, out of context

The run synthesized `flash_window` alone with `synth_ecp5 -nowidelut` and placed and routed it
with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context` and `flow/ooc_core.sdc`, a
120 MHz target that leaves a third of margin over the 90 MHz core clock. The sources were the
working tree on top of 431843f, and the command was `make flash-ooc`. The unit bench
(`make flash-test`, seeds 1 and 2) and `make flash-mutants` (13 of 13 caught) passed on the same
sources.

| Seed | LUT4 (yosys) | TRELLIS_COMB | FF | EBR | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|---|---|
| 1 | 336 | 380 | 157 | 1 | 151.9 | 120 |
| 2 | 336 | 380 | 157 | 1 | 144.2 | 120 |

The page buffer of 64 words of 32 bits maps to one DP16KD in its 36-bit pseudo dual-port mode. The
sequencer owns both ports while a command runs and the host owns them otherwise, and the sequencer
never reads and writes the buffer in one command. The memory is therefore marked `no_rw_check`, so
yosys leaves out the bypass it would otherwise build for a read and a write of one word in one
cycle. A simulation check in the window reports such a collision, and `make flash-test` shows it
firing on a bench run (`+collide=1`) that writes and reads word 3 in one cycle. Synthesis alone,
same sources otherwise:

| Buffer attributes | LUT4 | FF | EBR |
|---|---|---|---|
| `ram_style = "block"` | 355 | 229 | 1 |
| `ram_style = "block", no_rw_check` | 336 | 157 | 1 |

The worst path on both seeds starts at the buffer's read port, which has no output register, and
ends at the transmit shift register through two LUT levels. Seed 2 is shown.

```
Info: Critical path report for clock 'clk' (posedge -> posedge):
Info:   clk-to-q  4.26  4.26 Source buffer.0.0.DOB3
Info:    routing  1.81  6.07 Net buffer_q[21] (37,22) -> (36,2)
Info:      logic  0.18  6.25 Source status1_ok_LUT4_C_D_LUT4_A_Z_LUT4_Z_15_D_LUT4_Z_2.F
Info:    routing  0.38  6.64 Net status1_ok_LUT4_C_D_LUT4_A_Z_LUT4_Z_15_D[1] (36,2) -> (36,2)
Info:      logic  0.18  6.82 Source status1_ok_LUT4_C_D_LUT4_A_Z_LUT4_Z_15.F
Info:    routing  0.12  6.93 Net status1_ok_LUT4_C_D_LUT4_A_Z[13] (36,2) -> (36,2)
Info:      setup  0.00  6.93 Source transmit_TRELLIS_FF_Q_12.DI
Info: 4.62 ns logic, 2.31 ns routing
Info: Max frequency for clock 'clk': 144.22 MHz (PASS at 120.00 MHz)
```

The unit meets its target with at least 1.4 ns in hand, so nothing was changed after this run. If
the full device takes that back, the next step is the EBR output register. The sequencer loads a
buffer word three cycles after it reads it and can take the extra cycle, but host reads of
FLASH_BUFFER would then answer a cycle later, which changes the port to the register decode.

Not run here: the unit inside the whole image, and any timing of the flash pins. nextpnr does not
report the path through USRMCLK, so the pin timing rests on the assumed budget in the Configuration
flash document, section Pin timing.
