Surviving mutants
=================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, with a fixed seed, and runs the whole bench against each, over
bars of 85% and 70%. In the draw of release 1.6's RTL the bench caught 90%
and 95% of them in the partition and 93.3% and 95% at the top (``make
signoff`` on a clean checkout of ``8145e0e``). Each survivor was given a
better test where some legal stimulus can show it at the ports. The seven
that remained then change nothing that the specification fixes at the ports. Their
reasons were checked with assertions bound into the RTL from a scratch
file, over all twelve bench runs from a zero start, from random starts 1
and 2 and from all ones (48 runs, no failure). Each assertion was also seen
to fire in a deliberately wrong variant. The assertions are not part of the
repository, and no formal proof was run.

Caught after this round
-----------------------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Test that catches it
   * - top 12
     - ECC decode of data bits other than 0 and 1
     - run ``errors`` with ``+ecc_test_walk``: the memory model moves every
       ECC_TEST error over all 39 bits of the stored words
   * - top 98
     - ECC_TEST loaded outside a configuration capture
     - run ``errors``: ECC_TEST is written while EN is clear mid-ciphertext
       and must act only from the next capture
   * - top 91
     - ingress discard ending on an untaken tlast
     - runs ``errors`` and ``review``: tlast is held high for idle cycles
       before the beat that ends a discard
   * - partition 7
     - ``rst_n`` stuck at 1 in the partition's reset bypass
       (``scan_mode ? rst_n : rst_port_n``)
     - run ``r5``: two core resets in test mode, one during a drain and one
       mid key switch, after which the block must recover as from a
       functional reset

Still surviving
---------------

Release 1.9's draw (``make signoff`` on a clean clone of the release
commit, ``runs/release_1_9.rst``) leaves the survivors below: 28 of 30 and
18 of 20 caught in the 1.06 GHz and 1.2 GHz partitions, 27 of 30 and 18 of
20 in the two-row partition, 29 of 30 and 19 of 20 at the 1.06 GHz, 1.2 GHz
and one-buffer tops, 28 of 30 and 19 of 20 at the two-row top. The level
numbers are those of the product's levels; the two-row levels draw the same
mutants under other numbers (partition 3 and 26 for 4 and 28, top 3 and
107 for 2 and 110). Top 30 survives at the two-row top alone, and
partition 28 in the two-row partition alone. The checks named in the last column were
made with assertions for release 1.6's RTL, where the same mutants survived
at other line numbers. The reasons for partition 92 and for top 30 on the
present RTL are by reasoning alone: no assertion was run for them.

The draw of release 1.9's first layout pass left four more alive in the
two-row partition: the ring node's configuration byte clock gates with their
reset term stuck (bytes 21, 27, 31 and 32). The resets run now reads every
partition's EN and 48 configuration bytes back after a core reset and after
a ring reset, and catches all four
(``runs/excerpts/release_1_9/bench_config_clear.txt``).

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port shows it, and what was checked
   * - top 2
     - ``kse_ring_top.sv:236``, ``!status_ack`` stuck at 1 in the status
       copy's load
     - The core changes the status bus only once its synchronized
       acknowledge is low, and holds it through a core reset, so the bus
       never changes while the copy would load. Checked: bus equal to the
       copy whenever the request is seen and the acknowledge is high, over
       35,549 ring cycles.
   * - top 30
     - ``kse_body_mac.sv:227``, ``!rst_n`` stuck at 0 for ``body_count``
     - The body store is emptied whenever the core is stopped and idle, and
       the core is stopped and idle from the second edge of a core reset on,
       since RUN, the count of ciphertexts and the ingress's flags are
       cleared by it. Every reset is held far longer than two edges, so the
       mutant changes nothing after a reset.
   * - top 110, partition 28
     - ``kse_expander.sv:42``, the state's clock gate shut during reset;
       ``kse_expander.sv:131``, bit 89 of the state's reset value inverted
     - The expander state's reset value is never used: every step, emit or
       save follows a load or restart since the reset. Checked over
       5,128,864 uses after 560 to 656 resets.
   * - partition 4
     - ``kse_expander.sv:63``, the keystream clock gate's enable forced
       during reset
     - The lanes' result is written only two cycles after a valid stage,
       where the gated and the free-running register hold the same value.
       Checked over 2,559,664 such cycles.
   * - partition 9
     - ``kse_acc_ctrl.sv:183``, ``w_active`` reset to 1
     - The extra write lands in bank 0 during and just after the reset, and
       the first group of every key switch writes all 96 words before any is
       read. Checked: 2,502,776 reads, each of a word written since the
       reset.
   * - partition 102
     - ``kse_acc_ctrl.sv:307``, ``w_active`` stuck at 1 in bank 1's write
       enable
     - The extra writes all go to address 96, which is never read. Checked
       over 394,320 idle cycles.
   * - partition 92
     - ``kse_sync.sv:28``, the synchronizer of the ring node's out-of-reset
       flag cut to one stage
     - The flag then reaches the core clock one cycle earlier. It rises
       only at a ring reset's release, and no capture, and so no key load,
       can come within a cycle of it, because a ring reset clears every EN
       and a capture needs the top's EN to be written again. When it falls,
       one cycle earlier only cancels a waiting load sooner, and a load that
       has begun still takes its key well before the bytes clear, one ring
       cycle after the fall. The second stage is there for metastability,
       which the simulator does not model.

Mutant 30 is the weakest of these: it is only as safe as the rule that
every reset lasts at least 8 ``ring_clk`` periods (Assens-KSE interface,
section Resets).
