==========================================
BIST and scan on the final netlists
==========================================

These runs simulate the final netlists of run ``release_signoff``: both
levels built by ``make signoff`` from a clean checkout at commit 63852b6
(RTL of commit df560dc), the build of release 1.0. They are steps of that
``make signoff``, and the full logs are ``build/signoff_make/bist.log``,
``engine_scan.log`` and ``top_scan.log``, with the simulations' own files
in ``build/bist`` and ``build/scan``. Chain lengths, cycle counts,
read-backs and the counts of unknown capture bits equal those of run
``clean_signoff`` on its netlists, and the chain lengths, cycle counts
and read-backs those of the earlier runs on the netlists of
``engine_slew`` and ``top_lockups``.

The commands, as ``flow/signoff.sh`` gives them::

    make bist-sim
    make LEVEL=engine scan-sim SCAN_CAPTURE=1 SCAN_DB=build/engine/final.odb
    make LEVEL=top scan-sim SCAN_CAPTURE=1 SCAN_DB=build/top/final.odb ENGINE_DB=build/engine/final.odb

BIST
====

``make bist-sim`` (``tests/bist``, 693 s beside the top's sign-off run,
most of it the Verilator build, 3.4 GB largest process)
starts the march of all 108 memories through the ring, polls
``BIST_STATUS`` until the done bit shows, and reads back every engine's
``BIST_RESULT``. The second run sticks bit 17 of ``g_post[5]`` in
``u_engine_nw`` at 1 through the memory model's plusargs and must find
exactly that engine and memory::

    == clean run
    BIST start to all done: 5580 clk cycles, limit 6000
    read  node 0 address 2 BIST_STATUS 010f, expected 010f
    read  node 4 address 2 BIST_RESULT 0001, expected 0001   (and nodes 5 to 7)
    BIST READBACK PASS
    == fault run
    planted fault: engine 1 (u_engine_nw) memory 5
    BIST start to all done: 5580 clk cycles, limit 6000
    read  node 0 address 2 BIST_STATUS 012f, expected 012f
    read  node 5 address 2 BIST_RESULT 0017, expected 0017
    BIST READBACK PASS
    BIST SIM PASS

``0017`` is memory 5, failed and done. The check was seen to fail on the
snapshot netlists of run ``engine_closure``: with the fault in memory 5
and the run told to expect memory 6 it read ``0017, expected 001b`` and
``BIST READBACK FAIL``, and with one read-data bit of ``g_msg[2]`` cut in
a copy of the engine netlist every engine reported memory 20. The
simulation is two-state with the cells' delays left out, so it checks
function, not timing. Icarus, four-state with the kit's models, gave the
same 5,580 cycles on the clean run in 1,068 s.

Scan
====

``make scan-sim SCAN_CAPTURE=1`` shifts 256 bits through every chain
twice, with ``ring_clk`` 2.5 ns late and early, and then loads each chain
with a random pattern, gives one capture edge with ``scan_en`` low and
``test_mode`` high, and compares what shifts out with the synthesized
netlist's response, flop by flop. Bits that the synthesized netlist leaves
unknown are counted, not compared; they are fed by the memories' capture
registers, which are off the chains (review finding L4).

Engine, ``build/engine/final.odb`` (402 s, beside the engine's sign-off
run and the top's stages)::

    7 chains, 8581 flops, shortest 1225, longest 1226
    LIMIT PASS: no chain over 1400 flops
    == shift with ring_late      7 of 7 PASS
    == shift with ring_early     7 of 7 PASS
    == capture
    chain 0 length 1226 known 1202 unknown 24 PASS
    chain 1 length 1226 known 1211 unknown 15 PASS
    chain 2 length 1226 known 1173 unknown 53 PASS
    chain 3 length 1225 known 1183 unknown 42 PASS
    chain 4 length 1226 known 1199 unknown 27 PASS
    chain 5 length 1226 known 977 unknown 249 PASS
    chain 6 length 1226 known 1032 unknown 194 PASS
    SCAN SIM PASS

The compare was seen to fail with one gate changed (``_125035_``, NOR2 to
OR2, ahead of ``bist_fail_reg``) in a copy of the engine netlist of run
``engine_closure``: ``chain 3 ... FAIL 1 bits wrong, first bist_fail_reg``.

Top with the four engine netlists, ``build/top/final.odb`` and
``build/engine/final.odb`` (2,206 s beside the top's sign-off run and the
BIST simulation, 4.6 GB largest process)::

    28 chains, 38772 flops, shortest 1383, longest 1385
    LIMIT PASS: no chain over 1400 flops
    == shift with ring_late      28 passed, 0 failed
    == shift with ring_early     28 passed, 0 failed
    == capture
    28 passed, 0 failed, 34143 bits compared, 4629 unknown in the reference
    SCAN CAPTURE PASS
    SCAN SIM PASS

The unknown bits per chain run from 14 (chain 22) to 742 (chain 20); the
chains through each engine's posterior-memory write registers carry the
most. The capture edge has ``ring_clk`` in phase with ``clk``; the runs
with ``ring_clk`` 2.5 ns late and early are shift only.
