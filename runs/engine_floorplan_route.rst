========================================
Engine routed on the edge-row floorplan
========================================

``make LEVEL=engine grt`` and then ``make LEVEL=engine final views`` took
the engine of ``engine_floorplan`` from synthesis to GDS and timing views,
seven threads a stage and fourteen for the detailed route, with the round
cap lifted to 40. The RTL differs from ``first_full_pass`` only in a
simulation-only assertion guard, so the netlist is the same: 74,165 cells
and 10,149 flops, 1,664 of them plain capture registers.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement
     - 11 min
     - chains of 1,212 and 1,213 flops; -57.6 ps setup in ``func`` and
       -23.4 ps in ``bist`` before repair
   * - placement repair
     - 113 s
     - +10.6 ps (``func``), +12.4 ps (``bist``), 217 port buffers,
       49.8% utilization
   * - clock tree
     - 359 s
     - +9.1 ps setup, +17.9 ps hold at FF after 7,030 hold buffers,
       88,255 cells, 51.6% utilization
   * - global route
     - 1,078 s
     - no overflow on any layer, 1,061 mm of wire; -137.6 ps setup on
       the routes before repair and +7.2 ps after, -20.8 ps hold (not
       repaired at this stage)
   * - detailed route
     - 2,763 s
     - no violation after the ninth round, no antenna violation, 34.2 GB
       at its peak

The detailed router's violations by round, against the five capped rounds
of ``first_full_pass``::

    round        0       1       2      3     4    5    6    7    8
    this run     37,389  10,652  9,663  713   107  39   27   1    0
    first pass   78,716  39,965  41,031 18,540 14,042 (stopped)

Global route of the old floorplan took 2,522 s and left 7,765 gcells of
overflow; here it took 1,078 s, most of it in setup repair, and left none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              704144        343272           48.75%             0 /  0 /  0
    M3              972691        545118           56.04%             0 /  0 /  0
    M4              871027        346802           39.82%             0 /  0 /  0
    M5              804790        326790           40.61%             0 /  0 /  0
    Total          3352652       1561982           46.59%             0 /  0 /  0

The clock tree took 7,030 hold buffers, against 5,920 in
``first_full_pass``. Most are on scan inputs, where neighbouring flops on
different leaves differ in clock arrival by more than the QN-to-SI delay.

ECO stage
=========

The ECO stage (``flow/eco.tcl``) was put between the route and the final
stage for this run, with the routed cells locked around legalization. On
the extracted routed engine it read -63.8 ps of setup and -6.5 ps of hold
before repair, and its repair ended at +0.1 ps setup after 31 slew
buffers, 339 hold buffers and 178 resized cells, with 1,185 nets to
reroute. Its detailed route then reported 3,981,640 violations at 90% of
its first round, at 42.7 GB, and was stopped after 17 minutes so that the
machine would not run out of memory. The final stage reads the route's
database again, and the ECO stays out of the chain until the cause is
found. The numbers point to the incremental global route of a database
read from disk giving every net new guides, so that the router took all
nets for new against their own wires; this was not checked.

Output port nets renamed
========================

The first sign-off run of this database was stopped after its structure
check failed: 102 outputs with two drivers and 102 combinational loops.
The port-buffer procedure of this run had moved each output port to a new
net behind its buffer, and the netlist then wrote the driver's net, which
still had the port's name, as the port too. The procedure was corrected
(an output keeps its net, and the driver moves), and this run's routed
database was brought to the same connectivity by renaming, without
touching a wire, before the final stage was run again by hand::

    foreach bterm [$block getBTerms] {
      ...
      set inner [[$driver findITerm A] getNet]
      if {[$inner getName] ne [$bterm getName]} continue
      $inner rename "[$port_net getName]_swap"
      $port_net rename [$bterm getName]
      $inner rename port_net_...
    }

The script swapped 102 names. A later ``make`` rebuilds the engine from the
floorplan, since the flow's shared procedures changed.
