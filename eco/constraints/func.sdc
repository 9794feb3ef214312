# quinault_sqp ECO revision, functional mode (ps, fF)

# Base constraints
# Every clock, exception, derate, driver, load and budget is the base's. The two interfaces below
# are budgeted again with the same clock and reference pin, which replaces the base's delay.
source [file join [file dirname [file normalize [info script]]] .. .. flow constraints func.sdc]

# Completion stream
port_budget 550 {cpl_valid cpl_ready cpl_data[*] cpl_tag[*] cpl_last cpl_err}

# Host read request
port_budget 500 {rdreq_valid rdreq_ready rdreq_addr[*] rdreq_len[*] rdreq_tag[*]}
