Hawfinch-CSI interface
======================

This is what you see at the ports and registers of ``hawfinch_csi``. Every
rule that a testbench needs is given here once. The arithmetic behind the
report fields is in the specification (doc/plan.rst).

Clocks and resets
-----------------

=========  =========  ========  ==============================================
port       SDC clock  period    notes
=========  =========  ========  ==============================================
clk        core_clk   941 ps    every unit but the AXI4-Lite slave
aclk       axi_clk    1,882 ps  clk divided by two outside the block, rising edges aligned
=========  =========  ========  ==============================================

Both resets are synchronous, active low, and registered at the pin.

==========  =====  ==================  =======================================
reset       clock  minimum length      clears
==========  =====  ==================  =======================================
rst_n       clk    2 clk cycles        every core register: the flags of both
                                       sets, the set selection (set A
                                       accumulates), a running report, the
                                       status events, the report counter and
                                       the core copies of the configuration
                                       (to the registers' reset values)
aresetn     aclk   2 aclk cycles       the AXI4-Lite slave and every
                                       register that software writes (the
                                       ``STATUS`` events and
                                       ``REPORT_COUNT`` are core registers
                                       and keep their values)
==========  =====  ==================  =======================================

A reset of one clock domain alone leaves the other running:

- ``rst_n`` alone. The configuration registers keep their values. A report in
  progress is abandoned: ``rpt_valid`` falls in the cycle after ``rst_n`` is
  sampled low and the words already sent are not completed by ``rpt_last``.
  All accumulated data becomes unused, because every flag is cleared. A read
  of ``STATUS`` or ``REPORT_COUNT`` returns the reset values (0x00000200 and
  0) when the edge after its address handshake is two or more core edges
  after the edge at which ``rst_n`` is first sampled low, and the values
  before the reset otherwise.
- ``aresetn`` alone. Every software register returns to its reset value. The
  core keeps accumulating and a running report finishes with the
  configuration it copied at its start. A beat that starts an occasion
  during the reset copies the reset value of ``AVG_K``. The ``STATUS``
  events and ``REPORT_COUNT`` are core registers and keep their values. A
  write accepted at the edge at which ``aresetn`` is first sampled low is
  discarded, and one accepted earlier takes effect. A response that has not
  been taken is lost.

No port accepts a transfer while the logic behind it is in reset:

=============================  ==================================================
port                           during its domain's reset
=============================  ==================================================
ce_ready                       low from the cycle after ``rst_n`` is sampled low,
                               until the second cycle after ``rst_n`` is high
rpt_valid, rpt_last            low, with the same timing
s_axi_awready, s_axi_wready,   low from the cycle after ``aresetn`` is sampled
s_axi_arready                  low, until the second aclk cycle after it is high
s_axi_bvalid, s_axi_rvalid     low, with the same timing
=============================  ==================================================

An access in the first cycle after a reset ends is held by its valid signal
and is accepted once the ready rises.

Ports
-----

=================  ===  ========  ============================================
port               dir  width     meaning
=================  ===  ========  ============================================
clk                in   1         core clock
aclk               in   1         AXI4-Lite clock
rst_n              in   1         core reset
aresetn            in   1         AXI4-Lite reset
ce_valid           in   1         a channel-estimate beat is offered
ce_ready           out  1         the beat is taken when both are high
ce_data            in   256       port p at [32p+31:32p], I in the upper half
ce_carrier         in   1         carrier 0 or 1
ce_subband         in   4         subband 0 to 12
ce_last            in   1         last beat of an occasion
ce_ref             in   1         with ``ce_last``: the CSI reference beat
rpt_valid          out  1         a report word is offered
rpt_ready          in   1         the word is taken when both are high
rpt_data           out  32        report word
rpt_last           out  1         last word of a report
s_axi_awvalid      in   1         write address
s_axi_awready      out  1
s_axi_awaddr       in   12        byte address, bits [1:0] ignored
s_axi_wvalid       in   1         write data
s_axi_wready       out  1
s_axi_wdata        in   32
s_axi_wstrb        in   4         byte enables
s_axi_bvalid       out  1         write response, always OKAY
s_axi_bready       in   1
s_axi_bresp        out  2
s_axi_arvalid      in   1         read address
s_axi_arready      out  1
s_axi_araddr       in   12
s_axi_rvalid       out  1         read data, always OKAY
s_axi_rready       in   1
s_axi_rdata        out  32
s_axi_rresp        out  2
scan_en            in   1         scan shift enable, low in functional mode
scan_in            in   8         scan chain inputs
scan_out           out  8         scan chain outputs
=================  ===  ========  ============================================

Channel-estimate stream
-----------------------

One beat is one receive antenna of one resource block: eight ports of 16-bit
I and Q. The beats of a subband are contiguous, both receive antennas of a
resource block together, so a complete subband is 16 beats (subband 12: 8).
An occasion is the run of beats up to and including a beat with ``ce_last``.

- ``ce_ready`` is high at most one cycle in 18 while beats arrive: the
  accumulator takes one beat every 18 cycles.
- A beat with ``ce_subband`` above 12 is dropped, and sets ``SIDEBAND_ERR``.
  It has no other effect on the data, even with ``ce_last`` or ``ce_ref``,
  and it does not end or start a run or an occasion. It still takes an
  18-cycle beat slot.
- A beat with ``ce_ref`` and without ``ce_last`` is folded as an ordinary beat
  and sets ``SIDEBAND_ERR``; it does not swap.
- A beat with ``ce_ref`` and ``ce_last`` is the reference beat. After its own
  read-modify-writes the sets swap, and a report starts on the snapshot, 24
  or 25 cycles after the beat is taken. ``ce_ready`` stays low until the swap.
  When a report is still running, ``ce_ready`` stays low after the reference
  beat until the running report's last word has been taken. The new report
  starts 3 cycles after that last word is taken, or 24 or 25 cycles after the
  reference beat is taken if that is later.
- Back-pressure on the report stream stalls the report, and so delays the
  release of ``ce_ready`` after a further reference beat. It never stalls
  accumulation otherwise.

Covariance store
~~~~~~~~~~~~~~~~

The beats are averaged in eight 256x64 SRAM banks, two sets of four, which no
port or register reads directly. Their contents are unknown after power-up and
are used only for subbands whose flag is set. From release 1.3 each bank's
macro is clocked only in the cycles that access it (the specification,
section SRAM clock gates). Between accesses its read data therefore holds the
last word read instead of turning unknown, and nothing reads the data then.
No port, cycle count or stored value changes, so everything that this
document specifies holds for release 1.3 as for release 1.2.

Report stream
-------------

A report is 16 words: carrier 0's eight, then carrier 1's. ``rpt_last`` is
high on word 15. ``rpt_data`` and ``rpt_last`` hold while ``rpt_valid`` is high
and ``rpt_ready`` low.

Header word (words 0 and 8):

=======  ==============================================================
bits     field
=======  ==============================================================
31       carrier
30       HAS_DATA: at least one subband of the carrier is flagged
29       NO_CANDIDATE: the masks allowed no rank and W1 pair
28       rank minus one
27:24    i1 (W1)
23:20    wideband CQI
19:16    number of flagged subbands, 0 to 13
15:0     report sequence number: ``REPORT_COUNT`` at the report's start
=======  ==============================================================

Subband words (words 1 to 7 and 9 to 15): word w carries subband 2w - 2 in
[15:0] and subband 2w - 1 in [31:16] (w counted within the carrier); the upper
half of the last word, subband 13, is zero. A subband field is:

=======  ==============================================================
bits     field
=======  ==============================================================
15       the subband is flagged
14:12    zero
11:8     i2 (W2)
7:4      zero
3:0      subband CQI
=======  ==============================================================

An unflagged subband's field is zero. A carrier with no flagged subband
reports rank 1, i1 0 and wideband CQI 0; when the masks allow no rank and W1
pair, the carrier reports rank 1, i1 0 and ``NO_CANDIDATE``, with pass 2 run
on rank 1 and group 0.

Registers
---------

Byte addresses on 12 bits. Unlisted addresses read as zero and ignore writes.
Bits outside a register's listed fields read as zero and ignore writes.
Every response is OKAY. ``s_axi_wstrb`` enables bytes.

=======  ==============  ====  ===========  =====================================
address  name            type  reset        fields
=======  ==============  ====  ===========  =====================================
0x000    ID              RO    0x48435349
0x004    CTRL            RW    0x00000002   [2:0] AVG_K, [8] CFG_HOLD
0x008    STATUS          mix   0x00000200   see below
0x00C    REPORT_COUNT    RO    0x00000000   [15:0] reports completed
0x010    RANK_MASK       RW    0x00000003   [0] rank 1 allowed, [1] rank 2
0x014    I1_MASK         RW    0xFFFFFFFF   [15:0] rank 1, [31:16] rank 2
0x018    I2_MASK_P1      RW    0xFFFFFFFF   pass 1: [15:0] rank 1, [31:16] rank 2
0x01C    I2_MASK_P2      RW    0xFFFFFFFF   pass 2: [15:0] rank 1, [31:16] rank 2
0x040    CQI_TH1         RW    39           [13:0] threshold of CQI 1, Q8 bit/s/Hz
...      CQI_THi         RW    see below    at 0x040 + 4(i - 1), i = 1 to 15
=======  ==============  ====  ===========  =====================================

The threshold reset values are the spectral efficiencies of 3GPP TS 36.213,
Table 7.2.3-1, in Q8: 39, 60, 97, 154, 225, 301, 378, 490, 616, 699, 851,
999, 1158, 1310, 1422.

STATUS:

=====  ==============  ====  =================================================
bit    name            type  set by
=====  ==============  ====  =================================================
0      REPORT_DONE     W1C   the last word of a report is taken
1      SIDEBAND_ERR    W1C   a dropped beat, or ``ce_ref`` without ``ce_last``
2      SATURATED       W1C   a fold clamped an entry to the 32-bit limits
3      NO_CANDIDATE    W1C   a carrier's masks allowed no rank and W1 pair
8      BUSY            RO    a report is running
9      SNAPSHOT_SET    RO    0: set A is the snapshot, 1: set B
10     SWAP_PENDING    RO    a reference beat waits for the running report
=====  ==============  ====  =================================================

Each bit changes at a core-clock edge that the table below gives. H is the
edge at which a beat is taken (``ce_valid`` and ``ce_ready`` high), and L
the edge at which a report's last word is taken.

==========================  ==================================================
bit                         changes at
==========================  ==================================================
REPORT_DONE, REPORT_COUNT   set and counted at L + 1
SIDEBAND_ERR                set at H + 1 of the dropped or ``ce_ref``-only
                            beat
SATURATED                   set at one or more edges from H + 5 to H + 23 of
                            the beat, while its fold clamps entries
NO_CANDIDATE                set 1,708 edges after the report starts for
                            carrier 0, and 3,372 edges after it for carrier 1
BUSY                        rises at the report's start (the edge of the
                            swap), falls at L + 1
SNAPSHOT_SET                toggles at the report's start
SWAP_PENDING                rises at H + 1 of a reference beat taken while
                            BUSY is high (H + 2 when its fold waits a cycle),
                            falls at L + 1
==========================  ==================================================

The report starts at H + 23 of the reference beat (H + 24 when its fold
waits a cycle), or at L + 2 of a running report, whichever is later.
Counted from the cycle of the handshake, as the channel-estimate stream's
description counts, these are its 24 or 25 cycles and its 3 cycles.

The events are core-clock levels. A write of one to a W1C bit clears it; the
clear lasts one aclk cycle, which is two core cycles, and the core acts on the
first of them. An event that is set in that cycle, or in the second one, is
kept: the event wins over the clear.

Configuration copies:

- ``AVG_K`` is copied into the accumulator at the first beat of each
  occasion and held until the occasion's ``ce_last`` beat has been folded.
  The first beat after ``rst_n`` starts an occasion.
- The masks and thresholds are copied at the start of each report, so a write
  during a report changes only the next one.
- While ``CFG_HOLD`` is set, neither copy is taken: a starting report or
  occasion keeps the core's previous copy. Software sets ``CFG_HOLD`` before a
  group of writes and clears it afterwards, so that a report never mixes two
  configurations.

Requests that meet
------------------

- A write is accepted at the aclk edge at which the later of its address and
  data handshakes happens (edge E). The register takes the new value at edge
  E + 1, and ``s_axi_bvalid`` is high from edge E + 1 until the response is
  taken. Address and data may arrive in either order or together. One write
  and one read are handled at a time.
- A read returns the register's value at the edge after its address
  handshake, and ``s_axi_rvalid`` is high from that edge until the data is
  taken. A read whose address is taken at edge E, in the same edge as a
  write's last handshake, therefore returns the value before the write, and
  one taken at E + 1 or later returns the new value.
- A W1C write and a new event in the same core cycle: the event wins.
- A reference beat during a report: described under the channel-estimate
  stream. Both sets are never read and written by the same beat.
