=============
Design review
=============

The architecture plan was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its budgets,
and a second reading of the plan added R1 to R5. The changes to the SDRAM
capture, the USB input capture, the event timing, the counter model, the
first access after each reset and the crossing list were reviewed the same
way from the documents alone, which added R6 to R15. The F(2,3) mode and the
closure plan that followed the first release added F1 to F9, and the plan for
margin on every seed and the USB capture and launch phases added G1 to G6. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. A finding whose cover has not yet run or has not passed is marked open.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 27 17 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - S1
     - A core pulse raised in the phase cycle is sampled after its clear by
       the behavioral divider but before it by the FPGA divider, so the two
       runs give different core traces.
     - serious
     - Behavioral divider drives its clock with a blocking assignment, FPGA
       phase is a register-domain toggle sampled by the core, core signals
       bound for the register domain load only in a phase cycle.
     - control-test, phase capture of a one-cycle event in each core
       cycle with both wrapper sets; tb-compare, identical core-domain
       traces of every short and stress case
     - covered
   * - S2
     - A core soft reset stops the register clock, so the write that ends it
       never runs; without a reset the four-state run starts the divider
       at X.
     - serious
     - The divider has its own reset from power-on only.
     - control-test, soft reset followed by a register access;
       reset-test, the divider's reset alone with the phase checked from the
       first core cycle after it; tb-icarus, four-state run with no unknown
       control output after reset
     - covered
   * - S3
     - A pass of more groups than slots waits for a slot that frees only
       after the pass, so the first tile hangs.
     - serious
     - Start checks refuse it with an error code; the next layer runs.
     - cases refused_01_size to refused_07_alignment, each refusal
       followed by a valid layer
     - covered
   * - S4
     - A one-sided reset of a dual-clock FIFO leaves stale entries, so a
       host receives old replies or the bridge replays old writes.
     - serious
     - A reset on either side resets both pointers, both ports stay not ready
       until both sides are out of reset, STATUS counts completed host
       accesses.
     - memory-test, one-sided FIFO resets; host-test, clock stopped at
       every step of an access; stress cases _unplug_command and
       _unplug_layer
     - covered
   * - S5
     - An SDRAM soft reset in mid-burst tears a command, leaves a row open
       and never completes the DMA read in flight.
     - serious
     - The soft reset is a request: finish the burst, precharge, deselect,
       then reset; queued bursts complete with an error.
     - memory-test, SDRAM reset in mid-burst under the SDRAM model's
       checks; stress case _sdram_reset
     - covered
   * - S6
     - A weights-resident start after a layer that wrapped the slot ring
       computes with the wrong groups and raises no error.
     - serious
     - Residency record, cleared by a core reset or power-on, an abort, a
       refused start or an error; a mismatching resident start is refused
       with code 0x08.
     - case resident_sequence, three mismatching resident starts refused
       with 0x08
     - covered
   * - S7
     - A limiter setting of zero, or a burst longer than the bucket, stops all
       memory traffic.
     - serious
     - Zero disables the limiter, the bucket holds 256 bytes, the host
       channel is not metered.
     - memory-test, limiter 0, 1 and 255 with host traffic; cases
       limiter_off, limiter_min, limiter_max
     - covered
   * - M1
     - A 64-bit burst buffer does not fit one block RAM port.
     - minor
     - Two block RAMs or LUT RAM per channel.
     - fpga-synth, two block RAMs per 64-bit burst buffer
     - covered
   * - M2
     - The 56x56 budget charged the first input rows once, not per pass.
     - minor
     - Rows of the next pass are prefetched; the budget is derived pass by
       pass in the specification.
     - runs/target-layers-verilator, 345,923 cycles
     - covered
   * - M3
     - Nearest-row placement can put 53 RAMs in a row of 52.
     - minor
     - Each RAM row is assigned in the floorplan.
     - runs/003-bound-hard-blocks binds every RAM to a row;
       runs/010-output-units-apart routes with it
     - covered
   * - M4
     - Pixel-major output writes are runs of up to 18 bytes, not 64-byte
       bursts.
     - minor
     - Masked short writes inside an open row.
     - memory-test, 87 % of peak on the layer's mix
     - covered
   * - M5
     - A trace read can meet the drain on one record.
     - minor
     - The drain waits one cycle.
     - control-test, trace read against the drain on one record
     - covered
   * - M6
     - A host program that dies mid-command shifts the next session.
     - minor
     - Replaced by R2: session start escape.
     - host-test, session start in mid-command
     - covered
   * - M7
     - An 800 MHz VCO sits at the top of its range.
     - minor
     - 600 MHz VCO with dividers 6, 12 and 24.
     - fpga-clock-test; the routed image of runs/012-sdram-reset-region
       meets the 25 MHz register clock
     - covered
   * - M8
     - A forwarded SDRAM clock that is not inverted fails the hold time.
     - minor
     - Clock inverted in the output DDR cell. A falling-edge read capture
       then missed setup by 0.7 ns on the assumed figures, so the
       forwarded clock comes from a second PLL output 2.708 ns late and read
       data is captured on the rising edge, READ_LATENCY 5.
     - SDRAM interface timing budget, read capture 1.4 ns setup and 2.7 ns
       hold, commands 5.4 ns setup and 0.7 ns hold on the assumed figures;
       fpga-clock-test checks the phase; memory-test with the lag at 2.2 ns
       fails
     - covered
   * - R1
     - A core soft reset after 20 of 64 write words clears the bridge FIFOs
       while the controller waits for 44 more, so the next layer's writes
       are shifted; read data of an old burst is taken as new.
     - serious
     - The core soft reset is a request: the bridge stops granting, completes
       every accepted burst and discards its read data, then the core and
       the FIFOs reset.
     - memory-test, drain with 6 to 9 requests outstanding; stress case
       _core_reset
     - covered
   * - R2
     - A host paused 3 ms in a 4,096-byte write hits the 1 ms idle timeout,
       and the rest of the payload runs as commands.
     - serious
     - No idle timeout; a session start escape drops partial commands and
       pending responses and is answered.
     - host-test, 3 ms pause in a 512-beat write; stress case
       _unplug_layer with a 3 ms pause
     - covered
   * - R3
     - A start sent after a host SDRAM write can overtake it on another FIFO,
       and the layer reads old weights.
     - serious
     - The host bridge takes no command until the previous SDRAM write has
       been issued by the controller.
     - host-test, command order; stress case _init_load
     - covered
   * - R4
     - A 224x224, 64-channel layer without column blocks holds only four rows
       in the banks and hangs with no error.
     - serious
     - Start check STRIP refuses a layer with fewer than six row slots.
     - case refused_06_strip
     - covered
   * - R5
     - A weight-slot stall charged to the limiter counter keeps every counter
       identity, so a wrong cause passes.
     - moderate
     - A schedule model predicts all 13 counters from the layer shape and the
       bridge events of the run, and every case compares them for equality.
     - counter-fault, the weight-slot wait charged to STALL_LIMITER fails
       limiter_off and groups_multi_pass on STALL_WEIGHT and STALL_LIMITER;
       every short and stress case and both target layers, all 13 counters
       equal to the model
     - covered
   * - R6
     - A host dies after the first 0xA5 of an escaped payload byte; the next
       host's session start 0xA5 0x01 is read as the pair 0xA5 0xA5 and
       payload 0x01, so it is never answered. A session start that cuts a
       response between 0xA5 and 0x00 does the same toward the host.
     - moderate
     - A second 0xA5 discards the first and begins a new pair, in both
       directions. The device already dropped answer bytes only as whole
       encoded bytes, and the specification now says so.
     - host-test, session start after a lone 0xA5 in a write payload, a
       register write, a read header and between commands, and restarted
       and ignored pairs in a register write; the bench fails any other pair
       from the device
     - covered
   * - R7
     - The core samples a register signal in the phase cycle that ends on
       the register edge where it changes, between two PLL outputs that
       nextpnr does not relate; a 0.1 ns route with the register clock 0.2 ns
       early loses a one-cycle strobe, and only the longest path is bounded.
     - moderate
     - flow/route_delays.py sums the least pip delays of every routed net,
       and the report requires every register to core and core to register
       path to exceed the assumed 0.2 ns skew between PLL outputs plus the
       capturing cell's hold time.
     - runs/020-hold-sources-falling-edge, shortest path 0.71 ns against
       0.47 ns on the image of run 018; a planted short route fails
     - covered
   * - R8
     - A second start during a 346,000-cycle layer is refused with BUSY and
       sets done while busy is still set, so a driver that waits for done
       reads output that is not yet written.
     - moderate
     - A BUSY refusal sets the error bit and code 0x09 but not done; the
       running layer's own result replaces them at its end. A start is
       judged in the cycle of its outcome, and a taken start clears done in
       its launch cycle, so a start whose check spans the layer's end never
       shows busy and done together.
     - stress cases cin64_busy_start and odd_5x7_busy_start read STATUS
       after the refused start (busy, error, 0x09, done clear) and then the
       layer's own result; the control bench's start sweep and the stress
       case cin6_cout3_start_sweep move the second start across the layer's
       end one cycle at a time
     - covered
   * - R9
     - A counter clear or a LIMITER write during a layer is not in the
       bench's record, so the model would mispredict every counter or
       STALL_LIMITER; after a rate increase the bucket may not be full at
       the next start.
     - moderate
     - The bench records the counter clear, the LIMITER setting that the
       bridge uses, the abort and the core reset, and the schedule model
       predicts the counters of such layers from the record; the bucket at
       the start follows the recorded settings.
     - stress kind limiter_clear and every abort and reset kind compare all
       counters; make counter-fault plants a model with the clear or the
       abort one cycle late, and both fail
     - covered
   * - R10
     - The host channel may request a write whose beats sit in the usb to
       core FIFO; a cable pull then clears both FIFO pointers, the granted
       burst waits for beats that never come and the layer hangs.
     - moderate
     - None needed. The host channel requests a write burst only with all
       its beats in its own core-domain buffer, so a requested burst is
       written whole; the specification now says so.
     - host-test, cable pulled with a host write request held behind engine
       traffic and the next burst's beats in the crossing, and with a
       granted burst whose beats wait; a channel that loses its beats there
       hangs the test
     - covered
   * - R11
     - The 56x56 weight-stall budget assumed the input DMA one tile row
       ahead; it runs up to 18 rows ahead with priority, so 12,902 cycles at
       the start and 3,584 at each later pass go before the weights.
     - moderate
     - No change to the priority, because the layer meets its limit with
       about 9 % margin; the budget in the specification is restated.
     - runs/target-layers-verilator and tb-target, STALL_WEIGHT equal to
       the schedule model
     - covered
   * - R12
     - The number of data bytes answered for a host SDRAM read cut by a core
       soft reset is not given, so a host may take the next answer's bytes
       as data.
     - minor
     - The answer always holds 8 x beats data bytes, those of the beats that
       reached the usb domain and zeros for the rest, then status 1, as the
       RTL already did; stated in the interface manual.
     - host-test, core soft resets at eight points of a 200-beat read and
       one over before the header ends
     - covered
   * - R13
     - The SDRAM soft reset hold and the USB watchdog reset have no row in
       the crossing list, and crossings are matched by their receiving flop
       only, so both pass as power-on releases.
     - minor
     - Rows for the SDRAM soft reset hold, the USB watchdog reset, the core
       soft reset hold and the divider's phase toggle reset; each crossing is
       matched by its launching and its receiving instance.
     - runs/020-hold-sources-falling-edge; a reset synchronizer fed from
       another source fails
     - covered
   * - R14
     - The falling-edge USB input registers feed rising-edge logic with
       t_lo = 7.5 ns less skew, but the full image is timed at 60 MHz, which
       allows 8.33 ns on those paths.
     - minor
     - nextpnr 0.11.1 times a falling-edge I/O register as a rising-edge
       one, so a tighter constraint would not bound these paths; the report
       times each falling-edge input register's paths alone against t_lo.
     - runs/020-hold-sources-falling-edge and runs/021-head-new-checks,
       TXE# to WR# 6.2 to 7.2 ns against 7.5 ns
     - covered
   * - R15
     - SDRAM interface timing gave the model's read-data hold both as 2.5 ns
       and as tOH (2.7 ns), which moves the lower bound on the clock lag.
     - minor
     - The model holds read data 2.5 ns, 0.2 ns less than tOH, stated once;
       the 2.708 ns lag is the first PLL step above it.
     - memory-test with the lag at 2.2 ns fails
     - covered
   * - F1
     - The first F(2,3) form, two tiles side by side in a 4x6 window, gives
       ceil(OH / 2) ceil(OW / 4) tiles at the lane cycles and weight traffic
       of F(4,3), so a 7x7 layer of 37 to 7 channels takes 888 lane cycles
       against 444 and no small map gains.
     - serious
     - One 4x4 tile is held twice in the lane word against the V' of two
       output channels, so a group covers six channels, the 81-byte record
       holds two and the weight traffic halves.
     - target_7x7_modes at full length, F(2,3) 51.9 % of the F(4,3)
       cycles (runs/026-f23-mode)
     - covered
   * - F2
     - A two-entry skid buffer on a handshake registered at both ends loses
       two words, or halves the rate, when the receiver drops ready, because
       the round trip is four cycles.
     - serious
     - Credits in the sender or a receiving buffer sized to the four-cycle
       round trip, its depth in the specification.
     - make boundary-test, every link width against the Unit boundaries
       timing with receiver stalls of one to eight cycles in mid-burst and
       one transfer per cycle unless a word was held back three cycles
       before; make boundary-faults, 13 of 13 planted link faults caught;
       the _hide_ cases stall each of the six bridge links in place on an
       F(4,3) and an F(2,3) layer, taps, images and counters equal to the
       model (make tb-test)
     - covered
   * - F3
     - Words held in boundary registers in front of a dual-clock FIFO
       survive a one-sided reset and enter the FIFO first after it, which
       shifts every later output burst.
     - serious
     - Boundary registers and buffers in front of a dual-clock FIFO port are
       cleared with that port's reset status.
     - _sdram_reset_full and _core_reset_full on an F(4,3) and an F(2,3)
       layer with the output write link (and under the core reset the host
       write link) holding 8 words, then a layer with its exact output
       image; port-in-reset assertions on the six bridge links; make
       link-assertion-faults catches an uncleared link with the assertions
       and, without them, in both SDRAM cases
     - covered
   * - F4
     - The F(2,3) figure was stated three ways (lanes issuing, per lane,
       multipliers busy), and the last cannot be met with 32 of 36 slots in
       use.
     - serious
     - One cycle bar, 29,268 cycles for the resident 28x28 layer of 64 to 8
       channels.
     - target_28x28_f23_resident at full length, 25,219 cycles
       (runs/026-f23-mode)
     - covered
   * - F5
     - The tile count of F(2,3) is not twice that of F(4,3) for every OH,
       so a fixed ratio misleads the choice of mode.
     - minor
     - The specification gives the lane cycles and weight bytes of both
       modes per layer shape.
     - LANE0_BUSY to LANE2_BUSY equal to the shape and the schedule
       model on every F(2,3) case (make tb-test)
     - covered
   * - F6
     - Registering both ends of a link adds two cycles each way, and a
       signal bound for the register domain must still change at the end of
       a phase cycle.
     - minor
     - Two cycles each way in the counter timing, with the phase qualifier
       delayed with the signal.
     - counters equal to the schedule model on every case with every link
       registered (make tb-test, both wrapper sets); the register domain
       reads core values only through the read-data flop, which loads in
       phase cycles, and the level signals sdram_ready and drained through
       two-stage synchronizers
     - covered
   * - F7
     - Growth measured against the first release would count registers
       added for closure against the mode.
     - minor
     - Growth is measured against the last commit before the F(2,3) logic,
       and the figure against the first release is given too.
     - make fpga-unit-size against e144632, which is also the first
       release (runs/026-f23-mode)
     - covered
   * - F8
     - Signs and scales moved into the weights can make the two copies of a
       slot differ and change the output shift.
     - minor
     - The specification gives the input order, the slot map, the scale of
       every slot and the weight factor once; the output transform is 576
       times the convolution in both modes, so the division is shared.
     - model tests against the F(2,3) formula and every bound; every tap
       of the F(2,3) cases (make model-test, make tb-test)
     - covered
   * - F9
     - An output burst held in boundary registers is seen neither as output
       DMA activity nor in the bridge count, so done can come early.
     - minor
     - Done waits until the output DMA has issued its last burst and the
       output bursts completed on the bridge equal those it issued, a count
       that the layer shape gives.
     - the layer-end assertion of the pin-level bench (every output request
       taken at the back end completed before the layer ends) on every case,
       seen to fail on a sequencer that ends on the output DMA's done alone;
       the _hide_ cases stall the output request and write links at the
       layer end; the control bench's layer-end section
     - covered
   * - G1
     - Each bidirectional D pin has one clock in its I/O cell, so its input
       register cannot take the capture phase while its output and
       tristate registers take the launch phase.
     - serious
     - Only RXF# and TXE# are captured in I/O registers on the capture
       clock. D keeps its output and tristate registers on the usb clock
       and is sampled in slice flops on the capture clock, each D path's
       routed delay taken into the budget (Board interface timing).
     - flow/report.py computes the USB budget from the routed delays of
       every seed and fails a figure below 0.5 ns, seen to fail on doctored
       copies of a routed run (runs/037-usb-capture-launch)
     - covered
   * - G2
     - With both phases centred the TXE# sample reaches the launch
       registers in about 4.3 ns, and a replayed write byte would reach the
       host after a later one.
     - serious
     - The capture phase sits at the early end of its window and the
       launch phase at the late end, each with 0.5 ns. A byte is never
       offered again.
     - the host bench raises TXE# and RXF# at each byte of a burst in turn
       and checks every byte at the pins (make host-test); the report times
       every path from a pin sample to the usb clock on every routed seed
     - covered
   * - G3
     - The output bank read address and the tile count that lets an output
       unit take its holding register close a loop with the output DMA in
       one cycle, so an early per-lane copy of them would move the
       output-unit stalls and the layer end.
     - serious
     - Only the issue pipeline's controls take per-lane copies. The loop
       signals keep their timing.
     - every counter equal to the schedule model on every case, the
       link-stall cases of both modes included (make tb-test); the back end
       bench compares every copy with its pipeline stage in every cycle
     - covered
   * - G4
     - One reset register for the back end would still reach all three
       lanes.
     - minor
     - Each lane has its own branch of the reset tree, and a region with
       more than about 1,500 reset inputs is split at the second level.
     - make reset-tree on the synthesized netlist, seen to fail on a netlist
       whose branches synthesis merged (runs/036-core-reset-tree)
     - covered
   * - G5
     - Removing resets on the evidence of one short four-state run misses
       the F(2,3) mode, partial tiles and mid-layer soft resets.
     - minor
     - The short and stress regression also runs with random initial values
       in every flop.
     - make tb-test-random, seen to fail on a copy whose bridge pointer lost
       its reset (runs/036-core-reset-tree)
     - covered
   * - G6
     - A rule that no core net reaches more than one lane region would
       forbid the weight write bus.
     - minor
     - A flow check lists every such net with its routed delay and fails on
       one that the floorplan manual does not name.
     - make fpga-seeds runs the check on every routed seed
     - open
