==========================================
Top placement repair and clock tree
==========================================

The top was rebuilt on the larger engine: ``make LEVEL=top cts
VIEW_STAGE=cts`` on 8 threads, with the engine's abstract and its three
timing views written from the engine's clock-tree database (run
``engine_clock_tree``, placement parasitics). The die follows the engine
abstract and is 451.44 x 385.92 um (1.17:1).

Clock structure
===============

A first trial, on the earlier top placement with the engine's views from its
global placement, let the tree builder see the engines as macros. It
balanced the top's registers against the engines' latest internal register
with thousands of delay buffers and reached 11.6 ns of latency, because a
placement view gives the unbuffered clock net 1,946 ps of insertion. With
views from the engine's tree it still balanced to the latest engine
register: the top's registers sat 330 ps after the engine pin at FF, and FF
hold from the engines' outputs failed by 99 ps after repair.

The clock stage now takes the engines' clk pins off the net while the
registers' tree is built. A trunk of BUFx12f buffers runs up the spine from
the clock port to the middle, to the height of each pair of engine pins, and
to a buffer beside each pin. A delay line between the clock port and the
registers' tree then grows one stage at a time while FF hold into the
engines is worse than hold out of them::

    engine hold at FF with no delay line: into -98.6 ps, out of 73.6 ps
    delay line of 8 stages: engine hold at FF into -23.4 ps, out of -10.0 ps
    delay line of 9 stages: engine hold at FF into -14.7 ps, out of -19.9 ps

Nine stages were kept. Hold repair then added 4,169 buffers, most on scan
inputs between gated and free branches and on channel input registers.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement repair
     - clock tree
   * - top cells (without taps and engines)
     - 14,124
     - 14,731
     - 19,469
   * - setup WNS at SS, ``func`` and ``bist``
     - -94.0 ps
     - +13.4 ps
     - -0.8 ps (flow constraints: +10.2 ps)
   * - hold WNS
     - -5.2 ps at SS, ideal clocks
     - -5.7 ps at SS, ideal clocks
     - +8.4 ps at SS; +14.6 ps at FF (flow)

The top synthesized to 13,170 cells. Latency at the top's registers runs
from 253 ps to 561 ps at SS. The engine views used here come from the
engine's clock-tree stage; the routed engine's views replace them for the
top's final timing.
