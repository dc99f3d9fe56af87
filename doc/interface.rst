.. ============================================================================
.. interface.rst  Wetherby-EQ ports, registers and behaviour
.. ============================================================================

=====================================
Wetherby-EQ Interface Specification
=====================================

1. Overview
===========

Wetherby-EQ takes bursts of samples from the receiver front end on a
valid/ready stream, and gives soft bits to the channel decoder on a second
valid/ready stream. Both streams run on ``core_clk``. An AHB-Lite slave on
``hclk`` holds the training tables, thresholds, counters and status. The
function is specified in the Wetherby-EQ Block Specification.

2. Ports
========

The ports are listed by interface in the table below. Directions are seen
from the block.

=====================  ====  =====  ========  ==========================================
Port                   Dir   Width  Clock     Function
=====================  ====  =====  ========  ==========================================
``core_clk``           in    1                core clock
``core_rst_n``         in    1      async     core reset, active low
``hclk``               in    1                AHB-Lite clock
``hresetn``            in    1      hclk      AHB-Lite reset, active low, released
                                              synchronously to ``hclk``
``smp_valid``          in    1      core_clk  sample beat valid
``smp_ready``          out   1      core_clk  sample beat accepted
``smp_data``           in    48     core_clk  sample word (Block Specification, section 3)
``smp_sob``            in    1      core_clk  first beat of a burst
``smp_timeslot``       in    3      core_clk  timeslot, read with ``smp_sob``
``smp_tsc``            in    3      core_clk  training code, read with ``smp_sob``
``smp_carrier``        in    7      core_clk  carrier, read with ``smp_sob``
``soft_valid``         out   1      core_clk  soft word valid
``soft_ready``         in    1      core_clk  soft word accepted
``soft_data``          out   32     core_clk  soft word
``soft_mod``           out   2      core_clk  detected modulation code
``soft_sob``           out   1      core_clk  first word of a burst
``soft_eob``           out   1      core_clk  last word of a burst
``soft_timeslot``      out   3      core_clk  timeslot of the burst
``soft_carrier``       out   7      core_clk  carrier of the burst
``soft_lowq``          out   1      core_clk  low-quality flag of the burst
``ahb_hsel``           in    1      hclk      slave select
``ahb_haddr``          in    12     hclk      byte address
``ahb_htrans``         in    2      hclk      transfer type
``ahb_hwrite``         in    1      hclk      write
``ahb_hsize``          in    3      hclk      transfer size
``ahb_hburst``         in    3      hclk      burst type (not used)
``ahb_hprot``          in    4      hclk      protection (not used)
``ahb_hwdata``         in    32     hclk      write data
``ahb_hready``         in    1      hclk      previous transfer complete
``ahb_hrdata``         out   32     hclk      read data
``ahb_hreadyout``      out   1      hclk      transfer complete
``ahb_hresp``          out   1      hclk      ERROR response
``ahb_irq``            out   1      hclk      interrupt, active high level
``scan_en``            in    1      both      scan shift enable
``test_mode``          in    1      both      test mode: clock gates open, reset bypass
``scan_in``            in    8      both      scan chain inputs
``scan_out``           out   8      both      scan chain outputs
=====================  ====  =====  ========  ==========================================

``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored: every beat of a
burst is handled as a single transfer. In functional mode ``scan_en`` and
``test_mode`` are held low.

3. Sample input
===============

A beat is transferred in a cycle where ``smp_valid`` and ``smp_ready`` are
both high. A burst is 156 beats, the first marked by ``smp_sob``, which also
carries the header on ``smp_timeslot``, ``smp_tsc`` and ``smp_carrier``. The
front end may lower ``smp_valid`` in any cycle, also while a beat waits for
``smp_ready``.

``smp_ready`` is high when the intake is filling a burst, or when it is idle,
``CTRL.ENABLE`` is set and a burst slot is free. It is low during a core
reset and after it until the edge given in section 6.3. Clearing
``CTRL.ENABLE`` stops the intake only between bursts, so a burst in progress
always completes. A short burst that arrives while
``CTRL.ENABLE`` is clear still restarts in its slot, since the intake is
filling. Long and headerless beats are discarded only while a slot is free
and ``CTRL.ENABLE`` is set; otherwise ``smp_ready`` stays low and the front
end waits.

Framing errors are handled as follows.

==============================  =============================================================
Case                            Outcome
==============================  =============================================================
short burst                     ``smp_sob`` arrives before beat 156: the partial burst is
                                discarded, ``SHORT_COUNT`` increments, and the new beat starts
                                a new burst
long burst                      beats without ``smp_sob`` after a complete burst are accepted
                                and discarded; ``LONG_COUNT`` increments once for the run
headerless beats                beats without ``smp_sob`` after reset, before the first
                                ``smp_sob``, are accepted and discarded; ``HEADERLESS_COUNT``
                                increments once for the run
==============================  =============================================================

A run ends only at the next accepted ``smp_sob`` or at a core reset.

4. Soft output
==============

A word is transferred in a cycle where ``soft_valid`` and ``soft_ready`` are
both high. Each burst gives 116 words, symbols 3 to 60 and 87 to 144 in order,
the first with ``soft_sob`` and the last with ``soft_eob``. ``soft_mod``,
``soft_timeslot``, ``soft_carrier`` and ``soft_lowq`` hold the burst's values
on every word. All ``soft_*`` outputs are stable while ``soft_valid`` is high
and ``soft_ready`` is low. Bursts leave in the order in which their detection
started, which is the order in which they arrived.

Throughput is one burst every 800 core cycles or better in steady state, with
``soft_ready`` held high. A burst's last soft word leaves at most 2,000 cycles
after its last sample beat is accepted, when the block was idle and
``soft_ready`` is held high.

5. Registers
============

The registers are read and written over AHB-Lite as 32-bit words. Every
register lives in the ``core_clk`` domain except ``STATUS.CORE_RESET``.

=======  =====================  ====  ============  ================================================
Offset   Name                   Type  Reset         Contents
=======  =====================  ====  ============  ================================================
0x000    ``ID``                 RO    0x5745_5131   block identifier
0x004    ``CTRL``               RW    0x0000_0001   [0] ENABLE: intake accepts new bursts
0x008    ``STATUS``             W1C   0x0000_0000   [0] BUSY: a burst is in the block, from its
                                                    first beat until its last soft word is
                                                    accepted; beats of long and headerless runs
                                                    do not set it. [31] CORE_RESET, see section
                                                    6.3. A write is answered OKAY; 1 in bit 31
                                                    clears CORE_RESET, and the other bits ignore
                                                    writes
0x00C    ``IRQ_STATUS``         W1C   0x0000_0000   [0] BURST_SENT, [1] FRAMING_ERROR
0x010    ``IRQ_ENABLE``         RW    0x0000_0000   enables of ``IRQ_STATUS`` bits
0x014    ``LOWQ_THRESH``        RW    0xFFFF_FFFF   energy threshold of the low-quality flag
0x018    ``MARGIN_THRESH``      RW    0x0000_0000   energy margin threshold of the low-quality flag
0x01C    ``LAST_RESULT``        RO    0x0000_0000   last detection: [1:0] modulation, [2] low quality,
                                                    [7:5] timeslot, [14:8] carrier
0x020    ``BURST_COUNT``        RO    0x0000_0000   bursts sent, wraps
0x024    ``SHORT_COUNT``        RO    0x0000_0000   short bursts, saturates at 0xFFFF_FFFF
0x028    ``LONG_COUNT``         RO    0x0000_0000   long bursts, saturates
0x02C    ``HEADERLESS_COUNT``   RO    0x0000_0000   headerless runs, saturates
0x040    ``MAP0`` .. ``MAP3``   RW    0x00C0_0040   symbol maps of hypotheses 0 to 3, at 0x040 + 4*m:
                                                    [7:0] p0 I, [15:8] p0 Q, [23:16] p1 I, [31:24] p1 Q
0x100    ``TSEQ``               RW    see below     training sequences, 32 words at 0x100 + 4*(4*tsc + m),
                                                    [25:0] bit i is training symbol i
=======  =====================  ====  ============  ================================================

The reset value of ``TSEQ`` entry (tsc, m) is the GSM normal-burst training
sequence of code ``tsc``, for every ``m``. The map reset value places p0 at
(64, 0) and p1 at (-64, 0). Bits of a register that the table does not name
read as zero and ignore writes.

``IRQ_STATUS.BURST_SENT`` is set when a burst's last soft word is accepted,
and ``FRAMING_ERROR`` on any short, long or headerless event. A register
shows a port event at most two ``core_clk`` cycles after the edge that accepts
the beat or word. ``ahb_irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set, delayed by one ``core_clk`` register and a
two-flop synchronizer into ``hclk``.

A table or threshold write applies from the first burst whose detection starts
after the write completes, and never changes a burst in flight. Detection
copies the training sequences of the burst's code, all maps and both
thresholds when it starts. Into an idle detector, detection starts at the
third ``core_clk`` edge after the edge that accepts the burst's last beat.

6. AHB-Lite access
==================

6.1 Transfers
-------------

The slave accepts NONSEQ and SEQ transfers of size word (``ahb_hsize`` = 2)
to a word-aligned address. Every accepted transfer is carried to the
``core_clk`` domain over a four-phase request and acknowledge handshake, and
``ahb_hreadyout`` is held low for its data phase until the handshake returns.
Outside a core reset a transfer holds at most 9 wait states at the rated
clocks. IDLE and BUSY transfers get a zero-wait OKAY response.

The slave answers with the two-cycle ERROR response in these cases.

=================================================  ========================================
Case                                               Outcome
=================================================  ========================================
size other than word, or an unaligned address      ERROR, nothing written
offset that no register uses                       ERROR, nothing written
write to a read-only register                      ERROR, nothing written
core in reset, or its reset flag still set         ERROR, nothing written or read
=================================================  ========================================

6.2 Ordering
------------

Transfers complete in order, one at a time. A register write completes
before the next transfer starts, so a read after a write returns the new
value. The effect of a write on the burst stream is defined in section 5.

6.3 Resets
----------

The two resets act independently.

``hresetn`` resets the ``hclk`` half of the slave. It is released
synchronously to ``hclk``, and a transfer in the first cycle after its release
is accepted. ``hresetn`` also resets the ``core_clk`` half of the bridge
through a two-register synchronizer on ``core_clk``, so that half enters reset
at the second or third ``core_clk`` edge after ``hresetn`` falls, and leaves it
at the second or third edge after ``hresetn`` rises. A transfer in flight when
``hresetn`` is asserted is abandoned. A register write whose strobe the core
half raised before the edge that resets it completes whole, and any other is
lost. No transfer is accepted while ``hresetn`` is low, and a transfer whose
address phase the master still holds on the pins after ``hresetn`` falls is
not accepted and changes no register. A request still inside the core half's synchronizer when that half
enters reset is dropped rather than executed after the release. After
release, the slave starts no access until the core half has left reset and
seen the request low, so no access is executed twice.

``core_rst_n`` resets the whole ``core_clk`` domain: registers return to their
reset values, bursts in flight are lost, ``smp_ready`` and ``soft_valid`` go
low at once. The ``hclk`` domain sees the reset through two synchronizers in
series, so its reset flag is set within three ``hclk`` cycles of the fall of
``core_rst_n``, however short the pulse, and is cleared at most five ``hclk``
cycles after it rises. While the flag is set, every transfer, including one
waiting for its handshake, receives ERROR. A transfer that is waiting when
``core_rst_n`` falls ends in one of two ways, and the order is decided by
the synchronizers: OKAY when the core half had already executed it, with
the read data from before the reset, or ERROR when the flag arrives first.
A transfer that starts while ``core_rst_n`` is low but before the flag is
set waits until the flag ends it with ERROR. After a core reset the core half
executes nothing until the flag has been set and cleared again, so a transfer
answered ERROR leaves nothing written after the reset. The rising edge of the
flag sets ``STATUS.CORE_RESET``. A core reset whose flag is set at any time
while ``hresetn`` is low leaves ``STATUS.CORE_RESET`` at 0. The flag's
synchronizers have no reset, so ``hclk`` must run for at least two cycles
while ``hresetn`` is low, and both clocks must run for the core half to leave
a core reset. The core half starts no access until the ``hclk`` half's request
reads low, so a request that was pending during the reset is never executed.

``smp_ready`` is low until the third ``core_clk`` edge after ``core_rst_n``
rises, and can rise after that edge. ``soft_valid`` stays low until a burst
has been processed.
