r23: the first pass of the slice's detailed route with the new clock routes
===========================================================================

The slice's new flow (runs r18 and r22) is detail-routed once, after every
repair at global route. In r18 the first pass of the detailed router took 56
minutes on eight threads and left 41,670 violations, where r15's took under 7
minutes on thirteen. This run looked for the cause with two passes by hand on
eight threads, each on a copy of a global-route database: the clock rule was
moved to a new one before ``detailed_route`` (``create_ndr -spacing {M1:M3
*1 M4:M6 *2}``, assigned to the 2,914 nets that carried the old rule), and
``flow/detail_route.tcl`` then ran unchanged.

* Pass A: the global routes of r18, rule on M4 to M6 only.
* Pass B: the global routes of r22 (chains stitched along the tree, 2,130
  hold cells instead of 11,424), rule on M4 to M6 only.
* Pass C: the global routes of r22 with the rule taken off every net.

Results
-------

==========================  ===========  ============  ============  ============  ============
First pass                  r15          r18           A             B             C
==========================  ===========  ============  ============  ============  ============
Clock rule                  none         M1 to M6 x2   M4 to M6 x2   M4 to M6 x2   none
Threads                     13           8             8             8             8
Elapsed                     6 min 40 s   56 min 17 s   45 min 15 s   44 min 36 s   13 min 10 s
CPU                         1 h 17 min   7 h 11 min    5 h 47 min    5 h 39 min    1 h 38 min
Peak memory                 17.8 GB      33.4 GB       33.8 GB       32.6 GB       31.9 GB
Violations                  31,878       41,670        37,809        36,279        31,212
Shorts on M4, M5, M6        229, 13, 26  not kept      776, 357, 64  830, 283, 82  245, 80, 57
Spacing on M4, M5, M6       142, 3, 21   not kept      1,318, 549,   1,256, 473,   130, 11, 110
                                                       127           145
Cut spacing on V4, V5       35, 27       not kept      589, 57       500, 68       84, 43
==========================  ===========  ============  ============  ============  ============

The tool's lines of pass B::

    [INFO DRT-0199]   Number of violations = 36279.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing      308      0    789      0   1798      0   1256      0    473      0    145
    Short                0      1   3200    159    980     36    830     63    283     11     82
    [INFO DRT-0267] cpu time = 05:38:50, elapsed time = 00:44:36, memory = 30721.95 (MB), peak = 32611.88 (MB)

Diagnosis
---------

Taking the rule off M1 to M3, where the clock nets above the leaves only drop
to their buffers' pins, saved a fifth of the CPU time and 3,861 violations,
and the flow now sets the rule that way (``clock_ndr_spacing`` in
``flow/slice_settings.tcl``). The 9,300 fewer hold cells of r22 changed the
pass little. With the rule taken off altogether (pass C) the pass took about
r15's CPU time and left r15's count, and the violations on M4 to M6 and
their cuts fell back to r15's level, so the double spacing on M4 to M6, not
the clock layer range from M4, makes the router slow. The clock nets' rule
must therefore change: the next trials are the rule on the few nets at the
root of the tree and its first branches, or on M5 and M6 only, against the
same routes. The flow still sets the rule on M4 to M6.

Not checked
-----------

The later passes. Pass B was stopped in its second pass, and pass C had
finished its first pass when this record was written, so no routed database
of the new flow exists yet, and its routed timing, slews and clock slew, and
its sign-off, are still open. Pass C's routes have no clock rule, so its
clock nets would not be the ones that the flow asks for.
