r37: the band stage after the parasitics mend
=============================================

This run goes on from run r36's build folder with ``make signoff
FLOW_THREADS=12``, on the flow of 8a27912, whose band stage and closing ECO
set their parasitics again between their master swaps and their hold repair
(review Z69). The RTL is that of c7ff23f. make kept synthesis to route
repair from run r36, since their inputs' content had not changed, and
reran the closing ECO, whose script had. It is a development build, not a
clean-checkout sign-off run. The figures below were read from the stage
logs while the run went on; the build folder was lost with its machine
after the session, so the logs, the databases and a layout picture of this
run are not kept.

The closing ECO
---------------

The closing ECO ran from 20:04 to 20:12. Its hold repair now follows
``stage_parasitics``::

    hold repair after stage_parasitics: 189 endpoints, 122 hold buffers,
                                        min worst +0.2 ps
    end of the closing ECO:             setup worst +0.1 ps
                                        hold worst -15.0 ps
                                        3,627 nets without wires

Both figures are on the passed-on extraction with placement estimates for
the changed nets.

The trim
--------

The trim ran from 20:12 to 21:44, with a CI run beside it from 20:30 to
21:00::

    before the trim of route_eco:  setup worst -39.7 ps, total -124.6 ps
                                   hold worst -13.4 ps
    band swaps:                    port registers from 88.1 to 75.1 ps
    pass 1, 23 swapped:            setup worst -13.4 ps, total -49.2 ps
    pass 2, 3 swapped:             setup worst 0.0 ps, total 0.0 ps
    pass 3, 0 swapped
    after the trim's read of the extraction:
                                   setup worst -28.7 ps, total -141.3 ps
                                   hold worst -24.8 ps, total -470.6 ps
                                   40 drivers without annotation

The closing ECO's last figures and the trim's first disagree again (review
Z67), and so do the trim's trial figures and its figures after it reads
the extraction again (Z1).

The band stage
--------------

The band stage ran from 21:44 to 22:02 and passed its hold repair, the step
that stopped on EST-0104 before the mend::

    band cells:                 8 swaps kept (such as clkbuf_2_3__f__102215_,
                                BUFx12f to BUFx4)
    port registers:             0 of 1,846 over 50 ps, worst 45.9 ps
    after the band cells:       setup worst -28.7 ps, hold worst -24.8 ps
    hold repair:                521 endpoints, 127 hold buffers inserted
                                (333 band cells in all), hold worst +12.0 ps
    after it:                   setup worst -28.7 ps, total -447.4 ps
                                4,258 nets without wires, left to the fix
                                stage's route

No EST-0104 or other error was printed.

The fix stage
-------------

The fix stage started at 22:02::

    after the band stage:   setup worst -40.2 ps, below the 6 ps margin
                            hold worst +8.0 ps
    slew pass 1:            44 nets, 49 buffers
    hold repair:            32 endpoints, 35 hold buffers, hold +12.0 ps
    to route:               84 cells changed, 4,419 nets

Its route session started at 22:07. At 22:43 the detailed route's first
iteration ended with 48,023 violations, at 41.8 GB. The session ended
during the next iterations, and whether the route converged is not known.

Not run
-------

The rest of the fix stage, its trim, the final stage, the GDS, the ECO
revision and every sign-off check. The setup figures on estimates before the
one route (-28.7 ps after the band stage, -40.2 ps as the fix stage reads
it) are worse than any stage before the route had left them in runs r31 to
r34, and whether the fix stage's route and swaps recover them is open.
