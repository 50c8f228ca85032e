===================================
Engine placement with timing repair
===================================

The second outline run (``engine_outline``) missed SS setup by 78.5 ps in
``func`` and 90.7 ps in ``bist``. Two causes were read from its paths. The
loader's soft write path started at one flop, fanned out through three
placement buffers, and then ran through the column rotation, the hard and
weak select and the initial-vector logic into every posterior write-data
register. The BIST data path had no repair at all: the flow stopped after
global placement, so a NAND2x1 drove a 127 um net into a row of nine
memories' write-data registers with 297 ps and 457 ps stages.

Changes
=======

- RTL: the loader places the soft bits by column one cycle ahead of their
  write (``soft_columns``, 72 flops in place of the 64 of the third soft-bit
  stage), from the write pair's next value. The write data path then starts
  at a register.
- Flow: a placement repair stage (``flow/resize.tcl``) after global
  placement and scan stitching: ``repair_design``, legalization,
  ``repair_timing -setup`` with a 10 ps margin, legalization again. The flow
  reads the ``func`` SDC with the BIST busy case taken off, so functional and
  BIST requests to the memories are timed and repaired together. The test
  controls are left free, with their own setup paths false, since they only
  change at shift's 100 MHz; lockup latch paths are left to sign-off's
  ``shift`` mode.

What was run
============

``make LEVEL=engine resize`` on 8 threads: synthesis (398 s), floorplan,
power grid, global placement with scan stitching (642 s), the SS reports of
both modes, and the repair stage (89 s). A first attempt of the repair on the
earlier placement with the test controls free read -1,552 ps on every scan
enable pin, since ``scan_en`` then had the 500 ps ``func`` port budget for a
10,000-pin net. Making the controls' setup paths false fixed that.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - ``engine_outline``, second run
     - global placement, this run
     - after repair, this run
   * - cells after synthesis
     - 73,312
     - 74,165
     - 74,165
   * - cells (without taps and memories)
     - 80,667
     - 79,497
     - 80,673
   * - flops
     - 10,141
     - 10,149
     - 10,149
   * - utilization (cells, taps and memories over the core)
     - 55.1%
     - 54.8%
     - 55.6%
   * - setup WNS at SS, ``func``
     - -78.5 ps
     - -40.5 ps
     - +11.9 ps
   * - setup WNS at SS, ``bist``
     - -90.7 ps
     - -40.5 ps
     - +20.1 ps
   * - TNS at SS, ``func`` / ``bist``
     - -14,301.9 / -1,114.6 ps
     - -2,554.2 / -926.7 ps
     - 0 / 0 ps

The worst path at global placement ran from the fast-mode feed counter into
a sorter's input vector, 40.5 ps short; repair sized and buffered 26 cells
and cloned 7 to reach +10.1 ps on its own combined constraints::

    final |  0 | 26 | 7 | 0 | 1 | +0.0% | 10.076 | ... | g_post\[1\].u_sram.write_data_q\[25\]_reg/D

The placement repair meets SS setup in both modes with ideal
clocks. Hold (-7.0 ps with ideal clocks) waits for the clock tree.
Utilization is 3.6 points over the 52% target and stays pending.
