CI time
=======

CI (``.ci/run``) runs the checks of ``make test`` in groups (``ci.mk``),
each a make of its own with its log in ``build/ci_logs``, side by side on a
machine of 15 cores, and must finish within 20 minutes. Each group runs on
processors of its own, and the groups that run at once never hold more
processors than ``nproc`` gives. CI now also runs the bite checks of the
four patched benches and a check that every target of ``make test`` is in
exactly one group.

Every trial below ran on a clean clone of the branch with an empty
``build/``, environment and HOME
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= bash .ci/run``). The
machine was shared with other layout and sign-off runs during each trial, so
the load at the start and end and what else ran are given with it.

Processors
----------

``.ci/run`` reads ``nproc`` when it starts and hands each group a set of
processors, bound with ``taskset``. A group's count is either fixed or a
share of ``nproc``:

.. list-table::
   :header-rows: 1

   * - Group
     - Processors
     - Why
   * - ``function-assens_kse``
     - 40% of ``nproc`` (6 of 15), its ``FUNCTION_CORES``
     - one mutant a processor
   * - ``function-kse_partition``
     - 27% of ``nproc`` (4 of 15), its ``FUNCTION_CORES``
     - one mutant a processor
   * - the four bite groups
     - 2
     - one simulator run at a time
   * - ``shared``
     - 1
     - scripts on one thread
   * - every other group
     - 4
     - the thread pins of its rules (layout, timer, sign-off ``-j 4``)

A group starts once the groups that it waits for have passed and its count
of processors is free, and it gives them back when it ends. The table in
``.ci/run`` is in order of priority. A count above ``nproc`` is cut to
``nproc``, so CI also runs on a smaller machine, with fewer groups at once.
``make ci-run-test`` runs the entry on a stand-in make that holds every
processor of its group and fails where another group holds one, on every
processor that it may use and on three of them.

The groups are bound rather than only counted, because the simulator builds
each bench on as many threads as there are processors it may use, and the
rules pin only its simulation threads. Four runs of ECO 1's bench (smoke,
random2, errors, workload) took the same time bound to two processors and
about a third of the processor time:

.. list-table::
   :header-rows: 1

   * - Simulator run
     - Wall time
     - Processor time
   * - unbound, on a machine of 15 cores
     - 4.59 s
     - 21.7 s
   * - bound to two processors
     - 4.47 s
     - 7.8 s

In the trial of ``e18c618`` the groups ran unbound, and the load average
had a median of 18.5 and a peak of 22.3 on the 15 cores.

Bench bite checks
-----------------

The bite checks run the patched bench of each ECO or derivative on every
run of its patched copy and of each mutant, on the simulator, and the tests
show each check fail on a mutant that changes nothing, a patch that does
not apply, a mutant that does not compile and a missing simulator. Each
pair is a group of its own, after ``shared``, which now also builds the
patched copies of ECO 2 and both derivatives so that no two groups write
them at once. All four run in CI. Their times in the second trial:

.. list-table::
   :header-rows: 1

   * - Group (targets)
     - Copies
     - Result
     - Seconds
   * - ``eco1-bite`` (``eco1-bench-bite``, ``-test``)
     - 7
     - 6 of 6 mutants caught
     - 92
   * - ``eco2-bite`` (``eco2-bench-bite``, ``-test``)
     - 11
     - 10 of 10 mutants caught
     - 153
   * - ``rows2-bite`` (``rows2-bench-bite``, ``-test``)
     - 12
     - 11 of 11 mutants caught
     - 127
   * - ``onebuffer-bite`` (``onebuffer-bench-bite``, ``-test``)
     - 9
     - 8 of 8 mutants caught
     - 147

Each count of mutants includes the copy with the RTL patch of the ECO or
derivative reversed: release 1.1's RTL for ECO 1, the base's for ECO 2 and
ECO 2's for both derivatives. The one-buffer check has its new mutant
``ready_freed_late`` from main, which it caught in 6 of 12 runs.

Group check
-----------

``make ci-groups-check`` (``scripts/check_ci_groups.py``, in the
``checks`` group) reads make's own database (``make -qp __none__``) and
takes the prerequisites of ``test`` apart: each group target ``ci-NAME`` of
``CI_GROUPS``, and each aggregate (a phony target named ``*-ci`` without a
recipe: ``grade-ci``, ``rows2-ci``, ``onebuffer-ci``), is replaced by its
own prerequisites. ``make test`` names ``grade-ci`` and ``rows2-ci`` beside
its groups for this, and ``derivatives/onebuffer.mk`` adds
``onebuffer-ci``. Every target so found must be in exactly one group, a
group that names an aggregate (``CI_ONEBUFFER := onebuffer-ci``) holding
each of its targets once. Every aggregate must be reached from ``test``,
and the table of ``.ci/run``, read as text, must run every group of
``CI_GROUPS`` and nothing else. The check passes with 81 targets in 16
groups. On release 1.6's files, with ``grade-ci`` and ``rows2-ci`` added to
``test``, it fails on the eight targets of ``onebuffer-ci``, which no group
held, since ``.ci/run`` ran the aggregate on its own, and on the older
table, whose rows have no processor column.

``make ci-groups-check-test`` shows the check pass on the project's files
and fail on seven bad inputs: a
target left out of its group, a target in two groups, a target of ``test``
in no group, an aggregate outside ``test``, a group missing from the
entry's table, a row of the table without its processor column, and make
files that do not parse. With ``spare-check-test`` left out of
``CI_GRADE_PLACE`` it reports:

.. code-block:: none

   ci groups: 16 groups, 81 targets of make test, aggregates grade-ci, onebuffer-ci, rows2-ci
   ci groups: .ci/run runs 16 groups
   ci groups: spare-check-test (from grade-ci) is in no group
   CI GROUPS FAIL: 1 problem

Results
-------

The load average was sampled every five seconds from ``/proc/loadavg``
(``build/ci_logs/load.txt``), with the running threads of CI's own
processes beside it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Load average, start and end
     - Load average, median and peak
     - Time
   * - every target alone, in the old order
     - ``6d9077b``
     - 0.01, 9.04
     - not taken
     - 1,708 s (28.5 min)
   * - groups unbound, with ``make ci-run-test``
     - ``e18c618``
     - 1.12, 12.27
     - 18.5, 22.3
     - 490 s (8.2 min)
   * - the same, with the one-buffer group, on an otherwise idle machine
     - ``10066c8``
     - 0.62, 11.87
     - not taken
     - 314 s (5.2 min), 12 groups
   * - bound groups, with the bite checks and the group check
     - ``8816858``
     - 3.56, 9.11
     - 11.6, 14.6
     - 596 s (9.9 min), 16 groups
   * - the same, after merging main
     - ``6df7757``
     - 0.21, 13.24
     - 15.5, 18.6
     - 574 s (9.6 min), 15 of 16 groups

The second trial failed in one group. In ``checks``, the CI entry's own test
(``make ci-run-test``) looked for one digit where the group's processors
were numbered 11 to 14, and the first bound trial had passed only because
that test still named processors 0 to 14, outside its group. The pattern
was fixed (``6697d25``). The ``checks`` group alone, bound to processors
11 to 14 on a clean clone of that commit with an empty environment, then
passed in 187 s beside the other sign-off run (load average 7.00
at the start), with the group check and its test, which the failure had
left unrun. The next full trial passed (section Trial on the release candidate).

The groups of the second trial, in the order they started:

.. list-table::
   :header-rows: 1

   * - Group
     - Waits for
     - Processors
     - Start (s)
     - Seconds
     - Processor time (s)
   * - ``shared``
     - none
     - 1
     - 0
     - 42
     - 40
   * - ``function-assens_kse``
     - none
     - 6
     - 0
     - 290
     - 1,035
   * - ``function-kse_partition``
     - none
     - 4
     - 0
     - 236
     - 714
   * - ``checks``
     - none
     - 4
     - 0
     - 219
     - 279
   * - ``flow-place``
     - shared
     - 4
     - 220
     - 83
     - 141
   * - ``rows2``
     - shared
     - 4
     - 237
     - 146
     - 291
   * - ``rows2-bite``
     - shared
     - 2
     - 291
     - 127
     - 172
   * - ``onebuffer-bite``
     - shared
     - 2
     - 291
     - 147
     - 212
   * - ``eco2-bite``
     - shared
     - 2
     - 291
     - 153
     - 223
   * - ``onebuffer``
     - flow-place
     - 4
     - 303
     - 110
     - 307
   * - ``grade-function``
     - shared
     - 4
     - 384
     - 129
     - 349
   * - ``flow-checks``
     - flow-place
     - 4
     - 414
     - 117
     - 232
   * - ``eco1-bite``
     - shared
     - 2
     - 419
     - 92
     - 142
   * - ``flow-top``
     - flow-place
     - 4
     - 445
     - 66
     - 89
   * - ``rows2-top``
     - rows2, flow-place
     - 4
     - 511
     - 63
     - 153
   * - ``grade-place``
     - rows2
     - 4
     - 514
     - 55
     - 118

The groups used 4,497 s of processor time, 7.8 processors on average,
against 5,850 s (12.0 processors) for the unbound groups of ``e18c618``
without the bite checks. Their running threads, sampled with the load, had
a median of 10 and a peak of 19, and were above 15 in one sample of 115,
while
a group's threads queued on its own processors. The load average at the end
(13.2) was mostly another full sign-off run of the one-buffer top, which
started with the trial and ran beside it. In the first bound
trial the running threads had a median of 9 and a peak of 15, beside a
bench run on four jobs.

The processor sets leave free processors idle while a group of four waits
for four. ``flow-place`` waited from 42 s to 220 s behind ``checks`` and
the two function groups, which had taken 14 of the 15 at the start, so the
longest chain (``shared``, ``flow-place``, ``onebuffer``) ended at 413 s and
the last group at 569 s. The groups held 7,716 processor-seconds, about
90% of the 15 processors over 574 s, so another order could save little.

Trial on the release candidate
------------------------------

The third full trial ran on a clean clone of ``4965244`` on main, with the
CI entry's test fixed, from 17:32 to 17:40 UTC. All 16 groups passed in
503 s (8.4 min), with 4,445 s of processor time (8.8 processors on
average). The load average had a median of 9.4 and a peak of 13.0, and the
groups' running threads a median of 9 and a peak of 17. The load at the
start was 4.4, the tail of a sign-off run of the one-buffer top that ended
during the trial.

.. list-table::
   :header-rows: 1

   * - Group
     - Ended at (s)
     - Wall (s)
     - Processor (s)
   * - ``shared``
     - 41
     - 40
     - 39
   * - ``checks``
     - 192
     - 192
     - 263
   * - ``function-kse_partition``
     - 210
     - 209
     - 691
   * - ``function-assens_kse``
     - 251
     - 250
     - 974
   * - ``flow-place``
     - 266
     - 74
     - 142
   * - ``rows2``
     - 329
     - 118
     - 295
   * - ``rows2-bite``
     - 360
     - 108
     - 180
   * - ``onebuffer``
     - 364
     - 98
     - 304
   * - ``onebuffer-bite``
     - 376
     - 124
     - 215
   * - ``eco2-bite``
     - 383
     - 132
     - 227
   * - ``flow-top``
     - 435
     - 51
     - 95
   * - ``eco1-bite``
     - 443
     - 83
     - 143
   * - ``grade-function``
     - 448
     - 119
     - 345
   * - ``flow-checks``
     - 472
     - 108
     - 235
   * - ``rows2-top``
     - 499
     - 64
     - 156
   * - ``grade-place``
     - 503
     - 54
     - 123

Trial after the release
-----------------------

A fourth trial ran on a clean clone of ``6173a0d`` on main, the release
commit with its records, from 19:21 to 19:29 UTC on an otherwise idle
machine (load average 0.12 at the start). All 16 groups passed in 489 s
(8.1 min). The load average had a median of 9.2 and a peak of 10.7, and the
groups' running threads a median of 9 and a peak of 16.

What was not checked
--------------------

- Every bound trial ran beside other runs on the machine (a bench run on
  four jobs and a layout script in the first, a full sign-off run in the
  second), so part of each load average is theirs. The running threads of
  CI's own processes are the better measure of its own load.
- The running threads peaked at 17 in one sample of the release
  candidate's trial, above the 15 processors, while a group's threads
  queued on its own processors.
- A count of four is the largest thread pin of a group's rules, not its
  mean use (1.2 to 2.7 processors in the second trial), so processors stand
  idle at times.
- The release 1.6 trials took 314 to 528 s without the bite checks, whose
  four groups take 519 s together on two processors each.
- The bite rules' comments said that ``make test`` does not run them, and
  now say that CI runs them.
