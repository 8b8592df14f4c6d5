Top reset crossing
==================

The first top sign-off failed ``crossings`` on its reset entry. In
functional mode, with ``scan_mode`` held low by case analysis, both port
resets were still reported reaching flip-flops other than their
synchronizers:

.. code-block:: none

   fail reset/rst_n: ring_rst_n reaches u_part0.ring_rst_n, which is no
   flip-flop, ring_rst_n reaches u_part1.ring_rst_n, which is no flip-flop,
   ring_rst_n reaches u_part2.ring_rst_n, which is no flip-flop and 386 more

Cause
-----

The RTL bypassed each synchronized reset with the port in ``scan_mode``
(``scan_mode ? rst_n : core_reset_n_q``). Synthesis mapped that multiplexer,
together with the inverter behind it, into one OA222 gate with a consensus
term, ``(~rst_n | ~core_reset_n_q)``, beside the two select terms. Holding
``scan_mode`` low makes the select terms constant, but the consensus term
still passes the port, so the structural search saw ``rst_n`` reach all 389
points that ``core_rst_n`` and ``ring_rst_n_int`` feed. The logic is correct
in function; only its structure defeats the case analysis.

Fix
---

``kse_reset_sync`` now ends in a bypass built from kit cells (one AO22 and
one inverter), marked ``dont_touch`` in the RTL and do-not-touch at the
top's floorplan, so neither synthesis nor the layout's repair can fold it.
The old distribution register became the synchronizer's fourth stage, so
each reset still acts from the same edge, and the partition's own port
registers are unchanged. The partition's netlist came out byte-identical.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Reset crossing
     - Points the port resets reach
   * - top-signoff-2 (``runs/top_first_pass.rst``)
     - ``711b69f``
     - fail
     - 389 beside the synchronizers
   * - top-cross-1, ``signoff run signoff/assens_kse.toml --only crossings``
     - ``11dc777``
     - pass; the one failing item was the pending row, which then covered nothing and was removed
     - synchronizers only

The whole top flow was rerun from synthesis for it. The placed and routed
figures of that layout (WNS +68.9 ps at SS, hold +8.2 ps at FF in the flow's
own final report) are close to the earlier layout's, and the full sign-off
figures of the new layout are in ``runs/signoff.csv`` once recorded.
