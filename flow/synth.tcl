# register enables become clock gates ahead of flop mapping, which the stock
# script offers no hook for, so its dfflibmap call is wrapped here. yosys
# -import in the stock preamble leaves an existing command of that name alone.
yosys -import
rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
    clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE
    stock_dfflibmap {*}$args
}

# arrays of pipeline registers become one register per word right after the
# hierarchy is read. the stock memory passes would first merge a delay
# line's words into one wide word, whose bits then lose the names that the
# RTL gives them (row_delay[0][N] for row_delay[S][B]).
rename hierarchy stock_hierarchy
proc hierarchy {args} {
    stock_hierarchy {*}$args
    if {"-check" ni $args} return
    yosys proc
    memory_collect
    memory_map
    opt_clean
}

source $::env(SCRIPTS_DIR)/synth.tcl
