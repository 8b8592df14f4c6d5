Runs
====

Each row is a run that decided something. Slack is in ps. Rows up to the
clock tree are the flow's own estimates, rows of a sign-off run are its
figures (setup at SS, hold at FF, extracted parasitics). The accumulators
have only a typical view, so every slack that touches them is an estimate.
Area is the standard-cell area in um2, without fill (and, in sign-off
rows, without taps). DRC counts the router's checker and the kit's deck,
without the markers that stock blocks also show.

.. list-table::
   :header-rows: 1

   * - Run
     - Id
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - partition placement, before the back end
     - part-place-1
     - placement
     - +118.7
     - 0
     - not timed, ideal clocks
     - not routed
     - not routed
     - 2,428.3
   * - partition clock tree, shift constraints only
     - part-cts-1
     - clock tree
     - -149.0
     - not recorded
     - +7.8
     - not routed
     - not routed
     - 2,524.0
   * - partition routing, accumulators off the M4 tracks
     - part-route-1
     - global route; detailed route stopped
     - +56.3
     - 0
     - +10.5
     - 0
     - not routed
     - not recorded
   * - partition first sign-off
     - part-signoff-1
     - GDS and views, sign-off
     - +75.8
     - 0
     - +10.7
     - 0
     - 0; the router's checker could not run
     - 2,500.2
   * - partition second sign-off
     - part-signoff-2
     - GDS and views, sign-off
     - +48.7
     - 0
     - +7.9
     - 0
     - 0
     - 2,485.0
   * - partition third sign-off
     - part-signoff-3
     - GDS and views, sign-off
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - top routing, input buffers off the M4 tracks
     - top-route-1
     - global route; detailed route stopped
     - +37.5
     - 0
     - +7.9
     - 0
     - not routed
     - 1,490.6
   * - top routing, north ports under the M7 straps
     - top-route-2
     - global route; detailed route stopped
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - not recorded
   * - partition fourth sign-off, recorded, SIGNOFF PASS
     - part-signoff-4
     - GDS and views, sign-off
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - top first sign-off, RTL of ``26b62ce``
     - top-signoff-1
     - GDS, sign-off
     - +48.9
     - 0
     - +10.7
     - 0
     - 0
     - 1,404.1
   * - top second sign-off, RTL of ``711b69f``
     - top-signoff-2
     - GDS, sign-off
     - +95.9
     - 0
     - +10.3
     - 0
     - 0
     - 1,334.8
   * - top, reset bypass of kit cells (flow report)
     - top-flow-3
     - GDS
     - +86.3
     - 0
     - +7.8
     - 0
     - 0
     - not recorded
   * - top third sign-off, RTL of ``11dc777``, recorded
     - top-signoff-3
     - GDS, sign-off
     - +82.8
     - 0
     - +11.1
     - 0
     - 0
     - 1,406.0
   * - ``make signoff`` on a clean checkout of ``8db7813``, partition
     - part-signoff-5
     - sources to GDS, sign-off
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - ``make signoff`` on a clean checkout of ``8db7813``, top
     - top-signoff-4
     - sources to GDS, sign-off
     - +82.8
     - 0
     - +11.1
     - 0
     - 0
     - 1,406.0
   * - ``make signoff`` on a clean checkout of ``8145e0e``, partition
     - part-signoff-6
     - sources to GDS, sign-off
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - ``make signoff`` on a clean checkout of ``8145e0e``, top
     - top-signoff-5
     - sources to GDS, sign-off
     - +82.8
     - 0
     - +11.1
     - 0
     - 0
     - 1,406.0
   * - partition sign-off on the layouts of ``4426bcf``, views on the common extraction
     - part-signoff-7
     - GDS, sign-off
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - top sign-off on the layouts of ``4426bcf``, resynthesized after the reset exceptions ended at the first stages, recorded
     - top-signoff-6
     - GDS, sign-off
     - +78.2
     - 0
     - +10.2
     - 0
     - 0
     - 1,322.4
   * - ``make signoff`` on a clean clone of ``34dc704`` (release 1.0), partition
     - part-signoff-8
     - sources to GDS, sign-off
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - ``make signoff`` on a clean clone of ``34dc704`` (release 1.0), top
     - top-signoff-7
     - sources to GDS, sign-off
     - +78.2
     - 0
     - +10.2
     - 0
     - 0
     - 1,322.4
   * - ``signoff run --release`` on the same clone, partition
     - part-release-1
     - sign-off, release bars
     - +36.3
     - 0
     - +9.1
     - 0
     - 0
     - 2,502.5
   * - ``signoff run --release`` on the same clone, top
     - top-release-1
     - sign-off, release bars
     - +78.2
     - 0
     - +10.2
     - 0
     - 0
     - 1,322.4
   * - partition with gated memory clocks and the designed tree (run trees-p2), sign-off
     - part-signoff-9
     - sign-off; goals failed at 20.14 mW
     - +48.0
     - 0
     - +7.5
     - 0
     - 0
     - 2,489.2
   * - top with gated input buffers and the designed tree (run trees-t1), sign-off
     - top-signoff-8
     - sign-off; levels failed with the partition
     - +104.2
     - 0
     - +8.7
     - 0
     - 0
     - 1,326.5
   * - partition packed to density 0.88 with leaves of 64 sinks, ``make signoff`` with ``--record``
     - part-signoff-10
     - sign-off, PASS, 19.92 mW
     - +44.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,469.3
   * - top in the same ``make signoff``, before the partitions' clock pins were balanced
     - top-signoff-9
     - sign-off, PASS; hand-off check failed on flat timing
     - +84.4
     - 0
     - +8.9
     - 0
     - 0
     - 1,316.5
   * - top with the partitions' clock pins balanced on the global routes, ``--record``
     - top-signoff-10
     - sign-off, PASS, 86.17 mW
     - +82.1
     - 0
     - +9.0
     - 0
     - 0
     - 1,317.3
   * - ``signoff run --release`` on a clean clone of ``49a1653``, partition
     - part-release-2
     - sign-off, release bars
     - +44.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,469.3
   * - ``signoff run --release`` on the same clone, top
     - top-release-2
     - sign-off, release bars
     - +82.1
     - 0
     - +9.0
     - 0
     - 0
     - 1,317.3
   * - ECO 1 on release 1.1's top, ``signoff run signoff/assens_kse_eco1.toml --record``
     - eco1-signoff-1
     - sign-off, PASS, 86.17 mW, 16 cells added
     - +82.1
     - 0
     - +8.7
     - 0
     - 0
     - 1,320.2
   * - ``signoff run --release`` on a clean clone of ``4671e22``, partition
     - part-release-3
     - sign-off, release bars
     - +44.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,469.3
   * - ``signoff run --release`` on the same clone, ECO'd top
     - eco1-release-1
     - sign-off, release bars
     - +82.1
     - 0
     - +8.7
     - 0
     - 0
     - 1,320.2
   * - 1.2 GHz grade partition, first layout at 833 ps
     - grade-layout-1
     - ECO stage, stopped
     - +1.4 at placement, ideal clocks
     - 0
     - -5.5
     - 0
     - 0
     - not written
   * - grade partition, scan ports at 600 ps, bounded gate taps
     - grade-layout-2
     - GDS
     - +1.4
     - 0
     - +7.8
     - 0
     - 0
     - 2,524.9
   * - sign-off of grade-layout-2, partition
     - grade-signoff-1
     - sign-off
     - +1.7
     - 0
     - +7.2
     - 0
     - 0
     - 2,499.6
   * - grade partition, SLVT bank clock gates
     - grade-layout-3
     - GDS
     - +21.3
     - 0
     - +7.0
     - 0
     - 0
     - 2,526.4
   * - sign-off of grade-layout-3, partition and top
     - grade-signoff-2
     - sign-off
     - +21.3 / +32.9
     - 0
     - +6.2 / +12.0
     - 0
     - 0
     - 2,501.1 / 1,345.2
   * - grade partition, wider gate taps; top with the 1.06 GHz pins
     - grade-layout-5
     - GDS
     - +16.0 / +26.3
     - 0
     - +5.6 / +9.3
     - 0
     - 0
     - 2,533.0 / 1,402.4
   * - sign-off with --record, partition and top
     - grade-signoff-3
     - sign-off
     - +13.9 / +36.4
     - 0
     - +5.6 / +7.6
     - 0
     - 0
     - 2,507.7 / 1,354.0
   * - ``signoff run --release`` on a clean clone of commit ``10793f2``, grade partition
     - grade-part-release-1
     - sign-off, release bars
     - +13.9
     - 0
     - +5.6
     - 0
     - 0
     - 2,507.7
   * - the same clone, grade top
     - grade-top-release-1
     - sign-off, release bars
     - +36.4
     - 0
     - +7.6
     - 0
     - 0
     - 1,354.0
   * - the same clone, 1.06 GHz partition
     - part-release-4
     - sign-off, release bars
     - +44.7
     - 0
     - +8.3
     - 0
     - 0
     - 2,469.3
   * - the same clone, ECO'd top
     - eco1-release-2
     - sign-off, release bars
     - +82.1
     - 0
     - +8.7
     - 0
     - 0
     - 1,320.2
   * - sign-off with --record, spare-only base, partition and top
     - spares-signoff-1
     - sign-off
     - +18.5 / +24.9
     - 0
     - +5.6 / +11.0
     - 0
     - 0
     - 2,520.6 / 1,438.0
   * - sign-off with --record, ECO 2 on the spare-only base
     - eco2-signoff-1
     - sign-off
     - +26.1
     - 0
     - +10.5
     - 0
     - 0
     - 1,438.0
   * - sign-off with --record, base with the margin settings, partition and top
     - spares-signoff-2
     - sign-off
     - +30.3 / +22.0
     - 0
     - +4.7 / +9.6
     - 0
     - 0
     - 2,502.0 / 1,438.6
   * - sign-off with --record, ECO 2 on that base
     - eco2-signoff-2
     - sign-off
     - +21.6
     - 0
     - +9.6
     - 0
     - 0
     - 1,438.6
   * - ``signoff run --release`` on a clean clone of commit ``6236750``, base partition
     - spares-part-release-1
     - sign-off, release bars
     - +30.3
     - 0
     - +4.7
     - 0
     - 0
     - 2,502.0
   * - the same clone, base top
     - spares-top-release-1
     - sign-off, release bars
     - +22.0
     - 0
     - +9.6
     - 0
     - 0
     - 1,438.6
   * - the same clone, ECO 2's top
     - eco2-release-1
     - sign-off, release bars
     - +21.6
     - 0
     - +9.6
     - 0
     - 0
     - 1,438.6
   * - two-row derivative, both levels to GDS on the derived outlines, flow's figures after routing
     - rows2-layout-1
     - GDS
     - +44.4 / +50.1
     - 0
     - +10.6 / +10.8
     - 0
     - 0
     - 1,985.1 / 1,419.7
   * - sign-off of rows2-layout-1 with the product's cases at G = 4
     - rows2-signoff-1
     - sign-off
     - +49.9 / +68.2
     - 0
     - +9.1 / +10.3
     - 0
     - 0
     - 1,962.4 / 1,375
   * - sign-off of rows2-layout-1 with the derivative's cases
     - rows2-signoff-2
     - sign-off
     - +49.9 / +68.2
     - 0
     - +9.1 / +10.3
     - 0
     - 0
     - 1,962.4 / 1,375
   * - the partition's strap pair beside the banks, both levels laid out again
     - rows2-layout-2
     - GDS
     - +39.7 / +97.2
     - 0
     - +10.1 / +11.4
     - 0
     - 0
     - 1,985.4 / 1,425.3
   * - sign-off with --record of rows2-layout-2
     - rows2-signoff-3
     - sign-off
     - +40.6 / +96.7
     - 0
     - +9.2 / +11.2
     - 0
     - 0
     - 1,962.7 / 1,380.7
   * - sign-off of rows2-layout-2 against the recorded figures
     - rows2-signoff-4
     - sign-off
     - +40.6 / +96.7
     - 0
     - +9.2 / +11.2
     - 0
     - 0
     - 1,962.7 / 1,380.7
   * - derivative top, sign-off's power and ir checks with a row of feed points on each strap under a pad
     - bumps-trial-1
     - power and ir only
     - not run
     - not run
     - not run
     - 0
     - not run
     - 1,380.7
   * - 1.2 GHz base top, the same with its new map
     - bumps-trial-2
     - power and ir only
     - not run
     - not run
     - not run
     - 0
     - not run
     - the base's
   * - ``--release`` on both derivative levels in the project's folder, on rows2-layout-2 with the new map
     - rows2-release-0
     - sign-off
     - +40.6 / +96.7
     - 0
     - +9.2 / +11.2
     - 0
     - 0
     - 1,962.7 / 1,380.7
   * - release 1.5: ``--release`` on both derivative levels in ``make signoff`` on a clean clone of 845b56e
     - rows2-release-1
     - sign-off
     - +40.6 / +96.7
     - 0
     - +9.2 / +11.2
     - 0
     - 0
     - 1,962.7 / 1,380.7
   * - one-buffer top on a stand-in netlist (the product's with ``u_ibuf1`` taken out), floorplan to routing
     - onebuffer-standin-1
     - routing; the ECO stage stopped on drivers left without loads
     - +68.0
     - 0
     - +7.8
     - 0
     - 0
     - not recorded
   * - one-buffer top to GDS, first RTL patch
     - onebuffer-layout-1
     - GDS
     - +47.2
     - 0
     - +6.8
     - 0
     - 0
     - 1,606.9
   * - sign-off of onebuffer-layout-1 with the product's bench
     - onebuffer-signoff-1
     - sign-off
     - +63.3
     - 0
     - +6.7
     - 0
     - 0
     - 1,560.9
   * - write queue gated, group issue registers fenced at mid-height
     - onebuffer-layout-2
     - GDS
     - +29.1
     - 0
     - +10.8
     - 0
     - 0
     - 1,509.5
   * - sign-off of onebuffer-layout-2, logic, layout, decks and timing
     - onebuffer-signoff-2
     - sign-off, some checks
     - +41.6
     - 0
     - +10.6
     - 0
     - 0
     - 1,463.4
   * - port buffers kept from the scan stage on
     - onebuffer-layout-3
     - GDS
     - +89.3
     - 0
     - +11.4
     - 0
     - 0
     - 1,534.9
   * - sign-off of onebuffer-layout-3, slack, electrical and clocks
     - onebuffer-signoff-3
     - sign-off, some checks
     - +103.3
     - 0
     - +11.6
     - not run
     - not run
     - not measured
   * - power and drop of onebuffer-layout-3, bench expecting ID 0x4E in the build's copy
     - onebuffer-power-trial-1
     - power and ir only
     - not run
     - not run
     - not run
     - 0
     - not run
     - not measured
   * - sign-off with --record of onebuffer-layout-3, rebuilt byte-equal after the bench patch
     - onebuffer-signoff-4
     - sign-off
     - +103.3
     - 0
     - +11.6
     - 0
     - 0
     - 1,488.9
   * - sign-off of the same layout against the recorded figures
     - onebuffer-signoff-5
     - sign-off
     - +103.3
     - 0
     - +11.6
     - 0
     - 0
     - 1,488.9
   * - release 1.6: ``--release`` on the one-buffer top in ``make signoff`` on a clean clone of 33dc7ce
     - onebuffer-release-1
     - sign-off
     - +103.3
     - 0
     - +11.6
     - 0
     - 0
     - 1,488.9
   * - one-buffer top with a repair budget of 130 ps on ``s_body_tready`` alone, not committed
     - onebuffer-budget-1
     - final
     - +73.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,540.9
   * - one-buffer top with repair budgets of 46 ps on every core clock output, at 9a8c30f
     - onebuffer-budget-2
     - final
     - +76.2
     - 0
     - +11.5
     - 0
     - 0
     - 1,536.7
   * - sign-off of onebuffer-budget-2, failing ``record`` alone against release 1.6's figures
     - onebuffer-signoff-6
     - sign-off
     - +83.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,490.6
   * - sign-off ``--only layout,timing --record`` of onebuffer-budget-2
     - onebuffer-signoff-7
     - sign-off
     - +83.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,490.6
   * - release 1.7: ``--release`` on the one-buffer top in ``make signoff`` on a clean clone of 4310b2a
     - onebuffer-release-2
     - sign-off
     - +83.1
     - 0
     - +11.5
     - 0
     - 0
     - 1,490.6
   * - partition on the repaired sources, scan enable repaired with 20% of the slew limit in hand
     - r18-part-1
     - sign-off, layout checks only
     - +50.8
     - 0
     - +8.8
     - 0
     - 0
     - 2,474.1
   * - partition with 30% in hand on the scan enable
     - r18-part-2
     - sign-off, layout checks only
     - +51.2
     - 0
     - +9.0
     - 0
     - 0
     - 2,474.4
   * - 1.2 GHz top on the repaired sources
     - r18-grade-top-1
     - placement, stopped: 3 ring output registers beyond reach of 16 spare groups
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - 1.2 GHz top with the ring output stage fenced by its port
     - r18-grade-top-2
     - sign-off, layout checks only
     - +34.5
     - 0
     - +7.2
     - 0
     - 0
     - 1,373.9
   * - ECO 1's stage on the repaired product top
     - r18-eco1-1
     - ECO, stopped: bit 1's load gate has a shape that the stage does not copy
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - ECO 1's top laid out from its own netlist
     - r18-eco1-2
     - sign-off, layout checks only
     - +78.9
     - 0
     - +8.8
     - 0
     - 0
     - 1,319.1
   * - every level, --record
     - r18-record-1
     - sign-off, nine levels, then rows2-outline-check failed
     - +8.7 (1.2 GHz partition)
     - 0
     - +4.9 (1.2 GHz partition)
     - 0
     - 0
     - see runs/signoff.csv
   * - two-row levels on the derived outlines, --record
     - r18-rows2-1
     - sign-off, both levels
     - +59.2, +117.5
     - 0
     - +6.2, +7.4
     - 0
     - 0
     - 1,957.1, 1,354.9
   * - partition with the key bytes cleared one ring cycle after node_up, from a second register (48ee1ca)
     - r19-part-1
     - sign-off, --record; failed goals: power 20.037 of 20.0 mW
     - +43.4
     - 0
     - +5.9
     - 0
     - 0
     - 2,476.0
   * - r19-part-1 with power recovery on the global routes
     - r19-part-2
     - global route; recovery changed no cell, not used
     - +31.4 (flow)
     - 0
     - +7.2 (flow)
     - 0
     - not routed
     - not recorded
   * - r19-part-1 with 40 um clock clusters
     - r19-part-3
     - clock tree; 86 clock buffers against 88, six levels, not used
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
   * - r19-part-1 padding only the ends that miss hold
     - r19-part-4
     - sign-off, power and slack only; 20.015 mW, not used
     - +42.4
     - 0
     - +2.5
     - 0
     - not checked
     - not recorded
   * - partition with the key bytes cleared from node_up itself (6bbdf05)
     - r19-part-5
     - sign-off, power and slack only; 19.993 mW
     - +71.6
     - 0
     - +6.8
     - 0
     - not checked
     - not recorded
   * - r19-part-5 with node_up alone as the bytes' reset
     - r19-part-6
     - sign-off, power and slack only; 20.003 mW, not used
     - +46.9
     - 0
     - +7.3
     - 0
     - not checked
     - not recorded
   * - two-row partition on 48ee1ca
     - r19-rows2-1
     - sign-off, --record; failed mutants (25 of 30) and rebuilt views
     - +81.6
     - 0
     - +5.4
     - 0
     - 0
     - 1,953.4
   * - every level on 336c9d9's sources, ``make signoff`` with --record
     - r19-record-1
     - sign-off, nine levels PASS; own checks: hand-off read-back missed at three tops
     - +20.6 (1.2 GHz partition)
     - 0
     - +2.0 (1.2 GHz partition)
     - 0
     - 0
     - see runs/signoff.csv
   * - release 1.9: ``make signoff`` with --release on every level, clean clone of 336c9d9
     - r19-release-1
     - sign-off, nine levels PASS; the same hand-off read-back miss
     - +20.6 (1.2 GHz partition)
     - 0
     - +2.0 (1.2 GHz partition)
     - 0
     - 0
     - see runs/release_1_9.rst
   * - flat timing in sign-off's timer and every top's read-back, on release 1.9's layouts (working build)
     - r110-flat-1
     - own checks: six tops' flat timing and read-backs pass; ``make flat-timing-test`` 8 of 8
     - +20.6 (1.2 GHz top, flat)
     - 0
     - +5.5 (1.2 GHz top, flat)
     - 0
     - 0
     - unchanged
   * - release 1.10: ``make signoff`` with --release on every level, clean clone of 1974ff4
     - r110-release-1
     - sign-off, nine levels PASS; every own check passes
     - +20.6 (1.2 GHz partition)
     - 0
     - +2.0 (1.2 GHz partition)
     - 0
     - 0
     - see runs/release_1_10.rst

The run record "Partition first pass" describes the partition rows up to
part-signoff-3, and "Top first pass" the top rows. part-signoff-4 is the
same layout after the crossings and the top's macro model were added to the
partition's configuration; its figures were then recorded in
``runs/signoff.csv``.

"Top reset crossing" describes top-flow-3 and top-signoff-3. part-signoff-5
and top-signoff-4 gave SIGNOFF PASS before the last testbench change, and
part-signoff-6 and top-signoff-5 again after it, with the same figures,
which then equalled ``runs/signoff.csv``.

part-signoff-7 and top-signoff-6 are the runs that the ECO stage, the
frozen outlines, the narrowed reset exceptions and the views on the common
extraction led to; top-signoff-6 wrote ``runs/signoff.csv``. The release
rows repeat them on a clean clone of the release commit, whose record is
``runs/release_1_0.rst``. Their verdict lines and the own checks are in
``runs/excerpts/release_1_0/``.

part-signoff-9 and top-signoff-8 are the first runs of release 1.1: the
memories' clock gates and the designed trees (``runs/clock_trees.rst``).
part-signoff-10 followed the power work on the partition
(``runs/power_logic.rst``). top-signoff-9 passed sign-off, but flat timing
read the top's output budgets 16 ps (SS) and 27 ps (FF) below the top on
the partitions' views, because the shorter partition tree left the
partitions' registers early, so the routing stage now balances the
partitions' clock pins (``doc/plan.rst``, section Clock trees), which gave
top-signoff-10. part-signoff-10 and top-signoff-10 wrote
``runs/signoff.csv``. part-release-2 and top-release-2 repeat them on a
clean clone of the release commit (``runs/release_1_1.rst``).

eco1-signoff-1 is the first sign-off of ECO 1's top (``doc/plan.rst``,
section Release 1.2 ECO), which wrote its rows of ``runs/signoff.csv``.
part-release-3 and eco1-release-1 repeat the partition and the ECO'd top on
a clean clone of the release commit (``runs/release_1_2.rst``).

grade-layout-1 to grade-layout-5 and grade-signoff-1 to grade-signoff-3 are
the 1.2 GHz grade's runs (``runs/grade_1200.rst``); flow rows give the
flow's timer after routing, sign-off rows sign-off's figures, the partition's
first where a row holds both levels. grade-layout-4 (the wider taps alone)
has the partition of grade-layout-5. grade-signoff-3 wrote the grade's rows of
``runs/signoff.csv``. grade-part-release-1, grade-top-release-1,
part-release-4 and eco1-release-2 are release 1.3's release runs
(``runs/release_1_3.rst``).

spares-signoff-1 and eco2-signoff-1 are the first passes of release 1.4's
base and ECO 2 (``runs/spares_base.rst``, ``runs/eco2.rst``), which wrote their
rows of ``runs/signoff.csv``. spares-signoff-2 and eco2-signoff-2 are the final
base with the partition's margin settings and ECO 2 on it, recorded again
before the release; spares-part-release-1, spares-top-release-1 and eco2-release-1 are release 1.4's release runs
(``runs/release_1_4.rst``).

rows2-layout-1 to rows2-signoff-3 are the first pass of release 1.5's two-row derivative
(``runs/rows2_first_pass.rst``). rows2-signoff-3 wrote the derivative's rows of ``runs/signoff.csv``, and
rows2-signoff-4 passed against them.

bumps-trial-1 and bumps-trial-2 ran only sign-off's power and ir checks, on
unchanged layouts, with bump maps that feed each strap along the pad
(``runs/supply_feed_points.rst``). rows2-release-0 ran ``--release`` on both
derivative levels in the project's folder before the release, partition at
commit ``fd10837`` and top with the throughput goal of ``336b03e``: SIGNOFF
PASS on both, ``rebuilt`` and every goal passed.
rows2-release-1 is release 1.5's release run of both derivative levels, in
the same ``make signoff`` that signed off the grades' six levels again
(``runs/release_1_5.rst``).

onebuffer-standin-1 to onebuffer-signoff-4 are the first pass of release 1.6's
one-buffer top (``runs/onebuffer_first_pass.rst``). Its rows give the top
alone, on the released partition. onebuffer-signoff-4 wrote the top's rows of
``runs/signoff.csv``, and onebuffer-signoff-5 passed against them.
onebuffer-release-1 is release 1.6's release run of the one-buffer top, in
the same ``make signoff`` that signed off the eight released levels again
(``runs/release_1_6.rst``).
onebuffer-budget-1 and onebuffer-budget-2 lay the one-buffer top out again
with repair budgets on its outputs, so that its hand-off read-back meets its
bar (``runs/onebuffer_clock_balance.rst``). Their rows are the flow's final
stage. onebuffer-signoff-7 wrote the top's new rows of ``runs/signoff.csv``.
onebuffer-release-2 is release 1.7's release run of the top
(``runs/release_1_7.rst``).

r18-part-1 to r18-rows2-1 lay every level out anew on release 1.8's repaired
sources (``doc/plan.rst``, section Release 1.8). Rows marked "layout checks
only" are sign-off runs without the bench, coverage, mutants and gate-level
checks, whose figures come from the extracted layout. r18-record-1 wrote every
level's rows of ``runs/signoff.csv``, and r18-rows2-1 the two-row levels'
rows again after their outlines were derived anew.

r19-part-1 to r19-rows2-1 lay the partitions out on release 1.9's sources,
in which a ring reset clears a partition's key bytes one ring cycle after
its out-of-reset flag. r19-part-1's netlist came out with a clock tree one
level deeper than release 1.8's (88 buffers on ``clk`` against 75, latency
226 to 234 ps against 190 to 204) and more wire on the expanders' state and
keystream nets, 0.1 mW over release 1.8's partition and 0.037 mW over the
limit. Neither power recovery, wider clock clusters nor padding only the
misses of hold (r19-part-2 to r19-part-4) took back enough of it.
r19-part-5 takes the bytes' reset from ``node_up`` itself, which already
holds the ring reset one cycle late, and drops the second register. Its
layout meets the limit by 0.007 mW, and r19-part-6 shows that another
netlist of the same function lands on the other side of it. r19-rows2-1
left four mutants of the bytes' reset alive, so the resets run now reads
every configuration byte back after a ring reset.
r19-record-1 wrote every level's rows of ``runs/signoff.csv``, and
r19-release-1 is release 1.9's run (``runs/release_1_9.rst``).

r110-flat-1 times the flat design of every top in sign-off's timer on the
working build, whose layouts are release 1.9's, and reads each top back
against it: the three read-backs that missed 12 ps with the router's flat
figures (16.96, 14.83 and 13.46 ps) come within 8.24, 5.13 and 8.01 ps.
r110-release-1 is release 1.10's run (``runs/release_1_10.rst``).
