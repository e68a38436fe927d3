# register enables become clock gates ahead of flop mapping, which the stock
# script offers no hook for, so its dfflibmap call is wrapped here. yosys
# -import in the stock preamble leaves an existing command of that name alone.
yosys -import
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
    clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
    stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
