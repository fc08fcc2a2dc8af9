`verilator_config
// The shared package serves every unit, so most of its constants are unused here.
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/policer_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/policer_pkg.sv" -match "*product*"

// the mailboxes' update strobes are not needed, because the counts are running totals
lint_off -rule PINCONNECTEMPTY -file "*rtl/core/statistics.sv" -match "*dst_update*"

// The bench keeps its reference with blocking writes on the clock edges and drives the unit with
// nonblocking ones, so both see the values from before the edge.
lint_off -rule BLKSEQ -file "*tb/stats_dev/stats_bench.sv"
lint_off -rule PROCASSINIT -file "*tb/stats_dev/stats_bench.sv"
lint_off -rule SYNCASYNCNET -file "*tb/stats_dev/stats_bench.sv"
