Run 028: release 1.2, both revisions from one clean checkout of 90bd474
=======================================================================

A clean clone of commit 90bd474 into a new folder, with the build folder a
link to a new, empty cache folder and an empty HOME, from 23:38 UTC:
``make signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6 and, once the
base's placement was stamped, ``make gds VARIANT=strip NUM_CORES=7`` on
cores 7 to 13, then ``make signoff VARIANT=strip NUM_CORES=7`` on cores 7
to 13 as soon as the strip's GDS was written (while the base's sign-off
ran). Both ``make signoff`` runs pass ``--record`` to the sign-off command.
The release bars, ``signoff run signoff/ul_track_pc.toml --release`` and
``signoff run signoff/ul_track_pc_strip.toml --release``, then ran in runs
of their own, each once its revision's sign-off had ended, followed by
``make views``, ``make check-views``, ``make clock-report``,
``scripts/power_groups.py`` and ``make layout-picture`` of the revision,
and at the end ``make pin-comparison`` and ``make integration-tables``.
The driving script was stopped and taken over by a second one once the
strip's GDS was written, so that the strip's sign-off would not wait for
the base's; the strip's ``make signoff`` ran on to its end unchanged, but
its exit status was not kept (its verdict lines are below). The checkout
sat beside the working copy, so the sign-off command compared the lock
(``lock`` PASS in all four runs).

90bd474 differs from run 027's 570408d in the leaf bound of afb9050 (a
leaf takes ``sg13g2_buf_1`` only with at most three registers within
40 um), a configuration comment, and records and documents.

Before the run: trial own5
--------------------------

Before the release run, the tree stage and the route stage's global route
(with its repair and the route gate) ran for both revisions on run 025's
placed databases (the placement hash is unchanged since), in a worktree of
90bd474 at 7 threads, the thread count of the release run. The only flow
change against run 027 is afb9050: a leaf takes ``sg13g2_buf_1`` only with
at most three registers within 40 um.

.. code-block:: text

   figure (slow, global route)      run 027 base   own5 base   run 027 strip   own5 strip
   register insertion               2.252 ns       2.130 ns    2.164 ns        2.111 ns
   register skew                    0.667 ns       0.409 ns    0.434 ns        0.369 ns
   rake - searcher                                 -0.002 ns                   -0.002 ns
   SRAM mean offset                                -0.394 ns                   -0.370 ns
   route gate setup (flow SDC)      -0.002 ns      -0.087 ns   -0.100 ns       -0.036 ns
   clock network (estimate)         7.03 mW        6.97 mW     7.06 mW         7.15 mW
   power (estimate)                 33.36 mW       33.28 mW    33.92 mW        34.13 mW
   clock-tree cells                 1,803          1,803       1,828           1,828
   delay cells                      1,389          1,490       1,353           1,294

``make clock-report CLOCK_STAGE=grt`` on the route stage's global-route
SPEFs; the power estimate is ``make clock-power`` on the global-routed
database with the activity of run 027's sign-off of the same revision;
cells by ``scripts/cell_counts.py``. Run 027's insertion and skew at global
route are from its record. The skew fell by 0.26 ns (base) and 0.07 ns
(strip): the slow ``buf_1`` leaves over long wires were the latest
registers. The strip's worst path at global route in the functional mode
(``func.sdc``, the SPEF of the route stage) had +0.103 ns of slack, at
``u_memory_test.fs_capture``; in run 027 the strip's routed worst path ran
from a ``buf_1`` leaf (0.26 ns, 0.19 ns slew) into ``u_pilot_stats``'s
product registers. So the release run was started on 90bd474, whose flow
is that of the trial.

Flow
----

.. code-block:: text

   stage (end, UTC)                          base                              strip
   synthesis                                 23:39:43                          (base netlist)
   floorplan                                 23:40:31                          23:47:41
   placement                                 23:46:38 (hash as run 025)        23:54:18 (hash as run 025)
   clock tree (8 min, with its global route) 23:55:20                          00:02:48
   global route and route gate               PASS: overflow 0,                 PASS: overflow 0,
                                             setup +0.025 ns                   setup -0.036 ns
   detailed route                            00:39:43 (30 min; run 025: 55)    00:46:12 (30 min; run 025: 55)
   ECO round 1 (own extraction after)        setup +0.067, hold +0.023 ns      setup +0.054, hold +0.012 ns
   ECO round 2                               setup +0.067, hold +0.015 ns      setup +0.024, hold +0.023 ns
   ECO round 3                               setup +0.067, hold +0.050 ns      setup +0.067, hold +0.050 ns
                                             (01:21:12, 42 min for three)      (01:46:38, 60 min for three)
   final database and GDS                    01:24:28 (1 h 46 min in all)      01:49:36
   make signoff (sign-off and own checks)    01:24 to 01:59                    01:50 to 02:22
   release bars                              01:59 to 02:15                    02:22 to 02:37

The route gate reads the flow's SDC on the router's own estimate; on the
route stage's SPEF in the functional mode the strip's global route had
+0.103 ns (trial own5). The strip repeated trial own5's route gate figures
(-0.036 ns, hold -0.267 ns); the base did not (+0.025 ns against own5's
-0.087 ns, hold -0.857 against -0.499 ns), although both ran the same
commit at 7 threads from the same placement. The two tree-stage logs of
the base are the same line for line but for run times; the route stage's
design repair after the global route put in 1,769 buffers in own5 and
1,771 in this run, and the runs part from there. So the base's route
stage did not repeat at a fixed thread count here. The ECO's first
round put in 8 (base) and 10 (strip) port buffers, 11 and 18 SRAM pin
buffers and 11 and 33 delay cells; the later rounds 2 SRAM pin buffers and
3 delay cells in all. The strip's worst path before the ECO, -0.235 ns,
ran from ``u_path_manager.filter_state[1]`` through a chain of
``sg13g2_buf_1`` fanout buffers of the placement's repair (0.5 to 0.7 ns
each) to ``u_path_manager.g_candidate[5].word[19]``; the ECO's setup
repair took it to +0.067 ns.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS PASS   (clock_insertion, utilization 42.28%, scan_shift, reset_sim)
   SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS   (clock_insertion, utilization 48.64%, scan_shift, reset_sim, pin_comparison)
   SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels        (--release)
   SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults       (--release)

Every check line of the four runs and the own checks are in
``028-signoff.txt``. The figures went to ``runs/signoff.csv`` by
``--record``; under the release bars the record check compared the 19
figures of each revision with the ones just recorded (``record 19 of 19
items passed``).

.. code-block:: text

   figure                                base                          strip
   setup WNS (func, slow)                +0.067 ns                     +0.067 ns
   hold WNS (fast)                       +0.050 ns (shift)             +0.050 ns (func)
   clock slew (typ)                      134.5 ps (at most 150)        124.1 ps
   port skew, clk, func, slow            0.214 ns (at most 0.5)        0.172 ns
   register insertion, slow / fast       1.998 / 0.890 ns              2.058 / 0.922 ns
   register skew, slow / fast            0.433 / 0.216 ns              0.408 / 0.193 ns
   rake less searcher mean, slow         +51 ps                        -57 ps
   IR drop VDD / VSS                     0.081% / 0.084%               0.060% / 0.054%
   power (typ, workload)                 33.25 mW                      34.03 mW
   clock network (power_groups.py)       6.75 mW                       6.98 mW
   placed cells, cell area               57,936, 957,820 um2           58,270, 960,645 um2
   routed utilization (own)              42.28%                        48.64%
   wire length                           4.186e6 um                    4.593e6 um
   drc, lvs, antenna, routing            PASS                          PASS

Worst paths (sign-off, extracted parasitics; whole paths in
``028-report-excerpts-base.txt`` and ``028-report-excerpts-strip.txt``,
written after the tag, see Open):

- Base setup, +0.067 ns at slow: the finger-state SRAM read
  ``u_finger_state.u_macro`` to ``u_memory_test.fs_capture[8]``, as in
  release 1.1.
- Base hold, +0.050 ns at fast (both modes): ``u_pilot_stats.sum_i[18]``
  into the pilot SRAM ``u_pilot_ant0.u_macro``, the ECO's hold margin.
- Strip setup, +0.067 ns at slow: ``u_path_manager.filter_state[1]`` to
  ``u_path_manager.g_candidate[5].word[19]`` (the path above).
- Strip hold, +0.050 ns at fast (both modes): the memory test's
  ``u_memory_test.bist_din[0]`` into the slot-accumulator SRAM
  ``u_slot_accumulators.u_macro``.

Own checks and the clock report
-------------------------------

The clock report on sign-off's extraction of each final database:

.. code-block:: text

   figure (ns)                 base slow  base fast  strip slow  strip fast
   register insertion          1.998      0.890      2.058       0.922
   SRAM insertion              1.531      0.693      1.562       0.761
   register skew               0.433      0.216      0.408       0.193
   register mean               1.775      0.775      1.804       0.787
   SRAM mean offset           -0.384     -0.156     -0.381      -0.138
   rake mean                   1.780      0.794      1.745       0.779
   searcher mean               1.729      0.811      1.802       0.786
   rake - searcher             0.051     -0.016     -0.057      -0.007
   CLOCK REPORT PASS (both)

Utilization 42.28% (base, limit 45%) and 48.64% (strip, limit 54%); scan
shift and the reset simulation passed in both; the strip's own pin
comparison passed (463 pins on the kept edges unmoved, 33 north pins in
order at their offsets).

Power by group, ``scripts/power_groups.py`` on sign-off's per-instance
table:

.. code-block:: text

   group              base 1.1   base 1.2   strip 1.1   strip 1.2
   clock network      12.89      6.75       13.54       6.98
   flops               9.96      9.87       10.02       9.95
   SRAMs               9.12      9.12        9.13       9.13
   the rest            7.46      7.50        8.16       7.97
   total              39.43     33.25       40.85      34.03

Release 1.1's groups are run 025's tables read again with the script of
cf53ca0, which counts the 1.1 flow's far-register and fanout buffers as
clock network (``the rest`` is the total less the other three).

Cell counts of the final databases (``scripts/cell_counts.py``):

.. code-block:: text

   kind            base 1.1   base 1.2   strip 1.2
   flops           6,783      6,783      6,783
   clock gates     83         246        257
   clock tree      2,199      1,803      1,828
   buffers         9,360      9,364      9,687
   inverters       5,055      4,690      4,690
   delay cells     2,319      1,903      1,791
   ties            886        886        872
   logic           32,095     32,095     32,095
   antenna         189        166        267
   placed          58,969     57,936     58,270

The 246 and 257 clock gates are the 83 gates of the netlist and their
copies, one for each branch.

Views, pin comparison, tables, pictures
---------------------------------------

``make views`` for each revision in the release checkout once its
release bars had ended (3 minutes each; the base's on cores 0 to 6 while
the strip's release bars ran), then ``make check-views``: ``CHECK VIEWS
PASS``, 11 of 11 items, in both. ``make pin-comparison`` on the two final
databases: ``PASS: no pin on the three kept edges moved (463 compared), 33
north pins kept order and offset`` (``028-pin-comparison.txt``). ``make
integration-tables INTEGRATION_DOC=doc/integration.rst`` from the two
final databases: PASS, 4 tables replaced, and the notes came out unchanged
(the pins, straps, macros and scan chains are release 1.1's). ``make
layout-picture`` for each revision: ``028-base-floorplan.png`` and
``028-strip-floorplan.png``.

Targets of release 1.2
----------------------

.. code-block:: text

   target                                       base                  strip                 result
   1 SIGNOFF PASS, release bars, own checks     PASS                  PASS                  met
   2 clock network at most 9.42 / 9.92 mW       6.75 mW               6.98 mW               met
     power below 39.43 / 40.85 mW               33.25 mW              34.03 mW              met
   3 cell area at most 970,200 / 976,700 um2    957,820 um2           960,645 um2           met
   4 insertion at most 2.60 ns (slow)           1.998 ns              2.058 ns              met
     rake - searcher within 193 ps              +51 ps                -57 ps                met
   5 register skew at most 0.4 ns (slow)        0.433 ns              0.408 ns              missed
   6 setup at least +0.065 / +0.062 ns          +0.067 ns             +0.067 ns             met
     hold met at every corner, both modes       +0.050 ns             +0.050 ns             met

Target 5 is missed by 33 ps (base) and 8 ps (strip) after three different
attempts on the own tree: run 027 (balance on placement parasitics and on
a global route in the tree stage, 0.655 ns on the base at sign-off), this
run (with the leaf bound of afb9050, 0.433 and 0.408 ns), and trial own7
alongside it (delay cells for early registers, 0.473 ns at global route,
not taken). Its cause, from this run's global route: 95% of the registers
lie within 0.2 ns, and the spread comes from a few lone registers with a
chain of their own, whose lightly loaded cells are as fast at every size,
and from the difference between the parasitics that the tree is sized on
and the route stage's own routes (trials own6 and own7 below).

Scan and test enables in the flow's SDC
---------------------------------------

The flow's SDC times ``scan_en`` and ``test_mode`` from ``clk`` with a
quarter of the period as input delay, where sign-off holds them constant in
the functional mode and times ``scan_en`` at 40 ns in the shift mode. The
buffers on their nets in run 027's final base database, traced from each
port through buffers to the pins that they reach:

.. code-block:: text

   port        pins reached   buffers by the repair that named them
   scan_en     6,789          1,202 fanout (1,189 buf_1), 3 wire, 1 max_cap, 1 input
   test_mode   253            50 fanout, 55 wire, 22 load_slew, 1 input

No delay cell, ``rebuffer`` or ``split`` cell (the timing repair's names)
sits on either net: every buffer comes from the electrical repair (fanout
of at most 8, wire length, slew and load), which each mode needs. With a
fanout limit of 8, 6,789 pins need at least 970 buffers. So the SDC is not
changed; no sign-off mode is loosened.

Trials own6 and own7: keeping the best pass, and delay cells for early registers
--------------------------------------------------------------------------------

Run alongside the release run on one core (1 thread, base only, run 025's
placement), with changes that are not in 90bd474 and not in release 1.2.

At the release run's global route the base's registers spread from 1.662
to 2.115 ns at slow (``func.sdc``, the route stage's SPEF): 95% of the
6,178 lie between 1.90 and 2.10 ns, and the earliest are lone registers or
pairs with a chain of their own (for ``u_outer_loop.dbg_done``: a trunk
``buf_8`` with one load, a ``buf_1`` head, a ``buf_4`` branch and a
``buf_1`` leaf, each driving 4 fF). At such a load every size of buffer is
equally fast: swapping the trunk cell from ``buf_1`` to ``buf_8`` moved its
output between 1.146 and 1.176 ns, so the balance, which slows a cell by
making it smaller, can't slow these registers; ``sg13g2_dlygate4sd1_1``
added 0.107 ns and ``sg13g2_dlygate4sd3_1`` 0.49 ns.

.. code-block:: text

   trial (base)                               tree stage, placement   tree stage, own global route   route stage's global route
   own5: 90bd474 (3 passes, last kept)        0.322                   0.478                          skew 0.409, insertion 2.130
   own6: 6 passes, the best pass kept         0.317 (pass 1)          0.426 (placement sizes kept)   not run
   own7: own6 and a trim with delay cells     0.208                   0.515                          skew 0.473, insertion 2.459

Register skew of ``clk`` at slow (ns), from the tree stage's log and from
``make clock-report CLOCK_STAGE=grt``. The passes on the tree's own global
route did not improve on one another (own5: 0.448, 0.462, 0.481 ns), so
keeping the best pass kept the sizes from before them. The trim gave 132
cells a delay cell on placement parasitics and took the skew there to
0.208 ns, but on the global routes the spread came back (0.473 ns) and
the insertion rose by 0.33 ns to 2.459 ns. Neither change was taken. The
limit that these trials show: the tree's sizes are chosen on parasitics
that differ from the route stage's own global route by more than the
0.4 ns budget's last 0.05 to 0.1 ns.

Open
----

- Register skew above the plan's 0.4 ns budget (target 5 above). The
  final base database has 80 leaves with one register, 261 with two, 23
  with three and 993 with four or more, and 12 of the 56 first-level trunk
  buffers drive a single head (counted by the clock-tree cells' loads);
  merging such clusters into their neighbours was not tried.
- The report excerpts (``scripts/report_excerpts.py``) stopped on this
  run at first: the worst hold path of the base ends on an SRAM, whose
  Endpoint line in the hold report carries the check's kind after the
  name, and the script compared the whole line. The commit after the tag
  compares the name alone and wrote ``028-report-excerpts-base.txt`` and
  ``028-report-excerpts-strip.txt`` from this run's sign-off folders.
