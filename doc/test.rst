Burgos-LFE scan and memory BIST
===============================

Burgos-LFE has full scan of every ``clk`` and ``pclk`` flop and a memory
BIST on every SRAM. The chains are stitched after placement, inside each
bank and again at the top, and end at the block pins ``scan_in`` and
``scan_out``. An IEEE 1149.1 TAP holds the scan configuration and starts and
reads the memory BIST, which can also be run over APB in service. The TAP,
the reset synchronisers and the lockup latches are not scanned.

This note is written for the test floor. The ports and registers are
specified in ``doc/interface.rst``.

Test pins
---------

All test pins are on the north edge.

==================== ===== ===================================================
pin                  dir   use
==================== ===== ===================================================
``test_mode``        in    1 in every test mode, 0 in service
``scan_en``          in    1 to shift, 0 to capture and in BIST
``scan_in[N-1:0]``   in    chain inputs, N is the top's ``SCAN_CHAINS``
``scan_out[N-1:0]``  out   chain outputs, each from a lockup latch, held low
                           while ``scan_en`` is low
``clk``              in    core clock, and the tester clock in shift
``pclk``             in    APB clock, and the same tester clock in shift
``rst_n``            in    core reset, a plain input in test mode
``presetn``          in    APB reset, a plain input in test mode
``tck``              in    TAP clock, 50 MHz at most
``trst_n``           in    TAP reset
``tms``, ``tdi``     in    TAP mode select and data in, taken on the rising
                           edge of ``tck``
``tdo``              out   TAP data out, changes on the falling edge of ``tck``
==================== ===== ===================================================

Test modes
----------

========= ========================= =========== ============= ===========
mode      ``clk``                   ``pclk``    ``test_mode`` ``scan_en``
========= ========================= =========== ============= ===========
shift     100 MHz tester clock      same clock  1             1
capture   1.0 GHz                   100 MHz     1             0
bist      1.0 GHz                   100 MHz     1             0
========= ========================= =========== ============= ===========

In shift mode one 100 MHz tester clock is applied at ``clk`` and ``pclk`` in
phase, so the chains that pass between the two clock trees shift as one
synchronous design. The clock is high for the first 3 ns of each 10 ns
period. The tester drives ``scan_in`` after the middle of the period and
strobes ``scan_out`` at the middle of the period. It changes ``scan_en`` no
later than the middle of a period, gives no clock pulse, shift or capture,
before the next period's rising edge, and compares ``scan_out`` only from the
period after the change. ``scan_en`` thus has 5 ns to settle at every SE pin
and clock gate, and a period more at ``scan_out``. Shift mode times both. The lockup latch at each
``scan_out`` bit follows its chain while the clock is low, so the short high
phase gives it 2 ns to reach the pin.

In capture mode ``clk`` pulses at 1.0 GHz. In ``bist`` mode the tester runs
the memory BIST through the TAP with ``clk`` at speed.

While ``test_mode`` is high, each synchronised reset follows its pin. The
kit's scan flops have no asynchronous reset, so every functional register
resets synchronously from that reset, and ``rst_n`` and ``presetn`` are then
ordinary inputs under the tester's control. They are held high while
shifting. In capture and bist the tester changes them only with ``clk``
stopped, at least 10 ns after the last ``clk`` pulse and 10 ns before the
next one. The bypass reaches every ``clk`` register from the pin, and these
paths are timed against the 10 ns tester cycle, not at speed. The TAP is not scanned. The tester loads SCAN_CONFIG first (see
below) and then keeps ``trst_n`` high and ``tck`` stopped, because ``trst_n``
and a pass through Test-Logic-Reset clear SCAN_CONFIG.

Scan chains
-----------

Bank chains
~~~~~~~~~~~

Each bank has K chains between its ports ``scan_in[K-1:0]`` and
``scan_out[K-1:0]``, K being the bank's ``SCAN_CHAINS``. The bank's scan
flops are cut into K strips of equal count from west to east by their
placement, and each strip is ordered from its ``scan_in`` pin to its
``scan_out`` pin. The lengths differ by one flop at most. Every chain ends in
a lockup latch (``DLLx1_ASAP7_75t_R``) that drives the ``scan_out`` bit.

Top chains
~~~~~~~~~~

The top has N = 8 K + T chains. Bits 0 to 8 K - 1 of ``scan_in`` and
``scan_out`` carry the bank chains straight through: bank b's chain k is bit
K b + k. Bits 8 K to N - 1 carry the T chains of top flops, which are cut
into T strips of equal count from west to east by their placement. Within a
strip the ``clk`` flops and the ``pclk`` flops are ordered as two groups, and
a lockup latch stands where the chain passes from one clock tree to the
other. Every top chain also ends in a lockup latch. The latch is open while
its clock is low, so the next element gets the 3 ns high phase of the tester
clock as hold margin.

Every ``scan_out`` bit passes an AND gate with ``scan_en``. The output is low
outside shift, because the latch at the end of a chain changes after the
falling edge and the pin is strobed only in shift mode.

With K = 9 and T = 34, N is 106.

Lengths
~~~~~~~

Every chain holds at most 320 flops, the tester's memory per pin, and every
chain is within 5% of the longest. The bank's K is chosen so that a bank
chain stays under 320 flops with room for the top flops that share its top
chain. A top chain can hold only one bank chain longer than 160 flops, so N
is then the number of bank chains (8 K) plus the chains of top flops alone.

The count and the lengths are fixed when the chains are stitched, and the
stitching script reports them. It prints one line for each chain (the
``scan_out`` bit, its flop count, its first and last flop) in the log of the
global placement step:

- bank: ``build/lfe_bank/logs/3_3_place_gp.log``, lines starting with
  ``scan_stitch:``
- top: ``build/burgos_lfe/logs/3_3_place_gp.log``, the same lines

``make check-targets`` traces the chains again in the final databases and
prints their lengths.

Shift data
~~~~~~~~~~

The kit's scan flop (``SDFHx*``) has only the inverting output QN, so a chain
inverts once for every flop. A chain of L flops returns the bit loaded L
cycles earlier, inverted when L is odd. The lockup latches and the buffers on
the chain do not invert. The expected data of every pattern must follow the
length of its chain.

SRAM bypass
-----------

SCAN_CONFIG bit 0 replaces the read data of every SRAM by the data at its
write data pins while ``test_mode`` is high, so that capture observes the
logic on both sides of the macros. It is loaded through the TAP before the
scan test and reads back in the same scan. It must be 0 for a BIST run,
because the BIST reads the macros themselves. ``trst_n`` and
Test-Logic-Reset clear it.

TAP
---

The instruction register is 4 bits long and captures ``0001``. After
``trst_n``, or five ``tck`` cycles with ``tms`` high, the instruction is
IDCODE. Every register shifts LSB first. There is no boundary register.

=========== ====== ====== ============================== =======================
instruction code   length capture                        update
=========== ====== ====== ============================== =======================
IDCODE      0001   32     0x0B1E0001
SCAN_CONFIG 0010   1      [0] SRAM bypass                [0] SRAM bypass
MBIST_CTRL  0011   3      [0] 0, [1] done, [2] pass      [0] = 1 starts a run
MBIST_RES   0100   288    [31:0] pass bits, then a first
                          failing address for each SRAM
BYPASS      1111   1      0                              also every code not
                                                         listed
=========== ====== ====== ============================== =======================

SRAM i is way w of bank b, with i = 4b + w. In MBIST_RES bit i is its pass
bit and bits [8i+39:8i+32] hold its first failing address.

Memory BIST
-----------

Every bank runs March C- on its four SRAMs in parallel at 1.0 GHz,
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0)``, and
keeps for each SRAM a fail flag and the address of the first failing read. A
run takes about 2,570 ``clk`` cycles. Traffic stops during the run, and the
run leaves every SRAM cleared, with the directory in its reset state, so in
service the tables are loaded again after it.

From the TAP
~~~~~~~~~~~~

The tester runs the following sequence with TCK at 50 MHz, with ``trst_n``
held high, since the TAP is reset with ``tms``. Every scan starts and ends
in Run-Test/Idle. An IR scan takes 10 TCK cycles and a DR scan of n
bits takes n + 5.

=================================================== ========== ============
step                                                TCK cycles shift in
=================================================== ========== ============
reset to Run-Test/Idle (``tms`` high five times)    6
IR scan of MBIST_CTRL                               10         ``0011``
DR scan of MBIST_CTRL with start                    8          ``001``
wait in Run-Test/Idle                               140
DR scan of MBIST_CTRL until done (one expected)     8 each     ``000``
IR scan of MBIST_RES                                10         ``0100``
DR scan of MBIST_RES                                293        zeros
total                                               475
=================================================== ========== ============

That is 9,500 ``clk`` cycles against the limit of 20,000. The wait of 140
TCK cycles (2,800 ``clk`` cycles) covers the run when it starts at once.
A run that has to wait, for a table command or a copy abort in progress, or
for the table clear after ``rst_n`` (about 262 ``clk`` cycles), needs a
second poll, so the tester starts the sequence after the clear and allows a
few polls. A run that ends is seen as done within 4 TCK cycles.

From APB
~~~~~~~~

1. Write 1 to BIST_CTRL (0x090).
2. Read BIST_CTRL until bit 1 (done) is set and bit 0 (busy) is clear, about
   2,600 ``clk`` cycles after the write.
3. Read BIST_PASS (0x094) and BIST_FAIL_ADDR0 to BIST_FAIL_ADDR7 (0x0A0 to
   0x0BC). The first failing address of way w of bank b is bits [8w+7:8w] of
   BIST_FAIL_ADDRb.

A run also sets IRQ_STATUS bit 1, which raises ``irq`` when CTRL bit 2 is
set. A start from the TAP and one from APB at the same time make one run,
and a start during a run is ignored. Either path reads the results of the
last run, whichever path started it.

Results
~~~~~~~

============================ ==================== ============== ==================
read                         done low             all SRAMs pass SRAM i fails first
                                                                 at address a
============================ ==================== ============== ==================
MBIST_CTRL [2:0]             ``000``              ``110``        ``010``
MBIST_RES [31:0]             0                    all ones       all ones, bit i 0
MBIST_RES address of SRAM i  0                    0              a
BIST_CTRL [2:0]              ``001`` once the run ``110``        ``010``
                             starts
BIST_PASS                    0 after reset and    0xFFFFFFFF     bit i 0
                             once the run starts
BIST_FAIL_ADDRb              0 after reset        0              a in the way's
                                                                 byte
============================ ==================== ============== ==================

The results stay until the next run or reset. The TAP reads MBIST_RES and
the pass bit as zero while done is low. From a request until the run starts,
BIST_CTRL[2], BIST_PASS and BIST_FAIL_ADDRb still show the last run; read them
only while done is set.

Checks
------

These simulations and scripts cover what the sign-off command does not.
Their ``make`` targets are in ``scripts/checks.mk``, and each one fails when
its check fails or cannot run.

==================== =========================================================
target               what it checks
==================== =========================================================
``check-scan``       Icarus shift of a random pattern through every chain of
                     the stitched bank alone and of the top with its banks:
                     each chain gives the pattern back at exactly one lag,
                     with the polarity of its length, and the lags add up to
                     the scan flops of the netlist
``check-bist``       Verilator run of the final netlist: the TAP sequence
                     above and an APB run, first with the project's SRAM
                     model (every SRAM passes), then with the stuck-bit model
                     in two ways of one named bank (bank 5, ways 2 and 3 by
                     default), each of which must fail first at its
                     model address in MBIST_RES and in BIST_FAIL_ADDRb; the
                     TAP run must take fewer than 20,000 ``clk`` cycles
``check-four-state`` Icarus run of the top RTL, or of the final netlists when
                     they are named, from an unknown start: after the
                     three resets no control output (``req_ready``,
                     ``rsp_valid``, ``pready``, ``pslverr``, ``irq``, ``tdo``)
                     is X or Z
``check-targets``    chains, Vt mix, bank utilization, channels, outline, scan
                     wiring, and clock skew and insertion delay of the top
                     with its banks in every mode at SS and FF
``check-flat``       sta with both levels' final netlists and parasitics (each
                     bank's SPEF under its instance) in every mode at SS and
                     FF: setup and hold slack, and every loaded net annotated
==================== =========================================================

Each script was seen to fail on a bad input: the scan shift on a bank
netlist with one SI pin tied low (``ERROR chain 4: no single lag up to 400
gives the pattern back``), the flat timing with a missing top netlist
(``flat_timing: FAIL, missing .../layout/final.v``), and the targets on the
routed bank, whose scan wiring stands at 3.05% against 3%. ``make
check-bad-inputs`` runs the BIST and four-state scripts on copies of the RTL
patched by the cases in ``tests/cases``. Each script must fail on every
case with the testbench line that names the fault, and pass on the
unpatched copy. The BIST cases are a read-0 compare that reduces the word
with AND, a read-1 compare that never fails, a failing address taken two
cycles late, and an engine that keeps the last failing address instead of
the first. The four-state case removes the reset value of ``pslverr``.

Stuck-bit model
~~~~~~~~~~~~~~~

The stuck-bit model plants faults in two ways of the bank named by
``BIST_STUCK_BANK``, way ``BIST_STUCK_WAY`` and the next one (ways 2 and 3
of bank 5 by default). Bit 42 of every faulty word is affected.

======================= ================================================ =============
SRAM                    faults                                           first failing
                                                                         address
======================= ================================================ =============
way 2 (``+stuck_path``) word 77 stuck at 1, and word 50 set to 1 when    77
                        word 20 is written from 1 to 0
way 3                   word 200 stuck at 0                              200
======================= ================================================ =============

The first read of word 77, in ``up(r0,w1)``, fails, and word 50 fails only
in ``down(r0)``, after the last read of word 77. An engine that kept the
last failing address would report 50. Word 200 fails only on a read 1, so
the second SRAM catches a read-1 compare that never fails, which the first
SRAM cannot show because its first failure is a read 0.
