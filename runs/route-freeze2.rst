Detailed routing of the frozen design (run freeze-2)
====================================================

``make final`` on commit bc72bcf, in one pass from synthesis: 75 minutes to the end of global
routing, then detailed routing on 8 threads. Global routing had no overflow (freeze-1, the same
settings: 44% use of M2, 41% of M3, 26% of M4, 12% of M5 and M6, 1.4% of M7). The router's
markers after each pass::

    [INFO DRT-0199]   Number of violations = 19750.
    [INFO DRT-0199]   Number of violations = 2902.
    [INFO DRT-0199]   Number of violations = 2169.
    [INFO DRT-0199]   Number of violations = 119.
    [INFO DRT-0199]   Number of violations = 29.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer          M3
    Metal Spacing        1

Wire length was 364,863 um, of it 148,860 on M3, 83,248 on M4 and 2,107 on M7. One M3 spacing
marker was left after the seventh pass, and the router was in its stubborn-tile passes, about
five minutes each, when the working session ended, 135 minutes into detailed routing. The run
was stopped there, so it wrote no routed database, and nothing after routing (fill, extraction,
the final report, GDS, sign-off) has been run on the frozen design.

The passes took long: 33 minutes for the second one while another run routed beside it. The
first pass ran alone and took 20 minutes. A rebuild from a clean checkout therefore takes
three hours or more. Where the last marker lies was not read, because the router writes its
report only at the end. The next run should set a limit on the router's passes and finish the
last markers in a scripted ECO on the routed database, rather than leave the router's own
stubborn-tile passes to run on.
