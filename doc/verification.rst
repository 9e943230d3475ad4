Burgos-LFE verification
=======================

The top-level testbench ``tb/lfe_tb.sv`` drives ``burgos_lfe`` through its
ports alone and checks every result, register read and TAP scan against a
reference model written from ``doc/specification.rst`` and
``doc/interface.rst``. It does not look inside the design. The sign-off
command builds it with Verilator and runs it once for each ``+test=`` run
below. A run passes when its last line is ``BENCH PASS``.

Bench structure
---------------

=========================== =====================================================
file                        contents
=========================== =====================================================
``tb/lfe_tb.sv``            clocks and resets, request driver, result
                            scoreboard, the runs
``tb/lfe_ref_model.sv``     package ``lfe_ref_model``: hash, SEC-DED code, the
                            table contents as written through APB, the
                            expected result of a lookup
``tb/lfe_apb_bfm.sv``       APB master
``tb/lfe_jtag_bfm.sv``      IEEE 1149.1 master
=========================== =====================================================

The clocks run at 1.0 ns (``clk``, or the ``+period_ns`` that sign-off adds),
10 ns (``pclk``) and 20 ns (``tck``), at unrelated phases. All resets are
applied low.

Checking
~~~~~~~~

- The request driver presents queued beats on ``req_`` and records a key at
  the edge that accepts it. The model then computes its result from the
  table as written so far: hit, action (0 on a miss), and whether the bucket
  read holds a corrected or an uncorrectable entry.
- The scoreboard holds the expected results in acceptance order. Every lane
  that ``rsp_`` presents must match the oldest outstanding results, tag
  included, so a lost, duplicated, invented or reordered result fails at
  once. ``rsp_valid[1]`` without ``rsp_valid[0]`` fails, and so does any
  change of ``rsp_`` while ``rsp_ready`` is low.
- A table command makes the model hold both entries from the start of its
  APB write until ``pready``. A key accepted in that window may see either,
  as the interface note allows. A key accepted after ``pready`` must see the
  new entry.
- Where a run asks for it, the latency of a key is the number of edges from
  its acceptance to the edge after which ``rsp_`` presents it. It must be
  exactly 12 without a stall, and the workload records it by home bank.
- ``req_ready`` and ``rsp_valid`` must be low 10 ps after ``rst_n`` falls and
  in every cycle while it is low, and ``pready`` likewise for ``presetn``.
  After the release of ``rst_n``, ``req_ready`` must stay low for at least
  256 cycles (the table clear) and rise within 400.
- A stretch of 1,000 cycles or more with ``req_ready`` low is counted as a
  BIST run, and the model empties its tables then. No key can be accepted in
  such a stretch, so a run that checks the stretch against the 2,560
  operations of March C- also checks that no key was accepted during the
  BIST run.
- No output is judged before the first reset has been asserted, so a gate
  simulation may start from any state.

Which copy serves a key is not modelled, because every copy must give the
same hit and action. Where a run needs a given copy (exact ECC counts, the
contents of every copy), it steers the key there. After ten idle cycles it
sends two lookups to the bank of every other copy of the group, using groups
that have a single copy, and then the key alone. The selector takes the
candidate with the lowest load (lookups granted in the last 8 cycles), so the
key goes to the copy whose bank had none.

Runs
----

Each run starts with all three resets asserted for 100 ns, except
``resets``, which starts from whatever state the design is in. Keys of a run
share their upper 80 bits, so that a table write stages one key word.
Sign-off takes twelve runs at most, so ``+test`` may name several runs
separated by commas, which then follow each other in one simulation.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - run
     - what it checks
     - review finding
   * - ``workload``
     - 22 entries, then 4,000 beats of two keys on different home banks with
       ``rsp_ready`` high, the rebalancer on (EPOCH 512, HOT_THRESHOLD 64,
       COLD_THRESHOLD 24). A hot group is copied in the first half. In the
       second half another group turns hot and the first keeps a few
       lookups, so its copies are freed with lookups in flight. DIR and
       SLOTS reads during the traffic must show a copy live. Every result is
       checked, every key must take exactly 12 cycles, the same from every
       home bank, and the window must have no stall. Prints
       ``FIGURE lookups_per_cycle``, ``FIGURE cycles`` and the window's
       ``window_start_ns`` and ``window_end_ns`` for the power run. After
       the window comes the rebalancer sweep below.
     - R1, S6, P1
   * - ``conflict``
     - Single beats whose two keys have one bank: lane 0 after 12 cycles,
       lane 1 one cycle later, ``req_ready`` low for exactly one cycle. Beats
       with lane 1 alone. 300 conflicting beats back to back must run at one
       lookup a cycle (0.95 to 1.05). Mixed beats, order kept.
     - R2
   * - ``backpressure``
     - Random beats with ``rsp_ready`` high 70%, 40%, 10%, 0% and 90% of the
       time, so that the result credits run out. One group is copied and
       then cools down and loses its copies while credit stalls hold keys
       ahead of the selector. Nothing lost, duplicated or reordered. Before
       that, 32 rounds fill the FIFO to its last entry (two single keys and
       15 pairs spend all 32 credits with ``rsp_ready`` low), hold it, and
       drain it with ``rsp_ready`` toggling. Each round moves the pointers by
       35, so every entry is met as the last one written.
     - R1, P2
   * - ``elephant``
     - Both lanes carry keys of one group with a single copy, so every beat
       conflicts (WAIT_LIMIT 8). First one TABLE_WRITE under such a flow in
       every bank, then a TABLE_WRITE to the main group. Each must end within
       40 + 4 x (WAIT_LIMIT + 8) + 24 cycles plus the crossing time of a
       plain register write, measured in the same run. The group must be
       copied, then the same traffic must run without a stall, and a second
       TABLE_WRITE reaches both copies. The written key is looked up in the
       cycle after ``pready`` and must hit.
     - R2, M4
   * - ``write_race``
     - One group with an entry in each of its 16 buckets. Three rounds of
       2,000 cycles with EPOCH 64, in which copies are abandoned at every
       epoch end and the next copy starts at once, with TABLE_WRITEs and
       TABLE_READs of the group at random points. Each TABLE_READ must return
       the entry as written. Then EPOCH 1,024 lets one copy finish, the
       rebalancer is stopped, and every entry and a missing key of every
       bucket are looked up in every copy.
     - R3, S2, M1, M2
   * - ``free_race``
     - Groups 0 and 8 (both in bank 0) are copied once each and then get no
       lookups, so group 0 is the cold group of every epoch and group 8 the
       next (EPOCH 128, COLD_THRESHOLD 0, HOT_THRESHOLD 0xFFFF). A flow of
       group 5 on lane 0 keeps bank 5 busy in every cycle, and a TABLE_WRITE
       to group 5 holds the free of group 0 back until the wait limit blocks
       the bank. WAIT_LIMIT rises by one a trial from 98, which takes the
       free one cycle later. The first trial in which group 8 keeps its copy
       through the next decision must have met the epoch end exactly, which
       two keys of group 0 show by conflicting 25 cycles after it. Every
       trial must leave both home copies in DIR and live in SLOTS.
     -
   * - ``double_error``
     - DIAG_WRITE of an entry with two flipped action bits and of one with
       one flipped bit anywhere. TABLE_READ status and fields, and its own
       counts. Exact ECC_UE_COUNT and ECC_CE_COUNT for lookups on the home
       copy, IRQ_STATUS[0], ``irq`` with CTRL[1], RW1C. The group is then
       copied: the uncorrectable key misses in every copy and counts in
       every copy, the corrected entry counts only in the home copy, and a
       single error written after the copy counts in every copy. Then, in
       every bank, one bucket gets 16 single flips in turn in each way, one
       data bit for every value of the high syndrome bits with the low bits
       rotated through every value, each looked up once, and another bucket
       a double flip in each way. Lookups must hit or miss with exact counts, and a
       TABLE_READ of each kind in every bank must give its status and the
       corrected fields.
     - R5
   * - ``resets``
     - From a random start, all three resets together at their minimum
       lengths (``rst_n`` 50 ns, ``presetn`` 50 ns, ``trst_n`` 10 ns), then
       each alone. Each alone in mid-traffic, with a beat, an APB access and
       a TAP scan in the first cycle after it. ``rst_n`` and ``presetn`` in
       each pclk cycle of a table command and of a register write. After
       each, a poison word is staged at once, so that a replayed or invented
       TABLE_WRITE would make a key hit. ``presetn`` must not lose traffic.
       ``rst_n`` swept over the TAP crossing of a BIST start must leave no
       run.
     - R4
   * - ``after_reset``
     - The all-ones key on each lane and one key in every bucket of every
       group miss, with both ECC counters and IRQ_STATUS at zero. In every
       bank four keys of full random width fill one bucket and must hit,
       and every key one bit away from them that hashes to the same bucket
       (about 390) must miss, on lane 0 or lane 1 alone. Entries written
       before a second core reset are gone after it.
     - R6
   * - ``bist``
     - With SRAM 0 (bank 0, way 0) faulty at address 165 (``+ram_fault=0
       +ram_fault_addr=165``, bit 77 stuck at 1 in the SRAM model), BIST from
       APB, from the TAP with the sequence of the specification, and from
       both at once: one run each, done with pass low, BIST_PASS 0xFFFFFFFE,
       BIST_FAIL_ADDR 0xA5 for bank 0 and zero for the others, the same in
       MBIST_RES, BIST_CTRL busy and BIST_PASS zero during the run,
       IRQ_STATUS[1] and ``irq`` with CTRL[2], tables and
       directory back to their reset state. A start during a run is ignored
       and ``trst_n`` during a run leaves it going. Under traffic, keys
       before the run get the old entries, none is accepted during it, keys
       after it miss. ``trst_n`` in the TAP crossing gives one run or none.
       Prints ``FIGURE tap_bist_cycles``, which must be under 20,000.
     - R10, S3
   * - ``tck_stopped``
     - After a TAP start, TCK is stopped low or high, then ``rst_n`` or
       ``trst_n`` is pulsed alone. No BIST run may start, before or after
       TCK resumes. The first run, on clean SRAMs, must leave BIST_PASS all
       ones and every BIST_FAIL_ADDR zero.
     - S1
   * - ``bist_window``
     - After a clean run, six pairs of APB starts with TAP captures at the
       first three TCK edges after ``req_ready`` falls. Every MBIST_CTRL
       capture after the fall must read done 0 and pass 0, and MBIST_RES
       zero where MBIST_CTRL read done 0 at the same clock phases. It follows
       ``tck_stopped`` in one simulation and fails unless both registers were
       captured after the fall.
     -
   * - ``bist_capture_race``
     - After the ``bist`` run, an MBIST_RES scan from Run-Test/Idle with a
       BIST start from APB just after the edge into Select-DR-Scan, with TCK
       at 1 MHz up to Capture-DR, and with TCK stopped low, then high, in
       Select-DR-Scan for 1,000 cycles. Each capture must be zero or exactly
       the last run's results, and the run's own results must then be read.
     -
   * - ``unaligned_local``
     - After ``registers``, reads and writes of 0x001 to 0x003 and 0x005 to
       0x007 end with ``pslverr``, also with the core in reset, while ID and
       LOCAL_STATUS answer. Unaligned addresses of the core registers, CMD
       and BIST_CTRL end with ``pslverr`` and change nothing.
     -
   * - ``wait_limit_write``
     - After ``conflict``, a TABLE_WRITE under two-lane traffic that never
       needs one bank, at WAIT_LIMIT 0, 1, 2, 3, 4, 5, 8 and 32, must hold
       ``req_ready`` low for exactly one cycle, and the key must hit after it.
     -
   * - ``registers``
     - Hit counters in the first epoch and their clear at its end. HITS of
       all 48 groups read back exactly after 144 beats of one key or two
       under an EPOCH of 2^20 - 1, then all zero after an EPOCH below the
       cycles already counted is written, which ends the epoch at once. Reset
       values of every register, field widths, RW1C, the counters' clear on
       write. ``pslverr`` for writes to read-only registers, a read of CMD,
       unknown commands, unlisted addresses and core registers while
       ``rst_n`` is asserted, with LOCAL_STATUS. STAGE_HASH against the
       model's hash, TABLE_READ of every way. TAP: IR capture, IDCODE,
       BYPASS, an unlisted instruction, SCAN_CONFIG, lookups with the SRAM
       bypass set outside test mode.
     -
   * - ``write_race,free_race +seed=2``
     - The race run again with other groups and timings, then ``free_race``.
     - R3, S2, M1

Rebalancer sweep
~~~~~~~~~~~~~~~~

The sweep starts from a core reset with one entry in every group, EPOCH 320,
HOT_THRESHOLD 50 and COLD_THRESHOLD 0. Groups 0 to 47 are made hot in turn
until each has four copies. The group before, now without lookups, is freed
back to its home copy meanwhile. Background keys come only from groups with
one copy, so the lookups of every bank that can take a copy are known. The
banks take them in the ratio of weights 0, 0, 1, 2, 3, 4, 5 and 6, in an
order drawn again for every hot group, in a fixed rotation rather than at
random, so that the ranking of an epoch holds with a wide margin.

Every change in DIR is checked as it is seen:

- A new copy takes the lowest invalid copy index, and the other copies do
  not change.
- Its bank is the one with the lowest weight among those without a copy of
  the group, the lower bank on a tie. The first copy after a change of hot
  group is left out, because its epoch still had lookups of the copies of
  the group before.
- Its slot is the lowest free slot of that bank, where a slot freed in the
  last 2,000 cycles may still have been draining when the copy was chosen.
  SLOTS must show it live.
- A free takes the highest numbered copy, and SLOTS must show its slot no
  longer draining or filling when it is read.

At the end every DIR and SLOTS register must hold its reset value, and both
ECC counters and IRQ_STATUS[0] must be zero, so a copy that was re-encoded
wrongly in any bank or way shows. With seed 1 the bank rule is checked on 97
copies and 144 frees are seen.

Cases from the protocol models
------------------------------

Every counterexample of ``doc/protocol_models.rst`` has a directed case in
the closest run.

===== ================ =========================================================
case  run              directed case
===== ================ =========================================================
M1    ``write_race``   TABLE_READs abort copies at random points and must
                       return their own entry, and copies abandoned at an
                       epoch end are followed at once by the next copy, which
                       is read in full. A build with ABORT_CYCLES = 1 fails
                       this run (a TABLE_READ returned another entry, and keys
                       missed in the new copy).
M2    ``write_race``   aborts meet buffered copy writes at random (see the
                       known misses)
M3    ``write_race``   the write of R3 racing a copy start
M4    ``elephant``     the written key is looked up in the cycle after
                       ``pready`` while the bank is busy every cycle
P1    ``workload``     copies freed while their group still has lookups in
                       flight and the freed slots are reused
P2    ``backpressure`` frees while credit stalls hold keys ahead of the
                       selector
===== ================ =========================================================

Running the bench
-----------------

The sign-off entry of the bench is in ``design.json``. Locally it is built
from the repository root with the RTL, the SRAM model and a model of the
kit's clock gate cell:

.. code-block:: sh

   verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module lfe_tb \
     rtl/lfe_pkg.sv rtl/*.sv tb/models/fakeram_256x128.v \
     tb/models/ICGx1_ASAP7_75t_R.v tb/lfe_ref_model.sv tb/lfe_apb_bfm.sv \
     tb/lfe_jtag_bfm.sv tb/lfe_tb.sv -o lfe_tb
   obj_dir/lfe_tb +test=workload +period_ns=1.0

``+seed=N`` changes the groups, keys and timings of a run. Every run has a
watchdog in simulated time and ends with ``BENCH PASS`` or ``BENCH FAIL``.

Two details of the Verilator build matter:

- Every pin that the bench drives (requests, APB, JTAG, resets) is written
  from an ``always`` block or at a clock edge, never directly from a task
  that waits. A write from a suspended task did not always wake the logic
  behind the pin. The TAP's next-state logic then ran one TCK cycle late and
  every scan came out shifted by one bit.
- The run steps are static methods of a class inside the bench module,
  because Verilator expands module tasks at every call and the bench then
  takes minutes to compile.

Results
-------

Results against the RTL in the working tree when this note was written,
from ``signoff run signoff/burgos_lfe.toml --only design,bench,mutants``.
Times are wall-clock seconds of each simulation alone, and vary by about a
factor of two with the load of the machine. The twelve runs took 8.8 s
together.

================ ====== ======= ================================================
run              result seconds notes
================ ====== ======= ================================================
``workload``     pass   2.5     2.000 lookups a cycle over 3,968 cycles, latency
                                12 from every home bank, copies live 22 times,
                                then the sweep (97 copies held to the bank
                                rule, 144 frees)
``conflict``     pass   0.1     1.000 lookups a cycle on conflicting beats
``backpressure`` pass   0.4
``elephant``     pass   0.2     TABLE_WRITE 100 cycles against 208
``write_race``   pass   0.9
``double_error`` pass   1.5
``resets``       pass   0.9
``after_reset``  pass   0.3     390 near misses
``bist``         pass   0.7     TAP sequence 9,504 ``clk`` cycles
``tck_stopped``  pass   0.3
``registers``    pass   0.5
``write_race``   pass   0.5     ``+seed=2``, then ``free_race``, which met
                                the epoch end at WAIT_LIMIT 102
================ ====== ======= ================================================

Mutants, with the draw of sign-off:

================ ========== ========== =====================================
level            all        control    survivors
================ ========== ========== =====================================
``burgos_lfe``   29 of 30   18 of 20   see below
``lfe_bank``     30 of 30   20 of 20   none
================ ========== ========== =====================================

These figures are from sign-off's mutant runs on the bench with the 16-flip
ECC sweep and the faulty SRAM in ``bist``, on the frozen RTL (run
free_race_mutants at the top, with ``free_race`` in the bench, and
bank_route_3). Coverage in the same runs is 96.8% of lines
and 93.2% of branches at the top, and 100% of both in the bank. The bank's two
earlier survivors, the parity select of way 2 and the BIST fail flag, are
caught by ``double_error`` and ``bist``. The three survivors at the top are
equivalent:

- ``&bank_bist_done`` stuck at 1 (equivalent). A bank raises ``bist_ready``
  and ``bist_done`` at the same edge through the same registers, and done
  falls only in reset, which also resets the controller. The controller
  enters RUN only with every bank busy, so every bank ready in RUN implies
  every bank done.
- ``dir_valid[1]`` stuck at 1 in the issue of lane 1 (equivalent). The
  directory stage gates the lane's bank mask by the same valid, and both
  registers reset to zero, so lane 1 has no open bank without its valid bit.
- The home bank bit in the busy check of TABLE_READ (equivalent). A copy
  read is pending only between the engine's read request and its data or
  cancel, and the engine reaches the command's read only from idle, after
  the abort window, a finished copy, an earlier read or a reset, so no bank
  has a copy read pending then.

``free_exists`` of the rebalancer stuck at 1, which survived freeze_top, is
now caught. The mutant differs only when the cold group is group 0 and its
own free is taken in the cycle of an epoch end. The scan then still counts
two copies, the decision finds only the home copy, and the mutant frees
that. ``free_race`` holds the free to that cycle with a TABLE_WRITE under a
lane-0 flow, whose length the wait limit sets to the cycle. A build of the
bench with the mutant written into a copy of the RTL fails that run
(SLOTS[0] reads 0x00000AA8, so slot 0 of bank 0 is no longer live).

Known misses
------------

- A drain shorter than the pipeline (P1) changes no result. A build with
  DRAIN_CYCLES = 2 passes every run, because the next write into a freed
  slot comes from a copy that starts later than the last lookup that reads
  it. The slot states are seen only through SLOTS reads.
- M2 is covered only by chance. The bench cannot keep a copy's destination
  bank busy, since the rebalancer picks the bank with the fewest lookups,
  and it cannot make the next copy go into the same slot.
- Which copy serves a key is taken from the selector's load rule. If the
  selector chose differently, the checks of every copy's contents would
  still pass when the copies are right, but the exact ECC counts of
  ``double_error`` would fail.
- The bench's BIST runs use one faulty SRAM (bank 0, way 0) with one stuck
  bit at one address. Other banks, ways and addresses are checked by the
  final-netlist BIST simulation on the stuck-bit model.
- ``free_race`` finds the epoch end from the ``pready`` of the EPOCH write
  that ends it, 48 cycles later at the bench's clock phases. Its conflict
  probe has about 25 cycles of margin either way around that figure.
- The bench's clocks keep fixed phases, so in ``bist_window`` ``req_ready``
  falls at only two points of the TCK period, and pass and done always fall
  in the same TCK cycle there. An early clear of the results shows in
  MBIST_RES, but a pass flag cleared less than one ``clk`` cycle ahead of
  done would need other phases to show in MBIST_CTRL.
- ``test_mode`` and ``scan_en`` stay low. Scan shift and capture are checked
  by the project's scan simulation.
- The saturation of the ECC and hit counters is not reached, and EPOCH
  under 64 and WAIT_LIMIT of 0 are not run.
- ``rsp_data`` while ``rsp_valid`` is low, and ``prdata`` without
  ``pready``, are not checked, because the interface note gives no value.
- The credit count is not measured, only its effects (no stall in the
  workload, no loss under backpressure, and a FIFO filled to its last entry
  and no further).
- The bank rule of the rebalancer is checked under 48 random orders of the
  bank loads, not under every order. A fault that acts only when bank 0 is
  the least loaded bank and bank 3 is below bank 1, and bank 1 below banks 4
  to 7, is met by chance only.
- Table commands issued during the table clear or a BIST run, which must
  wait, are not run.
- ``irq`` is checked at the points where IRQ_STATUS or CTRL change, not in
  every cycle.
- The model assumes eight banks.

Reading of the documents
------------------------

Where the documents leave a choice, the bench takes the simplest reading:

- An access to a core register that ``rst_n`` cuts may end with or without
  ``pslverr``, because the bench cannot see whether the core had already
  answered it. The bench checks that it ends, that it is never replayed after
  the reset and that the tables and registers are at their reset values.
- A BIST run with no failing read leaves each first failing address at its
  reset value of zero.
- TABLE_READ uses the copy read path, so its bucket read counts in
  ECC_CE_COUNT and ECC_UE_COUNT and sets IRQ_STATUS[0] like any copy read.
- SCAN_CONFIG captures its own value.
