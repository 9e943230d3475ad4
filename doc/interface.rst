Burgos-LFE interface
====================

This note gives everything that is seen at the ports and registers of
``burgos_lfe`` and of its partition ``lfe_bank``. The behaviour behind the
ports is in the specification (``doc/specification.rst``). Every figure that a
testbench needs is given here once.

Conventions
-----------

- All resets are active low. ``rst_n``, ``presetn`` and ``trst_n`` are
  asynchronous at the pins.
- A cycle is a ``clk`` cycle unless stated. An edge number counts rising
  ``clk`` edges after the edge that accepts a transfer.
- Lane 0 of a two-lane bus sits in the low bits (``req_key[95:0]`` is lane 0,
  ``req_key[191:96]`` is lane 1).

Top ports
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

=========== ===== =============================================================
port        dir   description
=========== ===== =============================================================
clk         in    core clock, 1.0 GHz
rst_n       in    core reset
pclk        in    APB clock, 100 MHz
presetn     in    APB reset
tck         in    JTAG clock, 50 MHz at most, may be stopped at either level
trst_n      in    TAP reset
=========== ===== =============================================================

Request link (west edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ========================================================
port            dir   description
=============== ===== ========================================================
req_valid[1:0]  in    lane valid bits
req_key[191:0]  in    two 96-bit flow keys
req_tag[31:0]   in    two 16-bit tags, returned with the results
req_ready       out   register output, forced low while ``rst_n`` is asserted
=============== ===== ========================================================

A beat transfers at a rising edge of ``clk`` where ``req_ready`` is high and
``req_valid`` is not zero. Every valid lane of the beat is accepted at that
edge. Lane 0 is older than lane 1. A beat with only lane 1 valid carries one
key. Keys and tags of lanes that are not valid are ignored.

``req_ready`` is low while ``rst_n`` is asserted (from its asynchronous
assertion), during the table clear that follows a core reset (about 260
cycles), during a memory BIST run, and for one or more cycles when the
selector stalls (lane conflict, result credits, forced idle cycle of a bank).
``req_ready`` does not depend on ``req_valid`` in the same cycle.

Response link (east edge, clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ========================================================
port            dir   description
=============== ===== ========================================================
rsp_valid[1:0]  out   lane valid bits, register outputs
rsp_data[79:0]  out   two 40-bit results, register outputs
rsp_ready       in    the action stage takes every valid lane at this edge
=============== ===== ========================================================

Result format (one lane):

============ =========================================================
bits         field
============ =========================================================
[39:24]      tag of the key, as it was accepted
[23]         hit
[22:0]       action of the matching entry, zero on a miss
============ =========================================================

``rsp_valid[1]`` is only set with ``rsp_valid[0]``. Lane 0 carries the older
result. Results leave in the order in which their keys were accepted, lane 0
before lane 1 within a beat. A result transfers at an edge where its lane is
valid and ``rsp_ready`` is high. While ``rsp_ready`` is low the valid lanes
hold.
``rsp_valid`` is forced low while ``rst_n`` is asserted.

Latency. With ``rsp_ready`` high and no stall, a key accepted at edge 0 is
presented on ``rsp_`` after edge 12, whichever bank served it. The limit is
14. With ``rsp_ready`` high, a key that meets stalls is presented after edge 12
plus at most the stall cycles after its acceptance.

APB (north edge, pclk)
~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========================================================
port           dir   description
============== ===== ========================================================
psel           in    AMBA APB select
penable        in    access phase
pwrite         in    write
paddr[11:0]    in    byte address, word aligned
pwdata[31:0]   in    write data
prdata[31:0]   out   read data, valid with ``pready``
pready         out   transfer done, forced low while ``presetn`` is asserted
pslverr        out   error response, valid with ``pready``
irq            out   level interrupt (clk domain register)
============== ===== ========================================================

JTAG (north edge, tck)
~~~~~~~~~~~~~~~~~~~~~~

====== ===== =================================================================
port   dir   description
====== ===== =================================================================
tms    in    IEEE 1149.1 mode select, sampled on the rising edge of ``tck``
tdi    in    data in, sampled on the rising edge of ``tck``
tdo    out   data out, changes on the falling edge of ``tck``
====== ===== =================================================================

Test (north edge)
~~~~~~~~~~~~~~~~~

=================== ===== ====================================================
port                dir   description
=================== ===== ====================================================
test_mode           in    1 in every test mode (shift, capture, BIST by tester)
scan_en             in    1 to shift
scan_in[N-1:0]      in    chain inputs, N = ``SCAN_CHAINS`` of the top
scan_out[N-1:0]     out   chain outputs
=================== ===== ====================================================

In functional mode ``test_mode`` and ``scan_en`` are 0. The chains and their
order are in ``doc/test.rst``.

Conflicts at the ports
~~~~~~~~~~~~~~~~~~~~~~

=================================================== ==========================
case                                                outcome
=================================================== ==========================
two keys of a beat need one bank (no other copy)    lane 0 issues, lane 1
                                                    issues one cycle later,
                                                    ``req_ready`` low for one
                                                    cycle, order kept
two keys can go to different banks                  both issue in the cycle;
                                                    no stall
a lookup and a table write to its bucket            the old or the new entry
                                                    (free) for a key accepted
                                                    from the write's first APB
                                                    cycle until ``pready``,
                                                    and for an earlier key
                                                    that still waits ahead of
                                                    the selector for result
                                                    credits when the command
                                                    writes; the old entry for
                                                    any other earlier key; the
                                                    new entry for a key
                                                    accepted after ``pready``
a lookup of a bucket being copied                   never reaches the copy; it
                                                    is served from a live copy
a lookup of a copy being freed                      served by the old copy
                                                    (reads in flight finish
                                                    before the slot is reused)
a table write to a group being copied               the copy is aborted, the
                                                    write goes to the live
                                                    copies, the group may be
                                                    copied again later
a copy or free of a group with a write in progress  waits for the write
BIST started from the TAP and from APB at once      one run; both see it
BIST started while a run is in progress             ignored
a core register access while the core is in reset   ``pslverr`` (no effect)
=================================================== ==========================

Registers
---------

Registers are 32 bits. Bits not listed read 0 and ignore writes. The
registers at ``0x000`` and ``0x004`` are in the ``pclk`` domain and answer in
two ``pclk`` cycles. All others are core registers, reached through a request
and acknowledge crossing to ``clk``; an access to them takes about ten
``pclk`` cycles, and a command register access lasts until the command is
done. A write to a read-only register, a read of a write-only register, an
access to an address not listed, or an access to a core register while the
core is in reset ends with ``pslverr`` and has no effect.

============= ================ ====== ========== ===============================
address       name             access reset      fields
============= ================ ====== ========== ===============================
0x000         ID               RO     0x4C460001 identification
0x004         LOCAL_STATUS     RO     -          [0] core in reset (as seen in
                                                 ``pclk``)
0x010         CTRL             RW     0          [0] rebalancer enable,
                                                 [1] ``irq`` on ECC_UE,
                                                 [2] ``irq`` on BIST done
0x014         EPOCH            RW     4096       [19:0] epoch length in
                                                 cycles, values under 64
                                                 act as 64
0x018         HOT_THRESHOLD    RW     256        [15:0]
0x01C         COLD_THRESHOLD   RW     16         [15:0]
0x020         WAIT_LIMIT       RW     32         [7:0] bound N on the wait of
                                                 a bank's pending copy read
                                                 or buffered write, 0 acts
                                                 as 1
0x024         STATUS           RO     -          [0] ready for traffic, 0
                                                 during the table clear and a
                                                 BIST run, [1] BIST busy,
                                                 [2] copy in progress
0x028         IRQ_STATUS       RW1C   0          [0] uncorrectable entry read,
                                                 [1] BIST done
0x030         ECC_CE_COUNT     RW     0          [31:0] bucket reads with a
                                                 corrected entry, saturating;
                                                 any write clears
0x034         ECC_UE_COUNT     RW     0          [31:0] bucket reads with an
                                                 uncorrectable entry,
                                                 saturating; any write clears
0x040         STAGE_KEY0       RW     0          key[31:0]
0x044         STAGE_KEY1       RW     0          key[63:32]
0x048         STAGE_KEY2       RW     0          key[95:64]
0x04C         STAGE_ENTRY      RW     0          [22:0] action, [31] valid
0x050         STAGE_WAY        RW     0          [1:0] way
0x060-0x06C   FLIP0-FLIP3      RW     0          flip mask of the codeword for
                                                 DIAG_WRITE, FLIPn holds bits
                                                 [32n+31:32n]
0x070         CMD              WO     -          1 TABLE_WRITE, 2 DIAG_WRITE,
                                                 3 TABLE_READ, other values
                                                 end with ``pslverr``
0x074         STAGE_HASH       RO     -          [5:0] group, [11:8] bucket of
                                                 the staged key
0x078         READ_STATUS      RO     0          [0] a way of the bucket that
                                                 the last TABLE_READ read had
                                                 a corrected error, [1] an
                                                 uncorrectable one
0x080         READ_KEY0        RO     0          key[31:0] of the last
                                                 TABLE_READ
0x084         READ_KEY1        RO     0          key[63:32]
0x088         READ_KEY2        RO     0          key[95:64]
0x08C         READ_ENTRY       RO     0          [22:0] action, [31] valid
0x090         BIST_CTRL        RW     0          write [0]=1 starts a run;
                                                 read [0] busy, [1] done,
                                                 [2] pass
0x094         BIST_PASS        RO     0          bit 4b+w: SRAM of way w in
                                                 bank b passed the last run
0x0A0-0x0BC   BIST_FAIL_ADDRb  RO     0          [8w+7:8w] first failing
                                                 address of way w in bank b
0x100-0x1BC   DIR[g]           RO     see spec   [8c+7:8c] copy c of group g:
                                                 [7] valid, [6:4] bank,
                                                 [3:0] slot
0x200-0x2BC   HITS[g]          RO     0          [15:0] lookups of group g in
                                                 the current epoch, saturating.
                                                 A read during the end-of-epoch
                                                 scan is answered after the
                                                 scan, with the new epoch's
                                                 count.
0x300-0x31C   SLOTS[b]         RO     see spec   [2s+1:2s] state of slot s of
                                                 bank b: 0 free, 1 filling,
                                                 2 live, 3 draining
============= ================ ====== ========== ===============================

Commands
~~~~~~~~

A write to CMD starts the command and its APB transfer completes when the
command is done in the core.

=========== ===================================================================
command     action
=========== ===================================================================
TABLE_WRITE encodes the staged key, valid bit and action, and writes the
            codeword to way STAGE_WAY of the staged key's bucket in every live
            copy of its group. A copy in progress is aborted, whatever its
            group.
DIAG_WRITE  as TABLE_WRITE, with the codeword XORed with FLIP0-FLIP3 before it
            is written. Flipping one bit gives a corrected error, two an
            uncorrectable one.
TABLE_READ  reads way STAGE_WAY of the staged key's bucket from the home copy,
            corrects it, and loads READ_KEY0-2, READ_ENTRY and READ_STATUS.
            An uncorrectable entry is loaded as stored, uncorrected. The read
            counts in ECC_CE_COUNT and ECC_UE_COUNT like a copy read.
=========== ===================================================================

On one register, a write that clears an ECC counter wins over an error
counted in the same cycle, and a new event in IRQ_STATUS wins over a write of
1 that clears its bit. An address that is not word aligned ends with
``pslverr``.

The bound on a command: it completes within 40 + 4 x (WAIT_LIMIT + 8) cycles
of ``clk`` after the request reaches the core, plus the wait for a copy step
to abort (at most 24 cycles).

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
``0001``. After ``trst_n`` or five TCK cycles with ``tms`` high the
instruction is IDCODE.

=========== ====== ============== ===========================================
instruction code   register       contents
=========== ====== ============== ===========================================
IDCODE      0001   32 bits        0x0B1E0001 (bit 0 is 1)
SCAN_CONFIG 0010   1 bit          [0] SRAM bypass in test mode (read data
                                  replaced by the data at the SRAM's write
                                  data pins)
MBIST_CTRL  0011   3 bits         capture: [0] 0, [1] done, [2] pass;
                                  update with [0]=1 starts a run
MBIST_RES   0100   288 bits       [31:0] pass bits (4b+w), then
                                  [8i+39:8i+32] first failing address of
                                  SRAM i = 4b+w
BYPASS      1111   1 bit          also every code not listed
=========== ====== ============== ===========================================

Shift order is LSB first (bit 0 leaves on ``tdo`` first). MBIST_CTRL and
MBIST_RES capture values synchronised from ``clk``. A run that ends is seen as
done within 4 TCK cycles. Done falls in the TAP within 8 ``clk`` cycles of
the TCK rising edge that leaves the Update-DR which starts a run, and
Capture-DR is two TCK cycles after that edge at the earliest, so every
MBIST_CTRL capture after that Update-DR reads done low until the run ends,
at any TCK rate up to 50 MHz.

Partition ports (lfe_bank)
--------------------------

All bank ports are synchronous to ``clk``. Inputs are sampled by the bank's
input registers and outputs come from registers.

===================== ===== ==================================================
port                  dir   description
===================== ===== ==================================================
clk                   in    core clock
rst_n                 in    synchronous reset from the top's synchroniser
test_mode             in    test mode
scan_en               in    shift
scan_ram_bypass       in    SRAM bypass in test mode (static)
scan_in[K-1:0]        in    chain inputs, K = ``SCAN_CHAINS`` of the bank
scan_out[K-1:0]       out   chain outputs, each from a lockup latch
lkp_valid             in    a lookup for this bank
lkp_lane              in    its result lane and the key lane to use
lkp_addr[7:0]         in    bucket address, slot x 16 + bucket
lkp_key0[95:0]        in    key of lane 0 (broadcast to every bank)
lkp_key1[95:0]        in    key of lane 1 (broadcast to every bank)
lkp_cpy_valid         in    a copy read request: read bucket lkp_cpy_addr in
                            the next cycle without a lookup
lkp_cpy_addr[7:0]     in    bucket address of the copy read
lkp_cpy_cancel        in    drop a copy read that has not been issued
res_lane0[26:0]       out   result on lane 0, zero when none
res_lane1[26:0]       out   result on lane 1, zero when none
cpy_valid             out   copy data valid
cpy_data[511:0]       out   the bucket, corrected and re-encoded; zero when
                            not valid
cpy_ce                out   a corrected entry in this bucket
cpy_ue                out   an uncorrectable entry (copied unchanged)
cpy_busy              out   a copy read is pending and not yet issued
wr_valid              in    a write into the bank's write buffer
wr_addr[7:0]          in    bucket address
wr_mask[3:0]          in    ways to write
wr_data[511:0]        in    codewords, way w in [128w+127:128w] (broadcast)
wr_ack                out   pulse: the buffered write is in the SRAMs
wr_busy               out   the write buffer is full
bist_start            in    pulse: start a March C- run on the four SRAMs
bist_ready            out   the SRAMs are cleared and open to traffic
bist_busy             out   clear or BIST in progress
bist_done             out   a BIST run has finished since reset
bist_fail[3:0]        out   way w failed in the last run
bist_fail_addr[31:0]  out   [8w+7:8w] first failing address of way w
===================== ===== ==================================================

Result lane format (27 bits): [26] valid, [25] hit, [24:2] action,
[1] a corrected entry was read, [0] an uncorrectable entry was read.

Bank timing: a lookup sampled at edge E (``lkp_valid`` high) gives its result
on ``res_lane`` after edge E+4. A copy read issued at edge E (the first edge,
at or after the one that samples ``lkp_cpy_valid``, that samples no lookup
while it is pending) gives ``cpy_valid`` after edge E+4. ``wr_busy`` falls one
edge before ``wr_ack``. A write sampled at edge E is performed at the first later edge with no
lookup and no earlier buffered operation, and ``wr_ack`` follows one edge
later. The top never sends a write while ``wr_busy`` is high, nor a copy read
while ``cpy_busy`` is high. A buffered write goes ahead of a pending copy
read. ``lkp_valid`` takes priority over both.
