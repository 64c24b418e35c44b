=====================================
Athenry NPU convolution subsystem
=====================================

The subsystem computes 3x3, stride-1 convolutions of 8-bit feature maps as
Winograd F(4,3). A host on a USB FIFO loads feature maps, transformed weights
and requantization parameters into a 32-bit SDR SDRAM, writes a layer
descriptor into the register block and starts the layer. The engine reads
6x6 input tiles from on-chip feature banks, transforms them, multiplies them
element by element with the offline-transformed weights in three lanes of 36
multipliers, accumulates over the input channels, transforms the sums back to
4x4 output tiles, divides them exactly, requantizes them to 8 bits and writes
them to SDRAM.

The RTL is written for silicon. SRAM macros, clock-gating cells and the clock
divider are reached only through wrappers, which have an FPGA version and a
behavioral version with the same ports. The FPGA image adds the PLL, the I/O
cells and the pin constraints on an LFE5U-85F, speed grade 7, in the CABGA554
package.

Arithmetic
==========

The transform matrices are those of Lavin and Gray for F(4,3). The kernel
transform uses 24G, the smallest integer multiple of G, so the transformed
weight V' = (24G) g (24G)^T is an integer and the output transform gives 576
times the direct convolution.

.. code-block:: text

   BT = [ 4  0 -5  0  1  0 ]    24G = [  6  0  0 ]    AT = [ 1  1  1  1  1  0 ]
        [ 0 -4 -4  1  1  0 ]          [ -4 -4 -4 ]         [ 0  1 -1  2 -2  0 ]
        [ 0  4 -4 -1  1  0 ]          [ -4  4 -4 ]         [ 0  1  1  4  4  0 ]
        [ 0 -2 -1  2  1  0 ]          [  1  2  4 ]         [ 0  1 -1  8 -8  1 ]
        [ 0  2 -1 -2  1  0 ]          [  1 -2  4 ]
        [ 0  4  0 -5  0  1 ]          [  0  0 24 ]

.. list-table:: Value ranges
   :header-rows: 1

   * - Quantity
     - Format
     - Bound
   * - activation d, weight g
     - signed 8 bit
     - -128 to 127
   * - transformed input U = BT d B
     - signed 16 bit
     - abs(U) <= 12,768, reached at position (1,1)
   * - transformed weight V'
     - signed 18 bit
     - abs(V') <= 73,728, reached at position (5,5)
   * - product U V'
     - signed 34 bit
     - abs <= 940,032,000, reached only at position (5,5)
   * - accumulator Y over channels
     - signed 40 bit
     - abs <= 512 x 940,032,000 = 481,296,384,000 < 2^39
   * - output transform S = AT Y A
     - 40 bit, modulo 2^40
     - true value is 576 times the convolution, abs < 2^36
   * - convolution result
     - signed 28 bit
     - abs <= 512 x 9 x 128 x 128 = 75,497,472
   * - requantized output
     - signed 8 bit
     - saturated

Each bound is the exact maximum over all 8-bit inputs, taken position by
position, and the model's tests reach every one of them.

The output transform is computed modulo 2^40 with additions, subtractions and
shifts only, so its low 40 bits are exact. The division by 576 is an
arithmetic shift right by 6, which is exact because 64 divides S, followed by
a multiplication modulo 2^32 with 0x38E38E39, the inverse of 9 modulo 2^32.
The inverse is (1 - 8)(1 + 64)(1 + 4096)(1 + 2^24) modulo 2^32, so the
multiplication is four shift-and-add stages. The low 32 bits of the product,
read as a signed number, are the convolution result.

Requantization uses the output channel's bias b (signed 32 bit), scale m
(unsigned 16 bit) and shift k (0 to 47)::

   a = conv + b                       (signed 34 bit, exact)
   p = a * m                          (signed 50 bit, exact)
   r = (p + 2^(k-1)) >> k             (arithmetic shift; no rounding term when k = 0)
   out = min(127, max(-128, r))

Tiling and padding
==================

A layer has an input of H rows and W columns with C_in channels, and C_out
output channels. The padding mask has one bit per edge (top, bottom, left,
right). Each set bit adds one zero row or column on that edge, so

* OH = H + top + bottom - 2 and OW = W + left + right - 2,
* output pixel (y, x) uses input rows y - top to y - top + 2 and columns
  x - left to x - left + 2,
* input positions outside the image read as zero.

Output tiles abut on a 4-pixel grid. Tile (ty, tx) covers output rows 4ty to
4ty + 3 and columns 4tx to 4tx + 3, and reads the 6x6 input window whose top
left corner is (4ty - top, 4tx - left). There are TY = ceil(OH / 4) tile rows
and TX = ceil(OW / 4) tile columns. Every tile computes all 16 positions. The
output DMA writes only positions with y < OH and x < OW.

Processing order
================

Output channels are processed in groups of three, one channel per lane. Group
g holds output channels 3g, 3g + 1 and 3g + 2, and a lane whose channel is at
or above C_out is inactive. There are G = ceil(C_out / 3) groups. The
descriptor's groups per pass P sets the passes: pass p holds groups pP to
min(G, (p + 1)P) - 1, and there are ceil(G / P) passes.

A non-zero block width BW (a multiple of 4) splits the output columns into
column blocks of BW columns, the last one narrower. Block b covers output
columns b BW to min(OW, (b + 1) BW) - 1 and reads input columns b BW - left
to b BW - left + BW + 1, clipped to the image. A block width of zero, or one
of at least OW, gives a single block.

The engine runs this loop nest, and every stream of events below (taps,
tiles, DMA requests) follows its order:

.. code-block:: text

   for pass p
     for column block b
       for tile row ty
         for tile column tx in block b
           fetch and transform channels 0 .. C_in - 1
           for group g in pass p
             for channel c in 0 .. C_in - 1
               Y[lane] += U[c] * V'[g, lane, c]
             output transform, divide, requantize, store

Feature banks
=============

The feature banks are 16 banks of 2,048 words of 16 bits. A word holds one
channel pair (channels 2q and 2q + 1, even channel in bits 7:0) of one pixel.
The banks hold a ring of row slots. With Q = ceil(ceil(C_in / 2) / 16) and
the block input width WB (W for a single block, min(W, BW + 2) otherwise),

* a row slot takes row_words = 4 ceil(WB / 4) Q words in every bank,
* there are R = min(256, floor(2048 / row_words)) row slots,
* pair q of the pixel in input row r and block column c (counted from the
  block's first input column) is in bank (4 (r mod 4) + (c mod 4) + q) mod 16
  at address s row_words + 4 Q floor(c / 4) + 4 floor(q / 16) + (c mod 4),
  where s is the row's slot.

A 6x6 window of one pair therefore meets each bank at most four times. The
fetch reads window columns 0 to 3 in its first cycle and columns 4 and 5 in
its second, rows 0 to 3 on port A and rows 4 and 5 on port B, so every bank
port serves at most one read per cycle. DMA writes use port B and win over
the fetch, which then repeats the cycle.

The fetch reads the input DMA's state from flops. The DMA decodes the banks
that it writes in the next cycle into a mask as its write stage loads, and
the fetch repeats a read when that mask meets the read's port B banks. The
DMA also gives the loaded row count of the next cycle, and the fetch
registers its comparison with the tile's last row. The fetch's loop flags
(last pair, tile, row, block and pass), the last row of the next tile row,
the rows released there and the window row that continues the ring at a
block end are registered comparisons as well. None of this moves a cycle of
the timing that Counter timing gives. The unit testbench checks in every
cycle that the mask equals the decode of the write stage, in every read
cycle that the flags and counts equal their comparisons, and in every
waiting cycle that the registered row comparison equals the comparison of
the loaded row count.

Rows are loaded in the order of the loop nest, every input row of the block
once per pass and block, into slots 0, 1, ..., R - 1, 0, ... in turn. The
fetch releases a row once no later tile of the same pass and block needs it,
and the input DMA loads a row only into a released slot. When the whole map
fits (one block and H <= R), rows are loaded in the first pass only and stay,
with row r in slot r.

Weight buffer and slot ring
===========================

The weight buffer holds 512 words per lane. A word is one (output channel,
input channel) pair of V', 36 values of 18 bits. A slot holds one group for
every input channel, C_in words per lane, so there are S = min(64,
floor(512 / C_in)) slots. Group g goes to slot g mod S, input channel c to
word (g mod S) C_in + c. Groups are loaded in increasing order. Group g is
loaded only after group g - S has been used by the last tile of its pass, and
the lanes start a group only when it is loaded. The requantization
parameters of a group are loaded with it.

F(2,3) mode
===========

A layer can run as Winograd F(2,3) instead of F(4,3), chosen by the F(2,3)
bit of the MODE register. The mode pays on small maps with many channels,
whose time is set by the weight traffic (see Throughput budgets). It uses the
same feature banks, input transforms, tile buffer, weight buffer, lanes and
output units, and F(4,3) layers are computed exactly as without it.

.. code-block:: text

   BT = [ 1  0 -1  0 ]    2G = [ 2  0  0 ]    AT = [ 1  1  1  0 ]
        [ 0  1  1  0 ]         [ 1  1  1 ]         [ 0  1 -1 -1 ]
        [ 0 -1  1  0 ]         [ 1 -1  1 ]
        [ 0  1  0 -1 ]         [ 0  0  2 ]

An engine tile is a 4x4 input window d whose top left corner is (2ty - top,
2tx - left), with an output block of 2x2 pixels. Blocks abut, the last row
and column of blocks are clipped, and there are TY = ceil(OH / 2) tile rows
and TX = ceil(OW / 2) tile columns. A column block of BW columns holds BW / 2
tile columns.

The 4x4 window is transformed by the F(4,3) adder network. The fetch spreads
it over the 6x6 input of the transform with the row and column order
(0, 1, 2, 1, 2, 3), so the transform input is X[r][s] = d[p(r)][p(s)] with
p = (0, 1, 2, 1, 2, 3). Rows 0, 1, 2 and 5 of BT (F(4,3)) applied to that
order are the rows of BT (F(2,3)) times 4, -3, -3 and -1, and rows 3 and 4
give zero. The transform output therefore holds

   U[P(i)][P(j)] = s(i) s(j) U2[i][j],  with P = (0, 1, 2, 5) and s = (4, -3, -3, -1),

where U2 = BT d B is the F(2,3) transform, and zero in rows and columns 3
and 4. The weights are transformed offline as V2 = (2G) g (2G)^T and packed
with each slot's scale divided out:

   V'[i][j] = V2[i][j] x 144 t(i) t(j) / (s(i) s(j)),  with t = (1, 1, 1, -1).

Every quotient is an integer (144 is the least common multiple of the
products s(i) s(j)), and abs(V') <= 73,728, reached at i = j = 3. A product
U V' is 144 t(i) t(j) U2 V2, so the sum Y over the input channels is 144
t(i) t(j) times the F(2,3) sum. The output unit applies AT (F(4,3)) to
positions P of a row or column with positions 3 and 4 zero, and its rows 0
and 3 there are the rows of AT (F(2,3)) with the sign t on position 5. The
output transform is then 144 x 4 = 576 times the direct convolution, the same
factor as in F(4,3), and the exact division by 576 and the requantization
follow unchanged. The bounds of the F(4,3) value ranges hold: abs(U) <= 16 x
512, abs(U V') <= 144 x 512 x 1,152, and the sum over 512 channels stays
below 2^36.

Group g holds output channels 6g to 6g + 5. Lane l of the group takes
channels 6g + 2l (its first channel, half 0) and 6g + 2l + 1 (its second
channel, half 1), so G = ceil(C_out / 6). A lane whose first channel is at or
above C_out is inactive. A lane whose second channel is at or above C_out has
zero weights and zero requantization parameters in half 1, so every value of
that half is zero.

The lane word carries the tile twice. Half 0 is the 16 values at positions
(P(i), P(j)), as the transform writes them. The tile buffer's write port
copies them into the 16 slots of half 1 below, and the four slots (3, 4),
(3, 5), (4, 4) and (4, 5) stay zero. The V' of the lane's first channel goes
in the slots of half 0 and that of its second channel in the slots of half
1, so the sums of half 1 are those of the second channel in the same layout.

.. list-table:: Slots of half 1, as (row, column) of the 6x6 word
   :header-rows: 1

   * - Value (i, j)
     - j = 0
     - j = 1
     - j = 2
     - j = 3
   * - i = 0
     - (3, 0)
     - (3, 1)
     - (0, 3)
     - (0, 4)
   * - i = 1
     - (1, 3)
     - (1, 4)
     - (3, 2)
     - (3, 3)
   * - i = 2
     - (4, 0)
     - (4, 1)
     - (2, 3)
     - (2, 4)
   * - i = 3
     - (5, 3)
     - (5, 4)
     - (4, 2)
     - (4, 3)

A slot (r, c) of the word is element 6r + c, as in F(4,3). The output unit
reads the lane's holding register at ten fixed elements only. It gathers the
columns of the word, or in F(2,3) of one half, in six column cycles, and in
each of them the register turns every row by one place, element 6r + c
taking element 6r + (c + 1) mod 6. In column cycle n element 6r therefore
holds column n of row r, and after the sixth cycle the register is back in
place for half 1. F(4,3) and half 0 take column n from the elements 6r in
cycle n. Half 1 is placed so that its column j, which the row transform
takes at position P(j), comes in cycle j from fixed elements. Positions 0
and 2 of the column take elements 18 and 24 (rows 3 and 4) in cycles 0 and 1
and elements 1 and 13 in cycles 2 and 3, and positions 1 and 5 take elements
9 and 33 in cycles 0 and 1 and elements 18 and 24 in cycles 2 and 3. Cycles 4
and 5 of half 1 give the zeros at positions 3 and 4.

Processing follows the loop nest of F(4,3), with 2x2 output blocks and
groups of six channels. The output unit transforms half 0 and then half 1,
divides and requantizes each with its own channel's parameters, and the
output DMA writes each pixel of the block as a run of up to six channels per
group. The feature banks keep their layout. A 4x4 window meets every bank
exactly once, so the fetch reads the window of one channel pair in a single
cycle on port A, and DMA writes on port B never repeat a read. A tile row
needs a strip of 4 input rows, so the STRIP check takes R below 4.

The parameter store holds two entries per lane and slot. The first holds the
parameters of the lane's channel, or in F(2,3) of its first channel, and the
second those of its second channel in F(2,3). The weight DMA writes zeros into
the second entry of a lane whose second channel is at or above C_out. A
pixel's run can pass 32 beats in F(2,3), because a pass can hold up to 64
groups of six channels. Such a run is written as a burst of its first 32
beats and a burst of the rest, each charged with its own bytes.

SDRAM layouts
=============

The SDRAM has 64 MB, 4 banks of 8,192 rows of 512 32-bit columns. Byte
address bits 10:2 are the column, bits 12:11 the bank and bits 25:13 the
row. All values are little-endian.

.. list-table:: Memory layouts
   :header-rows: 1

   * - Region
     - Address of an element
     - Notes
   * - input feature map
     - in_base + r in_pitch + x Cp_in + c
     - Cp_in is C_in rounded up to even; the padding byte is read and ignored
   * - output feature map
     - out_base + y out_pitch + x Cp_out + o
     - Cp_out is C_out rounded up to even; the padding byte is never written
   * - transformed weights
     - weight_base + 243 C_in g + 81 (n_g c + l)
     - 81 bytes per (input channel, output channel), see below
   * - requantization parameters
     - param_base + 8 o
     - 8 bytes per output channel

The weights are stored group by group. Group g starts at byte 243 C_in g and
holds, for each input channel c in turn, one 81-byte record for each active
lane l of the group, so record (g, c, l) is at weight_base + 243 C_in g +
81 (n_g c + l), where n_g is the number of active lanes of group g (3, except
in the last group). The record holds V'[i][j] for output channel 3g + l and
input channel c as 36 signed 18-bit values in a little-endian bit stream:
value k = 6i + j takes bits 18k to 18k + 17, and byte n holds bits 8n to
8n + 7. The layer's weights take 81 C_in C_out bytes.

In F(2,3) the same addresses hold one record for each active lane, with n_g
the active lanes of group g (lane l is active when 6g + 2l < C_out). The
record holds the V' of the lane's first channel 6g + 2l in the slots of half
0 and of its second channel in the slots of half 1, zero when that channel is
at or above C_out, and zero in the four unused slots. The layer's weights take
81 C_in ceil(C_out / 2) bytes. Parameter records are the same, and a group
loads those of its channels 6g to min(6g + 6, C_out) - 1.

A parameter record holds the bias (bytes 0 to 3, signed), the scale (bytes 4
and 5, unsigned), the shift (byte 6, 0 to 47) and a reserved byte.

SDRAM interface
===============

The controller drives a 32-bit SDR SDRAM of 4 banks, 8,192 rows and 512
columns at 100 MHz with CAS latency 3 and burst length 1. The two 32-bit
words of a beat are read or written on consecutive cycles, so a burst in an
open row moves a word on every cycle. No command is decided in the cycle
after a command, which carries only the upper word of a beat, so a write beat
with one half masked takes two cycles and a beat with no byte enabled is
skipped in two. The figures below are assumed for a -7 speed grade part and
are the ones the testbench's SDRAM model checks.

.. list-table:: SDRAM timing, in 10 ns cycles (assumed figures)
   :header-rows: 1

   * - Parameter
     - Cycles
   * - tRCD, activate to read or write
     - 2
   * - tRP, precharge to activate
     - 2
   * - tRAS, activate to precharge, minimum
     - 5
   * - tRC, activate to activate in one bank, and refresh to any command
     - 7
   * - tRRD, activate to activate in different banks
     - 2
   * - tWR, last write data to precharge
     - 2
   * - tMRD, mode register load to any command
     - 2
   * - refresh interval, at most
     - 780
   * - power-up wait with CKE high and NOP, at least
     - 10,000

Initialization is the power-up wait, a precharge of all banks, eight
auto-refresh commands and a mode register load (CAS latency 3, burst length
1, sequential). Every row is closed before a refresh.

Commands, address and write data leave registers clocked by the rising edge
of the 100 MHz clock. The SDRAM clock is a second PLL output of the same
frequency, 2.708 ns late, inverted in an output DDR cell, so the SDRAM samples
them half a cycle and 2.708 ns later. Read data is captured in the I/O cells
on the rising edge of the 100 MHz clock four cycles after the read command
left its register, and enters the controller on the next rising edge. The
subsystem input sdram_dq_in is the output of that capture register, so in
silicon as in the FPGA image it must come from a register that captures DQ
on the rising edge of clk_sdram four cycles after the read command left its
register.

Bridge channels
===============

Four DMA channels share the SDRAM through the speed bridge: input (0),
weights (1), output (2) and host (3). The bridge sits with the SDRAM
controller at the left edge of the die and the channels away from it, so
each channel sends its requests and write beats to the bridge through
boundary links (see Unit boundaries) and receives read data and
completions through registers. A channel port in the core domain carries
requests, write data, read data and completions.

.. list-table:: Bridge channel port
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - request_valid, request_ready
     - to the request link, from it
     - handshake of one burst request
   * - request.write
     - to the request link
     - burst direction
   * - request.address
     - to the request link
     - byte address, a multiple of 8
   * - request.beats
     - to the request link
     - number of 64-bit beats minus one, at most 31 (256 bytes)
   * - request.bytes
     - to the request link
     - bytes charged to the limiter, 1 to 256
   * - write_valid, write_ready, write_data, write_mask
     - to the write link, from it
     - write beats, byte 0 in bits 7:0, mask bit n enables byte n
   * - read_valid, read_data, read_last
     - from bridge
     - read beats, no back-pressure
   * - done_valid, done_error
     - from bridge
     - one completion per request, in request order
   * - link_clear
     - from bridge
     - the links toward the bridge are being cleared

A request is accepted when the channel's request link takes it, which the
link does in any cycle in which it holds a credit. The bridge grants the
request later, from the head of the link's buffer. A channel counts a burst
as requested from its acceptance, for its return-buffer room, its open
bursts and the beats it owes. A channel offers the beats of a write burst
after its request is accepted and in request order, on its write link, and
the beats wait at the bridge until the write is granted. A channel issues a
read request only when it can take every beat of the burst on consecutive
cycles.

The bridge drives read_valid, read_data, read_last, done_valid and
done_error from flops, and each channel registers them again where they
enter, so a channel sees a read beat or a completion one cycle after the
bridge's port shows it. A write is complete when the controller has issued
its last SDRAM write command. A read is complete with its last beat. A
burst cut short by an SDRAM soft reset completes with done_error set, and a
read burst so ended still delivers all its beats, as zeros. done_error is
high in every cycle that follows a cycle of the bridge's flush (see
Limiter), with or without a completion.

The bridge grants one request a cycle with fixed priority: output, input,
weights, host. The limiter is a token bucket in 1/16 byte units that gains the
LIMITER setting every core cycle and pays the bytes of each granted engine
request. An engine request is granted only when the bucket holds its bytes.
The bucket holds the longest burst of 256 bytes while no engine request waits
and up to 512 bytes while one waits, so a request held back by host beats,
credits or the command queue loses none of the setting. A layer whose engine
traffic asks for more than the setting therefore moves the setting, with or
without host traffic. The host channel is not metered and has the lowest
priority, so it uses what the limiter leaves. A setting of zero disables the
limiter.

The request links of the four channels and the write links of the output
and host channels end at the bridge's command and write-data FIFOs. While
the core side of either FIFO is in reset, the bridge holds link_clear high.
It clears the receiving ends of these links at once, and their sending ends
and the channels see it two cycles later. Every request and write beat in
the links is dropped, and the write in the bridge's issue stage takes no
further beat, so no word in them reaches the SDRAM after the reset. A
channel handles the clear as follows:

* it drops the write beats that it still owes from the first cycle in which
  it sees link_clear,
* it offers no request from the next cycle up to the first cycle after the
  clear in which done_error is low, and in that cycle ends every burst still
  open as a burst with an error,
* when a burst was open in a cycle in which it saw link_clear, it offers no
  further request until the layer is aborted or the next layer starts.

A clear that an SDRAM soft reset causes starts in the cycle in which the
bridge's SDRAM ready falls, and the bridge's flush begins one cycle later (see
Limiter). When
done_error is low after the clear, every burst that the bridge granted has
therefore completed, and the bursts still open were dropped in the links.
An SDRAM soft reset while SDRAM ready is still low after an earlier one
finds nothing granted since that one's flush, and a clear that a core soft
reset or power-on causes finds the channels in reset with the bridge. A
layer in which a channel had a burst open ends with code 0x0A, either from a
completion with an error or from the channel's own ending of its dropped
bursts. A channel with no burst open
goes on, and its next request waits at the bridge for SDRAM ready. The host
channel ends a dropped read by delivering its beats as zeros, and its
command ends with status 1.

The core side of each bridge FIFO stays in reset for at least 8 core cycles.
Every reset that reaches it (power-on, core soft reset, SDRAM soft reset) is
held for at least 4 register cycles, which are 8 core cycles. The core reset
takes effect at once and the SDRAM reset through the FIFO's two-stage
synchronizer, and the release passes that synchronizer too. The clear
therefore lasts longer than the 4 cycles that a boundary link needs.

Layer descriptor
================

The descriptor is written into shadow registers. A start copies the shadows
into the sequencer and checks them. The host can write the next descriptor
while a layer runs.

.. list-table:: Start checks, in order
   :header-rows: 1

   * - Code
     - Name
     - Refused when
   * - 0x01
     - SIZE
     - W, H, C_in or C_out is zero, or W or H is above 4,092, or above
       2,046 in F(2,3)
   * - 0x02
     - CHANNELS
     - C_in or C_out is above 512
   * - 0x03
     - GROUPS
     - groups per pass is zero or above S = min(64, floor(512 / C_in))
   * - 0x04
     - OUTPUT_EMPTY
     - OH or OW is below one
   * - 0x05
     - BLOCK
     - the block width is not a multiple of 4
   * - 0x06
     - STRIP
     - R is below 6 in F(4,3) or below 4 in F(2,3), so a tile row's strip
       does not fit the banks
   * - 0x07
     - ALIGNMENT
     - in_base, in_pitch, out_base, weight_base or param_base is not a
       multiple of 8
   * - 0x08
     - RESIDENCY
     - a resident flag does not match the residency record
   * - 0x09
     - BUSY
     - a layer is running; the running layer is not disturbed

Errors found while a layer runs end the layer with code 0x0A (MEMORY, a DMA
burst completed with an error) or 0x0B (ABORTED, the host wrote abort). A
refused or ended layer reports done with the error bit set and its code,
except a start refused with BUSY, which sets the error bit and the code but
not done, and the running layer's own result replaces them when it ends.

The residency record is set at the end of a layer that completes without
error. The input is held when the whole map fit (one block and H <= R), and
the record keeps in_base, in_pitch, W, H and C_in. The weights are held when
G <= S, and the record keeps weight_base, param_base, C_in, C_out and the
mode, so a weights-resident start in the other mode is refused. The input
record does not keep the mode, because the feature banks hold the same rows
in both modes. An
input-resident start must match the input record in every kept field, and a
weights-resident start the weights record. A core reset or power-on, an
abort, a refused start or an error clears the record. An SDRAM soft reset
clears it only through the error of a layer that it ends.

Register map
============

Registers are 32 bits wide at byte offsets. Unlisted offsets, and bits
outside a register's fields, read as zero and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - R
     - 0x41544E31
   * - 0x004
     - SCRATCH
     - RW
     - free for the host, reset 0
   * - 0x008
     - CONTROL
     - W
     - bit 0 start, 1 abort, 2 clear counters, 3 clear trace, 8 core soft
       reset, 9 SDRAM soft reset; bits act when written as one, and the
       register reads as zero
   * - 0x00C
     - STATUS
     - R
     - bit 0 busy, 1 done, 2 error, 3 core in reset, 4 SDRAM in reset,
       5 SDRAM ready, 15:8 error code, 31:16 completed host accesses
   * - 0x010
     - LIMITER
     - RW
     - 7:0 bytes per core cycle, unsigned 4.4 fixed point, reset 0x50
       (5.0), zero disables
   * - 0x014
     - RESIDENCY
     - R
     - bit 0 input held, bit 1 weights held
   * - 0x018
     - TRACE_STATUS
     - R
     - 15:0 records written, 31:16 events dropped
   * - 0x040
     - IN_BASE
     - RW
     - 25:0 input map byte address
   * - 0x044
     - IN_PITCH
     - RW
     - 25:0 input row pitch in bytes
   * - 0x048
     - OUT_BASE
     - RW
     - 25:0 output map byte address
   * - 0x04C
     - OUT_PITCH
     - RW
     - 25:0 output row pitch in bytes
   * - 0x050
     - WEIGHT_BASE
     - RW
     - 25:0 transformed weight byte address
   * - 0x054
     - PARAM_BASE
     - RW
     - 25:0 requantization parameter byte address
   * - 0x058
     - SIZE
     - RW
     - 11:0 W, 27:16 H
   * - 0x05C
     - CHANNELS
     - RW
     - 9:0 C_in, 25:16 C_out
   * - 0x060
     - MODE
     - RW
     - 3:0 padding mask (bit 0 top, 1 bottom, 2 left, 3 right), 14:8 groups
       per pass, 16 input resident, 17 weights resident, 18 F(2,3)
   * - 0x064
     - BLOCK
     - RW
     - 11:0 block width in output columns, 0 for one block
   * - 0x100
     - counters
     - R
     - see below
   * - 0x2000
     - trace window
     - R
     - record i at 0x2000 + 8i (low word) and 0x2004 + 8i (high word)

Done and error stay set until the next start. A start clears the counters.

.. list-table:: Counters, at 0x100 + 4 n
   :header-rows: 1

   * - n
     - Name
     - Counts, while the layer is busy
   * - 0
     - CYCLES
     - core cycles
   * - 1 to 3
     - LANE0_BUSY to LANE2_BUSY
     - cycles in which the lane computes products for an active channel
   * - 4, 5
     - TRANSFORM0_BUSY, TRANSFORM1_BUSY
     - channels transformed by unit 0 (even) and unit 1 (odd, real channels
       only)
   * - 6
     - TILES
     - (pass, tile) pairs whose last group has left the lanes
   * - 7
     - STALL_BANK
     - fetch cycles repeated because a DMA write took a port
   * - 8
     - STALL_WEIGHT
     - cycles in which the lanes wait for their group's slot to be loaded
   * - 9
     - STALL_TILE
     - cycles in which the slot is loaded and the lanes wait for a tile
   * - 10
     - STALL_OUTPUT
     - cycles in which the lanes wait for a holding register
   * - 11
     - STALL_DMA
     - cycles in which the fetch waits for an input row
   * - 12
     - STALL_LIMITER
     - cycles in which an engine request is held by the limiter alone

The lane counters obey CYCLES = LANE0_BUSY + STALL_WEIGHT + STALL_TILE +
STALL_OUTPUT + D, where D is the start-up and drain time of the layer.

Every event that the counters and the trace take from the engine leaves its
unit from a flop and enters the control block through a second flop, two
core cycles after the cycle in which it happened. The control block delays
its own side (the counting window, the clears, the sequencer's trace events
and the memory system's events) by the same two cycles, so the counts are
those of the layer's own cycles, and a trace timestamp is the core cycle in
which the event happened, with no offset. STATUS done is never read before
the counters hold their final values.

Host protocol
=============

The host reaches the device through a byte-wide synchronous USB FIFO (FT245
style, 60 MHz clock from the FIFO chip). Fields are little-endian.

In both directions the byte 0xA5 is an escape, which pairs with the byte
after it. The pair 0xA5 0x00 stands for a data byte 0xA5, and 0xA5 0x01 is
the session start. A second 0xA5 discards the first and begins a new pair,
so the session start of a new host is seen even when the host before it
stopped between the two bytes of a pair. Any other pair is ignored. The
device drops answer bytes only as whole encoded bytes, so every 0xA5 it
sends is followed by 0x00 or 0x01.

.. list-table:: Commands
   :header-rows: 1

   * - Command
     - Host sends
     - Device answers
   * - register write
     - 0x01, address (2 bytes), data (4 bytes)
     - 0x81
   * - register read
     - 0x02, address (2 bytes)
     - 0x82, data (4 bytes)
   * - SDRAM write
     - 0x03, address (4 bytes), beats minus one (2 bytes), 8 x beats data bytes
     - 0x83, status (1 byte)
   * - SDRAM read
     - 0x04, address (4 bytes), beats minus one (2 bytes)
     - 0x84, 8 x beats data bytes, status (1 byte)

SDRAM addresses are multiples of 8 and a command moves at most 512 beats
(4,096 bytes). The status byte is 0 when every burst completed and 1 when a
burst ended with an error. Unknown command bytes are dropped.

The device runs commands one at a time in arrival order. A command is not
taken until the one before it has completed: a register access when the
register block has answered, an SDRAM write when the controller has issued
its last burst or the write has ended with an error. A start written after
an SDRAM write therefore sees the written data. Every completed command adds
one to the host access count in STATUS.

The host channel requests an SDRAM write burst only when every beat of the
burst is in its own buffer in the core domain. A burst once accepted by the
host channel's request link is therefore written whole, even when its
request waits behind engine traffic while the usb domain is reset.

On a session start the device drops any partly received command and every
response not yet sent, and answers 0xA5 0x01. An access already handed to
the register block completes there and its response is dropped. A host
should begin every session with a session start and discard what it reads
before the answer.

The device side of the FIFO follows the FT245 synchronous mode. The device
drives its pins from the rising edge of the 60 MHz clock and samples RXF#,
TXE# and D on the rising edge of the subsystem input clk_usb_capture, which
falls between two edges of the usb clock. Silicon drives clk_usb_capture
with the usb clock inverted, so it samples on the falling edge. The FPGA
drives it from a second output of its USB PLL, because no single clock
edge half a period from the launch leaves both input and output setup the
margin that the timing budget in Board interface timing asks. RXF# and D
enter the port logic on the next rising edge of the usb clock.
The TXE# sample tells the port, before it chooses the next byte, whether the
chip takes the byte now on the pins. After a taken byte the port offers the
byte after it. The port offers a refused byte again on the next edge, or,
when RXF# is low, can turn to read first and then offers the refused byte as
the first byte of its next write. While it writes, the device therefore
gives a byte on every clock with TXE# low, and no TXE# pattern can drop,
repeat or reorder a byte.

.. list-table:: USB FIFO pins
   :header-rows: 1

   * - Pin
     - Direction
     - Meaning
   * - CLKOUT
     - in
     - 60 MHz clock from the FIFO chip
   * - D[7:0]
     - inout
     - data
   * - RXF#
     - in
     - low when the FIFO chip holds a byte for the device
   * - TXE#
     - in
     - low when the FIFO chip can take a byte from the device
   * - OE#
     - out
     - low to let the FIFO chip drive D, one cycle before RD#
   * - RD#
     - out
     - low to take a byte; a byte moves on every edge with RD# and RXF# low
   * - WR#
     - out
     - low to give a byte; a byte moves on every edge with WR# and TXE# low
   * - SIWU#
     - out
     - held high

Clocks and resets
=================

.. list-table:: Clock domains
   :header-rows: 1

   * - Domain
     - Frequency
     - Source
     - Reset
   * - core
     - 50 MHz
     - PLL
     - power-on, core soft reset
   * - register
     - 25 MHz
     - divide-by-two of core in silicon, PLL output in the FPGA
     - power-on
   * - sdram
     - 100 MHz
     - PLL
     - power-on, SDRAM soft reset
   * - usb
     - 60 MHz
     - FIFO chip, through a PLL locked to it in the FPGA
     - power-on, loss of the USB clock, USB clock not ready

Power-on reset is the board reset combined with PLL lock. The register
domain is synchronous to the core. The divider delivers the divided clock
and, in the core domain, a phase signal that is high in the core cycle
before each register clock edge. A core flop bound for the register domain
loads only in a phase cycle, and the core samples register-domain signals
only in a phase cycle, so these paths are single core cycles. In the FPGA the
phase is a register-domain toggle sampled by the core. The divider has its
own reset, from power-on only.

The values that the register domain reads from the core side (STATUS busy,
done, error and code, RESIDENCY, TRACE_STATUS, the counters and the trace)
pass the control block's read data flop, which loads only in a phase cycle.
The boundary registers of the signals behind them sit before that flop, so
their latency moves the values by whole core cycles and never off the phase.
SDRAM ready, the bridge's drained flag and the release flag of the core reset
tree are levels that reach the register domain through two-stage
synchronizers and need no phase.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its domain. The core reset then passes a tree of two register
levels, one branch per region, and every core flop leaves reset two core
cycles after the synchronizer (Clock and reset plan, Core reset tree). A
reset on either side of a dual-clock FIFO resets the whole FIFO. Each side
enters reset at once with its own domain's reset and, through a two-stage
synchronizer in its own clock, with the other side's, and it leaves reset two
of its own clock edges after both are released. A port is not ready while its
side is in reset (see Clock crossings).

The core soft reset is a request. The bridge stops granting new bursts,
completes every burst it has granted and discards their read data, and only
then the core domain and the core side of the bridge FIFOs are reset.
Requests and beats still in the links toward the bridge are reset with the
channels that sent them. A layer in progress ends, its output is incomplete
and the residency record is cleared. The register block and its descriptor
shadows keep their contents.

The SDRAM soft reset is also a request. The controller finishes the burst in
progress, precharges all banks, drives deselect and then resets with its
domain. Bursts still queued complete with an error. The links toward the
bridge are cleared while the core side of the bridge FIFOs is in reset, and
a channel ends the bursts that the clear dropped with an error (see Bridge
channels). A running layer in which a channel had a burst open therefore
ends with code 0x0A. The controller then initializes the SDRAM again and
SDRAM ready returns.

When the USB clock stops for more than 16 register cycles, a watchdog in the
register domain resets the usb domain. An SDRAM burst of a host command is
then abandoned at a burst boundary, and a layer in progress runs on. When the
clock returns the usb domain leaves reset, and the host can start a session
and read STATUS without reconfiguring the device.

The subsystem input usb_clock_ready holds the usb domain in reset while it is
low, with the same asynchronous assertion and synchronized release. The FPGA
drives it from the lock of the PLL that makes the usb clock from the chip's
clock, and silicon ties it high or drives it from the pad cell of that clock.
The usb reset is held for 16 usb cycles after its synchronizer releases, so it
lasts at least 267 ns whatever its cause.

The USB port's samples of RXF#, TXE# and D on clk_usb_capture have no reset.
A sample is read only at the next usb clock edge, and every flop that reads
it is in reset until the usb clock edge that releases the domain, so no
sample from before the release is used.

Clock crossings
---------------

.. list-table:: Crossings
   :header-rows: 1

   * - From, to
     - Signals
     - Method
   * - usb, register
     - register requests; responses back
     - request and response FIFOs with Gray pointers
   * - usb, core
     - host SDRAM commands and write data; read data and completions back
     - dual-clock FIFOs with Gray pointers
   * - core, sdram
     - bridge commands and write data; read data and completions back
     - dual-clock FIFOs with Gray pointers
   * - sdram, core
     - SDRAM ready
     - two-stage synchronizer of a level
   * - sdram, register
     - SDRAM quiet
     - two-stage synchronizer of a level
   * - register, sdram
     - SDRAM soft reset request
     - two-stage synchronizer of a level
   * - register, core
     - every signal
     - synchronous, qualified by the phase signal
   * - register and core, each other
     - core drain request and drained; release flag of the core reset tree;
       register copy of SDRAM ready
     - two-stage synchronizer of a level, in addition to the phase
   * - usb, register
     - USB clock activity
     - toggle through a two-stage synchronizer, watchdog counting register
       cycles
   * - power-on, every domain
     - reset release
     - two-stage synchronizer per domain
   * - register, core
     - core soft reset hold
     - asynchronous assertion, two-stage synchronizer on release
   * - register, sdram
     - SDRAM soft reset hold
     - asynchronous assertion, two-stage synchronizer on release
   * - register, usb
     - USB watchdog reset
     - asynchronous assertion, two-stage synchronizer on release
   * - usb_clock_ready, usb
     - USB clock not ready
     - asynchronous assertion, two-stage synchronizer on release
   * - core, register
     - divider reset of the phase toggle, in the FPGA
     - synchronous, released by a core flop
   * - each FIFO side, the other side
     - reset
     - two-stage synchronizer of a level, assertion and release
   * - host interface domains, each other
     - both sides out of reset
     - two-stage synchronizer of a level, assertion and release
   * - usb capture, usb, in the FPGA
     - samples of RXF#, TXE# and D
     - two outputs of the USB PLL, timed against the distance between their
       phases

The first flop of a synchronizer drives only the second, and only the
second and later flops drive logic. The bridge therefore takes SDRAM ready
for its grants from the second stage, and a grant waits one core cycle after
that stage rises.

A FIFO side is reset at once by its own domain's reset, and the logic of that
domain is reset with it. It sees the other side's reset only through its own
two-stage synchronizer, so read_valid, read_data and write_ready change only
at its own clock edges, and every flop that samples them takes a pop or a
push whole or not at all. The other side's pointers are zeroed at once by
that reset, and a metastable first stage can delay this side's reset to its
third clock edge. The write pointer therefore crosses to the read side
through three stages, so a zeroed or garbled write pointer is never compared
before the read side is in reset, and the read side never hands out a stale
entry. A zeroed read pointer can only hold the write side, or let it take an
entry that its own reset discards a cycle later, as if the entry had come
before the reset, so the read pointer crosses through two stages. For the
same reason an entry that the read side takes in those cycles was written
before the other side's reset.

This holds when each reset that reaches a FIFO lasts longer than three
periods of the other side's clock, so that the other side has entered reset
before the resetting side leaves it. The longest three periods are those of
the register clock, 120 ns. The core and SDRAM soft resets are held for 4
register cycles (160 ns), and the usb reset for at least 267 ns. The register
domain is reset only at power-on, together with every other domain.

.. list-table:: FIFO and reset synchronizers
   :header-rows: 1

   * - FIFO or synchronizer
     - Resets that reach it
     - How each side sees the other's reset
     - Why its samplers are safe
   * - host request FIFO, usb to register
     - usb (power-on, watchdog, usb_clock_ready), register (power-on)
     - usb side through a usb-clock synchronizer; register side through a
       register-clock synchronizer
     - the register master is reset by the register reset only and pops an
       entry only at a register edge; an entry popped before the register
       side enters reset was written before the usb reset, so every access
       is one the host sent, and an access handed to the register block
       completes
   * - host response FIFO, register to usb
     - register, usb
     - register side through a register-clock synchronizer; usb side through
       a usb-clock synchronizer
     - the register master pushes only at a register edge; a response pushed
       before the register side enters reset is discarded, which drops the
       answer as after any usb reset; the command engine is reset with the
       usb side
   * - host command FIFO, usb to core
     - usb, core (power-on, core soft reset)
     - core side through a core-clock synchronizer; usb side through a
       usb-clock synchronizer
     - the memory channel is reset by the core reset only and pops a command
       only at a core edge, so it never loads part of one; a command popped
       before the core side enters reset was written before the usb reset,
       and the channel abandons its burst once it sees the usb side down
   * - host result FIFO, core to usb
     - core, usb
     - core side through a core-clock synchronizer; usb side through a
       usb-clock synchronizer
     - the command engine pops only results written before the core reset;
       a result pushed before the core side enters reset is discarded, and
       the command that waits for it is abandoned
   * - bridge command and write-data FIFOs, core to SDRAM
     - core (power-on, core soft reset), SDRAM (power-on, SDRAM soft reset)
     - core side through a core-clock synchronizer; SDRAM side through an
       SDRAM-clock synchronizer
     - a core soft reset follows the drain, so both FIFOs are empty; the
       controller is reset with the SDRAM side; a command or beat that the
       bridge pushes before its side enters reset is discarded, its request
       stays outstanding and the flush ends it with an error, and the link
       clear starts with that reset
   * - bridge return FIFO, SDRAM to core
     - SDRAM, core
     - SDRAM side through an SDRAM-clock synchronizer; core side through a
       core-clock synchronizer
     - the bridge pops only beats written before the SDRAM reset; a core
       soft reset follows the drain, so the FIFO is empty and the controller
       pushes nothing
   * - usb_seen_by_register, usb_seen_by_core, core_seen_by_usb
     - the receiving domain's own reset clears it, the other domain's reset
       is its input
     - two-stage synchronizer of the other domain's reset in the receiving
       clock
     - the register master, the memory channel and the command engine see
       the other side go down only at their own clock edges
   * - SDRAM ready, SDRAM to core
     - core reset clears it, the controller's initialized flag is its input
     - two-stage synchronizer in the core clock
     - the grant, the flush and every push take the second stage

The place-and-route report matches every crossing of the routed netlist to a
row of this table by the instance paths of both the flop that launches it and
the flop that receives it. A crossing that matches no row fails the run, and
so does a synchronizer or reset row that lacks its crossings. A Gray pointer
bit and the first flop of a level synchronizer must be driven straight from
a flop and arrive within one period of the faster clock of the pair. A
reset crossing must come from exactly one flop. The FIFO storage is no timed
path, since an entry is written before its pointer starts to cross. Reset
assertions are asynchronous and are listed without a bound.

The first flop of every synchronizer in the table, whether it samples a
level, a Gray pointer bit or a reset release, must drive only the second
flop. Its output has exactly one load, the data input of a flop on the same
clock, with no logic between. The divider reset of the phase toggle is the
one reset crossing that ends on no synchronizer, because the toggle is
cleared and released by a core flop of the same PLL.

A flop must not sample, through logic, a flop or block RAM output of its
clock that an asynchronous reset of another domain clears, unless that reset
clears the sampling flop as well. Otherwise the reset, asserted at any phase
of the sampling clock, can let the flop take part of a pop. The check traces
each asynchronous reset through logic and reset synchronizer stages to what
asserts it: a flop that changes by itself, a PLL lock or a pin. The reset of
a domain is what asserts its reset synchronizer, or for the core what
asserts the core reset tree, and includes the power-on reset. A reset
asserted by a register or core flop is taken as synchronous in both of these
domains, since their clocks are outputs of one PLL with aligned edges. An
exemption is made only by instance, with its reason, and the report lists
it.

Both checks run on the synthesized image (``make fpga-crossing-check``, part
of ``make test``) and in the crossing report of every routed seed.
``make fpga-crossing-faults`` adds a second load to the first flop of a Gray
pointer bit in a copy of the netlist, and clears a register flop that other
register flops sample with the reset of a usb flop in another copy. It
passes only if each check reports its fault.

The register and core clocks are separate PLL outputs in the FPGA, which
nextpnr does not relate, so the report bounds the paths between them itself.
The longest path each way must fit in one core period. The shortest path
into every register or core flop or block RAM from a flop of the other clock
must exceed the phase error between two PLL outputs (t_pll in SDRAM
interface timing, 0.2 ns, assumed), plus the routed clock delay of the
capturing cell less that of the launching cell (Clock and reset plan, Clock
delays after routing), plus the hold time of the capturing cell.
The hold times are the largest of any data, enable or address input in the
Trellis timing database for speed grade 7, 0.27 ns for a slice flop and
0.36 ns for a block RAM (assumed). The shortest path is built from the least
delay of each routed pip, the least clock to output of a slice flop
(0.378 ns) and no delay through logic, so it is never longer than the real
path.

Pins and banks
==============

Every port uses LVCMOS33, so every bank in use has VCCIO at 3.3 V. The SDRAM
and its forwarded clock take 57 plain user pins of banks 6 and 7 on the left
edge, with the clock on the middle pin of the group. The 25 MHz oscillator
enters on C2, the input of the upper left PLL. The USB FIFO takes 15 pins of
bank 3 on the right edge, with its clock on H25 (PCLKT3_0). The board reset
is on C23 in bank 2. The pin of every port is listed in the Pin plan, which
flow/pin_plan.py writes from the Trellis package database together with
the constraint file. The timing budget of the SDRAM pins is given in SDRAM
interface timing, and those of the USB FIFO pins, the board reset and the
oscillator in Board interface timing.

The constraint file gives the USB clock at its own 60 MHz, and the PLL
settings give its capture clock the same frequency. nextpnr relates no two
PLL outputs, so it leaves the paths from the samples on the capture clock to
the usb clock untimed. The place-and-route report times each of them itself
against the distance from a capture edge to the next usb clock edge (Board
interface timing, Capture to launch), and fails the run if one is longer.

Unit ports
==========

The subsystem is split into these units. Their ports are given in the RTL.

.. list-table:: Units
   :header-rows: 1

   * - Module
     - Domain
     - Contents
   * - front_end
     - core
     - input DMA, feature banks, tile fetch, two input transforms, tile buffer
   * - back_end
     - core
     - weight DMA, weight buffer, lane control, three lanes, three output
       units, output DMA
   * - memory_system
     - core and sdram
     - arbiter, limiter, dual-clock FIFOs, SDRAM controller
   * - host_interface
     - usb, register and core
     - USB FIFO protocol, register bus master, host DMA channel
   * - control_block
     - register and core
     - register block, layer sequencer, counters, trace
   * - reset_control
     - all
     - reset synchronizers, soft reset sequencing, USB clock watchdog

Between front_end and back_end the tile buffer has two halves. The fetch
fills half t mod 2 for the t-th tile of the layer and pulses tile_written
when all channels are in. The lanes read channel c of a half with
tile_read_enable, and the data appears at the ports three cycles later. They
pulse tile_consumed when they no longer need the half, at the earliest with
the enable of their last read, since both take the same path into the front
end. Every signal of the tile buffer port is registered at both units, as
Unit boundaries requires, by the registers below.

.. list-table:: Tile buffer port registers
   :header-rows: 1

   * - Signal
     - From, to
     - Leaving register
     - Entering register
   * - tile_read_enable, tile_read_half, tile_read_channel
     - back_end, front_end
     - lane control
     - tile buffer, before the RAM read
   * - tile_read_data
     - front_end, back_end
     - tile buffer, after the RAM read
     - tile word register of each lane
   * - tile_written
     - front_end, back_end
     - tile buffer
     - lane control
   * - tile_consumed
     - back_end, front_end
     - lane control
     - front_end, in front of the fetch

Unit boundaries
---------------

The floorplan places the units apart, so every core signal between two units
is registered where it leaves one unit and again where it enters the other,
with nothing but wiring between the two registers. An event or status
signal therefore arrives two cycles after the cycle it describes. A start,
abort or configuration arrives two cycles after the control block decides
it.

.. list-table:: Entering registers of the control block's links
   :header-rows: 1

   * - Signals
     - From, to
     - Entering register
   * - lane_busy, transform_busy, tile_finished, pass_start, the stall
       events, front_idle, layer_done, memory_error, output_issued
     - front or back end, control block
     - control block
   * - stall_limiter, grant_valid, grant_channel, done_valid of the output
       channel
     - memory system, control block
     - control block
   * - layer_start, layer_abort, layer configuration
     - control block, front and back end
     - subsystem, one copy for each end
   * - limiter setting
     - control block, memory system
     - subsystem
   * - drain request
     - reset control, memory system
     - subsystem
   * - SDRAM ready, drained
     - memory system, register domain of the control block or the reset
       control
     - first flop of the two-stage synchronizer

The configuration passes the same two registers as layer_start, so each end
sees a start together with its own layer's configuration. The register bus,
the soft reset requests, the reset status bits and the host access count
run in the register domain between the control block, the reset control
and the host interface. They change at most once in a register cycle of
40 ns and take no boundary registers.

A burst that the output DMA has issued can wait in boundary registers and
buffers where neither the output DMA's done pulse nor the bridge shows it.
The back end therefore pulses output_issued for every burst that its output
port issues, and the control block counts these pulses and the completions
of the output channel at the bridge. Besides the output DMA's done pulse and
front_idle, the sequencer waits until the completed bursts equal the issued
ones before it ends a layer, and Counter timing gives the cycle of the end.
In a layer that runs to its end the count is
the one that the layer shape gives: one burst for every output pixel of
every pass, and a second one for a pixel whose run passes 32 beats (see
Output DMA). After an abort or a completion with an error the rule is the
same. The output DMA issues no further burst, every burst that it has
issued completes at the bridge with or without an error, and the layer ends
once the last of them has completed and the output DMA has pulsed done. A
burst that never completes keeps the layer busy until a core soft reset.

A valid-ready link between two units is a boundary_link. The sender may
transfer a word in any cycle in which it holds a credit, and the word waits
in the receiver's buffer of 8 entries until the receiver takes it. The
table gives the cycles of one transfer taken at once.

.. list-table:: Boundary link timing
   :header-rows: 1

   * - Cycle
     - Sender side
     - Receiver side
   * - t
     - in_valid and in_ready, one credit spent
     -
   * - t + 1
     - leaving register holds the word
     -
   * - t + 2
     -
     - entering register holds the word
   * - t + 3
     -
     - out_valid, the word at the buffer head, taken with out_ready
   * - t + 4
     -
     - credit pulse in the leaving register
   * - t + 5
     - credit pulse in the entering register
     -
   * - t + 6
     - the credit can be spent again
     -

A credit is away for 6 cycles when the receiver takes every word at once,
so 8 entries keep one transfer per cycle with a receiver that never stalls,
and no word is lost under any stall, because a word is sent only against a
free entry. A receiver_clear empties the buffer and its registers, and a
sender_clear restores the 8 credits and empties the sender's registers. The
two clears must overlap as the four boundary registers do: sender_clear is
receiver_clear delayed by two cycles, and receiver_clear lasts at least four
cycles. A word in flight is then either dropped by the receiver's clear or
never sent.

The links below carry the bridge channels. Each is a boundary_link of 8
entries, instantiated in npu_subsystem under its name. A request word is a
bridge request (write, address, beats, bytes, 41 bits) and a beat word is
the byte mask above the 64 data bits. The receiving ends are cleared by
link_clear of the memory system (see Bridge channels). The sending ends, and
the DMA and host channels with them, see link_clear two cycles later through
two registers in npu_subsystem, one for the path out of the memory system
and one for each sending unit. These registers are high while the core is in
reset, so no channel sends before the bridge side is out of reset.

.. list-table:: Bridge channel links
   :header-rows: 1

   * - Instance
     - Sender
     - Receiver
     - Word
   * - input_request_link
     - input DMA (front_end)
     - bridge, channel 0
     - request, 41 bits
   * - weight_request_link
     - weight DMA (back_end)
     - bridge, channel 1
     - request, 41 bits
   * - output_request_link
     - output DMA (back_end)
     - bridge, channel 2
     - request, 41 bits
   * - host_request_link
     - host channel (host_interface)
     - bridge, channel 3
     - request, 41 bits
   * - output_write_link
     - output DMA (back_end)
     - bridge, channel 2
     - write beat, 72 bits
   * - host_write_link
     - host channel (host_interface)
     - bridge, channel 3
     - write beat, 72 bits

The bridge's returns to the channels (read_valid, read_data, read_last,
done_valid, done_error) need no link, because they have no back-pressure.
They leave the memory system from flops and enter each channel's unit
through another register.

Lane controls
-------------

The lane control issues one input channel a cycle into a read pipeline of
stages s0 to s6. The weight banks read in s3, the tile word and the weight
word reach the lanes in s4, and the lanes multiply and accumulate from s4 to
s6. The three lanes lie in bands of their own across the die, so no flop
of the lane control drives more than one lane. Each lane takes its own copy
of every control of the pipeline, and the copies of a control are the same
function of the same inputs. A copy leaves the lane control from a flop of
its own, loaded one stage ahead, and enters through a register inside the
lane's hierarchy. The lane therefore sees in every cycle the value that the
table gives. Copies are cleared with the pipeline by a reset or an abort.

.. list-table:: Lane control copies
   :header-rows: 1

   * - Control
     - Value seen in the lane
     - Entering register
   * - lane enable
     - s4, s5 or s6 valid with the lane active
     - lane, one for each row of six elements
   * - accumulate, first, last
     - valid, first and last of s6
     - lane, one for each row of six elements
   * - weight bank read enable and address
     - s3 valid, and the bank address of its channel
     - weight_read_port of the lane in the weight buffer
   * - parameter store read enable and address
     - s5 valid and last, or in F(2,3) s6 valid and last for the second
       channel
     - weight_read_port of the lane in the weight buffer
   * - hold_group, hold_tile_last
     - group and tile end of s6, loaded when s6 is valid and last in a
       cycle without a start or abort
     - output unit

The copy for the second parameter read takes the F(2,3) bit two cycles
before the read. The configuration changes only with a start, and the
pipeline is then empty, so the bit taken equals the bit in the cycle of the
read. hold_full, hold_active and hold_parameters come from one flop for
each lane and take no copy.

The loops with the output DMA keep their timing. The output banks are read
with one address from the output DMA, and an output unit takes its holding
register only while its tile count is less than two tiles ahead of
tiles_written. Both follow the write link's credits in the same cycle, so
neither is copied or delayed. The weight DMA's write bus, the start, the
abort and the F(2,3) bit also reach every lane and are not copies of the
pipeline.

Throughput budgets
==================

The lanes compute one input channel of one group per cycle, so a layer needs
T G_total C_in lane cycles in all, with T tiles and G_total groups over all
passes, plus the stalls that follow.

The mode is chosen per layer. With T4 = ceil(OH / 4) ceil(OW / 4) and T2 =
ceil(OH / 2) ceil(OW / 2) tiles, an F(4,3) layer needs T4 ceil(C_out / 3)
C_in lane cycles and 81 C_in C_out bytes of weights, and an F(2,3) layer T2
ceil(C_out / 6) C_in lane cycles and 81 C_in ceil(C_out / 2) bytes. Every
weight byte crosses the limiter once per layer, and every input row once per
pass unless the map fits the banks. A layer takes about the larger of its
lane cycles and its bridge bytes divided by the LIMITER setting. F(2,3)
halves the weight bytes and, on a large map, about doubles the lane cycles,
so it pays where the weights set the time.

.. list-table:: Lane cycles and weight traffic by mode
   :header-rows: 1

   * - Layer
     - F(4,3) lane cycles
     - F(4,3) weight bytes
     - F(2,3) lane cycles
     - F(2,3) weight bytes
   * - 56x56, padding 1, 64 to 64
     - 275,968
     - 331,776
     - 551,936
     - 165,888
   * - 28x28, padding 1, 64 to 8, resident
     - 9,408
     - none
     - 25,088
     - none
   * - 7x7, padding 1, 128 to 128
     - 22,016
     - 1,327,104
     - 45,056
     - 663,552
   * - 2x2 output (4x4 input, no padding), 64 to 64
     - 1,408
     - 331,776
     - 704
     - 165,888

At 5 bytes per cycle the 7x7 layer needs about 265,000 cycles in F(4,3) and
133,000 in F(2,3), both set by the weights.

Target layer 1
--------------

The layer has 56x56 pixels with padding 1, 64 input and 64 output channels.
With the limiter at 5 bytes per cycle it must finish within 380,000 core
cycles, as counted by CYCLES. There are 196 tiles, 22 groups (the last one
with one active lane) and S = 8 slots. With 6 groups per pass the passes hold
6, 6, 6 and 4 groups.

.. list-table:: Layer 1, pass by pass, limiter at 5 bytes per cycle
   :header-rows: 1

   * - Pass
     - Groups
     - Lane cycles
     - Weight loads before the first tile
     - Weight stall
     - Bytes moved in the pass
   * - 0
     - 0 to 5
     - 75,264
     - groups 0 to 5, 93,312 bytes
     - 18,662
     - input 200,704, output 56,448, weights 124,416
   * - 1
     - 6 to 11
     - 75,264
     - groups 8 to 11, 62,208 bytes
     - 12,442
     - input 200,704, output 56,448, weights 93,312
   * - 2
     - 12 to 17
     - 75,264
     - groups 14 to 17, 62,208 bytes
     - 12,442
     - input 200,704, output 56,448, weights 93,312
   * - 3
     - 18 to 21
     - 50,176
     - groups 20 and 21, 20,736 bytes
     - 4,147
     - input 200,704, output 31,360, weights 20,736

One group of three lanes is 15,552 bytes and takes 3,110 cycles at 5 bytes
per cycle, the last group 5,184 bytes and 1,037 cycles. Each pass prefetches
the two groups whose slots are free before it ends. The lanes need 275,968
cycles and the weight stalls add 47,693, so the layer needs about 323,700
cycles before the first rows, the pass changes and the drain. The input DMA
has priority over the weights and runs up to 18 rows ahead, so it takes the
bridge first at each pass start. At the layer start 18 rows (64,512 bytes,
12,902 cycles) go before group 0, and at each later pass start the rows freed
by the block end (17,920 bytes, 3,584 cycles) go before the pass's groups.
The weight stalls then add up to 71,300 cycles, and the layer needs about
347,000 cycles, still within the limit. Inside a pass the bridge carries 3.83
bytes per cycle in the six-group passes and 4.63 in the last, both below the
limiter's 5, so host traffic is kept out of this run.

Target layer 2
--------------

The layer has 28x28 pixels with padding 1, 64 input and 8 output channels,
and runs with its input and weights resident. Its multipliers must be at
least 80 percent busy, where multiplier busy is the sum of the three lane
busy counters times 36, divided by 108 times CYCLES. The layer has 49 tiles
and 3 groups in one pass, so 9,408 lane cycles with 8 of 9 lanes active and
lane busy counters that sum to 25,088. It must therefore end within 10,453
cycles, which leaves 1,045 cycles for the first tile's fetch, the tile
changes and the drain. The fetch supplies one tile-channel per cycle and the
lanes take one every three, so the fetch of a tile (64 cycles) hides behind
the lanes' 192 cycles on the tile before.

Counter timing
==============

The busy and stall counters are predicted by a cycle-level model of the
engine's schedule, which takes the memory timing and the register-side events
from a record of the run. This section gives the rules of that model. A cycle
is a core cycle. A unit decides in cycle t from its state at the start of t,
and the result is seen from t + 1.

.. list-table:: Events taken from the run
   :header-rows: 1

   * - Event
     - Cycle in which
   * - grant
     - request_valid and request_ready are both high on a channel at the
       memory system's ports, where the bridge takes the head of the
       channel's request link
   * - read beat
     - read_valid is high on a channel at the memory system's ports
   * - write beat
     - write_valid and write_ready are both high on a channel at the memory
       system's ports
   * - completion
     - done_valid is high on a channel at the memory system's ports, with
       done_error
   * - queue
     - the bridge's command queue toward the SDRAM controller changes between
       having room and being full
   * - SDRAM ready
     - the bridge's first synchronizer stage of the SDRAM controller's
       initialized flag changes; the bridge's grants follow the second stage,
       one cycle later
   * - link clear
     - the memory system's link_clear changes
   * - link stall
     - the testbench hides the head of a link from the bridge, or shows it
       again
   * - LIMITER
     - the setting that the bridge uses changes from the reset value 0x50 or
       from the setting before
   * - counter clear
     - the control block takes a clear of the counters from the register
       domain
   * - abort
     - the sequencer takes an abort from the register domain
   * - core reset
     - the core reset is asserted

The counters count from the cycle S in which the layer_start pulse reaches
the front and back ends to the cycle E of the layer end, both included.
The pulse leaves the sequencer in S - 1. Every unit leaves idle at the end of
S. E is the first cycle at or after the output DMA's first done pulse of the
layer in which the front end is idle, that is, the input DMA holds no row,
burst, beat or bank write and the last read of the fetch lies more than 4
cycles back, and in which every output burst that the output DMA issued
before E has completed on the bridge in E or earlier. A read is a half
window in F(4,3) and a whole window in F(2,3). The output DMA issues a burst
in the cycle of its grant. The sequencer takes the end in E + 1, and STATUS
shows done from E + 2.

A counter clear in cycle c, with c at or after S, leaves the counts of the
cycles from c + 1 to E, and none when c is E or later. A core reset after S
sets every counter to zero, and they stay zero until the next start.

The bridge and the links must be empty at S, no link clear may fall in the
6 cycles up to S, and the limiter bucket must be full. The bucket is
taken as empty after the last engine grant before S, and as full after a core
reset or in a cycle with a setting of zero. In every other cycle it gains the
setting in force then, and it is full at S when that gain reaches 4,096 by
S. A grant of a request that is not at the head of the channel's link, or of
another direction, address, length or byte count, a write beat taken before
it reaches the bridge, a beat or completion with no request open, and a link
clear of fewer than 4 cycles contradict the schedule, and no counter is
predicted for such a layer.

The sequencer takes an abort from S - 1 on. An abort taken in cycle a, the
first completion with an error on an engine channel in cycle c, or the first
cycle w in which an engine channel ends its open bursts after a link clear
stops the layer's work in cycle L = a + 2, L = c + 5 or L = w + 4, whichever
comes first, unless the layer has ended before L. The error of a completion
enters its channel in c + 1, leaves its DMA in c + 2 and enters the control
block in c + 3, and the sequencer sends layer_abort in c + 4. In cycle L
every unit works as in any other cycle, and its events count.
From L + 1 on, the fetch, the lanes, the output units and the three engine
DMA channels start nothing and offer no request, the read pipeline counts no
tile, no tile_written pulse follows, and the transforms count no pair in L or
later. Bursts accepted by their links up to L still return. The input and weight DMA drop
their read beats, and the output DMA sends the beats owed to its accepted
requests with no byte enabled. The output DMA then pulses done in the cycle
after the first one from L + 1 in which every owed beat has been sent, every
output completion has reached it and the weight DMA has no request open. From
L + 1 the fetch counts as idle at once, and the input DMA once it expects no
beat and has no burst open. E follows from these as for any other layer, and a
done pulse before L remains the layer's first.

Links
-----

A channel's request or write beat is accepted in a cycle in which the
channel offers it and its link holds a credit. A link holds 8 credits. An
accepted word is at the head of the link's buffer from the third cycle after
its acceptance, and the bridge can grant or take it from then. A head that
the testbench hides is not at the bridge in the cycles of the stall. The credit of
a word that the bridge takes in cycle g can be spent again from g + 3. A
channel sees the read beats and completions of cycle t in cycle t + 1, and
the done_error level of cycle t, which is the bridge's flush in t - 1, in
t + 1.

A link clear recorded from cycle c0 to cycle c1 empties the receiving ends
in each of those cycles, so it drops every word that the bridge has not
taken before c0 and every word accepted in c0 or c0 + 1. The channels accept
nothing from c0 + 2 to c1 + 2 and hold 8 credits again from c1 + 3, and the
write in the bridge's issue stage takes no beat after c0. A channel's bursts
are open from their acceptance until their completion reaches the channel.
A channel that has a burst open in a cycle from c0 + 2 to c1 + 2 offers no
request from the next cycle until the layer is aborted. Every channel offers
no request from c0 + 3 to the write-off cycle w, the first cycle after
c1 + 2 in which the done_error that it sees is low. In w it counts its open
bursts as ended, and when there were any the layer stops as the stop rule
above gives. The output DMA drops the beats it owes in every cycle from
c0 + 2 to c1 + 2. The input DMA counts its burst write-off as no beat
expected and no burst open.

Input DMA
---------

Rows are loaded in the order of the loop nest, every row of a column block
once per pass, or once in all when the map fits. The DMA spends 14 cycles on
the geometry of a block, from S + 1 and from the cycle after the acceptance
that completes the last row of a block when another block or pass follows. A row
is then issued in a cycle in which its number, counted over the layer from
zero, is below the rows released by the fetch plus R and the row queue holds
fewer than 4 rows. Its bursts cover the row from its start address rounded
down to 8 bytes, 32 beats at most each.

A burst is offered from the cycle after one in which the DMA is at that
burst, offers nothing, and the beats expected from accepted bursts plus the
beats in its burst buffer plus the burst come to 64 or fewer. It stays
offered until its link accepts it, so the first burst of a row is offered
two cycles after the row is issued and each later one two cycles after the
acceptance before it. A read beat enters the burst buffer in the cycle after
the DMA sees it, two cycles after the bridge's read beat event.

A row's beats become available in the cycle after the row leaves the row
queue, which it does in a cycle when no earlier row has beats left to
place. A beat enters the position stage in a cycle when that stage is empty
or its beat moves on, and the burst buffer holds more beats than the
position stage. A beat moves on to the write stage in a cycle in which the
write stage finishes its beat. The write stage writes each bank once a
cycle at most, the pair of the lower lane first, so a beat whose pairs meet
one bank k times takes k cycles. Pair q of the pixel in block column c of
row r goes to bank (4 (r mod 4) + (c mod 4) + q) mod 16. The banks written
in cycle t take port B from the fetch in cycle t + 1. The loaded row count
rises in the second cycle after the last write cycle of a row's last beat.

In F(2,3) the input DMA follows the same rules. A column block of BW output
columns then holds BW / 2 tile columns and reads the same input columns
(b BW - left to b BW - left + BW + 1, clipped to the image), so its rows
have the same bursts as in F(4,3).

Tile fetch
----------

The fetch sets up a column block in one cycle, from S + 1 and from the cycle
after the last read of a block when another block or pass follows. It then
moves the window's row slots for 5 cycles, or 4 with top padding, and waits
for a tile. After the last tile of a tile row it moves the slots for 4
cycles, and after any other tile it waits at once.

A tile starts in a waiting cycle in which the loaded row count exceeds the
tile's last row and one of the two tile buffer halves is free. Rows are
numbered over the layer, those of a block after the H rows of each block
and, when the map does not fit, of each pass before it. With y the first
input row of the tile row before, the last row is min(H, 6 - top) - 1 for
the first tile row of a block and min(y + 9, H - 1) for a later one. A half
is taken when a tile starts and freed in the cycle after the lanes' tile
consumed pulse reaches the fetch. When the map does not fit, the fetch
releases the rows below min(y + 4, H) at each tile row change and every row
of the block at its end.

A started tile reads 2 ceil(C_in / 2) half windows, one a cycle from the
cycle after the start. A read is repeated in a cycle in which the DMA takes
the port B of a bank that the read needs. Port B reads window rows 4 and 5,
so a read is never repeated when both rows lie outside the map. The tile
buffer pulses tile_written 5 cycles after the tile's last read, and the
pulse reaches the lanes 6 cycles after that read. The transforms count each
pair 2 cycles after its second half-window read.

In F(2,3) the fetch sets up a column block and moves the row slots for 5
cycles, or 4 with top padding, as in F(4,3). After the last tile of a tile
row it moves the slots for 2 cycles, and after any other tile it waits at
once. The tile's last row is min(H, 4 - top) - 1 for the first tile row of a
block and min(y + 5, H - 1) for a later one, with y the first input row of
the tile row before. When the map does not fit, the fetch releases the rows
below min(y + 2, H) at each tile row change and every row of the block at
its end. Both releases are made in the cycle of the last read of the tile
row or block and are seen by the input DMA from the next cycle, as in
F(4,3).

A started F(2,3) tile reads ceil(C_in / 2) windows, one a cycle from the
cycle after the start, each the whole 4x4 window of one channel pair on port
A. A read is never repeated, so STALL_BANK stays zero in F(2,3). The
tile_written pulse reaches the lanes 6 cycles after the tile's last read, as
in F(4,3), and the transforms count each pair 2 cycles after its read.

Lanes and output units
----------------------

The lanes run from S + 1 until the last input channel of the layer has
issued. They issue one input channel of the current group in a cycle in
which the group is loaded (its number is below the groups loaded), a tile is
pending, and, for the last input channel of the group, all three holding
registers are empty and no last input channel is in the 6-stage read
pipeline. A tile is pending from the cycle after the tile_written pulse
reaches the lanes until the issue of the last input channel of its last
group. Lane l is active in group g when its channel 3g + l is below C_out,
and in F(2,3) when its first channel 6g + 2l is.

The tile_consumed pulse reaches the fetch 2 cycles after the issue of the
last input channel of a tile's last group, and the read pipeline counts the
tile 6 cycles after that issue. The slot of a group is released 4 cycles
after the group's last input channel has issued on the last tile of the
pass. The three holding registers are full from 7 cycles after the issue of
a group's last input channel. The Y tap of an active lane is valid in the
first of those cycles, before the output unit turns the register.

An output unit takes its holding register in a cycle in which it is idle,
the register is full and not being released, and the unit is less than two
tiles ahead of the output DMA. For an inactive lane the register is released
in the next cycle and the unit's tile count rises then if the group ends a
tile. For an active lane the register is released 7 cycles after the take,
and the unit is idle again 39 cycles after it, when its tile count rises if
the group ends a tile. In F(2,3) the register of an active lane is released
24 cycles after the take, and the unit is idle again 38 cycles after it.

Output DMA
----------

The output DMA takes tiles in the order of the loop nest. A tile starts in a
cycle in which every output unit is ahead of the DMA's tile count, and its
pixels follow in row-major order, 16 pixels of a tile or 4 of an F(2,3)
block. A pixel takes one cycle, and a pixel outside the output map moves on
to the next one. For a pixel inside it, the request is offered from the next
cycle until its link accepts it, and then each group of the pass is read in a cycle in
which the 4-beat queue and a read in flight hold fewer than 4 beats. In
F(2,3) each group is read twice in this way, half 0 and then half 1. A read
adds up to 3 bytes to the packer in the next cycle, which pushes a beat when
it reaches 8 bytes, starting from the byte offset of the pixel's address. In
F(2,3) the read of half 0 adds no byte and the read of half 1 adds the up to
6 bytes of the group. The cycle after the last read is followed by a flush
cycle, which pushes a partial beat when the queue has room and is repeated
otherwise, and then by the next pixel. Beats leave the queue as the write
beats of the run into the write link, in a cycle in which an accepted burst
owes a beat and the link holds a credit, and the queue offers a beat only
while an accepted burst owes one. After the last pixel the DMA pulses done
in the cycle after the first one in which every owed beat has been sent,
every output completion has reached the DMA and the weight DMA has no
request open.

The run of a pixel is the pass's channels of that pixel, and its request
covers them in beats from the pixel's address rounded down to 8 bytes. A run
of more than 32 beats is requested as a burst of 32 beats, which carries 256
bytes less the address's offset within 8 bytes, and then a burst of the
remaining beats and bytes. The reads follow the first acceptance, and the
first 32 beats that the packer pushes are those of the first burst. The
second request is offered from the cycle after the first acceptance until
its link accepts it, while the reads go on, and its beats wait in the queue
until then. The bridge takes no request while a granted write waits for a
beat other than the one taken in that cycle (see Limiter), so the second
grant comes at the earliest in the cycle that takes the last beat of the
first burst. The cycle after the last read is repeated as long as the second
request is offered in it, and only then is it followed by the flush cycle.
An abort drops a second request that its link has not accepted. Only F(2,3)
layers have such runs.

Weight DMA
----------

For each group the weight DMA spends a setup cycle, from S + 1 on, and then
offers the bursts of the group's record stream, 32 beats at most each from
the stream's start rounded down to 8 bytes, and one parameter burst. The
parameter burst has one beat per active lane, and in F(2,3) one beat per
channel of the group, that is min(6, C_out - 6g). A burst is offered in
every cycle in which the group's slot is free (the group's number minus the
slots released is below S) and the beats reserved by accepted bursts and not
yet moved out of the burst buffer, plus the burst, come to 64 or fewer, and
it is accepted in such a cycle when its link holds a credit.

A read beat enters the 64-beat burst buffer in the cycle after the DMA sees
it, two cycles after the bridge's read beat event. A
word moves from the buffer to a 4-word queue in a cycle in which the queue
and a word in flight, less a word leaving, hold fewer than 4, and it counts
in the queue from the second cycle after the move. After a setup cycle the
loader takes the group's records, input channel by input channel and lane by
lane, as 10 words and a byte, one a cycle. A word needs one queue word when
the stream's byte offset is zero and two otherwise. The byte frees its word
when it is the word's last byte or the record is the group's last. The
offset starts at the group's address modulo 8 and rises by one with each
record. One parameter word a cycle per beat of the parameter burst follows,
and the group is loaded from the cycle after its last parameter word. When
the last lane of an F(2,3) group has one channel, its parameter word is
followed by one more cycle, which writes zeros and takes no word, and the
group is loaded from the cycle after that one.

Limiter
-------

The bucket gains the LIMITER setting, in 1/16 bytes, every cycle and pays 16
times the bytes of an engine grant in its cycle. After the gain and the
payment it holds at most 8,191 in a cycle in which an engine request is at
the head of its link, and at most 4,096 in any other cycle. A setting of
zero holds it at 4,096 and lets every request pass. The bridge considers the
output, input and weight requests at the heads of their links in that order
and holds back all three when the first one present does not fit the
bucket. A cycle counts in STALL_LIMITER when the
cycle before it had an engine request held by the bucket alone, that is, the
bridge would otherwise have taken a request:

* the SDRAM ready event showed the SDRAM side ready two cycles before, and
  the bridge was not flushing,
* fewer than 16 requests were outstanding, each counting from the cycle
  after its grant to the cycle before its completion,
* no write in the bridge's issue stage was waiting for a beat other than the
  one taken in that cycle,
* the return credits covered the request, with 64 credits, a read costing its
  beats and a write one, paid from the cycle after the grant, and a credit
  returning in the cycle of each read beat and each write completion,
* the command queue toward the SDRAM controller had room.

When the SDRAM ready event falls in cycle f, the bridge flushes from f + 2 to
the first cycle in which no request is outstanding. Every request still open
ends with a completion with an error, a read after all its beats. A read beat
or write completion in a cycle that follows a flushing cycle returns no
credit, and the credits are 64 again from the cycle after the flush. A write
in the issue stage in a cycle of a link clear is complete from the next
cycle, and the flush ends it as any other.

The bridge channel ports show neither the command queue, the readiness of
the SDRAM side nor the link clear, so the bench records them (the queue,
SDRAM ready and link clear events).

.. list-table:: Counter conditions, every cycle from S to E
   :header-rows: 1

   * - Counter
     - Counts a cycle in which
   * - CYCLES
     - always
   * - LANE0_BUSY to LANE2_BUSY
     - the lanes issue and the lane is active in the group
   * - TRANSFORM0_BUSY, TRANSFORM1_BUSY
     - a pair is transformed, for unit 1 only when its odd channel is real
   * - TILES
     - the read pipeline counts a tile
   * - STALL_BANK
     - a half-window read is repeated
   * - STALL_WEIGHT
     - the lanes run and their group is not loaded
   * - STALL_TILE
     - the lanes run, the group is loaded and no tile is pending
   * - STALL_OUTPUT
     - the lanes run, the group is loaded, a tile is pending and the last
       input channel waits for the holding registers
   * - STALL_DMA
     - the fetch waits for a tile and too few rows are loaded
   * - STALL_LIMITER
     - the cycle before held an engine request by the bucket alone

Test cases
==========

A case is a folder in tests/cases written by the model's generator, which
also writes its README. The file case.txt is a script that the testbench
runs line by line through the pins. Blank lines and text after # are
ignored, and numbers are decimal or 0x hex.

.. list-table:: Case script
   :header-rows: 1

   * - Line
     - Action
   * - memory FILE ADDRESS
     - write the image FILE to SDRAM with SDRAM write commands
   * - fill ADDRESS BYTES VALUE
     - write BYTES bytes of VALUE (address and length multiples of 8)
   * - register OFFSET VALUE
     - register write
   * - limiter VALUE
     - register write of LIMITER
   * - taps PREFIX
     - compare the taps of the next layer with PREFIX_u.txt, PREFIX_v.txt,
       PREFIX_y.txt, PREFIX_s.txt, PREFIX_q.txt and PREFIX_o.txt
   * - start
     - register write of CONTROL with the start bit
   * - wait CYCLES
     - read STATUS until done is set, failing after CYCLES core cycles
   * - status CODE
     - STATUS must show error code CODE, with the error bit set when CODE is
       not zero
   * - counter INDEX VALUE
     - counter INDEX must read VALUE
   * - rate CHANNEL
     - the engine bytes granted from the start of the layer before to its last
       grant on CHANNEL (0 input, 1 weights, 2 output), divided by the cycles
       of that span, must be within 1 % of the LIMITER setting, which must
       not change over the span
   * - check FILE ADDRESS PITCH PIXEL_BYTES
     - read the region of FILE back over USB and compare it byte by byte,
       naming the tile (y / 4, x / 4), or (y / 2, x / 2) after an F(2,3)
       layer, and channel of every mismatch, with y and x taken from PITCH
       and PIXEL_BYTES

Image files (.hex) hold one 64-bit word per line as 16 hex digits, byte 0 in
the low bits, the first word at the given address. An expected output image
covers whole rows of the output map, and bytes that the layer must not write
hold the value of the fill that preceded the layer.

Tap files hold one line per event, in the order of the loop nest, as
decimal fields followed by one hex word with element 0 in the low bits.

.. list-table:: Tap files
   :header-rows: 1

   * - File
     - Fields
     - Value
   * - _u
     - pass block ty tx channel
     - U of one channel, 36 x 16 bits, element 6i + j
   * - _v
     - group channel lane
     - V' record as loaded, 36 x 18 bits, element 6i + j
   * - _y
     - pass block ty tx group lane
     - accumulated Y, 36 x 40 bits
   * - _s
     - pass block ty tx group lane
     - output transform modulo 2^40, 16 x 40 bits, element 4i + j
   * - _q
     - pass block ty tx group lane
     - divided result, 16 x 32 bits
   * - _o
     - pass block ty tx group lane
     - requantized tile, 16 x 8 bits, all 16 positions

The _u file lists both channels of every pair that holds a real channel.
The _v file lists the records of the groups the layer loads, in load order.
The _y, _s, _q and _o files list active lanes only, and the testbench
compares each lane's lines with that lane's tap in order.

In an F(2,3) layer the _u, _v and _y lines keep their format, the _u word
being the tile buffer word with both halves. An _s, _q or _o line holds
eight elements, element 4h + 2y + x being pixel (y, x) of the block for the
lane's channel of half h, and the testbench compares those eight.

Boundary link tests
-------------------

The boundary links are tested alone and in place. The link bench drives one
boundary_link at each width that npu_subsystem instantiates and compares it
in every cycle with the timing of Unit boundaries: a word sent in cycle t is
at the buffer head from t + 3, and a word taken in cycle p returns its credit
for spending in p + 3. It follows that in_ready is high in every cycle t
without sender_clear unless the receiver held a word back (out_valid high,
out_ready low) in cycle t - 3, so the link keeps one transfer per cycle
whenever the receiver has not stalled one round trip before. The bench checks
this rule under random bursts and receiver stalls of one to eight cycles,
checks that no word is lost, repeated, changed or reordered, and applies the
two clears with the buffer full and with words and credits in flight. After
the clears no earlier word may come out, and the sender must again hold
exactly 8 credits.

In the top-level testbench the head of each link between a DMA channel and
the bridge can be hidden from the bridge for random windows of one to eight
cycles while the link holds words, which holds the pop inside the link too.
Every such case, on an F(4,3) and an F(2,3) layer with host writes and reads
through the host links, must match its taps, its output image and every
counter of the schedule model, which takes the grants at the bridge side.
The one-sided reset cases hold the output write beats until the link's buffer
is full and then apply an SDRAM soft reset, and separately a core soft reset
that also finds the host write link full. The layer that follows must write
its exact output image. Assertions bound to every link check that its credits
never exceed its entries, that no word enters a full buffer and that a head
held back stays until it is taken, and that the link holds and takes no word
while the FIFO port behind it is in reset.
