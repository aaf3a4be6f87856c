.. ======================================================================
.. interface.rst : Oujda-BTR ports, protocols and registers
.. ======================================================================

=====================================
Oujda-BTR ports and registers
=====================================

1 Ports
=======

The block has 201 signal ports, listed below by interface. Budgets are the
external delays of the specification, measured from the mean clock arrival at
the block's registers, and apply in ``func`` mode. In ``shift`` mode every port
has 40 % of the 40 ns period.

====================  ====  =====  =========  =======  ===================================
Port                  Dir   Width  Clock      Edge     Function
====================  ====  =====  =========  =======  ===================================
``core_clk``          in    1                 west     core clock, 115 MHz
``core_rst_n``        in    1                 west     core reset, active low
``chn_valid``         in    1      core_clk   west     channelizer beat valid
``chn_ready``         out   1      core_clk   west     beat accepted when valid and ready
``chn_data``          in    32     core_clk   west     two samples (Section 3.1 of the plan)
``chn_tag``           in    6      core_clk   west     carrier and superframe tag
``chn_sob``           in    1      core_clk   west     first beat of a superframe
``chn_eob``           in    1      core_clk   west     last beat of a superframe
``sfc_count``         in    24     core_clk   west     sample count of the beat
``dmd_valid``         out   1      core_clk   east     demodulator beat valid
``dmd_ready``         in    1      core_clk   east     demodulator accepts the beat
``dmd_data``          out   32     core_clk   east     descriptor or sample
``dmd_sob``           out   1      core_clk   east     descriptor beat
``dmd_eob``           out   1      core_clk   east     last beat of a burst
``cfg_clk``           in    1                 south    register clock, 50 MHz
``cfg_rst_n``         in    1                 south    register reset, active low
``reg_req``           in    1      cfg_clk    south    request, four-phase
``reg_ack``           out   1      cfg_clk    south    acknowledge, four-phase
``reg_wr``            in    1      cfg_clk    south    1 for a write
``reg_addr``          in    8      cfg_clk    south    register address
``reg_wdata``         in    32     cfg_clk    south    write data
``reg_rdata``         out   32     cfg_clk    south    read data, valid while reg_ack is high
``scan_en``           in    1      both       south    scan shift enable
``scan_mode``         in    1      both       south    scan mode, bypasses reset synchronizers
``scan_in``           in    9      both       south    chain inputs (0 to 7 core, 8 cfg)
``scan_out``          out   9      both       south    chain outputs
====================  ====  =====  =========  =======  ===================================

The channelizer and sample-count budgets are 3.5 ns and 4.3 ns, the
demodulator budget 3.9 ns in and out, and the register port budget 11 ns in
and out.

2 Streams
=========

Both streams transfer a beat on each rising edge of ``core_clk`` at which
valid and ready are both high. The channelizer stream's ``sfc_count``,
``chn_tag``, ``chn_sob`` and ``chn_eob`` belong to the beat. ``chn_ready`` is
high whenever the core is out of reset, so ingest never stalls the
channelizer. It is low while the core is in reset, and no beat is taken then.
It falls when the core enters reset, two edges after ``core_rst_n`` falls, and
rises on the first edge after the core leaves reset, three edges after
``core_rst_n`` rises.

A superframe of one beat carries ``chn_sob`` and ``chn_eob`` on the same beat.
That beat restarts the carrier's time plan and then stops it, so the carrier's
later beats are not captured until its next ``chn_sob``.

The demodulator stream holds ``dmd_valid`` and the beat's data stable until
``dmd_ready`` takes it. A burst leaves as one descriptor beat (``dmd_sob`` =
1) and ``L`` sample beats, with ``dmd_eob`` on the last. An undetected burst is
one beat with both flags set. Bursts leave in the order in which their
windows completed. Back-pressure stalls the resampler, which holds its buffer
until the burst has left. Windows that open while no buffer is free are then
dropped and counted. ``dmd_valid`` is low while the core is in reset, and a
burst in progress at a core reset is lost.

3 Register port
===============

3.1 Handshake
-------------

The port is a four-phase handshake on ``cfg_clk``. The master raises
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. The block executes the access in the core
domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read, and holds
both until ``reg_req`` falls. It then lowers ``reg_ack``, and the master may
raise the next request once ``reg_ack`` is low. ``reg_ack`` rises within 12
cfg_clk cycles of ``reg_req`` rising, plus 16 core_clk cycles of table wait
(Section 3.4), and falls within 3 cfg_clk cycles of ``reg_req`` falling. For
the first request after a cfg reset the 12 cycles count from the later of
``reg_req`` and ``cfg_rst_n`` rising, and ``reg_ack`` can take up to 24
core_clk cycles more, in which an access cut short by the reset ends in the
core (Section 3.2). ``reg_rdata`` is 0 outside a read acknowledge.

3.2 Resets and the handshake
----------------------------

The outcome of a reset during a transfer is listed below. An access executed
twice leaves the same state as one, because no register has a side effect on
access. ``reg_ack`` is seen once it has risen at the port. A core reset whose
pin falls within 3 core_clk and 2 cfg_clk cycles before ``reg_ack`` rises can
give either the outcome before or the outcome after ``reg_ack`` is seen.

==================================  =========================================================
Case                                Outcome
==================================  =========================================================
core reset before the core has      The request waits. After the reset the access is executed
executed the access                 once.
core reset after execution, before  The access is executed again after the reset. A write to
``reg_ack`` is seen                 a register that the reset clears lands on the cleared
                                    register. Read data then come from the second execution.
core reset after ``reg_ack`` is     The transfer completes normally with the data already
seen                                captured.
cfg reset at any point              ``reg_ack`` falls and the transfer ends without a result.
                                    An access that had reached the core is executed once
                                    there. The first request after the reset is served
                                    normally, once the core side has returned to idle.
access in the first cycle after     Served normally. After a cfg reset it is taken once the
either reset ends                   core side is idle, as above. After a core reset it is
                                    executed as soon as the core leaves reset.
==================================  =========================================================

3.3 Registers
-------------

Addresses are word addresses. Reads of unlisted addresses return 0 and
writes to them are ignored. The registers are listed below.

=======  ============  ======  ===============  ==========================================
Addr     Name          Access  Core reset       Bits
=======  ============  ======  ===============  ==========================================
0x00     ``ID``        R       0x42545231       block identifier
0x01     ``CTRL``      RW      0                [0] ``ENABLE``: window trackers run
0x02     ``STATUS``    R       0                [5:0] buffer not free, [8] correlator busy,
                                                [9] resampler busy
0x03     ``REV``       R       0x00000001       ``btr_mo`` only: revision of the database,
                                                writes are ignored
0x04     ``THRESH0``   RW      0x80             [7:0] normalized threshold T of carrier 0
0x05     ``THRESH1``   RW      0x80             carrier 1
0x06     ``THRESH2``   RW      0x80             carrier 2
0x07     ``THRESH3``   RW      0x80             carrier 3
0x08     ``EMIN``      RW      0x000001         [23:0] minimum window energy
0x0C     ``DROPS``     RW      0                [15:0] windows dropped or abandoned,
                                                stops at 0xFFFF; a write loads the value
0x0D     ``BURSTS``    RW      0                [15:0] descriptors sent, wraps; a write
                                                loads the value; in ``btr_mo`` detected
                                                bursts only
0x0E     ``MISSES``    RW      0                ``btr_fe`` and ``btr_mo``: undetected
                                                bursts of carrier 0 in [7:0] to carrier 3
                                                in [31:24], each count stops at 0xFF; a
                                                write loads all four
0x10     ``TADDR``     RW      not reset        [10:9] table: 0 time plan, 1 unique words,
                                                2 coefficients, 3 none; [8:0] word address
0x11     ``TDATA``     RW      (table)          write: table word, see below; read: low
                                                32 bits of the table word
0x12     ``TSTAGE``    RW      not reset        [31:0] coefficient bits [63:32] for the
                                                next ``TDATA`` write
0x13     ``TDATA_HI``  R       (table)          bits [63:32] of the coefficient word
=======  ============  ======  ===============  ==========================================

A counter event and a register write to the same counter in one cycle give
the written value. Unused bits read as 0.

``STATUS`` shows each bit as it is in the cycle in which the read executes in
the core. Bit ``b`` of [5:0] follows buffer ``b`` one core_clk cycle late: it
is set from the cycle after the buffer is allocated to a window until one
cycle after the buffer is freed, by the last beat of its burst leaving or by
an abandon of its window. After a burst's last beat it therefore clears a
cycle after bit 9. Bit 8 is set from the start of a burst's first pass until
its last pass has ended and its peak result has been found, and bit 9 from
the resampler taking a burst until its last beat has left.

The counters take their events from the descriptor beats of the
demodulator stream (``dmd_valid`` and ``dmd_ready`` high with ``dmd_sob``
set). A beat with ``dmd_eob`` clear is a detected burst's descriptor, and a
beat with ``dmd_eob`` also set is an undetected burst's only beat. A count
rises at the rising edge of core_clk that follows the one at which the
beat is taken, so a read executed in the core from that edge on sees it. Dropped and abandoned windows count in ``DROPS`` alone. Which beats
each counter takes depends on the level, as listed below.

=====================================  ===========================  ==========================
Level                                  ``BURSTS``                   ``MISSES``
=====================================  ===========================  ==========================
``btr``, ``btr_eco``, ``btr_150``,     every descriptor beat        not present (0x0E reads 0)
``btr_lp``
``btr_fe``                             every descriptor beat        undetected bursts' beats
``btr_mo``                             detected bursts' beats only  undetected bursts' beats
=====================================  ===========================  ==========================

A count of ``MISSES`` rises by one for an undetected burst whose descriptor
carries that carrier in bits [31:30]. In ``btr_mo``, while no counter
saturates, wraps or is written, ``BURSTS`` plus the four counts of
``MISSES`` equals the number of descriptors sent.

``MISSES`` is listed for ``btr_fe`` and ``btr_mo``, and ``REV`` for
``btr_mo`` alone. In the other levels their addresses are unlisted, so they
read 0 and ignore writes, and software takes a ``REV`` of 0 as revision 0.

3.4 Table access
----------------

A write to ``TDATA`` writes the table word at ``TADDR``: the time plan takes
all 32 bits, the unique-word SRAM bits [15:0], and the coefficient SRAM
``{TSTAGE, TDATA}``, 64 bits in one SRAM write. A read of ``TDATA`` or
``TDATA_HI`` reads the word at ``TADDR``. ``TDATA_HI`` reads 0 unless ``TADDR``
selects the coefficients. Addresses beyond a table's size wrap within it. With
table 3 a ``TDATA`` access does nothing and reads 0.

Each table SRAM is shared with its functional reader: ingest's trackers on the
time plan, the reference prefetch on the unique words, and the resampler on
the coefficients. The functional reader has priority, and a register access
waits for a cycle in which the SRAM is free, at most 16 core_clk cycles. On
the time plan, a register access that has waited 8 cycles takes the SRAM in
the next cycle, and the tracker's fetch waits one cycle instead.
A functional read of a word that a register write changes in the same period
returns either the old or the new word, whole, and the order is free. A time
plan entry is two words, so an entry is changed safely only while its
carrier's tracker is idle (``CTRL.ENABLE`` = 0 or the entry is not the next
one); a unique word or coefficient phase only while no burst that uses it is
queued or in flight. A burst whose coefficient phase is written while it is
queued or in flight takes, whole, one of the words that the phase held from
the completion of its window to its descriptor.

A burst takes its carrier's ``THRESH`` once, at the start of its first pass,
and judges each lag against ``EMIN`` as that lag's result is read out. An
``EMIN`` write during a burst's correlation can therefore apply the old value
to some of its lags and the new value to the rest.

4 Scan
======

In ``shift`` mode (``scan_mode`` = 1, ``scan_en`` = 1, both clocks at
40 ns), ``scan_in[i]`` shifts through chain ``i`` to ``scan_out[i]`` one bit
per rising edge of the chain's clock. Chains 0 to 7 are on ``core_clk`` and
chain 8 on ``cfg_clk``. The chain lengths and order are written by the flow
with each netlist. In ``btr_fe`` the description is traced from the final
netlist, and chain 1 holds the 33 flops of ``MISSES`` and its event.
``btr_mo`` keeps ``btr_fe``'s chains and their description. In ``func``
mode the scan ports have no effect, and ``scan_out`` follows the last flop
of each chain.
