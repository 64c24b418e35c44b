Memory system out of context at a third above the SDRAM clock, second pass
==========================================================================

With the RTL of the first release the SDRAM side of the memory system missed
its 133 MHz aim alone again: 130.62 MHz on the committed seed 1 with
``make memory-timing`` and 127.94 to 141.48 MHz on seeds 1 to 4, and 128.77
to 138.75 MHz in the unit flow of ``make fpga-unit``. The longest path on
seed 1 ran from a controller register through the column command decision
to the clock enables of the burst registers, nine LUTs with 2.33 ns of logic
and 5.32 ns of routing. After mapping, the decision read 14 registers
through five LUT levels, and the end of a beat that it formed then enabled
the 23-bit beat address, the beat count, the block and last-beat flags, the
write-beat ring and the current bank flags through three more. The other
SDRAM paths of eight levels passed through the same decision, or through
timer flags whose next value took in the command just decided.

The controller now decides nothing in the cycle after a command. That cycle
issues the upper word of a beat whose two words are both needed, from
registers, and moves the burst to its next beat from a registered flag, so
the decision drives only the pin, timer and bank table registers. A read
beat always takes both words, so a read burst still moves a word on every
cycle, and the next burst starts in the idle cycle after the last beat, so
starting a burst costs no more cycles than before. The idle cycle gives
tRCD, tRRD, tRP and tMRD their two cycles, so their timers are removed, and
with them two of the decision's inputs. tWR is given by holding the
precharge flags low in the cycle after an upper write word. The timer
flags, and a single flag for a burst that may go on, are formed a cycle
ahead from registers and do not see the command just decided, which is
harmless because nothing is decided in the cycle after it. The row lookups
for the next burst and the next 2 KB block compare the row of every bank
before the bank is selected, and bank 0's row is also kept less one, so the
lookup of the next block after bank 3 needs no adder. Each command of a
burst is now decided from at most nine registers, against 14 for the end of
a beat before.

The pins change only in timing. A write beat with one half masked takes two
cycles for its one WRITE, and a beat with no byte enabled is skipped in two
cycles. The read latency of five cycles and the six cycles from READ to
WRITE are unchanged. A write completion now leaves two cycles after the
last beat is decided, so five cycles from READ to WRITE would also keep it
behind the read's last word, and the planted fault of that name is listed
as equivalent.

Report lines of seed 1, ``make memory-timing``::

    before  ERROR: Max frequency for clock 'clk_sdram': 130.62 MHz (FAIL at 133.01 MHz)
    before  Info: 2.33 ns logic, 5.32 ns routing
    after   Info: Max frequency for clock  'clk_core': 104.37 MHz (PASS at 67.00 MHz)
    after   Info: Max frequency for clock 'clk_sdram': 148.59 MHz (PASS at 133.01 MHz)
    after   Info: 5.25 ns logic, 1.48 ns routing

``make memory-timing``, which now places and routes the four seeds side by
side:

====  ==========  ==========  ==========  ==========
seed  sdram       sdram       core        core
      before      after       before      after
====  ==========  ==========  ==========  ==========
1     130.62 MHz  148.59 MHz  105.09 MHz  104.37 MHz
2     127.94 MHz  154.32 MHz  101.44 MHz  99.13 MHz
3     141.48 MHz  153.56 MHz  101.06 MHz  99.34 MHz
4     135.23 MHz  154.18 MHz  105.22 MHz  106.78 MHz
====  ==========  ==========  ==========  ==========

``make fpga-unit UNIT=memory_system SEED=n``, which synthesizes with
flow/synth_unit.tcl and reports hold as well:

====  ==========  ==========  ==========  ================
seed  sdram       sdram       core        hold violations
      before      after       after       after
====  ==========  ==========  ==========  ================
1     128.77 MHz  155.11 MHz  96.58 MHz   0
2     131.13 MHz  142.94 MHz  108.23 MHz  0
3     134.39 MHz  153.14 MHz  105.72 MHz  0
4     138.75 MHz  154.63 MHz  100.00 MHz  0
====  ==========  ==========  ==========  ================

The longest SDRAM path of ``make memory-timing`` is now the same on every
seed, 6.48 to 6.73 ns from a block RAM output of the write-data FIFO
through one LUT to the FIFO's output buffer, 5.05 ns of it the block RAM's
clock to output. The controller's own paths come after it.

The memory system took 1,240 LUT4, 135 CCU2C, 1,142 flip-flops, 10 LUT-RAM
blocks and 4 block RAMs, against 1,282 LUT4 and 1,145 flip-flops before.

``make memory-test`` passed with both wrapper sets. Its busy efficiency
with the FPGA wrapper set and a 50 MHz core, seeds 1 to 3, was:

============  ============  ============
phase         before        after
============  ============  ============
mix           81.4-81.5 %   81.6-85.1 %
interleaved   79.3-79.5 %   76.0-76.9 %
reads         97.8-97.9 %   97.9-98.0 %
writes        73.6-74.4 %   73.5 %
============  ============  ============

The mix and the interleaved phase keep more than the 62.5 % they must. The
interleaved phase lost about three points, because its output runs come
between read bursts and each run has half-masked beats.

The controller's rows of ``make memory-faults`` were brought to the new
lines. The rows for tRRD, tMRD and the current bank's tRP left the table
with their timers, and rows were added for the second write word, the beat
that is not moved on, the start at a last beat, tWR at the next burst and
tRP before a refresh. Each of the 32 rows was run alone: 30 are caught with
their message, and return collision and refresh before tRC are listed as
equivalent, because the idle cycle and tRAS already meet what they remove.
Five rows of the bridge do not find their lines, as before this change, and
were not run.

``make reset-test``, ``make tb-icarus`` and ``make lint`` pass. At ba2f933
the schedule model expects the bridge's new limiter bucket. With that bridge
change in place, the 81 short and stress cases through the pins
(``make tb-test``) pass with every counter compared, and without it 62 of
them fail on STALL_LIMITER, the same 62 with and without this change. Both
target layers ran at full length at d62ba4c as ``make tb-target`` runs them
and matched every tap, output byte and counter. The resident layer kept its
multipliers 86.6 % busy.

=====================================  ==========  ==========
layer                                  CYCLES      CYCLES
                                       release     after
=====================================  ==========  ==========
56x56, 64 to 64, limiter 5.0           345,927     345,929
28x28, 64 to 8, resident               9,652       9,653
=====================================  ==========  ==========

The whole image was placed and routed on seed 1 alone with
``make fpga-route``. At d62ba4c, with this change before bank 0's row was
kept less one, the SDRAM clock reached 121.70 MHz against 115.21 MHz
without the change, with no hold violation in either. At ba2f933 with the
bridge's new bucket the router did not converge within its 2,400 s, with or
without this change, so that run gives no figure.

Unchecked: the whole image on seeds 2 to 4, and on seed 1 with the final
form of this change.
