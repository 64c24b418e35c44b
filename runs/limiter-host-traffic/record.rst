Limiter with host traffic
=========================

At a LIMITER setting of 5.0 with host SDRAM traffic the engine received 4.82
bytes per cycle. A granted host write holds the bridge's issue stage until
its beats arrive, and a waiting engine request then found the bucket capped
at 4,096 sixteenths, so the gain overflowed. Without host traffic the last
refill step before a 256-byte burst lost 4 bytes per burst, because the cap
equalled the burst. On the case below the losses were 2,178 bytes behind host
writes, 216 behind return credits and 1,330 at the cap.

The bucket now saturates at 8,191 sixteenths in a cycle in which an engine
request is offered, and at 4,096 otherwise. A setting of zero still disables
the limiter and the host channel is still unmetered at the lowest priority.

The case limiter_host_traffic runs a weight-bound layer of 4x4 pixels, 32 to
36 channels, while the host writes and reads back eight blocks of 2 KB, and
its ``rate 1`` line requires the engine bytes per cycle from the start to the
last weight grant to be within 1 % of the setting.

.. list-table:: Engine bytes per cycle at 5.0, limiter_host_traffic
   :header-rows: 1

   * - RTL
     - Bytes per cycle
     - Error
     - Case
   * - before
     - 4.8225
     - -3.55 %
     - fails
   * - after
     - 5.0044
     - +0.09 %
     - passes

The memory unit bench's rate check, tightened to 1 %, read 4.813 before and
5.005 after. The core side of the memory system alone reached 101.2 and 100.4
MHz on seeds 1 and 2 against 105.1 before, above its 67 MHz aim.
