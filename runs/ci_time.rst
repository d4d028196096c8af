CI time with branches side by side
==================================

CI ran about 53 minutes when its layout chain ran serially and the throughput
builds came last. ``make ci`` now runs eight branches under one make, each
into its own log in ``build/ci``, ordered by what each reads and sized so that
no phase asks for more than the machine's 15 cores:

- function: sign-off's lock, design, bench and mutant checks at both levels
  (``-j 3``), then the four-state bench runs.
- checks: the self-tests of every own check, the protocol models and their
  self-test, and the throughput builds and runs at ``DEPTH`` 3 and 8.
- tile (4 threads), then the top's placement and the rest of the top (8
  threads each), at the thread counts that made the layouts of record.
- tile checks, once the tile and the checks branch are done: the tile's early
  sign-off and floorplan checks, its equivalence and timing, and the RTL and
  tile simulations.
- placed-top checks, once the top is placed: early sign-off, floorplan checks
  and the clamp simulation on the placed netlist.
- final checks, once the top is done: equivalence, the measurements (flat
  timing in every mode among them) and the netlist simulations.

A branch that fails, or never runs, fails ``make ci``, which then prints the
last lines of that branch's log.

Clean clone of 511c10e with an empty HOME (``.ci/run``, which installs
rumur and python3 where they are missing):

=============  ==========  ==============
Branch         Time (s)    Ended
=============  ==========  ==============
tile           465         14:39:53
top placement  33          14:40:26
top            436         14:47:42
function       1,936       15:04:24
checks         2,183       15:08:31
tile checks    171         15:11:22
placed checks  111         15:13:13
final checks   67          15:14:20
=============  ==========  ==============

All eight passed, and ``make ci`` took 2,532 s (42 minutes, 42 min 13 s for
``.ci/run``). A second clean clone, of 091f6ce, with the flat timing of every mode in the
final checks, passed every branch in 2,395 s (40 minutes; function 1,960 s,
checks 1,976 s, tile 515 s, top 447 s, final checks 163 s), and both layouts
came out identical to those of record (the same DEF files). The checks branch is now the longest: its two throughput
builds take most of its 36 minutes, and the tile and top checks wait for it.
Both layouts are done after 16 minutes.

Ten branches
------------

``make ci`` now runs ten branches (``scripts/ci.mk`` of 9362cd9 and d19ac4e):
the function checks of each level side by side (the top's at ``-j 3``), the
throughput builds side by side and compiled without optimization (the same
flits per cycle, in about a minute a build in place of 14), the self-tests,
models, four-state runs and the bench's listed misses in the checks branch,
the tile's checks as soon as the tile and its function checks are done, and
the placed and final top checks as before. No phase asks for more than 15
cores.

Clean clone of b3f9c0f with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in the environment (``.ci/run``, which installed
rumur on this machine):

=============  ==========  ==========  ==============
Branch         Time (s)    CPU (s)     Ended
=============  ==========  ==========  ==============
throughput     139         280         21:29:26
tile           512         1,237       21:35:39
top placement  32          83          21:36:11
checks         479         933         21:37:25
function tile  512         1,324       21:37:58
tile checks    211         510         21:41:29
top            451         1,673       21:43:42
placed checks  157         307         21:44:06
final checks   166         724         21:46:52
function top   1,421       3,740       21:50:48
=============  ==========  ==========  ==============

All ten passed, and ``.ci/run`` took 1,426 s (23 min 46 s, the package
install included), against the aim of 30 minutes. Both layouts came out
identical to those of record (the same DEF files). The top's function
checks (sign-off's bench and mutants) are now the longest branch; the layout
chain and its checks end four minutes before them.

Not done
--------

- Before the ten branches, the 30-minute aim was not met (42 and 40
  minutes above).
- Each figure above is for one run. A flat timing run and a tile drop run
  shared the machine for part of it. The placement branch took 33 s because
  the top's synthesis, floorplan and placement take 8, 4 and 19 s, not
  because a stage was skipped.

On the top with its chains ordered on the tree
----------------------------------------------

A clean clone of d28e40b ran ``.ci/run`` with an empty HOME in 1,359 s
(23 minutes; ``CI took 1358 s``, ``CI PASS``). Every one of the ten branches
passed; the longest was ``function_top`` (1,358 s), and ``final_checks``
(170 s) now includes the scan-link check on the rebuilt top.

With the AND2 break in the top's equivalence self-test
------------------------------------------------------

A clean clone of 24bdf0e ran ``.ci/run`` with an empty HOME and only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment in 1,409 s (23 minutes;
``CI took 1409 s``, ``CI PASS``). All ten branches passed; the longest was
``function_top`` (1,409 s). ``final_checks`` (182 s) changed the top's first
AND2 to OR2 (``_38089_``) and the proof ended in a difference (exit 1). Both
final DEFs were identical to those of record.

With the claim ECO
------------------

CI gained two branches: ``eco`` (the ECO on the rebuilt tile through detailed
routing, its own setup gate, both equivalence proofs and their self-tests) and
``eco_function`` (sign-off's lock, design and bench checks on the two ECO
configurations, the ECO's throughput and its function self-tests). A clean
clone of e492a1c ran ``.ci/run`` with an empty HOME and only PATH, FLOW_HOME,
PDK_ROOT and PYTHON_EXE in the environment in 1,408 s (``CI took 1408 s``,
``CI PASS``):

=============  ==========  ==========  ==============
Branch         Time (s)    CPU (s)     Ended
=============  ==========  ==========  ==============
throughput     122         240         07:31:01
tile           431         1,041       07:36:10
top placement  31          72          07:36:41
function tile  463         1,170       07:38:44
checks         527         1,218       07:39:48
tile checks    159         376         07:42:27
top            364         1,167       07:42:45
placed checks  129         244         07:44:36
eco            203         462         07:45:50
final checks   170         711         07:47:26
function top   1,333       3,529       07:51:12
eco function   823         1,579       07:52:27
=============  ==========  ==========  ==============

All twelve passed. The longest branch is still ``function_top``; the ECO's
function branch ends a minute after it. Two phases ask for 18 cores (the
phase table in ``scripts/ci.mk``), which the times above include.

A second clean clone, of 5979a6d, with the release 1.2 records and the ECO's
mended top target, ran ``.ci/run`` in 1,919 s (``CI took 1919 s``, ``CI
PASS``), every one of the twelve branches passing, while ``make release``
shared the machine for 24 of its 32 minutes; the longest branch was again
``function_top`` (1,586 s).

Release 1.3
-----------

``make ci`` has ten branches again: the ECO's two left with the ECO stage,
the function branches take coverage too, the checks branch gained the enable
proof, the reset watch and release 1.2's bench figures, the tile checks the
gate judgement on the first tree and its self-test, and the final checks the
top's gate judgement. A whole ``.ci/run`` on a clean clone of release 1.3 was
not made. The new and changed targets ran one by one in a worktree on the
same layouts and passed: ``ci-selftest``, ``model-selftest model-ci``,
``ci-four-state``, ``ci-bench-misses``, ``ci-bench-figures``,
``gate-proof gate-proof-selftest``, ``gate-paths-tile gate-paths-top
gate-paths-selftest``, ``ci-early``, ``ci-floorplan``, ``equiv-ci``,
``measure-ci`` and ``netsim-ci``. The function branches' checks are part of
the whole runs of ``make signoff`` (``runs/signoff_clean_1_3.rst``).

Release 1.4
-----------

``.ci/run`` was not run on a clean clone of release 1.4. Its new and changed
targets ran one by one on the same RTL and layouts: the throughput branch
(``ci-throughput``, with the packets runs at both depths, DEPTH 3 OPEN as
listed), the self-tests (``ci-selftest``, with the drop stand-in's own power
cases), the gate enable proof, the top's function checks (``ci-function-top``,
mutants OPEN at 80% as listed), the core reset and starved header runs with
their self-tests and the models (``model-ci``, 9 min 33 s), the early
sign-off, floorplan and tile checks (``ci-early``, ``ci-floorplan``,
``ci-tile-checks``), and the equivalence, measurement and netlist simulation
checks within release 1.4's ``make signoff`` (run signoff_clean_1_4). The
checks branch gains the core reset and starved header runs and the allocator
model's new size. How long the whole of CI takes with them was not measured.
