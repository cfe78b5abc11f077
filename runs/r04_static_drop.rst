Static drop at the delay line
=============================

The first whole sign-off run on the routed layout (commit d129b23, with the testbench's swept clear run
still uncommitted) passed every check but the static drop, apart from pending rows that no longer covered a
failure:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1311 s
           fail drop/VDD: 6.159 % (at most 3), 43.1 mV at u_delay_line.g_ram[1].u_line_ram.u_macro (234.6, 44.928)
           fail drop/VSS: 5.9513 % (at most 3), 41.7 mV at u_delay_line.g_ram[3].u_line_ram.u_macro (234.6, 63.12)

Sign-off adds the specification's macro power (3 mW for each 128x64 and 1.5 mW for each 32x46) to what the
register files' Liberty states, so the 22 macros draw about 186 mW of the block's 203 mW at the workload.
The largest currents in ``ir/VDD.current.csv`` ran along single M9 straps from the feed points (8 mA over
tens of micrometres of a 1.6 um strap) and through the one M5 strap that met each delay-line macro. The M8
and M9 straps repeated only every 10.8 and 21.6 um, and M7 every 10.8 um.

Two grid changes were judged on a separate build folder (``make gds BUILD=...``) with
``signoff run --only power,ir``:

=========================================================  ==========  ==========  ===========
grid                                                       VDD drop    VSS drop    worst cell
=========================================================  ==========  ==========  ===========
M5 and M6 every 5.4 um, M7 and M8 every 10.8, M9 21.6      6.16%       5.95%       (not read)
M7, M8 and M9 every 5.4 um                                 3.73%       3.35%       1.86% (VDD)
as above, M5 every 2.7 um, M8 and M9 1.7 um wide,          2.15%       1.75%       (not read)
feed points along each pad's height
=========================================================  ==========  ==========  ===========

The feed points are written by ``scripts/bump_sources`` from the final DEF: each rail's bumps on a 43.2 um
grid in staggered rows, and every M9 strap of the bump's net under a 16 um pad fed at five points along its
height. The bump map is an assumption of the block, and integration must confirm it. Current density is not
judged, because the kit states no limit.
