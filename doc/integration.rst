Burgos-LFE integration
======================

Burgos-LFE is delivered as one hard block, the module ``burgos_lfe``, which
contains eight placements of the hardened partition ``lfe_bank``. The chip
instantiates it once for each packet pipeline, four in all, between the
parser and the action stage. The ports and registers are specified in
``doc/interface.rst``, and the behaviour behind them in
``doc/specification.rst``.

Views
-----

``make views`` builds every view from a clean checkout. The chip uses the
views of ``burgos_lfe``. The views of ``lfe_bank`` are built for the top's own
flow and are handed over with it.

The bank's Liberty views give each setup and hold check of an input as a
table over the input's transition from 5 to 320 ps, and each data input a
max_transition of 320 ps, so a wire into the bank must be buffered within
that range. From 5 to 320 ps a check at SS grows by 44 to 75 ps. The clock
arcs are timed from the bank's own clock pin, since the top's tree drives it.

========== ================================================================
view       contents
========== ================================================================
GDS        final layout of the top, with the eight banks placed in it
LEF        outline, pins with their layers, and routing blockages
Liberty    one file per corner, slow (SS, 0.63 V, 100 C) and fast (FF)
netlist    final Verilog netlist, scan- and BIST-inserted
SPEF       parasitics extracted from the final layout
SDC        one file per mode: ``func``, ``shift``, ``capture``, ``bist``
========== ================================================================

The three clocks are defined in every mode. The SDCs carry a setup
uncertainty of 30 ps, a hold uncertainty of 10 ps and 5% OCV derates, and
every exception in them has a written reason.

Placement and pins
------------------

The outline is a rectangle of 654.4 x 271.8 um (2.41 to 1), wider than tall. The LEF
gives the final size. The banks sit in two rows of four with a 64 um spine
between them that runs from west to east. The front end is at the west end of
the spine and the result path at the east end.

- The parser abuts the west edge. The ``req_`` pins are centred on the spine
  there, 0.144 um apart on M4, in this order from the bottom up:
  ``req_key[191:0]``, ``req_tag[31:0]`` and ``req_valid[1:0]``, each from its
  msb, then ``req_ready``. Lane 1's bits therefore lie below lane 0's in each
  group.
- The action stage abuts the east edge. The ``rsp_`` pins are centred on the
  spine there.
- Every other pin is on the north edge. ``clk`` enters at the middle of it.
- The south edge has no pins.

=============== ========================================================= =========
edge            ports                                                     pins
=============== ========================================================= =========
west            ``req_valid[1:0]``, ``req_key[191:0]``,                   227
                ``req_tag[31:0]``, ``req_ready``
east            ``rsp_valid[1:0]``, ``rsp_data[79:0]``, ``rsp_ready``     83
north           ``clk``, ``rst_n``, ``irq``                               3
north           ``pclk``, ``presetn`` and the APB ports                   83
north           ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``            5
north           ``test_mode``, ``scan_en``, ``scan_in[N-1:0]``,           2 + 2N
                ``scan_out[N-1:0]``
=============== ========================================================= =========

N is the top's chain count, which is fixed at scan insertion (106 as built).
The block routes signals on M1 to M7 and carries its power mesh on M8 and M9,
so the chip must not route over it.

Clocks
------

The three clocks are asynchronous to each other in functional mode. The
block's crossings are handshakes with synchronisers, so the chip needs no
relation between them.

======= ============== ==================================================
clock   frequency      notes
======= ============== ==================================================
clk     1.0 GHz        core and banks, also at speed in capture and BIST
pclk    100 MHz        APB slave and its side of the APB crossing
tck     50 MHz at most TAP, may be stopped high or low at any time
======= ============== ==================================================

In shift mode ``clk`` and ``pclk`` are one 100 MHz tester clock applied to
both pins in phase.

``clk`` drops from the north pin through the centre channel to the middle of
the spine and runs as a trunk along it, with a tap for each column of banks.
The trunk to the ends of the spine takes about 0.65 ns. The ``req_`` and
``rsp_`` port registers therefore take an early tap, so that their mean
arrival meets the port budgets.

Port timing
-----------

The block is built to the following budgets. Minimum delays are 0. A budget
at ``req_`` and ``rsp_`` counts from the mean clock arrival at our port
registers.

================= ======= =========== ============ =================== =======
ports             clock   input delay output delay driver assumed      load
================= ======= =========== ============ =================== =======
``req_``          clk     450 ps      450 ps       BUFx4_ASAP7_75t_R   5 fF
``rsp_``          clk     400 ps      400 ps       BUFx4_ASAP7_75t_R   5 fF
north pins        own     50% of      50% of       BUFx4_ASAP7_75t_R   10 fF
                          period      period
================= ======= =========== ============ =================== =======

``scan_out`` is gated by ``scan_en``, so in shift mode it is compared only
from the tester cycle after a change of ``scan_en``.

The parser and the action stage must clock their boundary registers at the
same arrival as our port registers, measured from the ``clk`` pin. That
figure is to be stated once the clock tree is built. It is set by the
early tap of the port registers, whose delay is only known after clock tree
synthesis, and it will be given here from the built tree.

``req_ready``, ``rsp_valid`` and ``rsp_data`` are register outputs, and no
functional output depends on an input in the same cycle. ``irq`` is a level from a
``clk`` register, so the chip synchronises it into the clock of its interrupt
controller. ``tdo`` changes on the falling edge of ``tck``.

With ``rsp_ready`` high and no stall, a key accepted at edge 0 is presented
on ``rsp_`` after edge 12, from whichever bank serves it. The action stage
can schedule on that figure.

Resets
------

The three resets are active low and asynchronous at the pins. Each domain
has its own synchroniser, which asserts at once and releases after three
edges of its clock. Each reset can be asserted alone, at any time, and they
can be released in any order.

=========== ================================================== =============
reset       effect when asserted alone                         minimum length
=========== ================================================== =============
``rst_n``   clears the core, the tables and both crossings.    50 ns
            Keys in flight are lost. An APB access to a core
            register in progress ends with ``pslverr``,
            unless the core has already answered it, in which
            case it ends normally within two ``pclk`` cycles
            of the assertion.
``presetn`` clears the ``pclk``-domain logic and both sides    50 ns
            of the APB crossing. The core registers keep
            their values. A command that the core has taken
            completes, and its response is dropped. Traffic
            goes on.
``trst_n``  clears the TAP and both sides of the TAP           10 ns
            crossing. A BIST run goes on and keeps its
            results.
=========== ================================================== =============

The lengths hold with ``clk`` and ``pclk`` running, since the functional
registers reset synchronously and the crossings are cleared through the
other domain's synchroniser. ``tck`` may be stopped during any reset,
because the ``tck`` side of the TAP crossing is reset asynchronously by
``trst_n`` and by ``rst_n``.

``req_ready`` and ``rsp_valid`` are low from the assertion of ``rst_n``, and
``pready`` is low from the assertion of ``presetn``, until the synchronised
release. After ``rst_n`` is released every bank clears its SRAMs to the zero
codeword, and ``req_ready`` rises about 262 cycles after the release. Table
commands sent during the clear wait for it, and STATUS bit 0 shows when the
block is ready for traffic.

Power
-----

The block has one supply pair, VDD and VSS, with no switched or retained
domain. Bumps lie on a 50 um grid over the whole block, VDD and VSS
alternating, and each lands on the block's M9 mesh. The grid below is the
block's own: M8 and M9 mesh and M7 straps in the top, and in each bank M1
rails, M2 followpins and M5 and M6 straps with the bank's supply pins on M6.

The static IR limit is 3% of the supply per rail at 1.25 times full-load
power, counted from the bumps, so the drop in the package and bumps is the
chip's. Full load is two keys a cycle while the rebalancer copies, with each
SRAM taken as 3 mW. Because static drop scales with current, the limit is
2.4% at the workload's own power. We split it between the levels, whose drops
add.

========== ====================================
level      static IR at workload power, SS
========== ====================================
top        2.0%
bank       0.4%
total      2.4%
========== ====================================

Test
----

Full scan covers every ``clk`` and ``pclk`` flop. The TAP, the reset
synchronisers and the lockup latches are not scanned. In functional mode the
chip holds ``test_mode`` and ``scan_en`` low. ``test_mode`` is high in every
test mode, and the synchronised resets then follow their pins.

========= =========== ================== ============= ===========
mode      ``clk``     ``pclk``           ``test_mode`` ``scan_en``
========= =========== ================== ============= ===========
func      1.0 GHz     100 MHz            0             0
shift     100 MHz     same tester clock  1             1
capture   1.0 GHz     100 MHz            1             0
bist      1.0 GHz     100 MHz            1             0
========= =========== ================== ============= ===========

The ``bist`` row is the run started by the tester. A run started in service
is made in functional mode.

The top has N chains between ``scan_in[N-1:0]`` and ``scan_out[N-1:0]``. Each
holds at most 320 flops and is within 5% of the longest. A lockup latch sits
at the end of every bank chain and wherever a chain changes clock tree (bank,
top ``clk`` or ``pclk``). The chain list, the pin phase in shift and the test
sequences are in ``doc/test.rst``.

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary register, because the block has no chip pins of its own.

=========== ====== ========== ================================================
instruction code   length     use
=========== ====== ========== ================================================
IDCODE      0001   32         0x0B1E0001, selected after ``trst_n``
SCAN_CONFIG 0010   1          SRAM bypass in test mode
MBIST_CTRL  0011   3          start, done, pass
MBIST_RES   0100   288        pass bits and first failing addresses
BYPASS      1111   1          also every code not listed
=========== ====== ========== ================================================

A memory BIST run tests every SRAM at speed with March C- in about 2,570
``clk`` cycles. A run from the TAP at 50 MHz takes the following steps.

=================================================== ==========
step                                                TCK cycles
=================================================== ==========
reset to Run-Test/Idle                              6
IR scan of MBIST_CTRL                               10
DR scan with start set                              8
wait in Run-Test/Idle                               140
DR scan of MBIST_CTRL until done (one expected)     8
IR scan of MBIST_RES                                10
DR scan of the 288 result bits                      293
total, 9,500 ``clk`` cycles                         475
=================================================== ==========

A run can also be started by writing 1 to BIST_CTRL bit 0 over APB. The
results are then read from BIST_PASS and BIST_FAIL_ADDRb. Note that a run
closes ``req_ready``, lets the accepted keys finish and leaves the tables
empty with the directory in its reset state, so in service the tables must be
loaded again after it.

Not included
------------

- pads, clock generation and reset generation
- a boundary-scan register
- scan compression (every chain ends at a block pin)
- SRAM repair or redundancy (BIST reports pass or fail and the first failing
  address of each SRAM)
- background scrubbing of the tables (errors are corrected on a read and
  counted)
- power switching or retention
