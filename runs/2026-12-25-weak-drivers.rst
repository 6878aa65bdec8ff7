Weak drivers buffered before routing
====================================

Run ``rc1`` left global route with -0.018 ns of setup in the flow's own
session, and its routed layout read -0.875 ns (TNS -16.1 ns) at the first ECO
measurement, with the sign-off extraction. The ECO then put a ``sg13g2_buf_4``
beside 158 gates over three rounds. Each was a gate with no stronger size in
the kit (``a221oi_1``, ``nand4_1``, ``nand3_1``, ``o21ai_1``) driving a long
wire, mostly to a single load, with more than 0.5 ns of output slew on a path
within 0.3 ns of failing::

    eco: _78190_ (sg13g2_a221oi_1) isolated by isolate_buffer_1, 1 loads
    eco: _72871_ (sg13g2_nand4_1) isolated by isolate_buffer_2, 1 loads

Sizing cannot speed such a gate, and the placement estimates hold its wire
delay within a few tens of picoseconds, so the repairs before routing left
it alone.

Calibration
-----------

We read the same 158 gates on ``rc1``'s tree-stage database, with the
placement estimates of the flow, at the slow corner. Their slew was already
high there, but only half of them sat on a path near failing.

.. list-table::
   :header-rows: 1

   * - rule on the tree-stage database
     - of the 158 the ECO buffered
     - gates in all
   * - slew over 0.5 ns
     - 144
     - not counted
   * - slew over 0.5 ns, slack at most 0.3 ns
     - 82
     - 183
   * - slew over 0.4 ns, slack at most 0.3 ns
     - 82
     - 239
   * - slew over 0.4 ns, slack at most 0.6 ns
     - 130
     - 426
   * - slew over 0.4 ns, slack at most 1.0 ns
     - 149
     - 638

We took the fourth rule, which catches most of the ECO's gates for about a
third more buffers than the ECO made.

Fix
---

The tree stage (flow/scripts/cts.tcl) now finds these gates after its setup
repair, with the settings ``SPR_ISOLATE_SLEW`` (0.4 ns) and
``SPR_ISOLATE_SLACK`` (0.6 ns), and puts a ``sg13g2_buf_4`` beside each, which
takes all its loads. The search and the isolation are the ECO's own
(flow/scripts/weak_drivers.tcl, now shared by both).

Results
-------

Run ``c2`` buffered 226 gates at the tree stage. Its routed layout read
-0.713 ns of setup (TNS -9.08 ns) at the first ECO measurement, against
-0.875 ns (TNS -16.11 ns) for ``rc1``, and the ECO buffered 49 more gates
(30, 15 and 4 in its three rounds) where ``rc1``'s ECO had buffered 158.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rc1``
     - ``c2``
   * - gates buffered before routing
     - 0
     - 226
   * - setup at the first ECO measurement, func, slow
     - -0.875 ns
     - -0.713 ns
   * - TNS there
     - -16.11 ns
     - -9.08 ns
   * - gates buffered by the ECO
     - 158
     - 49
   * - setup at the start of round 2 and 3
     - -0.172 ns, +0.068 ns
     - -0.144 ns, +0.037 ns
   * - ECO rounds with repairs
     - 2 (the third input met)
     - 3

Setup met at the start of round 3 in both runs, and ``c2``'s third round was
spent on one output port buffer over its load limit. Run ``c3``, the same
flow with the ECO sizing that buffer up, read the same -0.713 ns before the
ECO and met every check at the start of round 3, after two rounds of repairs
(record *Clean rebuild of release 1.1*). So the aim of at most two rounds is
met, and the aim of at least -0.3 ns before the ECO is missed. The worst path of ``c2`` before the ECO now runs
through two ``sg13g2_buf_1`` that electrical repair put on a high-fanout
register output, each driving about 0.19 pF for 1.2 ns::

     3    0.1921    1.2166    1.2102    4.2472 ^ fanout4055/X (sg13g2_buf_1)
     8    0.1906    1.2026    1.2103    5.4575 ^ fanout4053/X (sg13g2_buf_1)

These are buffers, which the weak-driver rule leaves to sizing, and the
estimates before routing read them as fast enough. Sizing such fanout
buffers up before routing is the next step and was not tried.
