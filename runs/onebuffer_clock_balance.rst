One-buffer top clock balance and port gap
=========================================

Release 1.6's one-buffer top missed one bar of its hand-off read-back. At
func FF setup the top on the partitions' views read +270.88 ps and flat
timing +254.61 ps, 16.27 ps apart against 12 ps, on the path from
``u_body.ready`` to ``s_body_tready``. This record gives the clock arrivals
that were measured, the cause that they point to, and the change to the
top's layout that closes the gap.

Runs
----

.. list-table::
   :header-rows: 1

   * - Id
     - What
     - Commit
   * - balance-1
     - ``flat_timing.sh balance`` and ``port_gap.sh`` on release 1.6's
       build: the one-buffer top, the product's top and the two-row top
     - ``f49f6ec`` scripts, layouts of ``33dc7ce``
   * - onebuffer-budget-1
     - the top laid out again with a repair budget of 130 ps on
       ``s_body_tready`` alone
     - not committed
   * - onebuffer-budget-2
     - the top laid out again with 46 ps on every core clock output, judged
       on the global routes, then routed, with ``make onebuffer-port-gap``,
       the own checks, the hand-off read-back and ``signoff run``
     - ``9a8c30f``

Clock arrival
-------------

``make onebuffer-port-gap`` and ``port-gap`` run ``flat_timing.sh
balance``, which measures the arrival of ``clk`` at every rising-edge
register of the flat design, midway between early and late, as the
constraints' mean-arrival reference ranks them. The top's registers are the
ones that timing on the views sees. Times in ps, functional mode (balance-1
and onebuffer-budget-2).

.. list-table::
   :header-rows: 1

   * - Top
     - Corner
     - All 11,479 or 11,255
     - Top's registers
     - Issue registers
     - u_part0 / 1 / 2 / 3
   * - one-buffer, release 1.6
     - SS
     - 347.98
     - 353.77 (348.60 to 357.78)
     - 351.02
     - 346.64 / 346.98 / 348.30 / 345.25
   * - one-buffer, release 1.6
     - FF
     - 196.80
     - 196.61 (190.36 to 202.77)
     - 193.37
     - 197.09 / 197.41 / 196.61 / 196.23
   * - product
     - SS
     - 326.14
     - 328.23 (322.40 to 336.46)
     - 325.89
     - 323.26 / 328.64 / 328.33 / 322.83
   * - product
     - FF
     - 184.35
     - 182.93 (175.46 to 188.40)
     - 181.73
     - 180.58 / 188.72 / 188.82 / 180.30
   * - one-buffer, onebuffer-budget-2
     - SS
     - 350.52
     - 356.20 (349.69 to 361.84)
     - 351.75
     - 348.85 / 349.86 / 351.26 / 347.44
   * - one-buffer, onebuffer-budget-2
     - FF
     - 198.29
     - 198.14 (191.91 to 203.78)
     - 194.00
     - 198.28 / 199.18 / 198.44 / 197.41

Each partition's registers spread over 19 ps at SS and 15 ps at FF, with a
deviation of 4.3 and 2.7 ps. On the one-buffer top the
top's mean lies 0.19 ps before the flat mean at FF and 5.8 ps after it at
SS, so no arrival moved far enough to give 16 ps. What moved against the
product is the spread between the partitions. The product's balance stage
left u_part1 and u_part2 8.3 ps after u_part0 and u_part3 at FF, so the
flat mean fell between the two pairs, where few partition registers stand,
and the register nearest it was a top register (``u_result.in_data[21]``).
On the one-buffer top the four partitions lie within 1.2 ps of each other
at FF, their registers crowd the mean, and flat timing's reference is a
partition register (``u_part3/g_coeff[1].u_expander.state[233]``). The
fence, the write queue's clock gates and the buffer's place change the
top's own arrivals by a few ps and none of this.

Cause
-----

The partitions' clock pins hang from the tree's first level
(``clkbuf_1_0__f_clk``, 60 ps at FF), while the top's registers sit eight
levels down. A port's budget counts from its reference register's clock,
and the two timers take that clock differently for an output. The router's
timer, which flat timing runs in, captures the output at the reference's
early arrival and credits only the clock path that the reference shares with
the launching register. Sign-off's timer takes the reference's late
arrival. With a partition register as reference the shared path is the
first 60 ps, so the router's timer reads every core clock output far lower.
On ``s_body_tready`` at FF it captured at 180.76 ps with 8.53 ps of credit,
where sign-off's timer captured at 212.76 ps.

``port_gap.sh`` times the same layout three ways (balance-1, release 1.6's
one-buffer top, worst setup slack in ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - On views
     - Flat, sign-off's timer
     - Flat, router's timer
   * - FF
     - s_body_tready
     - +276.59
     - +278.07
     - +254.61
   * - FF
     - s_ct_tready
     - +351.52
     - +353.00
     - +329.46
   * - FF
     - m_res outputs
     - +392.92
     - +394.40
     - +370.93
   * - FF
     - s_body inputs
     - +270.21
     - +268.73
     - +268.65
   * - SS
     - s_body_tready
     - +141.73
     - +138.52
     - +96.16
   * - SS
     - s_body inputs
     - +144.80
     - +148.01
     - +148.05

In sign-off's timer the views agree with flat timing within 3.3 ps on every
port group, so the views are not optimistic against sign-off. The router's
timer reads the three output groups 22.0 ps low at FF and 45.5 ps low at
SS, and the inputs within 3.3 ps. At FF ``s_body_tready`` stood only 6.4 ps
above the worst path on the views (the body stream's inputs), so in the
router's timer it became flat timing's worst path, 16.27 ps under the views'.
The product's top has the same hang of the partitions but a top register as
flat reference, and its outputs read 7.6 to 13.8 ps low at FF (gap 7.56 ps in
its release).

Fix
---

Three changes were weighed.

1. Hang the partitions' clock pins from the second or third level, so that
   the reference shares more of the tree with the top's registers. The
   partitions' pins must arrive at about 97 ps at FF, which is the second
   level (93 ps). The shared path would grow from 60 to about 93 ps, worth
   about 5 ps of credit, and only where the reference partition and the
   launching register share that branch. This was judged too small to clear
   the bar and was not run.
2. onebuffer-budget-1: the tree and route stages repair ``s_body_tready``
   against an output delay 130 ps larger. On the global routes the gap was
   0.17 ps and on the final layout 0.95 ps. The figure of 130 ps was picked
   to move the path and follows from no measured cause, so it was not kept.
3. onebuffer-budget-2: the stages repair every core clock output
   (``s_ct_tready``, ``s_body_tready``, ``m_res_*``) against an output delay
   46 ps larger, the router's timer's reading at SS rounded up. The
   budgets are the settings' ``repair_constraints``
   (``flow/onebuffer/assens_kse.tcl``), read by ``flow/lib/top_repair.tcl``
   for the repair alone. Every check and every written file sees the
   constraints as written. The product's top rebuilds byte-equal with the
   changed stage scripts.

The clock tree, the balance stage and the constraints are unchanged.

Before and after
----------------

Figures of release 1.6's release run and of onebuffer-budget-2 (port gap,
hand-off read-back against a sign-off run of ``slack`` and ``power`` on the
layout, own checks; ps unless stated).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Global routes
     - onebuffer-budget-2
   * - Read-back gap, func FF setup
     - -16.27
     - -3.65 (port gap)
     - -5.14
   * - Flat timing func FF setup, router's timer
     - +254.61
     - +260.95
     - +268.23
   * - Top on views func FF setup
     - +270.88
     - +264.60
     - +273.37
   * - s_body_tready on views, FF
     - +276.59
     - +290.14
     - +291.85
   * - Sign-off setup SS / TT / FF
     - +103.3 / +229.4 / +270.4
     -
     - +83.1 / +207.5 / +272.2
   * - Sign-off hold SS / TT / FF
     - +39.3 / +23.4 / +11.6
     -
     - +38.3 / +22.8 / +11.5
   * - Mean arrival FF, flat / top / issue
     - 196.80 / 196.61 / 193.37
     - 211.09 / 212.10 / 207.67
     - 198.29 / 198.14 / 194.00
   * - Power, clock power (mW)
     - 84.20, 0.880
     -
     - 84.20, 0.881
   * - Tree skew SS / FF, largest sink slew at SS
     - 9.2 / 12.4, 40.4
     -
     - 12.2 / 11.9, 40.7
   * - Digit broadcast setup, hold, middles
     - +325.0, +72.7, 3.1
     -
     - +325.3, +70.0, 3.8

Every other read-back row stays within its bar, and the read-back agrees with
sign-off within 1.13 ps. The top's setup at SS fell from +103.3 to +83.1 ps.
Its worst path there is now ``m_res_tready`` to ``u_result.queue_count[2]``,
an input, which the repair left alone. Sign-off's worst setup at SS is the
partition's own (+44.7 ps) in both layouts.

What stays
----------

- The router's timer still reads the outputs 22 ps low at FF with a
  partition register as reference. The fix keeps them clear of the worst path
  and does not change how the timers read them.
- The product's, the 1.2 GHz grade's and the two-row tops keep their released
  layouts. Their outputs read low in the same way, within their bars in their
  releases (product -7.56 ps, ECO 1 -11.27 ps at func FF setup).
- The gap depends on which register lands nearest the flat mean. A layout that
  puts the four partitions' arrivals together makes that a partition register.
