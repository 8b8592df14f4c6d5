Surviving mutants
=================

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, with a fixed seed, and runs the whole bench against each. The
bench catches 90% and 95% of them in the partition and 93.3% and 95% at
the top, over bars of 85% and 70% (``make signoff`` on a clean checkout of
``8145e0e``). Each survivor below was given a better
test where some legal stimulus can show it at the ports. The seven that
remain change nothing that the specification fixes at the ports. Their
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

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no port shows it, and what was checked
   * - top 2
     - ``kse_ring_top.sv:217``, ``!status_ack`` stuck at 1 in the status
       copy's load
     - The core changes the status bus only once its synchronized
       acknowledge is low, and holds it through a core reset, so the bus
       never changes while the copy would load. Checked: bus equal to the
       copy whenever the request is seen and the acknowledge is high, over
       35,549 ring cycles.
   * - top 29
     - ``kse_body_mac.sv:215``, ``!rst_n`` stuck at 0 for ``body_count``
     - After a core reset the body FIFO pointers are cleared by the
       realignment at the next capture instead, and nothing is pushed or
       popped in between. The only port effect is ``s_body_tready`` low for
       one more cycle after the realignment, which the specification leaves
       free. Checked: shadow pointers differ only while the FIFO is idle.
   * - top 109, partition 28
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
     - ``kse_acc_ctrl.sv:179``, ``w_active`` reset to 1
     - The extra write lands in bank 0 during and just after the reset, and
       the first group of every key switch writes all 96 words before any is
       read. Checked: 2,502,776 reads, each of a word written since the
       reset.
   * - partition 99
     - ``kse_acc_ctrl.sv:303``, ``w_active`` stuck at 1 in bank 1's write
       enable
     - The extra writes all go to address 96, which is never read. Checked
       over 394,320 idle cycles.

Mutant 29 is the weakest of these: it changes ``s_body_tready`` in one
cycle, and it survives only because the specification does not fix that
cycle.
