Spared base of the 1.2 GHz grade
================================

The base is release 1.3's 1.2 GHz grade laid out again with spare groups:
8 in the partition and 11 at the top (design plan, section Release 1.4:
spare cells and ECO 2). Synthesis is unchanged, and both levels hold the
same synthesized netlists as release 1.3 (14,748 and 6,241 cells). Both
levels were signed off with ``signoff run --record`` on
``kse_partition_1200`` and ``assens_kse_1200``, which gave SIGNOFF PASS on
each and wrote 14 figures a level to ``runs/signoff.csv``. Release 1.3's
figures are those of its clean-clone release build. Slack is in ps.

The base against release 1.3
----------------------------

Sign-off's slack, setup and hold, each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Partition, 1.3
     - Partition, base
     - Top, 1.3
     - Top, base
   * - func SS
     - +13.9 / +24.5
     - +18.5 / +21.5
     - +36.4 / +26.4
     - +24.9 / +24.4
   * - func TT
     - +84.5 / +14.1
     - +80.0 / +13.2
     - +129.8 / +17.1
     - +112.4 / +16.8
   * - func FF
     - +116.7 / +5.6
     - +114.8 / +5.6
     - +166.6 / +7.6
     - +157.9 / +11.0
   * - shift SS
     - +495.9 / +24.5
     - +476.2 / +21.5
     - +419.3 / +26.4
     - +425.6 / +24.4
   * - shift TT
     - +610.9 / +14.1
     - +599.5 / +13.2
     - +559.9 / +17.1
     - +563.8 / +16.8
   * - shift FF
     - +672.9 / +5.6
     - +666.7 / +5.6
     - +626.5 / +7.6
     - +629.0 / +11.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Base
   * - partition, worst setup at SS
     - +13.9, ``res_tready`` to ``g_bank[1].u_bank.u_macro/ren_in``
     - +18.5, ``scan_in[8]`` to
       ``g_coeff[0].u_expander.restart_state[182]`` (SI)
   * - top, worst setup at SS
     - +36.4, ``m_res_tready`` to ``u_result.queue_count[0]``
     - +24.9, ``s_body_tdata[70]`` to ``u_body.beat_data[70]``
   * - power, partition and top (goals 23.0 and 102.0 mW)
     - 21.79, 93.99 mW
     - 21.78, 93.91 mW
   * - partition static drop, VDD and VSS (share 0.4%)
     - 0.381% at ``hold1113`` (11.853, 25.11), 0.349%
     - 0.334% at ``_15784_`` (12.015, 27.27), 0.305%
   * - top static drop, VSS and VDD (share 1.6%)
     - 1.004%, 0.745%
     - 1.004%, 0.745%
   * - partition utilization at the floorplan, routed (not judged)
     - 56.04%, 59.23%
     - 56.41% with the spares, 59.48%
   * - synthesized cells, partition and top
     - 14,748, 6,241
     - 14,748, 6,241
   * - placed cells, partition and top
     - 15,885, 8,797
     - 15,987, 9,266
   * - placed cell area, partition and top
     - 2,507.7, 1,354.0 um2
     - 2,520.6, 1,438.0 um2
   * - spare groups, partition and top
     - none
     - 8 (136 cells, 19.36 um2), 11 (187 cells, 26.62 um2)
   * - wire, partition and top
     - 102.5 mm, 99.5 mm
     - 102.5 mm, 102.0 mm
   * - clock skew (sign-off's figure) and largest clock slew at TT, partition
     - 22.5, 35.8 ps
     - 29.8, 34.7 ps
   * - clock skew (sign-off's figure) and largest clock slew at TT, top
     - 15.2, 30.6 ps
     - 13.7, 33.8 ps

The spare checks of both levels pass (12 checks on the partition, 13 at the
top):

.. code-block:: text

   SPARES PASS area: 2.420 um2 a group, 19.362 um2 in all
   SPARES PASS 30 um rule: 2790 of 2790 registers within 30 um of a spare group, centre to centre,
     farthest g_coeff[1].u_expander.restart_state[260]$_DFF_P_ at 24.084 um from group 06
   SPARES PASS area: 2.420 um2 a group, 26.623 um2 in all, at most 40.000 um2
   SPARES PASS 30 um rule: 1839 of 1839 registers within 30 um of a spare group, centre to centre,
     farthest u_result.in_data[3]$_DFF_P_ at 25.056 um from group 00
   SPARES PASS ring reach: 2 groups (00, 01) within 30 um of the centre of 100 u_ring.* registers
     at (99.325 69.857), 2 needed

Flow changes
------------

The place stage of each level inserts the groups after global placement and
before repair, where the grade's settings name spare sites. The 1.06 GHz
grade names none, so its flow does not insert any. In the partition the
insertion kept the worst path from ``res_tready`` clear, from (56.15,
60.19) to (61.72, 66.26) um, which had +19.7 ps at placement. Every group
stood within 0.14 um of its aim in the partition. At the top, group 03
(ingress) stood 2.08 um and group 10 5.39 um from theirs, the rest within
0.14 um. The stitch leaves every ``spare_*`` flop out of the chains.

Checks for spares
-----------------

- The timer checks (flat timing, the clock-tree check and the parasitic
  check of the ECO rounds) list each open spare output as a driver without
  parasitics, and excuse it only when it is a ``spare_*`` pin with no net.
  Flat timing also excuses the warnings of ``check_setup`` that name only
  spare flops' clock pins as unclocked. The clock-tree check counts a
  spare flop's clock pin on its group's low tie apart and stops on any other
  register clock pin off the trees.
- The scan check holds every spare flop out of the chains, with CLK, D, SI
  and SE on its own group's low tie, and counts the other scan flops as
  before. ``make grade-check-scan-test`` shows it failing on the partition's
  layout with a spare flop untied.
- The floorplan check counts the spares in the partition's utilization at
  the floorplan, and the spare check judges groups, places, ties and reach
  (design review, R1.4-2).

Margins
-------

The partition's two thinnest margins of release 1.3 recovered as measured:
setup at SS went from +13.9 to +18.5 ps, and the static drop from 0.381% to
0.334% of the 0.4% share. The worst setup path is no longer ``res_tready``
into a bank's read enable, and the worst drop point no longer lies at a hold
buffer beside the banks' pins. The causes are analysed in the section on
the base partition's margins.

What failed on the way
----------------------

- The first own checks on the spared layouts stopped on the spare flops.
  The clock-tree check found 16 register clock pins off the trees in the
  partition and 22 at the top, and flat timing failed because
  ``check_setup`` listed their clock pins as unclocked. Both checks now
  count a tied spare flop clock apart, as above.
- The top's first insertion asked for two groups within reach of every ring
  node register and needed more than the 16 groups that fit in 40 um2,
  because the node's output stage sits by the ring ports, away from its
  register file. The rule now holds at the centre of the ring node's
  registers, and the insertion keeps one group within reach of every
  register.

Not run or open
---------------

- The top's setup at SS is 11.5 ps below release 1.3's, on a new worst path
  from ``s_body_tdata[70]``, and the top holds 282 placed cells more than
  release 1.3 beside its 187 spares. Neither is analysed here.
- Sign-off's clock skew figure for the partition rose from 22.5 to 29.8 ps.
  Sign-off does not judge it, and the clock-tree check against the 30 ps
  aim was not run on this layout for this record.
- The grade's own checks and the 1.06 GHz grade's release sums were not run
  on these layouts for this record.
