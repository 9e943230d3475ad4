Burgos-LFE specification
========================

Burgos-LFE is the exact-match lookup front end of one packet pipeline of the
line-card ASIC. It takes two 96-bit flow keys a cycle from the parser on the
west edge, hashes each key to one of 48 key groups and a bucket, reads the
bucket from one of the banks that hold a copy of the group, and returns two
40-bit results a cycle to the action stage on the east edge. Hot groups are
copied into spare slots of other banks, so that the two keys of a cycle can
nearly always be served by different banks.

The block is built in ASAP7 at 1.0 GHz in two levels. The partition
``lfe_bank`` holds four 256x128 SRAMs with their correction, compare, write
buffer and BIST engine. It is hardened once and placed eight times. The top,
``burgos_lfe``, holds the front end, the directory and rebalancer, the copy
path, the result path, APB, the TAP and the BIST controller.

Ports, registers and the outcome of every conflict at them are given in
``doc/interface.rst``. This note gives the behaviour behind them.

Parameters
----------

============== ======= ======================================================
name           value   meaning
============== ======= ======================================================
NUM_BANKS      8       banks, 6 to 8 allowed
GROUPS         48      key groups
SLOTS          16      slots of 16 buckets in a bank
COPIES         4       directory entries a group, copy 0 the home copy
FIFO_DEPTH     32      result FIFO entries and result credits
LATENCY        12      edges from acceptance to the ``rsp_`` register
DRAIN_CYCLES   8       cycles a freed slot stays draining
ABORT_CYCLES   8       cycles a cancelled copy read is waited for
============== ======= ======================================================

Lookup pipeline
---------------

Edge numbers count rising edges of ``clk`` after the edge that accepts a key
pair. Every bank has the same stages, so the latency is the same from every
bank.

===== ========================================================= ==============
edge  stage                                                     place
===== ========================================================= ==============
0     ingress register, beat accepted                           top, west
1     hash register: group and bucket of both keys              top, west
2     directory register: the copies of both groups, hit count  top, west
3     selector: grant, load update, request register            top, west
4     request transport register                                top, spine
5     bank input register                                       bank
6     SRAM samples the address through the BIST mux             bank
7     read data register, four ways                             bank
8     SEC-DED syndrome and correction register                  bank
9     key compare, way select, bank result register             bank
10    result transport register                                 top, spine
11    egress merge register: bank results joined with tags      top, east
12    result FIFO head and ``rsp_`` output register             top, east
===== ========================================================= ==============

The pipeline stalls only ahead of the selector. After edge 3 a lookup never
waits, so the result reaches the FIFO at edge 11 whatever happens at the
east edge. The stages between the ingress and the selector hold their keys
when the selector stalls, and ``req_ready`` (a register) falls at the next
edge. A two-entry skid buffer at the ingress takes the beat that the parser
may send in the cycle in which ``req_ready`` falls. With ``rsp_ready`` high, a
key that meets stalls is presented after edge 12 plus at most the stall cycles
after its acceptance.

The selector knows before the loads are compared whether it will stall,
because a conflict depends only on the candidate and block masks (both
registers at edge 2), and the credit count is a register too.

Hash
----

The key is split into six 16-bit words, ``w[i] = key[16i+15:16i]``.

- ``h = w[0] ^ rol(w[1],3) ^ rol(w[2],6) ^ rol(w[3],9) ^ rol(w[4],12) ^ rol(w[5],15)``,
  where ``rol(x,n)`` rotates a 16-bit word left by n bits.
- group = ``(3 * h[15:8]) >> 4``, which lies in 0 to 47.
- bucket = ``h[3:0] ^ h[7:4]``.

For NUM_BANKS other than 8 the group count stays 48. Software computes the
same hash, and STAGE_HASH shows it for the staged key.

Entries and SEC-DED
-------------------

A bucket is four entries, way w in SRAM w of the bank, all at the same
address. An entry is a 128-bit codeword.

========= ===================================================
bits      field
========= ===================================================
[95:0]    key
[96]      valid
[119:97]  action
[126:120] Hamming check bits c0 to c6
[127]     overall parity
========= ===================================================

The check is a (128,120) extended Hamming code. The 120 data bits ``d[119:0]``
take the positions 3 to 127 of a 127-bit Hamming word that are not powers of
two, in rising order (d0 at 3, d1 at 5, d2 at 6, d3 at 7, d4 at 9 and so on).
Check bit ``cj`` is the XOR of every data bit whose position has bit j set.
The overall parity bit is the XOR of the 120 data bits and the 7 check bits.
The all-zero word is a codeword with the valid bit clear, which is the
cleared state. The all-ones word is also a codeword, with the valid bit set.

Decoding: the syndrome ``s[6:0]`` is the XOR of the stored and recomputed
check bits, and ``p`` is the XOR of all 128 stored bits.

========== ====== ================================================
s          p      outcome
========== ====== ================================================
0          0      clean
any        1      single error at position s (s = 0: the parity
                  bit itself), corrected
not 0      0      uncorrectable (two or more errors)
========== ====== ================================================

A lookup matches way w when the corrected entry is valid, its key equals the
lookup key and the entry is not uncorrectable. If several ways match, the
lowest way wins. On a miss the action is 0. An uncorrectable entry never
matches.

Every bucket read (lookup or copy read) with at least one corrected entry
adds one to ECC_CE_COUNT, and every one with at least one uncorrectable entry
adds one to ECC_UE_COUNT and sets IRQ_STATUS[0]. Both counters saturate at
all ones.

Table clear
-----------

After ``rst_n`` every bank writes the zero codeword to all 256 addresses of
its four SRAMs, one address a cycle, with the BIST address counter, and then
raises ``bist_ready``. ``req_ready`` stays low and table commands wait until
every bank is ready, which is 256 cycles plus the reset synchroniser and the
distribution stages (about 262 cycles after the release of ``rst_n``). A
finished BIST run leaves the same state, so after either the tables are empty
and lookups add nothing to the ECC counters.

Directory and slots
-------------------

A bank has 16 slots of 16 buckets. A group has one slot in each bank that
holds a copy, so a lookup reads address ``slot * 16 + bucket`` of that bank.

The directory has 48 entries of four copies. A copy is a valid bit, a bank and
a slot. Copy 0 is the home copy, which is never freed. After reset and after
a BIST run, copy 0 of group g is bank ``g mod NUM_BANKS``, slot
``g div NUM_BANKS``, and copies 1 to 3 are invalid. With eight banks this
uses slots 0 to 5 of every bank and leaves slots 6 to 15 free.

Each slot has a state.

========= ============================================================
state     meaning
========= ============================================================
free      holds no copy
filling   a copy is being written into it, not in the directory
live      in the directory
draining  removed from the directory, lookups may still be reading it
========= ============================================================

A group has at most one copy in a bank. A draining slot does not count as a
copy, so a group can be copied into a bank where its old copy is still
draining. A slot is reused only from free.

Selector
--------

The selector issues up to two lookups a cycle, in issue slots 0 and 1. Slot
0 is the older key. The request of slot s goes to the granted bank with
``lkp_lane = s`` and the key on ``lkp_key0`` or ``lkp_key1``.

Candidates. A lane's candidates are the banks of the valid copies of its
group, as read at edge 2. When the directory removes a copy, the candidate
bit of that copy is cleared in the held keys of the directory stage and the
selector stage in the same edge, so no lookup is granted to a copy after the
edge that removed it. The bit is also cleared in a key that enters the
directory stage at that edge, because its directory read still returns the
entry from before the removal. Without this the key keeps the removed copy
through any number of stall cycles, and no drain time is long enough.

Loads. Each bank has a load count:

- the number of lookups granted to the bank in the last 8 cycles, plus
- 4 while a copy read is pending at the bank (``cpy_busy``), plus
- 4 while its write buffer is full (``wr_busy``),

saturated at 15. The counts are registers, updated in the cycle of the grant.

Grant. Let p0 and q0 be the candidate banks of lane 0 with the lowest and the
second lowest load (ties to the lower copy index), and p1 and q1 those of
lane 1, all among the banks that are not blocked.

- If p0 and p1 differ, lane 0 goes to p0 and lane 1 to p1.
- Otherwise, if q1 exists, lane 0 goes to p0 and lane 1 to q1.
- Otherwise, if q0 exists, lane 0 goes to q0 and lane 1 to p1.
- Otherwise the lanes conflict: lane 0 goes to p0 and lane 1 is held. In the
  next cycle lane 1 issues alone in slot 0 and the input stalls for that
  cycle.

This finds two banks whenever the two keys can go to different banks. If lane
0 has no bank that is not blocked, nothing issues. If lane 1 has none, the
lanes are treated as conflicting. A single key issues in slot 0.

Credits. The selector holds one credit for each free FIFO entry, 32 after
reset. Issuing spends one credit a key. A credit comes back when its result
leaves on ``rsp_``, two cycles later at the selector. The selector issues only
when it holds at least two credits. The loop from an issue to the return of
its credit is 12 cycles at best (issue at edge 3, pop at edge 13, back at
edge 15), so two lookups a cycle need 24 credits, and 32 leave room for the
two spare stages. With ``rsp_ready`` high the credits never run out.

Blocking and the bounded wait. A bank's ``wait`` counter counts the cycles in
which it has a copy read pending or a full write buffer, and clears when it
has neither. The bank is urgent when ``wait`` reaches N (WAIT_LIMIT). An
urgent bank is blocked (given no lookup) in a cycle when either

- a table command is in progress, or
- the selector holds lane 1 of a conflicting pair (the cycle would carry one
  key at best).

The bank then has a cycle without a lookup, in which it performs the buffered
write or the copy read. The wait counter clears in the blocked cycle and
stays at zero for the next four cycles, in which the busy flags that reach
the selector still show the request served, so a bank is blocked for at most
one cycle in every N. Blocking therefore never lowers the rate of a workload
whose keys can go to different banks, except during table commands, which
cost at most one stall per bank written. A copy whose reads never find an
idle or conflicting cycle is abandoned at the end of the next epoch. An
elephant flow that sends a single-copy group on both lanes makes every pair
conflict, so its bank gets a forced cycle at every N and the copy completes.
An elephant on one lane only, with the other lane on other banks, leaves the
bank no idle cycle and no conflict, so that copy waits for a gap in the
traffic.

Results
-------

The bank returns each result on the lane of its issue slot. The top ORs the
banks' result lanes into the transport register (every bank drives zeros when
it has no result), column by column from the west end of the spine to bank
column 2, where column 3 joins them, so that one lane pair runs between two
columns. It joins them with the tags, which travel in a delay line from
the selector, and pushes the valid ones into the 32-entry result FIFO in
order, slot 0 first. The FIFO presents its two oldest entries on ``rsp_``. A
result that reaches an empty FIFO with ``rsp_ready`` high leaves after edge
12.

Rebalancer
----------

Hit counters. Each group has a 16-bit saturating counter of its lookups in the
current epoch, counted once for each key at the directory stage.

Epoch. Epoch ends come every EPOCH cycles, and the scan runs in the first 48
cycles of the next epoch. The rebalancer scans the groups one a cycle from
group 0 to 47, reading and clearing each counter (a lookup in the cycle of its
clear is counted in the new epoch). Each bank also counts the lookups granted
to it in the epoch. When the rebalancer is disabled the counters are cleared
at the epoch end all the same and nothing else happens.

An EPOCH near its minimum of 64 cycles is too short for a 16-bucket copy,
which the next epoch end then abandons. A write of EPOCH at or below the
cycles already counted ends the epoch at once; otherwise the epoch ends when
its count reaches the new value.

Decisions at the end of the scan, in this order:

1. A copy started in an earlier epoch that has not finished is abandoned.
2. Free: the group with the lowest count that is at most COLD_THRESHOLD and
   has more than one copy (ties to the lower group) loses its highest
   numbered copy other than the home copy.
3. Copy: the group with the highest count that is at least HOT_THRESHOLD and
   has fewer than four copies (ties to the lower group) is copied. The
   destination is the bank with the fewest lookups in the epoch among those
   with no copy of the group and a free slot (ties to the lower bank), into
   its lowest free slot. The source is the home copy.

Copy procedure. For bucket i from 0 to 15:

1. Copy read request to the source bank at address ``src_slot * 16 + i``.
2. The bank reads the bucket in a cycle without a lookup, corrects each entry
   and re-encodes it. An entry with an uncorrectable error is passed on
   unchanged and counted, so that it stays uncorrectable in the new copy.
3. The top ORs the eight ``cpy_data`` buses into the copy register and sends it
   on ``wr_`` to the destination, address ``dst_slot * 16 + i``, all four ways.
4. The destination performs the write in a cycle without a lookup and
   acknowledges. The next bucket starts after the acknowledge.

After the 16th acknowledge the copy enters the directory (lowest invalid copy
index) and the slot becomes live. No key can reach a partly written copy.

Copy read requests, cancels and copy writes leave the control through its
request registers and cross to the banks through a transport register in the
middle of the spine, as lookups do, so they reach the bank's input register
two edges after the control registers them. Copy data takes the stages of a
lookup result to the bank result register. The banks of the west half
(columns 0 and 1) are ORed straight into the copy register at the west end.
Those of the east half (columns 2 and 3) are ORed and registered in the
middle of the spine first, and that register joins the same OR. A read that
a bank issues at edge E is thus in the copy register after edge E+5 from a
west bank and after edge E+6 from an east bank. Write acknowledges and the
busy flags reach the control through a register in the middle of the spine
as well, and the engine registers them once more, so it sees them two edges
after the bank drives them. The engine sends a copy write in the cycle in
which the data arrives and the next read in the cycle in which it sees the
acknowledge.

Abort. A copy is aborted by a table command, by the end of the next epoch,
and by a BIST start. The top cancels a copy read that is still pending,
ignores copy data from the cycle of the cancel until ABORT_CYCLES cycles
after it, and waits for any buffered write of the copy to be acknowledged.
Only then does the slot return to free and can the next copy start. A read
that the bank issued before the cancel reached it arrives at most 7 cycles
after the cancel from a west bank and 8 from an east bank, so ABORT_CYCLES = 8
is the smallest window that covers it. The engine then passes through idle
and a read request before it takes copy data again, which leaves 3 cycles of
margin. A read issued for an aborted copy is thus never taken as data of
another copy.

Free and drain. A freed copy leaves the directory at one edge, and its slot
becomes draining. Keys held ahead of the selector lose the candidate at the
same edge, including a key that enters the directory stage at that edge. The
last lookup that can be granted to the slot is granted at that edge and
samples the SRAM three edges later. The slot becomes free DRAIN_CYCLES = 8
edges after the removal edge. The rule needs at least 3, and the other 5
cover stages that may be added between the selector and the SRAM.

Ordering with table commands. One engine in the top runs table commands,
copy steps and frees, one at a time. A table command aborts a copy in
progress, whatever its group, waits until the abort is complete (the ignore
window has closed and the copy's buffered write is acknowledged), then
performs its writes or read, and completes only when every bank it wrote has
acknowledged. A copy or free starts only when no table command is in
progress, so every earlier write to the group has been acknowledged by all
its banks. In a bank a buffered write always goes
ahead of a pending copy read.

Table commands
--------------

TABLE_WRITE writes the staged entry to way STAGE_WAY of the staged key's
bucket in every live copy of its group at once (the same ``wr_data``, each
bank with its own address). DIAG_WRITE does the same with the codeword XORed
with the flip mask. TABLE_READ reads the bucket of the home copy through the
copy read path and loads the READ registers.

A lookup accepted before the command's APB write starts sees the old entry,
unless it still waits ahead of the selector for result credits when the
command writes; then it may see either. One accepted after ``pready`` sees the
new entry. One accepted between may see either, in any copy.

Commands wait while the table clear or a BIST run is in progress.

Memory BIST
-----------

Each bank runs March C- on its four SRAMs in parallel, at speed:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); down(r0)``, where 0
is the all-zero word and 1 the all-ones word. That is 10 x 256 = 2,560
operations, one a cycle, and the run takes about 2,570 cycles. A read is
compared in the read data stage. For each SRAM the bank keeps a fail flag and
the address of the first failing read. The last element leaves every word at
zero, which is the cleared state.

A run is started from the TAP (MBIST_CTRL update with bit 0 set) or from APB
(BIST_CTRL write with bit 0 set). Both requests are joined in the BIST
controller. A request while a run is in progress is ignored. A run proceeds:

1. ``req_ready`` falls and table commands wait.
2. The keys already accepted finish (the front end empties and their results
   reach the FIFO), a table command in progress completes, and a copy in
   progress is aborted and its data discarded. This drain lasts at least 80
   cycles.
3. The pass flags and results of the last run are cleared. Every bank gets
   ``bist_start``, clears its write buffer and its pending copy read, and runs
   March C-.
4. When all banks are done the controller collects the 32 results. The
   directory, slot states, hit counters, loads and the rebalancer return to
   their reset state, STATUS[1] falls, IRQ_STATUS[1] is set and ``req_ready``
   opens. CTRL, EPOCH, the thresholds, WAIT_LIMIT and both ECC counters keep
   their values.

The results stay until the next run or reset.

Simulation model. The kit's behavioural SRAM model ORs a write into the old
word and drives X on ``rd_out`` while ``ce_in`` is low, so a March C- run
fails on it. The project simulates the macro with its own model of the same
ports, in which a write stores the data and ``rd_out`` holds while ``ce_in`` is
low. That model is also named as the macro's model for sign-off. A variant
with faulty words in two SRAMs shows that BIST reports the right first failing address. Results already in the FIFO
leave on ``rsp_`` as usual during the run.

TAP sequence. A run from the TAP, counted in TCK cycles: reset to
Run-Test/Idle (6), IR scan of MBIST_CTRL (10), DR scan with start (8), 140
cycles of Run-Test/Idle (2,800 ``clk`` cycles), DR scans of MBIST_CTRL until
done (8 each, one expected), IR scan of MBIST_RES (10), DR scan of 288 bits
(293). That is 475 TCK cycles, or 9,500 ``clk`` cycles at 50 MHz, against the
limit of 20,000. A table command or a copy abort in progress at the start can
delay the run by up to about 100 cycles, so a second poll may be needed.

The TAP reads MBIST_RES and MBIST_CTRL[2] as zero while done is low. A
request drops done at once, and two ``clk`` cycles later the TAP crossing
clears its copy of done in ``tck`` asynchronously, at any TCK rate and with
TCK stopped. The results and pass flag change only when the run starts, at
least 80 ``clk`` cycles after the request, so a capture never sees done high
with changing results.

Resets and crossings
--------------------

Each domain has a reset synchroniser (asynchronous assertion, release after
three edges of its own clock). Functional registers reset synchronously from
it, because the kit's scan flops have no asynchronous reset. In test mode the
synchronised resets follow their pins.

APB crossing. An access to a core register uses a four-phase handshake: the
``pclk`` side holds the command and raises a request, the ``clk`` side
synchronises it, runs the command, holds the read data and raises an
acknowledge, and each side drops its signal after seeing the other's. Both
sides are reset by both resets, each synchronised into its own domain, so a
reset of either domain clears request, acknowledge and command together. The
idle state is request low, so a side that is still in reset, or whose clock
is stopped while idle, can never make the other side run a command.

TAP crossing. The BIST start request from the TAP uses the same handshake.
Its ``tck`` side flops are not scanned and are reset asynchronously by
``trst_n`` and by ``rst_n``, so they clear even while TCK is stopped. Done and
pass are synchronised into ``tck``, and the 288 result bits are captured while
done is high and stable. The fall of done also clears its synchroniser
asynchronously, so only its rise waits for TCK edges.

=========== ================================================= ==============
reset       what it clears                                    minimum length
=========== ================================================= ==============
rst_n       the whole core, the tables (by the clear), both   50 ns, with
            crossings; an APB access to a core register in    ``pclk``
            progress ends with ``pslverr``, unless the core   running
            has already answered it, in which case it ends
            normally within two ``pclk`` cycles of the
            assertion; keys in flight are lost
presetn     the ``pclk``-domain logic and both sides of the   50 ns, with
            APB crossing; the core registers keep their       ``pclk``
            values; a command that the core has taken         running
            completes but its response is dropped; traffic
            goes on
trst_n      the TAP and both sides of the TAP crossing; a     10 ns
            BIST run goes on and its results stay
=========== ================================================= ==============

The 50 ns cover the three-stage synchroniser of the other domain (30 ns of
``pclk``) with margin; 10 ns cover the ``clk`` side's three stages. While
``rst_n`` is asserted ``req_ready`` and ``rsp_valid`` are low, and while
``presetn`` is asserted ``pready`` is low, from the asynchronous assertion
until the synchronised release.

Scan
----

Full scan covers every ``clk`` and ``pclk`` flop. The TAP, the reset
synchronisers and the lockup latches are not scanned. Clock gates are the
kit's ICG behind a wrapper, with the test enable on ``scan_en``. SRAM clocks
are not gated, because ``ce_in`` already stops their access.

Chains hold at most 320 flops and are within 5% of the longest. Each bank has
K chains of equal length, each ending in a lockup latch at its ``scan_out``
port. The top stitches bank chains and top segments into N chains between
``scan_in`` and ``scan_out``, with a lockup latch wherever a chain changes
clock tree (bank, top ``clk`` or ``pclk``). Chains are ordered by placement.
The chain list and the test sequences are in ``doc/test.rst``.

Every mode defines all three clocks. In shift mode ``clk`` and ``pclk`` are one
100 MHz tester clock applied at both pins in phase, and the scan links between
them are timed as a synchronous pair at both corners. The ``bist`` mode is the
tester's memory BIST through the TAP, with ``test_mode`` high and ``scan_en``
low. A run started in service is timed by the ``func`` mode.

Floorplan
---------

The floorplan is drawn for eight banks. A bank count of 6 or 7 needs a new
floorplan and a new review before placement, because six banks in this
outline give an aspect ratio of about 1.9.

Bank. The bank is 149.98 x 99.9 um, drawn from the first synthesis (about
11,200 cells) for 54% after routing. Its core lies 0.54 um inside the west,
south and north edges and is a whole number of sites wide. Its four SRAMs
(16.72 x 84 um, all pins on one long edge) stand along the north edge of the
core, away from the pin edge, and flush with it. From west to east:

========== ================ ============ ====================================
object     x (um)           orientation  note
========== ================ ============ ====================================
SRAM 0     0.54 to 17.26    MY           pins face east, into column 1
column 1   17.26 to 58.23                correction and compare of ways 0, 1
SRAM 1     58.23 to 74.95   R0           pins face west, into column 1
SRAM 2     74.95 to 91.67   MY           back to back with SRAM 1
column 2   91.67 to 132.70               correction and compare of ways 2, 3
SRAM 3     132.70 to 149.42 R0           pins face west, into column 2
========== ================ ============ ====================================

The scripts derive these positions from the core and the SRAM size. The
logic columns are about 41 um wide. The strip of about 15.4 um between the
SRAMs and the south edge holds the input register, the write buffer and the
result and copy registers, beside the 1,372 pins on the south edge. The
SRAMs take 5,618 um2 of the core's 14,712 um2, so the 54% target leaves
about 2,330 um2 for cells, taps, the clock tree and hold buffers.

Top. The die is 654.4 x 271.8 um (2.41 to 1). The banks stand in two rows of
four. Banks 0 to 3 form the north row from west to east, placed R0 with their
pin edge facing south. Banks 4 to 7 form the south row, placed MX with their
pin edge facing north. Between the rows a spine of 64 um runs from west to
east.

====================== ============================================
item                   figure
====================== ============================================
bank columns (x)       11.5, 172, 332.5, 493 um
south row (y)          4 to 103.9 um
spine (y)              103.9 to 167.9 um
north row (y)          167.9 to 267.8 um
channels               10.5 um between banks, 11.5 um west and east,
                       4 um north and south
====================== ============================================

The spine holds the front end and the control at its west end, the
transport registers, management and TAP in its middle, and the egress at its
east end. The control (registers, directory, hit counters, rebalancer,
engine, copy register and BIST control) works mostly with the front end, so
the 1,536-bit directory table stays at the west end. The middle holds the
lookup request and result registers (``u_spine_req`` and ``u_spine_res`` in the
front end) and ``u_spine_ctl``, which registers the control's requests, write
data and BIST start on their way to the banks and the bank status on its way
back, and merges the copy data of the east banks. No path then runs from the
west end to the farthest bank in one cycle.

The copy OR runs column by column toward the register that takes it, and
each column's result is a kept net, so synthesis cannot rebalance it and one
512-bit copy bus crosses each cut. The write data runs from the copy register to the middle and from
there to every bank, so west of the middle two write buses run side by side.
The spine's height comes from the horizontal buses at the middle cut: about
200 request bits, up to 200 result bits, 512 copy bits in, 512 write bits out
and 256 BIST result bits, about 1,900 in all with the control's own nets. A
64 um spine has about 4,000 horizontal tracks on M2, M4 and M6, so the buses
take about half of them and leave the rest to the top's local wiring.

Keys enter on the west edge and results leave on the east edge, both centred
on the spine. APB, JTAG, the test pins, the clocks, the resets and ``irq`` are
on the north edge.

Clocking and power
------------------

``clk`` enters at the middle of the north edge, drops through the channel
between bank columns 1 and 2 to the middle of the spine, and runs as a trunk
along the spine with a tap for each column of banks. Every bank has the same
internal tree. The banks' clock pins hang on the column taps. Below each tap
a leaf buffer feeds the tree of the top's registers that stand nearest to
that tap, with the gated branches below it. A clock gate whose registers
stand under several columns (the spine's write and result registers, the
hash and directory data) gets a clone for each further column with at least
16 of them, placed among them, so that no gated tree runs along the spine.
After the tree is built, every branch is delayed at its root to the arrival
of the latest branches, neighbouring gates of one leaf net sharing their
delay buffers, and
then either the leaf trees or the banks' clock pins are delayed until the
top's registers and the banks' flops (clock pin plus the bank's insertion
delay) are clocked within 10 ps of each other. Routed, the clock pins arrive
later and less evenly than the tree step estimates (5 to 235 ps later in
top_grt_1), so both balance steps run again on global-route parasitics
before timing is repaired. ``pclk`` and ``tck`` have small trees of their
own in the middle of the spine.

The bank routes on M1 to M6 with its supply pins on M6. The top routes on M2
to M7, adds M7 straps over everything and an M8 and M9 mesh, and is fed by
bumps on a 50 um grid, VDD and VSS alternating. Nets from the north pins
cross the north banks on M7. The global router takes the top routing layer
over a block as blocked, so the top's route stage gives it M8 with no
capacity, and the detailed router keeps M7 as its top layer.

The IR limit is 3% of the supply at 1.25 times full-load power. Static drop
scales with current, so at the workload's own power the limit is 2.4%. The
bank takes 0.4% and the top 2.0%, because the two drops add.

RTL freeze
----------

The RTL is frozen at commit e78f669. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and the commit that makes
it names that reason. Coverage runs in CI from the freeze on.

=========== =============== ==================================================
commit      unit            reason
=========== =============== ==================================================
15124f7     lfe_bist_ctrl   The crossings check of the top's sign-off run
                            top_signoff_1 found the results crossing into the
                            TAP unqualified in functional mode, and an RTL
                            simulation showed why. A run started from APB
                            cleared the pass flag and results at the request,
                            while the TAP's synchronised done still read high.
5185d77     lfe_spine_res   The cut demand of top_cut_probe_1 on the global
                            route of top_grt_11 found 212 result-lane nets
                            across the spine at x = 275 um and 327 um, the
                            worst cuts (2,487 and 2,190 signal nets), for the
                            54 of the plan: the OR in bank order ran from
                            column to column and back. The OR now runs column
                            by column with each column's result kept. The
                            logic is unchanged.
15cd9e4     lfe_apb,        The bench run ``unaligned_local`` found reads of
            lfe_mgmt        0x001 to 0x003 and 0x005 to 0x007 answered with
                            the ID or LOCAL_STATUS and no ``pslverr``: the
                            local decode never saw ``paddr[1:0]``.
fc8ee81     lfe_selector    The bench run ``wait_limit_write`` found a table
                            write stalling the input 3 times at WAIT_LIMIT 0
                            and 1 and twice at 2 to 4: the wait counter
                            counted the busy flag on its way back from the
                            bank after a block. It now holds at zero for
                            those four cycles.
41eaa61     lfe_tap_cdc,    The bench run ``bist_capture_race`` found an
            lfe_bist_ctrl   MBIST_RES capture taking the results of a run in
                            progress with TCK at 1 MHz or stopped. The fall
                            of done now clears the ``tck`` synchroniser
                            asynchronously.
=========== =============== ==================================================
