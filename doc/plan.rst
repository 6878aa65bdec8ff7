Tucuman-SPR slice: specification
================================

The slice is the subpixel rendering stage of a VR micro-OLED display driver.
It takes a frame rendered at 1280 x 1280 and resamples it to the physical
subpixel positions of its half of a 1024 x 1024 diamond panel. The driver holds
two slices. Each one serves 512 pixel columns, which is 1024 subpixels a line:
a green subpixel for every pixel and a red or blue one for every pixel,
alternating. A lens-distortion and chromatic-aberration mesh moves every sample
position, and a separable 4 x V_TAPS polyphase filter computes each subpixel.

The slice is one flat block ``spr_slice`` in IHP SG13G2 with nine single-port
SRAMs. It runs on ``clk_core`` at 108 MHz, on two clocks divided from it on the
block (``clk_half`` at 54 MHz and ``clk_quarter`` at 27 MHz), and on an
asynchronous 20 MHz configuration ring (``clk_ring``). ``V_TAPS`` is 3. The
first synthesis gave 38,116 mapped cells at three taps against a first
estimate of 32,000, and the pipeline stages and sliced products that placed
timing needed took the count to 54,338 at RTL freeze. The planned size is
therefore about 54,000 logic cells at three taps. The specification's cell
limit of 64,000 is a ceiling of twice the first estimate, and sign-off holds
the synthesized netlist to 1.5 times it.

Ports, the ring, the registers and the outcome of every conflict are in
*Tucuman-SPR slice: interface*.

Data flow
---------

Pixels arrive four at a time on ``clk_half``. The line writer keeps the 704
columns of its slice, packs eight pixels of one color into a 64-bit word and
writes the words into six window memories, one for each color and row parity.
The window holds 20 input rows.

For each output line the position generator walks the line's 1024 subpixels.
It interpolates the offset mesh, adds each color's offset to the subpixel's
nominal sample position and splits the result into an integer pixel position
and an 8-bit phase. Three fetch lanes, one for each color, read their own
window memories into row caches and hand the 4 x V_TAPS pixels of each
subpixel to a tap queue. The filter takes one subpixel a cycle from the queues,
reads the coefficients of its two phases and computes a 10-bit value. The
packer puts four subpixels into a 40-bit beat and sends one beat on each
``clk_quarter`` edge.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - clock and reset
     - ``spr_clock_reset``
     - clk_core
     - dividers with stretch-only realignment, divided clock gates, ring
       bypass mux, reset synchronizers
   * - line control
     - ``spr_line_control``
     - clk_core
     - strobe registers, frame and line counters, run gating, phase replica of
       the dividers
   * - line writer
     - ``spr_line_writer``
     - clk_half
     - input registers, column crop and edge fill, word packing, write queue
   * - line window
     - ``spr_line_window``
     - clk_core
     - six memory wrappers, read-first arbitration, slot bookkeeping
   * - position generator
     - ``spr_position_generator``
     - clk_core
     - mesh memory, bilinear interpolation, sample positions, clamps
   * - fetch
     - ``spr_fetch``, ``spr_fetch_lane``
     - clk_core
     - one lane a color with its row cache, tap queues, merge in output order
   * - coefficients
     - ``spr_coefficient_store``
     - clk_core
     - horizontal and vertical coefficient memories and their transport stages
   * - filter
     - ``spr_filter``
     - clk_core
     - 4 x V_TAPS vertical products, 4 horizontal products, rounding, clamp
   * - packer
     - ``spr_packer``
     - clk_core, clk_quarter
     - beat assembly, four-beat FIFO, output registers, line timing
   * - ring node
     - ``spr_ring_node``
     - clk_ring
     - byte ring, packet decode, request and acknowledge handshake
   * - registers
     - ``spr_registers``
     - clk_core
     - control and status registers, clamp counter, memory load port

Subpixel positions
------------------

Output line ``v`` runs from 0 to 1023 and subpixel ``k`` of the line from 0 to
1023. Subpixel ``k = 2u + j`` belongs to pixel ``u`` of the slice. For
``j = 1`` it is green. For ``j = 0`` it is red when ``u + v`` is even and blue
when it is odd. A line therefore starts R, G, B, G on even lines and B, G, R, G
on odd lines.

Positions are counted in quarters of a panel pixel. With ``s`` the slice index
(register ``CONTROL.slice``), the subpixel's panel position is

.. code-block:: text

   Px = 4 * (512 * s + u) + (j ? 3 : 1)
   Py = 4 * v + (j ? 3 : 1)

so red and blue sit a quarter pixel right of and below the pixel's corner, and
green three quarters. The input frame is 1.25 times the panel, so one quarter
panel pixel is 5/16 of an input pixel, or 80/256. The nominal sample position
in units of 1/256 input pixel, measured from the centre of input pixel 0, is
``80 * P - 128``.

Offset mesh
~~~~~~~~~~~

The mesh has 17 x 33 nodes at a pitch of 32 panel pixels (128 quarter pixels).
Node ``(i, m)``, with ``i`` from 0 to 16 across the slice and ``m`` from 0 to 32
down the panel, is stored at mesh address ``17 * m + i``. Each node is one
64-bit word.

.. list-table:: Mesh word
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:48
     - ``gdx``, green horizontal offset
     - signed, 1/256 input pixel
   * - 47:32
     - ``gdy``, green vertical offset
     - signed, 1/256 input pixel
   * - 31:24
     - ``rdx``, red minus green, horizontal
     - signed, 1/16 input pixel
   * - 23:16
     - ``rdy``, red minus green, vertical
     - signed, 1/16 input pixel
   * - 15:8
     - ``bdx``, blue minus green, horizontal
     - signed, 1/16 input pixel
   * - 7:0
     - ``bdy``, blue minus green, vertical
     - signed, 1/16 input pixel

The node offset of a color is ``(gdx, gdy)`` for green,
``(gdx + 16 * rdx, gdy + 16 * rdy)`` for red and
``(gdx + 16 * bdx, gdy + 16 * bdy)`` for blue. Interpolation uses the slice's
own quarter-pixel coordinates:

.. code-block:: text

   Lx = 4 * u + (j ? 3 : 1)          0 .. 2047
   i  = Lx >> 7     fx = Lx & 127
   m  = Py >> 7     fy = Py & 127

For each of the two components, with ``F00 = F(i, m)``, ``F10 = F(i+1, m)``,
``F01 = F(i, m+1)`` and ``F11 = F(i+1, m+1)`` taken from the color's node
offsets,

.. code-block:: text

   T   = F00*(128-fx)*(128-fy) + F10*fx*(128-fy) + F01*(128-fx)*fy + F11*fx*fy
   off = (T + 8192) >> 14

where ``>>`` is an arithmetic shift, which rounds towards minus infinity. The
sum is exact, so an implementation may evaluate it in any order, for example
vertically once per line and then horizontally per subpixel.

Sample position and taps
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   Sx = 80 * Px - 128 + offx       nx = Sx >> 8     phx = Sx & 255
   Sy = 80 * Py - 128 + offy       ny = Sy >> 8     phy = Sy & 255

For example, subpixel 0 of line 0 in slice 0 with a zero mesh has
``Sx = Sy = -48``, so ``nx = ny = -1`` and both phases are 208.

The horizontal taps are input columns ``nx - 1`` to ``nx + 2``. Each is turned
into a window column ``w = c - (640 * s - 32)`` and clamped to 0 to 703. The
window's margins already repeat the frame's edge columns (see the line
writer), so a tap up to 32 columns outside the frame reads the edge column. A
tap column outside 0 to 703 sets ``STATUS.col_clamp``.

The vertical taps are rows ``ny - 1`` to ``ny + 2`` (in general
``ny - (V_TAPS - 1) / 2`` onwards, with integer division). Each tap row is first
clamped to the frame, 0 to 1279, which repeats the top and bottom rows. It is
then clamped to the rows that the window guarantees for line ``v``:

.. code-block:: text

   base = (5 * v) >> 2             floor(1.25 v)
   low  = base - 8                 high = base + 9

A tap row changed by this second clamp sets ``STATUS.row_clamp``, and every
subpixel with at least one such row adds one to ``CLAMP_COUNT``. The reach is
therefore about seven rows each way around the nominal row, chromatic offsets
included. Clamps are counted when the filter takes the subpixel, so a line
fetched ahead that never starts sets no bit and adds no count.

Filter arithmetic
-----------------

Coefficients are 12-bit two's complement numbers with 10 fractional bits, so
1024 is unity and the range is -2.0 to +1.999. Horizontal word ``H[p]`` holds
tap ``c`` (column ``nx - 1 + c``) in bits ``12c+11 : 12c``. Vertical word ``V[p]``
holds tap ``t`` (the ``t``-th tap row from the top) in bits ``12t+11 : 12t``.
With ``p[t][c]`` the 8-bit pixel of the subpixel's color at tap row ``t`` and
tap column ``c``:

.. code-block:: text

   A[c] = sum over t of V[phy][t] * p[t][c]        exact, signed
   E[c] = (A[c] + 32) >> 6                          signed, 16 bits, 17 at V_TAPS = 5
   B    = sum over c of H[phx][c] * E[c]            exact, signed
   out  = clamp((B + 2048) >> 12, 0, 1023)

With unity coefficients a pixel of 255 gives 1020, so the output scale is four
times the input. No intermediate value saturates. The largest magnitudes come
from pixels of 255 under vertical coefficients of -2048, which give
``|A|`` up to 522,240 per tap (2,611,200 at five taps, below 2^22) and ``|E|``
up to 8,160 per tap. That is 24,480 at three taps and 32,640 at four, which fit
16 bits, and 40,800 at five, which needs 17.

Line window
-----------

Input row ``r`` of color ``C`` is stored in memory ``C`` of parity ``r mod 2``,
in slot ``(r >> 1) mod 10``. Window column ``w`` of that row is byte ``w mod 8``
(bits ``8b+7 : 8b``) of the word at address ``88 * slot + (w >> 3)``. Addresses
880 to 1023 are never written.

Window column ``w`` holds input column ``clamp(w + 640 * s - 32, 0, 1279)``.
Slice 0 therefore holds input columns 0 to 671 at window columns 32 to 703 and
repeats column 0 in window columns 0 to 31. Slice 1 holds columns 608 to 1279
at window columns 0 to 671 and repeats column 1279 in 672 to 703.

The rows of the window are released by lines:

- ``frame_start`` releases every slot and sets the release bound ``R`` to 0.
- At the ``line_start`` of line ``v``, ``R`` becomes ``max(0, base - 8)``, so
  the rows below ``base - 8`` are released.
- The writer may write row ``r`` only when ``r < R + 20`` and ``r <= 1279``.

Line ``v`` reads rows ``base - 8`` to ``base + 9``, and the remaining two slots
take the rows that the writer fills during the line. Because ``frame_start``
releases every slot, it must come after the last line of the frame has ended.

Row ``r`` counts as written once all 88 words of all three colors are in their
memories. The fetch lanes run ahead of the filter into the next line, so a
lane that meets a tap row that is not yet written waits for it while the
subpixel's line has not started. Once the line has started, such a subpixel
goes on with an unspecified value and sets ``STATUS.underrun``. The beats keep
their timing apart from the first few of a line that starts with the lanes
waiting, which can leave with gaps.

Input schedule
~~~~~~~~~~~~~~

The writer is 640 clk_core cycles a row. The receiver must deliver rows 0 to
11 between ``frame_start`` and the first ``line_start`` of the frame, which
takes at least 7,680 cycles from the edge on which ``pix_ready`` is high again
(see the line writer). It must then deliver at least five rows in every four
line periods. A receiver that spreads 1280 rows evenly over a
90 Hz frame (one row every 937.5 cycles) falls behind by 0.077 rows a line and
underruns at about line 28, which is why the schedule is written down here and
in the integration notes.

Line writer
-----------

The writer counts 320 beats to a row and 1280 rows to a frame, both restarted
by ``frame_start``. Beat ``b`` carries input columns ``4b`` to ``4b+3``. Slice 0
keeps beats 0 to 167 and slice 1 keeps beats 152 to 319. Every two kept beats
make one word per color. Slice 0 also writes window words 0 to 3 of each color
with the row's pixel 0 repeated, and slice 1 writes words 84 to 87 with pixel
1279 repeated, so each row gives 88 words of each color.

``pix_ready`` is low:

- while ``rst_n`` or its synchronizer holds the pixel domain in reset, and
  while ``CONTROL.run`` is 0;
- from reset, and from the acceptance of the last beat of row 1279, until the
  writer has restarted after the next ``frame_start``;
- at the first beat of a row whose slot is not yet free (``r >= R + 20``),
  until it is;
- for a beat while the write queue of that row's parity is full.

With ``run`` at 1, ``pix_ready`` is high again after ``frame_start`` at the
latest on the second clk_half edge after the first one at or after the edge
that samples ``frame_start``.

The first beat accepted after ``frame_start`` is always pixel 0 to 3 of row 0.
A ``frame_start`` in the middle of a row drops the partial row. Beats taken on
clk_half edges up to and including the first one at or after the edge that
samples ``frame_start`` belong to the dropped row, and the beat taken on the
next clk_half edge is pixel 0 to 3 of row 0. A receiver that restarts on the
first clk_half edge at or after ``frame_start`` therefore loses nothing. This
holds from every divider phase, also when ``div_sync`` is sampled on the same
edge as ``frame_start``. Of ``frame_start`` pulses on neighbouring edges, the
later one governs the restart.

The edge-fill words are written after the row's last kept beat, while the
receiver sends the other slice's columns, and a row counts as written after its
last fill word. On slice 1 these words follow the row's last beat by up to ten
clk_half cycles, so a ``frame_start`` may meet them in flight. Every word
carries the frame it was made in, and the window takes only words of the
current frame. The words of the cut row are then dropped, the cut row is never
counted, and row 0 of the new frame is counted only when its own last fill word
is written. This holds for a ``frame_start`` on any clk_core edge after a row's
last beat.

Output line timing
------------------

Let ``e0`` be the clk_core rising edge that samples ``line_start`` high while a
frame is running. This starts line ``v``, the number of line starts since
``frame_start``, counted from 0. Line starts after line 1023 are ignored until
the next ``frame_start``.

The line's 256 beats are sent in order, one on each clk_quarter rising edge.
The first leaves on the first clk_quarter rising edge at or after
``e0 + D`` with ``D = 18`` clk_core cycles, which is 18 to 21 cycles when the
dividers are not being realigned. A ``div_sync`` can stretch clk_quarter by up
to three cycles just before that edge, so the first beat leaves at most 24
cycles after ``e0`` on every line. It carries ``out_line = 1``. When a subpixel
is not ready in time, the filter is held for a cycle, and a later clk_quarter
edge sends a beat with ``out_valid = 0``. While ``out_valid`` is 0, ``out_data``
and ``out_line`` are 0.

Beat ``b`` holds subpixels ``4b`` to ``4b+3`` in ``out_data[9:0]`` up to
``out_data[39:30]``. The last beat of the line leaves at ``e0 + L + 1020 + G``,
where ``L`` is the first-beat latency and ``G`` the cycles lost to gaps and to
divider stretches. It must leave no later than ``e0 + 1100``, where the next
``line_start`` can be sampled. With ``L = 21`` and one three-cycle stretch,
gaps may take at most 1100 - 1020 - 21 - 3 = 56 cycles, which is 14 beats.

At ``V_TAPS = 3`` the fetch lanes are sized so that a supported mesh gives no
gap. A mesh is supported when, for every color and every pair of neighbouring
nodes, the horizontal offsets differ by at most 1024 and the vertical offsets
by at most 512 (1/256 pixel), and every vertical offset lies within plus or
minus 1536. At ``V_TAPS = 5`` a supported mesh can leave gap beats, and the
line still ends by ``e0 + 1100``. The position generator and the fetch lanes
finish the setup of line ``v + 1`` within the 76 cycles between the last
subpixel of line ``v`` and the next ``line_start``, including the held cycles
of line ``v``.

A ``line_start`` that arrives while the previous line still has beats to send
ends that line and sets ``STATUS.overrun``. The unsent beats are lost, apart
from one that leaves on the next clk_core edge when that edge is a clk_quarter
edge. A ``frame_start`` during a line ends it the same way and sets
``STATUS.overrun``.

The new line is sent complete and with its specified values. When the filter
had not yet taken every subpixel of the cut line, the new one starts afresh.
The position generator loads two mesh columns before subpixel 0 reaches the
lanes at ``e0 + 34``. With empty row caches the green lane then makes up to six
reads in turn for subpixels 1 and 3, and a writer word that waits for the same
memory costs it up to two more cycles, so subpixel 3 reaches the packer by
``e0 + 63``. For a supported mesh the first beat therefore leaves at most 48
cycles (52 at ``V_TAPS = 5``) after the first clk_quarter edge at or after
``e0 + D``, and three more when a ``div_sync`` stretches clk_quarter just
before it. It may hold gap beats, and its last beat still leaves by
``e0 + 1100``. From the line after it the timing is again as above.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period (ns)
     - source
     - setup / hold uncertainty (ns)
   * - clk_core (func)
     - 9.259
     - port ``clk_core``
     - 0.278 / 0.05
   * - clk_half
     - 18.518
     - clock gate on clk_core, divide-by-2
     - 0.556 / 0.05
   * - clk_quarter
     - 37.036
     - clock gate on clk_core, divide-by-4
     - 1.111 / 0.05
   * - clk_ring
     - 50.0
     - port ``clk_ring``
     - 1.5 / 0.05
   * - clk_core (shift)
     - 40.0
     - port ``clk_core``
     - 1.2 / 0.05

clk_core_int is the ``clk_core`` port itself. clk_half and clk_quarter are
made from it by two clock gates (``sg13g2_slgcp_1``), so all three clocks share
one tree down to the gates. A gate's latch is transparent while clk_core is
low, so a gate passes the clk_core pulse that follows a cycle in which its
enable was high. Each divided clock is therefore high for the clk_core high
phase only: clk_half for one high phase in every two cycles, clk_quarter for
one in every four. No register is clocked on the falling edge of a divided
clock.

The divider state runs on clk_core. It holds a flop that samples ``div_sync``
and a two-bit offset ``o``, which counts up by one on every edge. On the edge
after one that sampled ``div_sync`` high, ``o`` is set to 1 instead. An edge
that leaves ``o`` even is a clk_half edge, and an edge that leaves it at 0 is
also a clk_quarter edge, so when free running all three rising edges line up
every four cycles. Each gate's enable is a flop of the divider, loaded on edge
``t - 1`` with whether edge ``t`` is an edge of its clock, with no logic
between the flop and the gate. The flow may place a copy of a gate in every
region of the strip, so the enable has a whole clk_core cycle to reach it.

Realignment
~~~~~~~~~~~

Let ``n`` be the clk_core edge that samples the ``div_sync`` pulse. Edge
``n + 1`` sets ``o`` to 1, and from then on ``o`` is ``(t - n) mod 4`` after
every edge ``t``. The phase that follows is the same from any starting state:

.. list-table:: Edges after div_sync
   :header-rows: 1

   * - edge
     - ``o`` after it
     - clk_half
     - clk_quarter
   * - ``n + 1``
     - 1
     - low
     - low
   * - ``n + 2``
     - 2
     - rises
     - low
   * - ``n + 3``
     - 3
     - low
     - low
   * - ``n + 4``
     - 0
     - rises
     - rises

clk_half then rises on every second edge and clk_quarter on every fourth.
Realignment only removes divided edges, so only a low phase is lengthened.
With ``o = k`` after edge ``n``, clk_half loses edge ``n + 1`` when ``k`` is
odd and is stretched by one cycle, and clk_quarter loses edge ``n + 4 - k``
when ``k`` is not 0 and is stretched by ``k`` cycles, at most three. A clock
already in phase (``k`` even for clk_half, ``k = 0`` for clk_quarter) never
changes, and each clock is realigned on its own, so an in-phase clk_half is
never stretched because clk_quarter is out of phase. The neighbours' dividers
follow the same rule from the same ``div_sync`` pulse, so the divided clocks
have one phase across the chip.

The dividers are not reset by ``rst_n``. Their phase is undefined until the
first ``div_sync``, which the chip gives after power-up. The chip gives at most
one ``div_sync`` pulse in any 1,100 clk_core cycles, because the packer has room
for one three-cycle stretch a line.

Roots and shift mode
~~~~~~~~~~~~~~~~~~~~

The clk_core root has no cell of its own, and the divided gates sit at the
same tree level as the other clock gates on clk_core, so the three clocks are
matched by construction at every corner. clk_ring passes one bypass mux with
the ``clk_ring`` port on its functional input and clk_core on its shift input.

In shift (``scan_mode = 1`` and ``scan_en = 1``) the test enable holds both
divided gates open and the ring mux selects clk_core, so every register shifts
on clk_core at 25 MHz and the match holds in shift mode too. The constraints
define clk_half and clk_quarter as generated clocks on the gate outputs, with
edges 1, 2 and 5, and 1, 2 and 9, of clk_core. All trees are built to one insertion target, at
most 2.7 ns from the ``clk_core`` pin, with at most 0.6 ns of skew within each
domain and between clk_core and each divided clock.

Clock tree
~~~~~~~~~~

The tree is built by the flow's own script (flow/scripts/clock_tree.tcl), not
by the tool. About 11,000 sinks at the kit's fanout limit of 8 need at least
four levels above the registers, so the budget is counted in stages of about
0.2 ns at the slow corner rather than in wire length:

.. list-table:: Latest clk_core path at the slow corner
   :header-rows: 1

   * - stage
     - budget (ns)
     - tree stage of run ``g1`` (ns)
   * - pin, entry buffer and the 1.06 mm feed to the spine middle
     - 0.3 to 0.5
     - 0.28
   * - four buf_16 spine levels on double-width Metal4 and Metal5
     - 0.6 to 0.8
     - 0.85
   * - column node and one local level
     - 0.4
     - 0.42
   * - clock gate copy, or a buffer where no gate stands
     - 0.2 to 0.3
     - 0.23
   * - gate buffer or leaf buffer and the register pin
     - 0.4
     - 0.40
   * - total
     - 1.9 to 2.4
     - 2.18

The entry buffer stands 4 um below each clock pin, and a repeater splits any
tree wire longer than 1,000 um, the feed to the spine included. A binary
spine of buf_16 runs along the middle of the logic band to four group nodes,
and each group feeds eight columns, or sixteen where the fetch lanes' gate
copies are dense. A column driver's net spans the band's height, so narrower
columns keep its load, and so its slew, down.
Below a column node the registers, memories and clock gates hang at four
levels, each stage taking the smallest buffer whose delay at its load lies
within 15 ps of the best match to 0.18 ns, and driving at most eight pins.
Every clock gate, the clk_half and clk_quarter gates included, is copied for
each group of at most 64 registers within 500 um, and each copy drives one
buffer beside it, so a gated branch has as many stages as a free one. The
ring registers spread along 2.2 mm of the strip, so the ring mux stands in
the middle of their box and feeds, through a buf_8 and a buf_16 beside it,
one buffer in the middle of each half. In shift it takes clk_core from the
first spine edge on its side, ahead of the edge's repeater, which pays for
that extra stage. The spine, the upper local nets and every tree net longer
than 300 um use double width and spacing on Metal4 and Metal5, which the
wire estimates assume for all clock wires. The tree is built to keep every
pin within 150 ps of slew at every corner, and the constraints state that limit
(``set_max_transition -clock_path``). The buf_16 is the largest size, so
where a buf_16 would drive its net with more than 0.12 ns of slew by the
tree's buffer model, with the wire taken as the pins' spanning tree, the
loads are split by place among copies of the driver beside it on the same
input, and no branch gains a stage. The timing ECO counts the tree pins over
145 ps on the routed layout and mends them: a buffer or mux takes the next
size, the buffer after a clock gate copy moves next to the gate, a far
register pin of a driver with no larger size gets a buffer of its own
halfway, and a buf_16 that drives buffers gives the far half of its loads to
a copy beside it. Where registers in shift reach clk_core more than
0.56 ns before its latest sink, the ECO puts them behind one more buffer per
leaf net, of the smallest size whose estimated slew at its loads is within
0.125 ns. Before legalization, a cell that the ECO adds outside the
core or on a memory starts at the nearest point beside it. Each round takes
a new global route only for the nets that a repair touched, and its detailed
router then routes the whole block afresh along the guides, as the flow's
routing does: it writes open wires for a wide-rule net that it changes in
place, and wide-rule nets routed afresh among the other nets' kept wires
took longer paths. On the main branch's layout, run ``c26``, with extracted
parasitics clk_core reaches its registers and memories in 1.730 to
2.236 ns at the slow corner in func (0.506 ns of skew) and in 1.678 to
2.236 ns in shift, the ring registers through the ring mux included
(0.558 ns), and no tree pin reads over 0.143 ns of slew at the slow corner
or 0.085 ns at the fast one (record *Whole-block routing in the ECO, trial
t12 and run c26*).
Release 1.1 (run ``c3``) has the earlier tree with four
or eight columns and the wide rule on the spine and upper nets only.

Clock gates in the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Most of the block's power is in the clock tree and the registers, and during
a line most register edges leave Q unchanged. Register groups that take a new
value in only a small share of the line's cycles are therefore clocked through
the clock gate wrapper (``spr_clock_gate``), whose test enable is ``scan_en``,
so every flop still shifts in scan. A gate's clock arrives ahead of its
registers' clocks, so each enable is a register or a short cone of registers.

.. list-table:: Gated register groups
   :header-rows: 1

   * - group
     - registers
     - enable
   * - memory read data, at each of the nine memories
     - up to 544
     - a flop of the macro's read enable, so the register loads in the cycle
       after a read only (the macro changes its output only on a read)
   * - copy of the mesh memory's read data in the position generator
     - 64
     - a two-flop delay of the read request
   * - waiting records of each fetch lane
     - two records a lane
     - ``push`` and the record's write index
   * - delay line from each lane's request to its extraction
     - four stages a lane
     - ``advance`` for the first stage, the previous stage's valid bit after it
   * - packer beat FIFO
     - 4 x 41
     - ``complete`` and the write pointer
   * - filter stages
     - 824
     - the valid bit of the stage before, ``tap_valid`` for the first

A gated stage keeps its last record while its valid bit is low, and nothing
reads a stage's data without its valid bit, so no stage has to be empty
between lines. Valid bits, pointers and every register that a reset clears
are clocked without an enable gate, and a gated data register holds whatever it last
took, unknown after power-up, until its first load. The filter stages and
the coefficient memories' read data take a new subpixel in nearly every cycle
of a line, and they are gated for the cycles between lines and frames. The enables of the fetch lanes' first delay stage and of their
``current`` record come from the advance decision, which is the deepest of
these cones.

Some idle groups stay ungated. The write data registers of the mesh and
coefficient memories load from one ring bus, and synthesis merges their
common bits into one set of 64 flops. Separate gates would keep three sets,
148 flops ahead of the memories and as many again at the macro pins, for
writes that come only from the ring. The window memories' write data registers
(384 flops, unchanged on 97.6 to 97.9% of their edges over the lines of the
``workload`` run on ``c6``) are clocked on the
falling edge for the macro's input hold, and a gate there would need an
inverted clock and an enable settled within half a period. The fetch lanes'
row cache tags were gated in one trial (run ``a2``), which took 1.9 mW from
the registers over the lines, but that run ended 0.4 mW above the same RTL
without them (``c7``), with 230 more gate copies and 202 ECO clock delay
buffers, so they stay ungated. Within a line, the unchanged edges of the coefficient transport stages and
of the filter's data come from repeated values, which no enable can tell
apart. Most of the position
generator already sits behind gates.

Synchronous crossings
~~~~~~~~~~~~~~~~~~~~~

Paths between clk_core, clk_half and clk_quarter are ordinary synchronous
paths timed with one clk_core period. A clk_core register that a divided
domain reads is loaded only on clk_core edges that are not edges of that
divided clock, using a replica of the divider state in the clk_core domain.
Its value is therefore stable around every divided edge, whatever the order in
which a zero-delay simulation updates clk_core and the gate outputs.
The replica follows the same rule from its own ``div_sync`` register, so
its offset equals the dividers' from edge ``n + 1`` of the first ``div_sync``
on.

clk_ring is asynchronous to the others. The ring node hands each command to
clk_core with a four-phase request and acknowledge through two-flop
synchronizers, and the held command, address and data are the qualified
crossing. On every finished command the core flips a completion toggle
(``command_done``) and holds the command's address (``finished_address``) and,
for a read, its data. The toggle reaches the node through a two-flop
synchronizer, and the address and data are qualified by its change.

Memory timing
~~~~~~~~~~~~~

A 1024x64 memory gives read data 7.3 ns after its clock at the slow corner,
so read data is registered by flops placed at the macro pins. The memories
also need about 1 ns of hold on their inputs at the slow corner, so every
macro input is launched on the falling edge of clk_core by a register at the
macro pins. This gives about 4 ns of hold margin and about 3.5 ns for setup.
The request logic feeding those registers has half a period. The macro clock
pins are balanced with the registers, with no lead.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domains
     - minimum length
     - effect
   * - ``rst_n``
     - clk_core, clk_half, clk_quarter
     - 24 clk_core cycles (222.2 ns)
     - clears every register of the three domains except the dividers and
       their replica. ``CONTROL`` returns to 0, so ``run`` is 0 and the slice
       index is 0. ``STATUS`` and ``CLAMP_COUNT`` are cleared. ``pix_ready``,
       ``out_valid``, ``out_line`` and ``out_data`` are 0.
   * - ``ring_rst_n``
     - clk_ring
     - 4 clk_ring cycles
     - clears the ring node's packet state, its request and its dropped flag.
       ``ring_out`` sends idle bytes. The held command, address and data, the
       last finished address, the read data, and the synchronizer and copy of
       the core's completion toggle are not reset.

Both are active low and released through a two-flop synchronizer in each
domain. Each domain leaves reset on its own, up to three of its own clock
edges after the release. Ordinary logic is cleared asynchronously when the
reset falls.

The memories keep their contents through both resets. To keep a falling reset
from changing a macro input inside its setup or hold window, the macro-input
registers have no reset, and the memory request logic that drives them is
cleared only through its data inputs, by a reset tree on clk_core whose
assertion is synchronized as well as its release. The root of the tree is a
two-flop synchronizer with ``rst_n`` on its data input. It drives one leaf flop
beside each unit that uses it, ten in all:

- the line window, the position generator, the coefficient store and the
  registers
- the fetch unit's common logic, its tap queues, and each of its three lanes

The leaves have no reset of their own, and with ``scan_mode = 1`` each leaf's
output follows ``rst_n`` directly. Every leaf is one edge behind the root, so
the request logic of all units is cleared on the same edge and leaves reset
on the same edge. A memory access that starts before that edge completes as
issued, and none starts after it until the reset ends.

A register that ``rst_n`` clears at once can go metastable when the reset falls
right at a clock edge, and so can any register that samples it on that edge.
No register with an asynchronous reset therefore sits within two register
steps of a macro input, counting the macro-input register as the first step,
the request register that feeds it as the second and that register's sources
as the last. The run bit and the line strobes reach the request logic only
through the fetch unit's ``flush`` register, which the tree clears. The line
writer's word strobe to the window is the one register outside the tree that
is cleared synchronously: it clears on the first clk_half edge after
``rst_n`` falls. ``make check-memory-resets`` checks the rule on the RTL.

The constraints drop hold and removal checks from ``rst_n`` and ``ring_rst_n``
and bound their assertion to one clk_core period. In func mode the two inputs
reach only the flops of the reset synchronizers and the data input of the
memory tree's root synchronizer, and ``make check-reset-inputs`` checks that on
the RTL. Past those flops only the clearing edge propagates, since a flop's
clear-to-output arc carries no release, so the dropped checks are ones that
no release can violate. In shift the bypass muxes take both inputs to every
register's clear. There the exception rests on the test protocol, which holds
both resets high while ``scan_en`` is high, and no check enforces it.

A reset of one domain alone:

- ``rst_n`` alone stops the video path. The dividers keep the chip's phase, so
  the neighbours and the receiver see no change of clk_half or clk_quarter.
  The ring keeps running. A command whose request the core has not yet taken
  waits, and the core performs it after its reset ends.
- ``ring_rst_n`` alone stops the ring node. A command whose request the core
  has already taken completes in the core, which then waits for the request to
  fall before it lowers the acknowledge. The node issues no new request until
  it sees the acknowledge low. Because the held command, address and data are
  never reset, the core never performs a command that was not sent. The node
  keeps following the core's completion toggle during the reset, so a command
  that the core finishes then is recorded, and the next COLLECT reports it as
  the last finished command.

Both minimum lengths cover the synchronizers, the handshake and the deepest
pipeline. For ``rst_n``, 24 clk_core cycles are six clk_quarter periods, which
is two edges to assert, one to clear and three more for a divider stretch. The
memory reset tree needs less. Its root must sample ``rst_n`` low on one edge,
which two cycles of low ``rst_n`` guarantee, and the request logic is then
cleared on the fifth clk_core edge after the fall at the latest (one edge that
may go metastable, one more root stage, the leaf, and the synchronous clear).
It leaves reset three or four edges after ``rst_n`` rises, one or two edges
after the clk_core domain, before a ring command held over the reset can reach
it.

With ``scan_mode = 1`` each domain's internal reset follows ``rst_n`` or
``ring_rst_n`` directly, without the synchronizer, so the tester controls it.

Floorplan
---------

The block is a 5:1 strip between the video receiver to the north and the
column-data block to the south. The nine macros take 1.99 mm2 (seven
1024x64 memories of 784.48 x 336.46 um and two 256x48 of 596.48 x 118.78 um).
With about 0.66 mm2 of synthesized cells and 53% utilization the core would
be about 5.0 mm2, roughly 5000 x 1000 um. The synthesis sets the exact figure,
and the outline is fixed at RTL freeze. The RTL as it stands gives 1.06 mm2
of cells at synthesis (3.05 mm2 with the macros), so the core of run ``trial3`` is 5343 x 1066 um
(5.70 mm2), 57.3% full after placement and repair. The macros keep 40 um
halos, the gaps beside green are 290 um and the band between the rows is
about 380 um.

The six window memories stand in two rows of three, red, green and blue from
west to east, centred on the strip. The even-row memories line the north edge
with their pins facing south (R0) and the odd-row memories line the south edge
facing north (MX), so each color's pair faces across a logic band of about
330 um, 250 um inside the 40 um halos. The band alone cannot hold the filter,
so both rows open a gap of about 290 um on each side of green, which gives two
full-height columns of about 0.29 mm2 for the filter, the packer and the tap
queues. The mesh memory continues the north row to the west and the two
coefficient memories continue the south row on both sides, so the north row is
about 3,760 um long and the south row about 4,210 um.

Each color's writer lane, read-data registers and row cache sit in the band
between its two memories. The red and blue taps travel about 1.1 mm to the
filter after their registers, and the coefficient read data 1.3 to 1.9 mm, so
each gets one or two register stages, which cost no latency. Pixel pins for
each color lie on the north edge above that color's memories, and the output
pins lie at the middle of the south edge. ``clk_core`` and ``clk_ring`` enter
on the north edge above the gap column west of green, where a cell site is
within a few microns of the pin, and the other controls and resets stand in
the middle of the green span. The ring enters on the west edge and leaves on
the east edge. Every region is checked at 65% density after scan, clock tree
and repair growth.

The memory read-data registers stand in the second and fourth rows outside
each memory's halo, at their pins. The registers that drive the memory inputs
launch on the falling edge and have half a period to spare, so they stand 12
and 14 rows further in, which keeps the rows at the pins below the density
target. Unused memory inputs share a tie cell with up to six neighbours on the
same memory within 50 um.

The power grid uses Metal1 rails, Metal5 straps that cross the memories'
Metal4 supply pins, and TopMetal1 straps that are the block's supply pins.
TopMetal2 belongs to the chip. Static IR drop must stay within 3% on each rail.

Test
----

Scan uses eight chains clocked by clk_core in shift mode, through the open
divided gates and the ring bypass mux, with the falling-edge flops ahead of the
rising-edge ones in each chain and no chain ending on a synchronizer's first
stage. Every clock gate, the two divided-clock gates included, has its test
enable driven by ``scan_en``. In a capture cycle the divided gates therefore
follow the enables shifted into the divider, and a stuck-at-0 enable path
shows in the captured state of its domain. A scan session leaves the divider
and its replica with arbitrary state, so the phase is undefined again until
the next ``div_sync``.

Unit interfaces
---------------

All signals below are in the clk_core domain unless a clock is named. A pulse
is high for one clk_core cycle.

Line control to the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``run``
     - ``CONTROL.run``. While it is 0 the datapath returns to its idle state.
   * - ``slice``
     - ``CONTROL.slice``, static while ``run`` is 1
   * - ``frame_go``
     - pulse in the cycle after the edge that samples an accepted
       ``frame_start``
   * - ``line_go``, ``line_number[9:0]``
     - pulse in the cycle after ``e0``, with the number of the line that starts
   * - ``line_abort``
     - pulse when a running line is cut by ``line_start``, ``frame_start`` or
       a cleared ``run``. The datapath drops all it holds for that line. With
       ``line_go`` in the same cycle it then starts ``line_number`` afresh.

Window read ports
~~~~~~~~~~~~~~~~~

Each of the six window memories (``m`` = 2 x color + parity, with red 0, green
1 and blue 2) has a read port for its fetch lane.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``read_request[m]``, ``read_address[m][9:0]``
     - driven straight from lane registers. The memory wrapper takes them on
       the falling edge in the middle of the cycle.
   * - ``read_data[m][63:0]``
     - valid from the second rising edge after the one that launched the
       request, and held until the next read of that memory completes
   * - ``write_waiting[m]``
     - a word has waited for memory ``m``. In the cycle after one in which it
       is high the lane must not request memory ``m``.
   * - ``rows_written[10:0]``
     - rows of the current frame whose words are all in the memories

A read always wins the memory over a write, so the read latency is fixed. A
read and a write never meet in one cycle, and a read of a word that is being
written returns its old contents, which only happens to a tap row that
underruns.

Datapath to packer
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``subpixel_valid``, ``subpixel_value[9:0]``
     - the next subpixel of the running line, in order. Subpixel 0 comes
       between the twelfth and the fourteenth cycle after ``line_go``, and at
       most one subpixel is given a cycle.

The packer has room for every subpixel, so there is no backpressure.

The first beat of a line passes the pipeline below, for a line without held
cycles. Each step is given by the latest clk_core edge that registers it. The
packer may send from ``e0 + 17`` on, but subpixel 3 completes the first beat
only at ``e0 + 18``, so this path sets ``D = 18`` and has no spare cycle. A
beat that completes while the FIFO is empty skips it, into staging, or into the
output register when the edge is a clk_quarter edge.

.. list-table:: First-beat latency
   :header-rows: 1

   * - step
     - unit
     - edge
   * - ``line_go``
     - line control
     - ``e0 + 1``
   * - taps of subpixel 0 into the first filter stage
     - position generator, fetch
     - ``e0 + 9``
   * - vertical slices, column values, horizontal slices, carry-save total,
       segment sums, rounded result
     - filter, six stages
     - ``e0 + 9`` to ``e0 + 14``
   * - subpixel 0 into the beat assembly
     - packer
     - ``e0 + 15``
   * - subpixel 3, beat into staging, or onto ``out_data`` on a clk_quarter
       edge
     - packer
     - ``e0 + 18``
   * - first beat on ``out_data``
     - packer
     - first clk_quarter edge at or after ``e0 + 18``

Registers to the datapath memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``memory_request``, ``memory_write``, ``memory_select[1:0]``,
       ``memory_address[9:0]``, ``memory_write_data[63:0]``
     - a pulse with one ring access to the mesh (select 0), horizontal (1) or
       vertical (2) coefficients, given only while ``run`` is 0
   * - ``memory_done``, ``memory_read_data[63:0]``
     - pulse when the access is finished, with read data for a read

Status events
~~~~~~~~~~~~~

``event_underrun``, ``event_row_clamp``, ``event_col_clamp`` and
``event_clamp_count`` are pulses from the datapath to the registers, the last
one for each subpixel that had at least one tap row clamped by the window.
