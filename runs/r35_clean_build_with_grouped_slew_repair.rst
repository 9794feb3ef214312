r35: the flow from an empty build folder, with the grouped slew repair
=====================================================================

Run r34's build folder was lost with its machine, so this run starts the
flow again with ``make gds FLOW_THREADS=12`` from an empty build folder on a
new machine of the same kind, on the frozen RTL of c7ff23f. Every stage is
built by make from committed files. It is a development build, not a
clean-checkout sign-off run. The fix stage is the new one of 8113758 to
9522478, which splits a slow net's loads among buffers.

Same figures as runs r31 and r32
--------------------------------

The stages repeat r31's figures to the last digit, on a machine with
another processor, so the flow is deterministic at a pinned thread count
and this run is expected to retrace r31 to r34 up to the fix stage::

    synthesis            107,239 cells (98,137 without buffers and ties)
    after the tree:      max worst -616.3 ps, total -118653.8 ps
                         min worst -134.3 ps
    after tree repair:   max worst -141.4 ps, total -34092.6 ps
                         min worst -30.4 ps

The new machine is faster. Synthesis to the placed database took 25
minutes, and the tree 4 minutes.

Slew repair on the placed database
----------------------------------

Before the routed database existed, the fix stage's slew repair was tried
on this run's placed database with placement estimates (a probe outside
the flow, two threads). At the stage's target of 272 ps it buffered 30 nets
in 13 s, and legalisation moved the buffers by at most 0.7 um, with no load
over 30.5 um from its buffer. With the target lowered to 192 ps, so that
many nets took part, it first stacked one buffer a pass in front of a
driver that is slow with any load (``_007046_``, eight passes), which
review row Z55 records. With the guard against that it added 356 buffers
in 19 s, moved by at most 1.1 um. The nets left over the target were clock
nets, which the placed database has not yet buffered, and drivers slow
with any load.

Where it stopped
----------------

The global-route stage repeated r31's figures as well (-109.4 ps at SS
before its repair, -80.6 ps and -1165.8 ps of total after it, hold +5.5
ps), and its database was written 2 h 22 min after the start. The detailed
route was still running when the session ended, and the build folder was
lost with the machine, so nothing after the global route was recorded and
the fix stage has not run on a layout. Run r36 starts again with one route
after the detailed route.
