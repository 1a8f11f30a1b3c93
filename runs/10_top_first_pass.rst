.. ======================================================================
.. 10_top_first_pass.rst   first pass of the top to GDS and sign-off
.. ======================================================================

=====================================
Run 10: First Pass of cdr_quad to GDS
=====================================

The top was synthesized and placed by ``make build/cdr_quad/6_final.gds``
on the partition views of run 09, with the scripts of commit b981f4d but
the top SDC of commit 95a4bf6 (before the scan-input exception). The ECO,
final and GDS stages ran the committed scripts by hand, with
``-allow_congestion`` on the ECO's incremental global route, because make
would have restarted the top from its floorplan on the newer SDC. The
sign-off run used the SDC of commit b981f4d. A clean ``make signoff``
rebuilds the top on that SDC, so its figures will differ from these.

Placement reached 0 overflow after the slicer inputs were kept off the
top's port buffers (20,406 instances, 57.7% utilization). The clock hooks
joined each partition at its root buffer, delayed the top's registers of
the lane by 6 to 8 buffers to the partition's mean, and hung the SRAMs one
level above their registers' leaf. Hold repair at FF and SS added 2,474
buffers. Routing ran on M2 to M7 with 0 overflow (19.2% used) and 0
violations, and the ECO added 46 hold buffers and 282 resized cells.

The main figures are given in the following table (final stage summary
at SS, the own scripts, and the sign-off run).

====================================  ==========================================
Figure                                Value
====================================  ==========================================
synthesized cells (own logic)         9,604 (2,748 flops)
die                                   699.0 x 142.0 um, 57.7% at placement
lane clock insertion (SS, mean)       top registers 398 to 648 ps; partition
                                      pins 170 to 260 ps after the port
fclk / rclk insertion (SS, mean)      182.3 / 121.5 ps
setup WNS at SS (flow SDC, final)     lclk0..3 -169.8, -129.9, -215.7, -125.4 ps;
                                      fclk -214.5 ps; sclk -4.9 ps
hold buffers                          2,989, 12.03% of the top's cell area
                                      (scan 8.79%, macro pin 1.37%)
SLVT share                            2.42% of all instances, levels combined
scan chains                           64 of 271 to 284 flops across levels,
                                      all shift the pattern
four-state reset simulation           no control output unknown
floorplan check (final)               channels 10.37 um, 64 chains, pass
sign-off, first run                   FAIL: 17 checks pass (DRC, LVS trace,
                                      routing, grid, macros, bench, coverage,
                                      mutants, power among them), 11 fail,
                                      each then listed in signoff/pending
sign-off, with the fixes              OPEN on dd811fc: 20 pass, 9 open with
                                      their rows, levels open on the partition
worst slack, sign-off                 setup -269 ps, hold -253 ps; 113.8 mW
IR drop                               38.7% VDD, 40.5% VSS at u_gain1/u_ram
====================================  ==========================================

The timing after global routing showed where the top loses, in the
following report lines (SS, flow SDC, global-route parasitics)::

   lclk0 (in)                     61.9 fF  256.2 ps slew  208.1 ps
   u_lane1/lclk  (from root)      65.3 fF  610.4 ps slew  203.3 ps
   u_nb_pipe/east_q[302] to nb_out[302]: four buffers of 180 to 225 ps

The clock ports sit far from their clock muxes, and each partition's
lclk pin hangs on a long wire from the root buffer with no buffer of its
own, so the partition pins arrive 170 to 260 ps after the port and their
slew breaks the budget of the partition's input hold. The bus flops were
not held to their edge columns, so the outputs cross the die. The slicer
inputs, kept unbuffered, cannot take hold buffers at the top.

The next pass places each clock mux and root buffer at its port, buffers
the partition clock pin at the pin, fences the bus flops to their edge
columns, and gives the slicer inputs a delay cell beside the partition pin
in place of the kept net.
