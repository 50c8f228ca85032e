======================================
Top placement around the larger engine
======================================

The top was rebuilt through ``make LEVEL=top place`` (4 threads) after the
engine outline grew to 191.808 x 174.96 um. The engine's abstract and slow
timing view came from ``make LEVEL=engine views`` on the engine's second
outline run, so the paths into and out of the engines are timed.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_first_place``
     - this run
   * - die
     - 369.36 x 312.48 um
     - 432.432 x 368.64 um (1.17:1)
   * - top cells after placement (without taps)
     - 13,671
     - 13,896
   * - setup WNS / TNS at SS, ``func`` and ``bist``
     - -55.9 / -381.8 ps
     - -69.9 / -69.9 ps
   * - hold WNS at SS (ideal clocks)
     - -6.2 ps
     - -5.9 ps

One path fails, from a scan input into the first flop of its chain::

    Startpoint: scan_in[14] (input port clocked by clk)
    Endpoint: u_stream_1.pin_data[46]_reg
         -69.93   slack (VIOLATED)

Diagnosis
=========

The scan ports sit on the west edge and have a 400 ps budget in ``func`` and
``bist``. The stitch by placement starts chain 14 at a channel-input register
at the south end of the spine, about 250 um from its port. The load-channel
select that failed in the first top run now passes with the engines' pins
further apart.

What follows
============

Each chain's head segment must start at the flop nearest its scan port, or
the port gets a pipeline flop beside it. The stitch script orders a segment
by location but does not yet pick its first flop by the port.

.. image:: pictures/top_place.png
   :width: 360
