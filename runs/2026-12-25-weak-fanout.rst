Weak fanout buffers sized before routing, run ft
================================================

The routed layout of run ``c6`` read -0.986 ns of setup (TNS -9.31 ns) at the
first ECO measurement, in func at the slow corner. Of the 208 endpoints within
0.6 ns of failing, 190 ran through a ``buf_1`` or ``buf_2`` with more than
0.5 ns of slew or 0.1 pF of load, and so did all 29 failing ones. These were
88 buffers, 84 of them put in by electrical repair in the placement's resize
step (``Inserted 9200 buffers in 2452 nets``) and 4 by the tree stage's own
repair. The same path read at each stage of ``c6``::

    4_cts   3  0.1389  0.8818  0.9882  ^ fanout4055/X (sg13g2_buf_1)   ... 0.7768 slack (MET)
    5_1_grt 3  0.1852  1.1728  1.1458  ^ fanout4055/X (sg13g2_buf_1)   ... 0.0163 slack (MET)
    routed  3  0.2217  1.1380  1.1917  v fanout4055/X (sg13g2_buf_1)
            8  0.1979  1.0219  1.0484  v fanout4053/X (sg13g2_buf_1)
            1  0.1292  2.5394  2.0486  ^ _73628_/Y (sg13g2_a221oi_1)  ... -0.9859 slack (VIOLATED)

Cause
-----

The constraints limit slew on clock paths only, so data nets keep the kit's
default limit of 2.5 ns (2.0 ns with the 20% margin). Electrical repair meets
the fanout limit of 8 with the smallest buffer under that limit, and a
``buf_1`` passes with 0.15 to 0.2 pF at about 1 ns. The setup repairs after it
look at failing paths only, and at the tree stage these paths read +0.6 to
+0.8 ns. Routing then added load (1.12 times at the median, 1.63 times at
most), and the slow edges add up along each chain.

Fix
---

The tree stage (flow/scripts/cts.tcl) now sizes up every buffer whose
estimated output slew is over ``SPR_ISOLATE_SLEW`` (0.4 ns) on a path within
``SPR_FANOUT_SLACK`` (1.0 ns), one size a pass, in three passes with a new
estimate before each, because ``replace_cell`` leaves some nets without their
estimate. The slack limit comes from ``c6``: ``fanout4055`` read +0.603 ns at
the tree stage, which the gates' 0.6 ns would have missed. On ``c6``'s tree
database the rule takes 468 buffers, 71 of the 88.

Trial on c6
-----------

Run ``ft`` took ``c6``'s placement (same RTL and flow up to placement) and
redid the stages from the tree on. The tree stage sized 471 buffers in 477
steps (429 ``buf_1`` to ``buf_2``, 46 ``buf_2`` to ``buf_4``, 2 ``buf_4`` to
``buf_8``). The ECO's first measurement then read, with sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c6``
     - ``ft``
   * - global route estimate, setup WNS / TNS, slow
     - -0.516 / -0.82 ns
     - -0.258 / -0.77 ns
   * - routed, before the ECO, func slow, WNS / TNS
     - -0.986 / -9.31 ns
     - -0.336 / -0.96 ns
   * - endpoints failing / within 0.6 ns
     - 29 / 208
     - 8 / 94
   * - of those, through a weak ``buf_1`` or ``buf_2``
     - 29 / 190
     - 5 / 68
   * - hold, func fast / shift fast
     - +0.043 / +0.026 ns
     - -0.0001 / -0.0056 ns
   * - cells, fill and antenna aside
     - 68,161
     - 68,162
   * - logic area, macros, fill and antenna aside
     - 1,385,815 um2
     - 1,386,777 um2
   * - route DRC / antenna violations
     - 0 / 0
     - 0 / 0

The fanout buffers on the worst path now cost 0.45 to 0.67 ns each, down from
about 1.2 ns. The worst path before the ECO runs through a ``nand3_1``, which
has no stronger size and which the weak-gate rule did not take at the tree
stage::

     3    0.1386    0.4473    0.6678    3.6468 ^ fanout4065/X (sg13g2_buf_2)
     8    0.1575    0.5067    0.6599    8.0230 ^ fanout355/X (sg13g2_buf_2)
     1    0.1217    1.6486    1.3826    9.8942 v _78319_/Y (sg13g2_nand3_1)
     1    0.0159    0.5839    0.8656   10.7598 ^ _78324_/Y (sg13g2_a221oi_1)
                                       -0.3358   slack (VIOLATED)

On the gated RTL, runs c7 and c9
--------------------------------

Run ``c9`` is ``c7`` (commit 5cee1ab, the datapath clock gates) with the
sizing rule, from a clean clone. Its tree stage sized 464 buffers. Global
route first stopped on a wire buffer that the legalizer could not place
(``DPL-0036``), so that stage now retries with a wider search, as the tree
stage does (cb0d75b), and ``c9`` went on from global route.

.. list-table::
   :header-rows: 1

   * - figure
     - ``c7``
     - ``c9``
   * - routed, before the ECO, func slow, WNS / TNS
     - -0.915 / -16.62 ns
     - -0.536 / -3.58 ns
   * - ECO rounds with repairs before the input met
     - 3
     - 1

The worst path before the ECO in ``c9`` no longer runs through a fanout
buffer. It ends in a lane's ``miss_held`` and loses 1.87 ns in one
``a221oi_1`` that drives 0.11 pF with 2.19 ns of slew, a gate without a
stronger size that the weak-gate rule did not take at the tree stage::

     5    0.1782    0.2445    0.3148    4.1652 v rebuffer9064/X (sg13g2_buf_4)
     1    0.1109    2.1911    1.8701    6.0354 ^ _70610_/Y (sg13g2_a221oi_1)
     1    0.0031    0.3678    0.3336    6.3689 v _70611_/Y (sg13g2_a221oi_1)

So the aim of -0.3 ns before the ECO is missed on the gated RTL by 0.24 ns,
while the aim of at most two ECO rounds with repairs is met.

Not checked
-----------

``ft`` was measured once and not taken through the ECO, sign-off or power.
The fast-corner hold misses start at ``pix_data`` inputs without a resized
buffer on them, the same class of path as ``c6``'s worst hold (+0.026 ns),
and were left to the ECO's hold repair. Most buffers went one size up only,
since the rule stops at 0.4 ns of estimated slew, and a tighter target was not
tried. The aim of -0.3 ns before the ECO is missed by 36 ps here.
