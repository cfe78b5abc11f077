First synthesis and the engine count
====================================

The first synthesis of the full RTL at ``ENGINES`` = 8 (commit 0400691, slow corner, three thresholds) was
measured by ``signoff run --only size``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 28 s
           pass cells: 42253 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   figures: synth_cells=42307 logic_cells=42253 registers=11992

The engines hold most of the cells, so the same RTL was synthesized again at ``ENGINES`` = 10 in a copy of
the checkout. The flow's cell report gave 50,444 cells, 13,892 of them flops, and 8,005.5 um2 of cell area.
Ten engines come nearest the planned 50,000 cells, so ``ENGINES`` was set to 10 (commit 4e9d4d3). The
throughput is unchanged and the retire bound becomes 20 cycles, which the engine meets at the end of
cycle 10.

=============  ==========  =========  ================
``ENGINES``    cells       flops      cell area (um2)
=============  ==========  =========  ================
8              42,307      11,992     6,755
10             50,444      13,892     8,005.5
=============  ==========  =========  ================

The SLVT share was 7.7% at 10 engines. After the initialization fix of commit b30ceeb the count is 50,660
cells and 13,894 flops.
