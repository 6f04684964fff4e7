=====================================================
Genesee-PNA multi-tone phase noise analyzer core
=====================================================

1. Design
=========

The core measures the phase noise of a comb of 28 tones received on two
channels (A and B). A polyphase channelizer in the top level splits both
channels into 32 bins per frame. Four identical slices each take seven tone
bins and the first bin of the next group, extract and unwrap the phase of
every tone in both channels, transform 64 frames of phase at a time, and
accumulate cross-spectra and tone-to-tone differential cross-spectra over 32
offset bins. A CPU controls the core and reads the accumulators over APB.

The design has two levels. The slice (``pna_slice``) is hardened once and
placed four times as ``u_slice0`` to ``u_slice3``. The top (``pna_core``)
holds the channelizer, the distribution and control logic, the four top
SRAMs, the power ring and the clock trunks. The process is IHP SG13G2.
Setup is timed at slow_1p08V_125C and hold at slow_1p08V_125C and
fast_1p32V_m40C.

The ports and registers are specified in the interface document
(*Genesee-PNA interface*). This document specifies the function, the number
formats, the floorplan, clocking and power plan.

This document describes release 1.4: release 1.1 with ECO 1, a change of
the top's register file (section 13), and ECO 2, which lets slice 3 close
its frames at the eighth beat (section 15), at 117.5 MHz and in the 135 MHz
speed grade (section 14). The tops of both grades are laid out anew from
the scripts and floorplan of release 1.1. The figures of the layout in
sections 1 to 12 are those of release 1.1 (run R5) where no other run is
named. Those of release 1.4's layouts, from run R9, are in sections 14 and
15.

1.1 Size
--------

The plan's estimate of 76,000 cells counted logic only, that is the gates,
registers and clock gates that synthesis maps the RTL to. The layout adds
clock tree, repair and hold buffers, tie cells, antenna diodes and, from
release 1.1, spare cells, and no function was added or removed. Each
level's own cells are given below, and the total counts the top and four
slices. Section 11 defines the counts and gives the placed cells by class.
The placed counts are those of run R5, release 1.1 (section 11.3).

========== ============= ============ ======== ==================================== =========
Level      Plan (logic)  Synthesized  Placed   SRAMs                                Instances
========== ============= ============ ======== ==================================== =========
pna_slice  15,000        14,822       18,724   2 x 1P 512x32, 1 x 1P 512x64         4
pna_core   16,000        17,595       25,855   3 x 2P 256x32, 1 x 1P 256x32         1
Total      76,000        76,883       100,751  16
========== ============= ============ ======== ==================================== =========

The placed logic, registers and clock gates of the core number 75,159, within
2% of the plan. The top synthesizes against the slice's timing view, so its
netlist of release 1.1 differs from release 1.0's (17,634 cells).

2. Clocks, resets and modes
===========================

The core has two clocks, two resets and two modes, as listed below.

=========== ========= ================================ =============================================
Name        Kind      Value                            Notes
=========== ========= ================================ =============================================
``clk``     clock     8.51 ns (117.5 MHz) in func      core clock; 40 ns in shift; 7.407 ns in the 135 MHz grade
``pclk``    clock     20 ns (50 MHz) in func           APB clock, asynchronous to ``clk``; 40 ns in shift
``rst_n``   reset     active low                       core reset
``presetn`` reset     active low                       APB reset
``func``    mode      ``scan_en`` = 0, ``test_mode`` = 0 functional
``shift``   mode      ``scan_en`` = 1, ``test_mode`` = 1 scan shift at 25 MHz on both clocks
=========== ========= ================================ =============================================

Setup uncertainty is 0.25 ns on ``clk`` and 0.6 ns on ``pclk``. Hold
uncertainty is 0.05 ns on both.

2.1 Reset behaviour
-------------------

Each reset is asserted asynchronously in its own domain and released through
a two-stage synchronizer on that domain's clock. The synchronized core reset
also drives the slices' ``rst_n`` inputs, which the slices treat as a
synchronous input.

Each reset is also brought into the other domain through a plain two-stage
synchronizer, so both its assertion and its release are seen there
synchronously. The other domain uses it only as a synchronous clear of its
end of the APB handshake. No flop of one domain is cleared asynchronously by
the other domain's reset.

The effect of each reset alone is given below.

=================== ======================================================================
Reset               Effect
=================== ======================================================================
``rst_n`` alone     Clears the channelizer, distribution, register file, slices and the
                    core end of the APB handshake. The record of a loaded and active
                    coefficient set is cleared, so the channelizer sends no frames until
                    a set is loaded and swapped again. SRAM contents are kept but are no
                    longer trusted. While the core reset is seen in the ``pclk`` domain,
                    every APB transfer ends in its first access cycle with
                    ``apb_pslverr`` high and ``apb_prdata`` zero, and has no effect.
``presetn`` alone   Clears the APB end of the handshake. The core domain keeps running.
                    A record of an outstanding slice read is kept through an APB reset
                    (section 6.4).
=================== ======================================================================

A transfer in flight when a reset is asserted ends as follows.

* ``presetn`` asserted: a transfer whose request has reached the core end
  (the second stage of its synchronizer) completes there entirely, and its
  read data is discarded. A transfer whose request has not reached it has no
  effect. The held address and write data are not reset, so the core end
  never sees them change while it completes a transfer.
* ``rst_n`` asserted: a read whose acknowledge has reached the APB end
  completes with its data. Any other transfer in flight ends with
  ``apb_pslverr`` high. A write either completes entirely or has no effect,
  and every register it could reach is cleared by the reset in any case.

The minimum length of each reset is 100 ns. That covers four ``pclk``
periods and eleven ``clk`` periods, so each reset is seen by both
synchronizers and every pipeline is cleared.

``test_mode`` bypasses the reset synchronizers, so every flop's reset comes
from its port. ``test_mode`` may change only while both resets are asserted,
because on leaving test mode the synchronizers hold scan data.

3. Number formats
=================

Every value is a two's complement integer. The formats are given below. A
complex value has its real part (I) and its imaginary part (Q) in separate
fields.

=============================== ========== ================================================
Value                           Bits       Scale
=============================== ========== ================================================
Input sample, per component     16         full scale 2^15
Filter coefficient              16         1.0 = 2^15
Branch output, per component    16         as the input
Transform internal              20         input x 4
Bin, per component              16         as the input
CORDIC internal x, y            20         input x 4
CORDIC internal angle           20         one turn = 2^20
Phase                           16         one turn = 2^16 (pi = -32768)
Unwrapped phase                 16         as the phase, saturating
Frame store word                2 x 16     {unwrapped A (bits 31:16), unwrapped B (15:0)}
Spectrum and accumulator parts  32         saturating
=============================== ========== ================================================

The operators used below are defined here. ``>>`` is an arithmetic right
shift (floor). ``half(v) = (v + 1) >> 1``. ``satN(v)`` clips ``v`` to the
range of an N-bit signed integer. ``rnd(v)`` is rounding to the nearest
integer; no exact half occurs where it is used. Every operation on a complex
value acts on both components.

4. Channelizer
==============

4.1 Input
---------

A sample arrives as ``smp_valid`` with ``smp_data[63:0]``, one word every four
``clk`` cycles, with no back-pressure. Channel A is in bits 31:0 and channel B
in bits 63:32, each as {I[15:0], Q[15:0]}. ``smp_valid`` is ignored at the
first two rising edges of ``clk`` after ``rst_n`` rises (three if it rises
just before an edge), and the first sample taken after that is x[0]. Frame n
holds samples x[32n] to x[32n+31].

4.2 Polyphase filter bank
-------------------------

The prototype filter h[0..127] is held in the coefficient store as two sets.
Word w of a set (w = 0 to 63) holds h[2w] in bits 15:0 and h[2w+1] in bits
31:16. Set s occupies store addresses 64s to 64s+63.

Branch output p (p = 0 to 31) of frame n, for each channel and component, is ::

    acc = sum over k = 0..3 of h[32k + p] * x[32n - 96 + 32k + p]

    y_p[n] = sat16((acc + 2^14) >> 15)

Each channel's delay store is a ring of 256 words addressed by the low eight
bits of the sample index, so the 32 samples that arrive while frame n is
computed never overwrite a sample that frame n reads.

4.3 Frame validity
------------------

A frame is valid when both hold:

* n >= 3, so that every sample it reads was written since the core reset;
* a coefficient set was made active by a swap since the core reset, and at or
  before the start of the frame's filter computation.

The distribution sends nothing for a frame that is not valid.

4.4 Coefficient sets
--------------------

Software writes the inactive set over APB and then requests a swap. The swap
is pending until the start of the next filter frame computation, when the
active set changes. While a swap is pending, coefficient writes are rejected
with ``apb_pslverr`` and have no effect. A swap request while the channelizer
is idle (no filter frame in progress and none due) takes effect at once. A
frame is due from the second ``clk`` edge after the one that takes its 32nd
sample, and its filter computation starts at the third or fourth edge after
that one.

4.5 32-point transform
----------------------

Each channel's 32 branch outputs of a frame are transformed by the radix-2^2
decimation-in-frequency algorithm below. The input is v[p] = 4 y_p. Every
butterfly halves its result, so the output is the transform divided by 32.

The twiddle operation is tw(z, m, N) with c = rnd(32768 cos(2 pi m / N)) and
s = -rnd(32768 sin(2 pi m / N))::

    re = (z.re c - z.im s + 16384) >> 15
    im = (z.re s + z.im c + 16384) >> 15

The -j operation is (-j)(r + j i) = i - j r, which is exact.

One radix-2^2 step of length N takes g[0..N-1] and, for each n3 = 0 to N/4-1,
with a = g[n3], b = g[n3 + N/2], c = g[n3 + N/4], d = g[n3 + 3N/4]::

    p0 = half(a + b)    q0 = half(a - b)
    p1 = half(c + d)    q1 = half(c - d)
    H00 = half(p0 + p1)           H01 = half(p0 - p1)
    H10 = half(q0 + (-j) q1)      H11 = half(q0 - (-j) q1)
    G_k1k2[n3] = tw(H_k1k2, n3 (k1 + 2 k2), N)

Each sequence G_k1k2 of length N/4 is then transformed by the next step, and
its output k' gives output k1 + 2 k2 + 4 k' of this step. The 32-point
transform is a step of length 32, then steps of length 8 on its four
sequences, then a 2-point butterfly (half(a + b), half(a - b)) on each pair.

The bin value is X[b] = sat16((V[b mod 32] + 2) >> 2) for bins b = -16 to
+15, where V is the transform output.

4.6 Tone map
------------

Tones 0 to 27 occupy bins -14 to +13 (tone t is bin t - 14). Bins -16, -15,
+14 and +15 are dropped. Tone t goes to slice t / 7 as local tone t mod 7.
Local tone 0 of slice s is also sent to slice s - 1 as its next tone. Slice
3 has no next group, so it takes a beat of zero data as its next tone in the
slot of tone 28, the first dropped bin (from ECO 2, section 15). That beat's
phase is the same in every frame, so its unwrapped phase and store words are
zero, as they are without the beat. Each beat
carries channel A of the bin in bits 31:0 and channel B in bits 63:32, each
{I[15:0], Q[15:0]}.

5. Slice
========

5.1 Frames and fills
--------------------

For each valid channelizer frame the slice receives a one-cycle ``bin_frame``
strobe and then up to eight beats, local tones 0 to 6 on ``bin_*`` and the
next tone on ``nxt_*``, in any order, before the next strobe. A frame closes
at its eighth beat or at the next strobe. A frame that closes without a
next-tone beat stores a zero word for local tone 7. In the core every slice
gets eight beats a frame (section 4.6), so each frame closes at its eighth
beat, and a fill whose last frame is followed by no other completes.

A fill is 64 consecutive frames written into one frame store. A fill starts
only at a frame strobe while ``ctl_run`` is high, and then takes every frame
until it holds 64. When a fill completes, the two frame stores change roles.
A store is transformed only when a whole fill has been written into it since
the slice left reset or was last cleared.

5.2 Phase
---------

The phase of each complex value (I, Q) is computed by a vectoring CORDIC of
``CORDIC_ITERATIONS`` stages (12 to 18, default 12)::

    x = 4 I, y = 4 Q, z = 0
    if x < 0: x = -x, y = -y, z = 2^19
    for i = 0 .. CORDIC_ITERATIONS - 1:
        if y >= 0: x, y, z = x + (y >> i), y - (x >> i), z + A[i]
        else:      x, y, z = x - (y >> i), y + (x >> i), z - A[i]
    phase = ((z + 8) >> 4) mod 2^16

All right-hand sides use the values before the iteration, and z is taken
modulo 2^20. A[i] = rnd(2^20 atan(2^-i) / (2 pi)). Its first 18 values are
listed below.

=====  =======  =====  =====  =====  =====  =====  =====  =====
i      0        1      2      3      4      5      6      7      8
A[i]   131072   77376  40884  20753  10417  5213   2607   1304   652
i      9        10     11     12     13     14     15     16     17
A[i]   326      163    81     41     20     10     5      3      1
=====  =======  =====  =====  =====  =====  =====  =====  =====

5.3 Unwrap
----------

The unwrap unit holds a previous phase and an unwrapped phase for each of 16
states (8 tones by 2 channels). In frame f (0 to 63) of a fill::

    f = 0:  u = 0
    f > 0:  d = (phase - prev) taken as a signed 16-bit value
            u = sat16(u + d)
    prev = phase

Local tone 7 in a frame without a next-tone beat stores zero and leaves its
states unchanged. A reset sets every state to zero, and a clear leaves them
as they are.

5.4 Frame store and 64-point transform
--------------------------------------

The frame store word for local tone t in frame f is written at address
64 t + f, as z[f] = u_A + j u_B. When the fill is complete, each tone's 64
words are transformed in place by a radix-2 decimation-in-frequency FFT with
one butterfly unit. For stage s = 0 to 5, with span h = 32 >> s, each pair
at offsets j and j + h of a block of 2h words gives::

    top    = half(a + c)
    bottom = sat16(((a - c) W) >> 16 rounded)

where W = (c_m, s_m) for m = j 2^s as in section 4.5 with N = 64, and the
product is computed as ::

    re = (d.re c_m - d.im s_m + 32768) >> 16
    im = (d.re s_m + d.im c_m + 32768) >> 16

with d = a - c. Z[k] then stands at address 64 t + bitrev6(k). The output is
the transform divided by 64.

5.5 Post-processing
-------------------

For offset bins k = 1 to 32, in that order, and m = (64 - k) mod 64, each
tone t = 0 to 7 gives twice its channel spectra::

    A2 = (Z[k].re + Z[m].re) + j (Z[k].im - Z[m].im)
    B2 = (Z[k].im + Z[m].im) + j (Z[m].re - Z[k].re)

For local tones t = 0 to 6 it forms the cross-spectrum and the differential
cross-spectrum::

    C_t = A2_t conj(B2_t)
    D_t = (A2_t - A2_{t+1}) conj(B2_t - B2_{t+1})

Each part is taken unscaled and clipped to 32 bits, out = sat32(v), so
that small phase noise keeps its resolution. A clip sets the sticky overflow
flag as a saturated sum does (section 5.6).

5.6 Accumulation
----------------

Each result is added into the accumulator store at address
{spectrum, t[2:0], (k - 1)[4:0]}, with spectrum 0 for C and 1 for D. A word
holds the real part in bits 31:0 and the imaginary part in bits 63:32. The
first offset frame after the slice leaves reset or after a clear writes its
results instead of adding them. Sums saturate per part, and a saturation
sets the sticky overflow flag (``evt_overflow``), as does a clipped result
(section 5.5). Only a clear or a reset lowers the flag.

An offset frame is done when all 448 words have been written. Counted at the
slice's ports, ``evt_frame`` comes 7,949 cycles after the strobe that closes
the fill's last frame or 7,951 cycles after the beat that closes it at
``CORDIC_ITERATIONS`` = 12, and one cycle more for every two iterations
above 12, or in the cycle after the last write if that comes later. The
slice issues one beat every two cycles and spends one more cycle on each
strobe and on each frame that it closes, so a closing beat or strobe that
waits behind queued beats delays the event by its wait. Readouts delay the
last write by a varying number of cycles, and the fixed point keeps the
events exactly one fill apart. In steady state the last write comes about
7,100 cycles after the fill, so ``evt_frame`` comes every 8,192 cycles.

5.7 Clear
---------

A ``ctl_clear`` pulse discards the fill in progress, any transform,
post-processing results and accumulator writes in progress, lowers the
overflow flag, and sets write-instead-of-add. Write-instead-of-add stays set
until an offset frame from a fill that started after the clear has written
all 448 words. Accumulator words are not erased; until that frame is done a
readout returns the word's previous sum or its new value.

The slice takes ``ctl_clear`` into its port register and acts on it in the
next cycle. A strobe in the same cycle as ``ctl_clear`` is discarded with its
frame. The slice's events leave through two registers, so ``evt_frame`` and
``evt_overflow`` can still show work finished before the clear in the cycle
in which ``ctl_clear`` is high and in the two cycles after it. The register
file takes these events as any other (section 6.5).

5.8 Readout
-----------

A readout request (``acc_req`` with ``acc_addr``) is served between
accumulate accesses and answered by ``acc_valid`` with ``acc_data`` at most
16 cycles later, counted at the slice's ports. A request that meets an
accumulate of the same word returns the value after that add.

6. Distribution and control
===========================

6.1 Beats to the slices
-----------------------

The distribution sends each valid frame's tone bins to their slices in the
order in which the transform produces them. Each slice port is driven from a
register in the top.

A frame's FRAME_TOGGLE comes 227 to 306 cycles after its last sample. The
transform keeps its own schedule of 128 cycles, and a frame that misses its
slot waits up to 78 cycles, so the delay is constant in a steady stream and
can change after a gap.

6.2 APB
-------

The APB slave is in the ``pclk`` domain and the register file in the ``clk``
domain. A four-phase request and acknowledge handshake crosses between them.
The request, address, write data and direction are held in ``pclk`` registers
while the request is high, and the read data is held in ``clk`` registers
while the acknowledge is high.

6.3 Accumulator readout over APB
--------------------------------

A read of the real half of an accumulator word fetches the whole 64-bit word
from its slice and holds the imaginary half. A read of the imaginary half
that directly follows a read of the real half of the same word, with no other
accumulator read between, returns the held half. Any other read of an
imaginary half fetches the word again.

Across an APB reset, a read of the imaginary half that follows a read of the
real half of the same word may return the held half or fetch the word again.
A core reset drops the held half.

6.4 Outstanding slice reads
---------------------------

The control unit has at most one slice read outstanding. The record of it is
kept through an APB reset. Its reply is then discarded, and no new
``acc_req`` is sent until it has arrived. Only a core reset clears the
record.

6.5 Register file and interrupts
--------------------------------

The register file decodes each transfer in one ``clk`` cycle. The registers
and the timing of IRQ_STATUS and ``irq`` are given in the interface
document, section 3. A CLEAR zeroes FRAME_COUNT at the end of the cycle in
which it is decoded and pulses ``ctl_clear`` to every slice in the next
cycle.

From ECO 1 (release 1.2) a CLEAR also zeroes every bit of IRQ_STATUS, in the
same cycle as FRAME_COUNT, so that software sees no interrupt from results
that the clear discarded. As with a clearing write of IRQ_STATUS, an event
in the cycle of the CLEAR still sets its bit. IRQ_ENABLE is kept, so
``irq`` rises again for the first enabled event after the clear. An event
that a slice sends after the clear for work finished before it (section 5.7)
is reported, since its results were written.

An offset frame's IRQ_STATUS bit is set, and ``irq`` rises where the bit is
enabled, a fixed number of cycles after FRAME_TOGGLE changes for the fill's
last frame, unless the last write comes later (section 5.6). The delays are
listed below.

===== ==============
Slice Delay (cycles)
===== ==============
0     8,011
1     8,015
2     8,009
3     8,009
===== ==============

The ID register names the core in bits 31:8 and holds the metal revision in
bits 7:0. Every metal-only change raises the revision, so that software can
tell the parts apart. ECO 1 raises it from 1 to 2. ECO 2 is laid out anew
at every layer and keeps it (section 15).

7. Floorplan
============

7.1 Slice
---------

The slice is a portrait rectangle with every port on its east edge. Its
outline follows from the macro area and the placed standard-cell area at 56%
utilization and an aspect ratio of 1.6:1::

    area = (macro area + placed cell area) / 0.56
    width = sqrt(area / 1.6), height = 1.6 width

The three SRAMs cover 309,541 um2 (2 x 416.64 x 191.34 plus 784.48 x
191.34). With the planned 15,000 cells the outline is about 845 um by
1,350 um. Section 11 records the outline derived from the synthesized
netlist.

The macros are placed as listed below. Each SRAM has its pins on one long
edge, so each is turned to face the logic that uses it.

=========== ============== =========== ================================================
Instance    Macro          Orientation Place
=========== ============== =========== ================================================
u_acc       1P 512x64      R0          across the north end, pins facing south
u_frame1    1P 512x32      R0          west edge above the middle, pins facing south
u_frame0    1P 512x32      MX          west edge below the middle, pins facing north
=========== ============== =========== ================================================

The two frame stores face a shared channel between them, into which the FFT
engine and the fill path are placed. The input registers, the CORDIC and the
unwrap unit sit at the south end near the bin ports, and the accumulate logic
under the accumulator store. The clock pin is at the south end of the east
edge.

7.2 Top
-------

The top is square. The slices sit at its corners and a spine runs north to
south between the two slice columns. The two slices of a column are
separated by a plain channel of at most 40 um at mid-height. With the planned
outline the core would be 2 x 1,350 + 40 = 2,740 um tall and, being square,
would leave a spine of about 2,740 - 2 x 845 = 1,050 um. With the slice
outline of section 11 and a channel of 37.8 um (the most whole rows under
40 um), the layout has the sizes below.

=========================== ======================
Item                        Value
=========================== ======================
Core                        2,873.28 x 2,872.80 um
Spine                       1,092.48 um wide
Channel between slices      37.8 um
Die                         3,024 x 3,024 um
=========================== ======================

The slice instances are placed as listed below.

=========== =========== =========== ====================
Instance    Corner      Orientation Port edge faces
=========== =========== =========== ====================
u_slice0    north-west  R0          east, the spine
u_slice1    north-east  MY          west, the spine
u_slice2    south-west  MX          east, the spine
u_slice3    south-east  R180        west, the spine
=========== =========== =========== ====================

With these orientations every accumulator store lies on the die's north or
south edge, and every slice clock pin lies beside the die centre. The top's
four SRAMs and the filter bank sit in the middle of the spine. The
distribution logic spreads north and south towards the slice ports, and the
control unit sits near the east channel, so that no region of the spine is
over 56% utilized. The sample stream enters on the west edge and runs in the
west channel to the spine. APB, status, interrupt and scan enter on the east
edge.

Release 1.0 placed the ports of each edge by groups from the netlist. From
release 1.1 on, every top pin keeps the place and layer that release 1.0
gave it (``flow/pna_core/pins.csv``), since a new netlist would reorder the
pins under the chip's wires.

7.3 Spare cells
---------------

Both levels hold islands of spare cells, from which a small fix can be built
by changing metal and via masks alone. Each island holds the cells below,
with its own tie cells beside them.

==================== ======= ===========================================
Cell                 Count   Inputs
==================== ======= ===========================================
``sg13g2_nand2_1``   2       tied low
``sg13g2_nor2_1``    2       tied low
``sg13g2_inv_1``     2       tied low
``sg13g2_mux2_1``    1       tied low
``sg13g2_xor2_1``    1       tied low
``sg13g2_a21oi_1``   1       tied low
``sg13g2_o21ai_1``   1       tied low
``sg13g2_buf_1``     1       tied low
``sg13g2_sdfrbpq_1`` 1       D, SCD and SCE tied low, RESET_B tied high,
                             CLK on the ``clk`` tree
``sg13g2_tielo``     4       drive at most 8 spare inputs each
``sg13g2_tiehi``     1       drives the flop's RESET_B
==================== ======= ===========================================

An island covers 198 um2. Every spare output is left open. The island
nearest the centre of the APB slave's registers in the top holds two more
flops, clocked by ``pclk``. A fix connects a spare by metal, so a spare
flop's clock never needs a change to a tree. The spare flops are not on a
scan chain, so a fix that uses one adds a register that scan neither sets
nor observes, and the chip's test coverage loses the faults of its logic
cone unless the fix also reaches a chain.

Every placed cell must lie within 150 um of an island's centre, the
distance from cell centre to island centre, so that a fix needs at most
about 150 um of new wire to each spare. The islands are centred on a
hexagonal lattice of 230 um pitch, which covers 133 um about each point, and
extra islands fill any gap. The lattice covers the whole standard-cell area,
the core less its macros and slices, and not only the cells of the placed
netlist, because repair places buffers in the top's empty channels and spine
ends after the spares are placed. The spares' share of the
standard-cell area follows from the bound and the area to cover, as listed
below (release 1.1 layouts).

=========== ======== =========== ==========================================
Level       Islands  Spare cells Share of standard-cell area
=========== ======== =========== ==========================================
pna_slice   34       578         1.8%
pna_core    106      1,804       4.7%
=========== ======== =========== ==========================================

The top's share is above the 1 to 2% usually given to spares, because its
logic fills 19 to 42% of a spine of 3.1 mm2 and the channels, so the
distance bound sets the count. Release 1.1 places the spares after global
placement, names them ``spare_ISLAND_KIND_N`` and keeps them from removal
and resizing. The final stage writes a map of each level (island, instance,
master, place and orientation), which is part of the hand-off.
``make check-spares`` holds each final layout to its map and to this
section. Releases 1.2 and 1.3 built ECO 1 from the top's spares (section
13.2). The tops of release 1.4 are laid out anew and use no spare.

7.4 Constant nets
-----------------

A constant net carries no buffer. Each tie cell drives at most 8 pins, each
within 50 um of the tie cell's output pin (Manhattan distance, pin to pin).
The flow takes out every tie cell with the buffers and inverters that
placement put behind it, groups the loads by value in squares of 30 um, and
gives each group of up to 8 loads a tie cell at the centre of their bounding
box. Timing repair leaves these nets alone. Squares of 30 um leave up to
30 um from the centre to a load, and a tie beside an SRAM's pins stands
outside the macro's keep-out, which gave up to 37 um in release 1.1.

8. Clocks in the layout
=======================

The ``clk`` pin is a fixed Metal5 pin on the west edge, on the Metal5 track
nearest the middle of the core. It is 0.4 um wide, the trunk's own width, so
the trunk leaves it straight on Metal5. No other pin lies within 3 um of it,
and two Metal5 keep-out bands 1.2 um above and below the pin close its track
to every other net from the die edge to just short of the first trunk
buffer. The trunk runs through the west channel and three buffers to a root
buffer at the die centre, and from there to a branch buffer beside each
slice's clock pin and to the top's own tree. The four slice clock pins are
placed symmetrically about the die centre, so the four branches are equal.

From the pin to each slice's clock pin the trunk is routed at twice the
minimum width and twice the minimum spacing on every layer that it uses,
because it carries the largest continuous clock current for fifteen years at
125 C. The rule is judged on the drawn metal of each layer, the port pin
included. A router segment that lies wholly inside a wider shape of its net
adds no narrower metal, and is listed by the trunk check.

The router narrows a wire to the default width where it enters a pin (a
taper). A taper stub of at most 1.5 um is counted as pin access only where
the pin's own shape is narrower than the rule: the pins of the trunk
buffers (0.16 um to 0.33 um on Metal1) and the slice clock pin (0.2 um on
Metal3). The trunk check lists each such stub with its place. The router
also tapers the trunk for a short way past the end of the ``clk`` pin, so
the final stage draws the pin over that stretch. Each branch buffer is
placed in the row that brings its output pin nearest the track of the slice
pin. The router still chooses the access point on that pin, and it leaves
narrow patches at some vias of the trunk. The final stage therefore draws
every narrow shape of a trunk net at the trunk's width, as special wiring
of the net, unless it is a stub of at most 1.5 um into a pin. In release
1.4 it draws five such shapes on the root net of the 117.5 MHz top (two via
patches on Metal4 and three short pieces on Metal5) and one on that of the
135 MHz top.

The slice clock pin is kept at the layer's width. A pin widened to 0.4 um
still received the router's taper, which then counted as trunk wire (run
record *Clock trunk attempts*).

The ``pclk`` tree serves only the APB-side registers near the east edge.
Its root buffer lies among them, about 0.6 mm from the port, so a buffer at
the core's east edge beside the port drives that wire. The port's net is
then short, which a timing view, giving the net as one load on the pin,
can model (*Genesee-PNA integration notes*, section 1.1). SRAM clock pins are balanced against the flops that capture their outputs,
except in the 135 MHz slice, where they lead by 0.3 ns (section 14.2).

9. Power grid, IR drop and electromigration
===========================================

9.1 Grid
--------

The slice has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The TopMetal1 straps are the slice's supply pins. An SRAM's VDD!
and VSS! pins lie in a band of about 39 um along its pin edge (47 um on the
two-port macros), so Metal5 straps of each rail cross that band. Its
VDDARRAY! pins run from 45.5 um off the pin edge to the far edge, so a
further Metal5 VDD strap crosses them just beyond the band. Signals are
routed on Metal1 to Metal5, and the Metal5 straps leave tracks for signals
over the macros.

The top has a core ring on TopMetal2 with six taps per rail, three on the
north edge and three on the south. The taps are the top's only supply pins.
TopMetal1 straps run north to south in the spine, and TopMetal2 straps run
east to west over the whole core and connect to every slice's TopMetal1
pins. The two channels have short TopMetal1 straps under the TopMetal2
straps, so that the Metal1 rails of the channel cells are fed locally. Lines
on TopMetal2 wider than 5 um that run side by side for over 50 um are kept
5 um apart, in straps and in the ring.

In the top's spine each Metal1 rail joins a TopMetal1 strap by a via stack
of four cuts a level. Four cuts carry 0.96 mA at the derated limit, where a
rail brings at most 2 x 0.26 mA from its two sides. A stack as wide as the
strap closed every Metal2 and Metal4 track under the strap and left the
global route of release 1.0 with 2 tracks of overflow.

9.2 IR drop
-----------

Static IR drop is judged on each rail at 1.25 times the peak-workload power,
and the two levels' drops add. The sign-off run computes drop at the
workload's own power, so its limits are the budget divided by 1.25. The
budget is shared out as below.

=========== ========================= ================= ========================
Level       Path                      At 1.25 x peak    Sign-off limit at 1.0 x
=========== ========================= ================= ========================
pna_core    tap to slice pin or cell  1.25%             1.0%
pna_slice   pin to cell               0.75%             0.6%
Total                                 2.0%              1.6%
=========== ========================= ================= ========================

The peak workload is all 28 tones running while APB reads accumulators. The
power corner is the typical one.

The slice's worst drop rose from 0.031% (run R1) to 0.090% (run R5) at 1.25
times peak power because of the way the drop analysis models the rails, not
because of the metal. The analysis merges each Metal1 rail with the supply
pins on it and cuts the result into vertical slices. Where a decap cell's
VDD finger and a finger of the cell in the next row overlap by a few
nanometres, the rail becomes a slice 0.005 um wide and 3.3 um tall in the
model. The worst case lies at x = 64.505 um on the VDD rail at y = 733.32
um, between ``DECAP_193_124`` and ``u_fft.frame1_capture[3]``. It puts 38.3
ohm in series with the west end of the rail, and its 16.92 uA drops 0.647
mV of the 0.860 mV reported there. The drawn rail is continuous and the
same as in release 1.0, and the slice's power fell from 16.80 to 16.58 mW.
With the decap cells taken out of the analysis, the same solver gives 0.349
mV on VDD (0.036% at 1.25 times) and 0.439 mV on VSS (0.046%), against
0.860 and 0.595 mV with them. ``scripts/rail_slivers.py`` lists such slices
with the analysis's current through each. It found 31,321 of 1 ohm or more
on VDD in R5, against 4,341 in R1. The reported figure stays, since it is
the sign-off's, and it lies far inside the slice's 0.75% share.

9.3 Electromigration
--------------------

Every supply wire and via must stay within the technology LEF's DC current
limits derated to 60%, at 1.25 times the peak current that the sign-off power
analysis gives. The derated limits are listed below.

=================== ============== ================
Layer               LEF limit      60% limit
=================== ============== ================
Metal1              1.0 mA/um      0.6 mA/um
Metal2 to Metal5    2.0 mA/um      1.2 mA/um
TopMetal1           15 mA/um       9.0 mA/um
TopMetal2           16 mA/um       9.6 mA/um
Via1 to Via4        0.4 mA/cut     0.24 mA/cut
TopVia1             1.4 mA/cut     0.84 mA/cut
TopVia2             10 mA/cut      6.0 mA/cut
=================== ============== ================

9.4 Decoupling
--------------

Both levels contain the kit's decap cells, ``sg13g2_decap_8`` and
``sg13g2_decap_4`` (LEF class CORE SPACER), which are placed ahead of
detailed routing wherever one fits, so that the router keeps clear of their
Metal1. Placed after routing, they break the Metal1 spacing rule M1.b
beside some wires. Filler cells take only the gaps that
remain. Each SRAM also contains fill-cap cells of its own, which the kit's
netlist of the SRAM lists.

Each level is designed so that its own decoupling could supply the charge
that the peak workload draws in one ``clk`` cycle with a drop of at most 10%
of VDD. The bound holds at the typical and at the fast corner, for the
slice, for the top's own logic and SRAMs, and for the block with its four
slices. Charge and capacitance both add over the levels, so the block meets
the bound when each level meets it. The figure is the customary sizing rule
for on-die decoupling where no dynamic drop analysis is run. It sizes the
decoupling and does not predict the droop.

The charge of one cycle is Q = P / VDD x T, where P is the sign-off power of
the peak workload at the corner and T is the ``clk`` period of 8.51 ns. The
drop that is judged is Q / C, where C is the decoupling of the level. Each
decap cell is simulated alone in ngspice from the kit's transistor netlist
and device models, with VDD biased at the corner's supply, at the typical
corner (1.20 V, 25 C, typical models) and the fast corner (1.32 V, -40 C,
fast models). Its capacitance is read from an AC analysis at 117.5 MHz as
C = Im(I) / (2 pi f V). The cells' capacitance is listed below.

===================== ============ ========== ========== ============
Cell                  Placed       typ        fast       Area
===================== ============ ========== ========== ============
sg13g2_decap_8        in the rows  35.47 fF   36.87 fF   12.70 um2
sg13g2_decap_4        in the rows  17.92 fF   18.62 fF   7.26 um2
RSC_IHPSG13_FILLCAP8  in SRAMs     39.19 fF   40.78 fF   inside SRAM
RSC_IHPSG13_FILLCAP4  in SRAMs     19.92 fF   20.72 fF   inside SRAM
===================== ============ ========== ========== ============

The SRAMs' Liberty views and datasheets give no supply capacitance, so only
their fill-cap cells are counted. These give 27.0 pF in a slice and 49.1 pF
in the top at the typical corner. The kit gives no figure for the
capacitance of idle cells, wells and supply wiring, which is left out.

With the power of release 1.0, the bound asks for the decoupling below. The
area is that of ``sg13g2_decap_8`` that gives the capacitance beyond the
SRAMs' fill-cap cells.

=========== ====== ========== ========== ========== ==============
Part        Corner Power      Charge     C needed   Decap area
=========== ====== ========== ========== ========== ==============
pna_slice   typ    16.80 mW   119.1 pC   993 pF     345,800 um2
pna_slice   fast   20.73 mW   133.7 pC   1,013 pF   339,100 um2
Top's own   typ    42.57 mW   301.9 pC   2,516 pF   883,000 um2
Top's own   fast   52.81 mW   340.5 pC   2,579 pF   870,800 um2
Block       typ    109.76 mW  778.4 pC   6,486 pF   2,266,100 um2
Block       fast   135.74 mW  875.1 pC   6,630 pF   2,227,300 um2
=========== ====== ========== ========== ========== ==============

The slice needs about 346,000 um2 of decap cells, 62% of the 561,000 um2
that its cells and SRAMs leave free in its core. The top's own logic needs
about 883,000 um2, 37% of the 2,418,000 um2 left free in its spine and
channels. Both fit, provided that the fill stage uses ``sg13g2_decap_8``
wherever seven sites are free.

The layouts of release 1.1 (run R5) place decap cells in every gap of seven
sites or more and meet the bound, as listed below.

=========== ====== ============ ========== ========== ========== ==========
Part        Corner Decap cells  C          Charge     Droop      Bound
=========== ====== ============ ========== ========== ========== ==========
pna_slice   typ    40,744       1,414 pF   117.6 pC   6.9%       10%
pna_slice   fast   40,744       1,470 pF   132.3 pC   6.8%       10%
Top's own   typ    182,281      6,418 pF   310.3 pC   4.0%       10%
Top's own   fast   182,281      6,671 pF   352.2 pC   4.0%       10%
Block       typ    345,257      12,075 pF  780.7 pC   5.4%       10%
Block       fast   345,257      12,551 pF  881.4 pC   5.3%       10%
=========== ====== ============ ========== ========== ========== ==========

``make reports`` gives these figures for each level from its final layout
and its sign-off runs at both corners. A miss of the bound is reported with
the capacitance and decap area that would close it, and fails make unless
``signoff/pending`` holds its row (``decap_pna_slice`` or ``decap_pna_core``,
with ``_135`` for the 135 MHz grade). A row for a level that meets the bound
fails make too.

The estimate leaves out the following:

* the inductance of the package and bond wires, and the resistance and
  inductance of the grid between the decoupling and the loads
* when in the cycle the current flows, since most of it follows the ``clk``
  edge and the supply network delivers part of it within the cycle
* the position of the decap cells, each of which counts as if it sat beside
  every load
* each slice copy's own activity, since every copy counts with the power of
  the slice's own run

Dynamic drop is not analysed.

10. Test
========

Both levels have full scan and clock gating. Clock gates use
sg13g2_slgcp_1 with the scan enable on its test input. Each slice has four
chains. In the top, chains 0 to 15 each join a top segment on ``clk`` to one
slice chain, and chain 16 holds the ``pclk`` flops. No chain changes clock
domain or ends on a synchronizer's first stage.

11. Sizes
=========

Two cell counts are used. A synthesized cell is a standard cell in a level's
synthesized netlist, buffers and tie cells included, with the SRAMs and the
slice instances left out. This is the sign-off command's ``synth_cells``
figure. A placed cell is a standard cell in a level's final layout, with
fillers and decaps left out (the sign-off command's ``placed_cells``). A
count of the core adds the top's own cells and four times the slice's. The
sign-off command's size check judges a third count, which also leaves out
buffers and tie cells. That count is not used here.

11.1 CORDIC iterations
----------------------

``CORDIC_ITERATIONS`` is 12. The first synthesis (run S0, run record 1)
gave 81,794 cells at 16 iterations (slice 16,043, top 17,622) and each
iteration costs about 300 cells a slice, so 12, the end of the accepted
range, brings the total nearest the planned 76,000 cells (76,882
synthesized in run S0, 76,922 at the RTL freeze in runs F5 and F6). The
phase error against an exact arctangent is then at most 6.54 LSB of the
16-bit phase for bins above 8,192 in magnitude, and at most 5.94 LSB above
32,768.

11.2 Slice outline
------------------

The slice outline is derived by the floorplan stage from the synthesized
netlist, with allowances for scan flops and the clock tree. The figures at
12 iterations are listed below.

=================================== ==============
Item                                Value
=================================== ==============
Standard-cell area, synthesized     283,883 um2
Scan allowance                      51,094 um2
Clock tree and repair allowance     50,246 um2
SRAM area                           309,542 um2
Core area at 56%                    1,241,875 um2
Core outline (1.6:1)                880.80 x 1,409.94 um
Die outline                         890.40 x 1,417.50 um
=================================== ==============

The outline is 4% wider and taller than the plan's estimate. The floorplan
allows 385,223 um2 for placed cells (the synthesized area and both
allowances), where the plan's 15,000 cells left about 329,000 um2. The
final layout of release 1.1 places 374,788 um2 of cells, spares included
(371,263 um2 in release 1.0, run R1), and the cells and SRAMs fill 55.1% of the
core, within the 56% that the outline allows. The decap cells fill most of
the rest. The top grows by the same amount on each side.

11.3 Placed cells by class
--------------------------

The placed cells of each level are counted by class below, for release 1.0
(run R1 of the runs table, *Genesee-PNA runs*, section 1) and release 1.1
(run R5), each from the final layouts of its release commit built from a clean
checkout. The table is generated by ``scripts/cell_classes.py`` (``make
cell-classes``), which reads the counts of release 1.0 from
``runs/cell_classes_r1.csv``. The last two columns count the top and its four
slices.

================================ ============= ============= ============ ============ ================= =================
Class                            pna_slice 1.0 pna_slice 1.1 pna_core 1.0 pna_core 1.1 All instances 1.0 All instances 1.1
================================ ============= ============= ============ ============ ================= =================
Logic                                   10,689        10,704       13,470       12,921            56,226            55,737
Logic rebuilt by timing repair             112            93          107        1,070               555             1,442
Flip-flops (scan)                        3,520         3,520        3,702        3,702            17,782            17,782
Clock gates                                 45            45           18           18               198               198
Clock tree buffers and inverters           703           722          672          670             3,484             3,558
Repair buffers                           2,821         2,014        2,964        2,874            14,248            10,930
Hold buffers                               296           345          698          546             1,882             1,926
Tie cells                                  435           703        4,344        1,410             6,084             4,222
Spare cells                                  0           578            0        1,804                 0             4,116
Antenna diodes                               0             0          842          840               842               840
Tap cells                                    0             0            0            0                 0                 0
Placed cells                            18,621        18,724       26,817       25,855           101,301           100,751
Fillers                                 45,510         7,977      176,611       12,711           358,651            44,619
Decaps                                       0        40,744            0      182,281                 0           345,257
Decap area (um2)                           0.0     499,497.1          0.0  2,284,790.5               0.0       4,282,778.9
Macros and slices                            3             3            8            8                20                20
================================ ============= ============= ============ ============ ================= =================

The plan's 76,000 cells counted logic only. Placed in release 1.1, the
logic, registers and clock gates of the core number 75,159 (slice 14,362,
top 17,711), and the other classes hold 25,592 cells, 4,116 of them spares.
A slice places 18,724 cells and the top 25,855. The decap cells cover
0.499 mm2 of a slice and 2.285 mm2 of the top, so the fillers that remain
are few. The top's logic rebuilt by timing repair rose from 107 to 1,070
cells, because its setup repair on routed wires now works to a margin of
0.4 ns (section 8 of run record 14).

Each cell falls into exactly one class, by its name or master and, for the
cells that the router inserts, by the name that the router gives it. The
rules are listed below. A cell named as a spare is counted as one before any
other rule applies, so the islands' flip-flops and tie cells are counted
neither as flip-flops nor as tie cells. A cell outside every class or in two
stops the script, as does a total that differs from the layout's component
count less fillers, decaps and macros.

================================ ==========================================================
Class                            Rule
================================ ==========================================================
Spare cells                      every cell named ``spare_*``, the islands' tie cells
                                 included
Flip-flops (scan)                flip-flop masters, every one a scan flop after the swap
Clock gates                      ``sg13g2_slgcp_1``
Tie cells                        ``sg13g2_tiehi`` and ``sg13g2_tielo``
Antenna diodes                   LEF class CORE ANTENNACELL
Clock tree buffers and inverters ``clkbuf_*``, and the trunk's ``clock_root``, ``clock_top``,
                                 ``clock_trunk_*`` and ``clock_branch_*``
Repair buffers                   buffers, inverters and delay cells named ``input*``,
                                 ``output*``, ``max_length*``, ``wire*``, ``load_slew*``,
                                 ``max_cap*``, ``fanout*``, ``rebuffer*`` or ``split*``
Hold buffers                     buffers and delay cells named ``hold*``
Logic rebuilt by timing repair   gates named ``remap*`` or ``clone*``
Logic                            every other cell that the router did not insert
Decaps                           ``sg13g2_decap_*`` (LEF class CORE SPACER), counted with
                                 their area, not among the placed cells
Fillers                          every other cell of LEF class CORE SPACER, not counted
================================ ==========================================================

The kit's scan flop has an active-low reset, so every register without a
reset has its reset pin tied high. In release 1.0 (run R1) the router gave
each such pin in the top a tie cell of its own (3,404 cells), and in the slice one tie
cell drove 2,781 pins through a tree of 509 repair buffers. In release 1.1
no constant net carries a buffer, and each tie cell drives at most 8 pins.
Tie cells also hold the SRAMs' test, mask and delay pins and the next-tone
inputs of slice 3. The tie cells outside the islands are counted below by
their first load.

====================================== ============= ============= ============ ============
Tied pins                              pna_slice 1.0 pna_slice 1.1 pna_core 1.0 pna_core 1.1
====================================== ============= ============= ============ ============
Logic inputs                                       1            11            3            2
Reset pins of flip-flops without reset             5           605        3,404        1,180
SRAM test, mask and delay pins                   429            87          872          217
Slice inputs                                       0             0           65           11
====================================== ============= ============= ============ ============

11.4 Repair and hold buffers
----------------------------

Each repair and hold buffer is traced back through any chain of such
buffers to the cell or port that drives it, and forward to the pins that it
feeds. Its net is counted in the first row of the tables below whose rule
it meets, and its kind follows from the router's name for it.
``make cell-classes`` also lists every buffer with its place, its driver and
its first load. The counts below are those of release 1.1 (run R5).

In the slice, scan enable and test mode reach their pins through 674
buffers and the reset through 134. Constant nets carry none, where release
1.0 had 509 on the tied-high reset pins (run R1). Most rebuffer cells (1,443) are put
in by timing-driven global placement, which keeps its buffering. Each port
bit has a buffer of its own (222). Hold buffers sit on the SRAM inputs
(185), the output ports (54), scan chain links (76) and a few other paths.
The counts of the slice are given below.

========================= ==== ========= ================== ======== ==== =====
Nets served               Port Long wire Slew, load, fanout Rebuffer Hold Total
========================= ==== ========= ================== ======== ==== =====
Scan enable and test mode    1         0                 70      602    1   674
Resets                       0         0                 18      116    0   134
SRAM inputs                  0         0                  2      133  185   320
Input ports                150         0                  0        0    1   151
Output ports                71         0                  0        2   54   127
Scan chain links             0         0                  0        0   76    76
Logic between registers      0         0                259      590   28   877
Total                      222         0                349    1,443  345 2,359
========================= ==== ========= ================== ======== ==== =====

In the top, scan enable and test mode take 745 buffers, because scan enable
feeds 3,702 flops, 18 clock gates and the four slices. The SRAMs take 500
buffers on their inputs, 325 of them for hold, and 90 on their outputs. The
distribution wires, from the channelizer's output register along the spine
to the distribution registers of all four slices, take 304 buffers. The top's
ports take 357 buffers. Of the 401 buffers in the channels, 337 are on port
nets, because the sample stream runs in the west channel and APB in the
east. The counts of the top are given below.

=========================== ==== ========= ================== ======== ==== ===== ========== ========
Nets served                 Port Long wire Slew, load, fanout Rebuffer Hold Total In channel In spine
=========================== ==== ========= ================== ======== ==== ===== ========== ========
Scan enable and test mode      2         0                743        0    0   745         14      731
Resets                         2         3                111        8    0   124         15      109
SRAM inputs                    0         0                171        4  325   500          0      500
SRAM outputs                   0         0                 55       35    0    90          0       90
Slice inputs                   0         1                 56        8    0    65          0       65
Slice outputs                 16        11                 96       18    0   141         31      110
Channelizer to distribution    0         1                230       55   18   304          0      304
Input ports                  131         1                 33      102    0   267        256       11
Output ports                  45        34                 11        0    0    90         81        9
Scan chain links               0         0                  2        1  128   131          0      131
Logic between registers        0        40                431      417   75   963          4      959
Total                        196        91              1,939      648  546 3,420        401    3,019
=========================== ==== ========= ================== ======== ==== ===== ========== ========

``make hold-corners`` reads the hold slack at the output of every hold
buffer on the sign-off netlists and parasitics of both levels, at the slow
and fast corners in the func and shift modes, with the kit's cell library
and without the on-chip variation. On the sign-off runs of R5, and again
of R6, 890 of the 891 hold buffers have less slack at the fast corner, so the fast corner
sets hold wherever it was repaired, into the SRAMs and at the slice ports
as well. The least slack is 0.118 ns in the slice and 0.139 ns in the top
at the fast corner, against 0.388 and 0.343 ns at the slow corner. The
remaining buffer (``hold3614`` of the slice) is on scan enable, which both
modes hold constant, so no check reaches it. The same query on the layouts
of run R1 found all 994 hold buffers with less slack at the fast corner.

12. RTL freeze
==============

The RTL is frozen at commit a7d6a3b, after both levels' whole sign-off runs.
Coverage there is 99.5% of lines and 98.7% of branches at the top, and
99.4% and 98.7% at the slice. A later change to the RTL needs a reason from
a report, a review or a failing test, and is recorded in the runs folder.
The slice outline of section 11.2 (die 890.40 x 1,417.50 um, 1,262,137 um2)
joins the limits at this freeze. ECO 1 changes the RTL only through a patch
that is applied to a copy (section 13), so the frozen RTL stays as it is.

13. ECO 1 (release 1.2)
=======================

13.1 Change
-----------

ECO 1 changes two registers of the top's control unit, as listed below. The
slice, the ports and every other register are as in release 1.1, and no
register is added.

=========== ======================== ===================================== ==========================================
Register    Release 1.1              Release 1.2                           Reason
=========== ======================== ===================================== ==========================================
ID          0x504E4101               0x504E4102                            the metal revision is raised, so that
                                                                           software can tell the parts apart
IRQ_STATUS  kept by a CLEAR          zeroed by a CLEAR, with FRAME_COUNT   no interrupt from results that the clear
                                                                           discarded
=========== ======================== ===================================== ==========================================

The frozen RTL stays as it is. The RTL change and the testbench's change
are patches in ``eco/`` that make applies to a copy of the sources, ahead of
ECO 2's (section 15). The reference model holds neither register, so it and
its generated test cases are unchanged.

13.2 Build
----------

Releases 1.2 and 1.3 built ECO 1 in the metal and via layers alone, from
the spare cells of release 1.1's routed top (section 7.3), with a sign-off
configuration whose frozen check held the base layers, pins, outline and
clock tree to release 1.1's (``signoff/pna_core_eco1.toml``). From release
1.4 the top of both grades is synthesized from the patched RTL and laid out
anew (section 15), so that build is no longer made. Its stage
(``flow/pna_core/eco1.tcl``), its make include (``mk/eco_layout.mk``) and
its configurations stay in the tree, outside the build and CI, and run at
commit 5cb12fe, which also builds release 1.1's top from the frozen RTL.

14. 135 MHz speed grade
=======================

14.1 Grade
----------

The 135 MHz grade is the same design built for a ``clk`` period of
7.407 ns in func mode. Its function is that of release 1.4. The slice's RTL
and the top's RTL with the changes of ECO 1 and ECO 2 (sections 13 and 15)
are synthesized again, and both levels are laid out anew. Every other figure of section 2 holds:
``pclk`` at 20 ns, scan shift at 40 ns on both clocks, the uncertainties,
the derates, the corners and the top's port budgets. The grade has sign-off
configurations of its own (``signoff/pna_slice_135.toml`` and
``signoff/pna_core_135.toml``), and ``make GRADE=135`` builds it in folders
of its own.

The items that differ between the grades are listed below.

============================== ============================== ==============================
Item                           117.5 MHz (release 1.4)        135 MHz
============================== ============================== ==============================
``clk`` period in func         8.51 ns                        7.407 ns
Top netlist                    synthesized, ECO 1 and ECO 2   synthesized, ECO 1 and ECO 2
Slice core                     derived at 56% (section 11.2)  kept from the 117.5 MHz slice
Slice pins                     placed by group                placed anew in the same groups
SRAM clocks in the slice       balanced to capture flops      0.3 ns ahead of capture flops
Scan port budget in func       1.702 ns                       1.481 ns
Top outline, pins, taps, trunk as release 1.1                 as release 1.1
``test_mode`` in the layout    free                           held at 0
ID register                    0x504E4102                     0x504E4102
============================== ============================== ==============================

Both grades read the same ID, so software cannot tell them apart.

14.2 Slice
----------

The slice keeps the core of the 117.5 MHz slice, 880.80 x 1,409.94 um, so
that both grades have the same outline and the top keeps its floorplan.
Synthesis at 7.407 ns gives 285,382 um2 of cells, 1,499 um2 more than at
8.51 ns, and a core derived from it at 56% would be 881.76 x 1,413.72 um.
Its die of 1,266,872 um2 would exceed the specification's 1,262,200 um2. On
the kept core the cells, both allowances and the SRAMs come to 56.1% of the
core.

Each port keeps the outside budget of 4.0 ns, since the top's register and
the wire from the spine do not scale with the clock. The slice keeps
7.407 - 0.25 - 4.0 = 3.157 ns for its own wire and register.

The read of the 512x64 accumulator store takes 6.481 ns from its clock pin
at the slow corner, and 6.806 ns with the late derate. A capture flop
(sg13g2_sdfrbpq_1) needs 0.328 ns of setup. With the SRAM clock balanced to
its capture flops, as in the 117.5 MHz slice, the read leaves::

    7.407 - 0.25 - 6.806 - 0.328 = 0.023 ns

The SRAM inputs had over 2 ns of setup to spare in the same layout, so the
clock tree stage moves each SRAM clock pin up its own branch of the tree to
the level that reaches it about 0.3 ns earlier. It takes the nearest net of
that level that is under the fanout limit of 8, and removes a leaf buffer
that is left without a load. The stage fails where a pin misses its lead by
more than the tree's skew limit of 0.15 ns. An earlier SRAM clock also
gives the SRAM inputs more hold margin. It takes the same time from the
hold margin of the read data at the capture flops, where the fastest read
takes 2.34 ns at the fast corner.

14.3 Top
--------

The top of the grade keeps release 1.1's floorplan, pin table, power grid,
taps and clock trunk, so its abstract has the pins and outline of the
117.5 MHz top. Its netlist is synthesized from the patched RTL against the
135 MHz slice's timing view of the kit's cell library 0.1.4, which its
layout reads too.

The layout's own constraints hold ``test_mode`` at 0. The port only
selects the bypass of the two reset synchronizers and holds its value in
either mode. Left free, its path from the 1.48 ns scan budget through the
reset tree to the slice pins missed 7.407 ns by 0.013 ns after hold repair,
a path that neither mode has. The sign-off constraints hold it in each
mode, as in the 117.5 MHz part. Since the port is under case analysis, the
repair stage gives it an input buffer of its own, which ``buffer_ports``
leaves out.

14.4 Figures
------------

The figures of both grades from the whole sign-off runs of run R9 are
listed below. R9 built the slices of both grades byte for byte as release
1.3 did, and the tops of release 1.4 anew (section 15). Slack is at the
slow corner for setup and at the fast corner for hold.

============================== ============== ============== ============== ==============
Figure                         Slice, 117.5   Slice, 135     Top, 117.5     Top, 135
============================== ============== ============== ============== ==============
Synthesized cells              14,822         15,042         17,551         17,764
Placed cells                   18,724         18,753         25,997         25,496
Cell area                      374,788 um2    374,699 um2    451,495 um2    452,041 um2
Setup slack                    +1.059 ns      +0.301 ns      +0.725 ns      +0.587 ns
Hold slack                     +0.082 ns      +0.064 ns      +0.035 ns      +0.062 ns
Power, typical                 16.73 mW       18.97 mW       111.52 mW      127.16 mW
============================== ============== ============== ============== ==============

14.5 Power integrity
--------------------

The figures of this section come from run R9 (``make reports-fast`` and
``make report-grades`` of both grades). At 135 MHz the workload draws
127.16 mW at the typical corner and 158.14 mW at the fast one, 14% above
the 117.5 MHz top's 111.52 and 138.76 mW, close to the ratio of the clocks
(1.149). At 1.25 times that current, both levels' static drops added come
to 0.953% of VDD and 0.701% of VSS at the typical corner and 0.964% and
0.710% at the fast one, against 2% a rail (0.829%, 0.648%, 0.839% and
0.655% at 117.5 MHz). The worst electromigration figures are 34.9% of the
derated limit (60% of the technology LEF's DC limit) in the slice's Metal1
and 49.7% in the top's Metal1, both at the fast corner, where a figure may
reach 100%. In the 117.5 MHz top the worst is 61.4%.

Both tops' worst Metal1 figures lie on the VSS rail at y = 1,504.44 um near
the die centre, where the clock buffers at the trunk's end and the top
tree's first stages draw their current. In the 117.5 MHz top it lies at
x = 1,544.5 to 1,548.2 um, on the rail's full width of 0.44 um. In the
135 MHz top it lies at x = 1,491.8 to 1,496.3 um, on pieces that the drop
analysis takes as 0.26 um wide, as the pieces of release 1.3's 135 MHz top
were (0.28 um on a 0.44 um rail). Neither spot was traced further in
release 1.4.

The slice's worst drop has the cause of section 9.2. In run R8's run of
the 135 MHz slice, whose layout R9 built byte for byte,
``scripts/rail_slivers.py`` finds a slice of the rail model 0.005 um wide
at x = 514.265 um on the VDD rail at y = 680.40 um, between
``DECAP_179_1061`` and a flop of the transform. It puts 38.3 ohm in series
with the rail, and its 15.32 uA drops 0.586 mV of the 0.811 mV reported
near it, at (496.6, 679.8) um.

The clock at which each figure would reach its limit is estimated by
``make report-grades`` from the figures measured at 135 MHz, each taken to
grow in proportion to the clock:

================================ ============ ======= ===================
Figure at the fast corner        At 135 MHz   Limit   Clock at the limit
================================ ============ ======= ===================
EM, slice, Metal1                34.9%        100%    about 387 MHz
EM, top, Metal1                  49.7%        100%    about 272 MHz
IR drop, both levels, VDD        0.964%       2%      about 280 MHz
================================ ============ ======= ===================

At 117.5 MHz the same estimate gives about 307 MHz for the slice's EM
(38.3%), 191 MHz for the top's (61.4%) and 280 MHz for the drop (0.839%).

These are estimates. Leakage does not grow with the clock, so the true
clocks lie somewhat higher, and the estimate keeps the layout, the
workload and its activity in each cycle. The supply network thus leaves
room well beyond the clock that timing allows, which the slice's setup
slack of 0.301 ns at 7.407 ns puts near 140 MHz.

15. ECO 2 (release 1.4)
=======================

15.1 Change
-----------

ECO 2 gives slice 3 a next-tone beat. The distribution sends it a beat with
zero data in the slot of tone 28, the first dropped bin, from a register of
its own, so that slice 3's frames close at their eighth beat as the other
slices' do (sections 4.6 and 5.1). The change is listed below. The slice,
the ports and the registers are as in release 1.3.

================== ================================== ==================================
Item               Release 1.3                        Release 1.4
================== ================================== ==================================
Slice 3 next tone  ``nxt_valid`` and ``nxt_data``     a beat in the slot of tone 28 from
                   tied to zero                       a register, ``nxt_data`` zero
Slice 3 frame      closes at the next valid frame's   closes at its eighth beat
                   strobe
Last fill before   never transformed by slice 3, no   transformed, IRQ_STATUS bit 3 set
the stream stops   IRQ_STATUS bit 3                   8,009 cycles after FRAME_TOGGLE
Slice 3's offset   one channelizer frame after the    with slice 2's (section 6.5)
frame event        other slices'
================== ================================== ==================================

The beat's phase is the same in every frame, so its unwrapped phase and
slice 3's store words for local tone 7 are zero, as before. The results of
every slice and the reference model are unchanged, and only the timing of
slice 3's events moves. The ID stays 0x504E4102, since the change is laid
out anew and not drawn in metal alone (section 6.5), so software cannot
tell release 1.4 from releases 1.2 and 1.3 by the ID.

15.2 Build
----------

The RTL change (``eco/eco2_rtl.patch``) and the testbench's test
``eco2_fill_end`` (``eco/eco2_tb.patch``) are patches that make applies
after ECO 1's to a copy of the frozen sources in ``build/eco2/src``. The
test streams samples up to the last one of a fill and stops, then requires
all four frame bits of IRQ_STATUS within 8,192 cycles of that frame's
FRAME_TOGGLE change and compares slice 3's 448 words with the model.
``make eco2-bench-base`` runs the patched testbench on ECO 1's RTL, where
exactly the test's two checks must fail.

The top of both grades is synthesized from the patched copy and laid out
anew by the flow of release 1.3, with release 1.1's floorplan, pin table,
power grid, taps and clock trunk. The 117.5 MHz top now reads the slice's
hand-off views in its flow, as the 135 MHz top does. The slice is not
touched, and both grades' slices rebuild byte for byte.

15.3 Figures
------------

The tops of release 1.4 are listed below against those of release 1.3
(run R8), from the whole sign-off runs of run R9. Release 1.3's 117.5 MHz
top was release 1.1's layout with ECO 1 drawn in metal. The layouts of
release 1.4 differ throughout, so their worst paths lie elsewhere: setup at
117.5 MHz ends in the filter's multipliers.

============================== ============== ============== ============== ==============
Figure                         117.5, 1.3     117.5, 1.4     135, 1.3       135, 1.4
============================== ============== ============== ============== ==============
Synthesized cells              17,612         17,551         17,777         17,764
Placed cells                   25,855         25,997         25,759         25,496
Cell area                      449,857 um2    451,495 um2    451,539 um2    452,041 um2
Setup slack                    +0.909 ns      +0.725 ns      +0.682 ns      +0.587 ns
Hold slack                     +0.025 ns      +0.035 ns      +0.013 ns      +0.062 ns
Power, typical                 111.22 mW      111.52 mW      126.79 mW      127.16 mW
============================== ============== ============== ============== ==============

