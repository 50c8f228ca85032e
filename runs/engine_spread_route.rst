==============================================
Engine global route on the spread floorplan
==============================================

``make LEVEL=engine final`` on seven threads took the engine of
``engine_spread_floorplan`` through placement repair, the clock tree and
global route. The global-route stage was run three times, and its hold
repair did not finish in either of the first two. No detailed route of
the engine has been run.

Clock tree
==========

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, ``func`` and ``bist`` (SS, placement parasitics)
     - +9.8 ps
   * - hold after repair (FF)
     - +42.6 ps, 2,869 hold buffers
   * - cells, utilization
     - 84,751, 51.5%
   * - clock latency, memories and registers (SS)
     - 125.8 ps at the earliest memory pin, 371.1 ps at the latest register

Global route
============

The first run dropped the tree's double-spacing rules one clock net at a
time under overflow (GRT-0273), with ten more rounds after each, and was
stopped after three such sets (47 minutes). The stage now drops the
engine's rules before routing, and the route took 8 minutes 23 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              699999        393581           56.23%             7 /  1 / 1130
    M3              972527        651842           67.03%             1 /  7 / 552
    M4              874171        409889           46.89%             7 /  0 / 6095
    M5              802686        324261           40.40%             1 /  4 / 132
    Total          3349383       1779573           53.13%            16 / 12 / 7909

.. list-table::
   :header-rows: 1

   * - figure
     - first route (old floorplan)
     - this route
   * - overflow
     - 52,690
     - 7,909
   * - wire
     - 1,191 mm
     - 1,224 mm
   * - setup on global-route estimates, before repair
     - -955 ps
     - -615.5 ps
   * - after electrical and setup repair
     - -216 ps
     - -109.7 ps (worst at ``g_sorter[4].g_fast.u_min_finder.vector[0]_reg/D``)
   * - hold at FF before repair
     - -128 ps
     - -189.7 ps on 2,607 endpoints (worst at a lane register's scan input)

Electrical repair inserted 725 buffers on 378 nets, and setup repair
resized 3,417 cells and inserted 166 buffers.

Hold repair on these estimates made no step at all: its table stayed at
iteration 0 for 16 minutes with setup kept, and for 40 minutes with
``-allow_setup_violations`` and a 10% buffer limit. Hold after the tree
read +42.6 ps with placement parasitics, so the -189.7 ps comes from the
global-route estimates of the clock or of the short scan paths, which were
not read. The stage now leaves hold repair out (``flow/grt.tcl``).

The third run, without hold repair, repeated the route and the repair to
the same figures and then stopped in ``repair_antennas``. The kit has no
antenna diode (GRT-0246), and after the call the global routes were gone::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The stage no longer calls it, and antennas are checked after detailed
routing. Its fourth run ended in 2,307 s and wrote the global-route
database, with the same overflow (7,909) and repair figures. After the
incremental route that follows repair, the estimates read -235.4 ps of
setup (TNS -96,089 ps) and -189.7 ps of hold, so the detailed route will
start with both missed, and the repair on routed estimates does not hold
through the rerouting of the repaired nets.

Open
====

- The cause of the hold figure at global route, and a hold repair that
  ends, are open, as is the detailed route of the engine.
- The worst setup path after repair runs into a sorter of the fast mode and
  was not read.
