Integration notes
=================

The SPR slice resamples the rendered frame to the subpixel positions of half
the panel's columns. Two slices are placed side by side between the video
receiver to the north and the column-data block to the south. Each slice
takes four RGB888 pixels per clk_half beat from the receiver (``pix_data``,
with ``pix_valid`` and ``pix_ready``). Every line is sent to both slices,
and each keeps its 704 columns, which are its half of the frame and 32
columns of margin on each side. It gives the column-data block four 10-bit
subpixels per clk_quarter beat (``out_data``, with ``out_valid`` and
``out_line``) without backpressure, which makes 1,024 subpixels in each line
period of 1,100 clk_core cycles. The host loads and reads the registers and
memories over an 8-bit ring on clk_ring that passes through both slices in
turn. The behaviour is given in *Tucuman-SPR slice: specification* and the
ports in *Tucuman-SPR slice: interface*.

Release 1.2 (run ``c15``) keeps the ports, the pin order, the floorplan and
the supplies described here. Its RTL adds clock gates in the datapath, and
its own hand-off views, which ``make handoff`` writes from ``c15`` and ``make
handoff-check`` checks against its constraints and clock report, are the ones
to integrate; its figures are in the README and in *Release notes*. The
figures of this note were not rewritten from ``c15``. The main branch's RTL
(run ``c26``) repairs four defects of 1.2 at the ports (the writer's restart
after ``frame_start``, the first beat under ``div_sync``, and two ring
answers) and keeps the ports and the pin order. Its layout passes sign-off
and every project script, and it is not a release (see *Release notes*).

The figures below come from run ``c3``, the final database of release 1.1,
unless another run is named. Run ``c3`` rebuilt the block from an empty build
folder (flow variant ``base``, flow stages up to GDS from a fresh clone at
commit f19c4f4). The RTL, constraints and pins are those of release 1.0, and
the placed database of ``c3`` is the same as that of run ``rc1`` byte for
byte. Before the ECO the clone was brought to commit 3d12396, which changes
only the ECO script, and ``make signoff`` then ran the timing ECO on the
routed layout (flow variant ``base_eco``). The final database holds
8,812,132 um of wire and 604,760 vias. Clock figures are from the clock
report of the ECO database, latencies from its hand-off models, and power,
IR drop, DRC and LVS from its whole sign-off.

Since release 1.1 the tree stage puts a buffer after weak gates that drive
long wires on near-failing paths, and it buffered 226 of them in ``c3``
before routing. The ECO then repaired in two rounds and met every timing
figure at the third round's measurement. It buffered 45 more such gates (30
and 15 in its two rounds), where the ECO of ``rc1`` had buffered 158, and it
sized the ``out_data[30]`` port buffer (``output135``) up to
``sg13g2_buf_4``. Its clock delay step, described under Clocks, placed no
buffer in ``c3``. In ``c3`` each round ended by routing every clock net of
the wide rule again as a whole; the ECO now takes a new global route only
for the nets that a repair touched and routes the whole block afresh along
the guides.

The whole sign-off of ``c3`` ends in SIGNOFF OPEN, so the block is not
signed off. Every check passes or does not apply except the mutant score,
which is 83.3% (25 of 30 mutants caught) against the specification's 85%.
Setup and hold are met in both modes at every corner. The worst setup slack
is +0.037 ns in func at the slow corner and the worst hold slack +0.041 ns in
shift at the fast corner. That verdict is from a second run of the whole
sign-off on the same database, made with ``--record``, which gives the same
figures and writes them as the recorded ones. The run inside ``make
signoff`` ended in SIGNOFF FAIL on its record check alone, because the
recorded figures were still those of ``rc1`` (cell area, power and excepted
endpoints). The project's own checks in ``make signoff`` (floorplan, clock
report, domain slack, scan shift, reset X check, hand-off and hand-off check)
all pass on ``c3``.

Placement and pins
------------------

The slice is a 5:1 strip of 5352.745 x 1086.55 um, with a 10 um margin between
the die edge and the core. Its north edge faces the video receiver and holds
the pixel input, the clocks, resets and strobes, and the scan inputs. Its
south edge faces the column-data block and holds the subpixel output and the
scan outputs. The ring enters on the west edge and leaves on the east edge at
the same heights, so two slices side by side chain their rings by abutment.

Every signal pin is a 0.3 x 1.0 um shape on the die edge, on Metal4 on the
north and south edges and on Metal3 on the west and east edges. The pixel
pins of each color lie above that color's memories. The two clock pins stand
above the gap column between the red and green memories, so that each entry
buffer is placed within a few microns of its pin rather than 420 um below a
memory.

.. list-table:: Pin order, west to east on the north and south edges, south to north on the west and east edges (c3)
   :header-rows: 1

   * - edge
     - pins in order
     - layer
     - span (um)
   * - north
     - ``pix_data`` red bytes: [16:23], [40:47], [64:71], [88:95]
     - Metal4
     - x 1231.7 to 1971.8
   * - north
     - ``clk_ring``, ``clk_core``
     - Metal4
     - x 2134.1 and 2144.2
   * - north
     - ``pix_data`` green bytes [8:15], [32:39], then ``pix_valid``,
       ``pix_ready``, ``line_start``, ``frame_start``, ``div_sync``,
       ``rst_n``, ``ring_rst_n``, ``scan_mode``, ``scan_en``,
       ``scan_in[0:7]``, then green bytes [56:63], [80:87]
     - Metal4
     - x 2302.1 to 3050.9
   * - north
     - ``pix_data`` blue bytes: [0:7], [24:31], [48:55], [72:79]
     - Metal4
     - x 3380.6 to 4120.8
   * - south
     - ``out_data[0:39]``, ``out_valid``, ``out_line``
     - Metal4
     - x 2578.6 to 2773.9
   * - south
     - ``scan_out[0:7]``
     - Metal4
     - x 3104.2 to 3323.0
   * - west
     - ``ring_in[0:7]``
     - Metal3
     - y 372.1 to 712.7
   * - east
     - ``ring_out[0:7]``
     - Metal3
     - y 372.1 to 712.7

The full list is doc/pins.csv, one row for each pin with its edge, its place
in the walk along that edge, its direction, layer and centre. ``make
pin-list`` writes it from the placed database with
scripts/write_pin_list.tcl, and it must not be edited by hand. The committed
list was written from the placed database of ``rc1``, which is also that of
``c3``. The pin list that ``make handoff`` writes from the routed database of
``c3`` is the same row for row, and only its header line, which names the
database, differs. ``make handoff-check`` finds all 181 signal pins and both
supplies of the list in the LEF and the netlist of ``c3``.

Keep-outs and routing layers
----------------------------

The block routes signals on Metal2 to TopMetal1 and its clock trees on Metal4
and Metal5, with Metal1 for the cell rails. Metal1 to TopMetal1 belong to the
block over its whole outline, so the chip routes over it on TopMetal2 only,
and TopMetal2 is left free for the chip's supply grid and long routes. The
LEF abstract obstructs the shapes that the block draws on each layer, merged
into rectangles, and leaves gaps between them. A chip router that reads the
abstract should therefore be given a routing blockage on Metal1 to TopMetal1
over the outline. In ``c3`` the block draws 24.1 mm of TopMetal1 signal wire
(526 segments in the hand-off GDS) and nothing on TopMetal2.

The 40 um halos around the memories are inside the block and need nothing
from the chip. The core sits 10 um inside the die edge and only the pins
reach the edge, so the block needs no keep-out beyond its outline.

Power
-----

``VDD`` and ``VSS`` are the block's only supply pins. They are the TopMetal1
straps of its grid, 2.2 um wide, running north to south at a pitch of 75.6 um
for each net, with VDD and VSS alternating 37.8 um apart. The ``c3`` abstract
has 70 VDD and 71 VSS straps, each from about y = 11 um to y = 1074 um. The
chip's TopMetal2 grid should cross every strap with vias over its full height.
Below the straps, Metal1 rails feed the cells and Metal5 straps cross the
memories' Metal4 supply pins.

Static IR drop must stay within 3% on each rail, counted from the supply pad
to the cell. Because the drops of the chip grid and of the block add, we ask
the chip to reserve 0.5% of each rail for the block, which leaves 2.5% for the
path from the pads to the TopMetal1 straps. The whole sign-off of ``c3``
gives the drop inside the block with the straps held at the supply, and the
power on its workload run in func at the typical corner:

.. list-table:: Supply figures of c3
   :header-rows: 1

   * - figure
     - value
   * - static drop on ``VDD``
     - 1.00 mV (0.084%)
   * - static drop on ``VSS``
     - 0.939 mV (0.078%)
   * - total power
     - 51.6 mW (about 43 mA at 1.2 V)
   * - clock network
     - 19.3 mW
   * - leakage
     - 0.023 mW

Both drops are well inside the 0.5% reserved for the block. The activity
comes from a simulation without cell delays, so glitch power is not
included.

Clocks
------

``clk_core`` (108 MHz, 9.259 ns) and ``clk_ring`` (20 MHz, 50 ns,
asynchronous to it) come from the chip. In shift mode the tester drives
``clk_core`` at 25 MHz (40 ns) and every register, including the ring node's,
shifts on it. The slice makes clk_half (54 MHz) and clk_quarter (27 MHz)
itself and forwards neither.

clk_half and clk_quarter are clock gates on the clk_core tree. The divider
registers an enable for each gate, and a gate passes the clk_core pulse whose
enable was high in the cycle before, so clk_half is high for one clk_core high
phase in every two periods and clk_quarter in every four. Both rise on
clk_core rising edges. Each gate is copied for every group of at most 64
registers (``u_clock.u_half_gate.u_cell*`` and
``u_clock.u_quarter_gate.u_cell*``), and a copy stands where a free branch of
the tree has a buffer, so the divided registers are reached at the same depth
as clk_core's own. The tree has no delay cells at the root and no bypass mux
on clk_core, clk_half or clk_quarter. In shift mode ``scan_en`` opens every
gate, and the ring mux gives the ring registers clk_core while ``scan_mode``
is 1. The tree is built by the flow's own script, as the Clock tree section of
the specification describes.

Insertion delay
~~~~~~~~~~~~~~~

The timing models give the insertion delay from each clock pin to the
registers, as built and propagated. The figures count from the pin, with no
driver outside it and no on-chip variation. The input registers of every
memory launch on the falling edge, so clk_core has a second pair of arcs from
the falling edge of the pin.

.. list-table:: Insertion delay in the models of c3, ns
   :header-rows: 1

   * - clock and edge
     - slow, earliest
     - slow, latest
     - typical, earliest
     - typical, latest
     - fast, earliest
     - fast, latest
   * - ``clk_core``, rising
     - 1.671
     - 1.986
     - 1.110
     - 1.320
     - 0.792
     - 0.934
   * - ``clk_core``, falling
     - 1.707
     - 2.009
     - 1.145
     - 1.335
     - 0.809
     - 0.940
   * - ``clk_ring``, rising
     - 1.368
     - 1.626
     - 0.860
     - 1.033
     - 0.579
     - 0.701
   * - ``clk_core`` in shift, rising
     - 1.671
     - 1.986
     - 1.076
     - 1.320
     - 0.748
     - 0.934
   * - ``clk_core`` in shift, falling
     - 1.707
     - 2.009
     - 1.145
     - 1.335
     - 0.809
     - 0.940

The first three rows are from the func models. The falling rows give the
arrival at the clock pins of the falling-edge registers, which the model
carries as negative-unate arcs. In shift the ring registers join clk_core
through the ring mux. They arrive within the core tree's span at the slow
corner, and at the typical and fast corners a ring register is reached first
(the ring reset register, in the fast clock report), so the shift models
differ from the func models only in the earliest rising figure at those two
corners.

The clock report (scripts/clock_report.sh) measures the same trees with the
SDC's port driver and 5% on-chip variation:

.. list-table:: Clock report of c3, func mode unless noted, ns
   :header-rows: 1

   * - clock
     - slow, earliest to latest
     - slow, skew
     - fast, earliest to latest
     - fast, skew
   * - ``clk_core``
     - 1.669 to 2.185
     - 0.516
     - 0.783 to 1.015
     - 0.232
   * - ``clk_half``
     - 1.724 to 2.171
     - 0.447
     - 0.802 to 0.995
     - 0.194
   * - ``clk_quarter``
     - 1.777 to 2.042
     - 0.264
     - 0.818 to 0.933
     - 0.115
   * - ``clk_ring``
     - 1.381 to 1.797
     - 0.416
     - 0.580 to 0.769
     - 0.189
   * - ``clk_core`` in shift, ring registers included
     - 1.669 to 2.185
     - 0.516
     - 0.740 to 1.015
     - 0.275
   * - ``clk_core`` to ``clk_half``, worst spread
     -
     - 0.502
     -
     - 0.214
   * - ``clk_core`` to ``clk_quarter``, worst spread
     -
     - 0.408
     -
     - 0.198
   * - core tree to ring tree in shift, worst spread
     -
     - 0.512
     -
     - 0.275

Every clock meets the specification's insertion target of 2.7 ns in both
modes at both corners, and the latest register is reached at 2.185 ns. The
skew limit of 0.6 ns is met in both modes at both corners, and the report
lists no item over a limit. The closest case is clk_core at the slow corner,
at 0.516 ns in both modes. The latest register is a falling-edge input
register of a memory (``u_window.u_ram_blue_odd.address_q[4]``), reached at
2.185 ns, and the earliest is a filter register
(``u_filter.horizontal_slices[2][25]``), reached at 1.669 ns. With
``scan_mode`` at 1 the ring registers join clk_core through the ring mux and
arrive from 1.673 to 2.120 ns, inside that span, so the spread between the
core tree and the ring tree is 0.512 ns.

The ECO measures the clk_core arrivals in shift at the slow corner, and every
register reached more than 0.56 ns before the latest one is moved behind one
more buffer, placed among the early registers of its leaf net. The memories
keep their clock, because their read path limits setup. Run ``rc1`` needed
137 of these buffers to meet the skew limit in shift. Since release 1.1 the
ring mux stands in the middle of the ring registers and drives each half of
them through its own branch, so the tree meets the limit itself. In ``c3``
the ECO read 1.677 to 2.166 ns in its first round and 1.672 to 2.166 ns in
its second, found no register below 1.606 ns and placed no clock delay
buffer.

The worst slew on the 20,599 pins of the trees is 0.194 ns, at the slow corner
on the input of the tree buffer ``clock_tree_1826``, and 12 pins are above
0.150 ns. At the fast corner none is, and the worst is 0.111 ns. The SDC of
release 1.1 sets no clock-path slew limit. The main branch after the release
limits it to 150 ps, and its tree (run ``c6``) reads 0.144 ns at worst on
21,258 pins at the slow corner.

The report and the models agree once the derate and the driver are added. At
the slow corner the report gives 2.185 ns for the latest clk_core register,
which launches on the falling edge. The model's falling-edge arc of 2.009 ns
derated by 5% is 2.109 ns, and the ``sg13g2_buf_2`` driver at the pin adds
0.076 ns to a falling edge, which gives 2.185 ns. ``make handoff-check``
holds every model latency to the report in this way, within 50 ps. In ``c3``
every latency it compares is within 1 ps. Six of the twelve are matched on
the falling-edge arc, the latest clk_core at both corners and in both modes
among them, and the rest on the rising-edge arc.

div_sync and the phase at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver and the column-data block must run dividers that follow the
rule of the specification's Realignment section from the same ``div_sync``
pulse. After the clk_core edge ``n`` that samples ``div_sync`` high, clk_half
rises on edge ``n + 2`` and every second edge after it, and clk_quarter on
edge ``n + 4`` and every fourth edge after it. Only low phases are stretched,
clk_half by at most one clk_core cycle and clk_quarter by at most three.
``div_sync`` must be given once after power-up, before any pixel or output
beat is used, because the dividers' phase is undefined until then. After that
the chip gives at most one pulse in any 1,100 clk_core cycles.

At the boundary, a port on a divided clock is timed against that clock's
rising edge, which is a clk_core rising edge seen at the mean arrival of the
divided clock's registers. Because the gates sit on the clk_core tree, that
arrival is close to clk_core's. In the ``c3`` clock report the mean
arrival of clk_half is 0.010 ns earlier than clk_core's and that of
clk_quarter 0.016 ns earlier at the slow corner. At the fast corner clk_half
is 0.007 ns earlier and clk_quarter 0.014 ns earlier.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each domain, so the chip may release them at any
time. The slice bounds the spread of the assertion inside the block to one
clk_core period from the pin, so every domain enters reset in the same cycle.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domains
     - minimum length
     - clears
   * - ``rst_n``
     - clk_core, clk_half, clk_quarter
     - 24 clk_core cycles, with the clocks running
     - every register of the three domains except the dividers and their
       replica. ``CONTROL`` returns to 0, ``STATUS`` and ``CLAMP_COUNT`` are
       cleared, and ``pix_ready``, ``out_valid``, ``out_line`` and
       ``out_data`` are 0.
   * - ``ring_rst_n``
     - clk_ring
     - 4 clk_ring cycles, with the clock running
     - the ring node's packet state, its request and its dropped flag.
       ``ring_out`` sends idle bytes. The held command, address, data and read
       data are not reset.

The memories keep their contents through both resets. The dividers are not
reset, so ``rst_n`` alone leaves clk_half and clk_quarter in phase with the
neighbours. With ``scan_mode = 1`` each domain's reset follows its pin
directly, without the synchronizer.

Port budgets
------------

Every budget counts from the mean clock arrival at the slice's registers. An
input budget is the time after the clock edge by which the chip delivers the
signal at the pin, and the slice uses the rest of the period. An output
budget is the time the chip needs after the pin before the next edge. Every
port is driven by a ``sg13g2_buf_2`` and loaded with 15 fF in the block's
constraints.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - func budget
     - shift budget
   * - ``pix_data[95:0]``, ``pix_valid``
     - clk_half
     - 8.3 ns in
     - 12.0 ns in on clk_core
   * - ``pix_ready``
     - clk_half
     - 7.4 ns out
     - 12.0 ns out on clk_core
   * - ``line_start``, ``frame_start``, ``div_sync``
     - clk_core
     - 4.2 ns in
     - 12.0 ns in
   * - ``out_data[39:0]``, ``out_valid``, ``out_line``
     - clk_quarter
     - 14.8 ns out
     - 12.0 ns out on clk_core
   * - ``ring_in[7:0]``
     - clk_ring
     - 22.5 ns in
     - 12.0 ns in on clk_core
   * - ``ring_out[7:0]``
     - clk_ring
     - 22.5 ns out
     - 12.0 ns out on clk_core
   * - ``scan_mode``, ``scan_en``
     - clk_core
     - 2.8 ns in
     - 12.0 ns in
   * - ``scan_in[7:0]``
     - clk_core
     - 1.0 ns in
     - 12.0 ns in
   * - ``scan_out[7:0]``
     - clk_core
     - 2.8 ns out
     - 12.0 ns out
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - reaches every register within 9.259 ns
     - within 40 ns

``scan_in`` has a tighter budget than the other scan ports because its scan
setup arcs stay timed in func mode, where the falling-edge chain heads leave it
half a period.

The block's constraints count each budget from a reference register whose
clock arrival is nearest the mean. The hand-off SDC gives the same budget as
a number from the clock's source, which is the ideal edge for clk_core and
clk_ring, and for clk_half and clk_quarter the outputs of their gate copies,
where they are defined. An input delay adds the register's early arrival for
``-min`` and its late arrival for ``-max``, as the timer does. An output
delay subtracts the capture latency that the timer uses at the reference
register, which lies between the early and late arrivals, so the hand-off
script reads it from the port's own setup or hold check. Because the
arrivals differ by corner, each corner has its own file.

At the slow corner of ``c3`` the clk_core reference register is reached at
1.8376 ns early and 2.0311 ns late, so ``div_sync`` has input delays of
1.8376 and 6.2311 ns. The clk_half reference register is reached 0.2310 ns
early and 0.2553 ns late after its gate copy, and the capture latency of the
setup check at ``pix_ready`` turns its 7.4 ns budget into an output delay of
7.1540 ns.

``make handoff`` reads each resolved SDC back in a session of its own, and
``make handoff-check`` holds every port's setup and hold slack to the one the
block's constraints give, within 5 ps. In ``c3`` every port agrees within
0.1 ps in both modes at every corner. At ``pix_ready`` in func at the slow
corner, for example, both give 9.4283 ns of setup slack and 0.7396 ns of
hold slack. The largest difference there is at ``ring_in[2]``, whose setup
slack is 24.6837 ns with the hand-off SDC against 24.6836 ns with the block's
constraints.

Start-up
--------

1. Hold ``rst_n`` and ``ring_rst_n`` low for at least 24 clk_core cycles
   (222.2 ns) and 4 clk_ring cycles with the clocks running, then release
   them.
2. Pulse ``div_sync`` for one clk_core cycle.
3. Over the ring, with ``CONTROL.run`` at 0, load the mesh (561 words) and the
   two coefficient tables (256 words each), then write ``CONTROL`` with the
   slice index and ``run = 1``.
4. Give ``frame_start``, the first twelve rows, and then ``line_start``
   every 1,100 cycles.

A scan session leaves every register with arbitrary state, the dividers and
their replica in the line control included, and ``rst_n`` does not reach the
dividers. After every session with ``scan_mode = 1``, the chip must return
``scan_mode`` and ``scan_en`` to 0 and run steps 1 to 4 again, with the
``div_sync`` pulse of step 2, before any pixel or output beat is used.

Each ring command is performed in the core through a request and acknowledge
handshake, which takes about six clk_ring cycles after the packet's last byte.
The host should send a COLLECT and see the busy bit clear before the next
WRITE or READ to the same slice, since a command that arrives while the node
is busy is dropped.

Input schedule
--------------

The window holds 20 rows, so the receiver must keep to this schedule:

- after ``frame_start``, rows 0 to 11 before the frame's first
  ``line_start``, which takes at least 7,680 clk_core cycles from the edge
  on which ``pix_ready`` is high again after ``frame_start``
  (specification, Line writer);
- then at least five rows in every four line periods of 1,100 cycles.

``pix_ready`` falls when the receiver runs too far ahead, so a faster
receiver is safe. A slower one sets ``STATUS.underrun`` and the affected
subpixels have unspecified values. ``frame_start`` must follow the end of the
last line of the previous frame. After row 1279 the slice takes no pixel
until the next ``frame_start``.

Hand-off views
--------------

``make handoff`` writes the views from the final database into build/handoff,
and ``make handoff-check`` compares them with each other and with the clock
report of the same database. For ``c3`` both ran in ``make signoff`` on the
ECO database. The check finds the pins, the port slacks and the clock
latencies in agreement and ends with ``check_handoff: pins, constraints and
clock latencies agree``.

.. list-table:: Hand-off views
   :header-rows: 1

   * - file
     - contents
   * - ``spr_slice.gds``
     - the layout with the nine memories merged from the kit's GDS
   * - ``spr_slice.lef``
     - abstract with the pins, obstructions on Metal1 to TopMetal1 and the
       TopMetal1 straps as ``VDD`` and ``VSS`` pins
   * - ``spr_slice.v``
     - the netlist, without fill and decap cells
   * - ``spr_slice_<corner>.spef``
     - parasitics at each corner
   * - ``spr_slice_<mode>_<corner>.lib``
     - timing model of one mode at one corner
   * - ``spr_slice_<mode>_<corner>.sdc``
     - constraints of one mode, with the budgets resolved at one corner
   * - ``pins.csv``
     - the pin list of the routed database, the same as doc/pins.csv

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, and the modes ``func`` and ``shift``. The constraints
need no file outside the hand-off. Because the clock arrivals that the
budgets count from differ by corner, each corner has its own SDC, and a hold
check at the fast corner must use the fast one. Each SDC lists its reference
registers and their arrivals in its first lines.

The kit's GDS files of the two memory types define 18 cells of the same name
differently, and the flow's merge keeps both definitions in one cell, so their
shapes overlap. ``make handoff`` checks that every memory cell holds exactly
its kit definitions. In ``c3`` all 205 cells of the two memory types are as
in the kit, 18 of them combined from unlike definitions. LVS and DRC in the
whole sign-off of ``c3`` pass with these cells. LVS compares 237,148
instances, 68,623 nets and 183 ports and finds no open or short, and DRC runs
590 KLayout rules of the kit with no violation. Both treat the memories as
black boxes, and DRC ran neither the kit's extra rules nor the density check.

A chip that places other memories of the kit will meet the same cell names,
so its merge must keep the slice's cells as delivered rather than replace
them.

Reading the timing model
~~~~~~~~~~~~~~~~~~~~~~~~

Each model is one cell, ``spr_slice``, written by the timer from the routed
database and its extracted parasitics, with only its own corner loaded. The
clock pins carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which are the earliest and latest insertion delay of the tree as built. A
timer that reads the model adds them to the chip's own clock latency at the
pin. Inputs carry setup and hold arcs against the clock pin, and outputs
carry clock-to-output arcs with a table over the output load. The arcs carry
no on-chip variation and no driver outside the pin, so the chip applies its
own derates and sees its own driver.

Use the model of the mode being analysed. The func model has no arcs on the
ports of clk_half and clk_quarter (``pix_data``, ``pix_valid``, ``pix_ready``,
``out_data``, ``out_valid``, ``out_line``), because the timer writes arcs only
against clocks that enter at a pin, and the divided clocks are made inside the
block. The same holds for ``scan_out[2]``, which in ``c3`` is driven by a
clk_quarter register of the packer. In func those ports are held to their
budgets in the block's sign-off, and the chip times its side against the same
budgets. The shift model times every port against clk_core. ``scan_mode`` and
``scan_en`` are constant in each mode and have no arcs.
