Run 043: diodes at the SRAM pins, and the antenna check on the GDS
==================================================================

The kit's antenna deck, edited so that a diode or driver protects a gate
only from the metal that joins it, found one net of release 2.0's base
GDS (commit 7299185) over the limit:

.. code-block:: text

   u_outer_loop_state.u_macro/A_BIST_ADDR[0] (net net15008): 238 on Metal4, against 200

Sign-off's antenna check and the flow's ``check_antennas`` read the routed
database, in which each SRAM is an abstract. Neither sees the SRAM's own
Metal2 wire on the pin (9.7 um2 over 0.20 um2 of gate on
``A_BIST_ADDR[0]``, a ratio of 48 before any route) nor where its gates
and drivers join a net.

Fix
---

Commit d7aa79d adds ``flow/macro_diodes.tcl``. Before global routing it
puts an ``sg13g2_antennanp`` beside each SRAM input, within 60 um of the
point just beyond the halo, and beside each gate that an SRAM output
drives, within 20 um. A tied input whose tie cell lies in reach needs no
diode. The step runs again after the route stage's repair rounds and in
each ECO round, adding only what their changes left without one. The
ECO's fanout split no longer counts diodes as loads, as sign-off's
electrical check counts them as capacitance only.

``make antenna-gds`` (``scripts/antenna_gds.py``) writes the edited deck
from the kit's at run time, runs it on the final GDS with the SRAM
layouts, and fails on any marker. ``make antenna-gds-fault``, which CI
runs, checks two probes: a gate of 0.20 um2 under a Metal4 plate of
50 um2 failed (Ant.b_Metal4, ratio 252.4) and the same gate with a diode
joined on Metal1 passed.

How the run went
----------------

.. code-block:: text

   clone of 7299185 (/work/rel45), empty build folder (a link to a new cache folder) and HOME
   02:20  make cts base (cores 0-6); strip once the base's placement stamp existed (cores 7-13)
   02:30  clone moved to d7aa79d (the diode step and the GDS check); no input of
          synthesis, floorplan, placement or clock tree changed
   02:51  base clock tree done; make signoff base
   03:07  strip clock tree done; make gds strip
   03:14  clone moved to caf2f00 (the control bench's run deferred_reset, its fault,
          the plan and README); no layout stage input changed
   04:34  base and strip routed (04:32), ECO rounds from there
   05:35  base GDS; sign-off started; the GDS antenna check on core 14 beside it
   05:41  clone moved to 2b01ca1 and later commits, which change signoff/pending only
   05:47  strip GDS (after the clock-skew stage); sign-off started at 05:57

Stage figures from the flow's own logs:

.. code-block:: text

   figure                                      base                        strip
   diodes, before global route                 1,605 (573 pins covered)    1,604 (559)
   diodes, after route repair                    194                         215
   diodes, ECO rounds 1 to 3                     124, 79, 71                 147, 86, 74
   route gate                                  setup -0.055, hold -0.315   setup -0.118, hold -0.278
   detailed route                              3,826 s, 0 violations       1,827 s, 0 violations
   ECO round 1 after                           setup +0.133, hold +0.004   setup -0.259, hold -0.063
   ECO round 2 after                           setup +0.123, hold +0.049   setup -0.226, hold +0.046
   ECO round 3 after                           setup +0.125, hold +0.050   setup -0.212, hold +0.032
   clock-skew stage, estimates                 (not run)                   setup +0.011, hold +0.032

No tie cell had to move: every tied SRAM input had its tie cell in reach.
Each later call adds diodes where repair put a cell between an SRAM pin
and the diode beside it (a hold delay cell in front of an SRAM input
leaves that diode on the delay cell's input net). The base's detailed
route spent about 25 minutes of one thread on a single tile in its 4th
and 5th iterations before it reached 0 violations.

The GDS antenna check
---------------------

.. code-block:: text

   base   ANTENNA GDS FAIL: 30 markers (Ant.b_Metal3 6, Ant.b_Metal4 6, Ant.b_Metal5 6, Ant.b_TopMetal1 6, Ant.b_TopMetal2 6)   1,310 s
   strip  ANTENNA GDS FAIL: 10 markers (Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)   1,203 s

Every marker stands on a standard-cell gate pair whose net no SRAM pin
joins, over the limit from Metal3 up:

.. code-block:: text

   revision  net              gates                                           ratio
   base      bist_din[53]     hold15449/A, hold15213/A (sg13g2_dlygate4sd3_1)  203.3
   base      mbist_wdata[2]   hold15460/A (input port's hold delay cell)        202.0
   strip     mbist_wdata[11]  hold13063/A (input port's hold delay cell)        203.6

``bist_din[53]`` runs from the memory test's register to two hold delay
cells 211 um apart, and the two ports' nets have no driver inside the
block, so the deck counts their whole route. These nets are 1% to 2% over
the kit's 200 and stay open in ``signoff/pending``. No SRAM net is over the
limit in either revision, against 238 on ``A_BIST_ADDR[0]`` before.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS OPEN (base): antenna_gds and spare_cells open, the other five PASS
   SIGNOFF OPEN ul_track_pc-strip (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   OWN CHECKS OPEN (strip): antenna_gds and spare_cells open, the other six PASS
   PASS  faults       4 of 4 items passed, 544 s      (base, --only faults at b0e0be8)
   SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record   (b0e0be8, --record)

The base's faults check stopped on ``spare_removed`` alone: its command,
``make spare-check``, failed on the clean copy too, because the check also
judges the cell area without spares (958,544 um2 against 951,350 um2).
Commit b0e0be8 runs that fault's check with the area unjudged, and the
own spare check keeps the limit. A second full sign-off of the base at
b0e0be8 with ``--record`` (06:50 to 07:47) passed; the own checks were
not run again, since no input of theirs changed. The strip's sign-off is open on its
setup goal alone (``signoff/pending``), at +0.017 ns against +0.062 ns;
its slack check passes. The worst paths are in
``runs/043-report-excerpts-base.txt`` and
``runs/043-report-excerpts-strip.txt``, the layout digest in
``runs/043-layout-digest.txt`` and the floorplan pictures in
``runs/043-base-floorplan.png`` and ``runs/043-strip-floorplan.png``.

Figures
-------

.. code-block:: text

   figure (sign-off, slow unless named)   base (run 042)   base (run 043)   strip (run 042)   strip (run 043)
   setup WNS (ns)                          +0.137           +0.125           +0.089            +0.017
   hold WNS, fast (ns)                     +0.051           +0.044           +0.051            +0.032
   register skew (ns)                       0.307            0.308            0.528             0.519
   register insertion (ns)                  1.961            1.936            2.208             2.260
   rake less searcher (ps)                  +13              -5               +126              +80
   clock network power (mW)                 6.57             6.58             6.64              6.65
   total power (mW)                        32.67            32.68            33.24             33.26
   cell area without spares (um2)         947,897          958,544          954,077           964,702
   antenna cells (SRAM diodes)                 -         2,256 (2,073)            -        2,371 (2,126)
   placed cells                            58,869           60,888           59,235            61,332
   utilization, routed (%)                 43.09            43.56            49.74             50.28
   IR drop, VDD / VSS (%)                   0.063 / 0.051    0.052 / 0.051    0.063 / 0.069     0.062 / 0.059
   flops on the scan chains                6,814            6,814            6,814             6,814

The skew, insertion and rake figures come from ``make clock-report`` on
sign-off's extraction, the power split from ``scripts/power_groups.py``,
the area from ``make spare-check``, the cells from
``scripts/cell_counts.py`` and the drop from sign-off's ``ir`` logs.

Not run, or left open
---------------------

- The three standard-cell nets over the limit on the GDS were not
  repaired. The flow's ``check_antennas`` passed them at the end of the
  last ECO round (an empty ``eco_antennas.log``), so no repair of the
  flow saw them. A repair would need a margin on that check or diodes at
  the inputs of the hold delay cells and port buffers, and a full build.
- The cell area over release 2.0's limits, from the SRAM diodes alone.
- The strip's setup goal and register skew (see above and the README).
- No release bars (``--release``), no views and no second clean build
  were run for run 043, and no tag was made.
- The edited antenna deck was not run on release 2.0's GDS here; the
  figure of 238 on ``A_BIST_ADDR[0]`` is the one measured on the GDS of
  7299185 with the same edits.
