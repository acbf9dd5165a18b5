# the platform's taps, 25 um apart in every row
source $::env(TAPCELL_TCL)
