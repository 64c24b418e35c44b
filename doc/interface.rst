==========================
Athenry NPU interface
==========================

This manual gives what a driver, a board or a testbench sees of the
subsystem: its pins, its host protocol, its registers, and the outcome
wherever two requests can meet on one address or resource. Formats and
field layouts are those of the Athenry NPU convolution subsystem
specification, which this manual does not repeat.

Pins
====

.. list-table:: FPGA top-level ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - oscillator_clk
     - in
     - 
     - 25 MHz oscillator, PLL reference
   * - board_reset_n
     - in
     - asynchronous
     - board reset, active low
   * - sdram_clk
     - out
     - sdram
     - 100 MHz clock, 2.708 ns late and inverted, from an output DDR cell
   * - sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n
     - out
     - sdram
     - command, registered in the I/O cells
   * - sdram_ba[1:0], sdram_a[12:0], sdram_dqm[3:0]
     - out
     - sdram
     - bank, address, byte masks, registered in the I/O cells
   * - sdram_dq[31:0]
     - inout
     - sdram
     - data, driven from I/O-cell registers, captured in I/O cells on the
       rising edge
   * - usb_clkout
     - in
     - usb
     - 60 MHz clock from the FIFO chip, on a primary clock pin
   * - usb_data[7:0]
     - inout
     - usb
     - FIFO data
   * - usb_rxf_n, usb_txe_n
     - in
     - usb
     - FIFO status
   * - usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n
     - out
     - usb
     - FIFO control

Pin numbers, banks and I/O standards are in the pin plan.

Normal operation
================

A driver opens a session, loads the layer's data and runs it:

#. send a session start and discard every byte before its answer,
#. write the input map, the transformed weights and the parameters with
   SDRAM write commands,
#. write the descriptor registers and, if needed, LIMITER,
#. write CONTROL with the start bit,
#. read STATUS until done is set, then check the error bit and code,
#. read the counters and the trace if wanted, and read the output map with
   SDRAM read commands.

Each command is answered before the next is taken, so the driver can
pipeline commands in the USB FIFO and match answers in order. STATUS is
readable at any time, also while a layer runs.

Start and completion
--------------------

The core samples a start in the core cycle after the register write
completes. Busy is set and done, error and the code are cleared in that
cycle. The start is then checked. A taken start runs the layer. A refused
start sets error and the code, and done too unless the code is BUSY (see
below). Done is set when the last output write of the layer has been issued
by the SDRAM controller, so an SDRAM read sent after done is seen returns
the layer's output. Done and the code stay until the next start.

F(2,3) layers
-------------

MODE bit 18 selects F(2,3) for the next start, and MODE reads the bit back
as written. The bit is copied at the start with the rest of the descriptor,
so the driver can change it while a layer runs, and the running layer keeps
the mode that it started in. An F(2,3) layer is loaded, started and read back
in the same way as an F(4,3) layer, with the weight and parameter layouts
that the specification gives for the mode.

.. list-table:: Values that follow the mode
   :header-rows: 1

   * - Value
     - F(4,3)
     - F(2,3)
   * - groups G, in the trace start record and the residency rule
     - ceil(C_out / 3)
     - ceil(C_out / 6)
   * - tiles of one pass, counted by TILES
     - ceil(OH / 4) ceil(OW / 4)
     - ceil(OH / 2) ceil(OW / 2)
   * - output pixels of one tile
     - 4 by 4
     - 2 by 2

The slot count S, the pass count ceil(G / P) and the column blocks follow
from these values as in F(4,3). Three start checks depend on the mode. The
others, GROUPS included, are the same in both modes.

.. list-table:: Start checks that depend on the mode
   :header-rows: 1

   * - Code
     - Refused in F(4,3) when
     - Refused in F(2,3) when
   * - 0x01 SIZE
     - W or H is above 4,092
     - W or H is above 2,046
   * - 0x06 STRIP
     - R is below 6
     - R is below 4
   * - 0x08 RESIDENCY
     - the weights are resident and the weights record was not set by an
       F(4,3) layer with the same weight_base, param_base, C_in and C_out
     - the weights are resident and the weights record was not set by an
       F(2,3) layer with the same fields

The F(2,3) size limit keeps ceil(OW / 2) and ceil(OH / 2) within the tile
counts that the sequencer hands to the engine, which hold at most 1,023, in
the same way as the limit of 4,092 does for F(4,3). The input record does
not keep the mode, because the feature banks hold the same rows in both
modes.

.. list-table:: Resident starts across a mode change
   :header-rows: 1

   * - Last layer that completed
     - Next start
     - Outcome
   * - F(4,3), weights held
     - F(2,3), weights resident
     - refused with 0x08; done, error and the code are set and both
       RESIDENCY flags clear
   * - F(2,3), weights held
     - F(4,3), weights resident
     - refused with 0x08, as above
   * - either mode, input held
     - the other mode, input resident with the same input fields
     - accepted when the layer has one block and H <= R; the rows in the
       feature banks are used as they are
   * - F(2,3) with ceil(C_out / 6) <= S
     - F(2,3), weights resident with the same fields
     - accepted, and no weight is loaded; in F(4,3) the same layer keeps its
       weights only when ceil(C_out / 3) <= S
   * - either mode, MODE written while it ran
     - weights resident in the mode that the layer started in
     - accepted; the record keeps the mode of the start, not the value that
       MODE holds when the layer ends

Outcomes of meeting requests
============================

Registers
---------

.. list-table:: Register accesses against a running layer
   :header-rows: 1

   * - Access while busy
     - Outcome
   * - descriptor register write
     - changes the shadow only; the running layer keeps the copy made at its
       start, and the next start takes the new value
   * - CONTROL start
     - a start is judged in the cycle in which its outcome takes effect. It
       is refused with BUSY when a layer runs in that cycle, and the layer's
       own end then sets done, error and the code, also when it ends in that
       cycle. Otherwise it is taken, and a taken start clears done, error and
       the code in its launch cycle. A BUSY refusal sets the error bit and
       code 0x09 and leaves done clear while the layer runs on
   * - CONTROL abort
     - the layer stops issuing work, waits for every accepted burst, and
       ends with code 0x0B; abort while idle has no effect
   * - CONTROL clear counters
     - the counters restart from zero in the next core cycle and go on
       counting
   * - LIMITER write
     - the new rate applies from the next core cycle after the write; the
       bucket keeps its content, up to 256 bytes or, while an engine request
       waits, 512 bytes
   * - counter read
     - returns a value sampled in one core cycle during the access; the
       value of each counter is consistent, the set of counters is not
       sampled together
   * - trace window read
     - returns the record as it was before a drain write in the same cycle;
       the drain waits one cycle when both address the same record
   * - any register read or write
     - answered three register cycles after it is accepted; it waits at
       most 44 register cycles to be accepted, while a start is checked,
       whatever the USB side and the core do

Two host register writes are never concurrent, because the host bridge runs
one command at a time.

Memory
------

The bridge serves one burst at a time from an ordered command stream, so
every burst of 256 bytes or less is atomic with respect to every other
burst.

.. list-table:: Host memory access against the DMA channels
   :header-rows: 1

   * - Case
     - Outcome
   * - host SDRAM write, then start
     - the layer reads the written data; the start command is not taken
       until the write's last burst is issued
   * - host SDRAM write to an area a running layer reads
     - order free per burst; each engine burst sees each host burst
       entirely or not at all
   * - host SDRAM read of an area a running layer writes
     - order free per burst; the read returns the bytes before or after each
       engine burst
   * - host SDRAM traffic during a layer
     - served after every pending engine request; the limiter does not meter
       it, so it can lengthen the layer only through SDRAM cycles
   * - two engine channels on one address
     - the layer never reads an area it writes in the same layer unless the
       descriptor makes the input and output regions overlap, which gives an
       unspecified output

Resets
------

.. list-table:: Soft resets against traffic
   :header-rows: 1

   * - Reset
     - Outcome
   * - core soft reset during a layer
     - the bridge completes every granted burst (their read data is
       discarded), then the core domain resets with the requests and beats
       still in the links toward the bridge; the layer ends without done,
       STATUS shows busy cleared, the residency record is cleared, the
       register block keeps the shadows, LIMITER and SCRATCH
   * - core soft reset during a host SDRAM command
     - bursts already accepted complete and no later burst is issued. A
       write reads and drops the rest of its payload. A read still sends all
       8 x beats data bytes, those of the beats that reached the usb domain
       before the reset and zeros in place of the rest. Either answer ends
       with status 1. A reset that is over before the last header byte
       arrives does not affect the command
   * - SDRAM soft reset during a layer
     - the controller finishes its burst, precharges, deselects and resets;
       queued bursts complete with an error, requests and beats in the links
       toward the bridge are dropped, and a DMA channel that had a burst open
       ends it with an error once the bridge's flush is over, so the layer
       ends with code 0x0A; a layer whose channels had no burst open runs on
       and its next bursts wait for SDRAM ready; SDRAM ready returns after the
       initialization
   * - SDRAM soft reset during a host SDRAM command
     - the command ends with status 1, a read with zeros in place of the
       beats of a burst dropped in its link; an SDRAM command sent while
       SDRAM ready is low waits until it is high
   * - any reset, first access after it ends
     - accepted in the cycle that the table First access after a reset gives

A register access arriving while the core is in reset completes. Registers
held in the core domain (counters, trace, STATUS busy) read as zero until
STATUS shows the core out of reset, and a CONTROL start, abort or clear
written while STATUS bit 3 is set can be lost, so a driver waits for the bit
to clear.

A board reset resets every domain. A layer in progress is lost, every
register returns to its reset value, the residency record is cleared, and
the usb domain forgets the session, so the command in progress is never
answered. The controller then initializes the SDRAM again. The SDRAM is not
refreshed while the board reset is held, so a driver starts a session, waits
for SDRAM ready and loads its images and registers again.

No port accepts a transfer, strobes or drives a pin while the
logic behind it is in reset. The table gives the first access for each port.
The core leaves reset when the second level of its reset tree releases, two
core cycles after the core reset synchronizer, and STATUS shows it out of
reset later still (Clock and reset plan, Core reset tree).

.. list-table:: First access after a reset
   :header-rows: 1

   * - Port
     - Reset
     - First access
   * - each side of a dual-clock FIFO
     - either side's reset
     - the side is ready in the cycle after the second edge of its own clock
       at which both sides are out of reset; nothing written before the reset
       is read after it. A side enters reset at once with its own domain and
       at the second edge of its own clock that samples the other side's
       reset, and an entry that it takes before then is discarded with the
       FIFO, as if it had come before the reset
   * - bridge channel
     - core soft reset
     - a request that a channel presents in the first core cycle after the
       core leaves reset is accepted by its link at the end of the fifth,
       the seventh after the synchronizer releases, two cycles after the
       write sides of the bridge FIFOs have left their own reset, and the
       bridge grants it at the end of the eighth at the earliest, SDRAM
       ready being set
   * - bridge channel
     - power-on, SDRAM soft reset
     - a channel's link accepts no request while the link clear lasts, seen
       two cycles late at the channel, and a request it accepted in the two
       cycles before is dropped; no request is granted while SDRAM ready is
       low, and a request waiting at the head of its link is granted at the
       end of the second core cycle with SDRAM ready set
   * - register bus
     - power-on
     - an access presented in the first register cycle after the register
       domain leaves reset is accepted at the end of that cycle and answered
       three register cycles later
   * - register bus
     - core soft reset
     - the bus is not reset; a read of a core-domain register in the first
       register cycle after the core leaves reset is accepted at once and
       returns zero, as every such read does until STATUS shows the core out
       of reset
   * - USB pins
     - loss of the USB clock
     - RD# and WR# stay high and D is not driven during the reset; a byte
       waiting in the FIFO chip at the release is taken as one whose RXF#
       fell at the usb clock edge that releases the domain (the 18th after
       usb_clock_ready rises or the watchdog removes its reset)
   * - SDRAM pins
     - power-on, SDRAM soft reset
     - from the first clock edge in reset CKE is high, the command is deselect
       or NOP and DQ is not driven; a command launched before the reset
       arrived completes
   * - divider phase
     - the divider's own reset
     - from the first core cycle after the release, phase is high in exactly
       the core cycle before each register clock edge

USB disconnection
-----------------

When the USB clock stops for more than 16 register cycles the usb domain is
held in reset until the clock returns. The table gives the outcome at each
step of an access. In every case the register bus and a running layer go on
unaffected, and after the clock returns a session start and a STATUS read
work without reconfiguring the device. In the FPGA image these outcomes rely
on the FIFO pin levels assumed in Board interface timing, USB PLL lock.

.. list-table:: Cable pulled during an access
   :header-rows: 1

   * - Step
     - Outcome
   * - between commands
     - nothing is lost
   * - command partly received
     - the partial command is dropped and has no effect
   * - register access handed to the register block
     - the access completes and is counted; its response is dropped
   * - response partly sent
     - the rest of the response is dropped; the access was counted
   * - SDRAM write, payload partly received
     - a burst whose request the host channel has offered is written whole,
       also when the request still waits behind engine traffic. Later bursts
       are dropped whole, and the command is not counted
   * - SDRAM read, data partly sent
     - bursts already requested complete and their data is dropped; the
       command is not counted

The completed host access count in STATUS tells the driver which of its
accesses ran. A driver that sees the count unchanged repeats the access; a
register write that was counted must not be repeated if it had a side effect
(CONTROL).

Host protocol timing
====================

The device takes a byte from the FIFO chip on every USB clock while it
reads, and gives one on every USB clock with TXE# low while it writes. TXE#
and RXF# may change on any clock.

The device has no idle timeout. A host may pause for any time between any
two bytes of a command, and the command completes when its last byte
arrives. Only a session start or a reset of the usb domain drops a partial
command.
