.. ======================================================================
.. interface.rst           ports, registers and access rules
.. ======================================================================

=====================================
Quad CDR: Ports, Registers and Access
=====================================

1. Top Ports
============

The ports of ``cdr_quad`` are listed in the following table, with ``<i>`` the
lane number 0 to 3. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output loads 10 fF. Budgets count from the mean clock arrival at the port
registers.

====================  =====  ====  =======  ===========  =========================================
Port                  Width  Dir   Edge     Clock        Budget / function
====================  =====  ====  =======  ===========  =========================================
lclk<i>               1      in    south    --           lane clock, 903 ps
l<i>_rst_n            1      in    south    async        lane reset, active low
l<i>_slc_dec          96     in    south    lclk<i>      input 360 ps; 48 decisions
l<i>_slc_err          288    in    south    lclk<i>      input 360 ps; 48 errors
l<i>_slc_vld          1      in    south    lclk<i>      input 360 ps; word valid
l<i>_afe_pi           8      out   south    lclk<i>      output 450 ps; interpolator code
l<i>_afe_bl           8      out   south    lclk<i>      output 450 ps; baseline trim
l<i>_afe_tap          8      out   south    lclk<i>      output 450 ps; DFE tap-1 trim
fclk                  1      in    north    --           fabric clock, 1.0 ns
fab_rst_n             1      in    north    async        fabric reset, active low
nb_in                 544    in    west     fclk         input 450 ps
nb_out                544    out   east     fclk         output 450 ps; nb_in two fclk cycles later
rclk                  1      in    north    --           register clock, 10 ns
reg_rst_n             1      in    north    async        register port reset, active low
rp_req                1      in    north    rclk         input 4.0 ns; request
rp_we                 1      in    north    rclk         input 4.0 ns; write
rp_addr               12     in    north    rclk         input 4.0 ns; word address
rp_wdata              32     in    north    rclk         input 4.0 ns; write data
rp_ack                1      out   north    rclk         output 4.0 ns; acknowledge
rp_rdata              32     out   north    rclk         output 4.0 ns; read data
scan_clk              1      in    north    --           scan clock in shift, 10 ns
scan_en               1      in    north    sclk         scan shift enable
test_mode             1      in    north    --           selects scan_clk at every clock root
scan_in               73     in    north    sclk         chain inputs: 0-63 partition chains, 64-67 lane
                                                         chains of the top, 68-71 fclk, 72 rclk
scan_out              73     out   north    sclk         chain outputs, numbered as scan_in
====================  =====  ====  =======  ===========  =========================================

2. Partition Ports
==================

The ports of ``cdr_lane`` are listed in the following table. Every partition
port is registered on ``lclk`` inside the partition, and ``hclk`` never
crosses the partition boundary.

=============  =====  ====  =========  =============================================
Port           Width  Dir   Edge       Function
=============  =====  ====  =========  =============================================
lclk           1      in    south      lane clock (sclk in shift)
rst_n          1      in    south      lane reset, active low
slc_dec        96     in    south      decisions, position order along the edge;
                                       positions 24 to 46 are not used
slc_err        288    in    south      errors, position order along the edge;
                                       positions 24 to 46 are not used
slc_vld        1      in    south      word valid
afe_pi         8      out   south      interpolator code
afe_bl         8      out   south      baseline trim
afe_tap        8      out   south      tap-1 trim
cfg_req        1      in    north      register request
cfg_we         1      in    north      register write
cfg_addr       7      in    north      register word address
cfg_wdata      32     in    north      register write data
cfg_ack        1      out   north      register acknowledge
cfg_rdata      32     out   north      register read data
gt_ce          1      out   north      gain SRAM read
gt_addr        7      out   north      gain SRAM entry
gt_rdata       64     in    north      gain SRAM read data
mon_vld        1      out   north      monitor word valid
mon_data       64     out   north      monitor word
scan_en        1      in    north      scan shift enable
test_mode      1      in    north      test mode
scan_in        16     in    north      chain inputs
scan_out       16     out   north      chain outputs
=============  =====  ====  =========  =============================================

3. Register Port
================

3.1 Protocol
------------

The register port is a four-phase handshake on ``rclk``. The host raises
``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable. The block
raises ``rp_ack`` when the access is complete, with ``rp_rdata`` valid while
``rp_ack`` is high (``rp_rdata`` is 0 after a write). The host then lowers
``rp_req``, and the block lowers ``rp_ack``. The host raises ``rp_req`` again
only after it has seen ``rp_ack`` low. One access is in progress at a time.
``rp_ack`` falls only after ``rp_req`` is low and the lane's own acknowledge
has been seen low. ``rp_rdata`` changes only on the edge on which ``rp_ack``
rises, and to 0 on ``reg_rst_n``.

3.2 Address map
---------------

The 12-bit word address is decoded as shown in the following table. The
lane is ``rp_addr[11:10]``, and the rest is the address within the lane.

=============  ============================================================
Address        Target
=============  ============================================================
0x000-0x07F    partition registers (section 4), ``cfg_addr`` = addr[6:0]
0x080-0x0FF    the top's registers of the lane (section 5)
0x100-0x1FF    gain table, entry addr[7:1], half addr[0]
0x200-0x3FF    monitor SRAM, entry addr[8:1], half addr[0]
=============  ============================================================

An address that names no register reads 0, and a write to it has no effect.

3.3 SRAM words
--------------

Each 64-bit SRAM word takes two 32-bit accesses. The top keeps, for each
lane, one write holding register and one read holding register, shared by
both SRAMs of the lane.

* A write to half 0 stores ``rp_wdata`` in the write holding register. A
  write to half 1 writes the SRAM word {``rp_wdata``, holding register}.
* A read of half 0 reads the SRAM word, returns bits 31:0, and stores bits
  63:32 in the read holding register. A read of half 1 returns the read
  holding register and does not access the SRAM.

Software therefore writes half 0 then half 1 of an entry, and reads half 0
then half 1. The holding registers reset to 0 with the lane.

4. Partition Registers
======================

4.1 Register map
----------------

The partition's registers are listed in the following table. They are on
``lclk``, reset with the lane, and are reached through the ``cfg_`` port.

========  =============  ======  ==========================================================
Address   Name           Access  Fields
========  =============  ======  ==========================================================
0x00      CTRL           rw      [0] HOLD, [1] REACQ (write 1, reads 0), [2] COEF_COMMIT
                                 (write 1, reads 1 until done), [6:4] VAR_SHIFT (reset 3),
                                 [14:8] SCHED_END (reset 0x7F)
0x01      STATUS         ro      [6:0] step of the last snapshot, [8] coefficient commit
                                 pending
0x02      PHASE          ro      [19:0] phase state
0x03      FREQ           ro      [19:0] frequency state, sign-extended to 32 bits
0x04      BASE           ro      [15:0] baseline state, sign-extended
0x05      TAP            ro      [15:0] tap state, sign-extended
0x06-08   VAR_P, _B,     ro      [22:0] variance V of channels p, b, t
          _T
0x09-0B   VINIT_P, _B,   rw      [22:0] initial variance (reset 0x008000)
          _T
0x0C-0E   VFLOOR_P, _B,  rw      [22:0] reciprocal input floor (reset 0x000100)
          _T
0x0F      MON_CTRL       rw      [1:0] SRC, [7:4] DECIM (reset 0)
0x10      WINDOW         ro      [13:0] windows since reset, modulo 2^14
0x20-2F   COEF0[s]       rw      [15:0] c0 of segment s (shadow)
0x30-3F   COEF1[s]       rw      [11:0] c1 of segment s (shadow), sign-extended on read
0x40-4F   COEF2[s]       rw      [7:0] c2 of segment s (shadow)
========  =============  ======  ==========================================================

A read returns 0 in bits that the table does not name. The coefficient
addresses read the shadow set. The shadow and active sets both reset to the
values of ``model/recip_coef.py``.

A read returns the value that the register holds just before the edge at
which ``lane_regs`` accepts it. The registers that change without a write
change on the ``lclk`` edges given in the following table, where C and the
gain snapshot edge of window w are those of the specification, sections 4.6
and 4.8.

===========================  ====================================================================
Register                     Edge
===========================  ====================================================================
PHASE, FREQ, BASE, TAP       C+9, with the update of window w
VAR_P, VAR_B                 fourth edge after the gain snapshot edge of window w, with the
                             variance formed in window w
VAR_T                        sixth edge after the gain snapshot edge of window w
STATUS[6:0]                  gain snapshot edge of every window
STATUS[8], CTRL.COEF_COMMIT  rise on the edge that accepts the commit write, and fall at the gain
                             snapshot edge that commits
WINDOW                       reads w from the phase-0 edge of window w
===========================  ====================================================================

In window 0 and in a window whose variance restarts after a reacquire
(specification, section 4.7), VAR_P, VAR_B and VAR_T first take ``VINIT_c``
on the second edge after the gain snapshot edge.

4.2 cfg port
------------

The ``cfg_`` port is a synchronous four-phase handshake on ``lclk``. The top
raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable;
the partition performs the access, raises ``cfg_ack`` with ``cfg_rdata``
valid, and holds it until it sees ``cfg_req`` low. ``cfg_req`` falls only
after ``cfg_ack`` has risen. A write takes effect on the edge at which
``lane_regs`` accepts it, one edge after it sees ``cfg_req`` in its port
register.

4.3 Monitor words
-----------------

``MON_CTRL.SRC`` selects the word sent on the ``mon_`` port, as shown in the
following table. A word is sent for window w when w is a multiple of
2^DECIM.

=====  ================  =====================================================================
SRC    Word              mon_data
=====  ================  =====================================================================
0      none              ``mon_vld`` stays low
1      samples           [15:0] decisions and [63:16] errors of positions 0 to 7 of the word
                         that the port register holds after the phase-0 edge of window w
2      window sums       [17:0] Zp, [32:18] Zb, [49:33] Zt, [63:50] window number mod 2^14
3      states            [19:0] phase, [39:20] freq, [51:40] base[15:4], [63:52] tap[15:4],
                         after the update of window w
=====  ================  =====================================================================

5. The Top's Lane Registers
===========================

Each lane has the monitor capture registers listed in the following table,
on that lane's clock.

========  ============  ======  ==========================================================
Address   Name          Access  Fields
========  ============  ======  ==========================================================
0x080     MCAP_CTRL     rw      [0] ARM, [1] WRAP (reset 0)
0x081     MCAP_STATUS   ro      [7:0] next entry written, [8] full
========  ============  ======  ==========================================================

While ``ARM`` is 1, each monitor word is written to the monitor SRAM at the
next entry, which then advances by one. With ``WRAP`` at 1 the entry wraps
to 0 and ``full`` is set at the first wrap. Capture runs while ``ARM`` is 1
and either ``WRAP`` is 1 or ``full`` is 0. With ``WRAP`` at 0, capture stops
after entry 255 with ``MCAP_STATUS`` = 0x100. Setting ``WRAP`` to 0 after a
wrap stops capture with the next entry kept and ``full`` at 1, which shows
where the oldest word lies. A write that sets ``ARM`` from 0 to 1 clears the
entry and ``full``. A write of ``ARM`` = 1 while it is already 1 clears nothing.

6. Collisions and Resets
========================

The outcome of every case in which two requests meet on one address or
resource is given in the following table. Where the order is free, the
testbench accepts either outcome and checks that one of them happened.

==============================================  ==================================================
Case                                            Outcome
==============================================  ==================================================
Gain SRAM: partition read and register          The partition read is done first. The register
access in one cycle                             access is done in the next cycle in which the
                                                partition does not read.
Gain SRAM: register write to the entry that     Free order. The window uses the old or the new
the schedule reads                              word, never a mix of halves.
Monitor SRAM: capture write and register        The capture write is done first; the register
access in one cycle                             access waits one cycle.
Reacquire against a read already issued         Section 4.7 of the specification: step 0 applies
                                                from window n or n+1 by the accepting phase.
Coefficient write while the reciprocal runs     The write goes to the shadow set only. A commit
                                                copies the whole set at one snapshot edge, so no
                                                window uses a mix of old and new coefficients.
Lane reset during a register access to that     The access waits. After the reset the lane sees
lane                                            the request still high and performs it, so a
                                                write may be done twice and a read returns the
                                                value after reset. A write to half 1 may then
                                                find the holding register cleared.
Lane reset after the lane has acknowledged      The access completes with the data read before
                                                the reset. The lane's read-data register and its
                                                acknowledge flip-flop are not reset.
reg_rst_n during an access                      The request is dropped. The lane completes an
                                                access that it had already seen, or none. The
                                                block raises no ``rp_ack`` for an access whose
                                                ``rp_req`` fell. The address and data registers of
                                                the handshake are not reset, so the lane never
                                                sees them change while the request is high. The
                                                register port raises no request to a lane whose
                                                acknowledge is still high.
Access in the first cycle after a reset ends    Accepted and performed normally.
fab_rst_n at any time                           No effect on the neighbor's bus.
==============================================  ==================================================

A lane reset does not change the contents of that lane's SRAMs, except for
the access in progress. A lane reset does not affect the other lanes, the
register port or the neighbor's bus. While a lane is in reset its ``afe_``
outputs are 0 and its monitor capture stops.
