Run 042: both revisions rebuilt with the outer-loop port mended
==============================================================

Run 041 mended two faults of release 2.0's RTL (commit b5ec754: the
outer-loop port's rounds and the memory test's enable under ``rst_n``).
This run builds both revisions from that RTL in one clean checkout, a
clone in a new folder with an empty build folder (a link to a new cache
folder) and an empty HOME, at 7 threads for each revision, and signs
them off with ``--record``.

How the run went
----------------

.. code-block:: text

   clone of b5ec754 (/work/rel41)
   13:31  make signoff base (cores 7-13)
   13:47  make signoff strip once the base's placement stamp existed (cores 0-6)
   15:05  base routed, ECO rounds from 15:05
   15:08  strip routed; its make stopped in its first ECO round and started again as
          make gds strip, then make signoff strip once the base's GDS stamp existed,
          so that the strip's sign-off recipe could not start the base's final stage
          beside the base's own make
   15:38  base: final database and GDS; sign-off started
   15:39  base sign-off stopped, clone moved to a824a30: the control bench's new runs
          and the sign-off configurations that name them (commits 398c466 to 18c610c);
          every stamp stayed current (no stage input changed)
   15:51  base sign-off stopped again at its slack check, which passed and failed only
          because the pending row of run 040's setup miss had nothing left to excuse;
          clone moved to 1edfdb7 (that row and the setup goal's row taken out)
   15:55  strip: ECO rounds ended at -0.148 ns (see below)
   15:58  clone moved to 3383381, the clock-skew ECO stage for the strip: it inserted
          nothing (hold, see below)
   16:03  clone moved to 72faa50, which lets the stage fix those inputs' hold; strip:
          skew stage, final database, GDS and sign-off
   16:26  base: SIGNOFF PASS, own checks PASS
   16:31  base: release bars (signoff run --release) in a run of their own
   16:47  base: release bars SIGNOFF PASS (31 passed)
   16:50  strip: SIGNOFF PASS; own checks FAIL on the pending row of the spare check,
          which passed; clone moved to 309df0b (that row taken out)
   16:51  strip: release bars in a run of their own, own checks again, views
   17:05  strip: release bars SIGNOFF PASS (31 passed)

The clones' commits from b5ec754 to 72faa50 differ from b5ec754 in the
benches, the sign-off configurations and ``signoff/pending``, the records,
``scripts/check_views.py``, the Makefile's ``ci`` target and the new skew
stage (``flow/eco_skew.tcl`` and its Makefile stage, which only the strip
revision runs). The base revision's stage hashes are the same at each of
them, and its databases were built once.

A clone of 839ae7c (release 2.0's RTL before the mend, with the ECO of
commit 51e179e) had started at 13:30 as a check of that ECO and was
stopped at its clock tree when the strip of this run started.

Layout
------

.. code-block:: text

   figure (flow's own extraction)         base                        strip
   global route (route gate)              setup -0.008, hold -0.286   setup -0.088, hold -0.285
   ECO before                             (first round)               setup -0.208, hold -0.291
   ECO round 1 after                      setup +0.134, hold +0.015   setup -0.144, hold +0.037
   ECO round 2 after                      setup +0.135, hold +0.050   setup -0.148, hold +0.039
   ECO round 3 after                      setup +0.136, hold +0.050   setup -0.148, hold +0.051
   clock-skew ECO, estimates              (not run)                   setup +0.078, hold +0.051

The base's detailed route ended with setup met on the ECO's extraction,
where run 040's ended at -0.200 ns on the same family of paths
(``u_finger_tracker.phase`` into ``u_pilot_stats.sum_square_reg``). Each
round's slow-driver buffering of commit 51e179e was in place.

The strip's three rounds stayed at -0.148 ns on that family:

.. code-block:: text

   Startpoint: u_finger_tracker.phase[0]$_DFF_PN0_
   Endpoint: u_pilot_stats.sum_square_reg[55]$_DFF_P_
     1.927 ^ u_finger_tracker.phase[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
    10.530 ^ _100350_/X (sg13g2_xor2_1)
    10.930 ^ u_pilot_stats.sum_square_reg[55]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    11.406 ^ u_pilot_stats.sum_square_reg[55]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)   (9.645 + 1.761)
    -0.393   library setup time
    -0.148   slack (VIOLATED)

The path runs through fourteen xor2 and xnor2 gates, which the kit has in
one size, so the repair's sizing had nothing to take, and its buffers
read as met on the estimates and missed after the reroute. The capturing
register is clocked 0.17 ns before the launching one, behind a clock gate
of the pilot statistics. The eight registers of its leaf launch paths
with 1.84 ns of setup slack or more. ``flow/eco_skew.tcl`` therefore puts a
``sg13g2_dlygate4sd1_1`` at the input of each leaf buffer that clocks an
endpoint below 0.10 ns, when every register of the leaf keeps 0.10 ns of
setup with 0.35 ns taken off the paths that it launches. Its first
version (3383381) also asked 0.10 ns of hold with 0.35 ns taken off at
every input, and stopped on the scan inputs (SCD) of both leaves' 16
registers, which had 0.158 to 0.218 ns of hold on their short shift
paths and 38.7 ns of setup. Commit 72faa50 gives such an input the same
delay cell. The stage then inserted two clock delay cells (before
``clkbuf_own_leaf_693`` and ``clkbuf_own_leaf_694``) and 16 at scan inputs,
legalized them with every other cell locked, and routed their 36 nets
again with no violation:

.. code-block:: text

   ECO SKEW: leaf clkbuf_own_leaf_694, 8 registers: launched setup 1.839 ns, 8 inputs short of hold, 0 of them blocked
   ECO SKEW: leaf clkbuf_own_leaf_693, 8 registers: launched setup 3.416 ns, 8 inputs short of hold, 0 of them blocked
   ECO after 2 clock and 16 hold delay cells (estimates for changed nets): setup WNS 0.078 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns
   ECO SKEW: 2 clock delay cells, 16 hold delay cells, 0 routing violations, 5_route.odb written

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS PASS (base, 1edfdb7)
   SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS FAIL (strip, 72faa50): spare_cells passed, and failed only because its row in
                   signoff/pending had nothing left to excuse
   OWN CHECKS PASS (strip, 309df0b, the row taken out; every check run again)
   SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels  (--release, 1edfdb7)
   SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults  (--release, 309df0b)

The strip's worst setup path at sign-off is the path that the skew stage
moved, at +0.089 ns (``runs/042-report-excerpts-strip.txt``), and its
worst hold path +0.051 ns, on the APB registers' scan inputs. The base's
worst setup path is the same family at +0.137 ns
(``runs/042-report-excerpts-base.txt``).

Figures
-------

.. code-block:: text

   figure (sign-off, slow unless named)   base 2.0 (run 040)   base 2.0 (run 042)   strip 2.0 (run 040)   strip 2.0 (run 042)
   setup WNS (ns)                          -0.404               +0.137               +0.118                +0.089
   hold WNS, fast (ns)                     +0.050               +0.051               +0.046                +0.051
   register skew (ns)                       0.251                0.307                0.645                 0.528
   register insertion (ns)                  1.937                1.961                2.408                 2.208
   rake less searcher (ps)                  +48                  +13                  -41                   +126
   clock network power (mW)                 6.43                 6.57                 7.09                  6.64
   total power (mW)                        32.90                32.67                33.97                 33.24
   cell area without spares (um2)         951,301              947,897              960,845               954,077
   placed cells                            58,765               58,869               59,340                59,235
   utilization, routed (%)                 43.24                43.09                50.09                 49.74
   IR drop, VDD (%)                         0.058                0.063                0.074                 0.063
   IR drop, VSS (%)                             -                0.051                    -                 0.069
   flops on the scan chains                6,790                6,814                6,790                 6,814

The flops come from ``make scan-shift``, the skew, insertion and rake
figures from ``make clock-report`` on sign-off's extraction, the power
split from ``scripts/power_groups.py`` and the area from ``make
spare-check``. Run 042 has 24 more flops than run 040, from the RTL
changes of b5ec754 (the outer-loop port's longer pipeline and its
cancel flags, and the memory test's reset synchronizer).

The layout digest of both revisions is in ``runs/042-layout-digest.txt``
(written by ``make signoff`` before each sign-off run). The views of both
revisions were written from the final databases (``make write-views``),
and ``scripts/check_views.py`` passed 11 of 11 items on the base's
and on the strip's; ``make check-views-fault`` failed the damaged copy
of the base's views as it should. ``make integration-tables`` rewrote the
integration notes' generated tables (the scan chains now hold 885 to 887
flops on ``clk`` and 607 on ``pclk``).

Not run, or left open
---------------------

- A second clean clone of e217c70 (/work/rel42b, empty build folder and
  HOME, 7 threads) built both revisions to the clock tree and then the
  base to its GDS (17:52 to 19:07). The base's final database and GDS
  against ``runs/042-layout-digest.txt``: ``LAYOUT DIGEST PASS: base matches runs/042-layout-digest.txt (164723 instances, 57987 nets with their wires, 379 GDS structures)``. Its routed database had
  the same SHA-1 as this run's, and its ECO rounds read the same figures.
  Before that, the base's
  ``3_place.odb`` and ``4_cts.odb`` and the strip's ``3_place.odb`` have
  the same SHA-1 as this run's, and so has the strip's ``4_cts.odb``
  (17:08 to 17:48).
- At commit 63418e5, which puts the skew stage's settings into its hash,
  this run's strip ran the skew stage, the final stage and the GDS again
  from its ECO rounds' database, and ``scripts/layout_digest.py --check``
  against ``runs/042-layout-digest.txt`` gave ``LAYOUT DIGEST PASS: strip
  matches ... (146349 instances, 58336 nets with their wires, 379 GDS
  structures)``: the stage repeats byte for byte at 7 threads.
- The strip's register skew, 0.528 ns against the plan's 0.4 ns, comes
  from the skew stage. The clock arrivals of the strip's final database,
  read with sign-off's slow extraction and the block's derates (OpenSTA,
  ``arrival_max_rise`` at every register clock pin), put the 16 registers
  of the two delayed leaves last, at 2.196 to 2.208 ns, the next latest at
  2.059 ns (``u_sir_estimator.read_data``) and the earliest ``clk``
  register at 1.680 ns (``make clock-report``). Before the stage the leaf
  of ``sum_square_reg[55]`` was at 1.945 ns on the ECO's extraction. Its
  path needs at least 0.24 ns of delay for the setup goal, which alone
  puts the leaf at 2.18 ns, 0.50 ns after the earliest register: the
  repair and the plan's budget cannot both hold on this leaf.
- A trial of the stage that measures each candidate clock cell's delay
  (``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_dlygate4sd1_1``: 0.134,
  0.076 and 0.208 ns on the ECO's estimates) and takes one only between
  the delay needed and the room left in a 0.37 ns budget ran on a copy of
  this run's strip and stopped: no cell fits (needed 0.238 ns, room
  0.079 ns against the earliest clock-pin arrival, which in that trial
  still counted the clock gates). It was not committed.
- The test nets' census (``scripts/test_nets.py``, as in run 040's record)
  on run 042's databases, every cell a buffer and none a delay cell:

  .. code-block:: text

     database                     port       cells buffers inverters delay  area um2 leakage nW  loads
     2.0 base routed              scan_en     1214    1214         0     0    8946.8     138.74   6823
     2.0 base routed              test_mode    129     129         0     0    2249.9      60.59    215
     2.0 base final               scan_en     1214    1214         0     0    8950.4     138.88   6826
     2.0 base final               test_mode    129     129         0     0    2249.9      60.59    215
     2.0 strip final              scan_en     1222    1222         0     0    9033.9     140.70   6817
     2.0 strip final              test_mode    128     128         0     0    2142.8      56.91    226

  Release 1.4's base had 1,228 and 109 cells on these nets (run 040's
  record). The ECO added no cell to either net in the base; the three
  more ``scan_en`` loads of the base's final database were not traced.
- The strip's first ECO round was started twice (the first start was
  stopped, see above); the second start's rounds are the ones reported.
