r02: testbench and mutants on the RTL
=====================================

``make bench`` and ``signoff run signoff/jasper_rop.toml --only
lock,design,bench`` on commit 5dd2d90: every run passes. The workload printed
``FIGURE depth_rate 1.0000`` at first, because ``PERF_DEPTH_k`` counted
pixels. The specification counts samples, so the counter now adds four for
each pixel pulse, and the run prints 4.0.

``signoff run signoff/jasper_rop.toml --only mutants -j 4`` then passed both
bars in 1,684 s, with ten survivors. Three were answered by a rate check in
the workload and a new run of resident tiles (commit f9b7341); the other seven
change no specified port behaviour and are listed in doc/verification.rst.
The full mutant draw has not been run again since.

============  ==========================  ===================
Figure        Specification               Measured
============  ==========================  ===================
quad_rate     1.0                         1.0000
fragment_rate 1.0 per slice               1.0000
depth_rate    4.0 per slice               4.0000
============  ==========================  ===================
