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

Engine sign-off
===============

``signoff run signoff/ldpc_engine.toml -j 4 --record`` on the final
database, under a 26 GB address-space limit so that the rtl check could
not take the machine from the top's runs beside it (2,810 s)::

    SIGNOFF FAIL ldpc_engine (not signed off): 23 passed; failed: clocks;
    open: rtl, slack, electrical

The clocks check passed every item and failed only on its pending row,
which was written for ``first_full_pass`` (152.7 ps of clock slew at TT
then). Against that run:

.. list-table::
   :header-rows: 1

   * - check
     - ``first_full_pass``
     - this run
   * - setup (SS, ``func``)
     - -321.6 ps, 2,451 endpoints
     - -63.8 ps, 210 endpoints (``feed_cycle[3]_reg`` to the sorter)
   * - hold
     - -46.0 ps at FF, 111 endpoints
     - -6.5 ps at SS (13 endpoints, memory read data into its capture
       register), -4.4 ps at FF (20)
   * - slew over 320 ps at SS
     - 287 pins, worst 774 ps
     - 98 pins, worst 381 ps
   * - clock slew at TT, port-register skew
     - 152.7 ps, 61.2 ps
     - pass
   * - routing, DRC, LVS
     - 14,042 violations, 642 DRC markers, 496 shorts
     - pass
   * - rtl
     - killed at 20, 28 and 37.7 GB
     - out of memory under the 26 GB limit
   * - size, structure, design, placement, equiv, grid, crossings,
       coverage, macros, bench, power, parasitics, corners, gatesim, ir,
       exceptions, constrained, sdc, mutants
     - most passed; gatesim failed from all ones
     - pass

The project's checks on the same database: utilization 51.7%, SLVT
16.1%, chains of 1,212 and 1,213 flops, clock skew 198.7 ps across the
registers (``make LEVEL=engine metrics METRICS_STAGE=final``); all seven
chains shift (``make LEVEL=engine scan-sim``); IR drop 0.30% in ``func``
and ``bist`` (``make ir-bist``).

The extracted setup is 71 ps worse than the global-route estimate after
repair (+7.2 ps), as in ``first_full_pass``. The worst paths are long
nets from a few control registers (``feed_cycle``, ``fast_update_group``)
to the sorters and the posterior write data, which the ECO stage's
repair reached (+0.1 ps) before its reroute failed.

Top
===

``make LEVEL=top final`` rebuilt the top from its floorplan against the
routed engine's LEF and timing views (eight threads, fourteen for the
detailed route). Placement repair ended at +115.0 ps and the clock tree at
+22.4 ps setup and +14.7 ps hold after 3,366 hold buffers; six leaf
buffers were moved to their registers. Global route had no overflow (363
mm of wire), and the detailed route reached zero violations in seven
rounds (8,251, 1,519, 1,002, 55, 13, 12, 0) in 2,666 s at 18.7 GB, with no
antenna violation. The final stage's own extracted timing read +24.2 ps
setup and -10.1 ps hold.

.. image:: pictures/top_floorplan_route.png
   :width: 400

The project's checks on the top: 28 chains of 1,371 flops each (158 or
157 top flops, the engine chain and one tail flop), clock skew 52.5 ps over
the top's registers with insertion from 504.1 to 556.6 ps, against a mean
of 258.3 ps at the engines' clock pins; channels of 10.08 um between the
engine pairs and 3.69 to 4.32 um at the die edges; SLVT 12.8%; IR drop
0.45% in ``func`` and 0.46% in ``bist``, 0.75% and 0.76% with the
engine's own.

Top sign-off
============

``signoff run signoff/ldpc_decoder.toml -j 4 --record`` on the rebuilt top
(06:56 to 08:50, most of it DRC on 359 of the die's 1,794 windows)::

    SIGNOFF FAIL ldpc_decoder (not signed off): 24 passed; failed: ir, clocks;
    open: slack, electrical, levels

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, structure, design, equiv, rtl, placement, crossings,
       grid, power, parasitics, corners, bench, macros, lvs, constrained,
       exceptions, sdc, coverage, routing, gatesim, mutants, drc, goals
   * - open (pending rows)
     - slack: hold -20.6 ps at FF on 335 endpoints, top registers into the
       engines' load pins, and -9.7 ps at SS from ``bm_wr_in[98]``; setup
       passes. electrical: 210 slew pins at SS (worst 468 ps). levels: the
       engine's own run fails
   * - fail (rows added after the start)
     - clocks: ring-clock slew 135.3 ps at TT on 21 pins. ir: 6.74% on VDD,
       6.82% on VSS

Against ``first_full_pass``, equiv, rtl, macros, lvs, power and gatesim
now pass: the engines' scan inputs are held in the functional comparison,
the top was laid out with the routed engine's abstract, the engine's GDS is
clean, and the workload runs on the final netlist since the bench drives
the ring 1 ns after its edge.

The IR figure is new, since the first pass's top had no activity. Its
largest currents (8 mA a via, M6 to M7) lie on one row at each engine's
middle height, y = 98.6 um for the south engines, with an average drop of
0.57 mV: the analysis puts each engine's current at the centre of each of
its full-height M5 supply pins. ``flow/metrics/ir_bist.tcl`` cuts those
pins into 5.4 um segments for this reason and reads 0.46%. The engine's
abstract should carry its supply pins in segments too, which needs the
top rebuilt.

The ring-clock leaf that still breaks the slew limit spans the ring
registers beside ``u_engine_sw``'s ring pins (y = 49 um, where the engine's
ring group now starts) and the ring master's synchronizers (y = 120 um),
and is driven through a repair buffer, so the leaf-buffer move did not
reach it.

A probe of the ECO stage's reroute, on a copy of the top's routed database
with an incremental global route and no change at all, ran the detailed
router's first round over the whole top for 20 minutes (146 violations at
80%, 14.9 GB) before it was stopped. Detailed routing after the ECO's
repair is therefore as long as a full route here, and the engine's
3,981,640 violations come from the changes, not from the reroute alone.

Flat timing
===========

``make flat-timing FLAT_STAGE=final`` read both levels' netlists and
SPEF in ``sta``:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, inside the engines
     - setup across the boundary
     - hold, inside
     - hold across the boundary
   * - ``func`` and ``bist``, SS
     - -74.2 ps
     - +20.7 ps
     - -6.5 ps
     - +46.9 ps
   * - ``func``, FF
     - -
     - -
     - -33.7 ps
     - -33.7 ps, 311 endpoints (``ld_ne_first_reg`` into the engine's
       ``ld_first_q_reg``)

Inside the engines the flat setup is 10.4 ps worse than the engine's own
sign-off. Across the boundary at FF the engines' first registers are
clocked later than the top's load registers that feed them (at SS, 258.3
ps to the engines' clock pins plus 261.6 to 460.2 ps inside, against 504.1
to 556.6 ps at the top's registers), so the short paths into the engines
miss hold. Sign-off at the top, with the engine's timing view, reads the
same paths at -20.6 ps. Hold buffers on these paths are an ECO on the
top; a trial of the ECO stage on a copy of the top's routed database
inserted 1,137 hold buffers and rerouted 2,389 nets, and was stopped at
13 GB in the first round of its detailed route (3,933 violations at 10%)
to keep memory for the runs beside it.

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
