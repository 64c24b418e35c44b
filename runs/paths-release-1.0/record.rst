Ten worst core paths of release 1.0
===================================

``python3 flow/path_report.py`` ran on the routed folders of seeds 1, 3 and
4 of the release 1.0 run (runs/025-release-1.0, commit 3d991c8; seed 2 did
not route). The walk takes the speed-7 cell delays of the Trellis database
and the routed delay of every net from the flow's route_delays.json, and on
each seed every one of 113,350 endpoint arrivals and the worst path of all
16 clock pairs equal nextpnr's to 1 ps. Only paths launched and captured by
the core clock are listed. The unit columns name the scope of the start and
end cells, which synthesis names after nets, so a cell can carry the scope
of a neighbouring unit: the worst path of seed 1 starts at the sequencer's
flop of layer_sequencer.sv line 312 and ends at a clock enable of the input
DMA.

.. list-table:: Ten worst core paths, routing share
   :header-rows: 1

   * - Seed
     - Worst path
     - Logic / routing of the worst
     - Share of the ten
   * - 1
     - 20.153 ns
     - 3.660 / 16.493 ns, 19 nets
     - 81.6 % (162.531 of 199.131 ns)
   * - 3
     - 21.270 ns
     - 4.473 / 16.797 ns, 22 nets
     - 78.9 % (167.676 of 212.406 ns)
   * - 4
     - 18.773 ns
     - 4.265 / 14.508 ns, 20 nets
     - 80.0 % (149.026 of 186.293 ns)

Seed 1::

   rank   slack    path   logic routing  share nets  from                             to
      1  -0.153  20.153   3.660  16.493  81.8%   19  subsystem.control.sequencer      subsystem.front.dma
      2  -0.153  20.153   3.660  16.493  81.8%   19  subsystem.control.sequencer      subsystem.front.dma
      3   0.112  19.888   3.660  16.228  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
      4   0.120  19.880   3.660  16.220  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
      5   0.129  19.871   3.660  16.211  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
      6   0.160  19.840   3.660  16.180  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
      7   0.160  19.840   3.660  16.180  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
      8   0.160  19.840   3.660  16.180  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
      9   0.160  19.840   3.660  16.180  81.6%   19  subsystem.control.sequencer      subsystem.front.dma
     10   0.174  19.826   3.660  16.166  81.5%   19  subsystem.control.sequencer      subsystem.front.dma
   routing share of the 10 worst clk_core paths 81.6% (162.531 of 199.131 ns)
