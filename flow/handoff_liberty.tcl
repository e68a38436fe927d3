# the kit's clock gates pass no rising edge in this timer while ENA or SE is
# held at 1, so in the shift mode the registers behind them would have no
# clock: no timing, no say in the mean arrival, and no port delay where the
# reference register is one of them. each view that has the held-open
# condition on the gate's falling arc is read from a copy without it, made
# at run time in the folder HANDOFF_LIBERTY. the other views are read as
# the kit has them.
proc read_handoff_liberty {} {
    set copies $::env(HANDOFF_LIBERTY)
    file mkdir $copies
    set mended 0
    foreach lib $::env(SLOW_LIB_FILES) {
        if {[file extension $lib] eq ".lib"} {
            set file [open $lib]
            set text [read $file]
            close $file
            if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
                incr mended
                set lib $copies/[file tail $lib]
                set file [open $lib w]
                puts -nonewline $file $text
                close $file
            }
        }
        read_liberty $lib
    }
    if {!$mended} { error "no clock gate view had the held-open condition to take off" }
}
