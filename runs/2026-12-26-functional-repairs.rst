Frame restart, first beat under div_sync and ring completion
============================================================

Four defects of the RTL of release 1.2 (commit ``ea4873d``) showed at the
ports: the line writer could miss or mistime its restart after
``frame_start``, the first beat could leave 26 cycles after ``line_start``
when ``div_sync`` stretched clk_quarter just before it, a command that the
core finished during a ring reset was never reported as the last finished
one, and a COLLECT answer could mix the address or data of two commands. This
record gives the testbench runs before and after the repairs. The layout run
of the repaired RTL is recorded in *Layout and sign-off of the repaired RTL,
run c17*.

What was run
------------

Sign-off's bench (``signoff run signoff/spr_slice.toml --only design,bench``,
Verilator 5.046, twelve runs) with the testbench of ``934d8cc``, once on the
RTL of ``ea4873d`` (the ``rtl`` folder checked out into a scratch copy) and
once on the RTL of ``bf78482``. The mutant and coverage checks ran on
``bf78482`` (``--only design,bench,mutants,coverage``).

The testbench gained these checks, written from the specification and the
interface:

- ``frame_edges``: ``frame_start`` on edge ``e`` (not a clk_half edge) and on
  ``e + 1``, with the receiver held at row 20 and again while it streams row 3
  at beat 184. The receiver restarts on ``e + 1``. Four lines from
  ``e + 7,901`` are checked bit-exact, then POSITION and STATUS.
- every run: ``pix_ready`` must be high by the second clk_half edge after the
  restart edge.
- ``div_sync``: ``frame_start`` and ``div_sync`` on one edge with offset 1 and
  then 3 after it, four lines each; then one ``div_sync`` on each edge from
  ``e0`` to ``e0 + 23`` in each of the four clk_quarter phases of ``e0`` (96
  lines, pulses at least 1,100 cycles apart). Any first beat over 24 cycles
  fails, and the run prints ``FIGURE first_beat_cycles``, which sign-off
  takes into ``bench_max_first_beat_cycles``.
- ``reset_ring``: at a 50 ns ring clock, a WRITE behind a READ of another
  word, cut by ``ring_rst_n`` from cycle ``c + 9`` to ``c + 16`` after its
  header. The address that COLLECT reports must match whether the WRITE was
  performed.
- ``errors``: a READ that finishes while the RESPONSE of a COLLECT behind it
  goes out, after 0 to 7 idle bytes, at 20 and 50 ns. Address and read data
  must come from the same command.
- the first beat of the line after an overrun is held to 48 cycles after its
  expected edge (64 before).

Causes and fixes
----------------

*Writer restart.* Line control handed the restart to the clk_half writer as a
toggle, copied only on edges that are not clk_half edges. Two ``frame_start``
pulses on neighbouring edges flipped it twice before the copy, so the writer
never restarted, and the window's frame bit, flipped on every ``frame_start``,
then refused the writer's words. A ``div_sync`` on the ``frame_start`` edge
removed the clk_half edge that the copy assumed, so the writer restarted one
clk_half edge early. Line control now finds the first clk_half edge at or
after the edge that sampled ``frame_start`` with the divider replica's own
flags, loads the writer's frame bit on the next edge, lets a later
``frame_start`` retime a restart that has not yet reached the writer instead
of flipping it back, and flips the window's frame bit with the same rule.

*First beat.* Subpixel 3 completes the first beat on ``e0 + 18``. The beat then
passed the FIFO and the staging register and left on the first clk_quarter
edge at or after ``e0 + 20``, and a ``div_sync`` just before that edge adds up
to three cycles. Shortening the packer's wait alone (``d52ac00``) moved no
beat, because the data path set the edge. The packer now lets a beat that
completes with the FIFO empty go straight to staging or, on a clk_quarter edge
from ``e0 + 18`` on, straight into the output register, so the first beat
leaves on the first clk_quarter edge at or after ``e0 + 18``.

*Ring completion.* The node recorded a completion on the rising edge of the
synchronized acknowledge. When ``ring_rst_n`` cut the request after the core
had taken it, the core finished and dropped its acknowledge within a clk_ring
cycle, while the node's synchronizer was held in reset. The core now flips a
completion toggle and holds the finished address. The node records on a change
of the synchronized toggle, through a synchronizer and copy that are never
reset.

*COLLECT answer.* The RESPONSE body was sent from the live registers, which a
completion could load between two of its bytes. The node now defers a
completion until the body has gone out.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - RTL of ``ea4873d``
     - RTL of ``bf78482``
   * - two ``frame_start`` pulses, receiver held at row 20
     - ``pix_ready still low on the second clk_half edge after the restart,
       cycle 944978``, every beat of the lines wrong
     - pass
   * - ``frame_start`` and ``div_sync`` on one edge
     - ``line 0 (frame 0 line 0) beat 0 at cycle 79549: got 6958244ec8
       expected 5fa54f7a5c`` and the rest of the line
     - pass
   * - worst first beat of the ``div_sync`` sweep (cycles)
     - 26 (lines 49 and 73 at 25, line 50 at 26)
     - 24 (one line of 116, phase 3, pulse at ``e0 + 21``)
   * - first beat on the first clk_quarter edge at or after ``e0 + 18``
     - ``first beat at cycle 59129, expected 59125`` in every line
     - pass
   * - ring reset around a WRITE (50 ns)
     - ``ring_rst_n at c + 12: WRITE performed, yet COLLECT names 12bd as
       last finished``, also at ``c + 13`` to ``c + 15``
     - pass (lost up to ``c + 11`` and reported as the READ, performed from
       ``c + 12`` and reported)
   * - COLLECT against a READ's completion
     - 18 mixed answers, for example ``address 1187 data 8d72fdc66fd99d75``
     - pass
   * - runs passing
     - 5 of 12
     - 12 of 12

On ``bf78482`` the first beats of the ``div_sync`` run spread as 32 lines at
18 cycles, 23 at 19, 26 at 20, 29 at 21, 3 at 22, 2 at 23 and 1 at 24.
``workload`` gives ``first_beat_cycles`` 21 and ``line_cycles`` 1041, as
before, and ``make workload-window`` gives the configured power window
(1113881.770 to 1296728.730 ns). Mutants: 27 of 30 caught and 20 of 20 in
control logic (26 of 30 before). Coverage passes.

What was not run
----------------

The frame-restart checks on the old RTL were read from the same failing runs,
where the first-beat errors of the stricter edge also appear. The bound on the
line after an overrun comes from the specification's derivation and the
testbench's lines, not from a proof, and the number of gap beats such a line
can hold is not bounded by a check.
