Top placement with the pipelined read-back
==========================================

Run P5 rebuilt the top from the working tree after 8c110d9, in which the configuration read-back registers each source's word beside its source and the header matcher serves any engine that has a vector credit. The flow was that of 8c110d9. Synthesis gave 25,734 cells at the top (estimate +2.9 ps). The engine's synthesis ran again and gave the same 18,108 cells, so its layout stages did not rerun.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS clk (ps)
     - WNS pt_clk (ps)
     - TNS (ps)
   * - P4
     - detailed placement
     - -108.3
     - -67.7
     - -234.5
   * - P5
     - global placement
     - -33.7
     -
     - -89.3
   * - P5
     - detailed placement
     - +20.9
     - -5.7
     - -11.1

The read-back path is gone from the reports. The worst ``clk`` path is now the header matcher's rule check into a bank's ``header_only`` register (+20.9 ps), and the only misses are two pass-through bits::

    u_passthrough.first_stage[189]$_DFF_P_/QN (SDFHx1)     135.1
    ... two load_slew, four rebuffer cells, one INVx1, six rebuffer and load_slew cells
    u_passthrough.pt_out[189]$_DFF_P_/D                   912.9   required 907.2

These figures rest on the placement estimate, which prices every wire at the average of the signal layers. A trial global route of the same database, run by hand because the congestion stage then reported no timing, and timed on the routes' own layers and lengths, read -254.5 ps and a TNS of -10,854 ps, with the crossing at -254.5 ps and the header matcher's path at -133.7 ps. The placement estimate is therefore too kind to the spine, and the following runs are judged on a trial route as well. The trial route also left 40 gcell edges short of tracks at the east end of the spine, which the record of the east-end congestion treats.
