Run 034: the clock trunk's long nets, and pads that even them out
=================================================================

Trials after run 031, not sign-off runs. Each copies run 031's synthesised,
floorplanned and placed databases of both revisions (commit 74afcc1, whose
placement HEAD keeps) into a worktree of main with the change under test,
and runs the tree stage and the route stage's global route with its repair
and route gate at 7 threads, base on cores 0 to 6 and strip on 7 to 13.
The figures come from the tree stage's log, ``make clock-report
CLOCK_STAGE=grt`` on the route stage's global-route SPEFs, the route gate,
``make clock-power`` with the activity of run 031's sign-off of the same
revision, and a script of this run that lists every register's clock
path (``/tmp``, not kept) on run 031's final base database with
sign-off's slow extraction.

Why
---

Run 031 missed the 0.4 ns skew budget: 0.528 ns (base) and 0.586 ns
(strip) on sign-off's extraction. Run 031's base, read register by
register on sign-off's slow extraction:

.. code-block:: text

   first-level trunk buffer outputs (33)        1.123 to 1.507 ns
   registers below a first-level buffer          0.29 ns wide at most
   latest registers                              2.137 ns, below clkbuf_own_clk_L0_27
   clkbuf_own_clk_L1_3's net                     1,293 um half perimeter, 0.413 pF,
                                                 2.07 kOhm, 7 loads
   its loads' input arrival                      0.959 to 1.191 ns (slew 0.13 to 0.54 ns)
   the other first-level nets' spread            0.01 to 0.06 ns

``clkbuf_own_clk_L1_3`` stands south of the slot-accumulator SRAM and
drives three trunk buffers north and west of it (``L0_22``, ``L0_27``,
``L0_28``), which got the clock 0.23 ns after the net's nearest load; the
registers below them were the latest of the block. The balance by sizing
can't take that up, since those buffers were already ``buf_16``: the
tree stage's balance on its own global route ended at 0.457 ns, and the
route stage's global route read 0.512 ns.

Trials
------

.. code-block:: text

   trial  change                                                    base           strip
   tk1    trunk levels above the first keep their groups clear of     0.457 -> 0.394  0.401 -> 0.778
          the SRAMs where that adds no trunk level (small groups      route: 0.461
          then merged across them)
   tk2    tk1 and pads, each trunk level brought to its own latest   stopped
   tk3    pads only, each level to its own latest, arrivals read      stopped
          before any pad goes in
   tk4    pads only, the lowest level's lags pushed up the trunk      0.457 -> 0.256  0.401 -> 0.753
                                                                      route: 0.318
   tk5    tk4 with each legalisation inside an incremental global     0.457 -> 0.330  0.401 -> 0.314
          route                                                       route: 0.357
   (tree stage's global-route balance before -> after the change; "route":
   make clock-report CLOCK_STAGE=grt, slow)

- tk1 took the base's latest trunk buffers in, but the strip's balance
  read 0.778 ns, and a group that the rule merged across an SRAM came back
  in the base as well (``L0_30`` and ``L0_32``, 1.55 ns). The rule was
  taken out again.
- tk2 read the arrivals of the lower level after the first pads had gone
  in: a net that a pad joins loses its global route's parasitics, so the
  cells behind it read early. Stopped.
- tk3 read every arrival first and brought each level to its own latest
  cell. It put 80 pads in the base, since ``L1_3``, whose output was early,
  took pads though the latest first-level buffer hangs below it. Stopped.
- tk4 starts from the lowest trunk level: each of its cells lags the latest
  one, a higher trunk cell takes as many pads as the least lag below it
  allows, and the lowest cells take what is left. 31 pads in the base, 28
  in the strip. The base's route-stage global route read 0.318 ns. The
  strip's balance after the pads read 0.753 ns, while a global route of
  the strip's own tree-stage database, run apart, read 0.457 ns: the
  second full ``global_route`` in the tree stage's session had left the
  nets of moved cells and the pads' new nets without routes (1,000
  EST-0026 warnings, in both revisions), so the balance sized on partly
  missing parasitics.
- tk5 runs each legalisation after the first balance and after the pads
  inside ``global_route -start_incremental`` and ``-end_incremental``,
  which routes those nets again (no EST-0026 left). Its strip was stopped
  after the tree stage, when the release run of the same commit started.
  The release run (run 035) placed both revisions byte for byte as run
  031 did, and its base tree-stage database was the same file as tk5's;
  its route stage's global route read the strip at 0.381 ns of register
  skew (0.375 ns at fast), 2.265 ns of insertion, rake less searcher
  +0.044 ns, route gate setup -0.130 ns, hold -0.263 ns, no overflow.

.. code-block:: text

   figure (route stage's global route, slow)    run 031     tk1        tk4        tk5
   base register skew                           0.512 ns    0.461 ns   0.318 ns   0.357 ns
   base register insertion                      2.176 ns    2.138 ns   2.185 ns   2.189 ns
   base rake - searcher                         +0.029 ns   +0.029 ns  +0.038 ns  +0.032 ns
   base route gate setup (ns)                   +0.002      -0.002     -0.123     -0.035
   base route gate hold (ns)                    -0.326      -0.322     -0.321     -0.327
   base clock network (make clock-power)        6.63 mW     -          6.88 mW    not run
   overflow, base                               0           0          0          0

The clock-power figures are the flow's placement estimate with run 031's
activity; sign-off's power table read run 031's base at 6.42 mW.
