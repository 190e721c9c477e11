Run 029: merging small clock clusters, and a slew floor for the balance
=======================================================================

Trials after release 1.2, not a sign-off run. Each starts from run 025's
placed databases of both revisions (the placement of runs 025 and 028),
copied into a worktree of a591571 with the change under test, and runs
the tree stage and the route stage's global route with its repair and
route gate at 7 threads. The figures come from ``make clock-report
CLOCK_STAGE=grt`` on the route stage's global-route SPEFs, ``make
clock-power`` with the activity of run 028's sign-off of the same
revision, and ``scripts/cell_counts.py``.

Why
---

Run 028 missed the 0.4 ns skew budget by 33 ps (base) and 8 ps (strip).
At its base's global route 95% of the registers lay within 0.2 ns, and
the earliest were lone registers or pairs with a chain of their own: the
final base database had 80 leaves with one register, 261 with two, and 12
of 56 first-level trunk buffers with a single head. ``ot_split`` halves a
group that is too wide or crosses an SRAM, so it leaves such remnants.

Changes
-------

- own8: after each split (leaves, branches, trunk levels), a group of at
  most ``CLOCK_MERGE_MAX`` = 2 items joins the nearest other group
  (centre to centre) with which it stays within 8 items and the level's
  span, and at the leaves, branches and first trunk level overlaps no SRAM.
- own9: own8, and the balance takes no smaller cell where the slew at the
  cell's loads would exceed ``CLOCK_BALANCE_SLEW_NS`` = 0.12 ns (slow).
  In own8's strip, a ``buf_1`` head, a ``buf_4`` branch buffer over 211 um
  and a ``buf_2`` leaf with 8 registers had been sized down on the tree's
  own global route and came 0.3 ns late on the route stage's, so about 100
  registers stood between 2.05 and 2.22 ns against a mean of 1.82 ns.

Results
-------

.. code-block:: text

   figure (slow, route stage's global route)   run 028 / own5   own8     own9
   base register skew                          0.452 / 0.409    0.278    0.363
   base register insertion                     2.130 (own5)     2.093    2.127
   base rake - searcher                        -0.002 (own5)    -0.008   +0.043
   base SRAM mean offset                       -0.394 (own5)    -0.386   -0.375
   base route gate setup / hold (run 028)      +0.025 / -0.857  +0.026 / -0.287   -0.081 / -0.300
   base clock network (estimate)               6.97 mW (own5)   6.40 mW  6.82 mW
   base clock-tree cells, clock gates          1,803, 246       1,586, 214        1,586, 214
   strip register skew                         0.369            0.509    0.310
   strip register insertion                    2.111            2.222    1.994
   strip rake - searcher                       -0.002           -0.011   +0.081
   strip SRAM mean offset                      -0.370           -0.391   -0.363
   strip route gate setup / hold               -0.036 / -0.267  -0.013 / -0.224   -0.026 / -0.228
   strip clock network (estimate)              7.15 mW          6.50 mW  6.86 mW
   strip clock-tree cells, clock gates         1,828, 257       1,613, 224        1,613, 224

Run 028's base differs from own5's at global route (see run 028's
record); the strip's global route was the same in both. Run 028 went on
to 0.433 ns (base) and 0.408 ns (strip) on sign-off's extraction of the
routed databases, from 0.452 and 0.369 ns at global route.

The merge took the leaves from 1,357 to 1,218 and the gate copies from 163
to 131 in the base. On its own it gave the base its best skew (0.278 ns)
but the strip its worst (0.509 ns, the late branch above). With the slew
floor both revisions are under 0.4 ns at global route, by 37 ps (base)
and 90 ps (strip), with less clock-network power than run 028's tree.
own9's change is taken into the flow with this record. It has not been routed or signed off; a release run of it
is the next step, and target 5 of release 1.2 stays missed until one
passes.

Detailed route of own9
----------------------

own9's global routes of both revisions were then routed in detail (7
threads each) and the ECO's extraction of the filled database was read,
ahead of the ECO's repair:

.. code-block:: text

   figure (slow, ECO's extraction before repair)   base      strip
   register skew                                    0.370     0.371
   register insertion                               2.008     1.942
   rake - searcher                                  +0.029    +0.029
   SRAM mean offset                                 -0.386    -0.373
   setup WNS / hold WNS                             +0.173 / -0.322   +0.056 / -0.272

``make clock-report`` with ``CLOCK_ODB`` on the filled database and
``CLOCK_SPEF`` on the ECO's extraction. Run 028 read -0.235 ns of setup on
the strip at this point, and its skew rose from 0.452 / 0.369 ns at
global route to 0.433 / 0.408 ns on sign-off's extraction. The strip's
first ECO round left setup at -0.474 ns on its own extraction (hold
+0.032 ns); its later rounds and the base's ECO were stopped unfinished
when the session ended, so no routed setup after the ECO, and no sign-off,
exists for this tree.
