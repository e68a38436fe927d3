Bergelmir-DMS design specification
==================================

Bergelmir-DMS is the residual-interpolation Bayer demosaic engine of one
camera of the ISP. It takes one 12-bit Bayer sample per cycle on an
AXI4-Stream input and returns one RGB pixel per cycle at 1.125 GHz (889 ps)
in ASAP7. Frames arrive as stripes of 8 to 256 pixels width. The block is
flat, with one level ``bergelmir_dms``, and has two revisions built from one
source tree. The base revision chooses the green estimate of the direction
with the lower residual gradient. The final revision replaces that choice
with a gradient-weighted blend.

This document defines the function bit for bit, the pipeline, the memory
field map, reset, clocking and the floorplan. The ports, the stream rules and
the configuration packets are in the Bergelmir-DMS interface document. The
reference model in ``model/`` implements the Function section exactly, and
the testbench compares every output beat with it.

Function
--------

Planes and colours
~~~~~~~~~~~~~~~~~~

A frame is a plane ``M(x, y)`` of 12-bit samples, ``0 <= x < W`` and
``0 <= y < H``. The CFA phase register gives the colour of each site.

.. list-table::
   :header-rows: 1

   * - CFA code
     - row 0
     - row 1
   * - 0
     - R G R G
     - G B G B
   * - 1
     - G R G R
     - B G B G
   * - 2
     - G B G B
     - R G R G
   * - 3
     - B G B G
     - G R G R

A site is green when ``x[0] ^ y[0] ^ (cfa == 1 || cfa == 2)`` is 1. A line is
a red line when ``y[0] ^ cfa[1]`` is 0, and a blue line otherwise. A site
that is not green is red on a red line and blue on a blue line.

Every plane below has the size of the frame. Where a window reaches outside
the frame, it reads the plane mirrored about its edge pixel,
``mx(x) = -x`` for ``x < 0`` and ``mx(x) = 2(W-1) - x`` for ``x >= W``, and
``my`` likewise with ``H``. Mirroring about the edge pixel keeps the Bayer
phase, since it keeps the parity of the coordinate. Each operation mirrors
its own input plane, and never a later one.

Operators are on integers. ``>>`` is a shift right of an unsigned value.
``>>>`` is an arithmetic shift right, which rounds towards minus infinity.
``clamp(v, lo, hi)`` limits ``v`` to the range.

Tentative estimates
~~~~~~~~~~~~~~~~~~~

``AH = (M(x-1, y) + M(x+1, y)) >> 1`` and ``AV = (M(x, y-1) + M(x, y+1)) >> 1``
are the means of the neighbours along each direction. At a green site the
tentative green is the sample and the tentative colour is the mean. At a red
or blue site it is the other way round.

.. list-table::
   :header-rows: 1

   * - site
     - ``Gh``
     - ``Ch``
     - ``Gv``
     - ``Cv``
   * - green
     - M
     - AH
     - M
     - AV
   * - red or blue
     - AH
     - M
     - AV
     - M

``Ch`` is red on a red line and blue on a blue line. ``Cv`` is red in a
column that holds red sites and blue in a column that holds blue sites.

Green guided filters
~~~~~~~~~~~~~~~~~~~~

Each direction ``d`` has one guided filter with guide ``I = Cd`` and input
``p = Gd``. Its window contains only sites whose guide has the colour of the
centre's guide, so that the guide's variance comes from detail and not from
the difference between red and blue. The horizontal unit sums rows
``y-2``, ``y`` and ``y+2`` over columns ``x-2`` to ``x+2``. The vertical unit
sums columns ``x-2``, ``x`` and ``x+2`` over rows ``y-2`` to ``y+2``. Both
windows hold ``N = 15`` sites.

The first pass forms the box sums and the coefficients.

.. list-table::
   :header-rows: 1

   * - term
     - definition
     - range
   * - ``SI``, ``Sp``
     - sum of ``I`` and of ``p``
     - 0 to 61,425 (16 bits)
   * - ``SII``, ``SIp``
     - sum of ``I*I`` and of ``I*p``
     - 0 to 251,535,375 (28 bits)
   * - ``cov``
     - ``15*SIp - SI*Sp``
     - signed 33 bits
   * - ``var``
     - ``15*SII - SI*SI``
     - 0 to 3,773,030,625 (32 bits)
   * - ``den``
     - ``max(var + 225*eps_green, 1)``
     - 1 to 3,787,776,000 (32 bits)
   * - ``a``
     - ``coef(cov, den)``
     - signed 15 bits, 12 fraction bits
   * - ``b``
     - ``div15(Sp - ((a*SI) >>> 12))``
     - -20,475 to 20,475 (signed 16 bits)

The second pass sums ``a`` and ``b`` over the same window shape,
``SA`` (signed 19 bits) and ``SB`` (signed 20 bits), and gives the filter
output ``q = clamp(div15(((SA * I(x, y)) >>> 12) + SB), 0, 4095)``.

Coefficient and division
~~~~~~~~~~~~~~~~~~~~~~~~

``coef(cov, den)`` divides by a reciprocal table of ``E = RECIP_ENTRIES``
entries, where ``E`` is a power of two from 256 to 1024 (``e = log2 E``).

#. ``k`` is the position of the leading one of ``den``.
#. The table index is ``i = floor(den * 2^e / 2^k) - E``, the ``e`` bits
   below the leading one.
#. The entry is ``R[i] = floor((65536*E + 2*E + 2*i + 1) / (4*E + 4*i + 2))``,
   which is ``2^15 * E / (2*E + 2*i + 1)`` rounded to the nearest integer and
   lies between 8,192 and 16,383 (14 bits).
#. ``a = clamp((cov * R[i]) >>> (k + 2), -16384, 16383)``.

Bit 13 of every entry is 1 for each table size from 256 to 1024, so the
table stores and registers only the 13 bits of ``R[i] - 8192``, and the
coefficient restores the leading one as a constant of its multiplier. An
elaboration check stops synthesis if an entry falls below 8,192.

The products take 47 bits in the green units and 49 bits in the chroma
units. The clamp limits ``a`` to the range of -4 to 4, so that ``b`` stays
within 16 bits.

The bound of 1 on ``den`` changes no output: ``den`` is 0 only when
epsilon is 0 and every guide sample of the window is equal, and then ``cov``
is 0, so ``a`` is 0 whatever the table returns. The RTL therefore feeds
``den`` to the table unbounded.

The box divisions are multiplications by a rounded reciprocal:
``div15(v) = (v * 34953 + 2^18) >>> 19`` and
``div25(v) = (v * 41943 + 2^19) >>> 20``, with ``v`` signed.

Green residual and direction choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a green site the residual of direction ``d`` is ``Dd = M - qd``, signed
13 bits. At a red or blue site ``(x, y)`` the two neighbours along ``d`` are
green sites. ``n-`` and ``n+`` are their residuals, at ``x-1`` and ``x+1``
for the horizontal unit and at ``y-1`` and ``y+1`` for the vertical one,
mirrored at the borders. The unit's green estimate and residual gradient are

* ``Ed = clamp(qd + ((n- + n+) >>> 1), 0, 4095)``
* ``gd = |n+ - n-|``, 0 to 8,190.

The gradient sum of a red or blue site is
``SDd = gd(x-2, y) + gd(x, y) + gd(x+2, y)``, mirrored horizontally, over
the three sites of the same colour on its line. The green plane is

* ``G = M`` at a green site,
* ``G = Eh`` where ``SDh < SDv``, ``G = Ev`` where ``SDv < SDh``,
* ``G = (Eh + Ev + 1) >> 1`` where they are equal.

Chroma
~~~~~~

The tentative red and blue planes are bilinear interpolations of ``M``.

.. list-table::
   :header-rows: 1

   * - site
     - ``Rt``
     - ``Bt``
   * - red
     - M
     - mean of the four diagonal samples, ``>> 2``
   * - green on a red line
     - ``(M(x-1, y) + M(x+1, y)) >> 1``
     - ``(M(x, y-1) + M(x, y+1)) >> 1``
   * - green on a blue line
     - ``(M(x, y-1) + M(x, y+1)) >> 1``
     - ``(M(x-1, y) + M(x+1, y)) >> 1``
   * - blue
     - mean of the four diagonal samples, ``>> 2``
     - M

The chroma filters have the shared guide ``I = G`` and the inputs
``p = Rt`` and ``p = Bt``. They use the full 5x5 window, ``N = 25``, the
divisor ``div25``, the term ``625*eps_chroma`` in the denominator and the
same ``coef``. Their ranges are ``SI``, ``Sp`` 0 to 102,375 (17 bits),
``SII``, ``SIp`` up to 419,225,625 (29 bits), ``cov`` signed 35 bits,
``var`` and ``den`` 34 bits, ``SA`` signed 20 bits and ``SB`` signed
21 bits. The outputs are ``qR`` and ``qB``.

The chroma residual is ``u = M - qR`` at a red site, ``u = M - qB`` at a
blue site and 0 at a green site. Red is interpolated from the residuals of
the red sites, with the same neighbours as ``Rt``.

.. list-table::
   :header-rows: 1

   * - site
     - red residual ``uR``
   * - red
     - ``u(x, y)``
   * - green on a red line
     - ``(u(x-1, y) + u(x+1, y)) >>> 1``
   * - green on a blue line
     - ``(u(x, y-1) + u(x, y+1)) >>> 1``
   * - blue
     - sum of the four diagonal residuals ``>>> 2``

The blue residual ``uB`` follows with red and blue exchanged. The output
pixel is ``R = clamp(qR + uR, 0, 4095)``, ``G``, and
``B = clamp(qB + uB, 0, 4095)``. At a red site ``R`` equals ``M``, and at a
blue site ``B`` equals ``M``.

Final revision
~~~~~~~~~~~~~~

The final revision replaces the direction choice at red and blue sites with
a blend of ``Eh`` and ``Ev``, weighted by gradient sums of the raw plane.
The blend registers control it. With the blend enable at 0 the final
revision gives the base revision's output bit for bit and with the same
timing. In the base revision the blend registers are read and written but
have no effect.

Gradient sums
^^^^^^^^^^^^^

The gradient sums of a site ``(x, y)`` add the differences between samples
two apart, which have the same colour, over the 5x5 window of ``M``:

* ``DH``, the sum of ``|M(i+2, j) - M(i, j)|`` over ``x-2 <= i <= x`` and
  ``y-2 <= j <= y+2``,
* ``DV``, the sum of ``|M(i, j+2) - M(i, j)|`` over ``x-2 <= i <= x+2`` and
  ``y-2 <= j <= y``.

The reads of ``M`` are mirrored as in Planes and colours, so the sums read
rows ``y-2`` to ``y+2`` and columns ``x-2`` to ``x+2`` only. Each sum has 15
terms and lies between 0 and 61,425 (16 bits). ``S = DH + DV`` lies between
0 and 122,850 (17 bits). The sums are formed at all sites and used at red
and blue sites.

Weight
^^^^^^

The weight ``w`` approximates ``128*DV/S``. It has 7 fraction bits, and 128
stands for 1. It divides by the reciprocal table ``R`` of ``coef``, with the
same ``E``.

#. Where ``S = 0``, ``w = 64``.
#. Otherwise ``k`` is the position of the leading one of ``S``, and the table
   index is ``i = floor(S * 2^e / 2^k) - E``.
#. ``w = (DV * R[i] + 2^(k+6)) >> (k+7)``.

The product takes 30 bits. For every legal ``E``, ``w`` is 64 where
``DH = DV``, 0 where ``DV = 0 < DH`` and 128 where ``DH = 0 < DV``. It
never exceeds 128, so it needs no clamp, and it differs from ``128*DV/S``
by less than 1.

The blend low and high thresholds, ``low`` and ``high``, are fractions of
one in 16 bits (0x8000 is one half). They turn a weight near 0 or 1 into a
hard choice of the clearly flatter direction, and the blend uses ``wb``.

.. list-table::
   :header-rows: 1

   * - condition
     - ``wb``
   * - ``512*w < low``
     - 0, which selects ``Ev``
   * - ``512*w >= low`` and ``512*w > high``
     - 128, which selects ``Eh``
   * - otherwise
     - ``w``

A weight equal to a threshold is blended. The reset values, 0x0000 and 0xFFFF,
leave the weight as it is. With ``low = high = 0x8000`` the blend becomes a
hard choice, with the base revision's mean where ``w`` is 64, which includes
the sites with ``DH = DV``.

``low`` is legal from 0x0000 to 0x8000 and ``high`` from 0x8000 to 0xFFFF.
A threshold on the other side of one half would make a hard choice of the
steeper direction. For example, with ``low`` = 0xC000, ``DH`` = 30,
``DV`` = 70 and ``E`` = 256, ``S`` is 100 and ``w`` is 89, and
``512*w`` = 45,568 lies below ``low``, so ``G = Ev`` although the vertical
sum is the larger. A ``high`` of 0x3000 with ``DH`` = 70 and ``DV`` = 30
gives ``G = Eh`` in the same way, and so does ``low > high``. Since ``w``
differs from ``128*DV/S`` by less than 1, it is at least 64 where
``DV >= DH`` and at most 64 where ``DV <= DH``. Within the legal ranges
``wb`` is therefore 0 only where ``DV < DH`` and 128 only where
``DH < DV``. A write of a threshold outside its range leaves the register
unchanged and raises the value flag (Configuration).

Blend
^^^^^

With the blend enabled, the green plane is

* ``G = M`` at a green site,
* ``G = Ev + ((wb * (Eh - Ev) + 64) >>> 7)`` at a red or blue site.

``Eh - Ev`` is signed 13 bits and the product signed 21 bits. ``G`` lies
between ``Ev`` and ``Eh``, so it needs no clamp. A weight of 0 gives ``Ev``,
128 gives ``Eh`` and 64 gives ``(Eh + Ev + 1) >> 1``. With the blend
disabled, ``G`` follows ``SDh`` and ``SDv`` as in the base revision, and the
gradient sums and thresholds have no effect.

Pipeline of the final revision
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The final revision adds one unit, ``u_gradient`` (``bdms_gradient``). It
takes the raw column stream of ``u_raw`` beside ``u_tentative`` and forms
the weight of the column's centre row, ``y-2`` (``y`` being the raw input
row, as in the stream table). Its stages are counted from the advance that
brings the newest column of the window, ``x+2``. The sums build up while the
centre moves, as in the green units, so the horizontal mirror costs no
multiplexer.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - logic ahead of them
     - against 650 ps
   * - 1
     - raw column, border flags of row ``y-2``
     - four compares of the row with the frame limits
     - as the green units' border flags
   * - 2
     - column mirrored about row ``y-2``, and the two columns before it
     - a select of three rows for each sample
     - well within
   * - 3
     - three vertical and five horizontal absolute differences, 12 bits
     - a 13-bit subtraction in both orders and a select
     - less than the green units' output stage, which forms ``|n+ - n-|``
       beside the estimate's clamp
   * - 4
     - column term ``v`` (14 bits), pair term ``h`` (15 bits)
     - sums of the three vertical and the five horizontal differences
     - the depth of the vertical green unit's five-row column sums, at half
       their width
   * - 5
     - ``DH``, ``DV``
     - a 16-bit addition of a term weighted 0, 1 or 2 for the mirror
     - less than the green units' 28-bit box sums
   * - 6
     - ``S``, the flag ``S = 0``
     - a 17-bit addition
     - well within
   * - 7
     - table index, shift
     - leading one of 17 bits
     - less than the green units' reciprocal, which normalizes 32 bits
   * - 8
     - ``R[i]``
     - table look-up
     - as the green units' reciprocal
   * - 9
     - ``DV`` times each 7-bit half of ``R[i]``
     - two 16 x 7 products
     - less than the coefficient unit's first stage, 33 x 8
   * - 10
     - product shifted right by ``k+6``
     - a 30-bit sum of the halves and a shift of up to 22
     - less than the coefficient unit's second stage, 48 bits
   * - 11
     - ``wb``
     - rounding increment, select of 64, two 17-bit compares and a select
     - well within

``u_gradient`` registers the thresholds and the frame size from the active
set, as the green units register the frame limits, because paths from the
settings across the die were the last to close in run 06. With a 17-bit
input the reciprocal unit gives ``i`` and ``k + 2`` for any ``S`` above 0,
and its result for ``S = 0`` is discarded by the select of stage 11. The
unit is placed with ``u_raw`` and ``u_tentative`` in the south-west, below
the green units.

The weight leaves ``u_gradient`` 13 advances behind the raw column stream
and travels in the horizontal green unit's store of ``I`` and ``p``, as a
chain of four lines skewed like the other chained fields. It is written by
the accesses of the horizontal tentative stream, 2 advances behind the raw
column stream.

.. list-table::
   :header-rows: 1

   * - weight line
     - macro
     - bits
   * - 1
     - ``u_gf_h/u_mem_0``
     - 55:48
   * - 2
     - ``u_gf_h/u_mem_0``
     - 63:56
   * - 3
     - ``u_gf_h/u_mem_1``
     - 55:48
   * - 4
     - ``u_gf_h/u_mem_1``
     - 63:56

Line 4 is read ``4*W + 3`` advances after line 1 was written, and the
register after the read holds the weight of row ``y-6`` 18 advances behind
the raw column stream. ``u_gf_h`` delays it to its outputs, beside ``Eh``
(38 advances behind), and ``u_green`` delays it to its stage 3. The weight
thus takes 24 registers of 8 bits after the store. Only these four
lines are needed, because the weight of row ``y-2`` meets the green
estimates of the same row four lines later.

``u_green`` blends within its own stages, so that it keeps its latency.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - logic ahead of them
     - against 650 ps
   * - 3
     - ``Eh - Ev``, ``wb``
     - a 13-bit subtraction
     - well within
   * - 4
     - blended green
     - an 8 x 13 product with ``128*Ev + 64`` in the same carry-save sum
     - less than the coefficient unit's first stage
   * - 5
     - ``G``
     - the base revision's choice, with the blend as one more input
     - one select more than in the base revision

The green plane leaves ``u_green`` on row ``y-6`` with the base revision's
horizontal latency. The vertical latency stays 12 lines, ``L`` stays 92
advances and the frame gap stays ``12*W + L + 3`` cycles.

Size of the final revision
^^^^^^^^^^^^^^^^^^^^^^^^^^

The stages above add the following flip-flops.

.. list-table::
   :header-rows: 1

   * - part
     - flip-flops
   * - ``u_gradient``, stages 1 to 3
     - 340
   * - ``u_gradient``, stages 4 to 6
     - 200
   * - ``u_gradient``, stages 7 to 11 and the local settings
     - 220
   * - weight registers in ``u_gf_h`` and ``u_green``
     - 190
   * - blend in ``u_green``
     - 30
   * - total
     - 980

At the base revision's ratio of about seven cells per flip-flop this is
about 6,900 cells, 4.8% of the 144,120 cells of run 06. The size is planned
at the requirements' estimate of 8% more logic, 155,650 cells.

The frozen core of 295.542 x 211.140 um has 62,401 um2. The base revision
fills 51.07% of it with 19,014 um2 of cells, 12,640 um2 of macros and
214 um2 of taps. The final revision adds cells only, so 8% more cell area
(1,521 um2) gives 53.5%, and the stage estimate above (4.8%, 913 um2) gives
52.5%. The figure of about 55% in the Bergelmir-DMS requirements (Final RTL
drop) is 51% times 1.08, which applies the growth of the logic to the
macros and taps as well. The core would reach 55% only with 12.9% more cell
area (2,452 um2), which only padding could give, and the core is not
padded to reach a figure. The final revision's utilization target is therefore
53.5%, with a tolerance of 1 point, and the floorplan check holds the
placed final revision to it. The outline itself is held by the die-area
goal of the sign-off limits (64,600 to 64,610 um2).

Reset and frame changes
^^^^^^^^^^^^^^^^^^^^^^^

After reset the blend is disabled and the thresholds are 0x0000 and 0xFFFF,
so the final revision behaves as the base revision until a packet enables
the blend. ``u_gradient`` and the weight registers hold datapath only and
are not reset. They need no valid bit, because the weight is written and
read by the horizontal green unit's accesses and used at that unit's
positions.

The blend enable and thresholds reach the active set at a frame start, like
the other settings, so one setting holds from the first pixel of a frame to the
end of its flush. The weight of row ``r`` is formed when raw row ``r+2``
arrives and is read four lines later, within the same frame. A frame that
enables the blend therefore reads no weight of the frame before, and a frame
that disables it gives the base revision's output from its first pixel.

The registers of ``u_gradient`` and the weight registers load on the
advance enable ANDed with the active blend enable, so they take no clock
while the blend is disabled. The weight fields of the store are still
written, with a held value that no pixel reads. The added flip-flops join
the sixteen scan chains, about 61 more in each, and the modes are otherwise
unchanged.

Configuration
-------------

Configuration packets write shadow registers, and the active set is loaded
from them when a frame starts. Reads return the shadow value. The packet
format is in the interface document.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - legal values
   * - 0x00
     - width
     - 8:0
     - 256
     - 8 to 256, even
   * - 0x01
     - height
     - 14:0
     - 64
     - 8 to 32,767
   * - 0x02
     - CFA phase
     - 1:0
     - 0
     - 0 to 3
   * - 0x03
     - green epsilon ``eps_green``
     - 15:0
     - 64
     - any
   * - 0x04
     - chroma epsilon ``eps_chroma``
     - 15:0
     - 64
     - any
   * - 0x05
     - blend enable
     - 0
     - 0
     - any
   * - 0x06
     - blend low threshold
     - 15:0
     - 0x0000
     - 0x0000 to 0x8000
   * - 0x07
     - blend high threshold
     - 15:0
     - 0xFFFF
     - 0x8000 to 0xFFFF
   * - 0x08
     - identification, read only
     - 15:0
     - 0xD35A
     - none
   * - 0x09
     - frame count, read only
     - 15:0
     - 0
     - none
   * - 0x0A
     - error flags, read only
     - 7:0
     - 0
     - none

A write of an illegal value, or to a read-only or unmapped address, leaves
the register as it was and sets the value error flag. The legal values
apply to the whole 16-bit data word. The base revision takes any value of the
two blend thresholds. The frame count is the number of frames whose last
pixel was loaded into the output register in an earlier cycle, modulo 65,536.

Pipeline
--------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
   * - ``u_input``
     - ``bdms_input``
     - AXI4-Stream slave, tuser decode, packet parser, input register
   * - ``u_config``
     - ``bdms_config``
     - shadow and active registers, status, error flags, frame count
   * - ``u_flow``
     - ``bdms_flow``
     - advance enable, input position, flush sequencer
   * - ``u_raw``
     - ``bdms_raw``
     - raw line memories and the five-row raw column, chroma prep store
   * - ``u_tentative``
     - ``bdms_tentative``
     - horizontal and vertical tentative estimates
   * - ``u_gf_h``, ``u_gf_v``
     - ``bdms_guided_filter``
     - green guided filter, residual and gradient of one direction
   * - ``u_green``
     - ``bdms_green``
     - gradient sums and direction choice
   * - ``u_chroma_prep``
     - ``bdms_chroma_prep``
     - 3x3 window of the mosaic, tentative red and blue
   * - ``u_chroma``
     - ``bdms_chroma``
     - shared guide terms, ``u_gf_r`` and ``u_gf_b``, residual and add-back
   * - ``u_output``
     - ``bdms_output``
     - pixel and status beat selection, stream master

The two green units are the module ``bdms_guided_filter``. Since the
colour-matched windows of the two directions differ in shape, the module has
one parameter, ``VERTICAL``, which the vertical instance sets. Every other
part of the unit is shared.

Streams and positions
~~~~~~~~~~~~~~~~~~~~~

All units advance together on one enable. The advance enable is the
registered output ready ANDed with the registered input valid, or with the
flush state, so no bubble ever enters the pipeline. A unit's registers, its
memory accesses and its clock gates all use it. Data therefore moves in
raster order, one position per advance, through every unit.

Each stream between units carries a position with its data: a valid bit, the
column (8 bits) and the row (16 bits, two's complement) of the plane that the
data belongs to. The flow unit gives the raw stream the positions of the
frame, from (0, 0) onwards, and continues them into rows ``H``, ``H+1`` and
so on during the flush. Each unit delays the position with its data and
subtracts its vertical latency from the row. A row that is negative or not
less than ``H`` lies outside the frame, and the windows that read it take the
mirrored rows instead. Only the valid bit is reset.

.. list-table::
   :header-rows: 1

   * - stream
     - plane row
     - data
   * - raw input
     - ``y``
     - ``M``
   * - raw column
     - ``y``
     - ``M`` at rows ``y`` to ``y-4``
   * - tentative, vertical
     - ``y-1``
     - ``Cv``, ``Gv``
   * - tentative, horizontal
     - ``y-2``
     - ``Ch``, ``Gh``
   * - green unit outputs
     - ``y-6``
     - ``Ed``, ``gd``, and ``M`` from the horizontal unit
   * - green plane
     - ``y-6``
     - ``G``, ``M``
   * - chroma prep
     - ``y-7``
     - ``G``, ``Rt``, ``Bt``
   * - pixel
     - ``y-12``
     - ``R``, ``G``, ``B``

The vertical latency is 12 lines. The green units take the vertical stream
one line earlier than the horizontal one and add one more line for the
vertical residual, so their outputs meet on the same row. The horizontal
latency of every unit is a fixed number of advances, given with its module.
The whole pipeline has ``L = 92`` advances of horizontal latency, so the
pixel of input position ``P`` (counted in raster order) is loaded into the
output register by the advance that takes input position ``P + 12*W + L``.

Positions of the flush continue past row ``H-1``, by at most
``12 + ceil(L/W)`` rows, and positions of a flush are left in the pipeline
when the next frame starts. Both are harmless: the windows decide their
borders by comparing the centre row and column with 0, 1, ``H-2`` and
``H-1``, and the output unit loads pixels only from position (0, 0) of a
frame to position ``(W-1, H-1)``.

Flush and frame gap
~~~~~~~~~~~~~~~~~~~

After the last input pixel of a frame, the flow unit holds ``s_axis_tready``
low and advances the pipeline on the registered output ready alone, with
positions that continue the raster. Each window mirrors those rows and
columns away. The flush ends with the advance that loads the output pixel
``(W-1, H-1)``. The next frame's settings are loaded into the active set
only at the next frame start, so no setting changes under a pixel of the
frame before. Every input pixel gives exactly one output pixel.

With the source always valid and the sink always ready, the frame gap, from
the last output beat of one frame to the first output beat of the next, is
``12*W + L + 3`` cycles, 3,167 cycles at ``W = 256``. The testbench
measures it as ``frame_gap_cycles``.
Within a frame the engine takes and returns one pixel per cycle, line ends
included.

Memories
--------

All 20 macros are line memories addressed by column, with one access for
each advance. Each access asserts ``ce_in`` and ``we_in`` at the column of
its stream and writes the new word while the macro returns the old word at
that address, written one line earlier. The engine relies on this
read-old-while-writing behaviour of the macros. The kit's simulation models
OR a write into the old word and drive ``rd_out`` to X while ``ce_in`` is
low, so the project has its own model of each macro (plain write, old word
read, X while idle), which the sign-off configuration names.

The SRAM wrapper ``bdms_sram`` holds the read word. The macro output is
valid in the cycle after an access, and a register beside the macro pins
captures it on the edge after every access, enabled by ``ce_in`` delayed by
one cycle and not by the advance enable. The wrapper's read data is the
macro output in the cycle after an access and the captured word otherwise,
so a stall never loses a word and the read data behaves as a register loaded
by each access.

A word carries several lines of a stream. The write at column ``x`` cannot
carry the line that the same access reads, since that is only known after
the edge. Each chained field is therefore skewed by one position: field
``k`` of a word (line ``k+1`` of its chain) is written with field ``k-1`` of
the word read by the previous access, and field 0 with the stream's new
value. Read at position ``P``, field ``k`` holds the value of position
``P - (k+1)*W - k``. Registers of ``3-k`` advances realign a chain of four
lines, and one more register after the read keeps the macro's 218 ps
clock-to-output out of the adders that follow. A macro can hold fields of streams of different horizontal latency,
because every stream advances on the same enable, and each field is only
written and read by its own stream at the column of the stream that
addresses the macro.

Field map
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - fields
     - used
   * - ``u_raw/u_mem_0`` (256x32)
     - 31:0
     - raw lines 1 and 2 (2 x 12), spare 8
     - 24
   * - ``u_raw/u_mem_1`` (256x32)
     - 31:0
     - raw lines 3 and 4 (2 x 12), spare 8
     - 24
   * - ``u_raw/u_mem_2`` (256x32)
     - 31:0
     - chroma prep ``M`` lines 1 and 2 (2 x 12), spare 8
     - 24
   * - ``u_raw/u_mem_3`` (256x32)
     - 31:0
     - chroma prep ``G`` line 1 (12), spare 20
     - 12
   * - ``u_gf_h/u_mem_0``, ``u_gf_v/u_mem_0``
     - 63:0
     - ``I``, ``p`` lines 1 and 2 (2 x 24), vertical: residual line 1 (13),
       horizontal in the final revision: weight lines 1 and 2 (2 x 8)
     - vertical 61, horizontal 48 in the base and 64 in the final revision
   * - ``u_gf_h/u_mem_1``, ``u_gf_v/u_mem_1``
     - 63:0
     - ``I``, ``p`` lines 3 and 4 (2 x 24), vertical: residual line 2 (13),
       horizontal in the final revision: weight lines 3 and 4 (2 x 8)
     - vertical 61, horizontal 48 in the base and 64 in the final revision
   * - ``u_gf_h/u_mem_2``, ``u_gf_v/u_mem_2``
     - 63:0
     - ``a``, ``b`` lines 1 and 2 (2 x 31)
     - 62
   * - ``u_gf_h/u_mem_3``, ``u_gf_v/u_mem_3``
     - 63:0
     - ``a``, ``b`` lines 3 and 4 (2 x 31)
     - 62
   * - ``u_chroma/u_mem_0``
     - 63:0
     - ``G``, ``Rt``, ``Bt`` line 1 (36), ``G`` line 2 (12)
     - 48
   * - ``u_chroma/u_mem_1``
     - 63:0
     - ``Rt``, ``Bt`` line 2 (24), ``G``, ``Rt`` line 3 (24)
     - 48
   * - ``u_chroma/u_mem_2``
     - 63:0
     - ``Bt`` line 3 (12), ``G``, ``Rt``, ``Bt`` line 4 (36)
     - 48
   * - ``u_chroma/u_mem_3``, ``u_mem_4``
     - 63:0
     - red ``a``, ``b`` lines 1 and 2, then lines 3 and 4 (2 x 31)
     - 62
   * - ``u_chroma/u_mem_5``, ``u_mem_6``
     - 63:0
     - blue ``a``, ``b`` lines 1 and 2, then lines 3 and 4 (2 x 31)
     - 62
   * - ``u_chroma/u_mem_7``
     - 63:0
     - residual ``u`` lines 1 and 2 (2 x 13), ``qR``, ``qB``, ``G`` line 1
       (36)
     - 62

Fields are packed from bit 0 upwards in the order that the table lists
them, and the values of one line in the order given (``I`` then ``p``,
``a`` then ``b``, ``G`` then ``Rt`` then ``Bt``, ``qR`` then ``qB`` then
``G``). A field of ``I`` and ``p`` therefore holds ``I`` in its low 12 bits,
and a field of ``a`` and ``b`` holds ``a`` in its low 15 bits and ``b``
above it. The vertical
unit's residual line holds ``Dv`` at a green site and ``qv`` at a red or
blue site, since the interpolation needs the residual of the neighbouring
lines and the filter output of the centre line.

.. list-table::
   :header-rows: 1

   * - store
     - bits per column
   * - raw lines ``y-1`` to ``y-4``
     - 48
   * - chroma prep, two lines of ``M`` and one of ``G``
     - 36
   * - green units, four lines of ``I`` and ``p`` each
     - 2 x 96
   * - green units, four lines of ``a`` and ``b`` each
     - 2 x 124
   * - vertical green residual, two lines
     - 26
   * - chroma, four lines of ``G``, ``Rt`` and ``Bt``
     - 144
   * - chroma, four lines of ``a`` and ``b`` for red and for blue
     - 2 x 124
   * - chroma residual and output, two lines of ``u``, one of ``qR``,
       ``qB`` and ``G``
     - 62
   * - used in the base revision
     - 1,004
   * - final revision weight, four lines in the horizontal green unit
     - 32
   * - spare
     - 116
   * - capacity, 4 x 32 and 16 x 64
     - 1,152

Unused and reserved bits are written with 0, except the weight fields of
the final revision. While the blend is disabled these are written with the
held output of ``u_gradient``, which no pixel reads (Reset and frame
changes). The base revision writes them with 0.

In the base revision raw lines 3 and 4 are written but not read, since only
the final revision's gradient sums use the whole five-row raw window. Their
macro is kept in the base revision so that both revisions have the same macros in the same places.

Reset
-----

``rst_n`` is asynchronous and active low. A two-stage synchronizer in the
wrapper ``bdms_reset_sync`` samples it on ``clk``, so both its assertion and
its release reach the registered reset on the second rising edge after the
change, and the control registers follow on the third. Every control register
resets synchronously to that registered reset,
``s_axis_tready`` and ``m_axis_tvalid`` among them, so both change only
from ``clk``. Control registers are the valid bits of the positions, the
input register's valid bit, the flow state, the packet parser, the output
state and the configuration and status registers. They are not clock-gated,
because a synchronous reset needs a clock edge. Datapath registers and the
memory contents are not reset, and no output depends on a word that has not
been written in the current frame.

``rst_n`` must be held low for at least 4 rising edges of ``clk``: two for
the synchronizer, one for the control registers, and one because the
assertion is asynchronous to the clock. A shorter pulse may be missed. In
``test_mode`` the synchronizer is bypassed so that the tester controls
reset, and ``rst_n`` must then be held high during capture cycles, because
the bypass is timed only at the shift clock.

After reset the engine is idle, the configuration registers hold their reset
values and the error flags and frame count are 0.

Clocking
--------

The engine has one clock, ``clk``, at 889 ps in the ``func`` mode and 10 ns
in the ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1). Capture runs at
the functional clock and is timed in ``func``. Datapath registers load on the
advance enable, and synthesis maps each such enable to an integrated clock
gate (ICG) whose test enable is ``scan_en``. All flip-flops except the reset
synchronizer's become ``SDFH`` scan flops in sixteen chains of equal length.

The clock tree starts from ``clk`` at the south centre. Synthesis gives one
clock gate to each enable, with up to 2,858 registers behind it, so the flow
clones every gate into one gate for each group of at most 32 registers that
lie together, placed among them, and the tree builder then builds the trunk
to the gates and a short branch below each gate. The registers that drive
gate enables are clocked from the nets that clock the gates, because a gate
is clocked ahead of the registers behind it. The SRAM clock pins are kept out
of the tree builder, which would put them on a tree of their own, and each
is driven by a twin of the nearest leaf buffer of the ungated register tree.
The scan chains are stitched by location after the tree is planned: each
chain covers one vertical strip of the core, south along its west half and
back north along its east half, with the registers of one clock gate kept
together so that a chain crosses between branches of the tree as seldom as
possible. ``scan_en`` and ``test_mode`` each get an input buffer at the
port, and the scan enable a buffer tree of its own.

The SRAM inputs need 50 ps of hold, and a macro that stands away from the
registers is clocked later than the registers that feed it, by up to
165 ps at the slow corner. Each SRAM input that is short of hold after the
tree gets a chain of delay cells (``HB4xp67``) before timing repair, where
its setup slack allows, and repair closes the rest with buffers. In run 06
the registers are clocked 434 to 601 ps after ``clk`` at the slow corner
and 260 to 394 ps at the fast corner, and the SRAMs 474 to 617 ps and 286
to 409 ps.

At the slow corner a stage has about 650 ps of library delay: 889 ps less 25 ps of
uncertainty, about 120 ps of ``SDFH`` clock-to-output, 30 ps of setup and
15 ps of derate on the unshared clock path, then divided by 1.05 for OCV.
Stage cuts are drawn to 650 ps.

Size
----

The specification plans about 46,000 placed cells for the base revision. The
first synthesis of the full RTL, with hierarchy kept, gave 145,506 cells at
``RECIP_ENTRIES`` = 512 (run 01 in runs/). ``RECIP_ENTRIES`` is therefore
set to 256, its smallest legal value, and the planned size is corrected to
the count below, from the synthesis of the frozen RTL (run 06). About a
third of the cells are flip-flops and the inverters on their outputs,
because every flip-flop of the kit that has a scan twin has only an
inverted output.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - buffers
     - clock gates
   * - ``u_chroma``
     - 68,871
     - 9,000
     - 3,367
     - 20
   * - ``u_gf_v``
     - 34,676
     - 5,109
     - 1,881
     - 8
   * - ``u_gf_h``
     - 32,556
     - 4,655
     - 2,068
     - 7
   * - ``u_green``
     - 1,784
     - 470
     - 115
     - 2
   * - ``u_chroma_prep``
     - 1,591
     - 347
     - 113
     - 2
   * - ``u_config``
     - 1,255
     - 214
     - 230
     - 0
   * - ``u_raw``
     - 1,048
     - 437
     - 34
     - 1
   * - ``u_tentative``
     - 995
     - 162
     - 53
     - 1
   * - ``u_input``, ``u_output``, ``u_flow``, ``u_reset_sync`` and top
     - 1,344
     - 177
     - 117
     - 3
   * - total
     - 144,120
     - 20,571
     - 7,978
     - 44

The plan's estimate of 61,000 cells counted the operators alone. The count
above adds the pipeline registers that cut every multiplier and wide sum to
the 650 ps stage, the realignment registers of the chained line memories,
and the position that travels with each stream. Without buffers the
synthesized netlist has 136,142 cells.

The RTL frozen at commit ``8db32d9`` synthesizes to 143,746 cells
(run 07), 374 fewer than the table, since the coefficient multipliers no
longer take the constant leading bit of the reciprocal as an input. The
final revision synthesizes to 151,585 cells (run 08), 5.5% more than the
base, with 5.4% more cell area, and fills 52.63% of the core with its
synthesized netlist, taps and macros.

The specification's ceiling is 312,000 cells (key ``cells`` in
``signoff/bergelmir_dms.limits.toml``), twice the corrected size of the
final revision, and the size check of sign-off allows 1.5 times it. The
base revision's 144,120 cells are 46% of the ceiling, and the final
revision's planned 155,650 cells (Size of the final revision) are 50%.

Floorplan
---------

The outline is a 1.4:1 rectangle fixed at RTL freeze from the base netlist
at 51% utilization (cells, taps and macros over the core). The macros take
12,640 um2 (16 x 16.72 x 42 um and 4 x 8.36 x 42 um). The data enters and
leaves on the south edge, so the floorplan is a U: the input stage, raw
memory and tentative logic in the south-west, the green units above them,
the chroma units to the east and the output stage in the south-east beside
its pins. Macros stand in tiers of 42 um, in mirrored pairs so that every
macro's left-edge pins face a logic channel. Signal routing uses M1 to M7.

The RTL of the base revision was frozen at commit ``fba9b48``. Its
synthesized netlist (run 06) has 19,014 um2 of cells, which with the
macros and about 5,470 taps gives a core of 295.542 x 211.140 um (1.3997:1)
at 51% utilization. With margins of 2.16 um the die is 299.862 x 215.460 um,
64,608 um2. The flow settings hold this core, and the final revision is
built in the same outline.

One change followed the freeze, and the freeze moved to the commit that
made it. Run 06 registered bit 13 of the reciprocal, which is always 1, and
passed it from each ``bdms_reciprocal`` to its ``bdms_coefficient``.
Synthesis removed that register, so the equivalence check from random
states found 327 of 19,584 registers with next states that differ from the
RTL, and the tie cell left in its place drove 72 multiplier inputs, which
broke Liberty's slew limit on 62 pins at SS (worst 374.6 ps) and 109 at
FF. The reciprocal now passes only its 13 fraction bits (see Coefficient
and division). The output is unchanged bit for bit, and the outline stays
as frozen.
