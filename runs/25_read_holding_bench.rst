.. ======================================================================
.. 25_read_holding_bench.rst    read holding register's reset checked
.. ======================================================================

=====================================================
Run 25: Reset of the Read Holding Register
=====================================================

The interface document, section 3.3, gives each lane a read holding
register that a read of half 0 loads with bits 63:32 of the SRAM word and
that a read of half 1 returns, and resets it to 0 with the lane. No test
read half 1 after a reset without a read of half 0 first, so the lane
reset of the register could be lost unseen. This run adds that check to
the second bench of the top and a fault that shows it. It is a run of the
benches and of the test command alone, with no layout or sign-off run,
because no RTL, constraint or flow file changed.

1. The gap
==========

In a clone of e4065ed, the lane reset of ``read_hold`` in
``rtl/top/lane_bridge.sv`` (line 257) was replaced by an empty statement,
the change that ``tests/faults/read_hold_reset.patch`` now makes. Both
benches passed with it::

   PASS  bench        21 of 21 items passed, 49 s
   PASS cdr_quad_hold_tb +seed=1 +verilator+rand+reset+2 +verilator+seed+7

The first line is ``signoff run signoff/cdr_quad.toml --only bench``, the
second ``make bench-extra`` on the bench of e4065ed, which checks the
write holding register only.

2. The checks
=============

On each lane the second bench now reads half 1 alone as the lane's first
access after the power-on reset, and again after a lane reset that
follows a read of a word whose upper half is not 0. Both reads must
return 0. The write holding register's checks stay, and the lane reset
now follows the read of a full word on both SRAMs, so each reset is
checked for both registers. The holding registers are shared by the two
SRAMs of a lane, so the power-on case can be shown once a lane and run.
The bench therefore has three runs: the second takes the monitor SRAM
first, the first and the third the gain table.

The first run's random start hides the read fault at power-on on lane 2.
A scratch copy of the bench that printed lane 2's bridge registers (not
committed) showed the bridge starting in its read state, so the first
lane clock edge, before the synchronized lane reset arrives, loads 0 from
the SRAM's output into the read holding register::

   DBG t=0 rh2=efa33f9f st2=4 rst2=1
   DBG t=913 rh2=00000000 st2=0 rst2=1
   DBG t=1817 rh2=00000000 st2=0 rst2=0

The third run repeats the first from another random start
(``+verilator+seed+9``), on which the fault shows on all four lanes.

3. Results
==========

``make bench-extra`` was run on the unchanged RTL and with each fault
planted by hand. Each run makes 32 checks, 12 reads of half 1 alone and
20 reads of whole words. The following table gives the failed checks of
each run.

=========================  ============  ============  ============
RTL                        Run 1         Run 2         Run 3
=========================  ============  ============  ============
unchanged                  0 (PASS)      0 (PASS)      0 (PASS)
read holding reset lost    11            12            12
write holding reset lost   12            12            12
=========================  ============  ============  ============

With the read fault, the failed checks are the reads of half 1 alone:
four after a power-on reset in each run but the first, which has three,
and eight after a lane reset. The reads of whole words pass, because each
reads half 0 first. With the write fault, the failed checks are the words
read back after a write of half 1 alone, four after power-on and eight
after a lane reset. The first lines of the read fault's first run::

   BENCH FAIL 166.310 ns lane 0 gain entry 71 half 1 read alone since power-on: 4d43990f, expected 0
   BENCH FAIL 906.310 ns lane 0 gain entry 71 half 1 read alone after a read of half 0 with half 1 dc0d9df4, and a lane reset: dc0d9df4, expected 0

The faults check plants both patches in a copy of the project and runs
``make bench-extra`` in it (``make check-faults``)::

   PASS  faults       2 of 2 items passed, 45 s

with the items write_hold_reset ("the command exited with 2 and printed
'FAIL cdr_quad_hold_tb'") and read_hold_reset ("printed 'half 1 read
alone'"). Each run of the bench simulates 7.3 us in about 0.2 s of CPU.

4. Not run
==========

No layout, sign-off or release run was made. A release run judges the
faults check with both faults, and its bench, coverage and mutants
checks read the first bench alone, which this run does not change. The
figures of runs 23 and 24 stand.
