ECO 2: ECC error flag and ID
============================

ECO 2 changes the top ring node (``u_ring``, ``kse_ring_top``, on
``ring_clk``) of the 1.2 GHz grade's top. STATUS bit 3 (ECC_ERR) reads 1
while ECC_UNCORRECTABLE is non-zero, as the OR of the ring's copy of that
counter, and ID reads 0x4C instead of 0x4B (``doc/interface.rst``, section
Top node registers). It is made as a metal-only change in the spare cells of
the grade's base top, and becomes level ``assens_kse_1200_eco2``. The base
and the 1.06 GHz grade keep their sources, so that both still rebuild as
released, and the change lives here as patches for ``patch -p1`` from the
project's root, applied after ECO 1's:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - the ring node's STATUS read takes bit 3 from ``status_copy[26:19]``,
       and its identification constant becomes 0x4C
   * - ``model.patch``
     - the reference model reads STATUS, the counters and ID from the status
       copy, and its self-tests tie ECC_ERR to ECC_UNCORRECTABLE
   * - ``bench.patch``
     - the testbench reads ID as 0x4C, checks ECC_ERR against the counter on
       every top STATUS read, and reads both registers edge by edge across a
       core reset, a ring reset and both together at the minimum length, and
       through a core reset held for 600 ns, in which both read 0 from the
       17th ring edge after the reset acts

``make eco2-source`` copies ``rtl``, ``tb``, ``sim``, ``model``, ``tests``
and ``designs`` to ``build/eco2/src``, applies every patch of ``eco/eco1/``
and then every patch of this folder, each in the order of their names and
without fuzz, and writes ``build/eco2/assens_kse_1200_eco2.json``. That
design description names the copy and, like the grade's base, sets the core
clock to 833 ps and the constraints to ``constraints/assens_kse_1200.func.sdc``.
A patch added to this folder is applied with the others, with no change to
make.

``make eco2-synth`` synthesizes the patched top with the grade's top
settings into ``build/eco2/synth/synth.v``, the reference netlist of
``signoff/assens_kse_1200_eco2.toml``. ``make eco2-function`` runs
sign-off's lock, design and bench checks on the copy. The layout files are
written to ``build/eco2/flow/``.

The patched bench must fail on the base's RTL and on each mutant of the RTL
patch in ``mutants/``. ``make eco2-bench-bite`` builds a copy for each and
runs the bench on the simulator (about three minutes), and
``make eco2-bench-bite-test`` shows the target fail on a mutant that survives,
a patch that does not apply, a mutant that does not compile and a missing
simulator. The last output is in
``runs/excerpts/release_1_4/eco2_bench_bite.txt``.

The layout stage (``make eco2``) takes the base's final top, wires the patch
into its spare cells, routes the changed nets with every other net held and
splices their wires back (``doc/plan.rst``, section Release 1.4).

The ECO keeps the base top's ports, pins, outline and placed cells, and the
partitions are the base's. The new logic is an eight-input OR and a change
of three constant bits of ID (bits 2:0 go from 011 to 100), both in the
ring node's read path on ``ring_clk``, so no register and no clock-domain
crossing is added.

To change a patch, edit the copy in ``build/eco2/src`` and write the patch
again with ``diff -ru`` against a copy with ECO 1's patches alone, file
names from the project's root (``a/rtl/...`` and ``b/rtl/...``).
