Saskatoon-DSE interface
=======================

Saskatoon-DSE takes two rectified 8-bit image streams, the reference (left) and the
target (right), and returns one disparity a pixel of the reference image. The search
covers disparities 0 to 511 with 5x5 census vectors and a five-pixel cost window. This
note gives what is seen at the ports and registers, fully enough to verify the block
from. The reference model (``model/dse_model.py``) follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 37.125 MHz
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - pixel domain reset, active low
   * - ``pix_valid``
     - in
     - 1
     - ``clk_pix``
     - a pixel pair is present
   * - ``pix_sof``
     - in
     - 1
     - ``clk_pix``
     - first pixel of a frame (qualified by ``pix_valid``)
   * - ``pix_sol``
     - in
     - 1
     - ``clk_pix``
     - first pixel of a line (qualified by ``pix_valid``)
   * - ``pix_ref``
     - in
     - 8
     - ``clk_pix``
     - reference pixel
   * - ``pix_tgt``
     - in
     - 8
     - ``clk_pix``
     - target pixel
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 118 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``disp_valid``
     - out
     - 1
     - ``clk_core``
     - a disparity is offered
   * - ``disp_ready``
     - in
     - 1
     - ``clk_core``
     - the receiver takes it
   * - ``disp_data``
     - out
     - 16
     - ``clk_core``
     - disparity word
   * - ``disp_sof``
     - out
     - 1
     - ``clk_core``
     - first word of a frame
   * - ``disp_eol``
     - out
     - 1
     - ``clk_core``
     - last word of a row
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 60 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     -
     - scan chains (shift mode only)

The three clocks are asynchronous to each other. Every input and output is sampled or
launched on the rising edge of its clock.

Pixel input
-----------

A frame is ``HEIGHT`` lines of ``WIDTH`` pixel pairs (registers below). A pixel pair is
taken on every ``clk_pix`` edge with ``pix_valid`` high. ``pix_sof`` marks the first pair
of a frame and ``pix_sol`` the first pair of every line, the first line included. There
is no backpressure. Blanking between lines and frames is free, but the engine must be
given at least the line period of Row time for each row, and the last rows of a frame
are searched during the first lines of the next one. A ``pix_sof`` that comes before all
``HEIGHT`` lines of the current frame have been taken cuts that frame short (Frame end).

Pairs after the first ``WIDTH`` of a line, and lines after the first ``HEIGHT`` of a
frame, are ignored. Pairs that arrive before the first accepted ``pix_sof`` are
ignored. A line shorter than ``WIDTH`` or a frame shorter than ``HEIGHT`` gives
undefined disparities, which may be sent as a dropped and counted row, for the rows
whose census window it touches. The other rows of the frame keep their disparities,
and the engine starts afresh at the next ``pix_sof``. The core has taken all ``HEIGHT``
lines when it takes pair ``WIDTH`` - 1 of line ``HEIGHT`` - 1, so a frame whose last
line is short is cut by the next ``pix_sof``.

Disparity output
----------------

The output is the disparity map of every frame, ``HEIGHT`` rows of ``WIDTH`` words in
raster order, on a valid/ready port. A word is transferred on a ``clk_core`` edge with
``disp_valid`` and ``disp_ready`` both high. Once ``disp_valid`` is high, the word and
its marks are held until the transfer. ``disp_ready`` may be low for any length of time.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - content
   * - 15
     - invalid flag, 1 for no disparity
   * - 14:13
     - zero
   * - 12:0
     - disparity in sixteenths of a pixel (0 to 8,184), zero when bit 15 is set

``disp_sof`` is high with the first word of a frame (row 0, column 0) and ``disp_eol``
with the last word of every row (column ``WIDTH`` - 1).

A word is invalid when its pixel is a border pixel, its row was dropped, or it fails
the uniqueness test.

Disparity computation
---------------------

Let ``R(x, y)`` and ``T(x, y)`` be the reference and target pixels, with ``W`` =
``WIDTH``, ``H`` = ``HEIGHT``, ``D`` = ``DISP_MAX`` and ``U`` = ``UNIQUENESS`` as captured
for the frame.

Census
   The census of pixel (x, y) exists for 2 <= x <= W-3 and 2 <= y <= H-3. It has 24
   bits, one for each pixel of the 5x5 window around (x, y) but the centre, in raster
   order from (x-2, y-2) in bit 23 to (x+2, y+2) in bit 0. A bit is 1 when that pixel is
   less than the centre pixel. ``cR`` and ``cT`` denote the census of the two images.

Candidate cost
   For pixel u of row y and disparity d, the cost is the sum over k = -2 to 2 of
   ``popcount(cR(u+k, y) ^ cT(u+k-d, y))``, from 0 to 120. A candidate is valid when all
   ten census vectors exist and d <= D, which means 4 <= u <= W-5 and d <= u-4. An
   invalid candidate costs 127. Write ``C(d)`` for the costs of one pixel, d = 0 to 511.

Best and second best
   The best cost is ``B = min C(d)`` and the best disparity ``b`` is the lowest d with
   ``C(d) = B``. The second-best cost ``S`` is the least ``C(d)`` over d other than
   b-1, b and b+1 (127 if there is none). The left cost ``L`` is ``C(b-1)`` and the right
   cost ``R`` is ``C(b+1)``, each 127 where b-1 < 0 or b+1 > 511.

Validity
   The word is invalid when y < 2, y > H-3, B = 127, the row was dropped, or the
   uniqueness test fails. The test passes when ``16 * (S - B) > U * B``.

Subpixel fit
   With ``den = L + R - 2B`` and ``num = L - R``, the fraction is
   ``f = trunc(8 * num / den)``, rounded toward zero, when L < 127, R < 127 and den > 0,
   and f = 0 otherwise. Because L, R >= B, f lies between -8 and 8. The word is
   ``16 * b + f``. The fit gives no fraction at d = 0 or at the last candidate, so the
   result stays inside the searched range.

Border pixels (x < 4 or x > W-5) have no valid candidate and so come out invalid.

Registers
---------

The registers are 32 bits wide at word addresses on the AHB-Lite port. Only word
transfers (``hsize`` = 2) are accepted. Reserved bits read as zero and are ignored on
writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 30 34

   * - address
     - name
     - access
     - fields
     - reset value and legal values
   * - 0x000
     - ``ID``
     - RO
     - [31:0] identifier
     - 0x4453_4531
   * - 0x004
     - ``CTRL``
     - RW
     - [0] ``ENABLE``
     - 0
   * - 0x008
     - ``WIDTH``
     - RW
     - [10:0] pixels a line
     - 1024, legal 16 to 1024
   * - 0x00C
     - ``HEIGHT``
     - RW
     - [10:0] lines a frame
     - 768, legal 8 to 1024
   * - 0x010
     - ``DISP_MAX``
     - RW
     - [8:0] highest disparity searched
     - 511
   * - 0x014
     - ``UNIQUENESS``
     - RW
     - [3:0] uniqueness ratio in sixteenths
     - 2
   * - 0x018
     - ``STATUS``
     - RW1C, RO
     - [0] ``ROW_DROPPED`` (write 1 to clear), [1] ``FRAME_ACTIVE`` (read only)
     - 0
   * - 0x01C
     - ``DROP_COUNT``
     - RO
     - [15:0] rows dropped since the last read, holds at 65,535; cleared by a read
     - 0

The slave answers every transfer with zero wait states, except writes to ``WIDTH``
and ``HEIGHT``. Those take one wait state, because their range check needs ``hwdata``,
which arrives too late in the data phase for a response in the same cycle. The slave
gives the two-cycle ``ERROR`` response to:

- an address above 0x01C or not a multiple of four,
- an ``hsize`` other than 2,
- a write to ``ID`` or ``DROP_COUNT``,
- a write to ``WIDTH`` or ``HEIGHT`` of a value outside its legal range.

A transfer refused in its address phase (address, ``hsize``, or a write to ``ID`` or
``DROP_COUNT``) gets the two-cycle ``ERROR`` with no wait state. A transfer answered
with ``ERROR`` changes no register. ``IDLE`` and ``BUSY`` transfers,
and cycles with ``hsel`` or ``hready`` low, are answered ``OKAY`` and do nothing.
``hburst`` and ``hprot`` are ignored. A read that follows a write to the same register
returns the new value.

``ROW_DROPPED`` is set whenever a row is dropped and ``DROP_COUNT`` then counts it.
When a drop and a write of 1 to ``ROW_DROPPED`` reach the register in the same
``hclk`` cycle, the bit stays set. ``FRAME_ACTIVE`` is high from the start of a frame
until its last row has been written to the output buffer, delayed by up to four
``hclk`` cycles. A frame captured with ``ENABLE`` = 0 does not raise it.

Drop count
----------

Each dropped row adds one to ``DROP_COUNT`` up to 65,535, where the count holds until
it is read. ``ROW_DROPPED`` is set by every drop, the drops past 65,535 included.

A read of ``DROP_COUNT`` that the slave accepts returns the count and clears it at the
end of the read's data phase. A transfer is accepted when ``hsel``, ``hready`` and
``htrans[1]`` are high in its address phase and the slave does not answer it with
``ERROR``. Reads have no wait state, so the data phase is the next ``hclk`` cycle. A
drop that reaches the count in that same cycle is not lost: the count is 1 afterwards.
The reads of an interval therefore add up to every row dropped in it, as long as the
count does not reach 65,535 between two reads.

The count is left as it is by:

- ``IDLE`` and ``BUSY`` transfers,
- cycles with ``hsel`` or ``hready`` low,
- a read of ``DROP_COUNT`` answered with ``ERROR`` (an ``hsize`` other than 2),
- reads of the other registers.

Writes to ``DROP_COUNT`` and ``ID`` are refused with ``ERROR`` and change nothing.
``hresetn`` clears the count, and ``rst_core_n`` and ``rst_pix_n`` leave it. A reset
of the core returns its drop toggle to zero. The ``hclk`` side sees that reset through
a synchronizer before the toggle's change arrives, and ignores the toggle from then
until nine ``hclk`` cycles after ``rst_core_n`` is released. After ``hresetn`` it
ignores the toggle until its synchronizer has settled (Resets). Neither reset alone
therefore counts a drop that did not happen. A drop in the three ``hclk`` cycles
before ``rst_core_n`` is asserted may be missing from ``DROP_COUNT``.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- ``DROP_COUNT`` holds at 65,535, where release 1.1 wrapped to 0.
- An accepted read of ``DROP_COUNT`` clears it. In release 1.1 only ``hresetn``
  cleared it.
- Nothing else changes: addresses, reset values, responses, wait states and the other
  registers are those of release 1.1.

This is the base behaviour of ``DROP_COUNT`` from release 1.2 on. Release 1.2 began
it as an engineering change on the routed top of release 1.1. From release 2.0 the
count is written in the RTL (``rtl/dse_ahb_regs.sv``), and every later build carries
it.

Configuration of a frame
------------------------

The register values are captured by the core once a frame. The core takes the frame's
``pix_sof`` from the pixel FIFO 5 to 6 core cycles after the ``clk_pix`` edge that
samples it when no earlier pair waits in the FIFO, and later when pairs do. The
capture ends 10 to 12 core cycles after the take, and within 1 us of that ``clk_pix``
edge. A frame taken within 48 core cycles after the end of the previous capture reads
no register: its capture ends at the take, and it keeps that capture's values, or takes
the reset values of every register if the core has seen ``hresetn`` since the end of
that capture, which it does from three core cycles after the assertion. Such a take
does not count as the end of a capture for the next frame. A value that was written at
least 1 us before the frame's ``pix_sof`` is used for the whole frame, and writes after
the capture wait for the next frame. A frame captured with ``ENABLE`` = 0 is ignored: it gives no output and
does not raise ``FRAME_ACTIVE``.

If ``hresetn`` is asserted at any time from the take of the frame's ``pix_sof`` to three
core cycles before the end of the capture, the frame uses the reset values of every
register. For a frame taken 48 core cycles or more after the end of the previous
capture, an ``hresetn`` released at least six core cycles before the take leaves the
frame with the registers as they stand at its capture, and one released later may
count as asserted at the take. A frame taken sooner after an ``hresetn`` gets the reset
values, so a write that follows the ``hresetn`` waits for a later frame; such a write
comes less than 1 us before the frame's ``pix_sof``, or after it. The core never uses a mixture of
two configurations.

Row time and dropped rows
-------------------------

Row y is searched once its census row is complete, that is once the last pixel of
input line y+2 has been taken. The engine is built with 26 disparities a slice, so a
pass covers a strip of 104 disparities. The search needs ``P`` = ``ceil((D+1) / 104)``
strip passes. Pass p covers disparities 104p to 104p+103, and streams the row from
column 104p to ``W+1``, except the last pass, which streams every column from 0 and
emits the row. A pass that would stream nothing is left out. A row therefore takes

``N = (W + 2) + sum over p < P-1 of (W + 2 - 104p, where positive, plus F) + F``

core cycles, where F (about 20) is the fill of one pass, plus the cycles that
``disp_ready`` is low during the last pass. For ``W`` = 1024 and ``D`` = 511 the
workload run measures 4,616 cycles, against 4,768 in one line period of 1,500 pixel
clocks. The least line period at which no row is dropped with ``disp_ready`` always
high is therefore 1,453 pixel clocks.

With a line period of ``L`` core cycles, rows keep pace as long as ``disp_ready`` is
high on average in at least ``(W + 2) / (L - N + W + 2)`` of the cycles of each last
pass. For example, the nominal 1,500-clock line (4,768 core cycles) at full width
needs 87%, and a 2,000-clock line (6,357 core cycles) 37%.
Below that, rows are dropped as follows, and the rest keep their disparities.

A row is searched from the census bank that its census was written to. The bank is
needed again when the census of row y+2 starts, when the core takes pixel 4 of input
line y+4. The core measures that interval, from the completion of a census row to the
start of the row two later, and keeps the last measured value ``A``. It also keeps the
length ``E`` of the last row it searched to the end, from the start of its first pass
to the writing of its last result into the output buffer, counted in the cycles in
which the output buffer lets the pipeline advance. Both are forgotten when the output
starts a new frame, because the line period may change between frames, so no row is
skipped at its start until both have been measured in that frame. A turn within two
core cycles of a new ``A`` or ``E`` may be judged with the values before it.

- Skip at start. When a row's turn comes ``lag`` cycles after its census completed, and
  ``lag + E > A``, the row is skipped.
- Abort. When the census of row y+2 starts while row y is still being searched (until
  the last census read of its last pass), the search stops at once, and the row's
  remaining words are sent invalid.
- Lost. A row whose census bank was reused before its turn is skipped.

A skipped row is sent as ``WIDTH`` invalid words, in order and with its marks. Each
skipped or aborted row sets ``ROW_DROPPED`` and adds one to ``DROP_COUNT``. Rows 0, 1,
H-2 and H-1 are border rows, are sent invalid without a search, and are not counted.

Frame end
---------

A frame ends normally when row H-1 has been sent. It is cut short by a ``pix_sof``
or a reset of the pixel domain that comes before the core has taken all ``HEIGHT``
lines of it. The row whose search or skip has begun when the core takes the cutting
``pix_sof``, or sees the pixel reset, is then finished through its ``disp_eol``, with
its remaining words computed as usual, and the later rows of that frame are not sent
at all. They are not counted as dropped. The next word sent carries ``disp_sof``. A pixel
reset after the last line has been taken leaves the frame to finish.

Rows 0 and 1 of a frame are sent as soon as the output starts the frame. A frame waits
for the output while the previous one is still being sent. If a third frame starts
while one is still waiting, the waiting frame is dropped without output and the frame
being sent is cut short as above.

Resets
------

Each reset is asserted asynchronously and may be asserted alone. While a domain is in
reset, its port accepts nothing.

``rst_pix_n``
   The frame being taken is dropped and the pixel FIFO is cleared from both sides. The
   output finishes as described under Frame end.

``rst_core_n``
   All frame and row state is dropped and the output buffer is cleared.
   ``disp_valid`` is low during the reset and until the next result. Pixels that arrive
   meanwhile are discarded. The registers in the ``hclk`` domain, ``DROP_COUNT``
   included, keep their values.

``hresetn``
   The registers return to their reset values. A frame being processed finishes with
   the configuration it captured. During the reset ``hreadyout`` is high, ``hrdata`` is
   zero and ``hresp`` is ``OKAY``. The slave uses ``hresetn`` directly, so a transfer
   in the first ``hclk`` cycle after its release is accepted. A drop that happens in
   the three ``hclk`` cycles after the release may be missing from ``DROP_COUNT``.

After ``rst_pix_n`` or ``rst_core_n``, pixels are taken again from the first
``pix_sof`` that arrives on the third ``clk_pix`` edge or later after both resets are
released. A ``pix_sof`` on the first or second edge is ignored, with the rest of its
frame. The release of ``rst_core_n`` is counted in ``clk_pix`` edges through a
synchronizer, so the edge count holds from the later of the two releases once
``rst_core_n`` has been released for four ``clk_pix`` periods.

Test
----

In functional mode ``scan_en`` and ``scan_mode`` must be 0. In shift mode every clock
runs at 25 MHz with ``scan_en`` high. ``scan_mode`` holds the reset synchronizers'
outputs released. Each chain holds registers of one clock domain.
