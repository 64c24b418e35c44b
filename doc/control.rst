=====================================
Control block and reset controller
=====================================

The control block holds the register file, the layer sequencer, the busy and
stall counters and the trace capture. The register file and the descriptor
shadows run in the register domain (25 MHz). The sequencer, counters and
trace run in the core domain (50 MHz). The reset controller generates the
reset of every domain, sequences the two soft resets and watches the USB
clock. This document completes the specification where it leaves timing and
encodings open. Field layouts, start checks and error codes are those of the
specification and are not repeated here.

Register access
===============

The register bus master in the host interface presents one request at a
time. A request is accepted on a register clock edge at which
register_valid and register_ready are both high. The block answers every
request, read or write, with register_response_valid high for exactly one
register cycle, asserted on the third register clock edge after the edge
that accepted the request. Write responses carry zero data. The latency does
not depend on the address, on the core or on the reset state of the core.

register_ready is low from the accepting edge until the response edge, so a
new request is accepted at the earliest on the fourth edge after the
previous one. It is also low while the sequencer checks a start (see Layer
start) and while the register domain is in reset.

.. list-table:: Register access timing, in register cycles
   :header-rows: 1

   * - Event
     - Register edge
   * - request accepted, register-domain write performed
     - E0
   * - core samples the read address (phase-qualified)
     - E1
   * - core loads the read data (phase-qualified)
     - E2
   * - register_response_valid asserted with the read data
     - E3

Registers held in the register domain (ID, SCRATCH, CONTROL, LIMITER, the
descriptor shadows and STATUS bits 3, 4, 5 and 31:16) read the same whatever
the core does. Core-side values (STATUS bits 0, 1, 2 and 15:8, RESIDENCY,
TRACE_STATUS, the counters and the trace window) read as zero while STATUS
bit 3 (core in reset) is set. Offsets must be multiples of four. Any other
offset, and offsets 0x134 to 0x1FFC, read as zero and ignore writes.

STATUS bit 5 (SDRAM ready) is taken from the SDRAM domain through a
two-stage synchronizer and lags the controller by up to three register
cycles. STATUS bits 31:16 hold the host access count. A STATUS read returns
the count of every command completed before it, not counting itself.

Crossing between the register and core domains
-----------------------------------------------

The register clock is derived from the core clock, so the crossing is
synchronous and uses no synchronizer. The core samples register-domain
signals only at the end of a phase cycle (register_phase high), which is
also a register clock edge. Every core flop read by the register domain
loads only at the end of a phase cycle. Each path therefore has a full
register cycle.

.. list-table:: Signals that cross
   :header-rows: 1

   * - Signal
     - Direction
     - Rule
   * - CONTROL command pulses
     - register to core
     - high for one register cycle, seen by the core in exactly one core
       cycle
   * - descriptor shadows
     - register to core
     - copied by the core at the edge that samples the start pulse
   * - read request and address
     - register to core
     - one register cycle
   * - LIMITER
     - register to core
     - copied into limiter_rate at every phase edge, reset value 0x50
   * - read data
     - core to register
     - loaded at every phase edge from the address of the last read
   * - start being checked
     - core to register
     - loaded at every phase edge, holds register_ready low

Layer start
===========

A write of CONTROL with bit 0 set produces a start. The core samples it at
E1, copies the descriptor shadows and clears STATUS done, error and code.
The sequencer then derives the layer configuration (G, S, the row words and
R, the block count and the pass count) with one serial divider and runs the
start checks of the specification in table order. The outcome takes effect
at the core edge 83 core cycles after E1, whatever the descriptor and its
mode.

The copied F(2,3) bit selects the divisor of G (6 in place of 3), the tile
counts (ceil(OW / 2) and ceil(OH / 2) in place of a quarter), the tiles of a
column block (BW / 2 in place of BW / 4) and the limits of the SIZE and
STRIP checks. The divider takes the same number of cycles for every divisor,
so the start latency does not depend on the mode.

* An accepted start asserts layer_start for one core cycle, at the same
  edge loads config_out and clears the counters. config_out holds until the
  next accepted start. Both are registered again where they enter the front
  and back ends, which see them in the next cycle, and counting starts with
  that cycle.
* A refused start sets STATUS error and the code in the same cycle, and
  done unless the code is BUSY. It raises no layer_start, leaves config_out
  unchanged and clears the residency record.

A start is judged in the cycle in which its outcome takes effect. It is
refused with BUSY when a layer runs in that cycle, and the layer's own end
then sets done, error and the code, also when it ends in that cycle.
Otherwise it is taken, and a taken start clears done, error and the code in
its launch cycle, so STATUS never shows busy and done together for a taken
start. The BUSY check is last, so a start that fails an earlier check while
a layer runs reports that check's code. Such a refusal sets done, error and
the code while busy stays set, and the layer's own end then sets them as
after a BUSY refusal. The running layer is not disturbed.

register_ready stays low while a start is checked, so no second start, abort
or descriptor write can reach the sequencer before the outcome. The request
after a start is accepted at the earliest 44 register cycles after the
start.

STATUS bit 0 (busy) is set while a start is checked or a layer runs.

Layer end and abort
===================

Every input of the core side that comes from another unit (layer_done,
front_idle, front_memory_error, back_memory_error, output_issued,
output_completed and the events of the counters and the trace) is
registered as it enters the block, and the sequencer and the counters work
on these copies. A signal high at the port in one cycle is seen by the
sequencer in the next.

The sequencer counts output_issued pulses up and output_completed pulses
down, from zero at each accepted start. A layer ends in the first core cycle
in which layer_done has been seen (in that cycle or earlier in the layer),
front_idle is high and the count, with the pulses of that cycle, is zero. At
the end of that cycle STATUS busy clears, done is set, and error and the
code give the layer's result. All inputs are flops in their units.
front_idle is loaded with the idle state of the next cycle, so it is high in
exactly the cycles in which the front end holds no work. output_completed
is the memory system's done_valid of the output channel, and output_issued
a flop of the back end's output request handshake, so a burst held in
boundary registers or buffers after the output DMA has pulsed layer_done
still keeps the layer running.

A memory_error pulse (from the front or the back end) or an abort (CONTROL
bit 1) during a layer asserts layer_abort for one core cycle, the cycle
after the sequencer has seen the error. Only the first error of a layer
does so, and its code (0x0A for memory_error, 0x0B for an abort) is the
layer's result. When memory_error and an abort are seen in one cycle the
code is 0x0A. layer_abort is not asserted when the error is seen in the
layer's last cycle, but the code still applies. The layer then ends as
above, after the back end's layer_done, front_idle and the completion of
every issued output burst.

An abort with no layer running has no effect except clearing the residency
record. memory_error outside a layer is ignored.

Residency record
================

The record and its two RESIDENCY flags are set and cleared as follows. A
resident start is checked against the record as it stands in the cycle in
which the start is judged, so a layer that ends while the start is checked
has already set or cleared it. An input-resident start must also fit the
banks in one block with H <= R. G is the group count of
the layer's own mode. The weights record keeps the F(2,3) bit of the
layer's copied descriptor, so it never matches a start in the other mode,
and a MODE write while the layer runs does not change it. The input record
keeps no mode.

.. list-table:: Residency record
   :header-rows: 1

   * - Event
     - Input flag
     - Weights flag
   * - layer ends with code 0
     - one block and H <= R
     - G <= S
   * - layer ends with code 0x0A or 0x0B, or an error is seen in it
     - cleared
     - cleared
   * - start refused, any code
     - cleared
     - cleared
   * - abort written, with or without a layer
     - cleared
     - cleared
   * - core reset, power-on or soft
     - cleared
     - cleared
   * - SDRAM soft reset, unless it ends a running layer with code 0x0A
     - unchanged
     - unchanged

An SDRAM soft reset touches neither the feature banks nor the weight buffer,
so the rows and groups that they hold stay valid.

When a layer ends in the cycle in which a start is refused, the end acts
after the refusal, as it would one cycle later. A layer that ends with code
0 then sets the record, and one that ends with an error leaves it cleared.

Counters
========

The engine events leave the front and back ends from flops, so each is high
at the block's port one cycle after the engine cycle it describes, and in
its entering register one cycle later. The memory system's events are
registered there one stage earlier and describe the cycle in which they are
high at the port. The block delays its own side of the counters and the
trace (the layer state, the counter and trace clears, the sequencer's trace
events) and the memory system's events to match, so the counters and the
trace work on every event in its engine cycle.

.. list-table:: Event inputs
   :header-rows: 1

   * - Input
     - Engine cycle
   * - lane_busy, transform_busy, tile_finished, pass_start, stall_bank,
       stall_weight, stall_tile, stall_output, stall_row
     - the cycle before the one in which the input is high at the port
   * - stall_limiter, grant_valid, grant_channel
     - the cycle in which the input is high at the port

The thirteen counters of the specification are 32 bits wide and wrap. A
counter increases for every engine cycle in which a layer runs and its input
is high. The counting window starts with the cycle after the one in which
layer_start is asserted, when the front and back ends see it, and ends with
the layer's last engine cycle, the one before the sequencer ends the layer,
so CYCLES is the length of the layer including both. Counters hold their
value outside the window.

.. list-table:: Counter inputs
   :header-rows: 1

   * - n
     - Input
   * - 0
     - every core cycle
   * - 1 to 3
     - lane_busy[0] to lane_busy[2]
   * - 4, 5
     - transform_busy[0], transform_busy[1]
   * - 6
     - tile_finished
   * - 7 to 12
     - stall_bank, stall_weight, stall_tile, stall_output, stall_row,
       stall_limiter

All counters are set to zero by an accepted start, by CONTROL bit 2 and by
a core reset. A clear by CONTROL takes effect at the phase edge E1 after its
write. The counts of the engine cycles after E1 are kept, and those of the
engine cycle that ends at E1 and before are lost. A read returns the count
held in the core cycle that ends at E2, which covers the engine cycles that
end three or more core edges before E2. The counters hold their final
values from the third cycle after the layer's last engine cycle, which is
the earliest cycle in which the read data can show STATUS done, so a read
that follows a read of STATUS done returns the final counts.

Trace
=====

Trace capture writes a 64-bit record for each event into a RAM of 1,024
records. A record is read as two registers.

.. list-table:: Trace record
   :header-rows: 1

   * - Offset
     - Bits
     - Field
   * - 0x2000 + 8 i
     - 31:0
     - timestamp, core cycles since the core reset ended
   * - 0x2004 + 8 i
     - 7:0
     - event code
   * - 0x2004 + 8 i
     - 31:8
     - event data

The records of one core cycle are written in the order of the table below.
Stall records of one cycle follow in cause order, each the begin or the end
of its cause.

.. list-table:: Event codes
   :header-rows: 1

   * - Code
     - Event
     - Data
     - Timestamp
   * - 0x01
     - layer start
     - passes in 23:16, groups in 15:8, blocks (low 8 bits) in 7:0
     - the first cycle of the counting window, the one after layer_start
   * - 0x02
     - layer done
     - result code
     - the cycle after the layer's last engine cycle
   * - 0x03
     - layer error in a running layer
     - 0x0A or 0x0B
     - the cycle after the error was seen
   * - 0x03
     - start refused
     - error code 0x01 to 0x09
     - the cycle after the one in which the start is judged
   * - 0x04
     - pass start
     - pass number within the layer, from 0
     - the engine cycle of the pass_start pulse
   * - 0x05
     - tile finished
     - tile number within the layer, from 0
     - the engine cycle of the tile_finished pulse
   * - 0x10 + c
     - stall of cause c begins
     - 0
     - the first engine cycle with the stall input high
   * - 0x18 + c
     - stall of cause c ends
     - 0
     - the first engine cycle with the stall input low, or the cycle after
       the layer's last cycle
   * - 0x20
     - DMA grant
     - channel, 0 input, 1 weights, 2 output, 3 host
     - the engine cycle of the grant

The stall causes c are 0 bank, 1 weight, 2 tile, 3 output, 4 DMA (input
row) and 5 limiter, in counter order. Events 0x04 to 0x20 are recorded only
for engine cycles in which a layer runs, so every stall begin inside a layer
has its end record. The done timestamp of a layer minus its start timestamp
equals its CYCLES count. A pass start or tile finished event in the first
cycle of the counting window would carry the previous layer's count in
place of 0. The back end never raises pass_start or tile_finished in that
cycle, because both follow the issue of a tile and the lane control issues
none in the cycle in which it sees layer_start. The timestamp counter reads 0xFFFFFFFE in the first
cycle after a core reset, because every event reaches the trace two cycles
after its engine cycle. Each record therefore carries the engine cycle of
its event, counted from the end of the reset.

Events reach the RAM through a FIFO of four entries. One entry holds all
events of one core cycle, stamped as they reach the block and registered
once more before the FIFO, so the FIFO, its drops, its drain and the clear
act one core cycle later. A cycle with events enters the FIFO when fewer
than four entries are held. Otherwise all its events are dropped and
TRACE_STATUS bits 31:16 increase by their number, saturating at 0xFFFF. The
core never waits. The FIFO drains one record per core cycle.

TRACE_STATUS bits 15:0 count records written and wrap at 2^16. Record n is
written at index n mod 1,024, so the RAM keeps the last 1,024 records and the
next record goes to index (bits 15:0) mod 1,024.

A register read of the trace window reads the RAM in the core cycle after
E1. When the drain would write the record being read in that cycle, the
drain waits one cycle. The read then returns the record's previous content,
and the new record is written in the next cycle.

CONTROL bit 3 sets both TRACE_STATUS fields to zero and empties the FIFO. It
leaves the RAM and the timestamp unchanged, and events of the cycle in which
it takes effect are discarded. A core reset does the same and also restarts
the timestamp.

Resets
======

Each domain has its own reset, asserted asynchronously and released through
a two-stage synchronizer clocked by the domain.

.. list-table:: Domain resets
   :header-rows: 1

   * - Reset
     - Clock of the synchronizer
     - Asserted by
   * - rst_divider_n
     - core
     - power-on
   * - rst_register_n
     - register
     - power-on
   * - rst_core_n
     - core
     - power-on, core soft reset hold
   * - rst_sdram_n
     - sdram
     - power-on, SDRAM soft reset hold
   * - rst_usb_n
     - usb
     - power-on, USB clock watchdog, usb_clock_ready low

Both soft resets are sequenced in the register domain, so the register
clock and the register block keep running through them. Each request is a
CONTROL bit written as one. The register block holds the request until the
reset controller reports the reset in STATUS, and a request made while the
same reset is in progress is merged into it.

.. list-table:: Soft reset sequence, in register cycles
   :header-rows: 1

   * - Step
     - Core soft reset (CONTROL bit 8)
     - SDRAM soft reset (CONTROL bit 9)
   * - request seen, status bit set
     - STATUS bit 3 set
     - STATUS bit 4 set
   * - quiesce request
     - drain_request, through a two-stage synchronizer into the core
       domain
     - sdram_quiesce, through a two-stage synchronizer into the sdram
       domain
   * - wait
     - drained, synchronized into the register domain
     - sdram_quiet, synchronized into the register domain
   * - hold
     - rst_core_n asserted for 4 cycles, drain_request dropped
     - rst_sdram_n asserted for 4 cycles, sdram_quiesce dropped
   * - release
     - rst_core_n released by its synchronizer within one cycle
     - rst_sdram_n released by its synchronizer within one cycle
   * - status bit cleared
     - 2 cycles after the hold ends
     - 2 cycles after the hold ends

The domain is out of reset when its status bit clears, and a request in the
first register cycle after that is served normally. A CONTROL start, abort
or clear written while STATUS bit 3 is set can be lost. The wait has no time
limit, because resetting the core side of the bridge with bursts in flight
would leave stale FIFO entries.

The USB clock watchdog uses a flop in the usb domain that toggles every
fourth USB cycle, slower than the register clock samples it, so no change is
lost to aliasing. It has its own power-on reset and keeps toggling while the
usb domain is in reset. Its copy passes a two-stage synchronizer into the
register domain, where a counter counts register cycles without a change.
After 16 such cycles the usb reset is asserted asynchronously. The first
change seen afterwards removes the assertion, and rst_usb_n is released 18
USB edges later, by its synchronizer and a hold of 16 USB cycles. With the clock stopped the reset is
asserted between 16.75 and 19 register cycles after the last USB edge, and
after a restart it is released within 14 register cycles.

Verification
============

The unit testbench (tb/unit/control) drives the register bus, a fake back
and front end, a fake bridge drain and a fake SDRAM controller around the
control block, the reset controller and the clock divider. It is run by
make control-test with the behavioral and the FPGA wrappers, with an
identical stimulus, and the target fails unless both runs pass and their
logs of core-domain events and register responses are identical. make
control-faults plants one fault at a time in a copy of the RTL (or of the
behavioral clock divider), reruns the test and fails unless every fault is
caught by the check aimed at it.

.. list-table:: Unit test coverage
   :header-rows: 1

   * - Area
     - Checked
   * - register access
     - reset values, field masks, unlisted offsets, one response per
       request on the third edge, register_ready low in reset
   * - start checks
     - every code alone, codes in table order, 200 random descriptors in
       either mode against a reference of the checks and of layer_config_t,
       the start latency, BUSY with a running layer, the next valid layer
       after a refusal
   * - start at the end
     - a second start whose outcome cycle is swept in steps of one core
       cycle from 24 cycles before the end of a running layer to 100 after
       it, every STATUS read from the outcome to the last end against a
       reference of the outcome cycle, the cycle of layer_start and the
       record, and a resident start swept from 6 cycles before the end to 6
       after it on an empty record that only the layer's end fills
   * - residency
     - set, match and mismatch, clearing by refusal, error, abort and reset
   * - F(2,3)
     - MODE bit 18, derived values against figures worked by hand in both
       modes, the SIZE and STRIP limits of each mode, weights-resident starts
       refused across a mode change and accepted in the same mode, the input
       record across a mode change, weights held by the G of the layer's
       mode, MODE written while a layer runs
   * - layer end
     - memory_error from either end in either core cycle of a register
       cycle, abort, end delayed by front_idle, end delayed by output bursts
       still open at layer_done to the cycle after the last completion
   * - counters
     - every counter against the driven inputs in their engine cycles, no
       counting outside a layer, the lane identity, clear in mid-layer at
       the phase edge, no increase once the read data shows STATUS done
   * - trace
     - exact record sequence for sparse events, whole-cycle drops counted
       exactly for dense events, the read and drain collision swept over
       14 relative timings
   * - resets
     - each soft reset in mid-layer, core-side registers reading zero,
       an access in the first register cycle after each reset, the USB
       watchdog with the clock stopped and restarted
