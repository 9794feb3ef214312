r36: one route after the detailed route
=======================================

This run builds the RTL of c7ff23f with ``make gds FLOW_THREADS=12`` from an
empty build folder, on a machine of the same kind as run r35's, with the
flow of 13730e6. Up to the detailed route the stages are those of runs r31
and r35. After it, route repair, the closing ECO, the trim and the band
stage edit on the detailed route's extraction and leave their changed nets
unwired, and the fix stage routes them with its own slew and hold repair in
one whole-die route from the guides. It is a development build, not a
clean-checkout sign-off run.

Not run
-------

This record is written while the run goes on, and says how far it got.
