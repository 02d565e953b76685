ORXEQ interface specification
=============================

This document gives what is seen at the ports and registers of ``orxeq``, and
the outcome wherever two requests can meet on one address or resource. The
number formats and algorithms behind the results are in the ORXEQ specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_fast``
     - in
     - 1
     -
     - 1,125 MHz main clock; the 100 MHz test clock in shift mode
   * - ``rst_fast_n``
     - in
     - 1
     - async
     - reset of the clk_fast, clk_div2 and clk_div4 domains, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - 100 MHz register port clock, asynchronous to clk_fast
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of the clk_cfg domain, active low
   * - ``ref_tdata``
     - in
     - 32
     - clk_fast
     - reference sample (I in 15:0, Q in 31:16, two's complement)
   * - ``ref_tvalid``
     - in
     - 1
     - clk_fast
     - reference sample valid
   * - ``obs_tdata``
     - in
     - 32
     - clk_fast
     - observation sample, same layout
   * - ``obs_tvalid``
     - in
     - 1
     - clk_fast
     - observation sample valid
   * - ``eq_tdata``
     - out
     - 32
     - clk_fast
     - equalized sample, same layout
   * - ``eq_tvalid``
     - out
     - 1
     - clk_fast
     - equalized sample valid
   * - ``eq_tlast``
     - out
     - 1
     - clk_fast
     - last sample of a frame (sample 1,023)
   * - ``eq_tready``
     - in
     - 1
     - clk_fast
     - the metrics block takes the sample
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - register request
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - clk_cfg
     - word address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - read data, valid while ``cfg_ack`` is high
   * - ``cfg_irq``
     - out
     - 1
     - clk_cfg
     - interrupt, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in every test mode: clock gates open, clk_cfg replaced by clk_fast,
       synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - clk_scan on ``clk_fast``
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - clk_scan on ``clk_fast``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - clk_scan on ``clk_fast``
     - scan chain outputs (low until the chains are stitched)

Inputs are sampled on the rising edge of their clock. Every output is driven
from a register of its clock domain. The block has one parameter, ``MAC_LANES``
(1 to 3, default 2), the number of FIR lanes. In functional operation
``test_mode`` and ``scan_en`` are held low.

Streams
-------

The reference and observation inputs carry one sample per clk_fast cycle in
which TVALID is high. They have no TREADY. Samples that arrive while
``CAPTURE_BUSY`` is low are dropped and counted in ``DROP_COUNT``.
``CAPTURE_BUSY`` is high from arming to the end of the later window (or the
abort), and no sample of either stream is counted while it is high. Samples
taken during ``rst_fast_n`` and up to the fourth clk_fast edge after it rises
are dropped and not counted.

After ``START`` is accepted, capture is armed. The trigger is the first clk_fast
cycle in which both ``ref_tvalid`` and ``obs_tvalid`` are high. With t0 the
trigger cycle, the reference window holds the samples of cycles
t0 + ``REF_DELAY`` to t0 + ``REF_DELAY`` + 1,023, and the observation window
those of t0 + ``OBS_DELAY`` to t0 + ``OBS_DELAY`` + 1,023. A stream whose
TVALID is low in any cycle of its window aborts the estimate: ``CAPTURE_GAP`` is
set, ``ESTIMATE_BUSY`` falls, the active and shadow taps and the running state
of the FIR are unchanged, and no pass is started.

The equalized output follows AXI4-Stream rules. ``eq_tdata`` and ``eq_tlast``
are stable while ``eq_tvalid`` is high and ``eq_tready`` low. A frame is 1,024
samples, sample n being out[n] of the ORXEQ specification, and ends with
``eq_tlast``. With ``eq_tready`` held high, one sample leaves every
``ceil(32 / MAC_LANES)`` clk_fast cycles (16 with two lanes). Backpressure stalls
the FIR without changing any sample of the frame.

Register handshake
------------------

A transfer is a four-phase handshake on clk_cfg:

#. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable.
#. The block performs the access on clk_fast and raises ``cfg_ack``, with
   ``cfg_rdata`` valid for a read (0 for a write).
#. The master lowers ``cfg_req``. It keeps ``cfg_we``, ``cfg_addr`` and
   ``cfg_wdata`` stable until then.
#. The block lowers ``cfg_ack``. The next transfer can start in the following
   cycle.

``cfg_rdata`` is stable while ``cfg_ack`` is high. Cycle n of clk_cfg is the
one that follows its edge n. Outside resets, with ``cfg_req`` raised by the
master after edge 0, ``cfg_ack`` rises in cycle 4 at the earliest (first high
after edge 4) and in cycle 8 at the latest. It falls in the cycle after the one
in which ``cfg_req`` falls. The block never raises ``cfg_ack`` without
``cfg_req``.

The access has taken effect on clk_fast before ``cfg_ack`` rises, so the next
transfer sees its outcome. This includes the copy of a ``LOAD_TAPS`` accepted
while no pass runs.

Registers
---------

Addresses are word addresses. Unlisted addresses and the bits outside the
listed fields read 0 and ignore writes. Writes to unlisted addresses and to
``ID``, ``SCALE`` and ``CONFIG`` are ignored. Revisions 1 and 2 record each of
these writes in ``CMD_REJECTED``, and revision 0 leaves no trace of them (see
Revisions below).
"Static" registers can be written only while no estimate is running or pending
(``ESTIMATE_BUSY`` and ``START_PENDING`` low). A write to a static register,
to a tap, or a command at any other time is ignored and sets ``CMD_REJECTED``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F525845
     - block identifier
   * - 0x0001
     - ``CTRL``
     - WO, reads 0
     - 0
     - 0 ``START``, 1 ``FIR_START``, 2 ``LOAD_TAPS``
   * - 0x0002
     - ``STATUS``
     - RO and W1C
     - 0
     - see below
   * - 0x0003
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 14:8, one enable for each sticky bit of ``STATUS``
   * - 0x0004
     - ``DELAY``
     - RW static
     - 0
     - 7:0 ``REF_DELAY``, 23:16 ``OBS_DELAY``
   * - 0x0005
     - ``SEGMENTS``
     - RW static
     - 7
     - 2:0 number of Welch segments (0 is taken as 1; a read returns the
       value written, 0 included)
   * - 0x0006
     - ``WEIGHT``
     - RW static
     - 0x0010
     - 15:0 regularization weight w × 65,536
   * - 0x0007
     - ``FLOOR``
     - RW static
     - 0x0010
     - 15:0 prediction-error floor in autocorrelation LSBs
   * - 0x0008
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - 15:0 reference, 31:16 observation samples dropped (saturating)
   * - 0x0009
     - ``SCALE``
     - RO
     - 0
     - 4:0 ``sh_x``, 12:8 ``sh_p`` of the last completed estimate
   * - 0x000A
     - ``CONFIG``
     - RO
     - MAC_LANES + 16 × revision
     - 1:0 number of FIR lanes (``MAC_LANES``), 7:4 ``REVISION`` (0, 1 or 2)
   * - 0x0100 to 0x011F
     - ``TAP[k]``
     - RW
     - 0
     - read: active tap k, I in 15:0 and Q in 31:16, each sign-extended from
       14 bits; write: shadow tap k from bits 13:0 (I) and 29:16 (Q)

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - ``CAPTURE_BUSY``
     - level
     - capture is busy (from arming to the end of the later window or the
       abort)
   * - 1
     - ``ESTIMATE_BUSY``
     - level
     - an estimate is running (from arming to ``DONE`` or abort)
   * - 2
     - ``FIR_BUSY``
     - level
     - a pass is running
   * - 3
     - ``START_PENDING``
     - level
     - a ``START`` waits for the FIR to read its last capture word
   * - 4
     - ``LOAD_PENDING``
     - level
     - new taps wait for the frame boundary; the bit falls two clk_fast
       cycles after the handshake of the frame's last sample, once the copy is
       done
   * - 8
     - ``DONE``
     - sticky
     - an estimate finished and its taps were written
   * - 9
     - ``FRAME_DONE``
     - sticky
     - the last sample of a frame was taken
   * - 10
     - ``ORDER_LIMITED``
     - sticky
     - the recursion stopped below order 32
   * - 11
     - ``TAP_SAT``
     - sticky
     - a tap was clamped to 14 bits
   * - 12
     - ``CAPTURE_GAP``
     - sticky
     - TVALID was low inside a window and the estimate was aborted
   * - 13
     - ``CMD_REJECTED``
     - sticky
     - a command or write was ignored (in revision 0, not for writes to
       ``ID``, ``SCALE``, ``CONFIG`` or an unlisted address, and in revisions 0
       and 1, not for a ``CTRL`` write without a command bit)
   * - 14
     - ``START_DEFERRED``
     - sticky
     - a ``START`` was held behind a running pass
   * - 21:16
     - ``ORDER``
     - level
     - order reached by the last completed estimate (0 to 32)

Writing 1 to a sticky bit clears it. A sticky bit that is set and cleared in the
same cycle stays set. ``cfg_irq`` is high while any sticky bit and its enable
are both set, and follows a change within 4 clk_cfg cycles.

Commands
--------

A ``CTRL`` write with more than one command bit set is ignored and sets
``CMD_REJECTED``. A write with none of bits 2:0 set is ignored as well. Revision
2 sets ``CMD_REJECTED`` for it, and raises ``cfg_irq`` where that bit's enable is
set, in the same clk_fast cycle as for a write with several command bits.
Revisions 0 and 1 set no status bit for it. Bits 31:3 of a ``CTRL`` write are
ignored in every revision, so a write with only those bits set counts as a
write without a command bit.

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
     - Outcome
   * - ``START``
     - no estimate running or pending
     - If a pass is still reading the capture, ``START_PENDING`` and
       ``START_DEFERRED`` are set and capture is armed once the FIR has read its
       last capture word. Otherwise capture is armed at once. The estimate then
       runs to completion: ``DONE`` is set, ``ORDER``, ``ORDER_LIMITED``,
       ``TAP_SAT`` and ``SCALE`` are updated, the taps are loaded at the next
       frame boundary and a pass starts.
   * - ``FIR_START``
     - no estimate running or pending, no pass running, and the last capture
       completed without a gap
     - A pass starts, after any pending load.
   * - ``LOAD_TAPS``
     - no estimate running or pending
     - The shadow set is copied into the active set at the next frame boundary
       (in the clk_fast cycle after the handshake of the frame's last sample,
       taking the shadow set as it stands then; the new taps first apply to
       out[0] of the next pass),
       or at once if no pass is running.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``START`` while an estimate runs or is pending
     - ignored, ``CMD_REJECTED``
   * - ``START`` while a pass reads the capture
     - held until the pass has read its last capture word (``START_DEFERRED``);
       the pass finishes with its own samples and taps
   * - ``START`` while a pass is running but has read all its words
     - capture is armed at once; the pass finishes unchanged
   * - ``FIR_START`` or ``LOAD_TAPS`` while an estimate runs or is pending
     - ignored, ``CMD_REJECTED``
   * - ``FIR_START`` while a pass runs, including the clk_fast cycle of the
       frame's last handshake
     - ignored, ``CMD_REJECTED``. A ``FIR_START`` can be accepted from the next
       clk_fast cycle on.
   * - ``LOAD_TAPS`` while ``LOAD_PENDING`` is set
     - joins the pending load. One copy is made at the frame boundary, without
       ``CMD_REJECTED``.
   * - ``LOAD_TAPS`` accepted in the clk_fast cycle of the frame's last
       handshake
     - the copy is made at this boundary, as for a ``LOAD_TAPS`` accepted
       earlier in the frame
   * - Tap read while the solver writes taps
     - reads return the active set, which the solver never writes
   * - Tap read in the cycle of a copy to the active set
     - the order is free: the read returns tap k of the old or the new set,
       never a mix of the two
   * - Tap write while an estimate runs or is pending
     - ignored, ``CMD_REJECTED``
   * - Static register write while an estimate runs or is pending
     - ignored, ``CMD_REJECTED``
   * - Any read, or a write of ``IRQ_ENABLE``, ``STATUS`` or ``DROP_COUNT``,
       while an estimate runs or is pending
     - served as at any other time
   * - Estimate completes while a pass runs
     - ``LOAD_PENDING``; the copy and the new pass follow the frame's last
       sample
   * - Tap write while ``LOAD_PENDING`` is set
     - the write goes to the shadow set; it is in the copy if it is accepted
       by the clk_fast cycle of the frame's last handshake, and waits for the
       next ``LOAD_TAPS`` if it is accepted later
   * - Write of a sticky bit in the cycle it is set
     - the bit stays set
   * - Two ``STATUS`` events in one cycle
     - both are recorded
   * - ``DROP_COUNT`` write while a drop is counted
     - the count is 1 afterwards
   * - ``START`` within 7 clk_fast cycles after an estimate ends
     - held (``START_PENDING``) until the divided domains have seen the end,
       then handled as any ``START``
   * - ``START`` after an estimate has completed but before its pass has begun
       reading
     - held behind that pass like a ``START`` during a pass
   * - ``FIR_START`` after a capture aborted by a gap
     - ignored, ``CMD_REJECTED``, since the SRAMs hold parts of two captures
   * - ``FIR_START`` before any capture has completed since ``rst_fast_n``
     - ignored, ``CMD_REJECTED``
   * - Write to ``ID``, ``SCALE``, ``CONFIG`` or an unlisted address, at any
       time (an estimate running or pending included)
     - ignored. Revisions 1 and 2 set ``CMD_REJECTED``, revision 0 sets nothing.
       A read of these addresses never sets a status bit.
   * - Rejected write after a ``STATUS`` write that clears ``CMD_REJECTED``
     - The port serves one transfer at a time, so the clear has taken effect
       before the rejected write is performed, and the bit reads 1 after the
       second transfer. With its enable set, ``cfg_irq`` follows each change
       within 4 clk_cfg cycles. The order is free for whether it shows a low
       pulse between the two transfers: a master that starts the second
       transfer at once can see ``cfg_irq`` stay high.
   * - Rejected write in the clk_fast cycle of another ``STATUS`` event
       (``CAPTURE_GAP``, ``DONE``, ``FRAME_DONE``)
     - both bits are set

Resets
------

``rst_fast_n`` must be low for at least 8 clk_fast cycles, and ``rst_cfg_n`` for
at least 3 clk_cfg cycles. Each side leaves reset on the fourth edge of its
clock after its port rises. At power-up both resets must be applied, and
``rst_cfg_n`` must be low no later than ``rst_fast_n`` rises, so that the fast
side never takes the undefined request of a clk_cfg side not yet reset.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_fast_n`` alone, during an estimate or pass
     - Estimate and pass are aborted, ``eq_tvalid`` is low from the second
       clk_fast edge after ``rst_fast_n`` falls, every register of the map
       (``IRQ_ENABLE`` included) returns to its reset value, taps are zero.
       The clk_cfg side is not disturbed.
   * - ``rst_fast_n`` alone, during a register transfer
     - The handshake completes, and ``cfg_ack`` rises by cycle 8, or at the
       latest 5 clk_cfg cycles after ``rst_fast_n`` rises if that is later.
       The access takes effect before the reset, after it, or both. A read
       returns the register's value from before the reset or from after it,
       never another value.
   * - Transfer started during ``rst_fast_n`` or in the first cycle after it
     - ``cfg_ack`` rises only after the fast side has left reset, and for a
       transfer started during ``rst_fast_n`` at the latest 5 clk_cfg cycles
       after ``rst_fast_n`` rises. The access takes effect on the registers out
       of reset.
   * - ``rst_cfg_n`` alone, during a register transfer
     - ``cfg_ack`` falls within 2 clk_cfg cycles and the transfer is abandoned; its access may
       or may not have taken effect. Estimate and pass go on.
   * - Transfer started during ``rst_cfg_n`` or in the first cycle after it
     - The request is served once the clk_cfg side has left reset. With
       ``rst_cfg_n`` rising in clk_cfg cycle 0, ``cfg_ack`` rises by cycle 9 if
       the fast side is out of reset by then.
   * - Both resets together
     - Every register returns to its reset value.
   * - Stream samples taken during ``rst_fast_n`` and up to the fourth
       clk_fast edge after it rises
     - dropped, not counted
   * - Write to ``ID``, ``SCALE``, ``CONFIG`` or an unlisted address started
       during ``rst_fast_n``
     - served as any transfer started then. In revisions 1 and 2 it sets
       ``CMD_REJECTED`` on the registers out of reset, so the bit reads 1
       afterwards.
   * - Such a write abandoned by ``rst_cfg_n``
     - its access may or may not have taken effect, so ``CMD_REJECTED`` may or
       may not be set in revisions 1 and 2

Revisions
---------

Three revisions of the block exist. They have the same ports, timing and
register map, and differ only in the points of the table.

.. list-table::
   :header-rows: 1

   * - Revision
     - Build
     - ``CONFIG`` bits 7:4
     - Write to ``ID``, ``SCALE``, ``CONFIG`` or an unlisted address
     - ``CTRL`` write with none of bits 2:0 set
   * - 0
     - release 1.1 (``orxeq``)
     - 0
     - ignored, no status bit and no interrupt
     - ignored, no status bit and no interrupt
   * - 1
     - releases 1.2 (``orxeq_eco1``) and 1.4 (``orxeq_spare``)
     - 1
     - ignored, sets ``CMD_REJECTED`` and raises ``cfg_irq`` where its enable
       is set
     - ignored, no status bit and no interrupt
   * - 2
     - release 1.5 (``orxeq_eco2``)
     - 2
     - as revision 1
     - ignored, sets ``CMD_REJECTED`` and raises ``cfg_irq`` where its enable
       is set

In every revision a ``CTRL`` write with one command bit keeps its outcome,
``DROP_COUNT`` keeps its write-clear, reads have no side effects, and the
handshake's acknowledge timing is the same. Revision 2 is made in metal and via
layers only on release 1.4, whose spare cells and revision tie cells supply
every gate and constant it needs. Software tells the revisions apart by
``CONFIG`` bits 7:4.

The 1,200 MHz grade (``orxeq_1200``, release 1.3) is revision 1 with an output
register on the equalized stream. Its register map, commands and handshake are
revision 1's. On the stream output it differs in cycles only. The table holds
for every ``MAC_LANES`` value.

.. list-table::
   :header-rows: 1

   * - Case
     - Revision 1 at 1,125 MHz
     - 1,200 MHz grade
   * - Each sample's first cycle with ``eq_tvalid`` high
     - as computed
     - one clk_fast cycle later
   * - Samples held under backpressure
     - 4
     - 5
   * - Held samples after ``eq_tready`` rises
     - one a cycle
     - one every two cycles, ``eq_tvalid`` low for one cycle between them
   * - First sample of a pass that starts at a frame boundary
     - 71, 55 or 50 cycles after the frame's last handshake (one, two or
       three lanes)
     - 73, 57 or 52 cycles after it
   * - Interval with ``eq_tready`` held high
     - 32, 16 or 11 clk_fast cycles (one, two or three lanes)
     - 32, 16 or 11 clk_fast cycles
