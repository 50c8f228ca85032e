=============
Design review
=============

The plan was reviewed against the requirements before design work, and a
second set of cases was read against the plan later. Each finding below has
its failing case, its severity, the fix that is now in the specification, and
the test or run that covers it. The testbench runs are named by their
``+test=`` plusarg, and the status names the run record in ``runs/``. A status
of open means that the covering test or run has not passed yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - Beats passed on at the NAND bus rate hold an engine 720 cycles a load,
       so four engines give 2.97 codewords per 1,200 cycles.
     - serious
     - The interface states that a codeword's beats come back to back once
       started. Gaps are allowed and cost throughput.
     - ``workload`` (rate, back to back), ``stalls`` (random gaps, data only)
     - passed (``bench_rtl``)
   * - O2
     - A later symbol of one check reads a syndrome that an earlier symbol's
       change has not reached, so decisions depend on pipeline depth.
     - serious
     - Spacing rule on the shifts with ``K_f = 8`` steps. The specification
       fixes the fast-mode step order, and the model checks the rule.
     - model code-rule check, ``workload`` and ``soft`` against the model
     - passed (``bench_rtl``)
   * - O3
     - At a layer boundary a check reads a message that the other layer has
       not written yet (d = 1 with checks 127 and 0).
     - serious
     - Ordering rule on ``d[c]`` for ``LANES`` 2 and 4, checked by the model
       with one slot of margin.
     - model code-rule check, ``minmax`` against the model, memory model
       collision check in every run
     - passed (``bench_rtl``)
   * - O4
     - A lane writing in reverse order reads and writes one message word in
       one cycle.
     - serious
     - Every edge is written exactly two slots after its read, in read order.
     - memory model ``$error`` on a same-word read and write, in every run
     - passed, no collision in any run (``bench_rtl``)
   * - O5
     - One min-max codeword holds an engine while 64 more codewords of its
       channel return, so a sequence number is used twice.
     - serious
     - The dispatcher holds a channel while its next sequence number is in an
       engine. Iteration limits fit the 5-bit status field.
     - ``minmax`` (long codeword among fast ones on one channel)
     - passed (``bench_rtl``)
   * - M1
     - BIST started while an engine is busy overwrites a codeword in flight.
     - serious
     - The start command stops dispatch, and each engine starts when idle.
     - ``bist`` (start in mid-traffic)
     - passed (``bench_rtl``)
   * - M2
     - A limit changing in the cycle a codeword starts is sampled torn.
     - serious
     - Core-domain copies loaded by a handshake, sampled at codeword start.
     - ``fail`` (LIMITS rewritten during traffic), crossings check
     - run passed (``bench_rtl``); sign-off ``crossings`` passed at both
       levels on the routed databases (``first_full_pass``)
   * - M3
     - A core reset at beat 70 leaves the loader out of step with the
       sequencer.
     - serious
     - Channels discard beats up to a first beat after reset, a wrong beat
       count returns the codeword failed, and sequence numbers restart.
     - ``reset_core``
     - passed (``bench_rtl``)
   * - M4
     - The first ring beat after ``ring_rst_n`` reaches a node still in reset.
     - serious
     - ``ring_rst_n`` is registered at the pin and travels with the data.
     - ``reset_ring``
     - passed (``bench_rtl``)
   * - M5
     - Scan and reset ports are unconstrained in ``func`` and ``bist``.
     - minor
     - Scan ports get 400 ps in ``func`` and ``bist``, ``rst_n`` a maximum
       delay with the hold check cut.
     - ``signoff run --early`` in CI on every mode
     - early checks pass on both levels in CI; sign-off's sdc and
       constrained checks pass on every mode at both levels
       (``release_signoff``)
   * - B1
     - East-west wires run only in the bands between memory rows, about 750
       tracks a band against about 890 nets if the lanes sat in the east
       strip.
     - serious
     - Column logic beside its memory, lanes and syndrome in the bands, only
       port and control logic in the east strip.
     - global route of the first engine floorplan with its congestion map
     - open: overflow of 189,458 at 79% (``engine_first_place``); on the
       201.312 x 183.6 um outline, 52,690 after twenty rounds
       (``engine_global_route``); with the memory registers held at their
       pins, the row spans blocked and the pairs spread over the width,
       7,909 after ten rounds, mostly east-west demand in the bands
       (``engine_spread_floorplan``, ``engine_spread_route``); 7,765 on the
       routed pass, whose detailed route, capped at five rounds, left 14,042
       violations (``first_full_pass``); with the memories moved to the
       edges (C1), global route has no overflow and the detailed route
       reaches zero violations in nine rounds (``engine_floorplan_route``)
   * - B2
     - Memory input hold of 50 ps on about 2,200 pins needs about 10,000 hold
       buffers per engine with aligned clocks.
     - serious
     - Memory clock pins taken about 60 ps earlier than their pin registers,
       posterior masks tied high, two mask registers per message memory.
     - hold at FF after clock tree synthesis, hold-buffer count in the run
       record
     - after the tree: each memory clocked by its own buffer from a
       second-level branch, 65 ps ahead of its write-data registers at SS,
       2,783 hold buffers in all, hold +12.9 ps at FF with placement
       parasitics (``engine_clock_tree``); routed and extracted, hold at FF
       is -46.0 ps on 111 endpoints, the worst on scan inputs of the lanes
       and the loader; memory-pin hold was not read apart
       (``first_full_pass``)
   * - B3
     - The memories draw 324 mW in ``bist`` and the top drop can reach 3.2%.
     - serious
     - Drop split 0.6% engine and 2.4% top, bumps modelled on the pad, M8 and
       M9 sized from a grid-only analysis.
     - grid-only IR analysis of the top floorplan, ``ir`` in ``func`` and
       ``bist``
     - grid-only analysis 0.54% in ``bist`` (``top_first_place``); routed,
       the engine drops 0.51% in ``func`` and ``bist`` and the top 0.45%,
       0.96% together (``flow/metrics/ir_bist.tcl``), and the engine's
       sign-off ``ir`` passes; the top's ``ir`` had no activity
       (``first_full_pass``)
   * - B4
     - The plan's registers fill six chains of 1,400 and the outline beyond
       52%.
     - serious
     - Seven chains per engine, about 9,200 engine flops, outline about
       160 x 146 um.
     - flop count at first synthesis, scan-shift simulation of every chain
     - open: 10,149 engine flops against 9,240; every chain shifts
       correctly, engine chains up to 1,515 and top chains up to 1,727
       flops (``scan_shift``); on the routed databases the engine's chains
       shift, up to 1,515 flops, and the top's are 1,538 to 1,729 flops
       (``first_full_pass``); with the capture registers off the chains
       (C2), the routed engine's chains hold 1,212 and 1,213 flops and all
       shift (``engine_floorplan_route``)
   * - B5
     - March C- at one operation a cycle takes 8,960 cycles for seven
       backgrounds.
     - serious
     - Read-then-write elements overlap the two ports, about 5,450 cycles.
     - ``bist`` (``FIGURE bist_cycles`` against the goal of 6,000)
     - passed, 5,560 cycles (``bench_rtl``)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Min-max stops at a zero syndrome while edges read before that point
       are still to be written, and one of them changes a decision, so a
       non-codeword is sent as a success.
     - serious
     - At a zero syndrome reads stop, the edges in flight are written, and
       the syndrome is tested again before unload. Reads resume when it is
       not zero. The rule is exact at slot level in the specification and
       the model.
     - model test of the pause rule, and ``corners`` against the model: the
       first codeword of its ``layers`` set pauses on a zero syndrome and
       resumes into a later iteration
     - passed (``bench_rtl``, twelfth run)
   * - R2
     - In the overlapped march a coupling fault from row ``a`` to ``a + 1``
       hides, because row ``a + 1`` is read while row ``a`` is written.
     - serious
     - The first background runs in the order 0, 2, ..., 126, 1, 3, ..., 127
       and its exact reverse.
     - ``bist_fault`` (memory model coupling fault from row 5 to row 6 of
       ``msg[3]`` in ``u_engine_se``)
     - passed (``bench_rtl``)
   * - R3
     - A core reset alone returns the core copies of the configuration to
       their defaults while the ring still reads back the written values.
     - serious
     - After ``rst_n`` the core reloads every copy through the handshake
       before the first dispatch.
     - ``reset_core`` (limit written before the reset still in use after it)
     - passed (``bench_rtl``)
   * - R4
     - The registers of four lanes do not fit seven chains of 1,400 with one
       chain taken by the ring domain.
     - serious
     - Two lanes, flop budgets per unit, and ring flops on a core chain
       through a lockup latch inside the engine.
     - flop count at first synthesis, chain lengths from the scan stitch
     - open: 10,013 engine flops, lanes 1,579 each (``engine_outline``);
       10,149 flops, of which 3,906 in the memory wrappers and 3,158 in the
       lanes (``first_full_pass``); 8,485 scan flops once the capture
       registers are plain (C2), engine chains of 1,212 and 1,213 flops
       (``engine_floorplan_route``)

Floorplan and scan changes
==========================

Two changes after the first full pass alter the plan, and their cases were
worked through against it in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - With a middle memory row, no east-west wire crosses the engine
       between the bands, and 81% of the routed pass's overflow lay over
       memory rows, where the horizontal capacity is zero.
     - serious
     - Twelve memories along each of the south and north edges and three in
       a west column, so that the logic is one region between the rows.
     - trial global route of the placed engine, then the engine's global
       and detailed route
     - trial overflow 22 against 5,062 on the old placement
       (``engine_floorplan``); global route of the repaired clock-tree
       database without overflow (``engine_floorplan_route``)
   * - C2
     - 45,046 flops over 28 chains average 1,609, so no stitch keeps every
       chain within 1,400 while every flop is on a chain.
     - serious
     - The engines' 1,664 read capture registers stay plain flops, which
       the march test reads every word through, and the stitcher balances
       the chains. Scan capture then cannot set the readers' first stage.
     - engine chain lengths from the scan stitch and the floorplan check,
       top chain lengths from the project metrics, scan-shift simulation
     - engine chains of 1,212 and 1,213 flops, floorplan check passed
       (``engine_floorplan``)

First full pass
===============

The routed databases, sign-off reports and netlist of the first full pass
(run ``engine_floorplan_route``) and the reference model were read for
causes of the misses and for limits that no check reports.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - Extracted setup at SS read 71 ps worse than the global-route
       estimate after repair (-63.8 against +7.2 ps), so repair before
       routing aimed at the wrong target.
     - serious
     - Wire RC fitted to sign-off's extraction (``flow/rc.tcl``), which
       explains 2.5 ps of the gap. The rest came from long high-fanout
       select nets, now registered at their loads in the RTL, and is kept
       as a 65 ps setup margin at global route.
     - fit of the routed engine (``make rc-fit``), engine global route
       and extraction
     - closed: +33.9 ps at global route and +16.8 ps in the engine's
       whole sign-off run, a gap of 17 ps (``engine_closure``,
       ``engine_eco``)
   * - L2
     - Register clock skew of 198.7 ps in the engine and 7,030 hold
       buffers from the tree. The 1,024 syndrome ring registers behind
       the two clock gates were clocked about 105 ps before the rest, and
       4,204 consecutive scan pairs sat on different leaves.
     - serious
     - Buffers ahead of each clock gate to within 10 ps of the free
       registers' mean arrival, and the chains reordered by clock leaf
       after the tree with their flops, ends and lockup latches kept.
     - engine clock tree stage, scan-shift simulation
     - open: 4,668 hold buffers, 628 pairs on different leaves, 108.7 ps
       of skew on placement estimates (``engine_closure``); sign-off's
       clocks check passes on the extracted engine (``engine_eco``), and
       scan shift and capture pass on the final netlists (``bist_scan``)
   * - L3
     - The ECO stage's incremental global route ran without the route
       stage's layers, layer reserves and pin access, and its detailed
       route took every net for new (3,981,640 violations).
     - serious
     - The ECO sets the same layers, reserves and pin access before its
       incremental route. With them its route still took every net for new
       (4,598,772 violations, then a crash). The cause was the extraction in
       the same session, which rewrites the routed wires' encoding; the ECO
       now extracts in a child session. It swaps threshold flavors first,
       and splits a net whose slew its wire binds, rerouting only the nets
       of new or moved cells.
     - ``engine_eco``, ``engine_slew``
     - closed: with the child-session extraction the incremental reroute
       of the split net routed to 0 violations in six rounds, and the
       engine's whole run passes DRC, LVS, routing and electrical
       (``engine_slew``)
   * - L4
     - Scan capture loads the plain capture registers from the memories,
       whose words the patterns do not set, so 3,466 cells fed only by
       capture registers and tie cells cannot be set from any scan flop or
       port.
     - minor
     - Stays a listed test weakness, no RTL change. The specification gives
       the count beside the coverage cost of C2.
     - cone count of the routed engine netlist
       (``flow/metrics/capture_cone.py``)
     - 3,466 of 88,566 cells, 3.9 % (``engine_floorplan_route``); 3,228
       of 86,264, 3.74 % (``clean_signoff``); 3,235 of 86,165, 3.75 %
       (``release_signoff``)
   * - L5
     - A heavily corrupted hard read converges to another codeword with the
       fail flag clear, so wrong data leave as corrected. 91 of 8,900 model
       codewords did so, up to 4.0 % at 16 symbol errors.
     - serious
     - No RTL change. The integration notes require an outer check, such as
       a CRC over the decoded data, in the controller.
     - reference model (``model/miscorrection.py``)
     - measured in the model only: 91 of 8,900 codewords, up to 4.0 %
       at 16 symbol errors (``python3 model/miscorrection.py``, fixed
       seed; integration notes, Undetected miscorrection)
   * - L6
     - ``make signoff`` has never run in one piece: every run so far ran
       its steps one by one, so a new user's first build is untried.
     - serious
     - ``make signoff`` runs ``flow/signoff.sh``, which keeps the large
       steps apart (the engine's detailed route alone, the top's route
       after the engine's sign-off run) and writes each step's wall time
       and largest process and the machine's peak memory.
     - ``make signoff`` from a clean checkout
     - closed: at 63852b6 ``make signoff`` ran in one piece from a clean
       checkout, every step passed, and both sign-off runs with the
       release bars read SIGNOFF PASS, in 4 h 50 min with a 38.2 GB largest
       process; the engine's detailed route ran with only the top's
       synthesis beside it (``release_signoff``); before it, the first
       run from a clean checkout at df560dc stopped in the engine's ECO
       stage (finding L10, ``clean_build``), and at b1417d3 ``make
       signoff`` ran every step to its end in 5 h 18 min but was not
       signed off, on the engine's setup (finding L11)
       (``clean_signoff``)
   * - L7
     - The top's scan stitch ended the ring chain on a synchronizer's
       first stage, which then fed a lockup latch directly; the earlier
       placements had happened to avoid it.
     - serious
     - The stitcher ends each segment on its last flop that is not a
       first stage.
     - sign-off's crossings check on the rebuilt top
     - closed: crossings passes in the top's whole run (``top_lockups``)
   * - L8
     - Setup in ``func`` and ``bist`` timed the half-cycle scan paths from
       the top's core lockup latches into the engines (-10.0 ps at the
       top, -67.3 ps flat), which carry nothing with ``scan_en`` at 0.
     - minor
     - ``set_false_path -setup`` from those latches to ``clk`` in
       ``func`` and ``bist``, with its structural proof on the final
       netlists and a self-test that fails it on broken copies.
     - ``make scan-in-proof``, ``make scan-in-proof-selftest``, flat
       timing
     - closed: the proof passes on the final netlists, setup passes at the
       top (+70.9 ps), and flat timing is met in every mode at both
       corners (``top_lockups``)
   * - L9
     - Sign-off's rtl check could not run on the engine: its reader
       elaborated the syndrome's tap-position functions, called with loop
       indices, as 252 shifters across the 1,024-bit rings, 252
       multipliers and 328 32-bit dividers, and its generic mapping grew
       past the 47 GB machine.
     - serious
     - The positions come from constant tables (``localparam``), and the
       engine's column arithmetic uses a compare-and-subtract ``mod18()``;
       the function is unchanged. The check's script now maps the engine
       in 25 s at 1.1 GB.
     - sign-off's rtl check, the engine's whole run
     - closed: the rtl check passes (6 of 6 items), and the engine's whole
       run reads SIGNOFF PASS (``rtl_positions``)
   * - L10
     - The engine built from a clean checkout at df560dc read -27.3 ps of
       setup on nine endpoints and 376 ps of slew at the output port
       ``rt_data[57]`` (153 um from its BUFx3) on its extracted routed
       database, where the build before it had read +16.8 ps. The ECO
       stage had no setup step and stopped on the port (STA-2204).
     - serious
     - The ECO swaps the cells of each path under 5 ps of setup at SS one
       flavor faster, and buffers a port-bound net halfway between its
       driver and the port.
     - the engine's ECO stage and whole sign-off run on the clean build
     - closed for the engine: with the fix the clean build's engine reads
       +11.9 ps of setup and SIGNOFF PASS with the release bars
       (``clean_build``); its incremental reroute stopped on a pin
       without access point (DRT-1231) and took the route-everything
       fallback, as the top's did
   * - L11
     - The clean build of b1417d3 read -1.8 ps of setup at SS on one
       sorter endpoint in the engine's sign-off run (-1.768 ps), where the
       ECO had judged its swaps at +6.4 ps: its incremental reroute
       stopped on DRT-1231, and the fallback routed every net again after
       the swaps. The same sources had given +11.9 ps in the clean build
       of df560dc, whose global route after repair read +23.2 ps against
       +38.6 ps now.
     - serious
     - A trim stage after the ECO extracts its routed database afresh and
       repeats the slew, setup and hold swaps, which move no wire, with
       memory clock branch swaps for memory inputs. The ECO reroutes the
       nets of the pins that DRT-1231 names, at most three times, before
       it falls back to routing every net.
     - the trim stage on a copy of the build's ECO database, sign-off's
       slack check; ``make signoff`` from a clean checkout; the ECO with
       the retry and the engine's whole sign-off run on a copy of a
       clean build's routed engine
     - closed: in the clean build of 63852b6 the ECO's reroute stopped
       on DRT-1231 once more and routed with one retry and no fallback,
       the trim stage's branch swaps took the memory read enable from
       +2.1 to +5.8 ps, and the engine's sign-off run with the release
       bars read SIGNOFF PASS: setup +7.8 ps, hold +5.8 ps, worst slew
       302.0 ps (``release_signoff``); before it, the trim stage on a
       copy gave setup +21.2 ps and hold +0.23 ps, and sign-off's slack
       check passed (``clean_signoff``); the clean build of 7e9da65 then
       missed hold by 0.5 ps at a memory read enable, and with the branch
       swaps its sign-off run failed on slew alone (330.2 ps) after
       another fallback route; the ECO's retry on a copy of that build
       routed with one retry, and the engine's whole sign-off run read
       SIGNOFF PASS: setup +5.7 ps, hold +0.70 ps (``trim_signoff``)
