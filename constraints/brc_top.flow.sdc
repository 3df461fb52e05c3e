# Top, layout flow (ps, fF)

# The timing views are written without drivers and derates, which the chip
# applies to the views itself. The flow needs both for repair.
set here [file dirname [info script]]
source [file join $here brc_top.views.sdc]
source [file join $here brc_top.context.sdc]
