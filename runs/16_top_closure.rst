.. ======================================================================
.. 16_top_closure.rst      top rebuilt with its clock trees kept as built
.. ======================================================================

=========================================================
Run 16: cdr_quad with Clock Trees Kept from Repair
=========================================================

The top was rebuilt from its floorplan to GDS by ``make
build/cdr_quad/6_final.gds`` on the partition views of run 14 (the
partition was not rebuilt), then ``make bumps pictures views``, judged by
``signoff run signoff/cdr_quad.toml --record`` and by ``make -k
own-checks``. Each change came from a report of run 15:

- The flow SDC bounded ``test_mode`` with ``set_max_delay`` and no end
  point, so its path ran through the clock mux selects into every lane
  tree (``report_checks -through`` a rebuffer of lane 2 ended at a dummy
  clock load). Repair at global route had rebuffered lane 2's tree and
  lane 0's partition pin branch. The bound now ends at the partition pins.
- With that bound, repair at the tree stage still cloned buffers of lanes
  1 and 2 (``clone13053``, ``clone13055``, seen in ``4_cts.odb``). Every
  cell and net below the clock muxes is now marked dont_touch once the
  trees are built; the clock ECO clears and sets the marks around its
  edits. A first attempt marked the muxes as well, and route stopped on
  RSZ-3006 (no buffer ahead of a dont_touch mux's select pin); the muxes
  are left free.
- The bus stages were balanced at the tree build on placement estimates
  (five BUFx4 on the west stage), and the west stage came out 110 to
  150 ps after the east once routed. The clock ECO now delays the earlier
  stage on the extraction.
- The tree builder's clone of the ``fclk`` mux kept its scan input on the
  early ``scan_clk`` net, so in shift the east stage ran 200 to 400 ps
  ahead of the mean of ``sclk``, and hold buffers went onto the
  ``nb_out`` paths. Every mux's scan input, the clone's included, is now
  delayed to the latest arrival.
- Registers more than 30 um from their leaf buffer get a leaf buffer of
  their own (14 in this run; ``u_bridge3/u_req_sync/meta`` was 144 um off).
- The outputs are buffered (``buffer_ports -outputs``).
- An electrical repair on the extraction runs before the last hold pass.
  Its first run used HB1xp67 delay cells as repeaters, and ``nb_out[21]``
  lost 270 ps; the delay cells are now kept out of it.
- A shift hold pass at FF after the clock ECO was tried and taken out:
  with FF alone loaded it put three HB4xp67 at the root of ``scan_en``,
  and shift setup into the falling-edge registers' SE pins missed by
  343 ps at SS (sign-off ``--only`` run on that database).
- The functional multicycle from ``scan_in`` now names ports 64 to 67
  only.

Three tree stages were started and stopped before this one: on a SPEF
name that the new leaf buffers' escaped names broke (STA-1670), on the
fclk clone above, and on RSZ-3006.

The clock ECO report (SS, extracted)::

   domain state     regs    mean     min     max    skew     pin    part part_sk  across  window        out
   lclk0  round2     407   289.6   262.4   342.0    79.7    99.2   293.0    35.4    79.7  206.1-345.0     0
   lclk1  round2     407   300.7   279.1   323.9    44.9    98.8   292.6    35.4    53.6  205.7-345.0     0
   lclk2  round2     407   303.6   277.1   328.1    51.0    98.6   292.4    35.4    58.0  205.5-345.0     0
   lclk3  round2     407   244.0   219.4   344.1   124.7   100.6   294.4    35.4   124.7  207.5-345.0     0
   fclk_w round2     544   308.3   304.4   314.3     9.9
   fclk_e round2     544   306.4   301.1   316.2    15.1
   CLOCK ECO PASS

Lane 3's top registers spread over 125 ps before the ECO (latest the
falling-edge lockup ``scan_lockup_48_0`` and the ``u_mon3`` registers,
earliest rising ``u_bridge3`` registers), so the window left it no room
to move, and its mean stays 50 ps before its partitions'.

The recording run gave::

   SIGNOFF OPEN cdr_quad (not signed off): 27 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

and wrote the top's figures to ``runs/signoff.csv``. The own checks
passed for scan shift, four-state reset, hold-buffer classes (top 0.70%),
floorplan and SLVT share, and failed for flat timing and flat insertion
and skew.

The figures against run 15 are listed in the following table (sign-off
and own checks on the final databases).

==========================================  ======================  ======================
Figure                                      Run 15                  Run 16
==========================================  ======================  ======================
output setup, east bus leg, SS              -65.5 ps                -72.3 ps
nb_in hold into the west stage, SS          -82.3 ps                met
functional setup and hold otherwise         met                     met
shift hold, FF                              -43.7 ps (417 endp.)    -63.7 ps (231 endp.)
slew, capacitance, port buffers             17 pins, 92 ports       none (electrical passes)
clock slew, TT                              118.6 ps                met
port skew                                   lclk0, lclk2, fclk      lclk3 67.2 ps
fclk latest, skew (flat, SS)                354.1, 130.6 ps         350.0, 44.9 ps
top lane skew lclk0 to lclk3                77, 87, 195, 55 ps      80, 45, 52, 125 ps
partition pins, flat from the port          up to 117 ps            99.0 to 101.0 ps
flat hold, func, into hclk chain heads      -753 ps (SS)            met
==========================================  ======================  ======================

What remains is listed in ``signoff/pending``: the east leg's repeater
chain (about 490 ps from the stage to the port, after repair at global
route; no setup repair runs on the routed top), shift hold from
``scan_en`` at FF, lane 3's top tree, and the flat script's functional
setup from ``scan_in`` into the partitions' chain heads, which sign-off
does not time (it holds ``scan_in`` at 0 in func) and which the narrowed
exception no longer covers.
