Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 27 ps setup uncertainty, ideal clocks and wires estimated from placement. Runs before
the clock tree have no hold, overflow or DRC figures (n/r). Hold after the tree is the worse of
the two corners. The DRC count of ``r10-route`` is the router's after its first iteration,
not a final count. Area is the
standard-cell area without macros. The drop is the estimate at placement at 1.25 times the
estimated power (30 mW of logic and the SRAM estimates), against the specification's 3%.

================  =======  ============  ========  ========  =========  ========  ======  ======  ==========  ==============  ======
Run               Commit   Stage         WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC     Cells   Area (um2)  Drop VDD / VSS  Record
================  =======  ============  ========  ========  =========  ========  ======  ======  ==========  ==============  ======
r01-trial-l4      4dc94ad  synthesis     n/r       n/r       n/r        n/r       n/r     86,667  10,444      n/r             [1]
r02-trial-l2      4dc94ad  synthesis     n/r       n/r       n/r        n/r       n/r     65,203  7,823       n/r             [1]
r03-place-flat    4dc94ad  placement     -230.0    -34.37    n/r        n/r       n/r     71,971  9,241       1.96% / 2.45%   [2]
r04-place-hier    5024373  placement     -89.2     -6.71     n/r        n/r       n/r     72,984  9,402       2.87% / 3.14%   [2]
r05-place-hier    82531f4  placement     -74.7     -1.55     n/r        n/r       n/r     73,280  9,596       2.52% / 2.98%   [2]
r06-place-repair  82531f4  placement     -3.1      -0.008    n/r        n/r       n/r     73,280  9,596       n/r             [2]
r07-place         6436011  placement     -3.1      -0.008    n/r        n/r       n/r     73,282  9,596       2.53% / 2.99%   [3]
r08-cts           6436011  clock tree    -46.3     -0.135    +10.0      n/r       n/r     82,563  10,490      n/r             [4]
r09-grt           6436011  global route  -49.7     -0.147    -129.6     0         n/r     83,136  10,541      n/r             [4]
r10-route         6436011  detail route  n/r       n/r       n/r        0         20,770  83,136  10,541      n/r             [4]
================  =======  ============  ========  ========  =========  ========  ======  ======  ==========  ==============  ======

[1] ``trial-synthesis.rst``, [2] ``placement-timing.rst``, [3] ``place.rst``,
[4] ``backend-first-pass.rst`` (with ``flow/backend.mk`` as in the commit that adds that record).
The project's own checks were each seen to fail on a bad input (``own-checks.rst``).
