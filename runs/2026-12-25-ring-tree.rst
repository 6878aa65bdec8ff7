Ring tree, stage sizing and clock slew
======================================

Run ``rc1`` met the clk_core skew in shift (0.574 ns at the slow corner) only
because the ECO put 137 clock delay buffers in front of the earliest
registers. Before the ECO the routed tree spread 0.617 ns in shift. Its clock
report also listed 22 tree pins over 150 ps of slew at the slow corner
(worst 0.459 ns at ``clock_tree_1809/A``), and the tree's own buffers took
19 mW of the 22.1 mW of clock network power.

Causes
------

The ring registers spread over 2.2 mm of the strip (x from 890 to 3,150 um),
and the script put the ring mux at their median, next to the dense group at
the west end. The far branches then hung up to 2,200 um from one
``sg13g2_buf_16`` and arrived last in shift (2.277 ns). The 22 slow pins sat
on six nets, all driven by a ``sg13g2_buf_16`` already, so every one was a
long wire rather than a weak driver:

.. list-table::
   :header-rows: 1

   * - net
     - loads
     - routed length
     - pins over 150 ps
   * - ring root
     - 6
     - 2,715 um
     - 4 (worst 0.459 ns)
   * - ring child
     - 7
     - 1,894 um
     - 7
   * - spine edge feeding the ring mux
     - 3
     - 1,160 um
     - 3
   * - ``clk_core`` entry
     - 2
     - 1,069 um
     - 2
   * - two east column drivers
     - 8 each
     - about 1,200 um
     - 6

For power, the script sized every local stage with the buffer whose delay came
closest to its 0.18 ns target. At light loads that is ``sg13g2_buf_4``, which
is slower than ``sg13g2_buf_2`` there by only a few picoseconds and takes
about twice its internal power. Of the 3,461 tree buffers, 2,076 were
``buf_4``.

Changes
-------

- The ring mux stands in the middle of the ring registers' box. It drives a
  ``buf_8`` beside it, because the mux (``sg13g2_mux2_2``, the kit's
  strongest) read 153 ps of slew into a ``buf_16``. The ``buf_8`` drives a
  ``buf_16``, which feeds one ``buf_16`` in the middle of each half of the
  registers, at most 900 um away (``SPR_CLOCK_RING_REACH``). Each half then
  has a local tree as high as a column's.
- In shift the mux takes ``clk_core`` from the first spine edge on its side,
  ahead of the edge's repeater, which pays back the extra stage.
- The upper local nets are limited to 1,200 um (``SPR_CLOCK_SPANS``, was
  1,600).
- A stage takes the smallest buffer whose delay lies within 15 ps of the
  closest one to its target (``SPR_CLOCK_STAGE_TOLERANCE``).

Trials on rc1's placement
-------------------------

Each trial rebuilt only the tree on ``rc1``'s placed database and was read
with placement estimates, at the slow corner unless noted. The clock power
is OpenSTA's clock group at the typical corner with its default activity,
which serves only to compare trials.

.. list-table::
   :header-rows: 1

   * - trial
     - shift skew (ns)
     - func clk_core skew (ns)
     - clk_ring skew, func (ns)
     - pins over 150 ps
     - clock power (mW)
   * - tree of rc1
     - 0.695
     - 0.549
     - 0.537
     - 18
     - 23.5
   * - mux in the box middle, spans to 1,200 um
     - 0.527
     - 0.527
     - 0.349
     - 11
     - 23.5
   * - and stage tolerance 15 ps (run ``c1``'s tree)
     - 0.535
     - 0.535
     - 0.408
     - 11
     - 21.2
   * - stage tolerance 30 ps instead
     - 0.553
     - 0.553
     - 0.479
     - 11
     - 20.2
   * - ring one level taller, joined at the spine root
     - 0.717
     - 0.532
     - 0.321
     - 14
     - 23.7
   * - ring in two halves, ``buf_16`` beside the mux
     - 0.546
     - 0.524
     - 0.406
     - 3
     - 21.3
   * - two halves, ``buf_8`` beside the mux
     - 0.524
     - 0.524
     - 0.424
     - 3
     - 21.3
   * - two halves, ``buf_8`` and ``buf_16`` beside the mux (run ``c2``'s tree)
     - 0.525
     - 0.525
     - 0.405
     - 0
     - 21.3

With a ``buf_8`` alone beside the mux, the net to the two halves carried
0.24 ns of slew. A variant that held the smaller alternatives to 100 ps of
model slew cut the skew to 0.504 ns but saved only 1.2 mW and pushed nine
pins of a ring half over 150 ps, because its loads grew.

Results
-------

Run ``c2`` built the whole flow with these changes from a clean checkout.
Its routed layout before the ECO, at the slow corner, read by the ECO's first
shift session and by the project's clock report (``scripts/clock_report.sh``
on ``base/6_final.odb``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rc1``
     - ``c2``
   * - clk_core skew in shift, ECO's measurement
     - 0.629 ns (1.638 to 2.267)
     - 0.489 ns (1.677 to 2.166)
   * - clk_core skew in shift, clock report
     - not read before the ECO
     - 0.515 ns (1.677 to 2.193)
   * - clk_core skew in func, clock report
     - not read before the ECO
     - 0.489 ns
   * - ring tree in shift, clock report
     - not read before the ECO
     - 1.699 to 2.193 ns
   * - clock delay buffers added by the ECO
     - 137
     - 0
   * - tree pins over 150 ps of slew
     - 22 after the ECO, worst 0.459 ns
     - 15, worst 0.194 ns (none at the fast corner)
   * - tree buffers
     - 3,461
     - 3,476

Both readings of ``c2`` lie below the ECO's 0.56 ns target, so its clock
delay step inserted nothing in any round.

Pins still over 150 ps
----------------------

The 15 pins of ``c2`` sit on seven nets, and none is the ring root any more:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - half perimeter
     - worst slew
   * - four halfway repeaters of the ring halves
     - ``buf_8``, one load each
     - 654 to 702 um
     - 0.194 ns
   * - spine edge feeding the ring mux
     - ``buf_16``, 3 loads
     - 874 um
     - 0.164 ns
   * - an east column driver
     - ``buf_16``, 8 loads
     - 868 um
     - 0.161 ns
   * - ``clk_core`` entry
     - ``buf_16``, 2 loads
     - 1,068 um
     - 0.155 ns

The repeaters are sized by the stage rule, whose fitted load per micron
underestimates these long single-load wires, and the new 15 ps tolerance
lets it take a ``buf_8`` there. The other three are long wires on a
``buf_16``, and the entry net stays just under the 1,100 um repeater spacing.
Since pins remain over 150 ps at the slow corner, the limit was not written
into the constraints (``set_max_transition -clock_path``). Sign-off's own
clock-pin slew at typical reads 81.3 ps against 150 ps.
