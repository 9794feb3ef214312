# quinault_sqp timing views: the functional constraints without the port driver (ps, fF)

# write_timing_model counts an input's driving cell into every arc from that port, and the chip
# places its own driver there, so set_driving_cell is skipped while the functional SDC is read.
# A session may name the revision's functional SDC in ::views_functional_sdc.
set views_dir [file dirname [file normalize [info script]]]
if {![info exists ::views_functional_sdc]} {
    set ::views_functional_sdc [file join $views_dir func.sdc]
}
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source $::views_functional_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
