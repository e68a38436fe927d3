# SLVT is kept out of mapping and left to the Vt swap of timing repair, which
# takes it only where a path fails. mapped freely, the first synthesis came
# out at 29% SLVT before any repair, against the limit of 32%.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"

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
