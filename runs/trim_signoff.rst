======================================================
make signoff with the trim stage from a clean checkout
======================================================

Review finding L11: the trim stage (commit f94bd5e) had mended the
engine's setup on a copy of run ``clean_signoff``'s engine, and the next
step was ``make signoff`` from a clean checkout with it. This run cloned
the repository at commit 7e9da65 into a new folder, linked ``build/`` to a
new, empty cache folder, and ran ``make signoff`` there with
``/usr/bin/time -v`` around it, starting at 18:43:48 UTC. It was stopped
twice, each time once the engine's own figures showed that its sign-off
run could not pass, and each time the cause went into the flow before
``make signoff`` ran again in the same folder. It did not reach a verdict
at the top, and release 1.0 was not made.

First invocation, commit 7e9da65
================================

``build/signoff_make/steps.txt`` when it was stopped (name, exit status,
wall time, largest process)::

    top_synth          exit   0      11 s     125876 kB
    engine_flow        exit   0    8658 s   37805792 kB
    four_state         exit   0      16 s     102328 kB
    engine_scan        exit   0     371 s    1194400 kB

The engine's stage times (``build/engine/runtime.txt``, seconds): synth
138, floorplan 13, pdn 75, place 1,024, resize 132, cts 368, grt 1,243,
route 2,164, eco 2,836, trim 151, final 129, gds 20.

Synthesis and placement gave the same files as run ``clean_signoff``
(equal SHA-256 of ``synth.v`` and ``place.odb``). The resize stage's
database differs: its legalization reports a wire length of 795,849.4 um
after detailed placement, against 795,849.3 um in ``clean_signoff``, and
the two builds part from there. Global route after repair read +38.6 ps
of setup, as in ``clean_signoff``.

The ECO stage (``build/engine/eco.log``)::

    worst slack max 5.7
    worst slack min -4.7
    slew swaps: 13
    pins over 320 ps after the swaps: 10
    port register clock swaps: 4
    setup round 0: 0 endpoints under 5 ps
    hold round 0: 13 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in -2.5 ps: swapped
      ...
    hold round 1: 10 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in 0.5 ps: not mended
    wire-bound nets over 320 ps: 1, to ports: 1
    nets rerouted: 4 (net13483, eco_slew_0_net24606, eco_port_0_net24607, rt_data[57])
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.record_line\[613\]_reg/SE does not have access point
    ECO reroute stopped: DRT-1231

The incremental reroute stopped on the same scan enable pin as in runs
``clean_build`` and ``clean_signoff``, and the fallback routed every net
again (32 min 53 s, 36.9 GB peak, 89 violations in the router's own
count). The trim stage then read, on its own extraction::

    worst slack max 0.2
    worst slack min -0.5
    setup round 0: 4 endpoints under 5 ps
    setup swaps: 8
    hold round 0: 11 endpoints under 5 ps
      g_post[17].u_sram.u_macro/ren_in -0.5 ps: not mended
    worst slack max 7.7
    worst slack min -0.5

The hold miss at FF, read from the trim stage's database and extraction
in a session of its own::

    g_post[17].u_sram.read_enable_q_reg/CLK (SDFHx1_ASAP7_75t_R)       205.4
    .../QN, hold20050 (BUFx2 R), _127305_ (INVx1 R), hold20051 (BUFx2 R)
    g_post[17].u_sram.u_macro/ren_in                                   299.7 arrival
    capture clock: wire17949, wire17948, wire17947, wire17945 (BUFx8 L),
      clkbuf_memory_17 (BUFx12f SL), rclk                              260.1
    uncertainty +8.0, reconvergence -17.9, library hold time +50.0     300.2 required
    slack                                                               -0.5

The data path is all R behind two hold buffers, and the memory's clock
tap is already SL, so neither swap of the stage could mend it; the path
has +697.4 ps of setup at SS. The memory's hold time is from its
typical-only view. The run was stopped at 21:23, during the engine's
sign-off run, and commit 0e89af8 gave the trim stage memory clock branch
swaps: the nearest buffer up such a memory's clock branch goes one
flavor faster, if only memory clock pins hang below it and every memory
below it keeps 30 ps of setup at its inputs.

Second invocation, commit 0e89af8
=================================

``make signoff`` ran again in the same folder at 21:23:34. Every stage
whose inputs had not changed was kept: the engine through its ECO, and the
top's synthesis, floorplan and power grid. The trim stage (164 s)::

    memory branch round 0: 3 memories with an input under 5 ps
      g_post[17].u_sram.u_macro/ren_in -0.5 ps: wire17945 one flavor faster (3 memories, setup 592.9 ps)
      g_msg[7].u_sram.u_macro/wdata_in[16] 1.6 ps: wire17938 one flavor faster (6 memories, setup 360.7 ps)
      g_post[11].u_sram.u_macro/ren_in 3.0 ps: wire17937 one flavor faster (3 memories, setup 512.7 ps)
    memory branch round 1: 2 memories with an input under 5 ps
      g_post[17].u_sram.u_macro/ren_in 1.5 ps: wire17947 one flavor faster (6 memories, setup 587.8 ps)
      g_msg[7].u_sram.u_macro/wdata_in[16] 3.4 ps: wire17939 one flavor faster (7 memories, setup 356.1 ps)
    memory branch round 2: 1 memories with an input under 5 ps
      g_post[17].u_sram.u_macro/ren_in 3.4 ps: not mended
    memory branch swaps: 5
    worst slack max 7.7
    worst slack min 0.1

Steps of the second invocation when it was stopped::

    top_synth          exit   0       0 s       4204 kB
    engine_flow        exit   0     502 s    2910044 kB
    four_state         exit   0      15 s     102600 kB
    engine_scan        exit   0     441 s    1194460 kB
    engine_signoff     exit   1    1934 s   10330032 kB
    top_flow           exit   0    3011 s   18629576 kB
    scan_in_proof      exit   0      11 s     601772 kB

The engine's sign-off run, ``signoff run signoff/ldpc_engine.toml
--release -j 8``, read::

    PASS  slack        54 of 54 items passed, 1031 s
    FAIL  electrical   13 of 19 items passed, 1022 s
            fail slew/func/SS: 6 pins over; worst place13558/A 0.3302 ns (at most 0.32), place13557/A 0.3298 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst place13558/A 0.3229 ns (at most 0.32), place13557/A 0.3224 ns (at most 0.32)
            (the same in shift and bist)
    SIGNOFF FAIL ldpc_engine (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +9.3 ps at SS and hold +0.13 ps at FF: the memory branch swaps
mended the hold miss, and the slack check passes. Every other check
passed, the record among them (cell area 11,191 um2, wire length
932,998 um, power 253.9 mW, 73,310 synthesized cells). Clock arrival at
the registers: ``clk`` 379.2, 285.4 and 232.9 ps at SS, TT and FF;
``ring_clk`` 98.1, 72.0 and 57.4 ps. Register clock skew 96.8 ps, port
register skew 31.1 ps, clock slew 50.4 ps.

.. image:: pictures/trim_signoff_engine.png
   :width: 480

The six pins over the limit are loads of one net, ``net13559``: a BUFx6f
in L (``place13559``) drives 27 loads spread over about 34 by 26 um,
with 32.2 fF of wire and 16.8 to 19.8 fF of pins. The ECO had read them
under 300 ps before its fallback route; the fallback's wires are longer.
A driver in SL, the loads one flavor slower and the driver's own driver
one flavor faster, tried on the trim stage's database, left two loads at
320.6 and 320.1 ps at SS. No same-width cell drives harder than a BUFx6f,
so the net needs new wires: a swap cannot mend it. The trim stage now
also swaps the drivers of pins over 300 ps one flavor faster (commit
9f17278, ``flow/slew.tcl``), which mends pins a few picoseconds
over, not this net.

The top was built against the engine's views of the second invocation:
its place stage and everything after ran again, since the engine's
timing view had changed. Stage times (seconds): place 81, resize 37, cts
153, grt 359, route 2,130, eco 51, trim 47, final 44, gds 34. Its ECO
read +59.8 ps of setup and -0.6 ps of hold on its extraction, swapped 28
port register clock buffers and 20 data-path cells for hold, and rerouted
nothing; its trim stage read +83.8 ps and +0.6 ps. The top's sign-off run
had started when the run was stopped at 22:25, since with the engine's
verdict FAIL the top's ``levels`` check could not pass.

.. image:: pictures/trim_signoff_top.png
   :width: 480

The common cause
================

All three misses since run ``clean_build`` (setup -1.8 ps in
``clean_signoff``, hold -0.5 ps and slew 330.2 ps here) come after the
ECO's fallback route, which takes every wire off and routes the engine
again after the ECO has judged its swaps and buffers on the old wires.
The fallback follows DRT-1231 on a pin that the ECO does not touch. Since
commit 9f17278 the ECO reads the pins that the router names in its log,
takes the wires off their nets as well and runs the router again, at
most three times, before it falls back (review finding L11).

The ECO's access retry on a copy of this build
==============================================

The new ECO stage ran on a copy of this build's engine folder, from the
same routed database (``make LEVEL=engine final views`` in a folder of its
own, the ECO's fourteen threads as in the flow, nothing else running)::

    worst slack max 5.7
    worst slack min -4.7
    slew swaps: 13
    pins over 320 ps after the swaps: 10
    port register clock swaps: 4
    setup swaps: 0
    nets rerouted: 4 (net13483, eco_slew_0_net24606, eco_port_0_net24607, rt_data[57])
    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.record_line\[613\]_reg/SE does not have access point
    ECO reroute stopped: DRT-1231
    access retry 1: nets rerouted as well: net17708
    hold swaps: 0 data-path cells, 4 memory clock taps

``net17708`` is a scan enable branch with 56 pins. The router's second
run ended in 11 min 7 s (36.6 GB peak), with 89 violations in its own
count; the ECO stage took 1,438 s, against 2,836 s with the fallback.
The trim stage then read the slack that the ECO had judged::

    worst slack max 5.7
    worst slack min 0.5
    slew round 0: 21 pins over 300 ps     (drivers already SL)
    pins over 320 ps after the slew swaps: 0
    setup swaps: 0
    memory branch swaps: 5                 (g_post[17] read enable 0.5 -> 4.5 ps)
    worst slack max 5.7
    worst slack min 0.7

and the final stage's extraction read +5.7 ps of setup with no
endpoint under 0 ps.

The engine's sign-off run on that copy, ``signoff run
signoff/ldpc_engine.toml --release -j 14`` in the copy's checkout, with
nothing else running (22 min 57 s, 10.4 GB)::

    PASS  lvs          7 of 7 items passed, 378 s
    PASS  drc          3 of 3 items passed, 734 s
    PASS  electrical   19 of 19 items passed, 793 s
    PASS  slack        54 of 54 items passed, 796 s
    PASS  rtl          6 of 6 items passed, 878 s
    PASS  routing      6 of 6 items passed, 1359 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +5.65 ps at SS, hold +0.70 ps at FF (``u_fast_update.decision5[9]_reg``
to ``fast_decision[9]_reg``, two hold buffers in R already on the path),
worst slew 306.3 ps at SS
(``place15281/A``), clock slew 50.3 ps, port registers within 30.6 ps of
their mean, static IR 0.33%, power 253.9 mW, cell area 11,191 um2, wire
length 933,022 um, 73,310 synthesized and 86,264 placed standard cells.
Clock arrival at the registers: ``clk`` 378.5, 284.8 and 232.4 ps at SS,
TT and FF; ``ring_clk`` 98.0, 71.8 and 57.3 ps.

A first sign-off run on the copy failed LVS: its GDS lacked 2,243,763
wires and vias. The copy's KLayout technology file, copied with the
folder, names the LEF files by paths relative to the folder it was made
in, so the GDS streamed in the copy's deeper folder lost the LEF's vias
and cells with only warnings (``gds.log``). With the technology file made
again in the copy, the GDS matched and the run above passed. A build made
in place, as ``make`` makes it, is not affected, but a build folder that
is moved keeps its stale technology file, since the file's inputs have
not changed.

Verdict
=======

Not signed off, and release 1.0 not made: neither invocation reached the
top's sign-off run with a passing engine. The engine's figures of the
second invocation pass every check but slew; the ECO's access retry,
tried on a copy of that build's routed engine, reads SIGNOFF PASS for the
engine with the release bars. That copy is not a clean build, its slack
margins are thin (+5.7 ps setup, +0.70 ps hold), and the top has not been
built or signed off against it. The next run is ``make signoff`` from a
clean checkout at commit 9f17278 or later.
