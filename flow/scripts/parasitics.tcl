# Parasitics of a stage on a routed database, from the extraction of the last stage before it:
# placement estimates for every net first, then the SPEF's figures for each net that it annotates
# at both corners, then a placement estimate for each net without wires (estimate_unwired,
# useful_skew.tcl).
#
# On these parasitics, once a cell's master has been swapped through the database (swapMaster),
# OpenROAD's repair_timing and insert_buffer stop with EST-0104, "inconsistent parasitics state",
# until the parasitics are set again; a swap can also leave the cell's output net without
# parasitics (review Z1). A buffer inserted by insert_buffer earlier in the same session clears
# the state, and swaps made after it are accepted. A stage that swaps masters and then repairs
# calls stage_parasitics in between. The flow test parasitics-state-cases runs these orders on a
# small routed design.
proc stage_parasitics {spef} {
    estimate_parasitics -placement
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    estimate_unwired
}
