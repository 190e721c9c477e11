Run 027: clean-checkout run of the own clock tree (570408d)
===========================================================

A clean clone of 570408d (the own tree of 2873405 with documents) beside
the working copy, with an empty build folder (a link to a new cache
folder) and an empty HOME, started at 20:26 UTC with the release script of
run 025: ``make signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6, ``make
gds VARIANT=strip`` on cores 7 to 13 once the base's placement was
stamped, then the strip's ``make signoff`` and the release bars of each.
The figures below are what had ended when this record was written (22:55
UTC); the strip's sign-off (its ``frozen`` check against the base's final
database had passed) and both release-bar runs had not.

Flow
----

.. code-block:: text

   stage (end, UTC)                      base                          strip
   placement                             20:37 (hash as run 025)       (as run 025)
   clock tree, with its global route     20:50                         21:08
   global route and route gate           21:00, PASS: overflow 0,      21:23, PASS: overflow 0,
                                         setup -0.002 ns               setup -0.100 ns
   detailed route                        21:32 (32 min; run 025: 55)   21:55
   ECO round 1 (own extraction after)    setup +0.080, hold -0.034     setup -0.296, hold +0.021
   ECO round 2                           setup +0.080, hold -0.034     setup -0.239, hold +0.039
   ECO round 3                           setup +0.080, hold +0.050     setup -0.024, hold +0.050

Base sign-off ended at 22:45 UTC:

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS PASS   (clock_insertion, utilization 42.21%, scan_shift, reset_sim)
   setup +0.080 ns, hold +0.050 ns, IR 0.086%, clock slew 160.3 ps

Every check passed (``equiv``, ``rtl`` 6 of 6, ``slack`` 42 of 42,
``electrical``, ``power``, ``ir``, ``routing``, ``drc``, ``lvs``,
``gatesim`` among them) but

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 371 s
         fail slew/func/typ_1p20V_25C: 160.34 ps (at most 150), u_config_crossing.held_configuration[56]$_DFF_P_/CLK; 2 of 6783 pins over

The two pins hang on ``clkbuf_own_leaf_1266``, which the balance had sized
down to ``sg13g2_buf_1``: it drives two registers 145 um apart (half
perimeter). The balance allows ``buf_1`` for a leaf of up to three
registers whatever its span; it needs a bound on the leaf's wire as well.
So run 027 is not a release. Commit afb9050 gives a leaf ``buf_1`` only
with at most three registers within 40 um; it has not been through the
flow.

Base figures on sign-off's extraction and power table
-----------------------------------------------------

.. code-block:: text

   figure (slow)                release 1.1 (run 025)   run 027        target of 1.2
   register insertion           2.690 ns                2.135 ns       at most 2.60 ns
   register skew, slow / fast   0.847 / 0.404 ns        0.655 / 0.277  at most 0.4 ns
   SRAM mean offset             -0.330 ns               -0.407 ns
   rake - searcher              -0.021 ns               +0.116 ns      at most 0.193 ns
   clock network power          12.89 mW                6.81 mW        at most 9.42 mW
   power                        39.43 mW                33.26 mW       below 39.43 mW
   cell area                    1,000,206 um2           956,256 um2    at most 970,200 um2
   delay cells                  2,319                   1,873

From ``make clock-report`` with sign-off's SPEFs, ``scripts/power_groups.py``
on sign-off's power table, and the area of the final database's cells.

The strip's third ECO round left setup at -0.024 ns on the ECO's own
extraction, near the slot-accumulator SRAM's outputs (its second round
read -0.239 ns there).
