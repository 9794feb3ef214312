r09: first global and detailed route
====================================

The tree of run r08 was carried on to routing to see what closure will need.
Because repair after the tree had not converged in r08, this pass ran the
clock-tree repair and global-route stages without ``repair_timing`` (copies
of the two scripts with those lines removed, electrical repair kept), then
the committed detailed-routing stage with ten threads. The committed stages
keep their setup and hold repair.

Global routing on M2 to M7 ended without overflow, at 34% use::

    Total          5541590       1896868           34.23%             0 /  0 /  0
    after global route: max worst -352.7 ps, total -313286.0 ps
    after global route: min worst -313.7 ps, total -669683.1 ps

The first call of detailed routing stopped at once, because this router takes
its layers only from ``set_routing_layers`` (``DRT-0509 -bottom_routing_layer
is deprecated``), and the stage was corrected. Its first iteration then took
48 minutes on ten threads and 42 GB, and left many violations::

    [INFO DRT-0199]   Number of violations = 51402.
    [INFO DRT-0267] cpu time = 07:22:31, elapsed time = 00:47:44, memory = 39488.88 (MB), peak = 41658.67 (MB)

The second iteration had reached 10% after several minutes and was stopped,
since it could not end in the time that was left and its 42 GB were needed
for the scan shift simulations. No routed database, GDS or sign-off report
came from this pass. Hold repair,
which r08 showed would add well over 11,000 buffers with this tree, was not
run, so the pass also says nothing yet about the final cell count.

What closure needs, from r08 and this pass: a clock tree whose gated and free
branches are balanced without long delay chains and whose root-gate enables
do not cross the die, scan chains ordered by clock branch, and a detailed
route that fits the time and memory of a run (the 51,402 violations of the
first iteration are to be read by layer and rule before the next attempt,
with the cell density and the pin access of the reorder-buffer row as the
first suspects).
