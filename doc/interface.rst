Tucuman-SPR slice: interface
============================

The slice takes four pixels per clk_half beat with a valid and ready
handshake, gives four subpixels per clk_quarter beat with no backpressure,
and is configured and read over a byte ring on clk_ring. Its ports and
registers are given here. The arithmetic behind each output value, the window
rule and the clock rules are in *Tucuman-SPR slice: specification*, cited by
section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - edge
     - budget
     - function
   * - ``clk_core``
     - in
     -
     - north
     -
     - 108 MHz core clock, 25 MHz in shift mode
   * - ``clk_ring``
     - in
     -
     - north
     -
     - 20 MHz ring clock, asynchronous
   * - ``rst_n``
     - in
     - async
     - north
     -
     - reset of the clk_core, clk_half and clk_quarter domains
   * - ``ring_rst_n``
     - in
     - async
     - north
     -
     - reset of the clk_ring domain
   * - ``pix_data[95:0]``
     - in
     - clk_half
     - north
     - 8.3 ns in
     - four pixels; pixel ``p`` in bits ``24p+23 : 24p`` as R, G, B from the top
       byte down, pixel 0 leftmost
   * - ``pix_valid``
     - in
     - clk_half
     - north
     - 8.3 ns in
     - the receiver offers a beat
   * - ``pix_ready``
     - out
     - clk_half
     - north
     - 7.4 ns out
     - the slice takes the beat offered on this edge
   * - ``line_start``
     - in
     - clk_core
     - north
     - 4.2 ns in
     - starts the next output line
   * - ``frame_start``
     - in
     - clk_core
     - north
     - 4.2 ns in
     - starts a frame
   * - ``div_sync``
     - in
     - clk_core
     - north
     - 4.2 ns in
     - realigns the divided clocks
   * - ``out_data[39:0]``
     - out
     - clk_quarter
     - south
     - 14.8 ns out
     - four 10-bit subpixels
   * - ``out_valid``
     - out
     - clk_quarter
     - south
     - 14.8 ns out
     - ``out_data`` holds a beat
   * - ``out_line``
     - out
     - clk_quarter
     - south
     - 14.8 ns out
     - first beat of a line
   * - ``ring_in[7:0]``
     - in
     - clk_ring
     - west
     - 22.5 ns in
     - ring bytes from the west neighbour
   * - ``ring_out[7:0]``
     - out
     - clk_ring
     - east
     - 22.5 ns out
     - ring bytes to the east neighbour
   * - ``scan_mode``
     - in
     - static
     - north
     -
     - test mode: clk_ring and resets bypassed
   * - ``scan_en``
     - in
     - clk_core
     - north
     -
     - scan shift enable, opens every clock gate
   * - ``scan_in[7:0]``
     - in
     - clk_core
     - north
     -
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - clk_core
     - south
     -
     - chain outputs, 0 in the RTL until the chains are stitched

Every budget counts from the mean clock arrival at the block's registers.
clk_half and clk_quarter are not forwarded: the receiver and the column-data
block run their own dividers, realigned by the same ``div_sync`` pulse, so the
phase at the boundary is the chip's. Every port is driven by and loads as a
``sg13g2_buf_2`` with 15 fF.

``line_start`` and ``frame_start`` are taken on every edge that samples them
high. Of ``frame_start`` pulses on neighbouring edges, the later one governs
the writer's restart.

Divider sync
~~~~~~~~~~~~

``div_sync`` must be high for exactly one clk_core cycle, so that exactly one
clk_core edge ``n`` samples it high. The phase counts from that edge:
clk_half rises on edge ``n + 2`` and every second edge after it, and
clk_quarter on edge ``n + 4`` and every fourth edge after it. A longer pulse
restarts the count on every edge that samples it high, so each extra cycle
moves the slice's phase one edge later than that of a neighbour that counts
from the first edge. The realignment rule itself is given in the Realignment
section of the specification.

Pixel input
~~~~~~~~~~~

A beat moves on a clk_half rising edge on which both ``pix_valid`` and
``pix_ready`` are high. The receiver must hold ``pix_data`` while ``pix_valid``
is high and ``pix_ready`` is low. Rows are sent whole and in order, each in 320
beats from column 0. When ``pix_ready`` is low is given in the line writer
section of the specification.

Subpixel output
~~~~~~~~~~~~~~~

Each clk_quarter rising edge presents one beat. There is no backpressure. The
first beat of a line has ``out_line = 1``. While ``out_valid`` is 0,
``out_data`` and ``out_line`` are 0. The timing of the first beat, the line
length and the gap rule are in the output line timing section of the
specification.

Ring
----

The ring moves one byte a clk_ring cycle from ``ring_in`` to ``ring_out``
through every slice of the driver, west to east. A byte with bit 7 clear is
idle. A packet is eleven consecutive bytes:

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - header: bit 7 set, ``op`` in bits 6:4, ``hop`` in bits 3:0
   * - 1, 2
     - address, high byte first
   * - 3 to 10
     - data, bits 63:56 first

The byte on ``ring_in`` in one clk_ring cycle is on ``ring_out`` two cycles
later. A packet with ``hop`` not 0 and ``op`` not RESPONSE is forwarded with
``hop`` reduced by one. A packet with ``hop = 0`` is for this node:

.. list-table:: Operations
   :header-rows: 1

   * - op
     - name
     - at the addressed node
   * - 1
     - WRITE
     - consumed (idle bytes go out in its place), then performed in the core
   * - 2
     - READ
     - consumed, then the address is read in the core into the node's read
       data register
   * - 3
     - COLLECT
     - forwarded as RESPONSE, with the node's status in ``hop``, the address of
       the last finished command in bytes 1 and 2 and the read data register in
       bytes 3 to 10
   * - 4
     - RESPONSE
     - forwarded unchanged by every node
   * - 0, 5, 6, 7
     - reserved
     - consumed and ignored

The status in a RESPONSE is bit 3 busy (a command is in progress), bit 2
dropped (a WRITE or READ was dropped since the last COLLECT), bit 1 core in
reset, bit 0 always 0. COLLECT clears the dropped flag. A WRITE or READ is
dropped when the node is busy at its header byte, or sees the core in reset at
its last byte. Bytes 1 to 10 are taken by their position after the header,
whatever their bit 7, so only ``ring_rst_n`` can cut a packet short.

When the core finishes a command, the node records the command's address as
the last finished address and loads its read data register with the data of
the last READ. It records a completion even while ``ring_rst_n`` holds it in
reset. It never records while a RESPONSE body is going out, so the address and
read data of one RESPONSE are both from before or both from after a
completion. The status in the header is taken when the header is sent.

Registers and memories share one 16-bit address space, all 64 bits wide:

.. list-table:: Address map
   :header-rows: 1

   * - address
     - name
     - access
   * - 0x0000
     - ``CONTROL``: bit 0 ``run``, bit 1 ``slice``
     - read, write
   * - 0x0001
     - ``STATUS``: bit 0 ``underrun``, bit 1 ``overrun``, bit 2 ``row_clamp``,
       bit 3 ``col_clamp``, bit 4 ``refused``
     - read, write 1 to clear
   * - 0x0002
     - ``CLAMP_COUNT``: bits 15:0, saturating at 65535
     - read, any write clears
   * - 0x0003
     - ``POSITION``: bits 10:0 lines started, bits 26:16 rows written, in the
       current frame. While ``run`` is 0 it keeps the counts of the frame that
       ended.
     - read
   * - 0x1000 + a
     - mesh word ``a``, 0 to 1023
     - read, write while ``run = 0``
   * - 0x2000 + p
     - horizontal coefficients of phase ``p``, 0 to 255, bits 47:0
     - read, write while ``run = 0``
   * - 0x3000 + p
     - vertical coefficients of phase ``p``, 0 to 255, bits ``12 V_TAPS - 1 : 0``
     - read, write while ``run = 0``

Unlisted addresses read as 0 and ignore writes. Unused bits read as 0. A
memory access while ``run = 1`` is refused: a write leaves the memory
unchanged, a read returns 0, and ``STATUS.refused`` is set.

While ``run`` is 0 the video path is idle, exactly as after ``rst_n``:
``pix_ready`` and ``out_valid`` are 0 and strobes are ignored. Clearing ``run``
during a frame ends it at once. After ``run`` is set, the slice waits for
``frame_start``. A write of ``run = 1`` with the same slice while ``run`` is 1
changes nothing.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - line writer and fetch lane on one window memory in one cycle
     - the read goes first and the write waits. A read never sees a
       half-written word. It returns the word as last written, and a row that
       is still being written counts as underrun.
   * - ring and datapath on the mesh or coefficient memories
     - they never meet: the datapath reads them only while ``run`` is 1 and
       the ring only while ``run`` is 0. A ring access while ``run`` is 1 is
       refused and sets ``STATUS.refused``.
   * - ring WRITE or READ while ``rst_n`` holds the core in reset
     - dropped, and reported as dropped by the next COLLECT, when the node
       already sees the core in reset. A request that the node raised before
       it saw the reset waits and is performed once the core leaves reset.
   * - ring WRITE or READ while the node is busy
     - dropped and reported as dropped
   * - ring packet cut by ``ring_rst_n``
     - the packet is lost. A command already requested completes in the core.
       When the core completes it during the reset, the next COLLECT reports
       it as finished.
   * - COLLECT against the completion of a command
     - the RESPONSE's address and read data are both of the command finished
       before, or both of this one. Its status is taken when the header is
       sent, so busy can still be set beside this command's address.
   * - ``line_start`` while a line still has beats to send
     - the running line ends, ``STATUS.overrun`` is set, and the new line
       starts. When the next clk_core edge is a clk_quarter edge, one more
       beat of the cut line leaves on it.
   * - ``frame_start`` while a line runs or a row arrives
     - a running line ends as above, with ``STATUS.overrun`` set, and a
       partial row is dropped. The new frame starts with row 0 and line 0,
       from every divider phase and also with ``div_sync`` on the same edge.
   * - ``frame_start`` after a row's last beat, while the slice still writes
       that row's edge-fill words
     - the cut row's remaining words are dropped and it does not count as
       written. Row 0 of the new frame starts clean, so ``frame_start`` may
       come on any clk_core edge after the last beat of a row.
   * - ``frame_start`` and ``line_start`` on one edge
     - ``frame_start`` is taken and the ``line_start`` is ignored
   * - ``line_start`` while ``run`` is 0, before the first ``frame_start`` or
       after line 1023
     - ignored
   * - ``div_sync`` during a pixel beat or an output beat
     - the divided clock only stretches its low phase. A beat offered on
       clk_half stays offered until the next rising edge, and an output beat
       is held until the next clk_quarter edge. No beat is lost or repeated.
   * - ``div_sync`` while ``rst_n`` is low
     - the dividers realign as usual, because they are not reset
   * - a status event and a write of 1 to its ``STATUS`` bit in one cycle
     - the bit stays set
   * - ``CLAMP_COUNT`` increment and a write in one cycle
     - the write wins and the count is 0
   * - two ring commands
     - performed in the order in which their packets arrived
   * - a strobe against the WRITE that sets or clears ``run``
     - taken or ignored, the order is free. Once a COLLECT shows the node not
       busy, the new ``run`` holds.
