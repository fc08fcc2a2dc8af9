`verilator_config
// Only IO1 is an input in single-bit SPI mode, and the other three pins are read back nowhere.
lint_off -rule UNUSEDSIGNAL -file "*rtl/host/flash_window.sv" -match "*flash_io_in*"

// The bench and the flash model are event-driven and keep their state in blocking writes.
lint_off -rule BLKSEQ -file "*tb/flash_dev/*"
lint_off -rule PROCASSINIT -file "*tb/flash_dev/*"
lint_off -rule UNUSEDSIGNAL -file "*tb/flash_dev/*"
