.. ======================================================================
.. 08_lane_signoff_first.rst  first sign-off run of the partition
.. ======================================================================

=====================================
Run 08: First Sign-off of cdr_lane
=====================================

``signoff run signoff/cdr_lane.toml -j 6`` was run whole on the GDS and
database of run 07 (commit e6cc371 and the fill-cell fix of ``final.tcl``).
It took about 11 minutes. Lock, placement, size, design, equivalence with
the synthesis netlist, crossings, parasitics, corners, grid, LVS trace,
routing, bench, exceptions, constraints, SDC, power, coverage, IR (VDD and
VSS fed over their 15 M6 pin shapes) and DRC passed. Six checks failed, as
listed in the following table with the fix taken for each.

============  ==========================================  ==========================================
Check         Report line                                 Fix
============  ==========================================  ==========================================
structure     9 unread inputs not listed, cfg_wdata[23]   none needed after the synthesis fix below,
              to cfg_wdata[31]                            which keeps the registers that read them
electrical    4 ports meet logic with no buffer: rst_n,   ``buffer_ports -inputs`` after scan
              scan_in[5], slc_err[284], slc_err[285]      stitching at placement
slack         hold/func at SS, TT and FF: -28.3, -26.5,   the flow SDC times scan inputs on lclk as
              -30.3 ps, scan_in[2] to                     well as on sclk, and the FF ECO repairs
              u_recip_pq/p1[9]/SI                         against the func SDC
clocks        slew at TT 73.6 ps (at most 60) at the      the divider gets a buffer of its own from
              divider flop's clock pin, on the port net   the port
gatesim       every run, synthesis and final netlist:     testbench variables get initial values,
              "rp_ack high while reg_rst_n is             since sign-off fills uninitialized ones at
              asserted" at 26 ns from a random start      random
rtl           8 outputs and 10 registers differ from the  synthesis keeps equal registers apart, so
              RTL: cfg_rdata[23] to [31], the adder       that each RTL register has its own flop
              trees' valid_chain                          (3,798 flops for 3,766)
============  ==========================================  ==========================================

The unmatched registers in ``rtl/points.txt`` were the sign-extension bits
of the register read data, which synthesis had merged into one flop, and
the valid pipes of the adder trees, which it had renamed. The gatesim
failure came from the testbench, not the netlist: its reset-edge counter
started at a random value. None of these fixes changes the RTL.

The fixes need a new synthesis and layout of the partition (run 09), and
the top waits for its views.
