Clock trees
===========

Both levels now build the clock trees that ``doc/plan.rst`` (section Clock
trees) designs, where release 1.0 took the builder's own choice. The RTL
puts a clock gate in front of each macro clock pin: the accumulator banks'
``rclk`` and ``wclk`` in the partition and the input buffers' ``clk`` at
the top. The placement stage sizes these six gates to ICGx8DC and puts each
on its macro pin. The clock tree stage counts the sinks, builds the tree
from the settings in ``flow/LEVEL/setup.tcl``, and then taps each macro
gate on the tree net, plain or behind one buffer, that brings its macro pin
nearest the registers' mean arrival at SS and FF. Every run below used four
threads, and each sign-off run was
``signoff run signoff/LEVEL.toml --only timing,power,ir -j 4`` with its own
``--out``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What changed
   * - trees-p1
     - ``5ac57b7``
     - partition, leaf clusters of up to 32 sinks within 16 um
   * - trees-p2
     - ``262451c``
     - partition, leaf clusters of up to 48 sinks within 24 um
   * - trees-t1
     - ``bfac860``
     - top, on the partition of trees-p2, with the same leaf settings

Run trees-p1 closed timing but its clock power came out at 0.962 mW, above
release 1.0's 0.956 mW. Its routed tree had 141 leaf buffers and 2,181 um of
trunk wire, against 92 leaves and 1,534 um in release 1.0: the small
clusters cost more trunk than they saved in leaf wire. With clusters of 48
within 24 um (trees-p2) the tree has 82 leaves, 1,650 um of trunk and
3,440 um of leaf wire, 125 buffers in all (140 in release 1.0), and the
builder reported an insertion of 214 to 220 ps at SS where trees-p1 had 236
to 247 ps.

In the tree stage's first runs, before trees-p1, the read gates stood where
placement left them, up to 38 um from their pins, and gave ``rclk`` a 90 ps
edge at SS. Putting each gate on its pin brought the worst clock pin to
46.7 ps. The first sign-off
attempt of trees-p1 stopped in extraction: the tap buffers were named after
their gates, and a name with brackets written by sign-off's extractor could
not be read back by its timer. The tap buffers are now named
``clock_tap``.

From the final stages' logs of trees-p2 and trees-t1, on extracted wires:

::

    clock: g_bank[0].u_bank.u_macro/rclk at SS 211.4 (+3.5), FF 108.9 (-5.0), ...
    clock: g_bank[1].u_bank.u_macro/wclk at SS 208.8 (+0.9), FF 109.2 (-4.7), ...
    clock: u_ibuf0.u_macro/clk at SS 346.5 (+3.4), FF 188.5 (-2.5), ...
    clock: u_ibuf1.u_macro/clk at SS 337.0 (-6.1), FF 183.9 (-7.1), ...
    clock: SS u_part0/clk at 127.7 ps, its registers 311.3 to 338.4 ps;
      u_issue.grp_*/CLK 341.3 to 346.1 ps; middles -18.9 ps apart

Before and after
----------------

Release 1.0's figures come from its sign-off reports. Slack and times are in
ps, power in mW at sign-off's typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, release 1.0
     - Partition, trees-p2
     - Top, release 1.0
     - Top, trees-t1
   * - setup, func, SS
     - +36.3
     - +48.0
     - +78.2
     - +104.2
   * - hold, func, FF
     - +9.1
     - +7.5
     - +10.2
     - +8.7
   * - setup, shift, SS
     - +564.6
     - +575.4
     - +536.9
     - +542.4
   * - clock insertion, SS
     - 214
     - 207
     - 353
     - 347
   * - clock skew
     - 17.3
     - 13.5
     - 8.6
     - 17.6
   * - clock slew, typical
     - 30.1
     - 34.2
     - 26.9
     - 33.1
   * - static IR drop
     - 0.389%
     - 0.386%
     - 1.23%
     - see below
   * - power
     - 26.41
     - 20.14
     - 117.85
     - see below
   * - clock power
     - 0.956
     - 0.892
     - 0.863
     - 0.806
   * - sequential power
     - 3.116
     - 3.072
     - 1.275
     - 1.282
   * - combinational power
     - 4.632
     - 4.591
     - 0.123
     - 0.138
   * - macro power
     - 17.70
     - 11.58
     - 115.58
     - see below

Clock power falls by 6.6% at both levels. Most of the partition's power
saving is in the macros: the idle bank's clocks stop, and its views' power
falls from 17.70 to 11.58 mW. Hold at FF lost 1.6 ps in the partition and
1.5 ps at the top, inside the 10 ps allowed. The top's skew is twice
release 1.0's and still well inside its aim of 30 ps. The partition's
drop of 0.386% keeps within its 0.4% share; trees-p1, with its other tree,
had 0.288%.

What is open
------------

The top's run charged each partition at 0 mW: sign-off takes a
partition's power from the partition's own whole run, and none was made
here. A partition run of power and IR alone under
``build/signoff/kse_partition``, followed by the top's power and IR again,
still gave each partition 0 mW. The top's total and macro power and its
drop of 0.518% in trees-t1 therefore leave out the partitions, and the
top's 1.6% share is not judged yet. It needs a whole partition sign-off
ahead of the top's run, as in ``make signoff``.

Not run here: the whole sign-off of either level (equivalence, the RTL
check, DRC, LVS, the bench and gate simulation), the hand-off set, flat
timing and the project's own checks. The final netlists change the six
macro gates from ICGx1 to ICGx8DC and add four tap buffers in the partition
and two at the top, so the equivalence and cell-list checks should see them
before a release.
