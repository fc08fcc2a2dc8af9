`verilator_config

lint_off -rule PINCONNECTEMPTY -file "*rtl/link/*"
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/policer_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/policer_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/link/link_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/rx_link_framer.sv" -match "*header'*"
// result headers carry only the low 11 bits of the taken count
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/tx_link.sv" -match "*'tx_taken'*"
// rx_rst loads the rx copy of power-on reset as data
lint_off -rule SYNCASYNCNET -file "*rtl/link/rx_link.sv" -match "*'rx_link.rx_por'*"
lint_off -file "*/yosys/ecp5/cells_bb.v"
