Run 021: smaller leaf clock buffers and shared tie cells, judged at the clock tree and global route
===================================================================================================

Trial, not a sign-off run. It started from run 019's placed databases
(release checkout of 943584b; the placement stage's inputs are unchanged
since) and ran the clock-tree stage and the global-route stage only, in
development variants of the working copy, at 1 thread (clock tree) and 3
threads (base global route) or 2 threads (strip). Figures of a 7-thread run
may differ a little. The change it judged is in the commit that adds this
record; no run has yet taken it through detailed routing, the ECO and
sign-off.

Cause
-----

Run 019's routed base was at 46.47% utilization against the plan's 45%.
The area by cell (routed base of run 019, read from the database):

.. code-block:: text

   cell                   count     area um2   share
   sg13g2_sdfrbpq_1        6392      405,918   38.5%
   sg13g2_buf_16           2244      101,788    9.7%   1,875 of them clock-tree buffers (clkbuf_*)
   sg13g2_dlygate4sd3_1    2211       36,105    3.4%   hold cells
   sg13g2_tiehi            4100       29,756    2.8%   one for each constant pin
   total (no fill)                  1,053,720

The tree builder used ``sg13g2_buf_16`` at every level of the tree,
although a leaf buffer drives at most 8 clock pins (``CTS_CLUSTER_SIZE``),
and the netlist has a tie cell for each constant pin, most of them the
reset pins of flops without a reset.

Trials at the clock tree
------------------------

All from the same placed base database; figures from ``make clock-report``
on the clock-tree database (parasitics estimated from placement) and the
cell area read from it.

.. code-block:: text

   trial                                  insertion slow/fast  skew slow/fast  rake-searcher  hold cells  std-cell area um2
   run 019 (all buf_16)                   2.423 / 1.068        0.510 / 0.215    0.000          1708        1,011,855
   all buffers buf_8 (CTS_BUF_LIST)       2.868 / 1.217        0.718 / 0.290   -0.026          1822        (not read)   insertion FAIL
   leaf buffers buf_8 (1,415)             2.406 / 1.056        0.502 / 0.207    0.002          1718          980,727
   leaves and their parents buf_8 (+203)  2.461 / 1.074        0.554 / 0.225   -0.023          -             976,027
   leaves buf_8, shared tie cells         2.406 / 1.056        0.502 / 0.207    0.002          1718          957,368

A tree of ``buf_8`` only is weaker on the long trunk segments (200 um
between buffers) and added 0.45 ns of insertion. A ``buf_8`` at a leaf, which
drives at most 8 clock pins nearby, lowers the load on its parent and gave
slightly less insertion and skew. Taking the parents too saved 0.2 points of
utilization for 55 ps of insertion and 52 ps of skew, and was not taken.

Tie sharing: constant pins in the same 40 um square share one tie cell, up
to 8 pins (the Liberty fanout limit); 3,231 of the base's tie cells were
removed (3,245 in the strip). The sharing runs in the clock-tree stage, so
the placed database and the scan order stay as they are.

Global route of the base
------------------------

.. code-block:: text

   figure                           run 019 (release)      run 021 (trial)
   overflow                         0                      0
   route gate setup WNS             -0.135 ns              -0.025 ns
   route gate hold WNS              -0.599 ns              -0.652 ns
   routed nets                      61,536                 58,255
   utilization (make utilization)   46.00%                 43.58%
   clock report at global route     (not read)             insertion 2.406 ns, skew 0.495 ns (estimates)

Route gate: ``ROUTE GATE PASS: total overflow 0, limit 0; setup WNS -0.025
ns, bound -0.600 ns``. In run 019 the ECO and detailed routing added 0.47
points of utilization after global route, which would put this trial near
44.1% routed: an estimate, not a measured figure.

Strip at the clock tree
-----------------------

.. code-block:: text

   figure (slow / fast)     run 019 (release)      run 021 (trial)
   register insertion       2.357 / 1.030          2.321 / 1.021
   register skew            0.465 / 0.190          0.436 / 0.184
   rake - searcher          0.009 / 0.003          0.009 / 0.002

Run 019's strip reached 2.764 ns of insertion on routed parasitics, 0.41
ns above its clock-tree estimate; the trial's 36 ps less at the clock tree
does not by itself bring that under 2.7 ns.

Global route of the strip
-------------------------

.. code-block:: text

   figure                           run 019 (release)      run 021 (trial)
   overflow                         0                      0
   route gate setup WNS             -0.114 ns              -0.224 ns
   route gate hold WNS              -0.754 ns              -0.704 ns
   utilization (make utilization)   53.09%                 50.40%

Route gate: ``ROUTE GATE PASS: total overflow 0, limit 0; setup WNS -0.224
ns, bound -0.600 ns``. Setup at the gate is worse by 0.11 ns than run
019's; run 017 saw the gate's setup move by half a nanosecond between two
full routes of one netlist, and the ECO repairs what is left on extracted
parasitics, so this is within the gate's bound and not read as a cause.

Open
----

- Not yet through detailed routing, the ECO and sign-off. In particular
  the strip's frozen-logic check compares its final netlist with the base's,
  and the two revisions share tie cells in different groups, since their
  placements differ; whether that check reads these as cloned gates is not
  known until a sign-off run.
- Utilization after routing is estimated here, not measured.
