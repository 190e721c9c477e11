Placement of both revisions with CANDIDATES at 6
================================================

This run placed commit 4f2bfbc, with CANDIDATES at 6, in both revisions
(``make place`` and ``make place VARIANT=strip``, 7 and 4 threads). The strip
revision takes the base netlist unchanged and the same die less its north
twelfth.

.. code-block:: text

   base:  Instance count before 48241, after 54454
   base:  worst slack max -0.54, tns max -10.72      (flow SDC, scan_en and test_mode free)
   base:  check_floorplan: 54550 cells, 868795 um2, utilization 44.4%  PASS
   strip: worst slack max -0.40, tns max -19.10      (flow SDC)
   strip: check_floorplan: die 2237.76 x 1282.16 um, utilization 51.4%  PASS
   make placed-timing:              worst slack max -0.334, tns max -5.184
   make placed-timing VARIANT=strip: worst slack max -0.324, tns max -6.468
   compare_pins: 463 pins on the west, south and east edges, 33 on the north edge
   compare_pins: PASS: no pin on the three kept edges moved, 33 north pins kept order and offset

CANDIDATES at 6 removed only 61 cells against run 004, because the candidate
match logic is a small part of the path manager, so the count stays near
54,500 against the estimate of 31,000.

The flow repairs with ``scan_en`` and ``test_mode`` free, and in that SDC
``scan_en`` reaches the six SRAM enables through the functional gating at the
9.645 ns period. That path is the base revision's worst in the flow's report
(-0.62 ns at u_finger_state A_MEN, from a 2.41 ns input delay across the die).
In sign-off's main mode ``scan_en`` is held at 0 and the path does not exist,
and in shift mode it has 40 ns. ``make placed-timing`` reads the placed
database with the functional SDC: there the worst setup slack is -0.33 ns in
the base revision and -0.32 ns in the strip revision, both within 5% of the
period (-0.48 ns). The misses left are the peak picker's sorted insert (18
endpoints in base, 33 in strip), the tracker's square registers and, in the
strip revision, the pilot statistics' fold stage, whose cells have less room.

The pin comparison was seen to fail on a bad input: with rake_rep_valid
moved 2 um up in a copy of the strip database it printed
``FAIL: west pin rake_rep_valid moved``.

Open after this run: the flow SDC still times ``scan_en`` at the functional
period, and hold is not repaired before the clock tree.
