Design review
=============

The plan of the slice was reviewed three times against the requirements,
independently of its writing, by working concrete cases through it step by
step. The table keeps each fault that was shown with a failing case, the fix
now in the specification or the design, and the test or run for it. Bench runs
are named by their ``+test`` argument. The status of each run is in the last
section.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - failing case
     - severity
     - fix
     - test or run
   * - With a zero mesh, line 0 needs row -1 and line 1023 needs row 1280.
       Both lie inside the window range, so stale rows were read and every
       frame set the underrun bit.
     - high
     - Every tap row is clamped to the frame before the window clamp
       (specification, Sample position and taps).
     - ``frame_edges``: the first and last lines of a frame against the
       model, underrun clear
   * - After line 1023, rows 1270 to 1279 hold slots 5 to 9 and no line of
       the next frame releases them, so row 10 waits with ``pix_ready`` low
       and from line 7 on every line reads unwritten rows.
     - high
     - ``frame_start`` releases every slot and must follow the last line.
     - ``frame_edges``: a frame change with the next frame's lines checked
   * - One shared divider counter stretches an in-phase clk_half when
       clk_quarter is two cycles off, so a beat handed over by the receiver
       is lost and the writer slips by four pixels.
     - high
     - A divide-by-2 toggle and a divide-by-4 counter, each realigned on its
       own (specification, Realignment).
     - ``div_sync``: pulses at every offset, every beat checked
   * - A divider cleared by ``rst_n`` restarts in any phase, so with
       clk_quarter one cycle early ``out_data`` has 9.26 ns against its
       14.8 ns budget.
     - high
     - The dividers are not reset and only ``div_sync`` sets their phase.
     - ``reset_core``: beat timing across ``rst_n`` alone against the
       receiver's and column block's own dividers
   * - In shift mode the bypass muxes skipped the divider flop while clk_core
       kept its matching delay, so the divided trees started about 0.35 ns
       early, 0.61 ns with OCV against the 0.6 ns skew limit.
     - high
     - Every functional clock passes one flop stage and one mux, and in shift
       every mux takes the root ahead of its flop stage (specification, Roots
       and scan bypass).
     - the root structure in ``spr_clock_reset``; skew measured in both
       modes at slow and fast once the tree is built
   * - A 0.5 ns lead at the macro clock pins left 0.1 ns of the 0.6 ns skew
       limit and still missed input hold (A_DIN needs 0.96 to 1.05 ns at slow
       against 0.85).
     - high
     - Macro clocks balanced with the registers, and every macro input
       launched on the falling edge by a register at the pins.
     - the memory wrappers; sign-off timing in both modes at slow and fast
       with the macro pins in the skew measurement
   * - The 327 um logic band holds 0.60 mm2 between the window macros, and
       19,600 cells there reach about 88% after scan, tree and repair. The
       section under green was at 144%.
     - high
     - A gap of about 290 um on each side of green in both macro rows, with
       every region held to 65% after growth.
     - the floorplan script, the floorplan check in CI and the placed
       density picture in runs/
   * - Ties for 1,772 unused macro pins, about 860 clock buffers and 250 hold
       buffers bring 29,000 cells to about 31,900 before repair.
     - medium
     - ``V_TAPS`` is set against the synthesized logic cell count with
       buffers and ties aside, tie cells are shared, and the placed count is
       recorded beside it.
     - the cell count record in runs/
   * - With the first beat at 14 cycles the last of 256 beats leaves at
       ``14 + 4 (255 + g)``, so only 15 gap beats fit, not 19.
     - medium
     - With ``D = 18`` the first beat leaves 18 to 21 cycles after
       ``line_start``, so at most 14 gap beats fit with a divider stretch, and
       a supported mesh must give none (specification, Output line timing).
     - ``workload``: the steepest supported mesh, ``line_cycles`` of at most
       1100 and no gap
   * - A receiver that spreads 1280 rows evenly over a 90 Hz frame falls
       0.077 rows behind a line and underruns at line 28.
     - medium
     - The input schedule is written down: rows 0 to 11 before the first
       ``line_start``, then five rows in every four line periods.
     - ``workload`` feeds the schedule, ``errors`` starves the input and
       checks the underrun bit
   * - The core samples the ring request, then ``ring_rst_n`` clears the held
       command, and the core performs a reset value (a write of 0 that clears
       ``run``).
     - medium
     - A four-phase handshake in which only the request is reset and the
       core finishes a handshake whose requester was reset.
     - ``reset_ring``: ``ring_rst_n`` in each cycle of a transfer
   * - Both coefficient memories sit at the ends of the south row, so their
       read data travels 1.3 to 1.9 mm to the filter, not 0.8 mm.
     - low
     - Register stages on that path ahead of the filter, which cost no
       latency because the coefficients are read after the tap queue.
     - placed timing of that path
   * - ``rst_n`` falling 0.3 ns after a clock edge clears the macro-input
       registers at once, so address and enables change inside the macro's
       1 ns hold window, and a load can write the wrong word.
     - high
     - The macro-input registers have no reset, and the logic feeding them
       is reset only through its data inputs from a reset whose assertion is
       synchronized too (specification, Resets).
     - the memory wrappers; ``reset_both`` with memory loads and reads
       across each reset; sign-off timing, which then times every path into
       the macro pins
   * - Nothing said on which clk_core edge ``div_sync`` aligns the divided
       clocks. Our clk_half could rise at ``n + 2`` and the receiver's at
       ``n + 1``, which leaves pixel data 0.96 ns instead of 10.2 ns.
     - high
     - clk_half rises on edge ``n + 2`` and clk_quarter on edge ``n + 4``
       after the edge ``n`` that samples ``div_sync``, and the stretch
       sequence is given (specification, Realignment).
     - ``div_sync``: the bench's receiver and column block run their own
       dividers by that rule
   * - ``ring_rst_n`` changing the held command to the no-op code just before
       the core captures it lets the core take a mixture of two codes,
       which a zero-delay simulation never shows.
     - high
     - The held command, address and data are never reset. Only the request
       is, and a new command is loaded only with the synchronized
       acknowledge low.
     - ``reset_ring``; the crossing check, which takes the held command as
       qualified by the request synchronizer
   * - With 63 held cycles the filter takes the last sample at about cycle
       1087, and the setup of the next line (four mesh reads, cold row
       caches) takes about 15 more, so the next first beat misses its fixed
       latency.
     - medium
     - The setup of the next line must fit in the 76 blank cycles together
       with the held cycles, and a supported mesh gives no held cycle.
     - ``workload``: the steepest supported mesh on consecutive lines, with
       the first-beat latency checked on every line
   * - After row 1279 the slot of row 0 of the next frame is free, so a
       receiver that has the next frame buffered sends rows that
       ``frame_start`` then throws away.
     - medium
     - ``pix_ready`` stays low after row 1279, and after reset, until the
       writer has restarted after ``frame_start``. The first beat accepted is
       then pixel 0 of row 0.
     - ``frame_edges`` and ``reset_core``
   * - In a zero-delay simulation the divided clocks rise one delta after
       clk_core, so a divided-domain register samples the new value of a
       clk_core register that changed on the same edge. The simulated design
       would then differ from the silicon.
     - medium
     - A clk_core register read by a divided domain loads only on clk_core
       edges that are not edges of that clock (specification, Synchronous
       crossings).
     - every bench run, on RTL and netlists

Clock tree after the first full pass
------------------------------------

The first routed layout missed the insertion limit by 2.4 ns (5.12 ns at the
slow corner) and the skew limit by 0.96 ns. The clock section was then
changed, and the change was reviewed against the requirements with delays
from the kit's slow, typical and fast Liberty files. The first five rows
led to the gated divided clocks, the last five were found in the review of
that change.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - failing case
     - severity
     - fix
     - test or run
   * - In shift the bypass muxes skipped the divider flops (0.38 to 0.40 ns
       at slow), so divided sinks of trees built shorter for func arrived
       about 0.4 ns early, 0.56 ns with OCV against 0.6 ns.
     - high
     - clk_half and clk_quarter are clock gates on the clk_core tree, held
       open in shift, so both modes use the same cells.
     - clock report in func and shift at slow and fast (run ``g2``)
   * - clk_quarter has about 45 sinks, one buffer stage where clk_core has
       four or five, and came out 0.55 ns early at slow and 0.3 to 0.6 ns
       early at fast, on quarter-to-core hold. A flop and a buffer scale
       differently between corners.
     - high
     - As above, with the divided gates at the same tree level as the
       clk_core gates.
     - clock report and the slack table per domain pair at slow and fast
   * - 11,000 sinks at fanout 8 need four or more levels, and one buf_16
       within 150 ps drives 0.33 pF, while one top net to taps 2.3 mm away
       carries 0.64 pF. The planned 0.7 ns trunk could not be built.
     - high
     - A budget counted in stages: entry buffer, a buf_16 spine with
       repeaters, local trees at one stage delay each, fanout 8.
     - clock report at the tree stage, at global route and on the routed
       layout
   * - The library's clock gates drive one only, and eight sinks within
       50 um give 0.25 to 0.29 ns of slew at slow.
     - medium
     - Each gate drives a local tree of buffers, and clock pin slew is held
       to 150 ps at slow.
     - sign-off's clock pin slew, and the clock report
   * - The clk_core pin sat above the green memory, 420 um from the nearest
       cell site, so the port's driver saw 77 fF.
     - medium
     - clk_core and clk_ring enter above the gap column west of green, with
       the entry buffer at the pin.
     - the floorplan script and the clock report's root stage
   * - Most clk_core registers end in a leaf buffer, while a divided register
       ends in a gate and a buffer: 0.20 ns later at slow (0.22 ns with OCV),
       0.08 ns at fast, which costs core-to-divided skew and hold.
     - medium
     - The tree counts the gate as a stage of its own and balances the
       divided and gated branches against the plain ones.
     - clock report's domain pairs at slow and fast, both modes
   * - The divider's toggle and counter decided nothing once the offset
       counter existed, and three dead flops stayed in the line control's
       replica.
     - low
     - The divider keeps only the ``div_sync`` sample, the offset and the
       two enable flops.
     - ``make divider-equiv``: a k-induction proof against the old divider
       from the first ``div_sync``, and its bad case
   * - A two-cycle ``div_sync`` pulse moves the phase by one edge against a
       neighbour that counts from the first sampled edge.
     - low
     - ``div_sync`` is exactly one clk_core cycle wide, and the phase counts
       from the edge that samples it (interface, Divider sync).
     - ``div_sync`` and the integration notes' start-up steps
   * - With the divided gates' test enable on ``scan_mode``, a stuck-at-0
       enable path passes every scan pattern.
     - low
     - The divided gates take ``scan_en``, as every other gate does, so
       capture uses the scanned divider state.
     - ``scan``: capture with ``scan_en`` low keeps the divided rates
   * - A scan session leaves the divider and its replica in any state.
     - low
     - The start-up steps require a ``div_sync`` pulse after every scan
       session.
     - the integration notes' start-up section

Clock gates in the datapath
---------------------------

Release 1.2 gates idle register groups of the datapath (specification,
Clock gates in the datapath). The change was reviewed against the
requirements and the specification alone, with cell and macro figures from
the kit's Liberty files. Scan shift and capture, memory reads in every order,
line starts, aborts and frame cuts, and the enable budgets at the slow corner
were worked through without a fault.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 30

   * - failing case
     - severity
     - fix
     - test or run
   * - A register that a reset must clear through its D input is not clocked
       while its gate is shut, so with no advance during reset it would leave
       reset with its old or unknown value.
     - medium
     - No register that a reset clears sits behind an enable gate. Valid
       bits and pointers stay ungated, and a gated data register is read
       only with its valid bit.
     - ``reset_core``, ``reset_both`` and ``reset_ring`` at the minimum
       length from a random start, ``make reset-xcheck``, and
       ``make check-memory-resets``
   * - The filter stages and the coefficient read data load in nearly every
       cycle of a line, yet the selection rule gated only groups that load
       in a small share of them, and the text gave the same fact as a reason
       not to gate.
     - low
     - The specification gives the reason: those groups are gated for the
       cycles between lines and frames.
     - sign-off power over the whole ``workload`` run and over its lines
   * - The share of unchanged edges of the window write data was stated
       without its source, and a frame's write rate gives about 95%.
     - low
     - The figure names the run it was read from.
     - power by unit over the lines of ``c6``

Status of the runs
------------------

Every bench run named above passes on the RTL at 99313a6 (release 1.1) and
at 5cee1ab (the main branch's clock gates) under sign-off's bench check, the
latter in runs ``c7``, ``c9`` and ``c15``, and on the repaired RTL of bf78482
in runs ``c17`` and ``c26``. The rows covered by sign-off
timing, the clock report and the floorplan check were judged on the layout of
run ``c3``, release 1.1 (run record *Clean rebuild of release 1.1*), and
again on run ``c15``, release 1.2 (run record *Release 1.2, run c15*). Setup,
hold, crossings, clock pin slew and port skew pass on both, and so do the
clock report and the floorplan check. The clk_core skew in shift at the slow
corner is 0.516 ns in ``c3`` and 0.546 ns in ``c15``; in ``c15`` the ECO's
skew step added 95 clock delay buffers in shift to reach it. On run ``c26``,
the main branch's layout (record *Whole-block routing in the ECO, trial t12
and run c26*), setup, hold, crossings, port skew, the clock report and the
floorplan check pass, clk_core skew is 0.506 ns in func and 0.558 ns in
shift, and no tree pin reads over 0.143 ns.

A zero-delay simulation cannot show the two asynchronous cases (a falling
``rst_n`` inside a macro's hold window, and a ring reset that changes a held
command while the core captures it). For those the design removes the
asynchronous path itself: no macro-input register and no held ring register
has a reset, and no register with an asynchronous reset feeds the request
registers of the memories. The last such path was the line writer's word
strobe into the window's requests. ``make check-memory-resets`` walks the flat
RTL back from every macro input through the falling-edge input registers and
the request registers to their sources and fails on any asynchronous reset
among them, and its bad case shows it failing.
