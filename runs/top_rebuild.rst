=============================================
Top rebuild against the closed engine
=============================================

The top was rebuilt twice in this run from the engine of runs
``engine_closure`` and ``engine_eco``: with its new abstract (each M5
supply strap one pin piece per top M6 pitch), the timing views written a
corner at a time, the ring-clock leaves split, and the engine clock trunk
balanced at SS and FF.

First rebuild
=============

The clock stage stopped twice before it ran through. The delay line that
sets the top's registers against the engines' insertion delay needed more
than its 12 stages with the new views (hold into the engines was -115 ps at
FF with none), and the gated-branch balance looked cells up by the timer's
escaped names, which the database spells otherwise at the top. The limit is
now 24 stages, judged at the worse of SS and FF, and the balance goes
through the cells' database objects.

The routed top then read, on its own extraction at SS and FF::

    worst slack min -11.7          u_ring_master.in_valid_reg/D (ring_clk, FF)
    pins over 300 ps after the swaps: 85   (worst 380 ps, _12826_/B)

The hold misses were skew inside ``ring_clk``: ``clkbuf_3_5_0_ring_clk_regs``
took 330 ps of input slew from a 150 um net off its parent, left there by
the leaf moves and the split leaves, and clocked its 17 registers 112 ps
after the rest at FF. The slew misses were two-pin nets of 170 to 190 um,
repair buffers left near their drivers across the spine and the ring nets
from one engine's ``ring_out`` to the next engine's ``ring_in``, read at
460 ps. Their estimates had been inside the limit. The clock stage now cuts
every clock net at 40 um at the top too (``repair_clock_nets``), and
placement repair and global-route repair cut the top's nets at 100 um
(``repair_design -max_wire_length 100``, 1,783 buffers on 1,117 nets).

Second rebuild
==============

The engine's ECO moved the views by up to 17 ps (port-register clock
swaps), so ``make LEVEL=top final`` rebuilt the top from placement against
the final views.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement repair
     - +110.2 ps setup (SS, placement parasitics), 16,722 cells, 86.9%
   * - clock tree
     - delay line of 10 stages: hold into the engines +21.6 ps, out of
       them +3.8 ps (worse corner, placement parasitics); 3,317 hold
       buffers; 20,772 cells, 87.1%
   * - global route
     - no overflow, 366,889 um; after repair +75.4 ps setup, -4.9 ps hold
   * - detailed route
     - 2,345 s on fourteen threads; 9,514, 1,576, 1,230, 110, 20, 2, 2, 0
       violations by round
   * - ECO (threshold swaps)
     - before: +87.3 ps setup, -0.2 ps hold, 25 pins over 300 ps; 6 slew,
       13 port-register clock and 16 hold swaps; no pin over 320 ps after
   * - final extraction, SS
     - +89.1 ps setup, +33.6 ps hold

.. image:: pictures/top_rebuild.png
   :width: 480

Whole sign-off run
==================

``signoff run signoff/ldpc_decoder.toml --record``. A first start was ended
by the kernel's out-of-memory killer six minutes in: the mutants check's
proof (a Yosys run that grows past 34 GB at the top) ran beside flat
timing and the top's scan simulation, and the kernel took the sign-off
command's own process. The run was started again with nothing beside it.

It ran 2,962 s and read::

    PASS  electrical   19 of 19 items passed, 344 s
    FAIL  slack        52 of 54 items passed, 314 s
    PASS  clocks       24 of 24 items passed, 753 s
    PASS  ir           2 of 2 items passed, 992 s
    PASS  lvs          7 of 7 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 2950 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL ldpc_decoder (not signed off): 26 passed; failed: crossings, slack; open: levels

.. list-table::
   :header-rows: 1

   * - sign-off item
     - ``engine_floorplan_route``
     - this run
   * - setup, SS
     - met
     - -10.0 ps on 2 scan paths (below); functional paths met
   * - hold
     - -20.6 ps at FF (335 endpoints), -9.7 ps at SS
     - +5.4 ps
   * - slew over 320 ps (SS)
     - 210 pins, worst 468 ps
     - none
   * - clock slew at TT
     - 135.3 ps on 21 ring-clock pins
     - 29.5 ps worst
   * - static IR drop
     - 6.74% (VDD), 6.82% (VSS)
     - 0.47%
   * - DRC, LVS, routing
     - pass
     - pass

Two items fail in it that the earlier runs did not show. They were not in
the pending list when the run started, so the verdict is FAIL and not
OPEN:

- crossings: the scan stitching put the ring chain's lockup latch after
  ``u_ring_master.g_engine[3].u_done_sync.stage1_reg``, a synchronizer's
  first stage, which must feed its second stage alone. The stitch order
  comes from the placement, which this rebuild redid.
- setup at SS in ``func`` and ``bist``, -10.0 ps on 2 endpoints, from the
  top's lockup latch ``scan_lockup_6`` to ``u_engine_sw/scan_in[6]``. The
  latch opens on the falling edge and the top's registers now run about
  150 ps behind the engines' (the delay line), so the half-cycle scan path
  into the engine is short. With ``scan_en`` held at 0 the engine's first
  flop ignores its scan input, and ``shift`` times the path at 100 MHz.

Flat timing
===========

``make flat-timing FLAT_STAGE=final`` on the final netlists and SPEF of
both levels (about 13 minutes a session beside the sign-off run):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - inside the engines
     - across the boundary
   * - ``func`` SS, setup
     - +16.8 ps
     - -67.3 ps, 13 endpoints, all top lockup latches into the engines'
       first scan flops
   * - ``func`` SS, hold
     - +30.0 ps
     - +71.3 ps
   * - ``func`` FF, hold
     - +0.5 ps
     - +19.5 ps (was -33.7 ps on 311 endpoints)
   * - ``shift`` FF, hold
     - +0.5 ps
     - +19.5 ps
   * - ``bist`` SS, setup and hold
     - +16.8 ps, +30.0 ps
     - -67.3 ps (the same 13 scan paths), +71.3 ps
   * - ``bist`` FF, hold
     - +0.5 ps
     - +19.5 ps
   * - ``shift`` SS, setup and hold
     - +690.7 ps, +28.6 ps
     - +4,399.1 ps, +71.3 ps

The boundary's setup misses are the sign-off run's two scan paths and
eleven like them into other engines, which the top's view-based timing
reads with more margin. The worst hold inside the engines, +0.5 ps, is the
memory read enable that the engine's ECO mended by its clock tap.

Not run or not checked
======================

- The fixes for the two new failures (the stitch order, and the lockup
  paths) have not been made.
- ``make handoff`` has not been run on these databases.
- ``make signoff`` in one piece, ``signoff run --release`` and the release.
