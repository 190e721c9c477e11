Run 038: release 1.4, the TPC_ALTERNATE change in metal on both revisions
==========================================================================

A clean clone of commit 698a43e into a new folder (``/work/rel16``), with
the build folder a link to a new, empty cache folder and an empty HOME,
from 20:15 UTC, driven by one script: ``make eco-synth`` once, then ``make
signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6 and, once the base had
placed, ``make signoff VARIANT=strip NUM_CORES=7`` on cores 7 to 13. Each
``make signoff`` rebuilt the revision's release 1.3 layout to GDS,
checked its layout digest against run 035's record, checked the edit
table against one generated from the layout just built, applied the
change in metal, wrote the changed layout's digest, ran the change's
sign-off with ``--record`` and the own checks. Each revision's release
bars, views, check-views, clock report, power groups and layout picture
followed, the pin comparison and the integration tables followed both,
and a second clone of the same commit (``/work/rel16b``) applied each
change again to copies of the first build's release 1.3 final databases
and compared the digests. Every command's exit status went into a status
file, copied below.

The first ``make signoff`` of the base stopped at the change's layout
digest, 21:59: ``scripts/layout_digest.py`` accepted only ``base`` and
``strip`` as revision names, not ``base_tpc_alternate``. Commit 1d94ec1
lets it take a change's layout and moves ``make eco-paths`` into a file
of its own. It changes no input of any stage: ``git diff 698a43e 1d94ec1``
touches no file of ``flow/``, ``rtl/``, ``eco/``, ``constraints/`` or
``signoff/``, nor ``mk/metal_eco.mk``, ``mk/eco_patch.mk`` or
``mk/signoff.mk``. Both clones were moved to 1d94ec1 at 22:27, while the
strip's ``make signoff`` was still in its release 1.3 stages, and the
base's ``make signoff`` was run again there. Every stage was current by
its content hash (``Nothing to be done for 'eco-synth'``, ``... for
'metal-eco-stage'``), so it went on from the digest. Release 1.4 is
therefore commit 1d94ec1, whose every stage stamp the run's build folder
holds. The strip's run, started at 698a43e, read the fixed script when
it reached the digest.

Exit statuses
-------------

.. code-block:: text

   make eco-synth exit 0 20:15:43
   make signoff base exit 2 21:59:59               (the change's layout digest, see above)
   signoff --release base exit 1 22:14:04          (no sign-off of the change yet)
   views base exit 0 22:16:41
   check-views base exit 0 22:16:46
   clock-report base exit 0 22:17:27
   power-groups base exit 1 22:17:27               (no sign-off of the change yet)
   layout-picture base exit 0 22:17:36
   second application started 22:17:44
   second application metal-eco base exit 0 22:26:54
   base resumed at 1d94ec1 22:27:26
   second application check-digest base exit 0 22:28:05
   make signoff base (resumed) exit 0 23:03:13
   make signoff strip exit 0 23:10:12
   signoff --release base exit 0 23:20:03
   views base exit 0 23:23:47
   check-views base exit 0 23:23:55
   clock-report base exit 0 23:24:54
   power-groups base exit 0 23:24:55
   layout-picture base exit 0 23:25:07
   signoff --release strip exit 0 23:27:56
   views strip exit 0 23:31:33
   check-views strip exit 0 23:31:39
   clock-report strip exit 0 23:32:33
   power-groups strip exit 0 23:32:33
   layout-picture strip exit 0 23:32:45
   pin-comparison exit 0 23:33:18
   integration-tables exit 0 23:33:25
   second application metal-eco strip exit 0 23:46:17
   second application check-digest strip exit 0 23:46:27

Base revision
-------------

.. code-block:: text

   stage (base)                        finished   figures
   release 1.3 placement               20:23      the stamps' hashes equal run 035's at every stage
   release 1.3 route, ECO, GDS         21:50      1 h 35 min from the start
   LAYOUT DIGEST PASS: base matches runs/035-layout-digest.txt (164163 instances, 57351 nets with their wires, 378 GDS structures)
   eco-edits-check: eco/tpc_alternate/base.tsv as generated from the layout just built
   metal ECO routed (6_1_fill.odb)     21:55      5 minutes at 7 threads
   METAL ECO PASS: 55 edits, 55 nets routed again, 16 more rerouted, 0 violations
   metal ECO's final database, GDS     21:58
   make signoff (resumed, exit 0)      23:03

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base_tpc_alternate: 31 passed; not applicable: rebuilt, levels, record
   OWN CHECKS PASS (clock_insertion, utilization, scan_shift, reset_sim, spare_cells)
   SIGNOFF PASS ul_track_pc-base_tpc_alternate: 32 passed; not applicable: rebuilt, levels       (--release)

The 16 untouched nets that the router changed are the same as in run
037's trial at 7 threads, and the change's final database has the same
instances digest as release 1.3's (every cell in its place, master and
orientation), with 27 more nets.

Strip revision
--------------

.. code-block:: text

   stage (strip)                       finished   figures
   release 1.3 placement               20:30      after the base's placement
   release 1.3 route, ECO, GDS         22:25
   LAYOUT DIGEST PASS: strip matches runs/035-layout-digest.txt (146262 instances, 57701 nets with their wires, 378 GDS structures)
   eco-edits-check: eco/tpc_alternate/strip.tsv as generated from the layout just built
   metal ECO routed (6_1_fill.odb)     22:31      5 minutes at 7 threads
   METAL ECO PASS: 55 edits, 55 nets routed again, 11 more rerouted, 0 violations
   metal ECO's final database, GDS     22:34
   make signoff (exit 0)               23:10

.. code-block:: text

   SIGNOFF PASS ul_track_pc-strip_tpc_alternate: 31 passed; not applicable: rebuilt, levels, record
   OWN CHECKS PASS (clock_insertion, utilization, scan_shift, reset_sim, pin_comparison, spare_cells)
   SIGNOFF PASS ul_track_pc-strip_tpc_alternate: 32 passed; not applicable: rebuilt, levels      (--release)

The ``frozen`` check kept the base layers and the pins of each revision's
release 1.3 database (sign-off's figures: 0 cells added, removed,
resized or moved; 71 nets rerouted in the base and 65 in the strip). The
``faults`` check planted the table without the command group's AOI gate
and saw the spare check fail on it. ``rtl`` and ``equiv`` paired the
three spare flip-flops with the patched RTL's registers by their output
nets, and bench, gate simulation, coverage and mutants ran the patched
copy's benches (12 runs of the main bench and 8 control runs).

Release 1.3 against release 1.4
-------------------------------

On sign-off's reports and extraction (slow corner unless named; clock
network and total power by ``scripts/power_groups.py``):

.. code-block:: text

   figure                           target              base 1.3   base 1.4       strip 1.3   strip 1.4
   setup WNS (func)                 +0.065 / +0.062 ns  +0.234     +0.234         +0.127      +0.124
   hold WNS (fast, both modes)      met                 +0.051     +0.043         +0.051      +0.051
   register skew                    at most 0.4 ns      0.297      0.297          0.306       0.306
   register insertion               at most 2.60 ns     2.148      2.148          2.159       2.159
   rake less searcher mean          within 193 ps       +44 ps     +44 ps         +31 ps      +31 ps
   clock slew (typical)             at most 150 ps      101.7      101.65         83.3        83.28
   nets rerouted (sign-off)                             -          71             -           65
   spares used                                          none       27 (5 groups)  none        27 (5 groups)
   registers within 150 um of a complete spare group    6783       6554           6783        6482
   clock network power              mW                  6.85       6.85           6.89        6.89
   total power (typical, workload)  mW                  32.76      32.76          33.24       33.25
   IR drop (VDD / VSS)                                  0.055/0.054%  0.055/0.054%  0.066/0.056%  0.066/0.056%
   placed cells                                         58,226     58,226         58,654      58,654
   utilization                      45% / 54%           42.79%     42.79%         49.41%      49.41%

The base's hold fell by 8 ps on ``pwdata[3]`` into ``GUARD`` bit 3: the
GUARD bit's leaf buffer loads the GUARD gate's branch net a little. The
strip's setup moved by 3 ps on a path that the change does not touch
(``u_memory_test.run`` to the outer-loop state SRAM), through the
rerouted neighbours.

New paths
---------

``make eco-paths`` on each change's final database and sign-off's
extraction, one session for each corner and mode, gave the worst hold at
the fast corner through the change's cells (the same in both modes):

.. code-block:: text

   path                                         base       strip      how it was met
   pwdata[16] into GUARD bit 16                 +0.153 ns  +0.497 ns  behind the hold delay of pwdata[16], an XOR and a multiplexer
   GUARD bit 16 into held bit 160               +0.122 ns  +0.127 ns  ten-gate spare chain; held bit on a leaf below a held leaf
   GUARD bit 16 into prdata[16]                 +0.333 ns  +0.408 ns  the read word's existing gates and multiplexer
   core copy into tpc_up                        +0.407 ns  +0.234 ns  clk, through the XOR that receives the long net
   other inputs of the command gates to tpc_up  +0.292 ns  +0.124 ns  force_up (base), walk_stage3 (strip)
   core copy into cfg_guard[0] (scan)           +0.248 ns  +0.187 ns  clk shift path

No path through the change is within 3 ns of a setup limit (worst: the
command gates at +3.273 ns in the base). Every hold was met in metal, so
release 1.4 is metal-only.

Release bars, views, pins and digests
-------------------------------------

.. code-block:: text

   check_views: 11 of 11 items pass, CHECK VIEWS PASS                     (base, strip)
   compare_pins: PASS: no pin on the three kept edges moved (463 compared), 33 north pins kept order and offset
   integration_tables: 4 tables replaced in doc/integration.rst, integration_tables: PASS (chain 6 holds 881 flops, 880 before)

The pin comparison of the two changed revisions is
``runs/038-pin-comparison.txt``. Against its own release 1.3 database,
each revision's pins are kept by sign-off's ``frozen`` check (``pins``:
every pin shape unchanged). The layout pictures are
``runs/038-base-floorplan.png`` and ``runs/038-strip-floorplan.png``, the
report excerpts ``runs/038-report-excerpts-base.txt`` and
``runs/038-report-excerpts-strip.txt``, and the changed layouts' digests
``runs/038-layout-digest.txt``.

Second application
------------------

The second clone (``/work/rel16b``, its own cache folder) took copies of
the first build's release 1.3 final databases (``6_final.odb`` and its
``.sdc``) of each revision and ran ``make metal-eco
ECO_NAME=tpc_alternate NUM_CORES=7`` there, then compared each changed
layout's digest with the first build's record:

.. code-block:: text

   LAYOUT DIGEST PASS: base_tpc_alternate matches .../rel16/build/digest/layout-digest.txt (164163 instances, 57378 nets with their wires, 378 GDS structures)
   LAYOUT DIGEST PASS: strip_tpc_alternate matches .../rel16/build/digest/layout-digest.txt (146262 instances, 57728 nets with their wires, 378 GDS structures)

Run 037's trial of the committed base table at 7 threads (on a copy of
run 035's final database) gives the same digest too (``LAYOUT DIGEST
PASS: base_tpc_alternate matches runs/038-layout-digest.txt``).

Not run or not judged
---------------------

Metal density was not checked and the SRAMs are black boxes to drc and
lvs, as in release 1.3. The two new ``pclk`` flops are left out of scan
(see the README). The sign-off command's mutant draw landed in none of
the new logic; the faults put into it by hand are listed in the README.
