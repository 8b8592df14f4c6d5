Release 1.4 hand-off set
========================

``make eco2-handoff`` collects release 1.4's set in ``build/eco2/handoff/``:
the 1.2 GHz grade's partition, which carries spare cells, and ECO 2's top,
a metal-only change of the grade's top that takes some of the top's spares.
Each level's folder holds the same files under the same names as the grade's
set (section Hand-off set), with the 833 ps constraints, and one more file,
``spares.csv``, which lists every spare cell of the level. The partition's
list holds the spares of one copy, and each of the four copies has them in
the same places. ECO 2 changes the top alone, so every partition spare is
free. ``make eco2-handoff-check`` reads the set back as for the grade's set.

.. list-table::
   :header-rows: 1

   * - Column of ``spares.csv``
     - Contents
   * - ``name``
     - instance name, ``spare_gNN_KIND``
   * - ``cell``
     - the spare's cell
   * - ``x_um``, ``y_um``
     - lower left corner of the placed cell in the level, in um
   * - ``group``
     - the group number ``NN``
   * - ``status``
     - ``used``, taken by ECO 2 and wired into the logic, or ``free``, with
       its inputs on its group's tie cells and its outputs open

``MANIFEST.rst`` names the sign-off report of each level, that of
``signoff run --release`` on ``kse_partition_1200`` and on
``assens_kse_1200_eco2``, with its SHA-256 and verdict, and says whether
sign-off read the same GDS, abstract and timing views as the set holds. Its
section Spare cells gives each level's groups and its used and free spares,
and names the used ones. The manifest is written only when each list names
exactly the ``spare_*`` instances of the level's netlist in the set, each with
its cell.
