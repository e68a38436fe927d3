Bergelmir-DMS interface
=======================

The engine ``bergelmir_dms`` has one clock, ``clk``, and one asynchronous
active-low reset, ``rst_n``. Samples arrive on an AXI4-Stream slave and RGB
pixels leave on a stream master whose ready has a latency of two cycles. Both
streams, the configuration packets and the status packets share these two
ports.

Ports
-----

The table gives the pin order on each edge. The pin script reads the ``edge``
and ``order`` columns of this table, so the order of the rows is the order of
the pins, west to east on the south edge and west to east on the north edge.
A bus is placed bit 0 first.

.. list-table::
   :header-rows: 1

   * - order
     - port
     - dir
     - width
     - edge
     - meaning
   * - 1
     - s_axis_tdata
     - in
     - 16
     - south
     - sample in bits 11:0, or a configuration word
   * - 2
     - s_axis_tuser
     - in
     - 2
     - south
     - bit 0 frame start, bit 1 configuration packet
   * - 3
     - s_axis_tlast
     - in
     - 1
     - south
     - last beat of a line or of a packet
   * - 4
     - s_axis_tvalid
     - in
     - 1
     - south
     - input beat valid
   * - 5
     - s_axis_tready
     - out
     - 1
     - south
     - input beat accepted, from a register
   * - 6
     - clk
     - in
     - 1
     - south
     - core clock, also the scan shift clock in test
   * - 7
     - m_axis_tready
     - in
     - 1
     - south
     - output ready, registered at the port
   * - 8
     - m_axis_tvalid
     - out
     - 1
     - south
     - output beat presented, from a register
   * - 9
     - m_axis_tlast
     - out
     - 1
     - south
     - last pixel of a line, or the status beat
   * - 10
     - m_axis_tuser
     - out
     - 2
     - south
     - bit 0 frame start, bit 1 status packet
   * - 11
     - m_axis_tdata
     - out
     - 48
     - south
     - R, G, B in three 16-bit lanes, or a status word
   * - 12
     - rst_n
     - in
     - 1
     - north
     - asynchronous reset, active low
   * - 13
     - test_mode
     - in
     - 1
     - north
     - test mode, bypasses the reset synchronizer
   * - 14
     - scan_en
     - in
     - 1
     - north
     - scan shift enable
   * - 15
     - scan_in
     - in
     - 16
     - north
     - scan chain inputs
   * - 16
     - scan_out
     - out
     - 16
     - north
     - scan chain outputs, driven low in the RTL until scan insertion

Every output is driven by a register. ``test_mode`` and ``scan_en`` must be low
in functional operation.

Input stream
------------

The input is an AXI4-Stream slave. A beat transfers in a cycle in which
``s_axis_tvalid`` and ``s_axis_tready`` are both high. ``s_axis_tready`` comes
from a register. A beat with ``s_axis_tuser[1]`` set is a configuration beat,
and any other beat is a pixel beat, whose sample is ``s_axis_tdata[11:0]``.
Bits 15:12 of a pixel beat are ignored.

A frame is ``H`` lines of ``W`` pixels each, in raster order, where ``W`` and
``H`` are the active width and height. Its first pixel carries
``s_axis_tuser[0]``, and the last pixel of each line carries
``s_axis_tlast``. The engine counts the pixels itself and places each pixel by
that count. ``s_axis_tlast`` and ``s_axis_tuser[0]`` are only checked.

.. list-table::
   :header-rows: 1

   * - engine state
     - ``s_axis_tready``
     - beats that are taken
   * - idle
     - high, from the second idle cycle after a flush
     - a pixel beat with ``s_axis_tuser[0]`` starts a frame, a configuration
       beat goes to the packet parser, any other pixel beat is dropped
   * - frame, pixels still to come
     - high while the input register is empty or is taken by the pipeline in
       the same cycle
     - pixel beats and configuration beats
   * - frame, last pixel taken, and flush
     - low
     - none
   * - reset
     - low
     - none

The input register holds one pixel. It is taken by the pipeline in a cycle
in which the registered output ready (``m_axis_tready`` of the cycle before)
is high. ``s_axis_tready`` is therefore high in cycle ``t+1`` when the input
register will be empty in that cycle, or when ``m_axis_tready`` is high in
cycle ``t``. With the source always valid and the sink always ready, the
engine takes one pixel in every cycle of a frame, line ends included.

A frame start loads the active settings from the shadow registers. The last
pixel of a frame ends the input phase. The engine then flushes its pipeline
with ``s_axis_tready`` low until the output has sent pixel ``(W-1, H-1)``,
and is idle again from the cycle after that pixel was loaded into the output
register. ``s_axis_tready`` rises in the cycle after that.

Output stream
-------------

The output uses the AXI4-Stream signal set with a ready latency of two
cycles, which is the contract of the ISP spine. The engine registers
``m_axis_tready`` at the port. A beat is presented in cycle ``t+2`` only if
``m_axis_tready`` was high in cycle ``t``, and the spine takes every beat that
is presented, for one cycle each. ``m_axis_tvalid`` is loaded in every cycle,
so a beat is never presented twice. ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` hold their values while ``m_axis_tvalid`` is low, except that
a reset clears ``m_axis_tuser`` and ``m_axis_tlast``.

.. list-table::
   :header-rows: 1

   * - beat
     - ``m_axis_tdata``
     - ``m_axis_tuser``
     - ``m_axis_tlast``
   * - pixel
     - R in 11:0, G in 27:16, B in 43:32, other bits 0
     - bit 0 on pixel (0, 0), bit 1 low
     - on the last pixel of each line
   * - status
     - register value in 15:0, address in 23:16, error flags in 31:24,
       frame count in 47:32
     - 2'b10
     - high

The pipeline, flush included, advances only in cycles whose registered ready
is high. When the spine drops ``m_axis_tready`` for one cycle, the engine
stops for one cycle two cycles later, and no pixel is lost or repeated.

Configuration packets
---------------------

A packet is a run of configuration beats. The first beat is the header and
the last beat carries ``s_axis_tlast``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits 15:12
     - bits 11:8
     - bits 7:0
   * - header
     - opcode, 1 write, 2 read request
     - 0
     - register address
   * - write data
     - data, bits 15:0
     -
     -

A write packet is a header followed by one or more data beats, written to
the header's address and then to each following address, which wraps from
0xFF to 0x00. A read request is
a header alone, with ``s_axis_tlast``. The register map is in the
Bergelmir-DMS design specification, section Configuration. Writes go to the
shadow registers and take effect at the next frame start. A packet may
arrive between frames or between the pixels of a frame, and takes no pixel
slot. The pipeline does not advance for a configuration beat.

A read request returns one status beat. It is sent when the output is idle,
in the first cycle after the request in which the registered output ready is
high and no pixel is loaded into the output register. The beat carries the
register's value and the error flags as they are in the cycle in which the
beat is loaded. Register bits above a register's width read as 0, and a read
of an unmapped address returns 0 and raises no flag. The output is idle between the last
pixel of a frame and the first pixel of the next. A request that arrives
while the output is sending a frame is answered after the frame's last
pixel. The status beat carries the error flags, which are then cleared,
except for a flag that is raised in the same cycle.

Error flags
-----------

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - raised by
   * - 0
     - frame start
     - a pixel beat with ``s_axis_tuser[0]`` inside a frame
   * - 1
     - orphan pixel
     - a pixel beat without ``s_axis_tuser[0]`` while idle
   * - 2
     - short line
     - ``s_axis_tlast`` on a pixel that is not the last of its line
   * - 3
     - long line
     - no ``s_axis_tlast`` on the last pixel of a line
   * - 4
     - packet
     - a malformed packet
   * - 5
     - value
     - a write of an illegal value, or to a read-only or unmapped address
   * - 6
     - overrun
     - a read request while another is pending
   * - 7
     - none
     - always 0

A flag is raised in the cycle in which the beat that raises it transfers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration beat that also carries ``s_axis_tuser[0]``
     - it is a configuration beat, and bit 0 has no effect
   * - a configuration packet between two pixels of a frame
     - the packet is parsed, and the next pixel is taken as usual. A write
       reaches the active set only at the next frame start
   * - a read request while the output is idle
     - the status beat is sent at once, in the first cycle with the
       registered ready high and no pixel loaded
   * - a read request during a frame
     - answered after the last pixel of the frame that the output is sending
   * - a read request during a flush
     - cannot arrive, because ``s_axis_tready`` is low
   * - a read request while another is pending
     - dropped, and the overrun flag is raised
   * - a read request in the cycle in which the status beat of the pending
       request is loaded
     - dropped, and the overrun flag is raised
   * - a stall while a status beat is presented
     - no effect, because the beat was committed two cycles earlier
   * - a short line (``s_axis_tlast`` early)
     - the pixel is placed by count and the short line flag is raised
   * - a long line (no ``s_axis_tlast`` on the last pixel of a line)
     - the pixel is placed by count and the long line flag is raised
   * - a frame start inside a frame
     - the beat is taken as the next pixel of the frame and the frame start
       flag is raised
   * - a pixel beat while idle without ``s_axis_tuser[0]``
     - dropped, and the orphan pixel flag is raised
   * - a packet without ``s_axis_tlast``, cut by a pixel beat
     - the packet ends, data beats already taken stay written, the packet
       flag is raised and the pixel beat is handled as usual
   * - a header with an unknown opcode or with bits 11:8 not 0, a write
       header with ``s_axis_tlast``, or a read request with more beats
     - the packet flag is raised, the rest of the packet is ignored, and a
       read request with more beats returns no status beat
   * - a write and a frame start in consecutive beats
     - the write is in the shadow register when the frame starts, so the
       frame uses it
   * - the last pixel of a frame and a read request in the same frame
     - the status beat follows the frame's last output pixel

Reset
-----

``rst_n`` must be held low for at least 4 rising edges of ``clk``. A
two-stage synchronizer samples both its assertion and its release, so the
outputs change only after a rising edge of ``clk``. ``s_axis_tready`` and
``m_axis_tvalid`` are low from the third rising edge after ``rst_n`` falls,
and neither port transfers a beat while the engine is in reset.
``s_axis_tready`` rises on the third rising edge after ``rst_n`` rises, and a
beat can transfer in that cycle. A reset in mid-frame abandons the frame. The
shadow and active settings return to their reset values, the error flags and
frame count to 0, and a pending read request is dropped.
