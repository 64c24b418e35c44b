=====================================
Athenry NPU top-level testbench
=====================================

The top-level testbench (``tb_top``) places the FPGA image ``npu_fpga_top``
on a simulated board and reaches it only through its pins. A model of the
synchronous USB FIFO chip with a host behind it runs a case script, a model
of the SDRAM checks every command against the part's timing, and tap
checkers compare the engine's Winograd-domain values with the reference
model's tap files. The same testbench runs under Verilator, which is the
main simulator, and under Icarus Verilog for a short four-state run.

Structure
=========

.. list-table:: Testbench parts
   :header-rows: 1

   * - Instance
     - Module
     - Role
   * - ``dut``
     - ``npu_fpga_top``
     - the design with its two PLLs, I/O cells and the subsystem ``subsystem``
   * - ``usb``
     - ``usb_fifo_host``
     - FIFO chip seen from its pins, the drifting 60 MHz clock, and the host
       that sends commands and checks every response
   * - ``sdram``
     - ``sdram_model``
     - 4 banks of 8,192 rows of 512 words of 32 bits, sparse storage, timing
       and command checks
   * - ``taps``
     - ``tap_checker``
     - in-order comparison of every tap stream with the case's tap files
   * - (tasks)
     - ``case_script.svh``
     - the case-script interpreter, included in the top

The tap checker reads the tap ports of ``front_end`` and ``back_end``
(``dut.subsystem.front.tap_u_*``, ``dut.subsystem.back.tap_{v,y,s,q,o}_*``).
The contention checks read the output enables ``sdram_dq_oe`` and
``usb_data_oe`` at the subsystem's ports. The core-domain trace reads the
bridge channel signals of ``npu_subsystem`` at the memory system's ports,
the ready output of the bridge's command queue (``memory.command_fifo_ready``)
and the bridge's link clear (``memory.link_clear``), which the counter
comparison needs. The link stalls force ``out_valid`` of the six boundary
links between the DMA channels and the bridge and read their word count and
``receiver_clear``. The layer end check reads the output request handshake
of ``back_end``, the memory system's completions and the sequencer's running
flag (``control.running``). Nothing else inside the design is referenced.

Clocks and reset
================

.. list-table:: Board clocks
   :header-rows: 1

   * - Clock
     - Source
     - Behaviour
   * - 25 MHz oscillator
     - testbench
     - fixed 40 ns period
   * - board reset
     - testbench
     - low for the first 500 ns
   * - 60 MHz USB clock
     - FIFO chip model
     - period drifts in a triangle between -1 % and +1 % of 16.667 ns over
       40,000 cycles, starting at a phase set by ``+usb_seed``; stops while
       the cable is pulled
   * - SDRAM clock
     - ``sdram_clk`` pin
     - the design's late 100 MHz clock, inverted in its output DDR cell

The drift, the host pauses and every random choice come from the model's own
generator, so a run is reproducible and the two wrapper sets see the same
stimulus.

USB FIFO model
==============

The chip side follows the FIFO pin table of the specification. Pins are
sampled on the rising clock edge and the chip's outputs change 2 ns after
it. RXF# is low while the chip holds a byte for the device, the chip drives D
with the byte at the head of its queue while OE# is low, and a byte moves on
every edge with RD# and RXF# low. TXE# is low while the chip can take a byte,
and a byte moves on every edge with WR# and TXE# low. The chip buffer towards
the host holds 4,096 bytes.

.. list-table:: FIFO pin checks
   :header-rows: 1

   * - Check
     - Error when
   * - read strobe
     - a byte moves with RD# low but OE# was not low at the edge before
   * - write strobe
     - WR# is low while OE# is low
   * - write data
     - a byte written by the device has an unknown bit
   * - data contention
     - mid-cycle, OE# is low and the device enables a data driver
   * - SIWU#
     - not high
   * - strobes
     - RD#, WR# or OE# unknown

The pin checks start 1 us after the power-on reset of the subsystem is
released, because the pins are undefined before the design leaves reset.

The host pauses at random. At every edge, when no pause is running, a pause
of RXF# and one of TXE# each start with probability 1/48 and last 1 to 16
cycles. The specification's pin table does not bound the length of a pause,
so the model uses the shortest one the chip can make, a single cycle, and the
device must move every byte in order for any pattern of RXF# and TXE#. The
rate can be set with ``+usb_pause_rate`` (0 disables pauses) or the
``pauses`` line, and the shortest pause with ``+usb_pause_minimum``.

The host encodes every byte after the command byte with the 0xA5 escape and
decodes the device's answers the same way. A session start sends 0xA5 0x01 and
discards everything up to the device's 0xA5 0x01. If the cable is pulled during
a session start, the host waits for the clock and starts again. A command
waits for its answer and checks the answer byte (0x81, 0x82, 0x83 or 0x84),
the data length and the status byte. A missing byte is an error after 2 ms
of simulated time (``+usb_timeout_us``). SDRAM data moves in commands of at
most 512 beats, fewer if the ``chunk`` line says so.

Pulling the cable stops the USB clock, holds RXF# and TXE# high and empties
both chip buffers. A command in progress when the cable is pulled is
abandoned without error. Bytes the host sends while the cable is out are lost.

SDRAM model
===========

The model samples the command pins on every rising edge of ``sdram_clk`` and
keeps the words that have been written, with byte masks, in sparse storage.
Read data leaves CAS latency 3 after the command. For a read on edge n the
model drives an unknown value from 1.0 ns after edge n + 2, the data from
5.4 ns (tAC) after edge n + 2 until 2.5 ns (tOH) after edge n + 3, and
releases the bus 5.4 ns (tHZ) after edge n + 3 unless the next read follows.
DQM masks a write byte on the edge of the command and a read byte with the
part's DQM latency of two edges, so the DQM sampled on edge n + 1 masks the
data of the read on edge n. Words never written read as a pattern derived
from their address (unknown in the four-state run).

Every timing figure of the SDRAM interface section is checked in clock
cycles. Each violation is an error printed with the time, the cycle, the
rule and the command.

.. list-table:: SDRAM checks
   :header-rows: 1

   * - Rule
     - Error when
   * - power-up wait
     - the first command follows fewer than 10,000 cycles with CKE high and
       NOP or deselect
   * - initialization
     - it does not start with PRECHARGE of all banks, MODE comes before eight
       REFRESH commands, or ACTIVE, READ or WRITE comes before MODE
   * - mode register
     - MODE does not select CAS latency 3, burst length 1 and sequential
       bursts (A9 is free, since both write modes give single writes), or
       bank or reserved bits are set
   * - tRCD, tRP, tRAS, tRC, tRRD, tWR, tMRD
     - fewer cycles than the specification's figure between the commands
   * - refresh to any command
     - fewer than 7 cycles after REFRESH
   * - refresh interval
     - more than 780 cycles between two REFRESH commands
   * - bank state
     - ACTIVE to an active bank, READ or WRITE to an idle bank, REFRESH or
       MODE with a bank active
   * - burst terminate
     - any BURST TERMINATE command
   * - CKE
     - CKE low after the power-up wait
   * - unknown levels
     - a command, bank, address or DQM pin, or enabled write data, is unknown
   * - bus contention
     - the memory and the design drive DQ at the same time

The contention check delays the design's output enable by an assumed 2.0 ns
from clock to pad. With the read timing above, a WRITE three edges after a
READ collides and a WRITE four edges after it does not.

An SDRAM soft reset makes the controller initialize the part again. The model
accepts the refresh gap of that initialization when the PRECHARGE of all
banks that begins it follows at least 10,000 idle cycles, prints a note, and
then checks the initialization sequence again. Stored data is kept, since the
gap is far below the part's retention time.

Memory can be loaded and read back through a backdoor for full-length runs.
The backdoor works only with ``+backdoor``, which the short cases never use.

Tap checkers
============

Each tap stream is compared in order with the lines of the case's tap files.
The streams are the even and odd channel of ``tap_u``, ``tap_v``, and
``tap_y``, ``tap_s``, ``tap_q`` and ``tap_o`` of each lane. An event is one
clock cycle with the tap's valid bit set, sampled on the rising core clock
edge.

.. list-table:: Tap events
   :header-rows: 1

   * - Tap
     - One event carries
     - Compared with
   * - ``tap_u``
     - the U of both channels of one pair; ``tap_u_channel`` is the even
       channel
     - the next even and the next odd line of ``_u``, and the channel field
   * - ``tap_v``
     - one record as loaded, with its group, channel and lane
     - the next line of ``_v``, and its three fields
   * - ``tap_y``, ``tap_s``, ``tap_q``, ``tap_o``
     - the lane's values of one tile and group
     - the next line of that lane in ``_y``, ``_s``, ``_q`` or ``_o``

A ``taps`` line arms the checker for the next layer, and the following
``wait`` line closes it. A differing event prints the stream, the position
from the expected line (pass, block, tile row and column, group or channel,
lane), the number of differing elements, and each differing element as
(i, j) with both values in signed decimal. An event beyond the end of its
stream is an extra event, and lines left when the layer ends are missing
events. The case fails on any mismatch, extra or missing event. Events
outside an armed layer are not compared.

The checker takes the mode of a layer from the script. It follows MODE bit
18 through the register writes, clears it at a board reset, and takes its
value at each CONTROL write with the start bit. At every layer_start the mode
so taken applies to the layer, and the F(2,3) bit of the configuration that
the sequencer copied must agree with it, or the case fails. In an F(2,3)
layer the ``tap_s``, ``tap_q`` and ``tap_o`` events are compared in their
elements 0 to 7, element 4h + 2y + x, and a differing element is printed as
its half and pixel (y, x). A ``check`` line after an F(2,3) layer names the
tile of a mismatch as (y / 2, x / 2).

Case scripts
============

The testbench runs every line kind of the specification's case-script table.
Before the first line it starts a session and reads STATUS until SDRAM ready
is set, failing after 200,000 core cycles (``+ready_cycles``). Cycle counts in
script lines are core cycles of 20 ns. A ``wait`` line reads STATUS over the
USB link until done is set, so the wait ends a register read after done.

The lines below add stress and status steps for the review cases.

.. list-table:: Testbench script lines
   :header-rows: 1

   * - Line
     - Action
   * - session
     - session start, discarding everything received before the answer
   * - read OFFSET VALUE [MASK]
     - register read, which must equal VALUE in the bits set in MASK (all
       bits by default)
   * - record OFFSET NAME
     - register read whose value is printed as ``record NAME VALUE`` for the
       run record, without a comparison
   * - counters
     - reads of all 13 counters, printed as ``counters CYCLE V0 ... V12`` with
       the core cycle of the trace, for the comparison after the run
   * - until OFFSET VALUE MASK CYCLES
     - register reads until the register equals VALUE in the bits set in
       MASK, failing after CYCLES core cycles
   * - settle CYCLES
     - read STATUS until busy is clear, failing on a read that shows busy
       and done together, on busy clearing without done, or after CYCLES
       core cycles
   * - ready CYCLES
     - read STATUS until SDRAM ready is set, failing after CYCLES core cycles
   * - idle CYCLES
     - let CYCLES core cycles pass without host traffic
   * - pause CYCLES
     - hold RXF# and TXE# high for CYCLES USB cycles with the clock running
       (180,000 cycles is 3 ms)
   * - unplug CYCLES [BYTES]
     - stop the USB clock for CYCLES USB cycles; with BYTES, pull the cable
       when BYTES more bytes have crossed the pins in either direction, which
       lands inside the next command
   * - abort
     - register write of CONTROL with the abort bit
   * - core_reset
     - register write of CONTROL with the core soft reset bit
   * - sdram_reset
     - register write of CONTROL with the SDRAM soft reset bit
   * - pauses RATE
     - start each random host pause with probability 1/RATE, 0 for none
   * - chunk BEATS
     - split SDRAM data into commands of at most BEATS beats (1 to 512)
   * - host_status 0, 1 or any
     - status byte that later SDRAM commands must return (0 by default)
   * - board_reset CYCLES [BYTES]
     - hold the board reset pin low for CYCLES core cycles; with BYTES, pull
       it when BYTES more bytes have crossed the USB pins, which lands inside
       the next command. The command in progress is abandoned as after a
       cable pull.
   * - cut core|sdram write|read ADDRESS BEATS 0|1|any [ZEROS FILL]
     - register write of CONTROL with the core or SDRAM soft reset bit and an
       SDRAM write or read of BEATS beats at ADDRESS sent right behind it, so
       that the command runs into the reset; the command's status byte must
       be the one given, and a read given ZEROS and FILL must return ZEROS
       beats of zeros and then beats of the byte FILL
   * - send BYTE ...
     - up to seven bytes sent as they are, without waiting for an answer
   * - partial_write ADDRESS BEATS BYTES
     - an SDRAM write command for BEATS beats followed by only BYTES of its
       payload, without waiting for an answer
   * - hide LINK RATE
     - from now on, in each cycle in which the boundary link LINK holds a
       word and no window runs, start a window of 1 to 8 cycles with
       probability 1/RATE in which its head is hidden from the bridge; 0
       stops the windows and any hold
   * - hold LINK CYCLES|clear
     - hide the head of LINK for CYCLES core cycles, or until LINK is next
       cleared or reset
   * - link_wait LINK WORDS CYCLES
     - wait until the buffer of LINK holds at least WORDS words, failing
       after CYCLES core cycles
   * - link_held LINK WORDS
     - the buffer of LINK must have held at least WORDS words in the cycle
       before its last clear or core reset

After an abandoned command the script goes on with its next line, which is
normally ``session``. A line that cannot be parsed, a missing file or an
unknown line kind is an error.

Stress cases
============

``tb/stress_cases.py`` derives 16 stress cases from a generated case by
wrapping its first layer in the lines above. The derived cases reuse the
generator's images and tap files unchanged, so the layer that finally runs
must match the model exactly. ``make tb-test`` derives them from ``cin64``
and ``odd_5x7`` into ``build/tb/stress`` and runs them with the generated
cases. The F(2,3) case ``f23_cin64_cout13`` gets five kinds of its own
instead (abort, core, SDRAM and board reset, cable pulled), each followed by
a register read at once.

.. list-table:: Derived stress cases
   :header-rows: 1

   * - Case
     - Steps
   * - ``_unplug_layer``
     - start, cable pulled for 5,000 USB cycles 300 core cycles later, session,
       a 3 ms host pause, then the layer must finish and match
   * - ``_unplug_command``
     - cable pulled 100 bytes into an SDRAM write and again inside a register
       read, each followed by a session and the access again, then the layer
   * - ``_core_reset``
     - core soft reset 400 core cycles after start, a register read at once,
       STATUS polled until the core is out of reset, the output area filled
       again, then the layer
   * - ``_sdram_reset``
     - SDRAM soft reset 100 core cycles after start, the interrupted layer
       waited for, SDRAM ready polled, the output area filled again, then the
       layer
   * - ``_init_load``
     - every image region cleared, SDRAM soft reset, every image written while
       the controller initializes, then the layer started right after the last
       write, so a start that overtook a write would compute on cleared data
   * - ``_board_reset``
     - start, a host SDRAM write 300 core cycles later with the board reset
       pulled for 2,000 core cycles 60 bytes into it, session, SDRAM ready
       polled, every image, the limiter and the descriptor written again,
       then the layer
   * - ``_core_reset_write``, ``_core_reset_read``
     - start, then 300 core cycles later a ``cut core`` line with a 64-beat
       host SDRAM write or read, which must end with status 1, STATUS polled
       until the core is out of reset, the output area filled again, then the
       layer
   * - ``_sdram_reset_write``
     - start, then 100 core cycles later a ``cut sdram`` line with a 64-beat
       host SDRAM write, whose status is not checked, the interrupted layer
       waited for, SDRAM ready polled, the output area filled again, then the
       layer
   * - ``_sdram_reset_read``
     - 512 bytes of 0x5A written, start, the input, weight and output
       request links held until their next clear, a weight request waiting,
       host pauses off, the weight link released 6 core cycles after the
       next line starts, ``host_request_link`` held until its next clear, then
       a ``cut sdram`` line with a 64-beat host SDRAM read of the 0x5A bytes,
       which must return 32 beats of zeros, 32 beats of 0x5A and status 1;
       the interrupted layer waited for, SDRAM ready polled, the output area
       filled again, then the layer
   * - ``_sdram_reset_twice``
     - start, SDRAM soft reset 100 core cycles later and again 2,000 core
       cycles after it, inside the power-up wait of the controller, SDRAM
       ready polled, the output area filled again, then the layer
   * - ``_unplug_traffic``
     - start, a host SDRAM write 300 core cycles later with the cable pulled
       60 bytes into it, session, then the layer must finish and match
   * - ``_abort``
     - abort 200 core cycles after start, which must end the layer with code
       0x0B, the output area filled again, then the layer
   * - ``_limiter_clear``
     - start, LIMITER written with 3.0, the counters cleared and LIMITER
       written with 5.0 while the layer runs, then the layer must finish and
       match, with every counter compared but no shape counter
   * - ``_busy_start``
     - start, a second start 100 core cycles later, after which STATUS must
       show busy, error and code 0x09 with done clear, then the layer must
       finish and match
   * - ``_session_cut``
     - an unknown command byte, a read of ID, a session start 100 bytes into
       the payload of an SDRAM write and another behind a register read, a
       read of ID after each, then the layer

The host traffic of these cases goes to the top megabyte of the SDRAM, which
no generated case uses. A host SDRAM write behind an SDRAM soft reset either
ends with an error or waits for SDRAM ready, depending on whether its first
burst was queued at the reset, so its status is not checked.

The error code of the layer cut by the SDRAM soft reset is not checked,
because it is MEMORY only when a burst was queued at the reset.

In ``_sdram_reset_read`` the host channel must deliver a read burst that the
link clear dropped as zeros. The device takes the read only after the
CONTROL write has been answered, so the read's request reaches its link
about 27 core cycles after the write is accepted, while an idle controller
lets the clear begin 12 cycles after it. The released weight burst keeps the
controller busy for about 33 cycles, so the clear comes after the request
and drops it from the link, or as the link takes it. The hold on
``host_request_link`` keeps the bridge from granting the request first. A
scan of the release time with the RTL of release 1.2 found the first burst
dropped, from both source cases, for a release 0 to 14 core cycles after the
line starts. Outside that range the read returns the fill with status 0, and
the case fails on the status and the data.

Every layer that an abort, a reset or an error cuts short is followed by a
``counters`` line, so its counters are compared like those of any other
layer. After a core soft reset or a board reset they read zero.

Start sweep
===========

With ``--sweep``, ``tb/stress_cases.py`` derives ``_start_sweep`` instead,
and ``make tb-test`` derives it from ``cin6_cout3``, a layer of 8x8 pixels
and 6 to 3 channels that runs for about 760 core cycles. The case runs the
layer as generated, turns the host pauses off and then starts the layer 111
times more, each time with a second start written after an ``idle`` line of
680 to 790 core cycles, in steps of one. The descriptor is unchanged, so a
second start can only be taken or refused with BUSY, and each one is
followed by a ``settle`` line and ``status 0x00``. A refused start must
leave the layer's own result once the layer ends, and a taken one must keep
done clear in every read of its run. After the idle line of 680 cycles
STATUS must read busy, error and code 0x09 with done clear, and after the
one of 790 cycles busy with done, error and code clear, so a source whose
end moves out of the swept range fails the case. The outcome of the second
start meets the layer's end near an idle line of 731 cycles. The output is
checked once more at the end.

Boundary link stalls
====================

The six boundary links between the DMA channels and the bridge
(``input_request_link``, ``weight_request_link``, ``output_request_link``,
``host_request_link``, ``output_write_link`` and ``host_write_link`` in
``npu_subsystem``) can be stalled in place. The testbench forces a link's
``out_valid`` low 1 ns after a core clock edge and releases it 1 ns after a
later one, so the bridge sees the head hidden for whole cycles. The forced
value also reaches the link's own pop, so the words stay in its buffer and
the sender runs out of credits as it would behind a stalled receiver. A
window starts only while the link holds a word, and the next one starts at
the earliest one cycle after it ends. The windows come from the testbench's
own generator, one per link, so both wrapper sets see the same ones.

The core-domain trace records grants, beats and completions at the bridge
side of the links, and every stall with a ``hide`` line, so the schedule
model sees the delayed grants and the hidden heads, and every counter must
still equal it. At the end of a case the testbench prints, for
every link that was stalled, cleared or reset, its windows by length, its
hidden cycles, the most words its buffer held, and its clears and core
resets. A link that a ``hide`` line named but that never held a word while
the line was in force fails the case.

``tb/stress_cases.py --links`` derives the cases below from a generated
case, and ``make tb-test`` derives them from ``cin64`` (F(4,3)) and
``f23_cin64_cout13`` (F(2,3)). A ``hide`` case names its link before the
first image load, so a stalled host link carries every image written and
every ``check`` read of the case.

.. list-table:: Derived link cases
   :header-rows: 1

   * - Case
     - Steps
   * - ``_hide_input_request``, ``_hide_weight_request``,
       ``_hide_output_request``, ``_hide_host_request``,
       ``_hide_output_write``, ``_hide_host_write``
     - ``hide`` the link with RATE 3, then the whole case, whose taps,
       counters and output image must match
   * - ``_sdram_reset_full``
     - start, wait for the first output request, hold ``output_write_link``
       until its next clear, wait until its buffer holds 8 beats, then a
       ``cut sdram write`` line with a 64-beat host write; the link must
       have held 8 beats at its clear; the interrupted layer waited for,
       SDRAM ready polled, the output area filled again, then the layer
   * - ``_core_reset_full``
     - start, wait for the first output request, hold ``output_write_link``
       for 3,000 cycles, wait until its buffer holds 8 beats, then a ``cut
       core write`` line with a 64-beat host write that must end with status
       1; the core reset waits for the held burst, so the host write fills
       ``host_write_link`` meanwhile, and both links must have held 8 words
       at the core reset; STATUS polled, the output area filled again, then
       the layer

In both reset cases the following layer must write its output image exactly,
so no beat that waited in a link before the reset reaches SDRAM. The device
takes a command only after the one before it has completed, so a host write
can be in the links at a reset written over USB only behind that reset. Under
an SDRAM soft reset it therefore arrives after the clear, while the bridge
flushes and waits for SDRAM ready. Under a core soft reset it arrives while
the bridge drains, which waits for the held output burst, and it is in its
links with their buffers full when the reset comes.

Reset assertions
================

Checker modules in tb/assertions are bound into the RTL by module name in
every Verilator build of the testbench and of the reset benches. Each one
derives the reset state of the logic behind its port from the RTL's reset
signals alone, and a checker that fires stops the simulation with ``$error``,
so the case fails. Icarus cannot bind, so the four-state run leaves them out.

.. list-table:: Reset assertions
   :header-rows: 1

   * - Assertion
     - Bound to
     - Fires when
   * - ``fifo_write_ready_in_reset``
     - every ``async_fifo``
     - the write side is ready while either side's reset is asserted or
       fewer than two write-clock edges have passed since both were released
   * - ``fifo_read_valid_in_reset``
     - every ``async_fifo``
     - the read side offers an entry under the same rule on the read clock
   * - ``bridge_transfer_in_core_reset``
     - ``memory_system``
     - a request, write beat, read beat or completion moves on any of the
       four channels while the core domain is in reset
   * - ``bridge_request_while_sdram_down``
     - ``memory_system``
     - a request is accepted while the sdram domain is in reset or the
       controller has not finished initializing the SDRAM
   * - ``register_transfer_in_reset``
     - ``control_block``
     - an access is accepted or answered while the register domain is in
       reset
   * - ``usb_pins_in_reset``
     - ``host_interface``
     - RD# or WR# is low or a data driver is enabled while the usb domain is
       in reset, sampled on the usb clock and on the register clock, which
       keeps running when the usb clock stops
   * - ``sdram_pins_in_reset``
     - ``sdram_controller``
     - CKE is low, the command is neither deselect nor NOP, or a DQ driver is
       enabled at the falling edge after a rising edge with the sdram domain
       in reset
   * - ``link_clear_in_port_reset``
     - each boundary link to the bridge, in ``npu_subsystem``
     - ``receiver_clear`` is low while the core port of the bridge FIFOs is
       in reset, that is, while the core or the sdram reset is asserted or
       fewer than two core edges have passed since both were released
   * - ``link_word_in_port_reset``
     - each boundary link to the bridge
     - from the second cycle of that reset, the buffer holds a word or its
       head is taken
   * - ``link_ready_in_port_reset``
     - each boundary link to the bridge
     - from the third cycle of that reset, when the sender's clear has
       arrived, ``in_ready`` is high
   * - ``link_word_after_port_reset``
     - each boundary link to the bridge
     - in the second cycle after that reset, when both clears have ended, a
       word is in a boundary register or the buffer, a credit pulse is on its
       way back, or the sender holds other than 8 credits

The SDRAM pin registers reset synchronously, so a command launched before
the reset arrived completes and is not checked. Flops without a reset value
are random in Verilator until the first clock edge that sees a reset, so each
checker starts one edge after that, and the link checkers, which look three
cycles back, four edges after it.

Every ``boundary_link`` carries three further assertions, which hold in any
cycle out of its reset.

.. list-table:: Link assertions
   :header-rows: 1

   * - Assertion
     - Fires when
   * - ``link_credits_above_depth``
     - the sender holds more credits than the buffer has entries
   * - ``link_word_at_full_buffer``
     - a word enters the buffer while it holds 8 words and no
       ``receiver_clear`` drops it
   * - ``link_head_unstable``
     - a head that was held back (``out_valid`` high, ``out_ready`` and
       ``receiver_clear`` low) leaves the buffer, or shows another word when
       it is next visible, before it is taken or cleared; a link stall that
       hides it does not end the hold

``make reset-assertion-faults`` copies rtl/ once for each fault below,
changes one line, builds the named bench on the copy and passes only if every
copy stops on its assertion.

.. list-table:: Planted reset faults
   :header-rows: 1

   * - Fault
     - Change
     - Bench
     - Caught by
   * - ``fifo_write_ready``
     - the FIFO write side is ready without its local reset
     - ``reset_fifo_tb``, 4 entries
     - ``fifo_write_ready_in_reset``
   * - ``fifo_read_side_reset``
     - the FIFO read side ignores the write side's reset
     - ``reset_fifo_tb``, 4 entries
     - ``fifo_read_valid_in_reset``
   * - ``bridge_ready_in_core_reset``
     - the bridge grants a channel while the core is in reset
     - ``reset_bridge_tb``
     - ``bridge_transfer_in_core_reset``
   * - ``bridge_ignores_sdram_ready``
     - the bridge grants without SDRAM ready
     - ``reset_bridge_tb``
     - ``bridge_request_while_sdram_down``
   * - ``register_ready_in_reset``
     - the register block is ready in reset
     - ``reset_register_tb``
     - ``register_transfer_in_reset``
   * - ``usb_read_strobe_in_reset``
     - RD# resets low
     - ``reset_usb_tb``
     - ``usb_pins_in_reset``
   * - ``sdram_cke_low_in_reset``
     - CKE resets low
     - ``reset_bridge_tb``
     - ``sdram_pins_in_reset``

Reset benches
=============

The benches in tb/unit/reset drive one port each from the testbench, reset
its logic in the middle of traffic, and present an access in the exact first
cycle after the reset ends. The access must be accepted at the end of that
cycle and complete with the right data. Clocks that are in step on the board
are in step here, and every reset is released as in the design, through the
two-stage synchronizers of ``reset_control``.

.. list-table:: Reset benches
   :header-rows: 1

   * - Bench
     - Logic and resets
     - Checks
   * - ``reset_fifo_tb``
     - ``async_fifo`` with 4 and 64 entries, the latter with both wrapper
       sets; power-on, then each side's reset alone and both together, 12
       times at random points of random traffic; in every other one-sided
       round the first synchronizer stage of the side that sees the other's
       reset is held at one over its first edge, as a metastable stage that
       resolves late
     - no entry written before the read side enters reset comes out after
       it, every entry written after the reset comes out in order,
       read_valid, read_data and write_ready change only at their own clock
       edges or under their own side's reset, and an entry offered in the
       first write cycle after the FIFO leaves reset is taken at the end of
       that cycle and delivered within seven read cycles
   * - ``reset_bridge_tb``
     - ``reset_control``, ``memory_system`` and the SDRAM model; power-on,
       then core and SDRAM soft resets three times each with traffic on
       channels 0, 2 and 3
     - bursts accepted before a core soft reset complete, a write held on
       channel 2 through a core soft reset is accepted at the end of the
       first core cycle after it, a read on channel 1 waiting since the
       release of power-on or of an SDRAM soft reset is accepted in the
       first cycle that SDRAM ready allows, and every read returns what was
       written
   * - ``reset_register_tb``
     - ``reset_control``, ``clock_divider`` and ``control_block`` with both
       wrapper sets; power-on, four times in mid-traffic, and four core soft
       resets written on the bus
     - a read held on the bus through power-on is accepted at the end of the
       first register cycle, an access during a core soft reset completes
       with the core-in-reset bit set, a read of a core-domain register in
       the first register cycle after the core leaves reset is accepted at
       once and reads zero, and SCRATCH and the descriptor shadows survive
       the core soft reset and are zero after power-on
   * - ``reset_usb_tb``
     - ``reset_control`` and ``host_interface`` with a FIFO chip model; the
       USB clock stopped six times, inside a register read command or its
       answer, until the watchdog resets the usb domain; then
       usb_clock_ready dropped six times at the same points, four times with
       the clock running and twice with it stopped and restarted before
       usb_clock_ready returns; last a core soft reset with the usb side up
     - a session start queued before the release is taken with the same
       latency from the first edge out of reset as from an idle edge, the
       session answer and a STATUS read follow, and the host access count
       rises by one or two; the usb reset falls with usb_clock_ready, holds
       while it is low even after the watchdog lets go, and is released on
       the 18th usb edge after it rises; after the core soft reset each host
       side sees the other out of reset again
   * - ``reset_divider_tb``
     - ``clock_divider`` with both wrapper sets; its reset alone, 20 times at
       random times, released as at power-on
     - from the first core cycle after each release, phase is high exactly in
       the core cycles that end with a register clock edge, and a
       register-domain count sampled in phase cycles rises by one each time

``make reset-test`` runs every bench with one to three seeds and prints a
line per run, and fails if any run fails. The first-access outcomes that the
benches check are those of the table First access after a reset in the
interface manual.

Boundary link bench
===================

``tb/unit/boundary/boundary_link_tb.sv`` drives one ``boundary_link`` from
both ends and checks it against the rules of the specification's Boundary
link tests in every cycle. ``make boundary-test`` elaborates
``npu_subsystem`` with ``verilator --json-only``, takes the width of every
link instance from it, fails if it finds none or a link of other than 8
entries, and runs the bench at each width with three seeds. Words carry a
serial number in their low 32 bits and a pattern derived from it above, so
every bit of the width is compared. The link assertions are bound in as in
the top-level testbench.

.. list-table:: Link bench phases
   :header-rows: 1

   * - Phase
     - Traffic
   * - stream
     - 1,000 cycles of offers with a receiver that never stalls, all of them
       accepted
   * - random
     - 40 rounds of 1,000 cycles of random bursts, with receiver stalls of 1
       to 8 cycles starting in one cycle of ten and longer ones now and then,
       each round drained
   * - clears
     - 400 clears, each after random traffic, a stall of up to 15 cycles
       with the sender offering and up to 6 cycles of draining, so the
       buffer is full or words and credits are on their way; the clears last
       4 to 8 cycles, the sender offers in half of their cycles, and after
       half of them the receiver stalls while 8 words must be accepted
   * - resets
     - 40 resets asserted and released between edges in random traffic,
       each followed by the 8-word credit count
   * - end
     - 2,000 cycles of random traffic, then a drain

.. list-table:: Link bench checks
   :header-rows: 1

   * - Check
     - Error when
   * - ``data``
     - a word taken is no word the sender sent
   * - ``order``
     - a word is taken with none expected, or another word was expected
   * - ``stale``
     - a word sent before a clear or reset is taken after it
   * - ``lost``
     - a drain ends with a word not taken or a credit not returned
   * - ``valid``
     - ``out_valid`` differs from a word at the head from 3 cycles after it
       was sent
   * - ``ready``
     - ``in_ready`` differs from a credit held, counting each credit back 3
       cycles after its word was taken
   * - ``throughput``
     - ``in_ready`` is low though the receiver held no word back 3 cycles
       before, or the stream refuses an offer
   * - ``clear_ready``
     - ``in_ready`` is high during ``sender_clear``
   * - ``clear_valid``
     - ``out_valid`` is high after the first cycle of ``receiver_clear``
       before any word was sent again
   * - ``credits``
     - after a clear or reset, with the receiver stalled, other than 8
       words are accepted
   * - ``coverage``
     - fewer than 20 stalls of any length from 1 to 8 cycles held a word back
       while the sender offered, the buffer was full in fewer than 100
       cycles, or fewer than 10 clears found the buffer full, a word in the
       leaving or the entering register, a credit in either register, or
       words and credits both on their way

``make boundary-faults`` changes a copy of the link in each way below,
builds the bench on it at 41 bits and runs it with the assertions allowed to
go on after they fire. It passes only if the bench fails on every copy with
each named check reporting.

.. list-table:: Planted link faults
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
   * - ``buffer_four_entries``
     - buffer pointers wrap after 4 entries, count and credits stay at 8
     - ``order``
   * - ``link_four_entries``
     - 4 entries and 4 credits
     - ``throughput``, ``ready``, ``coverage``
   * - ``credits_start_at_nine``
     - 9 credits out of reset
     - ``ready``, ``order``, ``link_credits_above_depth``
   * - ``credit_one_cycle_late``
     - one more register on the credit's way back
     - ``throughput``, ``ready``
   * - ``credit_at_arrival``
     - a credit returned when a word enters the buffer
     - ``link_word_at_full_buffer``
   * - ``head_moves_while_held``
     - the read pointer moves while the head is held back
     - ``order``, ``link_head_unstable``
   * - ``head_hidden``
     - the last word in the buffer is not shown
     - ``valid``, ``lost``
   * - ``top_bit_dropped``
     - the entering register loses the top data bit
     - ``data``
   * - ``receiver_clear_keeps_entering``
     - ``receiver_clear`` leaves the entering register
     - ``stale``
   * - ``sender_clear_keeps_leaving``
     - ``sender_clear`` leaves the leaving register
     - ``stale``
   * - ``receiver_clear_keeps_count``
     - ``receiver_clear`` leaves the word count
     - ``clear_valid``
   * - ``ready_in_sender_clear``
     - ``in_ready`` ignores ``sender_clear``
     - ``clear_ready``
   * - ``sender_clear_keeps_credits``
     - ``sender_clear`` leaves the credit count
     - ``credits``

``make link-assertion-faults`` builds the top-level testbench on copies of
the RTL in which ``output_write_link`` is not cleared by the FIFO port reset,
or the sending ends of the back end's links never see the clear, and runs
``cin64_sdram_reset_full`` on them. The first copy must stop on
``link_clear_in_port_reset``, ``link_word_in_port_reset`` and
``link_word_after_port_reset``, and the second on
``link_ready_in_port_reset``. The first copy is also built without the
assertions, and both ``_sdram_reset_full`` cases must fail on it, so the
cases catch the fault on their own.

Host interface bench
====================

The unit bench of tb/unit/host drives ``host_interface`` alone, with a FIFO
chip model (``usb_fifo_chip``) at its USB pins and a register slave and a
bridge channel model behind it. It sends commands as a host would and checks
every answer, register access and SDRAM beat. Its phases cover registers,
SDRAM commands of 1 to 512 beats, pipelined commands, long host pauses,
session starts inside commands and answers, burst errors, cable pulls at
every step of an access and core soft resets. ``make host-test`` runs it
with seeds 1 to 3 and fails unless every run ends with ``PASS``.

The chip model changes its outputs at its clock edge and pauses TXE# and
RXF# at random. The phases below work the FIFO pins clock by clock, with the
random pauses off unless stated.

.. list-table:: FIFO pin phases of the host interface bench
   :header-rows: 1

   * - Phase
     - Stimulus
     - Check
   * - flags at every byte
     - TXE# raised for one clock at byte k of the 78-byte answer to a 9-beat
       SDRAM read, one read for each k; then RXF# raised for one clock at
       byte k of an 83-byte SDRAM write command, one write for each k; each
       stream holds four escape pairs, two of them back to back
     - every raise meets a strobe, and a TXE# raise meets byte k on D; the
       answer crosses the pins exactly as encoded, with no byte lost or
       repeated; each write is answered with status 0 and reaches the bridge
       model whole
   * - write rate
     - a 512-beat read with the host taking every byte, first with TXE# low
       throughout, then with random TXE# pauses
     - at least 0.99 bytes per clock with TXE# low, from the first to the
       last byte of the answer
   * - one-edge pauses
     - TXE# or RXF# high for one clock at each of 120 offsets from the start
       of a command, and every second to seventh clock at each phase
     - every answer and every write, as in the other phases

A raised flag goes high 1 ns after the edge at which the device drives the
strobe for byte k and falls 1 ns after the next edge. That edge therefore
finds the byte refused (TXE#) or not yet there (RXF#), and the device must
move it at a later edge. The chip may change its flags up to 9 ns after its
edge, so the raise is one that a chip can make. With the RTL of release 1.2
the three seeds moved 0.996 to 0.997 bytes per clock with TXE# low
throughout, and 0.997 to 0.999 per clock with TXE# low under pauses.

``make host-faults`` builds the bench on a copy of the RTL for each fault of
tb/unit/host/plant_faults.py and runs seed 1. It fails if a copy passes or if
a check of its list never fires. The faults below are caught by the phases
of the table above.

.. list-table:: Planted faults of the FIFO pin phases
   :header-rows: 1

   * - Fault
     - Change
     - Caught by
   * - ``repeat_after_txe_rise``
     - a byte counts as taken only when both TXE# samples are low, so a byte
       after a one-clock raise is sent twice
     - flags at every byte (TXE#), write rate
   * - ``byte_under_rxf_high``
     - a byte is taken on RD# alone, whatever RXF# was
     - flags at every byte (RXF# and TXE#)
   * - ``write_gap_every_burst``
     - the port leaves the write direction after 64 bytes with nothing to
       read, which costs a clock in 64
     - write rate (0.981 and 0.958 bytes per clock)
   * - ``no_resend``, ``txe_one_byte_late``
     - a refused byte is not offered again, or the byte after it is chosen
       from the TXE# sample one clock late
     - flags at every byte (TXE#), one-edge pauses

Core-domain trace
=================

Every run writes a trace of core-domain events, one line each, stamped with
the core cycle counted from the start of the simulation. The runs with the
FPGA and the behavioral wrapper sets must give identical traces.

.. list-table:: Trace lines
   :header-rows: 1

   * - Line
     - Event
   * - ``CYCLE start``, ``CYCLE done``
     - ``layer_start`` as it enters the front end, ``layer_done`` as it
       leaves the back end
   * - ``CYCLE request C write W address A beats B bytes N``
     - a request granted on bridge channel C
   * - ``CYCLE complete C error E``
     - a completion on bridge channel C
   * - ``CYCLE read C``
     - a read beat on bridge channel C
   * - ``CYCLE beat C``
     - a write beat taken from bridge channel C
   * - ``CYCLE queue R``
     - the bridge's command queue toward the SDRAM side has room (R = 1) or
       is full (R = 0) from this cycle on
   * - ``CYCLE sdram R``
     - the bridge's first synchronizer stage of the SDRAM controller's
       initialized flag is R from this cycle on
   * - ``CYCLE links R``
     - the links toward the bridge are cleared (R = 1) or not (R = 0) from
       this cycle on
   * - ``CYCLE hide K C H``
     - the testbench hides (H = 1) or shows (H = 0) the head of the request
       link (K = ``request``) or write beat link (K = ``write``) of bridge
       channel C from this cycle on
   * - ``CYCLE limiter V``
     - the bridge uses the LIMITER setting V from this cycle on; only a change
       from the reset value 0x50 or from the setting traced before, made
       while the register domain is out of reset, is traced
   * - ``CYCLE clear``, ``CYCLE abort``
     - a clear of the counters or an abort taken from the register domain
   * - ``CYCLE reset``
     - the first cycle of a core reset
   * - ``CYCLE u CHANNEL EVEN ODD``, ``CYCLE v GROUP CHANNEL LANE VALUE``
     - a U or V' tap event
   * - ``CYCLE y LANE VALUE`` (and ``s``, ``q``, ``o``)
     - a lane tap event

Counter comparison
==================

The generator ends every layer with a ``counters`` line, and the stress cases
keep it. After a run, ``tb/run_cases.py`` takes from the case script the
descriptor started last before each ``counters`` line, and from the trace the
bridge events, LIMITER settings, counter clears, aborts and resets around the
last ``start`` line before the cycle of the read. The schedule model of
model/schedule.py predicts the 13 counters from them by the rules of the
specification's section Counter timing, and each one must equal the value
read. A layer whose counters are cleared, whose LIMITER setting changes, or
which an abort, an error or a reset cuts short is predicted too. A mismatch
fails the case with a line such as ``COUNTER MISMATCH counter STALL_WEIGHT of
line 31: model 437, read 0`` in its log. A missing trace, a line of it that
cannot be parsed, fewer counter reads than ``counters`` lines and a record
that contradicts the schedule fail the case too. The ``counter`` lines of the
shape counters are checked by the bench as before.

Every run also checks the end of each layer against its output bursts.
From each start, seen where layer_start enters the front end, the bench
counts the requests taken at the output request port of ``back_end`` and the
completions of the output channel at the memory system. When the
sequencer's running flag falls outside a core reset, the two counts must be
equal and the last completion must lie at least two cycles back, one cycle
for the control block's entering register and one for the sequencer's end.
Otherwise the run prints ``tb ERROR: layer ended in core cycle ...`` and the
case fails.

A ``rate`` line prints ``rate CYCLE CHANNEL``. After the run,
``tb/run_cases.py`` adds the bytes of the engine grants from the last layer
start before that cycle to the last grant on the channel, divides them by the
cycles of that span and compares the result with the LIMITER setting, which
must not change over the span. The log receives a line such as ``RATE engine
rate from cycle 113461 to 132279: 94112 bytes, 5.0009 per cycle against the
setting 5.0000 (+0.02 %)``, and a difference above 1 % fails the case with
``RATE MISMATCH`` and the same text.

The model is only checked against the RTL through the pins, so
``make counter-fault`` copies rtl/ into ``build/tb/counter-fault``, makes the
counters there charge the weight-slot wait to STALL_LIMITER, builds the copy
and runs ``limiter_off`` and ``groups_multi_pass`` on it. It then builds the
unchanged RTL and runs the stress cases ``cin64_abort``, ``cin64_sdram_reset``
and ``cin64_limiter_clear`` with the project's model and with two copies of
it, one in which an abort reaches the units a cycle late and one in which a
counter clear drops a cycle too many. It passes only when the copy of the RTL
fails with mismatches of both STALL_WEIGHT and STALL_LIMITER, the project's
model passes, and each faulty model fails with a counter mismatch.

Running
=======

``tb/run_cases.py`` builds the testbench once with ``make tb-build`` and runs
the given case folders, by default every folder in ``tests/cases``, two at a
time, each with a time limit (900 s by default). It prints one line per case
and closes with the line ``N passed, N failed``. Logs and traces go to
``build/tb/runs/WRAPPERS/CASE``, or to ``build/tb/runs/WRAPPERS_custom/CASE``
for a run with extra simulator arguments (``--plusarg``, ``--backdoor``).

``tests/known_issues.txt`` lists cases that are expected to fail, one a line
with the case folder name and a reason; lines starting with # are comments. A
listed case that fails is printed as a known miss and counted as failed, but
does not fail the run. An unlisted failure fails the run, and so does a
listed case that passes, so the list stays true.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Action
   * - ``tb-build``
     - Verilator build for ``WRAPPERS`` (``fpga`` or ``behavioral``)
   * - ``tb-selftest``
     - the models against each other and every checker against its planted
       faults
   * - ``tb-test``
     - ``tb-selftest``, then every generated and derived stress case with the
       FPGA wrappers
   * - ``tb-test-behavioral``
     - the same cases with the behavioral wrappers
   * - ``tb-compare``
     - compare the traces of the two runs above, case by case
   * - ``tb-icarus``
     - four-state Icarus run of ``tb/smoke``, failing on any unknown control
       output of the subsystem after reset
   * - ``tb-target``
     - the generator's full-length layers, memory through the backdoor. It
       then fails when CYCLES of target_56x56 exceeds the limit of
       Specification, Target layer 1, when the multiplier busy of the
       resident layer of target_28x28_resident is below the floor of
       Specification, Target layer 2, or when the F(2,3) cycles of
       target_7x7_modes exceed their bar against F(4,3).
   * - ``counter-fault``
     - the counter comparison against a copy of the RTL with a planted
       counter fault
   * - ``reset-test``
     - the reset benches of tb/unit/reset
   * - ``reset-assertion-faults``
     - each reset assertion against its planted fault
   * - ``boundary-test``
     - the boundary link bench at every width of the design
   * - ``boundary-faults``
     - the boundary link bench against its planted faults
   * - ``link-assertion-faults``
     - the link port-in-reset assertions and the one-sided reset cases
       against copies of the RTL with uncleared links
   * - ``front-faults``, ``back-faults``, ``control-faults``,
       ``memory-faults``
     - the front end, back end, control block and memory system benches of
       tb/unit, each against the copies of its unit's RTL in its list of
       planted faults. A copy must fail on the check its entry names, and an
       entry whose line the RTL no longer has counts as missed. The two
       memory entries marked equivalent change nothing the bench can see and
       must pass.
   * - ``host-faults``
     - the host interface bench against the copies of the RTL and of the
       bench's models in its list of planted faults. Every copy must fail,
       and every check of the list must fire at least once.

``TB_CASES`` selects case folders and ``TB_TRACE=1`` builds with waveform
support, which ``+trace`` then turns on.

.. list-table:: Simulator arguments
   :header-rows: 1

   * - Argument
     - Meaning
   * - ``+case=FOLDER``
     - case folder to run (required)
   * - ``+trace_file=FILE``
     - core-domain trace
   * - ``+timeout_us=N``
     - fail after N us of simulated time
   * - ``+ready_cycles=N``
     - limit of the SDRAM ready poll at the start of a case
   * - ``+backdoor``
     - memory and check lines use the SDRAM backdoor
   * - ``+usb_seed=N``, ``+usb_pause_rate=N``, ``+usb_pause_minimum=N``,
       ``+usb_timeout_us=N``
     - USB model settings

Four-state run
==============

The Icarus run executes ``tb/smoke``, which starts a session, reads ID and
SCRATCH and moves one SDRAM block through the link. From 1 us after the
subsystem's power-on reset is released, the SDRAM command pins, DQM, the DQ
output enables, the USB strobes and the USB data output enables of the
subsystem are checked for unknown levels on every edge of their clocks.

Self-test
=========

``tb_selftest`` checks the models without the design. A directed command
sequence drives the SDRAM model, first with legal traffic whose read data is
checked at both ends of its valid window, then with one violation of each
rule, each of which must give exactly the expected errors and name its rule.
Two further runs plant a short power-up wait and an initialization with
seven refreshes. The USB model and the case interpreter run a generated case
against a behavioral stand-in for the device, which also replays tap files
into the tap checker. The clean run must pass, and every planted fault below
must fail the run with the message given.

.. list-table:: Planted faults of the case self-test
   :header-rows: 1

   * - Fault
     - Reported as
   * - wrong answer byte to a register write
     - response byte 0x80, expected 0x81
   * - one SDRAM byte changed on its way back
     - check mismatch naming address, tile, pixel and channel
   * - RD# without OE# on the edge before
     - byte taken with RD# low but OE# not low
   * - device drives D while OE# is low
     - D driven by the chip and the device
   * - data byte 0xA5 sent without its escape
     - USB error
   * - STATUS shows error code 3
     - status line mismatch
   * - done never set
     - done not set within the wait
   * - one Y element off by one
     - tap mismatch with the element
   * - one Q event dropped
     - missing event
   * - one O event repeated
     - extra event
   * - wrong channel on a U event
     - tap mismatch on the channel field
   * - one S element of an F(4,3) layer off by one in elements 8 to 15
     - tap mismatch with the element
   * - one S, Q or O element of an F(2,3) layer off by one, in element 0,
       4 or 7, with elements 8 to 15 of every F(2,3) event filled with noise
     - tap mismatch with the half and pixel
   * - layer started in a mode other than the one the script set
     - mode error naming both modes
   * - one SDRAM byte changed after an F(2,3) layer
     - check mismatch naming the tile of the F(2,3) layer

Coverage and netlist runs
=========================

``make coverage`` builds the testbench with line coverage of the RTL alone,
runs every generated case and every derived stress case but the link cases,
each with its own coverage file, merges them and fails when the line
coverage of rtl/ is below 90 %, or when a coverage file is missing or cannot
be read. The wrappers and the FPGA top are reported apart. With the RTL of
release 1.2, the 85 cases (48 generated, 37 derived) covered 3,234 of the
3,277 lines of rtl/ (98.7 %). The release 1.2 run, 83 cases without the two
``_sdram_reset_read`` cases, covered 3,230. The four lines that these cases
add are those of host_memory_channel.sv that deliver a read burst dropped by
a link clear as zeros (144 and 149 to 151). At 3f758fe, with the per-lane
controls, the reset tree and the USB capture clock, the same 85 cases
covered 3,341 of 3,384 lines (98.7 %). The lines still missed there are
listed below.

.. list-table:: Lines not covered
   :header-rows: 1

   * - File and lines
     - Behaviour
     - Reason
   * - trace_capture.sv 220 to 223
     - events dropped with the trace FIFO full
     - no short layer has more than four consecutive core cycles that each
       carry more events than the drain writes
   * - sdram_controller.sv 401 to 410
     - the controller leaving its quiet state
     - the reset block asserts the SDRAM reset in the register cycle that
       withdraws the request, so the controller is reset before it can see
       the request fall
   * - host_register_master.sv 76 to 78
     - an answer in the cycle the access is accepted
     - the register block answers three register cycles after accepting
   * - host_memory_channel.sv 135, 136, 140 and 141
     - a link clear while a host write burst sends its beats, and the burst
       ended with an error
     - the channel requests a write burst only once all its beats are in its
       buffer, and a write sent behind an SDRAM soft reset has its first
       beats in the buffer after the clear in every case
   * - tile_buffer.sv 67 to 85
     - the F(2,3) copy table
     - a function evaluated for a local parameter at elaboration, never run
       in simulation
   * - host_register_master.sv 95, host_memory_channel.sv 199,
       host_command_engine.sv 456, host_usb_port.sv 304, tile_fetch.sv 408
     - the default branch of a state machine
     - every state is listed, so the branch is unreachable

``make netlist-smoke`` converts the synthesized image into a Verilog netlist,
builds it into the testbench with the ECP5 cell models installed with Yosys
(read from the installation at build time) and the models of tb/fpga_models
and tb/netlist, and runs odd_5x7 without its taps, which synthesis removes.
The output bytes, the status and the counters are checked through the pins.
The netlist build takes about 7 minutes with Verilator at -O1.

The four-state run, ``make tb-icarus``, runs tb/smoke in Icarus Verilog and
fails on any unknown or floating level on a subsystem control output after
reset. Icarus keeps a 2^18-word window of SDRAM storage, so only cases whose
images fall in separate windows can run there.
