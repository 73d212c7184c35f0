============================
Chemung-SPGEMM specification
============================

Chemung-SPGEMM forms the product C = A x B of two sparse matrices, one output
row at a time. Each nonzero a(i,k) of an A row selects row k of B. A leaf of a
merge tree streams that B row scaled by a(i,k), and the merge nodes combine the
leaf streams by column index, adding the values of equal indices. The root
therefore emits row i of C sorted by column, with unique indices. The block is
one flat ASAP7 macro with two bank SRAMs for each leaf, an A queue and a C FIFO.
Its targets are those of the Chemung-SPGEMM statement of work. Ports, protocols
and registers are specified in Chemung-SPGEMM interface and are not repeated
here.

The top module is ``spgemm``. Its parameter ``LEAVES`` sets the number of leaves,
and every value from 4 to 8 must build and work. The tree then has LEAVES-1 merge
nodes and 2 x LEAVES bank SRAMs. LEAVES is 7 (the default), which gives six nodes
and 14 banks. It was set from the first synthesis and placement, as described
under Cell, area and power budget. Figures in this document are given for seven
leaves unless stated otherwise.


Function
========

An A row arrives on A in as its nonzeros, followed by its row end. The sequencer
gives the j-th nonzero of the row to leaf j, with a(i,k) as the leaf's scale,
and gives an empty task to every leaf that gets no nonzero. Each leaf fetches
its B row from the fetch unit in fragments of up to 64 elements, multiplies each
element's value by its scale and sends the products into the tree in index
order. Each node passes the smaller index of its two inputs and, on equal
indices, the sum of the two values. The C FIFO sends the root's output on C out
as one C row for each A row, in the order of the A rows.

The tree fixes the order of addition. A leaf's product is a(i,k) x b(k,j) with
the A value as the first operand, and a node's sum is its left input's value
plus its right input's value. The reference model follows the same order, so C
is reproduced bit for bit. An element whose sum is zero stays in the row.

An A row with more than LEAVES nonzeros is an upstream error. The sequencer
keeps its first LEAVES nonzeros, drops the rest up to the row end and gives the
C row as usual, so that A and C rows stay aligned. The error is reported as
Chemung-SPGEMM interface describes.

Rows longer than the tree are split upstream, and their partial C rows come back
to the block as B rows. A partial row that was empty comes back as a B row whose
only element carries the reserved index.


Data formats
============

An element is 64 bits, with an unsigned column index in bits [63:32] and an
IEEE 754 binary32 value in bits [31:0].

Products and sums are those of IEEE 754 binary32 with rounding to nearest even,
with three exceptions:

* A subnormal operand is read as a zero of its own sign.
* Tininess is detected after rounding. A result whose value, rounded with an
  unbounded exponent, has a magnitude below 2\ :sup:`-126` is replaced by a zero
  of the result's sign. The product 0x00800001 x 0x3F7FFFFE, which is exactly
  (1 - 2\ :sup:`-46`) x 2\ :sup:`-126`, therefore rounds to 2\ :sup:`-126` and
  gives 0x00800000, not zero.
* Every NaN result is 0x7FC00000, whatever the operands' payloads.

The index 0xFFFFFFFF is reserved. The table gives its meaning wherever it can
appear.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Where
     - Meaning and handling
   * - A in, with a_in_last
     - The row ends without a further nonzero. An empty A row is this beat alone.
   * - A in, without a_in_last
     - An error. The beat is dropped and counted.
   * - B fill element
     - The return of an empty partial row. The leaf drops the element without an
       error and still ends the row with one end token (second review of the
       plan, case 4).
   * - C out
     - An empty C row, sent as one beat with value 0 and c_out_last set.

Neither A nor B can bring an element with the reserved index into the tree, so no
C element carries it and the empty-row beat is unambiguous.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 16 20 46 18

   * - Unit
     - Module
     - Work
     - Stages
   * - A queue
     - spgemm_a_queue
     - Queue of A beats in the 64 x 64 register file, row-end flags in flops
     - 2
   * - Sequencer
     - spgemm_sequencer
     - Deals each A row's nonzeros to the leaves and empty tasks to the others
     - 1
   * - Request arbiter
     - spgemm_request
     - One buffer entry per leaf, round robin onto B request
     - 1
   * - Fill router
     - spgemm_fill
     - Registers B fill at the north edge and again in each leaf's channel
     - 2
   * - Leaf
     - spgemm_leaf
     - Task queue, slots, bank read, element select, FP32 multiply
       (spgemm_fp_mul), output link
     - 1 read, 1 select, 3 multiply, 1 link
   * - Merge node
     - spgemm_merge_node
     - Two input FIFOs, compare and select, FP32 add (spgemm_fp_add)
     - 1 select, 3 add (the third is the link register)
   * - C FIFO
     - spgemm_c_fifo
     - Queue of tokens in the 128 x 64 register file, end flags in flops, C out
       register
     - 2
   * - Registers
     - spgemm_apb, spgemm_regs
     - APB4 slave in pclk, registers and counters in clk
     -
   * - Pass-through
     - spgemm_thru
     - Three flop stages on the neighbouring engine's result bus
     - 3

SRAMs, clock gates and synchronizers are instantiated only inside the wrappers
spgemm_bank_ram, spgemm_aq_ram, spgemm_cq_ram, spgemm_clock_gate and
spgemm_sync.

Merge tree
----------

The tree is indexed as a heap. Position 0 is the root, and node n has its left
child at position 2n+1 and its right child at position 2n+2. Positions 0 to
LEAVES-2 are nodes and positions LEAVES-1 to 2 x LEAVES - 2 are leaves, leaf i
at position LEAVES-1+i. With eight leaves the tree is complete. With fewer, some
leaves sit one level nearer the root than others, and the order of addition
still follows the heap positions. With seven leaves, leaf 0 (position 6) feeds
node 2 beside node 5.

The grouping of a column's sum therefore changes with LEAVES, which the ID
register reports in its LL field, and a row of three or more nonzeros can give
another result at eight leaves than at seven. The products p0, p1 and p2 of a
row of three nonzeros are added as (p1 + p2) + p0 with seven leaves and as
(p0 + p1) + p2 with eight. For products 1.0, 2\ :sup:`24` and -2\ :sup:`24` in
one column, seven leaves give 1.0 (0x3F800000). Eight leaves give +0
(0x00000000), because 1.0 + 2\ :sup:`24` rounds to 2\ :sup:`24`.

Every row leaves each leaf as its elements followed by one end token, and an
empty task gives the end token alone. A node compares 33-bit keys formed from the
end flag above the index, so an end token sorts after every element. The smaller
key goes out. On equal keys both heads are taken, and two elements give one
element carrying the sum while two end tokens give one end token. An element
that passes unpaired goes through the adder's three stages with -0 as the second
operand, which returns every value that the tree can carry unchanged, so the
elements leave a node in the order of selection. A node sends a row's end token
only after both inputs have finished the row, and rows follow each other through
the tree without draining it.

The compare, the select and the update of the two head registers form a
one-cycle loop in each node. The heads are registers loaded from the input FIFO,
so the compare never reads through the FIFO's storage.

Leaf
----

A leaf holds a task queue of four tasks. A task is either a B row number with its
scale or an empty row.

The leaf has eight slots of 16 words, striped over its two banks (second review
of the plan, case 3). Word w of slot s is at address 8s + floor(w/2) of bank
(w mod 2). The words of a fragment therefore alternate between the banks as they
arrive, and a read can use the bank that is not being written. Where a fill
write and a read meet on one bank, the write takes the port, because b_fill_ready
stays high outside reset and a fill word cannot wait.

The leaf requests fragments by the following rule, which relies on the fetch
unit's rules F1 and F2 in Chemung-SPGEMM interface (second review of the plan,
case 2):

* The first request of a row asks for start 0.
* Once a fragment of the row has come back with 16 words and without the row
  end, the leaf may request the following starts, 64 elements apart, ahead and
  several at a time, as far as the reserve rule allows.
* The leaf stops requesting a row once a word with b_fill_end has arrived for it.
  A request that lay past the row's end is answered with one empty word carrying
  the row end, which the leaf discards.
* At most four requests of a leaf are in flight.

A request for any task but the oldest, whose row is being drained, may take a
slot only if at least two slots remain free after it. This reserve rule lets the
oldest row always continue, which rules out a deadlock in which later rows hold
every slot, and it leaves that row two fragments in flight.

Slots are drained in order of task and then of fragment, through a slot map that
records each slot's task and fragment number. A drained word passes through a
read buffer of three words to the element select, which takes one element a cycle
while the link has a credit. The row ends in the leaf when the word with
b_fill_end has been drained, and the leaf then sends the row's end token. A
fragment that ends short without the row end breaks rule F1. The missing
elements are then treated as absent, the error is reported, and the row still
ends.

Other units
-----------

The sequencer takes one A-queue entry a cycle. Nonzero j goes to leaf j as soon
as that leaf has a task credit. At the row end, every leaf that got no nonzero
receives an empty task in the same cycle, which therefore waits until each of
those leaves has a credit.

The request arbiter keeps one buffered request per leaf and moves them round
robin into the b_req output register, with the leaf's number as b_req_leaf.

The fill router registers every B fill input at the north edge and then once more
for each leaf, in that leaf's channel. A word whose leaf tag is LEAVES or more is
dropped there and counted as a stray word. b_fill_ready comes from a register
that is 1 outside reset.

The C FIFO stores the root's tokens, elements and end tokens alike, and returns
one credit for each token it takes out. Its output stage looks one token ahead,
so that it can join an end token onto the element before it as c_out_last, or
send the empty-row beat where an end token follows another end token.

The pass-through delays thru_in by three clk cycles, valid and data alike, which
is within the four cycles that the Chemung-SPGEMM statement of work allows. Each
data stage loads only when the valid of the stage before it is high, so a quiet
bus holds its value.


Flow control
============

Every link between units is registered at the sender. Inside the tree the links
are credit based, and no ready signal passes combinationally between units. The
sender holds a credit counter, set by reset to the depth of the receiver's
storage, and sends only while it has a credit. The receiver returns a registered
credit pulse for each entry that it frees.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 12 12

   * - Link
     - Receiver's storage
     - Round trip (cycles)
     - Credits
     - Rate
   * - Leaf to node
     - Node input FIFO
     - 7
     - 8
     - 1 a cycle
   * - Node to node
     - Node input FIFO
     - 7
     - 8
     - 1 a cycle
   * - Root to C FIFO
     - C FIFO
     - 7
     - 128
     - 1 a cycle
   * - Tasks
     - Leaf task queue
     - 4
     - 4
     - 1 a cycle
   * - Requests
     - Arbiter's buffer entry
     - 4
     - 1
     - 1 in 4 cycles

The round trip is counted from the cycle in which the receiver frees an entry to
the first cycle in which it can take the element that the returned credit let
through. For a link between two nodes it runs as follows, each step being a
register that holds its value in the cycle given.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - t
     - The receiving node pops an entry.
   * - t+1
     - The receiver's credit register holds the pulse.
   * - t+2
     - The sender's credit counter holds the credit, and the sender's select uses
       it.
   * - t+3
     - The sender's select register holds the element.
   * - t+4, t+5
     - The element is in the adder's first and second stage.
   * - t+6
     - The element is in the adder's third stage, whose register is the link
       register.
   * - t+7
     - The element stands in the receiver's FIFO and can be popped.

At one pop a cycle, the pops of cycles t to t+6 each need an entry that is
already full, so seven entries carry one element a cycle with no margin. The
FIFO holds eight, one more than the round trip, so that one more register in the
loop, such as a repeater stage on a long link to the root, does not lower the
rate. A leaf's link has the same round trip. Its element select uses a credit
pulse in the cycle in which it arrives, which saves one cycle, and its link
register after the multiplier's three stages adds one.

The root's link to the C FIFO has the same loop. Eight of its 128 credits keep
the root at one element a cycle while C out is ready, and the other 120 take the
root's tokens while c_out_ready is low, so a stall on C out of up to 120 tokens
does not stop the tree.

A task leaves a leaf's queue in cycle t, the leaf's task credit register holds
the pulse in t+1, the sequencer's counter holds the credit in t+2, the task
register holds the new task in t+3, and the task stands in the queue in t+4. Four
credits thus let a leaf take a task every cycle, which a run of empty A rows needs,
since each empty row gives every leaf a task in one cycle.

A request leaves the arbiter's buffer in cycle t, and the leaf sees the credit,
issues its next request and has it in the buffer after the same four cycles. A
leaf therefore issues at most one request in four cycles. That is ample, since at
most four of its requests are in flight and each takes the fetch latency to
return.


Buffer sizes
============

The design is sized for a fetch latency of 100 +/- 8 cycles per fragment,
counted from the acceptance of a request to the first word of its fragment.

A leaf sends at most one element a cycle, so a full fragment of 64 elements
lasts at least 64 cycles. To hide 108 cycles of latency while one fragment
drains, a long row needs the next two fragments in flight, and the reserve rule
keeps two slots for the draining row for that reason.

In the throughput workload each leaf drains one B row for each A row. With the
shortest B rows of 16 elements a C row has about 8 x LEAVES elements (56 at
seven leaves), since each column appears in about two of the row's B rows, so at
one element a cycle at the root each leaf has about 56 cycles for a row. A row
must be requested 108 cycles before it is needed, which is two rows ahead of the
one being drained. Three rows in progress fit the four tasks and the four
requests in flight with one to spare. The eight slots, which exactly fill a
leaf's two banks of 64 words, hold four fragments in flight, the fragment being
drained and up to three fragments that have arrived and wait.

A leaf reads at most one word every four cycles. A read needs two cycles from a
free buffer entry to its data in the buffer (the address register and the
macro's synchronous read). With striping, the burst of one fragment writes each
bank at most every other cycle. Fragments for one leaf may interleave, and up to
four are in flight, so fill words for several slots can take the same bank for
as many as four cycles in a row. A read buffer of three words lets a read wait
up to six cycles for the port before the leaf's output pauses, which covers that
case. A buffer of two words covered only two cycles, and test=single_leaf with
interleaved fragments showed a one-cycle gap at the root with it (run r004).

The A queue's 64 entries are the register file's depth. They hold nine full A
rows of seven nonzeros beyond the four tasks that each leaf has queued, which is
more than the leaves need to fetch ahead. The C FIFO's 128 entries are derived
under Flow control.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 22 22 12

   * - Memory
     - Macro
     - Count
     - Organisation
     - Ports
     - Size (um)
   * - B fragment banks
     - fakeram7_64x256
     - 2 x LEAVES
     - 64 words of 256 bits (four elements)
     - One port for read or write (clk, ce_in, we_in, addr_in, wd_in, rd_out)
     - 33.25 x 46.8
   * - A queue
     - fakeregfile_64x64
     - 1
     - 64 entries of 64 bits
     - One write port and one read port, both clocked by clk, write mask tied
       high
     - 8.36 x 28.0
   * - C FIFO
     - fakeregfile_128x64
     - 1
     - 128 entries of 64 bits
     - As the A queue
     - 8.36 x 33.6

The macros come with typical Liberty views only. Their clock-to-output is 218 ps,
and setup and hold are 50 ps on every input. Sign-off derates instances that have
only a typical view by 10%, so the budgets below use a clock-to-output of 240 ps.
Every result that rests on these views is an estimate.

Reads are synchronous. A bank returns data after the rising edge of a cycle with
ce_in high and we_in low, a register file after a rising edge with ren_in high,
and both outputs hold otherwise. A bank write replaces the whole word. A register
file read of the address written in the same cycle returns the old data, so the A
queue and the C FIFO never read an entry in the cycle in which it is written. The
project's behavioural models of the three macros follow these rules.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Domain
   * - clk
     - 833 ps (1.2 GHz)
     - Every unit except the APB state machine
   * - pclk
     - 10 ns (100 MHz)
     - The APB state machine

Both clocks enter on ports of the same names and are asynchronous to each other.
In the shift mode both run at 200 MHz. The modes are ``func`` and ``shift``.


Resets
======

No flop has an asynchronous reset, because no ASAP7 scan flop has one. rst_n and
presetn are asynchronous inputs, and each passes a two-stage synchronizer into
its own domain. The synchronized, active-high core reset is called ``rst``. A
second synchronizer carries rst_n into pclk, so that the APB state machine knows
when the core is in reset. Flops reset synchronously, or have no reset where they
hold only data (pipeline data, held operands, the pass-through, the
synchronizers).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect when asserted alone
   * - rst_n
     - Clears every core unit, the configuration registers (ENABLE goes to 0),
       the counters and the error bits. Rows in flight are lost. a_in_ready and
       b_fill_ready go low and b_req_valid and c_out_valid go low within three clk
       edges of rst_n falling, because each is its register ANDed with the
       inverted rst, and no port accepts a transfer while the core is in reset.
       The fetch unit, which shares rst_n, drops its requests. An APB access that
       meets the core in reset ends with an error. The pass-through keeps running
       and is not reset (second review of the plan, case 1).
   * - presetn
     - Clears the APB state machine only. A write that the core has already seen
       completes whole, and the core's registers keep their values.

Each reset must be held for at least four pclk cycles (40 ns), with both clocks
running. A domain needs four edges of its clock to take a reset. The first edge
can miss an asynchronous assertion, the two-stage synchronizer takes the next two,
and the clock gates, whose enables are ORed with the synchronized reset, pass the
fourth edge to the flops behind them once their latches have opened during the
low phase before it. Four pclk cycles cover this in both domains, including the
pclk synchronizer through which the APB state machine sees rst_n. The same length
closes the four-phase handshake. A request that a reset cuts off is dropped in
pclk or answered in clk, its acknowledge is seen low through the pclk
synchronizer, and the APB state machine starts no access while an acknowledge is
still high, so the first access after either reset starts from a closed
handshake.

After power-up the pass-through's output valid is unknown until thru_in_valid has
been held at a known low for three clk cycles.


Clock-domain crossings
======================

Only the reset inputs and the APB handshake cross between domains.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Signal
     - From
     - To
     - Crossing
   * - rst_n
     - Outside
     - clk and pclk
     - Two-stage synchronizer in each
   * - presetn
     - Outside
     - pclk
     - Two-stage synchronizer
   * - Request
     - pclk
     - clk
     - Two-stage synchronizer
   * - Acknowledge
     - clk
     - pclk
     - Two-stage synchronizer
   * - Address, write data, strobe, direction
     - pclk
     - clk
     - Held stable while the request is high
   * - Read data
     - clk
     - pclk
     - Held stable until the acknowledge falls

The APB state machine carries one access at a time. It loads the address, the
write data, the strobe and the direction into pclk flops without reset, and then
raises the request. The clk side performs the access in the cycle after it first
sees the request high, loads the read data into a clk register and raises the
acknowledge. The pclk side sees the acknowledge, ends the APB access and drops
the request, and the clk side then drops the acknowledge. The held values change
only while no request is open, so they are stable whenever the other side samples
them, and no write is ever half done.


Scan
====

Every flop is a scan flop. Sixteen chains are stitched once the clock tree is
built, fifteen on clk (scan_in[14:0] to scan_out[14:0]) and one on pclk
(scan_in[15] to scan_out[15]). Chain 15 holds only the APB side's few pclk flops, so the clk
chains share the other flops, about 1,720 each, and one load takes about 8.6 us
at the shift rate of 200 MHz. The chains of the routed layout are given in
Chemung-SPGEMM integration notes, section Scan. The ASAP7 scan flop has an
inverting output only, so data inverts at each flop along a chain. No chain
ends on a synchronizer's first stage, since its output would then reach a scan
port without a second stage. In the RTL, scan_in is unread and scan_out is tied
to zero.

Each chain takes its flops clock net by clock net. The flops under one leaf
buffer of the tree form one run, in place order, so a hop inside a run joins
two flops on one clock wire and needs no hold padding. The runs go in a snake
through bands of the die of equal flop count, and in windows of eight runs
from the latest clock to the earliest, so that a hop from one run to the next
inside a window has its capture clock no later than its launch clock. A hop
between two clock nets that hold repair pads with two buffers or more takes a
lockup latch instead: an ASAP7 DLLx1 (scan_lockup_N), open while the clock is
low and clocked from the net of the flop that launches into it. The bit then
moves on at the falling edge and the capturing flop takes it at the next
rising edge, so the chain still shifts one bit a cycle. A latch is one cell
against two or more buffers, and three times a buffer's area, so a hop that
one buffer mends keeps its buffer. The latches feed scan inputs alone. The
shift mode times them: the launching flop into the latch on one clock net,
and the latch into the capturing flop over half a period. Sign-off lists them
by name as the design's only latches (the layout of run r026 holds 163).

The spare flops (see Spare cells and decap) are on no chain. Their scan input,
scan enable, data and clock are tied low with their group's tie cell, so they
neither load scan_en nor join the shift, and the chains keep their lengths. A
metal-only change that uses a spare flop moves its clock pin from the tie net to
the nearest leaf net of the tree and its data pin to the new logic. To put the
flop on a chain, the change cuts the hop between two neighbouring flops of one
leaf net, joins the earlier flop's QN to the spare's SI and the spare's QN to the
later flop's SI, and moves the spare's SE from the tie net to the scan_en net
that feeds those flops. The chain then grows by one flop and inverts once more,
which the test patterns must follow.

scan_en drives the test pin of every clock gate, so every flop shifts whatever
its gate's enable, and after the flow's flop swap it drives the scan enable of
every flop. It is low throughout functional operation, so the functional mode
holds it at 0 by case analysis and only the shift mode times it, at 200 MHz.
Timed in the functional mode with 40% of the period outside the block, scan_en
could not reach its 29,000 scan-enable pins within the rest of the cycle (run
r002).


Clock gating and operand isolation
==================================

Every clock gate is an spgemm_clock_gate, which holds the ASAP7 ICG cell. Gates
sit per unit and per register group, as high in the tree as the enables allow, so
that an idle leaf, node or pass-through stops its clock at the branch. At least
90% of flops are behind a gate. Each gate's enable is ORed with its domain's
synchronized reset, so that a synchronous reset reaches every flop behind a gate.
Enables come from registered signals, since a gate's enable is due earlier than a
flop's data. The merge node's head and select registers are not gated by an
enable computed in the same cycle, to keep the gate off the node loop.

Idle arithmetic holds its operands. The input registers of every multiplier and
adder load only with a valid element, so an idle leaf or node does not toggle its
datapath.


Floorplan
=========

The core is a rectangle of aspect 1.5 with its long side east to west, sized so
that the standard cells after scan insertion and the macros fill 62% of it. At
seven leaves and the frozen RTL the cells take 14,699 um\ :sup:`2`, with every
flop counted at the area of its scan twin, and the macros 22,300 um\ :sup:`2`.
The core is then 299.106 x 199.530 um in 739 rows, at aspect 1.50 and a
starting utilization of 62.0%, and the die is 303.426 x 203.850 um (run r012).
This outline is fixed from the RTL freeze on.

The banks stand in three rows of six macro columns. Facing columns are separated
by a vertical channel, so each row has three channels and a leaf is the pair of
banks that face each other across a channel in one row. The banks' pins lie on
their west edge, so a bank west of a channel is mirrored (MY) and one east of it
is in R0, and no macro is rotated. Seven leaves use seven of the eight bank
slots. The north-east slot stays free, and placement uses it for cells that have
no fixed region. A channel holds only its leaf's bank side (slot control, read
buffer and element select), which keeps it sparse enough for the 1,040 macro
pins that face it. The channels share the width that the banks and the strips
leave, 26.5 um between facing bank columns.

The top row of the middle channel holds no banks. That place, under the north
pins, holds the A queue, the sequencer, the request arbiter and the fill
router's registers, the north register and the per-leaf registers at the head of
the channels. The per-leaf registers were first planned in the channels, but the
read buffer of three words left no room there under the density limit (run
r004), and placement draws them toward their banks as timing needs. A strip
52.4 um high south of the field holds the leaves' multipliers
and links at the foot of their channels, the merge nodes with the level-one nodes
beside their leaves and the root near the C out pins, the C FIFO, the registers
and the core clock entry. The pass-through's first stage sits in a strip 8 um
wide on the west edge, and its second and third stages in one 12 um wide on the
east edge, so the long crossing of the field is a full flop-to-flop cycle. The
stages need little area (see the region table), so the strips are narrower than
the plan's 16 and 26 um, and the width that they give up lets the channels start
under the density limit.

The fill bus runs vertically in the channels on M5 and M7 and across the top
macro row on M6. The pass-through crosses the lower two macro rows on M6, with
repeaters only in the channels. M4 in the channels is left to the macros' pins.
Signals use M1 to M7, and the power grid (see Power grid) uses M8 and M9, with
M7 stripes over the macros alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Ports (layers)
   * - North
     - A in, B request and B fill, above the north place (M5, M7)
   * - South
     - clk, rst_n, C out near the middle, APB and scan (M5, M7)
   * - West
     - thru_in_valid and thru_in_data, level with the lower two macro rows
       (M4, M6)
   * - East
     - thru_out_valid and thru_out_data, level with the lower two macro rows
       (M4, M6)

Every region must start placement at no more than 60% cell density. The table
gives the regions at seven leaves, every one under the limit (run r004). Sizes
are measured between the core edge and the macros. The free area leaves out the
2.16 um halos around the macros, the tap cells, the A queue in the north place
and the C FIFO in the south strip.

.. list-table:: Regions at the start of placement
   :header-rows: 1
   :widths: 24 18 20 20 18

   * - Region
     - Size (um)
     - Free area (um\ :sup:`2`)
     - Cell area (um\ :sup:`2`)
     - Density
   * - Leaf channel (each of 7)
     - 26.6 x 46.8
     - 1,028.6 to 1,031.2
     - 576.9 to 579.3
     - 56.0% to 56.3%
   * - North place
     - 91.9 x 51.1
     - 3,951.1
     - 1,268.3
     - 32.1%
   * - South strip
     - 299.2 x 52.4
     - 15,137.0
     - 8,608.4
     - 56.9%
   * - West strip
     - 8 x 93.6
     - 525.7
     - 187.7
     - 35.7%
   * - East strip
     - 12 x 93.6
     - 899.7
     - 419.4
     - 46.6%

Timing-driven placement pulls cells out of the south strip into the free bank
slot and toward the channels, and the placed densities run from 42% in the west
strip to 61% in channel 3 (run r004).


Power grid
----------

The block is fed from bumps over it, as Chemung-SPGEMM integration notes
describe under Power grid, and its static drop may be at most 2.5% of 0.7 V, or
17.5 mV, on each rail. At full load the block draws about 115 mW at TT, which is
about 165 mA on each rail. The grid has four parts.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 30 30

   * - Part
     - Layer
     - Width (um)
     - Pitch for each net (um)
     - Joined to
   * - Rails
     - M1, M2
     - 0.018
     - 0.54 (every row edge)
     - M9 straps, by stacks of two cuts
   * - Mesh
     - M8
     - 0.12
     - 0.54, midway between rails
     - M9 straps
   * - Straps
     - M9
     - 1.4
     - 5.0, with VDD and VSS 2.5 apart
     - rails and mesh
   * - Macro stripes
     - M7
     - 0.544
     - 6.0 over banks, 2.4 over register files
     - macro M4 pins and mesh

The M8 mesh must run over the macros, because a macro's current otherwise
travels along the M9 straps to the end of its macro column before it can spread.
A macro grid clears the layers that its own stacks pass from the core grid over
the macro and its halo, so the macros are joined to M7 stripes of their own,
which end on M8 and leave the mesh whole. The register files draw about 9 mA
each over 8.4 x 28 um, ten times the current density of a bank, so their
stripes are 2.4 um apart and give each net three or four stripes. The macro
grids have a halo of 1.08 um, half the placement halo, because a grid halo as
wide as the placement halo stripped the stacks from the rail along each macro
row's edge.

A rail of 0.018 um has about 28 ohm/um with M1 and M2 together, so the drop at a
cell of high current, such as a clock buffer, is set mostly by its distance
along the rail to the nearest stack of its net. The rows end 2.16 um from a
macro, so an M9 strap over a halo has no stack, and with straps of each net every
10 um a clock buffer at a channel edge was 8 um from its stack and dropped
19.9 mV. Straps of each net every 5 um keep that distance under 5 um. They are
1.4 um wide, so that 1.1 um is left between neighbours, above the 1.0 um that
the kit asks between wide M9 shapes. The M8 mesh has one strap between every
two rails, which is as dense as the rail stacks allow (0.055 um from each strap
to a stack). The drop measured on the routed layout is given in run r011.


Spare cells and decap
---------------------

The layout carries groups of spare cells, so that a logic fault found after
the base layers are made can be fixed by a change of the metal and via masks
alone. A group holds what such a fix of this RTL most likely needs.

.. list-table:: Content of one spare group
   :header-rows: 1
   :widths: 18 26 10 46

   * - Name
     - Cell
     - Count
     - Typical use
   * - inv
     - INVx2
     - 2
     - inverted enable or valid, inverted mux select
   * - nand2, nor2
     - NAND2x1, NOR2x1
     - 2 each
     - gated enable or valid
   * - and2, or2
     - AND2x2, OR2x2
     - 1 each
     - condition added to a handshake
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - 1 each
     - condition added to a handshake, in one stage
   * - ao22
     - AO22x1
     - 2
     - mux on a select, or the hold mux of a new register bit
   * - xor2
     - XOR2x1
     - 1
     - compare or parity bit
   * - buf
     - BUFx4
     - 2
     - repeater on a long new wire
   * - flop
     - SDFHx1
     - 2
     - extra register bit
   * - tiehi, tielo
     - TIEHIx1, TIELOx1
     - 1 each
     - the group's own constants

Every cell is LVT, the flavour of the design's flops. A metal-only change
cannot change a cell's threshold voltage, because the implants are base layers,
so a spare must be as fast as the logic that it joins. The group's leakage at
LVT is about 20 nW at TT. The flops are the design's own scan flop.

Each spare input is tied to its group's tie cells, the inputs of nor2, or2 and
oai21 high and all others low, the flops' clock, data, scan input and scan
enable among them. Every spare output is open. Instances are named
spare_G_KIND_N, and the tie cells spare_G_tiehi and spare_G_tielo, where G is
the group's number. No spare is on the clock tree or on a scan chain (see Scan).
The gates, tie cells and tie nets are marked dont_touch, so no repair of the
flow uses, resizes or removes them. The spare flops are left unmarked, because
the tree builder stops on a marked flop. No repair reaches them, since their
clock is tied and their output is open.

The groups are placed after placement, in a stage of their own and ahead of the
clock tree. Every site of the rows must lie within 21 um, centre to centre and
Manhattan, of a group centre, which leaves 4 um for the spread of a group's
cells and for later legalization below the 25 um that every placed cell must
meet. The centres are picked greedily from points 2 um apart along the rows,
each pick taking the most uncovered points, weighted by the placed cell density
around them, so that dense logic is covered first. A pick that later picks
cover entirely is dropped. The cells of a group take the free sites nearest its
centre, so no placed cell moves. No centre stands in a pass-through fence or
within 5 um of the halo of a macro edge that carries pins, where the fill bus
reaches the banks. The channels' own cells are up to 70 um from the south strip,
so the channels carry groups along their middle. The layout of run r025 has
102 groups of 19 cells (1,938 cells, 238 um\ :sup:`2`).

After routing, every free site of the rows is filled with the widest cell that
fits, from the kit's decap cells (DECAPx10 down to DECAPx1, 22 to 4 sites)
ahead of plain filler (2 and 1 sites), each in the flavour that matches its
neighbours. Decap therefore stands in every gap of 4 sites or more, beside the
cells that switch most (the leaves' multipliers, the tree's adders and the
clock buffers) as much as anywhere else, and plain filler is left only in the
narrower gaps. The kit's views give decap no capacitance. Chemung-SPGEMM
integration notes, section Power, give the decap area with an estimate of its
capacitance.

Metal revision 0x02
-------------------

Metal revision 0x02 adds CTRL.FREEZE (Chemung-SPGEMM interface, section
CTRL.FREEZE) and reads 0x02 in ID[15:8]. It is made on the base layers of
release 1.2, in metal and vias alone, from 16 spare cells of five groups near
the register block. No cell is added, removed, resized or moved, fill and decap
included, and no wire or via above M5 changes.

In the RTL, FREEZE is a bit of the control register, set by a CTRL write with
``pstrb[0]`` high and cleared by ``rst_n``. Each counter's clock gate enable
becomes ``rst | clear | (event & ~freeze)`` in place of
``rst | clear | event``, so CLEAR and reset still reach the counters while
they are frozen. The CTRL read returns FREEZE in bit 1, and the ID constant
changes in bits 8 and 9. The netlist change follows the synthesized logic of
release 1.2. There each counter's enable is a NAND of the inverted event and
the inverted ``rst | clear``, so one NAND of the inverted ``rst | clear`` with
FREEZE gives a term that is low only while FREEZE is 1 and neither reset nor
clear is active. An AND of that term takes over each enable net at its driver,
whose output moves to a new net into the AND, so that each enable net keeps its
routed wires to its gate.

.. list-table:: Spares used
   :header-rows: 1
   :widths: 20 14 66

   * - Spare
     - Cell
     - Function and nets joined
   * - spare_65_flop_1
     - SDFHx1
     - FREEZE: clock from the control register's leaf net, D from
       spare_65_nor2_0, scan from regs.error_flags[3], SE from the control
       register's scan enable net, QN to the scan input of regs.acknowledge
   * - spare_65_ao22_1
     - AO22x1
     - hold mux: CTRL write and ``pwdata[1]`` (inverted), or no write and
       FREEZE (inverted)
   * - spare_65_nor2_0
     - NOR2x1
     - next FREEZE: the hold mux's output and reset, both low
   * - spare_65_inv_0
     - INVx2
     - FREEZE from QN
   * - spare_65_nand2_0
     - NAND2x1
     - counting term: not (FREEZE and neither reset nor clear)
   * - spare_65_and2_0, spare_62_and2_0, spare_68_and2_0, spare_70_and2_0
     - AND2x2
     - enables of ROWS_IN, ROWS_OUT, ELEMS_OUT and ERR_LONG_COUNT
   * - spare_70_ao22_0
     - AO22x1
     - enable of ERR_STRAY_COUNT, as an AND with the second pair on the low
       tie
   * - spare_65_nor2_1, spare_62_ao22_1
     - NOR2x1, AO22x1
     - CTRL read bit 1: address 1 decoded from the existing address terms,
       and FREEZE ORed into the read data
   * - spare_65_buf_1
     - BUFx4
     - the address term ``paddr[3:2] != 0``, whose NAND2xp33 is too weak
       for the two ID spares' wires
   * - spare_59_nor2_1, spare_70_ao22_1, spare_65_or2_0
     - NOR2x1, AO22x1, OR2x2
     - ID read: address 0 decoded, bit 8 cleared and bit 9 set at address 0

FREEZE is clocked from the leaf net of the control register's clock gate, the
net that clocks ENABLE, as a fourteenth sink beside the twelve registers and
the lockup latch there. It joins scan chain 6 between regs.error_flags[3]
and regs.acknowledge, on the same leaf net, as section Scan describes. Chain 6
grows from 1,841 to 1,842 flops and gains one inversion, so ``scan_out[6]``
now carries the scan data true where it carried it inverted.

``eco/metal_eco.tcl`` lists the change as the spares and the nets that their
pins join, and the functional pins that leave their nets. It picks the
nearest idle spare of each kind by query, and reroutes only the nets that the
change touches, incrementally, within M2 to M5 wherever a net's wires allow.
The clock join is routed first and alone. A spare whose routing would change
a wire above M5 is refused for the next nearest. Run r028 gives the trials.
42 nets are rerouted, the clock leaf among them, and only M1 to M5 and V1 to
V4 change.

At sign-off (runs r029 and r030) the new paths meet their limits with
margin. The worst of them at SS is the ID and CTRL read from the pclk address
registers into the clk read register, with +170.8 ps under the crossing's
833 ps maximum delay; it is also the shift mode's worst setup path. FREEZE
reaches the five clock gate enables with +350.7 ps or more at SS, and the
enables from any start with +197.5 ps or more. Hold on the new wires is met
at FF with +45.0 ps or more on the functional paths and +20.6 ps on the new
scan hops (``make eco-paths`` lists each, on sign-off's parasitics). The worst slack of the block in each mode and corner
is that of release 1.2 within 1 ps, but for the shift mode's setup at SS,
which falls from +298.3 to +170.8 ps.

After the change 97 of the 102 groups are complete. Groups 59, 62, 65, 68
and 70, at the register block, keep 79 idle cells between them, among them
one AND2 (group 59) and six of their ten AO22 cells. 2,659 logic cells around
them (5,529 placed cells with fill, decap and taps) now lie beyond 25 um of a
complete group, so a later change there must reach farther or use the
partial groups. ``make eco-spares`` lists the spares used and these figures.

Timing budget
=============

Timing is closed at SS (0.63 V, 100 C) with 5% derates and checked for hold at
FF as well. The uncertainty is 25 ps for setup and 8 ps for hold. A flop-to-flop
path has about 670 ps for logic and wire, after the clock period less the
uncertainty, an ASAP7 scan flop's clock-to-output (about 65 ps) and setup (about
30 ps) at SS, and the 5% derate on what remains. That is about 20 to 25 gate
levels.

The port budgets of the Chemung-SPGEMM statement of work are the delays outside
the block, counted from the mean clock arrival at the port registers. What
remains inside is the period less the outside delay, the uncertainty and the
flop's setup (inputs) or clock-to-output (outputs), divided by 1.05 for the
derate.

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Ports
     - Direction
     - Outside (ps)
     - Inside (ps)
   * - B fill data and b_req_ready
     - In
     - 455
     - about 310
   * - B request and b_fill_ready
     - Out
     - 455
     - about 275
   * - A in data and valid
     - In
     - 335
     - about 420
   * - a_in_ready
     - Out
     - 335
     - about 390
   * - C out data and valid
     - Out
     - 375
     - about 350
   * - c_out_ready
     - In
     - 375
     - about 385
   * - thru_in
     - In
     - 415
     - about 345
   * - thru_out
     - Out
     - 415
     - about 310
   * - APB inputs
     - In
     - 4,000
     - about 5,650
   * - APB outputs
     - Out
     - 4,000
     - about 5,600

scan_in and scan_out have 40% of the period outside in both modes, and scan_en
40% of the shift period (see Scan). The first and last flops of the port paths
sit within about 100 um of their pins.

The clock pins of the macros are tapped early, by at least 50 ps at FF and about
80 ps at SS, so that their 50 ps hold is met by design and not by thousands of
buffers on the write buses. The tree builder would clock the macros on a tree of
their own, so their clock pins are taken off before the tree is built. Each
macro then gets a branch of its own, a chain of BUFx12f buffers one every 45 um
from a net of the register tree or from the clock port, chosen so that the
macro's clock leads its earliest driving register by 65 to 90 ps at FF. The
leads are measured again after the timing repair that follows the tree, and a
macro that fell under 65 ps is tapped anew. The final stage prints each lead at
FF on the extracted wires, and the flow stops if one is under 50 ps. The lower
bound leaves the routes 15 ps: with 58 ps, the C FIFO's lead fell from 59.7 ps
after the tree to 50.2 ps after routing (runs r025, r026). The bank
write and address paths give up that time and keep about 580 ps. A bank read has
about 510 ps after the derated 240 ps clock-to-output, and the early clock adds
about 80 ps to it.

The register tree is built with a skew bound of 25 ps. With 40 ps, the tree
clocked leaf 2's slot registers early enough that no branch could lead them by
50 ps at FF (run r010).

The critical loop is each node's compare, select and head update, which must take
under 400 ps, so that the wire from the far inputs of the level-two nodes and the
root fits the rest of the cycle.


Speed grade 1.25 GHz
====================

A memory part whose pins run at 10.0 Gb/s fills the 256-bit fill port at
1.25 GHz, so the block has a second implementation at 800 ps. It has the
function of metal revision 0x02 (the RTL with ``eco/rtl.patch``), the same
pins, pin order, outline, macro plan, grid, spare rule and decap, and the same
corner, derates, uncertainty and port budgets. Only the clk period changes,
and with it the bounds of the clock-domain crossings and the resets, which are
one core period. The grade's SDC files set the period
(``constraints/spgemm_1250_clock.tcl``) and then read the 1.2 GHz files,
which take 833 ps where no period is set. FREEZE is an ordinary flop of the grade's
netlist, not a spare. ``make GRADE=1250`` builds the grade in
``build/grade-1250``, and ``signoff/spgemm_1250.toml`` signs it off.

Budgets at 800 ps
-----------------

Every budget of Timing budget loses 33 ps, and 31 ps of logic after the
derate. A flop-to-flop path keeps about 640 ps for logic and wire, about 20
gate levels. The delays outside the block stay as the statement of work gives
them, so the inside budgets of the ports shrink by the same 31 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Direction
     - Inside at 833 ps
     - Inside at 800 ps
   * - B fill data and b_req_ready
     - In
     - about 310
     - about 280
   * - B request and b_fill_ready
     - Out
     - about 275
     - about 245
   * - A in data and valid
     - In
     - about 420
     - about 390
   * - a_in_ready
     - Out
     - about 390
     - about 360
   * - C out data and valid
     - Out
     - about 350
     - about 320
   * - c_out_ready
     - In
     - about 385
     - about 355
   * - thru_in
     - In
     - about 345
     - about 315
   * - thru_out
     - Out
     - about 310
     - about 280

The APB budgets stay, since pclk stays at 100 MHz, and so do the scan pins'
40% of the shift period.

The merge node's compare, select and head update must take under about 370 ps
to leave the wire from the far node inputs its share. A bank read keeps about
480 ps after the 240 ps clock-to-output, which carries the 10% derate of the
typical-only view, and the early macro clock adds about 80 ps to it. The write
and address paths give that lead up and keep about 550 ps.

A clock gate's enable is due a setup time (about 55 ps at SS) before the
gate's own clock, which the tree brings earlier than the registers' clock by
the buffers below the gate. An enable from registers loses that lead from its
cycle. An enable from an input port loses it from the port's inside budget.

Reading the released layout at 800 ps
-------------------------------------

Timed with the grade's constraints on its sign-off parasitics, the release 1.3
layout misses at SS in the functional mode alone, on five endpoints and by
19.8 ps at most (run r031). TT, FF and the shift mode keep more than 60 ps.

.. list-table:: Setup endpoints of the release 1.3 layout at 800 ps, SS (run r031)
   :header-rows: 1
   :widths: 38 16 14 32

   * - Class
     - Within 60 ps
     - Failing
     - Worst (ps)
   * - B input ports
     - 13
     - 3
     - -19.8, b_req_ready through two hold buffers
   * - Pass-through
     - 3
     - 1
     - -1.7, thru_in_valid into the valid gate
   * - Leaf datapath
     - 566
     - 1
     - -1.9, drain select into the multiplier
   * - Merge node
     - 178
     - 0
     - +14.2, the adder
   * - Clock gate enables from registers
     - 1
     - 0
     - +23.5
   * - C input port
     - 1
     - 0
     - +24.9
   * - Macro writes
     - 7
     - 0
     - +32.4
   * - Macro reads
     - 0
     - 0
     - none within 60 ps

Levers
------

The classes give the levers, and what each can buy at SS.

* Repair and sizing at 800 ps. The leaf datapath, the merge node and the B
  port paths miss by tens of picoseconds at most, which the flow's repair
  buys with sizing and faster threshold voltages when it is aimed at 800 ps.
  SLVT may reach 32% of cells; faster cells on a path also thin its hold at
  FF.
* Hold padding. At 833 ps the padding of a port path sat ahead of its fan-out
  (88 ps on b_req_ready). A layout of its own at 800 ps places the padding
  with the tighter setup in view.
* Useful skew at the gates. The pass-through's valid gate takes
  ``thru_in_valid`` into its enable, and the tree clocks it 250 to 270 ps
  ahead of the mean arrival that the port budget counts from. That leaves
  about 35 ps for a path of 65 ps. The gate drives four registers, in the west
  and the east fence, through a chain of buffers that crosses the die. After
  the tree is built, a gate enabled from a port moves below the buffers of its
  chain that stand beside it and drive a single buffer, and takes ICGx5 for
  the wire that the last of them drove (``port_gates_down`` in
  ``flow/settings_1250.tcl``). For the valid gate that is one BUFx16f, 21 ps
  at SS. The registers keep their latency, since the cells below them stay.
  Moving the gate further, to the buffers in the middle of the die, took its
  enable wire across the die or left the gate to drive the crossing wire.
* Placement. The B ports sit on the north edge beside the request arbiter and
  the fill router, and the pass-through fences hold their paths at the pins.
  The grade keeps the release's floorplan.

The grade makes no RTL change. A registered enable would take the port off the
valid gate's path, and is left to the RTL.

Result
------

The grade's own layout signs off at 800 ps (run r033). Its worst setup slack is
+17.9 ps at SS, inside a leaf's multiplier, and its worst hold slack +1.1 ps at
FF, on a scan hop. The valid gate's clock comes 21 ps later than the tree put
it. Repair at 800 ps met the paths with LVT sizing first, so SLVT is 5.4% of
cells against 6.0% at 1.2 GHz, and the grade holds 3,887 hold buffers against
release 1.2's 4,450, 2,294 of them in the port class. Standard-cell power at
full load is 28.2 mW at TT, with idle at 9.3% and two leaves at 41.7% of it,
and the static drop is 1.64% on the worst rail. The pins, macros, outline and
grid are release 1.2's, and the spare rule places 99 groups on the grade's
placement.


Eight-leaf derivative
=====================

The derivative is the block of release 1.3 with LEAVES = 8: the same RTL
(the frozen RTL with ``eco/rtl.patch``), pins, constraints, clocks, modes,
port budgets, scan plan, clock gating, grid rule, spare rule and decap, with
16 banks and an outline of its own. Its ID register reads LL = 0x08. It suits
an accelerator whose splitter cuts A rows at eight nonzeros, whose rows then
reach the block whole. ``make DERIVATIVE=leaves8`` builds it in
``build/leaves8`` from a patched copy of the sources whose top takes LEAVES =
8, since sign-off elaborates the top with no parameter override, and
``signoff/spgemm_leaves8.toml`` signs it off with the 1.2 GHz constraints.
The settings of its own are in ``flow/settings_leaves8.tcl``.

Cells and outline
-----------------

The outline follows the rule of Floorplan from the derivative's own
synthesis (run r036): standard cells with every flop at its scan twin's area,
plus the macros, fill 62% of a core of aspect 1.5. It was fixed at the first
full pass (run r037).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Seven leaves (release 1.3)
     - Eight leaves
   * - Synthesized cells, macros included
     - 82,322
     - 93,774
   * - Flops and clock gates
     - 27,672 and 289
     - 31,415 and 329
   * - Cell area with scan flops
     - 14,699 um\ :sup:`2`
     - 16,653 um\ :sup:`2`
   * - Macros
     - 14 banks, A queue, C FIFO: 22,300 um\ :sup:`2`
     - 16 banks, A queue, C FIFO: 25,413 um\ :sup:`2`
   * - Core
     - 299.106 x 199.530 um, 739 rows of 5,539 sites
     - 318.870 x 212.760 um, 788 rows of 5,905 sites
   * - Die
     - 303.426 x 203.850 um (61,853 um\ :sup:`2`)
     - 323.190 x 217.080 um (70,158 um\ :sup:`2`)
   * - Starting utilization, aspect
     - 62.0%, 1.50
     - 62.0%, 1.50

Floorplan
---------

The macro plan is release 1.2's with the eighth slot filled: three rows of
six bank columns, the middle channel's top row kept for the north place, and
leaf 7 in the north-east slot. The channels are 33.12 um across, the south
strip 318.9 x 65.4 um, and the west and east strips keep their widths. At
seven leaves placement used the free north-east slot for 12,288 cells of
1,992 um\ :sup:`2` (release 1.2's placed DEF), which at eight leaves go to
the north place and the channel heads. Every region starts under 60%, so no
region of its own was needed for the overflow.

.. list-table:: Regions at the start of placement, eight leaves (run r036)
   :header-rows: 1
   :widths: 30 24 24 22

   * - Region
     - Free area (um\ :sup:`2`)
     - Cell area (um\ :sup:`2`)
     - Density
   * - South strip
     - 20,283.0
     - 9,855.4
     - 48.6%
   * - North place
     - 4,294.8
     - 1,404.9
     - 32.7%
   * - Leaf channel (each of 8)
     - 1,334.4 to 1,334.5
     - 577.5 to 581.6
     - 43.3% to 43.6%
   * - West strip
     - 527.2
     - 187.7
     - 35.6%
   * - East strip
     - 902.3
     - 419.4
     - 46.5%

The register files are placed a micron west of an M9 strap as at seven
leaves, and further west where an M5 track would run over their column of
pins (run r037).

Merge tree and fill bus
-----------------------

With eight leaves every leaf sits at the tree's lowest level, so the four
level-one nodes each take a pair of leaves: node 3 leaves 0 and 1 in the west
channel, node 4 leaves 2 and 3, node 5 leaves 4 and 5, node 6 leaves 6 and 7
in the east channel. Placement put each level-one node below its pair, the
level-two nodes at x = 90 and 249 um and the root at x = 157 um beside the C
out pins. The root's inputs from node 2 run about 92 um, against about 69 um
at seven leaves, and no path between nodes comes within 60 ps of failing at SS
(run r037).

The fill bus reaches 16 banks. It runs down the channels on M5 and M7 and
across the top macro row on M6, which at eight leaves reaches a bank column
further east, while the pass-through crosses the lower two macro rows on M6.
The two buses do not share a row. The macro write paths keep 50.8 ps at SS.

Clocks and hold
---------------

The tree reaches 31,361 clk registers. Each macro's branch leads its earliest
driving register by 66.6 to 92.4 ps at FF (the floor is 50 ps, design review
R12). As in the 1.25 GHz grade, the pass-through's valid gate moves below the
buffer beside it after the tree is built (``port_gates_down``), since its
gating check was the worst setup path with the gate where the tree put it,
and the repairs around it had left 18 scan hops short of hold at FF (run
r037). The layout holds 6,915 hold buffers (port 2,944, macro 2,429,
functional 1,036, scan 506), against 4,450 at seven leaves. The macro class
grows most, because the longer branches of the wider field clock the banks'
read data out earlier than at seven leaves.

Power and drop
--------------

Sign-off power on the workload is 128.08 mW, 10.3% above release 1.3's
116.09 mW, on 13.4% more die area, so the power density falls slightly. The
design review's estimate was 13%. The static drop is 1.57% on the worst rail
with each SRAM at 1.5 mW, fed at the bump points of the derivative's own M9
straps (``signoff/spgemm_leaves8_sources.toml``). Standard-cell power at TT
is 30.133 mW at full load (eight leaves), with two leaves at 34.8% and idle
at 9.4% of it.

Order of addition
-----------------

The tree decides the order in which a column's products are added (see Merge
tree), so the derivative can sum a row of three or more nonzeros to another
result than the seven-leaf block. Software that compares results across
products must read LL from the ID register.

Pins
----

The derivative has the released port list on its longer edges, by the
released rules. A and B are above the north place, C out near the middle of
the south edge beside clk, and the pass-through pairs go in bit order, one
pair a track height, level with the lower two macro rows: from 69.708 um
(thru_in_data[0]) to 163.344 um (thru_in_data[511]) above the die's lower
edge, the valid pins at 116.496 um. The band is 13.248 um higher than the
seven-leaf block's, so only engines of one product abut. The derivative's
hand-off holds its own pin order file, which serves both neighbours.

Result
------

The derivative's whole sign-off passes every check but DRC (run r037). Setup
keeps +35.2 ps at SS and hold +1.6 ps at FF, SLVT is 6.20% of 117,433
cells, every placed cell lies within 22.95 um of one of 115 spare groups, and
routing ends with no marker. The 32 DRC markers lie inside the kit's view of
the C FIFO, between a pin and the macro's own supply stripe 24 nm apart, and
are listed as a fault of the sign-off command's DRC item (see the README).


Cell, area and power budget
===========================

LEAVES is the value whose placed cell count comes nearest the 85,000 cells of
the Chemung-SPGEMM statement of work. The RTL was synthesized at SS with the
functional constraints for 8, 7 and 6 leaves (run r001), and the eight-leaf
netlist was placed to measure the growth from synthesis to placement, which is
11.7% from buffering, timing repair and tie cells (run r002). Seven leaves come
nearest, so LEAVES is 7. Four and five leaves lie further from the target and
were not synthesized. The workload and every test follow LEAVES, which the
testbench reads from the ID register, so a smaller tree is never fed rows that
it cannot take.

.. list-table:: Cells by LEAVES
   :header-rows: 1
   :widths: 12 22 14 16 36

   * - LEAVES
     - Synthesized cells
     - Flops
     - Clock gates
     - Placed cells
   * - 8
     - 88,964
     - 29,170
     - 319
     - 99,333 (run r002)
   * - 7
     - 78,858
     - 25,833
     - 282
     - 88,215 (run r003)
   * - 6
     - 67,887
     - 22,353
     - 243
     - 75,800 (estimate)

Synthesized counts include the macros, and placed counts leave out the macros
and the tap cells. The leaf's read buffer later grew from two words to three
(run r004), which brought seven leaves to 82,749 synthesized cells (27,674
flops, 289 clock gates) and 92,593 placed cells. LEAVES stays at the value that
the first synthesis and placement gave. At the same growth, six leaves would now
place about 80,500 cells, which lies nearer 85,000, and this is recorded rather
than acted on, since the tree is not shrunk to meet a cell count.

At seven leaves the flop count is about two thirds above the plan's estimate of
15,500 flops for eight leaves. Most of the difference lies in three groups: the
leaves' read buffers and select registers, the node input FIFOs, whose 65-bit
entries are held in flops, and the fill router's channel register of 264 bits
for each leaf.

.. list-table:: Placed design at seven leaves (run r004)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - Design area after placement and repair, macros included
     - 38,231 um\ :sup:`2` (64% of the core)
   * - SLVT share of cells
     - 6.1%
   * - Worst setup slack at SS, ideal clocks
     - +31 ps
   * - Total negative slack
     - 0 ps

.. list-table:: Routed design at seven leaves (run r026, release 1.2)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Result
   * - Cells after the clock tree and repair, without taps, decap and fill
     - 103,727, 1,938 spares among them (95,894 after placement and the
       spares)
   * - Cell area, macros, utilization
     - 16,915 (238 of spares) and 22,300 um\ :sup:`2`, 65.7%
   * - Worst setup and hold slack, extracted, both modes at SS, TT and FF
     - +9.6 ps and +3.2 ps
   * - SLVT share of cells
     - 6.0%
   * - Static drop, VDD and VSS
     - 1.38% and 1.59%
   * - Standard-cell power at full load, TT
     - 27.960 mW

The routed design holds 4,450 hold buffers, 4.3% of its 103,727 standard cells
and 384 um\ :sup:`2` of cell area (``make hold-count``, run r026). The clock
tree stage inserted 3,033, the repair after global routing 1,339 and the eco
stage 78. 344 pad scan hops between registers on two clock nets, 163 such hops
carry a lockup latch instead, and no hop inside one clock net needs padding.
2,658 pad port paths, mostly the pass-through, B fill and A inputs, whose
minimum input delay is 0. 1,140 pad paths from macro outputs, where the
register files' read data miss hold at SS because their views are typical
only, and 308 pad other register-to-register paths. Release 1.0 held 24,660
hold buffers, 18,277 of them on scan hops, because its chains were stitched by
place before the tree (runs r015, r018); runs r019 to r023 record the change.

At full load and TT the standard cells draw 28.0 mW (run r026), against the
plan's estimate of about 55 mW of dynamic power and under 1 mW of leakage. The
macros' typical-only views give about 60 mW, and sign-off adds 1.5 mW for each
of the 16 memory macros, 116.1 mW in all (run r026). The static IR drop limit of 2.5% is 17.5 mV per rail,
and the grid that meets it is described under Power grid. Standard-cell power at
idle may be at most 15% of full load, which is close to the ungated clock trunk
plus leakage, so gates sit high in the tree and the trunk is watched from the
first clock tree. With two leaves active it may be at most 45%. SLVT cells are
kept to critical paths and stay under 32% of all cells, and flops and clock
buffers are LVT.


Workloads
=========

The throughput workload is defined as follows.

* Each A row has LEAVES nonzeros, whose column indices are distinct and chosen
  at random among 1,024 B rows. The run has 256 A rows.
* Each B row has between 16 and 64 nonzeros, uniformly distributed. Its indices
  are distinct, sorted, and drawn uniformly from a window of 25 x LEAVES columns
  shared by all rows, so a column that appears in an A row's B rows appears in
  about two of them on average.
* Values are random normal numbers with magnitudes between 2\ :sup:`-8` and
  2\ :sup:`8` and random signs. Special values have runs of their own.
* The fetch model accepts every request at once. Each fragment's first word
  follows its request by between 92 and 108 cycles, uniformly distributed.
  Fragments return in any order, words of different fragments interleave at
  random, B fill carries at most one word a cycle, and fragments follow rules F1
  and F2.
* C out is always ready, the pass-through is quiet and the APB is idle after
  ENABLE has been set.

The root rate is the number of C beats that carry an element divided by the
number of cycles from the first A beat accepted to the last C beat. The testbench
prints it in percent as ``FIGURE root_rate_pct N``, and it must reach 85. Its
seed is fixed and recorded with the result.

A single-leaf stream, one A row with one nonzero and a B row of 1,000 elements
under the same fetch model, must leave the root at one element a cycle once the
leaf's requests ahead have returned. Because the leaf requests ahead only after
the first fragment has come back full, a gap of up to about 60 cycles follows the
first 64 elements, and the row's last 512 elements must leave the root in 512
consecutive cycles.

Power is measured at TT from simulated activity with the pass-through quiet.
Full load is the throughput workload from its first A beat to its last C beat.
Partial load feeds A rows of two nonzeros at the A-row rate that full load would
have at one element a cycle, with the same B rows and fetch model, so that two
leaves are active and the others only pass end tokens. One row is offered every
T cycles, where T is the mean length of the C rows of 256 A rows drawn as in the
throughput workload. Idle is 10,000 cycles with both clocks running, both resets
released, ENABLE set, the block empty since its last C row, no transfer on any
port and no APB access. The partial and idle figures are each compared with the
full-load figure of standard-cell power.

Measured rates
--------------

Every run of the testbench passes at seven leaves in sign-off's bench check.
Rates are C elements per cycle at the root, in percent. For a single row the
rate after the ramp counts only the elements after the first 488, which is where
the 512 consecutive cycles are checked. Only the sustained workload has a rate
target.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Run
     - Case
     - Result
   * - test=workload
     - Sustained workload (root_rate_pct), 39,510 cycles
     - 98
   * - test=throughput
     - B rows of 16 elements
     - 90
   * - test=throughput
     - High index sharing
     - 78
   * - test=throughput
     - A rows of one nonzero
     - 84
   * - test=throughput
     - A rows of two nonzeros
     - 92
   * - test=throughput, test=single_leaf
     - Equal indices on both sides of the root
     - 90, 100 after the ramp
   * - test=single_leaf
     - One B row of 1,000 elements
     - 94, 100 after the ramp
   * - test=single_leaf
     - One B row of 6,400 elements
     - 98, 100 after the ramp
   * - test=partial
     - Partial-load row period T
     - 147 cycles
   * - test=thru
     - Pass-through latency
     - 3 cycles

The testbench catches all 30 of the mutants that sign-off draws over all modules
and 19 of the 20 that it draws in control logic. The one left makes the leaf's
slot lookup follow its tag match in every cycle. While a slot is being read no
other slot can carry the same task and fragment, and while none is read every
use of the lookup is gated off, so no input that keeps to Chemung-SPGEMM
interface changes a port, and it stays a listed survivor. Lines are covered to
99.7% and branches to 99.7%.


RTL freeze
==========

The RTL is frozen from commit ac1cde8. Its last change gave the core reset
synchronizer a single second stage, which the ports' ready and valid gates
share, because sign-off's crossing check does not accept a first stage that
feeds several flops (run r012). The outline is fixed with the RTL: the die is
303.426 x 203.850 um and the core 299.106 x 199.530 um in 739 rows of 5,539
sites, at aspect 1.50 and a starting utilization of 62.0%. The floorplan stage
keeps these rows and sites whatever a later netlist's area would give. A later
RTL change needs a reason from a report, a review finding or a failing test,
and is recorded with that reason.
