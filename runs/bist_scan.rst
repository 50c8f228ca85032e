==========================================
BIST and scan on the final netlists
==========================================

These runs simulate the final netlists of run ``bist_mend_release``, the
build of release 1.1 (RTL of commit 4de88f8; record in
``runs/bist_mend.rst``). They ran by hand on those netlists, with the
commands that ``flow/signoff.sh`` gives, and their simulations' own files
are in ``build/bist`` and ``build/scan``. The reads of BIST results next
to a BIST start and under a core reset are the bench's ``bist_fault``
run, which sign-off's ``gatesim`` check runs on the final netlists.

The commands::

    make bist-sim
    make LEVEL=engine scan-sim SCAN_CAPTURE=1 SCAN_DB=build/engine/final.odb
    make LEVEL=top scan-sim SCAN_CAPTURE=1 SCAN_DB=build/top/final.odb ENGINE_DB=build/engine/final.odb

BIST
====

``make bist-sim`` (``tests/bist``, beside the top's record run and scan
simulation, most of it the Verilator build) starts the march of all 108 memories through the ring, polls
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

Engine, ``build/engine/final.odb`` (beside the engine's record run and
the top's stages)::

    7 chains, 8587 flops, shortest 1226, longest 1227
    LIMIT PASS: no chain over 1400 flops
    == shift with ring_late      7 passed, 0 failed
    == shift with ring_early     7 passed, 0 failed
    == capture
    chain 0 length 1227 known 1203 unknown 24 PASS
    chain 1 length 1226 known 1218 unknown 8 PASS
    chain 2 length 1227 known 1149 unknown 78 PASS
    chain 3 length 1227 known 1164 unknown 63 PASS
    chain 4 length 1227 known 1181 unknown 46 PASS
    chain 5 length 1226 known 935 unknown 291 PASS
    chain 6 length 1227 known 1133 unknown 94 PASS
    7 passed, 0 failed, 7983 bits compared, 604 unknown in the reference
    SCAN SIM PASS

The compare was seen to fail with one gate changed (``_125035_``, NOR2 to
OR2, ahead of ``bist_fail_reg``) in a copy of the engine netlist of run
``engine_closure``: ``chain 3 ... FAIL 1 bits wrong, first bist_fail_reg``.

Top with the four engine netlists, ``build/top/final.odb`` and
``build/engine/final.odb`` (beside the top's record run and the BIST
simulation)::

    28 chains, 38796 flops, shortest 1385, longest 1386
    LIMIT PASS: no chain over 1400 flops
    == shift with ring_late      28 passed, 0 failed
    == shift with ring_early     28 passed, 0 failed
    == capture
    28 passed, 0 failed, 33068 bits compared, 5728 unknown in the reference
    SCAN CAPTURE PASS
    SCAN SIM PASS

The unknown bits per chain run from 8 (chains 1, 15 and 22) to 633
(chain 20); the
chains through each engine's posterior-memory write registers carry the
most. The capture edge has ``ring_clk`` in phase with ``clk``; the runs
with ``ring_clk`` 2.5 ns late and early are shift only.
