Supply feed points
==================

The derivative's top read a static drop of 1.476% on VDD against 0.984% on
VSS in rows2-signoff-3, although both nets have the same straps, the same
via stacks and nearly the same number of bumps (25 VDD, 24 VSS). No VDD
node lay less than 3.11 mV below the supply, against 0.51 mV on VSS. The
1.2 GHz base top showed the opposite, 0.74% on VDD and 1.00% on VSS. The
offset came from how the bump map fed the grid, not from the grid.

Cause
-----

Each bump map gave one feed point a strap at the pad's centre, on every M9
strap of the pad's net under the 15 um pad. The grid crosses each M9 strap
with an M8 strap of the same net every 12.5 um, and a via stack joins the
two there. Every pad has such a stack under it on each of its straps, but
the centre point missed it: on the derivative, VDD pads sit 3.1 um above a
VDD stack and 7.8 um below the next one, VSS pads 1.5 um below a VSS stack.

Sign-off's solver models each M9 strap as a chain of nodes along its centre
line, with a second, coarse resistor along the via column between
stacks. In its current file, each centre-line piece between two stacks is
joined to the grid at its upper end only: on the derivative's strap at
x = 20.945 um the segment from y = 14.8 to 15.6 um, just above the VDD
stack at 13.57 um, is missing, and so on at every stack of both nets.
A feed point on such a piece therefore drives all of its current up the
strap to the stack above, whatever lies below. ``make ir-trace-LEVEL``
reads the final DEF, the bump map and the solver's current file of a
sign-off run, and gives for each net the current a point takes, the share
that runs up and down the strap, the distance to the nearest stack and
the M9 drop from the point to the stacks that take its current:

.. list-table::
   :header-rows: 1

   * - Top, net
     - Points
     - Current a point
     - Runs up
     - Nearest stack
     - M9 drop to the stacks, mean / max
     - Static drop
   * - derivative, VDD
     - 50
     - 2.25 mA
     - 100%
     - 3.10 um
     - 4.40 / 6.13 mV
     - 1.476%
   * - derivative, VSS
     - 48
     - 2.35 mA
     - 100%
     - 1.54 um
     - 0.91 / 1.73 mV
     - 0.984%
   * - 1.2 GHz base, VDD
     - 64
     - 2.09 mA
     - 81%
     - 0.64 um
     - 1.30 / 3.19 mV
     - 0.74%
   * - 1.2 GHz base, VSS
     - 96
     - 1.39 mA
     - 100%
     - 4.01 um
     - 2.41 / 4.00 mV
     - 1.00%

The derivative's VDD points drive 112.5 mA through 7.8 um of M9 each, so
the whole VDD grid sat about 4 mV below its points. The base top's VSS
points sit 4.0 um from a stack and its VDD points 0.6 um, which is why the
base read the higher drop on VSS.

Fix
---

A pad feeds each strap under it along its whole length, not at one point.
The top's floorplan now writes a row of feed points on each strap under a
pad, one strap width (1.6 um) apart over 14.4 um of the 15 um pad, so that
every row covers the via stacks under its pad. The bump sites, the outline
and the grid are unchanged, and so are the layouts (the released grades'
sums still match). The same generator writes the product's map, which
serves both grades, ECO 1 and ECO 2, and the derivative's map.

``make ir-sources-check`` and ``make rows2-ir-sources-check`` check each map
against the via stacks of the floorplan that wrote it: every pad row must
overlap a via stack of its net. ``make ir-sources-test`` shows the check
fail on the old form (one point a strap at the pad's centre), on a point
off its strap, on a map without sources and on a missing DEF. Both run in
CI and in ``make signoff``.

Before and after (static drop of each net against the 1.6% share of the
top, power and ir checks of sign-off on the final layouts):

.. list-table::
   :header-rows: 1

   * - Top
     - Run
     - Feed points
     - VDD
     - VSS
   * - derivative
     - rows2-signoff-3
     - one a strap (50 / 48)
     - 1.476%
     - 0.984%
   * - derivative
     - bumps-trial-1
     - a row a strap (450 / 432)
     - 0.61%
     - 0.79%
   * - 1.2 GHz base
     - spares-signoff-2
     - one a strap (64 / 96)
     - 0.74%
     - 1.00%
   * - 1.2 GHz base
     - bumps-trial-2
     - a row a strap (576 / 864)
     - 0.70%
     - 0.46%

After the fix the traced M9 drop from a point to its stacks is 0.12 mV on
average on the derivative's VDD (1.72 mV at most) and 0.14 mV on VSS, and
the remaining difference between the nets follows their bump counts and
places. bumps-trial-1 and bumps-trial-2 ran only sign-off's power and ir
checks, on the final layouts of rows2-layout-2 and of the release 1.4
base, with the new maps. The release run's figures are in
``runs/release_1_5.rst``.

What stays open
---------------

The solver's one-sided join of the strap pieces is in the sign-off
command, not in the design. It makes every drop figure pessimistic, since
it takes away one of the two paths along each M9 strap piece, and the new
maps no longer depend on it at the bumps, because each row covers a stack.
Sign-off's ir check passes on every top, so its pending list cannot carry
the item (a pending row under which nothing fails must be removed). It is
listed in the README's open items with its reason, and
``make ir-sources-check`` stands beside it.
