# Libraries, constraints and the flow's procedures for the parasitics state cases
set flow_dir [file normalize [file join [file dirname [info script]] .. ..]]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1
suppress_message STA 1212
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {L SL} {
        foreach group {INVBUF SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
}
proc constraints {} {
    create_clock -name clk -period 1000 [get_ports clk]
    set_input_delay 0 -clock clk [get_ports d]
    set_output_delay 0 -clock clk [get_ports q]
    set_propagated_clock [all_clocks]
}
source $flow_dir/scripts/useful_skew.tcl
source $flow_dir/scripts/parasitics.tcl
