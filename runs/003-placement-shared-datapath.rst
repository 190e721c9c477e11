Placement with a first version of the shared west datapath
==========================================================

This run placed an intermediate, uncommitted version of the finger tracker and
pilot statistics that shares its arithmetic over the three-cycle report
interval, with the path manager of commit 5589761 and the core still sized
for 1.08 mm2 (``make place``, base revision, 7 threads). It is recorded because
it decided the next core size and showed where the worst paths moved. The
final version of the shared datapath landed in commit 34daf7d and is placed
in run 004.

.. code-block:: text

   3_4_place_resized.log: Instance count before 48302, after 54701
   3_4_place_resized.log: worst slack max -0.68
   3_4_place_resized.log: tns max -25.41
   check_floorplan: 54799 cells, 877188 um2, utilization 36.6%

Of the 56 endpoints that miss setup after placement, 45 are in the peak
picker's list registers (worst -0.52 ns), whose one-cycle sorted insert
compares the new bin with both held lists. The others are the pilot
statistics' fold squares (-0.08 ns), the memory test's capture registers on
the finger-state SRAM output, which sit 1.5 mm from that macro (-0.07 ns), and
the command queue's free count (-0.12 ns). The standard-cell area fell by a
fifth, so the core was sized again for 0.88 mm2.
