ECO 1: check-bit error injection
================================

ECO 1 widens ``ECC_TEST`` from two bits to four, so that bits 2 and 3 invert
check bits 0 and 6 of every word written to the input buffers and of b
(``doc/interface.rst``). Release 1.1's sources stay as they are, so that
``make`` still builds release 1.1's top, and the change lives here as patches
for ``patch -p1`` from the project's root:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``rtl.patch``
     - the ring node's and the core's ``ecc_test`` registers and the
       configuration bus grow to four bits; the ingress inverts stored bits
       32 and 38
   * - ``model.patch``
     - the reference model decodes all four bits, wrong results included
   * - ``bench.patch``
     - the testbench, its run list and the input buffers' simulation model
   * - ``cases.patch``
     - the cases that the patched model generates

``make eco1-source`` applies every patch, in the order of their names, to a
copy of ``rtl``, ``tb``, ``sim``, ``model``, ``tests`` and ``designs`` in
``build/eco1/src``, and writes ``build/eco1/assens_kse_eco1.json``, the
design description that ``signoff/assens_kse_eco1.toml`` reads. ``make
eco1`` then synthesizes the patched top with release 1.1's settings and lays
it out with the product's top flow and the product's pins, on the product's
partition, in ``build/flow_eco1/assens_kse`` (``flow/eco1/``).

Releases 1.2 to 1.7 made this top instead by a functional ECO on release
1.1's final top (``flow/assens_kse/eco1.tcl``, described in ``doc/plan.rst``,
section Release 1.2 ECO). That stage is kept in the tree but is no longer
built or tested, because it reads the synthesized shape of release 1.1's ring
node, and the repaired sources synthesize it differently. It runs at commit
``4310b2a`` (release 1.7).

To change a patch, edit the copy in ``build/eco1/src`` and write the patch
again with ``diff -ru`` against a clean copy, file names from the project's
root (``a/rtl/...`` and ``b/rtl/...``).

The patched bench must fail on release 1.1's RTL and on each mutant of the
RTL patch in ``mutants/``, one plausible fault a file. ``make
eco1-bench-bite`` builds a copy for each (release 1.1's RTL is the patched
copy with ``rtl.patch`` taken back), runs all twelve bench runs and passes
only if every copy fails; the unmutated copy must pass first. It takes about
70 s and is not part of ``make test``. Its last output is in
``runs/excerpts/release_1_2/eco1_bench_bite.txt``.
