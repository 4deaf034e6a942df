r02 Sector manager with several drivers
=======================================

With the complete sector manager, synthesis first ran to the end and kept
only 10,839 cells and 2 of the 17 SRAMs. Every output of the decoder read
port was the same net:

::

   assign dec_rd_valid = dec_rd_last;
   assign dec_rd_data = { dec_rd_last, dec_rd_last, ... };

Yosys had warned of multiple conflicting drivers in ``u_sector_manager``
and kept one driver of each net, which swept away the detectors and most
banks behind them:

::

   Warning: multiple conflicting drivers for faial_det.\u_sector_manager.oldest.older [6]:
       port Q[4] of cell $auto$ff.cc:337:slice$14953 ($dffe)
       port Q[1] of cell $auto$ff.cc:337:slice$14851 ($sdffe)
   Warning: multiple conflicting drivers for faial_det.\u_sector_manager.detector_ready [1]:
   Warning: multiple conflicting drivers for faial_det.\u_sector_manager.close_pending:

The functions ``oldest`` and ``first_one`` are static, so their variables
are shared by every process that calls them, and the loop variables ``s``,
``e`` and ``r`` are shared module variables. ``detector_ready`` and
``close_pending`` are assigned in more than one process.

Synthesis now runs ``check -assert`` right after elaboration and stops:

::

   Found and reported 8 problems.
   ERROR: Found 8 problems in 'check -assert'.

The fix is in the RTL: automatic functions, loop variables local to each
process, and one process for each of the two registers. The floorplan also
refuses a netlist without its 17 SRAMs.
