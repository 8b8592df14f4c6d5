CI time
=======

CI (``.ci/run``) took 26 to 27 minutes against its 20-minute aim, because
``make test`` ran every check in one make, one target at a time, on a
machine of 15 cores. It now runs the checks in groups (``ci.mk``), each a
make of its own with its log in ``build/ci_logs``, side by side. Every
trial below ran on a clean clone of the branch with an empty environment and
HOME (``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME= bash .ci/run``). The
machine was shared with other layout runs during each trial, so the load
average before and after each trial is given with it.

Where the time went
-------------------

Each target of the old ``make test`` was run alone, in the old order, with
its wall time taken (commit ``6d9077b``, load average 0.01 at the start and
9.04 at the end). The twelve longest of the 29 targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Seconds
     - What takes the time
   * - ``function``
     - 493
     - sign-off's bench, coverage and mutants, one level after the other
   * - ``rows2-ci``
     - 299
     - the derivative's copy and cases, its partition to timing views, its
       top placed, early checks
   * - ``grade-ci``
     - 227
     - three bench-only sign-off runs, the grade's partition placed
   * - ``flow-place``
     - 180
     - synthesis, the partition through its timing views, the top placed
   * - ``unit``
     - 125
     - the unit benches on both simulators
   * - ``early``
     - 88
     - both levels, one after the other
   * - ``exceptions``
     - 68
     - the top's back end, which no other target needs
   * - ``cells-test``
     - 59
     - reading every Liberty file of the kit
   * - ``eco1-function``
     - 52
     - a bench-only sign-off run
   * - ``exceptions-test``
     - 23
     -
   * - ``eco-test``
     - 22
     -
   * - ``run-bench-test``
     - 19
     -

The 29 targets took 1,708 s together. The mutants alone took 199 s on the
partition and 290 s on the top, on eight cores each, so no split of the other
targets could bring CI near 20 minutes while the two levels' mutants ran one
after the other.

Groups
------

The groups and the groups that each waits for are listed in ``.ci/run``,
which starts each group once those have passed, waits for all, prints the
last lines of each log and fails if any group failed. ``make ci-run-test``
shows it fail, on a stand-in make, when a group or the shared group fails,
and leave out the groups that wait for it. ``make test`` still runs every
group in one make, one after the other. The times below are those of the
last trial, and the one-buffer group's that of the trial after it.

.. list-table::
   :header-rows: 1

   * - Group
     - Waits for
     - Seconds
   * - ``shared``: cell list, scan flop views, source lists, ECO 1's copy,
       the grade's design descriptions
     - none
     - 65
   * - ``checks``: model, cell list, unit benches, reset, bench script,
       source dates, case ``tail771``, the CI entry (``make ci-run-test``)
     - none
     - 334
   * - ``function-assens_kse``, on six cores
     - none
     - 490
   * - ``function-kse_partition``, on four cores
     - none
     - 422
   * - ``flow-place``: synthesis, the partition through its three timing
       views, the top placed
     - shared
     - 240
   * - ``rows2``: the derivative's cases, top function, partition views and
       outlines
     - shared
     - 312
   * - ``grade-function``: ECO 1, both grade levels and ECO 2
     - shared
     - 290
   * - ``flow-top``: the top's back end and the timing exceptions
     - flow-place
     - 141
   * - ``flow-checks``: placed checks, scan, bumps, early checks, ECO test
     - flow-place
     - 182
   * - ``grade-place``: the grade's partition placed, its spares
     - rows2
     - 91
   * - ``rows2-top``: the derivative's top placed, early checks, bumps
     - rows2, flow-place
     - 97
   * - ``onebuffer``: the one-buffer derivative's cases, top function,
       netlist equivalence, the top placed on the released partition, early
       checks, bumps and feed points (``make onebuffer-ci``)
     - flow-place
     - 218

The ``shared`` group builds the files that several groups read, so that no
two makes write them at once. A dry run of each group after it
(``make -n --debug=b``) showed one more file that two groups would build,
the partition's FF view, which the top's back end and the early checks both
read. ``flow-place`` now builds all three views. Every other file that two
groups name is built by a group that both wait for. Each sign-off run writes
its own folder (``build/signoff/<level>.<run>``).

Thread counts stay pinned: each function group runs as many mutants at once
as its ``FUNCTION_CORES``, and the layout, simulator and sign-off runs of the
other groups take four threads at most. The ``onebuffer`` row runs
``make onebuffer-ci`` after ``flow-place``, and ``.ci/run`` leaves the group
out, saying so, on a commit whose make has no such rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Load average, start and end
     - Time
   * - every target alone, in the old order
     - ``6d9077b``
     - 0.01, 9.04
     - 1,708 s (28.5 min)
   * - five lanes of groups
     - ``3aea842``
     - 7.38, 8.88
     - 758 s (12.6 min)
   * - each group when its inputs are built
     - ``542f38c``
     - 6.95, 13.70
     - 580 s (9.7 min)
   * - the same, with ``make ci-run-test``
     - ``e18c618``
     - 1.12, 12.27
     - 490 s (8.2 min)
   * - the same, with the one-buffer derivative's group
     - ``43e7c37``
     - 5.45 at the start, not taken at the end
     - 528 s (8.8 min), 12 groups passed
   * - the same, on an otherwise idle machine after release 1.6's run
     - ``10066c8``
     - 0.62, 11.87
     - 314 s (5.2 min), 12 groups passed

The last trial ended with these lines:

.. code-block:: none

   ci:  489 s  flow-checks passed in 182 s
   ci:  490 s  function-assens_kse passed in 490 s
   ci:  490 s  all groups done
   11 passed, 0 failed

It used 5,850 s of processor time (5,635 s user, 216 s system), 12.0 cores
on average. The load average, sampled every 10 s, had a median of 18.5 and
a peak of 22.3, so at times more threads were ready than the machine has
cores. The top's mutants on six cores are the longest group. The third
trial ran beside about 7 threads of other work and took 90 s longer. The
lanes of the second trial kept the load lower (median 18.8 with that other
work), but ran the top's back end, the early checks and the derivative's
top one after the other.

What was not checked
--------------------

- Only the last trial ran on an otherwise idle machine. There every group
  took about 40% less time than beside other work (the top's mutants 314 s
  against 528 s).
- The group lists in ``ci.mk`` name the targets of ``grade-ci`` and
  ``rows2-ci`` one by one, so a target added to either must also be added
  to a group.
- The one-buffer derivative's group adds 218 s beside the others, and the
  top's mutants (528 s) stay the longest group.
