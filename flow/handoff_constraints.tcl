source $::env(SCRIPTS_DIR)/load.tcl

# the kit's clock gates pass no rising edge in this timer while ENA or SE is
# held at 1, so in the shift mode the registers behind them would have no
# clock and no say in the mean arrival. a copy of each view with that
# condition taken off the gate's falling arc is read instead.
set liberty_copies $::env(HANDOFF_LIBERTY)
file mkdir $liberty_copies
set mended 0
foreach lib $::env(SLOW_LIB_FILES) {
    if {[file extension $lib] eq ".lib"} {
        set file [open $lib]
        set text [read $file]
        close $file
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
            incr mended
            set lib $liberty_copies/[file tail $lib]
            set file [open $lib w]
            puts -nonewline $file $text
            close $file
        }
    }
    read_liberty $lib
}
if {!$mended} { error "no clock gate view had the held-open condition to take off" }

read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# the mode's constraints set each port delay from the register nearest the
# mean clock arrival of this layout. the timer writes them back with that
# register's clock pin as the reference, so the delivered file needs no
# helper and does not choose again in another session.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
